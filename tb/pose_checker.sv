// Pose record, latency, admission and pose stream protocol checks
`timescale 1ns/1ps

module pose_checker
  import fpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_cnt_tvalid,
  input  logic        s_cnt_tready,
  input  logic        s_cnt_tlast,
  input  logic [63:0] m_pose_tdata,
  input  logic        m_pose_tvalid,
  input  logic        m_pose_tlast,
  input  logic        m_pose_tready
);

  localparam int REPORT_LIMIT = 20;
  localparam int LATE_SLACK = 1;

  // Largest max |R^T R - I| and |det R - 1| of a record that is neither degenerate nor saturated
  localparam real ROTATION_DEFECT = 1.0e-5;

  typedef struct {
    logic [63:0] beats [8];
    int          id;
    longint      admit_cycle;
    logic [15:0] seq;
    logic        stalled;
    logic        presented;
    longint      present_cycle;
    logic [7:0]  wrong_beats;
    logic [63:0] first_wrong;
    logic [63:0] beat0_seen;
    logic [63:0] beat0_expected;
    logic [63:0] seen [8];
  } record_t;

  typedef struct {
    logic [63:0] beats [8];
    int          id;
  } expected_t;

  expected_t   pending [$];
  record_t     inflight [$];

  longint      cycle = 0;
  int unsigned errors = 0;
  int unsigned records_checked = 0;
  int unsigned records_late = 0;
  int unsigned admissions = 0;
  int unsigned admissions_since_reset = 0;
  int unsigned records_since_reset = 0;
  int unsigned late_since_reset = 0;
  int unsigned stall_cycles = 0;
  int unsigned rotations_checked = 0;
  real         worst_rotation = 0.0;
  logic [15:0] seq = '0;
  longint      last_admit = -1;
  longint      min_spacing = 0;
  longint      max_spacing = 0;
  longint      min_latency = 0;
  longint      max_latency = 0;
  int unsigned beat_index = 0;
  longint      last_record_end = -1;
  logic        in_reset_seen = 1'b0;
  logic        check_enable = 1'b0;
  logic        dump = 1'b0;

  initial dump = $test$plusargs("dump");

  // Previous edge, for the stability checks
  logic        prev_valid = 1'b0;
  logic        prev_ready = 1'b0;
  logic        prev_last = 1'b0;
  logic [63:0] prev_data = '0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == REPORT_LIMIT + 1)
      $display("ERROR cycle %0d: further errors not shown", cycle);
  endfunction

  function automatic string beat0_fields(input logic [63:0] beat);
    return $sformatf("status 0x%03h found %0d code %0d q %0d distance %0d", beat[31:16], beat[50], beat[41:32],
                     beat[43:42], beat[49:44]);
  endfunction

  // One line for each wrong record: the beats that differ and the match fields
  function automatic void report_record(input record_t entry);
    string beats;
    beats = "";
    for (int i = 0; i < 8; i++)
      if (entry.wrong_beats[i])
        beats = {beats, $sformatf(" %0d", i)};
    if (entry.wrong_beats[0])
      fail($sformatf("candidate %0d seq %0d: record beats%s differ; beat 0 %s, expected %s", entry.id, entry.seq, beats,
                     beat0_fields(entry.beat0_seen), beat0_fields(entry.beat0_expected)));
    else
      fail($sformatf("candidate %0d seq %0d: record beats%s differ (first difference 0x%016h)", entry.id, entry.seq,
                     beats, entry.first_wrong));
  endfunction

  // R from beats 1 to 5 as read at the port, Q1.22, row by row
  function automatic void check_rotation(input record_t entry);
    real r [3][3];
    real product;
    real orthogonality;
    real determinant;
    real deviation;
    logic [31:0] word;
    if (entry.seen[0][16 + ST_DEGENERATE] || entry.seen[0][16 + ST_SATURATED])
      return;
    for (int i = 0; i < 9; i++) begin
      word = entry.seen[1 + i / 2][32 * (i % 2) +: 32];
      r[i / 3][i % 3] = $itor($signed(word)) / 4194304.0;
    end

    // R^T R against I
    orthogonality = 0.0;
    for (int j = 0; j < 3; j++)
      for (int k = 0; k < 3; k++) begin
        product = r[0][j] * r[0][k] + r[1][j] * r[1][k] + r[2][j] * r[2][k] - ((j == k) ? 1.0 : 0.0);
        if (product < 0.0)
          product = -product;
        if (product > orthogonality)
          orthogonality = product;
      end

    determinant = r[0][0] * (r[1][1] * r[2][2] - r[1][2] * r[2][1]) -
                  r[0][1] * (r[1][0] * r[2][2] - r[1][2] * r[2][0]) +
                  r[0][2] * (r[1][0] * r[2][1] - r[1][1] * r[2][0]);
    deviation = (determinant > 1.0) ? determinant - 1.0 : 1.0 - determinant;
    rotations_checked++;
    if (orthogonality > worst_rotation)
      worst_rotation = orthogonality;
    if (deviation > worst_rotation)
      worst_rotation = deviation;
    if (orthogonality > ROTATION_DEFECT || deviation > ROTATION_DEFECT)
      fail($sformatf("candidate %0d seq %0d: R is not a rotation, max |R^T R - I| %.3g, det R %.7f", entry.id, entry.seq,
                     orthogonality, determinant));
  endfunction

  // Expected records, in the order in which their contours are sent
  function automatic void expect_record(input logic [63:0] beats [8], input int id);
    expected_t entry;
    entry.beats = beats;
    entry.id = id;
    pending.push_back(entry);
  endfunction

  // Contours that rst_n cut off never reach admission
  function automatic void drop_pending();
    pending.delete();
  endfunction

  function automatic int unsigned outstanding();
    return inflight.size();
  endfunction

  function automatic void clear_figures();
    min_spacing = 0;
    max_spacing = 0;
    min_latency = 0;
    max_latency = 0;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      // Reset: every candidate and partial record is lost
      if (m_pose_tvalid && check_enable)
        fail("m_pose_tvalid high while rst_n is asserted");
      inflight.delete();
      admissions_since_reset = 0;
      records_since_reset = 0;
      late_since_reset = 0;
      seq <= '0;
      beat_index <= 0;
      last_admit <= -1;
      last_record_end = -1;
      prev_valid <= 1'b0;
      prev_ready <= 1'b0;
      in_reset_seen <= 1'b1;
    end else if (check_enable) begin

      // Pose stream holds tvalid, tdata and tlast while stalled
      if (prev_valid && !prev_ready) begin
        if (!m_pose_tvalid)
          fail("m_pose_tvalid dropped before the transfer");
        else if (m_pose_tdata != prev_data || m_pose_tlast != prev_last)
          fail($sformatf("m_pose_tdata/tlast changed while stalled: 0x%016h/%0d to 0x%016h/%0d", prev_data,
                         prev_last, m_pose_tdata, m_pose_tlast));
      end
      prev_valid <= m_pose_tvalid;
      prev_ready <= m_pose_tready;
      prev_last <= m_pose_tlast;
      prev_data <= m_pose_tdata;

      // A stall seen by every candidate in flight
      if (m_pose_tvalid && !m_pose_tready) begin
        stall_cycles++;
        foreach (inflight[i])
          if (!inflight[i].presented)
            inflight[i].stalled = 1'b1;
      end

      // Admission: the contour's last beat
      if (s_cnt_tvalid && s_cnt_tready && s_cnt_tlast) begin
        record_t entry;
        if (last_admit >= 0) begin
          if (cycle - last_admit < INTERVAL)
            fail($sformatf("last contour beats accepted %0d cycles apart, INTERVAL is %0d", cycle - last_admit,
                           INTERVAL));
          if (min_spacing == 0 || cycle - last_admit < min_spacing)
            min_spacing = cycle - last_admit;
          if (cycle - last_admit > max_spacing)
            max_spacing = cycle - last_admit;
        end
        last_admit <= cycle;
        admissions++;
        admissions_since_reset++;
        if (pending.size() == 0) begin
          fail("a last contour beat was accepted with no contour expected");
        end else begin
          entry.beats = pending[0].beats;
          entry.id = pending[0].id;
          entry.admit_cycle = cycle;
          entry.seq = seq;
          entry.stalled = 1'b0;
          entry.presented = 1'b0;
          entry.present_cycle = 0;
          entry.wrong_beats = '0;
          entry.first_wrong = '0;
          entry.beat0_seen = '0;
          entry.beat0_expected = '0;
          entry.seen = '{default: '0};
          void'(pending.pop_front());
          inflight.push_back(entry);
        end
        seq <= seq + 16'd1;
      end

      // Record beats
      if (m_pose_tvalid) begin
        if (inflight.size() == 0) begin
          if (!(prev_valid && !prev_ready))
            fail($sformatf("m_pose_tvalid with no candidate in flight (tdata 0x%016h)", m_pose_tdata));
        end else begin
          if (beat_index == 0 && !inflight[0].presented) begin
            longint latency;
            latency = cycle - inflight[0].admit_cycle;
            inflight[0].presented = 1'b1;
            inflight[0].present_cycle = cycle;
            if (latency < LATENCY) begin
              fail($sformatf("candidate %0d: record beat 0 presented %0d cycles after its last contour beat, %s %0d",
                             inflight[0].id, latency, "before LATENCY", LATENCY));
            end else if (latency > LATENCY) begin
              records_late++;
              late_since_reset++;
              if (!inflight[0].stalled)
                fail($sformatf("candidate %0d: record presented late (latency %0d, LATENCY %0d) without a stall",
                               inflight[0].id, latency, LATENCY));
              // A late record leaves as soon as the one ahead of it has gone
              if (last_record_end < 0 || cycle - last_record_end > LATE_SLACK)
                fail($sformatf("candidate %0d: late record presented %0d cycles after the previous record ended",
                               inflight[0].id, cycle - last_record_end));
              if (!m_pose_tdata[16 + ST_RECORD_LATE])
                fail($sformatf("candidate %0d: record presented late (latency %0d) without ST_RECORD_LATE",
                               inflight[0].id, latency));
            end else begin
              if (min_latency == 0 || latency < min_latency)
                min_latency = latency;
              if (latency > max_latency)
                max_latency = latency;
            end
          end
          if (m_pose_tready) begin
            logic [63:0] expected;
            if (dump)
              $display("record beat %0d 0x%016h", beat_index, m_pose_tdata);
            expected = inflight[0].beats[beat_index];
            inflight[0].seen[beat_index] = m_pose_tdata;
            if (beat_index == 0) begin
              expected[15:0] = inflight[0].seq;
              expected[16 + ST_RECORD_LATE] = (inflight[0].present_cycle - inflight[0].admit_cycle) != LATENCY;
            end
            if (m_pose_tdata !== expected) begin
              if (inflight[0].wrong_beats == 0)
                inflight[0].first_wrong = m_pose_tdata ^ expected;
              if (beat_index == 0)
                inflight[0].beat0_seen = m_pose_tdata;
              inflight[0].wrong_beats[beat_index] = 1'b1;
            end
            if (beat_index == 0)
              inflight[0].beat0_expected = expected;
            if (m_pose_tlast !== (beat_index == 7))
              fail($sformatf("candidate %0d: m_pose_tlast is %0d on beat %0d", inflight[0].id, m_pose_tlast,
                             beat_index));
            if (beat_index == 7 || m_pose_tlast) begin
              last_record_end = cycle;
              if (inflight[0].wrong_beats != 0)
                report_record(inflight[0]);
              check_rotation(inflight[0]);
              records_checked++;
              records_since_reset++;
              void'(inflight.pop_front());
              beat_index <= 0;
            end else begin
              beat_index <= beat_index + 1;
            end
          end
        end
      end
    end
  end

endmodule
