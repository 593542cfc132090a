# Ratingen-IBOC

Ratingen-IBOC is an eight-station AM IBOC (HD Radio) demodulator chip in IHP SG13G2. It takes eight channelized AM
stations from a tuner over an 8-bit link at 37.21 MHz, recovers each station's carrier, removes the analog host,
decimates to the OFDM sample rate, transforms and equalizes every symbol, and sends 4-bit soft bits weighted by
channel state to the head unit's processor on a 4-bit output with a forwarded clock. The core runs at 119.07 MHz with
11 SRAM macros in a square die of 52 pads.

![Routed layout](runs/layout.png)

The picture shows run 15 routed (commit b8af0c7), before the ECO: pads in
grey, macros in blue, standard cells in red, TopMetal straps in yellow. The design is **not signed off**. Run 15 was
routed without violation, its GDS streamed with the seal ring and fill, and a first whole sign-off run made in every
mode (`runs/third_pass.rst`). Its misses are listed in `signoff/pending`. RTL freeze is declared at commit 06872dd,
two RTL changes after run 15's synthesis, so no routed database of the frozen RTL exists yet.

## Targets and measured results

The table compares each target of the requirements with the latest measurement. Commits are those of the checkout
that the run started from. Run records are in `runs/`.

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Core clock, slow corner, placed | 8.398 ns (119.07 MHz), WNS within 5% (-0.42 ns) before the tree | WNS -0.019 ns, TNS -0.025 ns, ideal clocks, placement parasitics | 88f3748, placement run 8 (`runs/placed_timing.rst`) |
| Core clock, setup, every mode and corner | met at sign-off | -0.849 ns (hrg MAC lanes, 31 endpoints, func and mbist at the slow corner); the ECO stage read the same figure on the sign-off SPEF and repaired it in its own session, but its route left 396 clock nets open and sign-off then read -1.532 ns, so it is out of the chain to GDS | b8af0c7, run 15 sign-off (`runs/third_pass.rst`); ECO at 697d150 |
| Hold, every mode and corner | met at sign-off | -1.510 ns in shift at the slow corner (208 links into the tuner flops), -0.007 ns in func at the fast corner (2 endpoints) | b8af0c7, run 15 sign-off |
| Instances | about 32,000 | 47,504 cells synthesized, 70,016 in the routed database (missed, see below) | b8af0c7, run 15 sign-off (`size`, own utilization check) |
| Utilization | 53% | 53.31% on the routed database (`scripts/check_floorplan.py --final`) | b8af0c7, run 15 final |
| Die | about core + 680 um | 3,024 um square for run 15; 3,023 um square (die_area_um2 9,138,529) for the frozen RTL | b8af0c7 run 15; 06872dd floorplan |
| Global route | no overflow | 0 after 10 congestion iterations (1 min 16 s) | 2512cc0 with the second band C corridor, run 15 |
| Detailed route | no violation | 0 after 30 min on 8 threads and 0 after each antenna round; the sign-off routing check finds no rule violation, open or short | b8af0c7, run 15 |
| Antennas | none | sign-off antenna check passes; three repair rounds took 62 nets to 0 | b8af0c7, run 15 |
| Dropped frames, peak workload | 0 | 0 (`bench_dropped_frames`) | 88f3748, `signoff --only design,bench` |
| Core cycles per station-sample, tuner 4% fast | at most 20 | 19.231 (`bench_station_sample_cycles`) | 88f3748, `signoff --only design,bench` |
| Bench runs on RTL | at most 12 runs, under 40 s together | 10 runs, all pass, 26.3 s together | d035328, `signoff --only design,bench` |
| Mutants | 26 of 30, 14 of 20 | 26 of 30 and 19 of 20 with the extra bench (25 of 30 and 18 of 20 by the main bench alone) | 06872dd (RTL freeze), `signoff --only mutants` |
| Coverage | 90% lines and branches | 98.3% lines, 96.9% branches | 06872dd (RTL freeze), `signoff --only coverage` |
| Scan shift through both chains | every bit through both chains | pass on run 15's final netlist, 64 bits each through 5,108 and 5,107 flip-flops | c046bce, `scripts/check_scan_shift.sh` on run 15's final database |
| Bench on the netlists | every run passes | `gatesim` passes 20 of 20 items on run 15's synthesized and final netlists (the MBIST run on all 11 macros included) | b8af0c7, run 15 sign-off |
| Static IR drop per rail | 1.6% at the workload's power | 1.080% on VDD, 1.104% on VSS at 111.5 mW | b8af0c7, run 15 sign-off (`ir`) |
| Supply current density | 0.28 of the LEF DC limit | missed: 470 Metal1 rail segments in the north-west of the core, up to 1.49 times the allowed figure | b8af0c7, run 15, `scripts/check_current_density.py` |
| Tuner clock insertion | under 3.5 ns | 3.223 ns on run 15's final database (placement parasitics, an estimate) | b8af0c7, run 15, `scripts/check_tnr_insertion.tcl` |
| Double-width trunks | every trunk of core_clk and tnr_clk | 931 core_clk and 267 tnr_clk trunk nets on the rule after routing; missed by one leaf net routed on Metal5 over ENV and DLY0 | b8af0c7, run 15, `scripts/check_clock_trunks.tcl` |
| DRC | clean | missed on density only: Metal2 32.8% of the die (35%), Metal2, Metal3 and Metal5 windows; fill off the grid, since mended | c046bce before its grid filter, run 15 GDS, `signoff --only drc` |
| LVS | clean | pass, 23 of 23 items | c046bce before its grid filter, run 15 GDS, `signoff --only lvs` |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off command's lock, design,
bench and mutant checks, the flow through global placement (`make flow-ci`), the early sign-off of the placed
database in every mode, the floorplan check, the MBIST fault-injection check, the four-state reset check and the
shift simulation through both scan chains, and the proof and bench of the MAC lane's accumulation with its self-test
(`make check-mac-csa`). It took 8 min 41 s on a clean clone at commit 4ff7cc7. `make place` runs the flow through
detailed placement. `make signoff` rebuilds to GDS and runs every check of the sign-off command and the own checks of the finished
layout. `make eco` runs the ECO stage on the routed database with the sign-off command's own extraction; it is not yet
part of the chain to GDS, since its route left clock nets open in run 15.

