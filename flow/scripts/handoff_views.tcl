# -----------------------------------------------------------------------------
# handoff_views.tcl
# LEF abstract and netlists of the final database
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set out $::env(HANDOFF_DIR)

read_db $::env(RESULTS_DIR)/6_final.odb

# Abstract
write_abstract_lef -bloat_occupied_layers $out/maracayo_ckc.lef.tmp
file rename -force $out/maracayo_ckc.lef.tmp $out/maracayo_ckc.lef

# Netlist with fill, taps and decaps, and their supplies
write_verilog -include_pwr_gnd $out/maracayo_ckc_physical.v.tmp
file rename -force $out/maracayo_ckc_physical.v.tmp $out/maracayo_ckc_physical.v

# Netlist without them
set physical [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)]
write_verilog -remove_cells $physical $out/maracayo_ckc.v.tmp
file rename -force $out/maracayo_ckc.v.tmp $out/maracayo_ckc.v
