# -----------------------------------------------------------------------------
# place_macros.tcl
# SRAM placement for the north row and east edge
# -----------------------------------------------------------------------------

# The script may be sourced inside a procedure, so its state is kept in a
# namespace of its own.
namespace eval macros {

variable block [ord::get_db_block]
variable dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
variable core_x0 [expr { [$core xMin] / double($dbu) }]
variable core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]

variable site_width 0.054
variable row_height 0.270

# Pin channel west of each 64x256, for the 264 inputs and 256 outputs on M4
set channel 12.0
set small_channel 5.0

# Band kept sparse south of each macro for its hold buffers
set hold_band 5.4
set hold_band_density 30
set channel_density 20

# -----------------------------------------------------------------------------
# Macros by query
# -----------------------------------------------------------------------------

set trial_queue {}
set return_buffer {}
set return_status {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master eq "fakeram7_64x256" && [string match "*trial_queue*" $name] } {
    lappend trial_queue $name
  } elseif { $master eq "fakeram7_64x256" && [string match "*return_buffer*" $name] } {
    lappend return_buffer $name
  } elseif { $master eq "fakeram7_64x28" } {
    lappend return_status $name
  } elseif { [[$inst getMaster] isBlock] } {
    utl::error FLW 911 "Macro $name ($master) has no place in the floorplan"
  }
}
if { [llength $trial_queue] != 3 || [llength $return_buffer] != 2 || [llength $return_status] != 1 } {
  utl::error FLW 912 "Expected 3 trial-queue, 2 return-buffer and 1 status macros, found\
    [llength $trial_queue], [llength $return_buffer] and [llength $return_status]"
}
set trial_queue [lsort -dictionary $trial_queue]
set return_buffer [lsort -dictionary $return_buffer]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

proc snap { value origin grid } {
  return [expr { $origin + floor(($value - $origin) / $grid + 1e-6) * $grid }]
}

# Lowest offset of a macro's M4 signal pin centres from its origin, in dbu
proc pin_offset { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] eq "M4" } {
          return [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
      }
    }
  }
  utl::error FLW 915 "[$master getName] has no signal pin on M4"
}

# The SRAMs' west-edge pins sit on every M4 track of their own 48 nm grid.
# A macro is lowered from its row to the first place where that grid meets
# the block's M4 tracks: off by 12 or 24 nm, every M4 wire that reaches one
# pin also touches or crowds its neighbours, and the first detailed routes
# failed to reach some of them (DRT-0255).
proc on_track { master y } {
  variable block
  variable dbu
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  set centre [expr { round($y * $dbu) + [pin_offset $master] }]
  set miss [expr { ($centre - $origin) % $step }]
  return [expr { $y - $miss / double($dbu) }]
}

proc place_macro { name x y } {
  variable block
  variable dbu
  variable core_x0
  variable core_y0
  variable site_width
  variable row_height
  set inst [$block findInst $name]
  set x [snap $x $core_x0 $site_width]
  set y [on_track [$inst getMaster] [snap $y $core_y0 $row_height]]
  $inst setOrient R0
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
  return $inst
}

proc macro_box { inst } {
  variable dbu
  set box [$inst getBBox]
  return [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}

# Partial blockage: the global placer keeps the area below the given density.
proc sparse_area { x0 y0 x1 y1 density } {
  variable block
  variable dbu
  set blockage [odb::dbBlockage_create $block [expr { round($x0 * $dbu) }] \
    [expr { round($y0 * $dbu) }] [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
  $blockage setMaxDensity $density
}

set ram_width 33.25
set ram_height 46.8
set status_width 14.63
set status_height 6.0
set north_y [expr { $core_y1 - $ram_height }]

# North row, west group: return buffer 0 and 1, the status macro beside 1
set x [expr { $core_x0 + $channel }]
set return_0 [place_macro [lindex $return_buffer 0] $x $north_y]
set x [expr { $x + $ram_width + $channel }]
set return_1 [place_macro [lindex $return_buffer 1] $x $north_y]
# The 64x28 draws its whole current through the grid over it. Fed from a
# core M6 strap pair alone, its supply pin dropped 5.6% (r08), since the
# current crossed up to 10 um of M6 from the nearest M7 straps. It is centred
# on the highest M8 pair that fits (offset, spacing and pitch as in pdn.tcl),
# so that the M7 straps of its own grid join the mesh right above it.
set m8_offset 5.4
set m8_pitch 21.6
set m8_pair_centre [expr { $m8_offset + (1.6 + 1.6) / 2 }]
set pair [expr { floor(($core_y1 - $core_y0 - $m8_pair_centre - $status_height / 2) / $m8_pitch) }]
set y [expr { $core_y0 + $m8_pair_centre + $pair * $m8_pitch - $status_height / 2 }]
set x [expr { $x + $ram_width + $small_channel }]
set status [place_macro $return_status $x $y]

# North row, east group: trial queue 0 and 1, 1 against the east edge
set x [expr { $core_x1 - $ram_width }]
set trial_1 [place_macro [lindex $trial_queue 1] $x $north_y]
set x [expr { $x - $channel - $ram_width }]
set trial_0 [place_macro [lindex $trial_queue 0] $x $north_y]

# Trial queue 2 on the east edge, below the hold band of trial queue 1
lassign [macro_box $trial_1] - trial_1_y0 - -
set y [expr { $trial_1_y0 - $hold_band - $ram_height }]
set trial_2 [place_macro [lindex $trial_queue 2] [expr { $core_x1 - $ram_width }] $y]

# -----------------------------------------------------------------------------
# Orientation check
# -----------------------------------------------------------------------------

# Every signal pin must sit on the macro's west edge, facing its channel.
foreach inst [list $return_0 $return_1 $status $trial_0 $trial_1 $trial_2] {
  lassign [macro_box $inst] x0 y0 x1 y1
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin xMin] / double($dbu) > $x0 + 0.1 } {
      utl::error FLW 913 "[$inst getName]: pin [[$iterm getMTerm] getName] is not on the west edge"
    }
  }
}

# -----------------------------------------------------------------------------
# Channels and hold bands
# -----------------------------------------------------------------------------

foreach inst [list $return_0 $return_1 $trial_0 $trial_1 $trial_2] {
  lassign [macro_box $inst] x0 y0 x1 y1
  sparse_area [expr { $x0 - $channel }] $y0 $x0 $y1 $channel_density
  sparse_area $x0 [expr { $y0 - $hold_band }] $x1 $y0 $hold_band_density
}
lassign [macro_box $status] x0 y0 x1 y1
sparse_area [expr { $x0 - $small_channel }] $y0 $x0 $y1 $channel_density
sparse_area $x0 [expr { $y0 - $hold_band }] $x1 $y0 $hold_band_density

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set row_width [expr { 4 * ($ram_width + $channel) + $status_width + $small_channel }]
set edge [expr { $core_x1 - $core_x0 }]
utl::info FLW 914 [format "North row: %.2f um of macros and channels on a %.2f um edge,\
  %.2f um left between the groups" $row_width $edge [expr { $edge - $row_width }]]
foreach inst [list $return_0 $return_1 $status $trial_0 $trial_1 $trial_2] {
  lassign [macro_box $inst] x0 y0 x1 y1
  utl::info FLW 915 [format "%-44s %s (%.3f %.3f) (%.3f %.3f)" [$inst getName] \
    [$inst getOrient] $x0 $y0 $x1 $y1]
}

}
