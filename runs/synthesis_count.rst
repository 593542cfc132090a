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
