.. ============================================================================
.. floorplan.rst
.. Floorplan, power grid and clock structure of the chip
.. ============================================================================

=====================================
Ratingen-IBOC floorplan and clocking
=====================================

The chip is one flat block in IHP SG13G2 inside a ring of 52 pads. Eleven SRAM macros stand in five bands on the east
side of the core, with their pins facing the channels that hold the logic reading them, and the front end fills a
macro-free strip along the west edge beside the tuner pads. Data flows from the west strip eastwards into the first
band and then southwards through the channels. The flow computes every size and position below from the synthesized
netlist by the rules stated here, and the figures are those of the placement run recorded with the flow's runs.

1. Core and die
===============

1.1 Core area
-------------

The core is sized for 53% utilization of the finished layout, counting standard cells and macros over the core area.
The standard cell area is taken from the synthesized netlist, with every flip-flop counted at the area of its scan
equivalent (sg13g2_sdfrbp_1), because scan replacement follows the floorplan. Repair buffers, hold buffers and the
clock trees then add about a third to the cell area. Run 9 measured 31% after the clock tree (1,430,807 um2 of cells
against 1,096,095 um2 synthesized with scan growth), so the cell area is counted at 1.33 times its synthesized value.
The derivation from the current netlist is given below.

=====================================  ==================  ================================================
Quantity                               Value               Derivation
=====================================  ==================  ================================================
Standard cells, synthesized            927,010 um2         synthesis report, pads and macros excluded
Flip-flops                             10,373              each 16.33 um2 larger as sg13g2_sdfrbp_1
Scan growth                            169,387 um2         10,373 x 16.33 um2
Finished cells                         1,458,154 um2       1.33 x (cells and scan growth)
Macros                                 1,453,440 um2       1 x 256x64, 2 x 512x32, 8 x 512x64
Sized area                             2,911,594 um2       finished cells and macros
Core side                              2,344 um            square root of sized area / 0.53
=====================================  ==================  ================================================

Before the clock tree the placed design stands near 50%. The repair buffers of placement drive the scan enable and
reset trees and break up every net slower than 0.5 ns. The clock trees and the hold buffers bring it to 53%.

Release 1.1 measured a growth of 1.322 on its final database (1,445,705 um2 of cells against 1,093,610 um2
synthesized with scan growth), and a utilization of 52.90%. Release 1.2 gates most register banks (section 12 of the
specification) and adds fewer cells in the flow, so both the synthesized area and the growth fall. The growth factor
is then set from the growth that the flow measures on the new netlist, and the outline follows from it by the same
rule. Before that run the outline is estimated as follows.

=====================================  ===================  ================================================
Quantity                               Release 1.2 plan      Derivation
=====================================  ===================  ================================================
Standard cells, synthesized            about 880,000 um2    feedback logic of at most 4,000 flip-flops removed,
                                                            about 150 clock gates of 30.8 um2 added
Scan growth                            about 170,000 um2    release 1.1's 169,485 um2 and about 30 valid bits
Growth factor                          about 1.26           release 1.1's additions less half of those
                                                            that no limit of the kit requires
Finished cells                         about 1,323,000 um2  growth x (cells and scan growth)
Sized area                             about 2,776,000 um2  finished cells and macros
Core side                              about 2,289 um       square root of sized area / 0.53
Die side                               about 2,969 um       core side and twice 340 um
=====================================  ===================  ================================================

At that outline the fixed widths change as follows. The corridors (250 um in bands B to E, 150 um east of FFT3),
the keep-outs (40 um) and the edge budget (340 um) are set by the nets that cross a band, the macros' pins and the pad
ring, so they stay. The west strip and the channels take the whole shrink: the strip beside band C narrows from
374 um to about 321 um, and the narrowest channel from 334.1 um to about 320 um, which leaves about 240 um of rows
between the keep-outs. The bands move by other fractions of the 7.2 um global-routing cell at the new outline, and a
move of up to two rows leaves some positions with less than 4.3 um of the pin cell outside the macro, so the middle
bands may move by up to three rows and band A by up to six rows inward, and the floorplan fails when no move serves.
That can take the narrowest channel down to about 312 um.

