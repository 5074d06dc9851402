# Maracayo-CKC

Maracayo-CKC is the chipkill read corrector of one DDR5 sub-channel. Each
64-byte read arrives as 640 raw bits from ten x4 devices and is checked by
four Reed-Solomon syndromes over GF(2^16) and by a PRINCE-based MAC. Clean
lines and lines of a rank with a failed-device hint are decided inline in 14
cycles. A line that fails is replayed through the same MAC engine, one device
hypothesis per pass, and returned corrected or poisoned. The block is hardened
flat in ASAP7 at 1.0625 GHz (941 ps) with six fakeram macros, and is instanced
24 times in the memory controller.

![Routed layout, run r08](runs/pictures/r08_route.png)

The block is **not signed off**. Run r08 took it from the RTL to GDS for the
first time, from an empty build folder (`make flow-all`, commits e03dd7e to
f7712da), and the whole sign-off run then ran on that GDS in both modes and
at every corner (runs/r08_spread_placement.rst). Every check ran. The
function, netlist, layout-structure, grid, power, crossing, LVS and DRC
checks pass, and so does every check of the project's own (scan shift on
the final netlist, slices, SLVT share, floorplan and chains). Five checks
miss and stand in `signoff/pending`. They are slack (setup at SS -70.4 ps
on the routed extraction, hold at FF -1.0 ps on four SRAM pins), electrical
(data slew on 66 pins at SS), clocks (clock slew at TT on 12 pins), ir
(static drop of 5.6% and 6.1% at the status SRAM, limit 3%) and routing (one
M4 spacing violation that the route left at an SRAM pin edge). The routed clock spread is 49.5 ps at SS, against the 30 ps
target. The timing ECO on the routed database (`make flow-eco`), which
repairs on the extraction and routes the changed nets and that one net
again, has not finished on the block. Its repair brought setup from -70.4
to -14.4 ps in the resizer's own view, but its routing step rerouted the
whole block and was stopped, so the figures above are from the database
without it.

## Targets and results

Each figure names the run and the commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 941 ps, WNS >= 0 | -70.4 ps on the routed extraction (472 of 28,069 endpoints, -8.651 ns); -5.6 ps estimated after global-route repair | r08, sign-off run on f7712da |
| Hold at SS and FF | >= 0 | -1.0 ps at FF on 4 SRAM write-data pins (routed extraction); +10.0 ps after global-route repair | r08, sign-off run on f7712da |
| Clock skew over the clk flops | 30 ps at SS | 49.5 ps at SS and 32.4 ps at FF on the final extraction; 20.9 ps at SS after the tree with placement parasitics | r08, f7712da |
| Global-route overflow | 0 | 0 (34.9% usage, 1,078,052 um) | r08, e03dd7e |
| Detailed routing | no violation | 1 (M4 spacing at an SRAM pin edge) after the first routing step and 40 repair steps, 35,723 after the first | r08, c9c6e16 |
| Scan chains | 17, no domain crossing | 17 (805 or 806 flops on clk, 401 on ring_clk); shift simulation passes on the final netlist | r08, f7712da |
| Four-state reset check | no unknown control output | passes | make xcheck, 2c9eb0b |
| Line interval, 4 lanes | <= 2.0 cycles | 2.000 | sign-off bench, r08 run |
| Clean or hinted latency | <= 16 cycles | 14 | sign-off bench, r08 run |
| Coverage, lines and branches | >= 90% each | 100% and 99.2% | sign-off coverage, 2c9eb0b |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants, r08 run |
| Placed instances | about 48,000 (ceiling 96,000) | 84,754 after global route, 8,868 of them HB4xp67 hold cells; 80,904 standard cells in the final database without taps and fill | r08, e03dd7e |
| Synthesized cells, LANES 4 / 5 | nearest 48,000 | 62,681 / 66,491, so LANES = 4 | r01, 58887e8 |
| Starting utilization | 52% | 51.8% | r02, b48af36 |
| Outline | 2:1, long edge south | 265.68 x 133.92 um die | r02, b48af36 |
| SLVT share | <= 32% | 8.9% of the final database's cells | r08, f7712da |
| Slice placement after routing | >= 95% within 1 um | 100% of 3,072 | r08, f7712da |
| Static IR drop | <= 3% per rail | 5.61% on VDD, 6.14% on VSS, at the status SRAM | r08, sign-off run on f7712da |

## Status

Closed: the specification and interface (doc/), the review table, the Python
reference model and its tests, two Murphi models of the trial and return
rules, the full RTL at LANES 4 and 5 (frozen, see below), the testbench (ten
runs, all passing, coverage above its bars), constraints for modes func and
shift, the sign-off configuration, the flow from the RTL to GDS with a
scripted floorplan, pin order, macro placement, power grid, slice placement,
scan stitching by location, a clock tree balanced by script, hold repair
with the kit's delay cells, and a detailed route in single router steps that
saves a database per chunk, the first whole sign-off run (r08), and the
project's own checks (floorplan and chains, four-state reset check, scan
shift simulation, SLVT share, slice measure), each seen to fail on a bad
input and each passing on r08's final database.

Open, each listed in `signoff/pending`:

- Setup at SS misses by 70.4 ps on the routed extraction, against 5.6 ps
  estimated after global route. The routed clk tree spreads 49.5 ps at SS
  (30 ps target), and the worst paths cross the die from the MAC engine to
  the return buffer's stage heads through chains of placement buffers, since
  r08 spread the logic over the whole core. Hold misses by 1.0 ps at FF on
  four SRAM write-data pins.
- 66 pins exceed the 0.32 ns slew limit at SS on routed wires, and 12 clock
  pins the 60 ps clock slew limit at TT.
- The static IR drop is 5.6% on VDD and 6.1% on VSS at the status SRAM (the
  one 64x28 macro, which sits on a single M6 strap pair), against 3%.
- The route left one M4 spacing violation at the west pin edge of
  `u_return_buffer.gen_data_macro[1]` that 34 router steps with rising costs
  did not move.
- The timing ECO on the routed database (`flow/scripts/eco.tcl`) has not
  finished on r08. Three attempts stopped in turn on a pin-access crash in
  the setup repair, on congestion at the end of the incremental global
  route, and on the router's own schedule, each fixed in the script. The
  fourth repaired setup to -14.4 ps (11 endpoints) in the resizer's view,
  but its first routing step rerouted every net instead of keeping the
  routed wires, and was stopped (runs/r08_spread_placement.rst, section 6).
  None of the misses above has been repaired on the routed database yet.
- `make signoff` as one command, from a clean checkout, has not been run.
  r08 ran its steps one by one from an empty build folder: `make flow-all`,
  the whole sign-off run and the project's own checks.
- Three mutants survive that no test can reach (listed in
  doc/specification.rst, section 17): a division step used only to rebuild
  the check symbol, which feeds no output, the `configured` term of the flag,
  which is implied by `enable`, and a snapshot arming bit that only a reset
  shorter than the 40 ns minimum could expose.
- The design is above the planned size: 62,681 synthesized cells against
  about 48,000, and 84,754 instances after global route (r08), 8,868 of them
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
`make flow-skew`, and `make signoff`, which rebuilds the block from an empty
build folder to GDS on ten threads (with the timing ECO on the routed
database, `make flow-eco`, before the finishing stage), runs the whole sign-off and every check of
the project's own (listed in the Makefile above `SIGNOFF_STEPS`). The block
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
