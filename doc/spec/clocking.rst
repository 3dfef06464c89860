Clocks, resets and crossings
----------------------------

The engine runs on ``clk``. Only the APB registers (``apb_regs``) and the ``pclk`` half of the configuration crossing
(``config_sync``) run on ``pclk``, which is asynchronous to ``clk``. Every value that passes between the two clocks
goes through one handshake in ``config_sync``, and each reset has its own synchronizer (``reset_sync``).

Clocks
~~~~~~

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Drives
   * - ``clk``
     - 12.345 ns (81 MHz), 11.851 ns (84.375 MHz) after the timing ECO
     - 40 ns
     - everything except the logic below
   * - ``pclk``
     - 20 ns (50 MHz)
     - 40 ns
     - ``apb_regs``, the ``pclk`` half of ``config_sync``, ``u_rst_pclk``

Three clock gates (``clock_gate``, the kit's ``sky130_fd_sc_hd__sdlclkp_1``) derive ``clk_lanes``, ``clk_mom`` and
``clk_match`` from ``clk``. The cell latches its enable while ``clk`` is low, so a gated clock never carries a
shortened pulse. Its test enable is ``scan_en | scan_mode``, so every gate is open in scan shift and scan capture.
Gated clocks belong to ``clk`` for timing and crossings.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active low, asserted
asynchronously and released through a two-flop synchronizer. ``u_rst_clk`` gives two internal resets:

.. list-table:: Internal resets
   :header-rows: 1
   :widths: 18 22 60

   * - Signal
     - From
     - Behaviour
   * - ``rst_clk_n``
     - ``rst_n``
     - asserted as soon as ``rst_n`` falls, released at the second ``clk`` edge after ``rst_n`` rises. Every ``clk``
       flip-flop with a reset uses it
   * - ``rst_clk_sync_n``
     - ``rst_clk_n``
     - follows ``rst_clk_n`` two ``clk`` edges later, for assertion and release, and acts only at clock edges. The
       matcher's dictionary controls (``dict_cs``, ``dict_we``) use it
   * - ``rst_pclk_n``
     - ``presetn``
     - asserted as soon as ``presetn`` falls, released at the second ``pclk`` edge after ``presetn`` rises

The dictionary controls take the synchronous reset because a macro samples its pins only at the clock edge. If
``dict_cs`` or the address changed in mid-cycle when ``rst_n`` falls, the macro could write a word other than the one
being written. With the synchronous reset the pins hold until the edge that ends the cycle, so at most the word
under way is affected, and it is written whole or not at all.

``scan_mode`` holds all three internal resets released, so the scan tester controls every flip-flop. The
synchronizer flip-flops have ``sync_stage`` in their names (``sync_stage1``, ``sync_stage2`` in ``sync_2ff``,
``release_sync_stage*`` and ``assert_sync_stage*`` in ``reset_sync``), and the flow keeps them out of the scan
chains.

What each reset does
~~~~~~~~~~~~~~~~~~~~

.. list-table:: One reset alone
   :header-rows: 1
   :widths: 20 40 40

   * - 
     - ``rst_n`` alone
     - ``presetn`` alone
   * - engine
     - every candidate in flight is lost, no record is sent for it, and the candidate counters restart at 0.
       ``s_cnt_tready``, ``s_tile_tready`` and ``m_pose_tvalid`` are low while the reset is asserted, so no stream
       transfer takes place
     - keeps running with its configuration
   * - configuration on the ``clk`` side
     - back to its reset values (registers, configuration after ``rst_n``)
     - unchanged
   * - dictionary
     - kept. A write under way when ``rst_n`` falls may or may not reach its word. No other word changes
     - kept. A write that has reached the ``clk`` side completes
   * - APB registers on the ``pclk`` side
     - unchanged. The shadows now differ from the intrinsics in force, so software commits again
     - back to their reset values
   * - APB port
     - accesses that need the ``clk`` side end with ``pslverr`` while ``rst_n`` is asserted
     - ``pready``, ``pslverr`` and ``prdata`` are low. The requester shares the reset, so any access is abandoned

With both resets asserted the whole block is in its reset state. The order in which they are released does not
matter.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Each APB access that needs the ``clk`` side becomes one transfer over a four-phase handshake. A request level
(``request``) goes from ``pclk`` to ``clk`` and three levels come back (``ready``, ``busy``, ``ack``), each through its
own ``sync_2ff``. The payload and the answer cross as held data: they are written before the level that announces
them and stay unchanged until the other side has finished with them. Nothing in the handshake depends on the
ratio of the two clocks, so it also works with ``clk`` slower than ``pclk`` (as in a test that slows ``clk``).

.. list-table:: Handshake signals
   :header-rows: 1
   :widths: 14 14 18 54

   * - Signal
     - Driven on
     - Synchronizer, reset value
     - Meaning
   * - ``request``
     - ``pclk``
     - ``u_request_sync``, 1
     - a transfer is waiting. It rises in the same edge in which the payload is loaded
   * - ``ready``
     - ``clk``
     - ``u_ready_sync``, 1
     - the ``clk`` half is out of reset and has seen ``request`` low since
   * - ``busy``
     - ``clk``
     - ``u_busy_sync``, 1
     - the ``clk`` half has taken a transfer and has not yet seen ``request`` low after it
   * - ``ack``
     - ``clk``
     - ``u_ack_sync``, 0
     - the transfer is done and its answer is held

.. list-table:: Held data
   :header-rows: 1
   :widths: 25 15 60

   * - Registers
     - Written on
     - Held until
   * - ``payload_kind``, ``payload_index``, ``payload_data`` (109 bits, no reset)
     - ``pclk``, when ``request`` rises
     - the next transfer. The ``clk`` half reads them at the two edges after ``request_seen`` rises
   * - ``answer_error``, ``answer_data`` (41 bits, no reset)
     - ``clk``, before ``ack`` rises
     - the next transfer. The ``pclk`` side reads them at the two edges after ``clk_ack`` rises

A transfer runs as follows, counted in edges of each clock:

1. ``apb_regs`` decodes the access in its setup phase and raises ``cfg_req``. The ``pclk`` half waits until it sees
   ``ready`` high and ``busy`` low, then loads the payload and raises ``request``.
2. The ``clk`` half sees ``request`` two ``clk`` edges later. It takes the kind and index, raises ``busy``, and in the
   next cycle carries the transfer out: it writes the control fields or the intrinsics (all 96 bits in one edge),
   captures a status word, or passes a dictionary command to the matcher as a one-cycle ``dict_req`` and waits for
   ``dict_ack``. It then stores the answer and raises ``ack``.
3. The ``pclk`` half sees ``ack`` two ``pclk`` edges later, lowers ``request`` and hands the answer to ``apb_regs``,
   which completes the access with ``pready``.
4. The ``clk`` half sees ``request`` low, and lowers ``ack`` and ``busy`` together. The next transfer can start once
   the ``pclk`` half sees ``busy`` low.

.. list-table:: Transfer kinds (``cfg_req_kind``)
   :header-rows: 1
   :widths: 10 22 30 38

   * - Code
     - Kind
     - Payload
     - ``clk`` side action
   * - 1
     - control write
     - ``pwdata`` in data bits 31:0
     - ``engine_enable``, ``max_distance``, ``code_count``
   * - 2
     - commit
     - ``{CY, CX, FY, FX}``
     - ``intrinsics``
   * - 3
     - dictionary write
     - index, ``{DICT_HI, DICT_LO}`` in data bits 39:0
     - ``dict_req`` with ``dict_req_write`` high, answer from the matcher
   * - 4
     - dictionary read
     - index
     - ``dict_req`` with ``dict_req_write`` low, answer from the matcher
   * - 5
     - status read
     - register word address in index bits 2:0
     - status word from ``CTRL``, ``STATUS`` or a counter

Any other code is answered with an error. ``dict_req_write``, ``dict_req_index`` and ``dict_req_wdata`` stay
unchanged from ``dict_req`` until the next transfer, and ``rst_n`` does not change them. ``dict_req`` has no
asynchronous clear either. The matcher steers the macro address with it, so it changes only at ``clk`` edges, and
it is cleared at the first edge of a reset.

Why no transfer is invented or replayed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The handshake carries levels, never toggles, and every reset value is a value that means "nothing to do" or
"wait". We rely on three rules.

* A transfer is taken only when the ``clk`` half is idle and reads ``request`` high. ``request`` rises only when the
  ``pclk`` half has loaded a payload for an access that is still open, and ``presetn`` clears it.
* After ``rst_n`` the ``clk`` half is not ready until it has read ``request`` low. The request synchronizer comes out
  of reset as 1, so a request raised before or during ``rst_n`` cannot be taken afterwards. While ``ready`` is low
  the ``pclk`` half drops any open request and ends its access with ``pslverr``. A write refused this way is never
  carried out later.
* After a transfer is taken, ``busy`` stays high until the ``clk`` half reads ``request`` low, and the ``pclk`` half
  starts the next transfer only when it reads ``busy`` low. The busy and ready synchronizers come out of ``presetn``
  as 1, so after ``presetn`` the ``pclk`` half waits for the ``clk`` half's real state. A transfer that ``presetn``
  cut short is finished by the ``clk`` half, and its answer is dropped.

``ack`` rises only while ``busy`` is high and falls in the same edge as ``busy``. When the ``pclk`` half reads
``busy`` low, the ack synchronizer, which samples at the same ``pclk`` edges and settles at most one edge later, reads
low before the new transfer's first look at it. So an old answer is never taken for a new transfer.

The payload has no reset, so ``presetn`` cannot change it while the ``clk`` half is reading it. The minimum length
of ``presetn`` below keeps the ``pclk`` half from loading a new payload within that window.

Interrupted transfers
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Outcome of a transfer that a reset interrupts
   :header-rows: 1
   :widths: 16 42 42

   * - Transfer
     - ``rst_n`` during the transfer
     - ``presetn`` during the transfer
   * - control write
     - ``pslverr``, and the control fields hold their reset values. Or ``OKAY``, when the ``clk`` half had finished
       before the reset (the fields then hold their reset values) or took the transfer after the reset (the fields
       then hold the written value)
     - the access is abandoned. The fields hold either the old or the written values, never a mix
   * - commit
     - as for a control write, with the intrinsics
     - the intrinsics hold the old set or the complete new set
   * - dictionary write
     - ``pslverr`` or ``OKAY``. With ``pslverr`` the word may or may not have been written. No other word changes
     - the word is written or not, whole
   * - dictionary read
     - ``pslverr``, staging unchanged. Or ``OKAY`` with the word read before the reset
     - abandoned. The staging registers are reset
   * - status read
     - ``pslverr``, or ``OKAY`` with a value sampled before the reset
     - abandoned

In every case the transfer is carried out at most once, and an ``OKAY`` answer means it was carried out.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``clk`` must run while ``rst_n`` is asserted, and ``pclk`` while ``presetn`` is. Otherwise ``pclk`` may stop while
no APB access is open, and ``clk`` while ``STATUS`` reads idle and no access needs the ``clk`` side. Local registers
are served meanwhile.

.. list-table:: Minimum lengths and restart times
   :header-rows: 1
   :widths: 22 18 60

   * - Figure
     - Value
     - Derivation
   * - ``rst_n`` low
     - 2 ``clk`` periods, 24.7 ns at 81 MHz
     - every ``clk`` flip-flop is cleared when ``rst_n`` falls, and ``rst_clk_sync_n``, taken from ``rst_clk_n``, is
       low for at least one edge for any pulse. The handshake needs no length, because the ``clk`` half stays not
       ready until it has seen ``request`` low. So the logic asks only for the cells' reset pulse width. We specify
       two periods to keep a wide margin over it at every corner
   * - ``presetn`` low
     - 3 ``pclk`` periods and at least 4 ``clk`` periods (60 ns at 50 MHz and 81 MHz)
     - the first synchronizer stage can still catch the old ``request`` at the ``clk`` edge where it falls. The
       second stage, the take and the execute edges follow, so the ``clk`` half can read the payload until three
       ``clk`` periods after ``request`` falls, 37.0 ns at 81 MHz. We add one ``clk`` period of margin, 49.4 ns at
       81 MHz (47.4 ns at 84.375 MHz), round up to whole ``pclk`` periods and take the longer of the two
   * - restart after ``rst_n``
     - 6 ``clk`` + 3 ``pclk`` periods, 134 ns at 81 MHz
     - release (2 edges, 3 if settling late), request synchronizer (2), ``ready`` (1), then the ready synchronizer
       on ``pclk`` (2, or 3). Until then an access that needs the ``clk`` side may end with ``pslverr``
   * - restart after ``presetn``
     - 5 ``pclk`` periods, 100 ns
     - release (2 edges, 3 if settling late), then the busy and ready synchronizers (2) and the launch edge. An
       access in the first cycle after ``presetn`` is served, with wait states until then

A reset longer than its minimum changes nothing in these outcomes. The pclk half also waits at least three
``pclk`` edges after its own release before it loads a payload, which would cover the payload window even for a
shorter ``presetn`` at these clock rates. Because the minimum also counts ``clk`` periods, the rule holds at any
ratio of the clocks.

Crossings
~~~~~~~~~

.. list-table:: Crossings for the crossing check
   :header-rows: 1
   :widths: 40 20 40

   * - From
     - Scheme
     - Into
   * - ``u_config_sync.request``
     - synchronizer
     - ``u_config_sync.u_request_sync``
   * - ``u_config_sync.ready``, ``busy``, ``ack``
     - synchronizer
     - ``u_ready_sync``, ``u_busy_sync``, ``u_ack_sync``
   * - ``u_config_sync.payload_*``
     - qualified
     - ``kind``, ``index``, ``dict_req_wdata``, the configuration registers, enabled by ``take`` and ``execute``,
       which follow ``request_seen``
   * - ``u_config_sync.answer_*``
     - qualified
     - ``cfg_ack_error``, ``prdata`` and the staging registers, enabled by ``answer`` and ``cfg_ack``, which
       follow ``clk_ack``
   * - ``rst_n``, ``presetn``
     - reset
     - ``u_rst_clk``, ``u_rst_pclk``

Every ``clk`` input that the engine takes from the ``pclk`` side comes from a ``clk`` register in ``config_sync``.
``engine_idle`` and the counters are read only when the ``clk`` half captures a status word.
