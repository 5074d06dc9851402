# -----------------------------------------------------------------------------
# pre_cts.tcl
# SRAM clock pins taken off before the tree is built
# -----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocked the SRAMs
# well ahead of the flops and doubled the hold buffers. Their clock pins are
# disconnected here and joined to the flops' tree in post_cts.tcl.
namespace eval sram_clocks {
  variable pins {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { ![string match fakeram7_* [[$inst getMaster] getName]] } {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      utl::error FLW 941 "[$inst getName]/clk is not connected"
    }
    lappend pins [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
  utl::info FLW 942 "SRAM clock pins held off the tree: [llength $pins]"
}

# =============================================================================
# Clock gate clones
# =============================================================================

# A gate whose flops need a third buffer level below it, or lie far apart,
# sets the slowest clock path, and every other path is padded up to it. Such
# a gate is cloned: its flops are halved along the longer side of their
# region until each share holds at most 64 flops within 45 um (or eight
# flops), and each share gets a gate of its own. Each clone takes the
# original's clock, enable and test inputs and sits at the centre of its
# flops. A gate whose enable has less than 200 ps of setup slack before the
# tree (ideal clocks) stays whole, since its clones would load the enable
# (the output stage's gates from cr_ready, the erasure gate).
namespace eval gate_clones {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]

  proc extent { sinks } {
    variable dbu
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    return [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu }]
  }

  proc halve { sinks } {
    if { [llength $sinks] <= 64 && ([extent $sinks] <= 45.0 || [llength $sinks] <= 8) } {
      return [list $sinks]
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set axis [expr { $width >= $height ? 1 : 2 }]
    set sorted [lsort -integer -index $axis [lsort -integer -index [expr { 3 - $axis }] $sinks]]
    set cut [expr { [llength $sorted] / 2 }]
    return [concat [halve [lrange $sorted 0 [expr { $cut - 1 }]]] [halve [lrange $sorted $cut end]]]
  }

  proc centroid { sinks } {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    return [list [expr { $sum_x / [llength $sinks] }] [expr { $sum_y / [llength $sinks] }]]
  }

  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  set gates [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $gates]

  estimate_parasitics -placement
  set enable_slacks [dict create]
  foreach gate $gates {
    dict set enable_slacks [$gate getName] [get_property [get_pins "[$gate getName]/ENA"] slack_max]
  }

  set cloned 0
  set clones 0
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set sinks [lsort -command { apply { { a b } {
      string compare [[[lindex $a 0] getInst] getName] [[[lindex $b 0] getInst] getName] } } } $sinks]
    set groups [halve $sinks]
    if { [llength $groups] == 1 } {
      continue
    }
    set enable_slack [dict get $enable_slacks [$gate getName]]
    if { $enable_slack < 200.0 } {
      utl::info FLW 959 [format "Clock gate %s kept whole: enable slack %.1f ps" [$gate getName] $enable_slack]
      continue
    }
    set name [$gate getName]
    set index 0
    foreach group $groups {
      lassign [centroid $group] x y
      if { $index == 0 } {
        $gate setLocation $x $y
        incr index
        continue
      }
      set clone [odb::dbInst_create $block [$gate getMaster] "${name}_clone_$index"]
      set clone_net [odb::dbNet_create $block "[$net getName]_clone_$index"]
      $clone_net setSigType CLOCK
      foreach pin { CLK ENA SE } {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $clone_net
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      incr index
      incr clones
    }
    utl::info FLW 955 [format "Clock gate %s: %d flops over %.0f um shared by %d gates" \
      $name [llength $sinks] [extent $sinks] [llength $groups]]
    incr cloned
  }
  utl::info FLW 956 "Clock gates cloned: $cloned, clones added: $clones"
}

# =============================================================================
# Clock tree of clk
# =============================================================================

# The tree of clk is built here rather than by the tree builder, which
# clustered the gates into leaves up to 94 um wide, put the free flops under
# an H-tree of seven levels and gave every gate three more, so that every
# path was then padded to the slowest one. Its levels are given in the
# specification's clocking section. Buffers start on the flop nearest the
# centroid of their loads, so that they lie in the rows. The free flops'
# leaves are BUFx4, which are slower than the gated flops' buffers, so that
# fewer delay buffers lift them. ring_clk keeps the tree builder's tree.
namespace eval clock_tree {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  variable trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  variable free_leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  variable anchors {}

