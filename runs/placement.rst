.. ============================================================================
.. placement.rst
.. Placed timing of the integrated netlist at the slow corner
.. ============================================================================

===================================
Placed timing, slow corner
===================================

The integrated netlist was taken through the flow to detailed placement (``make place``): pads, macro bands, scan
replacement, power grid, global placement with electrical repair, scan stitching, a second electrical repair, setup
repair and legalization. Timing is read at the slow corner (1.08 V, 125 C) with ideal clocks, placement parasitics,
scan flip-flops, clock gates, 5% derates early and late, and the setup uncertainty of 3%. The target for this stage is
a worst setup slack of -0.42 ns, 5% of the core period.

First run
---------

The setup repair was first allowed to buffer. It strung chains of more than twenty sg13g2_buf_1 cells into the worst
paths and stopped on them:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   (sg13g2_buf_1) rebuffer9554/X ... (sg13g2_buf_1) rebuffer9534/X    4.609 to 6.780 ns

The worst path of the front end carried 2.2 ns of such buffers. The repair now sizes, swaps pins and clones only
(``-skip_buffering``), since repair_design has already buffered every long or heavily loaded net.

Tie cells
---------

Tie nets are never repaired. Sharing the tie cells out in name order put pins of two macros on one tie net, and
EQ0's A_DIN pins then saw 3.65 pF against their limit of 0.38 pF. Each macro now has tie cells of its own.

Results
-------

The figures of the runs are listed below (``build/flow/reports/place_summary.txt``). Each ran on the RTL of its time,
which moved between them.

=====  ==========================================  ========  ========  ========  =============  ===========
Run    Change                                      WNS ns    TNS ns    Hold ns   Utilization    Cells
=====  ==========================================  ========  ========  ========  =============  ===========
1      setup repair with buffering                 -0.914    -32.78    -0.270    55%            --
2      setup repair without buffering, newer RTL   -1.468    -52.39    -0.255    55%            --
3      tie cells of its own for each macro         -1.549    -69.10    -0.371    54.9%          60,693
4      electrical repair after the setup repair    -1.549    -69.10    -0.371    54.9%          60,722
=====  ==========================================  ========  ========  ========  =============  ===========

Run 4 left no slew or capacitance violation inside the core. The only ones are the output pads' own pins at the
10 pF board load, which lies beyond their Liberty tables.

The worst setup endpoint of each unit in the last run is listed below (``place_units.txt``). The units above the
target need RTL work, because the placement adds little wire to them.

=============  ========  ==================================================================================
Unit           Slack ns  Worst path
=============  ========  ==================================================================================
u_crx          -1.549    u_sched.slot_cycle[0] through a decoded operand select (fanout buffers of 8 and 16)
                         into the CORDIC stage adder, stage_y[352], about 40 levels
u_dmap         -0.846    u_eq.carrier[0] to u_dmap.weight[1]
u_eq           -0.844    u_eq.carrier[0] to u_eq.port_data[1]
u_hrg          -0.524    u_cic.part_low[1] to u_cic.dec_q[11]
u_host_tx      -0.038    u_ofdm_buf.job_station[1] to u_host_tx.shift[87]
u_ofdm_buf     0.020     in_station[0] to saved_symbol[23]
u_cfg_regs     0.022     sequence_index[2] to g_reg[25].shadow[1]
u_fft          0.101     step[1] to operand_x[7]
ENV            0.126     u_mbist.tag_q[0] to A_BIST_DIN[61], across the die from the MBIST controller
FFT2           0.173     A_DOUT to the wrapper's capture flop, the worst of the macro read paths
=============  ========  ==================================================================================

In crx the scheduler's slot counter is decoded and fanned out to the operand multiplexers of the CORDIC stage in the
same cycle as the stage's addition. Registering the decoded select one cycle earlier takes the decode and its fanout
tree, about 2.5 ns, off the path. In eq and dmap the register ``carrier`` fans out within the cycle to both units.
The target of -0.42 ns is missed by 1.13 ns in crx and by about 0.1 to 0.4 ns in dmap, eq and hrg.

Not yet run at this stage: clock tree synthesis, hold repair, routing and extraction. Hold is shown at the fast corner
before any hold repair. The sign-off modes shift and mbist are judged by the early sign-off run only.
