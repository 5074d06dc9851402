# -----------------------------------------------------------------------------
# path_classes.tcl
# Worst setup slack at SS for each path class
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLASS_DB) $::env(CLASS_SDC)
estimate_parasitics -placement

set macros [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set gate_enables [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
set flops [get_cells -hierarchical -filter "ref_name =~ SDFH* || ref_name =~ DFF*"]
set flop_clocks [get_pins -of_objects $flops -filter "lib_pin_name == CLK"]
set flop_data [get_pins -of_objects $flops -filter "lib_pin_name == D"]

# Class, then the option and objects that select its paths
set classes [list \
  "flop to flop"           -to      $flop_data \
  "into clock-gate enable" -to      $gate_enables \
  "from SRAM output"       -through $macro_outputs \
  "into SRAM input"        -to      $macro_inputs \
  "from input port"        -from    [all_inputs] \
  "to output port"         -to      [all_outputs] \
]

puts [format "%-24s %10s  %s" "Path class" "Slack (ps)" "Worst path"]
foreach {class option objects} $classes {
  set paths {}
  if { [llength $objects] } {
    set selection [list $option $objects]
    if { $class eq "flop to flop" } {
      lappend selection -from $flop_clocks
    }
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack {*}$selection]
  }
  if { [llength $paths] == 0 } {
    puts [format "%-24s %10s  %s" $class "-" "no constrained path"]
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%-24s %10.1f  %s -> %s" $class [get_property $path slack] $start $end]
}

puts ""
report_tns -max
report_worst_slack -max
report_worst_slack -min
