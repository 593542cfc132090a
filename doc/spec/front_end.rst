7. Front end
============

The front end takes one station-sample at a time from the link FIFO and runs two units on a common slot grid.
``crx`` recovers each station's carrier with a phase-locked NCO, computes the envelope and the tuner gain code, and
owns the scheduler and the shared CORDIC. ``hrg`` filters the envelope, remodulates it onto the delayed carrier,
subtracts the result from the delayed sample, rotates the difference back to zero frequency and decimates it 16:1
for the back end. Both units serve the eight stations in turn from one set of arithmetic, with per-station state in
registers and in the memories ENV, DLY0 and DLY1.

Every figure in this chapter is bit exact. The signal chain of station s for its sample n is

* R1: u[n] = rot(x[n], -theta[n]), the sample rotated onto the real axis,
* V: phase error e[n] = arg u[n] and magnitude m[n] = K abs(u[n]),
* loop filter and NCO: theta[n+1] from e[n], and gain code update from m[n],
* envelope a[n] = 3/8 Re u[n], and FIR output b[n] = sum of h[k] a[n-k], centred on sample n-D,
* R2: r[n-D] = rot(b[n], theta[n-D]), the remodulated host,
* y[n-D] = x[n-D] - r[n-D], and R3: w[n-D] = rot(y[n-D], -theta[n-D]),
* CIC decimator over w, one output each 16 samples, corrected for the gain of R3.

Here rot(v, phi) is the CORDIC rotation of the complex value v by the angle phi, which includes the gain K.

7.1 Number formats
------------------

The formats below are used throughout. Angles are binary fractions of a turn, so they wrap without a test. Shifts
written >>> are arithmetic (rounding toward minus infinity), and "sat16" clamps to -32,768 .. 32,767.

====================  ============  ===================================================================
Quantity              Format        Meaning
====================  ============  ===================================================================
Sample x, I and Q     s16           link_sample[31:16] is I, [15:0] is Q
CORDIC operand        s18           x and y inputs of every operation
CORDIC datapath       s21           operand times 4 (two guard bits)
CORDIC result         s19           (datapath + 2) >>> 2
CORDIC angle          u18 / s18     2^18 is one turn (1.373 millidegrees per LSB)
NCO phase theta       u24           2^24 is one turn, theta18 = theta[23:6]
Frequency integrator  s28           2^-32 turn per sample (0.1733 mHz per LSB)
NCO_FREQ              s16           2^-20 turn per sample (0.7097 Hz per LSB), range +-23.25 kHz
Envelope a            s16           ENV slice
FIR coefficient h     s16           value h / 2^19
FIR accumulator       s38           sum of up to 76 products of s16 x s16
CIC integrator        s30           modulo 2^30
CIC comb              s22           modulo 2^22
Decimated output      s16           dec_i, dec_q
====================  ============  ===================================================================

7.2 Schedule
------------

7.2.1 Slot grid and rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~

The front end runs on a free-running grid of slots of 19 core cycles. A slot cycle counter t counts 0 to 18 and
starts at 0 in the first cycle after reset. A round is eight consecutive slots, one per station in the order 0 to 7,
so a round takes 152 cycles against the 160 cycles of the nominal frame period. This gives 5.3% of capacity above the
nominal frame rate (design review, DR-1).

In cycle t = 18 of every slot the scheduler decides the next slot. If the current slot belongs to a round and is not
the slot of station 7, the next slot belongs to the same round and serves the next station. Otherwise a new round
starts in the next slot if ``link_frame_avail`` is 1 in this cycle, and the next slot is idle if it is 0. Because only
the front end pops the FIFO, a frame that is available in cycle 18 is still available in the following cycle.

Each served slot creates a job, the processing of one sample n of one station. The job's operations are issued at
fixed offsets T from the job's first cycle (T = 0 is cycle t = 0 of its slot). Every operation carries the valid bit
of its own job, so an idle slot suppresses only the operations of its own job (the pop, R1, V, the loop update and
the memory writes). The operations of earlier jobs that fall into an idle slot (the FIR, R2, R3 and CIC of the last
stations of a round) complete as if a round had started (DR-2).

In cycle T = 0 the job's sample is taken from ``link_sample`` and ``link_pop`` is 1. In the job of station 0
``round_start`` is also 1 in that cycle.

7.2.2 Slot table
~~~~~~~~~~~~~~~~

