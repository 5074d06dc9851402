# Maracayo-CKC

Maracayo-CKC is the chipkill read corrector of one DDR5 sub-channel. Each
64-byte read arrives as 640 raw bits from ten x4 devices and is checked by
four Reed-Solomon syndromes over GF(2^16) and by a PRINCE-based MAC. Clean
lines and lines of a rank with a failed-device hint are decided inline in 14
cycles. A line that fails is replayed through the same MAC engine, one device
hypothesis per pass, and returned corrected or poisoned. The block is hardened
flat in ASAP7 at 1.0625 GHz (941 ps) with six fakeram macros, and is instanced
24 times in the memory controller.

![Placement by unit, run r16](runs/pictures/units.png)

The picture shows the final placement of run r16 coloured by unit, with the
SRAM macros framed and the signal pins along the south and west edges (the
routed layout is in runs/pictures/r16_route.png).

The block is **signed off on run r16**. One `make signoff THREADS=8` in a
clean clone of f13d1f1 with an empty build folder built it from the RTL to
GDS and ran the whole sign-off, which gave
`SIGNOFF PASS maracayo_ckc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`
with signoff/pending empty and the lock compared, and every check of the
project's own, each also on its bad input (`signoff: 18 passed, 0 failed`).
The release run of the sign-off command on that build,
`signoff run signoff/maracayo_ckc.toml --release`, gave
`SIGNOFF PASS maracayo_ckc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` (release true, nothing unrun), and a run with
`--record` wrote r16's figures to runs/signoff.csv, the record that later
sign-off runs compare with. Release 1.1 (doc/release.rst) is that build; its views come
from `make handoff`, and doc/integration.rst is written for it. Release 1.0
was run r14, which missed the clock spread target (46.7 ps); r16 meets it
(27.8 ps at SS).

The flow on main has changed since f13d1f1 and is **not yet signed off**.
The port buffers are fixed at their pins (r17), the clk tree is built by
script with cloned clock gates and the scan chains are walked by clock leaf
(r18 and r19, Maracayo-CKC Specification, section 13.6), the ECO reroutes
only the nets it changed (r20) and routes again in a new session after
DRT-1231 (r21), the hand-off models are written at no output load (r22),
each clock gate's flops hang on leaf buffers of at most 32 (r23), and the
ECO and the trim time SS, TT and FF each on its own extraction, and the
ECO repairs slew, capacitance and fanout on the routed wires, splitting
a net's loads where needed (r24). Run
r23, one `make signoff THREADS=8` in a clean clone of f27f3bc with an empty
build folder, ran from the RTL to GDS, through the ECO's DRT-1231 retry,
and gave
`SIGNOFF FAIL maracayo_ckc (not signed off): 27 passed; failed: electrical, record`
(runs/r23_make_signoff.rst). Setup (+17.6 ps at SS), hold (+7.7 ps at
FF), clock slew (45.1 ps at TT), routing, DRC, LVS, IR drop, equivalence
and the bench pass, and so does every check of the project's own. The
record failed because it held release 1.1's figures, and a run with
`--record` on r23's build renewed runs/signoff.csv with r23's. The
electrical miss, 16 test enable pins of cloned clock gates at 0.3368 ns
of slew at FF against 0.32 ns (see Open below), was listed in
signoff/pending for that run, and with that row and the renewed record a
sign-off run of r23's build gave
`SIGNOFF OPEN maracayo_ckc (not signed off): 28 passed; open: electrical`.
Run r24, `make signoff THREADS=8` in a clean clone of e8fd8f5, whose ECO
reads each corner's extraction and repairs electrical misses, was stopped
in its ECO, because its first pass left that net over the limit; the
ECO's load split of 1467b0c, run once as the second pass's repair and
route on r24's database after its first pass (r24b), left no pin over a
slew, capacitance or fanout limit at SS, TT or FF on the ECO's
extraction. Taken on by hand from there through the ECO's last swap
step, the trim and the finishing stage with the scripts of efead96, the
build (r24c) gave
`SIGNOFF PASS maracayo_ckc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`
in a sign-off run, with setup +22.2 ps at SS, hold +5.3 ps at FF and the
highest data slew 0.3088 ns at SS (runs/r24_make_signoff.rst). r24 to
r24c are not one clean `make signoff`, so main is not signed off; that
run and the record's renewal on it are open, and signoff/pending is
empty.
Release 1.1 stays buildable from f13d1f1 and stays the release until a
release 1.2 run passes.

