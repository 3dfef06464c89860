// Lane state whenever the lane clock gate is closed, with the sequencer and reciprocal unit that drive it
module lanes_quiet_pair
  import fpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  admit,
  input  logic [4*DW-1:0]       intrinsics,
  input  logic                  mom_valid,
  input  logic [LANES*9*DW-1:0] mom_bank,
  input  logic [DW-1:0]         rcp_operand,
  input  logic [DW-1:0]         operand_a,
  output logic                  quiet
);

  uinst_t              uinst_next;
  logic [LANES*DW-1:0] in_data;
  logic                rcp_start;
  logic                rcp_func;
  logic [8:0]          rcp_tag;
  logic                lanes_clk_en;
  logic                busy;
  logic                done;

  pose_sequencer u_sequencer (
    .clk(clk), .rst_n(rst_n), .admit(admit), .intrinsics(intrinsics), .mom_valid(mom_valid),
    .mom_bank(mom_bank), .uinst_next(uinst_next), .in_data(in_data), .rcp_start(rcp_start),
    .rcp_func(rcp_func), .rcp_tag(rcp_tag), .lanes_clk_en(lanes_clk_en), .busy(busy), .done(done));

  logic          rcp_valid;
  logic [DW-1:0] rcp_mant;
  logic [EW-1:0] rcp_shift;
  logic [8:0]    rcp_tag_out;
  logic          rcp_degenerate;

  recip_unit u_recip (
    .clk(clk), .rst_n(rst_n), .start(rcp_start), .func(rcp_func), .operand(rcp_operand), .tag(rcp_tag),
    .valid(rcp_valid), .mant(rcp_mant), .shift(rcp_shift), .tag_out(rcp_tag_out),
    .degenerate(rcp_degenerate));

  logic [DW-1:0] rf_read_a;
  logic          emit_valid;
  logic [5:0]    emit_tag;
  logic [DW-1:0] emit_data;
  logic          saturated;

  mac_lane #(.INDEX(0)) u_lane (
    .clk(clk), .rst_n(rst_n), .uinst_next(uinst_next), .in_word(in_data[DW-1:0]), .rf_read_a(rf_read_a),
    .operand_a(operand_a), .rcp_valid(rcp_valid), .rcp_mant(rcp_mant), .rcp_shift(rcp_shift),
    .rcp_tag(rcp_tag_out), .emit_valid(emit_valid), .emit_tag(emit_tag), .emit_data(emit_data),
    .saturated(saturated));

  // Every lane takes the same instruction word and holds the same flags, and a reciprocal result
  // reaches a lane only through rcp_valid, so one lane stands for all four
  assign quiet = lanes_clk_en || ((uinst_next == '0) && (u_lane.uinst == '0) && (u_lane.flags[1] == '0)
    && (u_lane.flags[2] == '0) && (u_lane.flags[3] == '0) && !u_lane.wb_valid && !u_lane.wb_emit
    && !emit_valid && !saturated && !rcp_valid);

endmodule
