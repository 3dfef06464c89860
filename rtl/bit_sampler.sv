// Bit sampler
//
// The cell centres are shifted into a chain of 18 stages, one stage per tag. The microprogram emits the
// x and y of each cell group back to back (tags 1, 10, 2, 11 and so on), so after tag 18 the x of group
// 0 sits at the chain's end with its y one stage before it, and the chain moves on two stages per group.
// From the cycle after tag 18 we convert one coordinate every two cycles through a shared 21x9
// multiplier (low and high half of the scale factor, nine partial products reduced to a sum and a carry
// word in the first stage and added in the second), read one tile bit per cell and shift it into the
// payload. The readout runs the same steps whether or not the tile is complete, so payload_valid always
// comes 154 cycles after tag 18.
module bit_sampler
  import fpe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                emit_valid,
  input  logic [5:0]          emit_tag,
  input  logic [LANES*DW-1:0] emit_data,

  input  logic                head_present,
  input  logic                head_complete,
  input  logic                head_buf,
  input  logic [27:0]         head_geometry,
  output logic                consume,
  output logic                consume_used,

  output logic [1:0]          tbuf_re,
  output logic [7:0]          tbuf_raddr,
  input  logic [31:0]         tbuf0_rdata,
  input  logic [31:0]         tbuf1_rdata,

  output logic                payload_valid,
  output logic [35:0]         payload,
  output logic [1:0]          sample_status
);

  localparam int GROUP_LANES = 4;
  localparam int STAGES = 18;
  localparam int CW = 21;
  localparam int READ_STEPS = 144;
  localparam int LAST_STEP = 152;

  // Scale factor R(s) = floor(65536 / s) + 1, scale 0 read as 1
  function automatic logic [16:0] scale_factor(input logic [5:0] scale);
    case (scale)
      6'd0:    scale_factor = 17'd65537;
      6'd1:    scale_factor = 17'd65537;
      6'd2:    scale_factor = 17'd32769;
      6'd3:    scale_factor = 17'd21846;
      6'd4:    scale_factor = 17'd16385;
      6'd5:    scale_factor = 17'd13108;
      6'd6:    scale_factor = 17'd10923;
      6'd7:    scale_factor = 17'd9363;
      6'd8:    scale_factor = 17'd8193;
      6'd9:    scale_factor = 17'd7282;
      6'd10:   scale_factor = 17'd6554;
      6'd11:   scale_factor = 17'd5958;
      6'd12:   scale_factor = 17'd5462;
      6'd13:   scale_factor = 17'd5042;
      6'd14:   scale_factor = 17'd4682;
      6'd15:   scale_factor = 17'd4370;
      6'd16:   scale_factor = 17'd4097;
      6'd17:   scale_factor = 17'd3856;
      6'd18:   scale_factor = 17'd3641;
      6'd19:   scale_factor = 17'd3450;
      6'd20:   scale_factor = 17'd3277;
      6'd21:   scale_factor = 17'd3121;
      6'd22:   scale_factor = 17'd2979;
      6'd23:   scale_factor = 17'd2850;
      6'd24:   scale_factor = 17'd2731;
      6'd25:   scale_factor = 17'd2622;
      6'd26:   scale_factor = 17'd2521;
      6'd27:   scale_factor = 17'd2428;
      6'd28:   scale_factor = 17'd2341;
      6'd29:   scale_factor = 17'd2260;
      6'd30:   scale_factor = 17'd2185;
      6'd31:   scale_factor = 17'd2115;
      6'd32:   scale_factor = 17'd2049;
      6'd33:   scale_factor = 17'd1986;
      6'd34:   scale_factor = 17'd1928;
      6'd35:   scale_factor = 17'd1873;
      6'd36:   scale_factor = 17'd1821;
      6'd37:   scale_factor = 17'd1772;
      6'd38:   scale_factor = 17'd1725;
      6'd39:   scale_factor = 17'd1681;
      6'd40:   scale_factor = 17'd1639;
      6'd41:   scale_factor = 17'd1599;
      6'd42:   scale_factor = 17'd1561;
      6'd43:   scale_factor = 17'd1525;
      6'd44:   scale_factor = 17'd1490;
      6'd45:   scale_factor = 17'd1457;
      6'd46:   scale_factor = 17'd1425;
      6'd47:   scale_factor = 17'd1395;
      6'd48:   scale_factor = 17'd1366;
      6'd49:   scale_factor = 17'd1338;
      6'd50:   scale_factor = 17'd1311;
      6'd51:   scale_factor = 17'd1286;
      6'd52:   scale_factor = 17'd1261;
      6'd53:   scale_factor = 17'd1237;
      6'd54:   scale_factor = 17'd1214;
      6'd55:   scale_factor = 17'd1192;
      6'd56:   scale_factor = 17'd1171;
      6'd57:   scale_factor = 17'd1150;
      6'd58:   scale_factor = 17'd1130;
      6'd59:   scale_factor = 17'd1111;
      6'd60:   scale_factor = 17'd1093;
      6'd61:   scale_factor = 17'd1075;
      6'd62:   scale_factor = 17'd1058;
      default: scale_factor = 17'd1041;
    endcase
  endfunction

  // A centre that is negative or at least 2^21 (Q15.8) lies outside every tile the tracer can
  // send, since origin + 90 * scale stays below 7,718 pixels. We keep 21 bits and store such a
  // centre as all ones, which converts to a coordinate above 89 for every origin and scale.
  function automatic logic [CW-1:0] clamp_centre(input logic [DW-1:0] centre);
    if (centre[DW-1] || (centre[DW-2:CW] != '0)) begin
      clamp_centre = '1;
    end else begin
      clamp_centre = centre[CW-1:0];
    end
  endfunction

  // Start on tag 18
  logic start;
  logic active;
  logic [7:0] step;
  logic late;
  logic read_buf;
  logic [10:0] origin_x;
  logic [10:0] origin_y;
  logic [5:0] scale;
  logic [16:0] factor;

  assign start = emit_valid && (emit_tag == 6'd18);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      late <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      step <= '0;
      late <= !(head_present && head_complete);
    end else if (active) begin
      step <= step + 8'd1;
      if (step == 8'(LAST_STEP)) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_buf <= head_buf;
      origin_x <= head_geometry[10:0];
      origin_y <= head_geometry[21:11];
      scale <= head_geometry[27:22];
    end
  end

  assign factor = scale_factor(scale);

  // Centre chain
  logic reading;
  logic tag_shift;
  logic read_shift;
  logic [CW-1:0] centre [STAGES][GROUP_LANES];

  assign reading = active && (step < 8'(READ_STEPS));
  assign tag_shift = emit_valid && (emit_tag >= 6'd1) && (emit_tag <= 6'd18);
  assign read_shift = reading && (step[3:1] == 3'd7);

  always_ff @(posedge clk) begin
    if (tag_shift || read_shift) begin
      for (int lane = 0; lane < GROUP_LANES; lane++) begin
        centre[0][lane] <= clamp_centre(emit_data[lane*DW +: DW]);
        for (int stage = 1; stage < STAGES; stage++) begin
          centre[stage][lane] <= centre[stage-1][lane];
        end
      end
    end
  end

  // Coordinate select, one every two steps: x then y of each lane
  logic [1:0] select_lane;
  logic select_y;
  logic selected_valid;
  logic selected_y;
  logic [CW-1:0] selected;

  assign select_lane = step[3:2];
  assign select_y = step[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_valid <= 1'b0;
    end else begin
      selected_valid <= reading && !step[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reading && !step[0]) begin
      selected_y <= select_y;
      if (select_y) begin
        selected <= centre[STAGES-2][select_lane];
      end else begin
        selected <= centre[STAGES-1][select_lane];
      end
    end
  end

  // Offset from the tile origin
  logic [CW:0] difference;
  logic offset_valid;
  logic offset_y;
  logic offset_negative;
  logic [CW-1:0] offset;

  assign difference = {1'b0, selected} - {2'b00, (selected_y ? origin_y : origin_x), 8'h00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= selected_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (selected_valid) begin
      offset_y <= selected_y;
      offset_negative <= difference[CW];
      offset <= difference[CW-1:0];
    end
  end

  // Scale multiply: low nine factor bits in the first cycle, high eight in the second
  logic [4:0] stage_valid;
  logic [8:0] digit;
  logic [CW+8:0] product_sum;
  logic [CW+8:0] product_carry;
  logic product_y;
  logic product_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], offset_valid};
    end
  end

  // The factor half is registered so that no select sits in front of the multiplier
  always_ff @(posedge clk) begin
    digit <= offset_valid ? {1'b0, factor[16:9]} : factor[8:0];
  end

  // Carry-save tree, nine partial products to two words in four adder levels. The words are added in
  // the next stage, so this one has no carry chain. Carries out of bit CW+8 are dropped, which is exact
  // because the product stays below 2^(CW+9).
  typedef logic [CW+8:0] word_t;

  function automatic word_t carry_sum(input word_t a, input word_t b, input word_t c);
    carry_sum = a ^ b ^ c;
  endfunction

  function automatic word_t carry_out(input word_t a, input word_t b, input word_t c);
    carry_out = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  word_t partial [9];
  word_t level1 [6];
  word_t level2 [4];
  word_t level3 [3];

  for (genvar index = 0; index < 9; index++) begin : g_partial
    assign partial[index] = digit[index] ? word_t'(offset) << index : '0;
  end

  for (genvar group = 0; group < 3; group++) begin : g_level1
    assign level1[2*group] = carry_sum(partial[3*group], partial[3*group + 1], partial[3*group + 2]);
    assign level1[2*group + 1] = carry_out(partial[3*group], partial[3*group + 1], partial[3*group + 2]);
  end

  assign level2[0] = carry_sum(level1[0], level1[1], level1[2]);
  assign level2[1] = carry_out(level1[0], level1[1], level1[2]);
  assign level2[2] = carry_sum(level1[3], level1[4], level1[5]);
  assign level2[3] = carry_out(level1[3], level1[4], level1[5]);
  assign level3[0] = carry_sum(level2[0], level2[1], level2[2]);
  assign level3[1] = carry_out(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];

  always_ff @(posedge clk) begin
    product_sum <= carry_sum(level3[0], level3[1], level3[2]);
    product_carry <= carry_out(level3[0], level3[1], level3[2]);
    if (stage_valid[0]) begin
      product_y <= offset_y;
      product_negative <= offset_negative;
    end
  end

  // Partial sums, the low half kept beside the high half
  logic [CW+8:0] part;
  logic [CW+8:0] part_low;

  always_ff @(posedge clk) begin
    part <= product_sum + product_carry;
    part_low <= part;
  end

  // Product bits 37:24, the carry out of the low 24 bits taken one cycle ahead
  logic low_carry;
  logic carry;
  logic [5:0] upper_low;
  logic [CW-7:0] upper_high;
  logic sum_y;
  logic sum_negative;

  assign low_carry = 1'((25'(part_low[23:0]) + {1'b0, part[14:0], 9'd0}) >> 24);

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      carry <= low_carry;
      upper_low <= part_low[CW+8:24];
      upper_high <= part[CW+8:15];
      sum_y <= product_y;
      sum_negative <= product_negative;
    end
  end

  // Tile coordinate and range check
  logic [CW-6:0] tile_coord;
  logic coord_done_valid;
  logic coord_done_y;
  logic coord_done_outside;
  logic [6:0] coord_done;

  assign tile_coord = (CW-5)'(upper_low) + (CW-5)'(upper_high) + (CW-5)'(carry);
  assign coord_done_valid = stage_valid[4];

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      coord_done_y <= sum_y;
      coord_done_outside <= sum_negative || (tile_coord > (CW-5)'(89));
      coord_done <= tile_coord[6:0];
    end
  end

  // Tile read, issued once both coordinates of a cell are known
  logic [6:0] column;
  logic column_outside;
  logic cell_ready;
  logic cell_outside;
  logic [12:0] bit_index;

  assign cell_ready = coord_done_valid && coord_done_y;
  assign cell_outside = coord_done_outside || column_outside;
  assign bit_index = 13'(coord_done) * 13'd90 + 13'(column);

  always_ff @(posedge clk) begin
    if (coord_done_valid && !coord_done_y) begin
      column <= coord_done;
      column_outside <= coord_done_outside;
    end
  end

  logic [2:0] cell_valid;
  logic [2:0] cell_skip;
  logic [4:0] cell_bit [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= '0;
      tbuf_re <= '0;
    end else begin
      cell_valid <= {cell_valid[1:0], cell_ready};
      if (cell_ready && !cell_outside && !late) begin
        tbuf_re <= read_buf ? 2'b10 : 2'b01;
      end else begin
        tbuf_re <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cell_ready) begin
      tbuf_raddr <= bit_index[12:5];
    end
    cell_skip <= {cell_skip[1:0], cell_outside};
    cell_bit[0] <= bit_index[4:0];
    cell_bit[1] <= cell_bit[0];
    cell_bit[2] <= cell_bit[1];
  end

  // Payload assembly, cell 0 first
  logic [31:0] tile_word;
  logic tile_bit;
  logic outside;

  assign tile_word = read_buf ? tbuf1_rdata : tbuf0_rdata;
  assign tile_bit = tile_word[cell_bit[2]] && !cell_skip[2] && !late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload <= '0;
      outside <= 1'b0;
      sample_status <= '0;
      payload_valid <= 1'b0;
      consume <= 1'b0;
      consume_used <= 1'b0;
    end else begin
      if (cell_valid[2]) begin
        payload <= {tile_bit, payload[35:1]};
      end

      if (start) begin
        outside <= 1'b0;
      end else if (cell_valid[2] && cell_skip[2] && !late) begin
        outside <= 1'b1;
      end

      payload_valid <= active && (step == 8'(LAST_STEP));
      if (active && (step == 8'(LAST_STEP))) begin
        sample_status <= {outside || (cell_valid[2] && cell_skip[2] && !late), late};
      end

      // A late tile is given up at once, a sampled one after its last read returns
      consume <= (start && !(head_present && head_complete)) || (active && (step == 8'(LAST_STEP)) && !late);
      consume_used <= active && (step == 8'(LAST_STEP)) && !late;
    end
  end

endmodule