The operations of one job are listed below by offset T. The column t gives the slot cycle, T mod 19, in which the
operation falls. Memory reads are issued at T and return data at T + 2. The CORDIC takes operands at its issue
offset and gives the result L = 18 cycles later.

=======  =====  =====  ==========================================================================================
T        t      Unit   Operation
=======  =====  =====  ==========================================================================================
0        0      crx    link_pop, sample x[n] captured, theta read, round_start for station 0
1        1      crx    R1 issued: rot(x[n], -theta18[n])
1        1      hrg    DLY0 write of x[n], DLY1 write of theta18[n]
19       0      crx    R1 result, V issued on it, envelope a[n] formed
20       1      hrg    current word formed from the partial-word register and a[n], ENV write when n mod 4 = 3
21-38    2-0    hrg    ENV reads of older words (word r read at T = 20 + r, r = 1..18, as needed)
22-40    3-2    hrg    MAC cycles r = 0..18, coefficients selected at T = 22 + r
37       18     crx    V result, front-end registers read, loop, lock and AGC stage 1, sample count update
38       0      crx    integrator sum, lock counter written
39       1      crx    frequency integrator saturated and written, AGC gain written, lock flag written
40       2      crx    phase step
41       3      crx    theta[n+1] written (used from T = 42)
43       5      hrg    lanes summed, DLY1 read of theta18[n-D]
44       6      hrg    FIR output rounded and saturated
45       7      hrg    R2 issued: rot((b[n], 0), +theta18[n-D])
61       4      hrg    DLY0 read of x[n-D]
63       6      hrg    R2 result, y = x[n-D] - r, second DLY1 read of theta18[n-D]
65       8      hrg    R3 issued: rot(y, -theta18[n-D])
83       7      hrg    R3 result, saturated to s18
84-89    8-13   hrg    CIC state reads: i1, i2, i3 at T = 84..86, d1, d2, d3 at T = 87..89 (output jobs only)
87-92    11-16  hrg    integrators at T = 87..89, combs at T = 90..92
90-95    14-0   hrg    CIC state writes: i1, i2, i3 at T = 90..92, d1, d2, d3 at T = 93..95 (output jobs only)
93-95    17-0   hrg    R3 gain correction and rounding, I at T = 93..94, Q at T = 94..95
96       1      hrg    dec_valid
=======  =====  =====  ==========================================================================================

The four CORDIC operations issue at t = 1 (R1), 0 (V), 7 (R2) and 8 (R3), and their results appear at t = 0, 18, 6
and 7. All are distinct modulo 19, so the jobs of consecutive slots never meet in the CORDIC. The memory ports are
shared in the same way. DLY0 is written at t = 1 and read at t = 4 for the sample ring. DLY1 is written at t = 1 and
read at t = 5 and t = 6 for the phase ring, the second read giving R3 its angle so that no register has to hold it
across the next job. Both carry the CIC state of the job at t = 8 to 18 and 0. The ENV port is used by exactly one
job in every cycle of the window T = 20 to 38, which is 19 cycles long.

A job lives 97 cycles, so up to six jobs are in flight. The scheduler keeps the records of the last five slots, and
the CIC steps after T = 83 run from their own sequencer. ``agc_update`` is 1 in cycle T = 40 of the job of station
7, which is offset 173 from its round's ``round_start``.

7.2.3 Carrier-loop latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop path of one station runs from the pop at T = 0 through R1 (T = 1 to 19) and V (T = 19 to 37) to the loop
filter (T = 37 to 41). The new phase theta[n+1] is in its register from T = 42. The station's next sample is popped
152 cycles after its last one at the earliest (back-to-back rounds), so the loop has 110 cycles of margin and every
phase correction reaches the very next sample. The loop therefore has a delay of exactly one sample at any frame
rate.

7.2.4 Configuration application
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A job of a sample of frame k is an operation on frame k, including the FIR output, regeneration, R3, CIC and
decimated output that it completes for older samples. Every setting that a job uses is read at one fixed offset of
the job or within a window of at most 19 cycles. The window of station 0 of frame k starts at least one cycle after
the window of station 7 of frame k-1 ends, whatever the gap between the rounds. Each register group is written on
a strobe that falls between the two. The table below gives the strobes as offsets from ``round_start``.

==========  ======  ====================================================  ================  ======================
Strobe      Offset  Group and reader                                      Reads of frame k  Last read of frame k-1
==========  ======  ====================================================  ================  ======================
apply_coef  21      COEF, by the MAC coefficient select                   T = 22 to 40      offset 21
apply_fe    35      ST_CTRL, FE_REG, NCO_FREQ and nco_load, by the loop   T = 37            offset 18
apply_be    93      SYM_POS and sym_load, by the decimated output         T = 95            offset 76
==========  ======  ====================================================  ================  ======================

