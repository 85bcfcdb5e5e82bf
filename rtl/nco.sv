// Phase accumulator and quarter-wave cosine and sine for the mixers.
// The accumulator holds the phase of the next pair, so the table lookup starts in the
// cycle in which the pair is taken. Magnitudes and signs are registered first and
// combined in a second stage, with the pair's samples delayed to match.
module nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [31:0] step,
  input  logic        in_valid,
  input  logic [13:0] in_a,
  input  logic [13:0] in_b,
  output logic        out_valid,
  output logic [13:0] out_a,
  output logic [13:0] out_b,
  output logic [15:0] cos,
  output logic [15:0] sin
);

  logic [31:0] phase;
  logic        phase_clock;
  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic [7:0]  sin_index;
  logic [7:0]  cos_index;
  logic        table_valid;
  logic [14:0] sin_magnitude;
  logic [14:0] cos_magnitude;
  logic        sin_negative;
  logic        cos_negative;
  logic [13:0] table_a;
  logic [13:0] table_b;

  // Phase accumulator
  // The gate also opens while rst_n is low. The reset holds the phase in hardware, but a
  // simulation that starts with rst_n already low sees no falling edge and reaches the reset
  // branch only through a clock edge.
  pcmp_clock_gate u_phase_gate (
    .clk     (clk),
    .enable  (in_valid || clear || !rst_n),
    .scan_en (scan_en),
    .gclk    (phase_clock)
  );

  always_ff @(posedge phase_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (clear) begin
      phase <= '0;
    end else begin
      phase <= phase + step;
    end
  end

  // Table lookup; the cosine is a quarter turn ahead of the sine
  assign quadrant = phase[31:30];
  assign offset = phase[29:22];
  assign sin_index = quadrant[0] ? ~offset : offset;
  assign cos_index = quadrant[0] ? offset : ~offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= in_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    sin_magnitude <= pcmp_tables_pkg::sine_quarter(sin_index);
    cos_magnitude <= pcmp_tables_pkg::sine_quarter(cos_index);
    sin_negative <= quadrant[1];
    cos_negative <= quadrant[1] ^ quadrant[0];
    table_a <= in_a;
    table_b <= in_b;
  end

  // Signs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= table_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    sin <= sin_negative ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};
    cos <= cos_negative ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
    out_a <= table_a;
    out_b <= table_b;
  end

endmodule
