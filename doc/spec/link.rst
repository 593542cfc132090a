9. Tuner link, configuration and host output
============================================

The link units sit at the two edges of the data path. On the west side ``tnr_rx`` aligns the tuner's byte stream to
its frames, assembles the station-samples, checks the configuration packets and writes both into ``cdc_fifo``, which
hands them to the front end in the core_clk domain. ``tnr_agc_tx`` takes the gain codes back to the tuner. In the
core ``cfg_regs`` holds the registers and applies each packet with its frame, and on the east side ``host_tx``
frames the soft bits and status into packets on the host output. The formats at the pins are given in the
Ratingen-IBOC interface specification. This chapter gives the design behind them.

9.1 Units
---------

The units and wrappers of the link are listed below with their clocks.

=============  ==================  ===========================================================================
Module         Clock               Function
=============  ==================  ===========================================================================
tnr_rx         tnr_clk, core_clk   port registers, slot counter, sample assembly, packet parser, holds cdc_fifo
cdc_fifo       tnr_clk, core_clk   32 sample entries, four packet slots, pointer and event crossings
tnr_agc_tx     core_clk, tnr_clk   gain code handshake and the tnr_agc serializer
cfg_regs       core_clk            register map with shadow copies, packet latch, write sequencer, strobes
host_tx        core_clk            divider, packet framer, status counters, host boundary registers
sync_2ff       any                 two-flop synchronizer per bit
rst_sync       any                 reset synchronizer with test bypass
clk_gate       any                 sg13g2_slgcp_1 integrated clock gate
clk_mux        any                 sg13g2_mux2_2 clock multiplexer
=============  ==================  ===========================================================================

Every unit with two clocks has the ports ``clk`` and ``rst_n`` of the core domain first, then ``tnr_clk`` and
``tnr_rst_n``. The ports that ``ratingen_core`` connects are listed below. The link outputs of ``tnr_rx`` are those
of its ``cdc_fifo`` instance ``u_fifo``.

==================================================  ===  =========  ==============================================
Port                                                Dir  Domain     Connection
==================================================  ===  =========  ==============================================
tnr_rx.test_enable                                  in   static     test_mode, clock gate test enable
tnr_rx.tnr_data[7:0], tnr_frame                     in   tnr_clk    pads
tnr_rx.frame_strobe                                 out  tnr_clk    tnr_agc_tx.frame_strobe
tnr_rx.link_frame_avail, link_sample[31:0]          out  core_clk   crx
tnr_rx.link_pop                                     in   core_clk   crx
tnr_rx.link_pkt_valid, count, addr, data            out  core_clk   cfg_regs
tnr_rx.ev_frame_drop, ev_frame_err, ev_pkt_err      out  core_clk   host_tx
tnr_agc_tx.agc_code[47:0], agc_update               in   core_clk   crx
tnr_agc_tx.tnr_agc                                  out  tnr_clk    pad
cfg_regs.test_enable                                in   static     test_mode, clock gate test enable
cfg_regs.round_start, apply_*                       in   core_clk   crx
host_tx.test_mode                                   in   static     test_mode pad, selects the boundary clock
host_tx.sb_* other than sb_ready                    in   core_clk   back end stream
host_tx.sb_ready                                    out  core_clk   back end stream
host_tx.st_lock[7:0], agc_code[47:0], agc_update    in   core_clk   crx
host_tx.host_ctrl[15:0]                             in   core_clk   cfg_regs
host_tx.host_clk, host_data[3:0], host_frame        out  core_clk   pads
==================================================  ===  =========  ==============================================

9.2 Tuner receiver
------------------

``tnr_data`` and ``tnr_frame`` are captured in port registers (``tnr_data_q``, ``tnr_frame_q``) with nothing
between pad and flop, and every decision is taken one cycle later from those registers. The registered strobe also
goes out as ``frame_strobe`` to the gain code serializer, so that both units see the same frame start.

