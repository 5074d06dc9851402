# -----------------------------------------------------------------------------
# rc_correlation.tcl
# Routed extraction against the global-route estimate
# -----------------------------------------------------------------------------

# Run through ORFS's run target with CORRELATION_STEP set to routed or
# estimate, or as the global-route stage's POST_GLOBAL_ROUTE_TCL with
# CORRELATION_STEP=stage. CORRELATION_OUT names the output folder, and the
# estimates read the routed step's path list (routed_paths.tsv) from it.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. .. flow scripts corners.tcl]

set step $::env(CORRELATION_STEP)
set out  $::env(CORRELATION_OUT)
set ::path_count 200
file mkdir $out

proc ps { seconds } {
  return [format %.2f [expr { $seconds * 1e12 }]]
}

# The ECO gives the SRAM clock tap nets the suffix _net before it extracts,
# so the routed SPEF names them so. Both steps rename them the same way.
proc rename_clashing_nets { } {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] 1
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { [dict exists $cells $name] } {
      set new ${name}_net
      while { [$block findNet $new] ne "NULL" || [dict exists $cells $new] } {
        append new _
      }
      $net rename $new
    }
  }
}

# A register's clock pin by its cell's name, or the pin itself for a port
proc clock_pin_of { pin } {
  global clock_pins
  if { ![info exists clock_pins] } {
    set clock_pins [dict create]
    foreach clock_pin [all_registers -clock_pins] {
      set name [get_full_name $clock_pin]
      dict set clock_pins [string range $name 0 [expr { [string last / $name] - 1 }]] $clock_pin
    }
  }
  set name [get_full_name $pin]
  set cell [string range $name 0 [expr { [string last / $name] - 1 }]]
  if { [dict exists $clock_pins $cell] } {
    return [dict get $clock_pins $cell]
  }
  return $pin
}

# Launch clock arrival (late, at the clock pin), data delay, capture clock
# arrival, required time and setup time (ps). The timer's own source latency
# is the ideal part alone, so the launch arrival is read at the clock pin.
# A property read can free the timer's path ends, so each end is read first.
proc path_terms { end start } {
  set terms [list [ps [$end slack]] [expr { [$end data_arrival_time] * 1e12 }] \
    [ps [$end target_clk_delay]] [ps [$end data_required_time]] [ps [$end margin]]]
  lassign $terms slack arrival capture required setup
  set launch 0.0
  if { [string first / [get_full_name $start]] >= 0 } {
    set launch [get_property $start arrival_max_rise]
  }
  return [list $slack [format %.2f $launch] [format %.2f [expr { $arrival - $launch }]] \
    $capture $required $setup]
}

set ::header "slack launch data capture required setup"

proc write_nets { file } {
  set channel [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
      continue
    }
    set kind signal
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if { $pin ne {} && [sta::is_clock [lindex $pin 0]] } {
          set kind clock
        }
        break
      }
    }
    if { $kind eq "signal" } {
      foreach bterm [$net getBTerms] {
        set port [sta::find_pin [$bterm getName]]
        if { $port ne "NULL" && [sta::is_clock $port] } {
          set kind clock
        }
      }
    }
    puts $channel "[$net getName]\t$kind"
  }
  close $channel
}

proc time_pairs { file tag } {
  set in [open $::env(CORRELATION_OUT)/routed_paths.tsv]
  gets $in
  set channel [open $file w]
  puts $channel "rank\tstart\tend\t[join $::header \t]"
  set pin_channel [open [file rootname $file].pins w]
  set missing 0
  while { [gets $in line] >= 0 } {
    lassign [split $line \t] rank start end
    set from [lindex [get_pins -quiet $start] 0]
    if { $from eq {} } {
      set from [sta::find_pin $start]
    }
    set to [lindex [get_pins -quiet $end] 0]
    if { $to eq {} } {
      set to [sta::find_pin $end]
    }
    set found [find_timing_paths -from $from -to $to -path_delay max -scenes slow -group_path_count 1]
    if { [llength $found] == 0 } {
      incr missing
      continue
    }
    set pins [lmap pin [[[lindex $found 0] path] pins] { get_full_name $pin }]
    puts $channel "$rank\t$start\t$end\t[join [path_terms [lindex $found 0] $from] \t]"
    puts $pin_channel "$rank\t[join $pins \t]"
  }
  close $in
  close $channel
  close $pin_channel
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    > [file rootname $file].rpt
  report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -format end \
    >> [file rootname $file].rpt
  utl::info FLW 990 [format "%s: worst setup at slow %.1f ps, %d pairs without a path" \
    $tag [sta::worst_slack -max -scene slow] $missing]
}

