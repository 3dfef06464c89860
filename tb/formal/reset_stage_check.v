// Proof obligations for reset_stage_pair
module reset_stage_check (
  input         clk,
  input         rst_n,
  input         presetn,
  input         cfg_req,
  input  [2:0]  cfg_req_kind,
  input  [9:0]  cfg_req_index,
  input  [95:0] cfg_req_data,
  input         engine_idle,
  input  [15:0] candidate_count,
  input  [15:0] record_count,
  input  [15:0] late_count,
  input         payload_valid,
  input  [35:0] payload,
  input  [39:0] dict_rdata
);
  wire payload_allowed;
  wire outputs_equal;
  wire state_equal;

  reset_stage_pair u_pair (
    .clk(clk), .rst_n(rst_n), .presetn(presetn), .cfg_req(cfg_req), .cfg_req_kind(cfg_req_kind),
    .cfg_req_index(cfg_req_index), .cfg_req_data(cfg_req_data), .engine_idle(engine_idle),
    .candidate_count(candidate_count), .record_count(record_count), .late_count(late_count),
    .payload_valid(payload_valid), .payload(payload), .dict_rdata(dict_rdata),
    .payload_allowed(payload_allowed), .outputs_equal(outputs_equal), .state_equal(state_equal));

  always @* begin
    assume (payload_allowed);
    assert (outputs_equal);
    assert (state_equal);
  end
endmodule
