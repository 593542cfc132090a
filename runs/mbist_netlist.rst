.. ============================================================================
.. mbist_netlist.rst
.. Memory test on the final netlists of runs 20, 24 and 25
.. ============================================================================

============================================================
Memory test on the final netlists of runs 20, 24 and 25
============================================================

1. Set-up
---------

The testbench ``tests/netlist_bist/netlist_bist_tb.sv`` drives the pads of the chip's final netlist and runs the
memory test through the TAP as the test chapter of the specification defines it (section 10). After a power-on
reset of rst_n and jtag_trst_n it reads IDCODE, writes MBIST_CTRL with START set, ABORT and QUICK clear and SELECT
0x7FF, and reads MBIST_STATUS every 61 us until DONE is set. The run is the whole March C- of ten operations a word,
with the seven data backgrounds on the 64-bit macros and six on DLY0 and DLY1. core_clk runs at 119.07 MHz and
jtag_tck at 10 MHz. tnr_clk is held low and test_mode and scan_en are tied low, as in the mbist mode. The TAP is
driven by ``tb/jtag_driver.sv``.

Besides the status read through the TAP, a monitor at the BIST pins of each macro model
(``tests/netlist_bist/march_monitor.sv``) steps through the reference March C- sequence and checks every operation's
enable, write enable, read enable, address and write data. A run passes only if the status read back equals the
expected status and every macro has seen exactly its sequence.

The fault run sets bit 44 of word 0x16D of FFT2 (index 5) stuck at 0 in the kit's behavioural model. Icarus cannot
force a bit of an array word, so the testbench writes the stuck value into the model's array on every falling edge of
core_clk, and every read of the word returns it. The expected log is derived from the fault by the testbench: the
first read whose expected bit differs from the stuck value is r1 of element 2 in background 0.

2. Netlist and models
---------------------

The netlist was written by OpenROAD from run 20's database ``build/flowB/final/ratingen.odb`` (commit 3db303b),
without the fill, decap, pad filler, corner and bond pad cells, which hold no logic. Its instances are the same as
those of the hand-off netlist ``build/flowB/views/ratingen.v`` less those cells. The models used are listed below.

=============================  ===============================================================================
Part                           Model
=============================  ===============================================================================
Standard cells (67,836)        kit's sg13g2_stdcell.v and sg13g2_udp.v, with a 1 ns delay on flip-flop outputs
Pad cells (52)                 kit's sg13g2_io.v
Macros (11)                    kit's RM_IHPSG13_1P_*_bm_bist.v and core_behavioral_bm_bist.v, with FUNCTIONAL
=============================  ===============================================================================

The flip-flop delay is applied to a run-time copy under ``build/bist_netlist``. With zero delays Icarus orders the
events of one clock edge by delta cycles, so a flip-flop a few clock tree buffers down would sample the new value of
the one ahead of it. The simulation has no timing otherwise, so it checks function only, not the macros' access time
or the glitch-free switching of A_BIST_EN.

3. Command and simulator
------------------------

The check is run with

.. code-block:: text

   make check-mbist-netlist FLOW_BUILD=build/flowB

which calls ``scripts/check_mbist_netlist.sh`` on ``$(FLOW_BUILD)/final/ratingen.odb``. It writes the netlist,
builds the testbench with Icarus Verilog 13.0 and runs the clean run and the fault run side by side, one process
each, with a limit of four hours (``BIST_TIME_LIMIT``). ``make check-mbist-netlist-selftest`` runs FFT2 alone twice,
one run after the other, and passes only if both runs fail on the log. The target is in neither ``ci`` nor
``own-checks``.

Verilator 5.046 was tried first. It simulates the kit's cell primitives once the delayed signals of the timing
checks are assigned from their pins and the pad cells' pad pins are given a direction, both in run-time copies, but
its C++ build of the netlist did not finish within 30 minutes on one thread and was stopped, so Icarus was used.

4. Results
----------

The two full runs were started by hand with the script's commands on the same build, because the fault run had
started before the script was complete. The script's own build of the testbench is identical to it. The self-test
ran through the make target. The results are listed below.

=============================  =========  ===========  ===============  ===============================================
Run                            Selection  Wall time    DONE seen        Result
=============================  =========  ===========  ===============  ===============================================
clean                          all        6,562 s      3,086.5 us       pass, no fail flag, no log
fault, FFT2 bit 44 of 0x16D    all        5,574 s      3,086.5 us       pass, log equals the injected fault
stuck at 0
self-test, expected address    FFT2       692 s        364.0 us         fails as required, address 0x16C expected
off by one
self-test, fault expected,     FFT2       689 s        364.0 us         fails as required, no fail logged
not injected
=============================  =========  ===========  ===============  ===============================================

DONE seen is counted from the end of the start scan, and DONE is seen up to one polling interval (61 us) after it
is set. The two full runs took 93 and 109 minutes side by side on a machine shared with place-and-route jobs, and
the self-test took 23 minutes. The status lines of the fault run were:

.. code-block:: text

   status:   DONE 1 BUSY 0 ABORTED 0 PENDING 0 FAIL 020 LOG_VALID 1 MACRO 5 ADDRESS 16d BACKGROUND 0 ELEMENT 2 OPERATION 1 SYNDROME 0000100000000000
   expected: DONE 1 BUSY 0 ABORTED 0 PENDING 0 FAIL 020 LOG_VALID 1 MACRO 5 ADDRESS 16d BACKGROUND 0 ELEMENT 2 OPERATION 1 SYNDROME 0000100000000000

The clean run read back:

.. code-block:: text

   status:   DONE 1 BUSY 0 ABORTED 0 PENDING 0 FAIL 000 LOG_VALID 0 MACRO 0 ADDRESS 000 BACKGROUND 0 ELEMENT 0 OPERATION 0 SYNDROME 0000000000000000

The operations seen at the macro pins are listed below. They are the same in both full runs, to the tenth of a
nanosecond. Every macro saw exactly its March C-
sequence (words times ten operations times backgrounds), half of them writes, 366,080 operations in all as section
10.3 of the specification gives. A_BIST_EN was high at every macro for 366,100 core cycles. The first operation
reached ENV 9.2 us after the start of the simulation and the last reached EQ3 at 3,083.6 us, 366,089 cycles later,
which is the 366,080 operations and one search cycle between each pair of macros.

=====  ==========  ======  ===========  =============  =============
Macro  Operations  Writes  Backgrounds  First (us)     Last (us)
=====  ==========  ======  ===========  =============  =============
ENV    17,920      8,960   7            9.2            159.7
DLY0   30,720      15,360  6            159.7          417.7
DLY1   30,720      15,360  6            417.7          675.7
FFT0   35,840      17,920  7            675.7          976.7
FFT1   35,840      17,920  7            976.7          1,277.7
FFT2   35,840      17,920  7            1,277.7        1,578.7
FFT3   35,840      17,920  7            1,578.7        1,879.7
EQ0    35,840      17,920  7            1,879.7        2,180.7
EQ1    35,840      17,920  7            2,180.7        2,481.7
EQ2    35,840      17,920  7            2,481.7        2,782.6
EQ3    35,840      17,920  7            2,782.7        3,083.6
=====  ==========  ======  ===========  =============  =============

In the self-test with FFT2 alone A_BIST_EN was high for 35,860 cycles, eight fewer than the 35,868 cycles from the
acceptance to done of section 10.3, as in the full run (366,100 against 366,108).

5. Not covered
--------------

The abort, the resets during a run, the quick run and faults other than a single stuck bit are covered only by the
RTL fault-injection check. The simulation has no cell, wire or macro delays.

6. Run 24
---------

The check ran again on run 24's final netlist, through ``make check-mbist-netlist`` in the clean checkout of that
run (record of the seventh pass), with the same testbench, models and commands. It was started on the final
database of the first ECO attempt (commit 2736790). The ECO stage was then run three more times, with the same repair, and the
last run, at commit 2695a98, rebuilt that first attempt's database: the netlist that the check writes from it equals
the one simulated, line for line. Both runs passed, side by side beside the layout jobs:

=============================  =========  ===========  ===============  ===============================================
Run                            Selection  Wall time    DONE seen        Result
=============================  =========  ===========  ===============  ===============================================
clean                          all        2,364 s      3,086.5 us       pass, no fail flag, no log, 18 checks
fault, FFT2 bit 44 of 0x16D    all        2,430 s      3,086.5 us       pass, log equals the injected fault, 19 checks
stuck at 0
=============================  =========  ===========  ===============  ===============================================

The status lines and the operations at each macro's pins equal those of run 20 (section 4) to the tenth of a
nanosecond. The self-test was not run again.

7. Run 25
---------

The check ran again on run 25's final netlist (commit eb64144), through ``make check-mbist-netlist`` in the clean
checkout of that run, with the same testbench, models and commands. The two runs went side by side beside a flow run
and the sign-off command's release run on the same machine:

=============================  =========  ===========  ===============  ===============================================
Run                            Selection  Wall time    DONE seen        Result
=============================  =========  ===========  ===============  ===============================================
clean                          all        3,295 s      3,086.5 us       pass, no fail flag, no log, 18 checks
fault, FFT2 bit 44 of 0x16D    all        2,924 s      3,086.5 us       pass, log equals the injected fault, 19 checks
stuck at 0
=============================  =========  ===========  ===============  ===============================================

The logs of both runs equal those of run 24, line for line apart from the wall time, so the status lines and the
operations at each macro's pins are those of section 4.

``make check-mbist-netlist-selftest`` ran on run 25's netlist after the two runs and passed: the run of FFT2 alone
with the expected address off by one failed on the address (328 s), and the run with the fault expected but not
injected failed with no fail logged (300 s).