The flow's runs on release 1.2's netlist (flow records of the eleventh and twelfth passes) measured the growth. Run 33,
sized at 1.33, grew the cells from 1,043,513 um2 (872,901 um2 synthesized and 170,612 um2 of scan growth) to
1,451,505 um2 on its routed database, a factor of 1.391 and a utilization of 54.26%; 1,467 shift-mode hold buffers
took 23,956 um2 of it. The scan chains then followed the clock groups, which leaves about 1,000 fewer of those
buffers, and the growth factor became 1.37. At that factor the derivation gives:

=====================================  ==================  ================================================
Quantity                               Release 1.2         Derivation
=====================================  ==================  ================================================
Standard cells, synthesized            872,901 um2         synthesis report, pads and macros excluded
Scan growth                            170,612 um2         10,448 flip-flops x 16.33 um2
Growth factor                          1.37                run 33's 1.391, less the shift hold buffers saved
Finished cells                         1,429,613 um2       1.37 x (cells and scan growth)
Sized area                             2,883,053 um2       finished cells and macros
Core side                              2,332.3 um          square root of sized area / 0.53
Die side                               3,013 um            core side and twice 340 um, rounded up
=====================================  ==================  ================================================

Run 37's routed database at that outline holds 1,423,698 um2 of standard cells, a utilization of 52.89%. The
floorplan stage reports the narrowest channel at 326.5 um.

1.2 Die
-------

Each die edge carries, from the outside in, the seal ring, the bond pad, the I/O cell and the core ring. The edge
budget is listed below.

=====================  ==========  =============================================================
Item                   Width       Note
=====================  ==========  =============================================================
Seal ring              70 um       kit seal ring offset
Bond pad               70 um       bondpad_70x70, 5 um inside the pad's width
I/O cell               180 um      sg13g2_io cells and corner cells
Core ring              20 um       4 um offset, two 6 um rings and 2 um between them, 2 um spare
Total per edge         340 um
=====================  ==========  =============================================================

The die side is the core side plus twice 340 um, rounded up to the micron. The core side follows the synthesized
cell area, so the die follows the netlist: runs 20 and 21 gave 3,023 um for a square die (die area 9,138,529 um2,
within the goal of 9,139,000 um2); earlier netlists gave 3,024 um.

2. Pad ring
===========

Each edge holds 13 pads on equal slots between the 180 um corner cells. The slot pitch is
(3,023 um - 2 x 320 um) / 13 = 183.3 um, and each pad is centred on its slot. I/O fillers close the gaps, so supply pads
never abut another pad. The output pads are sg13g2_IOPadOut30mA for the 10 pF board load and the inputs
sg13g2_IOPadIn.

The order on each edge follows the pad plan. North and south edges are listed from west to east, west and east edges
from north to south.

=====  ==============================================================================================================
Edge   Pads in order
=====  ==============================================================================================================
North  IOVDD, core_clk, IOVSS, rst_n, VDD, VSS, IOVDD, IOVSS, VDD, VSS, IOVDD, IOVSS, IOVDD
West   VDD, tnr_agc, tnr_frame, tnr_data[7], tnr_data[6], tnr_data[5], tnr_data[4], tnr_clk, tnr_data[3],
       tnr_data[2], tnr_data[1], tnr_data[0], VSS
East   VDD, IOVDD, IOVSS, host_frame, host_data[3], host_data[2], host_clk, host_data[1], host_data[0], IOVSS, IOVDD,
       IOVSS, VSS
South  scan_in[0], scan_in[1], scan_out[0], scan_out[1], scan_en, test_mode, VDD, VSS, jtag_trst_n, jtag_tck,
       jtag_tms, jtag_tdi, jtag_tdo
=====  ==============================================================================================================

core_clk takes the second slot from the north-west corner, next to the west strip where its trunk starts. tnr_clk sits
in the middle of the tuner pads, so that the tuner input flops lie at about equal distance from it. The host pads
are centred on the east edge, level with the middle channel that holds host_tx. Each signal pad is found by the port
that its pad pin carries, and each supply pad by its cell and the edge in its instance name.

3. Macro bands and channels
===========================

3.1 Bands
---------

