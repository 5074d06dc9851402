# -----------------------------------------------------------------------------
# clock_trim.tcl
# Clock spread trim on the routed database by threshold-voltage swaps
# -----------------------------------------------------------------------------
#
# The tree is balanced after it is built, on placement parasitics with the
# M5 wire model for every clock net (post_cts.tcl). The global router keeps
# only the non-leaf clock nets on the clock layers, so the leaf nets run on
# M2 and M3 like signals, and on the routed extraction the flops' arrivals
# spread wider than the 30 ps of the specification's clocking section
# (47.6 ps at SS in r09). This stage narrows the spread on the routed
# database without touching a wire: an LVT clock buffer or clock gate whose
# whole subtree arrives late becomes its SLVT twin, which has the same
# footprint and pins, so routing, placement and extraction stand.
#
# flow.mk runs the script twice, each a step named by TRIM_STEP:
#
#   plan   reads the ECO's database (5_5_eco.odb), extracts it, and in rounds
#          swaps the cells whose subtrees end above a window 28 ps deep that
#          starts at the earliest flop (found again after each round), as
#          long as the subtree's earliest flop stays in the window. Where a round leaves hold under its floor
#          (the worse of the value before and 2 ps), the swaps above the
#          launch flops of the failing hold paths are undone and not tried
#          again; an input's launch is the clock pin that its delay names
#          as -reference_pin. A round that
#          still leaves setup or hold under its floor is undone, and the
#          rounds stop there. The swaps are written to 5_6_trim.swaps.
#   apply  reads the ECO's database again, makes the listed swaps and writes
#          5_6_trim.odb. Extraction drops the router's patches from the
#          database in memory, so the plan step writes no database.
#
# Slacks and arrivals are in the libraries' unit (ps). Arrivals are the late
# rising arrival at the clk flops' clock pins, over the loaded corners (SS binds),
# as in post_cts.tcl and clock_skew.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] corners.tcl]

set step   $::env(TRIM_STEP)
set window 28.0
set floor_margin 2.0
set swaps_file $::env(RESULTS_DIR)/5_6_trim.swaps

namespace eval trim {

proc block { } {
  return [ord::get_db_block]
}

# The clock input and output of a buffer or clock gate
proc clock_input { inst } {
  set iterm [$inst findITerm A]
  if { $iterm eq "NULL" } {
    set iterm [$inst findITerm CLK]
  }
  return $iterm
}

proc clock_output { inst } {
  set iterm [$inst findITerm Y]
  if { $iterm eq "NULL" } {
    set iterm [$inst findITerm GCLK]
  }
  return $iterm
}

proc clock_cell { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match BUF* $master] || [string match ICG* $master] }]
}

proc driver_of { iterm } {
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    return {}
  }
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  return {}
}

# Late arrival of every clk flop, gathered by the cell that drives its clock
# pin
proc measure { } {
  set groups [dict create]
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set cell [get_name [[$pin instance] liberty_cell]]
    if { [string match ICG* $cell] || [string match fakeram7_* $cell] } {
      continue
    }
    set flop [sta::sta_to_db_inst [$pin instance]]
    set driver [driver_of [$flop findITerm CLK]]
    if { $driver eq {} } {
      continue
    }
    dict lappend groups $driver [get_property $pin arrival_max_rise]
  }
  return $groups
}

proc arrivals { groups } {
  set all {}
  dict for {driver values} $groups {
    lappend all {*}$values
  }
  return [lsort -real $all]
}

# Earliest and latest flop below every clock buffer and clock gate
proc subtree_ranges { groups } {
  set ranges [dict create]
  dict for {driver values} $groups {
    dict set ranges $driver [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set frontier [dict keys $ranges]
  for { set depth 0 } { $depth < 64 && [llength $frontier] > 0 } { incr depth } {
    set next [dict create]
    foreach inst $frontier {
      if { ![clock_cell $inst] } {
        continue
      }
      set up [driver_of [clock_input $inst]]
      if { $up eq {} || ![clock_cell $up] } {
        continue
      }
      lassign [dict get $ranges $inst] low high
      if { [dict exists $ranges $up] } {
        lassign [dict get $ranges $up] up_low up_high
        set low [expr { min($low, $up_low) }]
        set high [expr { max($high, $up_high) }]
      }
      dict set ranges $up [list $low $high]
      dict set next $up 1
    }
    # Handles name cells by address, which changes from run to run, so
    # the frontier keeps the order in which the cells were reached.
    set frontier [dict keys $next]
  }
  return $ranges
}

# Marks a cell's subtree and its path to the root, so that one round swaps
# at most one cell on any path from the root to a flop
proc mark { inst done_name } {
  upvar $done_name done
  set stack [list $inst]
  while { [llength $stack] > 0 } {
    set cell [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    dict set done $cell 1
    set output [clock_output $cell]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if { ![$iterm isOutputSignal] && [clock_cell [$iterm getInst]] } {
        lappend stack [$iterm getInst]
      }
    }
  }
  set cell $inst
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set up [driver_of [clock_input $cell]]
    if { $up eq {} } {
      break
    }
    dict set done $up 1
    set cell $up
  }
}

# Clock cells from a flop's clock pin up to the root
proc ancestors { inst } {
  set found [dict create]
  set cell $inst
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set up [driver_of [clock_input $cell]]
    if { $up eq {} } {
      break
    }
    dict set found [$up getName] 1
    set cell $up
  }
  return $found
}

