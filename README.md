# Maracayo-CKC

Maracayo-CKC is the chipkill read corrector of one DDR5 sub-channel. Each
64-byte read arrives as 640 raw bits from ten x4 devices and is checked by
four Reed-Solomon syndromes over GF(2^16) and by a PRINCE-based MAC. Clean
lines and lines of a rank with a failed-device hint are decided inline in 14
cycles. A line that fails is replayed through the same MAC engine, one device
hypothesis per pass, and returned corrected or poisoned. The block is hardened
flat in ASAP7 at 1.0625 GHz (941 ps) with six fakeram macros, and is instanced
24 times in the memory controller.

![Placement by unit, run r11](runs/pictures/units.png)

The picture shows r11's final placement coloured by unit, with the SRAM
macros framed and the signal pins along the south and west edges (the
routed layout is in runs/pictures/r11_route.png).

The block is **signed off on run r11**, with one reservation: r11 is not
yet a single `make signoff` from a clean checkout. It took r10's build
folder (a clean `make signoff` of a652d54) from its detailed route on, and
ran the new timing ECO, the clock spread trim and finishing with the ECO
scripts of f26c1ec, then the whole sign-off run and every check of the
project's own on the final database. The sign-off run gave
`SIGNOFF PASS maracayo_ckc: 28 passed` with signoff/pending empty
(runs/r11_eco_passes.rst). The commits after f26c1ec change the wire model
of the global route and the scan order after the tree (runs/r12), so the
one-command run that closes the reservation must be made on the current
commit.

## Targets and results

Each figure names the run and the commit that made it. r11's commit is the
one of its ECO scripts, f26c1ec, on r10's route from a652d54.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 941 ps, WNS >= 0 | +3.4 ps (TT +128.3, FF +180.8) | r11, sign-off run |
| Hold at SS, TT and FF | >= 0 | +4.1, +8.5 and +7.4 ps | r11, sign-off run |
| Data slew and capacitance | 0.32 ns, 23 fF | 0 pins over at every corner, worst 0.293 ns at SS | r11, sign-off run |
| Clock skew over the clk flops (late arrival) | 30 ps at SS | 28.1 ps at SS, 23.4 ps at FF (early) on the final extraction | r11, f26c1ec |
| Clock slew at TT | 60 ps | 52.2 ps | r11, sign-off run |
| Global-route overflow | 0 | 0 (1,078,031 um) | r10, a652d54 |
| Detailed routing | no violation | 0, and 0 after the ECO's reroute; sign-off routing and DRC pass | r11, f26c1ec |
| Static IR drop | <= 3% per rail | 2.26% VDD, 2.09% VSS | r11, sign-off run |
| Power, workload at TT | (recorded) | 66.56 mW | r11, sign-off run |
| Die area | <= 35,580 um2 | 35,580 um2 (265.68 x 133.92 um) | r11, sign-off run |
| Scan chains | 17, no domain crossing | 17 (401 to 806 flops, 13,283 in all); shift simulation passes on the final netlist | r11, f26c1ec |
| Four-state reset check | no unknown control output | passes | make xcheck, 2c9eb0b |
| Line interval, 4 lanes | <= 2.0 cycles | 2.000 | r11, sign-off bench |
| Clean or hinted latency | <= 16 cycles | 14 | r11, sign-off bench |
| Coverage, lines and branches | >= 90% each | 100% and 99.2% | r11, sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | r11, sign-off mutants |
| Placed instances | about 48,000 (ceiling 96,000) | 80,182 standard cells without taps and fill | r11, sign-off run |
| Synthesized cells, LANES 4 / 5 | nearest 48,000 | 62,681 / 66,491, so LANES = 4 | r01, 58887e8 |
| SLVT share | <= 32% | 12.0% of 80,182 cells | r11, f26c1ec |
| Slice placement after routing | >= 95% within 1 um | 100% of 3,072 | r11, f26c1ec |

The clk skew figure is the spread of late arrivals, the tree's balance.
In the view of a setup check between the two subtrees of the root, the
latest late arrival and the earliest early one lie 84.8 ps apart at SS,
76.3 ps after the 8.5 ps of path pessimism removal, because the 5% derates
act on about 430 ps of insertion that the two clocks do not share
(runs/r11_eco_passes.rst, section 6; scripts/analysis/clock_skew_view.tcl).

## Status

Closed: the specification and interface (doc/), the review table, the Python
reference model and its tests, two Murphi models of the trial and return
rules, the full RTL at LANES 4 and 5 (frozen, see below), the testbench (ten
runs, all passing, coverage above its bars), constraints for modes func and
shift, the sign-off configuration, the flow from the RTL to GDS with a
scripted floorplan, pin order, macro placement, power grid, slice placement,
scan stitching by location, a clock tree balanced by script, hold repair
with the kit's delay cells, a detailed route in single router steps, the
timing ECO in passes of exact SLVT swaps and repair on the routed database,
the clock spread trim, the hand-off views (`make handoff`: GDS, LEF
abstract, Liberty models at SS and FF, netlists, SPEF and SDC, with a
parsing check and its bad input), whole sign-off runs (r08 to r11) and
SIGNOFF PASS on r11, and the project's own checks (floorplan and chains,
four-state reset check, scan shift simulation, SLVT share, slice measure),
each seen to fail on a bad input and each passing on r11's final database.

