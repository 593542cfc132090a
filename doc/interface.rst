======================================
Ratingen-IBOC interface specification
======================================

Ratingen-IBOC receives eight channelized AM stations from a tuner over an 8-bit link, returns a 6-bit gain code
per station to the tuner on a serial line, and sends 4-bit soft bits and status to the host processor on a 4-bit
output with a forwarded clock. Configuration reaches the chip only inside the tuner link, as tagged packets that
write 16-bit registers. A JTAG-style test access port starts the memory test and reads its log. This document
specifies what is seen at the pins and in the registers. The internal design is given in the Ratingen-IBOC
demodulator specification.

1. Ports
========

The chip has 30 signal pins on 18 rows below. Every pin is listed below with its clock, the section that gives its timing, and its
state while the logic behind it is in reset. Inputs are sampled on the rising edge of their clock, and every output
is launched from a register on the rising edge of its clock.

===============  ===  ===========  ===============  ===========================================================
Pin              Dir  Clock        Timing           State in reset
===============  ===  ===========  ===============  ===========================================================
core_clk         in   (clock)      2.1              running, 119.07 MHz
rst_n            in   (async)      2.2              low resets the core, tuner and host-output logic
tnr_clk          in   (clock)      2.1              running, 37.21 MHz
tnr_data[7:0]    in   tnr_clk      3.5              ignored
tnr_frame        in   tnr_clk      3.5              ignored
tnr_agc          out  tnr_clk      4.3              low
host_clk         out  core_clk/8   5.1              low
host_data[3:0]   out  host_clk     5.1              low
host_frame       out  host_clk     5.1              low
jtag_tck         in   (clock)      7                10 MHz, asynchronous to every other clock
jtag_tms         in   jtag_tck     7                see section 7
jtag_tdi         in   jtag_tck     7                see section 7
jtag_tdo         out  jtag_tck     7                see section 7
jtag_trst_n      in   (async)      7                low resets the test access port only
test_mode        in   (static)     2.2              low in functional use
scan_en          in   (static)     2.2              low in functional use
scan_in[1:0]     in   core_clk     2.2              unused in functional use
scan_out[1:0]    out  core_clk     2.2              not specified in functional use
===============  ===  ===========  ===============  ===========================================================

The pads and their edges are given in the demodulator specification (section 4). Every output is specified into a
10 pF load.

2. Clocks and resets
====================

2.1 Clocks
----------

The three input clocks are asynchronous to each other in frequency and phase. Their nominal values follow.

==========  ===========  ==========  ==========================================================================
Clock       Frequency    Period      Use
==========  ===========  ==========  ==========================================================================
core_clk    119.07 MHz   8.398 ns    core, configuration registers, host output
tnr_clk     37.21 MHz    26.874 ns   tuner link and gain code output
jtag_tck    10 MHz       100 ns      test access port
host_clk    14.884 MHz   67.184 ns   generated, core_clk divided by 8, forwarded on the host_clk pin
==========  ===========  ==========  ==========================================================================

The tuner clock may deviate from its nominal frequency. The chip takes every frame without loss with tnr_clk up to
5% fast, because the front end processes a frame in 152 core cycles against the nominal 160.

2.2 Reset domains
-----------------

The chip has four reset domains. The core, tuner and host-output domains are reset by ``rst_n`` and by the memory
test, each through its own two-flop synchronizer, which asserts at once and releases on the domain's own clock. The
test access port is reset by ``jtag_trst_n`` alone. With ``test_mode`` high every synchronizer is bypassed, and each
domain follows the ``rst_n`` pin directly.

============  ==========  ====================================  ==============================================
Domain        Clock       Reset by                              Contents
============  ==========  ====================================  ==============================================
core          core_clk    rst_n, memory test ownership          front end, back end, registers, FIFO read side
tuner         tnr_clk     rst_n, memory test ownership          link receiver, FIFO write side, gain code output
host output   core_clk    rst_n, memory test ownership          host packet framer, host_clk divider
test access   jtag_tck    jtag_trst_n                           TAP and its data registers
============  ==========  ====================================  ==============================================

