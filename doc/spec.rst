=======================================
Ratingen-IBOC demodulator specification
=======================================

Ratingen-IBOC is an eight-station AM IBOC (HD Radio) demodulator in IHP SG13G2. It sits between a head unit's
tuner, which channelizes eight AM stations, and the head unit's processor, which deinterleaves and decodes. For each
station the chip recovers the analog carrier, removes the analog host from the hybrid signal, decimates to the OFDM
sample rate, transforms and equalizes each symbol, and sends 4-bit soft bits weighted by channel state to the
processor. The processor can so follow seven background stations besides the tuned one. The part is specified for
125 °C junction temperature over 15 years.

This document is the plan of record: data flow, memories, clocks, resets, modes, pads and the floorplan. The
behaviour of each unit is specified bit for bit in the chapters that follow, and what is seen at the ports and
registers is specified in the interface specification (Ratingen-IBOC interface specification).

1. Data flow
============

1.1 Rates
---------

Every rate of the chip follows from the OFDM sample rate of AM IBOC, 46,511.7 S/s. The table below derives them.

=====================================  ==================  ====================================================
Quantity                               Value               Derivation
=====================================  ==================  ====================================================
OFDM sample rate                       46,511.7 S/s        AM IBOC
Core clock (core_clk)                  119.07 MHz          2,560 times the OFDM sample rate, 8.398 ns
Station-sample rate                    744,187.5 S/s       16 times the OFDM sample rate, 160 core cycles
Tuner clock (tnr_clk)                  37.21 MHz           50 byte slots per station-sample period, 26.874 ns
Front-end round                        152 core cycles     8 slots of 19 cycles, one station each
Front-end capacity                     783,355 rounds/s    5.3% above the nominal frame rate
OFDM carrier spacing                   181.69 Hz           46,511.7 / 256
Symbol                                 270 samples         256 plus a 14-sample cyclic prefix, 172.27 per second
Host clock (host_clk)                  14.884 MHz          core_clk / 8, 67.184 ns, one nibble per period
TAP clock (jtag_tck)                   10 MHz              asynchronous to every other clock
=====================================  ==================  ====================================================

1.2 Units
---------

The chip has one sign-off level, ``ratingen``. The top module ``ratingen`` holds the pad ring and the core
``ratingen_core``. The units are listed below in data-flow order.

=============  ==========  ======================================================================  ==================
Unit           Clock       Function                                                                Memories
=============  ==========  ======================================================================  ==================
tnr_rx         tnr_clk     frame alignment, byte to I/Q assembly, configuration packet parser       none
cdc_fifo       both        link FIFO of 32 station-samples, frame-granular write, packet store      none
tnr_agc_tx     tnr_clk     serial gain codes on tnr_agc                                             none
cfg_regs       core_clk    station registers, loop and equalizer settings, FIR coefficients         none
crx            core_clk    slot scheduler, per-station NCO, shared CORDIC, phase detector, loop     none
                           filter, AGC
hrg            core_clk    envelope FIR, remodulation, delay alignment, subtraction, derotation,    ENV, DLY0, DLY1
                           16:1 CIC decimator
ofdm_buf       core_clk    symbol framing into ping-pong buffers                                    FFT0 to FFT3
fft            core_clk    256-point FFT shared by the stations, in place                           FFT0 to FFT3
eq             core_clk    per-carrier channel estimates, CSI                                       EQ0 to EQ3
dmap           core_clk    4-bit soft bits weighted by CSI                                          none
host_tx        core_clk    packet framer, status packets, host_clk divider                          none
mbist          core_clk    March C- on all 11 macros, first-fail log                                BIST ports
jtag_tap       jtag_tck    IEEE 1149.1 TAP with IDCODE, BYPASS and MBIST registers                  none
=============  ==========  ======================================================================  ==================

Memories, clock gates, clock multiplexers and synchronizers sit behind the wrappers ``sram_256x64``,
``sram_512x32``, ``sram_512x64``, ``clk_gate``, ``clk_mux``, ``sync_2ff``, ``rst_sync`` and ``cdc_fifo``.