## Targets and results

Every figure below is from run r16, one `make signoff THREADS=8` in a clean
clone of f13d1f1 with an empty build folder (runs/r16_make_signoff.rst),
unless the row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 941 ps, WNS >= 0 | +5.5 ps (TT +130.5, FF +186.5) | r16, sign-off run |
| Hold at SS, TT and FF | >= 0 | +11.0, +11.5 and +2.6 ps | r16, sign-off run |
| Data slew and capacitance | 0.32 ns, 23 fF | 0 pins over at every corner, worst 0.291 ns and 17.9 fF | r16, sign-off run |
| Clock skew over the clk flops (late arrival at SS) | 30 ps at SS | 27.8 ps (FF early 24.0 ps); port registers 12.3 ps around their mean (limit 47.1) | r16, clock_view.tcl and sign-off run |
| Clock slew at TT | 60 ps | 51.8 ps | r16, sign-off run |
| Global-route overflow | 0 | 0 (1,077,368 um) | r16, flow |
| Detailed routing | no violation | 0 after six router steps and after the ECO's reroute; sign-off routing, DRC and LVS pass | r16, sign-off run |
| Static IR drop | <= 3% per rail | 2.26% VDD (15.8 mV), 2.09% VSS | r16, sign-off run |
| Power, workload at TT | (recorded) | 66.28 mW, of which 33.31 mW SRAM estimates | r16, sign-off run |
| Die area | <= 35,580 um2 | 35,580 um2 (265.68 x 133.92 um) | r16, sign-off run |
| Scan chains | 17, no domain crossing | 17 (401 to 806 flops, 13,283 in all); shift simulation passes on the final netlist | r16, make signoff |
| Four-state reset check | no unknown control output | passes | r16, make signoff |
| Line interval, 4 lanes | <= 2.0 cycles | 2.000 | r16, sign-off bench |
| Clean or hinted latency | <= 16 cycles | 14 | r16, sign-off bench |
| Coverage, lines and branches | >= 90% each | 100% and 99.2% | r16, sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | r16, sign-off mutants |
| Placed instances | about 48,000 (ceiling 96,000) | 80,208 standard cells without taps and fill | r16, sign-off run |
| Synthesized cells, LANES 4 / 5 | nearest 48,000 | 62,681 / 66,491, so LANES = 4 | r01, 58887e8 (r16: 62,681) |
| SLVT share | <= 32% | 11.0% of 80,208 cells | r16, make signoff |
| Slice placement after routing | >= 95% within 1 um | 100% of 3,072 | r16, make signoff |
| Hand-off views | built and parsed | `handoff check: PASS` (GDS, LEF, Liberty SS and FF, netlists, SPEF, SDC) | r16, make signoff |

The clock skew figure is the spread of late arrivals at SS, the tree's
balance, as clock_view.tcl reads it from the sign-off run's own timing
setup, and it equals the trim's figure. The port budgets count from the
mean arrival at the port registers (433.2 ps at SS), which sign-off's port
skew check keeps within 47.1 ps.

## Status

