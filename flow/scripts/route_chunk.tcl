# -----------------------------------------------------------------------------
# route_chunk.tcl
# One chunk of detailed routing, or the end of the route stage
# -----------------------------------------------------------------------------
#
# Detailed routing of this block takes longer than the machine is sure to
# stay up, so the route stage runs in chunks, each of which writes its
# database (route_chunks.sh). A chunk reads the global-route database or the
# last chunk's, whose wires the router keeps, and runs the router's
# iterations 0 to ROUTE_CHUNK_ITERS. It writes ROUTE_CHUNK_OUT and, beside it,
# the number of violations left (.violations).
#
# With ROUTE_CHUNK_END set, it instead ends the stage as the flow's own
# detailed-route step does: antenna repair with routing after each round,
# the antenna report, the check that every net is routed, and 5_2_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_CHUNK_IN) 5_1_grt.sdc
set_propagated_clock [all_clocks]

set route_args [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 5 -verbose 1]

if { ![info exists ::env(ROUTE_CHUNK_END)] } {
  detailed_route {*}$route_args -droute_end_iter $::env(ROUTE_CHUNK_ITERS)
  set left [detailed_route_num_drvs]
  utl::info FLW 981 "Route chunk: $left violations left after iterations 0 to $::env(ROUTE_CHUNK_ITERS)"
  orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_CHUNK_OUT)
  set out [open $::env(RESULTS_DIR)/$::env(ROUTE_CHUNK_OUT).violations w]
  puts $out $left
  close $out
} else {
  set rounds 0
  while { $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [repair_antennas] } {
    detailed_route {*}$route_args
    incr rounds
  }
  if { $rounds > 0 } {
    utl::info FLW 982 "Route end: $rounds antenna repair rounds, [detailed_route_num_drvs] violations after them"
  } else {
    utl::info FLW 982 "Route end: no antenna repair needed"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
  if { ![design_is_routed] } {
    utl::error FLW 983 "Route end: the design has unrouted nets"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
