# -----------------------------------------------------------------------------
# post_cts.tcl
# Clock group balancing, SRAM clock joins and timing repair
# -----------------------------------------------------------------------------

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Static in both signed-off modes, and free only for the scan muxes' timing
set_false_path -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

namespace eval clock_plan {

variable block [ord::get_db_block]
variable delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
variable inserted 0

# =============================================================================
# Tree queries
# =============================================================================

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

proc clock_input { inst } {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Balancing group of a flop: the clock gate above it, or else its own leaf
# net, with the input pin where delay for the whole group is inserted. Gates
# whose subtree spreads over more than 10 ps are split into their leaves.
variable split [dict create]

proc group_of { flop } {
  variable split
  set net [[$flop findITerm CLK] getNet]
  set leaf_input [clock_input [[driver_of $net] getInst]]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq {} } {
      break
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      if { [dict exists $split [clock_input $inst]] } {
        return $leaf_input
      }
      return [clock_input $inst]
    }
    set input [clock_input $inst]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return $leaf_input
}

# Late arrival at SS of every flop of clk, gathered by balancing group
proc measure_groups { } {
  variable block
  set groups [dict create]
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set cell [get_name [[$pin instance] liberty_cell]]
    if { [string match ICG* $cell] || [string match fakeram7_* $cell] } {
      continue
    }
    set flop [sta::sta_to_db_inst [$pin instance]]
    set input [group_of $flop]
    dict lappend groups $input [get_property $pin arrival_max_rise]
  }
  return $groups
}

proc report_spread { groups label } {
  set all {}
  dict for {input arrivals} $groups {
    lappend all {*}$arrivals
  }
  set all [lsort -real $all]
  utl::info FLW 951 [format "%s: %d groups, %d flops, SS arrival %.1f to %.1f ps, spread %.1f ps" \
    $label [dict size $groups] [llength $all] [lindex $all 0] [lindex $all end] \
    [expr { [lindex $all end] - [lindex $all 0] }]]
}

# A delay buffer in front of one clock input, placed on its cell
proc insert_delay { input } {
  variable block
  variable delay_master
  variable inserted
  set inst [$input getInst]
  set upstream [$input getNet]
  set buffer [odb::dbInst_create $block $delay_master "clock_delay_$inserted"]
  set net [odb::dbNet_create $block "clock_delay_net_$inserted"]
  $net setSigType CLOCK
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $input disconnect
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $input connect $net
  incr inserted
  return $buffer
}

# =============================================================================
# Leaf drivers
# =============================================================================

# The global router keeps only the clock nets that drive other clock cells
# on the clock layers (M4 and up); a net that reaches a flop is routed like a
# signal. The tree builder left the leaf buffers of the gated input entries
# about 60 um from their flops, beside the clock gates, so those leaf nets
# ran on M2 and M3 and reached 90 ps of slew at TT (runs/r09). Each leaf
# driver more than 15 um from the centroid of its flops moves there, with the
# tree builder's dummy loads on its net; the long wire is then its input
# net, which drives only that buffer and is routed on the clock layers.
proc move_leaf_drivers { } {
  variable block
  set moved 0
  set far 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver {}
    set loads {}
    set sum_x 0
    set sum_y 0
    set count 0
    set leaf 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set driver $inst
        continue
      }
      if { [string match clkload* [$inst getName]] } {
        lappend loads $inst
        continue
      }
      set master [$inst getMaster]
      if { [$master isSequential] && ![string match ICG* [$master getName]] } {
        set leaf 1
      }
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if { !$leaf || $driver eq {} || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    set center_x [expr { $sum_x / $count }]
    set center_y [expr { $sum_y / $count }]
    lassign [$driver getLocation] x y
    set distance [expr { double(abs($center_x - $x) + abs($center_y - $y)) / $dbu }]
    if { $distance <= 15.0 } {
      continue
    }
    set far [expr { max($far, $distance) }]
    foreach inst [concat [list $driver] $loads] {
      $inst setLocation $center_x $center_y
    }
    incr moved
  }
  utl::info FLW 954 [format "Leaf clock drivers moved to their flops: %d (farthest %.1f um)" $moved $far]
}
move_leaf_drivers
estimate_parasitics -placement

# =============================================================================
# SRAM clock buffers
# =============================================================================

