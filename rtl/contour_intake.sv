// Contour intake and admission
//
// Each beat is registered at the port and written one cycle later into the free buffer of the contour
// pair, while the four strongest corner candidates are kept in point order. The last beat is accepted
// only when admission allows it; in the cycle after its transfer, admit hands the buffer, the length,
// the corners and the special-case flags to the moment accumulator. The admit outputs other than admit
// itself and admit_status are combinational in that cycle, because the last beat can still change the
// corners; admit_status follows from a register in the next cycle.
module contour_intake
  import fpe_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic [31:0]    s_cnt_tdata,
  input  logic           s_cnt_tvalid,
  input  logic           s_cnt_tlast,
  output logic           s_cnt_tready,

  input  logic           enable,
  input  logic           record_slot_free,

  output logic [1:0]     cbuf_we,
  output logic [8:0]     cbuf_waddr,
  output logic [31:0]    cbuf_wdata,
  input  logic [1:0]     cbuf_release,

  output logic           busy,
  output logic           admit,
  output logic           admit_buf,
  output logic [9:0]     admit_len,
  output logic [4*9-1:0] admit_corners,
  output logic [3:0]     admit_status
);

  localparam int GAP_W = $clog2(INTERVAL + 1);
  localparam int SHORT_POINTS = 8;

  // Port and admission
  logic             ready;
  logic             admit_ok;
  logic             transfer;
  logic             last_transfer;
  logic             in_contour;
  logic             in_contour_next;
  logic             write_buffer;
  logic             write_buffer_next;
  logic [1:0]       owned;
  logic [1:0]       owned_next;
  logic [GAP_W-1:0] gap;

  // s_cnt_tlast reaches s_cnt_tready through this one gate, so a last beat can be held alone
  assign s_cnt_tready = ready && (!s_cnt_tlast || admit_ok);
  assign transfer = s_cnt_tvalid && s_cnt_tready;
  assign last_transfer = transfer && s_cnt_tlast;

  always_comb begin
    in_contour_next = in_contour;
    write_buffer_next = write_buffer;
    owned_next = owned & ~cbuf_release;
    if (transfer) begin
      in_contour_next = !s_cnt_tlast;
      owned_next[write_buffer] = 1'b1;
    end
    if (last_transfer) begin
      write_buffer_next = !write_buffer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      admit_ok <= 1'b0;
      in_contour <= 1'b0;
      write_buffer <= 1'b0;
      owned <= 2'b00;
      gap <= GAP_W'(INTERVAL);
    end else begin
      ready <= in_contour_next || (enable && !owned_next[write_buffer_next]);
      admit_ok <= !last_transfer && (gap >= GAP_W'(INTERVAL - 1)) && record_slot_free;
      in_contour <= in_contour_next;
      write_buffer <= write_buffer_next;
      owned <= owned_next;
      if (last_transfer) begin
        gap <= GAP_W'(1);
      end else if (gap < GAP_W'(INTERVAL)) begin
        gap <= gap + GAP_W'(1);
      end
    end
  end

  // Beat register
  logic        beat_valid;
  logic        beat_last;
  logic        beat_buffer;
  logic [31:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      admit <= 1'b0;
    end else begin
      beat_valid <= transfer;
      admit <= last_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      beat_data <= s_cnt_tdata;
      beat_last <= s_cnt_tlast;
      beat_buffer <= write_buffer;
    end
  end

  // Contour state
  logic [9:0] count;
  logic       overflow;
  logic [3:0] held;
  logic [8:0] held_index [4];
  logic [7:0] held_score [4];

  logic       kept;
  logic       candidate;
  logic [7:0] new_score;
  logic [8:0] new_index;

  assign kept = count < 10'(MAX_POINTS);
  assign candidate = kept && beat_data[22];
  assign new_score = beat_data[30:23];
  assign new_index = count[8:0];

  // Weakest held candidate: the lowest score, and the later point on equal scores
  logic [3:0] weakest;
  logic [3:0] beaten;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      weakest[j] = 1'b1;
      for (int m = 0; m < 4; m++) begin
        if (m < j) begin
          weakest[j] = weakest[j] && (held_score[j] <= held_score[m]);
        end else if (m > j) begin
          weakest[j] = weakest[j] && (held_score[j] < held_score[m]);
        end
      end
      beaten[j] = new_score > held_score[j];
    end
  end

  // Insertion keeps the list in point order: the weakest leaves, the later entries move down
  // and the new point goes to the end
  logic       full;
  logic       replace;
  logic [3:0] append;
  logic [3:0] shift;
  logic [3:0] held_next;
  logic [8:0] held_index_next [4];
  logic [7:0] held_score_next [4];

  assign full = &held;
  assign replace = candidate && full && |(weakest & beaten);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      append[j] = candidate && !held[j] && ((j == 0) || held[(j + 3) % 4]);
      shift[j] = replace && |(weakest & 4'((1 << (j + 1)) - 1));
      held_index_next[j] = held_index[j];
      held_score_next[j] = held_score[j];
      if (append[j] || (shift[j] && (j == 3))) begin
        held_index_next[j] = new_index;
        held_score_next[j] = new_score;
      end else if (shift[j]) begin
        held_index_next[j] = held_index[(j + 1) % 4];
        held_score_next[j] = held_score[(j + 1) % 4];
      end
    end
  end

  assign held_next = held | append;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      overflow <= 1'b0;
      held <= '0;
    end else if (beat_valid && beat_last) begin
      count <= '0;
      overflow <= 1'b0;
      held <= '0;
    end else if (beat_valid) begin
      count <= kept ? count + 10'd1 : count;
      overflow <= overflow || !kept;
      held <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      held_index <= held_index_next;
      held_score <= held_score_next;
    end
  end

  // Buffer write
  assign cbuf_we = (beat_valid && kept) ? {beat_buffer, !beat_buffer} : 2'b00;
  assign cbuf_waddr = count[8:0];
  assign cbuf_wdata = beat_data;

  // Hand-over, valid while admit is high
  logic [9:0] length;
  logic       few_corners;
  logic [8:0] quarter;
  logic [8:0] half;
  logic [8:0] three_quarters;
  logic [10:0] three_lengths;

  assign length = kept ? count + 10'd1 : count;
  assign few_corners = !(&held_next);
  assign quarter = 9'(length >> 2);
  assign half = 9'(length >> 1);
  assign three_lengths = 11'(length) + {length, 1'b0};
  assign three_quarters = 9'(three_lengths >> 2);

  assign admit_buf = beat_buffer;
  assign admit_len = length;
  assign admit_corners = few_corners
    ? {three_quarters, half, quarter, 9'd0}
    : {held_index_next[3], held_index_next[2], held_index_next[1], held_index_next[0]};
  // The status crosses the block to the formatter, so it leaves from a register and is valid in the
  // cycle after admit
  always_ff @(posedge clk) begin
    if (admit) begin
      admit_status <= {1'b0, length < 10'(SHORT_POINTS), overflow || !kept, few_corners};
    end
  end

  // The admit cycle counts as busy, so that idle stays low until the candidate is in flight
  assign busy = in_contour || admit;

endmodule
