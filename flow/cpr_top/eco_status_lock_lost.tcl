# STATUS bit 2, lock_lost, set by every loss of lock and cleared by a port
# write of one (change request after release 1.2), built from spare group
# 06 by metal alone. The group stands 4 to 11 um from the terms it needs:
# the loss of lock of the pilot search, the port's state and address
# decoders, and the read select of STATUS. Net names are those of the
# release 1.2 netlist.
#
#   flag_next = run_rst_n & (lock_lost | (flag & !clear))
#   clear     = (state == ACCESS) & (command_addr == 0x201) & command_we & command_wdata[2]
#   rdata[2]  = old rdata[2] next state | (STATUS read select & flag)
#
# The spare flop has no reset and only an inverting output, so it holds the
# complement of the flag and its QN is the flag itself. The flop stays on
# its clock leaf and in its scan chain, whose next stage QN keeps driving.

# Clear term, first half: the port performs an access to 0x201
eco_take_spare spare_06_nand20
eco_new_net status_addressed_n
# port state is ACCESS
eco_connect spare_06_nand20/A _2192_
# command_addr is 0x201
eco_connect spare_06_nand20/B u_port_core._0093_
# low while both hold
eco_connect spare_06_nand20/Y status_addressed_n

# Clear term, second half: a write with data bit 2 set
eco_take_spare spare_06_nand21
eco_new_net status_write_one_n
# command_we
eco_connect spare_06_nand21/A _2190_
# command_wdata[2], on its buffered copy that passes the port core
eco_connect spare_06_nand21/B net3326
# low while both hold
eco_connect spare_06_nand21/Y status_write_one_n

# Clear term
eco_take_spare spare_06_nor20
eco_new_net status_clear
# access to 0x201
eco_connect spare_06_nor20/A status_addressed_n
# write of one to bit 2
eco_connect spare_06_nor20/B status_write_one_n
# high for a clearing write
eco_connect spare_06_nor20/Y status_clear

# Flag, complemented for the kept term
eco_take_spare spare_06_inv0
eco_new_net status_lock_lost_n
# the flag, from the flop's QN
eco_connect spare_06_inv0/A spare_06_flop0_qn
# its complement
eco_connect spare_06_inv0/Y status_lock_lost_n

# Kept term: flag set and no clearing write
eco_take_spare spare_06_nor21
eco_new_net status_lock_lost_kept
# flag clear
eco_connect spare_06_nor21/A status_lock_lost_n
# clearing write
eco_connect spare_06_nor21/B status_clear
# high while the flag is set and not cleared
eco_connect spare_06_nor21/Y status_lock_lost_kept

# Next state, complemented: !(run_rst_n & lock_lost | run_rst_n & kept)
eco_take_spare spare_06_aoi220
eco_new_net status_lock_lost_next_n
# run_rst_n, on the buffered copy that passes the group
eco_connect spare_06_aoi220/A1 net2282
# lock_lost of the pilot search
eco_connect spare_06_aoi220/A2 _2452_
# run_rst_n again, for the kept term
eco_connect spare_06_aoi220/B1 net2282
# kept term
eco_connect spare_06_aoi220/B2 status_lock_lost_kept
# complement of the next flag
eco_connect spare_06_aoi220/Y status_lock_lost_next_n

# Flag register
eco_take_spare spare_06_flop0
# D leaves its tie net for the complemented next state
eco_connect spare_06_flop0/D status_lock_lost_next_n

# Read data bit 2: (old | select) & (old | flag), which is old | (select & flag)
eco_take_spare spare_06_oai220
eco_new_net status_rdata2_n
# old next state of core_rdata[2]
eco_connect spare_06_oai220/A1 u_port_core._0136_
# STATUS read select: ACCESS, a read of 0x201, out of reset
eco_connect spare_06_oai220/A2 u_port_core._0163_
# old next state again, for the flag term
eco_connect spare_06_oai220/B1 u_port_core._0136_
# the flag
eco_connect spare_06_oai220/B2 spare_06_flop0_qn
# complement of the new next state
eco_connect spare_06_oai220/Y status_rdata2_n

eco_take_spare spare_06_inv1
eco_new_net status_rdata2
# complemented next state of core_rdata[2]
eco_connect spare_06_inv1/A status_rdata2_n
# new next state of core_rdata[2]
eco_connect spare_06_inv1/Y status_rdata2

# core_rdata[2] leaves its old next state
eco_disconnect {u_port_core.core_rdata[2]$_SDFFE_PP0P_/D}
# and takes the new one
eco_connect {u_port_core.core_rdata[2]$_SDFFE_PP0P_/D} status_rdata2