The front end relies on two properties of the register file. A group takes its new values at the clock edge that
ends its strobe cycle, so they are visible from the next cycle. A one-shot strobe (``nco_load``, ``sym_load``) is 1
in the strobe cycle or in the next cycle. The front end keeps a pending flag per station for each one-shot and also
looks at the strobe itself in the cycle it consumes the flag. An NCO_FREQ load is consumed by the station's next
job at T = 37. A SYM_POS preset is consumed by the station's next decimated output at T = 95. BE_REG and HOST_CTRL
change at offset 94, between the decimated outputs of frame k-1 (offset 77 at the latest) and those of frame k
(offset 96 at the earliest), so a unit that samples ``be_reg`` with ``dec_valid`` sees the value of that sample's
frame.

7.3 CORDIC
----------

One pipelined CORDIC in ``crx`` serves all four operations. It accepts one operation per cycle and has a latency
of L = 18 cycles: an operand register, a pre-rotation stage and sixteen stages of one micro-rotation each. One
micro-rotation a stage keeps a single 21-bit adder between registers. Two would chain two adders through the turn
decision, which does not close at 8.398 ns at the slow corner with ripple-carry adders. The operand register keeps
the operand select apart from the quadrant decision and the negations of the pre-rotation. The last stage adds the
rounding bias of 2 as a third adder input, so the result is taken from its register without a further adder.

7.3.1 Pre-rotation
~~~~~~~~~~~~~~~~~~

The operands are x and y (s18) and, for a rotation, the angle z (u18). The datapath values are X0 and Y0 (s21) and
the residual angle Z0 (s18). The pre-rotation is by a whole number q of quarter turns and is exact.

A rotation takes q = z[17:16] and Z0 = z[15:0], so that Z0 lies in [0, 90) degrees. It sets (X0, Y0) to (4x, 4y)
rotated by +q quarter turns: q = 0 gives (4x, 4y), 1 gives (-4y, 4x), 2 gives (-4x, -4y) and 3 gives (4y, -4x).

A vectoring operation takes the quadrant q of (x, y): 0 if x > 0 and y >= 0 or if x = y = 0, 1 if x <= 0 and y > 0,
2 if x < 0 and y <= 0, 3 if x >= 0 and y < 0. It sets (X0, Y0) to (4x, 4y) rotated by -q quarter turns: q = 0 gives
(4x, 4y), 1 gives (4y, -4x), 2 gives (-4x, -4y) and 3 gives (-4y, 4x). It sets Z0 = q * 2^16.

7.3.2 Micro-rotations
~~~~~~~~~~~~~~~~~~~~~

Sixteen micro-rotations i = 0..15 follow, one per stage. Each computes

* d = +1 if (rotation and Z >= 0) or (vectoring and Y < 0), otherwise d = -1,
* X' = X - d (Y >>> i), Y' = Y + d (X >>> i), Z' = Z - d A[i] modulo 2^18,

where Z >= 0 reads Z as s18. The angle table A[i] = round(2^18 atan(2^-i) / 2 pi) is given below.

=====  ======  ======  ======  ======  ======  ======  ======  ======
i      0       1       2       3       4       5       6       7
A[i]   32768   19344   10221   5188    2604    1303    652     326
i      8       9       10      11      12      13      14      15
A[i]   163     81      41      20      10      5       3       1
=====  ======  ======  ======  ======  ======  ======  ======  ======

The table sums to 99.88 degrees, which covers the residual range [0, 90) degrees of both modes.

7.3.3 Result and gain
~~~~~~~~~~~~~~~~~~~~~

The results are X = (X16 + 2) >>> 2 and Y = (Y16 + 2) >>> 2 (s19), and the angle Z16 (s18). The gain of a rotation
is K = 1.6467602579, the product of sqrt(1 + 2^-2i) over the sixteen micro-rotations. A rotation returns K times the
rotated operand, and vectoring returns X = K abs(x, y), Y near 0 and Z = arg(x, y).

The largest operand is the difference y of section 7.6.2, whose components stay within +-86,730. Its magnitude
times 4K is 807,937, inside the s21 range of +-1,048,576. R1 and V stay below 502,680. The results fit s19.

7.4 Carrier recovery
--------------------

7.4.1 R1 and envelope
~~~~~~~~~~~~~~~~~~~~~