# Register clock pins that the constraints name as -reference_pin of the
# port delays (the port registers nearest the mean clock arrival)
variable references {}
proc reference_pins { } {
  variable references
  if { $references eq {} } {
    set channel [open $::env(RESULTS_DIR)/5_5_eco.sdc]
    set text [read $channel]
    close $channel
    set names {}
    foreach {whole name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
      lappend names $name
    }
    foreach name [lsort -unique $names] {
      lappend references [get_pins $name]
    }
  }
  return $references
}

# Swaps undone for hold, which later rounds leave alone
variable held [dict create]

# Undoes the round's swaps that lie above a hold path's launch flop and not
# above its capture flop; returns how many
proc undo_on_hold_paths { floor made_name } {
  upvar $made_name made
  set undo [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max [expr { $floor - 0.1 }]] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if { [$start is_top_level_port] } {
      # An input is launched at its -reference_pin, a port register's clock
      # pin, so a swap above that register takes hold from every input.
      set launch [dict create]
      foreach pin [reference_pins] {
        set launch [dict merge $launch [ancestors [sta::sta_to_db_inst [$pin instance]]]]
      }
    } else {
      set launch [ancestors [sta::sta_to_db_inst [$start instance]]]
    }
    set capture [ancestors [sta::sta_to_db_inst [$end instance]]]
    foreach entry $made {
      set name [[lindex $entry 0] getName]
      if { [dict exists $launch $name] && ![dict exists $capture $name] } {
        dict set undo $name 1
      }
    }
  }
  variable held
  set kept {}
  foreach entry $made {
    lassign $entry inst master
    if { [dict exists $undo [$inst getName]] } {
      dict set held $inst 1
      $inst swapMaster $master
    } else {
      lappend kept $entry
    }
  }
  set made $kept
  return [dict size $undo]
}

proc faster_master { inst } {
  set name [[$inst getMaster] getName]
  if { ![string match *_75t_L $name] } {
    return NULL
  }
  return [[ord::get_db] findMaster [string map {_75t_L _75t_SL} $name]]
}

