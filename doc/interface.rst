Ersa-FPE interface
==================

This document gives what is seen at the ports and registers of ``ersa_fpe``. Function, formats and the
schedule are in the specification (Ersa-FPE specification).

Pose record
-----------

One record is one AXI4-Stream packet of eight 64-bit beats, ``m_pose_tlast`` on beat 7. Beat 0 is presented
exactly ``LATENCY`` = 2176 cycles after the cycle in which the candidate's last contour beat was transferred,
unless the record is late (status bit 6). Signed fields are sign-extended to 32 bits. R entries are Q1.22,
t entries Q10.13 in tag sides, and residuals unsigned Q17.6 in square pixels (the sum of the squared corner
reprojection errors). The frame is the tag's own (Ersa-FPE specification, section Output formatter).
R and t take a point p of the tag's frame into the camera frame (x along image columns, y along image rows, z
along the optical axis), where it is seen at pixel K (R p + t) in homogeneous coordinates,
``K = [fx 0 cx; 0 fy cy; 0 0 1]`` from the intrinsics in force.

.. list-table:: Record beats
   :header-rows: 1

   * - Beat
     - Bits 31:0
     - Bits 63:32
   * - 0
     - ``[15:0]`` sequence number, ``[31:16]`` status
     - ``[9:0]`` code index, ``[11:10]`` rotation q, ``[17:12]`` distance, ``[18]`` match found, rest 0
   * - 1
     - R00
     - R01
   * - 2
     - R02
     - R10
   * - 3
     - R11
     - R12
   * - 4
     - R20
     - R21
   * - 5
     - R22
     - t0
   * - 6
     - t1
     - t2
   * - 7
     - residual of the chosen solution
     - residual of the other solution

The sequence number counts admitted candidates from 0 after ``rst_n``.

.. list-table:: Record status bits
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``ST_DEGENERATE``
     - a reciprocal saw zero, or a square root a negative value
   * - 1
     - ``ST_FEW_CORNERS``
     - the contour had fewer than four corner candidates
   * - 2
     - ``ST_OVERFLOW``
     - the contour had more than 512 points
   * - 3
     - ``ST_SHORT``
     - the contour had fewer than 8 points
   * - 4
     - ``ST_TILE_LATE``
     - the tile was not complete when the sampler started
   * - 5
     - ``ST_OUTSIDE``
     - a cell centre fell outside a complete tile (0 with ``ST_TILE_LATE``)
   * - 6
     - ``ST_RECORD_LATE``
     - the record could not be presented at its cycle
   * - 7
     - ``ST_NO_MATCH``
     - no code lay within ``max_distance``
   * - 8
     - ``ST_SATURATED``
     - a lane writeback saturated

.. include:: spec/registers.rst