The macros are placed in five bands from north to south, each band against the east edge of the core except band C,
and the macros of a band from west to east. None is rotated, so their Metal4 supply pins stay upright and Metal5 straps can cross
them. Every macro has its pins on its bottom edge; R0 puts them to the south and MX to the north. The bands are
listed below.

====  ==================  ==============  ===========  =========  ===========================================
Band  Macros, west first  Size, each      Orientation  Pins face  Logic that uses them
====  ==================  ==============  ===========  =========  ===========================================
A     ENV, DLY0, DLY1     784 x 119 um,   R0           south      envelope FIR lanes, delay alignment,
                          417 x 191 um                            remodulation (channel A)
B     FFT0, FFT1          784 x 191 um    R0           south      FFT engine, buffer writer (channel B)
C     FFT2, FFT3          784 x 191 um    MX           north      FFT engine, buffer writer (channel B)
D     EQ0, EQ1            784 x 191 um    R0           south      equalizer (channel D)
E     EQ2, EQ3            784 x 191 um    MX           north      equalizer (channel D)
====  ==================  ==============  ===========  =========  ===========================================

Band A sits against the north edge of the core and band E against the south edge. The other bands are spread evenly
between them on the row grid. Because the macros block Metal1 to Metal4 and Metal4 is the highest vertical signal
layer, a band is a wall to north-south wires. The macros of bands B to E are therefore 250 um apart, and the gap is
the vertical routing corridor through the band. Up to 450 nets cross the busiest band east of the west strip, and a
corridor of 250 um holds about 730 vertical tracks on Metal2 and Metal4 after the router's reserve. Each corridor is
a hard placement blockage over the band's height and its keep-out, because cells placed in it take the tracks that the
crossing wires need. With cells in the corridors the global route needed about 140 congestion iterations, and without
them 23. Band C, which most nets cross, has a second corridor of 150 um between FFT3 and the east edge of the core.
With one corridor there, the nets that the repair on the global route added found it full and were routed round
through the west strip, up to 3 mm out of their way. Nothing crosses band A, which lies against the north edge of the
core, so its macros are 20 um apart.

3.2 Channels and keep-outs
--------------------------

The four channels between the bands share the core height that the bands leave. With a core height of 2,343 um and
five bands of 191 um each channel is at least 334.1 um high. Each band is moved by up to two rows so that the 7.2 um
global-routing cell crossed by its pin edge lies at least 4.3 um outside the macro, because the router counts only
that part as capacity for the pins. A keep-out of 40 um surrounds every macro. It cuts the
rows and is also a hard placement blockage, because global placement does not respect cut rows alone. The keep-out is
the macro's routing channel for its 64 data pins on each side, and leaves at least 254 um of rows in each channel for the
capture flops and drivers.

The channels and their contents are as follows.

=========  ======================  =========================================================
Channel    Between                 Contents
=========  ======================  =========================================================
A          band A pins, band B     hrg: FIR lanes under ENV, delay alignment, remodulation
B          band B and C pins       ofdm_buf writer, FFT engine, FFT read captures
Middle     band C and D backs      dmap, host_tx, cfg_regs, next to the host pads
D          band D and E pins       eq datapath, EQ read captures
=========  ======================  =========================================================

The west strip is 685 um wide beside band A, 374 um beside band C and 524 um beside the other bands. It holds tnr_rx, cdc_fifo,
tnr_agc_tx and crx beside the tuner pads, and jtag_tap and mbist near the test pads in the south-west.

Placement places each unit where its connections pull it, so the strip and channels are no fences. Wire length alone
puts the FFT engine partly in the middle channel, away from the pins of its macros, and the MBIST controller, the TAP
and the AGC sender in the middle as well, so their nets cross a band through the corridors.

4. Power grid
=============

4.1 Structure
-------------

The grid is built as follows.

==============  =======================  ========  ========  ==========================================
Layer           Shape                    Width     Pitch     Connects
==============  =======================  ========  ========  ==========================================
TopMetal1/2     core ring, VDD and VSS   6 um      2 um gap  to the VDD and VSS pads on all four edges
TopMetal1       upright straps           4 um      37.8 um   ring, TopMetal2, Metal5 macro straps
TopMetal2       flat straps              10 um     75.6 um   ring, TopMetal1
Metal1          rails on every row       0.44 um   3.78 um   TopMetal1 through a via stack two cuts wide
Metal5          straps over macros       4 um      40 um     macro Metal4 pins, TopMetal1
==============  =======================  ========  ========  ==========================================

