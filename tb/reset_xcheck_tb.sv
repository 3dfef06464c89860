// Four-state reset check of ersa_fpe
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 12.345;
  localparam real PCLK_PERIOD = 20.0;

  // Run settings
  integer seed;
  integer seed_value;
  integer check_cycles;
  real    rst_cycles;
  real    presetn_cycles;
  real    rst_offset;
  reg     settings_done = 1'b0;

  // Event times, ns
  real clk_phase;
  real pclk_phase;
  real presetn_fall;
  real presetn_rise;
  real rst_fall;
  real rst_rise;
  real first_fall;

  // Ports
  reg         clk;
  reg         rst_n;
  reg  [31:0] s_cnt_tdata;
  reg         s_cnt_tvalid;
  reg         s_cnt_tlast;
  wire        s_cnt_tready;
  reg  [31:0] s_tile_tdata;
  reg         s_tile_tvalid;
  reg         s_tile_tlast;
  wire        s_tile_tready;
  wire [63:0] m_pose_tdata;
  wire        m_pose_tvalid;
  wire        m_pose_tlast;
  reg         m_pose_tready;
  reg         pclk;
  reg         presetn;
  reg  [11:0] paddr;
  reg         psel;
  reg         penable;
  reg         pwrite;
  reg  [31:0] pwdata;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  reg         scan_en;
  reg         scan_mode;
  reg  [8:0]  scan_in;
  wire [8:0]  scan_out;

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
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Settings and reset times
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_value = seed;
    if (!$value$plusargs("check_cycles=%d", check_cycles)) check_cycles = 500;
    if (!$value$plusargs("rst_cycles=%f", rst_cycles)) rst_cycles = 2.0;
    if (!$value$plusargs("presetn_cycles=%f", presetn_cycles)) presetn_cycles = 3.0;
    if (!$value$plusargs("rst_offset=%f", rst_offset)) rst_offset = 0.0;

    clk_phase = CLK_PERIOD * ($unsigned($random(seed)) % 1000) / 1000.0;
    pclk_phase = PCLK_PERIOD * ($unsigned($random(seed)) % 1000) / 1000.0;

    // Resets fall between clock edges, after some cycles with every input unknown
    presetn_fall = 8.0 * PCLK_PERIOD + 0.01 * ($unsigned($random(seed)) % 1000) + 0.003;
    rst_fall = presetn_fall + rst_offset;
    presetn_rise = presetn_fall + presetn_cycles * PCLK_PERIOD;
    rst_rise = rst_fall + rst_cycles * CLK_PERIOD;
    first_fall = (rst_fall < presetn_fall) ? rst_fall : presetn_fall;

    $display("run seed %0d, clk phase %0.3f ns, pclk phase %0.3f ns", seed_value, clk_phase, pclk_phase);
    $display("run rst_n low %0.3f to %0.3f ns (%0.2f clk periods)", rst_fall, rst_rise, rst_cycles);
    $display("run presetn low %0.3f to %0.3f ns (%0.2f pclk periods)", presetn_fall, presetn_rise, presetn_cycles);
    settings_done = 1'b1;
  end

  // Clocks, unknown until their first edge
  initial begin
    clk = 1'bx;
    wait (settings_done);
    #(clk_phase);
    forever begin
      clk = 1'b0;
      #6.173;
      clk = 1'b1;
      #6.172;
    end
  end

  initial begin
    pclk = 1'bx;
    wait (settings_done);
    #(pclk_phase);
    forever begin
      pclk = 1'b0;
      #10.0;
      pclk = 1'b1;
      #10.0;
    end
  end

  // Inputs unknown, then idle from the first reset on
  initial begin
    rst_n = 1'bx;
    presetn = 1'bx;
    s_cnt_tdata = 'x;
    s_cnt_tvalid = 1'bx;
    s_cnt_tlast = 1'bx;
    s_tile_tdata = 'x;
    s_tile_tvalid = 1'bx;
    s_tile_tlast = 1'bx;
    m_pose_tready = 1'bx;
    paddr = 'x;
    psel = 1'bx;
    penable = 1'bx;
    pwrite = 1'bx;
    pwdata = 'x;
    scan_en = 1'bx;
    scan_mode = 1'bx;
    scan_in = 'x;

    wait (settings_done);
    #(first_fall - 0.001);
    $display("start s_cnt_tready %b, s_tile_tready %b, m_pose_tvalid %b, pready %b, pslverr %b before the first reset",
             s_cnt_tready, s_tile_tready, m_pose_tvalid, pready, pslverr);
    s_cnt_tvalid = 1'b0;
    s_cnt_tlast = 1'b0;
    s_tile_tvalid = 1'b0;
    s_tile_tlast = 1'b0;
    m_pose_tready = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
  end

  initial begin
    wait (settings_done);
    #(rst_fall);
    rst_n = 1'b0;
    #(rst_rise - rst_fall);
    rst_n = 1'b1;
  end

  initial begin
    wait (settings_done);
    #(presetn_fall);
    presetn = 1'b0;
    #(presetn_rise - presetn_fall);
    presetn = 1'b1;
  end

  // Reset windows in which the specification fixes output values
  reg     clk_checking = 1'b0;
  reg     pclk_checking = 1'b0;
  reg     clk_in_reset = 1'b0;
  integer clk_edges_after_release = -1;
  integer pclk_edges_after_release = -1;

  always @(negedge rst_n) begin
    clk_checking <= 1'b1;
    clk_in_reset <= 1'b1;
    clk_edges_after_release <= -1;
  end

  always @(posedge rst_n) begin
    if (clk_checking) clk_edges_after_release = 0;
  end

  // The stream ports stay closed until the release edge of the synchronizer
  always @(posedge clk) begin
    if (clk_edges_after_release >= 0) begin
      clk_edges_after_release = clk_edges_after_release + 1;
      if (clk_edges_after_release == 2) clk_in_reset = 1'b0;
    end
  end

  always @(negedge presetn) begin
    pclk_checking <= 1'b1;
  end

  always @(posedge presetn) begin
    if (pclk_checking) pclk_edges_after_release = 0;
  end

  always @(posedge pclk) begin
    if (pclk_edges_after_release >= 0) pclk_edges_after_release = pclk_edges_after_release + 1;
  end

  // Counts per output
  integer clk_samples = 0;
  integer tready_cnt_unknown = 0;
  integer tready_cnt_wrong = 0;
  integer tready_tile_unknown = 0;
  integer tready_tile_wrong = 0;
  integer tvalid_unknown = 0;
  integer tvalid_wrong = 0;
  integer tlast_unknown = 0;
  integer tlast_idle_unknown = 0;
  integer tdata_unknown = 0;
  integer tdata_idle_unknown = 0;
  integer scan_unknown = 0;
  integer reset_clk_samples = 0;
  integer pclk_samples = 0;
  integer reset_pclk_samples = 0;
  integer pready_unknown = 0;
  integer pready_wrong = 0;
  integer pslverr_unknown = 0;
  integer pslverr_wrong = 0;
  integer prdata_unknown = 0;
  integer prdata_idle_unknown = 0;
  integer prdata_wrong = 0;
  integer failures = 0;

  // First and last failure of each check, in edges of its own clock after its own reset release
  real    first_time [0:15];
  integer first_edge [0:15];
  integer last_edge [0:15];
  reg     seen [0:15];

  integer index;
  initial begin
    for (index = 0; index < 16; index = index + 1) seen[index] = 1'b0;
  end

  task note;
    input integer which;
    integer edges;
    begin
      edges = (which >= 9) ? pclk_edges_after_release : clk_edges_after_release;
      if (!seen[which]) begin
        seen[which] = 1'b1;
        first_time[which] = $realtime;
        first_edge[which] = edges;
      end
      last_edge[which] = edges;
    end
  endtask

  // Samples at the falling edge, when every clocked value has settled. Data may be unknown while its valid
  // or ready is low, so such samples are only counted.
  task sample_clk;
    begin
      clk_samples = clk_samples + 1;
      if ($isunknown(s_cnt_tready)) begin
        tready_cnt_unknown = tready_cnt_unknown + 1;
        note(0);
      end
      if ($isunknown(s_tile_tready)) begin
        tready_tile_unknown = tready_tile_unknown + 1;
        note(1);
      end
      if ($isunknown(m_pose_tvalid)) begin
        tvalid_unknown = tvalid_unknown + 1;
        note(2);
      end
      if ($isunknown(scan_out)) begin
        scan_unknown = scan_unknown + 1;
        note(3);
      end
      if (m_pose_tvalid === 1'b1 && $isunknown(m_pose_tlast)) begin
        tlast_unknown = tlast_unknown + 1;
        note(4);
      end
      if (m_pose_tvalid !== 1'b1 && $isunknown(m_pose_tlast)) tlast_idle_unknown = tlast_idle_unknown + 1;
      if (m_pose_tvalid === 1'b1 && $isunknown(m_pose_tdata)) begin
        tdata_unknown = tdata_unknown + 1;
        note(5);
      end
      if (m_pose_tvalid !== 1'b1 && $isunknown(m_pose_tdata)) tdata_idle_unknown = tdata_idle_unknown + 1;

      if (clk_in_reset) begin
        reset_clk_samples = reset_clk_samples + 1;
        if (s_cnt_tready !== 1'b0) begin
          tready_cnt_wrong = tready_cnt_wrong + 1;
          note(6);
        end
        if (s_tile_tready !== 1'b0) begin
          tready_tile_wrong = tready_tile_wrong + 1;
          note(7);
        end
        if (m_pose_tvalid !== 1'b0) begin
          tvalid_wrong = tvalid_wrong + 1;
          note(8);
        end
      end
    end
  endtask

  task sample_pclk;
    begin
      pclk_samples = pclk_samples + 1;
      if ($isunknown(pready)) begin
        pready_unknown = pready_unknown + 1;
        note(9);
      end
      if ($isunknown(pslverr)) begin
        pslverr_unknown = pslverr_unknown + 1;
        note(10);
      end
      if (pready === 1'b1 && $isunknown(prdata)) begin
        prdata_unknown = prdata_unknown + 1;
        note(11);
      end
      if (pready !== 1'b1 && $isunknown(prdata)) prdata_idle_unknown = prdata_idle_unknown + 1;

      if (presetn === 1'b0) begin
        reset_pclk_samples = reset_pclk_samples + 1;
        if (pready !== 1'b0) begin
          pready_wrong = pready_wrong + 1;
          note(12);
        end
        if (pslverr !== 1'b0) begin
          pslverr_wrong = pslverr_wrong + 1;
          note(13);
        end
        if (prdata !== 32'd0) begin
          prdata_wrong = prdata_wrong + 1;
          note(14);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (clk_checking) sample_clk;
  end

  always @(negedge pclk) begin
    if (pclk_checking) sample_pclk;
  end

  // Assertion is asynchronous, so the values are checked right after each reset falls too
  always @(negedge rst_n) begin
    #0.05;
    sample_clk;
  end

  always @(negedge presetn) begin
    #0.05;
    sample_pclk;
  end

  // Report
  task result;
    input [8*16-1:0] name;
    input integer    samples;
    input integer    unknown;
    input integer    which;
    input [8*40-1:0] note_text;
    reg   [8*8-1:0]  release_name;
    reg   [8*8-1:0]  clock_name;
    begin
      release_name = (which >= 9) ? "presetn" : "rst_n";
      clock_name = (which >= 9) ? "pclk" : "clk";
      if (unknown == 0) begin
        $display("PASS  %0s  %0d samples, %0s", name, samples, note_text);
      end else begin
        failures = failures + 1;
        $display("FAIL  %0s  %0d of %0d samples bad, %0s, first at %0.3f ns", name, unknown, samples, note_text,
                 first_time[which]);
        if (first_edge[which] < 0) begin
          $display("      first bad sample while %0s was asserted", release_name);
        end else begin
          $display("      first bad sample at %0s edge %0d after the %0s release", clock_name, first_edge[which],
                   release_name);
        end
        if (last_edge[which] < 0) begin
          $display("      last bad sample while %0s was asserted", release_name);
        end else begin
          $display("      last bad sample at %0s edge %0d after the %0s release", clock_name, last_edge[which],
                   release_name);
        end
      end
    end
  endtask

  initial begin
    wait (settings_done);
    #((rst_rise > presetn_rise ? rst_rise : presetn_rise) + check_cycles * CLK_PERIOD);

    $display("checked %0d clk and %0d pclk samples from the first reset, %0d clk cycles after the later release",
             clk_samples, pclk_samples, check_cycles);
    result("s_cnt_tready", clk_samples, tready_cnt_unknown, 0, "0 or 1");
    result("s_tile_tready", clk_samples, tready_tile_unknown, 1, "0 or 1");
    result("m_pose_tvalid", clk_samples, tvalid_unknown, 2, "0 or 1");
    result("scan_out", clk_samples, scan_unknown, 3, "0 or 1 on all bits");
    result("m_pose_tlast", clk_samples, tlast_unknown, 4, "known while m_pose_tvalid is 1");
    result("m_pose_tdata", clk_samples, tdata_unknown, 5, "known while m_pose_tvalid is 1");
    result("s_cnt_tready", reset_clk_samples, tready_cnt_wrong, 6, "0 in reset");
    result("s_tile_tready", reset_clk_samples, tready_tile_wrong, 7, "0 in reset");
    result("m_pose_tvalid", reset_clk_samples, tvalid_wrong, 8, "0 in reset");
    result("pready", pclk_samples, pready_unknown, 9, "0 or 1");
    result("pslverr", pclk_samples, pslverr_unknown, 10, "0 or 1");
    result("prdata", pclk_samples, prdata_unknown, 11, "known while pready is 1");
    result("pready", reset_pclk_samples, pready_wrong, 12, "0 in reset");
    result("pslverr", reset_pclk_samples, pslverr_wrong, 13, "0 in reset");
    result("prdata", reset_pclk_samples, prdata_wrong, 14, "0 in reset");

    // Unqualified data
    $display("note  m_pose_tlast unknown in %0d samples with m_pose_tvalid 0 (allowed)", tlast_idle_unknown);
    $display("note  m_pose_tdata unknown in %0d samples with m_pose_tvalid 0 (allowed)", tdata_idle_unknown);
    $display("note  prdata unknown in %0d samples with pready 0 (allowed)", prdata_idle_unknown);

    if (reset_clk_samples == 0 || reset_pclk_samples == 0 || pclk_edges_after_release < 100) begin
      failures = failures + 1;
      $display("FAIL  run too short: %0d clk and %0d pclk samples in reset, %0d pclk edges after release",
               reset_clk_samples, reset_pclk_samples, pclk_edges_after_release);
    end

    if (failures == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

endmodule
