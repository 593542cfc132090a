11. Verification
================

The chip is verified against a bit-accurate reference model in Python, which is written from chapters 7 to 9 of
this specification and from the Ratingen-IBOC interface specification alone, without reference to the RTL. The model
runs from the tuner byte stream to the host data packets and the gain code vectors. It writes each test case as a
set of ``$readmemh`` files under ``tests/cases``, which the self-checking testbench replays on the pins and compares
with what the chip sends. ``python3 model/make_cases.py`` regenerates every case from fixed seeds in about ten
seconds, and every generated file names the generator on its first line.

11.1 Reference model
--------------------

The model is integer arithmetic throughout and follows the specification step by step. Its modules are listed
below.

=====================  ===========================================================================================
Module                 Content
=====================  ===========================================================================================
ratingen_model.py      chip model, from tuner words to decimated samples, symbols, soft bits and host packets
link.py                tuner frame and packet encoder, CRC-8, frame-level receiver with the counting rules
registers.py           register map, packet application in write order, one-shot loads
cordic.py              CORDIC pre-rotation, sixteen micro-rotations and rounding, array and scalar forms
front_end.py           R1, V, loop filter, NCO, lock detector, AGC, envelope FIR, R2, R3 and CIC decimator
back_end.py            symbol framing and buffers, FFT, known values, equalizer, CSI weight and demapper
host.py                data and status packets with their CRC-16
stimulus.py            station signals: carriers, AM host, OFDM symbols, noise, quantization
figures.py             host cancellation depth, carrier offset removal, soft-bit errors
make_cases.py          case definitions and case files
test_model.py          self-checks of the model
=====================  ===========================================================================================

The link is modelled at frame level. Every frame that starts with ``tnr_frame`` is accepted, dropped or counted as
an error by the rules of the interface specification (sections 3.2 and 3.4), and a valid packet is attached to the
next accepted frame. The FIFO is assumed to have room for every frame, which holds at the nominal link rate and up
to 5% fast (section 7.2.1). The front end then processes the accepted frames in order. A packet attached to frame k
is applied as a whole before any operation of frame k, and every job of frame k, including the FIR output,
regeneration, R3, CIC and decimated output that it completes for older samples, uses the values after the packet.
The back end captures the settings of a symbol from the frame of the decimated sample that completes it.

The first half of each job (R1, V, loop, lock, AGC) is computed frame by frame. The second half (FIR, R2, R3, CIC)
is computed per station over each run of jobs with EN set, since a job with EN clear empties the station's history.
The model stops with an error when a CORDIC vector leaves the s21 datapath, when a raw channel estimate leaves 16
bits, when a symbol would read buffer points that were never written, or when a case would make an outcome depend
on timing (section 11.4). A case that presets its symbols late reads buffer locations that it never wrote. Such a
case names the macros of those banks in position 11 of ``expect.mem`` (FFT0 and FFT1 for bank A, FFT2 and FFT3 for
bank B), the testbench clears them with a quick memory test before the replay, and the model starts those banks at
zero, which is background 0 that March C- leaves behind
(section 10.1).

11.2 Case files
---------------

Each case is a folder ``tests/cases/<case>`` with the files below. Every value is hexadecimal, one per line, after
one comment line.

============  ===============================================================================================
File          Content
============  ===============================================================================================
tnr.mem       one 9-bit word per tnr_clk cycle from the first edge of the tuner domain, bit 8 tnr_frame,
              bits 7:0 tnr_data
host_s0.mem   count of nibbles (32 bits), then the nibbles of every data packet of station 0 in symbol order,
to s7         header and check sequence included, 520 per packet
agc.mem       count of vectors (48 bits), then the gain code vector after each round, station s in bits
              6s + 5 to 6s
expect.mem    figures of the case, 32 bits each, positions below
dec.mem       count of samples (36 bits), then every decimated sample in output order as {station[3:0], I[15:0],
              Q[15:0]}, for probing ``dec_valid`` inside the core
symbols.mem   count of data packets, then {station[3:0], frame[27:0]} for each data packet, per station in the
              order of ``host_s<N>.mem``, where frame is the accepted frame that completes the packet's symbol
lock.mem      count of frames, then the carrier lock flags after each accepted frame, bit s for station s
============  ===============================================================================================

The positions of ``expect.mem`` are as follows.

