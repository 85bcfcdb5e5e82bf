// ADC sample FIFO between an ADC clock and the core clock, with the pairing rule.
// Sixteen 14-bit entries are written on the ADC clock and read on the core clock,
// with Gray-coded pointers passed through two-stage synchronizers. The read side pops
// a sample only together with the other channel's FIFO while the data path runs, and
// drops every sample while it is stopped. A flush at the end of a restart drops what the
// read side holds at that moment, so that pairing starts afresh. Samples that find the
// FIFO full are counted on the write side in Gray code, and the count is synchronized
// into the core.
module adc_fifo (
  input  logic        wr_clk,
  input  logic        reset_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [13:0] wr_data,
  input  logic        rd_clk,
  output logic        rd_alive,
  output logic        rd_valid,
  output logic [13:0] rd_data,
  input  logic        other_valid,
  input  logic        run,
  input  logic        flush,
  output logic        pair_take,
  output logic [15:0] overflow_count,
  output logic        overflow_event
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] pointer_binary(input logic [4:0] gray);
    for (int i = 0; i < 5; i++) begin
      pointer_binary[i] = ^(gray >> i);
    end
  endfunction

  function automatic logic [4:0] pointer_increment(input logic [4:0] gray);
    logic [4:0] binary;
    binary = pointer_binary(gray) + 5'd1;
    pointer_increment = binary ^ (binary >> 1);
  endfunction

  function automatic logic [15:0] count_binary(input logic [15:0] gray);
    for (int i = 0; i < 16; i++) begin
      count_binary[i] = ^(gray >> i);
    end
  endfunction

  function automatic logic [15:0] count_increment(input logic [15:0] gray);
    logic [15:0] binary;
    binary = count_binary(gray) + 16'd1;
    count_increment = binary ^ (binary >> 1);
  endfunction

  logic        wr_rst_n;
  logic        rd_rst_n;
  logic [4:0]  wr_gray;
  logic [4:0]  rd_gray;
  logic [4:0]  rd_gray_at_wr;
  logic [4:0]  wr_gray_at_rd;
  logic [3:0]  wr_address;
  logic [3:0]  rd_address;
  logic        full;
  logic        held;
  logic        flushing;
  logic [4:0]  flush_end;
  logic        stale;
  logic        pop;
  logic [15:0] overflow_gray;
  logic [15:0] overflow_gray_at_rd;
  logic [DEPTH-1:0][13:0] entry;

  // Resets of both sides
  pcmp_reset_sync u_wr_reset_sync (
    .clk       (wr_clk),
    .rst_n_in  (reset_n),
    .scan_mode (scan_mode),
    .rst_n_out (wr_rst_n)
  );

  pcmp_reset_sync u_rd_reset_sync (
    .clk       (rd_clk),
    .rst_n_in  (reset_n),
    .scan_mode (scan_mode),
    .rst_n_out (rd_rst_n)
  );

  // Write side
  pcmp_sync #(.WIDTH(5)) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  assign wr_address = 4'(pointer_binary(wr_gray));
  assign full = wr_gray == {~rd_gray_at_wr[4:3], rd_gray_at_wr[2:0]};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_gray <= '0;
      overflow_gray <= '0;
    end else if (full) begin
      overflow_gray <= count_increment(overflow_gray);
    end else begin
      wr_gray <= pointer_increment(wr_gray);
    end
  end

  // Storage, one clock gate per entry
  for (genvar slot = 0; slot < DEPTH; slot++) begin : storage
    logic        entry_clock;
    logic [13:0] word;

    pcmp_clock_gate u_gate (
      .clk     (wr_clk),
      .enable  (!full && wr_address == slot),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= wr_data;
    end

    assign entry[slot] = word;
  end

  // Read side and pairing
  pcmp_sync #(.WIDTH(5)) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  // A flush marks the synchronized write pointer as the end of the stale samples. They are
  // dropped one a cycle rather than by loading the read pointer, because the read pointer
  // crosses into the write domain and must keep to one Gray step at a time.
  assign rd_alive = rd_rst_n;
  assign rd_address = 4'(pointer_binary(rd_gray));
  assign held = rd_gray != wr_gray_at_rd;
  assign stale = flushing && rd_gray != flush_end;
  assign rd_valid = held && !flush && !stale;
  assign rd_data = entry[rd_address];
  assign pair_take = run && rd_valid && other_valid;
  assign pop = stale || (rd_valid && (other_valid || !run));

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_gray <= '0;
    end else if (pop) begin
      rd_gray <= pointer_increment(rd_gray);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      flushing <= 1'b0;
      flush_end <= '0;
    end else if (flush) begin
      flushing <= 1'b1;
      flush_end <= wr_gray_at_rd;
    end else if (!stale) begin
      flushing <= 1'b0;
    end
  end

  // Overflow count in the core domain
  pcmp_sync #(.WIDTH(16)) u_overflow_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (overflow_gray),
    .q     (overflow_gray_at_rd)
  );

  assign overflow_event = overflow_gray_at_rd != (overflow_count ^ (overflow_count >> 1));

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      overflow_count <= '0;
    end else begin
      overflow_count <= count_binary(overflow_gray_at_rd);
    end
  end

endmodule
