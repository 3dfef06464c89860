// Ersa-FPE top-level testbench
`timescale 1ns/1ps

module ersa_fpe_tb;
  import fpe_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CANDIDATES = 12'h00c;
  localparam logic [11:0] REG_RECORDS = 12'h010;
  localparam logic [11:0] REG_LATE = 12'h014;
  localparam logic [11:0] REG_FX = 12'h020;
  localparam logic [11:0] REG_FY = 12'h024;
  localparam logic [11:0] REG_CX = 12'h028;
  localparam logic [11:0] REG_CY = 12'h02c;
  localparam logic [11:0] REG_COMMIT = 12'h030;
  localparam logic [11:0] REG_DICT_INDEX = 12'h040;
  localparam logic [11:0] REG_DICT_LOW = 12'h044;
  localparam logic [11:0] REG_DICT_HIGH = 12'h048;
  localparam logic [11:0] REG_DICT_CMD = 12'h04c;
  localparam logic [31:0] DICT_WRITE = 32'h1;
  localparam logic [31:0] DICT_READ = 32'h2;
  localparam logic [31:0] ID_VALUE = 32'h4650_0100;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0400;

  // Case files
  localparam int MAX_WORDS = 1 << 16;
  localparam int MAX_CANDIDATES = 128;
  localparam int VARIANTS = 7;
  localparam int V_SHORT_A = 0;
  localparam int V_SHORT_B = 1;
  localparam int V_LATE_TILE = 2;
  localparam int V_FULL = 3;
  localparam int V_REWRITTEN = 4;
  localparam int V_ALL_CODES = 5;
  localparam int V_SHORT_C = 6;

  localparam int G_WORKLOAD = 0;
  localparam int G_BACKTOBACK = 1;
  localparam int G_ORDER = 2;
  localparam int G_GEOMETRY = 3;
  localparam int G_STALLS = 4;
  localparam int G_DICTIONARY = 5;
  localparam int G_INTRINSICS = 6;
  localparam int G_EXTENT = 7;
  localparam int G_RESET = 8;
  localparam int G_RECIP = 9;
  localparam int G_ENDS = 10;
  localparam int G_SMALL = 11;

  // Tracer orders
  localparam int TOGETHER = 0;
  localparam int CONTOUR_FIRST = 1;
  localparam int TILE_FIRST = 2;

  // Edges after a reset release during which the synchronizer still holds the logic
  localparam int SYNC_EDGES = 2;

  logic [31:0] contour_mem [MAX_WORDS];
  logic [31:0] tile_mem [MAX_CANDIDATES * TILE_WORDS];
  logic [63:0] index_mem [MAX_CANDIDATES];
  logic [63:0] record_mem [MAX_CANDIDATES * VARIANTS * 8];
  logic [39:0] dictionary_mem [CODES];
  logic [63:0] config_mem [64];
  logic [31:0] group_mem [16];

  // Clocks and resets
  real         period_ns = 12.345;
  int unsigned clk_slowdown = 1;
  real         pclk_offset_ns = 0.0;
  int unsigned seed = 1;
  string       test = "workload";

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Ports
  logic [31:0] s_cnt_tdata;
  logic        s_cnt_tvalid;
  logic        s_cnt_tlast;
  logic        s_cnt_tready;
  logic [31:0] s_tile_tdata;
  logic        s_tile_tvalid;
  logic        s_tile_tlast;
  logic        s_tile_tready;
  logic [63:0] m_pose_tdata;
  logic        m_pose_tvalid;
  logic        m_pose_tlast;
  logic        m_pose_tready;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_out;

  ersa_fpe dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_cnt_tdata  (s_cnt_tdata),
    .s_cnt_tvalid (s_cnt_tvalid),
    .s_cnt_tlast  (s_cnt_tlast),
    .s_cnt_tready (s_cnt_tready),
    .s_tile_tdata (s_tile_tdata),
    .s_tile_tvalid(s_tile_tvalid),
    .s_tile_tlast (s_tile_tlast),
    .s_tile_tready(s_tile_tready),
    .m_pose_tdata (m_pose_tdata),
    .m_pose_tvalid(m_pose_tvalid),
    .m_pose_tlast (m_pose_tlast),
    .m_pose_tready(m_pose_tready),
    .pclk         (pclk),
    .presetn      (presetn),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (1'b0),
    .scan_mode    (scan_mode),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  axis_source u_cnt (
    .clk   (clk),
    .tdata (s_cnt_tdata),
    .tvalid(s_cnt_tvalid),
    .tlast (s_cnt_tlast),
    .tready(s_cnt_tready)
  );

  axis_source u_tile (
    .clk   (clk),
    .tdata (s_tile_tdata),
    .tvalid(s_tile_tvalid),
    .tlast (s_tile_tlast),
    .tready(s_tile_tready)
  );

  axis_sink u_sink (
    .clk   (clk),
    .tready(m_pose_tready)
  );

  apb_master u_apb (
    .pclk   (pclk),
    .presetn(presetn),
    .paddr  (paddr),
    .psel   (psel),
    .penable(penable),
    .pwrite (pwrite),
    .pwdata (pwdata),
    .prdata (prdata),
    .pready (pready),
    .pslverr(pslverr)
  );

  pose_checker u_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_cnt_tvalid (s_cnt_tvalid),
    .s_cnt_tready (s_cnt_tready),
    .s_cnt_tlast  (s_cnt_tlast),
    .m_pose_tdata (m_pose_tdata),
    .m_pose_tvalid(m_pose_tvalid),
    .m_pose_tlast (m_pose_tlast),
    .m_pose_tready(m_pose_tready)
  );

  // Registers hold their power-up values until the first reset has acted, so the design's assertions are
  // judged from the first rise of rst_n on (the bench also runs from all-ones and random start states). The
  // build that runs every process waiting on an edge once at time zero does so with rst_n low, hence the test.
  initial $assertoff;
  always @(posedge rst_n) if (rst_n) $asserton;

  // Clock generators. clk_slowdown stretches clk for the phase that runs it slower than pclk.
  initial begin
    real cycle_ns;
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    forever begin
      cycle_ns = period_ns * real'(clk_slowdown);
      high_ns = $floor(cycle_ns * 500.0) / 1000.0;
      #(high_ns) clk = 1'b1;
      #(cycle_ns - high_ns) clk = 1'b0;
    end
  end

  // pclk starts at a phase drawn from the seed, never a whole number of ns
  initial begin
    int unsigned mix;
    #0;
    mix = seed * 32'h9e37_79b9;
    pclk_offset_ns = 0.7311 + real'(mix % 17989) / 1000.0;
    #(pclk_offset_ns);
    forever begin
      pclk = 1'b1;
      #10.0 pclk = 1'b0;
      #10.0;
    end
  end

  // Cycle count and errors
  longint      cycle = 0;
  longint      pcycle = 0;
  int unsigned errors = 0;
  logic        checks_on = 1'b0;
  longint      run_cycles = 0;
  longint      watchdog_limit = 200000;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pcycle <= pcycle + 1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Watchdog
  always @(posedge clk) begin
    run_cycles <= run_cycles + 1;
    if (run_cycles == watchdog_limit) begin
      $display("ERROR cycle %0d: watchdog, run '%s' did not finish in %0d cycles", cycle, test, watchdog_limit);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Ports of logic in reset accept nothing. clk_released counts edges since rst_n rose.
  int unsigned clk_released = 0;

  realtime rst_n_fell = 0;
  realtime rst_n_rose = 0;
  realtime presetn_rose = 0;

  always @(posedge rst_n) rst_n_rose = $realtime;
  always @(posedge presetn) presetn_rose = $realtime;

  always @(negedge rst_n) rst_n_fell = $realtime;

  // A reset asserted on a clock edge is judged from the next edge on, to avoid a race with the edge
  logic rst_n_low_at_negedge = 1'b0;

  always @(negedge clk) rst_n_low_at_negedge <= !rst_n;

  function automatic string reset_phase();
    return rst_n ? $sformatf("edge %0d after rst_n rose", clk_released + 1) :
                   $sformatf("rst_n low since %0.3f ns", $realtime - rst_n_fell);
  endfunction

  always @(posedge clk) begin
    if (!rst_n)
      clk_released <= 0;
    else if (clk_released < 1000)
      clk_released <= clk_released + 1;
    if (checks_on && ((!rst_n && rst_n_low_at_negedge) || (rst_n && clk_released < SYNC_EDGES))) begin
      if (s_cnt_tready)
        fail($sformatf("s_cnt_tready high while the clk logic is in reset (%s)", reset_phase()));
      if (s_tile_tready)
        fail($sformatf("s_tile_tready high while the clk logic is in reset (%s)", reset_phase()));
      if (m_pose_tvalid && rst_n)
        fail("m_pose_tvalid high while the clk logic is in reset");
    end
  end

  // While presetn is low the port answers nothing
  logic presetn_low_at_negedge = 1'b0;

  always @(negedge pclk) presetn_low_at_negedge <= !presetn;

  always @(posedge pclk) begin
    if (checks_on && !presetn && presetn_low_at_negedge && (pready || pslverr || prdata != 0))
      fail($sformatf("pready %0d, pslverr %0d, prdata 0x%08h while presetn is asserted", pready, pslverr, prdata));
  end

  // Case data
  function automatic int contour_start(input int candidate);
    return int'(index_mem[candidate][23:0]);
  endfunction

  function automatic int contour_length(input int candidate);
    return int'(index_mem[candidate][39:24]);
  endfunction

  function automatic int group_first(input int group);
    return int'(group_mem[group][15:0]);
  endfunction

  function automatic int group_size(input int group);
    return int'(group_mem[group][31:16]);
  endfunction

  function automatic void expected_beats(input int candidate, input int variant, output logic [63:0] beats [8]);
    for (int i = 0; i < 8; i++)
      beats[i] = record_mem[(candidate * VARIANTS + variant) * 8 + i];
  endfunction

  // Stream stimulus
  function automatic void push_contour(input int candidate, input int variant);
    logic [63:0] beats [8];
    int start;
    int length;
    start = contour_start(candidate);
    length = contour_length(candidate);
    for (int i = 0; i < length; i++)
      u_cnt.push(contour_mem[start + i], i == length - 1);
    expected_beats(candidate, variant, beats);
    u_check.expect_record(beats, candidate);
  endfunction

  function automatic void push_tile(input int candidate);
    for (int i = 0; i < TILE_WORDS; i++)
      u_tile.push(tile_mem[candidate * TILE_WORDS + i], i == TILE_WORDS - 1);
  endfunction

  task automatic send(input int candidate, input int variant, input int order);
    case (order)
      CONTOUR_FIRST: begin
        push_contour(candidate, variant);
        while (u_cnt.pending() != 0)
          @(posedge clk);
        push_tile(candidate);
      end
      TILE_FIRST: begin
        push_tile(candidate);
        while (u_tile.pending() != 0)
          @(posedge clk);
        push_contour(candidate, variant);
      end
      default: begin
        push_contour(candidate, variant);
        push_tile(candidate);
      end
    endcase
  endtask

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pclocks(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // Waits until every queued beat has gone and every record has been checked
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((u_cnt.pending() != 0 || u_tile.pending() != 0 || u_check.outstanding() != 0 ||
            u_check.pending.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("not drained after %0d cycles: %0d contour beats, %0d tile beats, %0d records outstanding",
                     limit, u_cnt.pending(), u_tile.pending(), u_check.outstanding() + u_check.pending.size()));
  endtask

  // APB
  logic slow_crossing [logic [11:0]];

  // Accesses that cross to the clk side. Reads of the write-only registers and writes that do
  // nothing are answered on the pclk side.
  function automatic logic clk_side(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    if (addr inside {REG_CONTROL, REG_STATUS, REG_CANDIDATES, REG_RECORDS, REG_LATE})
      return 1'b1;
    if (write && addr == REG_COMMIT)
      return wdata[0];
    if (write && addr == REG_DICT_CMD)
      return wdata[1:0] inside {2'b01, 2'b10};
    return 1'b0;
  endfunction

  // Within 6 clk and 3 pclk periods after rst_n ends the clk side may still refuse an access
  function automatic logic in_restart(input realtime setup);
    return !rst_n || setup < rst_n_rose + 6.0 * period_ns + 3.0 * 20.0;
  endfunction

  // One access with the expected pslverr. A clk-side access refused in the restart window after rst_n
  // is repeated, and a local access must complete without wait states.
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input logic expect_error);
    logic error;
    logic aborted;
    forever begin
      u_apb.access(write, addr, wdata, rdata, error, aborted);
      if (aborted) begin
        fail($sformatf("APB %s 0x%03h aborted", write ? "write" : "read", addr));
        break;
      end
      if (error && !expect_error && clk_side(write, addr, wdata) && in_restart(u_apb.setup_time))
        continue;
      if (error !== expect_error)
        fail($sformatf("APB %s 0x%03h = 0x%08h ended with pslverr %0d, expected %0d", write ? "write" : "read",
                       addr, write ? wdata : rdata, error, expect_error));
      if (!clk_side(write, addr, wdata) && u_apb.cycles != 2 && u_apb.setup_time > presetn_rose + 3.0 * 20.0)
        fail($sformatf("local APB access 0x%03h took %0d pclk cycles, not 2", addr, u_apb.cycles));

      // At 81 MHz a crossing access takes 8 or 9 pclk cycles when no reset is near, a dictionary command 11 or 12
      if (clk_side(write, addr, wdata) && !error && period_ns > 12.3 && period_ns < 12.4 && clk_slowdown == 1 &&
          u_apb.setup_time > rst_n_rose + 200.0 && u_apb.setup_time > presetn_rose + 200.0 &&
          !slow_crossing.exists(addr)) begin
        if (addr == 12'h04c && (u_apb.cycles < 11 || u_apb.cycles > 12)) begin
          slow_crossing[addr] = 1'b1;
          fail($sformatf("dictionary command took %0d pclk cycles, not 11 or 12", u_apb.cycles));
        end
        if (addr != 12'h04c && (u_apb.cycles < 8 || u_apb.cycles > 9)) begin
          slow_crossing[addr] = 1'b1;
          fail($sformatf("APB access 0x%03h to the clk side took %0d pclk cycles, not 8 or 9", addr, u_apb.cycles));
        end
      end
      break;
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic expect_error);
    logic [31:0] rdata;
    apb_access(1'b1, addr, data, rdata, expect_error);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input logic expect_error);
    apb_access(1'b0, addr, 32'h0, data, expect_error);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(addr, value, 1'b0);
    if (value !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  // Counters against the candidates and records seen at the ports since rst_n
  task automatic check_counters();
    expect_read(REG_CANDIDATES, 32'(u_check.admissions_since_reset[15:0]), "CANDIDATES");
    expect_read(REG_RECORDS, 32'(u_check.records_since_reset[15:0]), "RECORDS");
    expect_read(REG_LATE, 32'(u_check.late_since_reset[15:0]), "LATE");
  endtask

  task automatic set_intrinsics(input int set, input logic commit);
    for (int i = 0; i < 4; i++)
      apb_write(REG_FX + 12'(4 * i), config_mem[4 * set + i][31:0], 1'b0);
    if (commit)
      apb_write(REG_COMMIT, 32'h1, 1'b0);
  endtask

  task automatic dict_write(input int index, input logic [39:0] word, input logic expect_error);
    apb_write(REG_DICT_INDEX, 32'(index), 1'b0);
    apb_write(REG_DICT_LOW, word[31:0], 1'b0);
    apb_write(REG_DICT_HIGH, {24'h0, word[39:32]}, 1'b0);
    apb_write(REG_DICT_CMD, DICT_WRITE, expect_error);
  endtask

  task automatic dict_read(input int index, output logic [39:0] word, input logic expect_error);
    logic [31:0] low;
    logic [31:0] high;
    apb_write(REG_DICT_INDEX, 32'(index), 1'b0);
    apb_write(REG_DICT_CMD, DICT_READ, expect_error);
    apb_read(REG_DICT_LOW, low, 1'b0);
    apb_read(REG_DICT_HIGH, high, 1'b0);
    word = {high[7:0], low};
  endtask

  task automatic load_dictionary(input int count);
    for (int i = 0; i < count; i++)
      dict_write(i, dictionary_mem[i], 1'b0);
  endtask

  task automatic check_dictionary(input int first, input int count);
    logic [39:0] word;
    for (int i = first; i < first + count; i++) begin
      dict_read(i, word, 1'b0);
      if (word !== dictionary_mem[i])
        fail($sformatf("dictionary word %0d reads 0x%010h, expected 0x%010h", i, word, dictionary_mem[i]));
    end
  endtask

  function automatic logic [31:0] control_word(input logic enable, input int code_count);
    return {5'h0, 11'(code_count), 2'h0, 6'(config_mem[14]), 7'h0, enable};
  endfunction

  task automatic set_control(input logic enable, input int code_count);
    apb_write(REG_CONTROL, control_word(enable, code_count), 1'b0);
  endtask

  // Reset sequences
  task automatic reset_both(input int clk_cycles);
    u_cnt.flush();
    u_tile.flush();
    u_check.drop_pending();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (clk_cycles) @(posedge clk);
    pclocks(2);
    #(1.3);
    rst_n = 1'b1;
    #(2.9);
    presetn = 1'b1;
    clocks(4);
    pclocks(4);
  endtask

  // Common start: resets, the short dictionary, intrinsics A, enable
  task automatic bring_up(input int codes, input logic enable = 1'b1);
    reset_both(8);
    checks_on = 1'b1;
    u_check.check_enable = 1'b1;
    expect_read(REG_CONTROL, CONTROL_RESET, "CTRL after reset");
    expect_read(REG_STATUS, 32'h1, "STATUS after reset");
    load_dictionary(codes);
    set_intrinsics(0, 1'b1);
    set_control(enable, codes);
  endtask

  function automatic int short_count();
    return int'(config_mem[12]);
  endfunction

  function automatic int full_count();
    return int'(config_mem[13]);
  endfunction

  // Runs

  // Sustained candidates at the admission limit, for throughput and activity
  task automatic run_workload();
    int first;
    first = group_first(G_WORKLOAD);
    u_cnt.gap_percent = 0;
    u_tile.gap_percent = 0;
    bring_up(short_count());
    u_check.clear_figures();
    for (int i = 0; i < group_size(G_WORKLOAD); i++)
      send(first + i, V_SHORT_A, TOGETHER);
    drain(group_size(G_WORKLOAD) * INTERVAL + 4 * LATENCY);
    if (u_check.max_spacing != INTERVAL || u_check.min_spacing != INTERVAL)
      fail($sformatf("sustained candidates were admitted %0d to %0d cycles apart, not every %0d cycles",
                     u_check.min_spacing, u_check.max_spacing, INTERVAL));
    $display("FIGURE candidate_interval %0d", u_check.max_spacing);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE latency %0d", u_check.max_latency);
    $display("FIGURE max_latency %0d", u_check.max_latency);
    $display("FIGURE min_latency %0d", u_check.min_latency);
  endtask

  // Short and 512-point contours back to back, each record at exactly LATENCY
  task automatic run_backtoback();
    int first;
    first = group_first(G_BACKTOBACK);
    u_cnt.gap_percent = 5;
    u_tile.gap_percent = 5;
    bring_up(short_count());
    for (int i = 0; i < group_size(G_BACKTOBACK); i++)
      send(first + i, V_SHORT_A, TOGETHER);
    drain(group_size(G_BACKTOBACK) * INTERVAL + 4 * LATENCY);

    // The same candidates with every clock gate held open, as in scan capture (scan_mode high, scan_en
    // low). The moment bank must still hold its words between writes. rst_n has no effect until
    // scan_mode falls, so none is applied in this phase.
    @(negedge clk);
    scan_mode = 1'b1;
    for (int i = 0; i < group_size(G_BACKTOBACK); i++)
      send(first + i, V_SHORT_A, TOGETHER);
    drain(group_size(G_BACKTOBACK) * INTERVAL + 4 * LATENCY);
    @(negedge clk);
    scan_mode = 1'b0;
  endtask

  // Contour first, tile first, both together, and a tile past its deadline
  task automatic run_order();
    int first;
    int admitted;
    int unsigned sent;
    int unsigned tiles;
    first = group_first(G_ORDER);
    u_cnt.gap_percent = 20;
    u_tile.gap_percent = 20;
    bring_up(short_count());
    send(first, V_SHORT_A, CONTOUR_FIRST);
    send(first + 1, V_SHORT_A, TILE_FIRST);
    send(first + 2, V_SHORT_A, TOGETHER);
    drain(4 * INTERVAL + 2 * LATENCY);

    // The tile starts well after the sampler has looked for it
    admitted = u_check.admissions;
    push_contour(first + 3, V_LATE_TILE);
    while (u_check.admissions != admitted + 1)
      @(posedge clk);
    clocks(1400);
    push_tile(first + 3);
    send(first + 4, V_SHORT_A, CONTOUR_FIRST);
    drain(2 * INTERVAL + 2 * LATENCY);

    // The tile starts about 800 cycles after the contour's last beat and is still arriving at tag 18 (cycle
    // 929). It counts as late, and the next tile must serve the next candidate.
    admitted = u_check.admissions;
    push_contour(first + 2, V_LATE_TILE);
    while (u_check.admissions != admitted + 1)
      @(posedge clk);
    clocks(800);
    push_tile(first + 2);
    send(first + 1, V_SHORT_A, TOGETHER);
    drain(2 * INTERVAL + 2 * LATENCY);

    // Enable cleared in mid-contour: that contour is received to its end, the next one waits
    sent = u_cnt.beats_sent;
    send(first, V_SHORT_A, TOGETHER);
    while (u_cnt.beats_sent < sent + contour_length(first) / 2)
      @(posedge clk);
    set_control(1'b0, short_count());
    drain(INTERVAL + 2 * LATENCY);
    sent = u_cnt.beats_sent;
    tiles = u_tile.beats_sent;
    send(first + 1, V_SHORT_A, TOGETHER);
    clocks(300);
    if (u_cnt.beats_sent != sent)
      fail("a contour started while the engine was disabled");
    if (u_tile.beats_sent != tiles)
      fail("a tile started while the engine was disabled");
    set_control(1'b1, short_count());
    drain(INTERVAL + 2 * LATENCY);
  endtask

  // Few corners, over 512 points, short and single-point contours, collinear points, then small bent
  // markers whose 1/sqrt results sit one borrow or carry of d0 from a rounding step
  task automatic run_geometry();
    int first;
    int count;
    first = group_first(G_GEOMETRY);
    u_cnt.gap_percent = 10;
    u_tile.gap_percent = 0;
    bring_up(short_count());
    for (int i = 0; i < group_size(G_GEOMETRY); i++)
      send(first + i, V_SHORT_A, (i % 2 == 0) ? TOGETHER : CONTOUR_FIRST);

    first = group_first(G_RECIP);
    count = group_size(G_RECIP);
    if (count == 0)
      fail("the case files hold no reciprocal candidates");
    for (int i = 0; i < count; i++)
      send(first + i, V_SHORT_A, TOGETHER);
    drain((group_size(G_GEOMETRY) + count) * INTERVAL + 4 * LATENCY);
  endtask

  // Random pose stream stalls, single cycles to 200 cycles, and one stall long enough to make a record late
  task automatic run_stalls();
    int first;
    int count;
    first = group_first(G_STALLS);
    count = group_size(G_STALLS);
    bring_up(short_count());

    u_sink.stall_percent = 30;
    u_sink.max_stall = 1;
    for (int i = 0; i < 2; i++)
      send(first + i, V_SHORT_A, TOGETHER);
    while (u_check.records_checked < 1)
      @(posedge clk);
    u_sink.stall_percent = 2;
    u_sink.max_stall = 200;
    drain(3 * INTERVAL + 2 * LATENCY);

    // A stall from beat 1 of one record past the presentation of the next two
    u_sink.stall_percent = 0;
    for (int i = 2; i < count; i++)
      send(first + i, V_SHORT_A, TOGETHER);
    while (!(m_pose_tvalid && m_pose_tready))
      @(posedge clk);
    @(posedge clk);
    u_sink.stall_for(2 * INTERVAL + 300);
    drain((count - 2) * INTERVAL + 6 * LATENCY);
    if (u_check.records_late == 0)
      fail("the long stall made no record late");

    stall_behind_last_beat(first, 1'b1);
    stall_behind_last_beat(first + 2, 1'b0);
  endtask

  // Beat 7 of one record waits alone in the output register, stalled, while beat 0 of the next is pushed
  // in its due cycle LATENCY - 1. With tready low in that cycle too, beat 0 goes to the second entry and
  // must leave late in the cycle after beat 7. With tready high there, it must leave on time.
  task automatic stall_behind_last_beat(input int first, input logic late);
    longint due;
    longint presented;
    logic ready_at_due;
    int unsigned done;
    done = u_check.records_checked;
    send(first, V_SHORT_A, TOGETHER);
    send(first + 1, V_SHORT_A, TOGETHER);

    // Stall from the cycle after beat 6 of the first record
    do
      @(negedge clk);
    while (!(u_check.inflight.size() == 2 && u_check.beat_index == 6 && m_pose_tvalid && m_pose_tready));
    due = u_check.inflight[1].admit_cycle + LATENCY - 1;
    u_sink.stall_for(int'(due - cycle) - (late ? 0 : 1));

    while (cycle < due)
      @(negedge clk);
    ready_at_due = m_pose_tready;
    if (!(m_pose_tvalid && m_pose_tlast) || m_pose_tready === late)
      fail($sformatf("cycle LATENCY - 1 of candidate %0d: tvalid %0d, tlast %0d, tready %0d, not the last beat %s",
                     first + 1, m_pose_tvalid, m_pose_tlast, m_pose_tready, late ? "stalled" : "leaving"));

    // Beat 0 of the second record
    do
      @(negedge clk);
    while (!(u_check.records_checked == done + 1 && m_pose_tvalid));
    presented = cycle - (due - (LATENCY - 1));
    $display("beat 0 pushed behind a stalled last beat in cycle %0d, tready %0d there: presented at %0d", LATENCY - 1,
             ready_at_due, presented);
    if (presented != LATENCY + (late ? 1 : 0))
      fail($sformatf("candidate %0d: beat 0 pushed behind a stalled last beat presented at %0d, expected %0d",
                     first + 1, presented, LATENCY + (late ? 1 : 0)));
    drain(2 * LATENCY);
  endtask

  // Dictionary reads and writes while enabled, while draining and once idle
  task automatic run_dictionary();
    int first;
    int changes;
    int polls;
    logic [31:0] value;
    logic [39:0] word;
    first = group_first(G_DICTIONARY);
    bring_up(full_count(), 1'b0);
    for (int i = full_count(); i < CODES; i++)
      dict_write(i, dictionary_mem[i], 1'b0);
    check_dictionary(0, CODES);
    set_control(1'b1, full_count());

    // Enabled and busy: refused, word and staging unchanged
    send(first, V_FULL, TOGETHER);
    send(first + 1, V_FULL, TOGETHER);
    while (u_check.admissions < 1)
      @(posedge clk);
    dict_write(5, 40'hff_ffff_ffff, 1'b1);
    dict_read(5, word, 1'b1);
    if (word !== 40'hff_ffff_ffff)
      fail($sformatf("a refused dictionary read changed the staging registers to 0x%010h", word));
    expect_read(REG_STATUS, 32'h0, "STATUS while enabled");

    // Disabled while candidates drain: refused, not idle
    while (u_check.admissions < 2)
      @(posedge clk);
    set_control(1'b0, full_count());
    dict_write(6, 40'hff_ffff_ffff, 1'b1);
    expect_read(REG_STATUS, 32'h0, "STATUS while draining");

    // Idle as soon as the last record beat has gone, and served from then on
    polls = 0;
    do begin
      apb_read(REG_STATUS, value, 1'b0);
      polls++;
    end while (value[0] !== 1'b1 && polls < 2000);
    if (u_check.outstanding() != 0 || u_check.pending.size() != 0)
      fail("STATUS reads idle with a record still to come");
    changes = int'(config_mem[15]);
    for (int i = 0; i < changes; i++)
      dict_write(int'(config_mem[16 + i][49:40]), config_mem[16 + i][39:0], 1'b0);
    for (int i = 0; i < changes; i++)
      dictionary_mem[int'(config_mem[16 + i][49:40])] = config_mem[16 + i][39:0];
    check_dictionary(0, CODES);

    // Register map rules
    expect_read(REG_ID, ID_VALUE, "ID");
    apb_write(REG_ID, 32'h0, 1'b1);
    apb_write(REG_STATUS, 32'h0, 1'b1);
    apb_write(12'h0f0, 32'h0, 1'b1);
    apb_read(12'h0f0, value, 1'b1);
    apb_write(REG_CONTROL, control_word(1'b1, CODES + 1), 1'b1);
    check_control(control_word(1'b0, full_count()), "CTRL after a refused write");
    apb_write(REG_DICT_CMD, 32'h3, 1'b1);
    apb_write(REG_DICT_CMD, 32'h0, 1'b0);
    expect_read(REG_DICT_CMD, 32'h0, "DICT_CMD");
    expect_read(REG_COMMIT, 32'h0, "COMMIT");
    expect_read(REG_FX | 12'h3, config_mem[0][31:0], "FX with paddr[1:0] set");
    check_dictionary(0, 8);

    set_control(1'b1, full_count());
    for (int i = 2; i < group_size(G_DICTIONARY); i++)
      send(first + i, V_REWRITTEN, TOGETHER);
    drain(3 * INTERVAL + 2 * LATENCY);

    // Every code compared: codes 0, 1, 1,022 and 1,023, each matched at every q
    first = group_first(G_ENDS);
    if (group_size(G_ENDS) == 0)
      fail("the case files hold no markers of the end codes");
    set_control(1'b1, CODES);
    for (int i = 0; i < group_size(G_ENDS); i++)
      send(first + i, V_ALL_CODES, TOGETHER);
    drain(group_size(G_ENDS) * INTERVAL + 2 * LATENCY);
    run_slow_crossings(full_count());
  endtask

  // clk at a fifth of its rate, slower than pclk. Crossing accesses sent back to back must each be carried
  // out once and answered with their own result, never with the answer of the access before.
  task automatic run_slow_crossings(input int code_count);
    logic [31:0] low;
    logic [31:0] high;
    logic [39:0] word;
    set_control(1'b0, code_count);
    clk_slowdown = 5;
    clocks(2);
    for (int i = 0; i < 4; i++) begin
      set_control(1'b0, code_count - 1 - i);
      check_control(control_word(1'b0, code_count - 1 - i), "CTRL read right after its write, clk slowed");
      expect_read(REG_STATUS, 32'h1, "STATUS read right after CTRL, clk slowed");
    end

    // A dictionary write command followed at once by a read command of the same word
    for (int i = 0; i < 4; i++) begin
      word = dictionary_mem[1000 + i] ^ (40'h1 << (9 * i + 3)) ^ 40'h5a_0000_00a5;
      apb_write(REG_DICT_INDEX, 32'(1000 + i), 1'b0);
      apb_write(REG_DICT_LOW, word[31:0], 1'b0);
      apb_write(REG_DICT_HIGH, {24'h0, word[39:32]}, 1'b0);
      apb_write(REG_DICT_CMD, DICT_WRITE, 1'b0);
      apb_write(REG_DICT_CMD, DICT_READ, 1'b0);
      apb_read(REG_DICT_LOW, low, 1'b0);
      apb_read(REG_DICT_HIGH, high, 1'b0);
      if ({high[7:0], low} !== word)
        fail($sformatf("dictionary word %0d read at once after its write reads 0x%010h, not 0x%010h, clk slowed",
                       1000 + i, {high[7:0], low}, word));
      dictionary_mem[1000 + i] = word;
    end
    check_dictionary(996, 8);
    clk_slowdown = 1;
    clocks(2);
  endtask

  // Intrinsics written in halves around a candidate boundary and committed while candidates run
  task automatic run_intrinsics();
    int first;
    first = group_first(G_INTRINSICS);
    bring_up(short_count());

    // Half of set B written before a candidate: it still runs with set A
    apb_write(REG_FX, config_mem[4][31:0], 1'b0);
    apb_write(REG_FY, config_mem[5][31:0], 1'b0);
    send(first, V_SHORT_A, TOGETHER);
    while (u_check.admissions < 1)
      @(posedge clk);
    apb_write(REG_CX, config_mem[6][31:0], 1'b0);
    apb_write(REG_CY, config_mem[7][31:0], 1'b0);
    apb_write(REG_COMMIT, 32'h1, 1'b0);
    send(first + 1, V_SHORT_B, TOGETHER);
    while (u_check.admissions < 2)
      @(posedge clk);

    // Back to set A, committed while the previous candidate is in its microsequence
    clocks(700);
    set_intrinsics(0, 1'b1);
    send(first + 2, V_SHORT_A, TOGETHER);
    send(first + 3, V_SHORT_A, TOGETHER);
    drain(4 * INTERVAL + 2 * LATENCY);

    // Set C while idle, for an ordinary marker and the small one
    if (group_size(G_SMALL) == 0)
      fail("the case files hold no small marker");
    set_intrinsics(2, 1'b1);
    send(first + 4, V_SHORT_C, TOGETHER);
    for (int i = 0; i < group_size(G_SMALL); i++)
      send(group_first(G_SMALL) + i, V_SHORT_C, TOGETHER);
    drain((group_size(G_SMALL) + 1) * INTERVAL + 2 * LATENCY);
  endtask

  // Small markers at the image corners, 512 points at full extent, border tiles, a tag rolling across the start
  task automatic run_extent();
    int first;
    first = group_first(G_EXTENT);
    u_cnt.gap_percent = 3;
    bring_up(short_count());
    for (int i = 0; i < group_size(G_EXTENT); i++)
      send(first + i, V_SHORT_A, TOGETHER);
    drain(group_size(G_EXTENT) * INTERVAL + 4 * LATENCY);
  endtask

  // Reset lengths and crossing outcomes
  localparam int RST_MIN_CLK = 2;
  localparam int PRESET_MIN_PCLK = 3;

  logic [39:0] dictionary_now [CODES];

  function automatic int unsigned draw(input int unsigned range);
    return u_sink.next_random() % range;
  endfunction

  // rst_n alone for length_ns, asserted at the current time. Every candidate in flight is lost.
  task automatic pulse_rst_n(input real length_ns);
    u_cnt.flush();
    u_tile.flush();
    u_check.drop_pending();
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(input real length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  task automatic pulse_both(input real length_ns);
    u_cnt.flush();
    u_tile.flush();
    u_check.drop_pending();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // Minimum lengths as the slower of the two clocks sees them, plus a random part of a cycle
  function automatic real rst_n_length();
    return RST_MIN_CLK * period_ns + real'(draw(1000)) * period_ns / 1000.0;
  endfunction

  function automatic real presetn_length();
    return PRESET_MIN_PCLK * 20.0 + real'(draw(1000)) * 20.0 / 1000.0;
  endfunction

  // Control must read back as the last value that took effect, never a mixture
  task automatic check_control(input logic [31:0] expected, input string where);
    logic [31:0] value;
    apb_read(REG_CONTROL, value, 1'b0);
    if (value !== expected)
      fail($sformatf("%s: CONTROL reads 0x%08h, expected 0x%08h", where, value, expected));
  endtask

  // Brings the clk side back after rst_n: intrinsics committed again, control written
  // The first clk-side access after rst_n may still find the clk side in reset and end with pslverr,
  // never a later one.
  task automatic restore_clk_side(input int code_count);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    u_apb.access(1'b1, REG_COMMIT, 32'h1, rdata, error, aborted);
    if (error)
      apb_write(REG_COMMIT, 32'h1, 1'b0);
    set_control(1'b1, code_count);
  endtask

  // One dictionary write command that a reset may cut. The word must afterwards hold the old or the new
  // value, and exactly the new one when the access completed without pslverr.
  task automatic dict_write_cut(input int index, input logic [39:0] word, input int kind, input real delay_ns,
                                input string where);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    logic        refused;
    logic        lost;
    logic [39:0] seen;
    apb_write(REG_DICT_INDEX, 32'(index), 1'b0);
    apb_write(REG_DICT_LOW, word[31:0], 1'b0);
    apb_write(REG_DICT_HIGH, {24'h0, word[39:32]}, 1'b0);
    fork
      u_apb.access(1'b1, REG_DICT_CMD, DICT_WRITE, rdata, error, aborted);
      begin
        #(delay_ns);
        case (kind)
          0: pulse_rst_n(rst_n_length());
          1: pulse_presetn(presetn_length());
          default: pulse_both(presetn_length());
        endcase
      end
    join
    while (u_apb.busy)
      @(posedge pclk);

    // Access in the first pclk cycle after the reset ends: the same word is read. After rst_n the
    // first command may still be refused.
    apb_write(REG_DICT_INDEX, 32'(index), 1'b0);
    u_apb.access(1'b1, REG_DICT_CMD, DICT_READ, rdata, refused, lost);
    if ((refused || lost) && kind == 1)
      fail($sformatf("%s: the first dictionary read after presetn ended with pslverr", where));
    if (refused || lost)
      apb_write(REG_DICT_CMD, DICT_READ, 1'b0);
    apb_read(REG_DICT_LOW, rdata, 1'b0);
    seen[31:0] = rdata;
    apb_read(REG_DICT_HIGH, rdata, 1'b0);
    seen[39:32] = rdata[7:0];
    if (!aborted && !error && seen !== word)
      fail($sformatf("%s: dictionary write to %0d completed without pslverr but the word reads 0x%010h, not 0x%010h",
                     where, index, seen, word));
    else if (seen !== word && seen !== dictionary_now[index])
      fail($sformatf("%s: dictionary word %0d reads 0x%010h, neither old 0x%010h nor new 0x%010h", where, index, seen,
                     dictionary_now[index], word));
    dictionary_now[index] = seen;
  endtask

  task automatic check_dictionary_now(input string where);
    logic [39:0] word;
    int wrong;
    wrong = 0;
    for (int i = 0; i < CODES; i++) begin
      dict_read(i, word, 1'b0);
      if (word !== dictionary_now[i]) begin
        wrong++;
        if (wrong <= 5)
          fail($sformatf("%s: dictionary word %0d reads 0x%010h, expected 0x%010h", where, i, word,
                         dictionary_now[i]));
      end
    end
    if (wrong > 5)
      fail($sformatf("%s: %0d dictionary words differ", where, wrong));
  endtask

  // Full dictionary for the reset runs
  task automatic load_dictionary_now();
    for (int i = 0; i < CODES; i++) begin
      dictionary_now[i] = dictionary_mem[i];
      dict_write(i, dictionary_mem[i], 1'b0);
    end
  endtask

  // rst_n alone in mid-traffic, accesses right after it, and a dictionary write cut by rst_n
  task automatic run_reset_clk();
    int first;
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    first = group_first(G_RESET);
    bring_up(short_count());

    // Mid-traffic: one candidate in its microsequence, the next contour half sent
    send(first, V_SHORT_A, TOGETHER);
    send(first + 1, V_SHORT_A, TOGETHER);
    while (u_check.admissions < 1)
      @(posedge clk);
    clocks(900 + int'(draw(300)));
    #(0.1 + real'(draw(1000)) * (period_ns - 0.2) / 1000.0);

    // During rst_n a clk-side access ends with pslverr and the streams take nothing
    fork
      pulse_rst_n(rst_n_length() + 400.0);
      begin
        #(30.0);
        u_apb.access(1'b0, REG_CONTROL, 32'h0, rdata, error, aborted);
        if (aborted || !error)
          fail("CONTROL read during rst_n did not end with pslverr");
      end
      begin
        #(5.0);
        push_contour(first + 2, V_SHORT_A);
        push_tile(first + 2);
      end
    join

    // First cycles after rst_n: the contour waits on enable, an APB control write either takes
    // effect or ends with pslverr, never both and never later
    u_apb.access(1'b1, REG_CONTROL, control_word(1'b0, short_count()), rdata, error, aborted);
    if (aborted)
      fail("CONTROL write after rst_n aborted");
    check_control(error ? CONTROL_RESET : control_word(1'b0, short_count()), "first access after rst_n");
    restore_clk_side(short_count());
    send(first + 3, V_SHORT_A, CONTOUR_FIRST);
    drain(3 * INTERVAL + 2 * LATENCY);
    if (u_check.records_checked < 2)
      fail("no records after rst_n");

    // A dictionary write cut by rst_n, every other word checked afterwards
    set_control(1'b0, short_count());
    drain(LATENCY);
    load_dictionary_now();
    for (int i = 0; i < 4; i++)
      dict_write_cut(100 + 7 * i, ~dictionary_now[100 + 7 * i], 0, 15.0 + 11.3 * i, "rst_n during a dictionary write");
    check_dictionary_now("after dictionary writes cut by rst_n");
  endtask

  // presetn alone in mid-traffic: candidates run on with the committed set, accesses right after it
  task automatic run_reset_apb();
    int first;
    logic [31:0] value;
    first = group_first(G_RESET);
    bring_up(short_count());

    send(first, V_SHORT_A, TOGETHER);
    send(first + 1, V_SHORT_A, TOGETHER);
    send(first + 2, V_SHORT_A, TOGETHER);
    while (u_check.admissions < 1)
      @(posedge clk);
    clocks(700 + int'(draw(300)));
    #(0.1 + real'(draw(1000)) * 19.8 / 1000.0);
    pulse_presetn(presetn_length());

    // First pclk cycle after presetn: local registers are back at reset, the clk side is not
    expect_read(REG_ID, ID_VALUE, "ID after presetn");
    expect_read(REG_FX, 32'h400, "FX after presetn");
    expect_read(REG_FY, 32'h400, "FY after presetn");
    expect_read(REG_CX, 32'h0, "CX after presetn");
    expect_read(REG_CY, 32'h0, "CY after presetn");
    check_control(control_word(1'b1, short_count()), "CTRL after presetn");

    // Shadows are back at their reset values, the clk side keeps the committed set
    set_intrinsics(0, 1'b0);
    drain(3 * INTERVAL + 2 * LATENCY);
    if (u_check.records_checked != 3)
      fail($sformatf("%0d of 3 records arrived across presetn", u_check.records_checked));

    // presetn during a pending dictionary write, every word checked afterwards
    set_control(1'b0, short_count());
    load_dictionary_now();
    for (int i = 0; i < 4; i++)
      dict_write_cut(200 + 5 * i, ~dictionary_now[200 + 5 * i], 1, 25.0 + 9.7 * i, "presetn during a dictionary write");
    check_dictionary_now("after dictionary writes cut by presetn");
  endtask

  // Each reset at its minimum length in every clk cycle of a dictionary write crossing, from random states
  task automatic run_reset_sweep();
    int first;
    longint start;
    real crossing_ns;
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    int steps;
    first = group_first(G_RESET);
    bring_up(short_count());

    // Each reset at its minimum length at a random point of a candidate's flight
    for (int kind = 0; kind < 3; kind++) begin
      send(first + 2 * kind, V_SHORT_A, TOGETHER);
      send(first + 2 * kind + 1, V_SHORT_A, TOGETHER);
      while (u_check.admissions == 0)
        @(posedge clk);
      clocks(int'(draw(2 * LATENCY)));
      #(0.1 + real'(draw(1000)) * (period_ns - 0.2) / 1000.0);
      case (kind)
        0: pulse_rst_n(rst_n_length());
        1: pulse_presetn(presetn_length());
        default: pulse_both(presetn_length());
      endcase
      if (kind != 0)
        set_intrinsics(0, 1'b0);
      if (kind != 1)
        restore_clk_side(short_count());
      if (kind != 1)
        send(first + 2 * kind, V_SHORT_A, TOGETHER);
      drain(3 * INTERVAL + 2 * LATENCY);
      u_check.admissions = 0;
    end
    if (u_check.records_checked < 4)
      fail($sformatf("only %0d records across the resets in flight", u_check.records_checked));
    set_control(1'b0, short_count());
    load_dictionary_now();

    // Length of one crossing
    apb_write(REG_DICT_INDEX, 32'd0, 1'b0);
    start = pcycle;
    u_apb.access(1'b1, REG_DICT_CMD, DICT_READ, rdata, error, aborted);
    crossing_ns = real'(pcycle - start + 2) * 20.0;
    steps = int'(crossing_ns / period_ns) + 2;
    $display("crossing takes %0d pclk cycles, swept in %0d steps of the clk period", pcycle - start, steps);

    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < steps; step++) begin
        int index;
        // Random start state: idle time and a few local accesses
        pclocks(int'(draw(7)));
        repeat (draw(3))
          apb_read(REG_FX, rdata, 1'b0);
        index = int'(draw(CODES));
        dict_write_cut(index, dictionary_now[index] ^ (40'h1 << draw(40)) ^ 40'(draw(1 << 30)), kind,
                       real'(step) * period_ns + real'(draw(1000)) * period_ns / 1000.0,
                       $sformatf("%s at step %0d", kind == 0 ? "rst_n" : kind == 1 ? "presetn" : "both resets", step));
        if (kind != 1)
          set_control(1'b0, short_count());
      end
    end
    check_dictionary_now("after the reset sweep");

    // The engine still works
    set_intrinsics(0, 1'b0);
    restore_clk_side(short_count());
    send(first + 4, V_SHORT_A, TOGETHER);
    drain(INTERVAL + 2 * LATENCY);
  endtask

  // Main
  initial begin
    $readmemh("tests/cases/contour.hex", contour_mem);
    $readmemh("tests/cases/tile.hex", tile_mem);
    $readmemh("tests/cases/index.hex", index_mem);
    $readmemh("tests/cases/record.hex", record_mem);
    $readmemh("tests/cases/dictionary.hex", dictionary_mem);
    $readmemh("tests/cases/config.hex", config_mem);
    $readmemh("tests/cases/group.hex", group_mem);
    #0;
    u_cnt.set_seed(seed * 3 + 1);
    u_tile.set_seed(seed * 5 + 2);
    u_sink.set_seed(seed * 7 + 3);
    $display("run %s, seed %0d, clk %0.3f ns, pclk offset %0.3f ns", test, seed, period_ns, pclk_offset_ns);

    case (test)
      "workload": begin
        watchdog_limit = 60000;
        run_workload();
      end
      "backtoback": begin
        watchdog_limit = 40000;
        run_backtoback();
      end
      "order": begin
        watchdog_limit = 40000;
        run_order();
      end
      "geometry": begin
        watchdog_limit = 60000;
        run_geometry();
      end
      "stalls": begin
        watchdog_limit = 60000;
        run_stalls();
      end
      "dictionary": begin
        watchdog_limit = 300000;
        run_dictionary();
      end
      "intrinsics": begin
        watchdog_limit = 40000;
        run_intrinsics();
      end
      "extent": begin
        watchdog_limit = 60000;
        run_extent();
      end
      "reset_clk": begin
        watchdog_limit = 400000;
        run_reset_clk();
      end
      "reset_apb": begin
        watchdog_limit = 400000;
        run_reset_apb();
      end
      "reset_sweep": begin
        watchdog_limit = 400000;
        run_reset_sweep();
      end
      default: fail($sformatf("unknown run '%s'", test));
    endcase

    clocks(20);
    if (checks_on)
      check_counters();
    if (u_check.pending.size() != 0 || u_check.outstanding() != 0)
      fail($sformatf("%0d records never arrived", u_check.pending.size() + u_check.outstanding()));
    $display("%0d records checked, %0d late, %0d candidates admitted, %0d stall cycles", u_check.records_checked,
             u_check.records_late, u_check.admissions, u_check.stall_cycles);
    $display("%0d rotations checked, largest defect %.3g", u_check.rotations_checked, u_check.worst_rotation);
    if (errors + u_check.errors + u_apb.timeouts == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors + u_check.errors + u_apb.timeouts);
    $finish;
  end

endmodule
