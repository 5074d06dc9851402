# Maracayo-CKC

Maracayo-CKC is the chipkill read corrector of one DDR5 sub-channel. Each
64-byte read arrives as 640 raw bits from ten x4 devices and is checked by
four Reed-Solomon syndromes over GF(2^16) and by a PRINCE-based MAC. Clean
lines and lines of a rank with a failed-device hint are decided inline in 14
cycles. A line that fails is replayed through the same MAC engine, one device
hypothesis per pass, and returned corrected or poisoned. The block is hardened
flat in ASAP7 at 1.0625 GHz (941 ps) with six fakeram macros, and is instanced
24 times in the memory controller.

![Globally routed layout, run r07](runs/pictures/r07_grt.png)

The block is **not signed off**. It is placed at the real clock, its scan
chains are stitched, its clock tree is balanced to 26.6 ps over the clk
flops at SS (placement parasitics), and global routing has no overflow with
setup +0.70 ps and hold +7.6 ps after repair (r07). No detailed route has
finished. r06's, with the SRAM pins on the M4 tracks, ran past the SRAM pin
stops (DRT-0255) of the earlier routes but took 1 h 11 min and 1 h 46 min
for its first two passes (50,012 and 16,234 violations) and was stopped in
its third. r07 rebuilt the tree with the kit's HB delay cells for hold
repair (7,916 hold cells instead of 12,887, 82,833 instances after the tree),
and its route stage now runs in chunks that each save a database; its first
pass left 42,689 violations (r06: 50,012). Later chunks now run single
router steps that keep the wires (f72e0bd); r07's route with them finished
its first chunk (iteration 0, 40 min on twelve threads, the same 42,689) and
was stopped in the check step of its second, which wrote no database. There is no GDS and no whole sign-off run yet.
The sign-off checks that need only a netlist, or only cells and the grid,
pass on r06's global-route database (runs/r06_route_probes.rst), after two
fixes to the sign-off configuration and one to the flow that those runs
called for.

## Targets and results

Each figure names the run and the commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 941 ps, WNS >= 0 | +0.17 ps after the tree, +0.70 ps after global-route repair; no extracted timing yet | r07, c7045c8 |
| Hold at SS and FF | >= 0 | +10.0 ps after the tree, +7.6 ps after global-route repair (short of the 10 ps repair margin on one scan-in pin); no extracted timing yet | r07, c7045c8 |
| Clock skew over the clk flops | 30 ps at SS | 26.6 ps at SS, 22.3 ps at FF after the tree, placement parasitics (second attempt; 40.5 and 24.1 ps in r04); r07 builds the same tree; not yet measured after routing | r06, 83a9546 |
| Global-route overflow | 0 | 0 after about 11 extra iterations (31.6% usage, 994,048 um) | r07, c7045c8 |
| Detailed routing | no violation | not finished: r06's first pass ended with no DRT-0255 and 50,012 violations (twice), its second with 16,234, and it was stopped in its third; r07's first pass left 42,689 in 1 h 00 min, its first chunk of single-step routing (5c4ef31) repeated that in 40 min on twelve threads and its second chunk was stopped in its check step | r06, 83a9546; r07, 394176a and 5c4ef31 |
| Scan chains | 17, no domain crossing | 17 stitched (805 or 806 flops on clk, 401 on ring_clk), shift simulation passes on the placement netlist | r03, 83b68f9 |
| Four-state reset check | no unknown control output | passes | make xcheck, 2c9eb0b |
| Line interval, 4 lanes | <= 2.0 cycles | 2.000 | sign-off bench, 2c9eb0b |
| Clean or hinted latency | <= 16 cycles | 14 | sign-off bench, 2c9eb0b |
| Coverage, lines and branches | >= 90% each | 100% and 99.2% | sign-off coverage, 2c9eb0b |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants, 2c9eb0b |
| Placed instances | about 48,000 (ceiling 96,000) | 82,833 after the tree, 7,916 of them HB4xp67 hold cells (r06: 87,804 and 12,887 BUFx2); 70,568 in the stitched placement, taps included | r07, c7045c8 |
| Synthesized cells, LANES 4 / 5 | nearest 48,000 | 62,681 / 66,491, so LANES = 4 | r01, 58887e8 |
| Starting utilization | 52% | 51.8% | r02, b48af36 |
| Outline | 2:1, long edge south | 265.68 x 133.92 um die | r02, b48af36 |
| SLVT share | <= 32% | 8.3% after the tree; not yet measured on a final database | r06, 83a9546 |
| Slice placement after routing | >= 95% within 1 um | 100% of 3,072 after the tree, not yet routed | r06, 83a9546 |
| Static IR drop | <= 3% per rail | not measured | |

