# -----------------------------------------------------------------------------
# pre_grt.tcl
# No vertical escape over the SRAMs' pin edges
# -----------------------------------------------------------------------------

# Each 64x256 has a signal pin on every M4 track of its west edge. The first
# detailed route failed (DRT-0255) on pins whose guides climbed to M6 over the
# macro right at that edge, where one M5 track serves the whole column of
# pins. M5 and M6 get no global-route capacity over a strip along each
# macro's pin edge, so that every guide leaves the pins west on M4 and turns
# in the channel.
set strip 3.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] / double($dbu) }]
  set y0 [expr { [$box yMin] / double($dbu) }]
  set y1 [expr { [$box yMax] / double($dbu) }]
  foreach layer { M5 M6 } {
    set_global_routing_region_adjustment [list $x0 $y0 [expr { $x0 + $strip }] $y1] \
      -layer $layer -adjustment 1.0
  }
}
