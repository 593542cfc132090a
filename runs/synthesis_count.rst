.. ============================================================================
.. synthesis_count.rst
.. First synthesis of the integrated RTL, counted by unit
.. ============================================================================

==========================
First synthesis, by unit
==========================

The integrated RTL was synthesized with the flow's synthesis script: slang front end, units kept as modules up to the
count, ABC mapping with the slow Liberty at 8,398 ps, then one flat netlist. Every register keeps its RTL name with
``_reg`` appended. The plan's estimate was 33,500 logic cells before buffers.

The count by unit is listed below (``build/flow/synth/synth_units.txt``), largest first.

================  ============  ========  =======  ===========  ==============
Instance          Module        Cells     Flops    Area um2     Plan estimate
================  ============  ========  =======  ===========  ==============
u_hrg             hrg           16,502    1,625    224,662      8,000
u_crx             crx           13,405    2,294    226,491      7,500
u_tnr_rx          tnr_rx        4,623     1,745    117,766      1,500
u_fft             fft           3,957     465      56,893       4,500 with
u_ofdm_buf        ofdm_buf      2,932     579      50,865       ofdm_buf
u_eq              eq            3,000     256      38,114       4,000
u_cfg_regs        cfg_regs      2,867     1,964    112,966      2,500
u_mbist           mbist         2,240     357      34,971       2,000 with
u_jtag_tap        jtag_tap      696       158      12,788       jtag_tap
u_dmap            dmap          1,544     205      23,218       1,500
u_host_tx         host_tx       1,236     286      24,010       1,200
u_tnr_agc_tx      tnr_agc_tx    537       111      9,968        300
11 SRAM wrappers  sram_*        684       640      34,318       500 with
4 rst_sync, gate  wrappers      26        8        659          the wrappers
Total                           54,249    10,693   967,689      33,500
================  ============  ========  =======  ===========  ==============

The flat netlist's clean-up then removes registers and gates whose outputs nothing reads across unit boundaries,
which leaves 53,857 standard cells (947,756 um2), of which 10,326 are flip-flops, beside 52 pads and 11 macros. That
is 1.6 times the plan's estimate. The front end (hrg and crx) holds 55% of the cells, and the register files (tnr_rx
with its FIFO, cfg_regs) a fifth of the flip-flops.

Consequences for the floorplan: the core comes out at 2,202 um for 53% utilization, against the plan's 2.15 mm, and
the die at 2,883 um (Ratingen-IBOC floorplan and clocking, section 1). Ties for registers without a reset, repair
buffers and the clock tree come on top of the 53,870 cells, so the instance count after placement approaches the
limit of 64,000 cells. This run did not go past synthesis.


=================================
Release 1.2, gated register banks
=================================

The clock gating of release 1.2 (Ratingen-IBOC demodulator specification, section 12) was synthesized with the
flow's unchanged synthesis script (``make synth`` on the RTL of the commit that adds this section). Release
1.1's figures are run 27's. The count by unit is listed below (``synth_units.txt``, before the flat clean-up).

=====================  =========  =========  =========  =========  ============  ============
Instance               Cells 1.1  Cells 1.2  Flops 1.1  Flops 1.2  Area um2 1.1  Area um2 1.2
=====================  =========  =========  =========  =========  ============  ============
u_crx                  13,401     11,149     2,293      2,310      231,656       214,618
u_hrg                  12,614     10,932     1,670      1,670      199,208       182,460
u_tnr_rx               3,201      3,448      1,745      1,745      115,105       114,611
u_cfg_regs             2,790      2,790      1,964      1,964      112,532       112,532
u_fft                  3,891      3,419      465        465        57,911        54,513
u_ofdm_buf             2,567      1,838      579        579        50,760        42,743
u_eq                   2,856      2,460      263        263        39,252        36,032
u_mbist                1,754      2,006      357        399        33,070        36,903
u_dmap                 1,418      1,156      207        207        23,753        20,379
u_host_tx              1,206      962        286        286        24,256        21,473
u_jtag_tap             658        653        158        158        12,799        12,710
u_tnr_agc_tx           358        291        111        111        9,322         8,511
11 SRAM wrappers       662        692        640        650        33,878        34,798
4 rst_sync, gate, mux  14         14         8          8          543           543
Total                  47,390     41,810     10,746     10,815     944,045       892,826
=====================  =========  =========  =========  =========  ============  ============

The flat netlist holds 41,474 standard cells (872,797 um2) against 47,054 (924,012 um2) in release 1.1, 5,580 cells
and 51,215 um2 fewer, beside 52 pads and 11 macros. Feedback multiplexers fall from 1,908 to 788 ``sg13g2_mux2_1``,
and most of the rest of the saving is feedback logic that ABC had merged into the gates ahead of the flip-flops. The
clock gates rise from 151 to 312 ``sg13g2_slgcp_1``. The flip-flops rise by 69 to 10,448: 17 CORDIC valid bits, 10
read-capture enables and ``abort_previous_q`` are new, and 41 are MBIST stage registers that synthesis had merged
into one copy while the three stages shared one clock. On three gated clocks they stay apart, so each stage group
keeps its own registers in its own channel. ``tnr_rx`` and ``jtag_tap`` did not change; their counts move by ABC's
choices on the whole netlist. The planned instance count and the sizing parameter (ENV_TAPS = 49) are unchanged.
