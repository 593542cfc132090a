# Ratingen-IBOC

Ratingen-IBOC is an eight-station AM IBOC (HD Radio) demodulator chip in IHP SG13G2. It takes eight channelized AM
stations from a tuner over an 8-bit link at 37.21 MHz, recovers each station's carrier, removes the analog host,
decimates to the OFDM sample rate, transforms and equalizes every symbol, and sends 4-bit soft bits weighted by
channel state to the head unit's processor on a 4-bit output with a forwarded clock. The core runs at 119.07 MHz with
11 SRAM macros in a square die of 52 pads.

![Routed layout](runs/layout.png)

The picture shows run 46's final database (commit 990a544, `make layout-image`): pads in grey, macros in blue,
standard cells in red, TopMetal straps in yellow. The design is **not signed off**, since only SIGNOFF PASS is.

Run 46 is the latest layout, of the working RTL: release 1.2's clock gating (below) and the three mends of the
thirteenth pass (commits 40f35f3 to ab91f07, `runs/thirteenth_pass.rst`). A due status packet now starts while a
disabled station's soft bits are discarded, where it waited for the whole discard. The memory test's abort is
registered from the TAP's next state, so it changes with the start request and acts where TCK stops, and the
controller judges it one core cycle after it first sees the request, so a START with ABORT starts no run and a START
that clears ABORT starts one, whichever synchronizer bit resolves first. In the shift mode, rst_n keeps its bound
and its removal exception, whose written reason is now the pattern rule that the integration notes' table of scan
pins states: rst_n changes only in capture cycles with no scan_clk edge.

