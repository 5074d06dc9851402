# -----------------------------------------------------------------------------
# handoff_sdc.tcl
# Constraints of one mode, resolved on the final database
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb

# The port budgets count from the register nearest the mean clock arrival at
# both corners, which the SDC picks while it is read, so the parasitics come
# first.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

set sdc $::env(HANDOFF_DIR)/maracayo_ckc_$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp $sdc.tmp
file rename -force $sdc.tmp $sdc