1.3 Carrier offset
------------------

The recovered carrier is removed from the signal that enters the FFT. The regenerated difference
y[n-D] = x[n-D] - r[n-D] still turns at the station's carrier offset, because the sample x comes from the delay
buffer as received. A fourth CORDIC operation (R3) therefore rotates y[n-D] by -theta[n-D] before the CIC. A station
50 Hz off centre would otherwise enter the FFT 0.275 of a carrier spacing off, leak about 22% of each carrier's
power into its neighbours and turn 104 degrees per symbol, which no per-carrier equalizer can undo.

2. Memories
===========

Eleven single-port macros with BIST ports hold the front end's history and the back end's symbols. Each wrapper ties
``A_DLY`` to 1, drives both clock pins from one branch, opens the BIST port to ``mbist``, and captures read data in a
flop beside the macro's pins. A read issued in one cycle is available from the wrapper two cycles later.

========  ==================================  ===============================================  ==========================
Instance  Macro                               Contents                                         Use
========  ==================================  ===============================================  ==========================
ENV       RM_IHPSG13_1P_256x64_c2_bm_bist     four 16-bit envelope samples a word              32 words per station
DLY0      RM_IHPSG13_1P_512x32_c2_bm_bist     sample I and Q                                   64 words per station
DLY1      RM_IHPSG13_1P_512x32_c2_bm_bist     carrier phase, gain code and flags               64 words per station
FFT0/1    RM_IHPSG13_1P_512x64_c2_bm_bist     bank A, two complex points a word                stations 0 to 3, 4 to 7
FFT2/3    RM_IHPSG13_1P_512x64_c2_bm_bist     bank B, two complex points a word                stations 0 to 3, 4 to 7
EQ0 to 3  RM_IHPSG13_1P_512x64_c2_bm_bist     H, noise estimate and CSI weight per carrier     two stations a macro
========  ==================================  ===============================================  ==========================

The read access time is 6.42 to 6.59 ns at the slow corner before the 5% derate, which leaves about 1.2 ns of the
8.398 ns period for wire, setup and skew. No logic sits between ``A_DOUT`` and its capture flop for that reason.

``A_BIST_EN`` switches the macro's internal clock multiplexer and has no timing arc in the Liberty view. It is
driven from a core_clk register in ``mbist`` and changes only when both ports have been idle for a cycle, with one idle
cycle after. While MBIST owns the macros the core, tuner and host-output domains are held in reset, because a March
pass leaves the contents undefined for the data path and both sides of the link FIFO must restart together.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The clocks are listed below. Their names are the SDC clock names.

==========  =================================  ==========  ======================================================
Clock       Source                             Period      Note
==========  =================================  ==========  ======================================================
core_clk    pad core_clk                       8.398 ns    core logic, macros, MBIST at speed
tnr_clk     pad tnr_clk                        26.874 ns   tuner link domain, insertion under 3.5 ns from its pad
jtag_tck    pad jtag_tck                       100 ns      TAP
host_clk    core_clk / 8, port host_clk        67.184 ns   forwarded with host_data and host_frame
scan_clk    pad core_clk in shift mode         40 ns       scan shift at 25 MHz
==========  =================================  ==========  ======================================================

The boundary registers of ``host_data`` and ``host_frame`` run on a second output of the host_clk divider, one
core cycle after host_clk (core_clk edges 3, 11 and 19). Their data change 8.4 ns after host_clk rises at the pins,
which leaves 67.184 - 8.4 - 30 = 28.8 ns of setup margin against the 30 ns budget and 8.4 ns of hold margin. A launch
from core_clk with an enable would be timed on the tightest edge pair and miss by about 24 ns.

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Every cell and net delay carries a 5% derate,
early and late.

3.2 Crossings
-------------

