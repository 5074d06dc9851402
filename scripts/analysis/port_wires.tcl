# -----------------------------------------------------------------------------
# port_wires.tcl
# Wire delay from each output's driver to its pin, as sign-off times it
# -----------------------------------------------------------------------------

# openroad -exit port_wires.tcl with PORT_WIRES_RUN naming a sign-off run's
# timing folder (timing/func/SS), whose sta.tcl gives the libraries, the
# database, the SPEF and the SDC, and PORT_WIRES_OUT a file for the table.
# With the derates set to 1, each output port gets the late rising arrival
# at its driver's output pin and at the port, their difference (the port
# net's wire delay) and the driver's distance from the pin. A Liberty model
# from write_timing_model carries that wire only as the pin's capacitance,
# not in its clock-to-output arcs. An output without a driver or without an
# arrival stops the script.
#
# Under scripts/analysis/run_orfs.sh, PORT_WIRES_DB and PORT_WIRES_SDC name a
# stage database and its SDC instead (5_1_grt.odb), which is timed at SS
# with the global router's parasitics, so that a global-route stage can be
# compared before detailed routing.

set out $::env(PORT_WIRES_OUT)

if { [info exists ::env(PORT_WIRES_DB)] } {

# =============================================================================
# Load a stage database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PORT_WIRES_DB)
read_sdc $::env(PORT_WIRES_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

} else {

set run $::env(PORT_WIRES_RUN)

# Sign-off settings, read from its own script
namespace eval ::so {}
set channel [open $run/sta.tcl]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^set ::so::(libs|odb|spef|sdc|vars|root|helper) } $line] } {
    eval $line
  }
}
close $channel

# =============================================================================
# Load as sign-off does
# =============================================================================

suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb

proc read_extraction { spef } {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_extraction $::so::spef

source $::so::helper
set ::clock_tree_built 1
dict for {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::so::root
foreach file $::so::sdc {
  source $file
}
cd $here
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_extraction $::so::spef

}

# =============================================================================
# Output nets
# =============================================================================

foreach kind {early late} {
  set_timing_derate -$kind -cell_delay 1.0
  set_timing_derate -$kind -net_delay 1.0
}

# A first property query on a graph not yet timed crashed (signal 11) on a
# stage database, so the timing is updated first.
sta::worst_slack -max
set block [ord::get_db_block]
set rows {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set driver {}
  if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
    foreach iterm [[$bterm getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
  }
  if { $driver eq {} } {
    puts "PORTWIRES FAIL $name has no driver"
    exit 1
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set at_driver [get_property $pin arrival_max_rise]
  set at_port [get_property [sta::get_port_pin $port] arrival_max_rise]
  if { $at_driver eq "" || $at_port eq "" } {
    puts "PORTWIRES FAIL $name has no arrival"
    exit 1
  }
  lassign [$driver getAvgXY] found x y
  set box [$bterm getBBox]
  set distance [expr { (abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / 1000.0 }]
  set inst [$driver getInst]
  lappend rows [list $name [expr { $at_port - $at_driver }] $distance [[$inst getMaster] getName] \
    [$inst getName] [$inst getPlacementStatus]]
}
set rows [lsort -real -decreasing -index 1 $rows]
set channel [open $out w]
puts $channel "port\twire_ps\tdistance_um\tdriver\tinstance\tstatus"
foreach row $rows {
  lassign $row name wire distance master inst status
  puts $channel [format "%s\t%.1f\t%.1f\t%s\t%s\t%s" $name $wire $distance $master $inst $status]
}
close $channel
set over5 0
set over10 0
set over20 0
set fixed 0
foreach row $rows {
  if { [lindex $row 1] > 5 } {
    incr over5
  }
  if { [lindex $row 1] > 10 } {
    incr over10
  }
  if { [lindex $row 1] > 20 } {
    incr over20
  }
  if { [lindex $row 5] in {FIRM LOCKED FIXED} } {
    incr fixed
  }
}
puts [format "PORTWIRES %d outputs, over 5 ps: %d, over 10 ps: %d, over 20 ps: %d, driven by a fixed cell: %d" \
  [llength $rows] $over5 $over10 $over20 $fixed]

# Inputs whose port net reaches one fixed cell, and that cell's distance
set inputs 0
set alone 0
set farthest 0.0
foreach port [all_inputs] {
  set bterm [$block findBTerm [get_full_name $port]]
  if { [[$bterm getNet] getSigType] ne "SIGNAL" || [get_full_name $port] in {clk ring_clk} } {
    continue
  }
  incr inputs
  set iterms [[$bterm getNet] getITerms]
  if { [llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getPlacementStatus] in {FIRM LOCKED FIXED} } {
    incr alone
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set box [$bterm getBBox]
    set farthest [expr { max($farthest, (abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / 1000.0) }]
  }
}
puts [format "PORTWIRES %d inputs, %d with one fixed cell on the port net, at most %.1f um from the pin" \
  $inputs $alone $farthest]
foreach row [lrange $rows 0 9] {
  lassign $row name wire distance master inst status
  puts [format "PORTWIRES %-20s wire %5.1f ps, driver %s %.1f um from the pin" $name $wire $master $distance]
}
