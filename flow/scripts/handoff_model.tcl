# -----------------------------------------------------------------------------
# handoff_model.tcl
# Liberty timing model of the block at one corner
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# One corner a session, because with both loaded the fast model takes the
# slow corner's clock-to-output.
set scene $::env(HANDOFF_CORNER)
set ::env(CORNERS) $scene
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)

# Output loads
# The model's tables carry the output load, so it is written at none. The
# SDC's 5 fF has already reached the port drivers' delays when read_sdc timed
# the design for its clock arrivals. With SPEF loaded, OpenSTA keeps that
# load through a later set_load and through write_timing_model, which then
# counts it twice (up to 15 ps at SS on r16). Reading the parasitics again
# makes the drivers be timed at the new load.
set_load 0 [all_outputs]
read_spef $::env(RESULTS_DIR)/6_final.spef

set lib $::env(HANDOFF_LIB)
write_timing_model -scene $scene -library_name [file rootname [file tail $lib]] \
  -cell_name $::env(DESIGN_NAME) $lib.raw

# Supply pins
# write_timing_model writes VDD and VSS as signal inputs, and on r10 it gave
# VSS a setup arc to clk although no signal pin is on that net. They are
# rewritten as pg_pins at the model's nominal voltage.
set input [open $lib.raw]
set lines [split [read $input] "\n"]
close $input

set voltage {}
foreach line $lines {
  if { [regexp {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> voltage] } {
    break
  }
}
if { $voltage eq {} } {
  utl::error FLW 988 "handoff: $lib.raw has no nom_voltage"
}

set output [open $lib.tmp w]
set depth 0
set skipping 0
set replaced {}
foreach line $lines {
  if { $skipping } {
    incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
    if { $depth == 0 } {
      set skipping 0
    }
    continue
  }
  if { [regexp {^(\s*)pin\("(VDD|VSS)"\)\s*\{\s*$} $line -> indent supply] } {
    set type [expr { $supply eq "VDD" ? "primary_power" : "primary_ground" }]
    puts $output "${indent}pg_pin(\"$supply\") \{"
    puts $output "${indent}  voltage_name : $supply;"
    puts $output "${indent}  pg_type : $type;"
    puts $output "${indent}\}"
    lappend replaced $supply
    set depth 1
    set skipping 1
    continue
  }
  puts $output $line
  if { [regexp {^\s*nom_voltage\s*:} $line] } {
    puts $output "  voltage_map (VDD, $voltage);"
    puts $output "  voltage_map (VSS, 0.0);"
  }
}
close $output
if { [lsort $replaced] ne {VDD VSS} } {
  utl::error FLW 989 "handoff: supply pins found in $lib.raw: '$replaced', expected VDD and VSS"
}
file delete $lib.raw
file rename -force $lib.tmp $lib
