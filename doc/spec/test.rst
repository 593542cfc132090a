10. Memory test and test access
===============================

The eleven macros are tested at speed by ``mbist``, a March C- controller in the core_clk domain that drives the
BIST port of every memory wrapper. It is started, stopped and read out through ``jtag_tap``, a test access port in
the jtag_tck domain. The two units exchange requests and status only through ``sync_2ff`` handshakes. A run tests the
selected macros one after the other, keeps a sticky fail flag per macro, and logs the first failing read of the run
with its macro, address, March element, operation and 64-bit syndrome. The March test and the diagnostic log follow
VLSI Test Principles and Architectures (sections 8.2.4, 8.2.5, 8.4, 9.3 and 9.4). The state machine and instruction
register follow IEEE Std 1149.1.

10.1 March C- sequence
----------------------

Every selected macro is tested with March C-, ten operations per word. Each element is applied to one address
completely before the next address. The elements are numbered as they appear in the log.

=======  =========  ==========  ==============================================
Element  Direction  Operations  Operation codes in the log
=======  =========  ==========  ==============================================
0        up         w0          none (write only)
1        up         r0, w1      0 (r0)
2        up         r1, w0      1 (r1)
3        down       r0, w1      0 (r0)
4        down       r1, w0      1 (r1)
5        up         r0          0 (r0)
=======  =========  ==========  ==============================================

Up runs from address 0 to the last word of the macro, down from the last word to 0. Only reads are compared, and in
March C- every read is the first operation of its element, so the operation field of the log gives the value that
the read expected (0 for r0, 1 for r1). Operations are issued back to back, one per core cycle, with no wait between
elements, backgrounds or macros.

10.2 Data backgrounds
---------------------

A word-oriented memory needs several data backgrounds to find coupling faults between bits of one word. The
sequence of section 10.1 is therefore repeated once per background. In that pass w0 writes the background B and w1
writes its complement, and r0 and r1 expect the same. Bit i of background k is bit k-1 of the number i, and
background 0 is all zeros. Any two bits of a word then hold different values in at least one background, and both
orders of those values occur because of the complement. The backgrounds are listed below.

==========  =========================  ===============  ====================================
Background  64-bit word                32-bit word      Runs on
==========  =========================  ===============  ====================================
0           0x0000_0000_0000_0000      0x0000_0000      every macro
1           0xAAAA_AAAA_AAAA_AAAA      0xAAAA_AAAA      every macro
2           0xCCCC_CCCC_CCCC_CCCC      0xCCCC_CCCC      every macro
3           0xF0F0_F0F0_F0F0_F0F0      0xF0F0_F0F0      every macro
4           0xFF00_FF00_FF00_FF00      0xFF00_FF00      every macro
5           0xFFFF_0000_FFFF_0000      0xFFFF_0000      every macro
6           0xFFFF_FFFF_0000_0000      not run          64-bit macros (ENV, FFT0 to 3, EQ0 to 3)
==========  =========================  ===============  ====================================

A 64-bit macro thus gets seven passes and a 32-bit macro six. With the QUICK bit of MBIST_CTRL set, only
background 0 is run, which is the plain March C- of ten operations per word.

10.3 Macro order and run time
-----------------------------

The macros are tested in the order of their index below, and a macro whose SELECT bit is clear is skipped. The
index is the one that the log reports and the bit position of the macro in SELECT and FAIL. Times are given at
119.07 MHz (8.398 ns per operation).

=====  ========  ================================  =====  ====  ===========  =======  ========  ======  ========
Index  Instance  Macro                             Words  Bits  Backgrounds  Cycles   Time      Quick   Time
                                                                                                cycles  (quick)
=====  ========  ================================  =====  ====  ===========  =======  ========  ======  ========
0      ENV       RM_IHPSG13_1P_256x64_c2_bm_bist   256    64    7            17,920   150.5 us  2,560   21.5 us
1      DLY0      RM_IHPSG13_1P_512x32_c2_bm_bist   512    32    6            30,720   258.0 us  5,120   43.0 us
2      DLY1      RM_IHPSG13_1P_512x32_c2_bm_bist   512    32    6            30,720   258.0 us  5,120   43.0 us
3      FFT0      RM_IHPSG13_1P_512x64_c2_bm_bist   512    64    7            35,840   301.0 us  5,120   43.0 us
4      FFT1      RM_IHPSG13_1P_512x64_c2_bm_bist   512    64    7            35,840   301.0 us  5,120   43.0 us
5      FFT2      RM_IHPSG13_1P_512x64_c2_bm_bist   512    64    7            35,840   301.0 us  5,120   43.0 us
6      FFT3      RM_IHPSG13_1P_512x64_c2_bm_bist   512    64    7            35,840   301.0 us  5,120   43.0 us
7      EQ0       RM_IHPSG13_1P_512x64_c2_bm_bist   512    64    7            35,840   301.0 us  5,120   43.0 us
8      EQ1       RM_IHPSG13_1P_512x64_c2_bm_bist   512    64    7            35,840   301.0 us  5,120   43.0 us
9      EQ2       RM_IHPSG13_1P_512x64_c2_bm_bist   512    64    7            35,840   301.0 us  5,120   43.0 us
10     EQ3       RM_IHPSG13_1P_512x64_c2_bm_bist   512    64    7            35,840   301.0 us  5,120   43.0 us
=====  ========  ================================  =====  ====  ===========  =======  ========  ======  ========

