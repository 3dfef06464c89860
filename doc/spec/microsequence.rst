Pose microsequence
------------------

The microsequence turns the moment bank into the 36 cell centres for the sampler and the pose of the marker. It
runs on the four lanes in lock step, one lane per side of the square for the line fit and the corners, every lane
the same work for the homography, one lane per emitted word for the cell centres, and one lane pair per pose
solution for the refinement. It has no data-dependent branch. It issues 1,523 instructions, END included, from a
ROM of 1,015 words, and emits tag 18 in issue cycle 392 (on the emit bus in cycle 397).

The readable source is ``ucode/pose.py``. ``ucode/asm.py`` allocates the registers, schedules the work and places
the sequencer codes, and ``scripts/gen_ucode.py`` writes ``rtl/pose_ucode_rom.sv``, ``rtl/pose_const_rom.sv`` and
the listing ``ucode/pose.lst`` with the issue cycle of every word. ``model/reference.py`` runs the same algorithm
in double precision.

Marker and frames
~~~~~~~~~~~~~~~~~

The marker is a square of 8 x 8 cells with a dark border one cell wide around the 6 x 6 payload. Its own frame has
the origin at the centre, x along increasing column, y towards row 0 (up on the printed marker) and z out of the
printed face, so ``z = x cross y``. Lengths are in marker sides, so the corners lie at ``(+-1/2, +-1/2)``. Payload
cell ``i = 6 row + col`` has its centre at ``((col - 2.5)/8, (2.5 - row)/8)``.

The microsequence works in the frame of contour corner 0. Corner 0 is taken as the marker corner ``(-1/2, 1/2)``
and corners 1, 2, 3 follow as ``(1/2, 1/2)``, ``(1/2, -1/2)``, ``(-1/2, -1/2)``. This needs the contour to run
clockwise on the screen (x right, y down), which is the tracer's order. A counter-clockwise contour gives the pose
of the marker's mirror image, and nothing flags it.

The output formatter turns the first two columns of R by the matched rotation q. In this frame its table and the
matcher's ``rot()`` are consistent: for q = 1 the new columns are ``(c1, -c0)``, and the record then carries the
pose in the marker's own frame. ``tests/test_microprogram.py`` renders a marker with a known code, starts the
contour at each of its four corners, and checks that every matched q gives the scene's rotation in the record.

Number formats
~~~~~~~~~~~~~~

Every lane word is 24-bit two's complement. A format Qm.n has m integer and n fraction bits beside the sign
(m + n = 23), so the range is ``+-2^m``. A chain of products whose operands have n1 and n2 fraction bits is
written back with ``shift = n1 + n2 - n``, plus the reciprocal unit's shift through ``E`` where the chain uses it.
Coordinates relative to the contour's first point ``(x0, y0)`` keep pixel values below 4,096. The normalised image
coordinates ``((x - cx)/fx, (y - cy)/fy)`` stay below 2 for fx, fy of at least 512 pixels on a 2,048-pixel
image.

