// Operand A exchange between lanes and reciprocal operand selection
//
// Each destination lane's word is selected by that lane's copy of uinst.asel, and the
// reciprocal operand by lane 0's copy of uinst.rlane; every copy equals the sequencer's
// uinst in every cycle.
module operand_exchange
  import fpe_pkg::*;
(
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LANES*4-1:0]  lane_asel,
  input  logic [LANES*2-1:0]  lane_rlane,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LANES*DW-1:0] rf_read_a,
  output logic [LANES*DW-1:0] operand_a,
  output logic [DW-1:0]       rcp_operand
);

  localparam int LANE_W = $clog2(LANES);

  logic [DW-1:0] lane_word [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_word
    assign lane_word[lane] = rf_read_a[lane*DW +: DW];
  end

  // asel 0 to 3 counts from the own lane, 4 to 7 names the lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    logic [1:0]        distance;
    logic [LANE_W-1:0] source;

    logic [2:0]        asel;

    assign asel = lane_asel[lane*4 +: 3];
    assign distance = asel[1:0];

    always_comb begin
      if (asel[2]) begin
        source = LANE_W'(int'(distance) % LANES);
      end
      else begin
        source = LANE_W'((lane + int'(distance)) % LANES);
      end
    end

    assign operand_a[lane*DW +: DW] = lane_word[source];
  end

  assign rcp_operand = lane_word[int'(lane_rlane[1:0]) % LANES];

endmodule
