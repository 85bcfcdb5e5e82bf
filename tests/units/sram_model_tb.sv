// Unit testbench of the SRAM simulation model
module sram_model_tb;

  logic        clk = 0;
  logic        csb0 = 1;
  logic        web0 = 1;
  logic [3:0]  wmask0 = 4'hF;
  logic [7:0]  addr0 = 0;
  logic [31:0] din0 = 0;
  logic [31:0] dout0;
  logic        csb1 = 1;
  logic [7:0]  addr1 = 0;
  logic [31:0] dout1;

  int errors = 0;
  int checks = 0;
  bit four_state;
  logic probe = 1'bx;

  sky130_sram_1kbyte_1rw1r_32x256_8 dut (
    .clk0 (clk), .csb0 (csb0), .web0 (web0), .wmask0 (wmask0), .addr0 (addr0), .din0 (din0),
    .dout0 (dout0), .clk1 (clk), .csb1 (csb1), .addr1 (addr1), .dout1 (dout1)
  );

  always #5 clk = ~clk;

  task automatic expect_word(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      $error("%s: read %h, expected %h", what, seen, wanted);
    end
  endtask

  // Presents one cycle of port commands before a rising edge.
  task automatic cycle(input bit write, input bit read0, input logic [7:0] a0, input logic [31:0] d0,
                       input logic [3:0] mask, input bit read1, input logic [7:0] a1);
    csb0 = !(write || read0);
    web0 = !write;
    addr0 = a0;
    din0 = d0;
    wmask0 = mask;
    csb1 = !read1;
    addr1 = a1;
    @(posedge clk);
    #1;
    csb0 = 1;
    csb1 = 1;
    web0 = 1;
  endtask

  logic [31:0] reference [0:255];
  logic [31:0] previous;
  int same_as_old;
  int same_as_new;

  initial begin
    four_state = $isunknown(probe);
    @(negedge clk);

    // fill, then read back on both ports
    for (int a = 0; a < 256; a++) begin
      reference[a] = {a[7:0], ~a[7:0], a[7:0] ^ 8'h5A, 8'hC3};
      cycle(1, 0, a[7:0], reference[a], 4'hF, 0, 0);
    end
    for (int a = 0; a < 256; a++) begin
      cycle(0, 1, a[7:0], 0, 4'h0, 1, 8'(255 - a));
      @(posedge clk);
      expect_word("port 0 read", dout0, reference[a]);
      expect_word("port 1 read", dout1, reference[255 - a]);
    end

    // byte masks
    cycle(1, 0, 8'd17, 32'hAABBCCDD, 4'b0101, 0, 0);
    reference[17] = {reference[17][31:24], 8'hBB, reference[17][15:8], 8'hDD};
    cycle(0, 1, 8'd17, 0, 0, 0, 0);
    @(posedge clk);
    expect_word("masked write", dout0, reference[17]);

    // the read is registered at the falling edge and holds until the next one
    cycle(0, 0, 0, 0, 0, 1, 8'd40);
    @(negedge clk);
    #1;
    expect_word("port 1 data after the falling edge", dout1, reference[40]);

    // a write is visible to a read captured at the next rising edge
    cycle(1, 0, 8'd90, 32'h12345678, 4'hF, 1, 8'd91);
    reference[90] = 32'h12345678;
    cycle(0, 0, 0, 0, 0, 1, 8'd90);
    @(posedge clk);
    expect_word("read after write", dout1, reference[90]);

    // port 1 reads another word while port 0 writes
    cycle(1, 0, 8'd5, 32'hFEEDF00D, 4'hF, 1, 8'd6);
    @(posedge clk);
    expect_word("read beside a write", dout1, reference[6]);
    reference[5] = 32'hFEEDF00D;

    // read and write of one word in one cycle: the read data is undefined
    same_as_old = 0;
    same_as_new = 0;
    for (int trial = 0; trial < 8; trial++) begin
      previous = reference[100 + trial];
      reference[100 + trial] = 32'h0F0F0000 + trial;
      cycle(1, 0, 8'(100 + trial), reference[100 + trial], 4'hF, 1, 8'(100 + trial));
      @(posedge clk);
      checks++;
      if (four_state) begin
        if (!$isunknown(dout1)) begin
          errors++;
          $error("collision gave defined data %h", dout1);
        end
      end else begin
        if (dout1 == previous) same_as_old++;
        if (dout1 == reference[100 + trial]) same_as_new++;
      end
    end
    if (!four_state && (same_as_old > 1 || same_as_new > 1)) begin
      errors++;
      $error("collision data matched the old word %0d times and the new one %0d times", same_as_old, same_as_new);
    end

    // port 0 after a write and a deselected port 1 give undefined data
    cycle(1, 0, 8'd7, 32'h77777777, 4'hF, 0, 0);
    @(posedge clk);
    checks++;
    if (four_state && (!$isunknown(dout0) || !$isunknown(dout1))) begin
      errors++;
      $error("dout defined without a read: %h %h", dout0, dout1);
    end
    cycle(0, 1, 8'd7, 0, 0, 1, 8'd7);
    @(posedge clk);
    expect_word("port 0 after the write", dout0, 32'h77777777);
    expect_word("port 1 after the write", dout1, 32'h77777777);

    $display("sram_model_tb: %0d checks, %0d errors (%s)", checks, errors, four_state ? "four-state" : "two-state");
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
