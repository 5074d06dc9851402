# -----------------------------------------------------------------------------
# drt1231_plant.tcl
# Planted DRT-1231 for the ECO route's retry
# -----------------------------------------------------------------------------

# drt1231_retry.sh runs this under ORFS's run target on the platform's gcd
# example, with DRT1231_STEP set to plant before eco.tcl's route step and to
# check after it.
#
# The router takes a pin into a window when a wire of its net ends on the
# pin's shape there with a truncated end, and it keeps only those access
# points of the pin that lie inside the window. With none left it stops with
# DRT-1231. The plant step gives such a wire end to a pin that crosses an edge
# of the ECO route's first windows (seven routing cells from the die's
# origin), on the side of the edge that holds none of its access points.

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)

# Placed box of a master shape. Access points are stored relative to the
# instance's location with its orientation applied, so only shapes need this.
proc placed_box { inst box } {
  lassign [$inst getLocation] x y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  switch -- [$inst getOrient] {
    R0   { }
    MX   { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
    MY   { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
    R180 { lassign [list [expr {$width - $x2}] [expr {$width - $x1}] [expr {$height - $y2}] [expr {$height - $y1}]] x1 x2 y1 y2 }
    default { utl::error FLW 928 "DRT-1231 plant: orientation [$inst getOrient] of [$inst getName] not handled" }
  }
  return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

proc inside { point box } {
  lassign $point x y
  lassign $box x1 y1 x2 y2
  return [expr { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 }]
}

switch -- $::env(DRT1231_STEP) {
  plant {
    load_design 5_route.odb 5_route.sdc
    set block [ord::get_db_block]
    set m1 [[[ord::get_db] getTech] findLayer M1]

    # Window edges of the first step
    set edges {}
    foreach axis {x y} lines [list [[$block getGCellGrid] getGridX] [[$block getGCellGrid] getGridY]] {
      for { set i 7 } { $i < [llength $lines] } { incr i 7 } {
        lappend edges [list $axis [lindex $lines $i]]
      }
    }

    # Access points of every master pin, over all of its pin access classes
    set points [dict create]
    foreach point [$block getAccessPoints] {
      if { [$point getMPin] ne "NULL" } {
        dict lappend points [$point getMPin] [$point getPoint]
      }
    }

    # M1 pin shapes of routed nets that cross an edge with every access point
    # of the instance on one side. The free part is the shape beyond the edge.
    set candidates {}
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] inst_x inst_y
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
             || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
          continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
          set boxes {}
          foreach box [$mpin getGeometry] {
            if { [$box getTechLayer] eq $m1 } {
              lappend boxes [placed_box $inst $box]
            }
          }
          if { ![dict exists $points $mpin] } {
            continue
          }
          set here {}
          foreach point [dict get $points $mpin] {
            set placed [list [expr {$inst_x + [lindex $point 0]}] [expr {$inst_y + [lindex $point 1]}]]
            foreach box $boxes {
              if { [inside $placed $box] } {
                lappend here $placed
                break
              }
            }
          }
          if { [llength $here] == 0 } {
            continue
          }
          foreach box $boxes {
            lassign $box x1 y1 x2 y2
            foreach edge $edges {
              lassign $edge axis at
              set index [expr { $axis eq "x" ? 0 : 1 }]
              set low  [lindex $box $index]
              set high [lindex $box [expr {$index + 2}]]
              if { $low >= $at || $high <= $at } {
                continue
              }
              set below 0
              set above 0
              foreach point $here {
                if { [lindex $point $index] <= $at } { incr below }
                if { [lindex $point $index] >= $at } { incr above }
              }
              # The free part stops one unit short of the edge, which both
              # windows include.
              if { $below == 0 } {
                set from $low
                set to [expr {$at - 1}]
              } elseif { $above == 0 } {
                set from [expr {$at + 1}]
                set to $high
              } else {
                continue
              }
              if { $to - $from < 2 } {
                continue
              }
              if { $axis eq "x" } {
                set middle [expr {($y1 + $y2) / 2}]
                set segment [list [expr {$from + 1}] $middle [expr {$to - 1}] $middle]
              } else {
                set middle [expr {($x1 + $x2) / 2}]
                set segment [list $middle [expr {$from + 1}] $middle [expr {$to - 1}]]
              }
              lappend candidates [list [expr {$to - $from}] "[$inst getName]/[[$iterm getMTerm] getName]" \
                $iterm $axis $at [llength $here] $segment]
            }
          }
        }
      }
    }
    if { [llength $candidates] == 0 } {
      utl::error FLW 928 "DRT-1231 plant: no pin crosses a window edge with its access points on one side"
    }

    # Widest free part, ties by name
    set chosen [lindex [lsort -integer -decreasing -index 0 [lsort -dictionary -index 1 $candidates]] 0]
    lassign $chosen free pin iterm axis at count segment
    set net [$iterm getNet]

    # Piece of the pin's own net, truncated at both ends
    set piece_net [odb::dbNet_create $block drt1231_piece]
    set piece [odb::dbWire_create $piece_net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $piece
    $encoder newPath $m1 ROUTED
    lassign $segment x1 y1 x2 y2
    $encoder addPoint $x1 $y1 0
    $encoder addPoint $x2 $y2 0
    $encoder end
    odb::delete_dbWireEncoder $encoder
    [$net getWire] append $piece
    odb::dbNet_destroy $piece_net

    utl::info FLW 926 "DRT-1231 plant: [llength $candidates] pin shapes qualify; $pin (net [$net getName]) gets M1 from ($x1 $y1) to ($x2 $y2), across the window edge $axis = $at from the $count access points on its shapes"
    foreach {file text} [list drt1231.pin $pin drt1231.net [$net getName]] {
      set out [open $results/$file w]
      puts $out $text
      close $out
    }
    orfs_write_db $results/drt1231_planted.odb
  }
  check {
    load_design 5_5_eco.odb 5_4_eco_unrouted.sdc
    set in [open $results/drt1231.pin]
    set pin [string trim [read $in]]
    close $in
    set slash [string last / $pin]
    set iterm [[[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]] \
      findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]

    # The route step's last violation report holds no violation when none is left.
    set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    set left -1
    if { [file exists $report] } {
      set in [open $report]
      set left [regexp -all -line {^\s*violation type:} [read $in]]
      close $in
    }
    if { [$net getWire] eq "NULL" || ![design_is_routed] || $left != 0 } {
      utl::error FLW 928 "DRT-1231 retry: [expr {$left < 0 ? "no violation report" : "$left violations"}], net [$net getName] [expr {[$net getWire] eq "NULL" ? "unrouted" : "routed"}]"
    }
    utl::info FLW 927 "DRT-1231 retry: 0 violations, net [$net getName] and every other net routed"
  }
  default {
    utl::error FLW 928 "DRT1231_STEP must be plant or check, not '$::env(DRT1231_STEP)'"
  }
}
