# -----------------------------------------------------------------------------
# slew_trace.tcl
# Slew violations traced to their drivers, with trial swaps
# -----------------------------------------------------------------------------

suppress_message STA 1212
suppress_message STA 1140
source [file dirname [info script]]/load_corners.tcl
source [file join [file dirname [info script]] .. .. flow scripts corners.tcl]
read_db $::env(ANALYSIS_DB)

set ::clock_tree_built 1
read_sdc /work/main/flow/constraints/maracayo_ckc_func.sdc
corners::read_spef_each $::env(ANALYSIS_SPEF)

set out [open $::env(ANALYSIS_OUT) w]

# =============================================================================
# Pin queries
# =============================================================================

# Worst transition of a pin in ns, rise or fall
proc slew_of { pin } {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set worst [expr { max($worst, [get_property $pin $property]) }]
  }
  return [expr { $worst / 1000.0 }]
}

proc driver_of { net } {
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

proc loads_of { net } {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# Sum of the load pins' capacitance in this corner's libraries (fF)
proc pin_cap { net } {
  set total 0.0
  foreach pin [loads_of $net] {
    set total [expr { $total + [get_property [$pin liberty_port] capacitance] }]
  }
  return [format %.2f $total]
}

proc report_net_slews { out net label } {
  set driver [driver_of $net]
  set cell [get_cells -of_objects $driver]
  puts $out [format "%s net %s driver %s (%s) pin cap %s fF, driver slew %.4f ns" $label \
    [get_full_name $net] [get_full_name $driver] [get_property $cell ref_name] [pin_cap $net] \
    [slew_of $driver]]
  foreach pin [loads_of $net] {
    puts $out [format "%s   load %-40s %-28s %.4f ns %.3f fF" $label [get_full_name $pin] \
      [get_property [get_cells -of_objects $pin] ref_name] [slew_of $pin] \
      [get_property [$pin liberty_port] capacitance]]
  }
}

# =============================================================================
# Violations
# =============================================================================

with_output_to_variable text { report_check_types -max_slew -violators -digits 4 }
set violators {}
foreach line [split $text "\n"] {
  if { [regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line all pin] } {
    lappend violators $pin
  }
}
puts $out "violators [llength $violators]: $violators"

# The nets named by any sign-off corner are traced in every corner.
set nets {}
foreach name [concat $violators $::env(SLEW_PINS)] {
  set net [get_nets -of_objects [get_pins $name]]
  if { [lsearch -exact $nets [get_full_name $net]] < 0 } {
    lappend nets [get_full_name $net]
  }
}

# =============================================================================
# Trial swaps
# =============================================================================

# Every drive strength of the driver's function in LVT and SLVT, the kit's
# xp sizes included, tried one at a time and put back
foreach name $nets {
  set net [get_nets $name]
  report_net_slews $out $net "now"
  set driver [driver_of $net]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set base [regsub {x[0-9p]+f?_ASAP7_75t_(L|SL)$} $master {}]
  set candidates {}
  foreach lib_cell [get_lib_cells */${base}x*_ASAP7_75t_*] {
    set candidate [get_name $lib_cell]
    if { [regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_(L|SL)\$" $candidate] && $candidate ne $master
         && [lsearch -exact $candidates $candidate] < 0 } {
      lappend candidates $candidate
    }
  }
  foreach candidate [lsort $candidates] {
    replace_cell $cell $candidate
    set worst 0.0
    foreach pin [loads_of $net] {
      set worst [expr { max($worst, [slew_of $pin]) }]
    }
    set input_worst 0.0
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set input_worst [expr { max($input_worst, [slew_of $pin]) }]
    }
    puts $out [format "trial %s %s -> %s: driver %.4f ns, worst load %.4f ns, worst driver input %.4f ns" \
      $name $master $candidate [slew_of $driver] $worst $input_worst]
    replace_cell $cell $master
  }
}
close $out
