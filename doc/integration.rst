.. ============================================================================
.. integration.rst
.. Board, reset, test and known limits of the chip
.. ============================================================================

===============================
Ratingen-IBOC integration notes
===============================

Ratingen-IBOC is delivered as a complete chip in IHP SG13G2, 3,014 um square, with its ring of 52 pads, seal ring and
fill. The board supplies a 119.07 MHz core clock, the tuner's link clock, 1.2 V for the core and 3.3 V for the pads.
These notes give what a board, a head-unit processor and a tester need beyond the ports and registers of the
interface specification (Ratingen-IBOC interface specification). Pad numbers are those of the pinout (Ratingen-IBOC
pinout). Figures are those of the run named beside them: run 46 (final database of commit 990a544, release 1.2's
RTL, judged by the installed sign-off command's whole run, SIGNOFF OPEN) for supplies, scan, board timing, the memory
test on the final netlist, hand-off views and the open items, and runs 20 to 26 (release 1.0 and 1.1) where a
paragraph names them.

1. Supplies and pads
====================

1.1 Supplies
------------

The chip has a core supply and an I/O supply. Their levels and pads are listed below. The per-edge placement of the
supply pads is given in the demodulator specification (Ratingen-IBOC demodulator specification, section 4).

============  =======  ================  ======  ================  ============================================
Supply        Nominal  Signed-off range  Pads    Edges             Feeds
============  =======  ================  ======  ================  ============================================
VDD, VSS      1.2 V    1.08 V to 1.32 V  5 + 5   all four          core ring and grid, logic, macros, pad logic
IOVDD, IOVSS  3.3 V    3.0 V to 3.6 V    6 + 6   north and east    drivers and receivers of all signal pads
============  =======  ================  ======  ================  ============================================

Timing is signed off at the slow corner (1.08 V, 3.0 V, 125 °C) and the fast corner (1.32 V, 3.6 V, -40 °C), and
power at the typical corner (1.2 V, 3.3 V, 25 °C). The part is specified for 125 °C junction temperature over 15
years. Every supply pad must be bonded, because the core ring joins the VDD and VSS pads of all four edges and the
IR-drop and current density analyses feed each rail from all five of its pads. No order between VDD and IOVDD at
power-up has been analysed.

The supply figures at the peak workload (all eight stations acquiring on full-scale noise, FFT and equalizer busy)
are listed below.

=================================  ================================================  =============================
Figure                             Value                                             Run
=================================  ================================================  =============================
Core power, typical corner         58.59 mW (clock 21.38 mW, macros 7.33 mW as an    run 46 sign-off, power
                                   estimate, pad cells 4.98 mW, leakage 0.03 mW)
Static IR drop, VDD                0.572% (6.86 mV), limit 1.6%                      same, ir
Static IR drop, VSS                0.519% (6.23 mV), limit 1.6%                      same, ir
Current density, worst             0.662 of the allowed figure (Metal1, VDD rail)    EM and IR record of release
                                                                                     1.2
Power, fast corner at 1.32 V       73.65 mW, of which the core draws 67.53 mW        EM and IR record of release
                                   (51.2 mA), current density 0.758 of the allowed   1.2, own figure
                                   figure at that current
=================================  ================================================  =============================

The power activity comes from a simulation without cell delays, so glitch power is left out. The macros' power is
taken from the Liberty of the kit's SRAM abstracts and is an estimate, and the drop figures include it. The IR
analysis leaves out the pads' own current and does not cover IOVDD and IOVSS, which feed no core cell.

1.2 Pad cells
-------------

The signal pads use two cells of the kit's I/O library. The cells and their counts are listed below.

=====================================  =====  =================================================================
Cell                                   Count  Use
=====================================  =====  =================================================================
sg13g2_IOPadIn                         20     all inputs, clocks and resets included
sg13g2_IOPadOut30mA                    10     all outputs, specified into 10 pF
sg13g2_IOPadVdd, sg13g2_IOPadVss       5, 5   core supply
sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss   6, 6   I/O supply
=====================================  =====  =================================================================

Signal pins swing between IOVSS and IOVDD. The input pad has no pull-up or pull-down, so each input must be driven
or tied on the board, the unused test inputs included. No pin is bidirectional, and jtag_tdo is driven at all times.

The output pad's Liberty limits its load to about 2.6 pF, while the board budget is 10 pF on each output. Sign-off
lists the ten output pad pins with that reason and reads their delay tables at 10 pF, inside the tables' index but
beyond the stated limit. At the slow corner the pad takes 4.3 to 5 ns into 10 pF, and the edge at the pin reaches
2.544 ns on every output, host_clk included (1.669 ns typical, 1.219 ns fast), on run 46's final database
(``make board-timing``). A board load above 10 pF is not covered.

2. Clocks
=========

The chip takes three clocks from the board and forwards one. Their pads, frequencies and requirements are listed
below.

==========  ===============  ============  ==================================================================
Clock       Pad              Frequency     Requirement
==========  ===============  ============  ==================================================================
core_clk    51, north        119.07 MHz    board oscillator, no faster than 119.07 MHz
tnr_clk     8, west          37.21 MHz     from the tuner, asynchronous to core_clk
jtag_tck    23, south        10 MHz        asynchronous to the other clocks
host_clk    33, east         14.884 MHz    output, core_clk divided by 8, forwarded with host_data
scan_clk    51 (core_clk)    25 MHz        scan test only
==========  ===============  ============  ==================================================================

core_clk is 2,560 times the OFDM sample rate. Setup is signed off with 3% of each period as uncertainty (0.252 ns on
core_clk), and the board oscillator's period jitter must stay within it. The constraints take each input clock at a
50% duty cycle.

The front end takes a tuner frame in 152 core cycles, against the 160 core cycles of a nominal frame (1.344 us).
Frames are therefore taken without loss with tnr_clk up to 5% fast against core_clk (interface specification,
section 2.1). The same ratio means that core_clk cannot be lowered below about 113.1 MHz (152 cycles in 1.344 us) at
the nominal tuner rate. The sign-off bench passes with tnr_clk 100 ppm fast and slow and with tnr_clk 4% fast, where
it measures 19.231 core cycles per station-sample against a limit of 20 with no frame dropped (run 46 sign-off,
bench group).

The port timing is signed off at the nominal tnr_clk period. A tuner clock 5% fast shortens the period by 1.28 ns.
The slow-corner slack of run 46 (+1.98 ns on tnr_agc, +3.87 ns on the inputs, section 4) covers that by calculation
if the tuner keeps to its 17.5 ns, but no sign-off has been run at that period.

tnr_clk reaches its 1,778 register clock pins between 1.615 and 2.122 ns after its pin at the slow corner (mean
1.948 ns, run 46, on the sign-off extraction), against the specification's limit of 3.5 ns. jtag_tdo leaves on
the falling edge of jtag_tck with the least setup slack of any port (section 4), so jtag_tck must not run faster than
10 MHz or stay high for more than half its period.

3. Reset and start-up
=====================

rst_n resets the core, tuner and host-output domains. It asserts at once and is released in each domain by its own
two-flop synchronizer on the domain's clock. jtag_trst_n resets the test access port alone. Both are asynchronous
pins, which the constraints bound by a maximum delay only, so neither has a setup or hold time to a clock at the
board. The domains and the first cycles after each release are specified in the interface specification (section
2.2).

The power-up sequence is as follows.

1. Hold rst_n and jtag_trst_n low, and jtag_tck low, while VDD and IOVDD come up.
2. Start core_clk and tnr_clk. Hold rst_n low for at least 10 core_clk cycles with both clocks running. The reset
   asserts asynchronously, so its length is not timed, and 10 cycles is the shortest pulse that the testbench applies.
3. Release rst_n. Each domain leaves reset on the second or third rising edge of its own clock.
4. Let the tuner send frames. The first frame starts with tnr_frame high, and the bytes before it are ignored
   without a count. tnr_agc stays low until the first gain code vector has crossed from the core.
5. Take the first status packet. host_clk first rises on the 16th core_clk edge of the host-output domain, with the
   first nibble of a status packet whose sequence number is 0.
6. Write the configuration. After reset all eight stations are enabled (ST_CTRL at 0x000F, HOST_CTRL at 0x09FF). The
   processor's settings reach the chip as configuration packets in slots 32 to 49 of the tuner link, and a packet
   received in frame k is applied with frame k + 1 at the earliest.
7. Release jtag_trst_n while jtag_tck is low. The first rising edge of jtag_tck with jtag_tms low enters
   Run-Test/Idle with IDCODE selected.

A reset in operation acts as at power-up. Frames and packets in flight are lost without a count, the counters restart
from zero, the host output stops low and restarts with a status packet of sequence number 0, and the configuration
must be written again. The memory test has the same effect on the three domains (section 5).

In the application the test pins are held as listed below.

===============================  ===================================================================================
Pin                              Application
===============================  ===================================================================================
test_mode                        tied low
scan_en                          tied low
scan_in[1:0]                     tied low or high
scan_out[1:0]                    left open, their level is not specified in functional use
jtag_trst_n                      tied low on a board without the TAP, otherwise driven from the test connector
jtag_tck, jtag_tms, jtag_tdi     tied on a board without the TAP
jtag_tdo                         left open on a board without the TAP
===============================  ===================================================================================

With jtag_trst_n held low the TAP stays in Test-Logic-Reset with its abort raised, so no memory test can start.

4. Board timing
===============

The link budgets are set in the constraints against each clock at its pin, with a minimum outside delay of 0 ns. They
are derived in the link chapter of the demodulator specification (section 9.8). The table lists them with the worst
slack on run 46 in the functional mode, over the slow, typical and fast corners, as ``make board-timing`` reads it
on the sign-off command's extraction (one corner a session). Setup slack is
the margin left within the outside delay, and hold slack the margin against a change at 0 ns.

============================  ================  =======  ==================  ==========  ==========
Pins                          Clock at the pin  Outside  Board               Setup       Hold
============================  ================  =======  ==================  ==========  ==========
tnr_data[7:0], tnr_frame      tnr_clk, rise     17.5 ns  sg13g2_buf_4 drive  +3.867 ns   +0.907 ns
tnr_agc                       tnr_clk, rise     17.5 ns  10 pF               +1.975 ns   +2.160 ns
host_data[3:0], host_frame    host_clk, rise    30 ns    10 pF               +24.593 ns  +7.571 ns
jtag_tms, jtag_tdi            jtag_tck, rise    40 ns    sg13g2_buf_4 drive  +54.105 ns  +0.175 ns
jtag_tdo                      jtag_tck, rise    40 ns    10 pF               +0.611 ns   +52.055 ns
scan_out[1:0]                 core_clk, rise    0 ns     10 pF               +1.015 ns   +2.275 ns
============================  ================  =======  ==================  ==========  ==========

The tuner may change tnr_data and tnr_frame from 0 ns after a rising edge of tnr_clk and must hold them stable from
17.5 ns after it. It samples tnr_agc with the same 17.5 ns of outside delay. The host samples host_data and
host_frame on the rising edge of host_clk, and they change one core_clk period after that edge at the pins. The TAP
pins have 40% of the jtag_tck period on the board in both directions. The scan outputs are timed against core_clk
within one period outside the scan test only to keep the chain ends constrained, and nothing on the board samples
them.

The specification's margins are estimates made before layout, and the measured figures above stand (section 8). The
output slacks rest on the pad delay tables read beyond their load limit (section 1.2), and the inputs are timed with
the edge of an sg13g2_buf_4 at the pin.

5. Memory test
==============

5.1 Registers
-------------

The eleven macros are tested at speed by a March C- controller on core_clk, which is started and read through the
test access port. The port follows IEEE Std 1149.1 without a boundary-scan register. Its 4-bit instruction register
captures 0101, and all registers shift least significant bit first. The instructions and the fields that the
procedure uses are listed below. Their full definitions are in the demodulator specification (sections 10.8 and
10.9).

============  ====  ======  ===================================================================================
Instruction   Code  Length  Fields
============  ====  ======  ===================================================================================
IDCODE        0001  32      0x11B0_C001, selected in Test-Logic-Reset
MBIST_CTRL    1000  14      START (bit 0), ABORT (bit 1), QUICK (bit 2), SELECT (bits 13:3, bit 3 + i selects
                            macro i)
MBIST_STATUS  1001  100     DONE (bit 0), BUSY (1), ABORTED (2), PENDING (3), FAIL (14:4, bit 4 + i for macro i),
                            LOG_VALID (15), first-fail log (99:16)
BYPASS        1111  1       also selected by any code not listed
============  ====  ======  ===================================================================================

The macro index i is 0 for ENV, 1 and 2 for DLY0 and DLY1, 3 to 6 for FFT0 to FFT3 and 7 to 10 for EQ0 to EQ3,
which is also the order of the test. The control words of the usual runs are listed below.

======================================================  ==========  ================  ============
Run                                                     MBIST_CTRL  Core cycles       Time
======================================================  ==========  ================  ============
all 11 macros, seven backgrounds (six on DLY0, DLY1)    0x3FF9      366,108           3.075 ms
all 11 macros, quick (background 0 only)                0x3FFD      53,788            451.7 us
EQ2 alone                                               0x1001      35,868            301.2 us
abort, keeping the selection                            0x3FFA      none              none
clear the abort                                         0x3FF8      none              none
======================================================  ==========  ================  ============

The times are counted at 119.07 MHz from the acceptance of the start to done. The time of each macro is given in
the demodulator specification (section 10.3).

5.2 Procedure
-------------

A memory test is run as follows.

1. Bring the chip out of reset (section 3) with core_clk at 119.07 MHz. rst_n must have been high for at least one
   jtag_tck period before the start, because a request in the first two core cycles after its release is ignored.
2. Reset the TAP with jtag_trst_n low, or with five jtag_tck cycles with jtag_tms high, and move to Run-Test/Idle. As
   a check, shift the 32 bits of IDCODE, which reset selects, and compare them with 0x11B0_C001.
3. Shift MBIST_CTRL (1000) into the instruction register.
4. Shift the 14-bit control word and pass Update-DR. A request is raised only while PENDING is 0, and a word written
   while a request is pending changes only ABORT. When the request is accepted, the core, tuner and host-output
   domains are put into reset at once. The host output stops low, tnr_agc stays low and the link is ignored.
5. Shift MBIST_STATUS (1001) into the instruction register and poll it. The register is read only, so each poll may
   shift just its low 16 bits. Wait until DONE reads 1, which takes the time given in the table above.
6. With DONE at 1, shift all 100 bits. A FAIL bit set marks a failing macro. With LOG_VALID set, the log gives the
   first failing read (macro, address, background, March element, operation and 64-bit syndrome). ABORTED set means
   that the run did not complete. A status with DONE at 1 is final for the run.
7. Resume operation. The three domains leave reset through their synchronizers, all registers hold their reset
   values and the data path starts empty. The host output restarts with a status packet of sequence number 0, and the
   processor must write its configuration again.

A run is aborted by writing ABORT (0x3FFA), by taking the TAP through Test-Logic-Reset or by holding jtag_trst_n
low, and the abort acts even when jtag_tck stops in Run-Test/Idle or Test-Logic-Reset. The access in flight
completes, the macros are released as at the end of a run, and DONE rises with ABORTED set. The log and the fail
flags keep what the run had found. ABORT holds off new runs until it is written back to 0. A word with START and
ABORT both set starts no run, and a word with START set and ABORT at 0 (0x3FF9) clears the abort and starts one. A
low rst_n during a run resets the controller at once, and the TAP reads DONE and BUSY at 0 within three jtag_tck
cycles. No run restarts after either reset.

The RTL fault-injection check runs all seven backgrounds with faults in EQ2 and passes (demodulator specification,
section 10.12). On run 46's synthesized and final netlists the sign-off bench runs the quick test of all 11 macros
through the TAP and passes, and its mbist run logs a stuck DLY cell by macro, address, element, operation and
syndrome. The full run with every background passed on run 46's final netlist through the TAP, clean and with a bit
of FFT2 stuck at 0, whose log equals the injected fault (``make check-mbist-netlist``, 77 minutes beside other runs). That
simulation has no cell, wire or macro delays, and the behavioural SRAM model has no timing.

6. Scan test
============

The chip has full scan in two chains of sg13g2_sdfrbp_1, stitched after global placement. With test_mode high the
core_clk pad clocks all chain registers as scan_clk, the tuner registers through the tuner clock multiplexer and the
host boundary registers through the launch clock multiplexer. The clock gates are held open, the reset synchronizers are
bypassed so that rst_n reaches each register directly, and the memory test hold is masked. The 158 flip-flops of
the TAP have no edge of scan_clk and are off the chains.

The pins are set as follows during the scan test.

======================  =============================  ==================================================
Pin                     Shift                          Capture
======================  =============================  ==================================================
test_mode               high                           high
scan_en                 high                           low
core_clk                scan_clk, at most 25 MHz       scan_clk, at most 25 MHz
scan_in[1:0]            chain data                     don't care
rst_n                   high                           as the pattern sets it, changed only in a capture
                                                       cycle with no scan_clk edge
jtag_tck                low                            low
jtag_trst_n             low                            low
tnr_clk                 held at a constant level       held at a constant level
other inputs            as the pattern sets them       as the pattern sets them
======================  =============================  ==================================================

With test_mode high rst_n reaches the asynchronous reset of every chain register directly, and its recovery and
removal against scan_clk are not timed. Pattern generation must therefore change rst_n only in capture cycles that
have no scan_clk edge. The tester drives each input between 0 and 16 ns after the rising edge of scan_clk at the pin
(or where that edge would be), and strobes each output within the last 16 ns before the next rising edge, with 10 pF
on each output. ``make board-timing`` writes the port timing of the shift mode beside that of the functional mode, as
the worst slack over the three corners on the sign-off extraction. Its table on run 46 is given below. Every setup
figure is taken at the slow corner and every hold figure at the fast corner.

=======================================================  ================  =======  ==================  ==========  ==========
Pins                                                     Clock at the pin  Outside  Board               Setup       Hold
=======================================================  ================  =======  ==================  ==========  ==========
scan_in[1:0], scan_en                                    scan_clk, rise    16 ns    sg13g2_buf_4 drive  +14.816 ns  +0.473 ns
tnr_data[7:0], tnr_frame, jtag_tms, jtag_tdi             scan_clk, rise    16 ns    sg13g2_buf_4 drive  +18.843 ns  +0.510 ns
scan_out[1:0]                                            scan_clk, rise    16 ns    10 pF               +15.669 ns  +2.275 ns
tnr_agc, host_clk, host_data[3:0], host_frame, jtag_tdo  scan_clk, rise    16 ns    10 pF               +12.406 ns  +2.519 ns
=======================================================  ================  =======  ==================  ==========  ==========

The least margins are +0.473 ns of hold on scan_in and scan_en and +12.406 ns of setup on the outputs other than
scan_out. scan_en reaches the registers through six delay cells (sg13g2_dlygate4sd3_1) at its pad, which clear its
hold at the fast corner (+0.117 ns at placement parasitics in the flow's shift stage and +0.799 ns at sign-off, both
on run 20).

The chains as built in run 46 are listed below. Their lengths were traced through the final netlist from each
scan_in pad to its scan_out pad by the shift simulation, and their ends are those that the clock tree stage logs.

=====  ============  =============  =========  =====================================================================
Chain  Input         Output         Registers  Contents
=====  ============  =============  =========  =====================================================================
0      scan_in[0]    scan_out[0]    5,146      3,368 core registers, with the 1,778 tuner registers behind the lockup
                                               latch scan_lockup_0, ending at u_core.u_ofdm_buf.bank[7]_reg
1      scan_in[1]    scan_out[1]    5,145      core registers, ending at u_core.EQ2.read_q_reg
=====  ============  =============  =========  =====================================================================

The lockup latch is open while core_clk is low and adds no shift cycle. A pattern is therefore loaded and unloaded in
5,146 scan_clk cycles (205.8 us at 25 MHz), and the pattern of chain 1 needs one leading pad bit.

A scan test is run as follows.

1. Set test_mode high, jtag_tck and jtag_trst_n low and rst_n high.
2. Set scan_en high and shift the first pattern in with 5,146 cycles of scan_clk.
3. Set scan_en low, apply the pattern's inputs and give the capture cycles.
4. Set scan_en high and shift the response out while the next pattern is shifted in.
5. Repeat from step 3, and end with a last unload.

Capture is timed at 25 MHz only, so the scan test does not cover the core's delay faults at speed. Shift and
capture meet hold in every corner on run 46 (+0.049 ns at worst, at the fast corner), the link event toggles'
synchronizer paths that missed on run 20 among them. The shift simulation through both chains passed on run 46's
final netlist (64 bits each through 5,146 and 5,145 registers). The sign-off comparison of RTL and netlists holds
scan_en at 0, so the scan path rests on the shift simulation alone.

7. Known limits
===============

7.1 Open sign-off items
-----------------------

The figures of this section are those of run 46 (commit 990a544) unless a row names another run. The sign-off
command's whole run on run 46's final database ends SIGNOFF OPEN, with 27 checks passed, so the design is not
signed off. Its worst slacks are +0.114 ns of setup (functional and memory test modes, slow corner) and +0.049 ns
of hold (every mode, fast corner). The one item it leaves open stands in the pending list:

=================  ========================================================  ===================
Item               Figure on run 46                                          Pending key
=================  ========================================================  ===================
Routing top layer  30 nets counted above Metal5, which are the bond          ratingen:routing:
                   connections that the kit's signal pads draw on            top_layer
                   TopMetal2. No routed wire lies on TopMetal1 or
                   TopMetal2. The row is a fault of the command.
=================  ========================================================  ===================

The project's own check of the double-width clock trunks passes on run 46. Its 1,710 trunk nets are on their rule,
none is unrouted and no clock wire lies over a macro. On run 23 the check failed, because one SRAM clock leaf of the
top macro band ran on Metal5 along the macros' pin edge, with 9 shapes up to 0.5 um inside the ENV, DLY0 and DLY1
outlines, where DRC and the sign-off routing check found no violation. The global route stage now keeps Metal5
routing off the macro outlines. The check first passed on run 24, whose ECO stage left routing violations (run
record of the seventh pass). On run 44 it failed on 9 Metal5 segments of trunk nets that the ECO stage had routed
again, which the ECO's copy of their wires had given Metal1's rule width (run record of the fifteenth pass).

7.2 Limits of the design
------------------------

The limits below hold for the design as built, apart from the sign-off items.

=================================  ===================================================================================
Limit                              Effect
=================================  ===================================================================================
No boundary-scan register          EXTEST and SAMPLE/PRELOAD are not provided, so board interconnect cannot be tested
                                   through the TAP.
Scan capture at 25 MHz             Delay faults in the logic are not covered. Only the memories are tested at speed.
TDO margin                         jtag_tdo has the least setup slack of any port at 10 MHz (section 4).
Output pad loads                   The 10 pF loads are beyond the pad Liberty's load limit (section 1.2).
Tuner clock tolerance              Port timing is signed off at the nominal tnr_clk period only (section 2).
Instance count                     64,397 standard cells in run 46's final database, against about 32,000 in the
                                   requirements.
Bench coverage                     The regeneration run compares the data packets of four stations, and the netlist
                                   benches run the quick memory test only.
Mutants                            On run 46's sign-off, 28 of 30 (93.3%) are caught by all benches and 26 of 30
                                   (86.7%) by the design's own bench alone, the least that a release accepts, and 19
                                   of 20 in control logic, since its mbist run checks the log of a stuck DLY cell.
                                   Two survive every bench (the ENV macro's enable stuck at 1, and tnr_rx's
                                   payload_byte stuck at 1); whether they change an output under inputs that the
                                   specification allows was not examined on this RTL.
Netlist comparison                 The RTL and netlists are compared with scan_en at 0. On run 46, 81 of 34,365 compare
                                   points rest on 20,000 random cycles instead of a proof.
=================================  ===================================================================================

8. Differences between the documents
====================================

Where the documents differ from each other or from what was built, the design follows the RTL and the constraints.
The differences are listed below.

============================  ==========================================================  ==========================
Subject                       Documents                                                   Design as built
============================  ==========================================================  ==========================
scan_en in the shift mode     Ratingen-IBOC architecture plan, section 4: scan_en high.   scan_en free, shift and
                              Demodulator specification, section 3.4: scan_en free        capture both timed
                                                                                          (shift.sdc)
Host output setup margin      demodulator specification: 28.8 ns (section 3.1) and        +24.593 ns measured on
                              26.0 ns (section 9.8)                                       run 46
============================  ==========================================================  ==========================

9. Hand-off views
=================

The chip is handed off as its tape-out GDS together with the views that a package, board or system team reads
instead of the layout: an abstract LEF, a Liberty timing model at each of the three corners, the final netlist, its
parasitics at each corner and the constraints of each mode. ``make views`` writes them from the final database into
the views folder of the flow build, with one OpenROAD session for each corner and each mode. ``make check-views``
reads every view back in OpenSTA, OpenROAD and KLayout. Both targets take the flow build as FLOW_BUILD. The figures
below are those of run 46, whose views were written by its own views stage from the final database of commit
990a544, unless a paragraph names another run.

9.1 Views
---------

The views and the content of each are listed below. The corners are slow (1.08 V core, 3.0 V pads, 125 °C), typical
(1.2 V, 3.3 V, 25 °C) and fast (1.32 V, 3.6 V, -40 °C). The kit has no SRAM view at -40 °C, so the fast corner times
the memories at -55 °C.

============  ==============================  ==============  ==================================  ================================
View          File                            Corner or mode  Holds                               Abstracts away
============  ==============================  ==============  ==================================  ================================
Layout        ratingen.gds                    none            The tape-out layout with top cell   Nothing. The file is a link to
                                                              ratingen, 3,014 um square, holding  the final GDS of the run.
                                                              the cells, macros, pad ring, bond
                                                              pads, seal ring and fill.
Abstract      ratingen.lef                    none            A BLOCK macro of the die size. The  All internal geometry, the seal
                                                              30 signal pins and 22 supply pads   ring and fill. The area inside
                                                              (VDD, VSS, IOVDD, IOVSS) are the    the seal ring is one obstruction
                                                              70 um square bond pads on           on every metal layer.
                                                              TopMetal2.
Timing model  ratingen.slow_1p08V_125C.lib,   each corner,    Input capacitance of every pin,     Internal paths, crossings and
              ratingen.typ_1p20V_25C.lib,     functional      clock insertion delay, setup and    power. The host_data and
              ratingen.fast_1p32V_m40C.lib    mode            hold of the inputs and              host_frame timing (section 9.2).
                                                              clock-to-output of the outputs,     The shift and memory test modes.
                                                              with propagated clocks and
                                                              extracted wires.
Netlist       ratingen.v                      none            The flat gate-level netlist of the  Core fill, pad fillers and
                                                              layout with 68,699 instances,       corners, bond pads and supply
                                                              which are 68,636 standard cells     connections. Run 25 places no
                                                              (antenna diodes, tie cells and      decap cell, and the kit has no
                                                              clock buffers included), 11         tap cell.
                                                              memories and 52 pad cells.
Parasitics    ratingen.slow_1p08V_125C.spef,  each corner     Resistance, ground and coupling     The 30 nets from a pad to its
              ratingen.typ_1p20V_25C.spef,                    capacitance of 69,482 routed nets,  bond pad, which meet by overlap
              ratingen.fast_1p32V_m40C.spef                   extracted with OpenRCX.             and carry no wire. The wires'
                                                                                                  change with the corner.
Constraints   ratingen.func.sdc,              each mode       The project's constraints of the    Comments and Tcl variables only.
              ratingen.shift.sdc,                             mode as read by OpenROAD on the
              ratingen.mbist.sdc                              final database and written back
                                                              with write_sdc.
============  ==============================  ==============  ==================================  ================================

The platform's OpenRCX rules hold a single process corner, so the three SPEF files carry the same resistance and
capacitance, and only the cell libraries differ between the corners. The SDC files are written with write_sdc. The
read-back times each of them exactly like the project's own file (section 9.3), so nothing that timing uses is lost.
They name every port and pin as the final netlist does, and the core period variable is written out as 8.398 ns. Like
the project's files they leave the clocks ideal, so a timing run on the routed netlist must set them propagated.

The netlist and SPEF must be read with the kit's libraries of the same corner, with the core cells' and the pads' own
files and the memories' files for the three macro sizes (RM_IHPSG13_1P_256x64_c2_bm_bist,
RM_IHPSG13_1P_512x32_c2_bm_bist and RM_IHPSG13_1P_512x64_c2_bm_bist). The supply pads are listed in the netlist
without connections, so that every pad cell appears in it.

