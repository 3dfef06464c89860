Reciprocal unit design
~~~~~~~~~~~~~~~~~~~~~~

``recip_unit`` computes ``1/X`` (``func`` = 0, ``RCP``) and ``1/sqrt(X)`` (``func`` = 1, ``RSQ``) of a 24-bit
two's complement operand for all lanes. It normalises the operand, reads a seed from a table and refines it
by two Goldschmidt iterations, in the form given in section 4.1.1 of the reference thesis (Matrix Inversion
Architecture Using Efficient Divider Circuit Based on Goldschmidt Algorithm). The thesis seeds from the two
leading bits of the divisor and works in a 16-bit format. We seed from a 9-bit table entry of more than eight
correct bits and keep about 30 fraction bits inside, so two iterations reach the 23-bit result. A new
operation can start in every cycle, and both functions take the same number of cycles. The reference model is
``model/recip.py``, and the RTL matches it bit for bit.

Below, a value written ``Fn`` is an integer read with n fraction bits.

.. list-table:: Ports of ``recip_unit``
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - clock, and the reset that clears the valid pipeline
   * - ``start``
     - in
     - an operation starts in this cycle, with ``func``, ``operand`` and ``tag``
   * - ``func``
     - in
     - 0 ``RCP``, 1 ``RSQ``
   * - ``operand[23:0]``
     - in
     - X, two's complement
   * - ``tag[8:0]``
     - in
     - returned unchanged on ``tag_out``
   * - ``valid``
     - out
     - asserted in cycle t + ``RCP_LATENCY`` - 1 (t + 13) for a start in cycle t
   * - ``mant[23:0]``, ``shift[7:0]``
     - out
     - the result, ``1/X`` or ``1/sqrt(X)`` close to ``mant * 2^-shift``, both two's complement
   * - ``tag_out[8:0]``, ``degenerate``
     - out
     - the operation's tag, and the degenerate flag described below

``valid``, ``mant``, ``shift``, ``tag_out`` and ``degenerate`` come from flip-flops, so the result is registered
once before it fans out to the lanes.

Normalisation and seed
^^^^^^^^^^^^^^^^^^^^^^

The magnitude ``|X|`` (2^23 for X = -2^23) is written as ``m * 2^k`` with ``m`` in [1, 2) in F23 and
``0 <= k <= 23``. For ``RSQ`` with an odd ``k`` the unit works on ``2m`` in [2, 4) and takes ``k - 1`` as the
exponent, so the result exponent is always ``k`` or ``floor(k / 2)``.

The seed table (``recip_seed_rom``) has 512 entries of 9 bits. Each holds a seed ``N0`` in F9, between 256 and
511.

.. list-table:: Seed table
   :header-rows: 1

   * - Address
     - Function
     - Index
     - Seed close to
   * - 0 to 255
     - ``RCP``
     - fraction bits 22:15 of ``m``
     - ``1/m``
   * - 256 to 511
     - ``RSQ``
     - parity of ``k``, then fraction bits 22:16 of ``m``
     - ``1/sqrt(m)`` (even ``k``), ``1/sqrt(2m)`` (odd ``k``)

Each entry takes the 9-bit value that gives the smallest largest ``|e0|`` over the entry's interval, where
``e0 = 1 - D0`` is the first error below. The worst seed is 8.45 correct bits for ``RCP`` and 8.25 for ``RSQ``
(``-log2`` of the largest relative error). ``scripts/gen_recip_rom.py`` writes the table from the model.

Iterations
^^^^^^^^^^

Goldschmidt multiplies the numerator ``N`` and the divisor ``D`` by the same factors ``F`` until ``D`` reaches
one. With ``N0`` the seed and ``D0 = m * b``:

.. list-table:: Iteration equations
   :header-rows: 1

   * - Step
     - ``RCP``
     - ``RSQ``
   * - first divisor
     - ``D0 = m * N0``
     - ``D0 = m * N0^2`` (``2m * N0^2`` for odd ``k``)
   * - factor
     - ``F(i) = 2 - D(i)``
     - ``F(i) = (3 - D(i)) / 2``
   * - next divisor
     - ``D(i+1) = D(i) * F(i)``
     - ``D(i+1) = D(i) * F(i)^2``
   * - next numerator
     - ``N(i+1) = N(i) * F(i)``
     - ``N(i+1) = N(i) * F(i)``

The thesis treats division only. For ``RSQ`` we use the square-root form of the same iteration, in which the
divisor takes the square of each factor and ``N`` tends to ``1/sqrt(m)``.

We carry the divisor as its error ``e = 1 - D``. Then ``F0 = 1 + e0`` and ``D1 = 1 - e0^2`` for ``RCP``, and
``F0 = 1 + e0/2`` and ``D1 = 1 - (3 e0^2 + e0^3) / 4`` for ``RSQ``, so the second factor follows from ``e0``
without another divisor product. The result is ``N2 = N0 * F0 * F1``. Because ``N0`` has only nine bits, the
unit forms the product of the two factors first and multiplies ``N0`` once:

* ``RCP``: ``F0 * F1 = 1 + c`` with ``c = e0 + e0^2 + e0^3``, which is exact;
* ``RSQ``: ``F0 * F1 = 1 + c`` with ``c = (e0 + 3/4 e0^2 + 5/8 e0^3) / 2``. The product's last term,
  ``e0^4 / 16``, is at most 2^-33 and is left out.

After two iterations the divisor error is ``e0^4`` for ``RCP`` and about ``0.21 e0^4`` for ``RSQ``, below
2^-29 in both cases, so the result's accuracy is set by the internal truncations.

.. list-table:: Internal values
   :header-rows: 1

   * - Value
     - Format
     - Bits
     - Formed as
   * - ``b``
     - F18
     - 18
     - ``N0 << 9`` (``RCP``), ``N0^2``, doubled for odd ``k`` (``RSQ``); not a register, ``m * b`` is formed as
       ``m * N0`` times ``b / N0``
   * - ``d0 = D0 - 1 = -e0``
     - F30
     - 24, signed
     - bits 34:11 of ``m * b``. Since ``|e0| < 2^-7``, the product is formed modulo 2^35.
   * - ``d0^2``
     - F34
     - 20
     - ``d0`` taken to F22 and squared, its one's complement standing in for the magnitude
   * - ``d0^3``
     - F40
     - 21, signed
     - ``d0^2`` in F23 times ``d0`` in F17
   * - ``c``
     - F31
     - 24, signed
     - the sum above, formed exactly in F44 and truncated
   * - ``N2``
     - F40
     - 41
     - ``N0 * 2^31 + N0 * c + 2^16``

Every truncation rounds toward minus infinity. The 2^16 in ``N2`` is half a unit of F23, so the magnitude
``r = N2 >> 17`` is rounded to nearest, ties up.

Result
^^^^^^

``r`` lies in [2^22, 2^23]. When it has rounded up to 2^23, which happens for ``m = 1``, it is replaced by 2^22
and the shift is reduced by one.

.. list-table:: Result
   :header-rows: 1

   * - Operand
     - ``mant``
     - ``shift``
     - ``degenerate``
   * - ``RCP``, X > 0
     - ``r``
     - ``23 + k``
     - 0
   * - ``RCP``, X < 0
     - ``-r``
     - ``23 + k``
     - 0
   * - ``RSQ``, X > 0
     - ``r``
     - ``23 + floor(k / 2)``
     - 0
   * - ``RSQ``, X < 0
     - ``r`` of ``|X|``
     - ``23 + floor(k / 2)``
     - 1
   * - X = 0, either function
     - 2^23 - 1
     - 0
     - 1

For X other than 0, ``2^22 <= |mant| < 2^23`` and ``shift`` lies between 22 and 46. For example,
``RCP`` of 40 gives ``mant`` = 6710886 (0x666666) and ``shift`` = 28, ``RCP`` of 200 gives 5368709 and 30,
``RCP`` of -3 gives -5592405 and 24, ``RCP`` of 1 gives 2^22 and 22, and ``RSQ`` of 1000 gives 4244337 and 27.

Accuracy
^^^^^^^^

The error of ``mant * 2^-shift`` against the exact value, in units of ``2^-shift``, is at most 0.52 for both
functions. ``scripts/recip_accuracy.py`` checks this bound, and the width of every internal value, against
double precision for all 2^23 mantissas, which include every operand:

.. list-table:: Measured error, ulp of ``mant``
   :header-rows: 1

   * - Function
     - Largest
     - Mean
   * - ``RCP``
     - 0.5146
     - 0.2500
   * - ``RSQ``, even ``k``
     - 0.5101
     - 0.2500
   * - ``RSQ``, odd ``k``
     - 0.5085
     - 0.2500

Pipeline
^^^^^^^^

The products for ``D0``, ``c`` and ``N2`` are each spread over two stages, and every stage between the input
register and the result register does work, so that the result register is loaded at the end of cycle
t + 12 for a start in cycle t. ``D0`` is formed as ``m * N0`` times a multiplier of 2^9 (``RCP``), ``N0`` or
``2 N0`` (``RSQ``), split into its low and high five bits. ``d0^2`` squares the low 15 bits ``w`` of ``d0``
directly; for a negative ``d0`` the term ``{~w[13:0], w, 1}`` is added, since ``u^2 = w^2`` plus that term
modulo 2^30 for the one's complement ``u`` of ``w``.

.. list-table:: Stages for a start in cycle t
   :header-rows: 1

   * - Cycle
     - Work
   * - t
     - input register, loaded only on ``start``
   * - t+1
     - magnitude
   * - t+2
     - leading-one detection and normalisation, ``k`` and the shift
   * - t+3
     - seed table
   * - t+4
     - ``m * N0`` and the multiplier
   * - t+5
     - products with the multiplier's low and high bits
   * - t+6
     - ``d0``
   * - t+7
     - ``d0^2`` with the one's complement correction
   * - t+8
     - the terms of ``d0`` and ``d0^2``, ``d0^3`` scaled
   * - t+9
     - ``c``
   * - t+10
     - ``N0 * c``
   * - t+11
     - ``N2`` and rounding
   * - t+12
     - renormalisation, sign, zero operand, into the result registers