  proc weight_of { sink } {
    return [lindex $sink 3]
  }

  # Halving into parts of equal weight along the longer side
  proc split_weighted { sinks parts } {
    if { $parts == 1 || [llength $sinks] < 2 } {
      return [list $sinks]
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set axis [expr { $width >= $height ? 1 : 2 }]
    set sorted [lsort -integer -index $axis [lsort -integer -index [expr { 3 - $axis }] $sinks]]
    set total 0
    foreach sink $sorted {
      incr total [weight_of $sink]
    }
    set first_parts [expr { $parts / 2 }]
    set goal [expr { double($total) * $first_parts / $parts }]
    set sum 0
    set cut 0
    foreach sink $sorted {
      if { $sum + [weight_of $sink] / 2.0 > $goal && $cut > 0 } {
        break
      }
      incr sum [weight_of $sink]
      incr cut
    }
    set cut [expr { min($cut, [llength $sorted] - 1) }]
    return [concat \
      [split_weighted [lrange $sorted 0 [expr { $cut - 1 }]] $first_parts] \
      [split_weighted [lrange $sorted $cut end] [expr { $parts - $first_parts }]]]
  }

  # Groups of at most size members
  proc split_size { sinks size } {
    set parts [expr { int(ceil(double([llength $sinks]) / $size)) }]
    return [split_weighted [lmap sink $sinks { lreplace $sink 3 3 1 }] $parts]
  }

  # Halving until each group holds at most size members within span um
  proc split_span { sinks size span } {
    variable dbu
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set extent [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                              + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu }]
    if { [llength $sinks] <= $size && ($extent <= $span || [llength $sinks] == 1) } {
      return [list $sinks]
    }
    set result {}
    foreach half [split_weighted [lmap sink $sinks { lreplace $sink 3 3 1 }] 2] {
      lappend result {*}[split_span $half $size $span]
    }
    return $result
  }

  # The flop nearest the centroid of sinks
  proc centre_of { sinks } {
    variable anchors
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr { $sum_x / [llength $sinks] }]
    set y [expr { $sum_y / [llength $sinks] }]
    set best {}
    foreach anchor $anchors {
      set distance [expr { abs([lindex $anchor 0] - $x) + abs([lindex $anchor 1] - $y) }]
      if { $best eq {} || $distance < [lindex $best 0] } {
        set best [list $distance {*}$anchor]
      }
    }
    return [lrange $best 1 2]
  }

  # A buffer at the centre of its loads, whose output net takes them over;
  # returns a sink entry for its input pin
  proc add_buffer { name master loads { location {} } } {
    variable block
    if { $location eq {} } {
      set location [centre_of $loads]
    }
    lassign $location x y
    set inst [odb::dbInst_create $block $master "clock_${name}_buffer"]
    set net [odb::dbNet_create $block "clock_${name}"]
    $net setSigType CLOCK
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $net
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    return [list [$inst findITerm A] $x $y 1]
  }

