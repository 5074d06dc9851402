# -----------------------------------------------------------------------------
# handoff_compare.tcl
# Port timing of the final database at one corner
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# One corner a session, as for the models
set scene $::env(HANDOFF_CORNER)
set ::env(CORNERS) $scene
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(HANDOFF_RESULTS)/6_final.odb
read_spef $::env(HANDOFF_RESULTS)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)

# The models are written without the SDC's derates, so the database is timed
# with every derate at 1, the SRAMs' included.
unset_timing_derate

# Reports go through the logger, which sta::with_output_to_variable misses.
proc report_text { command } {
  utl::redirectStringBegin
  set failed [catch { uplevel 1 $command } message]
  set text [utl::redirectStringEnd]
  if { $failed } {
    error $message
  }
  return $text
}

# Times of the labelled lines of one path report, in report order
proc path_times { arguments } {
  set text [report_text [list report_checks {*}$arguments -format full -digits 3]]
  set times [dict create]
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(input external delay|clock uncertainty|clock reconvergence pessimism|clock \S+ \((?:rise|fall) edge\))\s*$} \
            $line -> delay time label] } {
      regsub {^clock \S+ \(.*} $label {clock edge} label
      dict lappend times $label $time
      if { $label in {"clock uncertainty" "clock reconvergence pessimism"} } {
        dict set times $label $delay
      }
    } elseif { [regexp {^\s*(-?[0-9.]+)\s+data (arrival|required) time\s*$} $line -> time which] } {
      if { ![dict exists $times $which] } {
        dict set times $which $time
      }
    }
  }
  return $times
}

set out [open $::env(HANDOFF_FIGURES).tmp w]

# Setup and hold at the inputs
# Each constraint counts from the input delay's point at the port, so that
# it holds the port driver's delay as the model's does. The input delays
# refer to a register's clock pin, which gives these paths a reconvergence
# credit that an input timed from the clock port lacks, so it is taken out.
set inputs [get_ports {rd_data[*] rd_valid rd_tag[*] rd_addr[*] rd_rank[*] cr_ready
                       ring_in_valid ring_in_data[*] scan_in[*]}]
foreach port $inputs {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    set setup [path_times [list -${rf}_from $port -path_delay max]]
    set hold  [path_times [list -${rf}_from $port -path_delay min]]
    foreach {kind times} [list setup $setup hold $hold] {
      set needed {arrival required "input external delay" "clock edge" "clock uncertainty"
                  "clock reconvergence pessimism"}
      set complete 1
      foreach key $needed {
        if { ![dict exists $times $key] } {
          set complete 0
        }
      }
      if { !$complete } {
        puts $out "$kind $name $rf none"
        continue
      }
      set path [expr { [dict get $times arrival] - [lindex [dict get $times "input external delay"] 0] }]
      set window [expr { [dict get $times required] - [lindex [dict get $times "clock edge"] end]
                         - [dict get $times "clock reconvergence pessimism"] }]
      set uncertainty [expr { abs([dict get $times "clock uncertainty"]) }]
      if { $kind eq "setup" } {
        set value [expr { $path - $window }]
      } else {
        set value [expr { $window - $path }]
      }
      puts $out [format "%s %s %s %.3f %.3f" $kind $name $rf $value $uncertainty]
    }
  }
}

# Clock to output, late and early
set outputs [get_ports {cr_data[*] cr_valid cr_tag[*] cr_status[*] cr_device[*] queue_almost_full
                        ring_out_valid ring_out_data[*] scan_out[*]}]
foreach port $outputs {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach {kind delay} {output max output_early min} {
      set times [path_times [list -${rf}_to $port -path_delay $delay]]
      if { ![dict exists $times arrival] } {
        puts $out "$kind $name $rf none"
        continue
      }
      set value [expr { [dict get $times arrival] - [lindex [dict get $times "clock edge"] 0] }]
      puts $out [format "%s %s %s %.3f" $kind $name $rf $value]
    }
  }
}

# Clock insertion
foreach clock {clk ring_clk} {
  set text [report_text [list report_clock_latency -clock $clock -digits 3]]
  set section {}
  foreach line [split $text "\n"] {
    if { [regexp {^(rise|fall) -> (rise|fall)} $line -> section] } {
      continue
    }
    if { $section ne {} && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late] } {
      puts $out [format "insertion %s %s %.3f %.3f" $clock $section $early $late]
      set section {}
    }
  }
  puts $out [format "mean %s rise %.3f" $clock [mean_clock_arrival $clock]]
}

close $out
file rename -force $::env(HANDOFF_FIGURES).tmp $::env(HANDOFF_FIGURES)