========  ==========================================================================================
Position  Figure
========  ==========================================================================================
0         accepted frames
1         dropped frames
2         frame errors
3         packet errors
4         status packets, at least, over the time the tuner words take at the nominal rate
5         valid packets
6         data packets, all stations
7         carrier lock flags after the last frame, bit s for station s
8         ENV_TAPS that the case was generated for
9         tuner words in ``tnr.mem``
10        frames started with tnr_frame
11        macros to clear with a quick memory test before the replay, SELECT bits of MBIST_CTRL
========  ==========================================================================================

Counters 1 to 3 are the final values that the last status packet must report. The lock flags are stable at the
end of every case, so the last status packet must also carry position 7.

A replay may stop after the first frames of a case. It then expects the data packets whose symbols complete within
those frames (``symbols.mem``) and the lock flags after its last frame (``lock.mem``), which must not have changed
in the 40 frames before.

11.3 Cases
----------

Every case starts from reset with the default register values and runs at the nominal link rate. The cases are
listed below. Core cycles are given at the nominal rate for the tuner words alone. The testbench adds the time for
the last jobs and packets, at most 116,256 cycles for eight jobs (section 8.10).

==========  ======  =======  ===========  =======  ==========================================================
Case        Frames  Size kB  Core cycles  Packets  Content
==========  ======  =======  ===========  =======  ==========================================================
link        316     70       50,800       0        frame and packet errors, register writes seen in gain codes
carrier     5,600   1,218    896,000      8        eight stations at distinct offsets from 50 to 350 Hz, AGC
regen       4,700   1,023    752,000      7        5 kHz and 2.5 kHz host, full-scale noise and corner samples
ofdm        8,711   1,896    1,393,800    16       OFDM with reference subcarriers and training, two symbols
workload    1,415   317      226,400      10       full-scale noise with OFDM on every station, eight jobs at once
agc_step    1,415   317      226,400      10       as workload, station 7 with its loop open at the AGC band edge
==========  ======  =======  ===========  =======  ==========================================================

The testbench replays the link, workload and agc_step cases whole, the first 1,180 frames of the carrier case and the first
600 frames of the regen case. The ofdm case is replayed by no run, because its two full symbols take 6 ms of
simulated time, and it serves the decoding figure of section 11.5.

11.3.1 link
~~~~~~~~~~~

Eight carriers at -22 to -6 dBFS with 40% AM and a little noise. The first packet sets RATE to 10 in FE_REG[3], so
every gain code moves by one step per sample while its level is outside the dead band, and a register write shows
in the gain codes within one frame. The stream starts with three bytes without ``tnr_frame``, which are ignored
without a count. The events are listed below by the index of the frame in the stream.

=======  ===================================================================  ===============================
Frame    Event                                                                Outcome
=======  ===================================================================  ===============================
0        FE_REG[3] = 0x00A2, HOST_CTRL = 0x01FF (status every 64 periods)     applied from frame 1
2        NCO_FREQ[1] written twice, ST_CTRL[3] = 0xB, writes to 0x60 and      applied, last word remains,
         0x51                                                                 unused addresses ignored
4        ST_CTRL[0] = 0 with a wrong check byte                               packet error, not applied
6        write count 0                                                        packet error
8        write count 6                                                        packet error
10       tag 0x33                                                             packet error
12       FE_REG[2] = 9000                                                     applied
14       packet cut by a strobe at slot 40                                    packet error, frame accepted
16       packet cut by a strobe at slot 49 (one byte early)                   packet error, frame accepted
18       strobe at slot 20                                                    frame error
20       strobe at slot 1 (two strobes in a row)                              frame error
22       strobe at slot 32, right after the payload                           no error, frame accepted
25       no strobe                                                            frame error, frame ignored
30       FE_REG[2] = 30000, every code rises                                  applied
36       five writes, ST_CTRL[0] = 0xB (AGC off) as the last                  station 0 code frozen from
                                                                              the next frame
44       7 idle bytes after the frame                                         frame error
50       ST_CTRL[6] = 0, FE_REG[2] = 2000                                     applied
60       strobe at slot 31 (payload one byte short)                           frame error
70       ST_CTRL[6] = 0xF, ST_CTRL[2] = 0xD, NCO_FREQ[2] = 1000               applied
90       FE_REG[2] = 11107, FE_REG[3] = 0x0062                                applied
120      ST_CTRL[0], [2], [3] = 0xF                                           applied
150      FE_REG[0] = 0x1006, FE_REG[1] = 20000                                applied
200      FE_REG[3] = 0x0002, HOST_CTRL = 0x03FF                               applied
=======  ===================================================================  ===============================

