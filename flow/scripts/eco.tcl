# -----------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# -----------------------------------------------------------------------------
#
# eco_loop.sh runs this script once per step, each named by ECO_STEP. The
# current state is 5_5_eco.odb with its extraction 5_5_eco.spef.
#
#   judge   reads the routed database (5_4_routed.odb, a copy of the route
#           stage's result), renames the nets that share a cell's name and
#           writes it as 5_5_eco.odb. It then extracts it, times the
#           corners that CORNERS names (sign-off's three, from flow.mk),
#           and writes 5_4_eco.decision: "keep" when setup and hold are at
#           or above their triggers, no pin is over its slew, capacitance
#           or fanout limit and the route left no violations
#           (route_chunks.state names its last chunk), or when it left
#           more than ECO_ROUTE_LIMIT, else "repair". The extraction is
#           kept as 5_4_routed.spef.
#   vt      swaps LVT cells on the setup paths under the margin, and the LVT
#           drivers of nets over their slew, capacitance or fanout limit,
#           to their SLVT twins, on
#           the current extraction. No wire moves, so the timing it reports
#           is the extraction's. It writes 5_4_eco.decision again.
#   repair  removes the fill, runs the flow's global route again (the
#           resizer needs the router's state, which a database read from
#           disk lacks), repairs slew and capacitance, splits by place the
#           loads of each net of more than 16 loads that is over an
#           electrical limit on the routed extraction, repairs slew and
#           capacitance again where it split, repairs setup to the margin
#           and hold to 10 ps on the current extraction, legalizes the new
#           and resized cells with every other cell locked, removes the
#           wires of each net whose pins changed or moved and puts back
#           those that the repair dropped on any other net. It writes
#           5_4_eco_unrouted.odb and the names of the nets to route,
#           5_4_eco_reroute.nets. The resizer's own figures go to
#           5_4_eco.estimate.
#   route   reads 5_4_eco_unrouted.odb, destroys the wires of the nets in
#           5_4_eco_retry.nets, routes the nets without wires (the router
#           keeps every other wire), repairs antennas, puts the fill back
#           and writes 5_5_eco.odb. It fails if any violation is left, and
#           on DRT-1231 it lists the pin's net and stops, for eco_loop.sh
#           to run it again.
#   report  extracts the current database, writes 5_5_eco.spef and
#           5_4_eco.figures (setup, hold and the count of pins over an
#           electrical limit), and names each such pin in a warning.
#
# Every step reads the extraction once for each corner (corners.tcl).
#
# Extraction drops the router's patches from the database in memory, so no
# step writes a database after extracting it.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] corners.tcl]

# Slacks in the libraries' unit (ps). A repair runs when setup or hold is
# under its trigger of 1 ps. This extraction is sign-off's to the byte (r10),
# so the trigger covers only the timer's rounding between sessions. A repair
# aims at 3 ps of setup and at the 10 ps of hold of the tree stage.
set setup_trigger [expr { [info exists ::env(ECO_SETUP_TRIGGER)] ? $::env(ECO_SETUP_TRIGGER) : 1 }]
set hold_trigger  [expr { [info exists ::env(ECO_HOLD_TRIGGER)] ? $::env(ECO_HOLD_TRIGGER) : 1 }]
set setup_margin  [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 3 }]
set hold_margin   [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10 }]
set route_limit   [expr { [info exists ::env(ECO_ROUTE_LIMIT)] ? $::env(ECO_ROUTE_LIMIT) : 50 }]
set step $::env(ECO_STEP)

namespace eval eco {

proc block { } {
  return [ord::get_db_block]
}

proc extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  corners::read_spef_each $spef
}

# Worst slacks over both corners (ps), logged with the setup TNS and with
# each corner's
proc figures { tag } {
  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]
  utl::info FLW 970 [format "ECO %s: worst setup %.1f ps, worst hold %.1f ps, setup TNS %.1f ps" \
    $tag $setup $hold [sta::total_negative_slack -max]]
  foreach name [sta::scenes] {
    utl::info FLW 975 [format "ECO %s, corner %s: worst setup %.1f ps, worst hold %.1f ps" $tag $name \
      [sta::worst_slack -max -scene $name] [sta::worst_slack -min -scene $name]]
  }
  return [list $setup $hold]
}

proc signal_net { net } {
  return [expr { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} }]
}