## Status

Closed: the specification and interface (doc/), the review table, the Python
reference model and its tests, two Murphi models of the trial and return
rules, the full RTL at LANES 4 and 5 (frozen, see below), the testbench (ten
runs, all passing, coverage above its bars), constraints for modes func and
shift, the sign-off configuration, the flow through global routing with a
scripted floorplan, pin order, macro placement, power grid, slice placement,
scan stitching by location, a clock tree balanced by script and hold repair
with the kit's delay cells, the scripts for the later stages (a detailed
route in chunks that resume after a stop, and a timing ECO on the routed
database, both tried on the platform's gcd example only), and the
project's own checks (floorplan and chains, four-state reset check, scan
shift simulation, SLVT share, slice measure), each seen to fail on a bad
input.

Open, each listed in `signoff/pending`:

- Detailed routing, GDS, parasitics and every layout, timing and deck check
  of the whole sign-off run, and the project's checks on the final database.
  Detailed routing stopped twice in its first pass at SRAM pins (DRT-0255,
  runs/r04 and runs/r05): the pins lay 12 or 24 nm off the block's M4
  tracks. `flow/scripts/place_macros.tcl` now lowers each macro onto the
  tracks, and `flow/scripts/pre_grt.tcl` keeps M5 to M7 off 3 um strips over
  the SRAM pin bands only. r06, the full run with these fixes, passed the
  point where the earlier routes stopped, but its passes were long (1 h 11
  min, then 1 h 46 min, leaving 16,234 violations), a session's end stopped
  its first try with nothing written, and its second try was stopped in its
  third pass for r07 (runs/r06_route_probes.rst, runs/r07_hold_cells.rst).
  The route stage now runs in chunks that each write a database and resume
  after a stop; later chunks run single router steps after a check step that
  on r07 had covered half the die in 40 minutes. How long the steps take on
  this block, and whether the violations converge to none, is not known yet.
- Early sign-off probes on r06's global-route database (no sign-off: no
  detailed wires, no fill): drc, structure, equiv, gatesim, grid, crossings
  and rtl pass; power and IR cannot run without routes. They found that the
  netlist export stopped on six SRAM clock taps that share their nets' names
  (the new ECO stage renames the nets), that 137 configuration crossings go
  by the ring registers' names (now in the qualified entry), and that Yosys
  rebuilds the MAC lanes' stage registers without names after merging them
  into S-box ROM ports (listed under `[[retimed]]`, so what they feed rests
  on random runs in rtl).
- The ECO stage on the routed database (`flow-eco`) has run on this block
  only its renaming and timing report, on the global-route database. Its
  repair step ran whole on the platform's gcd example (runs/r06, section 5);
  on this block its extraction and repair wait for a routed database.
- The clock skew target of 30 ps is met after the tree with placement
  parasitics only (26.6 ps at SS in r06, the second attempt; r07 builds the
  same tree); routed parasitics may move it. The first attempt, with whole
  delay buffers, gave 40.5 ps.
- Three mutants survive that no test can reach (listed in
  doc/specification.rst, section 17): a division step used only to rebuild
  the check symbol, which feeds no output, the `configured` term of the flag,
  which is implied by `enable`, and a snapshot arming bit that only a reset
  shorter than the 40 ns minimum could expose.
- The design is above the planned size: 62,681 synthesized cells against
  about 48,000, and 82,833 instances after the tree (r07), 7,916 of them
  HB4xp67 hold cells that the scan-in paths, the SRAM inputs and the input
  ports need (runs/r06_route_probes.rst, section 6). r06 had 12,887 BUFx2
  there.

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
