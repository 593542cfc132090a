.. ============================================================================
.. sram_liberty.rst
.. SRAM Liberty with a capacitance limit in farads
.. ============================================================================

=======================================
SRAM Liberty, capacitance limit in farads
=======================================

The first timing-driven placement of the development stand-in stopped in the resizer:

.. code-block:: text

   [ERROR RSZ-0169] Max cap for driver u_core.FFT3.u_sram/A_DOUT[9] of type
   RM_IHPSG13_1P_512x64_c2_bm_bist is unreasonably small 0.000pF.

The installed flow's copies of the 256x64 and 512x64 Liberty give A_DOUT ``max_capacitance : "6.4e-14"``, a value in
farads, in files whose capacitance unit is the picofarad. The kit's own copies in
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib`` give 0.064 and differ in nothing else. The flow reads every macro
view from the kit since then, and the LEF files of both sources are identical.

Sign-off looks up a kit macro in the installed flow's folder first, so its electrical check would hold every A_DOUT
pin to the limit in farads. The sign-off configuration has to name the kit's Liberty for the two macros, or list
their A_DOUT pins with this reason. That is open.
