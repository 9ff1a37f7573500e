Detector algorithm
==================

Each detector instance tries 32 Doppler hypotheses on a burst of 256 samples.
For every hypothesis it derotates the burst with a numerically controlled
oscillator, runs an 8-state trellis whose branch metrics correlate each sample
with a decision-feedback phase reference, and keeps a running total of the
best path metric. The hypothesis with the largest total wins. It is rerun to
write its survivors, and a traceback gives the 256 decided bits.

The arithmetic below is exact. The RTL and the reference model in
``model/msdd_model.py`` implement it bit for bit, so every result word of the
RTL can be compared with the model. All quantities are integers, ``>>>`` is an
arithmetic shift right (it rounds toward minus infinity), and ``sat(x, W)``
clamps ``x`` to the signed W-bit range. Nothing wraps except the phase
accumulator.

Signal model
------------

A burst is the AIS GMSK signal sampled once per symbol at 9,600 symbols/s.
With data symbols d\ :sub:`k` of +1 or -1, the transmitted phase advances by
a multiple of 22.5 degrees per symbol::

    theta(k) = theta(k-1) + m(k) * pi/8
    m(k)     = (d(k) + 3 d(k-1) + 3 d(k-2) + d(k-3)) / 2     (-4 to 4)

A Doppler offset f adds 2 pi f k / 9600 to the phase, and the carrier phase
is unknown. The samples r\ :sub:`k` = (I\ :sub:`k`, Q\ :sub:`k`) are 16-bit
signed, I in bits 31:16 and Q in bits 15:0 of a sample word. Bit 1 stands for
d = +1 and bit 0 for d = -1, both in the trellis and in the result.

Oscillator and sine table
-------------------------

The oscillator is the phase-accumulator NCO described in "Desenvolvimento e
uso de modulos para processamento de sinais em FPGA", section 3.3, and built
and measured there in section 4.3. Hypothesis h has the phase step
``s(h) = (base + h * delta) mod 2^32`` per symbol, so its frequency is
``s(h) * 9600 / 2^32`` Hz with s(h) read as a signed number. The accumulator
starts at 0 on sample 0 and adds s(h) once per sample, modulo 2^32.

.. list-table:: Configuration
   :header-rows: 1

   * - Setting
     - Default
     - Meaning
   * - ``cfg_doppler_base``
     - ``0x9555_5555``
     - -4,000 Hz, the step of hypothesis 0
   * - ``cfg_doppler_delta``
     - ``0x06E1_B86E``
     - 8,000/31 Hz (258.06 Hz) between hypotheses, so hypothesis 31 is +4,000 Hz
   * - ``cfg_forget``
     - 224
     - forgetting factor alpha = f / 256 = 0.875

The top 10 bits of the phase address a quarter-wave table of 256 entries.
Bits 31:30 select the quadrant and bits 29:22 the index i, and j = 255 - i.
The table holds the sine at the centre of each of the 1,024 phase bins::

    T[i] = floor(2047 * sin((i + 0.5) * pi / 512) + 0.5)      (6 to 2047)

.. list-table:: Quadrant mapping
   :header-rows: 1

   * - Quadrant
     - sin
     - cos
   * - 0
     - T[i]
     - T[j]
   * - 1
     - T[j]
     - -T[i]
   * - 2
     - -T[i]
     - -T[j]
   * - 3
     - -T[j]
     - T[i]

Because no bin centre lies on an axis, sin and cos are never 0 and never both
full scale. The RTL table ``rtl/msdd_sine_table.sv`` is generated from the
same formula by ``python3 model/gen_sine_table.py``.

Derotation
----------

The sample is rotated back by the accumulator phase, and the product is
scaled by 2^-16::

    y.re = (I * cos + Q * sin) >>> 16
    y.im = (Q * cos - I * sin) >>> 16

The reference input is formed from y outside the trellis loop, in reference
units of y times 16::

    u.re = ((256 - f) * y.re) >>> 4
    u.im = ((256 - f) * y.im) >>> 4

