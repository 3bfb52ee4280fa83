..
   ===========================================================================
   signal_processing.rst : bit-level signal processing of the engines
   ===========================================================================

==========================================
Chevrotain-BML signal processing
==========================================

1 Design
========

Each burst passes through three engines. The correlator searches a 64-symbol
window of the ring for the unique word over 16 frequency hypotheses and finds
its position to 1/16 of a symbol. The estimator decides whether the burst was
found, measures its frequency offset on the unique word, and later measures
the phase of the postamble. The MER unit interpolates every symbol to the
found timing, derotates it, measures phase and amplitude on the unique word,
tracks the phase through the payload in blocks of 16 symbols, slices the
payload, and sums error and ideal-point power. Its phase track is compared
with the postamble phase at the end, and a difference beyond 1/16 of a turn
sets the slip flag.

All arithmetic is on integers. Every right shift (``>>``) is arithmetic and
rounds toward minus infinity, products and sums are exact within the stated
widths, and no result saturates unless this document says so. Phases are
16-bit fractions of a turn and wrap. The Python model in ``model/`` computes
every value of this document bit for bit. Where the text and the model differ,
the model is to be corrected, since both describe one design.

Positions in the ring are symbol counts modulo 4,096 as described in the
specification, section 3.1. Symbol ``n`` holds sample ``x(2n)`` on the symbol
and ``x(2n+1)`` half a symbol later, so a sample index ``h`` counts half
symbols. A sample is a pair (I, Q) of 8-bit two's complement values.

2 Known symbols
===============

The unique word has 32 QPSK symbols and the postamble 16. Symbol ``k`` is
given as two bits ``bI bQ``, and its value is ``u(k) = (1 - 2 bI) + j (1 - 2 bQ)``.
A 1 bit is therefore -1. The generator scales both to unit energy like the
payload constellations, so the known symbols have the power of the data.

The unique word is listed below, eight symbols a row.

=========  =====  =====  =====  =====  =====  =====  =====  =====
Symbols    +0     +1     +2     +3     +4     +5     +6     +7
=========  =====  =====  =====  =====  =====  =====  =====  =====
0 to 7     11     11     01     11     01     00     11     10
8 to 15    00     01     11     10     10     10     01     10
16 to 23   10     10     10     10     01     00     01     11
24 to 31   01     10     10     11     11     01     10     11
=========  =====  =====  =====  =====  =====  =====  =====  =====

Its aperiodic autocorrelation has a peak of 64 and no sidelobe above 7.2
(-19 dB).

The postamble is listed below.

=========  =====  =====  =====  =====  =====  =====  =====  =====
Symbols    +0     +1     +2     +3     +4     +5     +6     +7
=========  =====  =====  =====  =====  =====  =====  =====  =====
0 to 7     10     00     01     11     10     11     11     11
8 to 15    01     10     01     10     11     11     00     10
=========  =====  =====  =====  =====  =====  =====  =====  =====

Its autocorrelation has a peak of 32 and sidelobes of at most 4.

A product with the conjugate of a known symbol uses sign taps only:

.. code-block:: text

   conj_mul((xI, xQ), k) = (sI*xI + sQ*xQ, sI*xQ - sQ*xI),  sI = 1 - 2 bI,  sQ = 1 - 2 bQ

3 Timing in the ring
====================

3.1 Nominal start
-----------------

The nominal start ``N`` of a burst is the carrier's symbol counter at the
moment ``frame_time`` at the port equals the plan entry's start time. Every
symbol whose phase-1 sample was at the port in an earlier cycle is counted,
and the symbol whose phase-1 sample arrives in that same cycle is not. A burst
whose unique word lies exactly at the nominal start has its first symbol in
ring position ``N``.

3.2 Search window
-----------------

The correlator reads the 64 symbols ``N - 16`` to ``N + 47``, which are the
128 samples ``w(j) = x(2(N - 16) + j)``, ``j = 0 .. 127``. Offset ``o``
(0 to 64) places unique-word symbol ``k`` on sample ``w(o + 2k)``, so the
offsets step by half a symbol from 16 symbols early to 16 symbols late.

