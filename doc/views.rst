.. ============================================================================
.. views.rst
.. Hand-off views of the finished layout
.. ============================================================================

9. Hand-off views
=================

The chip is handed off as its tape-out GDS together with the views that a package, board or system team reads
instead of the layout: an abstract LEF, a Liberty timing model at each of the three corners, the final netlist, its
parasitics at each corner and the constraints of each mode. ``make views`` writes them from the final database into
the views folder of the flow build, with one OpenROAD session for each corner and each mode. ``make check-views``
reads every view back in OpenSTA, OpenROAD and KLayout. Both targets take the flow build as FLOW_BUILD. The figures
below are those of run 20 (final database of commit 3db303b).

9.1 Views
---------

The views and the content of each are listed below. The corners are slow (1.08 V core, 3.0 V pads, 125 °C), typical
(1.2 V, 3.3 V, 25 °C) and fast (1.32 V, 3.6 V, -40 °C). The kit has no SRAM view at -40 °C, so the fast corner times
the memories at -55 °C.

============  ==============================  ==============  ==================================  ================================
View          File                            Corner or mode  Holds                               Abstracts away
============  ==============================  ==============  ==================================  ================================
Layout        ratingen.gds                    none            The tape-out layout with top cell   Nothing. The file is a link to
                                                              ratingen, 3,023 um square, holding  the final GDS of the run.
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
                                                              layout with 67,899 instances,       corners, bond pads and supply
                                                              which are 67,836 standard cells     connections. Run 20 places no
                                                              (antenna diodes, tie cells and      decap cell, and the kit has no
                                                              clock buffers included), 11         tap cell.
                                                              memories and 52 pad cells.
Parasitics    ratingen.slow_1p08V_125C.spef,  each corner     Resistance, ground and coupling     The 30 nets from a pad to its
              ratingen.typ_1p20V_25C.spef,                    capacitance of 68,547 routed nets,  bond pad, which meet by overlap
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
takes the slow clock-to-output. The model's arcs are listed below.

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

The clock-to-output times that OpenSTA reads from the three models are listed below. Each is taken from the edge at
the clock pin into the board's 10 pF, with ideal clocks at the model's boundary. They are estimates from the model,
and they rest on the output pad's delay tables read beyond their load limit (section 1.2).

===========  ==============  ========  ========  ========
Output       Clock edge      Slow      Typical   Fast
===========  ==============  ========  ========  ========
host_clk     core_clk, rise  4.665 ns  2.877 ns  2.041 ns
tnr_agc      tnr_clk, rise   4.298 ns  2.640 ns  1.891 ns
jtag_tdo     jtag_tck, fall  4.180 ns  2.563 ns  1.835 ns
scan_out[0]  core_clk, rise  3.431 ns  2.101 ns  1.509 ns
scan_out[1]  core_clk, rise  3.338 ns  2.041 ns  1.467 ns
===========  ==============  ========  ========  ========

9.3 Read-back
-------------

``make check-views`` reads each view as an integrator would and fails on any warning or error of the reading tool, on
a missing file and on every finding below. The checks and their results on run 20 are listed below.

============  ========================================================  ===========================================
View          Check                                                     Run 20
============  ========================================================  ===========================================
Netlist       Linked in OpenSTA against the kit's typical libraries.    67,899 instances, 52 pad cells, 30 ports.
Timing model  Read in OpenSTA. The library name and the nominal         34 pins (30 ports and 4 supplies) and 41
              voltage and temperature match the corner, the pins match  arcs at each corner. Clock-to-output falls
              the netlist's ports, every arc of section 9.2 is present  from slow to fast on all 5 timed outputs.
              and none starts at an output. The model is then timed in
              a wrapper, and each clock-to-output must fall from slow
              to typical to fast.
Parasitics    Read in OpenSTA with the netlist and the kit's libraries  68,547 nets annotated, no driver partly
              of the corner. Every driver with a load must be           annotated. Of 10,013 drivers without
              annotated, unless its net joins a pad to its bond pad.    parasitics, 9,983 have no load and 30 drive
                                                                        pad-to-bond-pad nets.
Constraints   Read in OpenSTA against the netlist, then timed without   Equal in func (5 clocks), shift (1) and
              wires beside the project's own file of the mode. Clocks,  mbist (2).
              worst slacks, total negative slack and the check_setup
              report must be equal.
Abstract      Read in OpenROAD after the kit's technology LEF. The      3,023 um square, 30 signal pins, 22 supply
              macro size equals the die in the DEF, the signal pins     pads.
              match the netlist's ports with one pad each, and the
              supply pin shapes equal the supply pads of the netlist.
Layout        Read in KLayout. The only top cell is ratingen, and its   Top cell ratingen, (0,0;3023,3023) um, 524
              bounding box equals the die.                              cells.
============  ========================================================  ===========================================

``make check-views-selftest`` runs the check on copies of the views with one file broken in each, and passes only if
the check fails on that view. The broken files are a Liberty file cut short, the slow model renamed as the fast one,
a SPEF file cut in the middle of a net, a SPEF file cut after a whole net, a netlist with an unknown cell, an SDC file
with a pin name changed, a LEF macro 23 um too narrow and a GDS file whose ratingen cell is 3,000 um square. All
eight were caught on run 20's views.
