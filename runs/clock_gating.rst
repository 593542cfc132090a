.. ============================================================================
.. clock_gating.rst
.. Gated register banks of release 1.2 and their function checks
.. ============================================================================

=====================================
Release 1.2 RTL: gated register banks
=====================================

1. Change
---------

The power of release 1.1 went mostly to the clock network and the flip-flops (78.8 of 101.6 mW), and most banks
outside ``cfg_regs``, the link FIFO and the back end were clocked in every cycle while loading in a small part of
them (power record of release 1.1 by unit and bank). That power record is the reason for changing the RTL after its
freeze. The RTL now clocks those banks through 161 new ``clk_gate`` instances, as section 12 of the specification
plans, and drops their feedback multiplexers. The gates by unit are listed below.

================================  =====  =====
Unit                              Gates  Flops
================================  =====  =====
crx, crx_cordic and stages        20     1,122
crx_loop                          29     780
crx_agc                           10     229
crx_sched                         9      124
hrg_fir, hrg_cic, hrg_regen       15     1,007
read captures (DLY, FFT, EQ)      10     576
ofdm_buf                          21     544
host_tx                           10     270
tnr_agc_tx                        1      48
mbist and its three stage groups  4      383
fft                               15     303
eq                                8      248
dmap                              9      201
Total                             161    5,835
================================  =====  =====

Three points differ from the plan as reviewed. Every gate in front of a bank with a reset also opens while that
reset is asserted, as the gates of ``cfg_regs`` do. With the plan's closed gates, 4 of 6 lockstep runs failed at
4,172.6 ns (``tnr_agc`` 0 instead of 1, the gain words not at their reset value 0x8000): a reset that is low from time
zero has no falling edge in the simulators, so a gated flip-flop took its reset value only on a clock edge. Several
enables reach across units through three to five levels of logic (``rot_valid``, the CIC's ``run_now``, the back
end's hand-shakes through ``buffer_stall``), exactly as the feedback multiplexers' selects did, and STA times them at
the gates. The per-station arrays written from one gated process a word carry a ``lint_off MULTIDRIVEN`` around
their declaration (six places), which keeps the registers' names; Verilator counts the drivers per array, not per
word.

2. Function checks
------------------

Every check below ran on the RTL of the commit that adds this record.

=========================================  ==========================================================================
Check                                      Result
=========================================  ==========================================================================
Lockstep against release 1.1's RTL         pass, 11 of 11 runs; every output pin in every half cycle of core_clk and
(``make check-lockstep``)                  every macro input on its clock edge; build 27 s, runs 4 to 34 s each
Locked bench (``make bench``)              pass, 16 of 16 items, all eleven runs
Coverage                                   pass, 99.0% of lines and 97.7% of branches by the design's own bench
Mutants                                    pass, 27 of 30 (90.0%) and 19 of 20 (95.0%) by the design's own bench
Four-state reset check                     pass, no unknown output over 4,000 core cycles after reset
MBIST fault injection                      pass, and fails as it must with ``+fault_off``
Lint (Verilator ``-Wall``)                 the same warnings as release 1.1's RTL, all in the kit's models but one
=========================================  ==========================================================================

The lockstep check was seen to fail on bad inputs, each a copy of the RTL in its own build folder: an inverted enable
of the equalizer's PRBS bank (18,497 mismatches, first at an EQ0 data input 2.1 us before the host pins differ), a
changed spare bit of the EQ write word and an inverted ENV BIST address (both pass the bench and fail the lockstep),
the BIST read dropped from a read capture's enable, the CIC's second integrator gated on the first one's cycle, and
a queue enable of ``dmap``. A CORDIC whose outputs were forced to a constant in every cycle without a valid result
still passed, which shows that every consumer reads the CORDIC only in the result cycles of its own operations;
forced one cycle early, it failed 3 of 3 runs.

The mutants' draw follows each expression's text, so it changed with the RTL. The three survivors are the ENV
``A_MEN`` stuck at 1 (it reads in cycles whose data no lane uses), the link's ``payload_byte`` stuck at 1 and, in
control logic, the DLY0 read enable without ``~wen`` (a write-through that no reader samples). The first two survived
in release 1.1's draw as well (third pass record, section 7), and the third is release 1.1's control survivor. No
test was added for them.

Not run yet: gate-level simulation of the synthesized and final netlists, the equivalence and RTL checks, the shift
simulation on a final netlist and the netlist March C-. They need the flow's databases and run with release 1.2's
flow.

3. Synthesis
------------

The synthesized netlist holds 41,474 standard cells (872,797 um2) against release 1.1's 47,054 (924,012 um2), with
312 clock gates, 788 feedback multiplexers against 1,908, and 10,448 flip-flops against 10,379 (synthesis count
record, release 1.2 section).