# Trunk nets of the clk tree: reached from the port through buffers alone, so
# that no clock gate's enable reaches an SRAM, and driving no flop, so that an
# SRAM's wire delays no group. Each comes with its late arrival at SS and its
# driver's location.
proc trunk_nets { } {
  variable block
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [driver_of $net]
    if { $driver eq {} || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set trunk 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { ![$iterm isOutputSignal] && [$master isSequential] && ![string match ICG* [$master getName]] } {
        set trunk 0
        break
      }
    }
    if { !$trunk } {
      continue
    }
    set walk $net
    set free 0
    for { set depth 0 } { $depth < 32 } { incr depth } {
      if { [llength [$walk getBTerms]] > 0 } {
        set free [expr { [[lindex [$walk getBTerms] 0] getName] eq "clk" }]
        break
      }
      set up [driver_of $walk]
      if { $up eq {} || ![string match BUF* [[[$up getInst] getMaster] getName]] } {
        break
      }
      set walk [[clock_input [$up getInst]] getNet]
      if { $walk eq "NULL" } {
        break
      }
    }
    if { $free } {
      lassign [[$driver getInst] getLocation] x y
      lappend nets [list $net $driver $x $y]
    }
  }
  return $nets
}

# Each SRAM gets a buffer beside its clock pin, fed by a tap buffer on the
# nearest trunk net, before the groups are balanced. The tap keeps the long
# wire to the macro off the trunk, so no group is slowed by it.
set dbu [$block getDbUnitsPerMicron]
set trunk [trunk_nets]
if { [llength $trunk] == 0 } {
  utl::error FLW 943 "No trunk nets in the clk tree"
}
set srams [dict create]
foreach inst [$block getInsts] {
  if { ![string match fakeram7_* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  set iterm [$inst findITerm clk]
  if { [$iterm getNet] ne "NULL" } {
    utl::error FLW 945 "$name/clk was not held off the tree"
  }
  set box [$iterm getBBox]
  set pin_x [expr { [$box xMin] - 2 * $dbu }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set ranked {}
  foreach candidate $trunk {
    lassign $candidate net driver x y
    lappend ranked [list [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) }] $net $driver $x $y]
  }
  set ranked [lsort -real -index 0 $ranked]
  lassign [lindex $ranked 0] distance net driver x y
  set index [dict size $srams]

  set tap [odb::dbInst_create $block $delay_master "sram_clock_tap_$index"]
  set tap_net [odb::dbNet_create $block "sram_clock_tap_net_$index"]
  $tap_net setSigType CLOCK
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net

  set buffer [odb::dbInst_create $block $delay_master "sram_clock_buffer_$index"]
  set leaf [odb::dbNet_create $block "sram_clock_$index"]
  $leaf setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  dict set srams $name [list $tap [$buffer findITerm A] $ranked]
}
estimate_parasitics -placement

# =============================================================================
# Group balancing
# =============================================================================

# The tree builder balances the clock gates' subtrees only in aggregate. Each
# gate's flops agree within a few ps, but the gates' arrivals spread over
# about 90 ps at SS. Delay buffers in front of the early gates and early free
# leaves lift every group into a window 22 ps deep below the latest one:
# whole buffers first, then faster masters or one buffer more or less.
set groups [measure_groups]
report_spread $groups "clk before balancing"
dict for {input arrivals} $groups {
  set inst [$input getInst]
  if { [string match ICG* [[$inst getMaster] getName]]
       && [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] > 10.0 } {
    dict set split $input 1
  }
}
set groups [measure_groups]
report_spread $groups "clk with [dict size $split] gates split into leaves"

# Coarse rounds: every group short of the latest one by more than 3 ps gets
# whole delay buffers (BUFx4, about 25 ps each at SS) until it reaches the
# target or passes it by less than one buffer.
set target 0.0
dict for {input arrivals} $groups {
  set target [expr { max($target, [tcl::mathfunc::max {*}$arrivals]) }]
}
set step 25.0
set chains [dict create]
for { set round 1 } { $round <= 3 } { incr round } {
  set counts [dict create]
  dict for {input arrivals} $groups {
    set latest [tcl::mathfunc::max {*}$arrivals]
    set count [expr { int(ceil(($target - 3.0 - $latest) / $step)) }]
    if { $count > 0 } {
      dict set counts $input [list $count $latest]
      for { set index 0 } { $index < $count } { incr index } {
        dict lappend chains $input [insert_delay $input]
      }
    }
  }
  if { [dict size $counts] == 0 } {
    break
  }
  estimate_parasitics -placement
  set groups [measure_groups]
  set delays {}
  dict for {input entry} $counts {
    lassign $entry count latest
    lappend delays [expr { ([tcl::mathfunc::max {*}[dict get $groups $input]] - $latest) / $count }]
  }
  set delays [lsort -real $delays]
  set step [lindex $delays [expr { int(0.5 * ([llength $delays] - 1)) }]]
  report_spread $groups [format "clk after coarse round %d (%d groups delayed, %.1f ps a buffer)" \
    $round [dict size $counts] $step]
}

# Fine rounds: every group's flops should lie in a window from 22 ps below
# the latest group's last flop up to it. A group outside it changes its own
# delay buffers by the step that brings it nearest. At SS, BUFx4 in SLVT is
# about 5.5 ps faster than in LVT and BUFx2 in SLVT about 12.4 ps; a new
# BUFx2 in SLVT adds about 13 ps and a new BUFx4 in LVT 25. Each round is
# measured again, since every change loads its parent net, and a group that
# has changed three times stays as it is.
variable masters [dict create \
  BUFx4_ASAP7_75t_L  25.0 BUFx4_ASAP7_75t_SL 19.5 BUFx2_ASAP7_75t_SL 12.6]

proc remove_delay { buffer } {
  set upstream [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      $iterm disconnect
      $iterm connect $upstream
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

proc outside { shift low high } {
  if { $shift < $low } {
    return [expr { $low - $shift }]
  }
  if { $shift > $high } {
    return [expr { $shift - $high }]
  }
  return 0.0
}

set window_high $target
set window_low [expr { $target - 22.0 }]
set changes [dict create]
for { set round 1 } { $round <= 8 } { incr round } {
  set changed 0
  dict for {input arrivals} $groups {
    set low [expr { $window_low - [tcl::mathfunc::min {*}$arrivals] }]
    set high [expr { $window_high - [tcl::mathfunc::max {*}$arrivals] }]
    set now [outside 0.0 $low $high]
    if { $now == 0.0 || ([dict exists $changes $input] && [dict get $changes $input] >= 3) } {
      continue
    }
    set buffers {}
    if { [dict exists $chains $input] } {
      set buffers [dict get $chains $input]
    }
    # Options: a new buffer of either kind, or any buffer of the chain
    # swapped to another master or removed
    set options {}
    foreach master { BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL } {
      lappend options [list [dict get $masters $master] add {} $master]
    }
    foreach buffer $buffers {
      set own [dict get $masters [[$buffer getMaster] getName]]
      dict for {master delay} $masters {
        if { $master ne [[$buffer getMaster] getName] } {
          lappend options [list [expr { $delay - $own }] swap $buffer $master]
        }
      }
      lappend options [list [expr { -$own }] remove $buffer {}]
    }
    set best {}
    foreach option $options {
      set left [outside [lindex $option 0] $low $high]
      if { $left < $now - 1.0 && ($best eq {} || $left < [lindex $best 0]) } {
        set best [list $left {*}$option]
      }
    }
    if { $best eq {} } {
      continue
    }
    lassign $best left shift action buffer master
    switch $action {
      add {
        set new [insert_delay $input]
        $new swapMaster [[ord::get_db] findMaster $master]
        dict lappend chains $input $new
      }
      swap {
        $buffer swapMaster [[ord::get_db] findMaster $master]
      }
      remove {
        remove_delay $buffer
        set kept {}
        foreach other $buffers {
          if { $other ne $buffer } {
            lappend kept $other
          }
        }
        dict set chains $input $kept
      }
    }
    dict incr changes $input
    incr changed
  }
  if { $changed == 0 } {
    break
  }
  estimate_parasitics -placement
  set groups [measure_groups]
  report_spread $groups [format "clk after fine round %d (%d groups changed)" $round $changed]
}
set ranked {}
dict for {input arrivals} $groups {
  set masters {}
  if { [dict exists $chains $input] } {
    foreach buffer [dict get $chains $input] {
      lappend masters [[$buffer getMaster] getName]
    }
  }
  lappend ranked [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    "[[$input getInst] getName]/[[$input getMTerm] getName]" $masters]
}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 4] {
  utl::info FLW 953 [format "earliest group %s: %.1f to %.1f ps, %s" [lindex $entry 2] [lindex $entry 0] [lindex $entry 1] [lindex $entry 3]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 4] {
  utl::info FLW 953 [format "latest group %s: %.1f to %.1f ps, %s" [lindex $entry 2] [lindex $entry 0] [lindex $entry 1] [lindex $entry 3]]
}
utl::info FLW 952 "Clock delay buffers inserted: $inserted"

# =============================================================================
# SRAM clock arrival
# =============================================================================

proc worst_slacks { name } {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if { [get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "clk" } {
      continue
    }
    set setup [expr { min($setup, [get_property $pin slack_max]) }]
    set hold [expr { min($hold, [get_property $pin slack_min]) }]
  }
  set output 1e9
  foreach path [find_timing_paths -from [get_pins $name/clk] -path_delay max -group_path_count 1] {
    set output [get_property $path slack]
  }
  return [list $setup $hold $output]
}

# Each SRAM's tap then moves to the trunk net, at most 30 um further than the
# nearest, that comes closest below the arrival that splits the macro's input
# setup and hold slack (with the 10 ps hold margin) evenly, as far as its
# output paths allow, and delay buffers make up the rest. The macros need
# 50 ps of hold, and hold buffers on their inputs cost the setup that those
# inputs lack.
dict for {name entry} $srams {
  lassign $entry tap input ranked
  set reach [expr { [lindex $ranked 0 0] + 30.0 }]
  set first [get_property [get_pins $name/clk] arrival_max_rise]
  set feed [get_property [sta_pin [driver_of [[$tap findITerm A] getNet]]] arrival_max_rise]
  set offset [expr { $first - $feed }]
  lassign [worst_slacks $name] setup hold output
  set shift [expr { ($setup - $hold + 10.0) / 2.0 }]
  set shift [expr { max($shift, -$output) }]
  set target [expr { $first - $shift }]
  set best {}
  set earliest {}
  foreach candidate $ranked {
    lassign $candidate distance net driver x y
    if { $distance > $reach } {
      break
    }
    set arrival [expr { [get_property [sta_pin $driver] arrival_max_rise] + $offset }]
    if { $earliest eq {} || $arrival < [lindex $earliest 0] } {
      set earliest [list $arrival $net $x $y]
    }
    if { $arrival <= $target + 12.0 && ($best eq {} || $arrival > [lindex $best 0]) } {
      set best [list $arrival $net $x $y]
    }
  }
  if { $best eq {} } {
    set best $earliest
  }
  lassign $best arrival net x y
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $net
  $tap setLocation $x $y
  set count [expr { max(0, int(floor(($target - $arrival) / $step + 0.5))) }]
  for { set index 0 } { $index < $count } { incr index } {
    insert_delay $input
  }
  utl::info FLW 944 [format "%s/clk: input setup %.1f, hold %.1f, output %.1f ps at %.1f ps, target %.1f ps, tap on %s with %d delay buffers" \
    $name $setup $hold $output $first $target [$net getName] $count]
}
estimate_parasitics -placement
dict for {name entry} $srams {
  lassign [worst_slacks $name] setup hold output
  utl::info FLW 946 [format "%s/clk at %.1f ps: input setup %.1f, hold %.1f, output setup %.1f ps" \
    $name [get_property [get_pins $name/clk] arrival_max_rise] $setup $hold $output]
}
report_spread [measure_groups] "clk with the SRAMs placed"

}

# =============================================================================
# Scan order by clock leaf
# =============================================================================

# A scan hop between flops on different clock leaves sees their skew, so the
# hold repair put a delay cell on nearly every such hop (6,737 of r10's
# 8,623 hold cells) and on none between flops of one leaf. Each chain keeps
# its flops and ends, and its flops are reordered so that those of one leaf
# tend to follow each other. The first and last flops stay, because the
# placed order ends every chain on a flop that is no synchronizer stage. The
# new order goes to scan_chains_cts.txt.
if { ![info exists ::env(SCAN_LEAF_ORDER)] } {
  utl::error FLW 904 "SCAN_LEAF_ORDER is not set"
}
if { !$::env(SCAN_LEAF_ORDER) } {
  file copy -force $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains_cts.txt
  utl::info FLW 905 "Scan chains keep their placed order (SCAN_LEAF_ORDER = 0)"
} else {
namespace eval scan_order {
  set block [ord::get_db_block]
  set chains [dict create]
  set chain_lines [dict create]
  set header {}
  set input [open $::env(RESULTS_DIR)/scan_chains.txt]
  # Names keep their backslashes, so the lines are split, not read as lists.
  while { [gets $input line] >= 0 } {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      chain   {
        dict set chains [lindex $fields 1] [list [lindex $fields 3] {}]
        dict set chain_lines [lindex $fields 1] $line
      }
      flop    {
        lassign [dict get $chains [lindex $fields 1]] clock names
        lappend names [lindex $fields 3]
        dict set chains [lindex $fields 1] [list $clock $names]
      }
      default { lappend header $line }
    }
  }
  close $input

  set output [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
  puts $output [join $header "\n"]
  set hops_before 0
  set hops_after 0
  set length_before 0
  set length_after 0
  proc distance { first second } {
    lassign [$first getLocation] x0 y0
    lassign [$second getLocation] x1 y1
    return [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  }
  dict for {chain entry} $chains {
    lassign $entry clock names
    puts $output [dict get $chain_lines $chain]
    set flops {}
    foreach name $names {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        utl::error FLW 947 "Scan flop $name of chain $chain is not in the database"
      }
      lappend flops $inst
    }

    # Greedy walk from the first flop: the next flop is the nearest one left,
    # where a flop on another leaf counts as 10 um further away.
    set penalty [expr { 10 * [$block getDbUnitsPerMicron] }]
    set last [expr { [llength $flops] - 1 }]
    set left {}
    foreach inst [lrange $flops 1 [expr { $last - 1 }]] {
      lassign [$inst getLocation] x y
      lappend left [list $inst $x $y [::clock_plan::driver_of [[$inst findITerm CLK] getNet]]]
    }
    set here [lindex $flops 0]
    set order [list $here]
    lassign [$here getLocation] here_x here_y
    set here_leaf [::clock_plan::driver_of [[$here findITerm CLK] getNet]]
    while { [llength $left] > 0 } {
      set best 0
      set best_cost {}
      set index 0
      foreach entry $left {
        lassign $entry inst x y leaf
        set cost [expr { abs($x - $here_x) + abs($y - $here_y) + ($leaf eq $here_leaf ? 0 : $penalty) }]
        if { $best_cost eq {} || $cost < $best_cost } {
          set best $index
          set best_cost $cost
        }
        incr index
      }
      lassign [lindex $left $best] here here_x here_y here_leaf
      lappend order $here
      set left [lreplace $left $best $best]
    }
    lappend order [lindex $flops $last]

    # Rewiring from the chain's scan-in net to its scan-out buffer
    set previous [[[lindex $flops 0] findITerm SI] getNet]
    set position 0
    set previous_leaf {}
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
        $qn connect $previous
      }
      set leaf [::clock_plan::driver_of [[$inst findITerm CLK] getNet]]
      if { $position > 0 && $leaf ne $previous_leaf } {
        incr hops_after
      }
      set previous_leaf $leaf
      puts $output [format "flop %2d %5d %s %s" $chain $position [$inst getName] $clock]
      incr position
    }
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if { $buffer eq "NULL" } {
      utl::error FLW 948 "No scan_out_buffer_$chain"
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous

    for { set index 1 } { $index < [llength $flops] } { incr index } {
      if { [::clock_plan::driver_of [[[lindex $flops $index] findITerm CLK] getNet]] ne
           [::clock_plan::driver_of [[[lindex $flops [expr { $index - 1 }]] findITerm CLK] getNet]] } {
        incr hops_before
      }
      incr length_before [distance [lindex $flops $index] [lindex $flops [expr { $index - 1 }]]]
      incr length_after [distance [lindex $order $index] [lindex $order [expr { $index - 1 }]]]
    }
  }
  close $output
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 949 [format "Scan hops between clock leaves: %d in the placed order, %d after reordering; flop-to-flop distance %.0f um before, %.0f um after" \
    $hops_before $hops_after [expr { double($length_before) / $dbu }] [expr { double($length_after) / $dbu }]]
}
}
estimate_parasitics -placement

# =============================================================================
# Repair
# =============================================================================

# The gate clones load their enable nets, which placement buffered for one
# gate each.
repair_design

# Setup first, with the flow's cells. Hold then may also use the kit's HB
# delay cells, which the platform's don't-use list bars with every other
# *xp* cell: HB4xp67 gives 32.9 ps at FF where BUFx2 gives 11.5 ps, for 1.4
# times the area, so each hold fix needs about half the cells (runs/r06,
# section 6).
repair_timing_helper -setup
set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
