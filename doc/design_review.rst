===========================
Ratingen-IBOC design review
===========================

The plan was reviewed before any design work, from the requirements and the plan alone. Each finding was worked as
a concrete case through the plan, and the plan was fixed before the RTL was written. A second review of the plan
added the cases SR-1 to SR-4. The status column names the test or run that covers each case, and says plainly when
that test has not yet passed.

1. Findings
===========

The findings of the first review are listed below.

=====  ========  =========================================================  ============================================  ===========================================
Case   Severity  Failing case                                               Fix                                           Covered by
=====  ========  =========================================================  ============================================  ===========================================
DR-1   high      A 160-cycle round equals the nominal frame period, so a    Free-running grid of 19-cycle slots, rounds   bench runs ppm_fast and ppm_slow (no drop),
                 tuner clock 100 ppm fast fills the FIFO in about 50 ms     of 152 cycles that start only when a whole    saturation (station_sample_cycles)
                 and frames are dropped.                                    frame waits, 5% spare capacity.
DR-2   high      A round's tail runs into the next round. A skipped round   Rounds start on slot boundaries only, every   bench run regen (every slot offset, skipped
                 dropped it, and a round started off the grid collided      operation carries its own valid bit, a        rounds, data packets against the model)
                 R1 of station 1 with R2 of station 7.                      skipped round suppresses only its own head.
DR-3   high      jtag_trst_n during an MBIST write switches A_BIST_EN       A_BIST_EN from a core_clk register, changed   bench run rst_tap
                 with no timing arc: runt clock or mixed write, and the     with both ports idle, abort finishes the
                 data path then runs on March patterns.                     access, core held in reset during MBIST.
DR-4   high      A strobe one byte early or missing shifts every later      Write pointer published only for a whole,     bench run link
                 station, and a cut packet half-writes registers.           well-framed frame; cut or failed packets
                                                                            discarded before any write.
DR-5   medium    Reset synchronizers on the chains clear a domain in the    Synchronized resets bypassed to the rst_n     scan shift simulation (own script) on run 25's
                 middle of scan shift.                                      pad when test_mode is high.                   final netlist, 64 bits through both chains
DR-6   medium    TAP capture in the cycle where done rises reads "done,     Start is one acknowledged request cleared by  bench runs rst_core, rst_tap, mbist (stuck
                 no fail"; rst_n during a run leaves a pending start.       either reset; log frozen before done; done    DLY cell logged); MBIST fault injection
                                                                            and fail flags through sync_2ff.              check (own script)
DR-7   medium    Full-scale input gives a CORDIC in-phase output of         Envelope scaled before ENV; the K-squared     model cancellation figure; bench runs regen
                 76,313, and R1 with R2 scale the host by K squared.        gain corrected in the data path.              and workload against the model
DR-8   medium    An even tap count has a half-sample group delay that the   ENV_TAPS is odd.                              model cancellation figure at 5 kHz
                 whole-sample delay cannot match (about -33.5 dBc).
DR-9   high      A 2.15 mm core does not fit a 2.65 mm die with seal ring,  Die derived from the synthesized core, about  floorplan run, utilization script
                 bond pad, I/O cell and core ring.                          core + 680 um.
DR-10  medium    Host outputs launched from core_clk are timed on the       Boundary registers on a second divider        sign-off timing of host outputs, func mode,
                 tightest edge pair and miss setup by about 24 ns.          output one core cycle after host_clk.         run 25 (+24.665 ns at the slow corner)
DR-11  medium    The instance estimate of 39,000 to 41,000 exceeds the      Estimate restated in instances; the first     first synthesis count in the run records
                 32,000 of the requirements.                                synthesis decides ENV_TAPS, never padding.
=====  ========  =========================================================  ============================================  ===========================================

The runs named for DR-1 to DR-4, DR-6 to DR-8 and DR-11 pass, and the floorplan check of DR-9 passes on the
placed and on the final database (52.90% on run 25, commit eb64144). The scan shift simulation of DR-5 passes on run
25's final netlist, 64 bits through chains of 5,111 and 5,110 flip-flops. The sign-off timing of DR-10 passes on run
25 in func mode at every corner, and the host outputs' worst setup slack is +24.665 ns at the slow corner on the
sign-off extraction (``make board-timing``).

One point was not taken. Clock insertion does not cancel out of the tuner port budgets, because the budgets at pads
are timed against the clock at its pin and the requirements count the clock tree inside the tuner's 35%.

2. Second review
================

The cases of the second review are listed below.

=====  ========  =========================================================  ============================================  ===========================================
Case   Severity  Failing case                                               Fix                                           Covered by
=====  ========  =========================================================  ============================================  ===========================================
SR-1   high      A station 50 Hz off centre enters the FFT 0.275 of a       A fourth CORDIC operation (R3) rotates        model offset figure; bench runs carrier and
                 carrier off, because the subtraction uses the raw          y[n-D] by -theta[n-D] before the CIC.         workload with off-centre stations
                 sample: about 5 dB signal to interference.
SR-2   high      Scan capture is timed in no mode, so hold between the      Shift mode leaves scan_en free, so capture    sign-off timing, shift mode
                 tuner and core registers, which share the scan clock,      paths are timed on scan_clk, with no
                 is never checked.                                          asynchronous exception in that mode.
SR-3   medium    Power activity averaged over the workload run shows the    Power is taken from a window of the workload  sign-off power, ir; workload figures
                 FFT and equalizer at about a twentieth of their busy       in which all stations acquire and the FFT     busy_start_ns and busy_end_ns
                 power, so IR and EM pass at a lower figure.                and equalizer both work.
SR-4   high      MBIST resets the core side of the link FIFO while the      The MBIST hold also resets the tuner domain   bench run mbist (entry, exit and abort with
                 tuner side keeps writing; old entries are read as new      through its own synchronizer.                 traffic)
                 after MBIST.
=====  ========  =========================================================  ============================================  ===========================================

The runs named for SR-1 and SR-4 pass. The power and IR analysis of SR-3 passes on run 26's final database with the
workload of release 1.1, in which all eight stations acquire (101.61 mW, IR drop 0.966% on VDD and 0.846% on VSS
over the busy window, in which the FFT transforms 71.6% and the equalizer runs 28.1% of the time, EM and IR record
of release 1.1). The workload run checks from the pins that the window holds those conditions. Release 1.0's
window held seven acquiring stations (EM and IR record of run 25). The shift-mode timing of SR-2 is run at every sign-off. On run 25 its setup
(+1.172 ns at the slow corner) and its hold (+0.058 ns at the fast corner) pass in every corner, the tuner FIFO's
event synchronizer paths that missed on run 20 among them.
