// Proof obligation for lanes_quiet_pair
module lanes_quiet_check (
  input          clk,
  input          rst_n,
  input          admit,
  input  [95:0]  intrinsics,
  input          mom_valid,
  input  [863:0] mom_bank,
  input  [23:0]  rcp_operand,
  input  [23:0]  operand_a
);
  wire quiet;

  lanes_quiet_pair u_pair (
    .clk(clk), .rst_n(rst_n), .admit(admit), .intrinsics(intrinsics), .mom_valid(mom_valid),
    .mom_bank(mom_bank), .rcp_operand(rcp_operand), .operand_a(operand_a), .quiet(quiet));

  always @* assert (quiet);
endmodule