Frame 36 checks that the last write of a five-write packet reaches station 0 in the attached frame (section 11.7,
point 1). In every other case, the writes that station 0 or a shared register group reads in the attached frame are
placed first in their packet.

11.3.2 carrier
~~~~~~~~~~~~~~

The stations have offsets of +50, -120, +230, -300, +180, +350, -75 and +90 Hz, carrier levels from 3,000 to 20,000,
30% AM at 600 Hz to 5 kHz and Gaussian noise of 60 LSB per component. The first packet sets KP to 5 and KI to 16 in
FE_REG[0], which gives four times the default loop bandwidth, and STATUS_RATE to 0. The loops start from zero
frequency and all eight are locked from frame 1,130 to the end. Stations 0 (+50 Hz) and 4 (+180 Hz) run with
REGEN_EN cleared, so their carrier passes to the output and shows the offset removal of R3. Station 6 is switched
off in frames 61 to 80, which clears its lock, filter history and CIC state and holds its phase. Two packets, in
frames 600 and 602, each change one envelope filter coefficient (COEF[10] by +150, the centre tap by -300). Symbol 0
of every station completes in frame 4,343 and produces one data packet per station.

11.3.3 regen
~~~~~~~~~~~~

Stations 0, 1, 3 and 7 carry a host modulated at 5 kHz (50%, 90%, 50% at 16,384 and +50 Hz, 50%), and station 2 at
2.5 kHz (50%, -120 Hz). Their NCOs are preset with NCO_FREQ to the exact offset, so the loops are locked from the
start. Station 7 has REGEN_EN cleared as the reference. Station 4 carries uniform full-scale noise, station 5
full-scale noise with I = Q = -32,768 on every seventh sample and I = 32,767, Q = -32,768 on every eleventh, and
station 6 a full-scale tone of magnitude 32,767 at 1 kHz, which gives the largest envelope (DR-7). HOST_CTRL clears
STATION_EN of station 7, which therefore sends no data packet, and sets STATUS_RATE to 0.

SYM_POS presets make stations 5 and 6 complete a short symbol 0 of 32 points in frame 535 and stations 1 and 2 one
of 34 points in frame 567, on bank A cleared by the memory test. NOISE_INIT is 5 for the first pair and 1 for the
second, so that the soft bits of the full-scale inputs and of the small residual after regeneration both take many
values. Stations 0, 3 and 4 complete symbol 0 in frame 4,343.

11.3.4 ofdm
~~~~~~~~~~~

Each station carries a carrier of 7,000 to 10,000 with 30% AM at 2 kHz, OFDM symbols of 270 x 16 samples at an RMS
level of 1,200 and Gaussian noise of 80 LSB per component. The OFDM is coherent with the carrier and turns with its
offset. Known carriers (k mod 16 = 8 in every symbol, and every carrier in symbols whose number is a multiple of 16)
carry the known QPSK values of section 8.7.1, and the other carriers random QPSK data. The first packets load every
NCO with its offset, set LOCK_THR to 12,000 (16.5 degrees, because the sidebands modulate the carrier phase), set
NOISE_INIT to 4 and preset SYM_POS of station s to 0, 3, 6, 9, 12, 14, 5 and 10. The stimulus places each station's
symbol 0 so that the transform window starts 4.5 decimated samples inside the cyclic prefix. Every station sends
symbol 0 (training, start mode) and symbol 1.

11.3.5 workload
~~~~~~~~~~~~~~~

Every station carries uniform noise of +-30,000 per component plus OFDM at an RMS level of 3,000, clipped to 16
bits, and no carrier, so all eight loops keep acquiring with EN, LOOP_EN, AGC_EN and REGEN_EN at their reset value.
The first packet sets REF to 9,643, DB to 3 and RATE to 4, so every gain code keeps moving. Every NCO is preset with
NCO_FREQ to the offsets of the ofdm case in the packets of frames 2 and 3, so stations 1 to 7 consume their loads in
their own jobs after the job of station 0 in the same round. Every SYM_POS is preset to 238, so every station
completes a short symbol 0 of 32 points in frame 535 on bank A cleared by the memory test. The eight jobs then queue
at once, and the FFT, equalizer and host output are busy back to back for about 116,000 cycles while the front end
runs at full load. STATUS_RATE is 0. These eight data packets are the testbench's comparison of the OFDM path. A
second preset of 238 in frame 830 completes symbol 1 of stations 2 and 3 in frame 1,335 on bank B, which the memory
test clears as well. Symbol 1 is equalized in normal mode from the estimates that symbol 0 left in EQ1, so its data
packets show the EQ reads. The case ends 880 frames after symbol 0 completes.