3.3 Ring reads of each job
--------------------------

The jobs read the ring positions in the table below. ``S`` is the start field
written by the correlator and ``L`` the waveform length. A job may start when the carrier's symbol counter
``symbol_count`` satisfies the lead condition, where the difference is taken
modulo 4,096.

==============  ===============================  ===================================================
Job             Symbols read                     Lead condition
==============  ===============================  ===================================================
search          ``N - 16`` to ``N + 47``         ``symbol_count - N >= SEARCH_LEAD_SYMBOLS`` (49)
preamble        ``S - 1`` to ``S + 32``          met by the search condition
postamble       ``S + L - 17`` to ``S + L``      ``symbol_count - (S + L) >= POSTAMBLE_LEAD_SYMBOLS`` (2)
MER             ``S - 1`` to ``S + L - 16``      met by the postamble condition
==============  ===============================  ===================================================

The found start is at most ``N + 16``, so the preamble job reads at most
symbol ``N + 48``. A search lead of 49 is therefore the minimum for the
preamble job, and the search alone would need 48. The postamble job needs
symbol ``S + L`` for the last interpolator tap, which is a lead of 1, and the
lead of 2 leaves one symbol for the packer's write pipeline.

4 Correlator
============

4.1 Partial correlations
------------------------

For each offset ``o`` four partial correlations of eight symbols each are
formed with sign taps and truncated:

.. code-block:: text

   P(q) = ( sum over k = 8q .. 8q+7 of conj_mul(w(o + 2k), k) ) >> 3     q = 0 .. 3

Each sum is 13 bits signed before the shift and 10 bits after it.

4.2 Frequency hypotheses
------------------------

Hypothesis ``h`` (0 to 15) stands for a frequency offset of
``(2h - 15) x 0.125 %`` of the symbol rate, which spreads 16 hypotheses
0.25 % apart over plus and minus 2 %. Each lane rotates partials 1 to 3 back
by the phase that the hypothesis adds over 8, 16 and 24 symbols:

.. code-block:: text

   (C, S) = ROTATION[h][q]
   Z = P(0) + sum over q = 1 .. 3 of ( (PI(q)*C - PQ(q)*S) >> 5 , (PI(q)*S + PQ(q)*C) >> 5 )

The shift applies to each component separately. ``Z`` is 12 bits signed. The
constants are close to ``32 cos t`` and ``32 sin t`` with
``t = -2 pi (2h - 15) 0.01 q``, chosen so that each has at most two nonzero
signed binary digits (31 is 32 - 1, 18 is 16 + 2). Their angles are within
3.4 degrees and their magnitudes within 4 % of the ideal. They are listed
below as C and S for q = 1, 2 and 3.

====  ===========  ===========  ===========  ===========
h     offset (%)   q = 1        q = 2        q = 3
====  ===========  ===========  ===========  ===========
0     -1.875        18   28     -10   31     -31   10
1     -1.625        20   24      -2   32     -24   20
2     -1.375        24   20       6   31     -15   28
3     -1.125        28   18      14   30      -4   32
4     -0.875        30   14      20   24       8   31
5     -0.625        31   10      28   18      18   28
6     -0.375        31    6      30   12      28   18
7     -0.125        32    2      32    4      31    6
8     +0.125        32   -2      32   -4      31   -6
9     +0.375        31   -6      30  -12      28  -18
10    +0.625        31  -10      28  -18      18  -28
11    +0.875        30  -14      20  -24       8  -31
12    +1.125        28  -18      14  -30      -4  -32
13    +1.375        24  -20       6  -31     -15  -28
14    +1.625        20  -24      -2  -32     -24  -20
15    +1.875        18  -28     -10  -31     -31  -10
====  ===========  ===========  ===========  ===========

Hypotheses ``h`` and ``15 - h`` have equal C and opposite S, so a lane pair
shares its four products. Each product is one addition of two shifted copies
of the partial or of its negation.

4.3 Magnitude and peak
----------------------

With ``a = max(|ZI|, |ZQ|)`` and ``b = min(|ZI|, |ZQ|)`` the magnitude is

