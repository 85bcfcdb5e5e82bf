// Sample queue of the multi-tau engine: sixteen words, each with the active half at the time it
// was queued, and one read pointer per bank. Pointers are five bits wide so that a bank sixteen
// samples behind the tail reads as full. An entry is written only when it is free, which is when
// both banks have moved past it.
module mtau_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [31:0] sample,
  input  logic        half,
  input  logic [4:0]  even_pointer,
  input  logic [4:0]  odd_pointer,
  output logic [4:0]  write_pointer,
  output logic        full,
  output logic        empty,
  output logic [31:0] even_word,
  output logic        even_half,
  output logic [31:0] odd_word,
  output logic        odd_half
);

  localparam int DEPTH = 16;

  // A packed array of registers, not a memory: each word has its own gated clock.
  logic [DEPTH-1:0][32:0] entry;
  logic        even_full;
  logic        odd_full;

  // Occupancy
  assign even_full = write_pointer[4] != even_pointer[4] && write_pointer[3:0] == even_pointer[3:0];
  assign odd_full = write_pointer[4] != odd_pointer[4] && write_pointer[3:0] == odd_pointer[3:0];
  assign full = even_full || odd_full;
  assign empty = write_pointer == even_pointer && write_pointer == odd_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
    end else if (write) begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  // Entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clock;

    pcmp_clock_gate u_gate (
      .clk     (clk),
      .enable  (write && write_pointer[3:0] == 4'(index)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry[index] <= {half, sample};
    end
  end

  // Read ports
  assign {even_half, even_word} = entry[even_pointer[3:0]];
  assign {odd_half, odd_word} = entry[odd_pointer[3:0]];

endmodule
