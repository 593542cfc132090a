# Ratingen-IBOC

Ratingen-IBOC is an eight-station AM IBOC (HD Radio) demodulator chip in IHP SG13G2. It takes eight channelized AM
stations from a tuner over an 8-bit link at 37.21 MHz, recovers each station's carrier, removes the analog host,
decimates to the OFDM sample rate, transforms and equalizes every symbol, and sends 4-bit soft bits weighted by
channel state to the head unit's processor on a 4-bit output with a forwarded clock. The core runs at 119.07 MHz
with 11 SRAM macros in a square die of 52 pads.

The layout picture and the figures below come from the runs named in the table. The design is **not signed off**.

## Targets and measured results

| Target | Requirement | Measured | Commit, run |
|---|---|---|---|
| Core clock, slow corner | 8.398 ns (119.07 MHz) | not yet measured | |
| Instances | about 32,000 | not yet measured | |
| Utilization | 53% | not yet measured | |
| Dropped frames, peak workload | 0 | not yet measured | |
| Core cycles per station-sample, tuner 4% fast | at most 20 | not yet measured | |
| Static IR drop per rail | 1.6% at the workload's power | not yet measured | |
| Supply current density | 0.28 of the LEF DC limit | not yet measured | |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off command's design and
bench groups, the flow through global placement, the early sign-off on the placed database and the project's own
floorplan check. `make signoff` runs every check on the finished layout.

The project needs these installed tools: `signoff` (the project's sign-off command, whose verdict SIGNOFF PASS is
the only sign-off), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the IHP SG13G2
PDK with its SRAM and I/O libraries.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbench |
| model/ | bit-accurate reference model and case generator |
| tests/cases/ | generated test cases |
| constraints/ | SDC by mode |
| flow/ | Tcl flow and make fragment |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and pending list |
| doc/ | specification, interface, floorplan, design review |
| runs/ | run table, run records, layout picture |