A slot counter from 0 to 49 and an alignment flag follow the strobe. A byte with the strobe sets the slot to 0 and
the flag, and every other byte advances the slot. When the byte after slot 49 arrives without the strobe the flag is
cleared and the receiver waits for the next strobe. The error cases of the interface specification (section 3.2)
are decided from the previous slot number at the strobe. A strobe that takes the place of slot 1 to 31 reports a
frame error, because the payload is short, and a strobe that takes the place of slot 33 to 49 while a packet is in
progress reports a cut packet.

At slot 0 the receiver asks the FIFO for room. With room the frame is kept, and every fourth byte completes a sample,
which is written to the entry of its station. Three bytes wait in a 24-bit assembly register for the fourth. At slot
31 the receiver publishes the frame, or reports it as dropped when it had no room. A frame interrupted before slot 31
was written into entries that are not yet published, so nothing has to be undone.

The packet parser runs on slots 32 to 49 whether or not the frame was kept. The tag selects packet, idle or error.
The count and the fifteen write bytes go straight into the pending packet register, and a CRC-8 (polynomial 0x07,
initial value 0) is updated one byte per cycle over slots 32 to 48 and compared at slot 49. A packet that passes
sets the pending flag. The pending register is copied into the FIFO's packet slot when the next frame is published
at slot 31, which is before the next packet's bytes begin at slot 33. The pending register is only overwritten when
a new tag 0x5A arrives, and a packet still pending then is reported as lost.

The receiver raises three tnr_clk pulses, one cycle each and at most one of each kind per byte, which ``cdc_fifo``
carries into the core domain.

9.3 Link FIFO
-------------

``cdc_fifo`` holds 32 entries of 32 bits (I in bits 31:16, Q in 15:0), four frames of eight station-samples. Frames
always occupy entries 8g to 8g + 7 of one group g, because the write side only publishes whole frames and starts a
frame only when a whole group is free. Each group has a packet slot of 124 bits (valid, count, five addresses and
five data words). Entries and packet slots are flops without reset, written on tnr_clk through one ``clk_gate`` per
entry and per slot, and their valid flags are reset.

The write side counts published frames in a 3-bit binary counter, whose low two bits select the group being
written. The counter advances at the publish edge, so a frame that starts in the next cycle already writes the next
group. Its Gray code is registered one tnr_clk cycle later and crosses into the core domain through ``sync_2ff``. A
publish changes one bit of that code. The entries of the frame were written at least one tuner cycle before, so they
are stable before any core flop can see the new pointer.

The read side keeps a 6-bit sample pointer and its registered Gray code, which crosses into the tuner domain through
``sync_2ff``. The table below gives the conditions on both sides, with W the synchronized or own frame count times 8
and R the own or synchronized sample pointer, modulo 64.

====================  ============  =====================================================================
Signal                Domain        Condition
====================  ============  =====================================================================
room                  tnr_clk       W - R at most 24, the group at the write counter is completely free
link_frame_avail      core_clk      W - R at least 8
link_pop accepted     core_clk      W - R not 0, a pop with nothing published is ignored
link_pkt_valid        core_clk      R at a frame start (R mod 8 = 0), W - R not 0, slot valid flag set
====================  ============  =====================================================================

``link_sample`` and the ``link_pkt_*`` fields are read from the entry and packet slot at the read pointer through
multiplexers, without a register, so the front end registers them on arrival. The read pointer advances by one
sample per pop, so an entry is free for the write side as soon as its pointer has crossed. Both pointers reset to 0
with their domains, and because every reset of the tuner domain also resets the core domain, the pointers always
restart together. During the few cycles in which one side has left reset and the other has not, the side in reset
shows pointer 0, which the running side reads as an empty FIFO.

Each event pulse of the receiver toggles a tnr_clk flop. The toggle crosses through ``sync_2ff`` and an edge detector
gives one core cycle pulse per toggle on ``ev_frame_drop``, ``ev_frame_err`` and ``ev_pkt_err``. A toggle holds for
a whole tuner cycle, three core cycles, so one event per tuner cycle of each kind is carried without loss.

