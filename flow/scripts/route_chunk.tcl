# -----------------------------------------------------------------------------
# route_chunk.tcl
# One chunk of detailed routing, or the end of the route stage
# -----------------------------------------------------------------------------
#
# Detailed routing of this block takes longer than the machine is sure to
# stay up, so the route stage runs in chunks, each of which writes its
# database (route_chunks.sh).
#
# Every chunk runs single router steps (detailed_route -single_step_dr,
# then drt::step_dr and drt::step_end), so that the router's markers carry
# from step to step inside the chunk and the chunk can end on time.
#
# The first chunk reads the global-route database. Its first step routes
# every net along its guides with the settings of the router's own
# iteration 0 (on the platform's gcd example it gave exactly that
# iteration's violations and wire on every layer).
#
# A later chunk reads the last chunk's database, whose wires the router
# keeps. The router cannot start its schedule part-way, and starting it
# again at iteration 0 rips up and reroutes every net, so a later chunk's
# first step is in the router's incremental mode (ripup mode 3): it keeps
# the wires it is given and checks them, which gives the violations that
# the later steps work on. On r07 this check step had covered half the die
# after 40 minutes, so chunks are long and a later chunk is the exception.
#
# Every later step rips up only the nets at a violation (ripup mode 0), on
# windows of seven routing cells whose offset moves by one each step, with
# the maze search limited to 8 rounds. The costs of a violation and of a
# marker start at 8 and 32 and double every seven steps, counted over all
# chunks (ROUTE_CHUNK_STEP0 is the count before this chunk), so that a
# violation that survives a window offset cycle costs more. These settings
# follow the pattern of the router's own later iterations; they are this
# flow's, since the router does not publish its schedule. The chunk stops
# when no violation is left, at ROUTE_CHUNK_MAX_STEPS steps, or when
# ROUTE_CHUNK_MINUTES have passed since its first step ended (a step that
# has started runs to its end).
#
# Each chunk writes ROUTE_CHUNK_OUT and, beside it, the number of violations
# left (.violations) and the number of single steps run so far (.steps).
#
# With ROUTE_CHUNK_END set, it instead ends the stage as the flow's own
# detailed-route step does: antenna repair with routing after each round,
# the antenna report, the check that every net is routed, and 5_2_route.odb.
# When the last chunk left violations (ROUTE_CHUNK_LEFT), the repair and
# the check are skipped with a warning, since each repair round would rerun
# the router over them, and the database goes on as it is.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_CHUNK_IN) 5_1_grt.sdc
set_propagated_clock [all_clocks]

set route_args [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 5 -verbose 1]

proc write_chunk_file { suffix value } {
  set out [open $::env(RESULTS_DIR)/$::env(ROUTE_CHUNK_OUT).$suffix w]
  puts $out $value
  close $out
}

if { ![info exists ::env(ROUTE_CHUNK_END)] } {
  set step0 $::env(ROUTE_CHUNK_STEP0)
  set budget [expr {60 * $::env(ROUTE_CHUNK_MINUTES)}]
  detailed_route {*}$route_args -single_step_dr
  set t [clock seconds]
  if { $step0 eq "first" } {
    drt::step_dr 7 0 3 8 0 8 0.95 1 true
    set step0 0
    set left [detailed_route_num_drvs]
    utl::info FLW 984 "Route chunk: first routing step, $left violations, [expr {[clock seconds] - $t}] s"
  } else {
    drt::step_dr 7 0 8 8 32 8 0.95 3 false
    set left [detailed_route_num_drvs]
    utl::info FLW 984 "Route chunk: check step, $left violations, [expr {[clock seconds] - $t}] s"
  }
  set start [clock seconds]
  set steps 0
  while { $left > 0 && $steps < $::env(ROUTE_CHUNK_MAX_STEPS) \
            && [clock seconds] - $start < $budget } {
    set k [expr {$step0 + $steps}]
    set scale [expr {1 << min($k / 7, 5)}]
    set offset [expr {-($k % 7)}]
    set t [clock seconds]
    drt::step_dr 7 $offset 8 [expr {8 * $scale}] [expr {32 * $scale}] 8 0.95 0 false
    incr steps
    set left [detailed_route_num_drvs]
    utl::info FLW 985 "Route chunk: step [expr {$k + 1}] (offset $offset, cost x$scale),\
      $left violations, [expr {[clock seconds] - $t}] s"
  }
  drt::step_end
  set left [detailed_route_num_drvs]
  utl::info FLW 981 "Route chunk: $left violations left after [expr {$step0 + $steps}] single steps"
  orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_CHUNK_OUT)
  write_chunk_file steps [expr {$step0 + $steps}]
  write_chunk_file violations $left
} elseif { $::env(ROUTE_CHUNK_LEFT) > 0 } {
  utl::warn FLW 986 "Route end: antenna repair skipped, $::env(ROUTE_CHUNK_LEFT) violations left in the route"
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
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
