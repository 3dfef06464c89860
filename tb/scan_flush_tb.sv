// Scan shift through every chain of the gate-level netlist
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 8192;
  localparam int WINDOW = 128;

  // Both clocks at the 25 MHz shift rate, pclk out of phase with clk
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #20 clk = ~clk;

  initial begin
    #7;
    forever #20 pclk = ~pclk;
  end

  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  ersa_fpe dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .s_cnt_tdata  (32'd0),
    .s_cnt_tvalid (1'b0),
    .s_cnt_tlast  (1'b0),
    .s_cnt_tready (),
    .s_tile_tdata (32'd0),
    .s_tile_tvalid(1'b0),
    .s_tile_tlast (1'b0),
    .s_tile_tready(),
    .m_pose_tdata (),
    .m_pose_tvalid(),
    .m_pose_tlast (),
    .m_pose_tready(1'b0),
    .pclk         (pclk),
    .presetn      (1'b1),
    .paddr        (12'd0),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .pwdata       (32'd0),
    .prdata       (),
    .pready       (),
    .pslverr      (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Traced lengths, -1 where the trace failed
  int length [CHAINS];
  bit invert [CHAINS];
  int cycles;

  // Patterns, one xorshift stream a chain
  logic pattern [CHAINS][MAX_CYCLES];
  logic sampled [CHAINS][MAX_CYCLES];

  initial begin
    int longest;
    int value;
    bit [31:0] state;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = -1;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), value));
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value != 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = longest + 2 * WINDOW;
    end
    if (cycles >= MAX_CYCLES) begin
      $display("ERROR %0d cycles asked, the testbench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 * (chain + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
  end

  // Shift: sample the value after each rising edge and present the next bit at the falling edge
  int clk_edges = 0;
  int pclk_edges = 0;

  always @(negedge clk) begin
    if (clk_edges < cycles) begin
      for (int chain = 0; chain < 8; chain++) begin
        sampled[chain][clk_edges] = scan_out[chain];
        scan_in[chain] = pattern[chain][clk_edges + 1];
      end
      clk_edges++;
    end
  end

  always @(negedge pclk) begin
    if (pclk_edges < cycles) begin
      sampled[8][pclk_edges] = scan_out[8];
      scan_in[8] = pattern[8][pclk_edges + 1];
      pclk_edges++;
    end
  end

  // Shift seen at scan_out: the smallest lag at which every sample from then on is the delayed pattern
  function automatic int seen_lag(int chain, bit flip);
    for (int lag = 1; lag <= cycles - WINDOW; lag++) begin
      bit match;
      match = 1'b1;
      for (int cycle = lag - 1; cycle < cycles; cycle++) begin
        if (sampled[chain][cycle] !== (pattern[chain][cycle - lag + 1] ^ flip)) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return lag;
      end
    end
    return -1;
  endfunction

  // Verdict by chain
  initial begin
    int failures;
    failures = 0;
    wait (clk_edges == cycles && pclk_edges == cycles && cycles > 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int lag;
      int mismatches;
      int first_error;
      bit flip;
      string verdict;
      string traced;
      string shifted;
      string detail;

      flip = invert[chain];
      lag = seen_lag(chain, flip);
      if (lag < 0 && length[chain] < 0) begin
        flip = !flip;
        lag = seen_lag(chain, flip);
      end

      // Every sample from the traced length on, an unknown one included
      mismatches = 0;
      first_error = -1;
      if (length[chain] > 0) begin
        for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
          if (sampled[chain][cycle] !== (pattern[chain][cycle - length[chain] + 1] ^ invert[chain])) begin
            mismatches++;
            if (first_error < 0) begin
              first_error = cycle;
            end
          end
        end
      end

      if (length[chain] > 0 && lag == length[chain] && flip == invert[chain] && mismatches == 0) begin
        verdict = "PASS";
      end else begin
        verdict = "FAIL";
        failures++;
      end

      traced = "none";
      if (length[chain] >= 0) begin
        traced = $sformatf("%0d", length[chain]);
      end
      shifted = "none";
      if (lag >= 0) begin
        shifted = $sformatf("%0d", lag);
      end
      if (lag >= 0 && flip) begin
        shifted = {shifted, " inverted"};
      end
      detail = "";
      if (first_error >= 0) begin
        detail = $sformatf("  first at cycle %0d", first_error);
      end
      $display("chain %0d  %-4s  traced %s  shifted %s  mismatches %0d%s  %s",
               chain, chain < 8 ? "clk" : "pclk", traced, shifted, mismatches, detail, verdict);
    end
    $display("%0d cycles shifted, %0d chains failed", cycles, failures);
    if (failures == 0) begin
      $display("SIMULATION PASS");
    end else begin
      $display("SIMULATION FAIL");
    end
    $finish;
  end

endmodule
