// Output formatter
//
// Every admitted candidate takes one of two record slots, which collects its pose words from the emit
// bus, its status flags and its match. A countdown started at admit marks cycle LATENCY - 1, in which
// beat 0 is pushed into the two-entry output register so that it is presented at LATENCY. A record
// that cannot be presented then is marked late and follows as soon as the register has room. Only the
// output register's advance sees m_pose_tready; the rest of the unit works from a registered transfer.
module pose_formatter
  import fpe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                admit,
  input  logic [3:0]          admit_status,

  input  logic                emit_valid,
  input  logic [5:0]          emit_tag,
  input  logic [LANES*DW-1:0] emit_data,
  input  logic                seq_done,
  input  logic [LANES-1:0]    lane_saturated,
  input  logic                rcp_degenerate,

  input  logic [1:0]          sample_status,
  input  logic                match_valid,
  input  logic                match_found,
  input  logic [9:0]          match_code,
  input  logic [1:0]          match_rotation,
  input  logic [5:0]          match_distance,

  output logic [63:0]         m_pose_tdata,
  output logic                m_pose_tvalid,
  output logic                m_pose_tlast,
  input  logic                m_pose_tready,

  output logic                record_slot_free,
  output logic [1:0]          inflight,
  output logic [15:0]         candidate_count,
  output logic [15:0]         record_count,
  output logic [15:0]         late_count
);

  localparam int SLOT_WORDS = 14;

  // admit_status[3] has no record bit
  logic unused_admit_status;

  assign unused_admit_status = admit_status[3];
  localparam int DUE_DELAY = LATENCY - 3;
  localparam int START_DELAY = T_SEQ_START - 3;

  // Slot pointers, each stepping once per candidate in admission order
  logic alloc_slot;

  // admit_status arrives registered, a cycle after admit
  logic status_due;
  logic status_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_due <= 1'b0;
      status_slot <= 1'b0;
    end else begin
      status_due <= admit;
      if (admit) begin
        status_slot <= alloc_slot;
      end
    end
  end
  logic start_slot;
  logic seq_slot;
  logic match_slot;
  logic send_slot;

  // Microsequence window, from T_SEQ_START to seq_done
  logic start_armed;
  logic [9:0] start_timer;
  logic seq_start;
  logic window;

  assign seq_start = start_armed && (start_timer == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_armed <= 1'b0;
      start_timer <= '0;
      start_slot <= 1'b0;
      seq_slot <= 1'b0;
      window <= 1'b0;
    end else begin
      if (admit) begin
        start_armed <= 1'b1;
        start_timer <= 10'(START_DELAY);
        start_slot <= alloc_slot;
      end else if (seq_start) begin
        start_armed <= 1'b0;
      end else if (start_armed) begin
        start_timer <= start_timer - 10'd1;
      end

      if (seq_start) begin
        window <= 1'b1;
        seq_slot <= start_slot;
      end else if (seq_done) begin
        window <= 1'b0;
      end
    end
  end

  // Beat 0 countdowns, due in cycle LATENCY - 1
  logic [1:0] armed;
  logic [11:0] due_timer [2];
  logic [1:0] due;
  logic [1:0] early;

  for (genvar slot = 0; slot < 2; slot++) begin : g_due
    assign due[slot] = armed[slot] && (due_timer[slot] == '0);
    assign early[slot] = armed[slot] && (due_timer[slot] == 12'd1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        armed[slot] <= 1'b0;
        due_timer[slot] <= '0;
      end else if (admit && (alloc_slot == slot[0])) begin
        armed[slot] <= 1'b1;
        due_timer[slot] <= 12'(DUE_DELAY);
      end else if (due[slot]) begin
        armed[slot] <= 1'b0;
      end else if (armed[slot]) begin
        due_timer[slot] <= due_timer[slot] - 12'd1;
      end
    end
  end

  // Output register, staging register and feeder handshakes
  //
  // The feeder fills a staging register one beat ahead, so beat 0 is staged at the end of cycle
  // LATENCY - 2 at the earliest and pushed into the output register from its due cycle LATENCY - 1.
  logic [1:0] out_valid;
  logic [63:0] head_data;
  logic head_last;
  logic [63:0] next_data;
  logic next_last;
  logic stage_valid;
  logic stage_slot;
  logic stage_first;
  logic stage_last;
  logic pop;
  logic push;
  logic fill;
  logic [2:0] beat;
  logic [1:0] ready;

  assign pop = out_valid[0] && m_pose_tready;
  assign push = stage_valid && !out_valid[1];
  assign fill = (ready[send_slot] || due[send_slot] || early[send_slot]) && (!stage_valid || push);

  // Registered transfer
  logic taken;
  logic taken_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      taken_last <= 1'b0;
    end else begin
      taken <= m_pose_tvalid && m_pose_tready;
      taken_last <= m_pose_tvalid && m_pose_tready && m_pose_tlast;
    end
  end

  // Late check
  //
  // Beat 0 is on time when it waits in the staging register in its due cycle, entry 1 is empty and
  // entry 0 is empty or transfers. The last condition is only known from the registered transfer, so a
  // beat 0 pushed behind a full entry 0 is judged one cycle later, when it sits in entry 1 if late.
  logic [1:0] staged;
  logic [1:0] late_due;
  logic held;
  logic late_seen;
  logic late_held;

  for (genvar slot = 0; slot < 2; slot++) begin : g_late
    assign staged[slot] = stage_valid && stage_first && (stage_slot == slot[0]) && !out_valid[1];
    assign late_due[slot] = due[slot] && !staged[slot];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      late_seen <= 1'b0;
    end else begin
      held <= ((due & staged) != '0) && out_valid[0];
      late_seen <= late_due != '0;
    end
  end

  assign late_held = held && !taken;

  // Slot flags
  logic [2:0] slot_admit_status [2];
  logic [15:0] slot_seq [2];
  logic [1:0] slot_degenerate;
  logic [1:0] slot_saturated;
  logic [1:0] slot_record_late;
  logic [1:0] slot_tile_late;
  logic [1:0] slot_outside;
  logic [1:0] slot_found;
  logic [9:0] slot_code [2];
  logic [1:0] slot_rotation [2];
  logic [5:0] slot_distance [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_degenerate[slot] <= 1'b0;
        slot_saturated[slot] <= 1'b0;
        slot_record_late[slot] <= 1'b0;
      end else if (admit && (alloc_slot == slot[0])) begin
        slot_degenerate[slot] <= 1'b0;
        slot_saturated[slot] <= 1'b0;
        slot_record_late[slot] <= 1'b0;
      end else begin
        if (window && (seq_slot == slot[0]) && rcp_degenerate) begin
          slot_degenerate[slot] <= 1'b1;
        end
        if (window && (seq_slot == slot[0]) && (lane_saturated != '0)) begin
          slot_saturated[slot] <= 1'b1;
        end
        if (late_due[slot]) begin
          slot_record_late[slot] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (admit && (alloc_slot == slot[0])) begin
        slot_seq[slot] <= candidate_count;
      end
      if (status_due && (status_slot == slot[0])) begin
        slot_admit_status[slot] <= admit_status[2:0];
      end
      if (match_valid && (match_slot == slot[0])) begin
        slot_tile_late[slot] <= sample_status[0];
        slot_outside[slot] <= sample_status[1];
        slot_found[slot] <= match_found;
        slot_code[slot] <= match_code;
        slot_rotation[slot] <= match_rotation;
        slot_distance[slot] <= match_distance;
      end
    end
  end

  // Pose words: tags 19 to 21 give row tag-19 of [R | t] in words 0 to 11, tag 22 the residuals in 12, 13
  logic [DW-1:0] slot_word [2][SLOT_WORDS];

  for (genvar slot = 0; slot < 2; slot++) begin : g_pose
    for (genvar row = 0; row < 4; row++) begin : g_row
      always_ff @(posedge clk) begin
        if (emit_valid && (emit_tag == 6'(19 + row)) && (seq_slot == slot[0])) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (4*row + lane < SLOT_WORDS) begin
              slot_word[slot][4*row + lane] <= emit_data[lane*DW +: DW];
            end
          end
        end
      end
    end
  end

  // Beat data of the slot being sent
  function automatic logic [DW-1:0] negate(input logic [DW-1:0] value);
    if (value == {1'b1, {(DW-1){1'b0}}}) begin
      negate = {1'b0, {(DW-1){1'b1}}};
    end else begin
      negate = -value;
    end
  endfunction

  function automatic logic [31:0] extend(input logic signed [DW-1:0] value);
    extend = 32'(value);
  endfunction

  logic [DW-1:0] word [SLOT_WORDS];
  logic [1:0] turn;
  logic [15:0] status;
  logic [1:0] low_row;
  logic low_column;
  logic [1:0] high_row;
  logic high_column;
  logic [1:0] low_entry;
  logic [1:0] high_entry;
  logic [DW-1:0] low_turned;
  logic [DW-1:0] high_turned;
  logic low_negate;
  logic high_negate;
  logic [31:0] low_word;
  logic [31:0] high_word;
  logic [63:0] beat_data;

  for (genvar index = 0; index < SLOT_WORDS; index++) begin : g_word
    assign word[index] = slot_word[send_slot][index];
  end

  assign turn = slot_found[send_slot] ? slot_rotation[send_slot] : 2'd0;

  always_comb begin
    case (beat)
      3'd1: begin
        low_row = 2'd0;
        low_column = 1'b0;
        high_row = 2'd0;
        high_column = 1'b1;
      end
      3'd2: begin
        low_row = 2'd0;
        low_column = 1'b0;
        high_row = 2'd1;
        high_column = 1'b0;
      end
      3'd3: begin
        low_row = 2'd1;
        low_column = 1'b1;
        high_row = 2'd1;
        high_column = 1'b0;
      end
      default: begin
        low_row = 2'd2;
        low_column = 1'b0;
        high_row = 2'd2;
        high_column = 1'b1;
      end
    endcase
  end

  // Column j of a row turned by q is entry (q + j) mod 4 of c0, c1, -c0, -c1. The word is picked here
  // and negated after the staging register.
  assign low_entry = turn + 2'(low_column);
  assign high_entry = turn + 2'(high_column);
  assign low_turned = low_entry[0] ? word[4*low_row + 1] : word[4*low_row];
  assign high_turned = high_entry[0] ? word[4*high_row + 1] : word[4*high_row];
  assign low_negate = (beat == 3'd1) || (beat == 3'd3) || (beat == 3'd4) ? low_entry[1] : 1'b0;
  assign high_negate = (beat == 3'd1) || (beat == 3'd2) || (beat == 3'd4) ? high_entry[1] : 1'b0;

  function automatic logic [15:0] record_status(input logic degenerate, input logic [2:0] contour,
                                                input logic tile_late, input logic outside, input logic late,
                                                input logic no_match, input logic saturated);
    record_status = '0;
    record_status[ST_DEGENERATE] = degenerate;
    record_status[ST_FEW_CORNERS] = contour[0];
    record_status[ST_OVERFLOW] = contour[1];
    record_status[ST_SHORT] = contour[2];
    record_status[ST_TILE_LATE] = tile_late;
    record_status[ST_OUTSIDE] = outside;
    record_status[ST_RECORD_LATE] = late;
    record_status[ST_NO_MATCH] = no_match;
    record_status[ST_SATURATED] = saturated;
  endfunction

  logic [2:0] send_admit_status;

  assign send_admit_status = slot_admit_status[send_slot];
  assign status = record_status(slot_degenerate[send_slot], send_admit_status, slot_tile_late[send_slot],
                                slot_outside[send_slot], 1'b0, !slot_found[send_slot],
                                slot_saturated[send_slot]);

  always_comb begin
    case (beat)
      3'd0: begin
        low_word = {status, slot_seq[send_slot]};
        high_word = {13'd0, slot_found[send_slot], slot_distance[send_slot], slot_rotation[send_slot],
                     slot_code[send_slot]};
      end
      3'd1: begin
        low_word = extend(low_turned);
        high_word = extend(high_turned);
      end
      3'd2: begin
        low_word = extend(word[2]);
        high_word = extend(high_turned);
      end
      3'd3: begin
        low_word = extend(low_turned);
        high_word = extend(word[6]);
      end
      3'd4: begin
        low_word = extend(low_turned);
        high_word = extend(high_turned);
      end
      3'd5: begin
        low_word = extend(word[10]);
        high_word = extend(word[3]);
      end
      3'd6: begin
        low_word = extend(word[7]);
        high_word = extend(word[11]);
      end
      default: begin
        low_word = extend(word[12]);
        high_word = extend(word[13]);
      end
    endcase
  end

  // Staged beat, negated and marked late on its way into the output register
  logic [31:0] stage_low;
  logic [31:0] stage_high;
  logic stage_low_negate;
  logic stage_high_negate;
  logic [31:0] late_mark;
  logic push_late;
  logic [63:0] held_mark;

  always_ff @(posedge clk) begin
    if (fill) begin
      stage_low <= low_word;
      stage_high <= high_word;
      stage_low_negate <= low_negate;
      stage_high_negate <= high_negate;
      stage_first <= beat == 3'd0;
      stage_last <= beat == 3'd7;
      stage_slot <= send_slot;
    end
  end

  assign push_late = stage_first && slot_record_late[stage_slot];
  assign late_mark = 32'(push_late) << (16 + ST_RECORD_LATE);
  assign held_mark = 64'(late_held) << (16 + ST_RECORD_LATE);
  assign beat_data[31:0] = (stage_low_negate ? extend(negate(stage_low[DW-1:0])) : stage_low) | late_mark;
  assign beat_data[63:32] = stage_high_negate ? extend(negate(stage_high[DW-1:0])) : stage_high;

  // Feeder into the staging register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      ready <= '0;
      send_slot <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (due[slot]) begin
          ready[slot] <= 1'b1;
        end
      end
      if (fill) begin
        beat <= beat + 3'd1;
        if (beat == 3'd7) begin
          ready[send_slot] <= 1'b0;
          send_slot <= !send_slot;
        end
      end

      if (fill) begin
        stage_valid <= 1'b1;
      end else if (push) begin
        stage_valid <= 1'b0;
      end
    end
  end

  // Two-entry output register, advanced by m_pose_tready
  //
  // A late beat 0 judged in cycle LATENCY already sits in entry 1, so its mark is added on the way to
  // entry 0 and kept in entry 1 while the stall lasts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
      head_data <= '0;
      head_last <= 1'b0;
    end else begin
      if (pop) begin
        out_valid[0] <= out_valid[1] || push;
        out_valid[1] <= 1'b0;
      end else if (!out_valid[0]) begin
        out_valid[0] <= push;
      end else begin
        out_valid[1] <= out_valid[1] || push;
      end

      if (!out_valid[0] || m_pose_tready) begin
        head_data <= out_valid[1] ? (next_data | held_mark) : beat_data;
        head_last <= out_valid[1] ? next_last : stage_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid[1]) begin
      next_data <= beat_data;
      next_last <= stage_last;
    end else begin
      next_data <= next_data | held_mark;
    end
  end

  assign m_pose_tdata = head_data;
  assign m_pose_tvalid = out_valid[0];
  assign m_pose_tlast = head_last;

  // Counters and admission, a cycle behind the transfer
  logic [1:0] inflight_next;

  assign inflight_next = inflight + 2'(admit) - 2'(taken_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight <= '0;
      record_slot_free <= 1'b1;
      candidate_count <= '0;
      record_count <= '0;
      late_count <= '0;
      alloc_slot <= 1'b0;
      match_slot <= 1'b0;
    end else begin
      inflight <= inflight_next;
      record_slot_free <= inflight_next < 2'd2;
      if (admit) begin
        candidate_count <= candidate_count + 16'd1;
        alloc_slot <= !alloc_slot;
      end
      if (taken_last) begin
        record_count <= record_count + 16'd1;
      end
      if (late_seen || late_held) begin
        late_count <= late_count + 16'd1;
      end
      if (match_valid) begin
        match_slot <= !match_slot;
      end
    end
  end

endmodule
