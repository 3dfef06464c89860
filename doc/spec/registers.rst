Registers
---------

The registers sit on the APB port, which runs on ``pclk``. Some of them are held on the ``pclk`` side and answer
at once: the identity, the four intrinsics shadows and the dictionary staging registers. The others live on the
``clk`` side or act on it (control, status, counters, commit and the dictionary commands). An access to one of those
is carried across to the ``clk`` side as one transfer, and ``pready`` stays low until the answer is back. Such an
access takes 8 or 9 ``pclk`` cycles from its setup phase to its completion at 81 MHz, and a dictionary command
11 or 12, because the matcher answers four ``clk`` cycles after the request. An access that needs nothing from
the ``clk`` side is answered at once, as a local one: reads of ``COMMIT`` and ``DICT_CMD``, a ``COMMIT`` of 0,
``DICT_CMD`` 0b00 and 0b11, writes to ``STATUS`` and the counters, a ``CTRL`` write with ``code_count`` above
1,024 and an address outside the map. The crossing itself is described in the specification (Ersa-FPE
specification, clocks, resets and crossings).

Addresses are byte addresses of 32-bit words. ``paddr[1:0]`` is ignored. Bits that a table does not list read as 0
and are ignored on write. An access to an address that is not in the map ends with ``pslverr`` and changes nothing.
A local access completes with no wait state when its setup phase was seen. An access whose setup phase fell in the
last cycles of ``presetn`` is taken at the third ``pclk`` edge after ``presetn`` rises, which is the first edge
after the port's own reset ends, and a local one completes one cycle later.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 14 10 10 56

   * - Address
     - Name
     - Access
     - Side
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - pclk
     - constant 0x4650_0100
   * - 0x004
     - ``CTRL``
     - RW
     - clk
     - engine enable, ``max_distance``, ``code_count``
   * - 0x008
     - ``STATUS``
     - RO
     - clk
     - engine idle
   * - 0x00C
     - ``CANDIDATES``
     - RO
     - clk
     - admitted candidates, modulo 2^16
   * - 0x010
     - ``RECORDS``
     - RO
     - clk
     - records sent, modulo 2^16
   * - 0x014
     - ``LATE``
     - RO
     - clk
     - records sent with ``ST_RECORD_LATE``, modulo 2^16
   * - 0x020
     - ``FX``
     - RW
     - pclk
     - shadow of the focal length in x
   * - 0x024
     - ``FY``
     - RW
     - pclk
     - shadow of the focal length in y
   * - 0x028
     - ``CX``
     - RW
     - pclk
     - shadow of the principal point, x
   * - 0x02C
     - ``CY``
     - RW
     - pclk
     - shadow of the principal point, y
   * - 0x030
     - ``COMMIT``
     - WO
     - clk
     - writing 1 hands the four shadows to the ``clk`` side as one set
   * - 0x040
     - ``DICT_INDEX``
     - RW
     - pclk
     - dictionary word for the next command
   * - 0x044
     - ``DICT_LO``
     - RW
     - pclk
     - staging, dictionary word bits 31:0
   * - 0x048
     - ``DICT_HI``
     - RW
     - pclk
     - staging, dictionary word bits 39:32
   * - 0x04C
     - ``DICT_CMD``
     - WO
     - clk
     - dictionary write or read

Writes to a read-only register end with ``pslverr`` and change nothing. The write-only registers read as 0.

Fields
~~~~~~

.. list-table:: ``CTRL`` (0x004)
   :header-rows: 1
   :widths: 12 20 12 56

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``enable``
     - 0
     - accept new contours. Clearing it lets the candidates already accepted finish
   * - 13:8
     - ``max_distance``
     - 4
     - largest Hamming distance that counts as a match
   * - 26:16
     - ``code_count``
     - 0
     - number of dictionary words compared, 0 to 1,024

A write with ``code_count`` above 1,024 ends with ``pslverr`` and changes nothing. The three fields are written
together in one ``clk`` cycle. A read returns the values held on the ``clk`` side, which are the reset values after
``rst_n`` whatever the ``pclk`` side last wrote.

.. list-table:: ``STATUS`` (0x008)
   :header-rows: 1
   :widths: 12 20 12 56

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``idle``
     - 1
     - ``enable`` is 0, no contour is being received and no candidate is in flight

The counters (0x00C to 0x014) hold their value in bits 15:0, count from 0 after ``rst_n`` and wrap. A counter read
returns the value in the ``clk`` cycle in which the read reached the ``clk`` side.

