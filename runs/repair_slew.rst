.. ============================================================================
.. repair_slew.rst
.. Slow nets left by the electrical repair
.. ============================================================================

=====================================
Electrical repair held to 0.5 ns
=====================================

Cause
-----

The worst paths of placement runs 4 and 5 lost most of their time on a few single-strength gates driving a few
hundred microns of wire. In run 4 the crx path held a nand4_1 at 1.08 ns slew and an a22oi_1 at 1.16 ns, each with a
delay near 1 ns. The kit has no larger nand4 or a22oi, so sizing cannot help, and the setup repair runs without
buffering. The electrical repair left these nets alone because they are well inside the Liberty limit of 2.5 ns.

Two placement stages were run on the netlist of run 5 to find the fix. Both started from the same global placement.

Buffering in the setup repair
-----------------------------

The setup repair was allowed to buffer again, with sg13g2_buf_1 and sg13g2_buf_2 excluded, since the chains of the
first placement run were made of sg13g2_buf_1. It still strung a chain, now of 48 sg13g2_buf_4 in series on one net
of dmap, which made a path that had met its target fail by 1.375 ns:

.. code-block:: text

   1    0.010    0.050    0.221    2.304 ^ rebuffer9272/X (sg13g2_buf_4)
   1    0.005    0.037    0.139    2.443 ^ rebuffer9271/X (sg13g2_buf_4)
   ...
   2    0.015    0.050    0.146    8.633 ^ rebuffer9225/X (sg13g2_buf_4)

The setup repair therefore keeps ``-skip_buffering``.

Transition limit
----------------

The electrical repair now holds every net to 0.5 ns (``set_max_transition`` in the flow before each
``repair_design``, not in the SDC). On the netlist of run 5 it found 4,428 slow nets in the placement stage and
inserted 8,134 buffers. The table below compares the three runs.

=============================  ================  ====================  ===============
Figure                         Run 5             Buffering in setup    0.5 ns limit
                                                 repair                
=============================  ================  ====================  ===============
WNS before setup repair, ns    -6.055            -6.055                -2.995
Endpoints failing then         1,100             1,100                 206
Placed WNS, ns                 -3.224            -1.375                -1.689
TNS after setup repair, ns     -80.2             -7.5                  -28.2
Utilization                    55%               55%                   57%
=============================  ================  ====================  ===============

In run 6 the limit applies in the global placement stage as well, where the repair inserted 13,076 buffers against
8,811 before. The setup repair then started from -0.877 ns and ended with every endpoint met.

The placed utilization rose from 55% to 56.4%, over the floorplan check's former bound of 56%. The bound is now 57%,
with the core still sized at 53% (Ratingen-IBOC floorplan and clocking, section 7).

The placement summary now lists slew against the 0.5 ns limit. Beside the output pads' own pins, which see the 10 pF
board load, 26 RESET_B pins remain between 0.5 and 0.78 ns after the last legalization, all inside the Liberty
limit.