.. code-block:: text

   M = max(a, a - (a >> 3) + (b >> 1))

which is 12 bits unsigned and within -2.8 % to +0.8 % of ``|Z|``. The search
visits the offsets in ascending order and, within an offset, the hypotheses
in ascending order. The peak ``M0`` at ``(o0, h0)`` is the first largest
magnitude in that order: a later magnitude replaces it only when strictly
greater. With ``LANES`` lanes the 16 hypotheses of an offset take
``16 / LANES`` cycles. Lane pair ``i`` serves hypotheses ``p`` and ``15 - p``
with ``p = c LANES / 2 + i`` in cycle ``c`` of the offset. The order of the
search is defined by the values, so a different lane assignment gives the
same result.

The neighbours are the magnitudes of the same hypothesis ``h0`` at the
adjacent offsets, ``Ml`` at ``o0 - 1`` and ``Mr`` at ``o0 + 1``. A neighbour
outside 0 to 64 is 0.

4.4 Fractional timing
---------------------

With ``D = Mr - Ml`` and ``E = 2 M0 - Ml - Mr`` (``E >= 0``), the fraction
``phi`` is ``k`` or ``-k`` (the sign of ``D``, positive for ``D = 0``), where
``k`` counts the thresholds ``c`` in (7, 21, 37, 51) for which
``64 |D| > c E``. The thresholds are the values of ``64 D / E`` of a noiseless
burst at 1/16, 3/16, 5/16 and 7/16 of a half symbol. The found position in
sixteenths of a symbol, counted from the window start, is

.. code-block:: text

   F = 8 o0 + phi            (-4 to 516)

4.5 Detection ratio
-------------------

The window level is ``V = sum over j = 0 .. 127 of (|wI(j)| + |wQ(j)|)``,
16 bits unsigned. The detection ratio is

.. code-block:: text

   R = 0                        when V = 0
   R = 255                      when 16 M0 >= V
   R = floor(4096 M0 / V)       otherwise (8 bits, an 8-step restoring division)

4.6 Results
-----------

The correlator writes the start field and the search fields of section 7:

.. code-block:: text

   S      = (N - 16 + (F >> 4)) mod 4096      start field
   r      = F & 15                            remainder, sixteenths of a symbol
   timing = clamp((F - 256) >> 1, -128, 127)  eighths of a symbol

4.7 Implementation
------------------

The correlator keeps the 32 symbols under the unique word in a shift line.
For offset ``o`` the line holds window symbols ``o >> 1`` to ``(o >> 1) + 31``
and the taps use sample ``o & 1`` of each, so the line shifts by one symbol
every second offset. Ring words arrive in a four-word queue and enter the
line one symbol a cycle. The level ``V`` is summed as the symbols enter.

The partial sums take two pipeline stages (pairs of symbols, then the four
pairs of a partial), and each lane four more (products, rotated sums,
absolute values, magnitude). Each lane delays its magnitudes by one offset
twice, so that a magnitude leaves the lane together with its left and right
neighbours. The candidates of one cycle are reduced in two stages with the
tie rule, and the running peak keeps the neighbours with it. A flush offset
of zero magnitudes after offset 64 delivers the right neighbour of offset 64.

The cycle count from taking the job to the granted context write is
``55 + 66 x 16 / LANES`` when every ring request is granted. Each refused
request during the fill adds up to a cycle. The unit testbench gave the
figures below.

=======  ===================  ==================================
LANES    cycles, all granted  cycles, 25 % to 40 % of requests
=======  ===================  ==================================
4        319 to 321           351 to 361 (30 %)
8        187 to 190           214 to 236 (25 %)
16       121 to 123           131 to 141 (40 %)
=======  ===================  ==================================

5 Estimator
===========

5.1 Interpolator
----------------

The estimator and the MER unit take every symbol at the found timing. The
base sample of the burst is ``b = 2S + (r >> 3)`` and the fraction is
``mu = r & 7`` eighths of a half symbol. Symbol ``n`` of the burst (``n = 0``
is the first unique-word symbol) is interpolated from the four samples around
``b + 2n``:

.. code-block:: text

   y(n) = ( sum over t = 0 .. 3 of G[mu][t] * x(b + 2n - 1 + t) ) >> 4     each component

``y`` is 11 bits signed and four times the sample scale. The coefficients are
a least-squares fit to a raised-cosine spectrum of roll-off 0.2, sum to 64,
and are listed below.

=====  =====  =====  =====  =====
mu     t = 0  t = 1  t = 2  t = 3
=====  =====  =====  =====  =====
0        0     64      0      0
1       -3     60      9     -2
2       -5     54     18     -3
3       -6     47     28     -5
4       -6     38     38     -6
5       -5     28     47     -6
6       -3     18     54     -5
7       -2      9     60     -3
=====  =====  =====  =====  =====

5.2 CORDIC
----------

One vectoring CORDIC definition serves the estimator and the MER unit. Its
inputs are at most 21 bits signed and it computes in 24 bits signed.

.. code-block:: text

   A = 0
   if X < 0:  X, Y, A = -X, -Y, 32768
   for i = 0 .. 9:
       if Y >= 0:  X, Y, A = X + (Y >> i), Y - (X >> i), A + T[i]
       else:       X, Y, A = X - (Y >> i), Y + (X >> i), A - T[i]
   angle = A mod 65536;  magnitude = X

The updates of each iteration use the values from before it. The angle table
is ``T = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20)``, which is
``round(65536 atan(2**-i) / 2 pi)``. The magnitude is the input magnitude
times 1.64676.

5.3 Missed decision
-------------------

A burst is missed when ``R < DETECT``. ``DETECT`` resets to 0x70 (112). A
peak of pure noise gives ``R`` of 60 to 100, and a burst at 4 dB Es/N0 or more
gives 115 or more. A missed burst gets the missed bit [32] and goes from
PREAMBLE to READY. The estimator then writes only the state and bit 32, so
the search fields remain in the entry.

5.4 Frequency
-------------

The preamble job sums the interpolated unique word in quarters,

.. code-block:: text

   Q(q) = sum over n = 8q .. 8q+7 of conj_mul(y(n), n)       q = 0 .. 3, 15 bits signed

and rotates quarters 1 and 3 by the weight of hypothesis ``h0`` before
adding the halves:

.. code-block:: text

   H0 = 32 Q(0) + rot(Q(1)),   H1 = 32 Q(2) + rot(Q(3))
   rot(v) = (vI*C - vQ*S, vI*S + vQ*C),   (C, S) = WEIGHT[h0]

The weights are ``round(32 cos t)`` and ``round(32 sin t)`` with
``t = -2 pi (2h - 15) 0.01``, listed below. Hypothesis ``15 - h`` has the
weight of ``h`` with the sign of S inverted.

==========  ====  ====  ====  ====  ====  ====  ====  ====
h           0     1     2     3     4     5     6     7
==========  ====  ====  ====  ====  ====  ====  ====  ====
C           19    22    25    27    29    30    31    32
S           26    23    20    17    14    10    6     2
==========  ====  ====  ====  ====  ====  ====  ====  ====

``H0`` and ``H1`` are 21 bits signed. With ``A0`` and ``A1`` the CORDIC
angles of ``H0`` and ``H1``,

.. code-block:: text

   freq = signed16(A1 - A0) >> 4

is the frequency offset in 2**-16 turns per symbol, 12 bits signed. The
weight only improves the sum at large offsets: both halves get the same
rotation, so it cancels in the angle difference.

5.5 Postamble phase
-------------------

The postamble job sums the interpolated postamble in two halves,

.. code-block:: text

   B(0) = sum over k = 0 .. 7  of conj_mul(y(L - 16 + k), k)
   B(1) = sum over k = 8 .. 15 of conj_mul(y(L - 16 + k), k)

takes their CORDIC angles ``A0`` and ``A1``, and removes the frequency ramp
to the postamble centre at symbol ``L - 8.5``:

.. code-block:: text

   centre = A0 + (signed16(A1 - A0) >> 1)
   ramp   = (freq * (2L - 17)) >> 1
   phase  = (centre - ramp) mod 65536
   pa     = ((phase + 128) >> 8) mod 256