.. list-table:: ``FX``, ``FY``, ``CX``, ``CY`` (0x020 to 0x02C)
   :header-rows: 1
   :widths: 12 20 12 56

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 23:0
     - value
     - ``FX``, ``FY``: 0x000400 (1.0), ``CX``, ``CY``: 0
     - unsigned Q14.10 pixels

.. list-table:: ``COMMIT`` (0x030)
   :header-rows: 1
   :widths: 12 20 12 56

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``commit``
     - 0
     - writing 1 copies ``FX``, ``FY``, ``CX`` and ``CY`` into the ``clk`` side's intrinsics in one ``clk`` cycle.
       Writing 0 does nothing

.. list-table:: ``DICT_INDEX``, ``DICT_LO``, ``DICT_HI`` (0x040 to 0x048)
   :header-rows: 1
   :widths: 12 20 12 56

   * - Register, bits
     - Field
     - Reset
     - Meaning
   * - ``DICT_INDEX`` 9:0
     - index
     - 0
     - dictionary word, 0 to 1,023
   * - ``DICT_LO`` 31:0
     - low
     - 0
     - word bits 31:0 (code bits 31:0)
   * - ``DICT_HI`` 7:0
     - high
     - 0
     - word bits 39:32 (code bits 35:32 in 3:0, spare bits in 7:4)

.. list-table:: ``DICT_CMD`` (0x04C)
   :header-rows: 1
   :widths: 12 20 68

   * - Value of bits 1:0
     - Command
     - Effect
   * - 0b01
     - write
     - writes ``{DICT_HI, DICT_LO}`` to word ``DICT_INDEX``, all five macros in one ``clk`` cycle
   * - 0b10
     - read
     - reads word ``DICT_INDEX`` into ``DICT_HI`` and ``DICT_LO``
   * - 0b11
     - none
     - ends with ``pslverr``, changes nothing
   * - 0b00
     - none
     - changes nothing

Reset values of the ``clk`` side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration that the engine uses is held on the ``clk`` side. ``rst_n`` sets it as follows, and ``presetn``
leaves it alone.

.. list-table:: Configuration after ``rst_n``
   :header-rows: 1

   * - Signal
     - Value
   * - ``engine_enable``
     - 0
   * - ``max_distance``
     - 4
   * - ``code_count``
     - 0
   * - ``intrinsics`` (fx, fy, cx, cy)
     - 1.0, 1.0, 0, 0 (0x000400, 0x000400, 0, 0)

The dictionary macros have no reset. After ``rst_n`` they keep their contents.

Requests that meet
~~~~~~~~~~~~~~~~~~

APB accesses are served one at a time, so two APB requests never meet. The cases below are those where an APB
request meets the engine or a reset.

.. list-table:: Outcome where requests meet on one resource
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - dictionary write or read, engine idle
     - served. A write reaches all five macros in one ``clk`` cycle, so the matcher never sees half a code
   * - dictionary write or read, engine not idle (enabled, receiving a contour or with a candidate in flight)
     - ends with ``pslverr``. The dictionary and the staging registers are unchanged. Idleness is judged in the
       ``clk`` cycle in which the command reaches the matcher. Software clears ``enable`` and polls ``STATUS`` until
       ``idle`` is 1 before it loads the dictionary
   * - ``COMMIT`` while candidates run
     - the intrinsics change in one ``clk`` cycle. A candidate uses the set held in its ``admit`` cycle. A commit that
       lands in that same cycle applies from the next candidate on. A candidate never sees a mix of two sets
   * - ``CTRL`` write while candidates run
     - ``enable`` gates only the first beat of a new contour. The matcher takes ``max_distance`` and ``code_count``
       when a candidate's payload is ready, so each candidate uses one pair
   * - shadow write (``FX`` to ``CY``) while candidates run
     - no effect on the engine until the next ``COMMIT``
   * - any access needing the ``clk`` side while ``rst_n`` is asserted
     - ends with ``pslverr`` and changes nothing. Local registers are served as usual. An access whose setup phase
       begins within 6 ``clk`` plus 3 ``pclk`` periods after ``rst_n`` ends (134 ns at 81 MHz) may still end with
       ``pslverr``. One set up later is served
   * - any access during ``presetn``
     - the requester is reset with the port, so the access is abandoned. ``pready`` and ``pslverr`` are low while
       ``presetn`` is asserted
   * - access in flight when ``rst_n`` is asserted
     - see the table of interrupted transfers in the specification. In short, a ``pslverr`` answer leaves no lasting
       effect except that an interrupted dictionary write may or may not have reached its word, and an ``OKAY``
       answer means the transfer was carried out once
   * - access in flight when ``presetn`` is asserted
     - the transfer is carried out whole or not at all. ``presetn`` alone never changes the ``clk`` side's registers
