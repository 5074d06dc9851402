# Maracayo-CKC

Maracayo-CKC is the chipkill read corrector of one DDR5 sub-channel. Each
64-byte read arrives as 640 raw bits from ten x4 devices and is checked by
four Reed-Solomon syndromes over GF(2^16) and by a PRINCE-based MAC. Clean
lines and lines of a rank with a failed-device hint are decided inline in 14
cycles. A line that fails is replayed through the same MAC engine, one device
hypothesis per pass, and returned corrected or poisoned. The block is hardened
flat in ASAP7 at 1.0625 GHz (941 ps) with six fakeram macros, and is instanced
24 times in the memory controller.

![Routed layout, run r09](runs/pictures/r09_route.png)

The block is **not signed off**. Run r09 was the first `make signoff THREADS=8`
on a clean checkout (commit a3171fd, empty build folder), and it did not
reach GDS as one command: the flow routed the block with no violation, but
the timing ECO on the routed database stopped on DRT-1231 (a flop's pin left
with no access point by the rerouted wires around it), so the finishing
stage, the sign-off run and the checks on the final database failed with it.
The ECO stage was then run again in the same build folder set to keep the
routed database (`ECO_SETUP_TRIGGER=-1000 ECO_HOLD_TRIGGER=-1000 make
flow-all`), and the whole sign-off run and every check of the project's own
ran on that GDS, each as one command (runs/r09_make_signoff.rst). Every check
ran. Function, netlist, structure, grid, power, IR drop (2.25%, limit 3%),
routing (no violation), crossings, LVS and DRC pass, and so does every check
of the project's own. Misses, each in `signoff/pending`: slack (setup at SS
-59.3 ps on 256 endpoints; hold -3.3 to -4.5 ps on one scan-input path),
electrical (data slew on 42 pins at SS) and clocks (clock slew on 6 pins at
TT, worst 90 ps). The routed clock spread is 47.6 ps at SS against the 30 ps
target. These are the route's figures without the timing repair, which had
reached setup -4.1 ps and hold +6.5 ps in the resizer's view before its route
stopped. The ECO now retries after DRT-1231 (commit 3133c5a), which has not
yet run on the block.

## Targets and results

Each figure names the run and the commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 941 ps, WNS >= 0 | -59.3 ps on the routed extraction without the ECO (256 of 28,069 endpoints, -4.342 ns); -8.5 ps estimated after global-route repair; -4.1 ps in the ECO's repair before its route stopped | r09, sign-off run on a3171fd |
| Hold at SS and FF | >= 0 | -3.3 ps at SS, -4.1 ps at TT, -4.5 ps at FF from scan_in[0] to u_input.sample_tag[1] (routed extraction, 1 to 3 endpoints); +10.0 ps after global-route repair | r09, sign-off run on a3171fd |
| Clock skew over the clk flops | 30 ps at SS | 47.6 ps at SS and 34.2 ps at FF on the final extraction; 24.0 ps at SS after the tree with placement parasitics | r09, a3171fd |
| Global-route overflow | 0 | 0 (1,079,248 um) | r09, a3171fd |
| Detailed routing | no violation | 0 after the first routing step and 7 repair steps (35,674 after the first); sign-off routing and DRC pass | r09, a3171fd |
| Scan chains | 17, no domain crossing | 17 (805 or 806 flops on clk, 401 on ring_clk); shift simulation passes on the final netlist | r09, a3171fd |
| Four-state reset check | no unknown control output | passes | make xcheck, 2c9eb0b |
| Line interval, 4 lanes | <= 2.0 cycles | 2.000 | sign-off bench, r09 run |
| Clean or hinted latency | <= 16 cycles | 14 | sign-off bench, r09 run |
| Coverage, lines and branches | >= 90% each | 100% and 99.2% | sign-off coverage, 2c9eb0b |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants, r09 run |
| Placed instances | about 48,000 (ceiling 96,000) | 79,848 standard cells in the final database without taps and fill (r09, a3171fd); 84,754 instances after global route, 8,868 of them HB4xp67 hold cells (r08, e03dd7e) | r09, r08 |
| Synthesized cells, LANES 4 / 5 | nearest 48,000 | 62,681 / 66,491, so LANES = 4 | r01, 58887e8 |
| Starting utilization | 52% | 51.8% | r02, b48af36 |
| Outline | 2:1, long edge south | 265.68 x 133.92 um die | r02, b48af36 |
| SLVT share | <= 32% | 9.1% of the final database's 79,848 cells | r09, a3171fd |
| Slice placement after routing | >= 95% within 1 um | 100% of 3,072 | r09, a3171fd |
| Static IR drop | <= 3% per rail | 2.25% (15.8 mV), after the status SRAM got its own grid up to an M8 pair (5.61% and 6.14% in r08) | r09, sign-off run on a3171fd |