Run 46 is `make signoff` in a clean checkout of 990a544 from the ECO stage on, with run 42's databases up to the
route stage (run 42 routed the mended RTL clean from a clean checkout of c7bc852; `runs/fourteenth_pass.rst`). Its
ECO stage, mended before it (`runs/fifteenth_pass.rst`), repairs setup by sizing and useful skew timed on the
routed wires, reroutes 1,262 nets in three route sessions and one check, and copies their wires back exactly. The
sign-off command's whole run on its final database ends SIGNOFF OPEN: 27 checks pass, DRC and LVS among them, and
the only one open is the routing check's top_layer item. That item is the one row left in `signoff/pending`, a fault
of the command stated with its evidence: it counts the 30 signal pads' bond connections, which the kit's pad cells
draw on TopMetal2, as routing above Metal5. Every own check of `make signoff` passes, and so do the hand-over scripts
(netlist March C-, pinout, views read-back, board timing, EM and IR record, and the flow additions once its log
counts read this OpenROAD's messages). Run 46 is not a release run: no clean
checkout has rebuilt the working RTL through every stage in one run. The last release is 1.1 (run 27, commit
f77c3d0), whose RTL has the first two faults. RTL freeze was declared at commit 06872dd, and the equalizer change
after it (commit 57a738c) cites run 20's setup report.

## Targets and measured results

The table compares each target of the requirements with the latest measurement. Commits are those of the checkout
that the run started from. Run records are in `runs/`.

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup, every mode and corner | met at sign-off | met: +0.114 ns worst over every mode and corner (`slack`, 60 of 60), FIR MAC lane 1 at the slow corner | 990a544, run 46 sign-off |
| Hold, every mode and corner | met at sign-off | met: +0.049 ns worst, at the fast corner in every mode (`slack`, 60 of 60) | 990a544, run 46 sign-off |
| Clock slew and port skew | met | met: `clocks` 21 of 21, with chain 0's end u_core.u_ofdm_buf.bank[7]_reg under the configuration's clock offset; clock slew at most 105.5 ps at typical, scan_clk port skew 0.932 ns against 1.2 at slow | 990a544, run 46 sign-off |
| Electrical, SRAM input slew among it | Liberty and SDC limits, the macros' 0.595 ns | met (`electrical`, 28 of 28) | 990a544, run 46 sign-off |
| Instances | about 32,000 | 41,629 cells synthesized with the 30 signal pad cells, 64,397 standard cells placed in the final database (missed, see the synthesis count record) | 990a544, run 46 sign-off (`size`, `placement`) |
| Utilization | 53% | 52.97% on the final database (`scripts/check_floorplan.py --final`) | 990a544, run 46 |
| Die | at most 9,139,000 um2 (the locked outline) | 3,014 um square (die_area_um2 9,084,196); the goals check passes | 990a544, run 46 sign-off (`goals`) |
| Global route | no overflow | 0 on run 41's global route database, which runs 42 to 46 carry and run 42c rebuilt byte for byte from a clean checkout | c7bc852, run 42c |
| Detailed route | no violation | 0 after run 42's route stage; run 46's ECO reroute ends with its own check clean, and the sign-off routing check finds no rule violation, open or short | 990a544, run 46 sign-off (`routing`) |
| Antennas | none | none (`antenna`, 1 of 1) | 990a544, run 46 sign-off |
| Dropped frames, peak workload | 0 | 0 (`bench_dropped_frames`) | 990a544, run 46 sign-off (`bench`) |
| Core cycles per station-sample, tuner 4% fast | at most 20 | 19.231 (`bench_station_sample_cycles`) | 990a544, run 46 sign-off (`bench`) |
| Mutants | 26 of 30, 14 of 20 | pass (`mutants`, 2 of 2): 28 of 30 and 19 of 20 with all benches; the design's own bench alone catches 26 of 30 (86.7%) and 19 of 20, with the mbist run's stuck DLY cell | 990a544, run 46 sign-off |
| Coverage | 90% lines and branches | pass (`coverage`, 3 of 3): 99.1% of lines and 97.8% of branches | 990a544, run 46 sign-off |
| Scan shift through both chains | every bit through both chains | pass on run 46's final netlist, 64 bits through 5,146 and 5,145 flip-flops | 990a544, run 46, `scripts/check_scan_shift.sh` |
| Bench on the netlists | every run passes | `gatesim` passes on run 46's synthesized and final netlists (22 of 22, eleven runs each). The full March C- on all 11 macros through the TAP, with a stuck bit in FFT2 logged by macro, address, operation and syndrome, passed on run 46's final netlist (`make check-mbist-netlist`, 4,634 s beside other runs) | 990a544, run 46 sign-off and `make check-mbist-netlist` |
| Power at the peak workload | reported, all eight stations acquiring | 58.59 mW at the typical corner (clock network 21.38 mW, SRAM macros 7.33 mW as an estimate), on a window in which the workload run asserts all eight stations acquiring; 73.65 mW with the fast corner's libraries at 1.32 V, the project's own figure (`make corner-power`) | 990a544, run 46 sign-off (`power`); EM and IR record of release 1.2's layout, `runs/emir_release12.rst` |
| Static IR drop per rail | 2% per rail at 1.25 times the workload's power | VDD 0.572%, VSS 0.519% at the workload's power; 0.715% and 0.648% scaled to 1.25 times (`runs/emir_release12.rst`) | 990a544, run 46 sign-off (`ir`) |
| Supply current density | 0.28 of the LEF DC limit at the workload's current | 0.662 of the allowed figure at worst (a VDD rail, Metal1); 0.758 at the fast corner's current, an own figure | 990a544, run 46, `scripts/check_current_density.py`, `make corner-power` |
| Tuner clock insertion | under 3.5 ns | 2.122 ns on the sign-off extraction of the final database | 990a544, run 46, `scripts/check_tnr_insertion.tcl` |
| Double-width trunks | every trunk of core_clk and tnr_clk | pass: 1,710 trunk nets on the rule, none unrouted, no clock wire over a macro | 990a544, run 46, `scripts/check_clock_trunks.tcl` |
| DRC | clean | clean: 3 of 3 items | 990a544, run 46 sign-off (`drc`) |
| LVS | clean | pass, 23 of 23 items | 990a544, run 46 sign-off (`lvs`) |
| Pinout | all 52 pads as planned | generated from the final database and held to the pad plan, 52 of 52 (`make pinout`, `doc/pinout.rst`) | 990a544, run 46 |
| Hand-off views | GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of every mode | built from run 46's final database by its views stage, one OpenROAD session for each corner and mode, and read back in OpenSTA, OpenROAD and KLayout: pass, and the self-test's 8 broken views all fail it (`make check-views`, `make check-views-selftest`, integration notes section 9) | 990a544, run 46 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off command's lock, design,
bench and mutant checks, the flow through global placement (`make flow-ci`), the early sign-off of the placed
database in every mode, the floorplan check, the MBIST fault-injection check, the four-state reset check and the
shift simulation through both scan chains, the proof and bench of the MAC lane's accumulation with its self-test
(`make check-mac-csa`), and the proof of the memory test's start and abort order with its self-test (`make
check-mbist-order`). The sign-off command's coverage and mutant checks also run the two benches of
`tests/extra/host_status_tb.sv` and `tests/extra/mbist_order_tb.sv` beside the locked bench. CI took 20 minutes on a
clean clone of 990a544, beside an ECO run on the same machine. `make place` runs the flow through
detailed placement. `make signoff` rebuilds to GDS and runs every check of the sign-off command and the own checks of the finished
layout. The chain to GDS runs the ECO stage after the route: on the sign-off command's own extraction of the routed
database it repairs only what that extraction shows missed (shift hold, antennas, setup, hold, slew, capacitance or
fanout), reroutes only the nets it changed, and gives every other net its own wires back; with nothing missed the
routed database passes through unchanged (`runs/sixth_pass.rst`, section 4).

The project needs these installed tools: `signoff` (the project's sign-off command, whose verdict SIGNOFF PASS is
the only sign-off), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3
with NumPy, and the IHP SG13G2 PDK with its SRAM and I/O libraries.

## Open items

Run 46 is recorded in `runs/fifteenth_pass.rst`, runs 42 to 45 in `runs/fourteenth_pass.rst`, release 1.1 in
`runs/tenth_pass.rst`, and the runs before in the records that `runs/README.rst` lists. The sign-off command's whole
run on run 46 ends SIGNOFF OPEN, the one open check standing in `signoff/pending` as a fault of the command. The open
items are:

- No release run of the working RTL. Run 46 started at the ECO stage from run 42's route database, and no clean
  checkout has rebuilt the mended RTL through every stage in one run; the release note of release 1.2 is not
  written.
- The `routing` check's top_layer item counts the 30 signal pads' bond connections on TopMetal2, which the kit's pads
  draw there. It was tried again on runs 23 to 27, on run 25 alone after the command's closing notes were revised,
  in the release bars of releases 1.0 and 1.1, on run 44's final database and in run 46's whole sign-off run, with
  the same 30 items each time. The project's floorplan check finds every routed signal and clock wire on Metal1 to
  Metal5 (0 findings on runs 25 to 27, 44 and 46).
- The release bars end SIGNOFF FAIL on that item alone, since they admit no open item. On run 27 (release 1.1) they
  end with 29 checks passing and the record check 20 of 20, as on run 25 for release 1.0 (`runs/tenth_pass.rst`,
  `runs/ninth_pass.rst`); their result on run 46 is in `runs/fifteenth_pass.rst`, section 4.
- No stage before the ECO holds the last setup path on the routed wires: run 42's routed database misses setup by
  0.133 ns and shift hold by 0.066 ns. The ECO stage sizes cells in place on the sign-off extraction of the routed
  database to a 0.10 ns target, and where sizing falls short it slows the last stage of the clock tree stage's
  useful-skew chain of the endpoint's register (`flow/eco_procs.tcl`). On run 46 that left FIR MAC lane 1 at
  +0.114 ns after the reroute, against +0.147 ns on the ECO's own timing.
- The design's own bench alone kills 26 of 30 mutants (86.7%), the 26 that a release needs, and 19 of 20 in control
  logic, so the score has no margin. Two mutants survive every bench on run 46's RTL (the ENV macro's enable stuck at
  1, tnr_rx's payload_byte stuck at 1); on release 1.1's RTL the four survivors of the own bench changed no output
  under inputs that the specification allows (`runs/third_pass.rst`, section 7), and run 46's were not examined.
- The lockstep check with release 1.1's RTL fails in 6 of 11 runs, each from its first memory test start on, which
  the mend puts one core cycle later (`runs/thirteenth_pass.rst`, section 3).

The bench's regen run compares data packets of four stations only. The full MBIST with all backgrounds runs on the
final netlist in `make check-mbist-netlist`, outside CI, and the bench itself runs the quick solid-background test.

## Release 1.2 in progress

Release 1.2 lowers power and area at the same function, clock and targets. Release 1.1's power record by unit and
register bank (`runs/bank_power.rst`) showed the clock network and the flip-flops at 78.8 of 101.6 mW, and that
record is the reason for changing the RTL after its freeze. The clock gating plan is section 12 of the specification,
and it was reviewed with the smaller outline before the RTL (design review, section 3). The RTL gates 5,835
flip-flops through 161 more clock gates (`runs/clock_gating.rst`). Its flow runs are runs 28 to 36
(`runs/eleventh_pass.rst`) and runs 37 to 39 (`runs/twelfth_pass.rst`). Run 37, `make signoff` from a clean checkout
of b8fdb10, reached a routed database at a 3,013 um die, with the scan chains ordered by clock group; its ECO stage's
reroute had not converged after five route sessions when it was stopped for time, so release 1.2 has no final
database and no release run yet. The sign-off command's groups other than DRC, LVS and the release bars ran on its
routed database. Run 38 added useful skew in the clock tree stage and met setup and shift hold on the sign-off
extraction of its detailed-routed database, before any ECO, and stopped in the route stage's first antenna round on a
global router fault. Both showed a hold miss into the host data registers, on a clock that no stage's hold repair
covers; the flow now places delay cells there (07a8e98, 32f7eed). Run 39 took those changes and the router fault's
workaround to its antenna rounds, where it was stopped for time. Run 41 took the mends of the thirteenth pass
(`runs/thirteenth_pass.rst`) from a clean checkout of 40f35f3 through the detailed route, and its route stage stopped
in the third antenna round on DRT-0206: gates upsized in that round pushed their neighbours aside, and seven nets
lost their connection. The route stage now leaves the upsizing to the ECO stage (b5518c1). Run 42 took that change
and ended its route stage clean after four antenna checks, and its ECO stage was stopped in its reroute
(`runs/fourteenth_pass.rst`). Run 44 took run 42's route database through the ECO stage to a final database that
missed setup by 0.156 ns. Run 46 took it through the mended ECO stage (`runs/fifteenth_pass.rst`) to the final
database of the table above, with a whole sign-off run and every hand-over script. The targets of release 1.2 stand
against their latest figures below; run 46's final database is shown in `runs/layout.png`, run 44's in
`runs/layout_run44.png` and run 42's routed database in `runs/layout_run42.png`.

| Target of release 1.2 | Release 1.1 (run 27) | Latest figure | Commit, run |
|---|---|---|---|
| Power at the peak workload, typical corner: at most 80 mW | 101.61 mW | met: 58.59 mW on run 46's final database (`power`, 5 of 5), as on run 44's; 58.58 mW on run 41's detailed route before its antenna rounds | 990a544, run 46; 40f35f3, run 41 |
| Clock network and sequential power: at most 55 mW | 78.8 mW (41.27 and 37.51) | met: 36.83 mW (21.38 and 15.45) on run 46's final database; 36.82 mW on run 41's detailed route | 990a544, run 46 sign-off figures; 40f35f3, run 41 |
| Standard cell area below release 1.1's | 1,445,705 um2 | met: 1,428,943 um2, 64,397 cells on run 46's final database, with the ECO stage's 256 shift hold cells (1,424,442 um2 and 64,086 cells on run 41's detailed route) | 990a544, run 46 (`size`, `placement`); 40f35f3, run 41 |
| Die area below release 1.1's | 9,138,529 um2 | met: 9,084,196 um2 (3,014 um square) on runs 46, 44 and 41 | 990a544, run 46 (`goals` figure die_area_um2) |
| Utilization 53% within half a point on the final database | 52.90% | met: 52.97% on run 46's final database (sign-off figure utilisation_pct; `scripts/check_floorplan.py --final` 52.97%) | 990a544, run 46 |
| Cells added by the flow: at most half of release 1.1's 8,028 avoidable cells | 8,028 avoidable of 21,649 | not met: 8,179 avoidable of 22,801 on run 46's final database (`make flow-additions`; 14,366 required, the ECO's 256 not judged); release 1.1's repair inserts 13,281 buffers in global placement on run 41 and 13,383 on run 37; three attempts at the electrical repair are recorded (runs 29, 30 and 34 to 36), and the driver repair (`FLOW_REPAIR=drivers`, 7,251 buffers) stays open at the clock tree's hold repair and at global route setup | 990a544, run 46; runs 29 to 37, 41 |
| Setup and hold met before the ECO stage | -0.106 ns repaired by the ECO | not met: on run 42's routed database, after its antenna rounds, setup -0.133 ns on 6 endpoints (u_core.u_ofdm_buf.merge_delay[2]_reg to u_core.u_eq.y_re[3]_reg), shift hold -0.066 ns at fast on 121 endpoints (the link FIFO's packet slots into u_core.u_cfg_regs.packet_data and packet_addr, whose capture clock comes 0.40 ns after the launch clock), functional and MBIST hold met; run 41's detailed route, which is run 42's before the antenna rounds, had -0.130 ns and -0.072 ns; run 39 had setup -0.054 ns, run 38 +0.022 ns | c7bc852, run 42; 40f35f3, run 41; 07a8e98, run 39; c99d851, run 38 |
| No chain of sg13g2_buf_1 repeaters on a setup path | a chain of nine on the worst path | not met: run 41's worst path runs through eight sg13g2_buf_2 wire repeaters and five sg13g2_buf_1 fanout buffers; run 38's through a fanout tree of four sg13g2_buf_1, run 39's through none; a repair from sg13g2_buf_2 up (b27818d) worsened setup after the tree on a trial and was withdrawn (601b47a) | 40f35f3, run 41; c99d851, run 38; 07a8e98, run 39 |
| IR drop at 1.25 times the power, 2% per rail | 1.207% and 1.057% | met: 0.715% and 0.648% on run 46's final database (`runs/emir_release12.rst`) | 990a544, run 46 (`ir`, `make emir-report`) |
| Current density under the limit | 0.580 | met: 0.662 of the allowed figure (Metal1 VDD rail) on run 46's final database | 990a544, run 46, `make emir-report` |
| Clock slew and port skew | met | met: `clocks` 21 of 21 on run 46's final database, as on runs 44 and 42 | 990a544, run 46 |
| Function: locked bench, coverage, mutants, gatesim, equivalence | pass | bench 16 of 16; coverage 99.08% and 97.79% and mutants 28 of 30 and 19 of 20 with the two benches of the mends (26 of 30 and 19 of 20 by the locked bench alone); the order proof passes with its self-test; gatesim 22 of 22, equiv, rtl, structure and crossings (20 of 20) pass on run 46's netlists, as on runs 44 and 41. The lockstep check with release 1.1's RTL fails in 6 of 11 runs, each from its first memory test start on, which the mend puts one core cycle later (`runs/thirteenth_pass.rst`, section 3) | e447e60, ab91f07; 990a544, run 46 |
| Throughput and dropped frames | 19.231 cycles, 0 dropped | 19.231 cycles, 0 dropped | 990a544, run 46 sign-off (`bench`) |

On run 46's final database every check of the sign-off command passes but the routing check's top_layer tool row,
and every own check passes. On run 44's final database the routing check had found 3 Metal2 spacing markers beside
clock nets that the ECO reroute routed again, setup missed by 0.156 ns on FIR MAC lane 1, and the trunk check found
9 narrow Metal5 segments; run 46's mended ECO stage (`runs/fifteenth_pass.rst`) left none of the three. Run 37's routed database had one net over the antenna
ratio (net7007, 250.46 against 200).

## Releases

Each release is listed below with the run that it was judged on, the commit that run started from, and the commit
that carries the release note. No release is signed off.

| Release | Release run | Note in | Signed off | Open |
|---|---|---|---|---|
| 1.0 | run 26, `make signoff` from a clean checkout of 0d62f73 | 90a786e | no: SIGNOFF OPEN, 28 checks pass; the release bars, run on run 25 (the same final database), end SIGNOFF FAIL with 29 checks passing | routing top_layer (tool row); power, IR drop and current density taken with seven stations acquiring, not eight |
| 1.1 | run 27, `make signoff` from a clean checkout of f77c3d0 | b83a841 | no: SIGNOFF OPEN, 28 checks pass; the release bars on run 27 end SIGNOFF FAIL with 29 checks passing and the record check 20 of 20 | routing top_layer (tool row) |

### Release 1.1

Release 1.1 corrects the evidence of release 1.0, not the design. Its workload run puts all eight stations on
full-scale noise with their loops closed and asserts, from the pins, that every station is acquiring and that the
FFT and equalizer are busy over the power window; station 7's gain code step moved to a run of its own (agc_step).
Power at that workload is 101.61 mW, the IR drop 1.207% on VDD and 1.057% on VSS at 1.25 times the power, and the
worst current density 0.580 of the allowed figure (`runs/emir_release11.rst`), against 101.02 mW, 1.202%, 1.046% and
0.577 in release 1.0. The RTL and the flow did not change, and run 27 rebuilt release 1.0's routed and final
databases byte for byte. Release 1.1's figures are run 27's unless a record names another run. Every
check of the command except the top_layer item passes, and every own check passes. The design is **not signed off**.

### Release 1.0

Release 1.0 (tag v1.0 on 90a786e) was judged on run 26. The sign-off command's whole run ended SIGNOFF OPEN and its
release bars SIGNOFF FAIL, both on the routing check's top_layer item alone. Its power, IR and current density
figures came from a workload with seven acquiring stations (`runs/emir_run25.rst`, section 4).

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
