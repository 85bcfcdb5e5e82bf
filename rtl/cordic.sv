// Vectoring CORDIC that turns the decimated I and Q of both channels into phases.
// Seven micro-rotation stages with fixed shifts are passed twice: stage k performs
// iteration k on the first pass and iteration k + 7 on the second. Channel A enters in
// the cycle of the input and channel B, held meanwhile, one cycle later. Both loop back
// after the seventh stage, and both phases leave together 17 cycles after the input.
module cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [17:0] a_i,
  input  logic [17:0] a_q,
  input  logic [17:0] b_i,
  input  logic [17:0] b_q,
  output logic        out_valid,
  output logic [15:0] phase_a,
  output logic [15:0] phase_b
);

  localparam int STAGES = 7;
  localparam int LAST_SLOT = 2 * STAGES + 2;

  typedef struct packed {
    logic signed [20:0] x;
    logic signed [20:0] y;
    logic [15:0]        z;
    logic               second_pass;
  } vector_t;

  logic        held_clock;
  logic [17:0] held_i;
  logic [17:0] held_q;
  logic [4:0]  slot;
  logic        take_b;
  logic        loop_back;
  logic [17:0] source_i;
  logic [17:0] source_q;
  logic        reflect;
  vector_t     start;
  vector_t     entry;
  vector_t     stage [STAGES];
  logic        entry_clock;
  logic        phase_clock;

  // Channel B waits one cycle
  pcmp_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_i <= b_i;
    held_q <= b_q;
  end

  // Schedule, counted in cycles from the input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 5'd0;
    end else if (clear) begin
      slot <= 5'd0;
    end else if (in_valid) begin
      slot <= 5'd1;
    end else if (slot == 5'(LAST_SLOT)) begin
      slot <= 5'd0;
    end else if (slot != 5'd0) begin
      slot <= slot + 5'd1;
    end
  end

  // A vector may arrive only when the schedule is idle or in its last cycle
  always @(posedge clk) begin
    if (rst_n && in_valid) begin
      assert (slot == 5'd0 || slot == 5'(LAST_SLOT));
    end
  end

  assign take_b = slot == 5'd1;
  assign loop_back = slot == 5'(STAGES + 1) || slot == 5'(STAGES + 2);

  // Entry: a half turn for a negative I, or the second pass
  assign source_i = take_b ? held_i : a_i;
  assign source_q = take_b ? held_q : a_q;
  assign reflect = source_i[17];

  always_comb begin
    start.x = reflect ? -21'(signed'(source_i)) : 21'(signed'(source_i));
    start.y = reflect ? -21'(signed'(source_q)) : 21'(signed'(source_q));
    start.z = reflect ? 16'h8000 : 16'h0000;
    start.second_pass = 1'b0;
  end

  // Holding the entry between vectors lets the stages behind it settle
  pcmp_clock_gate u_entry_gate (
    .clk     (clk),
    .enable  (in_valid || take_b || loop_back),
    .scan_en (scan_en),
    .gclk    (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    if (loop_back) begin
      entry <= stage[STAGES-1];
      entry.second_pass <= 1'b1;
    end else begin
      entry <= start;
    end
  end

  // Micro-rotations
  for (genvar k = 0; k < STAGES; k++) begin : rotation
    localparam logic [15:0] FIRST_ANGLE = pcmp_tables_pkg::cordic_angle(k);
    localparam logic [15:0] SECOND_ANGLE = pcmp_tables_pkg::cordic_angle(k + STAGES);

    vector_t            current;
    logic signed [20:0] x_shifted;
    logic signed [20:0] y_shifted;
    logic [15:0]        angle;

    if (k == 0) begin : first
      assign current = entry;
    end else begin : later
      assign current = stage[k-1];
    end

    assign x_shifted = current.second_pass ? current.x >>> (k + STAGES) : current.x >>> k;
    assign y_shifted = current.second_pass ? current.y >>> (k + STAGES) : current.y >>> k;
    assign angle = current.second_pass ? SECOND_ANGLE : FIRST_ANGLE;

    always_ff @(posedge clk) begin
      if (current.y < 0) begin
        stage[k].x <= current.x - y_shifted;
        stage[k].y <= current.y + x_shifted;
        stage[k].z <= current.z - angle;
      end else begin
        stage[k].x <= current.x + y_shifted;
        stage[k].y <= current.y - x_shifted;
        stage[k].z <= current.z + angle;
      end
      stage[k].second_pass <= current.second_pass;
    end
  end

  // Results; channel A finishes one cycle ahead of channel B
  pcmp_clock_gate u_phase_gate (
    .clk     (clk),
    .enable  (slot == 5'(LAST_SLOT)),
    .scan_en (scan_en),
    .gclk    (phase_clock)
  );

  always_ff @(posedge phase_clock) begin
    phase_a <= stage[STAGES-1].z;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= slot == 5'(LAST_SLOT) && !clear;
    end
  end

  assign phase_b = stage[STAGES-1].z;

endmodule
