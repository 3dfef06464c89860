// Proof obligation for moment_quiet_pair
module moment_quiet_check (
  input         clk,
  input         rst_n,
  input         admit,
  input         admit_buf,
  input  [9:0]  admit_len,
  input  [35:0] admit_corners,
  input  [31:0] cbuf0_rdata,
  input  [31:0] cbuf1_rdata
);
  wire quiet;
  wire admit_allowed;
  moment_quiet_pair u_pair (.clk(clk), .rst_n(rst_n), .admit(admit), .admit_buf(admit_buf), .admit_len(admit_len),
    .admit_corners(admit_corners), .cbuf0_rdata(cbuf0_rdata), .cbuf1_rdata(cbuf1_rdata), .admit_allowed(admit_allowed), .quiet(quiet));
  always @* begin
    assume (!admit || admit_allowed);
    assert (quiet);
  end
endmodule
