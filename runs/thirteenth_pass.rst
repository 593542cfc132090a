.. ============================================================================
.. thirteenth_pass.rst
.. Status cadence, MBIST abort order, rst_n in capture, run 41
.. ============================================================================

=====================================================================
Thirteenth pass: status cadence, memory test abort order, run 41
=====================================================================

Three faults were found after run 39: a due status packet held back by the discard of a disabled station's symbol,
a memory test abort that lagged the start request by a jtag_tck edge, and the shift mode's rst_n exception, whose
reason did not cover capture. The first two are mended in the RTL, the third by a pattern rule and its written
reason. Run 41 is ``make signoff`` from a clean checkout with the mends. OpenROAD 26Q2, signoff 1.6d, 15 cores.

1. Changes
----------

The commits of this pass are listed below.

============  =================================================================================================
Commit        Change
============  =================================================================================================
40f35f3       host_tx starts a due status packet in the discard state too, and loads the header shift register on
              status_start. jtag_tap registers the abort from its next state and the ABORT bit being taken.
              mbist accepts a start one core cycle after it first sees the request, and its controller clock
              gate opens in that cycle. The shift mode's rst_n exception and the integration notes' table of scan
              pins state the capture rule (section 4).
e447e60       Two benches of their own (section 2). The chain-end offset names run 41's chain 0 end.
ab91f07       A proof of the memory test's start and abort order, with its self-test, in CI (section 2).
============  =================================================================================================

2. Benches
----------

Both benches stand beside the locked bench as ``[[extra_bench]]`` entries, so the sign-off command runs them in its
coverage and mutant checks (every run must pass with no mutant on), in CI and in ``make signoff``.

=====================  ===========================================  ==============================================
Run                    RTL before the mend (9382f68)                RTL of 40f35f3
=====================  ===========================================  ==============================================
host_status            status packets 33 and 34 459.00 host         66 intervals over 286.5 us, the widest exactly
                       periods apart, expected 64                   64.00 host periods
start_with_abort       a run starts and is aborted: host_clk stops  no run, DONE 0, BUSY 0, ABORTED 0, PENDING 0,
                       4 cycles after Update-DR, the status         the status sequence goes on
                       sequence restarts at 0, DONE 1, ABORTED 1
start_clearing_abort   no run, DONE 0, BUSY 0, ABORTED 0,           the run starts (pins low 11 cycles after
                       PENDING 0 for 190 us                         Update-DR), DONE 1, ABORTED 0
abort_tck_stopped_rti  host output still held 200 cycles after the  host_clk again 28.9 cycles after the abort,
                       abort, released 28.8 cycles after TCK        DONE 1, ABORTED 1
                       restarted
abort_tck_stopped_tlr  as above                                     host_clk again 28.5 cycles after the abort,
                                                                    DONE 1, ABORTED 1
=====================  ===========================================  ==============================================

The figures of the middle column come from direct Verilator runs with the sign-off command's flags. The sign-off
command's coverage check on the old RTL stops on the first of them::

   error run: run test=host_status of host_status_tb does not pass: BENCH FAIL host_status: status packets 33 and
   34 (143045.1 and 173882.6 ns) 459.00 host periods apart, expected 64

On 40f35f3 with the benches, coverage passes (99.08% of lines, 97.79% of branches) and the mutants pass, 28 of 30
and 19 of 20 with every bench, 26 of 30 and 19 of 20 by the design's own bench alone. The locked bench passes, 16
of 16.

The discard cannot be seen at the pins, since station 0 is disabled. host_status uses station 1 as a witness whose
symbol completes one decimated sample after station 0's, so its packet follows station 0's whole job, and requires
that packet more than 25,000 core cycles after the first status packet at the new rate (about 19,300 with no job
ahead and 30,800 with one). The bound rests on the back end's timing.

In RTL simulation the two bits of ``u_sync_control`` always resolve in the same cycle, so no bench reaches the case
in which the request is seen a cycle before the abort. ``make check-mbist-order`` proves it with SymbiYosys on
``mbist`` as written, with a synchronizer model in which each bit may arrive a core cycle late and the TAP's outputs
change at most every three core cycles (TCK is about twelve). A request raised with the abort is never accepted, and
a request raised as the abort falls is accepted within five cycles, both by k-induction in a few seconds. Five covers
reach both orders of resolution. The self-test proves the start judged without the extra cycle and passes because
that proof fails: a start is accepted at step 11, with the request bit resolved before the abort bit. The proof
covers one reset at the start only.