The rails end at the core edge and take their current only from the straps above them. Joined to the ring, as in
run 15, they carried the supply pads' current into the core and ran at up to 1.5 times the current density limit
next to the pads. The via stacks from the rails are two cuts wide, so that each blocks 0.7 um of the upright Metal2
and Metal4 tracks under a strap rather than its full 4 um.

The Metal5 straps of a macro start 6 um from its origin and alternate VDD and VSS 20 um apart. The macros' VDD! pins
reach only 38.8 um from the pin edge, so a VDD strap must lie within that height at the pin edge of either
orientation: the first VDD strap at 6 um does so for R0 and the VDD strap at 166 um for MX. VDDARRAY! and VSS! run the
full height and meet several straps each. Signals are routed on Metal1 to Metal5 only, so TopMetal1 and TopMetal2
carry nothing but supply. Metal5 over the macros stays with the straps, and clock trunks use Metal5 only in the
channels.

4.2 Widths
----------

The widths are set by current density. The project's limit is 70% of the LEF DC limit derated to half, at 1.25 times
the peak workload's current, which is 0.28 times the LEF limit at the workload's own current. The current used
below is an estimate of 125 mA (150 mW at 1.2 V) for the peak workload, to be replaced by sign-off's power figure.

===============  ==============  ==============  =======================================  ===========
Segment          LEF limit       0.28 x limit    Current, estimate                        Use
===============  ==============  ==============  =======================================  ===========
Ring, TopMetal1  15 mA/um        4.2 mA/um       125 mA / 5 VDD pads / 2 ways = 12.5 mA   50%
Ring, TopMetal2  16 mA/um        4.48 mA/um      12.5 mA in 6 um                          47%
TopMetal1 strap  15 mA/um        4.2 mA/um       125 mA / 29 straps / 2 ends = 2.2 mA     13%
Metal5 strap     2 mA/um         0.56 mA/um      one macro, 2 mA / 5 straps = 0.4 mA      18%
===============  ==============  ==============  =======================================  ===========

The static drop limit is 1.6% of the supply at the workload's power. A TopMetal1 strap fed from both ends with an
evenly spread load drops I R / 8, which for 4.3 mA over 550 squares at about 0.02 ohm per square is 6 mV, a third of
the 19 mV budget. The rails and via stacks take most of the rest. Both figures are estimates until the sign-off run
reports current density and drop on the routed grid.

5. Clock structure
==================

The clocks and the places where they enter are listed below.

==========  ======================  =====================================================================
Clock       Enters at               Tree
==========  ======================  =====================================================================
core_clk    north pad, slot 2       Metal4 spine down the west strip, east along the channels on Metal3
                                    or Metal5, never across a macro
tnr_clk     west pad, slot 8        local to tnr_rx, cdc_fifo write side and tnr_agc_tx in the west strip,
                                    insertion under 3.5 ns from the pad
jtag_tck    south pad, slot 10      local to jtag_tap
host_clk    host_tx divider         forwarded to the east pad slot 7, the boundary registers on the
                                    divider's second output (host_launch) one core cycle later
scan_clk    core_clk pad            in shift mode, through the clock multiplexers to every chain register
==========  ======================  =====================================================================

The core clock tree follows the macro bands. The core is cut into the four channels between the bands and four
slabs of the west strip beside them. A root buffer at the pad drives a hub halfway down the strip, the hub drives one
spine buffer level with each channel, and each spine buffer drives two taps: one at the west end of its channel and
one in the strip. Every register and macro clock pin hangs on the tap of its region, and the tree builder makes a
tree below each tap alone, so no clock net has pins on both sides of a band. A macro's clock pin counts to the
channel that its pin edge faces. The clock gates of a region hang on a tap of their own off the spine, so that the
gate and its gated tree take the place of the region tree's lower levels. A gated clock whose registers lie in two
channels is moved into the strip between them and drives a buffer at the west end of each.

