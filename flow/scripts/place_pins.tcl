# -----------------------------------------------------------------------------
# place_pins.tcl
# Block pins placed in the order of the pin-order file
# -----------------------------------------------------------------------------

# Read the order
set order_file [open $::env(PIN_ORDER_FILE) r]
set edge_pins [dict create south {} west {}]
while { [gets $order_file line] >= 0 } {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  lassign $line edge layer name
  dict lappend edge_pins $edge [list $name $layer]
}
close $order_file

# Every port must be listed, and nothing else
set block [ord::get_db_block]
set listed {}
foreach edge [dict keys $edge_pins] {
  foreach entry [dict get $edge_pins $edge] {
    lappend listed [lindex $entry 0]
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  lappend ports [$bterm getName]
}
set missing {}
foreach port $ports {
  if { [lsearch -exact $listed $port] < 0 } {
    lappend missing $port
  }
}
set unknown {}
foreach name $listed {
  if { [lsearch -exact $ports $name] < 0 } {
    lappend unknown $name
  }
}
if { [llength $missing] || [llength $unknown] } {
  utl::error FLW 901 "Pin order does not match the ports:\
    missing [llength $missing] ([lrange $missing 0 9]), unknown [llength $unknown]\
    ([lrange $unknown 0 9])"
}

# Edge geometry
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x0 [expr { [$die xMin] / double($dbu) }]
set die_y0 [expr { [$die yMin] / double($dbu) }]
set die_x1 [expr { [$die xMax] / double($dbu) }]
set die_y1 [expr { [$die yMax] / double($dbu) }]

# Pins keep 2 um from the corners, so both edges' pins stay clear of each other.
set corner_margin 2.0
set pin_length 0.2
set pin_width [dict create M4 0.024 M5 0.024 M6 0.032 M7 0.032]

# South edge, west to east
set pins [dict get $edge_pins south]
set count [llength $pins]
set pitch [expr { ($die_x1 - $die_x0 - 2 * $corner_margin) / ($count - 1) }]
set index 0
foreach entry $pins {
  lassign $entry name layer
  set x [expr { $die_x0 + $corner_margin + $index * $pitch }]
  place_pin -pin_name $name -layer $layer -location [list $x $die_y0] \
    -pin_size [list [dict get $pin_width $layer] $pin_length] -force_to_die_boundary
  incr index
}
utl::info FLW 902 [format "South edge: %d pins at %.3f um pitch" $count $pitch]

# West edge, south to north
set pins [dict get $edge_pins west]
set count [llength $pins]
set pitch [expr { ($die_y1 - $die_y0 - 2 * $corner_margin) / ($count - 1) }]
set index 0
foreach entry $pins {
  lassign $entry name layer
  set y [expr { $die_y0 + $corner_margin + $index * $pitch }]
  place_pin -pin_name $name -layer $layer -location [list $die_x0 $y] \
    -pin_size [list $pin_length [dict get $pin_width $layer]] -force_to_die_boundary
  incr index
}
utl::info FLW 903 [format "West edge: %d pins at %.3f um pitch" $count $pitch]
