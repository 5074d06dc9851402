# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after placement
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# The synthesized SDC ties scan_en and test_mode, so the functional SDC is read
# here with SCAN_FREE set. repair_design then buffers the scan enable, which it
# leaves alone while the port is a constant.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_5_place_dp.odb
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)

# scan_en and test_mode are constants in both signed-off modes, so no path
# starts at them there. They are free here only so that both inputs of every
# scan mux are timed, and their own paths are cut to keep the 941 ps clock
# off a scan-enable tree that is static in use.
set_false_path -from [get_ports {scan_en test_mode}]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set core_chains 16
set ring_chain 16
set column_width [expr { round(3.0 * $dbu) }]
set port_buffer BUFx2_ASAP7_75t_L

# A chain must not end on a synchronizer stage, since its output would then
# feed the scan-out port as well as the next stage.
set synchronizer_patterns {*_sync.* u_*reset*.*_stage*}

# =============================================================================
# Scan flops and their clocks
# =============================================================================

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver eq {} } {
      return {}
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [string match BUF* $master] || [string match INV* $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

set scan_enable [$block findNet scan_en]
set flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  set port [clock_port [$inst findITerm CLK]]
  if { $port ni {clk ring_clk} } {
    utl::error FLW 961 "$name is clocked from '$port', not from clk or ring_clk"
  }
  if { [[$inst findITerm SE] getNet] ne $scan_enable } {
    utl::error FLW 962 "$name/SE is not on scan_en"
  }
  if { [[$inst findITerm SI] getNet] ne "NULL" } {
    utl::error FLW 963 "$name/SI is already connected"
  }
  set synchronizer 0
  foreach pattern $synchronizer_patterns {
    if { [string match $pattern $name] } {
      set synchronizer 1
    }
  }
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y $synchronizer $port]
  if { $port eq "ring_clk" } {
    lappend ring_flops $entry
  } else {
    lappend flops $entry
  }
}
utl::info FLW 964 "Scan flops: [llength $flops] on clk, [llength $ring_flops] on ring_clk"

# =============================================================================
# Chain order
# =============================================================================

# Columns of one half-band, west to east, each walked up and down in turn
proc column_order { entries column_width reverse } {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set column [expr { $x / $column_width }]
    set height [expr { $column % 2 ? -$y : $y }]
    if { $reverse } {
      set column [expr { -$column }]
    }
    lappend keyed [list $column $height $x $entry]
  }
  set result {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend result [lindex $item 3]
  }
  return $result
}

# A band runs east through its south half and back west through its north
# half, so that both ends of the chain lie near the west edge with the ports.
proc band_order { entries column_width south_first } {
  set entries [lsort -integer -index 2 [lsort -integer -index 1 $entries]]
  set half [expr { [llength $entries] / 2 }]
  set south [lrange $entries 0 [expr { $half - 1 }]]
  set north [lrange $entries $half end]
  if { $south_first } {
    return [concat [column_order $south $column_width 0] [column_order $north $column_width 1]]
  }
  return [concat [column_order $north $column_width 0] [column_order $south $column_width 1]]
}