proc report { label groups } {
  set all [arrivals $groups]
  utl::info FLW 991 [format "%s: %d flops, SS arrival %.1f to %.1f ps, spread %.1f ps; setup %.1f ps, hold %.1f ps" \
    $label [llength $all] [lindex $all 0] [lindex $all end] \
    [expr { [lindex $all end] - [lindex $all 0] }] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

}

switch $step {
  plan {
    load_design 5_5_eco.odb 5_5_eco.sdc
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_6_trim.spef
    corners::read_spef_each $::env(RESULTS_DIR)/5_6_trim.spef

    set groups [trim::measure]
    trim::report "clk before the trim" $groups
    set setup_floor [expr { min([sta::worst_slack -max], $floor_margin) }]
    set hold_floor  [expr { min([sta::worst_slack -min], $floor_margin) }]
    # No round may add a pin over its slew, capacitance or fanout limit.
    set electrical_floor [llength [corners::electrical_violations]]
    set low [lindex [trim::arrivals $groups] 0]
    set high [expr { $low + $window }]
    utl::info FLW 940 "Trim: $electrical_floor pins over their slew, capacitance or fanout limit before the trim"
    utl::info FLW 992 [format "Trim window %.1f to %.1f ps; floors: setup %.1f ps, hold %.1f ps" \
      $low $high $setup_floor $hold_floor]

    set swaps {}
    for { set round 1 } { $round <= 8 } { incr round } {
      set ranges [trim::subtree_ranges $groups]
      set candidates {}
      dict for {inst range} $ranges {
        lassign $range earliest latest
        # An SLVT swap takes about 4 to 6 ps off a clock cell at SS.
        if { $latest > $high && $earliest - 6.0 >= $low - 0.01 } {
          lappend candidates [list $earliest $inst]
        }
      }
      set done [dict create]
      set made {}
      foreach candidate [lsort -real -index 0 $candidates] {
        set inst [lindex $candidate 1]
        if { [dict exists $done $inst] || [dict exists $trim::held $inst] } {
          continue
        }
        set master [trim::faster_master $inst]
        if { $master eq "NULL" } {
          continue
        }
        trim::mark $inst done
        lappend made [list $inst [$inst getMaster]]
        $inst swapMaster $master
      }
      if { [llength $made] == 0 } {
        break
      }
      set groups [trim::measure]
      set setup [sta::worst_slack -max]
      set hold [sta::worst_slack -min]
      # A swap that speeds a hold path's launch clock more than its capture
      # clock takes that path's hold. Those swaps alone are undone first,
      # and the whole round only if the floors still fail.
      for { set tries 0 } { $tries < 4 && $setup >= $setup_floor - 0.1 && $hold < $hold_floor - 0.1 } { incr tries } {
        # Should the path search itself fail, the round is undone whole
        # below, as before this step existed, and the log says why.
        if { [catch { trim::undo_on_hold_paths $hold_floor made } undone] } {
          utl::warn FLW 907 "Trim round $round: the undo by hold path failed ($undone); the round is undone whole"
          set undone 0
        }
        if { $undone == 0 } {
          break
        }
        set groups [trim::measure]
        set setup [sta::worst_slack -max]
        set hold [sta::worst_slack -min]
        utl::info FLW 906 [format "Trim round %d: %d swaps on the launch clocks of hold paths undone; setup %.1f ps, hold %.1f ps" \
          $round $undone $setup $hold]
      }
      # 0.1 ps for the rounding of the timer's figures
      set electrical [llength [corners::electrical_violations]]
      if { $setup < $setup_floor - 0.1 || $hold < $hold_floor - 0.1 || $electrical > $electrical_floor } {
        foreach entry $made {
          lassign $entry inst master
          $inst swapMaster $master
        }
        set groups [trim::measure]
        utl::info FLW 993 [format "Trim round %d undone: its %d swaps left setup %.1f ps, hold %.1f ps, %d pins over an electrical limit" \
          $round [llength $made] $setup $hold $electrical]
        break
      }
      foreach entry $made {
        lappend swaps [list [[lindex $entry 0] getName] [[[lindex $entry 0] getMaster] getName]]
      }
      trim::report "clk after trim round $round ([llength $made] swaps)" $groups
      # A round can move the earliest flop, so the window follows it.
      set low [lindex [trim::arrivals $groups] 0]
      set high [expr { $low + $window }]
      utl::info FLW 908 [format "Trim window %.1f to %.1f ps" $low $high]
    }
    trim::report "clk after the trim" $groups
    foreach name [sta::scenes] {
      utl::info FLW 994 [format "Trim, corner %s: worst setup %.1f ps, worst hold %.1f ps" $name \
        [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
    }
    set file [open $::env(RESULTS_DIR)/5_6_trim.swaps.tmp w]
    foreach swap $swaps {
      puts $file [join $swap " "]
    }
    close $file
    file rename -force $::env(RESULTS_DIR)/5_6_trim.swaps.tmp $swaps_file
    utl::info FLW 995 "Trim: [llength $swaps] clock cells swapped to SLVT"
  }
  apply {
    load_design 5_5_eco.odb 5_5_eco.sdc
    set file [open $swaps_file r]
    set count 0
    while { [gets $file line] >= 0 } {
      lassign [split $line " "] name master_name
      set inst [[trim::block] findInst $name]
      set master [[ord::get_db] findMaster $master_name]
      if { $inst eq "NULL" || $master eq "NULL" } {
        utl::error FLW 996 "Trim: no cell $name or master $master_name"
      }
      $inst swapMaster $master
      incr count
    }
    close $file
    utl::info FLW 997 "Trim: $count swaps applied"
    orfs_write_db $::env(RESULTS_DIR)/5_6_trim.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_6_trim.sdc
  }
  default {
    utl::error FLW 998 "TRIM_STEP must be plan or apply, not '$step'"
  }
}
