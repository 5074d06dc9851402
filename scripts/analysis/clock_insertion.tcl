# -----------------------------------------------------------------------------
# clock_insertion.tcl
# Where the clk insertion delay is spent, stage by stage, as sign-off times it
# -----------------------------------------------------------------------------

# openroad -exit clock_insertion.tcl with CLOCK_VIEW_RUN naming a sign-off run's
# timing folder (timing/func/SS), whose sta.tcl gives the libraries, the
# database, the SPEF and the SDC, and CLOCK_VIEW_OUT an output folder. With
# CLOCK_VIEW_DB naming a flow database instead, it is timed at SS as the tree
# stage times it (the flow's SDC with scan_en and test_mode free, placement
# parasitics). Each clk flop's clock path is walked back to the port; every
# stage's delay (the late arrival at its output less that at the stage
# before, so wire and cell together, with the derates of the SDC) is put in
# a class: the tree's buffers before any clock gate (trunk; all of a free
# flop's tree buffers), the tree builder's own delay buffers (delaybuf_*),
# the gate, the flow's balancing delay buffers (clock_delay_*), and the
# tree's buffers below the gate (branch). insertion.tsv has one row a flop,
# and the CLOCKINS lines the mean of each class by flop kind.

set out $::env(CLOCK_VIEW_OUT)
file mkdir $out

if { [info exists ::env(CLOCK_VIEW_DB)] } {

# =============================================================================
# Load a flow stage's database as the tree stage times it
# =============================================================================

  suppress_message STA 1212
  suppress_message STA 1140
  set ::env(CORNERS) slow
  source [file dirname [info script]]/load_corners.tcl
  read_db $::env(CLOCK_VIEW_DB)
  set project [file normalize [file dirname [info script]]/../..]
  set ::clock_tree_built 1
  set ::env(SCAN_FREE) 1
  read_sdc $project/flow/constraints/maracayo_ckc_func.sdc
  set_false_path -from [get_ports {scan_en test_mode}]
  set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
  source $project/flow/scripts/rc.tcl
  estimate_parasitics -placement

} else {

set run $::env(CLOCK_VIEW_RUN)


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
# Walk each clock path back to the port
# =============================================================================

set block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

proc late { iterm } {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property [lindex $pin 0] arrival_max_rise]
}

proc input_of { inst } {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Stages from the port down to the flop, each as {name master arrival}
variable paths [dict create]
proc stages { net } {
  variable paths
  set name [$net getName]
  if { [dict exists $paths $name] } {
    return [dict get $paths $name]
  }
  set driver [driver_of $net]
  if { $driver eq {} } {
    set result {}
  } else {
    set inst [$driver getInst]
    set input [input_of $inst]
    set above {}
    if { $input ne "NULL" && [$input getNet] ne "NULL" } {
      set above [stages [$input getNet]]
    }
    set result [concat $above [list [list [$inst getName] [[$inst getMaster] getName] [late $driver]]]]
  }
  dict set paths $name $result
  return $result
}

set rows {}
set sums [dict create]
set counts [dict create]
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set cell [get_name [[$pin instance] liberty_cell]]
  if { [string match fakeram7_* $cell] || [string match ICG* $cell] } {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm CLK]
  set arrival [get_property $pin arrival_max_rise]
  set path [stages [$iterm getNet]]
  set gated [expr { [lsearch -index 1 -glob $path ICG*] >= 0 }]
  set kind [expr { $gated ? "gated" : "free" }]
  set class trunk
  set previous 0.0
  set parts [dict create trunk 0.0 tree_delay 0.0 gate 0.0 balance 0.0 branch 0.0 leaf_wire 0.0]
  set depth [dict create trunk 0 tree_delay 0 gate 0 balance 0 branch 0]
  foreach stage $path {
    lassign $stage name master time
    if { [string match ICG* $master] } {
      set here gate
      set class branch
    } elseif { [string match clock_delay_* $name] || [string match sram_clock_* $name] } {
      set here balance
    } elseif { [string match delaybuf_* $name] } {
      set here tree_delay
    } else {
      set here $class
    }
    dict set parts $here [expr { [dict get $parts $here] + $time - $previous }]
    dict incr depth $here
    set previous $time
  }
  dict set parts leaf_wire [expr { $arrival - $previous }]
  lappend rows [list [get_full_name $pin] $kind [format %.1f $arrival] \
    {*}[lmap c {trunk tree_delay gate balance branch leaf_wire} { format %.1f [dict get $parts $c] }] \
    {*}[lmap c {trunk tree_delay gate balance branch} { dict get $depth $c }]]
  foreach c {trunk tree_delay gate balance branch leaf_wire} {
    dict set sums $kind $c [expr { ([dict exists $sums $kind $c] ? [dict get $sums $kind $c] : 0.0) + [dict get $parts $c] }]
  }
  foreach c {trunk tree_delay gate balance branch} {
    dict set sums $kind n_$c [expr { ([dict exists $sums $kind n_$c] ? [dict get $sums $kind n_$c] : 0) + [dict get $depth $c] }]
  }
  dict set sums $kind arrival [expr { ([dict exists $sums $kind arrival] ? [dict get $sums $kind arrival] : 0.0) + $arrival }]
  dict incr counts $kind
}

set channel [open $out/insertion.tsv w]
puts $channel "pin\tkind\tarrival\ttrunk\ttree_delay\tgate\tbalance\tbranch\tleaf_wire\ttrunk_stages\ttree_delay_stages\tgate_stages\tbalance_stages\tbranch_stages"
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel

if { [dict size $counts] == 0 } {
  puts "CLOCKINS FAIL no clk flop found"
  exit 1
}
foreach kind [dict keys $counts] {
  set n [dict get $counts $kind]
  puts [format "CLOCKINS %-5s %6d flops  mean arrival %6.1f ps: trunk %6.1f (%.1f stages), tree delay %5.1f (%.1f stages), gate %5.1f, balance %5.1f (%.1f stages), branch %5.1f (%.1f stages), last wire %4.1f" \
    $kind $n [expr { [dict get $sums $kind arrival] / $n }] \
    [expr { [dict get $sums $kind trunk] / $n }] [expr { double([dict get $sums $kind n_trunk]) / $n }] \
    [expr { [dict get $sums $kind tree_delay] / $n }] [expr { double([dict get $sums $kind n_tree_delay]) / $n }] \
    [expr { [dict get $sums $kind gate] / $n }] \
    [expr { [dict get $sums $kind balance] / $n }] [expr { double([dict get $sums $kind n_balance]) / $n }] \
    [expr { [dict get $sums $kind branch] / $n }] [expr { double([dict get $sums $kind n_branch]) / $n }] \
    [expr { [dict get $sums $kind leaf_wire] / $n }]]
}

# Three sample paths: earliest, middle and latest flop
set sorted [lsort -real -index 2 $rows]
foreach index [list 0 [expr { [llength $sorted] / 2 }] end] {
  set row [lindex $sorted $index]
  set pin [get_pins [lindex $row 0]]
  set inst [sta::sta_to_db_inst [$pin instance]]
  puts [format "CLOCKINS path to %s (%s, %s ps)" [lindex $row 0] [lindex $row 1] [lindex $row 2]]
  set previous 0.0
  foreach stage [stages [[$inst findITerm CLK] getNet]] {
    lassign $stage name master time
    puts [format "CLOCKINS   %-48s %-22s %6.1f  +%5.1f" $name $master $time [expr { $time - $previous }]]
    set previous $time
  }
}
