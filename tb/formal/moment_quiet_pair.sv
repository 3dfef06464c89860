// Moment accumulator state whenever its clock gate is closed
module moment_quiet_pair
  import fpe_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           admit,
  input  logic           admit_buf,
  input  logic [9:0]     admit_len,
  input  logic [4*9-1:0] admit_corners,
  input  logic [31:0]    cbuf0_rdata,
  input  logic [31:0]    cbuf1_rdata,
  output logic           admit_allowed,
  output logic           quiet
);
  logic                  clk_en;
  logic [1:0]            cbuf_re;
  logic [8:0]            cbuf_raddr;
  logic [1:0]            cbuf_release;
  logic                  mom_valid;
  logic [LANES*9*DW-1:0] mom_bank;

  moment_accumulator u_moment (
    .clk(clk), .rst_n(rst_n), .admit(admit), .admit_buf(admit_buf), .admit_len(admit_len),
    .admit_corners(admit_corners), .clk_en(clk_en), .cbuf_re(cbuf_re), .cbuf_raddr(cbuf_raddr),
    .cbuf0_rdata(cbuf0_rdata), .cbuf1_rdata(cbuf1_rdata), .cbuf_release(cbuf_release),
    .mom_valid(mom_valid), .mom_bank(mom_bank));

  // Admission spacing, INTERVAL cycles at least
  logic [10:0] since_admit = 11'd2047;

  always_ff @(posedge clk) begin
    if (admit) begin
      since_admit <= 11'd0;
    end else if (since_admit != 11'd2047) begin
      since_admit <= since_admit + 11'd1;
    end
  end

  assign admit_allowed = since_admit >= 11'(INTERVAL - 1);

  // Pass schedule
  localparam int FIRST_JOB = T_MOM_DONE - 1 - 4 * 12;
  localparam int LAST_READ = T_MOM_START + MAX_POINTS - 1;

  logic [9:0] c;
  logic       schedule;

  assign c = u_moment.cycle;

  assign schedule =
    (!u_moment.run || ((c >= 10'(T_MOM_START)) && (c <= 10'(T_MOM_DONE))
                  && (u_moment.slot == 9'(c - 10'(T_MOM_START)))
                  && (11'(c) == since_admit + 11'(T_MOM_START))))
    && (u_moment.reading == (u_moment.run && (c <= 10'(LAST_READ))))
    && (u_moment.reading == (cbuf_re != 2'b00))
    && ((cbuf_release == '0) || (u_moment.run && (c == 10'(LAST_READ + 1))))
    && ((u_moment.tag_side[0] == '0) || (u_moment.run && (c <= 10'(LAST_READ + 1))))
    && ((u_moment.tag_side[1] == '0) || (u_moment.run && (c <= 10'(LAST_READ + 2))))
    && ((u_moment.offset_side == '0) || (u_moment.run && (c <= 10'(LAST_READ + 3))))
    && ((u_moment.square_side == '0) || (u_moment.run && (c <= 10'(LAST_READ + 4))))
    && ((u_moment.tag_origin == '0) || u_moment.run)
    && (u_moment.job_active == (u_moment.run && (c >= 10'(FIRST_JOB)) && (c <= 10'(FIRST_JOB + 47))))
    && (!u_moment.job_active || (c < 10'(FIRST_JOB + 0)) || (c >= 10'(FIRST_JOB + 12))
        || ((u_moment.job_index == 2'd0) && (u_moment.job_step == 4'(c - 10'(FIRST_JOB + 0)))))
    && (!u_moment.job_active || (c < 10'(FIRST_JOB + 12)) || (c >= 10'(FIRST_JOB + 24))
        || ((u_moment.job_index == 2'd1) && (u_moment.job_step == 4'(c - 10'(FIRST_JOB + 12)))))
    && (!u_moment.job_active || (c < 10'(FIRST_JOB + 24)) || (c >= 10'(FIRST_JOB + 36))
        || ((u_moment.job_index == 2'd2) && (u_moment.job_step == 4'(c - 10'(FIRST_JOB + 24)))))
    && (!u_moment.job_active || (c < 10'(FIRST_JOB + 36)) || (c >= 10'(FIRST_JOB + 48))
        || ((u_moment.job_index == 2'd3) && (u_moment.job_step == 4'(c - 10'(FIRST_JOB + 36)))))
    && (u_moment.result_pending == (u_moment.run && ((c == 10'(FIRST_JOB + 12)) || (c == 10'(FIRST_JOB + 24))
                                          || (c == 10'(FIRST_JOB + 36)) || (c == 10'(FIRST_JOB + 48)))))
    && (!u_moment.result_pending || (u_moment.result_last == (c == 10'(FIRST_JOB + 48))))
    && (mom_valid == (u_moment.run && (c == 10'(T_MOM_DONE))));

  // With the gate closed no pass is under way and every tag, job flag and pulse is clear
  assign quiet = schedule && (clk_en || (!u_moment.reading && (cbuf_re == '0) && (cbuf_release == '0)
    && (u_moment.tag_side[0] == '0) && (u_moment.tag_side[1] == '0) && (u_moment.tag_origin == '0)
    && (u_moment.offset_side == '0) && (u_moment.square_side == '0) && !u_moment.job_active
    && !u_moment.result_pending && !mom_valid));
endmodule
