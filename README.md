# Ratingen-IBOC

Ratingen-IBOC is an eight-station AM IBOC (HD Radio) demodulator chip in IHP SG13G2. It takes eight channelized AM
stations from a tuner over an 8-bit link at 37.21 MHz, recovers each station's carrier, removes the analog host,
decimates to the OFDM sample rate, transforms and equalizes every symbol, and sends 4-bit soft bits weighted by
channel state to the head unit's processor on a 4-bit output with a forwarded clock. The core runs at 119.07 MHz with
11 SRAM macros in a square die of 52 pads.

![Placed layout](runs/layout.png)

The picture shows run 15 after the clock tree stage (commit 2512cc0 with the second band C corridor), with the
corridors between the macros kept free of cells: pads in grey, macros in blue, standard cells in red, TopMetal straps in yellow. The design is **not signed
off**. It has been placed, its clock trees built and globally routed without overflow, and one detailed route ended with 7
violations but was lost in the antenna repair after it, so no routed database, GDS or full sign-off run exists yet,
and several targets below are not yet measured.

## Targets and measured results

The table compares each target of the requirements with the latest measurement. Commits are those of the checkout
that the run started from. Run records are in `runs/`.

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Core clock, slow corner, placed | 8.398 ns (119.07 MHz), WNS within 5% (-0.42 ns) before the tree | WNS -0.019 ns, TNS -0.025 ns, ideal clocks, placement parasitics | 88f3748, placement run 8 (`runs/placed_timing.rst`) |
| Core clock, slow corner, after the tree | met | WNS -0.333 ns, TNS -0.740 ns (hrg MAC lanes), placement parasitics | 2512cc0 with the second band C corridor, run 15 (`runs/second_pass.rst`) |
| Core clock, slow corner, global route | met | WNS -1.249 ns (hrg MAC lanes), TNS -100.4 ns after repair, global-route parasitics | 2512cc0 with the second band C corridor, run 15 |
| Hold, fast corner | met after the tree | -1.293 ns after hold repair, on host_launch paths that a two-corner session mistimes (not yet measured by the sign-off) | 2512cc0 with the second band C corridor, run 15 |
| Instances | about 32,000 | 47,430 cells synthesized, 62,045 placed before the clock tree (missed, see below) | 88f3748, placement run 8 |
| Utilization | 53% | 52.88% after the tree (`scripts/check_floorplan.py --final` on the tree database) | 2512cc0 with the second band C corridor, run 15 |
| Die | about core + 680 um | 3,024 um square, core 2,343 um | b6b3794, floorplan of run 13 (`doc/floorplan.rst`) |
| Global route | no overflow | 0 after 10 congestion iterations (1 min 16 s), every trunk net on the double-width rule | 2512cc0 with the second band C corridor, run 15 |
| Detailed route | no violation | 7 at the end of the route (2 h 34 min), most earlier ones at the mouths of the band C corridor; the route was then lost when the antenna repair found no free site (DPL-0036) | b6b3794 with the repair of 45d8870, run 13 (`runs/second_pass.rst`) |
| Dropped frames, peak workload | 0 | 0 (`bench_dropped_frames`) | 88f3748, `signoff --only design,bench` |
| Core cycles per station-sample, tuner 4% fast | at most 20 | 19.231 (`bench_station_sample_cycles`) | 88f3748, `signoff --only design,bench` |
| Bench runs on RTL | at most 12 runs, under 40 s together | 10 runs, all pass, 26.3 s together | d035328, `signoff --only design,bench` |
| Mutants | 26 of 30, 14 of 20 | 26 of 30 and 19 of 20 with the extra bench (25 of 30 and 18 of 20 by the main bench alone) | d035328, `signoff --only mutants` |
| Coverage | 90% lines and branches | 98.3% lines, 96.9% branches | d035328, `signoff --only coverage` |
| Scan shift through both chains | every bit through both chains | pass, 64 bits each through 5,108 and 5,107 flip-flops, on the globally placed netlist | 2512cc0, `scripts/check_scan_shift.sh` in `make ci` on a clean clone |
| Bench on the synthesized netlist | every run passes | all 10 items of the synthesized netlist pass from three random starts and from all ones; the final netlist is not yet built | 2512cc0, `signoff --only gatesim` |
| Static IR drop per rail | 1.6% at the workload's power | not yet measured | |
| Supply current density | 0.28 of the LEF DC limit | not yet measured | |
| Tuner clock insertion | under 3.5 ns | 3.199 ns, estimate on placement parasitics (`scripts/check_tnr_insertion.tcl` on the tree database); 3.621 ns in run 13 before the tree's root change | 2512cc0 with the second band C corridor, run 15 (`runs/second_pass.rst`) |
| Double-width trunks | every trunk of core_clk and tnr_clk | 1,206 trunk nets carry the rule after the tree, none taken off by the global router; not yet measured on routed wires | 2512cc0 with the second band C corridor, run 15 |
| DRC, LVS | clean | not yet measured (no GDS) | |