Open:

- The one-command `make signoff` from a clean checkout of the current
  commit has not been run. r11's stages up to the route are r10's, and the
  commits since change the global route's wire model (0489dd9) and reorder
  the scan chains by clock leaf after the tree (9ca7ef1).
- The leaf order of the scan chains halves the tree stage's hold cells
  (4,025 instead of 8,215) but cost about 20 ps of setup at the tree and
  global-route stages (-38.5 ps after the global-route repair, against
  -19.6 ps with the wire model alone), which the route and the ECO have not
  yet been seen to recover (runs/r12_grt_probes.rst).
- The hold margin of the tree and global-route repairs stays at 10 ps.
  The measured drift from the tree to sign-off near the margin is at most
  -2.9 ps at FF, which would support about 4 ps. Not yet probed.
- The ECO's swap step reads slew in a session with both corners loaded,
  which misses FF slews. In r11 the repair's 10% slew margin cleared them.
- Setup passes by 3.4 ps at SS. The worst paths run from
  `u_mac_engine.inline_done_id` to the return buffer's stage slices and
  through the slices' gate enables, across the two subtrees of the root.
- The ECO's retry after DRT-1231 (3133c5a) has not run on the block: no
  DRT-1231 has come since.
- Three mutants survive that no test can reach (listed in
  doc/specification.rst, section 17): a division step used only to rebuild
  the check symbol, which feeds no output, the `configured` term of the flag,
  which is implied by `enable`, and a snapshot arming bit that only a reset
  shorter than the 40 ns minimum could expose.
- The design is above the planned size: 62,681 synthesized cells against
  about 48,000, and 80,182 standard cells in r11's final database, of which
  8,367 are hold cells from the tree and global-route repairs (r10's stages).
- The Liberty models carry no derate and no clock uncertainty, so the
  parent must apply its own OCV and uncertainty to the block's arcs. The
  SRAM views are typical only, so arcs through the SRAMs are estimates.
  The GDS holds no SRAM layout, because the kit has none.
- Known nit: place_macros.tcl's error for a macro with no signal pin on M4
  reuses the message id FLW 915 of its placement report.

## RTL freeze

The RTL (rtl/), the testbench (tb/) and design.json are frozen as of commit
2c9eb0b. Coverage over the ten testbench runs is 100% of lines and 99.2% of
branches (sign-off coverage check). The two branches not reached are the
`test_mode` arm of the reset synchronizer's bypass, which no functional run
sets, and the saturation of the byte count in `ckc_ring`, which only a
ring frame of five bytes or more reaches. No run of the flow since has called for an RTL change: the MAC stage
registers that synthesis rebuilds without names (runs/r06_route_probes.rst,
section 4) are listed in the sign-off configuration, since keeping them as
separate registers in the RTL did not keep their names. From here
on, an RTL change needs a reason from a report, a review or a failing test,
and the reason is recorded with the change.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the model tests, the sign-off checks lock, design, bench, coverage
and mutants, the testbench at LANES 5, the four-state reset check, the flow
through the floorplan, the early sign-off run on the floorplan database and
the floorplan check, each check of the project's own also on a bad input. It
took 8 minutes 44 seconds from a clean clone of 785ca3f with an empty build
folder and an empty HOME, most of it in synthesis and the mutants. Other targets: `make model` (Murphi models, outside CI),
`make synth`, `make floorplan`, `make place`, `make route`, `make final`,
`make picture`, `make unit-picture`, `make route-picture`, `make handoff`, `make handoff-compare`, `make xcheck`, `make scan-shift`, `make slvt`, `make slices`,
`make flow-skew`, and `make signoff THREADS=8`, which rebuilds the block from
an empty build folder to GDS (flow stages on six to twelve threads, with the
timing ECO on the routed database, `make flow-eco`, and the clock spread
trim, `make flow-trim`, before the finishing stage), runs the whole sign-off on THREADS threads and every check of the
project's own (listed in the Makefile above `SIGNOFF_STEPS`), and builds
the hand-off views into build/handoff/; about 4.5 hours (r10 took 281
minutes in all). The ECO's triggers can be
set with ECO_SETUP_TRIGGER and ECO_HOLD_TRIGGER (ps) in the environment. The block
is flat, so no flat-timing script across a hierarchy applies.

Tools needed, all installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout's Python
module, Python 3 and, for `make model`, the Debian package rumur.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models/ has the fakeram models |
| tb/ | self-checking testbench |
| model/ | Python reference model, its tests and the Murphi models |
| doc/ | specification, interface, integration notes, review table |
| flow/ | ORFS configuration, Tcl and Python flow scripts, constraints |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table, run records and layout pictures |
| scripts/ | project checks (floorplan, LANES 5 testbench) |
| tests/cases/ | test inputs written by the project |
