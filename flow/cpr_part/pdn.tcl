# Partition grid: M1 and M2 rails, M5 and M6 straps, straps over each register
# file; the M6 straps are the supply pins that the top joins from M7

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells. Straps every 2.7 um keep the 18 nm M2 rails short, also
# at the row ends beside the register files, where straps every 5.4 um
# left 5.6 mV of drop against the 2.8 mV that 0.4% allows.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register files: their supply rails are M4 across the whole macro, and
# each one's current enters at the middle of those rails. M5 straps every
# 0.48 um cross each rail a dozen times or more. They stay 0.12 um wide,
# because under a wider strap the via's M4 pad takes the rail's whole 96 nm
# height, an even multiple of the M4 width, which the deck forbids.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_32x46 fakeregfile_64x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 0.48 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