``pa`` is the postamble phase in 1/256 of a turn, in the same frame as the
MER unit's phase track.

6 MER unit
==========

6.1 Derotation
--------------

The MER unit processes the symbols ``n = 0`` to ``L - 17`` (unique word and
payload) two a cycle. Each symbol is interpolated as in section 5.1 and
derotated by the phase

.. code-block:: text

   phase(n) = (freq * n + T(n >> 4)) mod 65536

where ``T`` is the phase track of section 6.3. A phase accumulator that adds
``freq`` once a symbol gives the same value. The derotator uses the top nine
bits of the phase, ``theta = phase >> 7``, a quadrant ``theta >> 7`` and an
index ``i = theta & 127``:

.. code-block:: text

   C = COS[i],  S = COS[128 - i]
   uI = (yI*C + yQ*S) >> 8,   uQ = (yQ*C - yI*S) >> 8
   quadrant 0: z = ( uI,  uQ)     quadrant 1: z = ( uQ, -uI)
   quadrant 2: z = (-uI, -uQ)     quadrant 3: z = (-uQ,  uI)

``z`` is 12 bits signed. ``COS[i] = round(255 cos(2 pi i / 512))`` for
``i = 0 .. 128`` is listed below, 16 values a row.

=====  ===================================================================
Index  Values
=====  ===================================================================
0      255 255 255 255 255 255 254 254 254 253 253 253 252 252 251 251
16     250 249 249 248 247 247 246 245 244 243 242 241 240 239 238 237
32     236 234 233 232 231 229 228 226 225 223 222 220 219 217 215 214
48     212 210 208 207 205 203 201 199 197 195 193 191 189 187 185 183
64     180 178 176 174 171 169 167 164 162 159 157 154 152 149 147 144
80     142 139 136 134 131 128 126 123 120 117 115 112 109 106 103 100
96      98  95  92  89  86  83  80  77  74  71  68  65  62  59  56  53
112     50  47  44  41  37  34  31  28  25  22  19  16  13   9   6   3
128      0
=====  ===================================================================

6.2 Blocks, amplitude and phase error
-------------------------------------

The symbols form blocks of 16, block ``j`` holding ``n = 16j`` to
``16j + 15`` (the last block may be shorter). Blocks 0 and 1 are the unique
word. Each block sums its symbols times the conjugate of a direction ``d``:

.. code-block:: text

   SB(j) = sum over the block of (zI*dI + zQ*dQ, zQ*dI - zI*dQ)      19 bits signed

``d`` is the known symbol in blocks 0 and 1 and the decision direction of
section 6.4 in the payload. The CORDIC of ``SB(j)`` gives the block's phase
error ``e(j)`` and magnitude ``m(j)``, and the block's measured phase is
``theta(j) = (T(j) + e(j)) mod 65536``.

Block 0 also gives the amplitude used by the slicer and reported:

.. code-block:: text

   amp = min(1023, (m(0) * 1759) >> 16)

which is ``|z|`` of the unique word, 10 bits unsigned.

6.3 Phase track
---------------

The track ``T(j)`` is the phase applied to block ``j``. The error of block
``j`` is applied to block ``j + 2``, 32 symbols later, which leaves 16 cycles
for the sum, the CORDIC and the update:

.. code-block:: text

   T(0) = T(1) = 0                    applied to the unique word
   after block 0:  T0' = T1' = theta(0),  drift = 0
   for j >= 2:
       err   = signed16(theta(j-2) - Tp(j-2))
       drift = signed16(drift + (err >> 3))
       T(j)  = (Tp(j-1) + drift + (err >> 1)) mod 65536

Here ``Tp(j)`` is the track value used for the error, which is ``theta(0)``
for ``j = 0`` and 1 and ``T(j)`` from then on. The recursion continues past
the last block with symbols up to the check block of section 6.6, so it uses
only measured blocks. The amplitude and ``T(2)`` depend on block 0 alone and
are needed when block 2 starts.

6.4 Slicer
----------

