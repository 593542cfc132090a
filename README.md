# Ratingen-IBOC

Ratingen-IBOC is an eight-station AM IBOC (HD Radio) demodulator chip in IHP SG13G2. It takes eight channelized AM
stations from a tuner over an 8-bit link at 37.21 MHz, recovers each station's carrier, removes the analog host,
decimates to the OFDM sample rate, transforms and equalizes every symbol, and sends 4-bit soft bits weighted by
channel state to the head unit's processor on a 4-bit output with a forwarded clock. The core runs at 119.07 MHz with
11 SRAM macros in a square die of 52 pads.

![Routed layout](runs/layout.png)

The picture shows run 23's final database (commit 0a61283): pads in grey, macros in blue, standard cells in red,
TopMetal straps in yellow. The design is **not signed off**, since only SIGNOFF PASS is. Run 23 was built through
the whole chain to GDS with the ECO stage in it, and the sign-off command's whole run on it ends SIGNOFF OPEN: 28 checks pass, and the only one open is the routing check (section 6 of the sixth pass record in `runs/`). The one
row left in `signoff/pending` is the `routing` check's top_layer item, a fault of the command stated with its
evidence: it counts the 30 signal pads' bond connections, which the kit's pad cells draw on TopMetal2, as routing
above Metal5. The project's own checks pass on run 23 except the double-width trunk check, which finds one SRAM
clock leaf net of the top macro band on Metal5 along the macros' pin edge, 9 shapes up to 0.5 um inside the ENV,
DLY0 and DLY1 outlines (open items). Run 24, the first `make signoff` from a clean checkout, keeps Metal5 routing
off the macros and passes the trunk check after its route, but its ECO stage's reroute left routing violations, so
run 23 remains the reference database (`runs/seventh_pass.rst`). RTL freeze was declared at commit 06872dd, and the equalizer change after it
(commit 57a738c) cites run 20's setup report.

## Targets and measured results

