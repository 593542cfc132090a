.. ============================================================================
.. placed_timing.rst
.. Placed timing after the RTL timing fixes, run 7
.. ============================================================================

=====================================
Placed timing, run 7
=====================================

Run 7 took commit d035328 from synthesis to detailed placement (``make place``). That commit holds the RTL fixes of
the CORDIC operand path, the equalizer's carrier and weight registers, the CIC gain correction and the host_tx header
load, and the flow with the delay target and the 0.5 ns transition limit (delay-driven mapping and repair records).
Timing is at the slow corner with ideal clocks and placement parasitics, scan flip-flops, clock gates, 5% derates
early and late and the setup uncertainty of 3%.

Results
-------

The figures of run 7 are compared with run 4, the last run before these changes, in the table below.

=============================  ===============  ===============
Figure                         Run 4            Run 7
=============================  ===============  ===============
Synthesized cells              50,608           47,429
Synthesized area, um2          919,021          926,599
Placed cells                   60,722           62,000
Utilization                    54.9%            56.4%
WNS, ns                        -1.549           -0.309
TNS, ns                        -69.10           -0.806
Hold, fast corner, ns          -0.371           -0.506
=============================  ===============  ===============

The target of -0.42 ns is met, with three endpoints below 0 ns. The worst setup endpoint of each unit is listed below,
from ``build/flow/reports/place_units.txt``:

.. code-block:: text

   unit              slack_ns  startpoint -> endpoint
   u_dmap              -0.309  u_core.u_dmap.step[0]_reg/Q -> u_core.u_dmap.z_value[32]_reg/D
   u_hrg               -0.198  u_core.u_hrg.u_fir.g_lane[2].g_mac.u_mac.digit_single[1]_reg/Q
                               -> u_core.u_hrg.u_fir.g_lane[2].g_mac.u_mac.product_low[23]_reg/D
   u_crx                0.029  u_core.u_crx.u_loop.s4_station[2]_reg/Q -> u_core.u_crx.u_loop.phase[143]_reg/D
   u_ofdm_buf           0.032  u_core.u_ofdm_buf.in_station[1]_reg/Q -> u_core.u_ofdm_buf.port_enable[1]_reg/D
   u_fft                0.073  u_core.u_fft.a_term[13]_reg/Q -> u_core.u_fft.lower_scaled[17]_reg/D
   FFT1                 0.397  u_core.FFT1.u_sram/A_DOUT[63] -> u_core.FFT1.dout[63]_reg/D
   u_eq                 0.436  u_core.u_ofdm_buf.job_init_reg/Q -> u_core.u_eq.noise_work[9]_reg/D

The other clock groups keep their margin: reset recovery 2.969 ns, host_launch 2.378 ns (scan_en to the host
boundary registers), jtag_tck 0.942 ns and tnr_clk 2.699 ns.

Remaining paths
---------------

The worst path, in dmap, has 30 levels from ``step`` through the operand select into the 33-bit accumulator, which
ABC maps as a chain of a221oi and o21ai cells because its estimate of 5,399 ps meets its target. Its placed delay is
7.75 ns, and it moved between +0.054 ns in run 6 and -0.309 ns here with the placement alone. The hrg path is the
sum of the Booth partial products in one stage of the envelope FIR's multiplier. Both are short of 0 ns by less than
the target allows, and both would gain most from a register in the RTL.

Not yet run: clock tree synthesis, hold repair, routing and extraction. Hold is shown at the fast corner before any
hold repair.

Run 8
-----

Run 8 is the flow rebuilt from synthesis on commit 88f3748, which masks the MBIST hold in test mode and changes no
functional path. It gives WNS -0.019 ns and TNS -0.025 ns at the slow corner, hold -0.492 ns at the fast corner
before repair, 47,430 synthesized and 62,045 placed cells and 56% utilization. The worst endpoint of each unit is
listed below.

.. code-block:: text

   unit              slack_ns  startpoint -> endpoint
   u_dmap              -0.019  u_core.u_dmap.step[0]_reg/Q -> u_core.u_dmap.z_value[32]_reg/D
   u_hrg               -0.007  u_core.u_hrg.u_cic.scale_i_reg/Q -> u_core.u_hrg.u_cic.low_carry_reg/D
   u_crx                0.077  u_core.u_crx.u_loop.s4_station[0]_reg/Q -> u_core.u_crx.u_loop.phase[112]_reg/D
   u_ofdm_buf           0.096  u_core.u_ofdm_buf.in_station[2]_reg/Q -> u_core.u_ofdm_buf.port_enable[1]_reg/D
   u_eq                 0.145  u_core.u_ofdm_buf.job_init_reg/Q -> u_core.u_eq.work_re[13]_reg/D
   u_fft                0.228  u_core.u_fft.twiddled[13]_reg/Q -> u_core.u_fft.lower_scaled[16]_reg/D
   FFT1                 0.364  u_core.FFT1.u_sram/A_DOUT[59] -> u_core.FFT1.dout[59]_reg/D

The dmap accumulator is again the worst path, 0.29 ns better than in run 7 with placement alone, which confirms that
it needs a register in the RTL rather than another flow setting.
