# Ratingen-IBOC

Ratingen-IBOC is an eight-station AM IBOC (HD Radio) demodulator chip in IHP SG13G2. It takes eight channelized AM
stations from a tuner over an 8-bit link at 37.21 MHz, recovers each station's carrier, removes the analog host,
decimates to the OFDM sample rate, transforms and equalizes every symbol, and sends 4-bit soft bits weighted by
channel state to the head unit's processor on a 4-bit output with a forwarded clock. The core runs at 119.07 MHz with
11 SRAM macros in a square die of 52 pads.

![Routed layout](runs/layout.png)

The picture shows run 19's final database (commit e62ed10): pads in grey, macros in blue, standard cells in red,
TopMetal straps in yellow. The design is **not signed off**. The latest sign-off of a database that the chain to GDS
builds is that of run 20 (commit 3db303b, `runs/fifth_pass.rst`, section 1), in groups of checks without DRC and
LVS. Its misses stand in `signoff/pending`. They are 12 setup endpoints from the OFDM buffer's job registers into the
equalizer, which the RTL now registers at the equalizer (commit 57a738c), three shift-mode hold paths, one SRAM input
slew and five antenna nets. The ECO stage met the hold and antenna misses on run 20 but broke the clock nets' spacing
in its reroute, so it stays outside the chain (section 8). Run 21, from synthesis with every change, was routed with
no violation, and the sign-off command's timing group on it meets setup and hold in every mode and corner (+0.069 ns
at worst) with no SRAM slew miss. It misses clock port skew and one clock slew pin, and its other groups, GDS, DRC and
LVS have not been run (section 9). RTL freeze was declared at
commit 06872dd, and the equalizer change after it cites run 20's setup report.

## Targets and measured results

