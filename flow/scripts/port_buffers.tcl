# -----------------------------------------------------------------------------
# port_buffers.tcl
# Port buffers inserted and fixed at their pins
# -----------------------------------------------------------------------------

# ORFS's own port buffering is off (DONT_BUFFER_PORTS), since the global
# placer put those buffers up to 128 um from their pins, and a hand-off model
# carries the wire between buffer and pin only as pin capacitance. Here each
# buffer is fixed on the site nearest its pin before global placement, so
# that the long wire runs between the buffer and the logic, where the model
# times it. Fixed buffers also survive the remove_buffers call of
# timing-driven placement, which follows this hook.
source $::env(FLOW_DIR)/scripts/port_sites.tcl

namespace eval port_buffers {

set_dont_use $::env(DONT_USE_CELLS)
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Ports left alone here: the clocks belong to the tree, and scan stitching
# buffers the scan ports (scan_in has no load and scan_out a tie cell until
# then, and scan_en and test_mode are constants in this SDC). A synthesis
# buffer on scan_out is removed with the others by timing-driven placement.
set stitched_ports {clk ring_clk scan_en test_mode scan_in* scan_out*}

# =============================================================================
# Placement at the pins
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
port_sites::start

set ports {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  lappend ports [list [$box xMin] [$box yMin] $bterm]
}

# West pins south to north, then south pins west to east
set count 0
set total 0
set farthest {0 {}}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ports]] {
  set bterm [lindex $entry 2]
  set name [$bterm getName]
  set stitched 0
  foreach pattern $stitched_ports {
    if { [string match $pattern $name] } {
      set stitched 1
    }
  }
  if { $stitched } {
    continue
  }
  set inst [port_sites::port_buffer $bterm]
  if { $inst eq {} } {
    utl::error FLW 917 "$name has no port buffer"
  }
  set distance [port_sites::place $inst $bterm]
  port_sites::guard $bterm
  incr count
  incr total $distance
  if { $distance > [lindex $farthest 0] } {
    set farthest [list $distance $name]
  }
}
utl::info FLW 918 [format "Port buffers fixed at their pins: %d, %.2f um from the pin on average, at most %.2f um (%s)" \
  $count [expr { $total / double(max($count, 1)) / $dbu }] [expr { [lindex $farthest 0] / double($dbu) }] [lindex $farthest 1]]

}