Closed: the specification and interface (doc/), the review table, the Python
reference model and its tests, two Murphi models of the trial and return
rules, the full RTL at LANES 4 and 5 (frozen, see below), the testbench (ten
runs, all passing, coverage above its bars), constraints for modes func and
shift, the sign-off configuration, the flow from the RTL to GDS as one
command with a scripted floorplan, pin order, macro placement, power grid,
slice placement, scan stitching by location, a clock tree balanced by
script, hold repair with the kit's delay cells, a detailed route in single
router steps, the timing ECO in passes on the routed database, the clock
spread trim (27.8 ps at SS on r16 against the 30 ps target), the hand-off views (`make handoff`: GDS, LEF abstract, Liberty
models at SS and FF each written in a session of its own, netlists, SPEF and
SDC, with a parsing check and its bad input) and their comparison with the
database's timing (runs/r14_handoff_models.rst, runs/r16_make_signoff.rst), the integration notes
(doc/integration.rst) and the release note (doc/release.rst), and the
project's own checks (floorplan and chains, four-state reset check,
starvation release check, scan shift simulation, SLVT share, slice
measure), each seen to fail on a bad input.

Open, each with its figure and cause:

- Thin margins: setup +5.5 ps at SS, hold +2.6 ps at FF (`scan_in[0]` into
  chain 0) and `cr_ready` setup +16.1 ps at SS (r16). r21b has +8.9 ps of
  setup at SS and +6.7 ps of hold at FF (aim: +15 ps of setup), after
  1,343 SLVT swaps in the ECO (r16: 1,489), and draws 66.65 mW at the
  workload (r16: 66.28 mW; aim below 64 mW). r23 has +17.6 ps of setup
  at SS and +7.7 ps of hold at FF and draws 66.73 mW; r24c has +22.2 ps
  and +5.3 ps and draws 66.70 mW.
- The ECO's reroute took two courses from the same inputs, r13 and r16
  one (+6.3 ps of setup before the trim) and r14 another (+3.7 ps). Its
  repair dropped the wires of about 1,100 unchanged nets besides the 593
  changed ones, a few of them different in each run, and the router routed
  them all (runs/r20_eco_repeat.rst). Since 3cf6d67 the repair puts those
  wires back and the route runs in a session of its own, and two repairs
  from r16's database gave the same pre-route DEF. The trim's order of
  equal arrivals no longer depends on addresses (c1f560c). In r21 and r21b
  the ECO's first pass ran twice from one routed database: the swaps (1,341),
  the changed nets (2,215) and the route's first step (6,732 violations)
  were equal, but the repair put back the wires of 2,896 and 2,892
  unchanged nets, and the two pre-route databases were not compared. No
  ECO or trim has been run twice to its end, so the repeat target is open.
- Clock insertion: the mean clk arrival at the port registers is 373.9 ps
  at SS in r23 (r21b: 376.6 ps, r16: 433.2 ps; target 370 ps, missed by
  3.9 ps), 291.2 ps at TT and 244.3 ps at FF. The tree builder's delay buffers are gone and
  the flow's balancing is 57.8 ps on a free flop and 40.1 ps on a gated one
  (r16: 163 and 118 ps of padding in all), read by clock_insertion.tcl on
  r21b's sign-off timing. The spread over the clk flops is 28.0 ps at SS
  after the trim (target 30), and with the 5% derates the latest late and
  the earliest early clk flop lie 83.2 ps apart (r16: 87.3 ps); r23's
  spread is 28.1 ps. The trunk
  above the gates (283.4 ps for gated flops, 343.0 ps for free ones at SS)
  is what remains; it was not shortened further. The clock power at the workload
  is 8.69 mW in r23 (r21b: 8.64 mW, r16: 8.20 mW, target below that), so
  that target is missed: the trim's SLVT clock cells (582 in r23) and the
  flow's balancing buffers were not weighed against it. The clock slew at
  TT is 45.1 ps in r23 (limit 60 ps).
