// Quadrature mixer: I = (x * cos) >>> 11 and Q = -(x * sin) >>> 11, 18 bits each.
// Each product is split at bit 8 of the cosine or sine word, and the two partial
// products are registered before they are added. Only the part of the low partial
// product that can reach bit 11 is kept: its bits above 7, and for Q whether any of
// its lower bits is set, since the negated product rounds towards minus infinity.
module mixer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [13:0] x,
  input  logic [15:0] cos,
  input  logic [15:0] sin,
  output logic        out_valid,
  output logic [17:0] i,
  output logic [17:0] q
);

  logic signed [21:0] cos_low_product;
  logic signed [21:0] sin_low_product;
  logic               product_valid;
  logic signed [20:0] cos_high;
  logic signed [13:0] cos_low;
  logic signed [20:0] sin_high;
  logic signed [13:0] sin_low;
  logic               sin_low_fraction;
  logic signed [20:0] i_sum;
  logic signed [20:0] q_sum;

  // Partial products
  assign cos_low_product = $signed(x) * $signed({1'b0, cos[7:0]});
  assign sin_low_product = $signed(x) * $signed({1'b0, sin[7:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    cos_high <= $signed(x) * $signed(cos[15:8]);
    cos_low <= cos_low_product[21:8];
    sin_high <= $signed(x) * $signed(sin[15:8]);
    sin_low <= sin_low_product[21:8];
    sin_low_fraction <= sin_low_product[7:0] != 8'd0;
  end

  // Sums in units of 2^8, taken modulo 2^21 since the results fit
  assign i_sum = cos_high + 21'(cos_low);
  assign q_sum = -sin_high - 21'(sin_low) - 21'($signed({1'b0, sin_low_fraction}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    i <= i_sum[20:3];
    q <= q_sum[20:3];
  end

endmodule
