.. ============================================================================
.. tenth_pass.rst
.. Eight-station workload, its EM and IR, and release 1.1
.. ============================================================================

=====================================================
Tenth pass: eight-station workload and release 1.1
=====================================================

Release 1.0 took its power from a workload case in which station 7 carried a constant sample with its loop open, so
that it could step its gain code at the dead band's edge. The requirements' peak workload has all eight stations
acquiring on full-scale noise. This pass moves the workload to eight stations, keeps station 7's gain code check in
a run of its own, measures power, IR drop and current density at the new workload on release 1.0's final database,
and builds release 1.1 from a clean checkout. The RTL and the flow scripts do not change. OpenROAD 26Q2, signoff
1.6d, 15 cores.

1. Workload case and its check
------------------------------

The case generator's workload case (commit f77c3d0) now puts every station on uniform noise of +-30,000 with a
short OFDM symbol, loops closed, and presets every NCO, station 7's included. The release 1.0 case is kept whole as
the agc_step case, which the new agc_step run replays and the saturation run uses as before, so no check is dropped.
The bench holds eleven runs.

The workload run now checks, from the pins alone, that its power window is the peak workload (demodulator
specification, section 11.3.5): ST_CTRL of every station keeps EN, LOOP_EN and AGC_EN set in the frame before the
window and in every frame of it, as decoded from the configuration packets on the tuner link; every station's I
and Q have a standard deviation of at least 15,000 and a peak of at least 29,000; no status packet in the window
shows a lock flag and every gain code moves; and a data packet of every station leaves within 16,417 cycles of the
one before. On the new case the run passes:

.. code-block:: text

   [2257266.8 ns] power window: 740 frames, 173 status packets, 8 data packets at most 15184 cycles apart
   workload: 66 checks, 0 bench errors, 0 host errors, 0 gain code errors

Given the release 1.0 case (``+test=workload +workload_case=agc_step``) the same run fails on station 7:

.. code-block:: text

   BENCH FAIL workload: workload station 7: EN, LOOP_EN or AGC_EN clear in 741 frames of the power window
   BENCH FAIL workload: workload station 7 I: deviation 0 and peak 0 in the power window, not full-scale noise
   BENCH FAIL workload: workload station 7 Q: deviation 0 and peak 8000 in the power window, not full-scale noise
   workload: 66 checks, 3 bench errors, 0 host errors, 0 gain code errors

The gain code condition does not fail on that case, because station 7's code also falls through the window. The
window is 928,099 to 1,922,422 ns (994.3 us), the same as release 1.0's, and the FFT transforms for 71.59% of it and
the equalizer runs for 28.14%, from the activity that sign-off annotated (EM and IR record of release 1.1, section
2.4).

The functional groups ran on commit f77c3d0 (``signoff run --only lock,design,bench,coverage,mutants``). The
figures are listed below against release 1.0.

==================================  ===========================  ===========================
Figure                              Release 1.0 (run 26)         Commit f77c3d0
==================================  ===========================  ===========================
Bench items                         pass                         16 of 16 pass (21 s alone)
Coverage, lines and branches        98.9%, 97.4%                 98.9%, 97.4%
Mutants caught, all                 26 of 30 (86.7%)             26 of 30 (86.7%)
Mutants caught, control logic       19 of 20 (95.0%)             19 of 20 (95.0%)
Dropped frames, workload            0                            0
Station-sample cycles, 4% fast      19.231                       19.231
==================================  ===========================  ===========================

The draw holds the same 50 mutants, and the same four and the same one survive.

2. Power, IR and current density on release 1.0's database
-------------------------------------------------------------

The power and ir groups ran on run 26's final database with the new workload (EM and IR record of release 1.1).
Both pass. At 1.25 times the power the drop is 1.207% on VDD and 1.057% on VSS, against 2%, and the worst current
density is 0.580 of the allowed figure, in the east VDD pad's connection on Metal4. The power rose from 101.02 to
101.61 mW, 0.49 mW of it combinational, while the clock power stayed at 41.27 mW.

