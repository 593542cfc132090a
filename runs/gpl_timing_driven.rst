.. ============================================================================
.. gpl_timing_driven.rst
.. Timing-driven global placement stopped by the timer
.. ============================================================================

=========================================
Timing-driven global placement, stopped
=========================================

Global placement was run with ``-timing_driven`` and both corners loaded, as planned. On the integrated netlist it
stopped at the first timing-driven iteration, every time, after the placer's own electrical repair:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 296, overflow: 0.634, keep resizer changes at: 1, HPWL: 3303456917
   [INFO RSZ-0038] Inserted 9235 buffers in 1422 nets.
   stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
    6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
   10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
   11# rsz::Resizer::findResizeSlacks(bool)
   12# gpl::TimingBase::executeTimingDriven(bool)

The development stand-in of the core (same pads, macros and clocks, 33,000 cells, one clock gate) passed the same
script. The variants tried on the integrated netlist, each a full run to the same point, are listed below.

=============================================================  ==========================================
Variant                                                        Outcome
=============================================================  ==========================================
one thread instead of four                                     same assertion
functional SDC as written, scan_en under case analysis         same assertion
both clock multiplexers' A1 arcs disabled                      same assertion
slow corner only                                               same assertion
repair_design -pre_placement first (6,810 buffers)             same assertion, one iteration later
-timing_driven_nets_percentage 0                               same assertion
-keep_resize_below_overflow 0 (virtual repair)                 same assertion
tie loads shared out eight to a tie cell (706 ties, not 5,654)  same assertion
=============================================================  ==========================================

The fault lies in the tool's rebuffering inside the placer, and no setting of the placer avoids it. Global
placement therefore runs driven by wire length, with repair_design right after it in the same stage, and the
placement stage adds a setup repair (``repair_timing -setup``) between two legalizations. The timer itself reads
the same netlist and constraints without fault. Not checked: whether a later OpenROAD release has the fault.
