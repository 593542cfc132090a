8. Back end
===========

The back end turns the decimated samples of the eight stations into soft bits. ``ofdm_buf`` frames each station's
samples into OFDM symbols of 270 samples and writes the 256 useful samples of every symbol into a ping-pong buffer
in the FFT macros. When a symbol is complete, a job for that station is queued. One engine serves the jobs in turn:
``fft`` transforms the buffer in place, ``eq`` updates the station's channel estimates in the EQ macros and passes
every carrier on, and ``dmap`` turns each carrier into two 4-bit soft bits weighted by channel state, which leave on
the soft-bit stream to ``host_tx``. The engine is idle most of the time and runs on a gated clock.

8.1 Units and clocks
--------------------

The back end consists of four units. Their clocks and memories are as follows.

========  ===========  ===============================================================  ================
Unit      Clock        Function                                                         Memories
========  ===========  ===============================================================  ================
ofdm_buf  core_clk     input capture, symbol framing, buffer writer, job queue,         FFT0 to FFT3
                       parameter capture, FFT macro ports and arbitration, be_busy
fft       gated        256-point radix-2 FFT in place, twiddle ROM, multiplier          through ofdm_buf
eq        gated        known-value generator, channel and noise estimates, CSI weight   EQ0 to EQ3
dmap      gated        weighted soft bits, soft-bit stream                              none
========  ===========  ===============================================================  ================

The gated back-end clock is core_clk through a ``clk_gate`` in ``ratingen_core`` whose enable is ``be_busy``. The
banks of ``fft``, ``eq`` and ``dmap`` that load rarely have gates of their own on core_clk, enabled by ``be_busy`` and
the bank's load condition (section 12), and the rest of the three units runs on the back-end clock. The
buffer writer is in ``ofdm_buf`` and therefore never stops, so that no decimated sample is lost while the engine
sleeps. The one multiplier of the back end sits in ``fft`` (``fft_multiplier``) and serves the demapper while no
transform runs, because the two phases of a job never overlap.

8.2 Rates and sizes
-------------------

A decimated sample of a station is produced every 16 station-samples. At the nominal rate that is 16 x 160 =
2,560 core cycles, and with back-to-back front-end rounds at least 16 x 152 = 2,432 core cycles. The figures that
the rest of this chapter uses are derived in the table below.

=======================================  ================  =====================================================
Quantity                                 Value             Derivation
=======================================  ================  =====================================================
Symbol, nominal                          691,200 cycles    270 x 16 x 160
Symbol, shortest                         656,640 cycles    270 x 16 x 152
Decimated samples, all stations          1 per 19 cycles   at most, one per front-end slot
Buffer of one station                    128 words         256 points, two points a 64-bit word
Stations per FFT macro                   4                 4 x 128 = 512 words
Carriers per EQ macro                    512               two stations of 256 carriers, one carrier a word
Jobs per symbol period                   8                 one per station
FFT of one symbol                        10,753 cycles     448 word pairs x 20 + 128 words x 14 + 1 (section 8.6)
FFT with writer stalls                   12,019 cycles     at most two stalls per 19 cycles
Soft-bit output of one symbol            4,096 cycles      512 nibbles at one per host_clk period (8 cycles)
Job, worst case                          16,417 cycles     FFT, equalizer start, output, one status packet
Eight jobs                               131,336 cycles    20.0% of the shortest symbol
=======================================  ================  =====================================================

8.3 Decimated input
-------------------

The front end delivers decimated samples on the signals below. A sample is taken in every cycle in which
``dec_valid`` is high. At most one sample arrives in 19 cycles, and the back end accepts every sample without
back-pressure.

===============  =====  ============================================================================================
Signal           Width  Meaning
===============  =====  ============================================================================================
dec_valid        1      a decimated sample is present
dec_station      3      station number
dec_i, dec_q     16     sample, two's complement
dec_sym_load     1      a SYM_POS preset applies to this sample
dec_sym_pos      9      the preset value, SYM_POS[8:0] of the station
be_reg           128    BE_REG[k] in bits 16k+15 to 16k, from cfg_regs
===============  =====  ============================================================================================