A run of all eleven macros takes 366,080 operation cycles and 28 cycles for taking over and releasing the macros,
366,108 cycles or 3.075 ms from the acceptance of the start to done. The quick run of all eleven takes 53,788 cycles
or 451.7 us. The 28 cycles do not depend on the selection, because the search for the next selected macro spends
one cycle on each index, selected or not.

10.4 Run sequence
-----------------

A run owns the macros from the acceptance of the start request until done rises. The steps are listed below. The
first four are counted in core cycles from the acceptance (cycle 0), the last four from the cycle D in which the
controller has passed index 10 and starts to drain. Pin cycles are those in which a value is at the macro pins.

======================================  ==========================  ==========================================================
Step                                    Cycle                       Effect
======================================  ==========================  ==========================================================
Start accepted                          0                           done, fail flags, LOG_VALID and ABORTED cleared
func_hold high                          1                           core, tuner and host-output domains in reset, MEN low
A_BIST_EN high at the pins              6                           BIST port selected in every macro, BIST MEN still low
First operation at the pins             10 or later                 first w0 of the first selected macro
Last operation at the pins              D at the latest             drain begins, no further operation
Log and fail flags final                D+4                         read pipeline empty
A_BIST_EN low at the pins               D+7                         functional port selected, both MEN low
func_hold low                           D+8                         core, tuner and host output leave reset by rst_sync
done high                               D+9 or later                once the start handshake has completed
======================================  ==========================  ==========================================================

``func_hold`` is a core_clk register in ``mbist``. It enters the reset synchronizers of the functional core, the
tuner domain and the host output, so both sides of every crossing are reset together and released together.
``mbist``, the memory wrappers and the TAP are not reset by it. The reset asserts asynchronously, so every functional
MEN is low by cycle 2, and each macro has both ports idle for at least three cycles before A_BIST_EN switches and for
three cycles after it. At the end of a run BIST MEN has been low for six cycles when A_BIST_EN falls. The functional
core leaves reset two cycles after func_hold falls, through its rst_sync, so its first access reaches a macro at
least three cycles after the switch.

A_BIST_EN switches the macro's internal clock multiplexer, which has no timing arc in the Liberty view. Both clock pins
of a macro are therefore on the same clock branch, and the switch is made only on a quiet cycle as described above.
A_BIST_EN of every macro is high for the whole run, including the macros that are not selected.

10.5 BIST bus
-------------

The controller sits beside the test pads, and the macros sit in five bands whose pins face three channels. The BIST
bus is pipelined with one register stage in each channel (``mbist_stage``), placed by its instance name. Each stage
receives a narrow command (enable, MEN, WEN, macro index, address, background and data polarity), decodes its own
MEN signals into registers, and builds the 64-bit write data from the registered background and polarity beside
the macros. On the way back the stage selects the capture flops of the macro that was read, and returns zero when
none of its macros was read. The three returned words are ORed into one read data register in the controller,
which compares it with the expected word. The stages are listed below.

==============  ====================  ==================================  ==================
Stage instance  Channel               Macros                              Read data bits
==============  ====================  ==================================  ==================
u_stage_a       A, below band A       ENV, DLY0, DLY1                     64 (ENV), 32 (DLY)
u_stage_b       B, bands B and C      FFT0, FFT1, FFT2, FFT3              64
u_stage_d       D, bands D and E      EQ0, EQ1, EQ2, EQ3                  64
==============  ====================  ==================================  ==================

An operation issued by the controller in cycle t is at the macro pins in cycle t+1. The read data is in the
wrapper's capture flops in cycle t+3 and in the controller's read data register in cycle t+4, where it is compared
and logged. The controller delays the address, macro, element, background and operation of each issue by the same
four cycles. The return path has no register in the channel, because the capture flops already sit at the macro
pins and one cycle holds the select and the wire back to the controller. No logic sits between A_DOUT and the
capture flops.

