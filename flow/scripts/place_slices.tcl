# -----------------------------------------------------------------------------
# place_slices.tcl
# Input, trial and cipher registers fixed in bit slices
# -----------------------------------------------------------------------------

# ORFS sources hooks inside a procedure, so the script keeps its state in a
# namespace of its own.
namespace eval slices {

# Register names after synthesis, without escapes. The input and trial
# registers are ten 64-bit device slices, so their patterns capture device
# and bit. The lane patterns capture the lane, then the bit. The lane's
# unpacked state array is flattened with element 0 in the top 64 bits, and its
# last stage is named after out_data.
variable input_pattern     {^u_input\.gen_sample_slice\[(\d+)\]\.slice\[(\d+)\]\$}
variable trial_pattern     {^u_trial_sequencer\.gen_slice\[(\d+)\]\.slice\[(\d+)\]\$}
variable lane_pattern      {^u_mac_engine\.gen_lane\[(\d+)\]\.u_lane\.state\[(\d+)\]\$}
variable lane_last_pattern {^u_mac_engine\.gen_lane\[(\d+)\]\.u_lane\.out_data\[(\d+)\]\$}
variable lane_stages 7

# Synthesis leaves the first stages of every lane without a name (the flops
# drive only private wires). Flops named like _123_ are taken as those stages
# and sorted into lanes and stages by tracing back from the named ones.
variable unnamed_pattern   {^_\d+_$}

variable block [ord::get_db_block]
variable dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
variable site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc um { value } {
  variable dbu
  return [expr { round($value * $dbu) }]
}

# -----------------------------------------------------------------------------
# Rows and what already stands in them
# -----------------------------------------------------------------------------

variable segments
variable orients
variable occupied
variable row_ys
variable sites_file
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments([$box yMin]) [list [$box xMin] [$box xMax]]
  set orients([$box yMin]) [$row getOrient]
}
set row_ys [lsort -integer [array names segments]]