The first power run gave the database by its path in the run folder of run 26, outside the project, and the
sign-off report then recorded no database, so ``make emir-report`` refused it ("the sign-off report names 0
databases"). The groups ran again with the database under ``build/``, which the report records with its checksum.

``make corner-power`` (``scripts/corner_power.py``) repeats the power group's computation on its own database,
extraction and activity with the typical and the fast libraries. At first it left 2,551 pins, the loads of the
macros' A_DOUT, without the annotated activity, because the kit's macro Liberty types the A_CLK to A_DOUT arc as
rising_edge, and it gave 101.45 mW at typical. The script now reads that arc as combinational, as sign-off does, and
fails when more than 5% of the pins keep a default activity. It then gives sign-off's 101.61 mW at typical and
126.98 mW at the fast corner, where the core draws 91.6 mA against 80.6 mA. Scaled by that ratio (1.137), the worst
current density is 0.659 of the allowed figure, under the limit.

3. Output pad edge
------------------

``make board-timing`` now also gives the edge of each output pad into the board's 10 pF at each corner. On run 26
every output has 2.544 ns at the slow corner, 1.669 ns at typical and 1.219 ns at fast, so the 2.54 ns of run 23 in
the integration notes (section 1.2) stands, now with its run. The port tables equal run 25's.

4. Run 27, release 1.1
----------------------

Run 27 is ``make signoff SIGNOFF_ARGS="--record -j 8"`` in a new clone of commit f77c3d0 with an empty build
folder, from 00:26:42 to 03:12:47 (2 h 46 min, against run 26's 3 h 8 min), ending with MAKE_EXIT=0. No input of the
flow changed, and the databases of every stage equal run 26's byte for byte, from the synthesized netlist through
the routed, ECO and final databases and the final DEF. The GDS bytes differ, and KLayout's LayoutDiff finds the two
layouts equal (524 cells). The views equal run 25's, but for the SPEF files' date line.

The sign-off command's whole run ends as run 26's did:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 417 s
   PASS  power        5 of 5 items passed, 577 s
   OPEN  routing      4 of 5 items passed, 612 s
   PASS  ir           2 of 2 items passed, 778 s
   PASS  drc          3 of 3 items passed, 1398 s
   PASS  lvs          23 of 23 items passed, 1585 s
   SIGNOFF OPEN ratingen (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Of its 115 figures, 12 differ from run 26's: the eleven power and IR figures of the new workload and the RTL
simulation's wall time. They equal those of the power and ir groups on run 26's database (section 2) to the last
digit. ``--record`` changed one line of ``runs/signoff.csv``, power_mw from 101.021 to 101.606. Every own check
passes: current density 0.580, tnr_clk insertion 2.111 ns, 1,058 trunk nets on the rule, floorplan 0 findings at
52.90%, scan shift of 64 bits through 5,111 and 5,110 flip-flops, and the chain ends.

The top_layer tool row was tried again in this run and found the same 30 items.

5. Release bars
---------------

``signoff run signoff/ratingen.toml --release -D flow=build/flow --out build/signoff/release -j 8`` ran on run
27's build after ``make signoff``, from 03:25 to 03:50 (about 25 minutes at 8 threads). It ends as release 1.0's
did on run 25:

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 597 s
   PASS  drc          3 of 3 items passed, 1360 s
   PASS  lvs          23 of 23 items passed, 1479 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL ratingen (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The release bars admit no open item, so the top_layer row fails here, with the same 30 items. Every other check
passes, and the record check finds the 20 recorded figures, power_mw's new value among them, within their bounds.

After the release run the pending row's reason was rewritten to name release 1.1's two runs and their evidence. Run
27 and its release bars read the earlier text, which named release 1.0's runs, and the row matched the same item in
both.

6. Not run
----------

The netlist memory test, the pinout and the views read-back were not run again, since run 27's final database and
views are run 25's. CI passed on a clean clone of commit 01060b6 (CI_EXIT=0, about 11 minutes).