Samples and configuration packets cross from tnr_clk to core_clk through ``cdc_fifo`` with Gray-coded pointers. The
write pointer moves only by whole frames, and the read pointer by single samples. Gain codes cross from core_clk to
tnr_clk, and MBIST control and status between jtag_tck and core_clk, through request and acknowledge handshakes on
``sync_2ff``. Event pulses of the link cross as toggles. Each crossing is bounded by a maximum delay of at most
8.398 ns without clock latency, and its hold check is removed.

3.3 Resets
----------

Two reset pins exist. ``rst_n`` resets the core, tuner and host-output logic, each through its own ``rst_sync``.
``jtag_trst_n`` resets the TAP and its data registers only, which aborts a running MBIST and returns the macros to
their functional ports. With ``test_mode`` high every synchronized reset follows the ``rst_n`` pad directly, so that
scan shift cannot reset a domain. No port accepts a transfer while the logic behind it is in reset. The link ignores
bytes, ``host_frame`` and ``host_data`` stay low, and ``host_clk`` stops low. The interface specification states the
first cycle after each release.

3.4 Modes
---------

Three modes are signed off. They are fixed as follows.

=====  =========  =======  =====================================  =============================================
Mode   test_mode  scan_en  MBIST                                  Clocks
=====  =========  =======  =====================================  =============================================
func   0          0        off                                    core_clk, tnr_clk, jtag_tck, host_clk
shift  1          free     off                                    scan_clk only, tnr_clk registers on it
mbist  0          0        on, by case analysis on its register   core_clk, jtag_tck
=====  =========  =======  =====================================  =============================================

In the shift mode ``scan_en`` has no case analysis, so shift and capture paths are both timed on scan_clk. The
tuner and core registers then share one clock through the clock multiplexers, and none of the asynchronous
crossing exceptions of the functional mode applies there.

4. Pads
=======

The die is square with 52 pads, 13 on each edge, a seal ring and fill. Core supply pads are VDD and VSS, I/O supply
pads IOVDD and IOVSS. The edges are assigned as follows.

=====  ===================================================================  ==============================
Edge   Signals                                                              Supplies
=====  ===================================================================  ==============================
North  core_clk, rst_n (near the north-west corner)                         2 VDD, 2 VSS, 4 IOVDD, 3 IOVSS
West   tnr_clk, tnr_data[7:0], tnr_frame, tnr_agc                           1 VDD, 1 VSS
East   host_clk, host_data[3:0], host_frame                                 1 VDD, 1 VSS, 2 IOVDD, 3 IOVSS
South  jtag_tck, jtag_tms, jtag_tdi, jtag_tdo, jtag_trst_n, test_mode,      1 VDD, 1 VSS
       scan_en, scan_in[1:0], scan_out[1:0] (toward the south-west)
=====  ===================================================================  ==============================

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``. The board load is 10 pF on every output. The
output pad's Liberty tables stop at about 2.6 pF, so the outside pins are listed with that reason in the sign-off
configuration and held to the constraints' load.

5. Port budgets
===============

The tuner drives its outputs and captures ``tnr_agc`` slowly over a long board trace, so 17.5 ns (65% of the
26.874 ns period) is outside delay in both directions. That leaves 9.37 ns, less 0.81 ns of setup uncertainty, for
the pad, the tuner clock tree and the flop. The minimum input delay is 0 ns. With up to 3.5 ns of clock insertion
from the tnr_clk pad, hold at the tuner input flops needs data delay of about the insertion on each input.

The host outputs have 30 ns of outside delay against ``host_clk`` at its pin and a 10 pF load. Inputs are driven by
a cell no stronger than ``sg13g2_buf_4``.

6. Floorplan
============

The floorplan follows the data flow from west to east and then north to south. Its derivation (core area from the
synthesized netlist at 53% utilization, die outline, bands and channels, power grid widths) is given in the
floorplan document (Ratingen-IBOC floorplan and clocking).

.. include:: spec/front_end.rst
.. include:: spec/back_end.rst
.. include:: spec/link.rst
.. include:: spec/test.rst
.. include:: spec/verification.rst
.. include:: spec/clock_gating.rst