proc occupy { x0 y0 x1 y1 } {
  variable row_ys
  variable occupied
  foreach y $row_ys {
    if { $y >= $y0 && $y < $y1 } {
      lappend occupied($y) [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Nearest free place for a cell of the given width in the row at y, or {}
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

set sites_file [open $::env(SLICE_SITES_FILE) w]
puts $sites_file "# instance group x_um y_um orient"

proc put { inst group x y } {
  variable orients
  variable sites_file
  variable dbu
  set width [[$inst getMaster] getWidth]
  $inst setOrient $orients($y)
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  occupy $x $y [expr { $x + $width }] [expr { $y + 1 }]
  puts $sites_file [format "%s %s %.3f %.3f %s" [$inst getName] $group \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $orients($y)]
}

# Place at the best slot over the given rows, nearest x first
proc put_near { inst group x ys } {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach y $ys {
    set slot [find_slot $y $x $width]
    if { $slot ne {} && ($best eq {} || [lindex $slot 1] < [lindex $best 2]) } {
      set best [list $y {*}$slot]
    }
  }
  if { $best eq {} } {
    utl::error FLW 931 "No room for [$inst getName] near x [expr { $x }]"
  }
  lassign $best y x
  put $inst $group $x $y
}

# Rows whose bottom lies in [y0, y1)
proc rows_between { y0 y1 } {
  variable row_ys
  set ys {}
  foreach y $row_ys {
    if { $y >= $y0 && $y < $y1 } {
      lappend ys $y
    }
  }
  return $ys
}

# Fill a box row by row from the top, in the order given
proc fill_box { insts group x0 x1 ys } {
  set count [llength $insts]
  set ys [lsort -integer -decreasing $ys]
  set per_row [expr { int(ceil($count / double([llength $ys]))) }]
  set pitch [expr { ($x1 - $x0) / double($per_row) }]
  set index 0
  foreach inst $insts {
    set row [expr { $index / $per_row }]
    set column [expr { $index % $per_row }]
    set x [expr { round($x0 + $column * $pitch) }]
    put_near $inst $group $x [lrange $ys $row [expr { $row + 1 }]]
    incr index
  }
}

# -----------------------------------------------------------------------------
# Registers by query
# -----------------------------------------------------------------------------

set input_regs {}
set trial_regs {}
set lane_regs {}
set unnamed [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp $input_pattern $name - device bit] } {
    lappend input_regs [list [expr { 64 * $device + $bit }] $inst]
  } elseif { [regexp $trial_pattern $name - device bit] } {
    lappend trial_regs [list [expr { 64 * $device + $bit }] $inst]
  } elseif { [regexp $lane_pattern $name - lane index] } {
    set stage [expr { $lane_stages - 1 - $index / 64 }]
    lappend lane_regs [list $lane $stage [expr { $index % 64 }] $inst]
  } elseif { [regexp $lane_last_pattern $name - lane bit] } {
    lappend lane_regs [list $lane [expr { $lane_stages - 1 }] $bit $inst]
  } elseif { [regexp $unnamed_pattern $name] } {
    dict set unnamed [$inst getName] $inst
  }
}
foreach {group regs expected} [list input $input_regs 640 trial $trial_regs 640] {
  if { [llength $regs] != $expected } {
    utl::error FLW 932 "Found [llength $regs] $group registers, expected $expected"
  }
}

# Flops in the combinational fan-in of the given flops' D pins, in the order
# found, each with the bit of the first flop that reached it
proc fan_in_flops { targets } {
  set found [dict create]
  foreach target $targets {
    lassign $target bit inst
    set stack [list [[$inst findITerm D] getNet]]
    set seen [dict create]
    while { [llength $stack] } {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set driver [$iterm getInst]
        if { [[$driver getMaster] isSequential] } {
          if { ![dict exists $found [$driver getName]] } {
            dict set found [$driver getName] [list $bit $driver]
          }
          continue
        }
        foreach input [$driver getITerms] {
          if { [$input isInputSignal] } {
            lappend stack [$input getNet]
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Unnamed stages, traced back one stage at a time from the first named one
set lanes [lsort -integer -unique [lmap entry $lane_regs { lindex $entry 0 }]]
if { [llength $lanes] == 0 } {
  utl::error FLW 933 "Found no cipher-state registers"
}
foreach lane $lanes {
  set stage $lane_stages
  foreach entry $lane_regs {
    if { [lindex $entry 0] == $lane } {
      set stage [expr { min($stage, [lindex $entry 1]) }]
    }
  }
  set targets {}
  foreach entry $lane_regs {
    if { [lindex $entry 0] == $lane && [lindex $entry 1] == $stage } {
      lappend targets [list [lindex $entry 2] [lindex $entry 3]]
    }
  }
  while { $stage > 0 } {
    incr stage -1
    set next {}
    foreach found [fan_in_flops $targets] {
      lassign $found bit inst
      if { [dict exists $unnamed [$inst getName]] } {
        dict unset unnamed [$inst getName]
        lappend lane_regs [list $lane $stage $bit $inst]
        lappend next [list $bit $inst]
      }
    }
    set targets $next
  }
}

# Every stage of every lane must hold 64 registers.
foreach lane $lanes {
  for { set stage 0 } { $stage < $lane_stages } { incr stage } {
    set count 0
    foreach entry $lane_regs {
      if { [lindex $entry 0] == $lane && [lindex $entry 1] == $stage } {
        incr count
      }
    }
    if { $count != 64 } {
      utl::error FLW 937 "Lane $lane stage $stage: found $count registers, expected 64"
    }
  }
}
if { [dict size $unnamed] } {
  utl::warn FLW 938 "[dict size $unnamed] unnamed flops are not cipher state and stay unscripted"
}

# -----------------------------------------------------------------------------
# Input registers over their rd_data pins
# -----------------------------------------------------------------------------

set flop_width [[[lindex $input_regs 0 1] getMaster] getWidth]
set placed_input {}
foreach entry $input_regs {
  lassign $entry bit inst
  set bterm [$block findBTerm "rd_data\[$bit\]"]
  set box [$bterm getBBox]
  lappend placed_input [list [expr { ([$box xMin] + [$box xMax]) / 2 - $flop_width / 2 }] $inst]
}
set placed_input [lsort -integer -index 0 $placed_input]

# Enough rows for the flops to take at most 80% of the span of their pins
set span [expr { [lindex $placed_input end 0] - [lindex $placed_input 0 0] + $flop_width }]
set band_rows [expr { int(ceil([llength $placed_input] * $flop_width / (0.8 * $span))) }]
set band [lrange $row_ys 0 [expr { $band_rows - 1 }]]
foreach entry $placed_input {
  lassign $entry x inst
  put_near $inst input $x $band
}
set input_top [expr { [lindex $band end] + $row_height }]
utl::info FLW 934 [format "Input registers: %d in %d rows over %.1f um of pins" \
  [llength $placed_input] $band_rows [expr { $span / double($dbu) }]]

# -----------------------------------------------------------------------------
# Trial register beside the trial queue
# -----------------------------------------------------------------------------

# A strip west of trial queue 2's pin channel, from its foot up to the hold
# band under trial queue 0, devices 0 to 9 from the top. Channel and band are
# those of place_macros.tcl.
set trial_macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_64x256" && [string match "*trial_queue*" [$inst getName]] } {
    lappend trial_macros [$inst getName]
  }
}
set trial_macros [lsort -dictionary $trial_macros]
set queue_0 [[$block findInst [lindex $trial_macros 0]] getBBox]
set queue_2 [[$block findInst [lindex $trial_macros 2]] getBBox]
set strip_x1 [expr { [$queue_2 xMin] - [um 12.0] }]
set strip_y0 [$queue_2 yMin]
set strip_y1 [expr { [$queue_0 yMin] - [um 5.4] }]
set strip_ys [rows_between $strip_y0 [expr { $strip_y1 - $row_height }]]
set strip_width [expr { round(1.8 * 640 * $flop_width / double([llength $strip_ys])) }]
set strip_x0 [expr { $strip_x1 - $strip_width }]
set ordered {}
foreach entry [lsort -integer -index 0 $trial_regs] {
  lappend ordered [lindex $entry 1]
}
fill_box $ordered trial $strip_x0 $strip_x1 $strip_ys
utl::info FLW 935 [format "Trial register: %d in a %.1f by %.1f um strip" [llength $ordered] \
  [expr { $strip_width / double($dbu) }] [expr { ($strip_y1 - $strip_y0) / double($dbu) }]]

# -----------------------------------------------------------------------------
# Cipher state in lane columns
# -----------------------------------------------------------------------------

# Lanes side by side west to east in the centre, stage 0 at the south end next
# to the erasure stage and the last stage at the north end towards the return
# buffer.
set stages [lsort -integer -unique [lmap entry $lane_regs { lindex $entry 1 }]]
set area_x0 [expr { $core_x0 + round(0.24 * ($core_x1 - $core_x0)) }]
set area_x1 [expr { $strip_x0 - [um 6.0] }]
set area_y0 [expr { $input_top + [um 10.0] }]
set area_y1 [expr { $strip_y1 - [um 2.0] }]
set lane_width [expr { ($area_x1 - $area_x0) / [llength $lanes] }]
set stage_height [expr { ($area_y1 - $area_y0) / [llength $stages] }]
set margin [um 1.0]
foreach lane $lanes {
  set lane_x0 [expr { $area_x0 + $lane * $lane_width + $margin }]
  set lane_x1 [expr { $area_x0 + ($lane + 1) * $lane_width - $margin }]
  foreach stage $stages {
    set regs {}
    foreach entry $lane_regs {
      lassign $entry entry_lane entry_stage bit inst
      if { $entry_lane == $lane && $entry_stage == $stage } {
        lappend regs [list $bit $inst]
      }
    }
    set ordered [lmap entry [lsort -integer -index 0 $regs] { lindex $entry 1 }]
    set per_row [expr { int(0.6 * ($lane_x1 - $lane_x0) / $flop_width) }]
    set rows_needed [expr { int(ceil([llength $ordered] / double($per_row))) }]
    set centre [expr { $area_y0 + ($stage + 0.5) * $stage_height }]
    set stage_ys [rows_between [expr { $centre - $rows_needed * $row_height / 2 }] $area_y1]
    fill_box $ordered lane $lane_x0 $lane_x1 [lrange $stage_ys 0 [expr { $rows_needed - 1 }]]
  }
}
utl::info FLW 936 [format "Cipher state: %d registers, %d lanes of %d stages, lanes %.1f um wide" \
  [llength $lane_regs] [llength $lanes] [llength $stages] [expr { $lane_width / double($dbu) }]]

close $sites_file

}