proc port_y { block name } {
  set box [[$block findBTerm $name] getBBox]
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Core chains take bands of equal count from south to north, in the order of
# their ports on the west edge.
set port_rank {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set middle [expr { ([port_y $block "scan_in\[$chain\]"] + [port_y $block "scan_out\[$chain\]"]) / 2 }]
  lappend port_rank [list $chain $middle]
}
set port_rank [lsort -integer -index 1 $port_rank]

set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set count [llength $flops]
set start 0
set chains [dict create]
for { set band 0 } { $band < $core_chains } { incr band } {
  set chain [lindex $port_rank $band 0]
  set stop [expr { ($band + 1) * $count / $core_chains }]
  set south_first [expr { [port_y $block "scan_in\[$chain\]"] <= [port_y $block "scan_out\[$chain\]"] }]
  dict set chains $chain [band_order [lrange $flops $start [expr { $stop - 1 }]] $column_width $south_first]
  set start $stop
}
set south_first [expr { [port_y $block "scan_in\[$ring_chain\]"] <= [port_y $block "scan_out\[$ring_chain\]"] }]
dict set chains $ring_chain [band_order $ring_flops $column_width $south_first]

# Last flop that is no synchronizer stage moved to the tail
dict for {chain order} $chains {
  for { set last [expr { [llength $order] - 1 }] } { $last >= 0 } { incr last -1 } {
    if { ![lindex $order $last 3] } {
      break
    }
  }
  if { $last < 0 } {
    utl::error FLW 965 "Chain $chain holds only synchronizer stages"
  }
  dict set chains $chain [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

# =============================================================================
# Stitching
# =============================================================================

# Scan port buffers are fixed at their pins as port_buffers.tcl fixes the
# functional ones, and the placed cells there are legalized around them.
source $::env(FLOW_DIR)/scripts/port_sites.tcl
port_sites::start
set buffer_master [$db findMaster $port_buffer]

proc place_at_port { inst block name } {
  set bterm [$block findBTerm $name]
  port_sites::place $inst $bterm
  port_sites::guard $bterm
}

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# chain CHAIN LENGTH CLOCK SCAN_OUT_INVERTED"
puts $record "# flop  CHAIN ORDER INSTANCE CLOCK"
puts $record "# Order 0 is next to scan_in. SDFH drives only QN, so the flop at order k"
puts $record "# holds scan_in inverted k times. Names are as in the database."

set wire_length 0
dict for {chain order} $chains {
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set clock [lindex $order 0 4]
  puts $record [format "chain %2d %5d %-8s %d" $chain [llength $order] $clock [expr { [llength $order] % 2 }]]

  # Input port buffer
  set in_net [[$block findBTerm $in_port] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous
  place_at_port $buffer $block $in_port

  set position 0
  foreach entry $order {
    lassign $entry inst x y synchronizer flop_clock
    if { $flop_clock ne $clock } {
      utl::error FLW 966 "Chain $chain mixes $clock and $flop_clock"
    }
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
      $output connect $previous
    }
    puts $record [format "flop %2d %5d %s %s" $chain $position [$inst getName] $clock]
    if { $position > 0 } {
      incr wire_length [expr { abs($x - $last_x) + abs($y - $last_y) }]
    }
    set last_x $x
    set last_y $y
    incr position
  }

  # The RTL ties scan_out low until stitching.
  set out_net [[$block findBTerm $out_port] getNet]
  foreach term [$out_net getITerms] {
    set tie [$term getInst]
    if { ![string match TIELO* [[$tie getMaster] getName]] } {
      utl::error FLW 967 "$out_port is driven by [$tie getName], not by a tie cell"
    }
    $term disconnect
    set used 0
    foreach other [$tie getITerms] {
      if { ![$other isSpecial] && [$other getNet] ne "NULL" } {
        set used 1
      }
    }
    if { !$used } {
      odb::dbInst_destroy $tie
    }
  }

  # Output port buffer
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  place_at_port $buffer $block $out_port
}
close $record

# Scan enable and test mode buffers, ahead of the trees that repair builds
foreach port {scan_en test_mode} {
  set port_net [[$block findBTerm $port] getNet]
  set buffered [odb::dbNet_create $block "${port}_buffered"]
  foreach term [$port_net getITerms] {
    $term disconnect
    $term connect $buffered
  }
  set buffer [odb::dbInst_create $block $buffer_master "${port}_buffer"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  place_at_port $buffer $block $port
}
utl::info FLW 968 [format "Chains stitched: %d, %.0f um of flop-to-flop distance" \
  [dict size $chains] [expr { double($wire_length) / $dbu }]]

# =============================================================================
# Repair and legalization
# =============================================================================

estimate_parasitics -placement
repair_design_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns
report_wns

write_db $::env(RESULTS_DIR)/3_6_scan.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/3_6_scan.sdc
write_verilog $::env(RESULTS_DIR)/3_6_scan.v