``ofdm_buf`` registers these signals, ``be_reg`` included, in the cycle in which ``dec_valid`` is high. The
settings used for a symbol are therefore those that ``be_reg`` holds in the cycle of the decimated sample that
completes the symbol. The front end times ``apply_be`` so that this value belongs to the frame of that sample.

8.4 Symbol framing
------------------

Each station has a position counter (0 to 269), a symbol number (8 bits) and a write bank (A or B). Reset sets every
counter and number to 0 and every write bank to A. Each accepted sample of station s is handled in the following
steps.

1. Position. The sample takes position p. With ``dec_sym_load`` high and ``dec_sym_pos`` below 270, p is
   ``dec_sym_pos`` and the station's symbol number is set to 0. Otherwise p is the position counter. A preset of
   270 or more is ignored.
2. Prefix. Positions 0 to 13 are the cyclic prefix and are not stored.
3. Store. Position p of 14 or more is point n = p - 14 of the symbol. It is stored in the write bank as given in
   section 8.5.
4. Completion. Position 269 completes the symbol. If station s has no job queued or running, a job is queued with
   the symbol number and the captured settings (section 8.11), and the write bank changes over. Otherwise the
   symbol is discarded and the next symbol overwrites the same buffer. The symbol number then increments modulo
   256 and the position counter returns to 0.
5. Otherwise the position counter becomes p + 1.

A discarded symbol produces no soft bits, and its number is skipped in the soft-bit stream, so the host sees the
gap. Discards cannot occur at a steady symbol rate, because a job ends long before the station's next symbol
(section 8.10). They occur only when presets shorten symbols below the job time.

A preset to p also numbers the symbol being framed 0, so a preset aligns both the sample position and the training
sequence (section 8.7) with the transmitter. Locations of a buffer that were not written since it last changed over
keep their old contents, except as section 8.5 states for the high half of a word. After reset the contents are
undefined.

8.5 Symbol buffers
------------------

Bank A is FFT0 for stations 0 to 3 and FFT1 for stations 4 to 7. Bank B is FFT2 for stations 0 to 3 and FFT3 for
stations 4 to 7. The buffer of station s occupies the 128 words from address 128 x (s mod 4) in the macro of its
bank. Buffer location q (0 to 255) is word q mod 128, half q / 128. The fields of a word are as follows.

=======  ===========================================
Bits     Content
=======  ===========================================
63:48    I of location 128 + (word address mod 128)
47:32    Q of location 128 + (word address mod 128)
31:16    I of location word address mod 128
15:0     Q of location word address mod 128
=======  ===========================================

Point n of a symbol is written to location bitrev8(n), the 8-bit bit reversal of n. The even point 2m and the odd
point 2m + 1 then share word bitrev7(m), the even point in the low half. Writes to the macros are whole words, so the
writer stores a pair in two steps. An even point is written at once as the low half of its word, with 0 in the high
half. An odd point is merged: its word is read in the cycle in which the sample is handled and written back three
cycles later, with the odd point in the high half and the low half as read. The sample stays in the input register
until then, since the next sample comes at least 19 cycles later. When a preset starts a symbol at an odd point, the
low half of that word keeps whatever the buffer held. The FFT of section 8.6 leaves carrier k (0 to 255) at location
k, that is word k mod 128, half k / 128.

8.6 FFT engine
--------------

8.6.1 Algorithm
~~~~~~~~~~~~~~~

The engine computes the forward DFT X[k] = sum over n of x[n] W^(nk), with W = exp(-j 2 pi / 256), as a radix-2
decimation-in-time FFT on bit-reversed input, in place in the completed buffer. Stage t (0 to 7) combines locations
u and u + 2^t for every u whose bit t is 0, with the twiddle W^e, e = (u mod 2^t) x 2^(7-t). For a and b at u and
u + 2^t, the stage writes a + b W^e to u and a - b W^e to u + 2^t.