A domain leaves reset on the second rising edge of its clock after its reset input rises, or on the third when the
first synchronizer stage resolves late. The first edge after that is called the first edge of the domain below. No
port accepts a transfer while the logic behind it is in reset. The link ignores bytes, ``tnr_agc`` stays low,
``host_frame`` and ``host_data`` stay low and ``host_clk`` stops low. The behaviour of each domain at its release is
as follows.

============  ===============================================================================================
Domain        First cycles after release
============  ===============================================================================================
tuner         The byte sampled on the first edge is the first one considered. It starts a frame when
              tnr_frame is high with it, and is ignored otherwise. tnr_agc stays low until the first gain code
              vector has crossed from the core (section 4.2).
core          Every register holds its reset value and the link FIFO reads empty. No configuration packet is
              pending. The first frame can be taken by the front end two to four core cycles after the tuner
              domain publishes it.
host output   A status packet is sent first. host_clk rises for the first time on the 16th edge of the domain,
              and that rising edge carries the first nibble of the status packet (type 2, host_frame high).
test access   Given in the memory test chapter of the demodulator specification (section 10.10).
============  ===============================================================================================

All state of a domain is lost by its reset. Frames in the link FIFO, a configuration packet not yet applied, the
error counters and the status packet sequence number restart from empty or zero, and the registers return to their
reset values. Nothing that was lost is counted as an error.

2.3 Memory test ownership
-------------------------

While the memory test owns the macros, the core, tuner and host-output domains are held in reset exactly as by
``rst_n``, so both sides of the link FIFO restart together. At the end of a run they are released through their
synchronizers as after ``rst_n``, with every register at its reset value. The host therefore sees the host output
stop low for the length of the run and start again with a status packet whose sequence number is 0, and must
write its configuration again.

3. Tuner link
=============

3.1 Frame
---------

The tuner sends one byte on ``tnr_data[7:0]`` per tnr_clk cycle. Fifty byte slots form a frame, which is one
station-sample period (1.344 us at the nominal rate). ``tnr_frame`` is high with the byte of slot 0 and low with
every other byte. Samples are 16-bit two's complement, sent most significant byte first. The slots are assigned as
follows.

========================  ==============================================================================
Slot                      Content
========================  ==============================================================================
4s                        I[15:8] of station s (s = 0 to 7)
4s + 1                    I[7:0] of station s
4s + 2                    Q[15:8] of station s
4s + 3                    Q[7:0] of station s
32 to 49                  one configuration packet (section 3.3) or idle bytes
========================  ==============================================================================

Slots 0 to 31 are the payload of the frame.

3.2 Frame acceptance
--------------------

The receiver counts slots from each byte that arrives with ``tnr_frame`` high. A frame is accepted when its first
byte came with ``tnr_frame`` high, all 32 payload bytes arrived before the next ``tnr_frame``, and the link FIFO had
room for the whole frame when slot 0 arrived. The link FIFO holds 32 station-samples, which is four frames. An
accepted frame is passed to the front end whole. Every frame that starts with ``tnr_frame`` high is counted exactly
once, as accepted, dropped or in error, by the rules below.

==================================================  ===============================================================
Condition                                           Outcome
==================================================  ===============================================================
slot 0 finds at least 8 free FIFO entries and the   accepted when slot 31 arrives
payload completes
slot 0 finds fewer than 8 free FIFO entries and     dropped whole, one count of dropped frames when slot 31 arrives
the payload completes
tnr_frame high again at slot 1 to 31                frame discarded, one count of frame errors, a new frame starts
                                                    with this byte
tnr_frame high again at slot 32 to 49               frame already accepted or dropped, a new frame starts with this
                                                    byte, a packet in progress is cut (section 3.4)