R1 rotates the sample x[n] by -theta18[n], where theta18 = theta[23:6] of the station's NCO and the angle operand is
(2^18 - theta18) mod 2^18. Its results XR1 and YR1 are the in-phase and quadrature parts times K. With a 16-bit
sample they lie within +-76,320, so V takes them as s18 operands unchanged.

The envelope is a[n] = sat16((3 XR1 + 4) >>> 3), which lies within +-28,617 for any sample, so the saturation never
acts on valid input (DR-7). The factor 3/8 keeps a full-scale envelope inside 16 bits with one adder. The remaining
gain of the host path is corrected in the FIR's DC gain (section 7.5.4).

7.4.2 Phase detector
~~~~~~~~~~~~~~~~~~~~

V vectors (XR1, YR1). Its angle e[n] = Z (s18) is the phase error, positive when the sample leads the NCO. Its X
result m[n] (at most 125,690) is the magnitude used by the AGC.

7.4.3 Loop filter and NCO
~~~~~~~~~~~~~~~~~~~~~~~~~

Each station has a phase theta (u24) and a frequency integrator f (s28). One shared PI filter updates them in the
station's job. KP and KI are the shift fields of FE_REG[0]. With EN = 1 the update is

* e' = e[n] if LOOP_EN = 1, otherwise 0,
* f0 = NCO_FREQ[s] * 2^12 if a load is pending for the station, otherwise f,
* f_new = sat28(f0 + ((e' * 2^14) >>> KI)), computed without overflow and clamped to the s28 range,
* p = (e' * 2^6) >>> KP (s24),
* theta_new = (theta + (f_new >>> 8) + p) mod 2^24.

The proportional gain is 2^-KP and the integral gain 2^-KI, both in turns per turn of phase error. The defaults
(KP = 8, KI = 18) give a natural frequency of 1.95 mrad per sample (231 Hz) and a damping of 1.0. With EN = 0 the
phase is held, f is set to f0, and the pending load is consumed.

The frequency integrator spans +-2^27 LSB, which is +-23.25 kHz, the same range as NCO_FREQ. After reset theta and f
are 0, so each NCO starts at zero frequency and pulls in the station's offset.

7.4.4 Lock detection
~~~~~~~~~~~~~~~~~~~~

Each station has a lock counter c (0 to 1023) and the flag ``st_lock[s]``. In a job with EN = 1 the counter becomes
min(c + 1, 1023) if -LOCK_THR <= e[n] <= LOCK_THR and max(c - 4, 0) otherwise, where LOCK_THR is FE_REG[1]. The flag
is set when the new count is 1023 and cleared when it is below 512, and holds otherwise. A job with EN = 0 clears
both. The detector runs whether LOOP_EN is set or not. The phase error is taken per sample without filtering, so the
detector tolerates up to one sample in five outside the window and still counts up. An unlocked loop has its error
spread over the whole turn and falls inside the default window of 10 degrees in one sample out of 18, so its count
stays near 0. A locked station needs at least 1,023 samples (1.4 ms) to show lock.

7.4.5 Gain control
~~~~~~~~~~~~~~~~~~

Each station has a gain accumulator g (u16, reset 0x8000). Its gain code is ``agc_code[6s+5:6s]`` = g[15:10], and a
higher code asks the tuner for more gain. In a job with EN = 1 and AGC_EN = 1, with REF, DB and RATE from FE_REG[2]
and FE_REG[3]:

* v = m[n] >> 1 (u16), hi = REF + (REF >> DB), lo = REF - (REF >> DB),
* if v > hi then g = max(g - 2^RATE, 0), else if v < lo then g = min(g + 2^RATE, 65535).

Otherwise g is held. The law settles where the envelope is as often above the band as below it, which for a
symmetrically modulated host is the carrier level. The default REF of 11,107 puts the carrier at -12 dBFS
(abs(x) = 8,192). At RATE = 0 the code moves at most one step per 1,024 samples of the station.

7.5 Envelope filter
-------------------

7.5.1 ENV layout and partial words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ENV holds the envelope history of each station in a ring of 24 words of four samples. The sample count n of the
station (section 7.7) runs modulo 96, and word w = n >> 2 of station s is at address 32 s + w, with slice j (bits
16j + 15 to 16j) holding sample 4w + j. Addresses 32 s + 24 to 32 s + 31 are not used. ENV is written in whole words
only.

The samples 4w to 4w + 2 of the word that is being filled wait in the station's partial-word register (48 bits,
slice j for sample 4w + j). In cycle T = 20 of job n, with p = n mod 4, the current word C is formed: slices j < p come
from the partial-word register, slice p is a[n], and slices above p are 0. The lower 48 bits of C are written back to
the partial-word register. When p = 3, C is the complete word n >> 2 and is written to ENV in the same cycle. The
eight partial-word registers form a ring that advances by one entry per job, since jobs visit the stations in a
fixed order.

7.5.2 Window and reads
~~~~~~~~~~~~~~~~~~~~~~

The FIR of job n covers taps k = 0 to N - 1, where N = ENV_TAPS and tap k holds a[n - k]. The four MAC lanes take one
word per cycle. MAC cycle r = 0 takes C, and MAC cycle r = 1..18 takes ENV word ((n >> 2) - r) mod 24. Slice j of
cycle r then holds tap

* k = p + 4r - j.

A tap is used only if 0 <= k <= N - 1 and the sample exists, that is if k <= n or the station's count has wrapped
since it was enabled (section 7.7). All other taps contribute 0, whatever the memory returns. Slice j goes to lane
(p - j) mod 4, so that lane L only sees taps with k mod 4 = L and selects its coefficient from a quarter of the
bank. Lane L holds n_L = (N - 1 - L) / 4 + 1 taps (integer division) and receives tap k = 4s + L in MAC cycle s, or
in MAC cycle s + 1 if L > p.

ENV word r is read only for r <= (N + 2 - p) / 4 (integer division), which gives at most 18 reads for N = 71. The
write of a completed word takes the remaining cycle, and a job with p = 3 needs at most 17 reads, so the port window
of 19 cycles is enough over the accepted range of ENV_TAPS.

7.5.3 FIR arithmetic
~~~~~~~~~~~~~~~~~~~~

Tap k uses coefficient COEF[min(k, N - 1 - k)], so the (N + 1) / 2 registers hold a symmetric filter. Each
multiplier forms the exact product of an s16 sample and an s16 coefficient, and the lanes accumulate all products
of the job exactly in 38 bits, which no set of coefficients can overflow. The output is

* b[n] = sat16((acc + 2^18) >>> 19).

Lanes 1 to 3 have a multiplier each, and lane 0 has its own only for N = 55 and above. For N = 49 to 53 the taps of
lane 0 enter a delay line that shifts every cycle, and lanes 1 to 3 multiply them in their free MAC cycles n_L + 1
to 18, which follow their own last tap. Each of these lanes takes a run of consecutive lane 0 steps from its first
free cycle on, reading one fixed stage of the delay line, and lane 1 takes the first run. The tap of step s is in
stage i during MAC cycle s + 1 + i. The runs at N = 49, where the delay line has 13 stages of 16 bits, are given
below.

====  ==============  =============  ==========  =====
Lane  Own MAC cycles  Lane 0 steps   MAC cycles  Stage
====  ==============  =============  ==========  =====
1     0 to 12         0 to 5         13 to 18    12
2     0 to 12         6 to 11        13 to 18    6
3     0 to 12         12             13          0
====  ==============  =============  ==========  =====

Every coefficient is selected within MAC cycles 0 to 18, so the coefficient strobe of section 7.2.4 holds
for every N. The symmetry is not used to add tap pairs ahead of the multipliers. The older tap of a pair arrives
as many as 18 MAC cycles after the newer one, so the newer half of the window would have to be held, and at N = 71
the 36 pair products would still fall into the last 10 MAC cycles.

The filter has N odd, so its group delay D = (N - 1) / 2 is a whole number of samples (DR-8), and b[n] is the
filtered envelope of sample n - D. D is 24 at the default N = 49 and 35 at N = 71.

7.5.4 Default coefficients and host gain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host path scales the in-phase part of the sample by K in R1, by 3/8 in the envelope, by the FIR's DC gain G and
by K again in R2. The default coefficients set G = 1 / (0.375 K^2) = 0.983350, so the remodulated host equals the
host in the sample. The taps are scaled to a sum of G 2^19 and rounded to the nearest integer, and the centre tap
takes the rest, so that their sum is round(G 2^19) = 515,558.

The default filter is a windowed sinc with a cutoff of 5 kHz at 744,187.5 S/s and a Kaiser window (beta = 2) of
ENV_TAPS taps, quantized to s16 in units of 2^-19. At N = 49 its response is -0.3 dB at 2.5 kHz, -1.2 dB at 5 kHz,
-1.75 dB at 6 kHz, -5.2 dB at 10 kHz and -14.0 dB at 15 kHz. The coefficients and the reset vector ``COEF_RESET`` of the register file
are generated together by the coefficient script of the model, which writes the package ``hrg_coef_pkg``.

The depth of host cancellation follows from this response, since the residual of each modulation component is 1 - H(f)
times that component. The model's figures at N = 49 are given in the verification chapter. An unmodulated carrier of
amplitude 8,192, with the NCO preset to its offset, leaves a residual in the model's difference y over its last 2,048
samples that depends on the carrier's starting phase. Over that phase in steps of 1 degree it is -64 to -78 dBc on
centre (and zero at 16 phases), and -73 to -78 dBc at 50 Hz offset. This is the floor set by the arithmetic and the
loop's phase noise. A filter of 49 to 71 taps at this sample rate cannot be flat to 5 kHz and still reject 10 kHz,
so the coefficients are a setting of the application.

7.6 Regeneration and decimation
-------------------------------

7.6.1 Delay rings
~~~~~~~~~~~~~~~~~

DLY0 and DLY1 each give a station 64 words at 64 s to 64 s + 63. The first 48 form a ring addressed by
64 s + (n mod 48). In cycle T = 1 of job n, DLY0 is written with x[n] (I in bits 31:16, Q in 15:0) and DLY1 with
theta18[n] in bits 17:0 and zeros in bits 31:18. Job n reads the words of sample n - D at 64 s + ((n - D) mod 48). D
is at most 35, so the ring never overwrites a word before it is read. Words 48 to 53 hold the station's CIC state
(section 7.6.3), and words 54 to 63 are not used.

7.6.2 Subtraction and derotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The back half of job n runs when EN = 1 and sample n - D exists (n >= D, or the count has wrapped). With
REGEN_EN = 1, R2 rotates the operand (b[n], 0) by +theta18[n-D], and its results (XR2, YR2) form r[n-D]. With
REGEN_EN = 0, R2 is not issued and r = 0. The difference is

* yI = x_I[n-D] - XR2, yQ = x_Q[n-D] - YR2 (s18, within +-86,730).

R3 rotates (yI, yQ) by -theta18[n-D]. Its results are clamped to s18 and form w[n-D]. The carrier offset is
removed with the carrier phase, so a station off centre still enters the FFT centred. R3's gain K is corrected at
the CIC output.

7.6.3 CIC decimator
~~~~~~~~~~~~~~~~~~~

Each station has a third-order CIC decimator by 16 for I and for Q, with three integrators i1, i2, i3 (s30) and
three comb delays d1, d2, d3 (s22). The state of I is in DLY0 and that of Q in DLY1, at 64 s + 48 to 64 s + 53 in
the order i1, i2, i3, d1, d2, d3, with the value in the low bits of the word and zeros above. In the back half of job
n, with w the s18 input,

* i1 = i1 + w, i2 = i2 + i1, i3 = i3 + i2, all modulo 2^30, each using the value just computed.

The sample n - D completes a decimated output when (n - D) mod 16 = 15. Then, with v = i3[29:8] (the top 22 bits,
the comb width that the output needs):

* c1 = v - d1, c2 = c1 - d2, c3 = c2 - d3, all modulo 2^22, and then d1 = v, d2 = c1, d3 = c2,
* dec = sat16((c3 * 19,898 + 2^18) >>> 19) for I and for Q.

The CIC gain 16^3 = 2^12 and the dropped 8 bits leave a factor 2^4, and 19,898 / 2^15 is 1 / K within 2e-5, so
a w of amplitude A gives a decimated output of A / K. The output is on the scale of the input sample. The comb
input keeps 22 bits because the largest c3, 2,097,140, needs them. Dropping 8 bits adds an error of less than 0.3
output LSB.

The state is read, updated and written back in the job (section 7.2.2), integrators in every back half and comb
delays only when an output is completed. The state is never cleared. Instead, the integrators read as 0 in the
first back half after the station was enabled (n = D, count not wrapped), and the comb delays read as 0 in the first
output (n = D + 15, count not wrapped). This gives the same result as clearing the state on enable, and needs no
access to memory contents that the station has not written. A job whose back half does not run neither reads nor
writes the state.

7.6.4 Decimated output
~~~~~~~~~~~~~~~~~~~~~~

In cycle T = 96 of a job that completes a decimated output, ``dec_valid`` is 1 with ``dec_station``, ``dec_i`` and
``dec_q``. When a SYM_POS preset is pending for the station, ``dec_sym_load`` is 1 and ``dec_sym_pos`` is
SYM_POS[s][8:0] as read at T = 95, and the pending flag is cleared. Since a job occupies one slot, ``dec_valid`` is 1
at most once in 19 cycles, and at most once in 16 jobs of a station.

7.7 Station control
-------------------

Each station has a sample count n (7 bits) and a wrap flag, read by its job at T = 0 and updated at T = 37. A job
with EN = 1 uses the count as its n and then increments it modulo 96, setting the wrap flag when it passes 95. The
modulus is a common multiple of the ENV ring (96 samples), the delay rings (48) and the decimation (16). A
job with EN = 0 clears both, so a station that is enabled again starts from an empty history. The bits of
ST_CTRL[s], read at T = 37, act as follows.

=========  =====  =================================================================================================
Bit        Name   Effect when 0
=========  =====  =================================================================================================
0          EN     The sample is popped and discarded. Phase and gain are held, the lock detector and sample count
                  are cleared, and no decimated output is produced. R1, V and the ring writes still run and their
                  results are not used.
1          LOOP   The phase error is not applied, so the NCO turns at the integrator's frequency, which NCO_FREQ
                  sets.
2          AGC    The gain code is held.
3          REGEN  R2 is not issued and the host is not subtracted. R3 and the CIC still run.
=========  =====  =================================================================================================

The register reset value 0x000F enables every function. A pending SYM_POS preset stays pending while a station is
disabled.

7.8 Front-end registers
-----------------------

The FE_REG registers hold the loop, lock and gain settings that all stations share. Their fields and reset values
are listed below. Reserved bits and FE_REG[4] to FE_REG[7] have no effect and reset to 0.

=========  =======  ======  =====================================================================================
Register   Bits     Reset   Meaning
=========  =======  ======  =====================================================================================
FE_REG[0]  4:0      8       KP, proportional shift of the loop filter
FE_REG[0]  12:8     18      KI, integral shift of the loop filter
FE_REG[1]  15:0     7282    LOCK_THR, unsigned, phase error limit of the lock detector in 2^-18 turn
                            (10.0 degrees)
FE_REG[2]  15:0     11107   REF, AGC reference for m[n] >> 1
FE_REG[3]  3:0      2       DB, AGC dead band is REF +- REF >> DB (+-25%, about +-2 dB)
FE_REG[3]  7:4      0       RATE, AGC step is 2^RATE of the 2^10 per code
=========  =======  ======  =====================================================================================

The reset words are therefore 0x1208, 0x1C72, 0x2B63 and 0x0002. The package ``crx_pkg`` gives them as
``FE_RESET`` for the register file.

7.9 Reset
---------

``rst_n`` clears the scheduler, every job, the NCO phases and integrators, the lock detectors, the sample counts
and the pending flags, and sets every gain accumulator to 0x8000 (code 32). The memory contents and the partial-word
registers are not cleared, because no read of them is used before the station has written it (sections 7.5.2,
7.6.2 and 7.6.3). While ``rst_n`` is low, ``link_pop``, ``round_start``, the apply strobes,
``agc_update``, ``st_lock``, ``dec_valid`` and every memory enable are 0, and ``agc_code`` shows code 32 for every
station.

The first cycle after release is slot cycle 0 of an idle slot. The scheduler first looks at ``link_frame_avail`` in
cycle 18, so the earliest ``link_pop`` and ``round_start`` fall in cycle 19 after release. The first ``dec_valid`` of
a station follows D + 16 of its samples later.

7.10 Interfaces
---------------

7.10.1 Ports
~~~~~~~~~~~~

The ports of ``crx`` towards the other units are listed below. All are in the core_clk domain.

=====================  ===  =========================================================================================
Port                   Dir  Function
=====================  ===  =========================================================================================
link_frame_avail       in   a whole frame waits in the link FIFO
link_sample[31:0]      in   sample at the FIFO read pointer
link_pop               out  pop one sample, in cycle T = 0 of every job
round_start            out  cycle T = 0 of the job of station 0
apply_fe               out  round offset 35
apply_coef             out  round offset 21
apply_be               out  round offset 93
st_ctrl[127:0]         in   ST_CTRL[s] in bits 16s + 15 to 16s
nco_freq[127:0]        in   NCO_FREQ[s]
nco_load[7:0]          in   NCO_FREQ one-shot strobes
fe_reg[127:0]          in   FE_REG[0..7]
agc_code[47:0]         out  gain code of station s in bits 6s + 5 to 6s
agc_update             out  the codes of a round are final, round offset 173
st_lock[7:0]           out  station carrier locked
=====================  ===  =========================================================================================

The ports of ``hrg`` towards the other units are listed below. The memory ports follow the wrapper convention, with
a read issued in one cycle returning data two cycles later. ``hrg`` has the parameter ENV_TAPS (odd, 49 to 71,
default 49, the odd value in the accepted range nearest the planned size).

=====================  ===  =========================================================================================
Port                   Dir  Function
=====================  ===  =========================================================================================
coef[NCOEF*16-1:0]     in   COEF[i] in bits 16i + 15 to 16i, NCOEF = (ENV_TAPS + 1) / 2
sym_pos[71:0]          in   SYM_POS[s][8:0] in bits 9s + 8 to 9s
sym_load[7:0]          in   SYM_POS one-shot strobes
dec_valid              out  decimated sample, at most once in 19 cycles
dec_station[2:0]       out  its station
dec_i[15:0]            out  its in-phase part
dec_q[15:0]            out  its quadrature part
dec_sym_load           out  a SYM_POS preset applies to this sample
dec_sym_pos[8:0]       out  the position of this sample in its symbol when dec_sym_load is 1
env_*                  mem  ENV, 256 x 64, address {s, w[4:0]} (section 7.5.1)
dly0_*                 mem  DLY0, 512 x 32, address {s, word[5:0]} (section 7.6.1)
dly1_*                 mem  DLY1, 512 x 32, address {s, word[5:0]} (section 7.6.1)
=====================  ===  =========================================================================================

7.10.2 Between crx and hrg
~~~~~~~~~~~~~~~~~~~~~~~~~~

``crx`` exports its slot counter and the records of the jobs in flight, and lends the CORDIC to ``hrg`` for R2 and
R3. The signals are listed below. A job record of age a is the job that started a slots ago, and the records move
on at the end of slot cycle 18.

=====================  =====  ===================================================================================
Signal                 Dir    Function
=====================  =====  ===================================================================================
slot_cycle[4:0]        c->h   t
job_valid[4:0]         c->h   job of age a exists (bit a)
job_station[14:0]      c->h   its station, 3 bits per age
job_count[34:0]        c->h   its sample count n, 7 bits per age
job_wrapped[4:0]       c->h   its count has wrapped since the station was enabled
job_enable[4:0]        c->h   its EN bit, valid from T = 38
job_regen[4:0]         c->h   its REGEN_EN bit, valid from T = 38
head_sample[31:0]      c->h   x[n] of the age-0 job, valid at T = 1
head_phase[17:0]       c->h   theta18[n] of the age-0 job, valid at T = 1
env_sample[15:0]       c->h   a[n] of the job of age 1, valid at T = 20
rot_valid              h->c   issue a rotation in this cycle
rot_x[17:0]            h->c   operand x
rot_y[17:0]            h->c   operand y
rot_phase[17:0]        h->c   angle
cordic_x[18:0]         c->h   CORDIC result X, L cycles after issue
cordic_y[18:0]         c->h   CORDIC result Y
=====================  =====  ===================================================================================

7.11 Sizes and margins
----------------------

The main sizes follow from the schedule. They are derived below for the accepted range of ENV_TAPS.

====================================  ==============================  ==============================================
Quantity                              Value                           Derivation
====================================  ==============================  ==============================================
Round length                          152 cycles                      8 slots of 19 cycles
Capacity above nominal                5.3%                            160 / 152
Carrier-loop latency                  42 cycles                       pop to theta written, margin 110 to 152
ENV accesses in one job               at most 18 + 1 of 19            (N + 2 - p) / 4 reads at N = 71, p = 0
MAC cycles in one job                 19 of 19                        1 current word + 18 older words at N = 71
ENV history                           96 samples per station          24 words, 19 words live at N = 71
DLY accesses in one slot              14 (DLY0) and 15 (DLY1) of 19   ring write and reads, 12 CIC state words
Delay D                               24 to 35 samples                (N - 1) / 2, ring of 48
FIR accumulator                       38 bits                         76 products of 2^30 at most
CIC integrator                        30 bits                         18-bit input, gain 2^12
CIC comb                              22 bits                         largest c3 of 2,097,140
CORDIC operations per slot            4 of 19 issue cycles            R1, V, R2, R3
Jobs in flight                        6                               97-cycle job, 19-cycle slot
====================================  ==============================  ==============================================