proc pins_of { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# The LVT and SLVT twins of a cell differ only in their implant layers, so a
# swap between them leaves its wires and its place valid.
proc footprint { master } {
  return [regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] {_ASAP7_75t}]
}

# Per instance its footprint, location and orientation; per signal net its pins
proc snapshot { } {
  set state [dict create inst {} net {}]
  foreach inst [[block] getInsts] {
    dict set state inst [$inst getName] \
      [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[block] getNets] {
    if { [signal_net $net] } {
      dict set state net [$net getName] [pins_of $net]
    }
  }
  return $state
}

# Signal nets whose pins changed, or whose cells moved or changed master
proc changed_nets { before } {
  set insts [dict get $before inst]
  set nets  [dict get $before net]
  set changed [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set now [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
    if { ![dict exists $insts $name] || [dict get $insts $name] ne $now } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && $net ne {} && [signal_net $net] } {
          dict set changed [$net getName] 1
        }
      }
    }
  }
  foreach net [[block] getNets] {
    if { [signal_net $net] } {
      set name [$net getName]
      if { ![dict exists $nets $name] || [dict get $nets $name] ne [pins_of $net] } {
        dict set changed $name 1
      }
    }
  }
  return [dict keys $changed]
}

# Locks each placed cell that kept its footprint, so that only new and resized
# cells move in legalization; returns the locked cells.
proc lock_unchanged { before } {
  set insts [dict get $before inst]
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $insts $name]
         && [lindex [dict get $insts $name] 0] eq [footprint [$inst getMaster]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# A Verilog netlist can't hold a net and a cell of one name, which the
# SRAM clock taps of post_cts.tcl have. Each such net gets the suffix _net.
proc rename_clashing_nets { } {
  set cells [dict create]
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] 1
  }
  set renamed 0
  foreach net [[block] getNets] {
    set name [$net getName]
    if { [dict exists $cells $name] } {
      set new ${name}_net
      while { [[block] findNet $new] ne "NULL" || [dict exists $cells $new] } {
        append new _
      }
      $net rename $new
      incr renamed
    }
  }
  utl::info FLW 977 "ECO: $renamed nets renamed that shared a cell's name"
}

# Violations that the route stage left, from its last chunk's count
proc route_violations { } {
  set in [open $::env(RESULTS_DIR)/route_chunks.state]
  set chunk [lindex [split [string trim [read $in]] "\n"] 1]
  close $in
  set in [open $::env(RESULTS_DIR)/5_2_chunk_${chunk}.odb.violations]
  set left [string trim [read $in]]
  close $in
  return $left
}

# Signal nets named in the route's last violation report
proc violation_nets { } {
  set nets [dict create]
  set in [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  foreach line [split [read $in] "\n"] {
    if { [regexp {^\s*srcs:} $line] } {
      foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        set net [[block] findNet $name]
        if { $net ne "NULL" && $net ne {} && [signal_net $net] } {
          dict set nets $name 1
        }
      }
    }
  }
  close $in
  return [dict keys $nets]
}

