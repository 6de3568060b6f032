# Tracker top, functional mode
set ::sdc_mode func
source [file join [file dirname [info script]] cpr_top.sdc]
