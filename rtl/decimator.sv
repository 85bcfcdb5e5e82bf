// Polyphase low-pass filter that keeps one output in 16.
// Each of the TAPS_PER_BRANCH branches multiplies the input by the coefficient of its
// phase and adds the product to its own accumulator. After the sixteenth input of a
// block the first accumulator holds a finished output, and at the next block's first
// input the accumulators move down by one place. The multiply is split at bit 8 of the
// coefficient, and both partial products are added into the accumulator in one stage.
module decimator #(
  parameter int TAPS_PER_BRANCH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [17:0] x,
  output logic        out_valid,
  output logic [17:0] y
);

  localparam int TAPS = TAPS_PER_BRANCH;
  localparam int LENGTH = 16 * TAPS;

  function automatic int coefficient(input int index);
    return int'(pcmp_tables_pkg::decimator_coefficient(TAPS, index));
  endfunction

  // The split at bit 8 needs at least one high bit
  function automatic int coefficient_width();
    int width;
    width = 9;
    for (int k = 0; k < LENGTH; k++) begin
      while (coefficient(k) >= 2 ** (width - 1) || coefficient(k) < -(2 ** (width - 1))) begin
        width++;
      end
    end
    return width;
  endfunction

  // The accumulator must hold 2^17 times the sum of the coefficients' magnitudes
  function automatic int accumulator_width();
    longint magnitude;
    int width;
    magnitude = 0;
    for (int k = 0; k < LENGTH; k++) begin
      magnitude += (coefficient(k) < 0) ? -longint'(coefficient(k)) : longint'(coefficient(k));
    end
    width = 18;
    while ((longint'(1) << (width - 1)) < (magnitude << 17)) begin
      width++;
    end
    return width;
  endfunction

  localparam int COEFFICIENT_WIDTH = coefficient_width();
  localparam int HIGH_WIDTH = COEFFICIENT_WIDTH - 8;
  localparam int ACCUMULATOR_WIDTH = accumulator_width();
  localparam int SHIFTED_WIDTH = ACCUMULATOR_WIDTH - 15;

  logic [3:0]                           phase;
  logic [3:0]                           next_phase;
  logic                                 phase_clock;
  logic signed [COEFFICIENT_WIDTH-1:0]  weight [TAPS];
  logic                                 product_valid;
  logic                                 product_first;
  logic                                 product_last;
  logic signed [25:0]                   product_low [TAPS];
  logic signed [17+HIGH_WIDTH:0]        product_high [TAPS];
  logic                                 accumulator_clock;
  logic signed [ACCUMULATOR_WIDTH-1:0]  accumulator [TAPS];
  logic                                 complete;
  logic                                 output_clock;
  logic signed [SHIFTED_WIDTH-1:0]      shifted;
  logic [17:0]                          saturated;

  // Phase and the coefficients of the next input
  assign next_phase = clear ? 4'd0 : phase + 4'd1;

  // The gates also open while rst_n is low. In hardware the reset holds these flops anyway, but a
  // simulation that starts with rst_n already low sees no falling edge and must reach the reset
  // branch through a clock edge.
  pcmp_clock_gate u_phase_gate (
    .clk     (clk),
    .enable  (in_valid || clear || !rst_n),
    .scan_en (scan_en),
    .gclk    (phase_clock)
  );

  always_ff @(posedge phase_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd0;
    end else begin
      phase <= next_phase;
    end
  end

  for (genvar t = 0; t < TAPS; t++) begin : branch
    localparam logic signed [COEFFICIENT_WIDTH-1:0] FIRST_WEIGHT = COEFFICIENT_WIDTH'(coefficient(16 * t + 15));

    logic signed [COEFFICIENT_WIDTH-1:0] next_weight;
    logic signed [ACCUMULATOR_WIDTH-1:0] base;
    logic signed [ACCUMULATOR_WIDTH-1:0] sum;

    assign next_weight = COEFFICIENT_WIDTH'(coefficient(16 * t + 15 - int'(next_phase)));

    always_ff @(posedge phase_clock or negedge rst_n) begin
      if (!rst_n) begin
        weight[t] <= FIRST_WEIGHT;
      end else begin
        weight[t] <= next_weight;
      end
    end

    // Partial products
    always_ff @(posedge clk) begin
      product_low[t] <= $signed(x) * $signed({1'b0, weight[t][7:0]});
      product_high[t] <= $signed(x) * $signed(weight[t][COEFFICIENT_WIDTH-1:8]);
    end

    // Accumulation; the first input of a block moves the accumulators down
    if (t == TAPS - 1) begin : last
      assign base = product_first ? '0 : accumulator[t];
    end else begin : inner
      assign base = product_first ? accumulator[t+1] : accumulator[t];
    end

    assign sum = base + (ACCUMULATOR_WIDTH'(product_high[t]) <<< 8) + ACCUMULATOR_WIDTH'(product_low[t]);

    always_ff @(posedge accumulator_clock or negedge rst_n) begin
      if (!rst_n) begin
        accumulator[t] <= '0;
      end else if (clear) begin
        accumulator[t] <= '0;
      end else begin
        accumulator[t] <= sum;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= in_valid && !clear;
      product_first <= phase == 4'd0;
      product_last <= phase == 4'd15;
    end
  end

  pcmp_clock_gate u_accumulator_gate (
    .clk     (clk),
    .enable  (product_valid || clear || !rst_n),
    .scan_en (scan_en),
    .gclk    (accumulator_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else begin
      complete <= product_valid && product_last && !clear;
    end
  end

  // Scaling and saturation of the finished output
  assign shifted = accumulator[0][ACCUMULATOR_WIDTH-1:15];

  if (SHIFTED_WIDTH > 18) begin : clamp
    localparam logic signed [SHIFTED_WIDTH-1:0] HIGHEST = SHIFTED_WIDTH'(131071);
    localparam logic signed [SHIFTED_WIDTH-1:0] LOWEST = SHIFTED_WIDTH'(-131072);

    always_comb begin
      if (shifted > HIGHEST) begin
        saturated = 18'h1ffff;
      end else if (shifted < LOWEST) begin
        saturated = 18'h20000;
      end else begin
        saturated = shifted[17:0];
      end
    end
  end else begin : extend
    assign saturated = 18'(shifted);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= complete && !clear;
    end
  end

  pcmp_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (complete),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    y <= saturated;
  end

endmodule