9.4 Gain code serializer
------------------------

``tnr_agc_tx`` has one half in each domain. On ``agc_update`` the core half copies ``agc_code`` into a 48-bit
holding register and toggles a request, but only when the previous request has been acknowledged, so an update
that finds the handshake busy is skipped. The request crosses to tnr_clk through ``sync_2ff``. The tuner half looks
at it only at a frame start, when ``frame_strobe`` is high. With a new request it loads the holding register into
its own 48-bit word register and toggles the acknowledge, which crosses back through ``sync_2ff``. The holding
register is stable from the request until the acknowledge has been seen, and the word register changes only at a
frame start, so a word is never mixed from two vectors.

The serializer sends bit 0 from the new or kept word on the edge that ends the strobe cycle, which is the edge that
samples slot 1, then one bit per cycle from a 6-bit index and a 49-to-1 multiplexer, and returns the output register
``tnr_agc_q`` to 0 after the parity bit. The parity bit is the inverted XOR of the 48 code bits. Until the first
word has been loaded after reset the output stays low.

9.5 Configuration registers
---------------------------

``cfg_regs`` keeps two copies of every register. The live copy drives the outputs, and the shadow copy collects the
writes of a packet ahead of their application. On ``round_start`` with ``link_pkt_valid``, when the front end pops
the first sample of a frame and the packet of that frame is on ``link_pkt_*``, the packet is latched in a 123-bit
register. A sequencer then writes its writes 0 to n - 1 into the shadow copies in the next n cycles, one write a
cycle, so that a later write to the same address wins. A write to an address outside the map is passed over in its
cycle. A shadow write sets the dirty flag of its group.

``apply_fe``, ``apply_coef`` and ``apply_be`` copy the shadow of every register of their group into the live copy
at the edge that ends the strobe cycle, when the group is dirty, and clear the flag. Outside the cycles between a
shadow write and its strobe the two copies are equal, so copying the whole group changes only the registers that
the packet wrote. Every new value of a group is on the outputs from the cycle after its strobe, all at once. The
shadow writes end in the fifth cycle after the round start, so each strobe must come 6 to 152 cycles after its round
start, before the next packet's writes begin. The front end's offsets of 13, 19 and 61 lie in this window, and the
strobes may come in any order. A shadow write in the cycle of its group's strobe leaves the group dirty, so that
write is applied by the next strobe.

A packet that writes NCO_FREQ[s] or SYM_POS[s] also sets a flag of that station, which the group's strobe turns into
a registered strobe ``nco_load[s]`` or ``sym_load[s]``, high in the first cycle in which the new value is on the
output. Two writes of one packet to such a register therefore give one strobe, with the later value.

Every shadow and every live register is clocked through its own ``clk_gate``, enabled by its decoded address or by
its group's strobe, and both copies reset asynchronously to the register's reset value. The gates of ``cfg_regs``
are also enabled while ``rst_n`` is low, so that every register is clocked in reset and holds its reset value even
in a simulator that starts the reset low without an edge. Only defined bits are
stored (4 bits of ST_CTRL, 9 of SYM_POS, 13 of HOST_CTRL), and the other output bits are 0. The second copy costs
about 1,000 flops. Applying five writes in the strobe cycle instead would put a five-way multiplexer on every
register bit, about twice as many cells. The parameters are given below.

==============  ===========================  ==================================================================
Parameter       Default                      Meaning
==============  ===========================  ==================================================================
ENV_TAPS        49                           envelope filter length, odd, NCOEF = (ENV_TAPS + 1) / 2
FE_RESET        0                            reset values of FE_REG[0..7], 16 bits each
BE_RESET        0                            reset values of BE_REG[0..7], 16 bits each
HOST_RESET      0x09FF                       reset value of HOST_CTRL
COEF_RESET      0                            reset values of COEF[0..NCOEF-1], 16 bits each
==============  ===========================  ==================================================================