The ideal points and thresholds are scaled by ``amp``. A sign ``s`` is +1 for
a value of 0 or more and -1 otherwise. The slicer gives an ideal point ``D``
for the power sums and a direction ``d`` for the phase error, as listed
below with ``p = (amp * 181) >> 8``.

==========  ================================================  ========================  =================
Modulation  Decision                                          Ideal point D             Direction d
==========  ================================================  ========================  =================
QPSK        signs of ``zI`` and ``zQ``                        ``(sI p, sQ p)``          ``(sI, sQ)``
8PSK        diagonal when                                     ``(sI p, sQ p)``          ``(5 sI, 5 sQ)``
            ``256 min(|zI|, |zQ|) > 106 max(|zI|, |zQ|)``
8PSK        otherwise I axis when ``|zI| >= |zQ|``            ``(sI amp, 0)``           ``(7 sI, 0)``
8PSK        otherwise Q axis                                  ``(0, sQ amp)``           ``(0, 7 sQ)``
16QAM       per component, outer when                         ``s ((amp * 243) >> 8)``  ``3 s``
            ``|z| >= (amp * 162) >> 8``
16QAM       per component, inner otherwise                    ``s ((amp * 81) >> 8)``   ``s``
==========  ================================================  ========================  =================

The constants are 256 times 0.7071 (181), tan 22.5 degrees (106), 3/sqrt(10)
(243), 1/sqrt(10) (81) and 2/sqrt(10) (162). The 8PSK directions (7, 0) and
(5, 5) have exact angles and magnitudes within 1 %.

6.5 Power sums and MER
----------------------

For every payload symbol (``n = 32`` to ``L - 17``) with ideal point ``D``:

.. code-block:: text

   error_power += (zI - DI)**2 + (zQ - DQ)**2        34 bits
   ideal_power += DI**2 + DQ**2                       31 bits

The logarithm is ``lg(v) = 64 p + LOG2[m]`` where ``p`` is the position of the
leading one of ``v`` and ``m`` the six bits below it (``(v << (6 - p)) & 63``
when ``p < 6``). ``LOG2[m] = round(64 log2(1 + m/64))`` is listed below.

=====  ===============================================================
Index  Values
=====  ===============================================================
0        0   1   3   4   6   7   8  10  11  12  13  15  16  17  18  19
16      21  22  23  24  25  26  27  28  29  30  31  32  34  35  35  36
32      37  38  39  40  41  42  43  44  45  46  47  47  48  49  50  51
48      52  52  53  54  55  56  56  57  58  59  60  60  61  62  63  63
=====  ===============================================================

The MER in quarter dB is

.. code-block:: text

   mer = 255                                  when error_power = 0
   mer = 0                                    when ideal_power = 0
   mer = clamp(((lg(ideal) - lg(error)) * 771) >> 12, 0, 255)   otherwise

since 771 / 4096 is 40 log10(2) / 64.

6.6 Slip check
--------------

The check block is ``c = (L - 9) >> 4``, the block holding the symbol nearest
the postamble centre. With ``T(c)`` from the recursion of section 6.3,

.. code-block:: text

   slip = |signed16((pa << 8) - T(c))| > 4096

A slipped track is a whole constellation step (1/4 turn for QPSK and 16QAM,
1/8 turn for 8PSK) away from the postamble, and a sound track is within a few
degrees of it.

6.7 Overrun
-----------

The MER unit checks every ring word it is granted. With ``p`` the position of
the word's even symbol and ``symbol_count`` of the burst's carrier in the
grant cycle, the burst is overrun when ``(symbol_count - p) mod 4096 >= 1022``.
The margin of two symbols covers a counter that lags the ring write by up to
two cycles at the highest symbol rate (one symbol in two cycles). An overrun
burst is reported with the overrun flag, ``mer``, ``amplitude`` and ``slip``
set to 0, and its frequency and timing.

7 Context entry engine fields
=============================

The engine fields [31:0] of a context entry hold the results of the last
stage. Each unit writes them with its state, using the write mask. The
layouts are given below.

After the search (state FOUND) the correlator leaves these fields:

=========  ===============  =====================================================
Bits       Field            Meaning
=========  ===============  =====================================================
[3:0]      remainder        ``r``, sixteenths of a symbol after the start field
[11:4]     timing           report timing, section 8
[15:12]    hypothesis       ``h0``
[23:16]    ratio            ``R``
[31:24]    zero
=========  ===============  =====================================================

After the preamble estimate (state WAIT_END) the estimator leaves these
fields:

=========  ===============  =====================================================
Bits       Field            Meaning
=========  ===============  =====================================================
[3:0]      remainder        unchanged
[11:4]     timing           unchanged
[23:12]    freq             section 5.4
[31:24]    zero
=========  ===============  =====================================================

After the postamble estimate (state READY) the estimator adds the postamble
phase:

=========  ===============  =====================================================
Bits       Field            Meaning
=========  ===============  =====================================================
[23:0]     unchanged        remainder, timing and freq
[31:24]    pa               postamble phase, section 5.5
=========  ===============  =====================================================

The correlator also writes the start field [45:34] with ``S``, the found
position of the first unique-word symbol. A missed burst keeps its search
fields and has bit 32 set. The MER unit writes no engine field. It passes the
overrun flag to the log writer and frees the entry.

8 Report fields
===============

The report fields of a burst that was found are defined below. A missed burst
reports 0 in all four.

==========  ======  ===============================================================
Field       Bits    Definition
==========  ======  ===============================================================
mer         8       quarter dB, section 6.5, 0 for an overrun burst
freq        12      ``freq``, two's complement, 2**-16 turns per symbol
                    (0.001526 % of the symbol rate, range plus and minus 3.1 %)
timing      8       two's complement, 1/8 symbol, found first unique-word symbol
                    minus the nominal start: ``clamp((F - 256) >> 1, -128, 127)``
amplitude   8       ``min(255, amp >> 2)``, the RMS symbol amplitude at the
                    interpolated instant in sample LSBs, 0 for an overrun burst
==========  ======  ===============================================================

9 Cycle counts and limits
=========================

9.1 Jobs
--------

The cycle counts of each job are given in the table below. The ring
delivers a word three cycles after its grant and the packer's write takes one
cycle in eight on a carrier at 15 Msym/s. The search figure is that of the
RTL with ``LANES`` = 8 (section 4.7), and it takes about 320 cycles with
``LANES`` = 4, the setting of the block. The search does not lie on the log
latency path. The estimator and MER unit figures are those of their RTL,
measured in unit benches with one ring grant in eight refused.

====================  ===========================================================  ===========
Job                   Content                                                      Cycles
====================  ===========================================================  ===========
search                16 or 17 words to fill, 66 offsets x 2 cycles, peak,         about 190
                      fraction and the 8-step ratio division
preamble estimate     17 or 18 words, 32 interpolated symbols, two CORDICs         54 to 56
postamble estimate    9 or 10 words, 16 interpolated symbols, two CORDICs, ramp    40 to 42
MER, 536 symbols      262 words at one a cycle less one write stall in 8, a        350 to 351
                      one-cycle stall a block for the phase track, pipeline and
                      logarithm
log update            record read-modify-write and report                          about 12
====================  ===========================================================  ===========

The MER unit reads ``(L - 14) / 2`` words, or one more when its first sample
is the last of a word. Each word takes 1.25 cycles on average with its
stalls, so an ``L``-symbol burst takes at most about ``351 + 0.63 (L - 536)``
cycles: 415 cycles at 640 symbols and 515 cycles at 800.

9.2 Log latency
---------------

The limit of 550 cycles binds every burst that meets no contention. From the
last postamble sample of such a burst at the port, the postamble lead costs
two symbols (16 cycles at 15 Msym/s), the port pipeline about 4, each of the
two dispatches by the scheduler's scan up to 16, the postamble job 42, the MER
unit ``351 + 0.63 (L - 536)`` and the log update 12. The latency is therefore
at most about ``457 + 0.63 (L - 536)`` cycles, which meets 550 cycles up to
``L`` = 686. The waveform table accepts 640 symbols at most, which leaves 29
cycles for the error of the estimate. The ``workload`` case ends with one
640-symbol burst alone and measured 503 cycles for it on the RTL with
``LANES`` = 4. The 536-symbol bursts of its slots closed in 431 cycles at the
least, with other bursts in the block.