  proc sinks_of { net } {
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y 1]
    }
    return [lsort -command { apply { { a b } {
      string compare [[[lindex $a 0] getInst] getName] [[[lindex $b 0] getInst] getName] } } } $sinks]
  }

  # Sinks of the port net: gates weighted by their flops, flops by one
  set port_net [[$block findBTerm clk] getNet]
  set gates {}
  set flops {}
  foreach sink [sinks_of $port_net] {
    set inst [[lindex $sink 0] getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set below [llength [sinks_of [[$inst findITerm GCLK] getNet]]]
      lappend gates [lreplace $sink 3 3 $below gate]
    } else {
      lappend flops [lappend sink flop]
    }
  }
  foreach gate $gates {
    lappend anchors {*}[lmap sink [sinks_of [[[[lindex $gate 0] getInst] findITerm GCLK] getNet]] { lrange $sink 1 2 }]
  }
  lappend anchors {*}[lmap sink $flops { lrange $sink 1 2 }]

  # Each gate sits at its flops' centre and drives one buffer beside it,
  # which drives the flops, or leaf buffers of at most 32 flops within 20 um
  # where there are more or they spread further. A leaf net reaches its
  # flops on M2 and M3, so its slew grows with its span and load, and one
  # BUFx16f driving 64 flops reached the 60 ps clock slew limit at TT.
  set leaves 0
  set placed_gates {}
  foreach gate $gates {
    set inst [[lindex $gate 0] getInst]
    set net [[$inst findITerm GCLK] getNet]
    set flops_below [sinks_of $net]
    lassign [centre_of $flops_below] x y
    $inst setLocation $x $y
    lappend placed_gates [lreplace $gate 1 2 $x $y]
    set groups [split_span $flops_below 32 20.0]
    set loads $flops_below
    if { [llength $groups] > 1 } {
      set loads {}
      set part 0
      foreach group $groups {
        lappend loads [add_buffer "[$net getName]_leaf_$part" $leaf_master $group]
        incr part
        incr leaves
      }
    }
    set root [add_buffer "[$net getName]_root" $leaf_master $loads [list $x $y]]
    [lindex $root 0] connect $net
  }
  set gates $placed_gates

  # Region buffers and their drivers
  set regions [split_weighted [concat $gates $flops] 16]
  set region_buffers {}
  set index 0
  foreach region $regions {
    set drivers {}
    set region_gates [lsearch -all -inline -index 4 $region gate]
    set region_flops [lsearch -all -inline -index 4 $region flop]
    set part 0
    if { [llength $region_gates] } {
      foreach group [split_size $region_gates 3] {
        lappend drivers [add_buffer "gates_${index}_$part" $leaf_master $group]
        incr part
      }
    }
    if { [llength $region_flops] } {
      set region_leaves {}
      set part 0
      foreach group [split_span $region_flops 24 20.0] {
        lappend region_leaves [add_buffer "leaf_${index}_$part" $free_leaf_master $group]
        incr part
        incr leaves
      }
      lappend drivers [add_buffer "flops_$index" $leaf_master $region_leaves]
    }
    lappend region_buffers [add_buffer "region_$index" $trunk_master $drivers]
    incr index
  }

  # Quadrants, centre, root and repeaters
  set quadrants {}
  set index 0
  foreach group [split_weighted $region_buffers 4] {
    lappend quadrants [add_buffer "quadrant_$index" $trunk_master $group]
    incr index
  }
  set upstream [add_buffer centre $trunk_master $quadrants]
  lassign [lrange $upstream 1 2] centre_x centre_y

  set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set pin_x [expr { max([$box xMax], [[$block getCoreArea] xMin]) }]
  set pin_y [expr { max([$box yMin], [[$block getCoreArea] yMin]) }]
  set length [expr { double(abs($centre_x - $pin_x) + abs($centre_y - $pin_y)) / $dbu }]
  set repeaters [expr { int($length / 100.0) }]
  for { set step $repeaters } { $step >= 1 } { incr step -1 } {
    set share [expr { double($step) / ($repeaters + 1) }]
    set location [list [expr { int($pin_x + $share * ($centre_x - $pin_x)) }] \
                       [expr { int($pin_y + $share * ($centre_y - $pin_y)) }]]
    set upstream [add_buffer "repeater_$step" $trunk_master [list $upstream] $location]
  }
  set root [add_buffer root $trunk_master [list $upstream] [list $pin_x $pin_y]]
  [lindex $root 0] connect $port_net
  utl::info FLW 958 [format "Clock tree of clk: %d regions, %d gates, %d free flops, %d leaf buffers, %d repeaters over %.0f um from the pin" \
    [llength $regions] [llength $gates] [llength $flops] $leaves $repeaters $length]

  # The tree builder builds ring_clk's tree only.
  set ::env(CTS_ARGS) [concat -sink_clustering_enable -repair_clock_nets \
    [list -buf_list $::env(CTS_BUF_LIST)] [list -clk_nets ring_clk]]
}
