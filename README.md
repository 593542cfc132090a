# Ratingen-IBOC

Ratingen-IBOC is an eight-station AM IBOC (HD Radio) demodulator chip in IHP SG13G2. It takes eight channelized AM
stations from a tuner over an 8-bit link at 37.21 MHz, recovers each station's carrier, removes the analog host,
decimates to the OFDM sample rate, transforms and equalizes every symbol, and sends 4-bit soft bits weighted by
channel state to the head unit's processor on a 4-bit output with a forwarded clock. The core runs at 119.07 MHz with
11 SRAM macros in a square die of 52 pads.

![Placed layout](runs/layout.png)

The picture shows the detailed placement of run 8: pads in grey, macros in blue, standard cells in red, TopMetal straps in
yellow. The design is **not signed off**. It has been placed, but the clock tree, routing, GDS and the full sign-off
run are still to come, so most targets below are not yet measured.

## Targets and measured results

The table compares each target of the requirements with the latest measurement. Commits are those of the checkout
that the run started from. Run records are in `runs/`.

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Core clock, slow corner, placed | 8.398 ns (119.07 MHz), WNS within 5% (-0.42 ns) before the tree | WNS -0.019 ns, TNS -0.025 ns, ideal clocks, placement parasitics | 88f3748, placement run 8 (`runs/placed_timing.rst`) |
| Hold, fast corner | met after the tree | -0.492 ns before any hold repair | 88f3748, placement run 8 |
| Instances | about 32,000 | 47,430 cells synthesized, 62,045 placed before the clock tree (missed, see below) | 88f3748, placement run 8 |
| Utilization | 53% | core sized at 53%, 56% placed with repair buffers | 88f3748, placement run 8 |
| Die | about core + 680 um | 2,874 um square | 88f3748, floorplan of run 8 (`doc/floorplan.rst`) |
| Dropped frames, peak workload | 0 | 0 (`bench_dropped_frames`) | 88f3748, `signoff --only design,bench` |
| Core cycles per station-sample, tuner 4% fast | at most 20 | 19.231 (`bench_station_sample_cycles`) | 88f3748, `signoff --only design,bench` |
| Bench runs on RTL | at most 12 runs, under 40 s together | 10 runs, all pass, 26.3 s together | d035328, `signoff --only design,bench` |
| Mutants | 26 of 30, 14 of 20 | 26 of 30 and 19 of 20 with the extra bench (25 of 30 and 18 of 20 by the main bench alone) | d035328, `signoff --only mutants` |
| Coverage | 90% lines and branches | 98.3% lines, 96.9% branches | d035328, `signoff --only coverage` |
| Scan shift through both chains | every bit through 5,107 and 5,106 flip-flops | pass, 64 bits each | 88f3748, `scripts/check_scan_shift.sh` on run 8 |
| Static IR drop per rail | 1.6% at the workload's power | not yet measured | |
| Supply current density | 0.28 of the LEF DC limit | not yet measured | |
| Tuner clock insertion | under 3.5 ns | not yet measured (no clock tree) | |
| DRC, LVS | clean | not yet measured (no GDS) | |

The instance count is about 1.5 times the planned 32,000 at synthesis. ENV_TAPS is set to 49, the odd value in the
accepted range nearest the planned size, and nothing is padded or cut. By the plan's rule the planned size is
corrected instead: the front end (crx 13,465 and hrg 12,633 cells) and the link FIFO and register file (3,467 and 2,790)
are the largest units. Repair adds about 9,000 buffers, most of them on the scan-enable and reset trees.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off command's lock, design,
bench and mutant checks, the flow through global placement (`make flow-ci`), the early sign-off of the placed
database in every mode, the floorplan check, the MBIST fault-injection check, the four-state reset check and the
shift simulation through both scan chains. It took 17 minutes on a clean clone at commit 2eb4177. `make place` runs the flow through detailed placement, and `make signoff` runs every
check of the sign-off command on the finished layout.

The project needs these installed tools: `signoff` (the project's sign-off command, whose verdict SIGNOFF PASS is
the only sign-off), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3
with NumPy, and the IHP SG13G2 PDK with its SRAM and I/O libraries.

## Open items

No check that has run is failing, so `signoff/pending` is empty. Not done yet: clock tree synthesis with the double-width
trunks, routing, antenna repair, fill, GDS with the seal ring, the hand-off views, the full sign-off run in every
mode, current density, tuner clock insertion and the pad plan check.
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
