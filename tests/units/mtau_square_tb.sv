// Unit testbench of mtau_square: each square against the square of its signed second difference
module mtau_square_tb;

  localparam int STEPS = 6000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        update = 1'b0;
  logic        host_slot = 1'b0;
  logic [7:0]  address = 8'd0;
  logic [2:0]  near_select = 3'd0;
  logic [2:0]  far_select = 3'd0;
  logic [31:0] sample = 32'd0;
  logic [31:0] history [8];
  logic        stage3_update;
  logic        stage3_host;
  logic [7:0]  stage3_address;
  logic [62:0] square;
  logic [1:0]  in_flight;

  mtau_square dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .update         (update),
    .host_slot      (host_slot),
    .address        (address),
    .near_select    (near_select),
    .far_select     (far_select),
    .sample         (sample),
    .history        (history),
    .stage3_update  (stage3_update),
    .stage3_host    (stage3_host),
    .stage3_address (stage3_address),
    .square         (square),
    .in_flight      (in_flight)
  );

  always #5 clk = !clk;

  // What was issued in each cycle, and what must come out
  logic        issued_update [STEPS + 8];
  logic        issued_host [STEPS + 8];
  logic [7:0]  issued_address [STEPS + 8];
  logic [2:0]  issued_near [STEPS + 8];
  logic [2:0]  issued_far [STEPS + 8];
  logic [31:0] issued_sample [STEPS + 8];
  logic [62:0] wanted_square [STEPS + 8];
  int          errors = 0;
  int          checked = 0;
  bit          inject_fault;

  function automatic logic [31:0] chosen_difference(input int step);
    case (step % 16)
      0: chosen_difference = 32'h0000_0000;
      1: chosen_difference = 32'h0000_0001;
      2: chosen_difference = 32'hFFFF_FFFF;
      3: chosen_difference = 32'h8000_0000;
      4: chosen_difference = 32'h7FFF_FFFF;
      5: chosen_difference = 32'h8000_0001;
      6: chosen_difference = 32'h0000_00FF;
      7: chosen_difference = 32'hFFFF_FF01;
      8: chosen_difference = 32'h00FF_FF00;
      9: chosen_difference = 32'hFF00_00FF;
      10: chosen_difference = 32'h7F80_7F80;
      11: chosen_difference = 32'($urandom_range(0, 4000)) - 32'd2000;
      12: chosen_difference = 32'h0000_0100 << $urandom_range(0, 22);
      13: chosen_difference = -(32'h0000_0100 << $urandom_range(0, 22));
      default: chosen_difference = $urandom;
    endcase
  endfunction

  function automatic logic [62:0] square_of(input logic [31:0] difference);
    logic signed [63:0] wide;
    wide = 64'(signed'(difference));
    square_of = 63'(wide * wide);
  endfunction

  initial begin
    inject_fault = $test$plusargs("inject_fault");
    for (int index = 0; index < 8; index++) begin
      history[index] = $urandom;
    end
    #2;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    for (int cycle = 0; cycle < STEPS + 8; cycle++) begin
      @(negedge clk);

      // issue in this cycle
      if (cycle < STEPS) begin
        int kind;
        kind = $urandom_range(0, 9);
        issued_update[cycle] = kind < 7;
        issued_host[cycle] = kind == 7;
        issued_address[cycle] = 8'($urandom);
        issued_near[cycle] = 3'($urandom);
        issued_far[cycle] = 3'($urandom);
        issued_sample[cycle] = $urandom;
      end else begin
        issued_update[cycle] = 1'b0;
        issued_host[cycle] = 1'b0;
      end
      update = issued_update[cycle];
      host_slot = issued_host[cycle];
      address = issued_address[cycle];
      near_select = issued_near[cycle];
      far_select = issued_far[cycle];
      sample = issued_sample[cycle];

      // The words of the step issued two cycles ago are on the history inputs now
      for (int index = 0; index < 8; index++) begin
        history[index] = $urandom;
      end
      if (cycle >= 2 && issued_update[cycle - 2]) begin
        logic [31:0] difference;
        logic [2:0]  near;
        logic [2:0]  far;
        difference = chosen_difference(cycle);
        near = issued_near[cycle - 2];
        far = issued_far[cycle - 2];
        if (near == far) begin
          history[near] = issued_sample[cycle - 2] - difference;
        end else begin
          history[far] = difference - issued_sample[cycle - 2] + 2 * history[near];
        end
        wanted_square[cycle - 2] = square_of(difference);
      end

      // Stages 1 to 3 hold the steps of the last three cycles
      if (cycle >= 3) begin
        logic [1:0] wanted_flight;
        wanted_flight = 2'b00;
        for (int back = 1; back <= 3; back++) begin
          if (issued_update[cycle - back]) begin
            wanted_flight[issued_address[cycle - back][7]] = 1'b1;
          end
        end
        if (in_flight !== wanted_flight) begin
          $display("cycle %0d: in flight %b, expected %b", cycle, in_flight, wanted_flight);
          errors++;
        end
      end

      // Stage 3 carries the step issued three cycles ago, the square the one issued five ago
      if (cycle >= 3) begin
        if (stage3_update !== issued_update[cycle - 3] || stage3_host !== issued_host[cycle - 3]
            || (stage3_update && stage3_address !== issued_address[cycle - 3])) begin
          $display("cycle %0d: stage 3 holds update %b host %b address %h", cycle, stage3_update,
                   stage3_host, stage3_address);
          errors++;
        end
      end
      if (cycle >= 5 && issued_update[cycle - 5]) begin
        logic [62:0] wanted;
        wanted = wanted_square[cycle - 5];
        if (inject_fault && checked == 100) begin
          wanted = wanted ^ 63'd1;
        end
        if (square !== wanted) begin
          $display("cycle %0d: square %h, expected %h", cycle, square, wanted);
          errors++;
        end
        checked++;
      end
    end

    $display("mtau_square: %0d squares checked, %0d errors", checked, errors);
    if (checked < STEPS / 2) begin
      $display("UNIT FAIL: too few squares checked");
    end else if (errors != 0) begin
      $display("UNIT FAIL");
    end else begin
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