``ratingen_core`` sets every parameter from the front-end and back-end chapters and from the coefficient generator.

9.6 Host output
---------------

``host_tx`` runs on core_clk with a 3-bit phase counter. Two registers drive clocks from it. ``host_clk_q`` is high
in phases 0 to 3 and drives the host_clk pin (core_clk edges 1, 9 and 17 in SDC terms). ``launch_clk_q`` is high in
phases 1 to 4 (edges 3, 11 and 19) and clocks, through the clock multiplexer ``u_launch_mux``, the boundary
registers ``host_data_q`` and ``host_frame_q``, which drive their pins directly. In test mode the multiplexer selects
core_clk, so that the boundary registers shift on scan_clk like every other register.

The framer decides one nibble per period in phase 5. The nibble register changes after that edge, the boundary
registers take it at the next rise of the launch clock (phase 1 of the next period), and the host samples it on the
rise of host_clk after that. A nibble is decided 10 core cycles before it is sampled. Phase 5 leaves four core cycles
on each side of the boundary capture, but static timing sees a single-cycle path from core_clk to the launch clock,
whose hold is met by the delay that the tool adds on these five nets.

The framer states are idle, shift, stream, check and discard. In idle and in discard a due status packet wins over
a waiting soft-bit symbol. A status packet loads a 120-bit shift register with its header and fields and shifts it out a nibble at a
time, and a data packet sends its 4-nibble header from the station and symbol number on the stream, then takes one
nibble per period with ``sb_ready`` high in the phase-5 cycle until ``sb_last``. A CRC-16 register (polynomial
0x1021, initial value 0xFFFF) takes each nibble as it is chosen and is shifted out as the last four nibbles. Nibbles
of a disabled station, and any nibble that arrives in idle without ``sb_first``, are taken as they arrive, at most one
per core cycle, and discarded. A discard is no packet, so a status packet that falls due during one starts at the
next decision, and the station's remaining nibbles are discarded from idle once that packet has ended.

When the stream has no nibble at the phase-5 decision, the nibble register holds and that period's host_clk pulse is
suppressed. The suppression travels through two enable registers, one per period, because the pulse that samples a
nibble comes two phase-5 decisions after it. The launch clock keeps running, so the boundary registers simply take the
same nibble again.

Three 16-bit counters count the event pulses from the FIFO. A 48-bit copy of ``agc_code`` is taken on each
``agc_update``. A 21-bit interval timer counts periods, and sets the due flag when it reaches 64 x 2^STATUS_RATE - 1
or more and then restarts. The due flag is set at reset, so the first packet after a reset is a status packet. The
first rise of host_clk comes on the 16th core edge after the release, because the first decision is made in phase 5
and the enable pipeline is empty.

9.7 Resets, clock gates and scan
--------------------------------

``rst_sync`` has two flops reset asynchronously by its input and fed with 1, and a multiplexer that passes the input
straight through with ``test_mode`` high. ``sync_2ff`` has two reset flops per bit and no logic between them. The
first stage of every synchronizer must not end a scan chain. ``clk_gate`` holds one ``sg13g2_slgcp_1`` (instance
``u_cell``) with GATE on the enable and SCE on the test enable, and ``clk_mux`` holds one ``sg13g2_mux2_2``
(instance ``u_cell``) with select 1 giving clk1.

The tuner-domain registers, the FIFO entries among them, are on tnr_clk in the functional mode and are put on
scan_clk by the core's clock multiplexer in the shift mode. The host boundary registers are put on it by
``u_launch_mux``. The clock gates of the FIFO, the packet store and ``cfg_regs`` take ``test_mode`` on their test
enable, so that shift and capture reach every gated flop.

The crossings of the link are listed below for the constraints. Each is a register to register path between
asynchronous clocks and is held to a maximum delay of 8.398 ns without clock latency, with its hold check removed.