In stages 0 to 6 the two locations lie in different words, w and w + 2^t, and the low and the high halves of the
two words form two butterflies with the same twiddle, because 128 is a multiple of 2^t. A stage then processes 64
word pairs. In stage 7 both locations of a butterfly lie in one word (low half u, high half u + 128, e = u), and the
stage processes 128 single words. Word pairs are taken in increasing order of the lower word address, words of
stage 7 in increasing address order.

8.6.2 Twiddles
~~~~~~~~~~~~~~

Twiddles are 16-bit two's complement with 14 fraction bits. A ROM of 65 entries holds the quarter cosine wave
C[i] = floor(16384 cos(2 pi i / 256) + 0.5) for i = 0 to 64, so C[0] = 16384, C[32] = 11585 and C[64] = 0. For an
exponent e (0 to 127) the twiddle W^e = wr + j wi is

::

    e <= 64:  wr =  C[e]          wi = -C[64 - e]
    e >  64:  wr = -C[128 - e]    wi = -C[e - 64]

The package ``fft_twiddle_pkg`` holds the ROM. It is generated by ``model/fft_twiddle.py``, which writes the file and
names itself in its header.

8.6.3 Arithmetic
~~~~~~~~~~~~~~~~

All values are integers. For a butterfly with inputs a, b and twiddle (wr, wi) in stage t, with c = 1 if t is below
FFT_SHIFT and c = 0 otherwise (FFT_SHIFT of 9 to 15 acts as 8):

::

    tr = br x wr - bi x wi                      exact, 32 bits
    ti = br x wi + bi x wr
    upper = sat16( floor( (a x 16384 + t + 2^(13+c)) / 2^(14+c) ) )   for the real and the imaginary part
    lower = sat16( floor( (a x 16384 - t + 2^(13+c)) / 2^(14+c) ) )

sat16 limits to -32768 and 32767. Each output is rounded once, half up, and a stage that halves (c = 1) scales
before the limit. With FFT_SHIFT = 8 (the reset value) every stage halves, so the output is the DFT divided by 256.
Each stage that does not halve raises the output by 6 dB.

8.6.4 Schedule
~~~~~~~~~~~~~~

The engine runs one word pair at a time through one 16 x 16 radix-4 Booth multiplier. The multiplier registers its
operands, reduces the partial products to two rows in its first stage and adds them in its second, so a product is
ready three cycles after its operands are chosen. The engine issues its buffer requests to ``ofdm_buf``, which
presents them to the macro in the next cycle, and a read returns three cycles after its request. The schedule of one
word pair of stages 0 to 6 is given below, in cycles from the first read request. Each butterfly part takes its sum
in one cycle, its scaled upper and lower values in the next and is limited and stored in the third.

=========  ========================================================================================
Cycle      Operation
=========  ========================================================================================
0, 1       read requests, word w then word w + 2^t
3, 4       word w, then word w + 2^t, captured
5 to 12    operands of eight products, low butterfly first: br wr, bi wi, br wi, bi wr
8 to 15    products, summed in pairs to tr and ti
9 to 16    a x 16384 plus the rounding half, upper and lower sums, shift
11 to 17   limit and store of the real and imaginary parts, low butterfly first
18, 19     write requests, word w then word w + 2^t
=========  ========================================================================================

A word of stage 7 takes 14 cycles (read request, capture in cycle 3, four products, write request in cycle 13). The
transform takes 7 x 64 x 20 + 128 x 14 = 10,752 cycles, plus one cycle of start. A request that meets a cycle of
the buffer writer waits one cycle (section 8.9). The writer takes at most two cycles in 19, so the transform takes
at most 10,753 x 19 / 17 = 12,019 cycles.

