// Request and acknowledge bridge from the APB clock to the core clock.
// A four-phase handshake carries one register access at a time: the pclk side raises
// request, the core side performs the access once and raises ack with the response,
// the pclk side drops request, and the core side drops ack. The access fields stay in
// the APB slave's flops and the response in the core registers' flops while they are
// read across. A core-side busy level keeps the pclk side from starting a request
// after presetn until the core has finished whatever it was doing, and while the core
// is in reset every access ends at once with an error.
module reg_bridge (
  // pclk side
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        core_alive,
  input  logic        apb_req,
  input  logic [11:0] apb_addr,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  output logic        apb_done,
  output logic [31:0] apb_rdata,
  output logic        apb_err,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access,
  output logic [11:0] addr,
  output logic        write,
  output logic [31:0] wdata,
  output logic [3:0]  strb,
  input  logic        access_done,
  input  logic [31:0] rdata,
  input  logic        err
);

  logic request;
  logic ack_seen;
  logic busy_seen;
  logic start;
  logic request_seen;
  logic waiting;
  logic ack;
  logic busy;

  // pclk side
  pcmp_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // Busy reads as set out of presetn until the core's own level has crossed.
  pcmp_sync #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (busy),
    .q     (busy_seen)
  );

  assign start = apb_req && core_alive && !request && !ack_seen && !busy_seen;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      request <= 1'b0;
    end else if (!core_alive) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (ack_seen) begin
      request <= 1'b0;
    end
  end

  assign apb_done = apb_req && (!core_alive || (request && ack_seen));
  assign apb_err = !core_alive || err;
  assign apb_rdata = rdata;

  // core side
  pcmp_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign access = request_seen && !waiting && !ack;
  assign addr = apb_addr;
  assign write = apb_write;
  assign wdata = apb_wdata;
  assign strb = apb_strb;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      waiting <= 1'b0;
      ack <= 1'b0;
      busy <= 1'b0;
    end else begin
      waiting <= (waiting || access) && !access_done;
      if (access_done) begin
        ack <= 1'b1;
      end else if (!request_seen) begin
        ack <= 1'b0;
      end
      busy <= request_seen || waiting || ack;
    end
  end

endmodule
