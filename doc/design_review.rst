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

3. Review of the release 1.2 power plan
=======================================

The release 1.1 power record showed the clock network and the flip-flops at 78.8 of 101.6 mW, so release 1.2 gates
most register banks (section 12 of the specification) and shrinks the outline with the cells (section 1.1 of the
floorplan document). The change was checked against the released project before the plan was written (DR-12 to
DR-15). The plan and the new outline then went, before any RTL, to three reviewers who had no part in them and got
only the requirements, the specification and the plan. Each worked one kind of case: ordinary operation (OP), limits,
errors and mode changes (LM), and budgets (BU). Their findings are listed below.

=====  ========  =========================================================  ============================================  ===========================================
Case   Severity  Failing case                                               Fix                                           Covered by
=====  ========  =========================================================  ============================================  ===========================================
DR-12  high      The bench alone catches 26 of 30 mutants. Two survivors    A survivor gets its cause in the record and   mutants group of the sign-off command on
                 sit in banks that may be gated, and gated enables draw     may get a better test in an extra bench of    the gated RTL; misses stay in the pending
                 new mutants, so one new survivor gives 25 of 30.           new files, which does not count at a          list with their cause
                                                                            release; the miss stays pending.
DR-13  medium    The cap on cells added by the flow counted 3,384 hold      The flow's additions are counted by kind on   flow additions count of release 1.1 (bank
                 buffers of a dropped 0.2 ns trial, and much of the rest    release 1.1, and the target is half of the    power record); the count on release 1.2's
                 is required by the fanout limit, ties and the SRAM         cells that no limit of the kit requires.      final database
                 pin slew.
DR-14  medium    The plan counted six clock gates. The design has about     Premise corrected; the expected power is      bank power record of release 1.1 (section
                 170, which clock about 3,600 of 10,379 flip-flops.         stated from the measured table before the     12.7 of the specification)
                                                                            RTL.
DR-15  medium    Only the gating plan went to one reviewer, and the west    Plan and outline to three reviewers, one      this table; floorplan check on the new
                 strip and channel rows would shrink unchecked.             kind of case each, with severity.             outline
OP-1   high      The CIC's registers load in different cycles of its        One gate per load condition; the table's      lockstep check, bench runs carrier, regen
                 sequence; one gate on ``run_now`` would write i2, i3 and   CIC row restated.                             and workload
                 the combs on the wrong edge.
OP-2   high      The saved parameters enabled at symbol start take the      Enable is the queue entry of the station      lockstep check, bench run regen
                 previous symbol's number and a preset's old NOISE_INIT.    (completing sample, no job queued or
                                                                            running).
OP-3   medium    A valid bit on its own stage's gated clock never clears,   Valid bits and capture enables run on the     power run of release 1.2 (CORDIC bank
                 so the CORDIC gates would open in every cycle and the      free clock; listed in the free-clock table.   activity)
                 7.5 mW saving would be lost unseen.
OP-4   low       Counts wrong: about 150 gates, not 300; read captures      Table and outline corrected; ENV stays on     this table; synthesis count record
                 640 flops; ENV at 0.60 is not below 0.6; valid bits add    the free clock.
                 flops.
OP-5   low       Small banks missing from both tables (tnr_rx assembly and  ``nibble_q`` gated; the tuner-side banks and  section 12.2 of the specification
                 CRC, cdc_fifo read pointer, host_tx ``nibble_q``, the      the FIFO pointer listed with their reason;
                 cfg_regs packet latch).                                    the packet latch is already gated.
LM-1   high      An MBIST gate open only on reads and steps stops the       Enable is MBIST busy from start to done, or   bench runs mbist and rst_tap; MBIST fault
                 controller after its last operation: the last compare,     a change of the synchronized request or       injection check; netlist March C-
                 the release of A_BIST_EN and done never happen.            abort.
LM-2   medium    The back end is clocked in reset today (be_busy high in    Back-end enables also hold while the back     four-state reset check, bench run rst_core
                 reset); new back-end gates on be_busy and a condition      end's synchronized reset is asserted.
                 would stop it.
LM-3   low       Saved parameters on "symbol start" (as OP-2).              As OP-2.                                      As OP-2.
LM-4   low       The MBIST bank spans four clock regions, but one gated     One gate for the controller and one for       clock tree stage, floorplan check
                 net may serve at most two channels.                        each of the three stage groups.
BU-1   high      A chain ends in channel D among gated eq banks; the flow   No chain ends on a gated register; the flow   scan shift simulation on the final netlist,
                 hangs the end register on its tap, so a gated one would    picks the last free register.                 sign-off crossings
                 load in every cycle.
BU-2   medium    Gating ``tnr_agc_tx.word`` on the tuner clock lengthens    ``word`` stays on the free tuner clock.       sign-off timing, own tnr_clk insertion
                 the tree to ``tnr_agc_q`` to about 3.8 ns against 3.5 ns,                                                check
                 for 0.13 mW.
BU-3   medium    At the new outline a band moved by up to two rows cannot   Middle bands may move three rows, band A      floorplan run and check at the new outline
                 always leave 4.3 um of its pin cell outside the macro.     six rows inward; the floorplan fails when
                                                                            no move serves.
BU-4   low       Section 12.3 moved a two-channel gate into the channel     The strip rule of the floorplan document      clock tree stage
                 with most flops, which puts a clock net across a band.     applies.
BU-5   low       Counts (as OP-4); at most 4,000 feedback multiplexers go,  Outline table corrected.                      synthesis count record
                 not 5,000.
=====  ========  =========================================================  ============================================  ===========================================

The reviewers worked these cases without finding a fault: the activity figures from the slot grid, the loop and
scheduler write cycles, every reader of the CORDIC and of the read captures, the AGC hand-off, station disable and
NCO presets while off, saturation, asynchronous reset assertion and synchronous release, the FIR partial ring
without reset, shift and capture with the new gates on ``scan_en``, the link's error paths and the error counters,
the tuner clock at 100 ppm, enable timing at the slow corner (at least 4.8 ns to spare), ``scan_en`` at the new
gate pins, skew and hold within a region (repairable), the host outputs, the outline arithmetic (utilization 54.2% if
the growth stayed at 1.322), the pad slot pitch at the new die side (178.9 um), the Metal5 room for the gated
trunks, and the grid's current density and IR drop at the expected power.

The tests and runs named in the last column belong to release 1.2. On the gated RTL the lockstep check, the locked
bench runs, the mutants, the four-state reset check and the MBIST fault injection pass (Release 1.2 RTL record), and
on run 33's routed database gate-level simulation, the equivalence checks, crossings, power and IR pass. The bars of
DR-12 hold at 27 of 30 and 19 of 20. The floorplan check passed at the new outline (BU-3), and the chain ends avoid
gated registers (BU-1). On run 37's routed database (twelfth pass record, section 5.1) the chain ends, each on a
buffer of its own from the spine and under the clock offset of the sign-off configuration, meet the port skew and
clock slew limits (``clocks``, 21 of 21), and power, IR, gate-level simulation, the equivalence checks and crossings
pass; its sign-off timing misses setup in a MAC lane, hold into the host data registers and shift hold at the link
FIFO, as that record gives. The netlist March C- and the flow additions count on a final database have not run,
since release 1.2 has no final database yet. Since the mends of the thirteenth pass, the lockstep check fails in 6 of
11 runs, each from its first memory test start on, which the mend puts one core cycle after release 1.1's (thirteenth
pass record, section 3).