.. list-table:: Formats of the main quantities
   :header-rows: 1

   * - Quantity
     - Format
     - Range and reason
   * - trace ``(Cxx + Cyy)/2``, point count n
     - Q23.0, scale ``2^e``
     - each ``C >> e`` is below 2^23
   * - ``(Cxx - Cyy)/(2 trace)``, ``Cxy/trace``, their square sum q
     - Q1.22
     - at most 1, since ``|Cxy| <= sqrt(Cxx Cyy) <= trace``
   * - centroid ``(Sx/n, Sy/n)``
     - Q12.11 px
     - inside the image, relative to the first point
   * - ``cos 2a``, ``sin 2a`` of the side angle a
     - Q1.22
     - unit circle
   * - side direction D
     - Q2.21
     - ``sqrt(2) <= |D| <= 2``
   * - line moment ``c x D``, corner numerator
     - Q13.10
     - ``|c| |D| < 2^13``
   * - ``D_k x D_k-1``
     - Q3.20
     - at most ``|D|^2 = 4``
   * - corners, side vectors W
     - Q12.11 px
     - markers smaller than 4,096 px
   * - W over its scale, Heckbert's determinants, g, h, w at the centre
     - Q3.20
     - scaled sides are of order 1; ``|g|``, ``|h|`` below 8
   * - homography rows (X0, XX, XY for x and y)
     - Q14.9 px
     - offset times g plus a side, below 16,384 for ``|g|, |h| < 2``
   * - cell denominator W
     - Q3.20
     - ``wc + g X - h Y``
   * - cell numerator
     - Q14.9 px
     - as the rows
   * - cell centre (tags 1 to 18)
     - Q15.8 px
     - the emit format
   * - ``2^30/fx``, ``2^30/fy``
     - integer
     - fx in [256, 8192) gives (2^17, 2^22]
   * - normalised homography columns and their scaled forms
     - Q3.20
     - normalised coordinates below 2, columns scaled to length about 1
   * - rotation columns, unit ray to the centre
     - Q1.22
     - unit vectors
   * - scale ``sigma = 1/tz``, centre ray ``(tx/tz, ty/tz)``
     - Q1.22
     - ``tz >= 1/2`` side, ray below 2
   * - distance tz
     - Q10.13
     - up to 1,024 sides
   * - observed corners, projected corners, residuals
     - Q3.20
     - normalised image coordinates
   * - ``1/(1 + e)``, image motions, gradients
     - Q2.21
     - corner depths above half the centre's
   * - tilt weights, damped sums of the step
     - Q4.19, Q7.16
     - weights of order 1, damping up to 64
   * - steps (radians, relative scale)
     - Q1.22
     - small after the first step
   * - R in tags 19 to 21
     - Q1.22
     - unit columns
   * - t in tags 19 to 21 (lane 3)
     - Q10.13 marker sides
     - up to 1,024 sides, resolution 1.2e-4 side
   * - residual in tag 22
     - Q17.6 px^2
     - sum over the four corners of the squared reprojection error in pixels

The reciprocal unit returns ``mant * 2^-shift`` with a data-dependent shift, which is how every quantity of
unknown size is brought into a fixed format: a chain that multiplies by ``mant`` uses ``E`` and a fixed shift that
places the quotient in its format. Each lane has one ``E``, so the program runs in exponent epochs. An epoch
starts with ``SETE`` (``E = 0``), issues one reciprocal per lane (or one broadcast), and uses the results with
``use_e``. The line fit takes three epochs, the corners one, the homography two, the cell centres nine, the pose
decomposition three, the seeding of the two solutions one, each refinement step two and the selection one.

Algorithm
~~~~~~~~~

Line fit (lane k, side k). The trace of the scatter matrix normalises ``a = (Cxx - Cyy)/2`` and ``b = Cxy``, which
removes the side's exponent e and its size. ``RSQ`` of ``a^2 + b^2`` gives ``cos 2a`` and ``sin 2a`` of the
total least-squares direction. The half angle follows without a branch: with ``s`` the sign of ``cos 2a`` from the
``SIGN`` operand, ``D = (1 + |cos 2a|, sin 2a)`` for ``s = +1`` and ``(sin 2a, 1 + |cos 2a|)`` for ``s = -1``, both
parallel to the side. ``RCP`` of n gives the centroid.

Corners (lane k). Lane k intersects line k-1 (the exchange, relative lane 3) with its own line, which gives
contour corner k: ``q = c_k + D_k ((c_k-1 - c_k) x D_k-1) / (D_k x D_k-1)``, one ``RCP`` per lane.

Homography (every lane). Lane k forms ``W_k = q_k+1 - q_k+2``. One broadcast ``RCP`` of
``|W_0|_1 + |W_2|_1`` scales the side vectors to order 1, and one broadcast ``RCP`` of Heckbert's determinant
gives g and h of the square-to-quadrilateral projective mapping (Heckbert, Fundamentals of Texture Mapping and
Image Warping), which is the analytic 2 x 2 inverse of the reference thesis. The three 2 x 2 determinants come out of one pair of
cross products per lane: ``W_k+1 x W_k`` in lane 0 is the denominator, ``W_k x W_k+2`` in lane 1 the numerator of
g and ``W_k x W_k+3 + W_k x W_k+1`` in lane 0 that of h. In the marker frame the mapping is

``x = (X0 + XX x - XY y) / (wc + g x - h y)``, ``wc = 1 + (g + h)/2``,

with the rows X0, XX, XY (and the same for y) already holding the absolute image offset.

Cell centres (lane k, nine rounds). Round r computes cell ``4r + k`` in every lane with its numerators and
denominator, one ``RCP`` per lane, and emits tag ``r + 1`` (x) and ``r + 10`` (y). Tag 18 is the last of the 18.