- Hold cells: 4,217 in r21b's final database by hold_classes.py (r16:
  8,646; target 4,000, missed by 217): 2,080 on scan hops between clock
  leaves (r16: 6,753), 1,385 on input ports, 610 at SRAM inputs (r16: 240)
  and 57 flop to flop. The ECO added 367, 234 of them at the inputs of
  `u_trial_queue.gen_macro[2]`'s SRAM, whose clock arrives late from its
  gate driver's branch; its repair left some of those pins under the
  margin (RSZ-0064), and the repair's own hold floor is not set by class.
  Since 38d6c7d the ECO puts a delay cell in front of such a pin where its
  setup has room. In r23 that step placed 15 cells and left 12 pins, whose
  setup was under 60 ps; the hold cells of r23 were not counted by class.
- Test enable slew: r23 failed sign-off on 16 test enable (SE) pins of
  cloned clock gates at FF (worst 0.3368 ns on
  `u_input.gen_entry[5].gen_slice[7].u_gate.u_cell_clone_2/SE`) and 7 at
  TT, against 0.32 ns, in both modes, all on one net that a BUFx24 drives
  to 75 gate SE pins over routed M2 and M3 wire. The ECO never saw them:
  with SS and FF loaded in one session, one `read_spef` gave FF other
  parasitics than sign-off's (308.6 against 336.8 ps at that pin), TT was
  not loaded, and the ECO's judge step asked only for setup, hold and
  route violations. Since 3f77fa7 the ECO and the trim read each corner's
  extraction, load SS, TT and FF, and the ECO repairs while a pin is over
  a slew, capacitance or fanout limit (runs/r24_make_signoff.rst). In r24
  the ECO's first repair then gave the net a new BUFx24 driver on the
  global route's estimate, and the routed net reached 0.3889 ns at FF
  (30 pins over). Since 1467b0c the ECO's repair splits the loads of such
  a net by place into groups of at most 16, each behind a BUFx4.
  Run once as the second pass's repair and route on r24's database (r24b),
  it left no pin over a limit at SS, TT or FF on the ECO's extraction, and
  the build taken on by hand from there (r24c) passed sign-off's
  electrical check at every corner in both modes; the highest slew is
  0.3088 ns at SS, at a gate's SE pin on a 40-load net of the same chain
  that is under the limit and so not split. The
  ECO's last pass is a swap step, so a net that the second pass's route
  leaves over a limit gets only its driver swapped, and its pins are named
  in the final report's warnings (FLW 939). No clean `make signoff` has
  run with these changes, so the item stays open; signoff/pending is
  empty, so such a miss fails sign-off.
- The Liberty models of release 1.1 are wrong on every output. Their
  clock-to-output arcs read 10.7 to 16.8 ps late at SS and 5.9 to 11.5 ps
  late at FF, because the model session had already timed the port drivers
  at the SDC's 5 fF and OpenSTA kept that load through `write_timing_model`,
  which counted it twice (runs/r22_models_drt1231.rst, section 1). Where
  the port buffer stood far from its pin (`cr_valid`, 128 um), the missing
  wire pulled the other way, down to 30.6 ps early. Since 18a47b6 the
  models are written at no output load with the SPEF read again, and the
  comparison reads each table at the load plus the pin's capacitance
  (7e1590c). On r16's database every output group then agrees with the
  database within 4.4 ps at SS and 4.1 ps at FF, except `cr_valid` at FF
  (-6.0 ps), whose buffer the new flow places at its pin. On r21b, with
  every port buffer at its pin (worst output wire 1.6 ps at SS), the
  models agree with the database within 0.7 ps on every output group at
  SS and FF (`handoff compare: 64 figures, 0 failed`). The models carry no derate and no clock uncertainty. The SRAM views are
  typical only, so paths through the SRAMs, the SRAM power and the IR drop
  are estimates, and the GDS holds no SRAM layout, because the kit has none.
- Release 1.1's flow read the routed extraction once with SS and FF
  loaded, which gave FF other parasitics than sign-off's; its repair's 10%
  slew margin kept r16 clear (worst 0.273 ns at FF). Main reads it once
  for each corner since 3f77fa7.