The table compares each target of the requirements with the latest measurement. Commits are those of the checkout
that the run started from. Run records are in `runs/`.

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup, every mode and corner | met at sign-off | missed: -0.574 ns in func and mbist at the slow corner (12 endpoints, OFDM buffer job registers into the equalizer's shifters); shift +1.076 ns | 3db303b, run 20 sign-off (`runs/fifth_pass.rst`, section 1) |
| Core clock, setup, RTL change in | met at sign-off | met: +0.069 ns in func and mbist at the slow corner, shift +1.110 ns (timing group only; -0.324 ns at global route after repair) | 57a738c with changes, run 21 (section 9) |
| Hold, RTL change in | met at sign-off | met in every mode and corner: shift +0.058 ns, func +0.066 ns at the fast corner (timing group only) | 57a738c with changes, run 21 |
| Slew at the SRAM inputs, run 21 | the macros' 0.595 ns | met: no pin over its limit (timing group only) | 57a738c with changes, run 21 |
| Clock port skew and slew, run 21 | port registers near their mean; 150 ps at typical | missed: core_clk port skew 0.677 ns (limit 0.5 ns, EQ2.dout[23]), scan_clk 1.287 ns (limit 1.2 ns), one clock pin at 151.39 ps | 57a738c with changes, run 21 |
| Hold, every mode and corner | met at sign-off | missed in shift only: -0.102 ns at the slow corner (3 endpoints, tuner FIFO event toggles into their synchronizer); func +0.041 ns and mbist +0.049 ns at the fast corner. The ECO stage met shift hold on run 20 (+0.052 ns at worst), outside the chain | 3db303b, run 20 sign-off; aa6435a, run 20 with the ECO (section 8) |
| Instances | about 32,000 | 47,421 cells synthesized, 67,836 placed in the routed database (missed, see the synthesis count record) | 3db303b, run 20 sign-off (`size`, `placement`) |
| Utilization | 53% | 52.63% on the routed database (`scripts/check_floorplan.py --final`) | 3db303b, run 20 final |
| Die | at most 9,139,000 um2 (the locked outline) | 3,023 um square (die_area_um2 9,138,529), core 2,342 by 2,340 um; the goals check passes | 3db303b, run 20 sign-off (`placement`, `goals`) |
| Global route | no overflow | 0 | 3db303b run 20; 57a738c run 21 |
| Detailed route | no violation | 0; the sign-off routing check finds no rule violation, open or short on run 20. Run 21: 0 after its main route (about 3 h on 8 threads) | 3db303b, run 20; 57a738c, run 21 |
| Antennas | none | missed by 5 Metal2 nets (worst ratio 290.15 against 200), left by the route stage's last round; none after the ECO stage, outside the chain | 3db303b, run 20 sign-off; aa6435a, run 20 with the ECO |
| Slew at the SRAM inputs | the macros' 0.595 ns | missed: 1 pin, FFT2 A_MEN at 0.623 ns | 3db303b, run 20 sign-off (`electrical`) |
| Clock slew and port skew | 150 ps at typical; port registers near their mean | met in every mode | 3db303b, run 20 sign-off (`clocks`) |
| Dropped frames, peak workload | 0 | 0 (`bench_dropped_frames`) | fed95e5, `signoff --only lock,design,bench,coverage,mutants` |
| Core cycles per station-sample, tuner 4% fast | at most 20 | 19.231 (`bench_station_sample_cycles`) | fed95e5, same run |
| Mutants | 26 of 30, 14 of 20 | 86.7% and 95.0% (26 of 30, 19 of 20) | fed95e5, same run |
| Coverage | 90% lines and branches | 98.9% lines, 97.4% branches | fed95e5, same run |
| Scan shift through both chains | every bit through both chains | pass on run 20's final netlist, 64 bits each through 5,108 and 5,107 flip-flops | 3db303b, `scripts/check_scan_shift.sh` on run 20 |
| Bench on the netlists | every run passes | `gatesim` passes on run 20's synthesized and final netlists (20 of 20); the full March C- on all 11 macros of the final netlist through the TAP passes, and a stuck bit in FFT2 is logged with its macro, address, operation and syndrome (`make check-mbist-netlist`, 6,562 s, `runs/mbist_netlist.rst`) | 3db303b, run 20 |
| Power at the peak workload | reported | 101.81 mW (clock network 42.15 mW) | 3db303b, run 20 sign-off (`power`, `runs/emir_run20.rst`) |
| Static IR drop per rail | 2% per rail at 1.25 times the workload's power | VDD 0.966%, VSS 0.855% at the workload's power; 1.208% and 1.068% scaled to 1.25 times (`runs/emir_run20.rst`) | 3db303b, run 20 sign-off (`ir`) |
| Supply current density | 0.28 of the LEF DC limit at the workload's current | 0.583 of the allowed figure at worst (a Metal1 rail); worst pad connection 0.581 | 3db303b, run 20, `scripts/check_current_density.py` |
| Tuner clock insertion | under 3.5 ns | 2.119 ns on the sign-off extraction of the routed database | 3db303b, run 20, `scripts/check_tnr_insertion.tcl` |
| Double-width trunks | every trunk of core_clk and tnr_clk | 867 core_clk and 235 tnr_clk trunk nets on the rule, none unrouted | 3db303b, run 20, `scripts/check_clock_trunks.tcl` |
| DRC | clean | clean on run 19: the kit's deck finds no marker outside the kit's own cells (44 min 35 s); its extra rules are not run at this size. Not run on run 20 | e62ed10, run 19 GDS, `signoff --only drc` |
| LVS | clean | pass on run 19, 23 of 23 items (40 min 23 s). Not run on run 20 | e62ed10, run 19 GDS, `signoff --only lvs` |
| Pinout | all 52 pads as planned | generated from the final database and held to the pad plan, 52 of 52 (`make pinout`, `doc/pinout.rst`) | 3db303b, run 20 |
| Hand-off views | GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of every mode | built and read back in OpenSTA, OpenROAD and KLayout (`make views`, `make check-views`, integration notes section 9) | 3db303b, run 20 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off command's lock, design,
bench and mutant checks, the flow through global placement (`make flow-ci`), the early sign-off of the placed
database in every mode, the floorplan check, the MBIST fault-injection check, the four-state reset check and the
shift simulation through both scan chains, and the proof and bench of the MAC lane's accumulation with its self-test
(`make check-mac-csa`). It took 15 min 28 s on a clean clone at commit a93901f, beside two flow runs on the same machine. `make place` runs the flow through
detailed placement. `make signoff` rebuilds to GDS and runs every check of the sign-off command and the own checks of the finished
layout. `make eco` runs the ECO stage on the routed database with the sign-off command's own extraction, a shift-mode hold session and a functional session. It is not part of the chain to GDS, since its reroute of run 20 broke the clock nets' double spacing (`runs/fifth_pass.rst`, section 8).

The project needs these installed tools: `signoff` (the project's sign-off command, whose verdict SIGNOFF PASS is
the only sign-off), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3
with NumPy, and the IHP SG13G2 PDK with its SRAM and I/O libraries.

## Open items

The latest full sign-off in groups was made on run 20, and run 21 has had its timing group. Both are recorded in
`runs/fifth_pass.rst`. Every check that still fails stands in `signoff/pending` with its figure. The main open items
are:

- Run 21 meets setup and hold in every mode and corner at sign-off timing. Its clock port skew (core_clk 0.677 ns,
  scan_clk 1.287 ns) and one clock slew pin miss, one antenna net is left after its route stage, and its GDS, layout,
  power, logic, gatesim, DRC and LVS groups and own checks have not been run.
- Run 20's misses (setup, shift hold, SRAM slew, antennas) are met on run 21's timing or by the ECO stage, except
  the antenna net of run 21, which its layout group has yet to judge.
- The ECO stage. Its reroute moves the neighbours of clock nets to the plain spacing where the trunk rule asks for
  double (571 of 635 routing markers), and its repair sees no parasitics on the nets it changes, which gave one SRAM
  data input 2.22 ns of slew. It stays a target of its own until both are mended.
- SRAM input slew is met on run 21 (run 20: FFT2 A_MEN, 0.623 ns), but no stage holds it on the routed wires. The
  pin-edge buffers of the placement stage do not survive the electrical repair.
- The `routing` check's top_layer item counts the 30 signal pads' bond connections on TopMetal2, which the kit's pads
  draw there. It was tried again on run 20 with the same result, and the items are exactly the 30 signal ports' bond
  pads (section 7). The core's signal and clock routing is held to Metal1 to Metal5 by the flow's own checks.
- `runs/signoff.csv` holds the bench figures only. The layout and timing figures are recorded with the first run that
  signs off.
- DRC and LVS were last run on run 19 (clean, 23 of 23).
- The mutant score by the design's own bench alone is 25 of 30, against 26 at a release. Four survivors change no
  output under inputs that the specification allows (`runs/third_pass.rst`, section 7).
- Release 1.0 is not tagged, since the design is not signed off.

The bench's regen run compares data packets of four stations only. The full MBIST with all backgrounds runs on the
final netlist in `make check-mbist-netlist`, outside CI, and the bench itself runs the quick solid-background test.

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