Trellis
-------

The state s holds the last three symbols {d(k), d(k-1), d(k-2)} with d(k) in
bit 2. New state n is reached from predecessor ``p = ((n & 3) << 1) | x``,
where x is the bit that leaves the state, d(k-3). The branch (n, x) therefore
carries d(k), d(k-1), d(k-2), d(k-3) = n[2], n[1], n[0], x and has the phase
step m of the signal model.

.. list-table:: Branch phase step m for new state n and leaving bit x
   :header-rows: 1

   * - n
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - x = 0
     - -4
     - -1
     - -1
     - 2
     - -3
     - 0
     - 0
     - 3
   * - x = 1
     - -3
     - 0
     - 0
     - 3
     - -2
     - 1
     - 1
     - 4

Rotation by m times 22.5 degrees uses C and S in units of 1/256. S is negated
when m is negative.

.. list-table:: Rotation constants
   :header-rows: 1

   * - abs(m)
     - 0
     - 1
     - 2
     - 3
     - 4
   * - C
     - 256
     - 237
     - 181
     - 98
     - 0
   * - S
     - 0
     - 98
     - 181
     - 237
     - 256

Before step 0 every state metric M[s] is 0, the reference R is (0, 0) and the
total T is 0. Step k, for k = 0 to 255, runs as follows:

1. Correlate the sample with the reference, q = y conj(R) / 1024::

       q.re = (y.re * R.re + y.im * R.im) >>> 10
       q.im = (y.im * R.re - y.re * R.im) >>> 10

2. Form the branch metric of each branch from the C and S of its m. There are
   only nine distinct values per step, one for each m::

       bm = (q.re * C + q.im * S) >>> 8

3. Add, compare and select. With c\ :sub:`x` = M[p\ :sub:`x`] + bm(n, x), the
   decision is x* = 1 if c\ :sub:`1` > c\ :sub:`0`, else 0, so a tie takes 0.
   M'[n] = c\ :sub:`x*` and dec[n] = x*.
4. Pick the best state b*, the lowest index among the largest M'.
   best = M'[b*].
