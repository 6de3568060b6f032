# Tracker top, scan shift at 100 MHz on both clocks
set ::sdc_mode shift
source [file join [file dirname [info script]] cpr_top.sdc]
