# Metal-only ECO of the top on release 1.2: the change files, applied in
# order to its routed database
ECO_BASE_RELEASE = 1.2
ECO_CHANGE_FILES = flow/cpr_top/eco_status_lock_lost.tcl
