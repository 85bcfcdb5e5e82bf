// Phase difference of the two channels, unwrapped into 32 bits, and the output FIFO.
// The unwrap adds the wrapped change of the 16-bit difference to a running word, which
// a restart sets back to zero together with the previous difference. The FIFO holds
// eight words: the word offered on the east port sits in its own register, and seven
// more wait behind it. A restart leaves the FIFO alone.
module phase_diff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [15:0] phase_a,
  input  logic [15:0] phase_b,
  output logic        sample_valid,
  output logic [31:0] sample,
  output logic [31:0] phs_data,
  output logic        phs_valid,
  input  logic        phs_ready,
  output logic        drop_event
);

  localparam int WAITING = 7;

  function automatic logic [2:0] next_index(input logic [2:0] index);
    return (index == 3'(WAITING - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  logic [15:0] difference;
  logic [15:0] current_difference;
  logic        difference_clock;
  logic [15:0] change;
  logic        change_valid;
  logic        unwrap_clock;
  logic [31:0] unwrapped;
  logic        full;
  logic        accept;
  logic        head_free;
  logic        waiting_empty;
  logic        bypass;
  logic        store;
  logic        refill;
  logic        head_clock;
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [2:0]  waiting_count;
  logic [31:0] waiting_word [8];

  // Difference and its wrapped change
  assign current_difference = phase_a - phase_b;

  // Both gates also open while rst_n is low. The reset holds the flops in hardware, but a
  // simulation that starts with rst_n already low sees no falling edge and reaches the reset
  // branch only through a clock edge.
  pcmp_clock_gate u_difference_gate (
    .clk     (clk),
    .enable  (in_valid || clear || !rst_n),
    .scan_en (scan_en),
    .gclk    (difference_clock)
  );

  always_ff @(posedge difference_clock or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
    end else if (clear) begin
      difference <= '0;
    end else begin
      difference <= current_difference;
    end
  end

  always_ff @(posedge difference_clock) begin
    change <= current_difference - difference;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_valid <= 1'b0;
    end else begin
      change_valid <= in_valid && !clear;
    end
  end

  // Unwrap
  pcmp_clock_gate u_unwrap_gate (
    .clk     (clk),
    .enable  (change_valid || clear || !rst_n),
    .scan_en (scan_en),
    .gclk    (unwrap_clock)
  );

  always_ff @(posedge unwrap_clock or negedge rst_n) begin
    if (!rst_n) begin
      unwrapped <= '0;
    end else if (clear) begin
      unwrapped <= '0;
    end else begin
      unwrapped <= unwrapped + 32'(signed'(change));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= change_valid && !clear;
    end
  end

  assign sample = unwrapped;

  // Output FIFO control; a full FIFO drops the new word even if the head leaves
  assign full = phs_valid && waiting_count == 3'(WAITING);
  assign accept = sample_valid && !full;
  assign drop_event = sample_valid && full;
  assign head_free = phs_ready || !phs_valid;
  assign waiting_empty = waiting_count == 3'd0;
  assign bypass = accept && head_free && waiting_empty;
  assign store = accept && !bypass;
  assign refill = head_free && !waiting_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phs_valid <= 1'b0;
      write_index <= 3'd0;
      read_index <= 3'd0;
      waiting_count <= 3'd0;
    end else begin
      if (head_free) begin
        phs_valid <= bypass || refill;
      end
      if (store) begin
        write_index <= next_index(write_index);
      end
      if (refill) begin
        read_index <= next_index(read_index);
      end
      waiting_count <= waiting_count + 3'(store) - 3'(refill);
    end
  end

  // Head word
  pcmp_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (bypass || refill),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  always_ff @(posedge head_clock) begin
    phs_data <= waiting_empty ? unwrapped : waiting_word[read_index];
  end

  // Waiting words
  for (genvar slot = 0; slot < WAITING; slot++) begin : queue
    logic        word_clock;
    logic [31:0] word;

    pcmp_clock_gate u_gate (
      .clk     (clk),
      .enable  (store && write_index == 3'(slot)),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= unwrapped;
    end

    assign waiting_word[slot] = word;
  end

  // The read index never reaches 7; the spare element only makes every index defined
  assign waiting_word[7] = '0;

endmodule
