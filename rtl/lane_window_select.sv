// Register for one copy of the lane window selects
module lane_window_select #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] next,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= next;
  end

endmodule
