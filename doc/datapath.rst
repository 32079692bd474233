Datapath arithmetic
===================

This chapter defines every value on the datapath bit for bit. The reference
model and the RTL both follow it, and the testbench compares the stream
against the model's output word for word.

Notation
--------

All values are two's complement integers. ``>>`` is an arithmetic shift
right, so it rounds toward minus infinity. Every complex value is a pair of
16-bit components (re, im).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Function
     - Definition
   * - ``sat16(x)``
     - ``x`` limited to -32768 ... 32767
   * - ``sat24(x)``
     - ``x`` limited to -2^23 ... 2^23 - 1
   * - ``sat32(x)``
     - ``x`` limited to -2^31 ... 2^31 - 1
   * - ``half(x)``
     - ``sat16((x + 1) >> 1)``
   * - ``neg(z)``
     - ``(sat16(-re), sat16(-im))``
   * - ``mulj(z)``, multiply by -j
     - ``(im, sat16(-re))``
   * - ``twiddle(z, c, s)``, multiply by ``(c + j s) / 16384``
     - ``re = sat16((re*c - im*s + 8192) >> 14)``,
       ``im = sat16((re*s + im*c + 8192) >> 14)``
   * - ``bitrev_m(p)``
     - the m-bit index ``p`` with its bits in reverse order
   * - ``signed(k)``
     - ``k`` for a bin below 128, ``k - 256`` from 128 up
   * - ``rnd(x)``
     - ``x`` rounded to the nearest integer, halves away from zero

Coefficients are Q1.14. A twiddle of angle ``a`` has ``c = rnd(16384 cos a)``
and ``s = rnd(16384 sin a)``, so the unit twiddles 1, j, -1 and -j are exact
and ``twiddle`` returns its input unchanged for ``c = 16384, s = 0``. An
implementation may use any circuit for a twiddle as long as its result equals
the formula, including saturation.

Input samples
-------------

Every accepted ADC sample is one complex value ``x[n]`` with
``re = adc_i * 16`` and ``im = adc_q * 16``, so the 12-bit sample fills the
upper bits of a 16-bit word. Samples are numbered from 0, the first sample
accepted after the datapath starts (see :doc:`interface`, Resets).

Block ``b`` (b = 0, 1, 2 ...) is the 256 samples ``x[128 b]`` to
``x[128 b + 255]``. Successive blocks overlap by 128 samples. The block
counter ``b`` restarts at 0 whenever the datapath starts.

Forward FFT
-----------

The FFT is a 256-point radix-2\ :sup:`2` decimation-in-frequency transform
with eight radix-2 stages. Each stage halves its result, so the transform is
the DFT divided by 256. The data is a vector ``v`` of 256 positions, loaded
with ``v[q] = x[128 b + q]``.

For each stage ``s`` = 1 to 8, with ``D = 256 >> s``:

#. On an even stage, first replace ``v[q]`` by ``mulj(v[q])`` for every
   position with ``q mod 4D >= 3D``.
#. For every position ``q`` with ``q mod 2D < D``, compute
   ``u = v[q] + v[q+D]`` and ``l = v[q] - v[q+D]`` at full precision, then set
   ``v[q] = half(u)`` and ``v[q+D] = half(l)`` component by component.
#. After stages 2, 4 and 6, multiply every position by its twiddle. With
   ``L = 1 << (10 - s)`` and ``r = q mod L``, let ``k1 = 1`` if
   ``r >= L/2``, ``k2 = 1`` if ``r mod (L/2) >= L/4``, and
   ``n3 = r mod (L/4)``. The exponent is
   ``e = n3 * (k1 + 2 k2) * (256 / L) mod 256``, and
   ``v[q] = twiddle(v[q], rnd(16384 cos(2 pi e/256)), rnd(-16384 sin(2 pi e/256)))``.

After stage 8, position ``p`` holds bin ``k = bitrev_8(p)``, written
``X_b[k]``. Bins 128 to 255 are negative frequencies.

The 128- and 64-sample delay lines of stages 1 and 2 are the two-port
memories ``u_fdl_mem0`` and ``u_fdl_mem1``. The stored words are the 16-bit
components above, so no precision is lost in the memories.

Carrier bins
------------

A carrier ``c`` has a start bin ``S`` and a size ``M = 2^m``, with
``m`` from 2 to log2 ``IFFT_POINTS``. Its bins are ``k_j = (S + j) mod 256``
for ``j = 0 ... M-1``. For each active carrier of block ``b`` and each
``j``:

#. ``z = X_b[k_j]``. If both ``S`` and ``b`` are odd, ``z = neg(z)``.
#. Weighting, with ``w = WEIGHT[64 c + j]`` (signed 16 bits, Q2.14, so 16384
   is a gain of 1): ``y.re = sat16((z.re * w + 8192) >> 14)`` and the same for
   ``y.im``.
#. Rotation. The phase is ``phi = (SLOPE_b * signed(k_j)) mod 2^24``, in
   units of 2^-24 turn. With ``i = phi >> 14`` (0 to 1023),
   ``c = rnd(16384 cos(2 pi i/1024))`` and ``s = rnd(16384 sin(2 pi i/1024))``,
   the IFFT input is ``t[j] = twiddle(y, c, -s)``, that is ``y`` times
   e\ :sup:`-j 2 pi i/1024`.

The sign in step 1 keeps the phase of the rebuilt signal continuous from
block to block. Bin ``k`` of block ``b`` carries a factor ``(-1)^(k b)``
because the hop is half the FFT length. After the shift of the carrier to
``j = k - S`` and the hop of ``M/2`` output samples, the IFFT needs
``(-1)^(j b)``, so only ``(-1)^(S b)`` is removed.

The weight table holds 64 entries per carrier, so carriers may overlap in
bins and still have their own weights.

Phase loop
----------

The pilot bin ``P`` (PILOT.BIN) is read at the start of every block, before
any carrier bin. ``SLOPE_b`` is the slope that the carriers of block ``b``
use, in units of 2^-24 turn per bin.

#. ``z = X_b[P]``. If both ``P`` and ``b`` are odd, ``z = neg(z)``.
#. ``z`` is rotated as in the carrier steps, with ``SLOPE_(b-1)`` and
   ``signed(P)``, and without weighting. The result is ``r``.
#. The loop runs when CTRL.LOOP_EN = 1 and ``P`` is not 0. The error is
   then ``e = r.im`` if ``signed(P) >= 0``, else ``e = -r.im`` (17 bits, not
   saturated). The filter gives ``INTEG_b = sat32(INTEG_(b-1) + (e << KI))``
   and ``SLOPE_b = sat24((INTEG_b >> 8) + (e << KP))``, with KP and KI from
   the GAIN register.
#. Otherwise the loop is off, with ``SLOPE_b = SLOPE_SET`` and
   ``INTEG_b = SLOPE_SET * 256``, so the loop starts from the written slope
   once it is enabled and has a pilot bin other than 0.

The loop is off for ``P = 0`` whatever LOOP_EN says, because the ramp's
phase ``SLOPE * signed(0)`` is 0 for every slope. The slope then has no
effect on the error, and a running integrator would only drive the slope
to its limit.

``SLOPE_(-1)`` and ``INTEG_(-1)`` are 0 when the datapath starts. The
register values used for block ``b`` are those in force at the block's start
(see :doc:`interface`, Configuration).

A delay of ``d`` samples is removed by a slope of ``-d * 2^24 / 256``. The
loop settles with the rotated pilot at zero phase, so it also absorbs the
pilot's own phase into the slope. Since ``P`` is not 0 while the loop runs,
that adds a constant delay of at most 128/\|signed(P)\| samples, which is
common to all carriers.

Inverse FFT
-----------

Each active carrier is transformed by an ``M``-point radix-2
decimation-in-frequency IFFT without scaling. The vector ``v`` is loaded with
``v[j] = t[j]``. For each stage ``s`` = 1 to ``m``, with ``D = M >> s``, and
for every position ``q`` with ``q mod 2D < D``:

#. ``u = sat16(v[q] + v[q+D])`` and ``l = sat16(v[q] - v[q+D])``, component
   by component.
#. For ``s < m``, ``l = twiddle(l, rnd(16384 cos(2 pi n/2D)), rnd(16384 sin(2 pi n/2D)))``
   with ``n = q mod D``.
#. ``v[q] = u`` and ``v[q+D] = l``.

Position ``p`` then holds output sample ``bitrev_m(p)``. The IFFT of
``IFFT_POINTS`` points runs all stages, and a smaller carrier enters at the
stage whose ``D`` is ``M/2``.

Kept samples
------------

The weights are real, so each carrier's filter has zero phase and the
circular convolution corrupts both ends of every IFFT block. Each block
therefore keeps its middle half, samples ``M/4`` to ``3M/4 - 1``, as ``M/2``
output words in that order. The kept halves of successive blocks join
without a gap, so carrier ``c`` runs at ``M/256`` of the input sample rate.

Every output word is ``{re[15:0], im[15:0]}`` on ``m_axis_tdata``, with
``re`` in the upper half.