- DRT-1231 came on the block in r21's ECO route, on a scan enable pin the
  repair had not touched. The retry of that time routed again in the same
  session, which kept the failed step's partial wires, so 4,178 violations
  stayed through 40 router steps and the step wrote its database all the
  same (runs/r21_make_signoff.rst, section 3). The route step now lists the
  pin's net and stops, and eco_loop.sh runs it again in a new session on
  the unrouted database with that net's wires destroyed too; a route that
  ends with violations fails the step (621accc). The mechanism ran on a
  planted case in the platform's gcd example
  (scripts/analysis/drt1231_retry.sh, runs/r22_models_drt1231.rst, section
  2). In r21b it ran on the block: the first ECO pass's route
  stopped on the same pin, listed net15534, and the second session routed
  to 0 violations in three steps.
- The design is above its planned size: 62,681 synthesized cells against
  about 48,000 at LANES 4, and 80,208 placed standard cells.
- Three mutants survive that no test can reach (Maracayo-CKC Specification,
  section 17): a division step used only to rebuild the check symbol, the
  `configured` term of the flag, which `enable` implies, and a snapshot
  arming bit that only a reset shorter than the 40 ns minimum could expose.
- Known nit: place_macros.tcl's error for a macro with no signal pin on M4
  reuses the message id FLW 915 of its placement report.

## RTL freeze

The RTL (rtl/), the testbench (tb/) and design.json are frozen as of commit
2c9eb0b. Coverage over the ten testbench runs is 100% of lines and 99.2% of
branches (sign-off coverage check). The two branches not reached are the
`test_mode` arm of the reset synchronizer's bypass, which no functional run
sets, and the saturation of the byte count in `ckc_ring`, which only a
ring frame of five bytes or more reaches. No run of the flow since has
called for an RTL change: the MAC stage registers that synthesis rebuilds
without names (runs/r06_route_probes.rst, section 4) are listed in the
sign-off configuration, since keeping them as separate registers in the RTL
did not keep their names. From here on, an RTL change needs a reason from a
report, a review or a failing test, and the reason is recorded with the
change.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the model tests, the sign-off checks lock, design, bench, coverage
and mutants, the testbench at LANES 5, the four-state reset check, the
starvation release check (Maracayo-CKC Specification, section 17.5), the flow
through the floorplan, the early sign-off run on the floorplan database and
the floorplan check, each check of the project's own also on a bad input.
It took 9 minutes from a clean clone of the tree of efead96 with an empty
build folder and an empty HOME, most of it in synthesis and the mutants. Other targets: `make model` (Murphi models, outside CI),
`make synth`, `make floorplan`, `make place`, `make route`, `make final`,
`make picture`, `make unit-picture`, `make route-picture`, `make handoff`,
`make handoff-compare`, `make xcheck`, `make starvation-release`,
`make scan-shift`, `make slvt`,
`make slices`, `make flow-skew`, and `make signoff THREADS=8`, which
rebuilds the block from an empty build folder to GDS (flow stages on six to
twelve threads, with the timing ECO on the routed database, `make flow-eco`,
and the clock spread trim, `make flow-trim`, before the finishing stage),
runs the whole sign-off on THREADS threads and every check of the project's
own (listed in the Makefile above `SIGNOFF_STEPS`), and builds the hand-off
views into build/handoff/; about four hours (r23 took 227 minutes in all). The ECO's triggers can be set with
ECO_SETUP_TRIGGER and ECO_HOLD_TRIGGER (ps) in the environment. The block is
flat, so no flat-timing script across a hierarchy applies.

Tools needed, all installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python
module, Python 3 and, for `make model`, the Debian package rumur.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models/ has the fakeram models |
| tb/ | self-checking testbench |
| model/ | Python reference model, its tests and the Murphi models |
| doc/ | specification, interface, integration notes, release note, review table |
| flow/ | ORFS configuration, Tcl and Python flow scripts, constraints |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table, run records and layout pictures |
| scripts/ | project checks (floorplan, LANES 5 testbench) and analysis scripts |
| tests/cases/ | test inputs written by the project |
