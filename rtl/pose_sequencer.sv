// Microsequence issue for the lanes
//
// At mom_valid the sequencer starts fetching at address 0 and issues one instruction
// a cycle into the uinst register until END. The next address comes from the fetched
// instruction's own sq field and addresses the ROM in the same cycle, so loops and calls
// take no extra cycle. Each lane's input word is selected in the fetch cycle and
// registered beside uinst. The issue register's next value leaves on uinst_next, so
// that each lane and the exchange load their own copy of it beside their logic. The
// lane clock runs while the sequencer fetches and while any issued instruction or
// reciprocal result can still reach a lane register.
module pose_sequencer
  import fpe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   admit,
  input  logic [4*DW-1:0]        intrinsics,
  input  logic                   mom_valid,
  input  logic [LANES*9*DW-1:0]  mom_bank,
  output uinst_t                 uinst_next,
  output logic [LANES*DW-1:0]    in_data,
  output logic                   rcp_start,
  output logic                   rcp_func,
  output logic [8:0]             rcp_tag,
  output logic                   lanes_clk_en,
  output logic                   busy,
  output logic                   done
);

  localparam int LOOP_DEPTH = 2;
  localparam int CALL_DEPTH = 2;
  localparam int BANK_WORDS = 9;

  // Lane registers capture for an instruction from its issue cycle to issue + 5,
  // when the emit and saturation pulses return to zero.
  localparam int DRAIN_CYCLES = WB_LATENCY;

  // Intrinsics in force at admission
  logic [4*DW-1:0] intrinsics_pending;
  logic [4*DW-1:0] intrinsics_active;

  always_ff @(posedge clk) begin
    if (admit) begin
      intrinsics_pending <= intrinsics;
    end
    if (mom_valid) begin
      intrinsics_active <= intrinsics_pending;
    end
  end

  // Fetch
  logic               running;
  logic [UADDR_W-1:0] pc;
  logic [UADDR_W-1:0] pc_step;
  logic [UADDR_W-1:0] pc_next;
  logic [UADDR_W-1:0] fetch_addr;
  uinst_t             rom_word;
  uinst_t             rom_first;
  logic [3:0]         rom_in_index;
  logic [3:0]         rom_first_in_index;
  uinst_t             fetched;
  logic [3:0]         in_index;

  // The ROM is read with the address that pc takes next, and its word is registered beside pc, so the
  // fetched instruction leaves a flop instead of the ROM's decode. fetched equals ROM[pc] whenever the
  // sequencer is running; while it is idle the word is not used. At mom_valid the word at address 0
  // comes from the ROM's constant first-word output, so that mom_valid only selects at the register.
  // in_index is the fetched word's input-word index, which the ROM gives beside each word.
  assign fetch_addr = running ? pc_next : pc;

  pose_ucode_rom u_rom (
    .addr          (fetch_addr),
    .data          (rom_word),
    .in_index      (rom_in_index),
    .first         (rom_first),
    .first_in_index(rom_first_in_index)
  );

  always_ff @(posedge clk) begin
    fetched <= mom_valid ? rom_first : rom_word;
    in_index <= mom_valid ? rom_first_in_index : rom_in_index;
  end

  assign pc_step = pc + 1'b1;

  // Loop and return stacks, top at index 0
  logic [UADDR_W-1:0] loop_start [LOOP_DEPTH];
  logic [UADDR_W-1:0] loop_count [LOOP_DEPTH];
  logic [UADDR_W-1:0] return_addr [CALL_DEPTH];
  logic               loop_again;

  assign loop_again = loop_count[0] > UADDR_W'(1);

  always_comb begin
    pc_next = pc_step;
    case (fetched.sq)
      SQ_ENDLOOP: begin
        if (loop_again) begin
          pc_next = loop_start[0];
        end
      end
      SQ_CALL: pc_next = fetched.imm;
      SQ_RET:  pc_next = return_addr[0];
      default: pc_next = pc_step;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pc <= '0;
    end
    else if (mom_valid) begin
      running <= 1'b1;
      pc <= '0;
    end
    else if (running) begin
      pc <= pc_next;
      if (fetched.sq == SQ_END) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      case (fetched.sq)
        SQ_LOOP: begin
          loop_start[1] <= loop_start[0];
          loop_count[1] <= loop_count[0];
          loop_start[0] <= pc_step;
          loop_count[0] <= fetched.imm;
        end
        SQ_ENDLOOP: begin
          if (loop_again) begin
            loop_count[0] <= loop_count[0] - 1'b1;
          end
          else begin
            loop_start[0] <= loop_start[1];
            loop_count[0] <= loop_count[1];
          end
        end
        SQ_CALL: begin
          return_addr[1] <= return_addr[0];
          return_addr[0] <= pc_step;
        end
        SQ_RET: begin
          return_addr[0] <= return_addr[1];
        end
        default: begin
        end
      endcase
    end
  end

  // Input words: bank 0 to 8, intrinsics 9 to 12, lane index 13, zero 14 and 15. in_index
  // equals (fetched.asel == ASEL_IN) ? fetched.srca[3:0] : fetched.srcb[3:0].
  logic [LANES*DW-1:0] in_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_input
    logic [DW-1:0] words [IN_WORDS];

    for (genvar index = 0; index < BANK_WORDS; index++) begin : g_bank
      assign words[index] = mom_bank[(lane*BANK_WORDS + index)*DW +: DW];
    end

    for (genvar index = 0; index < 4; index++) begin : g_intrinsic
      assign words[IN_FX + index] = intrinsics_active[index*DW +: DW];
    end

    assign words[IN_LANE] = DW'(lane);

    for (genvar index = IN_LANE + 1; index < IN_WORDS; index++) begin : g_zero
      assign words[index] = '0;
    end

    assign in_next[lane*DW +: DW] = words[in_index];
  end

  always_ff @(posedge clk) begin
    if (running) begin
      in_data <= in_next;
    end
  end

  // Issue. Of the sequencer's own uinst only sq is read here; the lanes and the exchange read their copies.
  // verilator lint_off UNUSEDSIGNAL
  uinst_t uinst;
  // verilator lint_on UNUSEDSIGNAL
  logic   issuing;

  assign uinst_next = running ? fetched : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uinst <= '0;
      issuing <= 1'b0;
      rcp_start <= 1'b0;
      rcp_func <= 1'b0;
      rcp_tag <= '0;
    end
    else begin
      uinst <= uinst_next;
      issuing <= running;
      rcp_start <= running & ((fetched.op == OP_RCP) | (fetched.op == OP_RSQ));
      if (running) begin
        rcp_func <= fetched.op == OP_RSQ;
        rcp_tag <= {fetched.rmask, fetched.dst};
      end
    end
  end

  // Lane clock and completion
  logic [2:0] drain;
  logic [3:0] rcp_pending;
  logic       ending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
      rcp_pending <= '0;
      ending <= 1'b0;
    end
    else begin
      if (issuing) begin
        drain <= 3'(DRAIN_CYCLES);
      end
      else if (drain != '0) begin
        drain <= drain - 1'b1;
      end

      // A reciprocal issued in cycle t is written into the lanes at the end of t + 13.
      if (rcp_start) begin
        rcp_pending <= 4'(RCP_LATENCY - 1);
      end
      else if (rcp_pending != '0) begin
        rcp_pending <= rcp_pending - 1'b1;
      end

      if (mom_valid) begin
        ending <= 1'b0;
      end
      else if (issuing && (uinst.sq == SQ_END)) begin
        ending <= 1'b1;
      end
      else if (done) begin
        ending <= 1'b0;
      end
    end
  end

  // running opens the lane clock for the edge that loads the first instruction into the lanes' copies
  // of uinst; those copies then equal uinst in every cycle.
  assign lanes_clk_en = running | issuing | (drain != '0) | (rcp_pending != '0);
  assign done = ending & (drain == '0) & (rcp_pending == '0);
  assign busy = running | issuing | ending;

endmodule
