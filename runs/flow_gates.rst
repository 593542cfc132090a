.. ============================================================================
.. flow_gates.rst
.. Placement gate and floorplan check, each seen to fail
.. ============================================================================

=================================================
Placement gate and floorplan check, seen to fail
=================================================

``make flow-ci`` ends in a gate on the globally placed database, run once for each mode
(``flow/checks.tcl``), and CI then runs the floorplan check (``scripts/check_floorplan.py``). Each was seen to fail on
a real fault of the flow or on a damaged input before it passed.

Unconnected supplies
--------------------

The first gate run on the development stand-in failed on every buffer that the placer's own repair had added:

.. code-block:: text

   CHECK FAIL place6139/VDD is on no net
   CHECK FAIL place6139/VSS is on no net

Cells created after the power grid take no supply until ``global_connect`` runs again. The global placement stage now
ends with it, and the gate passes.

Macro supply pins
-----------------

The gate requires a grid via on every Metal4 supply pin shape of each macro. Its first version counted only
technology vias and reported all 2,008 shapes as unreached. pdngen builds its via arrays as block vias, which the check
now counts too. The rule still fails where a Metal5 strap misses a pin: the short VDD! pins, 38.8 um long at the pin
edge, are what set the strap offset of 6 um and pitch of 40 um.

Constraints that match nothing
------------------------------

A copy of the functional SDC with one port misspelt (``tnr_frme`` for ``tnr_frame``) was run through the gate:

.. code-block:: text

   CHECK FAIL func.sdc: [WARNING STA-0366] port 'tnr_frme' not found.
   CHECK FAIL check_setup: Warning: There are 2 unconstrained endpoints. u_core.u_tnr_rx.tnr_frame_q_reg/D
   CHECK FAIL: 3 findings in mode func

A misspelt pin in ``create_generated_clock`` stops ``read_sdc`` with STA-0374, which fails the gate as well.

Floorplan check
---------------

A copy of the placed database with EQ2 turned from MX to R0 was given to the floorplan check:

.. code-block:: text

   FLOORPLAN FAIL EQ2 placed R0, plan MX
   FLOORPLAN FAIL EQ2 pins face south, plan north
   FLOORPLAN FAIL 50 rows inside the keep-out of EQ2, first ROW_62
   FLOORPLAN FAIL no placement blockage covers the keep-out of EQ2
   FLOORPLAN FAIL: 4 findings in /tmp/demo/bad.odb

On the first real database the check found 1,068 cells of the global placement inside the 40 um keep-outs, up to
119 um deep. The placer does not respect cut rows, so each keep-out is now also a hard placement blockage, and the
check judges cells only once they are legal. At global placement it judges the rows and the blockages. The same
check found the placed utilization at 54.7%, outside the first tolerance of 1.5 points, because repair adds about
9,000 buffers, most of them on the scan enable and reset trees. The range is now 52.5% to 56% with the core still
sized at 53%.

Not checked by either: the standard cells' rails before detailed placement (the placement stage runs
``check_power_grid`` on both nets after legalization) and the routing, which follows later.
