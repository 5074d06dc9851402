# -----------------------------------------------------------------------------
# clock_view.tcl
# clk arrivals and path skew as sign-off times them
# -----------------------------------------------------------------------------

# openroad -exit clock_view.tcl with CLOCK_VIEW_RUN naming a sign-off run's
# timing folder (timing/func/SS), whose sta.tcl gives the libraries, the
# database, the SPEF and the SDC, and CLOCK_VIEW_OUT an output folder.
# CLOCK_VIEW_SPEF may name another extraction to compare.

set run $::env(CLOCK_VIEW_RUN)
set out $::env(CLOCK_VIEW_OUT)
file mkdir $out

# Sign-off settings, read from its own script
namespace eval ::so {}
set channel [open $run/sta.tcl]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^set ::so::(libs|odb|spef|sdc|vars|root|helper) } $line] } {
    eval $line
  }
}
close $channel

# =============================================================================
# Load as sign-off does
# =============================================================================

suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb

proc read_extraction { spef } {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_extraction $::so::spef

source $::so::helper
set ::clock_tree_built 1
dict for {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::so::root
foreach file $::so::sdc {
  source $file
}
cd $here
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_extraction $::so::spef

# =============================================================================
# Clock pins by kind
# =============================================================================

set block [ord::get_db_block]

# A net is gated when a clock gate drives it or the net feeding its buffer
variable gated [dict create]
proc gated_net { net } {
  variable gated
  set name [$net getName]
  if { [dict exists $gated $name] } {
    return [dict get $gated $name]
  }
  set result 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set result 1
    } elseif { [string match BUF* $master] || [string match INV* $master] } {
      set input [$inst findITerm A]
      if { $input ne "NULL" && [$input getNet] ne "NULL" } {
        set result [gated_net [$input getNet]]
      }
    }
  }
  dict set gated $name $result
  return $result
}

proc pin_kind { pin } {
  set cell [get_name [[$pin instance] liberty_cell]]
  if { [string match fakeram7_* $cell] } {
    return sram
  }
  if { [string match ICG* $cell] } {
    return gate
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm CLK] getNet]
  if { [gated_net $net] } {
    return gated
  }
  return free
}

set listed [dict create]
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  dict set listed [get_full_name $pin] 1
}
set pins {}
set unlisted 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if { "clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }] } {
    continue
  }
  if { ![dict exists $listed $name] } {
    incr unlisted
  }
  lappend pins [list $name [pin_kind $pin]]
}
puts [format "CLOCKVIEW clk clock pins %d, of which not returned by all_registers -clock clk: %d" \
  [llength $pins] $unlisted]

# =============================================================================
# Arrivals with and without the derates
# =============================================================================

