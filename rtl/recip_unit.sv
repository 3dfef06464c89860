// Shared reciprocal and inverse square root unit
//
// The operand's magnitude is normalised to m in [1, 2), a 9-bit seed N0 is read from a
// table and two Goldschmidt iterations refine it. The divisor is carried as d = D - 1, so
// D0 = m * N0 (or m * N0^2) is the only wide product, and the two factors, which follow
// from d0, d0^2 and d0^3, are multiplied together before they are applied to N0. D0, c and
// N2 take two stages each, so that the result appears RCP_LATENCY - 1 cycles after start
// for both functions.
module recip_unit
  import fpe_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic          func,
  input  logic [DW-1:0] operand,
  input  logic [8:0]    tag,
  output logic          valid,
  output logic [DW-1:0] mant,
  output logic [EW-1:0] shift,
  output logic [8:0]    tag_out,
  output logic          degenerate
);

  localparam int STAGES = 12;

  // The stages below are written out for this latency
  if (RCP_LATENCY != STAGES + 2) begin : g_check
    $error("recip_unit is built for RCP_LATENCY = 14");
  end

  // Square of an unsigned value from the folded partial products
  function automatic logic [29:0] square(input logic [14:0] value);
    logic [29:0] total;
    total = '0;
    for (int i = 0; i < 15; i++) begin
      total = total + (30'(value[i]) << (2 * i));
      for (int j = i + 1; j < 15; j++) begin
        total = total + (30'(value[i] & value[j]) << (i + j + 1));
      end
    end
    return total;
  endfunction

  typedef struct packed {
    logic       rsq;
    logic       negative;
    logic       zero;
    logic       odd;
    logic [5:0] shift;
    logic [8:0] tag;
  } control_t;

  typedef struct packed {
    logic          rsq;
    logic [8:0]    tag;
    logic [DW-1:0] operand;
  } request_t;

  // Input register, loaded only on start so that the pipeline stays quiet when idle
  request_t        request;
  logic [STAGES:0] stage_valid;

  always_ff @(posedge clk) begin
    if (start) begin
      request <= '{rsq: func, tag: tag, operand: operand};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:0], start};
    end
  end

  // Stage 1: magnitude, -2^23 giving 2^23
  logic [DW-1:0] magnitude_1;
  logic          rsq_1;
  logic          negative_1;
  logic [8:0]    tag_1;

  always_ff @(posedge clk) begin
    magnitude_1 <= request.operand[DW-1] ? -request.operand : request.operand;
    rsq_1 <= request.rsq;
    negative_1 <= request.operand[DW-1];
    tag_1 <= request.tag;
  end

  // Stage 2: normalisation to m = 1.fraction and the exponent k
  logic [DW-1:0] shift_16;
  logic [DW-1:0] shift_8;
  logic [DW-1:0] shift_4;
  logic [DW-1:0] shift_2;
  logic [DW-1:0] normalised;
  logic [4:0]    lead_zeros;
  logic [4:0]    exponent;
  logic [22:0]   fraction_2;
  // Packed, so that each stage's flags keep one flat name in the netlist (control[stage] is bits
  // 19*(stage-2) and up); as an unpacked array synthesis renamed it and the RTL check could not pair it.
  control_t [11:2] control;

  assign lead_zeros[4] = magnitude_1[DW-1:8] == '0;
  assign shift_16 = lead_zeros[4] ? {magnitude_1[7:0], 16'd0} : magnitude_1;
  assign lead_zeros[3] = shift_16[DW-1:16] == '0;
  assign shift_8 = lead_zeros[3] ? {shift_16[15:0], 8'd0} : shift_16;
  assign lead_zeros[2] = shift_8[DW-1:20] == '0;
  assign shift_4 = lead_zeros[2] ? {shift_8[19:0], 4'd0} : shift_8;
  assign lead_zeros[1] = shift_4[DW-1:22] == '0;
  assign shift_2 = lead_zeros[1] ? {shift_4[21:0], 2'd0} : shift_4;
  assign lead_zeros[0] = !shift_2[DW-1];
  assign normalised = lead_zeros[0] ? {shift_2[22:0], 1'd0} : shift_2;
  assign exponent = 5'd23 - lead_zeros;

  always_ff @(posedge clk) begin
    fraction_2 <= normalised[22:0];
    control[2].rsq <= rsq_1;
    control[2].negative <= negative_1;
    control[2].zero <= !normalised[DW-1];
    control[2].odd <= exponent[0];
    control[2].shift <= 6'd23 + (rsq_1 ? 6'(exponent[4:1]) : 6'(exponent));
    control[2].tag <= tag_1;
    control[11:3] <= control[10:2];
  end

  // Stage 3: seed N0 in F9, indexed by 8 fraction bits (rcp) or the parity and 7 bits (rsq)
  logic [8:0]  seed_address;
  logic [8:0]  seed_value;
  logic [8:0]  seed_3;
  logic [22:0] fraction_3;

  assign seed_address = control[2].rsq ? {1'b1, control[2].odd, fraction_2[22:16]} : {1'b0, fraction_2[22:15]};

  recip_seed_rom u_seed_rom (
    .address(seed_address),
    .seed   (seed_value)
  );

  always_ff @(posedge clk) begin
    seed_3 <= seed_value;
    fraction_3 <= fraction_2;
  end

  // Stage 4: m * N0 in F32, and the multiplier that takes it on to D0: 2^9 (rcp), N0 or,
  // for an odd k, 2 N0 (rsq)
  logic [32:0] scaled_4;
  logic [9:0]  multiplier_4;
  logic [8:0]  seed_4;

  always_ff @(posedge clk) begin
    scaled_4 <= {1'b1, fraction_3} * seed_3;
    if (!control[3].rsq) begin
      multiplier_4 <= 10'd512;
    end else if (control[3].odd) begin
      multiplier_4 <= {seed_3, 1'b0};
    end else begin
      multiplier_4 <= {1'b0, seed_3};
    end
    seed_4 <= seed_3;
  end

  // Stages 5 and 6: d0 = D0 - 1 in F30. D0 (F41) lies within 2^-7 of one, so the product
  // is only formed modulo 2^35 and its top 24 bits are d0. The first error is e0 = -d0.
  // Stage 5 multiplies by the low and the high five multiplier bits, stage 6 adds.
  // verilator lint_off UNUSEDSIGNAL
  logic [34:0] low_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [29:0] low_part_5;
  logic [29:0] high_part_5;
  logic [8:0]  seed_5;

  assign low_product = 35'(scaled_4 * multiplier_4[4:0]);

  always_ff @(posedge clk) begin
    low_part_5 <= low_product[34:5];
    high_part_5 <= 30'(scaled_4 * multiplier_4[9:5]);
    seed_5 <= seed_4;
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [29:0] d0_full;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [23:0] d0_6;
  logic [8:0]         seed_6;

  assign d0_full = low_part_5 + high_part_5;

  always_ff @(posedge clk) begin
    d0_6 <= d0_full[29:6];
    seed_6 <= seed_5;
  end

  // Stage 7: d0^2 in F34 from d0 in F22, whose one's complement u stands in for the magnitude.
  // With w the low 15 bits, a negative d0 gives u = 2^15 - 1 - w and u^2 = w^2 + {~w[13:0], w, 1}
  // modulo 2^30, so the square needs no inversion in front.
  logic [14:0]        d0_low;
  logic [29:0]        complement;
  // verilator lint_off UNUSEDSIGNAL
  logic [29:0]        d0_square;
  // verilator lint_on UNUSEDSIGNAL
  logic [19:0]        square_7;
  logic [19:0]        square_trim_7;
  logic signed [23:0] d0_7;
  logic [8:0]         seed_7;

  assign d0_low = d0_6[22:8];
  assign complement = d0_6[23] ? {~d0_low[13:0], d0_low, 1'b1} : '0;
  assign d0_square = square(d0_low) + complement;

  always_ff @(posedge clk) begin
    square_7 <= d0_square[29:10];
    square_trim_7 <= control[6].rsq ? d0_square[29:10] : '0;
    d0_7 <= d0_6;
    seed_7 <= seed_6;
  end

  // Stages 8 and 9: F0 * F1 = 1 + c in F44 (rsq) or F45 (rcp), then F31, with d0^3 (F40)
  // from the top bits
  //   rcp: c = e0 + e0^2 + e0^3
  //   rsq: c = (e0 + 3/4 e0^2 + 5/8 e0^3) / 2
  // Stage 8 sums the terms of d0 and d0^2 and scales d0^3, stage 9 adds the rest. The rcp
  // sum is doubled so that c is bits 37:14 for both functions. The function selects are
  // made on register inputs, where they stay off the adder paths.
  logic signed [38:0] partial;
  logic signed [20:0] cube;
  logic signed [38:0] partial_8;
  logic signed [25:0] cube_term_8;
  logic signed [21:0] cube_trim_8;
  logic [8:0]         seed_8;

  assign partial = $signed({9'd0, square_7, 10'd0}) - (39'(d0_7) <<< 14) - $signed({11'd0, square_trim_7, 8'd0});
  assign cube = $signed({1'b0, square_7[19:11]}) * $signed(d0_7[23:13]);

  always_ff @(posedge clk) begin
    partial_8 <= control[7].rsq ? partial : partial <<< 1;
    cube_term_8 <= control[7].rsq ? 26'(cube) <<< 3 : 26'(cube) <<< 5;
    cube_trim_8 <= control[7].rsq ? 22'(cube) <<< 1 : '0;
    seed_8 <= seed_7;
  end

  // verilator lint_off UNUSEDSIGNAL
  logic signed [38:0] c_full;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [23:0] c_9;
  logic [8:0]         seed_9;

  assign c_full = partial_8 - 39'(cube_term_8) - 39'(cube_trim_8);

  always_ff @(posedge clk) begin
    c_9 <= c_full[37:14];
    seed_9 <= seed_8;
  end

  // Stage 10: N0 * c in F40
  logic signed [32:0] product_10;
  logic [8:0]         seed_10;

  always_ff @(posedge clk) begin
    product_10 <= $signed({1'b0, seed_9}) * c_9;
    seed_10 <= seed_9;
  end

  // Stage 11: N2 = N0 * (1 + c) in F40 with half an F23 unit for rounding
  // verilator lint_off UNUSEDSIGNAL
  logic signed [41:0] n2;
  // verilator lint_on UNUSEDSIGNAL
  logic [23:0] rounded_11;

  assign n2 = $signed({1'b0, seed_10, 31'd0}) + 42'(product_10) + $signed(42'd1 << 16);

  always_ff @(posedge clk) begin
    rounded_11 <= n2[40:17];
  end

  // Stage 12: renormalisation, sign and the zero operand, registered once for the lanes
  logic [DW-1:0] result_magnitude;
  logic          round_over;

  assign round_over = rounded_11[23];
  assign result_magnitude = round_over ? DW'(1) << 22 : {1'b0, rounded_11[22:0]};

  always_ff @(posedge clk) begin
    if (control[11].zero) begin
      mant <= DW'((1 << 23) - 1);
      shift <= '0;
    end else begin
      mant <= (control[11].negative && !control[11].rsq) ? -result_magnitude : result_magnitude;
      shift <= EW'(control[11].shift) - EW'(round_over);
    end
    degenerate <= stage_valid[STAGES-1] & (control[11].zero | (control[11].rsq & control[11].negative));
    tag_out <= control[11].tag;
  end

  assign valid = stage_valid[STAGES];

endmodule