8.7 Equalizer
-------------

8.7.1 Carriers and known values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Carrier k (0 to 255) is FFT bin k, and bins 128 to 255 are the negative frequencies k - 256. Every carrier is
equalized and demapped. The reference subcarriers are the 16 carriers with k mod 16 = 8, that is +-8, +-24 and so
on to +-120. A symbol is a training symbol when its number m satisfies m mod 2^TRAIN_LOG2 = 0 (TRAIN_LOG2 of 0 to
8). With TRAIN_LOG2 of 9 to 15 there are no training symbols. A carrier is known in a symbol when it is a reference
subcarrier or the symbol is a training symbol.

Known carriers carry the QPSK value X[k] = (1 - 2 a[k]) + j (1 - 2 b[k]). The bits come from a PRBS9 generator
(x^9 + x^5 + 1) whose 9-bit state r is set to all ones at the start of each symbol's equalization. Each step
computes the bit r[8] XOR r[4] and shifts it in at r[0]. Two steps are taken per carrier in carrier order, the first
giving a[k] and the second b[k]. The first 16 bits are 0000 0111 1011 1110, so X[0] = X[1] = 1 + j and X[2] =
1 - j. The values are the same in every symbol.

8.7.2 Estimates
~~~~~~~~~~~~~~~

Each EQ word holds the state of one carrier of one station. Station s uses EQ macro s / 2, address 256 x (s mod 2)
+ k. The fields are as follows.

=======  ===================================================================
Bits     Content
=======  ===================================================================
63:48    channel estimate H, real part, 16-bit two's complement
47:32    channel estimate H, imaginary part
31:16    noise estimate N, 16-bit unsigned
15:0     CSI weight L, 0 to 127 (bits 15:7 are 0)
=======  ===================================================================

For every carrier of a symbol the equalizer reads the FFT output Y[k] and the EQ word, forms the new state and
writes it back, one read and one write per carrier. With the rounded shift rs(v, m) = floor((v + 2^(m-1)) / 2^m)
for m of 1 or more and rs(v, 0) = v, a known carrier in normal operation is updated as follows.

::

    Hraw.re = min(32767, floor( (a' Y.re + b' Y.im) / 2 ))    a' = 1 - 2 a[k],  b' = 1 - 2 b[k]
    Hraw.im = min(32767, floor( (a' Y.im - b' Y.re) / 2 ))    Hraw = Y conj(X) / 2
    D       = Hraw - H                                per part, 17 bits
    H'      = H + rs(D, MU_H)                         per part
    A       = min(65535, |D.re| + |D.im|)
    N'      = N + rs(A - N, MU_N)

The limit of Hraw acts only for Y = -32768 - j 32768, which would give 32768. A carrier that is not known keeps H
and N. H' lies between H and Hraw, and N' between N and A, so neither overflows. N is the mean absolute deviation of the known cells from the estimate. For Gaussian noise of power
sigma^2 per carrier it settles at 0.798 sigma, so sigma^2 is about 1.571 N^2.

8.7.3 Start of the estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A symbol is equalized in start mode when EQ_INIT was 1 for it, or when its station has had no completed job since
reset. In start mode the stored state is not used. A known carrier takes H' = Hraw, any other carrier H' = 0, and
every carrier takes N' = 2^NOISE_INIT. The first job of each station after reset therefore overwrites the whole of
its part of the EQ macros, whose contents are undefined at reset.

8.7.4 CSI weight
~~~~~~~~~~~~~~~~

