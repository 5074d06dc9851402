# -----------------------------------------------------------------------------
# post_cts.tcl
# SRAM clocks joined to the tree, then timing repair
# -----------------------------------------------------------------------------

namespace eval sram_clocks {
  variable pins
  set block [ord::get_db_block]

  # Port that a net is buffered from, or {} when a gate or anything other than
  # a buffer stands in the way
  proc source_port { net } {
    for { set depth 0 } { $depth < 64 } { incr depth } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "INPUT" } {
          return [$bterm getName]
        }
      }
      set driver {}
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq {} || ![string match BUF* [[$driver getMaster] getName]] } {
        return {}
      }
      set net [[$driver findITerm A] getNet]
    }
    return {}
  }

  # Leaf nets of the tree: buffer outputs that reach flop clock pins. Clock
  # gates also have a CLK pin, but their leaves arrive about 100 ps ahead of
  # the flops, which cost the first SRAM so hung 130 ps of setup.
  set leaves {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver {}
    set has_flop 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isOutputSignal] } {
        if { [string match BUF* [$master getName]] } {
          set driver [$iterm getInst]
        }
      } elseif { [$master isSequential] && ![string match ICG* [$master getName]]
                 && [[$iterm getMTerm] getName] eq "CLK" } {
        set has_flop 1
      }
    }
    if { $driver ne {} && $has_flop } {
      lappend leaves [list $net [source_port $net] {*}[$driver getLocation]]
    }
  }
  if { [llength $leaves] == 0 } {
    utl::error FLW 943 "No leaf nets found in the clock tree"
  }

  # Each SRAM clock pin joins the nearest leaf of its own clock.
  foreach entry $pins {
    lassign $entry name root
    set inst [$block findInst $name]
    set iterm [$inst findITerm clk]
    set box [$iterm getBBox]
    set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set best {}
    foreach leaf $leaves {
      lassign $leaf net port x y
      if { $port ne $root } {
        continue
      }
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best eq {} || $distance < [lindex $best 1] } {
        set best [list $net $distance]
      }
    }
    if { $best eq {} } {
      utl::error FLW 945 "No ungated leaf of $root for $name/clk"
    }
    $iterm connect [lindex $best 0]
    utl::info FLW 944 "$name/clk joined to [[lindex $best 0] getName]"
  }
}

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Static in both signed-off modes, and free only for the scan muxes' timing
set_false_path -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
