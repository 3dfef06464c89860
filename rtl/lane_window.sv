// Accumulator window with saturation to a 24-bit word
//
// The accumulator is placed above DW zero bits and shifted right arithmetically by
// amount = s + DW, clamped to 0..AW+DW+1, which covers right and left window shifts
// with one shifter. The amount is known a cycle ahead, so we register it decoded: a
// one-hot coarse select (multiples of eight), a one-hot fine select (0 to 7) and a
// thermometer mask of the bits that may differ from the sign. The word saturates when
// an unmasked bit differs from the accumulator's sign, an AND beside the shifter.
module lane_window
  import fpe_pkg::*;
(
  input  logic          clk,
  input  logic [6:0]    amount_next,
  input  logic [AW-1:0] accumulator,
  output logic [DW-1:0] word,
  output logic          clamped
);

  localparam int FW = AW + DW;
  localparam int STEP = 8;
  localparam int COARSE = (AW + DW + 1) / STEP + 1;
  localparam int CW = DW + STEP - 1;
  localparam int XW = CW + STEP * (COARSE - 1);
  localparam int SLICE = 8;
  localparam int COARSE_COPIES = (CW + SLICE - 1) / SLICE;
  localparam int FINE_COPIES = (DW + SLICE - 1) / SLICE;

  // Decode in the accumulate cycle
  logic [COARSE-1:0] coarse_next;
  logic [STEP-1:0]   fine_next;
  logic [AW-1:0]     mask_next;

  always_comb begin
    for (int index = 0; index < COARSE; index++) begin
      coarse_next[index] = amount_next[6:3] == 4'(index);
    end
    for (int index = 0; index < STEP; index++) begin
      fine_next[index] = amount_next[2:0] == 3'(index);
    end
    for (int index = 0; index < AW; index++) begin
      mask_next[index] = amount_next > 7'(index);
    end
  end

  // Select registers, one copy per slice of eight outputs. Each copy is its own
  // instance so that synthesis does not merge the copies back into one.
  logic [COARSE-1:0] coarse_select [COARSE_COPIES];
  logic [STEP-1:0]   fine_select [FINE_COPIES];
  logic [AW-1:0]     mask;

  for (genvar copy = 0; copy < COARSE_COPIES; copy++) begin : g_coarse
    lane_window_select #(.WIDTH(COARSE)) u_select (
      .clk (clk),
      .next(coarse_next),
      .q   (coarse_select[copy])
    );
  end

  for (genvar copy = 0; copy < FINE_COPIES; copy++) begin : g_fine
    lane_window_select #(.WIDTH(STEP)) u_select (
      .clk (clk),
      .next(fine_next),
      .q   (fine_select[copy])
    );
  end

  lane_window_select #(.WIDTH(AW)) u_mask (
    .clk (clk),
    .next(mask_next),
    .q   (mask)
  );

  // Coarse and fine shift of the sign-extended frame
  logic          sign;
  logic [XW-1:0] extended;
  logic [CW-1:0] coarse;
  logic [DW-1:0] shifted;

  assign sign = accumulator[AW-1];
  assign extended = {{(XW - FW){sign}}, accumulator, {DW{1'b0}}};

  always_comb begin
    for (int position = 0; position < CW; position++) begin
      coarse[position] = 1'b0;
      for (int index = 0; index < COARSE; index++) begin
        coarse[position] |= coarse_select[position / SLICE][index] & extended[position + STEP * index];
      end
    end
  end

  always_comb begin
    for (int position = 0; position < DW; position++) begin
      shifted[position] = 1'b0;
      for (int index = 0; index < STEP; index++) begin
        shifted[position] |= fine_select[position / SLICE][index] & coarse[position + index];
      end
    end
  end

  // Frame bits DW-1 to FW-2 against the sign; the mask covers those below DW-1+amount
  logic [AW-1:0] frame_upper;
  logic          fits;

  assign frame_upper = {accumulator[AW-2:0], 1'b0};
  assign fits = &(~(frame_upper ^ {AW{sign}}) | mask);
  assign clamped = !fits;

  always_comb begin
    if (fits) begin
      word = shifted;
    end
    else if (sign) begin
      word = {1'b1, {(DW-1){1'b0}}};
    end
    else begin
      word = {1'b0, {(DW-1){1'b1}}};
    end
  end

endmodule