3. Lockstep with release 1.1
----------------------------

``make check-lockstep`` runs every bench run with release 1.1's RTL beside the working RTL. On 40f35f3 it fails in 6
of 11 runs (regen, rst_core, rst_tap, mbist, workload, agc_step). In each the first difference is the start of a
memory test run, one core cycle later than in release 1.1, for example in regen::

   LOCKSTEP MISMATCH 4034.040 ns host_clk reference 0 new 1
   LOCKSTEP MISMATCH 4083.528 ns ENV.A_BIST_EN reference 1 new 0

The one-cycle delay is the mend of section 1, and the reference is release 1.1's RTL, which has the fault. The
other five runs match in every cycle. The check stays in as it is, with this listed miss.

4. rst_n in scan capture
------------------------

With test_mode high, rst_n reaches the asynchronous reset of every chain register directly. The shift mode kept a
bound on its paths and removed its removal check, with a reason that spoke only of shift. The mend takes the
second of the two ways open: pattern generation changes rst_n only in capture cycles that have no scan_clk edge,
which the integration notes' table of scan pins now states, and that rule is the written reason of the exception in
``constraints/shift.sdc`` and of the shift mode's reset crossing entry. The constraints themselves are unchanged.

5. Run 41
---------

Run 41 is ``make signoff SIGNOFF_ARGS="--record -j 8"`` from a clean checkout of 40f35f3 with an empty build folder,
started at 23:45. The checkout was moved on to e447e60 during its route stage, which changes only the documents, the
two benches and the chain-end offset of the sign-off configuration, none of them an input of a flow stage. Its stages
reported the figures below. Timing is the flow's own on placement or global-route parasitics, except in the last
row, which is the sign-off command's extraction of the detailed-routed database before the antenna rounds.

==========================================  ==========================================================================
Stage                                       Figures
==========================================  ==========================================================================
Scan chains                                 5,146 and 5,145 registers; chain 0 now ends at
                                            u_core.u_ofdm_buf.bank[7]_reg, chain 1 at u_core.EQ2.read_q_reg
Global placement                            13,281 buffers inserted by the electrical repair
Detailed placement                          setup -0.075 ns, hold before the tree -0.470 ns
Clock tree                                  useful skew on 41 leaf nets (100 buffers), 20 delay cells at the host
                                            launch registers' inputs, 537 hold buffers; setup +0.060 ns, hold
                                            +0.023 ns
Shift hold                                  403 buffers, shift hold +0.098 ns
Global route                                overflow 0, setup -0.361 ns (run 39: -0.558 ns), hold +0.035 ns
Detailed route                              0 violations after 22 iterations (about 1 h 50 min, partly beside CI)
Sign-off extraction of the detailed route   setup -0.130 ns on 6 endpoints (u_core.u_ofdm_buf.merge_delay[2]_reg to
                                            u_core.u_eq.y_re[3]_reg), functional and MBIST hold met, shift hold
                                            -0.072 ns on 122 endpoints at fast (the link FIFO's packet slots into
                                            u_core.u_cfg_regs.packet_data), clocks 21 of 21
Antenna rounds                              29, 4 and 2 nets over the ratio; in the third round two drivers were
                                            upsized to sg13g2_buf_8 beside the diodes, and the detailed route
                                            after it stopped the stage (section 6)
==========================================  ==========================================================================

The sign-off extraction figures come from the command below, in which build/flow_r41drt/final/ratingen.odb is a link
to a copy of the route stage's first detailed-routed database (route_drt) and synth/ratingen.v one to the run's
synthesized netlist::

   signoff run signoff/ratingen.toml -D flow=build/flow_r41drt --only parasitics,slack,clocks \
     --out build/signoff/r41drt -j 4

5.1 Sign-off groups on the detailed-routed database
---------------------------------------------------

