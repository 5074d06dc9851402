# Maracayo-CKC

Maracayo-CKC is the chipkill read corrector of one DDR5 sub-channel. Each
64-byte read arrives as 640 raw bits from ten x4 devices and is checked by
four Reed-Solomon syndromes over GF(2^16) and by a PRINCE-based MAC. Clean
lines and lines of a rank with a failed-device hint are decided inline in 14
cycles. A line that fails is replayed through the same MAC engine, one device
hypothesis per pass, and returned corrected or poisoned. The block is hardened
flat in ASAP7 at 1.0625 GHz (941 ps) with six fakeram macros, and is instanced
24 times in the memory controller.

![Placed layout, run r02](runs/pictures/r02_placed.png)

The block is **not signed off**. It is placed at the real clock, its scan
chains are stitched and its clock tree is built, and the first global route
has no overflow. Detailed routing, GDS and the whole sign-off run have not
been made yet.

## Targets and results

Each figure names the run and the commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 941 ps, WNS >= 0 | -0.2 ps after detailed placement, ideal clocks | r02, b48af36 |
| Setup after the clock tree | WNS >= 0 | -0.1 ps (+0.1 ps after global-route repair) | r03, 83b68f9 |
| Hold at SS and FF | >= 0 | FF +8.5 ps, SS +21 ps after the tree; SS -12.5 ps at global route, repair unfinished | r03, 83b68f9 |
| Global-route overflow | 0 | 0 | r03, 83b68f9 |
| Scan chains | 17, no domain crossing | 17 stitched (805 or 806 flops on clk, 401 on ring_clk), shift simulation passes | r03, 83b68f9 |
| Four-state reset check | no unknown control output | passes | make xcheck, 2c9eb0b |
| Line interval, 4 lanes | <= 2.0 cycles | 2.000 | testbench workload run, b48af36 |
| Clean or hinted latency | <= 16 cycles | 14 | testbench workload run, b48af36 |
| Placed instances | about 48,000 (ceiling 96,000) | 69,696 (65,848 cells, 3,842 taps, 6 macros) | r02, b48af36 |
| Synthesized cells, LANES 4 / 5 | nearest 48,000 | 62,681 / 66,491, so LANES = 4 | r01, 58887e8 |
| Starting utilization | 52% | 51.8% | r02, b48af36 |
| Outline | 2:1, long edge south | 265.68 x 133.92 um die | r02, b48af36 |
| SLVT share | <= 32% | 9.5% placed, 14.2% synthesized | r02, r01 |
| Slice placement after routing | >= 95% within 1 um | 100% at placement, not yet routed | r02, b48af36 |
| Static IR drop | <= 3% per rail | not measured | |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants check, b48af36 |

## Status

Closed: the specification and interface (doc/), the review table, the Python
reference model and its tests, two Murphi models of the trial and return
rules, the full RTL at LANES 4 and 5, the testbench (ten runs, all passing),
constraints for modes func and shift, the sign-off configuration, the flow
through detailed placement with a scripted floorplan, pin order, macro
placement, power grid and slice placement, scan stitching by location, and
the project's own checks: four-state reset check, scan shift simulation, SLVT
share and floorplan check.

Open, each listed in `signoff/pending`:

- Detailed routing, GDS, parasitics and every layout, timing and deck check
  of the whole sign-off run. The clock tree of r03 has 171 ps of skew with
  the SRAM clock pins, whose leaf choice is corrected but not yet rerun, and
  8,757 hold buffers, mostly on scan-in paths.
- The floorplan check cannot yet follow a scan chain through buffers, so its
  chains item stays open.
- Coverage is judged from RTL freeze, which has not been declared.
- Three mutants survive that no test can reach (listed in
  doc/specification.rst, section 17): a division step used only to rebuild
  the check symbol, which feeds no output, the `configured` term of the flag,
  which is implied by `enable`, and a snapshot arming bit that only a reset
  shorter than the 40 ns minimum could expose.
- The design is above the planned size (62,681 cells against about 48,000).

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
`make picture`, `make xcheck`, `make scan-shift`, `make slvt`, `make slices`,
`make flow-skew`, and `make signoff`, which rebuilds the block from an empty
build folder to GDS on ten threads, runs the whole sign-off and every check of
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
