.. ============================================================================
.. bank_power.rst
.. Power of release 1.1 by unit and register bank
.. ============================================================================

==============================================
Power of release 1.1 by unit and register bank
==============================================

1. Method
---------

Release 1.1 (run 27, commit f77c3d0) draws 101.61 mW at the eight-station workload at the typical corner, of which
the clock network takes 41.27 mW and the flip-flops 37.51 mW (EM and IR record of release 1.1). The sign-off power
run writes the power of every instance (``power/instances.tsv``), and ``make bank-power`` groups it by register bank
and by unit on the same final database:

.. code-block:: text

   make bank-power CHECK_ODB=build/rel11/flow/final/ratingen.odb CHECK_SIGNOFF=build/rel11/signoff/ratingen

A bank is the set of flip-flops of one RTL register. Its clock power is the share of every clock buffer above it,
each buffer's power split evenly over the register and macro clock pins below it (39.52 of the 41.27 mW are reached
this way; the rest is the tuner and TCK pad drivers and the clock multiplexer). The feedback column counts a cell
that drives a flip-flop's D pin and reads its own output. Synthesis merged most feedback multiplexers into the logic
ahead of them, so most of their power stands in the logic column, where each combinational cell is counted to the
unit of the first register whose input cone holds it (2.35 mW of logic lies in no register's cone).

The enable activity of every bank comes from ``scripts/enable_activity.sh``. Yosys flattens the RTL to word-level
registers with their inferred enables, a counter is added for each load condition, and the bench's workload run
counts, over the power window that the bench reports (928,099 to 1,922,422 ns, 118,400 core_clk cycles), the clock
edges on which each bank loads. It counts 10,504 flip-flops against the 10,379 of the synthesized netlist, because
it does no constant or merge optimization. A per-station array loads one word at a time, so its figure is given per
word. The read captures have no enable in the RTL. Their activity is the read enable's duty at the macro pin in the
sign-off activity (ENV 0.60, DLY0 0.21, DLY1 0.26, FFT0 and FFT1 0.04, FFT2 and FFT3 0.0005, EQ0 to EQ3 0.004).

2. Power by unit
----------------

The power of each unit's flip-flops, their clock share, their feedback cells and the logic counted to the unit is
listed below.

=========================  =====  ========  ========  ===========  ========  ========
Unit                       Flops  Clock mW  Flops mW  Feedback mW  Logic mW  Total mW
=========================  =====  ========  ========  ===========  ========  ========
crx                        2,292  12.365    12.469    0.018        2.424     27.276
hrg                        1,670  9.149     10.183    0.049        4.796     24.177
fft                        465    2.419     2.438     0.007        1.132     5.996
ofdm_buf                   579    3.097     2.717     0.003        0.098     5.914
read captures (11 macros)  640    3.582     3.273     0.000        0.053     6.908
mbist                      357    1.807     1.845     0.000        0.765     4.417
host_tx                    286    1.525     1.327     0.003        0.065     2.919
eq                         263    1.383     1.128     0.001        0.139     2.651
dmap                       207    1.026     0.829     0.006        0.246     2.107
cfg_regs                   1,598  1.733     0.211     0.000        0.008     1.952
tnr_rx with cdc_fifo       1,745  0.897     0.693     0.000        0.158     1.748
tnr_agc_tx                 111    0.402     0.274     0.001        0.025     0.703
jtag_tap                   158    0.081     0.085     0.000        0.000     0.167
reset synchronizers        8      0.055     0.033     0.000        0.000     0.090
=========================  =====  ========  ========  ===========  ========  ========

3. Power by bank
----------------

The 40 largest banks by power are listed below. Generate loops of one kind are summed, and the load fraction is
then weighted by flip-flops. "Gated" marks banks that run today on a gated clock (the back end's ``be_clk``, which
is open in 118,350 of the 118,400 cycles of the window).

==========================================================  ============  =====  ==================  ========  ========  ========  =====
Bank                                                        Unit          Flops  Load fraction       Clock mW  Flops mW  Total mW  Gated
==========================================================  ============  =====  ==================  ========  ========  ========  =====
u_crx.u_cordic.g_stage[*].u_stage.out_x (16 banks)          u_crx         331    1.0000 (no enable)  1.752     2.372     4.124     no
u_crx.u_cordic.g_stage[*].u_stage.out_y (16 banks)          u_crx         329    1.0000 (no enable)  1.740     2.364     4.105     no
u_crx.u_cordic.g_stage[*].u_stage.out_z (16 banks)          u_crx         288    1.0000 (no enable)  1.519     2.019     3.538     no
u_hrg.u_fir.partial                                         u_hrg         384    0.0500              2.037     1.454     3.526     no
u_hrg.u_fir.history                                         u_hrg         208    1.0000 (no enable)  1.109     1.841     3.020     no
EQ[0-3].dout (4 banks)                                      EQ0-3         256    1.0000 (no enable)  1.491     1.325     2.816     no
FFT[0-3].dout (4 banks)                                     FFT0-3        256    1.0000 (no enable)  1.384     1.082     2.466     no
u_crx.u_loop.freq                                           u_crx         224    0.0062 per word     1.244     0.872     2.116     no
u_hrg.u_fir.g_lane[*].g_mac.u_mac.acc (3 banks)             u_hrg         108    0.9499              0.617     1.076     1.702     no
u_crx.u_loop.phase                                          u_crx         192    0.0062 per word     1.043     0.656     1.699     no
u_hrg.u_fir.g_lane[*].g_mac.u_mac.product_high (3 banks)    u_hrg         72     0.9499              0.409     0.778     1.191     no
u_hrg.u_fir.g_lane[*].g_mac.u_mac.product_low (3 banks)     u_hrg         72     0.9499              0.391     0.789     1.181     no
u_crx.u_agc.gain                                            u_crx         128    0.0062 per word     0.643     0.504     1.148     no
u_host_tx.shift                                             u_host_tx     116    0.0843              0.565     0.566     1.131     no
ENV.dout                                                    ENV           64     1.0000 (no enable)  0.354     0.526     0.881     no
u_crx.u_loop.lock_count                                     u_crx         80     0.0062 per word     0.450     0.409     0.859     no
u_hrg.u_fir.g_lane[*].g_mac.u_mac.operand_sample (3 banks)  u_hrg         48     1.0000 (no enable)  0.266     0.528     0.794     no
u_mbist.tag_q                                               u_mbist       74     1.0000 (no enable)  0.370     0.384     0.785     no
DLY[0-1].dout (2 banks)                                     DLY0-1        64     1.0000 (no enable)  0.353     0.339     0.693     no
u_ofdm_buf.saved_symbol                                     u_ofdm_buf    64     0.0000 per word     0.330     0.330     0.660     no
u_mbist.read_data_q                                         u_mbist       64     1.0000 (no enable)  0.329     0.330     0.659     no
u_mbist.log_syndrome_q                                      u_mbist       64     0.0000              0.328     0.329     0.658     no
u_ofdm_buf.number                                           u_ofdm_buf    64     0.0004 per word     0.311     0.326     0.637     no
u_ofdm_buf.port_data                                        u_ofdm_buf    64     0.1394              0.354     0.276     0.631     no
u_ofdm_buf.position                                         u_ofdm_buf    72     0.0004 per word     0.352     0.272     0.624     no
u_fft.lower_operand                                         u_fft         64     0.0767 per word     0.325     0.249     0.575     yes
u_fft.upper_operand                                         u_fft         64     0.0594 per word     0.334     0.237     0.571     yes
u_eq.port_data                                              u_eq          55     0.0173              0.291     0.227     0.518     yes
u_crx.u_sched.sample_count                                  u_crx         56     0.0062 per word     0.303     0.188     0.491     no
u_fft.u_multiplier.product                                  u_fft         32     0.9996 (no enable)  0.168     0.292     0.460     yes
u_fft.u_multiplier.sum_row                                  u_fft         32     0.9996 (no enable)  0.177     0.250     0.427     yes
u_tnr_agc_tx.hold                                           u_tnr_agc_tx  48     0.0063              0.236     0.181     0.417     no
u_host_tx.agc_copy                                          u_host_tx     48     0.0063              0.234     0.180     0.415     no
u_hrg.u_fir.g_lane[*].g_mac.u_mac.digit_double (3 banks)    u_hrg         24     1.0000 (no enable)  0.140     0.237     0.378     no
u_hrg.u_fir.g_lane[*].g_mac.u_mac.digit_single (3 banks)    u_hrg         24     1.0000 (no enable)  0.128     0.239     0.367     no
u_hrg.u_fir.g_lane[*].g_mac.u_mac.digit_negative (3 banks)  u_hrg         24     1.0000 (no enable)  0.129     0.222     0.351     no
u_ofdm_buf.saved_gain                                       u_ofdm_buf    32     0.0000 per word     0.177     0.165     0.342     no
u_ofdm_buf.saved_noise_init                                 u_ofdm_buf    32     0.0000 per word     0.177     0.165     0.342     no
u_ofdm_buf.saved_fft_shift                                  u_ofdm_buf    32     0.0000 per word     0.174     0.165     0.339     no
u_fft.u_multiplier.carry_row                                u_fft         27     0.9996 (no enable)  0.150     0.181     0.332     yes
==========================================================  ============  =====  ==================  ========  ========  ========  =====

The banks that already run on gated clocks load rarely and draw little: ``cfg_regs`` (1,598 flip-flops, 1.95 mW
with its clock share) and the link FIFO and packet store (1,640 of the 1,745 flip-flops of ``tnr_rx``, 1.75 mW in all, on a clock of a third
the core rate). The other 6,700 flip-flops
are clocked in every cycle, and most of them load in under a tenth of the cycles.

4. Expected power of the gating plan
------------------------------------

The clock gating plan (section 12 of the specification) was chosen from these tables. A gated bank is taken to draw
its leakage only when its gate is closed (0.13 uW a flip-flop, as the gated banks of ``cfg_regs`` draw) and to stop
its share of the leaf buffers (23.0 of the 39.5 mW of the clock network) in the same share of cycles. The trunk and
the upper tree (16.5 mW) are taken to stay, and each gate adds 1.5 uW. The saving by group is listed below.

==================================  ======  =========
Group                               Flops   Saving mW
==================================  ======  =========
CORDIC pipeline, valid bits         1,075        8.60
crx banks with an enable            1,168        7.82
hrg banks with an enable              966        6.22
read captures (ENV excluded)          576        4.36
ofdm_buf                              535        3.87
mbist                                 341        2.72
fft banks                             286        1.75
eq banks                              239        1.64
host_tx banks                         218        1.45
dmap banks                            196        1.26
host_tx error counters                 48        0.38
tnr_agc_tx ``hold``                    48        0.31
Total                               6,146       40.38
==================================  ======  =========

The plan is expected to give about 61.2 mW for the chip at the workload, and about 38.4 mW for the clock network
and the flip-flops together, against the targets of 80 mW and 55 mW. These figures are estimates from release 1.1's
power table, with the activity of release 1.1.

5. Cells added by the flow
--------------------------

The synthesized netlist of release 1.1 holds 46,991 standard cells and its final database 68,636, antenna diodes
included (fill cells, pad fillers and bond pads excluded). ``scripts/flow_additions.py`` compares the stage databases
of run 27's build, names every added cell by the stage and the command that placed it, and replays each stage's
electrical repair twice, once with the flow's limits and once with the kit's Liberty limits alone. Every count agrees
with the stage logs. The run took 30 minutes on one thread:

.. code-block:: text

   make flow-additions ADDITIONS_FLOW=build/rel11/flow

A cell is required when a limit of the kit (the fanout limit of 8, the Liberty transition and capacitance limits,
the SRAM pins' 0.595 ns, the antenna rule), a timing check of a mode or a sign-off rule asks for it, and avoidable
when none does. The added cells are listed below by kind.

======================================================  ======  ========  =========
Kind                                                    Cells   Required  Avoidable
======================================================  ======  ========  =========
Tie cells (fanout 8 over 5,623 tie loads)               717     704       13
Fanout trees of scan_en, resets, test_mode, logic nets  5,752   5,752     0
Electrical repair, global placement                     7,685   1,363     6,322
Electrical repair, placement                            949     68        881
Electrical repair, clock tree stage                     53      0         53
Electrical repair, global route                         541     15        526
SRAM input and output buffers                           1,503   1,503     0
Clock trunks, taps and tree buffers                     2,618   2,618     0
Clock tree dummy loads                                  192     0         192
Clock tap balance delays                                49      49        0
Hold buffers, functional mode                           865     824       41
Hold buffers, shift mode, scan_en delays, launch legs   484     484       0
Scan lockup latch                                       1       1         0
Antenna diodes                                          240     240       0
Setup repair and the ECO stage (sizing and swaps only)  0       0         0
Total                                                   21,649  13,621    8,028
======================================================  ======  ========  =========

The flow's own 0.5 ns transition limit asked for 7,782 of the 8,028 avoidable cells. With the kit's limits alone
the repair of global placement inserts 7,115 buffers instead of 13,441. Most of the rest are the clock tree
builder's dummy loads and 41 hold buffers on the five host-launch registers, which only a session holding both
corners sees. Release 1.2's target is therefore at most 4,014 avoidable cells on its final database.

The nets that took the most repair buffers in global placement show the causes. ``scan_en`` (10,221 loads, 1,843
buffers) and the synchronized resets (``func_rst_n`` 5,176 loads, 926 buffers) need their fanout trees under the
kit's limit of 8. The 23 bits of the MBIST data-in broadcast (``bist_din``) each run 3.5 mm from one single-strength
gate to all 11 macros and took 27 to 31 buffers each, against 7 or 8 with the kit's limits. Of the logic-only nets,
4,420 took 7,838 buffers, of which 4,703 only for the 0.5 ns limit, because the synthesis mapping drives them with
single-strength gates over long wires.

6. Release 1.2 measured
-----------------------

Run 33's routed database with the gated RTL (eleventh pass record, section 4) draws 59.03 mW at the same workload.
``make bank-power`` on it gives the units below, against release 1.1's totals of section 2. The clock network and
the flip-flops came to 37.18 mW against the plan's 38.4 mW, and the chip to 59.03 mW against the plan's 61.2 mW.

=========================  =====  ========  ========  ========  ========  ==============
Unit                       Flops  Clock mW  Flops mW  Logic mW  Total mW  Release 1.1 mW
=========================  =====  ========  ========  ========  ========  ==============
u_hrg                      1670   5.589     7.309     4.488     17.402    24.177
u_crx                      2309   4.610     3.569     1.711     9.891     27.276
u_fft                      465    2.249     1.707     1.146     5.102     5.996
u_cfg_regs                 1598   2.325     0.214     0.009     2.548     1.952
u_tnr_rx                   1745   1.077     0.696     0.155     1.928     1.748
u_ofdm_buf                 579    1.241     0.283     0.065     1.590     5.914
u_host_tx                  286    0.786     0.199     0.019     1.005     2.919
u_eq                       263    0.487     0.180     0.106     0.774     2.651
u_dmap                     207    0.314     0.221     0.241     0.777     2.107
u_tnr_agc_tx               111    0.381     0.094     0.029     0.505     0.703
u_mbist                    399    0.350     0.061     0.580     0.992     4.417
u_jtag_tap                 158    0.081     0.085     0.000     0.167     0.167
read captures (11 macros)  650    1.161     0.859     0.126     2.146     6.908
=========================  =====  ========  ========  ========  ========  ==============
