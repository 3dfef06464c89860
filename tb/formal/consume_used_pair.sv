// Sampler and tile intake beside a copy whose sampler carries a consume_used mutant
module consume_used_pair
  import fpe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                emit_valid,
  input  logic [5:0]          emit_tag,
  input  logic [LANES*DW-1:0] emit_data,
  input  logic [31:0]         tbuf0_rdata,
  input  logic [31:0]         tbuf1_rdata,
  input  logic [31:0]         s_tile_tdata,
  input  logic                s_tile_tvalid,
  input  logic                s_tile_tlast,
  input  logic                enable,
  output logic                start_allowed,
  output logic                outputs_equal,
  output logic                state_equal
);

  // Design
  logic        head_present;
  logic        head_complete;
  logic        head_buf;
  logic [27:0] head_geometry;
  logic        consume;
  logic        consume_used;
  logic        tready;
  logic [1:0]  tbuf_we;
  logic [7:0]  tbuf_waddr;
  logic [31:0] tbuf_wdata;
  logic [1:0]  tbuf_re;
  logic [7:0]  tbuf_raddr;
  logic        payload_valid;
  logic [35:0] payload;
  logic [1:0]  sample_status;

  bit_sampler u_sampler (
    .clk(clk), .rst_n(rst_n), .emit_valid(emit_valid), .emit_tag(emit_tag), .emit_data(emit_data),
    .head_present(head_present), .head_complete(head_complete), .head_buf(head_buf),
    .head_geometry(head_geometry), .consume(consume), .consume_used(consume_used),
    .tbuf_re(tbuf_re), .tbuf_raddr(tbuf_raddr), .tbuf0_rdata(tbuf0_rdata), .tbuf1_rdata(tbuf1_rdata),
    .payload_valid(payload_valid), .payload(payload), .sample_status(sample_status));

  tile_intake u_tile (
    .clk(clk), .rst_n(rst_n), .s_tile_tdata(s_tile_tdata), .s_tile_tvalid(s_tile_tvalid),
    .s_tile_tlast(s_tile_tlast), .s_tile_tready(tready), .enable(enable), .tbuf_we(tbuf_we),
    .tbuf_waddr(tbuf_waddr), .tbuf_wdata(tbuf_wdata), .head_present(head_present),
    .head_complete(head_complete), .head_buf(head_buf), .head_geometry(head_geometry),
    .consume(consume), .consume_used(consume_used));

  // Mutant. Its sampler takes the design's head signals, which is its own loop for as long as the two
  // tile intakes agree, and that is what we prove. The mutant copy differs from bit_sampler in the
  // consume_used flip-flop alone, which nothing inside the sampler reads, so its other outputs are the
  // design's.
  logic        mutant_head_present;
  logic        mutant_head_complete;
  logic        mutant_head_buf;
  logic [27:0] mutant_head_geometry;
  logic        mutant_consume;
  logic        mutant_consume_used;
  logic        mutant_tready;
  logic [1:0]  mutant_tbuf_we;
  logic [7:0]  mutant_tbuf_waddr;
  logic [31:0] mutant_tbuf_wdata;
  logic [1:0]  mutant_tbuf_re;
  logic [7:0]  mutant_tbuf_raddr;
  logic        mutant_payload_valid;
  logic [35:0] mutant_payload;
  logic [1:0]  mutant_sample_status;

  bit_sampler_mutant u_mutant_sampler (
    .clk(clk), .rst_n(rst_n), .emit_valid(emit_valid), .emit_tag(emit_tag), .emit_data(emit_data),
    .head_present(head_present), .head_complete(head_complete), .head_buf(head_buf),
    .head_geometry(head_geometry), .consume(mutant_consume), .consume_used(mutant_consume_used),
    .tbuf_re(mutant_tbuf_re), .tbuf_raddr(mutant_tbuf_raddr), .tbuf0_rdata(tbuf0_rdata),
    .tbuf1_rdata(tbuf1_rdata), .payload_valid(mutant_payload_valid), .payload(mutant_payload),
    .sample_status(mutant_sample_status));

  tile_intake u_mutant_tile (
    .clk(clk), .rst_n(rst_n), .s_tile_tdata(s_tile_tdata), .s_tile_tvalid(s_tile_tvalid),
    .s_tile_tlast(s_tile_tlast), .s_tile_tready(mutant_tready), .enable(enable),
    .tbuf_we(mutant_tbuf_we), .tbuf_waddr(mutant_tbuf_waddr), .tbuf_wdata(mutant_tbuf_wdata),
    .head_present(mutant_head_present), .head_complete(mutant_head_complete),
    .head_buf(mutant_head_buf), .head_geometry(mutant_head_geometry), .consume(mutant_consume),
    .consume_used(mutant_consume_used));

  // Start spacing. Tag 18 comes once per candidate and candidates are admitted INTERVAL cycles apart at
  // least. We allow a start 160 cycles after the last one, just past a sample and its consume.
  logic start;
  logic [7:0] since_start = 8'd255;

  assign start = emit_valid && (emit_tag == 6'd18);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_start <= 8'd255;
    end else if (start) begin
      since_start <= 8'd0;
    end else if (since_start != 8'd255) begin
      since_start <= since_start + 8'd1;
    end
  end

  assign start_allowed = !start || (since_start >= 8'd160);

  // Ports
  assign outputs_equal = (mutant_tready == tready)
    && (mutant_tbuf_we == tbuf_we)
    && (mutant_tbuf_waddr == tbuf_waddr)
    && (mutant_tbuf_wdata == tbuf_wdata)
    && (mutant_head_present == head_present)
    && (mutant_head_complete == head_complete)
    && (mutant_head_buf == head_buf)
    && (mutant_head_geometry == head_geometry)
    && (mutant_consume == consume);

  // Induction strengthening
  logic tiles_equal;
  logic sampler_equal;
  logic tiles_ordered;
  logic head_held;

  assign tiles_equal = (u_mutant_tile.occupied == u_tile.occupied)
    && (u_mutant_tile.complete == u_tile.complete)
    && (u_mutant_tile.doomed == u_tile.doomed)
    && (u_mutant_tile.oldest == u_tile.oldest)
    && (u_mutant_tile.pending_drops == u_tile.pending_drops)
    && (u_mutant_tile.ready == u_tile.ready)
    && (u_mutant_tile.in_tile == u_tile.in_tile)
    && (u_mutant_tile.fill_buffer == u_tile.fill_buffer)
    && (u_mutant_tile.beat_valid == u_tile.beat_valid)
    && (u_mutant_tile.beat_last == u_tile.beat_last)
    && (u_mutant_tile.beat_buffer == u_tile.beat_buffer)
    && (u_mutant_tile.beat_data == u_tile.beat_data)
    && (u_mutant_tile.word_index == u_tile.word_index)
    && (u_mutant_tile.geometry[0] == u_tile.geometry[0])
    && (u_mutant_tile.geometry[1] == u_tile.geometry[1]);

  assign sampler_equal = (u_mutant_sampler.active == u_sampler.active)
    && (u_mutant_sampler.step == u_sampler.step)
    && (u_mutant_sampler.late == u_sampler.late);

  // A lone tile is the oldest, and a tile being written is occupied and not yet complete
  assign tiles_ordered = (!u_tile.occupied[!u_tile.oldest] || u_tile.occupied[u_tile.oldest])
    && ((u_tile.complete & ~u_tile.occupied) == 2'b00)
    && ((u_tile.doomed & ~u_tile.occupied) == 2'b00)
    && (!u_tile.in_tile || (u_tile.occupied[u_tile.fill_buffer] && !u_tile.complete[u_tile.fill_buffer]))
    && (!u_tile.beat_valid || (u_tile.occupied[u_tile.beat_buffer] && !u_tile.complete[u_tile.beat_buffer]))
    && (!u_tile.beat_valid || u_tile.beat_last || (u_tile.in_tile && (u_tile.fill_buffer == u_tile.beat_buffer)));

  // A sample in progress keeps its complete head until the consume that follows it
  assign head_held = (!u_sampler.active || ((u_sampler.step <= 8'd152) && (since_start == u_sampler.step)))
    && (!u_sampler.active || u_sampler.late || (head_present && head_complete && (head_buf == u_sampler.read_buf)))
    && (!consume_used || (head_present && head_complete))
    && (!consume || !u_sampler.active || (u_sampler.late && (u_sampler.step == 8'd0)));

  assign state_equal = tiles_equal && sampler_equal && tiles_ordered && head_held;

endmodule