The workload run takes its power window (FIGURE busy_start_ns and busy_end_ns) from one transform before the first
of the eight data packets to the end of the eighth. It also checks, from the pins alone, that the window is the
peak workload. The conditions are listed below, and the run fails on any of them.

=============================  ======================================================================================
Seen at                        Condition over the power window
=============================  ======================================================================================
tuner link, packets            ST_CTRL of every station has EN, LOOP_EN and AGC_EN set, in the frame before the window
                               and in every frame of it (a packet applies with the frame after its own)
tuner link, samples            I and Q of every station have a standard deviation of at least 15,000 and a peak of at
                               least 29,000
status packets                 no lock flag set, every station's gain code changes, at least two packets
data packets                   a packet of every station, each starting at most 16,417 cycles (one worst-case job,
                               section 8.10 of the back-end chapter) after the one before
=============================  ======================================================================================

``+workload_case=agc_step`` runs the agc_step case through the same run, and the run then fails on station 7, whose
loop is open and whose samples are constant.

11.3.6 agc_step
~~~~~~~~~~~~~~~

Stations 0 to 6 and the packets are those of the workload case, except that station 7 takes no NCO preset. Station
7 checks the vectoring on the boundary of its first two quadrants. Its loop is open (ST_CTRL 0xD) and its NCO is
never loaded, so its phase stays 0 and R1 returns each sample exactly on the positive Q axis. From frame 1 the
station carries the constant sample (0, 8,000), which R1 turns into (0, 13,175) and V into a magnitude of 21,698.
With REF set to 9,643 and DB to 3 the upper band edge is 10,848, one below the level of 10,849, so the gain code of
station 7 falls by one code every 64 samples (RATE 4). Frame 0 carries (1,000, 0), whose phase error is 0, so the
open loop starts from rest. The agc_step run replays the case whole, and the saturation run replays its first
frames with the tuner clock 4% fast. The case was the workload case of release 1.0.

11.3.7 Memory test with a faulty macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second testbench of the chip, ``tests/extra/mbist_log_tb.sv``, replaces the ENV macro model with one whose word
0x5C has bit 21 stuck at 0 and whose word 0xA3 has bit 50 stuck at 0, and the model of DLY0 and DLY1 with one whose
word 0x1B7 has bit 9 stuck at 0. It reads IDCODE with three cycles in Pause-IR and in Pause-DR, starts quick runs
through MBIST_CTRL and reads MBIST_STATUS, once with a pause after bit 47. With background 0 every stuck cell reads
wrong first in element 2 (r1), and in ENV word 0x5C comes before word 0xA3, so the log must hold the failure of word
0x5C. The runs and the expected status are listed below.

==================  ======  ================================================================================
Run (quick)         FAIL    Log
==================  ======  ================================================================================
ENV alone           0x001   VALID, macro 0, address 0x05C, background 0, element 2, operation 1, syndrome bit 21
FFT0 alone          0x000   not valid, every field 0
DLY1 alone          0x004   VALID, macro 2, address 0x1B7, background 0, element 2, operation 1, syndrome bit 9
all macros          0x007   as for ENV alone
==================  ======  ================================================================================

``+spoil`` moves the expected address by one, and the testbench then fails.

11.3.8 Stuck cell in the mbist run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench of the chip simulates DLY0 and DLY1 with ``tb/sram_512x32_model.sv``, which the sign-off configuration
names as the model of their macro. It is the PDK's behavioural core with one cell fault that the testbench sets
through the package ``sram_fault_pkg``, and with the fault off it behaves as the PDK's model. The mbist run switches
the fault on for one quick run of DLY0 and DLY1, with bit 27 of word 0x16B stuck at 1 in both macros. With
background 0 the w0 of element 0 leaves that cell at 1, so the r0 of element 1 in DLY0 is the first failing read.
The r0 reads of elements 3 and 5 fail at the same word, and DLY1 fails after all of DLY0, so none of them may
replace the log. The next run has the fault off and must clear the flags and the log. The two runs and the expected
status are listed below.

