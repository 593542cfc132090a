# Ratingen-IBOC

Ratingen-IBOC is an eight-station AM IBOC (HD Radio) demodulator chip in IHP SG13G2. It takes eight channelized AM
stations from a tuner over an 8-bit link at 37.21 MHz, recovers each station's carrier, removes the analog host,
decimates to the OFDM sample rate, transforms and equalizes every symbol, and sends 4-bit soft bits weighted by
channel state to the head unit's processor on a 4-bit output with a forwarded clock. The core runs at 119.07 MHz with
11 SRAM macros in a square die of 52 pads.

![Routed layout](runs/layout.png)

The picture shows run 19's final database (commit e62ed10): pads in grey, macros in blue, standard cells in red,
TopMetal straps in yellow. The design is **not signed off**. Run 19 was routed without violation, streamed with the
seal ring and fill, and signed off in groups of checks in every mode (`runs/fourth_pass.rst`). Its clock and
global-route stages lost the slow corner in the timer and repaired setup at the fast corner only, so its setup figure
is not the flow's. Its misses stand in `signoff/pending`. Run 20, from the same placement with both corners held, was
routed and streamed to GDS, and its sign-off has not been run. RTL freeze was declared at commit 06872dd.

## Targets and measured results

The table compares each target of the requirements with the latest measurement. Commits are those of the checkout
that the run started from. Run records are in `runs/`.

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup, every mode and corner | met at sign-off | missed: -0.559 ns in func and mbist at the slow corner (36 endpoints, OFDM buffer job control into the equalizer's work registers), with setup repaired at the fast corner only; shift +0.304 ns | e62ed10, run 19 sign-off (`runs/fourth_pass.rst`, section 9) |
| Core clock, setup after the tree, both corners held | met before routing | +0.051 ns at placement parasitics after the clock stage; -0.469 ns on global-route parasitics after repair (41 endpoints) | 3db303b, run 20 |
| Hold, every mode and corner | met at sign-off | missed in shift only: -0.038 ns at the fast corner (6 endpoints, tuner FIFO write pointer into its synchronizer); func +0.057 ns and mbist +0.080 ns at the fast corner | e62ed10, run 19 sign-off |
| Instances | about 32,000 | 47,421 cells synthesized, 67,181 placed in the routed database (missed, see the synthesis count record) | e62ed10, run 19 sign-off (`size`, `placement`) |
| Utilization | 53% | 52.35% on the routed database (`scripts/check_floorplan.py --final`) | e62ed10, run 19 final |
| Die | about core + 680 um | 3,023 um square (die_area_um2 9,138,529), core 2,342 by 2,340 um | e62ed10, run 19 sign-off (`placement`) |
| Global route | no overflow | 0 | e62ed10 run 19; 3db303b run 20 |
| Detailed route | no violation | 0 after three antenna rounds (1 h 45 min on 8 threads); the sign-off routing check finds no rule violation, open or short | e62ed10, run 19 |
| Antennas | none | missed by one Metal2 net (ratio 250.5 against 200) that the route stage's own check passed | e62ed10, run 19 sign-off (`antenna`) |
| Slew at the SRAM inputs | the macros' 0.595 ns | missed: 21 pins, worst FFT3 A_BIST_DIN[34] at 1.025 ns | e62ed10, run 19 sign-off (`electrical`) |
| Clock slew and port skew | 150 ps at typical; port registers near their mean | met in every mode | e62ed10, run 19 sign-off (`clocks`) |
| Dropped frames, peak workload | 0 | 0 (`bench_dropped_frames`) | fed95e5, `signoff --only lock,design,bench,coverage,mutants` |
| Core cycles per station-sample, tuner 4% fast | at most 20 | 19.231 (`bench_station_sample_cycles`) | fed95e5, same run |
| Mutants | 26 of 30, 14 of 20 | 86.7% and 95.0% (26 of 30, 19 of 20) | fed95e5, same run |
| Coverage | 90% lines and branches | 98.9% lines, 97.4% branches | fed95e5, same run |
| Scan shift through both chains | every bit through both chains | pass on run 19's final netlist, 64 bits each through 5,108 and 5,107 flip-flops | e62ed10, `scripts/check_scan_shift.sh` on run 19 |
| Bench on the netlists | every run passes | `gatesim` passes on run 19's synthesized and final netlists (the MBIST run on all 11 macros included) | e62ed10, run 19 sign-off |
| Power at the peak workload | reported | 101.77 mW (clock 42.3 mW) | e62ed10, run 19 sign-off (`power`) |
| Static IR drop per rail | 1.6% at the workload's power | 0.962% (11.55 mV) | e62ed10, run 19 sign-off (`ir`) |
| Supply current density | 0.28 of the LEF DC limit | 0.661 of the allowed figure at worst (a Metal1 rail) | e62ed10, run 19, `scripts/check_current_density.py` |
| Tuner clock insertion | under 3.5 ns | 2.370 ns (placement parasitics on the final database, an estimate) | e62ed10, run 19, `scripts/check_tnr_insertion.tcl` |
| Double-width trunks | every trunk of core_clk and tnr_clk | 852 core_clk and 236 tnr_clk trunk nets on the rule; missed by one trunk net without wire, the tap of a strip slab that holds no register, no longer built since 3db303b | e62ed10, run 19, `scripts/check_clock_trunks.tcl` |
| DRC | clean | clean: the kit's deck finds no marker outside the kit's own cells (44 min 35 s); its extra rules are not run at this size | e62ed10, run 19 GDS, `signoff --only drc` |
| LVS | clean | pass, 23 of 23 items (40 min 23 s) | e62ed10, run 19 GDS, `signoff --only lvs` |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off command's lock, design,
bench and mutant checks, the flow through global placement (`make flow-ci`), the early sign-off of the placed
database in every mode, the floorplan check, the MBIST fault-injection check, the four-state reset check and the
shift simulation through both scan chains, and the proof and bench of the MAC lane's accumulation with its self-test
(`make check-mac-csa`). It took 15 min 28 s on a clean clone at commit a93901f, beside two flow runs on the same machine. `make place` runs the flow through
detailed placement. `make signoff` rebuilds to GDS and runs every check of the sign-off command and the own checks of the finished
layout. `make eco` runs the ECO stage on the routed database with the sign-off command's own extraction; it is not yet
part of the chain to GDS, since its route left clock nets open in run 15.

The project needs these installed tools: `signoff` (the project's sign-off command, whose verdict SIGNOFF PASS is
the only sign-off), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3
with NumPy, and the IHP SG13G2 PDK with its SRAM and I/O libraries.

## Open items

The latest sign-off was made on run 19 and is recorded in `runs/fourth_pass.rst`. Every check that it failed stands
in `signoff/pending` with its figure, and each own check that missed stands there under a key of its own. The main
open items are:

- Setup at sign-off on a run whose repairs see both corners. The OpenROAD of the replaced machine lost the slow corner
  in run 19's clock and global-route stages (STA-0134), for a reason not found. Every repair and database write now
  checks for both corners, and run 20 kept them.
- Shift-mode hold on six paths from the tuner FIFO's write pointer into its core-side synchronizer (-0.038 ns).
- SRAM input slew. The placement stage now buffers every macro input whose driver lies over 100 um away at the macro's
  pin edge. That change has been run through the placement stage only.
- One antenna net, and the ECO stage, whose route left clock nets open in run 15. It stays outside the chain to GDS.
- The `routing` check's top_layer item counts the 30 signal pads' bond connections on TopMetal2, which the kit's pads
  draw there. It was tried again on run 19 with the same result. The pending row gives the reason, and the core's
  signal and clock routing is held to Metal2 to Metal5 by the flow's own checks.
- `runs/signoff.csv` holds the bench figures only (the record check passes on them). The layout and timing figures are
  recorded with the first run whose repairs see both corners.
- The mutant score by the design's own bench alone is 25 of 30, against 26 at a release. Four survivors change no
  output under inputs that the specification allows (`runs/third_pass.rst`, section 7).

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