Decomposition. ``RCP`` of fx (lanes 0 and 1) and fy (lanes 2 and 3) is kept as ``2^30/f``. The columns of
``K^-1 H`` go to lanes 0 (X column), 1 (Y column), 2 (centre column) and 3 (X column again). Lanes 0 and 1 scale by
their own L1 length and lanes 2 and 3 by the centre column's third component, then ``RSQ`` gives unit X and Y
columns (lanes 0 and 1) and the unit ray to the marker centre (lane 2). Lane 2 holds ``(tx/tz, ty/tz, 1)`` and
lane 3 ``h1/tz``, whose length along the unit X column is ``sigma = 1/tz``. The two unit columns a and b are
then replaced by the orthonormal pair nearest to them. Their half difference ``(a - b)/2`` and half sum
``(a + b)/2`` are orthogonal, so ``RSQ`` brings each to unit length (d and s, the difference in the even lanes and
the sum in the odd ones), and the columns become ``(s + d)/sqrt 2`` and ``(s - d)/sqrt 2``. The third column is
their cross product. The result is exact to rounding for any two columns that are not parallel.

Two solutions. Solution A is the decomposition. Solution B mirrors A's first two columns about the ray to the
marker centre, ``v - 2 (v.ray) ray``, which is the planar two-fold ambiguity to first order. Lanes 0 and 1 carry
A and lanes 2 and 3 carry B. Each lane of a pair takes two corners: lanes 0 and 2 corners 0 and 1, lanes 1 and 3
corners 2 and 3.

Refinement (three steps, ``LOOP 3``), a reduced four-parameter Gauss-Newton. Each lane projects its two corners in coordinates scaled by the distance,
``P = sigma R (X, Y, 0) + (tx/tz, ty/tz, 1)``, with ``1/P_z`` from ``(1 - e)(1 + e^2)(1 + e^4)(1 + e^8)`` for
``P_z = 1 + e`` (no reciprocal, relative error ``e^16``). The step varies four parameters: the tilt about the two
diagonals of the marker, the spin about its normal and the scale sigma. The centre stays on its image ray. Each
takes the Gauss-Newton step of its own block of the normal equations, which is a 1 x 1 block in this basis for
the tilts (corners 0 and 2 move with one diagonal, 1 and 3 with the other). The weights of every block are
scaled by ``1/sigma^2``, and a damping of ``(tz/128)^2`` is added to each, so that the steps of small and distant
markers, whose tilt is barely observable, stay bounded. The tilt blocks get 2^-8 more. Each lane takes one block's
reciprocal, so a step needs two epochs for both solutions. The rotation update
is first order, ``R <- R (I + [w]x)``, and sigma and tz are updated to first order.

Selection. Both solutions are projected once more and their squared corner residuals in pixels are summed over
the four corners. The lower sum wins, A on a tie, chosen by the ``SIGN`` of the difference. The first-order
updates lengthen the columns, so ``RSQ`` first brings the two columns of both solutions to unit length (one lane
each), and the chosen pair is then made orthonormal as above. ``t = (tx/tz, ty/tz, 1)/sigma`` comes from one
``RCP`` per pair. Tags 19 to 21 carry the rows of the chosen ``[R | t]``, and tag 22 the chosen residual (lane 0)
and the other (lane 1). The residuals are those of the refined columns, before they are made orthonormal.

In every record without ``ST_DEGENERATE`` or ``ST_SATURATED``, R read from tags 19 to 21 satisfies
``max |R^T R - I| <= 1e-5`` and ``|det R - 1| <= 1e-5``. The rounding of the Q1.22 arithmetic gives at most
about 1.5e-6.

Simplifications
~~~~~~~~~~~~~~~

* The refinement is a reduced four-parameter Gauss-Newton (the two tilts, the spin and the scale), not the full
  six-parameter one. The marker centre stays on the image ray through the projective centre of the quad (the
  crossing of its diagonals), so the lateral position is not refined, and the normal equations are solved block
  by block without their cross terms. The full step does not fit the cycle budget: each 6 x 6 solve needs six
  dependent reciprocals, each in its own exponent epoch. After three steps the median residual of solution A is
  0.18 px^2, where thirty steps of the same method reach 0.014 px^2. The cost in pose error is measured below
  (Refinement against the true pose).
* Solution B starts from the first-order mirror image of A with the same centre ray, not from the exact second
  solution of the homography.
* The rotation update is first order and R is made orthonormal once, after the last step.
* The selection compares the residuals after three steps, so two solutions whose residuals differ by less than
  the Q17.6 resolution are a tie, and the chosen one is then a matter of rounding.