==========================  ======  ===================================================================================
Run (quick, DLY0 and DLY1)  FAIL    Log
==========================  ======  ===================================================================================
word 0x16B, bit 27 stuck    0x006   VALID, macro 1, address 0x16B, background 0, element 1, operation 0, syndrome bit 27
fault off                   0x000   not valid, every field 0
==========================  ======  ===================================================================================

11.4 Outcomes that depend on timing
-----------------------------------

The model has no clocks. Where the specification makes an outcome depend on timing, the cases avoid the condition
or the testbench checks the outcome by a rule. The conditions are listed below.

==========================================  ===================================================================
Outcome                                     Handling
==========================================  ===================================================================
frame dropped for lack of FIFO room         no case drops at the nominal rate or up to 5% fast. A run above the
                                            front end's capacity is checked by rule: accepted plus dropped plus
                                            frame errors equal the frames started, and the last status packet
                                            agrees with the testbench's own count
packet lost while frames are dropped        only with drops, checked by the same rule
symbol discarded by a busy job              the model stops when a station completes symbols less than 800
                                            frames apart, so no case can discard
STATION_EN change                           the model stops unless STATION_EN of a station is constant from the
                                            frame that completes its symbol for 800 frames
gain code vector crossing to tnr_agc        the words on tnr_agc walk ``agc.mem`` in order, with repeats and
                                            skips allowed
status packet times and contents            at least position 4 packets, each with a correct check sequence and
                                            increasing sequence numbers, counters that never decrease, and the
                                            last one equal to positions 1 to 3 and 7
order of data packets between stations      free, compared per station
==========================================  ===================================================================

A replay that reshapes the stream must keep the mean frame period at or above 152 core cycles, or frames will be
dropped and the data packets will differ. Cutting the idle packet slots of a frame (a strobe at slot 32 to 49)
shortens that frame without an error, so a replay that cuts frames must add idle time elsewhere, and every idle
byte that follows slot 49 costs one frame error.

11.5 Model figures
------------------

The figures below are measured by the model on the cases above (``python3 model/make_cases.py`` prints them).
Host cancellation is the residual power of the difference y = x - r over the last 2,048 samples, relative to the
carrier power and to the power of the host's two sidebands before subtraction.

=======  ====================================  ==================  ================
Station  Host                                  Residual, dBc       Sidebands, dB
=======  ====================================  ==================  ================
0        8,192, 50% at 5 kHz                   -26.9               -17.8
1        8,192, 90% at 5 kHz                   -21.8               -17.8
2        4,096, 50% at 2.5 kHz, -120 Hz        -38.5               -29.4
3        16,384, 50% at 5 kHz, +50 Hz          -26.9               -17.8
7        8,192, 50% at 5 kHz, REGEN_EN off     +0.6                +9.6
=======  ====================================  ==================  ================

The cancellation is set by the envelope filter's passband. With ENV_TAPS = 49 the filter is -1.2 dB at 5 kHz and
-0.3 dB at 2.5 kHz, which leaves 12.9% and 3.4% of the sidebands, the -17.8 dB and -29.4 dB measured. The
whole-sample group delay (DR-8) therefore costs nothing measurable, and the offset and the level of the station
change nothing. The largest envelope sample in the regen case is 28,617 against the stated bound of 28,618, and
the largest component of y is 42,163 against 86,730 (DR-7).

Carrier offset removal is measured on the two carrier-case stations with REGEN_EN cleared, from the NCO's frequency
integrator after the last frame and from the phase of the last 64 decimated samples after R3.

=======  ========  ================  ============================  ==================
Station  Offset    NCO integrator    Drift of the output after R3  Mean output phase
=======  ========  ================  ============================  ==================
0        +50 Hz    +39.282 Hz        -0.213 Hz                     +0.22 degrees
4        +180 Hz   +174.528 Hz       -0.260 Hz                     +0.11 degrees
=======  ========  ================  ============================  ==================

At four times the default bandwidth the integrator value after the last frame moves with the noise, and the drift of
the output after R3 is the figure that shows the offset removal. A station 50 Hz off centre therefore enters the FFT
centred to well below one carrier spacing (181.69 Hz).

