// APB4 slave that hands each transfer to the register bridge.
// A transfer is taken in its first access-phase cycle, so that one whose setup phase
// fell inside presetn is still answered. Address, direction, data and strobes are
// captured once and held for the bridge. pready, pslverr and prdata come straight
// from flops, and every error response reads as zero.
module apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        req,
  output logic [11:0] addr,
  output logic        write,
  output logic [31:0] wdata,
  output logic [3:0]  strb,
  input  logic        done,
  input  logic [31:0] rdata,
  input  logic        err
);

  logic take;
  logic request_clock;
  logic response_clock;

  assign take = psel && penable && !req && !pready;

  // Request level
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (take) begin
      req <= 1'b1;
    end else if (done) begin
      req <= 1'b0;
    end
  end

  // Held request fields
  // These flops have no reset, so that presetn cannot change them under a request
  // that the core side may still be taking.
  pcmp_clock_gate u_request_gate (
    .clk     (pclk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    addr <= paddr;
    write <= pwrite;
    wdata <= pwdata;
    strb <= pstrb;
  end

  // Response
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= done;
      pslverr <= done && err;
    end
  end

  // The gate also opens while rst_n is low. The reset holds prdata in hardware, but a
  // simulation that starts with rst_n already low sees no falling edge and reaches the reset
  // branch only through a clock edge.
  pcmp_clock_gate u_response_gate (
    .clk     (pclk),
    .enable  (done || !rst_n),
    .scan_en (scan_en),
    .gclk    (response_clock)
  );

  always_ff @(posedge response_clock or negedge rst_n) begin
    if (!rst_n) begin
      prdata <= '0;
    end else begin
      prdata <= err ? 32'd0 : rdata;
    end
  end

endmodule