The taps are then balanced at the slow corner. Each tap's mean register latency is measured, and the taps earlier
than the latest get a chain of buffers in front of them, one buffer a row so that no rail feeds two of them. A region
that holds no register (the south slab of the strip) gets no tap. Any clock net that the tree builder leaves with more
than eight loads, the kit's fanout limit, is split into groups of eight by position, each behind a buffer of its own.

Trunks of core_clk and tnr_clk, from the pad to the last level above the leaves, are routed on a double-width rule.
The macro clock pins are clocked 0.8 to 1.0 ns early, since they hang on the taps above the register trees, which
helps the read capture and the macros' input hold.

The tnr_clk multiplexer, which puts the tuner registers on scan_clk in shift mode, is fixed at the core edge beside
the tuner clock pad, and a pair of inverters (sg13g2_inv_4, then sg13g2_inv_16) beside it drives the wire to the tree's
root. Placement otherwise pulls the multiplexer toward the core clock pad, and the single-strength multiplexer drove
the root wire itself. The tree builder puts the root buffer of each gated tree at the centre of its sinks, so after
the tree is built each root buffer that is the only load of a clock gate is moved beside the gate. The gate then
drives a short net, and the buffer drives the long one.

The TDO register launches on the falling edge of TCK into an output pad that takes 5 ns to drive the board's 10 pF,
within the 10 ns that the TAP port budget leaves. It is fixed beside the TDO pad, above band E, before global
placement, and its clock inverter (sg13g2_inv_8) sits at the TCK pad ahead of the TCK tree, which a buffer at the
pad drives. The tuner AGC register is fixed beside its pad in the same way. The two registers at the ends of the scan
chains are timed to the scan_out pins within the core period outside the shift mode, so their clock pins hang on
their region's tap, about 0.9 ns ahead of the register tree.

6. Scan
=======

Every register that shifts on scan_clk is replaced by sg13g2_sdfrbp_1 after the floorplan and before the power grid.
Registers without a rising edge of scan_clk, the TAP's among them, keep their flip-flop. After global placement the
scan registers are ordered along bands of 40 um from north to south, alternately from west to east and back, with
the southernmost band running westwards. The core registers are dealt to the two chains along that order, so both
chains have the same length within one register and end in the south-west corner beside scan_out[0] and
scan_out[1]. The 1,778 tuner registers form one segment of chain 0, entered where its first register falls on the
path. In shift mode they take scan_clk through the tuner clock multiplexer, over a nanosecond after the core
registers, so a lockup latch (sg13g2_dllrq_1, open while the core clock is low) sits at the segment's entry and
passes the data half a period after its launch. The segment's exit needs no latch, since the late tuner clock
launches there into the early core clock. A register that samples
another clock, a port or a constant may be a synchronizer's first stage and never ends a chain. The scan enable
reaches every SCE pin, and the flow buffers it with scan_en left free of case analysis. The tester drives scan_en
against scan_clk at its pin, while the clock reaches the registers after the whole tree, so a chain of delay cells
(sg13g2_dlygate4sd3_1) at the scan_en pad delays the whole net until its hold clears at the fast corner. The shift
stage of the flow adds them one at a time and then repairs the remaining shift-mode hold paths.

7. Checks
=========

Two checks hold the database after global placement to this document. The flow's own gate fails on an unconstrained
endpoint in the functional mode, an SDC line in any mode that names nothing, a macro outside the core, off the
manufacturing grid or overlapping another, and a supply pin on no net or a macro supply pin that no grid via
reaches. The floorplan check then reads the database and the flow settings. Its targets are listed below.

========================  ==================================================================================
Target                    Held to
========================  ==================================================================================
Utilization               0.525 to 0.57, cells and macros over the core, sized at 0.53
Keep-outs                 no row and, once legal, no cell within 40 um of a macro; a blockage over each
Macro orientation         R0 or MX as in Section 3.1, pins to the side given there
Pads                      13 per edge, signals and supply counts per edge as in Section 2
Signal layers             Metal1 to Metal5 in every set_routing_layers and in any signal wire
Scan                      sg13g2_sdfrbp_1, two chains from scan_in to scan_out, every scan register on one,
                          lengths within one register
========================  ==================================================================================