tnr_frame low on the byte after slot 49             alignment lost, one count of frame errors, every byte is ignored
                                                    until the next byte with tnr_frame high
==================================================  ===============================================================

A frame that is both short and without room counts as a frame error only. After a reset the receiver is not
aligned, and the bytes before the first ``tnr_frame`` are ignored without a count. A frame whose slots 32 to 49 are
cut short by an early ``tnr_frame`` is still accepted when its payload is whole.

3.3 Configuration packet
------------------------

Slots 32 to 49 carry one configuration packet of 18 bytes, or idle bytes. A packet holds one to five register writes.
Its bytes are as follows.

=====  =======  ====================================================================================
Byte   Slot     Content
=====  =======  ====================================================================================
0      32       tag, 0x5A for a packet or 0x00 for idle bytes
1      33       number of writes n, 1 to 5
2      34       address of write 0
3      35       data[15:8] of write 0
4      36       data[7:0] of write 0
5..16  37..48   writes 1 to 4, three bytes each in the same order
17     49       check byte, CRC-8 over bytes 0 to 16
=====  =======  ====================================================================================

The bytes of writes n to 4 are sent but not used. They are covered by the check byte. With tag 0x00 the bytes of
slots 33 to 49 are ignored.

The check byte is the CRC-8 of bytes 0 to 16 with the generator polynomial x^8 + x^2 + x + 1 (0x07), initial value
0x00, bits taken most significant first and no final inversion. These are the parameters known as CRC-8/SMBUS,
whose check value for the ASCII string 123456789 is 0xF4. As an example, the packet below writes 0x09FF to HOST_CTRL
and 0x0007 to ST_CTRL[2].

::

    5A 02 50 09 FF 02 00 07 00 00 00 00 00 00 00 00 00 4C

3.4 Packet outcomes
-------------------

Each packet with tag 0x5A ends in exactly one of the outcomes below. A packet counted as an error writes no
register.

==========================================================  ==========================================================
Condition                                                   Outcome
==========================================================  ==========================================================
tag other than 0x00 and 0x5A                                packet error at slot 32, the slots up to 49 are ignored
check byte matches and n is 1 to 5                          packet valid at slot 49
check byte differs, or n is 0 or above 5                    packet error at slot 49
tnr_frame high at slot 33 to 49 of the packet's frame       packet cut, packet error
alignment lost after slot 49                                no effect on a packet valid at slot 49
a valid packet has not been attached when the next packet   the older packet is lost and counted as a packet error,
with tag 0x5A starts                                        the new packet proceeds
==========================================================  ==========================================================

A valid packet is attached to the next frame that the receiver accepts, and is applied with that frame (section
6.2). A packet received in frame k is therefore applied at the earliest with frame k + 1. The packet is independent
of whether its own frame was accepted. At most one packet waits to be attached, which happens in every accepted frame,
so a packet is lost only while frames are being dropped or discarded.

3.5 Link timing
---------------

``tnr_data`` and ``tnr_frame`` are sampled on the rising edge of ``tnr_clk`` at the pins. The tuner may change
them from 0 ns after one rising edge, and they must be stable no later than 17.5 ns after it, which is the outside
delay of the link. The chip keeps within the remaining 9.374 ns of the period, including its clock insertion of at
most 3.5 ns from the tnr_clk pin. The budget is derived in the link chapter of the demodulator specification
(section 9.8).

4. Gain code output
===================

4.1 Word format
---------------

``tnr_agc`` sends the eight 6-bit gain codes once per frame as a word of 49 bits, one bit per tnr_clk cycle,
aligned to ``tnr_frame``. Codes are sent for station 0 first, most significant bit first. Bit j of the word (j = 0
to 47) is bit 5 - (j mod 6) of the code of station j / 6, rounded down. Bit 48 is an odd parity bit, so the 49 bits
hold an odd number of ones. A line held low therefore never forms a valid word. The bits are assigned as follows.