10.6 First-fail log and fail flags
----------------------------------

A read fails when its syndrome (read data XOR expected data) is not zero. Every failing read sets the fail flag of
its macro, which stays set until the next run starts. The first failing read of a run is written to the log, and
later failures do not change it. For a 32-bit macro the upper 32 bits of the syndrome are zero. The log fields are
listed below.

===========  =====  ==============================================================
Field        Bits   Meaning
===========  =====  ==============================================================
VALID        1      a failing read has been logged in this run
MACRO        4      macro index of section 10.3
ADDRESS      9      word address (ENV uses bits 7 to 0)
BACKGROUND   3      background of section 10.2
ELEMENT      3      March element of section 10.1
OPERATION    1      0 for r0, 1 for r1
SYNDROME     64     read data XOR expected data, bit i for data bit i
===========  =====  ==============================================================

The log and the fail flags are final from the fourth cycle after the last operation reaches the macro pins, at least
five cycles before done rises. The log stays still while done is high. When the next start request is accepted,
VALID and the fail flags are cleared, and the other fields keep their values until the first failure of the new
run, so the TAP shows them only while VALID is set.

10.7 Start, abort and status crossing
-------------------------------------

A start is a single request with a four-phase handshake. The TAP raises its request on the Update-DR of MBIST_CTRL
with START set, and only when no earlier request is pending. ``mbist`` sees the request through ``sync_2ff``, raises
its acknowledge, and one core cycle later starts a run if it is idle, has seen the request low since its own reset
ended, and sees no abort. Otherwise the request is acknowledged and ignored. The request and the abort change on one
jtag_tck edge and cross as two bits of one ``sync_2ff``, which can resolve a core cycle apart, and judging the abort a
cycle after the request makes the outcome independent of that. A word with START and ABORT set therefore starts no
run, and a word that clears ABORT and sets START starts one. The TAP drops its request when it sees the acknowledge,
and ``mbist`` drops the acknowledge when it sees the request low. SELECT and QUICK are held still by the TAP while a
request is pending, and ``mbist`` copies them when it accepts the request.

An abort is a level from the TAP. It is high while the TAP is in Test-Logic-Reset (and so while jtag_trst_n is low)
and while the ABORT bit of MBIST_CTRL is set. The TAP registers it from its next state and from the ABORT bit that
Update-DR takes, so it changes on the jtag_tck edge that enters or leaves Test-Logic-Reset or leaves Update-DR, and an
abort takes effect even when jtag_tck stops there. When ``mbist`` sees it during a run, it issues no further
operation. The operation issued in the previous cycle completes at the macro, and the run then ends through the normal
drain and release of section 10.4 with ABORTED set. The fail flags and the log keep what the run had found. An abort
first seen once the controller has started to drain changes nothing, and ABORTED stays clear.

done, BUSY, ABORTED, the fail flags and the acknowledge cross to the TAP through ``sync_2ff``. The log crosses as a
held bus, which the TAP loads only when the synchronized done is high and no start handshake is in progress. Since
``mbist`` raises done only after the handshake has completed and at least five cycles after the log became final,
and clears done before it touches the log, the TAP never captures a log that is changing. The fail flags are set at
least five cycles before done rises, so a status that shows done also shows every flag of the run.

10.8 Test access port
---------------------

``jtag_tap`` has the sixteen-state TAP controller of IEEE Std 1149.1, clocked by jtag_tck and reset asynchronously by
jtag_trst_n or by five jtag_tck cycles with jtag_tms high. TDI and TMS are sampled on the rising edge of jtag_tck,
and TDO changes on the falling edge. The instruction register is 4 bits wide and captures 0101 in Capture-IR. The
TAP has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not provided, and jtag_tdo is driven at all times
because its pad is an output. Outside Shift-IR and Shift-DR it holds the last bit shifted out. The instructions are
listed below.

============  ====  ======  ==============================================================
Instruction   Code  Length  Register
============  ====  ======  ==============================================================
IDCODE        0001  32      device identification, selected in Test-Logic-Reset
MBIST_CTRL    1000  14      start, abort, quick run and macro selection
MBIST_STATUS  1001  100     done, busy, fail flags and first-fail log
BYPASS        1111  1       one-bit bypass, also selected by every other code
============  ====  ======  ==============================================================

Data registers shift least significant bit first. The IDCODE register holds 0x11B0_C001 with the fields below.