The table compares each target of the requirements with the latest measurement. Commits are those of the checkout
that the run started from. Run records are in `runs/`.

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup, every mode and corner | met at sign-off | met: +0.076 ns in func and mbist at the slow corner, shift +1.092 ns; typical +3.014 ns, fast +4.009 ns | 0a61283, run 23 sign-off |
| Hold, every mode and corner | met at sign-off | met: shift +0.059 ns and func +0.060 ns at the fast corner, +0.116 ns typical, +0.210 ns slow | 0a61283, run 23 sign-off |
| Clock slew and port skew | 150 ps at typical; port registers near their mean | met in every mode and corner (`clocks`, 21 of 21); run 21's misses are mended at their causes (sixth pass record, section 2) | 0a61283, run 23 sign-off |
| Electrical, SRAM input slew among it | Liberty and SDC limits, the macros' 0.595 ns | met (`electrical`, 28 of 28); the ECO stage upsized the driver of EQ1 A_BIST_DIN[51] (0.620 ns on the routed database) | 0a61283, run 23 sign-off |
| Instances | about 32,000 | 47,021 cells synthesized, 68,624 standard cells in the final database (missed, see the synthesis count record) | 0a61283, run 23 sign-off (`size`), own utilization check |
| Utilization | 53% | 52.90% on the final database (`scripts/check_floorplan.py --final`) | 0a61283, run 23 |
| Die | at most 9,139,000 um2 (the locked outline) | 3,023 um square (die_area_um2 9,138,529); the goals check passes | 0a61283, run 23 sign-off (`goals`) |
| Global route | no overflow | 0 | 0a61283, run 23 (from run 22's global route, a42d511) |
| Detailed route | no violation | 0 after the route stage and after the ECO stage's reroute; the sign-off routing check finds no rule violation, open or short | 0a61283, run 23 sign-off (`routing`) |
| Antennas | none | none: the route stage's fourth round upsized the last gate (wire495, buf_2 to buf_8) | 0a61283, run 23 sign-off (`antenna`) |
| Dropped frames, peak workload | 0 | 0 (`bench_dropped_frames`) | 0a61283, run 23 sign-off (`bench`) |
| Core cycles per station-sample, tuner 4% fast | at most 20 | 19.231 (`bench_station_sample_cycles`) | 0a61283, run 23 sign-off (`bench`) |
| Mutants | 26 of 30, 14 of 20 | pass (`mutants`, 2 of 2): the design's own bench alone catches 26 of 30 (86.7%) and 19 of 20, with the mbist run's stuck DLY cell | 2695a98, run 24 sign-off |
| Coverage | 90% lines and branches | pass (`coverage`, 3 of 3) | 0a61283, run 23 sign-off |
| Scan shift through both chains | every bit through both chains | pass on run 23's final netlist, 64 bits through 5,111 and 5,110 flip-flops | 0a61283, run 23, `scripts/check_scan_shift.sh` |
| Bench on the netlists | every run passes | `gatesim` passes on run 23's synthesized and final netlists (20 of 20). The full March C- on all 11 macros through the TAP, with a stuck bit in FFT2 logged by macro, address, operation and syndrome, passed on run 24's final netlist (`make check-mbist-netlist`, 2,364 s and 2,430 s side by side, `runs/mbist_netlist.rst`), and on run 20's | 0a61283, run 23; 2736790, run 24 |
| Power at the peak workload | reported | 101.01 mW (clock network 41.28 mW, SRAM macros 7.31 mW as an estimate) | 0a61283, run 23 sign-off (`power`, `runs/emir_run23.rst`) |
| Static IR drop per rail | 2% per rail at 1.25 times the workload's power | VDD 0.96%, VSS 0.84% at the workload's power; 1.202% and 1.045% scaled to 1.25 times (`runs/emir_run23.rst`) | 0a61283, run 23 sign-off (`ir`) |
| Supply current density | 0.28 of the LEF DC limit at the workload's current | 0.577 of the allowed figure at worst (Metal5 at a VDD pad connection) | 0a61283, run 23, `scripts/check_current_density.py` |
| Tuner clock insertion | under 3.5 ns | 2.112 ns on the sign-off extraction of the final database | 0a61283, run 23, `scripts/check_tnr_insertion.tcl` |
| Double-width trunks | every trunk of core_clk and tnr_clk | run 23: 867 core_clk and 191 tnr_clk trunk nets on the rule, none unrouted, none off the rule, but the check fails on 9 Metal5 shapes of one SRAM clock leaf net inside the top band's macro outlines (runs 21 to 23). Run 24, with Metal5 kept off the macros: pass after the route, 0 findings | 0a61283, run 23; f209f82, run 24 route, `scripts/check_clock_trunks.tcl` |
| DRC | clean | clean: 3 of 3 items, the kit's deck finds no marker outside the kit's own cells (1,306 s); its extra rules are not run at this size | 0a61283, run 23 sign-off (`drc`) |
| LVS | clean | pass, 23 of 23 items (1,413 s) | 0a61283, run 23 sign-off (`lvs`) |
| Pinout | all 52 pads as planned | generated from the final database and held to the pad plan, 52 of 52 (`make pinout`, `doc/pinout.rst`) | 0a61283, run 23 |
| Hand-off views | GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of every mode | built from run 23's final database (`make views`), the timing models and SPEF written again without the inputs' driving cell by the views stage of 2695a98, and read back in OpenSTA, OpenROAD and KLayout: pass (`make check-views`, integration notes section 9) | 0a61283, run 23 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off command's lock, design,
bench and mutant checks, the flow through global placement (`make flow-ci`), the early sign-off of the placed
database in every mode, the floorplan check, the MBIST fault-injection check, the four-state reset check and the
shift simulation through both scan chains, and the proof and bench of the MAC lane's accumulation with its self-test
(`make check-mac-csa`). It took about 13 minutes on a clean clone at commit 2695a98, beside flow runs on the same machine. `make place` runs the flow through
detailed placement. `make signoff` rebuilds to GDS and runs every check of the sign-off command and the own checks of the finished
layout. The chain to GDS runs the ECO stage after the route: on the sign-off command's own extraction of the routed
database it repairs only what that extraction shows missed (shift hold, antennas, setup, hold, slew, capacitance or
fanout), reroutes only the nets it changed, and gives every other net its own wires back; with nothing missed the
routed database passes through unchanged (`runs/sixth_pass.rst`, section 4).

The project needs these installed tools: `signoff` (the project's sign-off command, whose verdict SIGNOFF PASS is
the only sign-off), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3
with NumPy, and the IHP SG13G2 PDK with its SRAM and I/O libraries.

## Open items

Run 23 is recorded in `runs/sixth_pass.rst` and run 24 in `runs/seventh_pass.rst`. The sign-off command's whole run
on run 23 ends SIGNOFF OPEN, the one open check standing in `signoff/pending` as a fault of the command. The open
items are:

- The `routing` check's top_layer item counts the 30 signal pads' bond connections on TopMetal2, which the kit's pads
  draw there. It was tried again on runs 23 and 24 with the same 30 items, and the project's floorplan check finds
  every routed signal and clock wire on Metal1 to Metal5 (0 findings on run 23).
- The ECO stage's reroute cannot yet change a net beside another without harm. Its router reads the routed
  database afresh, chases markers on the trunk rule's nets that neither the route stage nor sign-off's checker
  finds, and moves about 1,200 nets to route a few. Giving every unchanged net its wires back (run 23's stage) met
  the rerouted nets' new wires on run 24 (1 short and 7 spacing violations at sign-off), and keeping the router's
  wires instead broke the trunk nets (132 opens). Routing the changed nets against the others held fixed is the next
  step. Run 24 is therefore not the reference database, although its route passed the trunk check.
- Run 23's database still fails the double-width trunk check (9 Metal5 shapes of one SRAM clock leaf inside the top
  band's outlines); the keep-out that mends it is in the flow from commit 3ef0ff8 on.
- No stage before the ECO holds SRAM input slew or the last setup path on the routed wires; on run 24 the ECO stage
  had to repair a setup miss of -0.106 ns (a chain of buf_1 wire repeaters), and does so by sizing only.
- The design's own bench alone kills 26 of 30 mutants (86.7%), the 26 that a release needs, and 19 of 20 in control
  logic, since its mbist run checks the first-fail log of a stuck DLY cell. The four survivors change no output
  under inputs that the specification allows (`runs/third_pass.rst`, section 7), so the score has no margin.
- Release 1.0 is not tagged: the release bars fail on any open item, the top_layer row among them, and the clean
  checkout's `make signoff` (run 24) did not end SIGNOFF OPEN. `signoff run --release` was started on run 24's first
  ECO database and stopped when that database failed the routing check.
- The integration notes' shift-mode pin figures (section 6) are still run 20's.

The bench's regen run compares data packets of four stations only. The full MBIST with all backgrounds runs on the
final netlist in `make check-mbist-netlist`, outside CI, and the bench itself runs the quick solid-background test.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbench, and the DLY macro model with a cell fault that it switches on |
| model/ | bit-accurate reference model and case generator |
| tests/cases/ | generated test cases |
| tests/extra/, tests/mbist_fault/, tests/xprop/ | extra bench with faulty memories, MBIST fault-injection and four-state checks |
| constraints/ | SDC by mode |
| flow/ | Tcl flow and make fragment |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and pending list |
| doc/ | specification, interface, floorplan, integration notes, design review |
| runs/ | run table, run records, layout picture |