9.3 Four bursts closing together
--------------------------------

When four 536-symbol bursts close in one slot, the estimator runs the four
postamble jobs while the MER unit measures the first burst, so the last log
write follows the first close by about 16 + 4 + 16 + 42 + 4 x (351 + 16) + 12
= 1,558 cycles against the 4,400-cycle slot. The workload case measured at
most 1,561 cycles on the RTL with ``LANES`` = 4.

9.4 Longest burst
-----------------

A burst must be read by the MER unit before the packer overwrites its first
symbol ``S - 1``. When the last postamble symbol of an ``L``-symbol burst is
written, the counter stands at ``S + L``, and the overrun rule of section 6.7
allows ``1022 - (L + 1)`` more symbols before the first word is lost. For
``L`` = 640 at 15 Msym/s that is 381 symbols, or 3,048 cycles.

In the worst case four 640-symbol bursts close together and the fourth waits
for three MER jobs. It is first read after the postamble lead and pipeline
(20 cycles), one postamble job (42) and three MER jobs with their dispatch
(3 x (415 + 16) = 1,293), 1,355 cycles in all, which leaves 1,693 cycles of
margin. The ring alone would allow 800 symbols (113 cycles of margin), so
the log latency of section 9.2 sets the longest waveform. After its first
word the MER unit reads two symbols a cycle, far faster than the carrier
writes one in eight. The ``limits_longest`` case runs this worst case on the
design with the stream going on, and no burst may report an overrun.

10 Model and cases
==================

10.1 Model
----------

``model/chevrotain_model.py`` holds one function per unit
(``correlator``, ``estimator_preamble``, ``estimator_postamble``,
``mer_unit``), the context field packing, the report word and the log record
update of the specification, section 3.5. ``model/burst_signal.py`` makes the
matched-filtered test signal: raised-cosine pulses of roll-off 0.2, noise
through a root-raised-cosine filter, a frequency offset, phase, fractional
timing and amplitude, rounded and clipped to 8 bits.

10.2 Cases
----------

``model/generate_cases.py`` writes every folder of ``tests/cases`` from a
fixed seed. It walks the plan like the scheduler, synthesizes the four
carriers, interleaves them into the sample stream, runs the model on the ring
contents and writes the expected reports, records and counters. It estimates
the engine schedule with the cycle counts of section 9.1 and refuses a case
in which an outcome (a late skip, a full context file, an overrun or the
order of two updates of one record) is within a margin of that estimate, so
every expected value is independent of the exact engine timing. The file
format is given in ``tests/cases/README.rst``.

10.3 Performance of the definition
----------------------------------

The model gives the figures below on synthesized 536-symbol bursts with
random timing and frequency offsets within plus and minus 2 % (32 bursts a
row for QPSK, 16 for the others). They describe the algorithm and are not
targets.

=========================  ============  ===============  ==========  ==========
Burst                      Es/N0 (dB)    mean MER (dB)    least MER   slips
=========================  ============  ===============  ==========  ==========
QPSK                       5             4.6              1.2         11 of 32
QPSK                       8             7.1              4.5         3 of 32
QPSK                       12            11.0             7.8         0 of 32
QPSK                       25            23.1             17.2        0 of 16
8PSK                       20            18.9             15.2        0 of 16
16QAM, amplitude 64        24            22.8             17.2        0 of 16
16QAM, amplitude 32        18            16.8             13.8        0 of 16
=========================  ============  ===============  ==========  ==========

The MER falls short of the Es/N0 mostly through the timing estimate. The
fraction of section 4.4 has an RMS error of about 1/55 of a symbol, and an
error of 1/16 of a symbol alone limits the MER to about 19 dB through
intersymbol interference. The frequency estimate of the unique word has an
RMS error of about 0.08 % of the symbol rate at 12 dB and 0.14 % at 5 dB,
which the phase track must follow.