======  =======  ======  ==================================================================
Bits    Field    Value   Note
======  =======  ======  ==================================================================
31:28   version  0x1     first version
27:12   part     0x1B0C  part number of Ratingen-IBOC
11:1    maker    0x000   manufacturer identity 0, which is unassigned
0       marker   1       fixed by IEEE Std 1149.1
======  =======  ======  ==================================================================

10.9 Data registers
-------------------

MBIST_CTRL holds the controls of the next run. In Capture-DR it loads its own update register and the pending state
of the start request. In Update-DR the ABORT bit is always taken, and SELECT and QUICK are taken and a request is
raised only when no request is pending. The bits are listed below.

=====  =========  =====  ========================================================================
Bits   Field      Reset  Update-DR and Capture-DR
=====  =========  =====  ========================================================================
0      START      0      1 requests a run, capture reads 1 while a request is pending
1      ABORT      0      1 aborts a run and holds off new runs while set
2      QUICK      0      1 runs background 0 only
13:3   SELECT     0x7FF  bit 3 + i selects the macro of index i
=====  =========  =====  ========================================================================

MBIST_STATUS is read only. In Capture-DR it loads the synchronized status and, when the status is complete, the
log. Its bits are listed below.

======  ==============  ===========================================================================
Bits    Field           Capture-DR
======  ==============  ===========================================================================
0       DONE            run finished and status complete (synchronized done, no handshake pending)
1       BUSY            a run owns the macros
2       ABORTED         the run was aborted
3       PENDING         a start request is pending
14:4    FAIL            bit 4 + i is the sticky fail flag of the macro of index i
15      LOG_VALID       log valid, reads 0 while DONE is 0
19:16   LOG_MACRO       log field, reads 0 unless DONE and LOG_VALID are 1
28:20   LOG_ADDRESS     log field, reads 0 unless DONE and LOG_VALID are 1
31:29   LOG_BACKGROUND  log field, reads 0 unless DONE and LOG_VALID are 1
34:32   LOG_ELEMENT     log field, reads 0 unless DONE and LOG_VALID are 1
35      LOG_OPERATION   log field, reads 0 unless DONE and LOG_VALID are 1
99:36   LOG_SYNDROME    log field, reads 0 unless DONE and LOG_VALID are 1
======  ==============  ===========================================================================

During a run the FAIL bits show the flags found so far. A status read with DONE set is final for the run.

10.10 Resets
------------

The TAP is reset only by jtag_trst_n, and ``mbist`` only by the synchronized rst_n, so each can be reset while the
other runs. The effect of each reset alone during a run, and the first cycle after its release, are listed below.

==============================  ================================================  ==================================================
Event                           Effect during a run                               After release
==============================  ================================================  ==================================================
jtag_trst_n low                 TAP in Test-Logic-Reset, request and MBIST_CTRL   First rising edge of jtag_tck with jtag_tms low
                                cleared, abort high. ``mbist`` stops issuing,     enters Run-Test/Idle, IR holds IDCODE. The abort
                                lets the access in flight complete, drains,       falls on that edge, and a new start may then be
                                drops A_BIST_EN and func_hold, and raises done    requested. The log of the aborted run reads back
                                with ABORTED set.                                 once DONE is seen.
rst_n low                       ``mbist`` reset at once. A_BIST_EN and func_hold  ``mbist`` is idle in the first cycle after its
                                fall, flags, log and done clear. The functional   rst_sync releases. A request still high from the
                                core is reset by the same pin, and the access in  TAP is acknowledged and ignored, so no run restarts.
                                flight may be cut, which leaves only the macro    The TAP sees the acknowledge, drops its request,
                                contents undefined. The TAP keeps its registers   and reads DONE 0 with all flags clear.
                                and reads BUSY 0 within three jtag_tck cycles.
func_hold (end of a run)        not applicable                                    core, tuner and host output leave reset two cycles
                                                                                  later through their rst_sync, with both ports of
                                                                                  every macro idle since A_BIST_EN fell.
==============================  ================================================  ==================================================

A cut access under rst_n cannot give a runt clock, because both clock pins of a macro are on one branch. Its only
effect is on the contents, which no functional unit trusts after a reset. In the first two jtag_tck cycles after
rst_n asserts, the synchronized done can still be high while the log is already cleared, so a status read in that
window can show DONE with a cleared or partly cleared log. From the third cycle on DONE and BUSY read 0.

``mbist`` takes a request as new only after it has seen the synchronized request low, and the synchronizer holds
valid samples from the third core cycle after the release. A request that rises in the first two cycles after the
release therefore cannot be told from one left over from before the reset. It is acknowledged and ignored, PENDING
clears with DONE 0, and the start has to be requested again. A request that rises later starts a run normally.

