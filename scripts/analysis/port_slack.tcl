# -----------------------------------------------------------------------------
# port_slack.tcl
# Port budgets as met: worst slack per port group, timed as sign-off times it
# -----------------------------------------------------------------------------

# openroad -exit port_slack.tcl with PORT_SLACK_RUN naming a sign-off run's
# timing folder of one mode and corner (timing/func/SS), whose sta.tcl gives
# the libraries, the database, the SPEF and the SDC, and PORT_SLACK_OUT a
# file for the table. Each group of ports (a bus or a single port) gets its
# worst setup and hold slack, from the port for inputs and to the port for
# outputs, in the libraries' time unit (ps). PORT_SLACK_CONSTANT may name
# groups that the mode holds constant; any other group without a path in
# both checks is listed and stops the script.

# Under scripts/analysis/run_orfs.sh, PORT_SLACK_DB and PORT_SLACK_SDC name a
# stage database and its SDC instead (5_1_grt.odb), which is timed at
# PORT_SLACK_CORNER (slow or fast) with the global router's parasitics and
# the SDC's derates.

if { [info exists ::env(PORT_SLACK_DB)] } {

# =============================================================================
# Load a stage database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) $::env(PORT_SLACK_CORNER)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PORT_SLACK_DB)
read_sdc $::env(PORT_SLACK_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

} else {

set run $::env(PORT_SLACK_RUN)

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

}

# =============================================================================
# Worst slack per port group
# =============================================================================

set groups [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if { $direction ni {input output} } {
    continue
  }
  regsub {\[[0-9]+\]$} $name {} group
  dict lappend groups [list $direction $group] $port
}

proc worst_slack { direction ports delay } {
  set side [expr { $direction eq "input" ? "-from" : "-to" }]
  set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return {}
  }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq {} || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

if { abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 } {
  error "port_slack: the time unit is [sta::unit_scale time] s, not 1 ps"
}
set constant [expr { [info exists ::env(PORT_SLACK_CONSTANT)] ? $::env(PORT_SLACK_CONSTANT) : {} }]
set out [open $::env(PORT_SLACK_OUT) w]
puts $out [format "%-22s %-6s %5s %12s %12s" group dir bits "setup (ps)" "hold (ps)"]
set unconstrained {}
foreach key [lsort [dict keys $groups]] {
  lassign $key direction group
  set ports [dict get $groups $key]
  if { $group in {clk ring_clk} } {
    continue
  }
  set setup [worst_slack $direction $ports max]
  set hold [worst_slack $direction $ports min]
  if { $setup eq {} || $hold eq {} } {
    if { $group ni $constant && ($setup eq {} && $hold eq {}) } {
      lappend unconstrained $group
    }
    puts $out [format "%-22s %-6s %5d %12s %12s" $group $direction [llength $ports] \
      [expr { $setup eq {} ? "no path" : [format %.1f $setup] }] \
      [expr { $hold eq {} ? "no path" : [format %.1f $hold] }]]
    continue
  }
  puts $out [format "%-22s %-6s %5d %12.1f %12.1f" $group $direction [llength $ports] \
    $setup $hold]
}
puts $out [format "worst setup %.1f, worst hold %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out
if { [llength $unconstrained] > 0 } {
  error "port_slack: no timed path for [join $unconstrained {, }]"
}
