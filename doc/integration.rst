===============================
Ratingen-IBOC integration notes
===============================

Ratingen-IBOC is delivered as a complete chip with its pad ring, seal ring and fill. These notes cover what a board
and a head-unit processor need beyond the interface specification (Ratingen-IBOC interface specification).

1. Supplies
===========

The core runs from VDD at 1.2 V nominal (1.08 V to 1.32 V) and the pads from IOVDD at 3.3 V. Five VDD and five VSS
pads feed the core ring, at least one pair on every edge, and the I/O ring has its own IOVDD and IOVSS pads on the
north and east edges. Every supply pad must be bonded, because the static IR-drop and current-density sign-off
assumes current from all of them.

The table below lists the supply pads by edge.

=====  ===  ===  =====  =====
Edge   VDD  VSS  IOVDD  IOVSS
=====  ===  ===  =====  =====
North  2    2    4      3
West   1    1    0      0
East   1    1    2      3
South  1    1    0      0
=====  ===  ===  =====  =====

2. Clocks
=========

``core_clk`` must be 119.07 MHz from a board oscillator, 2,560 times the OFDM sample rate. The chip makes no clock
of its own beyond ``host_clk``, which is core_clk divided by 8. ``tnr_clk`` (37.21 MHz) and ``jtag_tck`` (up to
10 MHz) are asynchronous to core_clk and to each other. The front end has 5.3% of capacity above the nominal frame
rate, so a tuner clock up to about 5% fast is absorbed without frame loss.

3. Reset and start-up
=====================

``rst_n`` must be held low for at least 4 cycles of core_clk and of tnr_clk while both clocks run. After release
every register holds its reset value, the eight stations are enabled, and the chip starts demodulating as soon as
whole frames arrive. ``jtag_trst_n`` may be tied low on a board that does not use the TAP. It resets only the TAP.

``test_mode`` and ``scan_en`` must be tied low in the application.

4. Board loads and timing
=========================

Every output is specified for 10 pF. The host side samples ``host_data`` and ``host_frame`` on the rising edge of
``host_clk`` with 30 ns of outside delay. The tuner samples ``tnr_agc`` and drives ``tnr_data`` and ``tnr_frame``
on tnr_clk, with 17.5 ns of outside delay in both directions.

5. Memory test
==============

MBIST is started through the TAP (Ratingen-IBOC specification, section 10). While it runs, the data path, the link
and the host output are held in reset, so the processor sees no packet and the tuner sees no gain code word. A full
run of all 11 memories takes 3.1 ms.
