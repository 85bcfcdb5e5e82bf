// Sample counter n, the 64-bit count of samples taken, and their copies at swaps and restarts.
// The swap copy holds n and the count of the first sample after the boundary. Rather than keep a
// second copy from the placement of the boundary to the end of the swap, we count the samples
// taken since the placement and subtract them when the swap completes.
module mtau_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        take,
  input  logic        n_load,
  input  logic [35:0] n_load_value,
  input  logic        restart_latch,
  input  logic        swap_place,
  input  logic        swap_complete,
  output logic [35:0] n,
  output logic [63:0] count,
  output logic [35:0] swap_n,
  output logic [63:0] swap_count,
  output logic [35:0] restart_n,
  output logic [63:0] restart_count
);

  logic       n_clock;
  logic       count_clock;
  logic       restart_clock;
  logic       swap_clock;
  logic [4:0] since_boundary;

  // Every gate below also opens while rst_n is low. The reset holds the flops in hardware, but a
  // simulation that starts with rst_n already low sees no falling edge and reaches the reset
  // branch only through a clock edge.

  // n, loaded only while the engine is stopped and idle
  pcmp_clock_gate u_n_gate (
    .clk     (clk),
    .enable  (take || n_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (n_clock)
  );

  always_ff @(posedge n_clock or negedge rst_n) begin
    if (!rst_n) begin
      n <= 36'd0;
    end else if (n_load) begin
      n <= n_load_value;
    end else begin
      n <= n + 36'd1;
    end
  end

  pcmp_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (take || !rst_n),
    .scan_en (scan_en),
    .gclk    (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      count <= 64'd0;
    end else begin
      count <= count + 64'd1;
    end
  end

  // Restart indices
  pcmp_clock_gate u_restart_gate (
    .clk     (clk),
    .enable  (restart_latch || !rst_n),
    .scan_en (scan_en),
    .gclk    (restart_clock)
  );

  always_ff @(posedge restart_clock or negedge rst_n) begin
    if (!rst_n) begin
      restart_n <= 36'd0;
      restart_count <= 64'd0;
    end else begin
      restart_n <= n;
      restart_count <= count;
    end
  end

  // Swap indices
  // A swap completes within a few cycles of the last bank passing its boundary, and that bank
  // is sixteen samples behind the tail at most, so the samples since the boundary stay below 32.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_boundary <= 5'd0;
    end else if (swap_place) begin
      since_boundary <= {4'd0, take};
    end else if (take) begin
      since_boundary <= since_boundary + 5'd1;
    end
  end

  pcmp_clock_gate u_swap_gate (
    .clk     (clk),
    .enable  (swap_complete || !rst_n),
    .scan_en (scan_en),
    .gclk    (swap_clock)
  );

  always_ff @(posedge swap_clock or negedge rst_n) begin
    if (!rst_n) begin
      swap_n <= 36'd0;
      swap_count <= 64'd0;
    end else begin
      swap_n <= n - 36'(since_boundary);
      swap_count <= count - 64'(since_boundary);
    end
  end

endmodule