9.2 Timing model
----------------

The timing model is written by write_timing_model on the functional constraints, with the clocks propagated and the
wires extracted. Only that corner's libraries are loaded, because with two corners in one session the fast model
takes the slow clock-to-output. The constraints' driving cell on the inputs (sg13g2_buf_4) is left out of the
model's session, because write_timing_model would count it into every arc from an input, and the integrator's own
driver would then be counted twice. On run 23 it had added 0.24 to 0.36 ns to the slow model's input arcs. The
model's arcs are listed below.

===========================  ============  ==============================================================
Pins                         Related pin   Arcs
===========================  ============  ==============================================================
core_clk, tnr_clk, jtag_tck  itself        minimum and maximum clock insertion delay
tnr_data[7:0], tnr_frame     tnr_clk       setup and hold, rising edge
jtag_tms, jtag_tdi           jtag_tck      setup and hold, rising edge
tnr_agc                      tnr_clk       clock-to-output, rising edge
jtag_tdo                     jtag_tck      clock-to-output, falling edge
scan_out[1:0]                core_clk      clock-to-output, rising edge
host_clk                     core_clk      clock-to-output through the divider, rising edge
rst_n                        core_clk,     setup, from the bound of one core period on the reset paths
                             tnr_clk
jtag_trst_n                  jtag_tck      setup, from the same bound
test_mode, scan_en, scan_in  none          none, since the functional constraints hold them low
host_data[3:0], host_frame   none          none (see below)
===========================  ============  ==============================================================