# The flow's estimate, then one for each correction file, sourced over the
# flow's values in turn
proc estimate_with_corrections { tag } {
  set out $::env(CORRELATION_OUT)
  estimate_parasitics -global_routing -spef_file $out/${tag}_flow.spef
  time_pairs $out/${tag}_flow_paths.tsv "$tag, flow rc"
  if { [info exists ::env(CORRELATION_RC)] } {
    foreach rc_file $::env(CORRELATION_RC) {
      set name [file rootname [file tail $rc_file]]
      source $rc_file
      estimate_parasitics -global_routing -spef_file $out/${tag}_$name.spef
      time_pairs $out/${tag}_${name}_paths.tsv "$tag, $name"
    }
  }
}

# =============================================================================
# Routed database
# =============================================================================

if { $step eq "routed" } {
  load_design 5_4_routed.odb 5_4_routed.sdc
  set_propagated_clock [all_clocks]
  rename_clashing_nets
  corners::read_spef_each $::env(RESULTS_DIR)/5_4_routed.spef
  utl::info FLW 990 [format "routed: worst setup at slow %.1f ps" [sta::worst_slack -max -scene slow]]

  # Net kinds and routed lengths, kept from an earlier run
  if { ![file exists $out/net_kinds.tsv] } {
    write_nets $out/net_kinds.tsv
    report_wire_length -net [get_nets *] -detailed_route -verbose -file $out/routed_layers.csv
  }

  # Worst endpoints at SS, one path each. The clock pin table is built
  # first, since reading it after the search would free the path ends.
  clock_pin_of [lindex [all_inputs] 0]
  set rows {}
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count $::path_count \
                 -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] [$end slack] [$end data_arrival_time] \
      [$end target_clk_delay] [$end data_required_time] [$end margin]]
  }
  set channel [open $out/routed_paths.tsv w]
  puts $channel "rank\tstart\tend\t[join $::header \t]"
  set rank 0
  foreach row [lrange $rows 0 [expr { $::path_count - 1 }]] {
    lassign $row start finish slack arrival capture required setup
    set start [clock_pin_of [lindex [get_pins $start] 0]]
    set launch [get_property $start arrival_max_rise]
    incr rank
    puts $channel [join [list $rank [get_full_name $start] $finish [ps $slack] [format %.2f $launch] \
      [format %.2f [expr { $arrival * 1e12 - $launch }]] [ps $capture] [ps $required] [ps $setup]] \t]
  }
  close $channel
}

# =============================================================================
# Global-route estimate
# =============================================================================

if { $step eq "estimate" } {
  load_design 5_1_grt.odb 5_1_grt.sdc
  set_propagated_clock [all_clocks]
  rename_clashing_nets

  # As eco.tcl's repair step: the flow's own global route on this database
  source_step_tcl PRE GLOBAL_ROUTE
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  report_wire_length -net [get_nets *] -global_route -verbose -file $out/grt_layers.csv

  estimate_with_corrections estimate
}

# =============================================================================
# Global-route stage
# =============================================================================

# As the stage's POST_GLOBAL_ROUTE_TCL, on the router's state that the
# stage's repair ended on, after the stage's own last estimate
if { $step eq "stage" } {
  estimate_with_corrections stage
}