The instance count is about 1.5 times the planned 32,000 at synthesis. ENV_TAPS is set to 49, the odd value in the
accepted range nearest the planned size, and nothing is padded or cut. By the plan's rule the planned size is
corrected instead: the front end (crx 13,465 and hrg 12,633 cells) and the link FIFO and register file (3,467 and 2,790)
are the largest units. Repair adds about 9,000 buffers, most of them on the scan-enable and reset trees.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off command's lock, design,
bench and mutant checks, the flow through global placement (`make flow-ci`), the early sign-off of the placed
database in every mode, the floorplan check, the MBIST fault-injection check, the four-state reset check and the
shift simulation through both scan chains. It took 7 minutes on a clean clone at commit b8af0c7. `make place` runs the flow through detailed placement, and `make signoff` runs every
check of the sign-off command on the finished layout.

The project needs these installed tools: `signoff` (the project's sign-off command, whose verdict SIGNOFF PASS is
the only sign-off), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3
with NumPy, and the IHP SG13G2 PDK with its SRAM and I/O libraries.

## Open items

No full sign-off run has been made yet, so `signoff/pending` holds no sign-off misses. With the corridors kept free of
cells and a second corridor through band C, global routing ends without overflow in under two minutes, and the repair
on global-route parasitics runs with the trunk cells locked, so the trunks keep their route and rule. After that
repair the worst paths are those of the hrg MAC lanes (-1.249 ns), and many small misses remain on the tuner FIFO, of which the
one traced is the free scan enable under the core-to-tuner crossing bound, which the flow alone times
(`runs/second_pass.rst`). Run 13's detailed route ended with 7 violations after 2 h 34 min and was then lost in the
antenna repair, whose diodes found no free site among the fill cells. The route stage now saves the routed database
first and takes the fill cells out for the diodes. Still to come are the detailed route of the current flow, an ECO
stage on the routed database for the remaining setup misses, GDS with the seal ring and fill, the hand-off views, the
full sign-off run in every mode, the current density check on the sign-off run's currents, and the shift and MBIST
simulations on the final netlist (`make signoff-checks` now includes the shift simulation on the final database).
The hrg MAC lane misses wait for that ECO, since an extra MAC stage broke the bench's regen run and was withdrawn
(`runs/first_pass.rst`). RTL freeze is not yet declared. It waits for the first full sign-off run, so that the RTL
changes that run calls for are made first.
The bench's regen run compares data packets of four stations only, and the full MBIST with all seven backgrounds is
not run by the bench (the quick solid-background run covers all 11 macros).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbench |
| model/ | bit-accurate reference model and case generator |
| tests/cases/ | generated test cases |
| tests/extra/, tests/mbist_fault/, tests/xprop/ | extra bench with faulty memories, MBIST fault-injection and four-state checks |
| constraints/ | SDC by mode |
| flow/ | Tcl flow and make fragment |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and pending list |
| doc/ | specification, interface, floorplan, integration notes, design review |
| runs/ | run table, run records, layout picture |