host_data and host_frame are launched by registers on the second output of the host_clk divider (host_launch), and a
timing model can relate an output only to a clock that enters at a port. Their timing against host_clk is given by
the functional SDC and by the board timing (section 4). host_clk itself is a generated clock at its own pin, which the
model would turn into an arc from host_clk to itself. Both divider clocks are therefore removed in the model's
session, and host_clk is modelled as an output of core_clk.

The clock-to-output times that OpenSTA read from run 46's three models in ``make check-views`` are listed below.
Each is taken from the edge at the clock pin into the board's 10 pF, with ideal clocks at the model's boundary. The
check times jtag_tdo from the rising edge of a 10 ns clock, and the falling edge's half period is taken off here.
They are estimates from the model, and they rest on the output pad's delay tables read beyond their load limit
(section 1.2).

===========  ==============  ========  ========  ========
Output       Clock edge      Slow      Typical   Fast
===========  ==============  ========  ========  ========
host_clk     core_clk, rise  4.663 ns  2.872 ns  2.040 ns
tnr_agc      tnr_clk, rise   4.313 ns  2.650 ns  1.897 ns
jtag_tdo     jtag_tck, fall  4.102 ns  2.515 ns  1.801 ns
scan_out[0]  core_clk, rise  2.824 ns  1.712 ns  1.236 ns
scan_out[1]  core_clk, rise  2.546 ns  1.539 ns  1.119 ns
===========  ==============  ========  ========  ========

