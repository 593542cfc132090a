.. ============================================================================
.. first_pass.rst
.. Clock tree and global route of runs 11 and 12
.. ============================================================================

==========================================
First pass, clock tree and global route
==========================================

1. Clock tree of run 11
-----------------------

Run 11 started from commit 63c4242 (250 um corridors through bands B to E, die 3,024 um, core 2,343 um) and reached
the clock tree stage. The figures below are at the slow corner on placement parasitics, hold at the fast corner,
and come from the stage's reports and from the project's own checks run on the tree database.

===================================  =======================================================
Figure                               Run 11, after the tree stage
===================================  =======================================================
Setup WNS, TNS                       -0.171 ns, -0.604 ns (5 endpoints)
Hold WNS                             -1.631 ns (host_tx boundary registers, host_launch)
Standard cells                       67,641
Utilization                          52.56% (cells and macros over the core)
Trunk nets on the double-width rule  925 of core_clk, 226 of tnr_clk
tnr_clk insertion, latest sink       3.421 ns (limit 3.5 ns), estimate on placement parasitics
===================================  =======================================================

All five setup misses lie in one MAC lane of the envelope FIR in hrg, lane 2, which the placer spread further than
the other three:

.. code-block:: text

   Startpoint: u_core.u_hrg.u_fir.g_lane[2].g_mac.u_mac.operand_sample[1]_reg
   Endpoint: u_core.u_hrg.u_fir.g_lane[2].g_mac.u_mac.product_high[23]_reg
              -0.171   slack (VIOLATED)
   Startpoint: u_core.u_hrg.u_fir.g_lane[2].g_mac.u_mac.acc[1]_reg
   Endpoint: u_core.u_hrg.u_fir.g_lane[2].g_mac.u_mac.acc[34]_reg
              -0.135   slack (VIOLATED)

The hold misses are the host_launch artifacts described in the corridor record (both corners in one session), which
the sign-off, one corner at a time, does not see.

2. Global route
---------------

The first global route of run 11 settled the overflow at the band C corridor only after about 140 congestion
iterations in several rounds, and 1 h 40 min. Between rounds the router took the double-width rule off trunk nets
to gain room:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_4_9_0_core_clk_core_regs
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_8_184_0_core_clk_core_regs
   [INFO GRT-0303] Global routing runtime = 01:40:39

It ended with no overflow (33% of Metal2 and Metal3 used, 14% of Metal4 and Metal5, 8,646,825 um of wire). The
repair that followed and its incremental route then stopped on a trunk net that carries the rule, and the route was
lost, since the stage wrote its database only at the end:

.. code-block:: text

   [ERROR GRT-0183] Net clknet_5_6_0_core_clk_core_regs: heap underflow during 3D maze routing.

The stage now writes the route to its own database as soon as global routing ends, and makes no timing repair. The
trunk rule is a requirement, so it is not taken off to avoid the error, and the setup misses of section 1 move to an
ECO on the routed database, where the trunks are already wired.

Run 12 repeated the global route on the same tree database at commit b59e698. A trial beside it with 10 iterations
a round instead of 50 was stopped after 2 h: it had run 268 iterations and taken the rule off 37 trunk nets, so
shorter rounds only make the router give up the rule sooner. Run 12 itself ended after 2 h 26 min (slower than run 11 while the trial and a placement shared the machine) with
the same route as run 11: no overflow, 616,220 vias, 8,646,825 um of wire, and the rule taken off the same two nets.
Its route is saved as the stage's first database. Antenna repair then inserted 213 diodes and 262 jumpers in three
rounds and ended with no violation, and the stage database was written. The stage's reports stopped at the area
report with a Tcl error, after the timing summary, which reads on global-route parasitics:

.. code-block:: text

   tns max -1255.413
   wns max -3.530
   worst slack min -2.355
   u_core.FFT1.u_sram/A_BIST_DIN[5]        0.60    4.69   -4.10 (VIOLATED)
   fanout8346/A                            2.51    4.97   -2.46 (VIOLATED)

The route's detours around the macro bands lengthen the nets far beyond the placement estimate, 184 pins break the
slew limit, and the MBIST and memory data nets are among the worst. Without the repair that run 11 lost, this route is
not fit for detailed routing: the repair has to run on it first, with the trunk nets kept out of the incremental
route, or the floorplan has to shorten the detours.

3. Extra MAC stage, tried and withdrawn
---------------------------------------

A register between the sum of the partial products and the accumulator (product_sum, with the last-product flag of
hrg_fir delayed by one cycle to match) was tried against the lane 2 misses. The bench then failed the regen run on
every station it compares:

.. code-block:: text

   BENCH FAIL regen: case regen station 1: 221 nibbles differ from the model (at 1345655.5 ns)
   BENCH FAIL regen: case regen station 2: 473 nibbles differ from the model (at 1345655.5 ns)

The FIR runs a 19-cycle schedule in which lanes 1 to 3 take over lane 0's taps in their free cycles. The likely
cause is that some part of that schedule counts on the old MAC latency, but the failing case was not traced, so the
cause is not confirmed. The change was withdrawn, and the RTL stays at be7b5d5.

4. What follows
---------------

The global route takes most of the pass because the band C corridor is full: with 857 nets crossing band C in run
10, a 250 um corridor holds them only after the router has spent its rounds there and dropped the trunk rule on a
few nets. The next floorplan gives band C a second corridor, or moves FFT2 and FFT3 so that the FFT engine's logic
sits on the side of its pins, and is judged on a short global route before a full one. The detailed route, GDS,
views and the first full sign-off run follow from that route. The MAC stage comes back with the schedule change and
its own bench run, and RTL freeze waits for the first full sign-off run, so that the changes it calls for are made
first.
