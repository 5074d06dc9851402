# -----------------------------------------------------------------------------
# port_sites.tcl
# Port buffers fixed on the legal site nearest their pin
# -----------------------------------------------------------------------------

# Sourced by port_buffers.tcl before global placement and by scan_stitch.tcl.
# Only fixed cells and blockages count as taken, since the placed cells
# around a port buffer are legalized after it. Each buffer keeps the width of
# the widest buffer free, because repair sizes fixed cells up in place and
# the legalizer can't move one off a fixed neighbour: with room for a BUFx6f,
# the tree's repair made cr_ready's buffer a BUFx12f over the next port
# buffer (DPL-0033).
namespace eval port_sites {

variable room_master BUFx24_ASAP7_75t_L

variable block
variable segments
variable orients
variable occupied
variable row_ys
variable site
variable row_height
variable core

proc start { } {
  variable block [ord::get_db_block]
  variable room_master
  variable room [[[ord::get_db] findMaster $room_master] getWidth]
  variable segments
  variable orients
  variable occupied
  variable row_ys
  variable site
  variable row_height
  variable core [$block getCoreArea]
  array unset segments
  array unset orients
  array unset occupied
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments([$box yMin]) [list [$box xMin] [$box xMax]]
    set orients([$box yMin]) [$row getOrient]
    set site [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
  }
  set row_ys [lsort -integer [array names segments]]

  foreach inst [$block getInsts] {
    if { [$inst isFixed] } {
      set box [$inst getBBox]
      occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc occupy { x0 y0 x1 y1 } {
  variable row_ys
  variable row_height
  variable occupied
  set first [expr { max(0, [lsearch -sorted -integer -bisect $row_ys [expr { $y0 - $row_height }]]) }]
  foreach y [lrange $row_ys $first end] {
    if { $y >= $y1 } {
      break
    }
    if { $y + $row_height > $y0 } {
      lappend occupied($y) [list $x0 $x1]
    }
  }
}

# Free x nearest to x for a cell of the given width in the row at y, or {}
proc find_slot { y x width } {
  variable segments
  variable occupied
  variable site
  set taken [lsort -integer -index 0 [expr { [info exists occupied($y)] ? $occupied($y) : {} }]]
  set best {}
  foreach segment $segments($y) {
    lassign $segment segment_x0 segment_x1
    set start $segment_x0
    foreach interval [concat $taken [list [list $segment_x1 $segment_x1]]] {
      lassign $interval taken_x0 taken_x1
      if { $taken_x1 <= $start } {
        continue
      }
      set end [expr { min($taken_x0, $segment_x1) }]
      if { $end - $start >= $width } {
        set candidate [expr { max($start, min($x, $end - $width)) }]
        set candidate [expr { $segment_x0 + (($candidate - $segment_x0 + $site - 1) / $site) * $site }]
        if { $candidate + $width > $end } {
          set candidate [expr { $candidate - $site }]
        }
        if { $candidate >= $start } {
          set distance [expr { abs($candidate - $x) }]
          if { $best eq {} || $distance < [lindex $best 1] } {
            set best [list $candidate $distance]
          }
        }
      }
      set start [expr { max($start, $taken_x1) }]
      if { $start >= $segment_x1 } {
        break
      }
    }
  }
  return $best
}

# Fixes inst on the free site whose centre lies nearest the pin of bterm, by
# the Manhattan distance, and returns that distance in dbu.
proc place { inst bterm } {
  variable room
  variable row_ys
  variable row_height
  variable orients
  variable core
  set box [$bterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set target_x [expr { min(max($pin_x, [$core xMin]), [$core xMax]) }]
  set target_y [expr { min(max($pin_y, [$core yMin]), [$core yMax]) }]
  set width [[$inst getMaster] getWidth]
  set span [expr { max($width, $room) }]

  set rows {}
  foreach y $row_ys {
    lappend rows [list [expr { abs($y + $row_height / 2 - $target_y) }] $y]
  }
  set best {}
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry rise y
    if { $best ne {} && $rise >= [lindex $best 0] } {
      break
    }
    set slot [find_slot $y [expr { $target_x - $width / 2 }] $span]
    if { $slot ne {} } {
      set distance [expr { $rise + [lindex $slot 1] }]
      if { $best eq {} || $distance < [lindex $best 0] } {
        set best [list $distance [lindex $slot 0] $y]
      }
    }
  }
  if { $best eq {} } {
    utl::error FLW 916 "No free site for [$inst getName] near [$bterm getName]"
  }

  lassign $best distance x y
  $inst setOrient $orients($y)
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  occupy $x $y [expr { $x + $span }] [expr { $y + $row_height }]
  set cell_x [expr { $x + $width / 2 }]
  set cell_y [expr { $y + $row_height / 2 }]
  return [expr { abs($cell_x - $pin_x) + abs($cell_y - $pin_y) }]
}

# Buffer between a port and its logic: the port net's one cell, a buffer
# with its input and output both connected (a tie cell is not one)
proc port_buffer { bterm } {
  set net [$bterm getNet]
  set iterms {}
  if { $net ne "NULL" } {
    set iterms [$net getITerms]
  }
  if { [llength $iterms] != 1 } {
    return {}
  }
  set inst [[lindex $iterms 0] getInst]
  set cell [[sta::find_instance [$inst getName]] liberty_cell]
  if { $cell eq "NULL" || ![$cell is_buffer] } {
    return {}
  }
  set connected 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" } {
      incr connected
    }
  }
  if { $connected != 2 } {
    return {}
  }
  return $inst
}

# Keeps repair from putting cells between the pin and the buffer. The buffer
# itself stays free, since odb refuses to reconnect a pin of an untouchable
# cell, which the global-route repair needs on the buffer's logic side
# (RSZ-3006).
proc guard { bterm } {
  set_dont_touch [sta::find_net [[$bterm getNet] getName]]
}

}
