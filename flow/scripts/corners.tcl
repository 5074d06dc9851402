# -----------------------------------------------------------------------------
# corners.tcl
# Routed parasitics and electrical limits at every corner of a session
# -----------------------------------------------------------------------------
#
# Sourced by the flow's scripts that time the routed database (eco.tcl,
# clock_trim.tcl, clock_skew.tcl) and by the analysis scripts that load
# several corners. Sign-off times each corner in a session
# of its own. With several corners in one session, read_spef without
# -corner gave the fast corner other parasitics than a session with the
# fast corner alone: on r23's final database a test enable pin of a cloned
# clock gate read 308.6 ps at FF so, against 336.8 ps alone and at sign-off,
# which put it over the 0.32 ns limit unseen. Read once for each corner, the
# fast corner gave sign-off's figure exactly and the slow corner kept its own.

namespace eval corners {

# Reads one SPEF into each corner named by CORNERS
proc read_spef_each { file } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $file
  }
}

# Pins over a Liberty or SDC limit of slew, capacitance or fanout at any
# loaded corner, from the timer's own report; a line of the report that
# names a violation but can't be read is an error, not a pass.
proc electrical_violations { } {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set pins {}
  foreach line [split $text "\n"] {
    if { ![string match *VIOLATED* $line] } {
      continue
    }
    if { ![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line all pin] } {
      utl::error FLW 929 "Electrical report: line not understood: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

}
