// History port arbiter of the two banks, which lead in turn, one cycle each.
// A step's two reads take port 1 of their macro, or port 0 when port 1 is already taken, and the
// write of x(j) with lag 9 takes port 0. The leading bank always gets its ports, because one step's
// accesses never collide (its reads share a macro only for m = 8 and 12, and never touch the macro
// of its write); the following bank's step issues only if all of its ports are still free.
module mtau_history_arbiter (
  input  logic             clk,
  input  logic             rst_n,

  // offered steps, index 0 the even bank and 1 the odd bank
  input  logic [1:0]       request,
  input  logic [1:0][1:0]  near_macro,
  input  logic [1:0][7:0]  near_address,
  input  logic [1:0][1:0]  far_macro,
  input  logic [1:0][7:0]  far_address,
  input  logic [1:0]       write_step,
  input  logic [1:0][1:0]  write_macro,
  input  logic [1:0][7:0]  write_address,
  input  logic [1:0][31:0] write_data,
  output logic [1:0]       grant,

  // where each granted read lands, {port, macro}
  output logic [1:0][2:0]  near_select,
  output logic [1:0][2:0]  far_select,

  // macro ports
  output logic [3:0]       read1,
  output logic [3:0][7:0]  address1,
  output logic [3:0]       enable0,
  output logic [3:0]       write0,
  output logic [3:0][7:0]  address0,
  output logic [3:0][31:0] data0
);

  logic       even_leads;
  logic       lead_request;
  logic [1:0] lead_near;
  logic [1:0] lead_far;
  logic       lead_write;
  logic [1:0] lead_write_macro;
  logic       lead_far_port;
  logic [3:0] lead_port1;
  logic [3:0] lead_port0;
  logic       follow_request;
  logic [1:0] follow_near;
  logic [1:0] follow_far;
  logic       follow_write;
  logic [1:0] follow_write_macro;
  logic       follow_near_port;
  logic       follow_far_port;
  logic       follow_near_free;
  logic       follow_far_free;
  logic       follow_write_free;
  logic       follow_grant;
  logic [1:0] near_port;
  logic [1:0] far_port;

  // Priority alternates every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_leads <= 1'b1;
    end else begin
      even_leads <= !even_leads;
    end
  end

  // Leading bank
  assign lead_request = even_leads ? request[0] : request[1];
  assign lead_near = even_leads ? near_macro[0] : near_macro[1];
  assign lead_far = even_leads ? far_macro[0] : far_macro[1];
  assign lead_write = even_leads ? write_step[0] : write_step[1];
  assign lead_write_macro = even_leads ? write_macro[0] : write_macro[1];
  assign lead_far_port = lead_far != lead_near;
  assign lead_port1 = {4{lead_request}} & ((4'b0001 << lead_near) | (lead_far_port ? 4'b0001 << lead_far : 4'd0));
  assign lead_port0 = {4{lead_request}} & ((lead_far_port ? 4'd0 : 4'b0001 << lead_far)
                                           | (lead_write ? 4'b0001 << lead_write_macro : 4'd0));

  // Following bank
  assign follow_request = even_leads ? request[1] : request[0];
  assign follow_near = even_leads ? near_macro[1] : near_macro[0];
  assign follow_far = even_leads ? far_macro[1] : far_macro[0];
  assign follow_write = even_leads ? write_step[1] : write_step[0];
  assign follow_write_macro = even_leads ? write_macro[1] : write_macro[0];

  assign follow_near_port = !lead_port1[follow_near];
  assign follow_near_free = !lead_port1[follow_near] || !lead_port0[follow_near];

  always_comb begin
    if (follow_far == follow_near) begin
      follow_far_port = 1'b0;
      follow_far_free = follow_near_port && !lead_port0[follow_far];
    end else begin
      follow_far_port = !lead_port1[follow_far];
      follow_far_free = !lead_port1[follow_far] || !lead_port0[follow_far];
    end
  end

  assign follow_write_free = !follow_write || !lead_port0[follow_write_macro];
  assign follow_grant = follow_request && follow_near_free && follow_far_free && follow_write_free;

  // Back to the banks
  assign grant[0] = even_leads ? lead_request : follow_grant;
  assign grant[1] = even_leads ? follow_grant : lead_request;
  assign near_port[0] = even_leads || follow_near_port;
  assign near_port[1] = !even_leads || follow_near_port;
  assign far_port[0] = even_leads ? lead_far_port : follow_far_port;
  assign far_port[1] = even_leads ? follow_far_port : lead_far_port;

  for (genvar bank = 0; bank < 2; bank++) begin : g_select
    assign near_select[bank] = {near_port[bank], near_macro[bank]};
    assign far_select[bank] = {far_port[bank], far_macro[bank]};
  end

  // Macro ports of the granted steps; no port has two users
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      read1[macro] = 1'b0;
      address1[macro] = 8'd0;
      enable0[macro] = 1'b0;
      write0[macro] = 1'b0;
      address0[macro] = 8'd0;
      data0[macro] = 32'd0;
      for (int bank = 0; bank < 2; bank++) begin
        if (grant[bank] && near_macro[bank] == 2'(macro)) begin
          if (near_port[bank]) begin
            read1[macro] = 1'b1;
            address1[macro] = address1[macro] | near_address[bank];
          end else begin
            enable0[macro] = 1'b1;
            address0[macro] = address0[macro] | near_address[bank];
          end
        end
        if (grant[bank] && far_macro[bank] == 2'(macro)) begin
          if (far_port[bank]) begin
            read1[macro] = 1'b1;
            address1[macro] = address1[macro] | far_address[bank];
          end else begin
            enable0[macro] = 1'b1;
            address0[macro] = address0[macro] | far_address[bank];
          end
        end
        if (grant[bank] && write_step[bank] && write_macro[bank] == 2'(macro)) begin
          enable0[macro] = 1'b1;
          write0[macro] = 1'b1;
          address0[macro] = address0[macro] | write_address[bank];
          data0[macro] = data0[macro] | write_data[bank];
        end
      end
    end
  end

endmodule