proc route_args { } {
  return [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
}

# The router's own schedule follows its first pass with two passes that
# rip up every net in each window, over the whole die. As in the route
# stage (route_chunk.tcl), the steps after the first rip up only the nets at
# a violation, with costs that double every seven steps. The first step has
# the settings of the router's own first pass on a routed database, in its
# incremental mode (ripup mode 3): it routes the nets without wires and
# keeps every other wire. On the platform's gcd example, with every tenth
# signal net's wires destroyed, it gave exactly the violations of the
# router's own first pass (49). With ripup mode 1 instead, the first step
# rerouted the whole block (53,613 violations at 60% of the die on r08).
proc route { } {
  detailed_route {*}[route_args] -single_step_dr
  drt::step_dr 7 0 3 8 0 8 0.95 3 true
  set left [detailed_route_num_drvs]
  utl::info FLW 980 "ECO route: first step, $left violations"
  set step 0
  while { $left > 0 && $step < 40 } {
    set scale [expr {1 << min($step / 7, 5)}]
    drt::step_dr 7 [expr {-($step % 7)}] 8 [expr {8 * $scale}] [expr {32 * $scale}] 8 0.95 0 false
    incr step
    set left [detailed_route_num_drvs]
    utl::info FLW 980 "ECO route: step $step, $left violations"
  }
  drt::step_end
  return $left
}

# On r09 the router stopped in its second repair step with DRT-1231 on a
# flop's D pin, a net the repair had not touched: the wires routed around it
# left its pin no access point. The error names the pin only in the log, so
# the step's own log is read for it, and its net is added to
# 5_4_eco_retry.nets. The session then stops, and eco_loop.sh runs the route
# step again, which destroys those nets' wires too on the database read
# afresh. On r21 a retry inside the same session kept the failed step's
# partial wires, and 4,178 violations stayed through 40 router steps.
proc route_or_list { } {
  if { ![catch { route } left] } {
    return $left
  }
  set message $left
  set log ""
  if { [info exists ::env(LOG_DIR)] && [info exists ::env(RUN_LOG_NAME_STEM)] } {
    set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  }
  if { ![string match "*DRT-1231*" $message] || $log eq "" || ![file exists $log] } {
    error $message
  }
  set in [open $log]
  set text [read $in]
  close $in
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  set pin [lindex $pins end]
  set inst_name [string range $pin 0 [expr { [string last / $pin] - 1 }]]
  set inst [[block] findInst $inst_name]
  if { $pin eq "" || $inst eq "NULL" || $inst eq {} } {
    error $message
  }
  set iterm [$inst findITerm [string range $pin [expr { [string last / $pin] + 1 }] end]]
  set net [[$iterm getNet] getName]
  set listed [retry_nets]
  if { $net in $listed } {
    error "ECO route: DRT-1231 at $pin again, although the wires of $net were destroyed"
  }
  lappend listed $net
  write_lines 5_4_eco_retry.nets $listed
  utl::error FLW 987 "ECO route: DRT-1231 at $pin; $net is listed for the next route session"
}

# Nets whose wires the route step destroys after a DRT-1231
proc retry_nets { } {
  set file $::env(RESULTS_DIR)/5_4_eco_retry.nets
  if { ![file exists $file] } {
    return {}
  }
  set in [open $file]
  set nets [split [string trim [read $in]] "\n"]
  close $in
  return $nets
}


# =============================================================================
# Threshold-voltage swaps
# =============================================================================

proc faster_master { inst } {
  set name [[$inst getMaster] getName]
  if { ![string match *_ASAP7_75t_L $name] } {
    return NULL
  }
  return [[ord::get_db] findMaster [regsub {_75t_L$} $name {_75t_SL}]]
}

# A path's pins start at the clock source. Clock cells are left to the clock
# spread trim, which swaps them by subtree (r11's swaps took 8 of them).
proc clock_cell { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

proc swap { inst master made_name } {
  upvar $made_name made
  dict set made [$inst getName] [list $inst [$inst getMaster]]
  $inst swapMaster $master
}

# Every LVT cell that drives a pin of a setup path under the margin becomes
# its SLVT twin. The cells are gathered before any swap, since a swap
# invalidates the timer's paths.
proc swap_setup_paths { margin made_name } {
  upvar $made_name made
  set chosen [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                 -slack_max $margin] {
    foreach pin [[$end path] pins] {
      if { [sta::pin_direction $pin] ne "output" || [$pin is_top_level_port] } {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { ![dict exists $made [$inst getName]] && [faster_master $inst] ne "NULL" && ![clock_cell $inst] } {
        dict set chosen [$inst getName] $inst
      }
    }
  }
  dict for {name inst} $chosen {
    swap $inst [faster_master $inst] made
  }
  return [dict size $chosen]
}

proc slower_master { inst } {
  set name [[$inst getMaster] getName]
  if { ![string match *_ASAP7_75t_SL $name] } {
    return NULL
  }
  return [[ord::get_db] findMaster [regsub {_75t_SL$} $name {_75t_L}]]
}

# Every SLVT cell on a hold path under the floor becomes its LVT twin when
# each path through it has setup slack to spare
proc swap_hold_paths { floor setup_room made_name } {
  upvar $made_name made
  set pins [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                 -slack_max $floor] {
    foreach pin [[$end path] pins] {
      if { [sta::pin_direction $pin] ne "output" || [$pin is_top_level_port] } {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { ![dict exists $made [$inst getName]] && [slower_master $inst] ne "NULL" && ![clock_cell $inst] } {
        dict set pins [$inst getName] [list $inst [get_full_name $pin]]
      }
    }
  }
  set chosen {}
  dict for {name entry} $pins {
    lassign $entry inst pin_name
    if { [get_property [get_pins $pin_name] slack_max] >= $setup_room } {
      lappend chosen $inst
    }
  }
  foreach inst $chosen {
    swap $inst [slower_master $inst] made
  }
  return [llength $chosen]
}

# =============================================================================
# Load splits
# =============================================================================

# Centre of a pin's cell in microns
proc pin_point { pin } {
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
               [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Splits points ({name x y}, sorted by name) at the median of their wider
# side until no group holds more than size; returns the groups
proc bisect { points size } {
  if { [llength $points] <= $size } {
    return [list $points]
  }
  set xs [lsort -real [lmap p $points { lindex $p 1 }]]
  set ys [lsort -real [lmap p $points { lindex $p 2 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted [lsort -real -index $axis [lsort -index 0 $points]]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [bisect [lrange $sorted 0 [expr { $half - 1 }]] $size] \
                 [bisect [lrange $sorted $half end] $size]]
}

# Each net with a pin over its slew, capacitance or fanout limit on the
# routed extraction and more than size loads has its loads split by place
# into groups of at most size, each behind a buffer of its own at the
# group's centre. repair_design alone judges a net's new wires on the
# global route's estimate: on r24's first ECO pass it gave the test enable
# net of the cloned clock gates (75 gate SE pins on M2 and M3 within 60 by
# 40 um) a new driver instead of splitting it, and the routed net reached
# 0.388 ns at FF. Returns the number of buffers inserted.
proc split_loads { pins size cell } {
  set nets [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if { $pin eq {} } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne {} } {
      dict set nets [get_full_name $net] 1
    }
  }
  set inserted 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach net_name [lsort [dict keys $nets]] {
    set net [get_nets $net_name]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if { [llength $loads] <= $size } {
      continue
    }
    set points {}
    foreach load $loads {
      lappend points [list [get_full_name $load] {*}[pin_point $load]]
    }
    set groups [bisect [lsort -index 0 $points] $size]
    foreach group $groups {
      set names [lmap p $group { lindex $p 0 }]
      set x [expr { [tcl::mathop::+ {*}[lmap p $group { lindex $p 1 }]] / [llength $group] }]
      set y [expr { [tcl::mathop::+ {*}[lmap p $group { lindex $p 2 }]] / [llength $group] }]
      # insert_buffer numbers the names it is given. The buffer is moved to
      # the group's centre after it is inserted, and the detailed placement
      # legalizes it with the other new cells.
      insert_buffer -buffer_cell $cell -net $net -load_pins [get_pins $names] \
        -buffer_name eco_split -net_name eco_split_net
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $names 0]]] \
                    -filter "direction == output"]
      set buffer [sta::sta_to_db_inst [$driver instance]]
      $buffer setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
      $buffer setPlacementStatus PLACED
      incr inserted
    }
    utl::info FLW 950 [format "ECO split: %s, %d loads in %d groups of at most %d" \
      $net_name [llength $loads] [llength $groups] $size]
  }
  return $inserted
}

# repair_timing -hold can leave a few endpoints under its margin (RSZ-0064;
# on r21 an SRAM data input at -4.1 ps at FF, with 139 ps of setup to
# spare). Each such endpoint gets a delay cell in front of its pin, where
# setup at the pin has room for it; returns how many were inserted.
proc hold_cells_at_pins { floor setup_room cell } {
  # The path ends go stale once a cell is inserted, so only names are kept.
  set names {}
  foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                 -slack_max $floor] {
    lappend names [get_full_name [lindex [[$end path] pins] 0]]
  }
  set count 0
  foreach name $names {
    set pin [get_pins -quiet $name]
    if { $pin eq {} } {
      utl::warn FLW 920 "ECO hold: $name is a port, left as it is"
      continue
    }
    set hold [get_property $pin slack_min]
    set room [get_property $pin slack_max]
    if { $hold >= $floor } {
      continue
    }
    if { $room < $setup_room } {
      utl::warn FLW 920 [format "ECO hold: %s has %.1f ps of setup, left as it is" $name $room]
      continue
    }
    # insert_buffer numbers the names it is given.
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name eco_hold -net_name eco_hold_net
    utl::info FLW 925 [format "ECO hold: %s in front of %s (hold %.1f ps, setup %.1f ps)" \
      $cell $name $hold $room]
    incr count
  }
  return $count
}

# Undoes this round's swaps on hold paths under the floor; returns how many
proc undo_on_hold_paths { floor round_name } {
  upvar $round_name round
  set names [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                 -slack_max $floor] {
    foreach pin [[$end path] pins] {
      if { ![$pin is_top_level_port] } {
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if { [dict exists $round $name] } {
          dict set names $name 1
        }
      }
    }
  }
  foreach name [dict keys $names] {
    lassign [dict get $round $name] inst master
    $inst swapMaster $master
    dict unset round $name
  }
  return [dict size $names]
}

# The LVT driver of each net with a pin over its slew, capacitance or
# fanout limit becomes its SLVT twin, which drives harder from the same
# footprint
proc swap_slew_drivers { made_name } {
  upvar $made_name made
  set count 0
  foreach name [corners::electrical_violations] {
    set pin [get_pins -quiet $name]
    if { $pin eq {} } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      set master [faster_master $inst]
      if { $master ne "NULL" && ![dict exists $made [$inst getName]] && ![clock_cell $inst] } {
        swap $inst $master made
        incr count
      }
    }
  }
  return $count
}

proc worst { } {
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

proc write_lines { file lines } {
  set out [open $::env(RESULTS_DIR)/$file.tmp w]
  puts $out [join $lines "\n"]
  close $out
  file rename -force $::env(RESULTS_DIR)/$file.tmp $::env(RESULTS_DIR)/$file
}

}

# =============================================================================
# Steps
# =============================================================================

switch -- $step {
  judge {
    load_design 5_4_routed.odb 5_4_routed.sdc
    set_propagated_clock [all_clocks]
    eco::rename_clashing_nets
    orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_eco.sdc
    eco::extract $::env(RESULTS_DIR)/5_4_routed.spef
    lassign [eco::figures routed] setup hold
    # A repair reroutes its nets with the router's whole schedule, which on
    # a route with many violations left works over all of them again. A few
    # are repaired by routing their nets again.
    set left [eco::route_violations]
    # Slew, capacitance and fanout are judged on the routed wires at every
    # corner, since the tree stage and global route repair them on
    # estimates only (r23: 16 test enable pins over 0.32 ns at FF).
    set electrical [llength [corners::electrical_violations]]
    utl::info FLW 930 "ECO routed: $electrical pins over their slew, capacitance or fanout limit"
    if { $left > $route_limit } {
      set decision keep
      utl::warn FLW 979 "ECO: repair skipped, the route left $left violations"
    } elseif { $left > 0 || $setup < $setup_trigger || $hold < $hold_trigger || $electrical > 0 } {
      set decision repair
    } else {
      set decision keep
    }
    set out [open $::env(RESULTS_DIR)/5_4_eco.decision w]
    puts $out $decision
    close $out
    utl::info FLW 972 [format "ECO decision: %s (triggers: setup %.1f ps, hold %.1f ps)" \
      $decision $setup_trigger $hold_trigger]
  }
  repair {
    load_design 5_5_eco.odb 5_5_eco.sdc
    set_propagated_clock [all_clocks]
    set before [eco::snapshot]

    # As in the flow's global route: the cells that repair may not use and
    # the detailed placement's padding
    if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
      set_dont_use $::env(DONT_USE_CELLS)
    }
    set_placement_padding -global \
      -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    remove_fillers

    # The resizer needs the global router's state for the nets it changes,
    # and a database loaded from disk has none: the flow's global route runs
    # again, with its own settings, and then follows every change.
    source_step_tcl PRE GLOBAL_ROUTE
    pin_access
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    global_route -start_incremental
    estimate_parasitics -global_routing

    # Repair reads the last extraction of this database, since on r08 the
    # routed clock arrivals put setup 65 ps below the global-route estimate.
    # Nets that repair changes are estimated from the global route again.
    corners::read_spef_each $::env(RESULTS_DIR)/5_5_eco.spef

    # Routed wires of repaired nets come out longer than their global-route
    # estimate (r10 left 3 pins over 0.32 ns at SS), so slew and capacitance
    # are repaired 10% inside their limits. A net over an electrical limit
    # on the routed wires with many loads then has its loads split by place
    # (split_loads), and repair_design runs again on the nets that made. The
    # split follows the first repair_design because insert_buffer stopped
    # with signal 8 in the legalizer when it came before any repair in the
    # session (r24b).
    set over [corners::electrical_violations]
    repair_design -slew_margin 10 -cap_margin 10
    if { [eco::split_loads $over 16 BUFx4_ASAP7_75t_L] > 0 } {
      repair_design -slew_margin 10 -cap_margin 10
    }
    # Removing a buffer deletes a net whose wires the router's pin access
    # still holds: on r08 the setup repair stopped there with signal 11.
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal
    # Hold may use the HB delay cells, as after the clock tree (post_cts.tcl).
    set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    for { set round 1 } { $round <= 3 } { incr round } {
      if { [eco::hold_cells_at_pins [expr { $hold_margin / 2.0 }] 60 HB1xp67_ASAP7_75t_L] == 0 } {
        break
      }
    }
    set_dont_use $hold_cells
    lassign [eco::figures "repair, estimated"] setup hold
    eco::write_lines 5_4_eco.estimate [list $setup $hold]

    # Cells that kept their masters keep their places; repair's new and
    # resized cells are legalized around them. Where that finds no room, the
    # legalizer may move other cells too, whose nets are then routed again.
    set locked [eco::lock_unchanged $before]
    set failed [catch { detailed_placement } message]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if { $failed } {
      utl::warn FLW 978 "ECO: no room around the locked cells ($message); legalizing with every cell free"
      detailed_placement
    }
    check_placement -verbose

    # The global router counts the routed wires as used, so the repaired
    # nets find little room in the bins where they changed (GRT-0116 on
    # r08). The detailed router resolves that over the guides it is given.
    global_route -end_incremental -allow_congestion

    set nets [eco::changed_nets $before]
    set marked [eco::violation_nets]
    utl::info FLW 971 "ECO: [llength $nets] changed nets and [llength $marked] nets at route violations to route again"
    lappend nets {*}$marked
    foreach name $nets {
      set net [[eco::block] findNet $name]
      if { $net ne "NULL" && $net ne {} } {
        set wire [$net getWire]
        if { $wire ne "NULL" && $wire ne {} } {
          odb::dbWire_destroy $wire
        }
      }
    }

    # Repair and the global router's incremental update drop the wires of
    # about 1,100 further nets whose pins and cells end as they were, and a
    # few of those nets differ from run to run (r20), which gave the route
    # two courses from one database (r13 and r16 against r14). Each such net
    # gets its wires back from the database that this step read, so that
    # the route gets exactly the changed nets.
    set saved [odb::dbDatabase_create]
    odb::read_db $saved $::env(RESULTS_DIR)/5_5_eco.odb
    set saved_block [[$saved getChip] getBlock]
    set rerouted [dict create]
    foreach name $nets {
      dict set rerouted $name 1
    }
    set restored 0
    foreach net [[eco::block] getNets] {
      if { ![eco::signal_net $net] || [dict exists $rerouted [$net getName]]
           || [$net getWire] ne "NULL" } {
        continue
      }
      set old [$saved_block findNet [$net getName]]
      if { $old ne "NULL" && [$old getWire] ne "NULL" } {
        [odb::dbWire_create $net] append [$old getWire]
        incr restored
      }
    }
    odb::dbDatabase_destroy $saved
    utl::info FLW 986 "ECO: wires of $restored unchanged nets put back"

    # The route runs in a session of its own, on this database read afresh.
    eco::write_lines 5_4_eco_reroute.nets [lsort -unique $nets]
    file delete -force $::env(RESULTS_DIR)/5_4_eco_retry.nets
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco_unrouted.sdc
  }
  route {
    load_design 5_4_eco_unrouted.odb 5_4_eco_unrouted.sdc
    if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
      set_dont_use $::env(DONT_USE_CELLS)
    }
    foreach name [eco::retry_nets] {
      set net [[eco::block] findNet $name]
      if { $net eq "NULL" || $net eq {} } {
        utl::error FLW 910 "ECO route: listed net $name is not in the database"
      }
      set wire [$net getWire]
      if { $wire ne "NULL" && $wire ne {} } {
        odb::dbWire_destroy $wire
      }
      utl::warn FLW 909 "ECO route: wires of $name destroyed after DRT-1231"
    }
    set left [eco::route_or_list]
    if { [repair_antennas] } {
      set left [eco::route_or_list]
    }
    if { $left > 0 } {
      utl::error FLW 919 "ECO route: $left violations left"
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
    if { ![design_is_routed] } {
      utl::error FLW 974 "ECO: the design has unrouted nets"
    }
    orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_eco.sdc
  }
  report {
    load_design 5_5_eco.odb 5_5_eco.sdc
    set_propagated_clock [all_clocks]
    eco::extract $::env(RESULTS_DIR)/5_5_eco.spef
    lassign [eco::figures extracted] setup hold
    set electrical [corners::electrical_violations]
    eco::write_lines 5_4_eco.figures [list $setup $hold [llength $electrical]]
    if { $setup < $setup_trigger || $hold < $hold_trigger } {
      utl::warn FLW 973 "ECO: setup or hold is under its trigger on the extraction"
    }
    foreach pin $electrical {
      utl::warn FLW 939 "ECO: $pin is over its slew, capacitance or fanout limit on the extraction"
    }
  }
  vt {
    load_design 5_5_eco.odb 5_5_eco.sdc
    set_propagated_clock [all_clocks]
    corners::read_spef_each $::env(RESULTS_DIR)/5_5_eco.spef
    lassign [eco::figures "before swaps"] setup hold
    set hold_floor [expr { min($hold, $hold_trigger) }]

    # A swap leaves every wire in place, so the extraction stays exact and
    # each round is timed as sign-off will time it. Swaps that take a hold
    # path under its floor are undone.
    set made [dict create]
    for { set round 1 } { $round <= 12 } { incr round } {
      set fresh [dict create]
      set count [eco::swap_setup_paths $setup_margin fresh]
      if { $count == 0 } {
        break
      }
      set undone 0
      for { set tries 0 } { $tries < 4 && [lindex [eco::worst] 1] < $hold_floor - 0.1 } { incr tries } {
        incr undone [eco::undo_on_hold_paths $hold_floor fresh]
      }
      lassign [eco::worst] now_setup now_hold
      if { $now_hold < $hold_floor - 0.1 } {
        dict for {name entry} $fresh {
          lassign $entry inst master
          $inst swapMaster $master
        }
        utl::info FLW 955 [format "ECO swap round %d undone: hold %.1f ps under its floor %.1f ps" \
          $round $now_hold $hold_floor]
        break
      }
      set made [dict merge $made $fresh]
      utl::info FLW 956 [format "ECO swap round %d: %d cells to SLVT, %d undone for hold; setup %.1f ps, hold %.1f ps" \
        $round $count $undone $now_setup $now_hold]
      if { $now_setup >= $setup_margin || $now_setup <= $setup + 0.05 } {
        break
      }
      set setup $now_setup
    }
    # Hold paths under the trigger are slowed the same way, on cells with
    # 20 ps of setup slack, and a round that costs setup is undone.
    for { set round 1 } { $round <= 4 && [lindex [eco::worst] 1] < $hold_trigger } { incr round } {
      lassign [eco::worst] setup hold
      set fresh [dict create]
      set count [eco::swap_hold_paths $hold_trigger 20 fresh]
      if { $count == 0 } {
        break
      }
      lassign [eco::worst] now_setup now_hold
      if { $now_setup < min($setup, $setup_margin) - 0.1 || $now_hold <= $hold + 0.05 } {
        dict for {name entry} $fresh {
          lassign $entry inst master
          $inst swapMaster $master
        }
        utl::info FLW 959 [format "ECO hold swap round %d undone: setup %.1f ps, hold %.1f ps" \
          $round $now_setup $now_hold]
        break
      }
      set made [dict merge $made $fresh]
      utl::info FLW 969 [format "ECO hold swap round %d: %d cells to LVT; setup %.1f ps, hold %.1f ps" \
        $round $count $now_setup $now_hold]
    }

    set slew_swaps [eco::swap_slew_drivers made]
    set slew_left [llength [corners::electrical_violations]]
    utl::info FLW 957 "ECO swaps: [dict size $made] cells, $slew_swaps of them slew drivers; $slew_left pins over their slew, capacitance or fanout limit"
    lassign [eco::figures "after swaps"] setup hold

    set lines {}
    dict for {name entry} $made {
      lappend lines "$name [[[lindex $entry 0] getMaster] getName]"
    }
    eco::write_lines 5_4_eco_swaps.txt $lines
    orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_eco.sdc
    set decision [expr { $setup < $setup_trigger || $hold < $hold_trigger || $slew_left > 0 ? "repair" : "keep" }]
    eco::write_lines 5_4_eco.decision [list $decision]
    eco::write_lines 5_4_eco.figures [list $setup $hold $slew_left]
    utl::info FLW 958 [format "ECO decision after swaps: %s" $decision]
  }
  default {
    utl::error FLW 976 "ECO_STEP must be judge, vt, repair, route or report, not '$step'"
  }
}

eco::write_lines 5_4_eco.step [list $step]
