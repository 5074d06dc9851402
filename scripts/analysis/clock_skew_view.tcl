# -----------------------------------------------------------------------------
# clock_skew_view.tcl
# Early and late clock arrival spread over every flop
# -----------------------------------------------------------------------------

# As clock_skew.tcl, in the view that the sign-off timer takes of a setup
# path: each scene gives the early and the late arrival with the SDC's
# derates, over every flop that the clock reaches, those behind clock gates
# included. A setup path can see the latest late arrival less the earliest
# early one. Pessimism removal gives back only the part of its two clock
# paths above their fork, which for flops on the two sides of the root is
# the root's own share (printed as "less root").

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. .. flow scripts corners.tcl]
load_design $::env(SKEW_DB) $::env(SKEW_SDC)
if { [env_var_equals SKEW_PARASITICS global] } {
  estimate_parasitics -global_routing
} elseif { [info exists ::env(SKEW_SPEF)] } {
  corners::read_spef_each $::env(SKEW_SPEF)
} else {
  estimate_parasitics -placement
}

# The path iterators below read only what a timing update has left.
sta::worst_slack -max

# Early and late arrival (ps) of the rising edge of clock at a pin, per scene
proc scene_arrivals { pin clock } {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] all scene name]
           || $name ne $clock } {
        continue
      }
      set time [expr { [$path arrival] * 1e12 }]
      set key [list $scene $side]
      if { ![dict exists $found $key] } {
        dict set found $key $time
      } elseif { $side eq "min" } {
        dict set found $key [expr { min($time, [dict get $found $key]) }]
      } else {
        dict set found $key [expr { max($time, [dict get $found $key]) }]
      }
    }
    $paths finish
  }
  return $found
}

# The pin where the tree first splits below the clock's port, past any
# buffers that drive one load each. Pessimism removal gives back the late
# less the early arrival there to every path between the two sides.
proc root_fork { clock } {
  set block [ord::get_db_block]
  set pin $clock
  set net [[$block findBTerm $clock] getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      break
    }
    set pin "[$inst getName]/Y"
    set net [[$inst findITerm Y] getNet]
  }
  return [sta::find_pin $pin]
}

proc range_of { values } {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

foreach clock { clk ring_clk } {
  set arrivals [dict create]
  set count 0
  set sram {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_name [[$pin instance] liberty_cell]]
    if { [string match ICG* $cell] } {
      continue
    }
    set found [scene_arrivals $pin $clock]
    if { [dict size $found] == 0 } {
      continue
    }
    if { [string match fakeram7_* $cell] } {
      lappend sram [list [get_full_name $pin] $found]
      continue
    }
    incr count
    dict for {key time} $found {
      dict lappend arrivals $key $time
    }
  }
  if { $count == 0 } {
    error "clock_skew_view: no flop clock pins on $clock"
  }
  set fork [root_fork $clock]
  set common [scene_arrivals $fork $clock]
  foreach scene [lsort -unique [lmap key [dict keys $arrivals] { lindex $key 0 }]] {
    lassign [range_of [dict get $arrivals [list $scene min]]] early_min early_max
    lassign [range_of [dict get $arrivals [list $scene max]]] late_min late_max
    set credit [expr { [dict get $common [list $scene max]] - [dict get $common [list $scene min]] }]
    puts [format "SKEW %-8s %-5s flops %5d  early %7.1f .. %7.1f  late %7.1f .. %7.1f  late spread %6.1f  early spread %6.1f  late to early %6.1f  less root %4.1f: %6.1f ps" \
            $clock $scene $count $early_min $early_max $late_min $late_max \
            [expr { $late_max - $late_min }] [expr { $early_max - $early_min }] [expr { $late_max - $early_min }] \
            $credit [expr { $late_max - $early_min - $credit }]]
  }
  puts [format "ROOT %-8s tree splits at %s" $clock [get_full_name $fork]]
  foreach entry $sram {
    lassign $entry name found
    set times {}
    dict for {key time} $found {
      lappend times [format "%s %s %.1f" {*}$key $time]
    }
    puts [format "SRAM %-8s %-70s %s ps" $clock $name [join $times ", "]]
  }
}