proc arrivals { pins } {
  set rows {}
  foreach entry $pins {
    lassign $entry name kind
    set pin [get_pins $name]
    lappend rows [list $name $kind [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  return $rows
}

proc summarize { rows label } {
  set kinds [dict create]
  foreach row $rows {
    lassign $row name kind early late
    dict lappend kinds $kind [list $early $late]
    if { $kind in {free gated} } {
      dict lappend kinds flops [list $early $late]
    }
  }
  foreach kind {free gated flops gate sram} {
    if { ![dict exists $kinds $kind] } {
      continue
    }
    set early [lsort -real [lmap pair [dict get $kinds $kind] { lindex $pair 0 }]]
    set late [lsort -real [lmap pair [dict get $kinds $kind] { lindex $pair 1 }]]
    puts [format "CLOCKVIEW %-14s %-6s %6d  early %7.1f .. %7.1f  late %7.1f .. %7.1f  late-late %6.1f  late-early %6.1f" \
      $label $kind [llength $early] [lindex $early 0] [lindex $early end] [lindex $late 0] [lindex $late end] \
      [expr { [lindex $late end] - [lindex $late 0] }] [expr { [lindex $late end] - [lindex $early 0] }]]
  }
}

proc write_rows { rows file } {
  set channel [open $file w]
  puts $channel "pin\tkind\tearly\tlate"
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
}

set derated [arrivals $pins]
summarize $derated derated
write_rows $derated $out/arrivals_derated.tsv

# Worst setup paths at SS, as sign-off reports them
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 4 > $out/worst_paths.rpt

# Launch (late) and capture (early) arrival, and CRPR, on every violating
# clk to clk path. A property read can free the path ends, so they are read
# first.
set rows {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set start [get_property $end startpoint]
  set startclock [get_property $end startpoint_clock]
  if { $startclock eq "NULL" || $startclock eq {} || [get_name $startclock] ne "clk" || [$end target_clk] eq "NULL"
       || [get_name [$end target_clk]] ne "clk" } {
    continue
  }
  lappend rows [list [get_full_name $start] [get_full_name [get_property $end endpoint]] [$end slack] \
    [$end data_arrival_time] [$end target_clk_delay] [$end data_required_time] [$end margin]]
}
set channel [open $out/violating_paths.tsv w]
puts $channel "start\tend\tslack\tlaunch\tcapture\tcrpr\tsetup\tend_kind"
foreach row $rows {
  lassign $row start finish slack arrival capture required setup
  set cell [string range $start 0 [expr { [string last / $start] - 1 }]]
  set clock_pin [lindex [get_pins -quiet $cell/CLK] 0]
  if { $clock_pin eq {} } {
    set clock_pin [lindex [get_pins -quiet $cell/clk] 0]
  }
  set launch [get_property $clock_pin arrival_max_rise]
  set capture [expr { $capture * 1e12 }]
  set setup [expr { $setup * 1e12 }]
  set crpr [expr { $required * 1e12 - 941.0 - $capture + 28.0 + $setup }]
  set end_cell [string range $finish 0 [expr { [string last / $finish] - 1 }]]
  set end_kind other
  set end_clock [lindex [get_pins -quiet $end_cell/CLK] 0]
  if { $end_clock ne {} } {
    set end_kind [pin_kind $end_clock]
  }
  puts $channel [join [list $start $finish [format %.2f [expr { $slack * 1e12 }]] [format %.2f $launch] \
    [format %.2f $capture] [format %.2f $crpr] [format %.2f $setup] $end_kind] \t]
}
close $channel

# Root buffers of the clk tree on both sides of its fork, by their r10 names
foreach name {wire16303/Y clkbuf_0_clk/Y clkbuf_regs_0_clk/Y clkbuf_0_clk_regs/Y} {
  set pin [get_pins -quiet $name]
  if { $pin ne {} } {
    puts [format "CLOCKVIEW node %-24s early %7.1f late %7.1f" $name \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

# Without derates
foreach kind {early late} value {1.0 1.0} {
  set_timing_derate -$kind -cell_delay $value
  set_timing_derate -$kind -net_delay $value
}
foreach cell {fakeram7_64x256 fakeram7_64x28} {
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells */$cell]
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells */$cell]
}
set plain [arrivals $pins]
summarize $plain underated
write_rows $plain $out/arrivals_underated.tsv

# Another extraction on the same database, without derates and with them
if { [info exists ::env(CLOCK_VIEW_SPEF)] } {
  read_extraction $::env(CLOCK_VIEW_SPEF)
  set other [arrivals $pins]
  summarize $other "other, underated"
  write_rows $other $out/arrivals_other_underated.tsv
  foreach kind {early late} value {0.95 1.05} {
    set_timing_derate -$kind -cell_delay $value
    set_timing_derate -$kind -net_delay $value
  }
  foreach cell {fakeram7_64x256 fakeram7_64x28} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$cell]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$cell]
  }
  set other [arrivals $pins]
  summarize $other "other, derated"
  write_rows $other $out/arrivals_other_derated.tsv
}
