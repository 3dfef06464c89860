// Ersa-FPE square-fiducial pose engine, top level
module ersa_fpe
  import fpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Contour stream from the tracer
  input  logic [31:0] s_cnt_tdata,
  input  logic        s_cnt_tvalid,
  input  logic        s_cnt_tlast,
  output logic        s_cnt_tready,

  // Tile stream from the tracer
  input  logic [31:0] s_tile_tdata,
  input  logic        s_tile_tvalid,
  input  logic        s_tile_tlast,
  output logic        s_tile_tready,

  // Pose records to the DMA bridge
  output logic [63:0] m_pose_tdata,
  output logic        m_pose_tvalid,
  output logic        m_pose_tlast,
  input  logic        m_pose_tready,

  // APB configuration port
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Scan, stitched by the flow
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Scan outputs are driven once the flow stitches the chains
  assign scan_out = '0;

  // Resets
  logic rst_clk_n;
  logic rst_clk_sync_n;
  logic rst_pclk_n;

  reset_sync u_rst_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_async_n(rst_clk_n),
    .rst_sync_n (rst_clk_sync_n)
  );

  reset_sync u_rst_pclk (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_async_n(rst_pclk_n),
    .rst_sync_n ()
  );

  // Clock gates
  logic gate_test;
  logic lanes_clk_en;
  logic mom_clk_en;
  logic match_clk_en;
  logic clk_lanes;
  logic clk_mom;
  logic clk_match;

  assign gate_test = scan_en | scan_mode;

  clock_gate u_cg_lanes (
    .clk        (clk),
    .enable     (lanes_clk_en),
    .test_enable(gate_test),
    .gclk       (clk_lanes)
  );

  clock_gate u_cg_mom (
    .clk        (clk),
    .enable     (mom_clk_en),
    .test_enable(gate_test),
    .gclk       (clk_mom)
  );

  clock_gate u_cg_match (
    .clk        (clk),
    .enable     (match_clk_en),
    .test_enable(gate_test),
    .gclk       (clk_match)
  );

  // Configuration from the APB side, in the clk domain
  logic                 engine_enable;
  logic                 engine_idle;
  logic [5:0]           max_distance;
  logic [10:0]          code_count;
  logic [4*DW-1:0]      intrinsics;
  logic                 dict_req;
  logic                 dict_req_write;
  logic [9:0]           dict_req_index;
  logic [39:0]          dict_req_wdata;
  logic                 dict_ack;
  logic                 dict_ack_error;
  logic [39:0]          dict_ack_rdata;
  logic [15:0]          candidate_count;
  logic [15:0]          record_count;
  logic [15:0]          late_count;

  // APB side
  logic                 cfg_req;
  logic [2:0]           cfg_req_kind;
  logic [9:0]           cfg_req_index;
  logic [4*DW-1:0]      cfg_req_data;
  logic                 cfg_ack;
  logic                 cfg_ack_error;
  logic [39:0]          cfg_ack_data;

  apb_regs u_apb_regs (
    .pclk         (pclk),
    .rst_n        (rst_pclk_n),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .cfg_req      (cfg_req),
    .cfg_req_kind (cfg_req_kind),
    .cfg_req_index(cfg_req_index),
    .cfg_req_data (cfg_req_data),
    .cfg_ack      (cfg_ack),
    .cfg_ack_error(cfg_ack_error),
    .cfg_ack_data (cfg_ack_data)
  );

  config_sync u_config_sync (
    .pclk           (pclk),
    .prst_n         (rst_pclk_n),
    .cfg_req        (cfg_req),
    .cfg_req_kind   (cfg_req_kind),
    .cfg_req_index  (cfg_req_index),
    .cfg_req_data   (cfg_req_data),
    .cfg_ack        (cfg_ack),
    .cfg_ack_error  (cfg_ack_error),
    .cfg_ack_data   (cfg_ack_data),
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .engine_enable  (engine_enable),
    .max_distance   (max_distance),
    .code_count     (code_count),
    .intrinsics     (intrinsics),
    .engine_idle    (engine_idle),
    .candidate_count(candidate_count),
    .record_count   (record_count),
    .late_count     (late_count),
    .dict_req       (dict_req),
    .dict_req_write (dict_req_write),
    .dict_req_index (dict_req_index),
    .dict_req_wdata (dict_req_wdata),
    .dict_ack       (dict_ack),
    .dict_ack_error (dict_ack_error),
    .dict_ack_rdata (dict_ack_rdata)
  );

  // Contour buffers: intake writes, the moment pass reads
  logic [1:0]  cbuf_we;
  logic [8:0]  cbuf_waddr;
  logic [31:0] cbuf_wdata;
  logic [1:0]  cbuf_re;
  logic [8:0]  cbuf_raddr;
  logic [31:0] cbuf_rdata [2];
  logic [1:0]  cbuf_release;

  sram_512x32 u_cbuf0 (
    .clk  (clk),
    .cs   (cbuf_we[0] | cbuf_re[0]),
    .we   (cbuf_we[0]),
    .addr (cbuf_we[0] ? cbuf_waddr : cbuf_raddr),
    .wdata(cbuf_wdata),
    .rdata(cbuf_rdata[0])
  );

  sram_512x32 u_cbuf1 (
    .clk  (clk),
    .cs   (cbuf_we[1] | cbuf_re[1]),
    .we   (cbuf_we[1]),
    .addr (cbuf_we[1] ? cbuf_waddr : cbuf_raddr),
    .wdata(cbuf_wdata),
    .rdata(cbuf_rdata[1])
  );

  // Contour intake and admission
  logic              record_slot_free;
  logic              cnt_busy;
  logic              admit;
  logic              admit_buf;
  logic [9:0]        admit_len;
  logic [4*9-1:0]    admit_corners;
  logic [3:0]        admit_status;

  contour_intake u_contour_intake (
    .clk             (clk),
    .rst_n           (rst_clk_n),
    .s_cnt_tdata     (s_cnt_tdata),
    .s_cnt_tvalid    (s_cnt_tvalid),
    .s_cnt_tlast     (s_cnt_tlast),
    .s_cnt_tready    (s_cnt_tready),
    .enable          (engine_enable),
    .record_slot_free(record_slot_free),
    .cbuf_we         (cbuf_we),
    .cbuf_waddr      (cbuf_waddr),
    .cbuf_wdata      (cbuf_wdata),
    .cbuf_release    (cbuf_release),
    .busy            (cnt_busy),
    .admit           (admit),
    .admit_buf       (admit_buf),
    .admit_len       (admit_len),
    .admit_corners   (admit_corners),
    .admit_status    (admit_status)
  );

  // Moment accumulator
  logic                        mom_valid;
  logic [LANES*9*DW-1:0]       mom_bank;

  moment_accumulator u_moment (
    .clk          (clk_mom),
    .rst_n        (rst_clk_n),
    .admit        (admit),
    .admit_buf    (admit_buf),
    .admit_len    (admit_len),
    .admit_corners(admit_corners),
    .clk_en       (mom_clk_en),
    .cbuf_re      (cbuf_re),
    .cbuf_raddr   (cbuf_raddr),
    .cbuf0_rdata  (cbuf_rdata[0]),
    .cbuf1_rdata  (cbuf_rdata[1]),
    .cbuf_release (cbuf_release),
    .mom_valid    (mom_valid),
    .mom_bank     (mom_bank)
  );

  // Sequencer, lanes, exchange and reciprocal unit
  uinst_t                uinst_next;
  logic [LANES*DW-1:0]   in_data;
  logic [LANES*DW-1:0]   rf_read_a;
  logic [LANES*DW-1:0]   operand_a;
  logic [DW-1:0]         rcp_operand;
  logic                  rcp_start;
  logic                  rcp_func;
  logic [8:0]            rcp_tag;
  logic                  rcp_valid;
  logic [DW-1:0]         rcp_mant;
  logic [EW-1:0]         rcp_shift;
  logic [8:0]            rcp_tag_out;
  logic                  rcp_degenerate;
  logic                  seq_busy;
  logic                  seq_done;
  logic [LANES-1:0]      lane_emit_valid;
  logic [LANES*6-1:0]    lane_emit_tag;
  logic [LANES*DW-1:0]   emit_data;
  logic [LANES-1:0]      lane_saturated;

  pose_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .admit        (admit),
    .intrinsics   (intrinsics),
    .mom_valid    (mom_valid),
    .mom_bank     (mom_bank),
    .uinst_next   (uinst_next),
    .in_data      (in_data),
    .rcp_start    (rcp_start),
    .rcp_func     (rcp_func),
    .rcp_tag      (rcp_tag),
    .lanes_clk_en (lanes_clk_en),
    .busy         (seq_busy),
    .done         (seq_done)
  );

  operand_exchange u_exchange (
    .clk        (clk_lanes),
    .rst_n      (rst_clk_n),
    .uinst_next (uinst_next),
    .rf_read_a  (rf_read_a),
    .operand_a  (operand_a),
    .rcp_operand(rcp_operand)
  );

  recip_unit u_recip (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .start     (rcp_start),
    .func      (rcp_func),
    .operand   (rcp_operand),
    .tag       (rcp_tag),
    .valid     (rcp_valid),
    .mant      (rcp_mant),
    .shift     (rcp_shift),
    .tag_out   (rcp_tag_out),
    .degenerate(rcp_degenerate)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane #(.INDEX(lane)) u_lane (
      .clk       (clk_lanes),
      .rst_n     (rst_clk_n),
      .uinst_next(uinst_next),
      .in_word   (in_data[lane*DW +: DW]),
      .rf_read_a (rf_read_a[lane*DW +: DW]),
      .operand_a (operand_a[lane*DW +: DW]),
      .rcp_valid (rcp_valid),
      .rcp_mant  (rcp_mant),
      .rcp_shift (rcp_shift),
      .rcp_tag   (rcp_tag_out),
      .emit_valid(lane_emit_valid[lane]),
      .emit_tag  (lane_emit_tag[lane*6 +: 6]),
      .emit_data (emit_data[lane*DW +: DW]),
      .saturated (lane_saturated[lane])
    );
  end

  // Tile buffers: intake writes, the sampler reads
  logic [1:0]  tbuf_we;
  logic [7:0]  tbuf_waddr;
  logic [31:0] tbuf_wdata;
  logic [1:0]  tbuf_re;
  logic [7:0]  tbuf_raddr;
  logic [31:0] tbuf_rdata [2];

  sram_256x32 u_tbuf0 (
    .clk  (clk),
    .cs   (tbuf_we[0] | tbuf_re[0]),
    .we   (tbuf_we[0]),
    .addr (tbuf_we[0] ? tbuf_waddr : tbuf_raddr),
    .wdata(tbuf_wdata),
    .rdata(tbuf_rdata[0])
  );

  sram_256x32 u_tbuf1 (
    .clk  (clk),
    .cs   (tbuf_we[1] | tbuf_re[1]),
    .we   (tbuf_we[1]),
    .addr (tbuf_we[1] ? tbuf_waddr : tbuf_raddr),
    .wdata(tbuf_wdata),
    .rdata(tbuf_rdata[1])
  );

  // Tile intake
  logic        tile_head_present;
  logic        tile_head_complete;
  logic        tile_head_buf;
  logic [27:0] tile_head_geometry;
  logic        tile_consume;
  logic        tile_consume_used;

  tile_intake u_tile_intake (
    .clk               (clk),
    .rst_n             (rst_clk_n),
    .s_tile_tdata      (s_tile_tdata),
    .s_tile_tvalid     (s_tile_tvalid),
    .s_tile_tlast      (s_tile_tlast),
    .s_tile_tready     (s_tile_tready),
    .enable            (engine_enable),
    .tbuf_we           (tbuf_we),
    .tbuf_waddr        (tbuf_waddr),
    .tbuf_wdata        (tbuf_wdata),
    .head_present      (tile_head_present),
    .head_complete     (tile_head_complete),
    .head_buf          (tile_head_buf),
    .head_geometry     (tile_head_geometry),
    .consume           (tile_consume),
    .consume_used      (tile_consume_used)
  );

  // Bit sampler
  logic          payload_valid;
  logic [35:0]   payload;
  logic [1:0]    sample_status;

  bit_sampler u_sampler (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .emit_valid     (lane_emit_valid[0]),
    .emit_tag       (lane_emit_tag[5:0]),
    .emit_data      (emit_data),
    .head_present   (tile_head_present),
    .head_complete  (tile_head_complete),
    .head_buf       (tile_head_buf),
    .head_geometry  (tile_head_geometry),
    .consume        (tile_consume),
    .consume_used   (tile_consume_used),
    .tbuf_re        (tbuf_re),
    .tbuf_raddr     (tbuf_raddr),
    .tbuf0_rdata    (tbuf_rdata[0]),
    .tbuf1_rdata    (tbuf_rdata[1]),
    .payload_valid  (payload_valid),
    .payload        (payload),
    .sample_status  (sample_status)
  );

  // Dictionary and code matcher
  logic        dict_cs;
  logic        dict_we;
  logic [9:0]  dict_addr;
  logic [39:0] dict_wdata;
  logic [39:0] dict_rdata;
  logic        match_valid;
  logic        match_found;
  logic [9:0]  match_code;
  logic [1:0]  match_rotation;
  logic [5:0]  match_distance;
  logic [1:0]  inflight;

  sram_1024x8 u_dict0 (
    .clk  (clk),
    .cs   (dict_cs),
    .we   (dict_we),
    .addr (dict_addr),
    .wdata(dict_wdata[7:0]),
    .rdata(dict_rdata[7:0])
  );

  sram_1024x8 u_dict1 (
    .clk  (clk),
    .cs   (dict_cs),
    .we   (dict_we),
    .addr (dict_addr),
    .wdata(dict_wdata[15:8]),
    .rdata(dict_rdata[15:8])
  );

  sram_1024x8 u_dict2 (
    .clk  (clk),
    .cs   (dict_cs),
    .we   (dict_we),
    .addr (dict_addr),
    .wdata(dict_wdata[23:16]),
    .rdata(dict_rdata[23:16])
  );

  sram_1024x8 u_dict3 (
    .clk  (clk),
    .cs   (dict_cs),
    .we   (dict_we),
    .addr (dict_addr),
    .wdata(dict_wdata[31:24]),
    .rdata(dict_rdata[31:24])
  );

  sram_1024x8 u_dict4 (
    .clk  (clk),
    .cs   (dict_cs),
    .we   (dict_we),
    .addr (dict_addr),
    .wdata(dict_wdata[39:32]),
    .rdata(dict_rdata[39:32])
  );

  code_matcher u_matcher (
    .clk           (clk_match),
    .clk_free      (clk),
    .rst_n         (rst_clk_n),
    .rst_sync_n    (rst_clk_sync_n),
    .clk_en        (match_clk_en),
    .payload_valid (payload_valid),
    .payload       (payload),
    .max_distance  (max_distance),
    .code_count    (code_count),
    .engine_idle   (engine_idle),
    .dict_req      (dict_req),
    .dict_req_write(dict_req_write),
    .dict_req_index(dict_req_index),
    .dict_req_wdata(dict_req_wdata),
    .dict_ack      (dict_ack),
    .dict_ack_error(dict_ack_error),
    .dict_ack_rdata(dict_ack_rdata),
    .dict_cs       (dict_cs),
    .dict_we       (dict_we),
    .dict_addr     (dict_addr),
    .dict_wdata    (dict_wdata),
    .dict_rdata    (dict_rdata),
    .match_valid   (match_valid),
    .match_found   (match_found),
    .match_code    (match_code),
    .match_rotation(match_rotation),
    .match_distance(match_distance)
  );

  // Output formatter
  pose_formatter u_formatter (
    .clk             (clk),
    .rst_n           (rst_clk_n),
    .admit           (admit),
    .admit_status    (admit_status),
    .emit_valid      (lane_emit_valid[0]),
    .emit_tag        (lane_emit_tag[5:0]),
    .emit_data       (emit_data),
    .seq_done        (seq_done),
    .lane_saturated  (lane_saturated),
    .rcp_degenerate  (rcp_degenerate),
    .sample_status   (sample_status),
    .match_valid     (match_valid),
    .match_found     (match_found),
    .match_code      (match_code),
    .match_rotation  (match_rotation),
    .match_distance  (match_distance),
    .m_pose_tdata    (m_pose_tdata),
    .m_pose_tvalid   (m_pose_tvalid),
    .m_pose_tlast    (m_pose_tlast),
    .m_pose_tready   (m_pose_tready),
    .record_slot_free(record_slot_free),
    .inflight        (inflight),
    .candidate_count (candidate_count),
    .record_count    (record_count),
    .late_count      (late_count)
  );

  // Idle: disabled, no contour in progress and no candidate in flight
  assign engine_idle = !engine_enable && !cnt_busy && (inflight == 2'd0);

endmodule