=========  ==================================  =================================================
Word bit   Content                             Sampled by the tuner on the edge that samples slot
=========  ==================================  =================================================
0 to 5     code of station 0, bit 5 to bit 0   2 to 7
6 to 11    code of station 1, bit 5 to bit 0   8 to 13
6s..6s+5   code of station s, bit 5 to bit 0   6s + 2 to 6s + 7
42 to 47   code of station 7, bit 5 to bit 0   44 to 49
48         odd parity over bits 0 to 47        0 of the next frame
=========  ==================================  =================================================

Bit j is launched on the rising edge of tnr_clk that samples slot j + 1 and is sampled by the tuner on the edge that
samples slot j + 2. tnr_agc is low between the parity bit and bit 0 of the next word, and stays low for the rest of a
frame whose next ``tnr_frame`` does not come.

4.2 Code updates
----------------

The front end produces a new vector of eight codes once per round. The vectors cross into the tuner domain through
a request and acknowledge handshake, and the word sent in a frame is the last vector that had crossed when the frame
started. A vector can be sent in several frames, or not at all when a newer one replaces it before it crosses. The
order of vectors is kept. A ``tnr_frame`` byte that arrives before the parity bit starts a new word at once, and the
tuner must discard the cut word. Until the first vector has crossed after a reset of the tuner or core domain,
tnr_agc stays low.

4.3 Output timing
-----------------

Each bit is driven from a register at the tnr_clk pin edge plus the clock insertion, and reaches the pin within
17.5 ns before the next rising edge, which is the outside delay of the gain code output. A bit changes at the pin
no earlier than the tnr_clk edge at which the tuner samples the bit before it.

5. Host output
==============

5.1 Signalling
--------------

``host_clk`` is core_clk divided by 8, high for four core cycles and low for four. Every rising edge of host_clk
transfers one nibble on ``host_data[3:0]`` together with ``host_frame``. ``host_frame`` is high on the first nibble
of a packet and low on every other nibble. Between packets the chip sends idle nibbles, 0000 with host_frame low,
and host_clk keeps running. Packets may follow each other without idle nibbles.

``host_data`` and ``host_frame`` change one core_clk period (8.4 ns) after host_clk rises at the pins, and the host
samples them on the next rising edge of host_clk. Against the 30 ns output delay of the specification this leaves
about 26 ns of setup margin and about 9 ns of hold margin, as derived in the link chapter of the demodulator
specification (section 9.8).

Inside a data packet the chip can run ahead of the back end. When the next soft-bit nibble is not ready, host_clk
stays low for whole periods, host_data and host_frame hold, and the packet resumes with the next rising edge. A
packet is never interrupted by idle nibbles. Status packets never pause.

5.2 Data packet
---------------

Each OFDM symbol of each station is sent as one data packet of 520 nibbles. Multi-bit fields are sent most
significant nibble first. The nibbles are as follows.

===========  =====================================================================================================
Nibble       Content
===========  =====================================================================================================
0            type, 0x1
1            station number, 0 to 7
2, 3         symbol count of the station, bits 7:4 then 3:0 (increments by one per symbol, modulo 256)
4..515       512 soft bits in the order of the back end's output (carrier 0 to 255, I then Q of each carrier,
             as given in the back-end chapter of the demodulator specification)
516..519     check sequence, bits 15:12 first
===========  =====================================================================================================

The data packets of one station come in symbol order. The order between stations is free. A station whose bit in
HOST_CTRL.STATION_EN is 0 sends no data packets, and its soft bits are discarded.

5.3 Status packet
-----------------

A status packet of 34 nibbles reports the link counters, the carrier lock flags and the last gain codes. Multi-bit
fields are sent most significant nibble first. The nibbles are as follows.