Schedule
~~~~~~~~

Cycles count from the microsequence's first instruction (``T_SEQ_START`` after the last contour beat). The phases
overlap because the scheduler fills the latency of one phase with the next.

.. list-table:: Phases
   :header-rows: 1

   * - Phase
     - Issue cycles
   * - line fit
     - 0 to 87
   * - corners
     - 66 to 114
   * - homography
     - 108 to 214
   * - cell centres (tags 1 to 18)
     - 179 to 392
   * - decomposition
     - 337 to 536
   * - two solutions
     - 494 to 577
   * - three refinement steps (254 cycles each)
     - 578 to 1,339
   * - selection and pose emits
     - 1,340 to 1,522

.. list-table:: Emits
   :header-rows: 1

   * - Tags
     - Issue cycle
     - On the emit bus, after the last contour beat
   * - 1 to 9, 10 to 17
     - 224 to 391
     -
   * - 18
     - 392
     - 929
   * - 19, 20, 21
     - 1,508, 1,516, 1,520
     -
   * - 22 (with END)
     - 1,522
     - 2,059

The sampler (about 45 cycles) and the dictionary scan (1,030 cycles) after tag 18 end near cycle 2,004, and tag 22
arrives at 2,059, both before ``LATENCY`` (2,176). The program uses one loop (the refinement) and no call. The
sequencer codes follow the specification (Lane pipeline and sequencer).

Degenerate inputs take the same cycles. A zero operand of a reciprocal (an empty side, parallel lines, a collapsed
quad) sets ``ST_DEGENERATE`` through the unit, and the values that follow saturate and set ``ST_SATURATED``.

Assembler and hazards
~~~~~~~~~~~~~~~~~~~~~

The program is written as accumulation chains and single operations on named registers. The assembler splits each
name into live ranges, keeps a range that is read first inside the loop alive over the whole loop, and maps the
ranges to the 32 registers. It then list-schedules each block by the latency-weighted path to the end, with the path
to tag 18 first. A chain issues its products in consecutive accumulate slots, and a reciprocal or ``SETE`` may go
between them. The scheduler keeps program order for every register, for ``E`` and for the emit tags, and meets the
hazard rules of the lane pipeline: a read at least 5 cycles after a writeback and 14 after a reciprocal write,
``use_e`` and ``SETE`` at least 11 cycles after a reciprocal step, and no writeback in the cycle of a reciprocal
write. Reciprocals may issue in consecutive cycles, since the unit accepts one operation a cycle. The loop body is
scheduled until its entry state, merged with its own exit state, no longer changes it.
Finally the assembler runs the ISA model's checks on the issued sequence and rejects the program on any hazard
(sequence and hazards do not depend on data, so one run covers every candidate). ``model/isa.py`` asserts the same
rules in every run, and also rejects a read of a register that the run never wrote.

Accuracy against double precision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We compared the microsequence with ``model/reference.py`` on 1,000 synthetic markers from ``tests/scenes.py``:
random pose with tilt up to 1 radian, random intrinsics (fx 700 to 2,400 px), sides of 10 to 600 px, a third of
them at the image corners, contours of 8 to 127 points per side or one point a pixel (at most 512), and a random
start point. The error of R is the largest entry difference, that of t relative to ``|t|``. Where the two residuals
are a tie (within 0.05 px^2 plus 1%) the solution nearer to the engine's is compared.

.. list-table:: Error against double precision, 998 markers without saturation
   :header-rows: 1

   * - Side (px)
     - Markers
     - R, median / max
     - t, median / max
   * - 10 to 20
     - 153
     - 9.2e-4 / 7.8e-2
     - 4.2e-4 / 3.3e-1
   * - 20 to 50
     - 255
     - 2.6e-4 / 8.5e-3
     - 6.3e-5 / 2.6e-3
   * - 50 to 150
     - 266
     - 3.6e-5 / 6.7e-3
     - 9.2e-6 / 2.9e-4
   * - 150 to 600
     - 324
     - 7.9e-6 / 7.4e-5
     - 9.3e-6 / 1.5e-4