## Status

Closed: the specification and interface (doc/), the review table, the Python
reference model and its tests, two Murphi models of the trial and return
rules, the full RTL at LANES 4 and 5 (frozen, see below), the testbench (ten
runs, all passing, coverage above its bars), constraints for modes func and
shift, the sign-off configuration, the flow from the RTL to GDS with a
scripted floorplan, pin order, macro placement, power grid, slice placement,
scan stitching by location, a clock tree balanced by script, hold repair
with the kit's delay cells, and a detailed route in single router steps that
saves a database per chunk (r09 routed with no violation), the status SRAM's
own supply grid (IR drop 2.25%), whole sign-off runs (r08, r09), and the
project's own checks (floorplan and chains, four-state reset check, scan
shift simulation, SLVT share, slice measure), each seen to fail on a bad
input and each passing on r09's final database. In r09's `make signoff`,
`slvt-fails` and `scan-shift-fails` passed only because the final database
was missing; each now requires the failure it looks for (a share over the
limit, a flop holding another position's bit), and each was seen to reject
a missing input and to pass on its real bad input.

Open, each miss listed in `signoff/pending`:

- `make signoff` has not reached GDS as one command. r09 ran it on a clean
  checkout of a3171fd; its timing ECO stopped on DRT-1231 in its route
  (section 6 of runs/r09_make_signoff.rst), and the steps after it ran on
  the routed database without the repair. The ECO now destroys the wires of
  the pin's net and routes again after DRT-1231 (3133c5a), not yet run on
  the block.
- Setup at SS misses by 59.3 ps (256 endpoints) and hold by 3.3 to 4.5 ps
  on one scan-input path, on the routed extraction without the ECO's
  repair. The repair had brought them to -4.1 ps and +6.5 ps in the
  resizer's view. The routed clk tree spreads 47.6 ps at SS (30 ps target),
  against 24.0 ps estimated after the tree.
- 42 pins exceed the 0.32 ns slew limit at SS on routed wires (also left to
  the ECO's repair_design), and 6 clock pins the 60 ps clock slew limit at
  TT (worst 90 ps). The worst clock pins are flops of the gated input-entry
  trees, whose leaf buffers stand up to 53 um from their flops (r08's final
  database); moving those buffers to their flops before balancing is the
  next change, not yet made.
- Three mutants survive that no test can reach (listed in
  doc/specification.rst, section 17): a division step used only to rebuild
  the check symbol, which feeds no output, the `configured` term of the flag,
  which is implied by `enable`, and a snapshot arming bit that only a reset
  shorter than the 40 ns minimum could expose.
- The design is above the planned size: 62,681 synthesized cells against
  about 48,000, 84,754 instances after global route (r08) and 79,848
  standard cells in r09's final database; r08 had 8,868
  HB4xp67 hold cells that the scan-in paths, the SRAM inputs and the input
  ports need.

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
takes about 20 minutes from an empty build folder, most of it in synthesis
and the mutants. Other targets: `make model` (Murphi models, outside CI),
`make synth`, `make floorplan`, `make place`, `make route`, `make final`,
`make picture`, `make route-picture`, `make xcheck`, `make scan-shift`, `make slvt`, `make slices`,
`make flow-skew`, and `make signoff THREADS=8`, which rebuilds the block from
an empty build folder to GDS (flow stages on six to twelve threads, with the
timing ECO on the routed database, `make flow-eco`, and the clock spread
trim, `make flow-trim`, before the finishing stage), runs the whole sign-off on THREADS threads and every check of the
project's own (listed in the Makefile above `SIGNOFF_STEPS`); about 3.5
hours (r09 took 200 minutes in all, its ECO stopped). The ECO's triggers can be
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
