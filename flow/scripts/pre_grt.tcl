# -----------------------------------------------------------------------------
# pre_grt.tcl
# No vertical escape over the SRAMs' pin bands
# -----------------------------------------------------------------------------

# Each 64x256 has a signal pin on every M4 track of three bands of its west
# edge (read data, write data, and address with controls), with 7.2 um gaps
# between them. The first detailed route failed (DRT-0255) on pins whose
# guides climbed to M6 right at that edge, where the pins' M5 stubs and M6
# tracks cannot all fit. M5 to M7 get no capacity over a strip along each
# band, from 0.6 um below it to 0.6 um above, so that every guide leaves the
# pins west on M4 and turns in the channel. In the second failed route one
# guide climbed from its pin straight to M7 along the edge, so M7 is in the
# strip too (it carries 6% of the wire). The gaps keep their M6 tracks:
# with the strips over the whole edge, each macro was a barrier 47 um tall
# to every net that had to cross it, and nets between the two trial queue
# macros overflowed there.
set strip 3.0
set pad 0.6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] / double($dbu) }]
  set spans {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set pin [$iterm getBBox]
    lappend spans [list [expr { [$pin yMin] / double($dbu) }] [expr { [$pin yMax] / double($dbu) }]]
  }
  set bands {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if { [llength $bands] > 0 && $low - [lindex $bands end 1] < 1.0 } {
      lset bands end 1 [expr { max($high, [lindex $bands end 1]) }]
    } else {
      lappend bands [list $low $high]
    }
  }
  foreach band $bands {
    lassign $band low high
    set y0 [expr { max($low - $pad, [$box yMin] / double($dbu)) }]
    set y1 [expr { min($high + $pad, [$box yMax] / double($dbu)) }]
    foreach layer { M5 M6 M7 } {
      set_global_routing_region_adjustment [list $x0 $y0 [expr { $x0 + $strip }] $y1] \
        -layer $layer -adjustment 1.0
    }
    utl::info FLW 961 [format "%s: pin band %.2f to %.2f um, strip %.2f to %.2f um" \
      [$inst getName] $low $high $y0 $y1]
  }
}

# With a pin on every track, the pins' own M4 exits fill each gcell row of
# the pin column, so M4 keeps its full capacity. With the platform's 25%
# derate, three of every twelve pins overflowed.
set_global_routing_layer_adjustment M4 0.0