The project needs these installed tools: `signoff` (the project's sign-off command, whose verdict SIGNOFF PASS is
the only sign-off), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3
with NumPy, and the IHP SG13G2 PDK with its SRAM and I/O libraries.

## Open items

The first whole sign-off run was made on run 15 and is recorded in `runs/third_pass.rst`. Every check that it failed
stands in `signoff/pending` with its figure, and each own check that missed stands there under a key of its own. The
main open items are:

- Clock tree. The tree builder puts buffers of one branch on both sides of a macro band, and the clock, which may not
  cross a macro, is routed round through a corridor. In run 16 (the carry-save MAC, commit 4bd09c3) one such branch
  was 1.5 ns late, which gave setup -1.115 ns and hold -1.05 ns at sign-off. A spine down the west strip with a subtree
  for each channel is the next change to the clock stage.
- Shift-mode hold. The tuner flops take scan_clk through the tuner clock multiplexer at the tuner pad, late against
  the core flops ahead of them in the chains (-1.51 ns, 208 endpoints). An ECO pass in the shift mode repaired it
  but its incremental route stopped with DRT-0206, so the chain order needs the tuner flops together behind a lockup
  latch.
- ECO stage. On run 15 it read the sign-off setup figure exactly and repaired setup and hold in its own session, but
  its incremental route left 396 nets open, almost all clock nets on the double-width rule, and its antenna round
  stopped with DRT-0352. It stays outside the chain to GDS until it leaves untouched nets alone.
- Metal2 density (32.8% of the die against 35%), the Metal1 rail current density in the north-west corner of the core,
  the clock slew on a few leaves, the SRAM clock pin slew, and the port budgets that the sdc check reads as helping.
- The `routing` check's top_layer item counts the 30 signal pads' bond connections on TopMetal2, which the kit's pads
  draw there; the pending row gives the reason, and the core's signal and clock routing is held to Metal2 to Metal5
  by the flow's own checks.
- The mutant score by the design's own bench alone is 25 of 30, against 26 at a release. Four survivors change no
  output under inputs that the specification allows (`runs/third_pass.rst`, section 7).
- No routed database of the frozen RTL exists yet, and the hand-off views were not written in this pass.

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
