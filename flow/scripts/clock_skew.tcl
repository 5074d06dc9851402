# -----------------------------------------------------------------------------
# clock_skew.tcl
# Clock arrival spread at the flops and at the SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder's own report and report_clock_skew mix the SRAM pins and
# the clock gates' pins with the flops. This report gives, for each clock,
# the spread of the propagated arrival over the flops' clock pins alone
# (the skew that the 30 ps budget of the specification's clocking section
# concerns), and the SRAM pins' arrival against the flops' range.
# Slow figures are the late arrival at SS, fast ones the early arrival at FF.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] corners.tcl]
load_design $::env(SKEW_DB) $::env(SKEW_SDC)
if { [env_var_equals SKEW_PARASITICS global] } {
  estimate_parasitics -global_routing
} elseif { [info exists ::env(SKEW_SPEF)] } {
  corners::read_spef_each $::env(SKEW_SPEF)
} else {
  estimate_parasitics -placement
}

proc spread { values } {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

foreach clock { clk ring_clk } {
  set flop_late {}
  set flop_early {}
  set sram {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set inst [$pin instance]
    set cell [get_name [$inst liberty_cell]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if { [string match fakeram7_* $cell] } {
      lappend sram [list [get_full_name $pin] $late $early]
    } elseif { [string match ICG* $cell] } {
      continue
    } else {
      lappend flop_late $late
      lappend flop_early $early
    }
  }
  if { [llength $flop_late] == 0 } {
    error "clock_skew: no flop clock pins on $clock"
  }
  lassign [spread $flop_late] late_min late_max
  lassign [spread $flop_early] early_min early_max
  puts [format "SKEW %-8s flops %5d  SS late %7.1f .. %7.1f ps  spread %6.1f ps   FF early %7.1f .. %7.1f ps  spread %6.1f ps" \
          $clock [llength $flop_late] $late_min $late_max [expr { $late_max - $late_min }] \
          $early_min $early_max [expr { $early_max - $early_min }]]
  foreach entry $sram {
    lassign $entry name late early
    puts [format "SRAM %-8s %-70s SS late %7.1f ps  FF early %7.1f ps" $clock $name $late $early]
  }
}
