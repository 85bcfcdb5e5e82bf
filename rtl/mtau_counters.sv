// Sample counter n, the 64-bit count of samples taken, and their copies at swaps and restarts.
// The swap copy holds n and the count of the first sample after the boundary. Rather than keep a
// second copy from the placement of the boundary to the end of the swap, we count the samples
// taken since the placement and subtract them when the swap completes. Each half also keeps a
// record of the restarts that completed while it was active: their number and the first and last
// restart's copies. A restart with no sample since the previous one replaces it in the record.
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
  input  logic        half_wanted,
  input  logic        active_half,
  input  logic        shadow_half,
  output logic [35:0] n,
  output logic [63:0] count,
  output logic [35:0] swap_n,
  output logic [63:0] swap_count,
  output logic [35:0] restart_n,
  output logic [63:0] restart_count,
  output logic [3:0]  restarts,
  output logic [35:0] first_restart_n,
  output logic [63:0] first_restart_count,
  output logic [35:0] last_restart_n,
  output logic [63:0] last_restart_count
);

  logic       n_clock;
  logic       count_clock;
  logic       restart_clock;
  logic       swap_clock;
  logic [4:0] since_boundary;
  logic       sampled;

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

  // Restart records
  // Samples taken since the last restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled <= 1'b0;
    end else if (restart_latch) begin
      sampled <= 1'b0;
    end else if (take) begin
      sampled <= 1'b1;
    end
  end

  // A half that becomes active as its boundary is placed starts an empty record. A restart that
  // completes in that cycle still belongs to the old half, which is active until the edge.
  for (genvar half = 0; half < 2; half++) begin : g_record
    logic [3:0]  number;
    logic [35:0] first_n;
    logic [63:0] first_count;
    logic [35:0] last_n;
    logic [63:0] last_count;
    logic        record_latch;
    logic        replaces;
    logic        first_latch;
    logic        first_clock;
    logic        last_clock;

    assign record_latch = restart_latch && active_half == 1'(half);
    assign replaces = !sampled && number != 4'd0;
    assign first_latch = record_latch && (number == 4'd0 || (number == 4'd1 && replaces));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        number <= 4'd0;
      end else if (swap_place && half_wanted == 1'(half)) begin
        number <= 4'd0;
      end else if (record_latch && !replaces && number != 4'd15) begin
        number <= number + 4'd1;
      end
    end

    pcmp_clock_gate u_first_gate (
      .clk     (clk),
      .enable  (first_latch || !rst_n),
      .scan_en (scan_en),
      .gclk    (first_clock)
    );

    always_ff @(posedge first_clock or negedge rst_n) begin
      if (!rst_n) begin
        first_n <= 36'd0;
        first_count <= 64'd0;
      end else begin
        first_n <= n;
        first_count <= count;
      end
    end

    pcmp_clock_gate u_last_gate (
      .clk     (clk),
      .enable  (record_latch || !rst_n),
      .scan_en (scan_en),
      .gclk    (last_clock)
    );

    always_ff @(posedge last_clock or negedge rst_n) begin
      if (!rst_n) begin
        last_n <= 36'd0;
        last_count <= 64'd0;
      end else begin
        last_n <= n;
        last_count <= count;
      end
    end
  end

  // The host reads the shadow half's record
  assign restarts = shadow_half ? g_record[1].number : g_record[0].number;
  assign first_restart_n = shadow_half ? g_record[1].first_n : g_record[0].first_n;
  assign first_restart_count = shadow_half ? g_record[1].first_count : g_record[0].first_count;
  assign last_restart_n = shadow_half ? g_record[1].last_n : g_record[0].last_n;
  assign last_restart_count = shadow_half ? g_record[1].last_count : g_record[0].last_count;

endmodule