5. Normalize, ``M[n] = max(M'[n] - best, -2^19)``, and add best to the total,
   ``T = T + best``.
6. Update the reference along the best survivor, as described below.

The survivor word of step k is dec[7:0], with bit n holding dec[n].

At step 0 the reference is zero, so every branch metric is 0, every decision
is 0, b* is 0 and the reference simply takes u\ :sub:`0`.

Decision-feedback reference
---------------------------

One reference per hypothesis follows the best survivor. After the
add-compare-select, the reference is turned by the phase step m* of the
branch that the best state chose, (b*, dec[b*]), so that it points where the
current sample should lie. It is then averaged with the current sample::

    Rr.re = (R.re * C - R.im * S) >>> 8
    Rr.im = (R.re * S + R.im * C) >>> 8
    R.re  = sat(((f * Rr.re) >>> 8) + u.re, 16)
    R.im  = sat(((f * Rr.im) >>> 8) + u.im, 16)

with C and S of m*. In steady state R is 16 times the recent samples, aligned
to the latest one and weighted by alpha^age. The average lags a residual
frequency error by about alpha / (1 - alpha) symbols, which is 7 at the
default f. A larger f gives a quieter reference but a longer lag, and a wrong
tentative m* stays in the reference for longer.

Normalization and the running total
-----------------------------------

Subtracting best keeps every state metric at or below 0 and bounds its width.
On its own, though, it would leave the best metric of every hypothesis at 0
after every step, so all 32 hypotheses would tie at the end, the tie rule
would report hypothesis 0 whatever the Doppler was, and the header metric
would carry nothing. The amount subtracted at each step is therefore summed
into the total T, and the hypotheses are compared on T. T is the metric of
the best path that an unnormalized trellis would have reached, so it is the
quantity that measures how well a hypothesis fits.

The directed case in ``tests/cases`` (see its README) checks this.
Its second half is zero, so every hypothesis ends with all state metrics 0,
and only the totals tell the right hypothesis (23) from the tie winner (0).

Search, rerun and traceback
---------------------------

The final metric of hypothesis h is T\ :sub:`h` after step 255. The winner h*
is the hypothesis with the largest total, the lowest h on a tie. A burst of
zeros ties every hypothesis at 0 and gives h* = 0 with all bits 0.

The instance copies the configuration when the search starts and reruns h*
with the same copy. The rerun repeats the arithmetic exactly, so its
decisions equal those of the search pass. It writes survivor word k to
address k of the 256x16 survivor memory (bits 7:0 dec, bits 15:8 zero). Its
best state after step 255, b*\ :sub:`255`, starts the traceback::

    s = b*(255)
    for k = 255 down to 0:
        bit(k) = s[2]
        x      = surv[k][s]
        s      = ((s & 3) << 1) | x

The header metric is ``clamp(T(h*) >>> 10, 0, 2047)``. The layout of the
header and the eight bit words is given in the interface chapter. Bit 0 of
word 1 is symbol 0.

Word widths
-----------

Every width below holds for any 16-bit input and any f from 0 to 255. The
model checks each quantity against its width on every step and raises an
error on an overflow.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Range reached or bounded
   * - Phase accumulator, steps
     - 32, unsigned
     - wraps modulo 2^32
   * - Sine table entry T
     - 12, unsigned
     - 6 to 2047
   * - y
     - 12
     - -1,448 to 1,447
   * - u
     - 16
     - -23,168 to 23,152
   * - R
     - 16
     - saturated, magnitude below 45,100
   * - q
     - 17
     - magnitude below 63,900
   * - bm
     - 18
     - below 85,760 by components, 64,100 by magnitude
   * - c = M + bm and M' - best
     - 21
     - -2^19 - 2^17 to 2^17
   * - M (stored)
     - 20
     - -2^19 to 0, in practice above -514,560
   * - T
     - 32
     - magnitude below 16.5 million (25 bits)

The derivations below write ``abs(v)`` for the magnitude of a complex value
and for the absolute value of a number.

y
   One component is at most ``32768 * (abs(cos) + abs(sin)) / 2^16``. The
   largest T[i] + T[j] is 2,895 (i = 127 or 128), so y.re and y.im lie in
   -1,448 to 1,447, and 12 bits are needed. The largest
   ``sqrt(sin^2 + cos^2)`` in the table is 2,047.6, so ``abs(y)`` is at most
   1,449.
u
   ``(256 - f) * abs(y.re) / 16`` is at most 256 x 1,448 / 16 = 23,168, which
   needs 16 bits.
R
   The rotation gain is largest for abs(m) = 1 and 3, where
   ``sqrt(237^2 + 98^2) / 256`` = 1.0018. Each shift loses less than 1 per
   component, so
   ``abs(R') <= (f/256) * 1.0018 * abs(R) + (256 - f) * abs(y) / 16 + 3 * sqrt(2)``.
   The loop gain ``(f/256) * 1.0018`` stays below 1 even at f = 255 (0.9979),
   and the fixed point of this bound is largest there, just above 45,000.
   Starting from 0, ``abs(R)`` never exceeds it.
q
   ``abs(q) <= abs(y) * abs(R) / 1024 + sqrt(2)``, which is below
   1,449 x 45,100 / 1024 + 2 < 63,900 and fits 17 bits. Note that the
   saturation of each component to 16 bits would not be enough on its own,
   because ``abs(R)`` could then reach 46,341 and q.re could reach 65,536. The
   full-scale stress in the model tests reaches q.re = 32,770, so 16 bits
   would not do.
bm
   With 17-bit components, ``abs(bm) <= 65536 * (237 + 98) / 256`` = 85,760,
   which needs 18 bits. By magnitude, ``abs(bm) <= 1.0018 * abs(q) + 1``,
   which is below 64,100.
M, c and the difference before the clamp
   Stored metrics are at most 0 after normalization and at least -2^19 by the
   clamp, which is 20 bits. The sum c = M + bm then lies in -2^19 - 2^17 to
   2^17, and M' - best in -2^19 - 2^18 to 0, so the add-compare-select adder
   and the subtraction before the clamp need 21 bits. In practice the clamp
   never acts. Every state can be reached from the previous best state in
   three steps, so the spread of the state metrics is at most three times the
   spread of one step's branch metrics, 6 x 85,760 = 514,560, below 2^19.
T
   best lies between ``-max(abs(bm))`` and ``+max(abs(bm))``, because the
   successors of the previous best state start from 0. Over 256 steps
   ``abs(T)`` stays below 256 x 64,100, about 16.4 million, which needs 25
   bits. The 32-bit total keeps 7 bits of margin. At the default f and high
   Es/N0 the header metric T >>> 10 reaches its clamp of 2,047 near a sample
   amplitude of 24,000.

Reference model and test vectors
--------------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 model/test_model.py``
     - Model tests, about 12 s, ending with a pass and fail count
   * - ``python3 model/gen_cases.py``
     - Writes ``tests/cases`` (``--check`` compares a fresh run with the committed files)
   * - ``python3 model/gen_sine_table.py > rtl/msdd_sine_table.sv``
     - Writes the sine table module
   * - ``python3 model/measure_performance.py``
     - Bit error and Doppler hit rates over random bursts

The model tests check the first two trellis steps against values worked out
by hand, the sine table and quadrant mapping, the traceback and the result
words, the Doppler hypothesis and the bits at 20 dB Es/N0 for offsets across
±4 kHz, the bit error rate at 14 dB, the header metric range, the rerun
against the search pass, the tie rule on a zero burst, the normalization
case, every word width under full-scale inputs, and the committed vectors.
Each check is also run once on a bad input to see it fail: a sign-flipped
derotation must miss the Doppler, a 16-bit q must overflow under the
full-scale stress, and a changed expected word must be reported.

The vectors in ``tests/cases`` are described in their own README.

Measured performance
--------------------

The figures below come from ``python3 model/measure_performance.py --bursts 200
6 8 10 12 14 16 20`` with its default seed, 9600. Each point runs 200 bursts of
random bits at amplitude 8,000, with a Doppler offset drawn uniformly over
±4 kHz, under the default configuration. "Nearest" counts bursts whose winner
is the hypothesis nearest to the applied offset, and "within one" also
accepts its neighbours.

.. list-table::
   :header-rows: 1

   * - Es/N0 (dB)
     - BER, all 256 bits
     - BER, symbols 4 to 254
     - Nearest
     - Within one
   * - 6
     - 1.31e-1
     - 1.30e-1
     - 85.5%
     - 99.5%
   * - 8
     - 7.78e-2
     - 7.65e-2
     - 91.0%
     - 100%
   * - 10
     - 3.61e-2
     - 3.48e-2
     - 94.5%
     - 100%
   * - 12
     - 1.67e-2
     - 1.54e-2
     - 96.0%
     - 100%
   * - 14
     - 5.23e-3
     - 4.30e-3
     - 92.5%
     - 100%
   * - 16
     - 1.95e-3
     - 1.22e-3
     - 94.5%
     - 100%
   * - 20
     - 7.42e-4
     - 5.98e-5
     - 95.0%
     - 100%

From 8 dB up every miss of the nearest hypothesis is one of its neighbours.
A burst near the midpoint between two grid points fits both neighbours almost
equally well. At 20 dB, 35 of the 38 bit errors fall on the first four
symbols and on symbol 255. Symbol 255 moves the final phase by only
±11.25 degrees, and at half the grid spacing (129 Hz, 4.8 degrees per symbol)
the reference lags by about 34 degrees, so that symbol is the first to be
lost to a residual frequency error. Your testbench should therefore compare
the RTL with the model word for word rather than with the transmitted bits.