The sign-off command's groups other than the bench, DRC, LVS and the release bars ran on run 41's detailed-routed
database, before its antenna rounds::

   signoff run signoff/ratingen.toml -D flow=build/flow_r41drt --only gatesim,size,equiv,rtl,structure,crossings,\
     placement,macros,grid,routing,antenna,power,ir,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals \
     --out build/signoff/r41drt_all -j 8

Its figures stand beside run 37's routed database below. ``layout_run41.png`` shows this database (flow/image.py).

========================================  ======================  ======================
Figure                                    Run 37, routed          Run 41, detailed route
========================================  ======================  ======================
Standard cells                            64,051, 1,423,698 um2   64,086, 1,424,442 um2
Utilization                               52.89%                  52.88%
Die                                       9,078,169 um2           9,084,196 um2 (3,014 um)
Power at the workload, typical            58.66 mW                58.58 mW
Clock network and sequential              36.91 mW                36.82 mW (21.37, 15.45)
IR drop VDD, VSS at the workload          0.743%, 0.521%          0.572%, 0.519%
Setup                                     -0.400 ns               -0.130 ns
Functional and MBIST hold                 -0.592 ns               met
Shift hold                                -0.017 ns               -0.072 ns
========================================  ======================  ======================

gatesim (22 of 22), equiv, rtl, structure, crossings (20 of 20, with the new reasons), clocks (21 of 21),
electrical (28 of 28), power, ir, grid, macros, sdc, constrained and exceptions pass. antenna fails with the 29 nets
that the first round took, routing is open on the top_layer tool row alone, and goals stops for want of the bench's
figures, which this run left out. Run 41's die is 6,027 um2 larger than run 37's, because the outline follows the
synthesized area, which the mends changed.

6. The route stage's stop
-------------------------

From the third antenna round the route stage upsized the gates of pins still over the ratio, in its own session, and
legalized the cells around them. In run 41 that round took two sg13g2_buf_2 (fanout7082 and wire555) to
sg13g2_buf_8, and the detailed route after it ended::

   Error: checkConnectivity break, net net3838
   [INFO DRT-0180] Post processing.
   [ERROR DRT-0206] checkConnectivity error.
   Error: route.tcl, 50 DRT-0206

Seven nets were broken: net411, net412, net555, net2874, net3835, net3838 and _05553_. Located on the detailed-routed
database, each has a pin on one of the two upsized gates or on a cell beside them (wire555 with its CORDIC register
and wire411 at 2,588 um, 1,342 um; wire2874, wire3835 and _40497_ beside fanout7082 at 1,767 um, 1,898 um). The
gates' pins moved and the wider gates pushed their neighbours aside, and those nets' wires stayed at the old pins,
since the route stage takes up no wire.
The ECO stage already upsizes the gates of nets still over the ratio, with its record of the nets whose pins changed
or moved, their wires taken up and an incremental global route. Commit b5518c1 therefore leaves the upsizing to the
ECO stage, and the route stage's rounds place diodes only, as in run 39's four rounds (37, 8, 3 and 1 nets, each
detailed route clean). No run has taken that change yet.

The route stage left no routed database, so run 41 has no ECO, final database, GDS, views or sign-off run. It was
not resumed from its detailed-routed database, because a routed database read into a new session shows the router
thousands of markers on the trunk rule's nets (twelfth pass, section 7).

7. Not run and open
-------------------

- No layout of the mended RTL has a routed, ECO or final database, so the whole sign-off run, DRC, LVS, the release
  bars, the netlist March C-, the views, the pinout, board timing, the EM and IR record and the flow additions count
  did not run on it.
- b5518c1 (no gate upsizing in the route stage's antenna rounds) has not been run.
- Before any ECO, run 41 misses setup by 0.130 ns on six endpoints and shift hold by 0.072 ns on up to 122 endpoints
  at the link FIFO's packet slots, both of the kinds that the ECO stage repairs. The shift hold from the packet slots
  into ``u_cfg_regs.packet_data`` stays thin from run to run (-0.017 ns on run 37, +0.002 ns on run 39).
- The lockstep check fails in 6 of 11 runs by the intended one-cycle shift of section 3.
- host_status's bound of 25,000 core cycles rests on the back end's timing, and the order proof covers one reset.
- The integration notes' scan chain table and figures are still those of release 1.1's run 25.