The CSI weight is the logarithm of the noise power in quarter octaves, L = 8 k + f, where N0 = max(N', 1), k =
floor(log2 N0) and f = floor(8 N0 / 2^k) - 8 is formed from the three bits below the leading one of N0. Then
2^(-L/4) approximates 1 / N0^2 from above, by 0 to 1.3 dB. L is written with N' and passed to the demapper with Y[k]
and H'.

8.8 Demapper
------------

For each carrier the demapper receives Y, the new estimate H' and the weight L from the equalizer and forms two
soft bits, I then Q. With s = L / 4 (integer part), r = L mod 4, g = SOFT_GAIN and c = 256, 215, 181, 152 for r = 0,
1, 2, 3 (256 x 2^(-r/4), rounded):

::

    Z.re = Y.re H'.re + Y.im H'.im                    Z = Y conj(H'), exact, 33 bits
    Z.im = Y.im H'.re - Y.re H'.im
    V    = floor( Z x 2^(g - s) )                     per part
    X    = min(32767, max(-32768, V))
    P    = X x c
    soft = min(7, max(-7, floor( (P + 32768) / 65536 )))

Each soft bit is sent as a 4-bit two's complement nibble, so -8 never occurs. A positive soft bit stands for the
component +1 of the transmitted QPSK value, that is the bit value 0 in X = 1 - 2 bit. The result approximates
soft = Z 2^(g-8) / N^2. Since the log-likelihood ratio of a bit is 2 Z.re / sigma^2, about 1.273 Z.re / N^2, the
soft bit is the log-likelihood ratio times 2^(g-8) / 1.273. The default SOFT_GAIN of 7 gives about 4 at an SNR of
10 dB. The limit of X to 16 bits changes no result, because X of magnitude 32,767 already gives a soft bit beyond 7.

8.9 Macro access and arbitration
--------------------------------

The FFT macros serve three requesters: the buffer writer, the FFT engine and the equalizer's read of the FFT
output. ``ofdm_buf`` owns their ports. It registers one request a cycle into a shared address and data register and
one enable per macro, so the macro sees it in the next cycle. The writer uses the port in the cycle in which a sample
is handled, and for an odd point once more three cycles later to write the merged word back. The EQ macros serve
only the equalizer, which owns their ports. Requests that meet are resolved as follows.

============================  ================================================================================
Requests in one cycle         Outcome
============================  ================================================================================
writer and FFT engine         the writer is served. The engine's request is held and served in the next cycle
writer and equalizer          the writer is served. The equalizer's read is held and served in the next cycle
FFT engine and equalizer      cannot meet. A job runs its FFT to the end before its equalizer starts
two writer requests           cannot meet. Decimated samples arrive at least 19 cycles apart
writer and the engine on the  cannot meet. A station's write bank changes over only when it has no job
same buffer                   queued or running, so the engine works only on the bank the writer left
============================  ================================================================================

The engine is held in every cycle in which a decimated sample is being handled or a merged word is written back,
whatever macro the writer uses. The rule costs at most two cycles in 19 and lets the four FFT macros share one
address and data register. The writer itself is never delayed. Its read returns in a cycle that the engine left
free, because the engine was held when the read was issued, and the read data multiplexer follows the writer's macro
in that cycle. When the last point of a symbol is merged, the write-back passes the port register before any request
of the job that the symbol starts.

8.10 Jobs and budget
--------------------

A queued job waits until the engine is free. The engine then takes the lowest-numbered station with a queued job.
A job runs the FFT of section 8.6, then the equalizer over carriers 0 to 255, and ends when the last nibble of the
symbol has been accepted by ``host_tx``. The equalizer needs 12 cycles per carrier and the demapper 13, so both
run ahead of the host output at 16 cycles per carrier, and within a symbol ``sb_valid`` is never low at a host_clk
edge on which the host link takes a nibble.

A station's job must end before the station completes its next symbol, at least 656,640 cycles later. In the worst
case all eight stations complete their symbols in the same round and the last station waits for seven jobs. A job
takes at most 12,019 + 30 + 4,096 + 272 = 16,417 cycles, the last term being one status packet of 34 nibbles that
``host_tx`` sends between data packets, so eight jobs take at most 131,336 cycles. The margin is 525,304 cycles, or
5.0 times the need. The budget holds as long as ``host_tx`` takes the 4,096 nibbles of eight symbols within those
525,304 cycles.

8.11 Settings of a symbol
-------------------------

The back-end settings live in BE_REG[0] and BE_REG[1]. Because each station's symbols are framed on their own
timing and jobs wait in the queue, ``ofdm_buf`` captures the settings with each completed symbol: FFT_SHIFT,
MU_H, MU_N, NOISE_INIT, EQ_INIT, the training flag computed from TRAIN_LOG2 and the symbol number, and SOFT_GAIN.
The job uses only these captured values, so a register write takes effect from the first symbol completed in its
frame or later, as the configuration rule of the interface specification requires.

8.12 Soft-bit stream
--------------------

``dmap`` sends each job's 512 soft bits to ``host_tx`` with a valid and ready handshake. A nibble moves in a cycle
in which ``sb_valid`` and ``sb_ready`` are both high. The order is carrier 0 to 255, I then Q of each carrier.

============  =====  ===========  =============================================================================
Signal        Width  Direction    Meaning
============  =====  ===========  =============================================================================
sb_valid      1      to host_tx   a nibble is offered. It stays high with its fields until accepted
sb_ready      1      from host    host_tx takes the nibble
sb_first      1      to host_tx   the nibble is the I soft bit of carrier 0
sb_last       1      to host_tx   the nibble is the Q soft bit of carrier 255
sb_station    3      to host_tx   station number, constant within a symbol
sb_symbol     8      to host_tx   symbol number of the station, modulo 256, constant within a symbol
sb_nibble     4      to host_tx   soft bit, two's complement, -7 to 7
============  =====  ===========  =============================================================================

Symbols follow each other in job order. Within a station the symbols come in increasing number, and a skipped
number marks a discarded symbol. ``sb_ready`` may be high or low in any cycle, and ``sb_valid`` does not depend on
it.

8.13 Clock gating
-----------------

``be_busy`` comes from a flop in ``ofdm_buf``. It is high while a job is queued or running, and it rises in the
cycle after the completing sample is handled, together with the queue entry. ``fft``, ``eq`` and ``dmap`` run on the
gated clock. They are idle with their memory enables low and ``sb_valid`` low in the cycle in which the last nibble
is accepted, and ``be_busy`` falls one cycle later. The gated units never hold state that the ungated side reads as
an event, so no transfer is lost or repeated when the clock stops. The writer, the job queue, the FFT macro ports
and the ``be_busy`` flop run on core_clk. ``be_busy`` is also high while ``rst_n`` is low, so that the gated units
are clocked in reset and leave it on a clock edge.

8.14 Reset
----------

``rst_n`` through its synchronizer resets every flop of the back end, and the same happens while MBIST owns the
macros. After reset the position counters and symbol numbers are 0, every write bank is A, no job is queued or
running, every station's estimates are marked as not started, all memory enables are low, ``sb_valid`` is low and
``be_busy`` is low. The macros keep their contents, which the back end treats as undefined (sections 8.4 and 8.7.3).
In the first cycle after release a decimated sample is accepted as position 0 of its station, or at its preset. The
engine stays idle until a symbol completes, at least 270 samples of a station later or at once with a preset to 269.

8.15 Registers
--------------

The back-end registers are listed below with their reset values. Fields not listed are reserved and have no
effect. BE_REG[2] to BE_REG[7] are reserved with reset value 0x0000.

==========  ======  =====  ==========  =====  ===============================================================
Register    Bits    Reset  Field       Range  Meaning
==========  ======  =====  ==========  =====  ===============================================================
BE_REG[0]   3:0     8      FFT_SHIFT   0..15  FFT stages 0 to FFT_SHIFT - 1 halve their outputs
BE_REG[0]   6:4     2      MU_H        0..7   step of the channel estimate, 2^-MU_H
BE_REG[0]   10:8    3      MU_N        0..7   step of the noise estimate, 2^-MU_N
BE_REG[0]   15:12   6      NOISE_INIT  0..15  start value of the noise estimate, 2^NOISE_INIT
BE_REG[1]   3:0     4      TRAIN_LOG2  0..15  training symbol every 2^TRAIN_LOG2 symbols, none above 8
BE_REG[1]   7:4     7      SOFT_GAIN   0..15  soft-bit gain, 2^(SOFT_GAIN - 8) (section 8.8)
BE_REG[1]   8       0      EQ_INIT     0, 1   equalize in start mode (section 8.7.3)
==========  ======  =====  ==========  =====  ===============================================================

The reset values are BE_REG[0] = 0x6328 and BE_REG[1] = 0x0074. With these values the output is the DFT divided by
256, the channel estimate follows each known cell with a weight of 1/4 and the noise estimate with 1/8, and a
training symbol comes every 16 symbols.

8.16 Unit ports
---------------

Every unit starts its port list with ``clk`` and ``rst_n``. ``ofdm_buf`` takes core_clk, the other three take the
gated back-end clock, and they also take ``core_clk``, ``be_busy`` and ``test_enable`` for the gates of their own
banks. The memory ports follow the wrapper convention (``<m>_men``, ``<m>_wen``, ``<m>_addr``, ``<m>_din``
out, ``<m>_dout`` in) for FFT0 to FFT3 on ``ofdm_buf`` and EQ0 to EQ3 on ``eq``. The signals between the units
are listed below. Signals with the same name connect.

=====================  =====  ============  ==============  ===================================================
Signal                 Width  From          To              Meaning
=====================  =====  ============  ==============  ===================================================
job_valid              1      ofdm_buf      fft, eq         a job is running
job_station            3      ofdm_buf      eq, dmap        its station
job_symbol             8      ofdm_buf      dmap            its symbol number
job_fft_shift          4      ofdm_buf      fft             captured FFT_SHIFT
job_mu_h, job_mu_n     3      ofdm_buf      eq              captured MU_H and MU_N
job_noise_init         4      ofdm_buf      eq              captured NOISE_INIT
job_init               1      ofdm_buf      eq              start mode
job_train              1      ofdm_buf      eq              training symbol
job_gain               4      ofdm_buf      dmap            captured SOFT_GAIN
job_done               1      dmap          ofdm_buf, fft   last nibble accepted, one cycle
buffer_stall           1      ofdm_buf      fft, eq         a request in this cycle is not taken
buffer_rdata           64     ofdm_buf      fft, eq         read data of the running job's macro
transform_request      1      fft           ofdm_buf        request to the job's buffer
transform_write        1      fft           ofdm_buf        the request is a write
transform_address      7      fft           ofdm_buf        word in the buffer
transform_wdata        64     fft           ofdm_buf        write data
equalizer_request      1      eq            ofdm_buf        read request to the job's buffer
equalizer_address      7      eq            ofdm_buf        word in the buffer
eq_start               1      fft           eq              the FFT has ended, one cycle
carrier_valid          1      eq            dmap            a carrier is offered, from the working registers
carrier_ready          1      dmap          eq              the demapper takes it
carrier_y              32     eq            dmap            Y, real part in 31:16
carrier_h              32     eq            dmap            H', real part in 31:16
carrier_weight         7      eq            dmap            L
carrier_first          1      eq            dmap            carrier 0
carrier_last           1      eq            dmap            carrier 255
demap_multiplicand     16     dmap          fft             multiplier operand while no transform runs
demap_multiplier       16     dmap          fft             multiplier operand while no transform runs
product                32     fft           dmap            product, three cycles after its operands
=====================  =====  ============  ==============  ===================================================

``ofdm_buf`` also takes the decimated input of section 8.3 and drives ``be_busy``. ``dmap`` drives the soft-bit
stream of section 8.12.
