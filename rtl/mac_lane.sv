// Multiply-accumulate lane
//
// Every lane runs the sequencer's instruction in the same cycle on its own register
// file. An instruction reads its operands in the issue cycle t, multiplies in t+1 and
// t+2, accumulates in t+3 and writes a saturated window of the accumulator back in
// t+4. The accumulate loop is only the add back into ACC. E is read and written in
// the accumulate cycle, and reciprocal results from the shared unit are written
// beside the lane writeback. The lane keeps its own copy of the sequencer's issue
// register, loaded from uinst_next, and beside it the operand selects decoded from
// uinst_next a cycle ahead: one-hot word selects of both read ports and the A and B
// source choices, one copy for each eight bits of the operand.
module mac_lane
  import fpe_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  uinst_t        uinst_next,
  input  logic [DW-1:0] in_word,
  output logic [DW-1:0] rf_read_a,
  input  logic [DW-1:0] operand_a,
  input  logic          rcp_valid,
  input  logic [DW-1:0] rcp_mant,
  input  logic [EW-1:0] rcp_shift,
  input  logic [8:0]    rcp_tag,
  output logic          emit_valid,
  output logic [5:0]    emit_tag,
  output logic [DW-1:0] emit_data,
  output logic          saturated
);

  localparam logic [DW-1:0] ONE = DW'(1) << (DW - 2);
  localparam int RADDR_W = $clog2(RF_DEPTH);

  // Window amount is s + DW clamped to 0..AMOUNT_MAX. The top value stands for every
  // s above AW, so that it reads as a full right shift with no rounding.
  localparam int AMOUNT_MAX = AW + DW + 1;

  typedef struct packed {
    logic accumulate;
    logic load;
    logic subtract;
    logic sete;
    logic wb;
    logic emit;
  } stage_flags_t;

  typedef struct packed {
    logic [RADDR_W-1:0] dst;
    logic [5:0]         tag;
  } stage_fields_t;

  typedef struct packed {
    logic              use_e;
    logic signed [7:0] biased;
  } stage_shift_t;

  // Issue register copy
  // verilator lint_off UNUSEDSIGNAL
  uinst_t uinst;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uinst <= '0;
    end
    else begin
      uinst <= uinst_next;
    end
  end

  // Operand selects, a cycle ahead
  localparam int SLICE_BITS = 8;
  localparam int SLICES = DW / SLICE_BITS;

  typedef struct packed {
    logic [RF_DEPTH-1:0] read_a;
    logic [RF_DEPTH-1:0] read_b;
    logic                a_in;
    logic                b_rf;
    logic                b_const;
    logic                b_in;
  } slice_select_t;

  // ONE and the SIGN words have bits in the top slice alone
  typedef struct packed {
    logic a_one;
    logic b_sign;
  } top_select_t;

  // verilator lint_off UNUSEDSIGNAL
  function automatic slice_select_t decode_slice(uinst_t word);
    slice_select_t select;
    select.read_a = RF_DEPTH'(1) << word.srca;
    select.read_b = RF_DEPTH'(1) << word.srcb;
    select.a_in = word.asel[3] & word.asel[0];
    select.b_rf = word.bsel == BSEL_RF;
    select.b_const = word.bsel == BSEL_CONST;
    select.b_in = word.bsel == BSEL_IN;
    return select;
  endfunction

  function automatic top_select_t decode_top(uinst_t word);
    top_select_t select;
    select.a_one = word.asel[3] & !word.asel[0];
    select.b_sign = word.bsel == BSEL_SIGN;
    return select;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // The copies have equal inputs and are kept apart on purpose, one beside each slice of the
  // read multiplexers, so keep stops synthesis from merging them into one register.
  slice_select_t [SLICES-1:0] selects;
  top_select_t   top_select;

  (* keep *)
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      selects[slice] <= decode_slice(uinst_next);
    end
  end

  always_ff @(posedge clk) begin
    top_select <= decode_top(uinst_next);
  end

  // Register file
  logic [DW-1:0]      registers [RF_DEPTH];
  logic [DW-1:0]      rf_read_b;
  logic               rf_write;
  logic [RADDR_W-1:0] rf_write_addr;
  logic [DW-1:0]      rf_write_data;

  always_comb begin
    rf_read_a = '0;
    rf_read_b = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int word = 0; word < RF_DEPTH; word++) begin
        rf_read_a[slice*SLICE_BITS +: SLICE_BITS] |=
          registers[word][slice*SLICE_BITS +: SLICE_BITS] & {SLICE_BITS{selects[slice].read_a[word]}};
        rf_read_b[slice*SLICE_BITS +: SLICE_BITS] |=
          registers[word][slice*SLICE_BITS +: SLICE_BITS] & {SLICE_BITS{selects[slice].read_b[word]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rf_write) begin
      registers[rf_write_addr] <= rf_write_data;
    end
  end

  // Operand selection. The exchange gives zero when A is not a lane word.
  logic [DW-1:0] const_word;
  logic [DW-1:0] select_a;
  logic [DW-1:0] select_b;

  pose_const_rom #(.INDEX(INDEX)) u_constants (
    .index(uinst.srcb),
    .data (const_word)
  );

  always_comb begin
    select_a = operand_a;
    for (int slice = 0; slice < SLICES; slice++) begin
      select_a[slice*SLICE_BITS +: SLICE_BITS] |=
        in_word[slice*SLICE_BITS +: SLICE_BITS] & {SLICE_BITS{selects[slice].a_in}};
    end
    select_a |= ONE & {DW{top_select.a_one}};
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      select_b[slice*SLICE_BITS +: SLICE_BITS] =
        (rf_read_b[slice*SLICE_BITS +: SLICE_BITS] & {SLICE_BITS{selects[slice].b_rf}}) |
        (const_word[slice*SLICE_BITS +: SLICE_BITS] & {SLICE_BITS{selects[slice].b_const}}) |
        (in_word[slice*SLICE_BITS +: SLICE_BITS] & {SLICE_BITS{selects[slice].b_in}});
    end
    // -ONE is ONE with the sign bit set
    select_b |= (ONE | {rf_read_b[DW-1], (DW-1)'(0)}) & {DW{top_select.b_sign}};
  end

  // Issue decode
  stage_flags_t  issue_flags;
  stage_fields_t issue_fields;
  stage_shift_t  issue_shift;

  always_comb begin
    issue_flags.accumulate = (uinst.op == OP_MUL) | (uinst.op == OP_MAC) | (uinst.op == OP_MSU);
    issue_flags.load = uinst.op == OP_MUL;
    issue_flags.subtract = uinst.op == OP_MSU;
    issue_flags.sete = uinst.op == OP_SETE;
    issue_flags.wb = uinst.wb;
    issue_flags.emit = uinst.wb & uinst.emit;
    issue_fields.dst = uinst.dst;
    issue_fields.tag = uinst.tag;
    issue_shift.use_e = uinst.use_e;
    issue_shift.biased = 8'(signed'(uinst.shift)) + 8'sd24;
  end

  // Pipeline control
  stage_flags_t  flags [1:3];
  stage_fields_t fields [1:3];
  stage_shift_t  shifts [1:2];
  logic [EW-1:0] sete_value [2:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '{default: '0};
    end
    else begin
      flags[1] <= issue_flags;
      flags[2] <= flags[1];
      flags[3] <= flags[2];
    end
  end

  always_ff @(posedge clk) begin
    fields[1] <= issue_fields;
    fields[2] <= fields[1];
    fields[3] <= fields[2];
    shifts[1] <= issue_shift;
    shifts[2] <= shifts[1];
  end

  // Multiply
  logic [DW-1:0] factor_a;
  logic [DW-1:0] factor_b;
  logic [PW-1:0] product;

  always_ff @(posedge clk) begin
    factor_a <= select_a;
    factor_b <= select_b;
    sete_value[2] <= factor_a[EW-1:0];
    sete_value[3] <= sete_value[2];
  end

  lane_multiplier u_multiplier (
    .clk         (clk),
    .multiplicand(factor_a),
    .multiplier  (factor_b),
    .invert      (flags[2].subtract),
    .product     (product)
  );

  // Exponent. E changes at the end of a SETE's accumulate cycle and at the end of a
  // reciprocal result cycle.
  logic [EW-1:0] exponent;
  logic [EW-1:0] exponent_base;
  logic [EW-1:0] exponent_stepped;
  logic          rcp_hit;

  assign rcp_hit = rcp_valid & rcp_tag[RADDR_W + INDEX];
  assign exponent_base = flags[3].sete ? sete_value[3] : exponent;
  assign exponent_stepped = exponent_base + rcp_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= '0;
    end
    else if (rcp_hit) begin
      exponent <= exponent_stepped;
    end
    else begin
      exponent <= exponent_base;
    end
  end

  // Window amount for the instruction entering the accumulate cycle. It is formed a
  // cycle early from the E that the accumulate cycle will see, once with and once
  // without a reciprocal step, so that the broadcast only picks the result.
  function automatic logic [6:0] clamp_amount(logic signed [8:0] amount);
    if (amount < 9'sd0) begin
      return '0;
    end
    if (amount > 9'(AMOUNT_MAX)) begin
      return 7'(AMOUNT_MAX);
    end
    return 7'(amount);
  endfunction

  logic signed [8:0] amount_held;
  logic signed [8:0] amount_stepped;
  logic [6:0]        window_amount;

  assign amount_held = 9'(signed'(shifts[2].biased)) + (shifts[2].use_e ? 9'(signed'(exponent_base)) : 9'sd0);
  assign amount_stepped = 9'(signed'(shifts[2].biased)) + (shifts[2].use_e ? 9'(signed'(exponent_stepped)) : 9'sd0);

  always_ff @(posedge clk) begin
    window_amount <= rcp_hit ? clamp_amount(amount_stepped) : clamp_amount(amount_held);
  end

  // Accumulate. A MUL starts from the rounding constant 2^(s-1), which sits at bit
  // window_amount - DW - 1 for 1 <= s <= AW.
  logic [AW-1:0] accumulator;
  logic [AW-1:0] round_constant;
  logic [AW-1:0] acc_base;
  logic [AW-1:0] acc_next;

  always_comb begin
    for (int position = 0; position < AW; position++) begin
      round_constant[position] = flags[3].load & (window_amount == 7'(position + DW + 1));
    end
  end

  assign acc_base = (accumulator & {AW{!flags[3].load}}) | round_constant;

  // The product arrives inverted for MSU, and the carry-in completes its negation.
  assign acc_next = acc_base + AW'(signed'(product)) + AW'(flags[3].subtract);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end
    else if (flags[3].accumulate) begin
      accumulator <= acc_next;
    end
  end

  // Writeback
  logic               wb_valid;
  logic               wb_emit;
  logic [RADDR_W-1:0] wb_dst;
  logic [5:0]         wb_tag;
  logic [DW-1:0]      wb_word;
  logic               wb_clamped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_emit <= 1'b0;
    end
    else begin
      wb_valid <= flags[3].wb;
      wb_emit <= flags[3].emit;
    end
  end

  always_ff @(posedge clk) begin
    wb_dst <= fields[3].dst;
    wb_tag <= fields[3].tag;
  end

  // The window registers its own decoded copy of the amount
  lane_window u_window (
    .clk        (clk),
    .amount_next(window_amount),
    .accumulator(accumulator),
    .word       (wb_word),
    .clamped    (wb_clamped)
  );

  // A reciprocal result takes the write port. The assembler keeps lane writebacks
  // out of that cycle.
  always_comb begin
    if (rcp_hit) begin
      rf_write = 1'b1;
      rf_write_addr = rcp_tag[RADDR_W-1:0];
      rf_write_data = rcp_mant;
    end
    else begin
      rf_write = wb_valid;
      rf_write_addr = wb_dst;
      rf_write_data = wb_word;
    end
  end

  // Emit bus and saturation pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      emit_tag <= '0;
      saturated <= 1'b0;
    end
    else begin
      emit_valid <= wb_emit;
      saturated <= wb_valid & wb_clamped;
      if (wb_emit) begin
        emit_tag <= wb_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_emit) begin
      emit_data <= wb_word;
    end
  end

  // Select checks
  // The selects are unknown from reset to the first lane clock edge, which loads them together with
  // uinst, so the checks start after that edge. Only the assertions read selects_loaded, and synthesis
  // removes it.
  logic selects_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selects_loaded <= 1'b0;
    end
    else begin
      selects_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      assert (!selects_loaded || selects[slice] === decode_slice(uinst))
        else $error("lane %0d: selects of slice %0d differ from the decode of uinst", INDEX, slice);
    end
    assert (!selects_loaded || top_select === decode_top(uinst))
      else $error("lane %0d: ONE and SIGN selects differ from the decode of uinst", INDEX);
    assert (!selects_loaded || (rf_read_a === registers[uinst.srca] && rf_read_b === registers[uinst.srcb]))
      else $error("lane %0d: a read port differs from R[srca] or R[srcb]", INDEX);
  end

endmodule
