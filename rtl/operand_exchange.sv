// Operand A exchange between lanes and reciprocal operand selection
//
// Each destination lane takes R[srca] of one source lane, chosen by asel, and the
// reciprocal unit takes R[srca] of lane rlane. The selects are decoded one-hot from
// uinst_next a cycle ahead and registered here, at the lane clock like the lanes' copies
// of uinst, with one copy for each eight bits of the word. Only the pairs that the
// microprogram uses (exchange_pairs_pkg, generated with the microcode) have a select, and
// a destination whose A is ONE or IN gets zero.
module operand_exchange
  import fpe_pkg::*;
  import exchange_pairs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  uinst_t              uinst_next,
  input  logic [LANES*DW-1:0] rf_read_a,
  output logic [LANES*DW-1:0] operand_a,
  output logic [DW-1:0]       rcp_operand
);

  localparam int SLICE_BITS = 8;
  localparam int SLICES = DW / SLICE_BITS;

  typedef logic [LANES-1:0] lane_set_t;

  typedef struct packed {
    lane_set_t [LANES-1:0] source;
    lane_set_t             rcp;
  } exchange_select_t;

  // asel 0 to 3 counts from the destination lane, 4 to 7 names the source lane
  // verilator lint_off UNUSEDSIGNAL
  function automatic exchange_select_t decode_all(uinst_t word);
    exchange_select_t select;
    for (int lane = 0; lane < LANES; lane++) begin
      select.source[lane] = '0;
      if (!word.asel[3]) begin
        if (word.asel[2]) begin
          select.source[lane][int'(word.asel[1:0]) % LANES] = 1'b1;
        end
        else begin
          select.source[lane][(lane + int'(word.asel[1:0])) % LANES] = 1'b1;
        end
      end
    end
    select.rcp = '0;
    select.rcp[int'(word.rlane) % LANES] = 1'b1;
    return select;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  function automatic exchange_select_t decode_used(uinst_t word);
    exchange_select_t select;
    select = decode_all(word);
    for (int lane = 0; lane < LANES; lane++) begin
      select.source[lane] &= OPERAND_PAIRS[lane*LANES +: LANES];
    end
    select.rcp &= RCP_SOURCES;
    return select;
  endfunction

  // The copies have equal inputs and are kept apart on purpose, one beside each slice of the
  // multiplexers, so keep stops synthesis from merging them into one register.
  exchange_select_t [SLICES-1:0] selects;

  (* keep *)
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      selects[slice] <= decode_used(uinst_next);
    end
  end

  // Multiplexers. The pair masks take the inputs of unused pairs out at elaboration.
  always_comb begin
    operand_a = '0;
    rcp_operand = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int source = 0; source < LANES; source++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          operand_a[lane*DW + slice*SLICE_BITS +: SLICE_BITS] |=
            rf_read_a[source*DW + slice*SLICE_BITS +: SLICE_BITS] &
            {SLICE_BITS{selects[slice].source[lane][source] & OPERAND_PAIRS[lane*LANES + source]}};
        end
        rcp_operand[slice*SLICE_BITS +: SLICE_BITS] |=
          rf_read_a[source*DW + slice*SLICE_BITS +: SLICE_BITS] &
          {SLICE_BITS{selects[slice].rcp[source] & RCP_SOURCES[source]}};
      end
    end
  end

  // Select checks
  // The exchange keeps a copy of asel, rlane and op for the assertions alone, loaded like the lanes'
  // copies of uinst, and synthesis removes it. The selects are unknown until the first lane clock edge.
  logic       copy_loaded;
  logic [3:0] copy_op;
  logic [3:0] copy_asel;
  logic [1:0] copy_rlane;
  uinst_t     copy_word;
  logic       reads_a;
  logic       reads_rcp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_loaded <= 1'b0;
      copy_op <= '0;
      copy_asel <= '0;
      copy_rlane <= '0;
    end
    else begin
      copy_loaded <= 1'b1;
      copy_op <= uinst_next.op;
      copy_asel <= uinst_next.asel;
      copy_rlane <= uinst_next.rlane;
    end
  end

  always_comb begin
    copy_word = '0;
    copy_word.op = copy_op;
    copy_word.asel = copy_asel;
    copy_word.rlane = copy_rlane;
  end

  assign reads_a = (copy_op == OP_MUL) | (copy_op == OP_MAC) | (copy_op == OP_MSU) | (copy_op == OP_SETE);
  assign reads_rcp = (copy_op == OP_RCP) | (copy_op == OP_RSQ);

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      assert (!copy_loaded || selects[slice] === decode_used(copy_word))
        else $error("exchange: selects of slice %0d differ from the decode of uinst", slice);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      assert (!reads_a || (decode_all(copy_word).source[lane] & ~OPERAND_PAIRS[lane*LANES +: LANES]) == '0)
        else $error("exchange: asel %0d asks for a pair that the exchange leaves out, destination lane %0d",
                    copy_asel, lane);
    end
    assert (!reads_rcp || (decode_all(copy_word).rcp & ~RCP_SOURCES) == '0)
      else $error("exchange: rlane %0d gives no reciprocal operand", copy_rlane);
  end

endmodule
