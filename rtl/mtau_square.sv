// Second difference and its square for one bank, one step per cycle.
// An issued step waits two cycles for its history words, forms d = x(j) - 2 x(j - m) + x(j - 2m)
// and squares it over two more stages as c^2 + sign * (2c + 1), with c = d xor sign below 2^31 and
// c^2 built from the products of its 8-bit digits. The bin address and the host-read slots travel
// alongside and leave at stage 3 for the bin pipeline, two cycles ahead of the square.
module mtau_square (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // issued step
  input  logic        update,
  input  logic        host_slot,
  input  logic [7:0]  address,
  input  logic [2:0]  near_select,
  input  logic [2:0]  far_select,
  input  logic [31:0] sample,

  // registered history words, index {port, macro}
  input  logic [31:0] history [8],

  // to the bin pipeline
  output logic        stage3_update,
  output logic        stage3_host,
  output logic [7:0]  stage3_address,
  output logic [62:0] square,

  // updates of each half in stages 1 to 3
  output logic [1:0]  in_flight
);

  typedef logic [62:0] row_t;

  function automatic row_t [1:0] carry_save(input row_t first, input row_t second, input row_t third);
    carry_save[0] = first ^ second ^ third;
    carry_save[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  logic        stage1_update;
  logic        stage1_host;
  logic [7:0]  stage1_address;
  logic [2:0]  stage1_near;
  logic [2:0]  stage1_far;
  logic [31:0] stage1_sample;
  logic        stage1_clock;
  logic        stage2_update;
  logic        stage2_host;
  logic [7:0]  stage2_address;
  logic [2:0]  stage2_near;
  logic [2:0]  stage2_far;
  logic [31:0] stage2_sample;
  logic        stage2_clock;
  logic [31:0] near_word;
  logic [31:0] far_word;
  logic [31:0] difference;
  logic [31:0] stage3_difference;
  logic        stage3_clock;
  logic        sign;
  logic [30:0] magnitude;
  logic [7:0]  digit [4];
  logic [15:0] full33;
  logic [15:0] full03;
  logic [15:0] full13;
  logic [15:0] full23;
  logic        stage4_update;
  logic        stage4_clock;
  logic [15:0] product00;
  logic [15:0] product11;
  logic [15:0] product22;
  logic [13:0] product33;
  logic [15:0] product01;
  logic [15:0] product02;
  logic [14:0] product03;
  logic [15:0] product12;
  logic [14:0] product13;
  logic [14:0] product23;
  logic [31:0] correction;
  logic        square_clock;
  row_t        row_squares;
  row_t        row_near;
  row_t        row_far;
  row_t        row_middle;
  row_t        row_correction;
  row_t [1:0]  level1;
  row_t [1:0]  level2;
  row_t [1:0]  level3;

  // Step flags of every stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_update <= 1'b0;
      stage1_host <= 1'b0;
      stage2_update <= 1'b0;
      stage2_host <= 1'b0;
      stage3_update <= 1'b0;
      stage3_host <= 1'b0;
      stage4_update <= 1'b0;
    end else begin
      stage1_update <= update;
      stage1_host <= host_slot;
      stage2_update <= stage1_update;
      stage2_host <= stage1_host;
      stage3_update <= stage2_update;
      stage3_host <= stage2_host;
      stage4_update <= stage3_update;
    end
  end

  pcmp_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (update),
    .scan_en (scan_en),
    .gclk    (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_address <= address;
    stage1_near <= near_select;
    stage1_far <= far_select;
    stage1_sample <= sample;
  end

  pcmp_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (stage1_update),
    .scan_en (scan_en),
    .gclk    (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_address <= stage1_address;
    stage2_near <= stage1_near;
    stage2_far <= stage1_far;
    stage2_sample <= stage1_sample;
  end

  // The half is the top bit of the bin address
  for (genvar half = 0; half < 2; half++) begin : g_in_flight
    assign in_flight[half] = (stage1_update && stage1_address[7] == 1'(half))
                             || (stage2_update && stage2_address[7] == 1'(half))
                             || (stage3_update && stage3_address[7] == 1'(half));
  end

  // Second difference, -2a taken as (~a << 1) + 2
  assign near_word = history[stage2_near];
  assign far_word = history[stage2_far];
  assign difference = stage2_sample + {~near_word[30:0], 1'b0} + far_word + 32'd2;

  pcmp_clock_gate u_stage3_gate (
    .clk     (clk),
    .enable  (stage2_update),
    .scan_en (scan_en),
    .gclk    (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_address <= stage2_address;
    stage3_difference <= difference;
  end

  // Digit products of c = |d| - sign
  assign sign = stage3_difference[31];
  assign magnitude = stage3_difference[30:0] ^ {31{sign}};
  assign digit[0] = magnitude[7:0];
  assign digit[1] = magnitude[15:8];
  assign digit[2] = magnitude[23:16];
  assign digit[3] = {1'b0, magnitude[30:24]};

  // The top digit has seven bits, so its products are a bit or two shorter
  assign full33 = digit[3] * digit[3];
  assign full03 = digit[0] * digit[3];
  assign full13 = digit[1] * digit[3];
  assign full23 = digit[2] * digit[3];

  pcmp_clock_gate u_stage4_gate (
    .clk     (clk),
    .enable  (stage3_update),
    .scan_en (scan_en),
    .gclk    (stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    product00 <= digit[0] * digit[0];
    product11 <= digit[1] * digit[1];
    product22 <= digit[2] * digit[2];
    product33 <= full33[13:0];
    product01 <= digit[0] * digit[1];
    product02 <= digit[0] * digit[2];
    product03 <= full03[14:0];
    product12 <= digit[1] * digit[2];
    product13 <= full13[14:0];
    product23 <= full23[14:0];
    correction <= sign ? {magnitude, 1'b1} : 32'd0;
  end

  // Rows of c^2 + sign * (2c + 1): the squares of the digits side by side, and the doubled cross
  // products in three rows placed so that none of them overlap within a row
  assign row_squares = {1'b0, product33, product22, product11, product00};
  assign row_near = {7'd0, product23, 1'b0, product03, product01, 9'd0};
  assign row_far = {15'd0, product13, product02, 17'd0};
  assign row_middle = {22'd0, product12, 25'd0};
  assign row_correction = {31'd0, correction};

  assign level1 = carry_save(row_squares, row_near, row_far);
  assign level2 = carry_save(level1[0], level1[1], row_middle);
  assign level3 = carry_save(level2[0], level2[1], row_correction);

  pcmp_clock_gate u_square_gate (
    .clk     (clk),
    .enable  (stage4_update),
    .scan_en (scan_en),
    .gclk    (square_clock)
  );

  always_ff @(posedge square_clock) begin
    square <= level3[0] + level3[1];
  end

endmodule