================================  ======================  ==================================================
From                              To                      Qualified by
================================  ======================  ==================================================
write frame count (Gray, 3 bit)   core sync_2ff           none, one bit changes per publish
read pointer (Gray, 6 bit)        tuner sync_2ff          none, one bit changes per pop
FIFO entries and packet slots     front end, cfg_regs     read pointer, written a tuner cycle before publish
event toggles (3)                 core sync_2ff           none, each toggle holds for a tuner cycle
gain code request toggle          tuner sync_2ff          none
gain code acknowledge toggle      core sync_2ff           none
gain code holding register        tuner word register     request seen in a frame start cycle
================================  ======================  ==================================================

9.8 Port timing budgets
-----------------------

The tuner ports are timed against tnr_clk at its pin with 17.5 ns of outside delay. The figures below are derived
from the slow-corner Liberty tables of ``sg13g2_IOPadIn``, ``sg13g2_IOPadOut30mA`` and ``sg13g2_dfrbp_1`` and are
estimates until the clock tree and the routed parasitics replace them.

==========================================  ===========  ======================================================
Tuner link                                  Value        Note
==========================================  ===========  ======================================================
tnr_clk period                              26.874 ns    37.21 MHz
outside delay, inputs and output            17.5 ns      65% of the period
setup uncertainty                           0.806 ns     3%
inside budget                               8.568 ns     26.874 - 17.5 - 0.806
input pad, tnr_data to core side            1.0 ns       falling edge, the slower one
input wire and flop setup                   0.3 ns
input setup slack                           7.3 ns       plus the clock insertion, which delays the capture
input hold                                  0.05 ns      uncertainty, minimum input delay 0 ns
input hold delay needed                     insertion    about the fast-corner insertion on each input
output clock insertion                      3.5 ns       limit from the tnr_clk pin
output flop clock to Q                      0.4 ns       sg13g2_dfrbp_1
output wire to the pad                      0.2 ns       tnr_agc_q placed by the pad
output pad into 10 pF                       4.1 ns       rising edge, the slower one
output setup slack                          0.37 ns      8.568 - 3.5 - 0.4 - 0.2 - 4.1
==========================================  ===========  ======================================================

The gain code output is the tight side. It meets its budget only with the clock insertion near its limit held to
3.5 ns and ``tnr_agc_q`` beside its pad, and every 0.1 ns of insertion saved is slack gained. On the input side the
insertion helps setup and costs hold, so each input carries delay cells of about the insertion at the fast corner,
and the slow-corner growth of that delay (about 3.5 ns) fits within the 7.3 ns of setup slack.

The host outputs are timed against host_clk at its pin with 30 ns of outside delay and 2.016 ns of setup
uncertainty. host_clk and the boundary registers start from the same core_clk edge through registers of the same
cell, and both reach their pins through the same pad into 10 pF, so those parts cancel. The launch path adds the
launch register, the clock multiplexer and a small tree to the five boundary registers.

==========================================  ===========  ======================================================
Host output                                 Value        Note
==========================================  ===========  ======================================================
host_clk period                             67.184 ns    core_clk / 8
launch after the host_clk edge              8.398 ns     one core cycle (design review DR-10)
launch clock multiplexer and tree           0.8 ns       sg13g2_mux2_2 and one buffer level
boundary flop clock to Q                    0.4 ns       against 0.4 ns for host_clk_q
data at the pin after host_clk at the pin   9.2 ns       8.398 + 0.8 + 0.4 - 0.4, pad delays cancel
setup slack                                 26.0 ns      67.184 - 30 - 2.016 - 9.2
hold slack                                  9.1 ns       9.2 - 0.05, minimum output delay 0 ns
setup slack with a core_clk launch          -23.6 ns     8.398 - 30 - 2.016, the case that DR-10 removes
==========================================  ===========  ======================================================

Every output is budgeted at 10 pF. The Liberty load limit of the output pad is below that, so the pads are driven
beyond their characterized range, and the delay tables above are read at 10 pF within their index.
