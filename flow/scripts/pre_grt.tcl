# -----------------------------------------------------------------------------
# pre_grt.tcl
# No vertical escape over the SRAMs' pin edges
# -----------------------------------------------------------------------------

# Each 64x256 has a signal pin on every M4 track of its west edge. The first
# detailed route failed (DRT-0255) on pins whose guides climbed to M6 right
# at that edge, where the pins' M5 stubs and M6 tracks cannot all fit. M5 and
# M6 get no capacity over a strip along each macro's pin edge, so that every
# guide leaves the pins west on M4 and turns in the channel.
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

# With a pin on every track, the pins' own M4 exits fill each gcell row of
# the pin column, so M4 keeps its full capacity. With the platform's 25%
# derate, three of every twelve pins overflowed.
set_global_routing_layer_adjustment M4 0.0
