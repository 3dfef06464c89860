// Matcher on its gated clock beside a copy whose gate test enable is inverted
module gate_match_pair (
  input logic        clk,
  input logic        rst_n,
  input logic        rst_sync_n,
  input logic        payload_valid,
  input logic [35:0] payload,
  input logic [5:0]  max_distance,
  input logic [10:0] code_count,
  input logic        engine_idle,
  input logic        dict_req,
  input logic        dict_req_write,
  input logic [9:0]  dict_req_index,
  input logic [39:0] dict_req_wdata,
  input logic [39:0] dict_rdata,
  output logic       outputs_equal,
  output logic       state_equal
);

  // Clock gates. The kit's cell latches its enable while clk is low. With scan_en and scan_mode low the
  // design's test enable is 0 and the mutant's is 1.
  logic enable;
  logic enable_latched;
  logic gated_clk;
  logic mutant_enable;
  logic mutant_enable_latched;
  logic mutant_gated_clk;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | 1'b0;
      mutant_enable_latched = mutant_enable | 1'b1;
    end
  end

  assign gated_clk = clk & enable_latched;
  assign mutant_gated_clk = clk & mutant_enable_latched;

  // Matchers
  logic [113:0] outputs;
  logic [113:0] mutant_outputs;

  code_matcher u_matcher (
    .clk(gated_clk), .clk_free(clk), .rst_n(rst_n), .rst_sync_n(rst_sync_n), .clk_en(enable),
    .payload_valid(payload_valid), .payload(payload), .max_distance(max_distance), .code_count(code_count),
    .engine_idle(engine_idle), .dict_req(dict_req), .dict_req_write(dict_req_write),
    .dict_req_index(dict_req_index), .dict_req_wdata(dict_req_wdata), .dict_ack(outputs[0]),
    .dict_ack_error(outputs[1]), .dict_ack_rdata(outputs[41:2]), .dict_cs(outputs[42]), .dict_we(outputs[43]),
    .dict_addr(outputs[53:44]), .dict_wdata(outputs[93:54]), .dict_rdata(dict_rdata),
    .match_valid(outputs[94]), .match_found(outputs[95]), .match_code(outputs[105:96]),
    .match_rotation(outputs[107:106]), .match_distance(outputs[113:108]));

  code_matcher u_mutant_matcher (
    .clk(mutant_gated_clk), .clk_free(clk), .rst_n(rst_n), .rst_sync_n(rst_sync_n), .clk_en(mutant_enable),
    .payload_valid(payload_valid), .payload(payload), .max_distance(max_distance), .code_count(code_count),
    .engine_idle(engine_idle), .dict_req(dict_req), .dict_req_write(dict_req_write),
    .dict_req_index(dict_req_index), .dict_req_wdata(dict_req_wdata), .dict_ack(mutant_outputs[0]),
    .dict_ack_error(mutant_outputs[1]), .dict_ack_rdata(mutant_outputs[41:2]), .dict_cs(mutant_outputs[42]),
    .dict_we(mutant_outputs[43]), .dict_addr(mutant_outputs[53:44]), .dict_wdata(mutant_outputs[93:54]),
    .dict_rdata(dict_rdata), .match_valid(mutant_outputs[94]), .match_found(mutant_outputs[95]),
    .match_code(mutant_outputs[105:96]), .match_rotation(mutant_outputs[107:106]),
    .match_distance(mutant_outputs[113:108]));

  assign outputs_equal = (mutant_outputs == outputs) && (mutant_enable == enable);

  // Induction strengthening. The comparison stages load on every gated edge, so while the matcher is
  // idle they differ. A scan loads them again before the running best reads them.
  assign state_equal = (u_mutant_matcher.busy == u_matcher.busy)
    && (u_mutant_matcher.step == u_matcher.step)
    && (u_mutant_matcher.port_ready == u_matcher.port_ready)
    && (u_mutant_matcher.port_idle == u_matcher.port_idle)
    && (u_mutant_matcher.access_pending == u_matcher.access_pending)
    && (u_mutant_matcher.access_served == u_matcher.access_served)
    && (u_mutant_matcher.access_read == u_matcher.access_read)
    && (u_mutant_matcher.payload_word == u_matcher.payload_word)
    && (u_mutant_matcher.compare_count == u_matcher.compare_count)
    && (u_mutant_matcher.distance_limit == u_matcher.distance_limit)
    && (u_mutant_matcher.best_any == u_matcher.best_any)
    && (u_mutant_matcher.best_distance == u_matcher.best_distance)
    && (u_mutant_matcher.best_code == u_matcher.best_code)
    && (u_mutant_matcher.best_rotation == u_matcher.best_rotation)
    && (!u_matcher.busy || (u_mutant_matcher.group_count == u_matcher.group_count))
    && (!u_matcher.busy || (u_matcher.step < 11'd1) || (u_mutant_matcher.distance == u_matcher.distance))
    && (!u_matcher.busy || (u_matcher.step < 11'd2)
        || ((u_mutant_matcher.word_distance == u_matcher.word_distance)
            && (u_mutant_matcher.word_rotation == u_matcher.word_rotation)));

endmodule
