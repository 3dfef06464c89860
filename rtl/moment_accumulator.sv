// Moment accumulator
//
// A fixed pass reads the 512 words of the handed-over contour buffer and sums, for each side, the point
// count, the first and the second moments relative to the contour's first point, in place in one register
// set per side. Point 0 is read first; the other points are read so that the side with the most points
// comes last, which leaves the other three sides complete well before the pass ends. Three shift-add
// units then form n*S - U*V for the three centred moments of one side in 12 cycles, the last side just
// in time for the bank write in cycle T_MOM_DONE.
module moment_accumulator
  import fpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  admit,
  input  logic                  admit_buf,
  input  logic [9:0]            admit_len,
  input  logic [4*9-1:0]        admit_corners,

  output logic                  clk_en,

  output logic [1:0]            cbuf_re,
  output logic [8:0]            cbuf_raddr,
  input  logic [31:0]           cbuf0_rdata,
  input  logic [31:0]           cbuf1_rdata,
  output logic [1:0]            cbuf_release,

  output logic                  mom_valid,
  output logic [LANES*9*DW-1:0] mom_bank
);

  localparam int SIDES = 4;
  localparam int ACC_W = 44;
  localparam int JOB_CYCLES = 12;
  localparam int FIRST_JOB = T_MOM_DONE - 1 - SIDES * JOB_CYCLES;
  localparam int LAST_READ = T_MOM_START + MAX_POINTS - 1;

  // The last side's last offset is added three cycles after its last read, in the cycle its job loads the
  // first moments
  if (FIRST_JOB + (SIDES - 1) * JOB_CYCLES < LAST_READ + 4) begin : g_schedule_check
    $error("T_MOM_DONE leaves too few cycles after the pass");
  end

  // The three early sides end by slot 3/4 of the pass, because the side read last is the largest
  if (FIRST_JOB < T_MOM_START + (3 * MAX_POINTS) / 4 + 6) begin : g_early_check
    $error("the first job starts before the early sides are complete");
  end

  if (LANES < SIDES) begin : g_lanes_check
    $error("the moment bank needs a lane for each side");
  end

  // Pass control
  logic       run;
  logic       reading;
  logic       buffer;
  logic [9:0] cycle;
  logic [8:0] slot;
  logic [8:0] address;
  logic [9:0] length;
  logic [8:0] last_address;
  logic [8:0] corner [SIDES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      reading <= 1'b0;
      cbuf_re <= 2'b00;
      cbuf_release <= 2'b00;
    end else begin
      cbuf_release <= 2'b00;
      if (admit) begin
        run <= 1'b1;
        reading <= 1'b1;
        cbuf_re <= {admit_buf, !admit_buf};
      end else begin
        if (mom_valid) begin
          run <= 1'b0;
        end
        if (reading && (slot == 9'(MAX_POINTS - 1))) begin
          reading <= 1'b0;
          cbuf_re <= 2'b00;
          cbuf_release <= cbuf_re;
        end
      end
    end
  end

  // The gate must already be open in the admit cycle, so that the first gated edge samples admit
  assign clk_en = admit || run;

  always_ff @(posedge clk) begin
    if (admit) begin
      buffer <= admit_buf;
      length <= admit_len;
      last_address <= 9'(admit_len - 10'd1);
      for (int k = 0; k < SIDES; k++) begin
        corner[k] <= admit_corners[k*9 +: 9];
      end
    end
  end

  // Side sizes and the side read last
  logic [9:0]       count [SIDES];
  logic [SIDES-1:0] longest;
  logic [1:0]       last_side;
  logic [8:0]       corner_start [SIDES];
  logic [8:0]       walk_start;

  assign count[0] = 10'(corner[1]) - 10'(corner[0]);
  assign count[1] = 10'(corner[2]) - 10'(corner[1]);
  assign count[2] = 10'(corner[3]) - 10'(corner[2]);
  assign count[3] = length - 10'(corner[3]) + 10'(corner[0]);

  // The walk start is needed in the cycle after admit, so all pairs are compared at once. A side that is
  // not longer than an earlier one loses, which gives the first of equal sides, as a serial search would.
  always_comb begin
    longest = '1;
    for (int k = 1; k < SIDES; k++) begin
      for (int j = 0; j < k; j++) begin
        if (count[k] > count[j]) begin
          longest[j] = 1'b0;
        end else begin
          longest[k] = 1'b0;
        end
      end
    end
  end

  // The jobs take the side from a register, as the corners hold still until the next admit
  always_ff @(posedge clk) begin
    for (int k = 0; k < SIDES; k++) begin
      if (longest[k]) begin
        last_side <= 2'(k);
      end
    end
  end

  // The walk starts at the corner after the last side, wraps from the end of the contour to
  // point 1 and skips point 0, which was read first
  for (genvar k = 0; k < SIDES; k++) begin : g_corner_start
    assign corner_start[k] = (corner[k] == 9'd0) ? 9'd1 : corner[k];
  end

  always_comb begin
    walk_start = '0;
    for (int k = 0; k < SIDES; k++) begin
      walk_start |= longest[k] ? corner_start[(k + 1) % SIDES] : '0;
    end
  end

  // Read address: point 0, the walk over points 1 to length-1, then the unused words in order
  logic [9:0] next_slot;
  logic [8:0] next_address;

  assign next_slot = 10'(slot) + 10'd1;

  always_comb begin
    if (next_slot >= length) begin
      next_address = 9'(next_slot);
    end else if (slot == 9'd0) begin
      next_address = walk_start;
    end else if (address == last_address) begin
      next_address = 9'd1;
    end else begin
      next_address = address + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      cycle <= 10'(T_MOM_START);
      slot <= '0;
      address <= '0;
    end else begin
      cycle <= cycle + 10'd1;
      slot <= slot + 9'd1;
      address <= next_address;
    end
  end

  assign cbuf_raddr = address;

  // Side of the word being read, one-hot and carried along until its data returns
  logic [1:0]       read_side;
  logic             read_point;
  logic             read_origin;
  logic [SIDES-1:0] tag_side [2];
  logic [1:0]       tag_origin;

  always_comb begin
    if ((address < corner[0]) || (address >= corner[3])) begin
      read_side = 2'd3;
    end else if (address >= corner[2]) begin
      read_side = 2'd2;
    end else if (address >= corner[1]) begin
      read_side = 2'd1;
    end else begin
      read_side = 2'd0;
    end
  end

  assign read_point = reading && (slot != 9'd0) && (10'(slot) < length);
  assign read_origin = reading && (slot == 9'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_side[0] <= '0;
      tag_side[1] <= '0;
      tag_origin <= '0;
    end else begin
      tag_side[0] <= read_point ? SIDES'(1) << read_side : '0;
      tag_side[1] <= tag_side[0];
      tag_origin <= {tag_origin[0], read_origin};
    end
  end

  // Offsets from point 0 and their magnitudes
  logic [21:0]        word;
  logic [10:0]        origin_x;
  logic [10:0]        origin_y;
  logic signed [11:0] word_dx;
  logic signed [11:0] word_dy;
  logic signed [11:0] minus_dx;
  logic signed [11:0] minus_dy;

  assign word = buffer ? cbuf1_rdata[21:0] : cbuf0_rdata[21:0];

  // Flags and score are not needed here
  logic [19:0] unused_flags;

  assign unused_flags = {cbuf1_rdata[31:22], cbuf0_rdata[31:22]};
  assign word_dx = $signed({1'b0, word[10:0]}) - $signed({1'b0, origin_x});
  assign word_dy = $signed({1'b0, word[21:11]}) - $signed({1'b0, origin_y});

  // Both differences at once, so that the magnitude is a select rather than a negation after the subtraction
  assign minus_dx = $signed({1'b0, origin_x}) - $signed({1'b0, word[10:0]});
  assign minus_dy = $signed({1'b0, origin_y}) - $signed({1'b0, word[21:11]});

  always_ff @(posedge clk) begin
    if (tag_origin[1]) begin
      origin_x <= word[10:0];
      origin_y <= word[21:11];
    end
  end

  logic [SIDES-1:0]   offset_side;
  logic signed [11:0] offset_x;
  logic signed [11:0] offset_y;
  logic [10:0]        abs_dx;
  logic [10:0]        abs_dy;
  logic               cross_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_side <= '0;
    end else begin
      offset_side <= tag_side[1];
    end
  end

  always_ff @(posedge clk) begin
    offset_x <= word_dx;
    offset_y <= word_dy;
    abs_dx <= 11'(word_dx[11] ? minus_dx : word_dx);
    abs_dy <= 11'(word_dy[11] ? minus_dy : word_dy);
    cross_negative <= word_dx[11] ^ word_dy[11];
  end

  // Squares and the magnitude of the cross product
  logic [SIDES-1:0] square_side;
  logic [21:0]      square_x;
  logic [21:0]      square_y;
  logic [21:0]      square_xy;
  logic             square_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_side <= '0;
    end else begin
      square_side <= offset_side;
    end
  end

  always_ff @(posedge clk) begin
    square_x <= abs_dx * abs_dx;
    square_y <= abs_dy * abs_dy;
    square_xy <= abs_dx * abs_dy;
    square_negative <= cross_negative;
  end

  // Per-side sums; after a side's job its second-moment registers hold the job's results. The first
  // moments are added from the registered offsets, a cycle ahead of the squares.
  logic signed [20:0] sum_x [SIDES];
  logic signed [20:0] sum_y [SIDES];
  logic [30:0]        sum_xx [SIDES];
  logic [30:0]        sum_yy [SIDES];
  logic signed [31:0] sum_xy [SIDES];

  logic [SIDES-1:0]   result_write;
  logic [1:0]         result_side;
  logic [SIDES-1:0]   result_early;
  logic [1:0]         job_side;
  logic [4:0]         result_exp;
  logic [DW-1:0]      result_xx;
  logic [DW-1:0]      result_yy;
  logic [DW-1:0]      result_xy;

  // The side registers are picked by one-hot tags, so the write enables come straight from flops
  logic signed [20:0] pick_x;
  logic signed [20:0] pick_y;
  logic [30:0]        pick_xx;
  logic [30:0]        pick_yy;
  logic signed [31:0] pick_xy;

  always_comb begin
    pick_x = '0;
    pick_y = '0;
    pick_xx = '0;
    pick_yy = '0;
    pick_xy = '0;
    for (int k = 0; k < SIDES; k++) begin
      pick_x |= offset_side[k] ? sum_x[k] : '0;
      pick_y |= offset_side[k] ? sum_y[k] : '0;
      pick_xx |= square_side[k] ? sum_xx[k] : '0;
      pick_yy |= square_side[k] ? sum_yy[k] : '0;
      pick_xy |= square_side[k] ? sum_xy[k] : '0;
    end
  end

  // The negative cross product is added as its complement plus one, the one entering below the sum
  logic signed [20:0] next_x;
  logic signed [20:0] next_y;
  logic [31:0]        cross_term;
  logic signed [31:0] next_xy;
  logic               unused_low;

  assign next_x = pick_x + 21'(offset_x);
  assign next_y = pick_y + 21'(offset_y);
  assign cross_term = square_negative ? ~32'(square_xy) : 32'(square_xy);
  assign {next_xy, unused_low} = {pick_xy, 1'b1} + {cross_term, square_negative};

  always_ff @(posedge clk) begin
    for (int k = 0; k < SIDES; k++) begin
      if (admit) begin
        sum_x[k] <= '0;
        sum_y[k] <= '0;
        sum_xx[k] <= '0;
        sum_yy[k] <= '0;
        sum_xy[k] <= '0;
      end else begin
        if (offset_side[k]) begin
          sum_x[k] <= next_x;
          sum_y[k] <= next_y;
        end
        if (square_side[k]) begin
          sum_xx[k] <= pick_xx + 31'(square_x);
          sum_yy[k] <= pick_yy + 31'(square_y);
          sum_xy[k] <= next_xy;
        end
        if (result_write[k]) begin
          sum_xx[k] <= {2'b00, result_exp, result_xx};
          sum_yy[k] <= 31'(result_yy);
          sum_xy[k] <= 32'(result_xy);
        end
      end
    end
  end

  // Job sequencing: three early sides, then the last side
  logic       job_active;
  logic [1:0] job_index;
  logic [3:0] job_step;
  logic       job_load;
  logic       job_done;
  logic       result_pending;
  logic       result_last;
  logic       bank_write;
  logic [1:0] job_load_index;
  logic [1:0] job_load_side;

  assign job_load = (run && (cycle == 10'(FIRST_JOB - 1)))
    || (job_active && (job_step == 4'(JOB_CYCLES - 1)) && (job_index != 2'd3));
  assign job_load_index = (cycle == 10'(FIRST_JOB - 1)) ? 2'd0 : job_index + 2'd1;

  always_comb begin
    if (job_load_index == 2'd3) begin
      job_load_side = last_side;
    end else if (job_load_index >= last_side) begin
      job_load_side = job_load_index + 2'd1;
    end else begin
      job_load_side = job_load_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      result_pending <= 1'b0;
      mom_valid <= 1'b0;
    end else begin
      mom_valid <= bank_write;
      result_pending <= job_active && job_done;
      if (admit) begin
        job_active <= 1'b0;
      end else if (job_load) begin
        job_active <= 1'b1;
      end else if (job_done && (job_index == 2'd3)) begin
        job_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      job_index <= job_load_index;
      job_side <= job_load_side;
      job_step <= '0;
    end else begin
      job_step <= job_step + 4'd1;
    end
  end

  assign job_done = job_step == 4'(JOB_CYCLES - 1);

  // Job operands. The last side's last offset is added in the cycle of its job's load, so the load takes
  // that sum. The second moments are taken two cycles after the first, because the last side's squares
  // settle two cycles later.
  logic signed [20:0] job_x;
  logic signed [20:0] job_y;
  logic [9:0]         job_count;
  logic signed [31:0] job_xx;
  logic signed [31:0] job_yy;
  logic signed [31:0] job_xy;

  logic signed [20:0] load_x;
  logic signed [20:0] load_y;

  assign load_x = offset_side[job_load_side] ? next_x : sum_x[job_load_side];
  assign load_y = offset_side[job_load_side] ? next_y : sum_y[job_load_side];

  always_ff @(posedge clk) begin
    if (job_load) begin
      job_x <= load_x;
      job_y <= load_y;
      job_count <= count[job_load_side];
    end
    if (job_step == 4'd1) begin
      job_xx <= $signed({1'b0, sum_xx[job_side]});
      job_yy <= $signed({1'b0, sum_yy[job_side]});
      job_xy <= sum_xy[job_side];
    end
  end

  // Radix-4 Booth digits, most significant first: step i takes digit 10-i of the sums and,
  // from step 5 on, the same digit of the count. Every digit and the first-step flag are picked a
  // cycle ahead, so that the steps start from registers. The first digit comes from the load value
  // after a load. After the step counter wraps from 15, next_digit is 10, which picks the same top
  // digit of the held sums and no count digit.
  logic [3:0]  next_digit;
  logic [22:0] booth_x;
  logic [22:0] booth_y;
  logic [12:0] booth_count;
  logic [2:0]  digit_x;
  logic [2:0]  digit_y;
  logic [2:0]  digit_count;
  logic        first_step;

  assign next_digit = 4'd9 - job_step;
  assign booth_x = {job_x[20], job_x, 1'b0};
  assign booth_y = {job_y[20], job_y, 1'b0};
  assign booth_count = {2'b00, job_count, 1'b0};

  always_ff @(posedge clk) begin
    first_step <= job_load || (job_step == 4'd15);
    if (job_load) begin
      digit_x <= {load_x[20], load_x[20:19]};
      digit_y <= {load_y[20], load_y[20:19]};
      digit_count <= 3'b000;
    end else begin
      digit_x <= booth_x[2*next_digit +: 3];
      digit_y <= booth_y[2*next_digit +: 3];
      digit_count <= (next_digit <= 4'd5) ? booth_count[2*next_digit +: 3] : 3'b000;
    end
  end

  // Each unit adds digit * S and subtracts digit * U; the two carry-ins of the negated terms sit in
  // the two zero bits below the shifted accumulator
  logic signed [ACC_W-1:0] acc_xx;
  logic signed [ACC_W-1:0] acc_yy;
  logic signed [ACC_W-1:0] acc_xy;

  function automatic logic [ACC_W:0] booth_term(input logic [2:0] bits, input logic signed [ACC_W-1:0] value,
                                                input logic subtract);
    logic signed [ACC_W-1:0] magnitude;
    logic                    negative;
    logic                    zero;
    magnitude = (bits == 3'b011 || bits == 3'b100) ? value <<< 1 : value;
    negative = bits[2] ^ subtract;
    zero = (bits == 3'b000) || (bits == 3'b111);
    if (zero) begin
      booth_term = '0;
    end else if (negative) begin
      booth_term = {1'b1, ~magnitude};
    end else begin
      booth_term = {1'b0, magnitude};
    end
  endfunction

  function automatic logic signed [ACC_W-1:0] booth_step(input logic [ACC_W-3:0] acc_low, input logic first,
                                                         input logic [ACC_W:0] add_term,
                                                         input logic [ACC_W:0] sub_term);
    logic [ACC_W-1:0] base;
    base = first ? '0 : {acc_low, 2'b00};
    base[1:0] = 2'(add_term[ACC_W]) + 2'(sub_term[ACC_W]);
    booth_step = base + add_term[ACC_W-1:0] + sub_term[ACC_W-1:0];
  endfunction

  logic [ACC_W:0] term_n_xx;
  logic [ACC_W:0] term_n_yy;
  logic [ACC_W:0] term_n_xy;
  logic [ACC_W:0] term_x_xx;
  logic [ACC_W:0] term_y_yy;
  logic [ACC_W:0] term_y_xy;

  assign term_n_xx = booth_term(digit_count, ACC_W'(job_xx), 1'b0);
  assign term_n_yy = booth_term(digit_count, ACC_W'(job_yy), 1'b0);
  assign term_n_xy = booth_term(digit_count, ACC_W'(job_xy), 1'b0);
  assign term_x_xx = booth_term(digit_x, ACC_W'(job_x), 1'b1);
  assign term_y_yy = booth_term(digit_y, ACC_W'(job_y), 1'b1);
  assign term_y_xy = booth_term(digit_y, ACC_W'(job_x), 1'b1);

  always_ff @(posedge clk) begin
    if (job_step <= 4'd10) begin
      acc_xx <= booth_step(acc_xx[ACC_W-3:0], first_step, term_n_xx, term_x_xx);
      acc_yy <= booth_step(acc_yy[ACC_W-3:0], first_step, term_n_yy, term_y_yy);
      acc_xy <= booth_step(acc_xy[ACC_W-3:0], first_step, term_n_xy, term_y_xy);
    end
  end

  // Common exponent, registered, and the 24-bit windows a cycle later. The accumulators still hold
  // the results in that cycle, while the next job takes its first step.
  logic [ACC_W-1:0] magnitude;
  logic [4:0]       exponent;

  assign magnitude = (acc_xx ^ {ACC_W{acc_xx[ACC_W-1]}})
    | (acc_yy ^ {ACC_W{acc_yy[ACC_W-1]}})
    | (acc_xy ^ {ACC_W{acc_xy[ACC_W-1]}});

  always_comb begin
    exponent = '0;
    for (int b = DW; b < ACC_W; b++) begin
      if (magnitude[b-1]) begin
        exponent = 5'(b - DW + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_done) begin
      result_exp <= exponent;
      result_side <= job_side;
      result_last <= job_index == 2'd3;
      result_early <= (job_index == 2'd3) ? '0 : SIDES'(1) << job_side;
    end
  end

  assign result_write = result_pending ? result_early : '0;

  assign result_xx = DW'(acc_xx >>> result_exp);
  assign result_yy = DW'(acc_yy >>> result_exp);
  assign result_xy = DW'(acc_xy >>> result_exp);

  // Moment bank, written once per candidate in cycle T_MOM_DONE. The unsigned arrays are packed, so that
  // synthesis keeps one register per bit under its own name instead of a memory of merged words.
  logic [SIDES-1:0][9:0]    bank_count;
  logic signed [20:0] bank_x [SIDES];
  logic signed [20:0] bank_y [SIDES];
  logic [SIDES-1:0][DW-1:0] bank_xx;
  logic [SIDES-1:0][DW-1:0] bank_yy;
  logic [SIDES-1:0][DW-1:0] bank_xy;
  logic [SIDES-1:0][4:0]    bank_exp;
  logic [10:0]        bank_origin_x;
  logic [10:0]        bank_origin_y;

  assign bank_write = result_pending && result_last;

  always_ff @(posedge clk) begin
    if (bank_write) begin
      bank_origin_x <= origin_x;
      bank_origin_y <= origin_y;
      for (int k = 0; k < SIDES; k++) begin
        bank_count[k] <= count[k];
        bank_x[k] <= sum_x[k];
        bank_y[k] <= sum_y[k];
        if (2'(k) == result_side) begin
          bank_xx[k] <= result_xx;
          bank_yy[k] <= result_yy;
          bank_xy[k] <= result_xy;
          bank_exp[k] <= result_exp;
        end else begin
          bank_xx[k] <= sum_xx[k][DW-1:0];
          bank_yy[k] <= sum_yy[k][DW-1:0];
          bank_xy[k] <= sum_xy[k][DW-1:0];
          bank_exp[k] <= sum_xx[k][DW+4:DW];
        end
      end
    end
  end

  // Bank held between writes. The sequencer reads the bank only at fixed cycles after the write, where a
  // bank that kept loading while the gated clock runs still reads right, so no port shows a lost enable.
  bank_held: assert property (@(posedge clk)
    !bank_write |=> $stable({bank_count, bank_xx, bank_yy, bank_xy, bank_exp, bank_origin_x, bank_origin_y}));

  for (genvar k = 0; k < SIDES; k++) begin : g_bank_held
    bank_side_held: assert property (@(posedge clk)
      !bank_write |=> $stable({bank_x[k], bank_y[k]}));
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank
    localparam int BASE = lane * 9 * DW;
    if (lane < SIDES) begin : g_side
      assign mom_bank[BASE + IN_N*DW +: DW] = DW'(bank_count[lane]);
      assign mom_bank[BASE + IN_SX*DW +: DW] = DW'(bank_x[lane]);
      assign mom_bank[BASE + IN_SY*DW +: DW] = DW'(bank_y[lane]);
      assign mom_bank[BASE + IN_CXX*DW +: DW] = bank_xx[lane];
      assign mom_bank[BASE + IN_CYY*DW +: DW] = bank_yy[lane];
      assign mom_bank[BASE + IN_CXY*DW +: DW] = bank_xy[lane];
      assign mom_bank[BASE + IN_EXP*DW +: DW] = DW'(bank_exp[lane]);
      assign mom_bank[BASE + IN_X0*DW +: DW] = DW'(bank_origin_x);
      assign mom_bank[BASE + IN_Y0*DW +: DW] = DW'(bank_origin_y);
    end else begin : g_spare
      assign mom_bank[BASE +: 9*DW] = '0;
    end
  end

endmodule