10.11 Memory wrappers
---------------------

Each macro sits in a wrapper (``sram_256x64``, ``sram_512x32``, ``sram_512x64``) whose macro instance is named
``u_sram``. The wrapper drives A_CLK and A_BIST_CLK from its one clock input, ties A_DLY to 1 and both bit masks to
all ones, and drives A_REN and A_BIST_REN as read enables (MEN high, WEN low). A_DOUT goes straight into a bank of
capture flops, whose output is both the functional read data and the BIST read data. A read issued in cycle c is
valid at dout during cycle c+2. The capture flops have no reset, because they must capture BIST reads while the
functional reset is held. The ports are listed below, with AW and DW of 8 and 64, 9 and 32, or 9 and 64.

==========  =========  =====  ==================================================
Port        Direction  Width  Function
==========  =========  =====  ==================================================
clk         input      1      core_clk, on A_CLK and A_BIST_CLK
rst_n       input      1      unused, the wrapper holds no state that needs it
men         input      1      functional memory enable
wen         input      1      functional write enable (whole word)
addr        input      AW     functional address
din         input      DW     functional write data
dout        output     DW     read data from the capture flops
bist_en     input      1      A_BIST_EN, from a core_clk register in ``mbist``
bist_men    input      1      BIST memory enable
bist_wen    input      1      BIST write enable (whole word)
bist_addr   input      AW     BIST address
bist_din    input      DW     BIST write data
==========  =========  =====  ==================================================

10.12 Verification
------------------

A fault-injection check runs ``mbist`` and ``jtag_tap`` with all eleven wrappers on the PDK's behavioural SRAM model.
The 512x64 model is wrapped in a faulty model whose faults are enabled for EQ2 only. The check writes MBIST_CTRL and
reads MBIST_STATUS through the TAP and compares the logged address, element, operation, background and syndrome
with values worked out by hand from sections 10.1 and 10.2. It also checks that A_BIST_EN switches only on quiet
cycles, that func_hold covers every cycle in which A_BIST_EN is high, and the effect of jtag_trst_n and rst_n during a
run. The faults and the expected logs are listed below.

=============================================  =========  =======  =======  =========  ==========  ========
Fault in EQ2                                   Selection  Address  Element  Operation  Background  Syndrome
=============================================  =========  =======  =======  =========  ==========  ========
none                                           all        none     none     none       none        none
bit 37 of word 0x123 stuck at 1                EQ2        0x123    1        0 (r0)     0           bit 37
bit 5 of word 0x0A5 cannot rise (transition)   EQ2        0x0A5    2        1 (r1)     0           bit 5
bit 63 of word 0x1FF stuck at 0                all quick  0x1FF    2        1 (r1)     0           bit 63
bit 4 to bit 5 of word 0x040 (state coupling)  EQ2        0x040    1        0 (r0)     1           bit 5
=============================================  =========  =======  =======  =========  ==========  ========

In the state coupling fault, bit 5 of the word is stored as 0 whenever bit 4 is written as 0. It is found only with
background 1, because the solid background gives both bits the same value.

The check is run by ``scripts/check_mbist_fault.sh`` on Verilator with the PDK model compiled with FUNCTIONAL. Every
logged field matched the table above, and the other results are listed below.

==================================================  ===================================  ===================================
Run                                                 Expected                             Result
==================================================  ===================================  ===================================
IDCODE, then 8 bits through BYPASS                  0x11B0_C001, one cycle of delay      as expected
all macros, no fault                                366,108 cycles, no fail, no log      as expected, 3,074.6 us
EQ2 alone                                           35,868 cycles                        as expected
all macros, quick                                   53,788 cycles                        as expected
ABORT bit in mid-run                                DONE and ABORTED, no fail            as expected
jtag_trst_n during a BIST write to EQ2              abort, DONE and ABORTED after the    as expected
                                                    first TAP cycle after release
rst_n in mid-run                                    func_hold and A_BIST_EN low at       as expected, no restart
                                                    once, DONE and BUSY 0
rst_n with a request still pending                  acknowledged and ignored             as expected
start requested just after rst_n ends               run completes without fail           as expected
A_BIST_EN switches and functional reads of EQ2      no switch next to an access, reads   187 switches, 17,340 reads, no
                                                    after every run correct              error
with the injected faults removed (+fault_off)       the check must fail                  FAIL, all four logs differ
==================================================  ===================================  ===================================

The behavioural model has no timing, so the check does not cover the macro's internal clock multiplexer, read access
times or a glitch on A_BIST_EN. The rule that done rises only after the start handshake has completed, and a first
failure on the very last read of a run, are not exercised by a separate case.