===========  =====================================================================================================
Nibble       Content
===========  =====================================================================================================
0            type, 0x2
1            0x0
2, 3         status sequence number, modulo 256, 0 for the first status packet after reset
4..7         dropped frames, 16 bits (section 3.2)
8..11        frame errors, 16 bits (section 3.2)
12..15       packet errors, 16 bits (section 3.4)
16, 17       carrier lock flags, bit s is station s
18..29       gain codes, 48 bits, station 7 in bits 47:42 down to station 0 in bits 5:0
30..33       check sequence, bits 15:12 first
===========  =====================================================================================================

The counters count from 0 at reset and wrap from 0xFFFF to 0. The counters, lock flags and gain codes are
captured together when the first nibble of the packet is chosen, 10 core cycles before it is sampled by the host.
An event in that cycle or later is reported in the next status packet. The gain codes are the last vector that the
front end marked as complete. Until the first vector after a reset, the gain codes read 0.

5.4 Check sequence
------------------

The check sequence of both packet types is a CRC-16 over the nibbles before it, starting with the type nibble. The
generator polynomial is x^16 + x^12 + x^5 + 1 (0x1021), the initial value 0xFFFF, bits are taken most significant
first and there is no final inversion. Taken two nibbles to a byte, the first nibble as the high half, these are
the parameters of CRC-16/IBM-3740 (also called CRC-16/CCITT-FALSE), whose check value for the ASCII string
123456789 is 0x29B1.

5.5 Packet order and status cadence
-----------------------------------

Packets are sent one after another. When a packet ends, a due status packet goes first, and otherwise the next data
packet from the back end. A status packet is due at the end of the host-output reset and then once every interval of
64 x 2^STATUS_RATE host_clk periods (1,024 periods or 68.8 us at the reset value), counted from the end of reset
without regard to when the previous status packet was sent. A due status packet waits for the data packet in progress.
Only one status packet can be due, so an interval that ends while one is still due adds nothing. An interval that ends
in the period in which a due status packet starts makes the next one due. With HOST_CTRL.STATUS_EN at 0 no status
packets are sent, and a status packet that became due is sent as soon as the bit is set again.

6. Registers
============

6.1 Register map
----------------

The registers are 16 bits wide with an 8-bit address. They are written only by configuration packets and cannot be
read back. Writes to addresses not listed are ignored. Each register belongs to an application group (section
6.2). The map is as follows.

============  ===============  =====  ===================  ==========================================================
Address       Name             Group  Reset                Content
============  ===============  =====  ===================  ==========================================================
0x00 + s      ST_CTRL[s]       fe     0x000F               station control of station s (section 6.3)
0x08 + s      NCO_FREQ[s]      fe     0x0000               NCO frequency word of station s, signed, loaded once per
                                                           write
0x10 + s      SYM_POS[s]       be     0x0000               bits 8:0, the next decimated sample of station s is
                                                           sample SYM_POS of a symbol, applied once per write
0x40 + k      FE_REG[k]        fe     front end            loop and gain settings, k = 0 to 7 (section 6.4)
0x48 + k      BE_REG[k]        be     back end             equalizer and demapper settings, k = 0 to 7 (section 6.4)
0x50          HOST_CTRL        be     0x09FF               host output settings (section 6.5)
0x80 + i      COEF[i]          coef   front end            envelope filter coefficient i, signed, i = 0 to
                                                           (ENV_TAPS + 1) / 2 - 1 (section 6.4)
============  ===============  =====  ===================  ==========================================================

Unused bits of ST_CTRL, SYM_POS and HOST_CTRL are ignored on write.

6.2 Application of a packet
---------------------------

A packet attached to frame k (section 3.4) is applied between frame k - 1 and frame k in data order. Every
operation on samples of earlier frames uses the old register values, and every operation on samples of frame k and
later frames uses the new values. For the back end, the settings of a symbol are those in effect for the frame whose
decimated sample completes the symbol. The writes of a packet are applied in order, so that when two writes of one
packet go to the same address the later one is the value that remains. NCO_FREQ and SYM_POS act once per packet
that writes them. A packet that writes NCO_FREQ[s] twice loads the NCO once, with the second word. SYM_POS[s]
written by several packets before the next decimated sample of station s gives one preset, with the last value. A
register that no packet writes keeps its value indefinitely.

