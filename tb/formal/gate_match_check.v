// Proof obligations for gate_match_pair, with clk as a signal of the global clock
module gate_match_check (
  input         clk,
  input         rst_n,
  input         rst_sync_n,
  input         payload_valid,
  input  [35:0] payload,
  input  [5:0]  max_distance,
  input  [10:0] code_count,
  input         engine_idle,
  input         dict_req,
  input         dict_req_write,
  input  [9:0]  dict_req_index,
  input  [39:0] dict_req_wdata,
  input  [39:0] dict_rdata
);
  wire outputs_equal;
  wire state_equal;

  gate_match_pair u_pair (
    .clk(clk), .rst_n(rst_n), .rst_sync_n(rst_sync_n), .payload_valid(payload_valid), .payload(payload),
    .max_distance(max_distance), .code_count(code_count), .engine_idle(engine_idle), .dict_req(dict_req),
    .dict_req_write(dict_req_write), .dict_req_index(dict_req_index), .dict_req_wdata(dict_req_wdata),
    .dict_rdata(dict_rdata), .outputs_equal(outputs_equal), .state_equal(state_equal));

  // clk toggles on every step. The inputs come from clk flip-flops and change only with a rising edge,
  // rst_n may also fall between edges, and the macro's read data may change at any step.
  wire [139:0] inputs = {rst_sync_n, payload_valid, payload, max_distance, code_count, engine_idle, dict_req,
                         dict_req_write, dict_req_index, dict_req_wdata};
  reg          started = 1'b0;
  reg          previous_clk;
  reg          previous_rst_n;
  reg  [139:0] previous_inputs;
  wire         rising = clk && !previous_clk;

  always @($global_clock) begin
    started <= 1'b1;
    previous_clk <= clk;
    previous_rst_n <= rst_n;
    previous_inputs <= inputs;
  end

  always @* begin
    if (started) begin
      assume (clk != previous_clk);
      if (!rising) begin
        assume (inputs == previous_inputs);
        assume (!rst_n || previous_rst_n);
      end
    end
    assert (outputs_equal);
    assert (state_equal);
  end
endmodule
