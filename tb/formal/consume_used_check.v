// Proof obligations for consume_used_pair
module consume_used_check (
  input         clk,
  input         rst_n,
  input         emit_valid,
  input  [5:0]  emit_tag,
  input  [95:0] emit_data,
  input  [31:0] tbuf0_rdata,
  input  [31:0] tbuf1_rdata,
  input  [31:0] s_tile_tdata,
  input         s_tile_tvalid,
  input         s_tile_tlast,
  input         enable
);
  wire start_allowed;
  wire outputs_equal;
  wire state_equal;

  consume_used_pair u_pair (
    .clk(clk), .rst_n(rst_n), .emit_valid(emit_valid), .emit_tag(emit_tag), .emit_data(emit_data),
    .tbuf0_rdata(tbuf0_rdata), .tbuf1_rdata(tbuf1_rdata), .s_tile_tdata(s_tile_tdata),
    .s_tile_tvalid(s_tile_tvalid), .s_tile_tlast(s_tile_tlast), .enable(enable),
    .start_allowed(start_allowed), .outputs_equal(outputs_equal), .state_equal(state_equal));

  always @* begin
    assume (start_allowed);
    assert (outputs_equal);
    assert (state_equal);
  end
endmodule