6.3 ST_CTRL
-----------

The bits of ST_CTRL[s] are as follows.

=====  ========  =====  ==========================================================================================
Bit    Name      Reset  Function
=====  ========  =====  ==========================================================================================
0      EN        1      station s is processed
1      LOOP_EN   1      the carrier loop of station s tracks
2      AGC_EN    1      the gain code of station s follows the signal level
3      REGEN_EN  1      the analog host of station s is subtracted
15:4   none      0      ignored
=====  ========  =====  ==========================================================================================

The exact effect of each bit on the data path is given in the front-end chapter of the demodulator specification.

6.4 Front-end and back-end registers
------------------------------------

The fields and reset values of FE_REG and of the envelope filter coefficients COEF are given in the front-end
chapter of the demodulator specification, and those of BE_REG in its back-end chapter. The number of coefficients
follows the envelope filter length ENV_TAPS, which is odd and set at synthesis.

6.5 HOST_CTRL
-------------

The bits of HOST_CTRL are as follows.

=====  ============  =====  ======================================================================================
Bit    Name          Reset  Function
=====  ============  =====  ======================================================================================
7:0    STATION_EN    0xFF   bit s set sends the data packets of station s
8      STATUS_EN     1      status packets are sent
12:9   STATUS_RATE   4      status interval of 64 x 2^STATUS_RATE host_clk periods
15:13  none          0      ignored
=====  ============  =====  ======================================================================================

A change of STATION_EN takes effect at the start of the next data packet, so a packet in progress completes. A
change of STATUS_RATE takes effect at once, and a status packet becomes due at once when the time since the last
interval ended already exceeds the new interval.

7. Test access port
===================

The test access port follows IEEE Std 1149.1 without a boundary-scan register. Its instructions, its data registers
(IDCODE, BYPASS, memory test control and memory test status), the timing of ``jtag_tdo`` and the effect of
``jtag_trst_n`` are given in the memory test chapter of the demodulator specification (sections 10.8 to 10.10).
``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` serve the scan test only. In functional use test_mode and
scan_en are held low.

8. Concurrent requests
======================

Where two requests can meet on one register, memory or port, the outcome is fixed as follows, or the order is free
as stated.

===============================================  ==================================================================
Case                                             Outcome
===============================================  ==================================================================
two writes of one packet to one address          applied in order, the later value remains, a one-shot register
                                                 acts once with the later value
packet writing a register that the data path     the new value applies from the first sample of the frame the packet
is using                                         is attached to, every earlier sample uses the old value
packet while another waits to be attached        the older packet is lost and counted as a packet error
packet arriving while the tuner domain is in     ignored, not counted
reset
packet waiting or not yet applied at a reset     discarded, not counted
frame arriving with fewer than 8 free FIFO       dropped whole and counted as dropped
entries
FIFO empty                                       the front end waits, no round runs, nothing is counted
frame published while the front end takes the    order free, the new frame is seen two to four core cycles after it
previous one                                     is published
memory test start during traffic                 the core, tuner and host-output domains are reset at once, frames
                                                 and packets in flight are lost without a count, a host packet in
                                                 progress is cut and the pins go low
reset of one domain in mid-traffic               as the memory test start for that domain, the others continue until
                                                 their own reset, which for rst_n comes at the same time
link event at the start of a status packet       order free, reported in this status packet or in the next one
gain code vector during a word on tnr_agc        the word in progress is unchanged, the vector is sent from a later
                                                 frame
status packet due during a data packet           sent after the data packet
status packet due and data waiting at a packet   the status packet goes first
end
HOST_CTRL write during a packet                  STATION_EN applies from the next packet, STATUS_RATE and STATUS_EN
                                                 at once
===============================================  ==================================================================