9.3 Read-back
-------------

``make check-views`` reads each view as an integrator would and fails on any warning or error of the reading tool, on
a missing file and on every finding below. The checks and their results on run 46 are listed below.

============  ========================================================  ===========================================
View          Check                                                     Run 46
============  ========================================================  ===========================================
Netlist       Linked in OpenSTA against the kit's typical libraries.    64,460 instances, 52 pad cells, 30 ports.
Timing model  Read in OpenSTA. The library name and the nominal         34 pins (30 ports and 4 supplies) and 41
              voltage and temperature match the corner, the pins match  arcs at each corner. Clock-to-output falls
              the netlist's ports, every arc of section 9.2 is present  from slow to fast on all 5 timed outputs.
              and none starts at an output. The model is then timed in
              a wrapper, and each clock-to-output must fall from slow
              to typical to fast.
Parasitics    Read in OpenSTA with the netlist and the kit's libraries  65,087 nets annotated, no driver partly
              of the corner. Every driver with a load must be           annotated. Of 10,236 drivers without
              annotated, unless its net joins a pad to its bond pad.    parasitics, 10,206 have no load and 30 drive
                                                                        pad-to-bond-pad nets.
Constraints   Read in OpenSTA against the netlist, then timed without   Equal in func (5 clocks), shift (1) and
              wires beside the project's own file of the mode. Clocks,  mbist (2).
              worst slacks, total negative slack and the check_setup
              report must be equal.
Abstract      Read in OpenROAD after the kit's technology LEF. The      3,014 um square, 30 signal pins, 22 supply
              macro size equals the die in the DEF, the signal pins     pads.
              match the netlist's ports with one pad each, and the
              supply pin shapes equal the supply pads of the netlist.
Layout        Read in KLayout. The only top cell is ratingen, and its   Top cell ratingen, (0,0;3014,3014) um, 526
              bounding box equals the die.                              cells.
============  ========================================================  ===========================================

``make check-views-selftest`` runs the check on copies of the views with one file broken in each, and passes only if
the check fails on that view. The broken files are a Liberty file cut short, the slow model renamed as the fast one,
a SPEF file cut in the middle of a net, a SPEF file cut after a whole net, a netlist with an unknown cell, an SDC file
with a pin name changed, a LEF macro 23 um too narrow and a GDS file whose ratingen cell is 3,000 um square. All
eight were caught on run 46's views.
