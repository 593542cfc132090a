.. ============================================================================
.. synthesis_delay.rst
.. Delay-driven technology mapping and its target
.. ============================================================================

============================================
Delay-driven mapping, placement runs 5 and 6
============================================

Cause
-----

Synthesis mapped with ABC under a script of its own (``map -B 0.9`` followed by sizing). ABC takes the delay target
only where a script holds the ``{D}`` placeholder, and this one held none, so every path was mapped for area. The
adders came out as ripple chains, and the worst CORDIC path of placement run 4 ran through a chain of nor2 and inv
pairs.

Run 5
-----

The custom script was dropped for ABC's own delay script at the core period (``-D 8398``), and ``$alu`` and
``$lcu`` were mapped as Kogge-Stone adders. The netlist shrank from 50,608 to 45,191 cells, but placed timing got
worse. Without a constraints file ABC's script has no buffering and no sizing step, and the target of 8,398 ps
counts neither the register's clock to output, setup and uncertainty nor any wire. Paths that ABC saw as meeting it
were mapped for area, and the accumulator of dmap came out as a 33-bit chain of a221oi and o21ai cells:

.. code-block:: text

   u_dmap   -3.224  u_core.u_dmap.step[0]_reg/Q -> u_core.u_dmap.z_value[32]_reg/D
   u_crx    -1.255  u_core.u_crx.u_sched.count[17]_reg/Q -> u_core.u_crx.u_cordic.stage_y[355]_reg/D
   u_fft    -0.798  u_core.u_fft.u_multiplier.product[1]_reg/Q -> u_core.u_fft.twiddled[31]_reg/D

Fix
---

ABC now gets a constraints file (driver sg13g2_buf_4, load 6 fF), which adds its buffering and sizing steps, and a
target of (8,398 ps - 1,200 ps) x 0.8 = 5,758 ps. The 1,200 ps cover clock to output, setup and uncertainty at the
slow corner, and the factor leaves a fifth of the rest for placed wire. ABC's own estimate of the worst path per unit
then stays under the target, with hrg closest:

=======  ==========  =======  ==========  =======  ==========
Unit     ABC ps      Unit     ABC ps      Unit     ABC ps
=======  ==========  =======  ==========  =======  ==========
hrg      5,730       fft      4,915       crx      4,616
dmap     5,399       eq       4,912       mbist    3,622
=======  ==========  =======  ==========  =======  ==========

Run 6 took this netlist with the slew limit of the electrical repair (repair record) through detailed placement on
65a307b, whose crx and eq already carried the first RTL fixes, together with a CIC change not yet committed.

=============================  ===========  ===========  ===========
Figure                         Run 4        Run 5        Run 6
=============================  ===========  ===========  ===========
Synthesized cells              50,608       45,191       47,360
Synthesized area, um2          919,021      909,418      926,306
Placed WNS, ns                 -1.549       -3.224       +0.027
Placed TNS, ns                 -69.10       -79.17       0
=============================  ===========  ===========  ===========

The tighter target costs 2,169 cells and 17,000 um2 against run 5. The synthesized count is now close to 1.5 times
the planned 32,000 instances, which is the sign-off bound for synthesized cells. ABC's buffering step alone puts
2,250 sg13g2_buf_1 into the netlist. A trial on the RTL of run 6 without that step came to 45,107 cells, but left
the dmap accumulator at -0.585 ns after placement against +0.054 ns with it, so the step stays.
