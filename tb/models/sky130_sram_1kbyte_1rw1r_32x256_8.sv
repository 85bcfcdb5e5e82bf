// Simulation model of the 256 x 32 dual-port SRAM macro (port 0 read/write, port 1 read)
//
// Both ports register their inputs at the rising edge of their clock and act at the
// following falling edge. A port's dout is defined only after a read, from that falling
// edge to the next one. Port 1 reading the word that port 0 writes in the same cycle
// gives undefined data, as does any cycle without a read on that port. Undefined is X
// in a four-state simulator, and a random word in a two-state one (where the X
// constant below folds away).
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [0:255];

  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [7:0]  address0;
  logic [31:0] data0;
  logic        select1;
  logic [7:0]  address1;

  function automatic logic [31:0] undefined_word();
    undefined_word = $urandom ^ 32'bx;
  endfunction

  // input registers
  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
  end

  // port 0
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (mask0[lane]) begin
          memory[address0][8*lane +: 8] <= data0[8*lane +: 8];
        end
      end
      dout0 <= undefined_word();
    end else if (select0) begin
      dout0 <= memory[address0];
    end else begin
      dout0 <= undefined_word();
    end
  end

  // port 1
  always @(negedge clk1) begin
    if (select1 && select0 && write0 && address0 == address1) begin
      dout1 <= undefined_word();
    end else if (select1) begin
      dout1 <= memory[address1];
    end else begin
      dout1 <= undefined_word();
    end
  end

endmodule
