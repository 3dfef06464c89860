// Reset synchronizer, crossing and matcher beside a copy whose synchronizer carries a mutant
module reset_stage_pair
  import fpe_pkg::*;
(
  input logic            clk,
  input logic            rst_n,
  input logic            presetn,
  input logic            cfg_req,
  input logic [2:0]      cfg_req_kind,
  input logic [9:0]      cfg_req_index,
  input logic [4*DW-1:0] cfg_req_data,
  input logic            engine_idle,
  input logic [15:0]     candidate_count,
  input logic [15:0]     record_count,
  input logic [15:0]     late_count,
  input logic            payload_valid,
  input logic [35:0]     payload,
  input logic [39:0]     dict_rdata,
  output logic           payload_allowed,
  output logic           outputs_equal,
  output logic           state_equal
);

  // Resets
  logic rst_clk_n;
  logic rst_clk_sync_n;
  logic mutant_rst_clk_n;
  logic mutant_rst_clk_sync_n;

  reset_sync u_rst_clk (
    .clk(clk), .rst_n(rst_n), .scan_mode(1'b0), .rst_async_n(rst_clk_n), .rst_sync_n(rst_clk_sync_n));

  reset_sync_mutant u_mutant_rst_clk (
    .clk(clk), .rst_n(rst_n), .scan_mode(1'b0), .rst_async_n(mutant_rst_clk_n),
    .rst_sync_n(mutant_rst_clk_sync_n));

  // Crossing. The proof script cuts request and the payload registers to free values, which covers
  // every pclk rate and phase, so the pclk half here is only a stand-in on clk.
  logic            engine_enable;
  logic [5:0]      max_distance;
  logic [10:0]     code_count;
  logic [4*DW-1:0] intrinsics;
  logic            cfg_ack;
  logic            cfg_ack_error;
  logic [39:0]     cfg_ack_data;
  logic            dict_req;
  logic            dict_req_write;
  logic [9:0]      dict_req_index;
  logic [39:0]     dict_req_wdata;
  logic            dict_ack;
  logic            dict_ack_error;
  logic [39:0]     dict_ack_rdata;

  config_sync u_config_sync (
    .pclk(clk), .prst_n(presetn), .cfg_req(cfg_req), .cfg_req_kind(cfg_req_kind),
    .cfg_req_index(cfg_req_index), .cfg_req_data(cfg_req_data), .cfg_ack(cfg_ack),
    .cfg_ack_error(cfg_ack_error), .cfg_ack_data(cfg_ack_data), .clk(clk), .rst_n(rst_clk_n),
    .engine_enable(engine_enable), .max_distance(max_distance), .code_count(code_count),
    .intrinsics(intrinsics), .engine_idle(engine_idle), .candidate_count(candidate_count),
    .record_count(record_count), .late_count(late_count), .dict_req(dict_req),
    .dict_req_write(dict_req_write), .dict_req_index(dict_req_index), .dict_req_wdata(dict_req_wdata),
    .dict_ack(dict_ack), .dict_ack_error(dict_ack_error), .dict_ack_rdata(dict_ack_rdata));

  // Matchers
  logic        clk_en;
  logic        dict_cs;
  logic        dict_we;
  logic [9:0]  dict_addr;
  logic [39:0] dict_wdata;
  logic        match_valid;
  logic        match_found;
  logic [9:0]  match_code;
  logic [1:0]  match_rotation;
  logic [5:0]  match_distance;

  code_matcher u_matcher (
    .clk(clk), .clk_free(clk), .rst_n(rst_clk_n), .rst_sync_n(rst_clk_sync_n), .clk_en(clk_en),
    .payload_valid(payload_valid), .payload(payload), .max_distance(max_distance), .code_count(code_count),
    .engine_idle(engine_idle), .dict_req(dict_req), .dict_req_write(dict_req_write),
    .dict_req_index(dict_req_index), .dict_req_wdata(dict_req_wdata), .dict_ack(dict_ack),
    .dict_ack_error(dict_ack_error), .dict_ack_rdata(dict_ack_rdata), .dict_cs(dict_cs), .dict_we(dict_we),
    .dict_addr(dict_addr), .dict_wdata(dict_wdata), .dict_rdata(dict_rdata), .match_valid(match_valid),
    .match_found(match_found), .match_code(match_code), .match_rotation(match_rotation),
    .match_distance(match_distance));

  logic        mutant_clk_en;
  logic        mutant_dict_ack;
  logic        mutant_dict_ack_error;
  logic [39:0] mutant_dict_ack_rdata;
  logic        mutant_dict_cs;
  logic        mutant_dict_we;
  logic [9:0]  mutant_dict_addr;
  logic [39:0] mutant_dict_wdata;
  logic        mutant_match_valid;
  logic        mutant_match_found;
  logic [9:0]  mutant_match_code;
  logic [1:0]  mutant_match_rotation;
  logic [5:0]  mutant_match_distance;

  code_matcher u_mutant_matcher (
    .clk(clk), .clk_free(clk), .rst_n(mutant_rst_clk_n), .rst_sync_n(mutant_rst_clk_sync_n),
    .clk_en(mutant_clk_en), .payload_valid(payload_valid), .payload(payload), .max_distance(max_distance),
    .code_count(code_count), .engine_idle(engine_idle), .dict_req(dict_req), .dict_req_write(dict_req_write),
    .dict_req_index(dict_req_index), .dict_req_wdata(dict_req_wdata), .dict_ack(mutant_dict_ack),
    .dict_ack_error(mutant_dict_ack_error), .dict_ack_rdata(mutant_dict_ack_rdata), .dict_cs(mutant_dict_cs),
    .dict_we(mutant_dict_we), .dict_addr(mutant_dict_addr), .dict_wdata(mutant_dict_wdata),
    .dict_rdata(dict_rdata), .match_valid(mutant_match_valid), .match_found(mutant_match_found),
    .match_code(mutant_match_code), .match_rotation(mutant_match_rotation),
    .match_distance(mutant_match_distance));

  // Payload timing. payload_valid is a sampler flip-flop cleared by rst_clk_n, and it rises 154 cycles
  // after a tag 18 at the earliest. We allow it 8 cycles after the release.
  logic [3:0] since_release = 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      since_release <= 4'd0;
    end else if (since_release != 4'd15) begin
      since_release <= since_release + 4'd1;
    end
  end

  assign payload_allowed = !payload_valid || (rst_clk_n && (since_release >= 4'd8));

  // Ports
  assign outputs_equal = (mutant_rst_clk_n == rst_clk_n)
    && (mutant_clk_en == clk_en)
    && (mutant_dict_ack == dict_ack)
    && (mutant_dict_ack_error == dict_ack_error)
    && (mutant_dict_ack_rdata == dict_ack_rdata)
    && (mutant_dict_cs == dict_cs)
    && (mutant_dict_we == dict_we)
    && (mutant_dict_addr == dict_addr)
    && (mutant_dict_wdata == dict_wdata)
    && (mutant_match_valid == match_valid)
    && (mutant_match_found == match_found)
    && (mutant_match_code == match_code)
    && (mutant_match_rotation == match_rotation)
    && (mutant_match_distance == match_distance);

  // Induction strengthening
  logic matchers_equal;
  logic port_equal;
  logic crossing_quiet;

  assign matchers_equal = (u_mutant_matcher.busy == u_matcher.busy)
    && (u_mutant_matcher.step == u_matcher.step)
    && (u_mutant_matcher.access_pending == u_matcher.access_pending)
    && (u_mutant_matcher.access_served == u_matcher.access_served)
    && (u_mutant_matcher.access_read == u_matcher.access_read)
    && (u_mutant_matcher.payload_word == u_matcher.payload_word)
    && (u_mutant_matcher.compare_count == u_matcher.compare_count)
    && (u_mutant_matcher.distance_limit == u_matcher.distance_limit)
    && (u_mutant_matcher.group_count == u_matcher.group_count)
    && (u_mutant_matcher.distance == u_matcher.distance)
    && (u_mutant_matcher.word_distance == u_matcher.word_distance)
    && (u_mutant_matcher.word_rotation == u_matcher.word_rotation)
    && (u_mutant_matcher.best_any == u_matcher.best_any)
    && (u_mutant_matcher.best_distance == u_matcher.best_distance)
    && (u_mutant_matcher.best_code == u_matcher.best_code)
    && (u_mutant_matcher.best_rotation == u_matcher.best_rotation);

  // Once the design's port flops are out of their synchronous reset the two ports agree
  assign port_equal = !u_matcher.port_ready
    || (u_mutant_matcher.port_ready && (u_mutant_matcher.port_idle == u_matcher.port_idle));

  // While the synchronous reset is asserted or has just ended, the crossing has no transfer and the
  // matcher no scan
  assign crossing_quiet =
    (!(!u_matcher.port_ready || !u_rst_clk.assert_sync_stage2 || !u_rst_clk.assert_sync_stage1)
     || (!u_config_sync.ready && !u_config_sync.execute && !dict_req && !u_matcher.busy))
    && (u_rst_clk.assert_sync_stage1 || (since_release == 4'd0))
    && (u_rst_clk.assert_sync_stage2 || (since_release <= 4'd1))
    && (u_matcher.port_ready || (since_release <= 4'd2));

  assign state_equal = matchers_equal && port_equal && crossing_quiet;

endmodule