Cell centres are within 0.005 px in 99% of the markers and within 0.03 px for quads seen nearly edge-on. The
largest difference, 0.32 px, is a 10 px quad with two corners on top of each other. Two markers saturated (a sliver
quad and a 10 px marker with collapsed corners) and five chose the other solution of a tie. Small markers have the
largest errors because their tilt is barely observable: the refinement amplifies rounding where the double-precision
result is itself uncertain by far more (next section). ``tests/test_microprogram.py`` checks 120 of these markers
against ``1/side + 2e-4`` (R), ``0.2/side + 2e-4`` (t) and 0.01 px (cells).

Refinement against the true pose
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures above compare the engine with its own algorithm. To see what the reduced refinement costs, we compared
poses with the true scene pose instead, using ``scripts/refinement_error.py 1000 2024`` at commit 0b080fe. The
script draws 1,000 scenes from ``tests/scenes.py`` with sides of 12 to 400 px (log-uniform), tilt up to 1 radian
and fx of 700 to 2,400 px. Each contour has one point a pixel, rounded to whole pixels and without other noise,
and starts at corner 0. The rotation error is the angle between the true rotation and the rotation nearest to
the reported R, and the translation error is ``|t - t_true| / |t_true|``. One scene saturated in the engine and
is left out. Every double-precision method starts from the same two seeds as the engine (``model/reference.py``)
and keeps the solution with the lower corner residual. The full refinement (``model/full_pose.py``) takes
Gauss-Newton steps on all six parameters, rotation and translation, on the same four corners.

.. list-table:: Rotation error in degrees against the true pose, median / 95th percentile
   :header-rows: 1

   * - Method
     - 12 to 30 px (273)
     - 30 to 100 px (343)
     - 100 to 400 px (383)
   * - engine (reduced, 3 steps, fixed point)
     - 25.5 / 126
     - 1.13 / 14.2
     - 0.048 / 0.30
   * - no refinement (better seed)
     - 47.2 / 130
     - 4.84 / 32.6
     - 0.182 / 1.16
   * - reduced, 3 steps
     - 25.5 / 126
     - 1.13 / 14.2
     - 0.048 / 0.30
   * - reduced, 30 steps
     - 5.73 / 118
     - 0.202 / 4.07
     - 0.026 / 0.14
   * - full six-parameter, 3 steps
     - 8.16 / 130
     - 0.155 / 2.96
     - 0.024 / 0.13
   * - full six-parameter, 30 steps
     - 1.42 / 119
     - 0.154 / 1.20
     - 0.024 / 0.13

.. list-table:: Translation error relative to ``|t|`` against the true pose, median / 95th percentile
   :header-rows: 1

   * - Method
     - 12 to 30 px
     - 30 to 100 px
     - 100 to 400 px
   * - engine (reduced, 3 steps, fixed point)
     - 5.6e-2 / 2.8e-1
     - 4.8e-3 / 5.7e-2
     - 1.7e-4 / 1.6e-3
   * - no refinement (better seed)
     - 2.7e-1 / 8.7e-1
     - 1.6e-2 / 2.5e-1
     - 4.4e-4 / 1.1e-2
   * - reduced, 3 steps
     - 5.6e-2 / 2.8e-1
     - 4.8e-3 / 5.7e-2
     - 1.7e-4 / 1.6e-3
   * - reduced, 30 steps
     - 1.8e-2 / 1.7e-1
     - 8.2e-4 / 2.3e-2
     - 8.3e-5 / 7.0e-4
   * - full six-parameter, 3 steps
     - 9.6e-3 / 3.9e-1
     - 5.6e-4 / 5.4e-3
     - 7.5e-5 / 6.7e-4
   * - full six-parameter, 30 steps
     - 3.4e-3 / 2.9e-2
     - 5.3e-4 / 4.0e-3
     - 7.5e-5 / 6.7e-4

The engine and the reduced method in double precision agree within 1% above 30 px and within 0.6 degrees in the
median below, so the engine's pose error is that of the method after three steps and not of its arithmetic. The three steps cut the median rotation error of
markers over 30 px about four times against the seed. Three full six-parameter steps would halve it again for
markers over 100 px and cut it about seven times for 30 to 100 px. Most of that gap is convergence, since the
block-wise reduced step needs about thirty steps to come near the full one, and the fixed centre ray accounts for
the rest. Below 30 px every method has a 95th percentile above 115 degrees. The two planar solutions then fit the
four corners about equally well, and the residual often picks the wrong one. After thirty full steps, 27 of
the 273 small markers are off by more than 90 degrees, and in 25 of them the other solution lies within 20 degrees of
the true pose. No refinement of four corners can settle that choice.
