.. ============================================================================
.. scan_shift.rst
.. Shift simulation through the scan chains
.. ============================================================================

=============================================
Shift simulation through the scan chains
=============================================

``scripts/check_scan_shift.sh`` writes the netlist of a placed database, holds test_mode and scan_en high with the
resets released, clocks core_clk at 25 MHz and shifts a 64-bit pattern into each chain. Every bit must leave the
chain's scan_out pad exactly as many cycles later as the chain has flip-flops. The simulation runs in Icarus with the
kit's cell, pad and memory models and takes about 3.5 minutes.

The first run, on the netlist of placement run 7 (commit adc9b7f), failed on both chains:

.. code-block:: text

   SCAN FAIL chain 1 bit 0: scan_out 0, expected 1
   SCAN FAIL chain 0 bit 0: scan_out 0, expected 1
   SCAN FAIL: 49 of 128 bits wrong

Every output bit was 0. In test mode each reset synchronizer passes its input straight to the domain, as design
review DR-5 requires, but the input of the functional, tuner and host synchronizers was the rst_n pad combined with
the MBIST hold. The hold flop is itself on a chain, so whatever value was shifted through it reset the data path in
the middle of the shift. The hold is now masked by test_mode in ratingen_core (commit 88f3748). With the reset input
forced high in the same netlist the check passed:

.. code-block:: text

   SCAN PASS: 64 bits through chain 0 (5107 flip-flops) and chain 1 (5106 flip-flops)

The check on the netlist rebuilt from commit 88f3748 is recorded in the run table.