In the ofdm case every station decodes the data carriers 60 to 110 and -110 to -60 (204 soft bits a symbol) with no
sign error and no zero soft bit, in symbol 0 and symbol 1. Carriers below about 10 kHz are partly removed with the
host, because the envelope takes the in-phase part of the OFDM that passes the envelope filter. The model reports
that as expected behaviour of the specified data path and leaves those carriers out of the figure.

11.6 Model self-check
---------------------

``python3 model/test_model.py`` checks the model itself. It checks the CRC-8 check
value 0xF4 and the example packet of the interface specification, the CRC-16 check value 0x29B1, the first 16
known bits, the twiddle ROM against its generator, the coefficient sum, the CORDIC against floating point and its
array form against its scalar form, the FFT against a floating-point DFT, the rejection of a packet with a wrong
check byte, the counting of short, early, missing and cut frames, a packet lost behind a dropped frame, the
application of a packet from the next frame, the centring of a station 50 Hz off after R3, the host
cancellation at 5 kHz and 2.5 kHz, and the committed case files (counts, check sequences of every data packet,
agreement with ``expect.mem``).

Every check has been seen to fail on a bad input. ``python3 model/test_model.py --fault NAME`` runs the checks with
one fault injected into the model, and ``--faults`` runs every fault in its own process and reports whether its
check caught it. The faults are listed below. All fourteen were caught, and the normal run ends with
``14 passed, 0 failed``.

=============  ===================================================  ==========================================
Fault          Injected into the model                              Check that fails
=============  ===================================================  ==========================================
crc            bit 0 of every CRC-8 inverted                        CRC-8 check value
crc16          bit 15 of every CRC-16 inverted                      CRC-16 check value
known          one bit of the known sequence inverted               known bits
twiddle        ROM entry 5 one too large                            twiddle ROM
fft            one stage fewer halves                               FFT against the DFT
coefficients   tap 0 one too large                                  coefficient sum and symmetry
cordic         angle table entry 2 off by 40                        CORDIC against floating point
check-byte     the wrong check byte is not sent                     packet with a wrong check byte rejected
payload        payload taken as 30 slots                            frame counting
attach         packets attached one frame late                      packet applied from the next frame
room           the FIFO always has room                             packet lost behind a dropped frame
regeneration   the host is never subtracted                         host cancellation
derotation     R2 and R3 get a zero angle                           station 50 Hz off centred after R3
case-file      one nibble of a committed data packet flipped        case files
=============  ===================================================  ==========================================

11.7 Open points
----------------

The points below are readings of the specification that the model had to choose. The model follows the reading
given, which is what a user of the chip would expect.

1. Late writes of a packet. The register file writes a packet into its shadow copies in the five cycles after
   round_start and copies each whole group on its strobe (section 9.5), and every strobe of the front end comes
   at least 21 cycles after round_start. Every write of a packet therefore applies from the first sample of the
   attached frame, as the interface specification requires and the model does. Frame 36 of the link case probes
   this.
2. Frame error boundary. The link chapter and the interface specification both count a strobe at slot 1 to 31 as
   a frame error. Frames 20 and 22 of the link case cover the byte after slot 0 and the byte after slot 31.
3. FIR coefficient sum. The sum is round(2^19 / (0.375 K^2)) = 515,558, which the coefficient script produces and
   the model uses.
4. ENV_TAPS default. The default is 49, the odd value in the accepted range nearest the planned size. The cases
   are generated for 49, which is position 8 of ``expect.mem``.
5. Gain control band. REF + (REF >> DB) exceeds 16 bits for large REF with a small DB. The model compares at full
   width. No case sets a REF above 30,000 with DB below 2, where both readings agree.
6. LOCK_THR is read as unsigned. No case sets it above 32,767.
7. Raw channel estimate. Hraw reaches +32,768 when both parts of an FFT output are -32,768, which does not fit the
   16-bit H field in start mode. The model stops if it happens. No case comes near, since the FFT output is the
   DFT divided by 256.
8. Status packet count. The interval of section 5.5 of the interface specification counts from the end of the
   host-output reset, so the number of status packets depends on how long the testbench lets the chip run after
   the last tuner word. Position 4 is a lower bound taken over the tuner words alone.
