# -----------------------------------------------------------------------------
# hold_paths.tcl
# Worst hold path and hold cells of every endpoint
# -----------------------------------------------------------------------------

suppress_message STA 1212
suppress_message STA 1140
source [file dirname [info script]]/load_corners.tcl
read_db $::env(ANALYSIS_DB)

set ::clock_tree_built 1
read_sdc /work/main/flow/constraints/maracayo_ckc_func.sdc
set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
source /work/main/flow/scripts/rc.tcl

# =============================================================================
# Parasitics
# =============================================================================

# ANALYSIS_SPEF "placement" times as the tree stage does (post_cts.tcl): on
# placement estimates, with SCAN_FREE=1 in the environment so that scan_en
# and test_mode are free, and with their own paths cut.
if { $::env(ANALYSIS_SPEF) eq "placement" } {
  set_false_path -from [get_ports {scan_en test_mode}]
  estimate_parasitics -placement
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ANALYSIS_SPEF)
  }
}

# =============================================================================
# Endpoints
# =============================================================================

# One line per corner and endpoint: slack, startpoint, and the hold cells
# on the path with the delay of each (input to output, ps).
set out [open $::env(ANALYSIS_OUT) w]
puts $out "corner\tendpoint\tstartpoint\tslack\tcells\tcell_delay\tcell_list"
foreach corner $::env(CORNERS) {
  set count 0
  foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000000 \
                 -endpoint_path_count 1] {
    set cells {}
    set delay 0.0
    set input_arrival {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if { ![string match hold* $name] } {
        continue
      }
      if { [string match */A $name] } {
        set input_arrival [get_property $point arrival]
      } elseif { [string match */Y $name] && $input_arrival ne {} } {
        set cell_delay [expr { [get_property $point arrival] - $input_arrival }]
        set delay [expr { $delay + $cell_delay }]
        lappend cells [format "%s:%.2f" [string range $name 0 end-2] $cell_delay]
        set input_arrival {}
      }
    }
    puts $out [format "%s\t%s\t%s\t%.3f\t%d\t%.2f\t%s" $corner \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
      [get_property $end slack] [llength $cells] $delay [join $cells ,]]
    incr count
  }
  utl::info FLW 990 "$corner: $count endpoints"
}
close $out
