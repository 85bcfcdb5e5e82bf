// Bank-level testbench of mtau_bin_bank with its two bin macros and a free update stream.
// The testbench stands in for the scheduler and the squarer: it issues steps at the issue stage,
// obeys the bank's hold, and delays each step (and each host slot) by the squarer's three stages,
// with the square two cycles behind. A reference applies every update in issue order when it is
// issued; each write at port 0 must carry that in-order sum, and each host read the reference.
module mtau_bin_bank_tb;

  localparam logic [63:0] ALL_ONES = 64'hFFFF_FFFF_FFFF_FFFF;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;

  // issue stage, driven by the testbench
  logic        issue = 1'b0;
  logic        update = 1'b0;
  logic [7:0]  address = 8'd0;
  logic [62:0] step_square = 63'd0;
  logic        host_request = 1'b0;
  logic [7:0]  host_address = 8'd0;
  logic        host_high = 1'b0;
  logic        clear_valid = 1'b0;
  logic        clear_half = 1'b0;

  // the squarer's stages
  logic        stage_update [1:3];
  logic        stage_host [1:3];
  logic [7:0]  stage_address [1:3];
  logic [62:0] stage_square [1:5];

  logic        hold;
  logic        host_slot;
  logic        host_ack;
  logic [31:0] host_data;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] low_read_data;
  logic [31:0] high_read_data;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic [1:0]  in_flight;
  logic        busy;
  logic        saturated_event;

  mtau_bin_bank dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .host_request    (host_request),
    .host_address    (host_address),
    .host_high       (host_high),
    .issue           (issue),
    .hold            (hold),
    .host_slot       (host_slot),
    .host_ack        (host_ack),
    .host_data       (host_data),
    .stage3_update   (stage_update[3]),
    .stage3_host     (stage_host[3]),
    .stage3_address  (stage_address[3]),
    .square          (stage_square[5]),
    .clear_valid     (clear_valid),
    .clear_half      (clear_half),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .low_read_data   (low_read_data),
    .high_read_data  (high_read_data),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .in_flight       (in_flight),
    .busy            (busy),
    .saturated_event (saturated_event)
  );

  pcmp_sram low_macro (
    .clk0   (clk),
    .csb0   (!write_enable),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data[31:0]),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!read_enable),
    .addr1  (read_address),
    .dout1  (low_read_data)
  );

  pcmp_sram high_macro (
    .clk0   (clk),
    .csb0   (!write_enable),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data[63:32]),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!read_enable),
    .addr1  (read_address),
    .dout1  (high_read_data)
  );

  always #5 clk = !clk;

  always @(posedge clk) begin
    stage_update[1] <= issue && update;
    stage_host[1] <= host_slot;
    stage_address[1] <= address;
    stage_square[1] <= step_square;
    for (int stage = 2; stage <= 3; stage++) begin
      stage_update[stage] <= stage_update[stage - 1];
      stage_host[stage] <= stage_host[stage - 1];
      stage_address[stage] <= stage_address[stage - 1];
    end
    for (int stage = 2; stage <= 5; stage++) begin
      stage_square[stage] <= stage_square[stage - 1];
    end
  end

  // Reference, in issue order
  logic [63:0] reference [256];
  bit          reference_valid [256];
  logic [72:0] expected_writes [$];
  int          errors = 0;
  int          writes_checked = 0;
  int          reads_checked = 0;
  int          saturations = 0;
  int          cycle = 0;
  int          hold_cycles = 0;
  int          last_hold = -1;
  bit          inject_fault;

  task automatic fail(input string message);
    $display("cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic logic [63:0] saturated_sum(input logic [63:0] base, input logic [62:0] square);
    logic [64:0] total;
    total = {1'b0, base} + {2'b00, square};
    return total[64] ? ALL_ONES : total[63:0];
  endfunction

  // Inputs change just after the rising edge; the issue waits one more step for the bank's hold,
  // which depends on the host request. Outputs are looked at on the falling edge.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  always @(posedge clk) begin
    cycle++;
  end

  // Writes and saturation events, checked against the in-order sums
  always @(negedge clk) begin
    if (hold) begin
      hold_cycles++;
      last_hold = cycle;
    end
    if (rst_n && write_enable) begin
      logic [72:0] wanted;
      if (expected_writes.size() == 0) begin
        fail("a write that no update asked for");
      end else begin
        wanted = expected_writes.pop_front();
        if (inject_fault && writes_checked == 50) begin
          wanted[0] = !wanted[0];
        end
        if (write_address !== wanted[71:64] || write_data !== wanted[63:0]) begin
          fail($sformatf("write of %h = %h, expected %h = %h", write_address, write_data, wanted[71:64],
                         wanted[63:0]));
        end
        if (saturated_event !== wanted[72]) begin
          fail($sformatf("saturation event %b at the write of %h", saturated_event, write_address));
        end
        saturations += int'(saturated_event);
        writes_checked++;
      end
    end else if (rst_n && saturated_event) begin
      fail("a saturation event without a write");
    end
  end

  // One issue-stage cycle: a step (updating or not) or nothing, optionally passing a boundary into
  // half at the same edge. A held step waits for the next cycle, as the scheduler's does.
  task automatic step(input bit is_step, input bit adds, input logic half, input logic [7:0] bin,
                      input logic [62:0] square, input bit pass = 1'b0);
    bit done;
    done = 1'b0;
    while (!done) begin
      #1;
      clear_valid = pass;
      clear_half = half;
      if (pass) begin
        for (int stage = 1; stage <= 3; stage++) begin
          if (stage_update[stage] && stage_address[stage][7] == half) begin
            fail("testbench: a pass while updates of the new half are in flight");
          end
        end
        if (in_flight[half]) begin
          fail("testbench: a pass while updates of the new half are in flight");
        end
        for (int index = 0; index < 128; index++) begin
          reference_valid[{half, 7'(index)}] = 1'b0;
        end
        pass = 1'b0;
      end
      issue = is_step && !hold;
      done = !is_step || !hold;
      update = adds;
      address = {half, bin[6:0]};
      step_square = square;
      if (issue && adds) begin
        logic [7:0]  key;
        logic [63:0] base;
        logic [64:0] total;
        key = {half, bin[6:0]};
        base = reference_valid[key] ? reference[key] : 64'd0;
        total = {1'b0, base} + {2'b00, square};
        reference[key] = saturated_sum(base, square);
        reference_valid[key] = 1'b1;
        expected_writes.push_back({total[64], key, reference[key]});
      end
      next_cycle();
      issue = 1'b0;
      update = 1'b0;
      clear_valid = 1'b0;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step(1'b0, 1'b0, 1'b0, 8'd0, 63'd0);
  endtask

  // A host read of one bin and word, checked against the reference
  task automatic host_read(input logic half, input logic [7:0] bin, input bit high);
    logic [7:0]  key;
    logic [63:0] value;
    logic [31:0] wanted;
    int          waited;
    key = {half, bin[6:0]};
    host_request = 1'b1;
    host_address = key;
    host_high = high;
    waited = 0;
    forever begin
      @(negedge clk);
      waited++;
      if (host_ack) begin
        break;
      end
      if (waited > 40) begin
        fail($sformatf("host read of %h not answered", key));
        break;
      end
    end
    value = reference_valid[key] ? reference[key] : 64'd0;
    wanted = high ? value[63:32] : value[31:0];
    if (host_data !== wanted) begin
      fail($sformatf("host read of %h word %0d gave %h, expected %h", key, high, host_data, wanted));
    end
    reads_checked++;
    next_cycle();
    host_request = 1'b0;
    next_cycle();
  endtask

  // All pending writes out
  task automatic drain();
    idle(8);
    if (expected_writes.size() != 0) begin
      fail($sformatf("%0d writes never came", expected_writes.size()));
      expected_writes.delete();
    end
  endtask

  // Two updates of one bin d cycles apart, with other bins or gaps between
  task automatic same_bin_distance(input logic half, input int distance, input logic [62:0] first,
                                   input logic [62:0] second, input bit gaps);
    logic [7:0] bin;
    bin = 8'($urandom_range(0, 127));
    step(1'b1, 1'b1, half, bin, first);
    for (int index = 1; index < distance; index++) begin
      if (gaps) begin
        step(1'b1, 1'b0, half, 8'($urandom), 63'd0);
      end else begin
        step(1'b1, 1'b1, half, bin ^ 8'(index), 63'($urandom));
      end
    end
    step(1'b1, 1'b1, half, bin, second);
  endtask

  initial begin
    inject_fault = $test$plusargs("inject_fault");
    for (int key = 0; key < 256; key++) begin
      reference[key] = 64'd0;
      reference_valid[key] = 1'b0;
    end
    for (int stage = 1; stage <= 3; stage++) begin
      stage_update[stage] = 1'b0;
      stage_host[stage] = 1'b0;
    end
    #2;
    rst_n = 1'b0;
    repeat (3) next_cycle();
    rst_n = 1'b1;
    idle(4);

    // Same bin at every distance from 1 to 5, both halves, with other bins or plain gaps between
    for (int half = 0; half < 2; half++) begin
      for (int distance = 1; distance <= 5; distance++) begin
        for (int gaps = 0; gaps < 2; gaps++) begin
          same_bin_distance(1'(half), distance, 63'($urandom) << 20, 63'($urandom), gaps[0]);
          idle($urandom_range(0, 2));
        end
      end
    end
    drain();

    // Three older updates in flight: the youngest wins, and bin (0, 8) of a freshly cleared half
    // ends at 15
    step(1'b1, 1'b1, 1'b0, 8'd0, 63'd1, 1'b1);
    step(1'b1, 1'b1, 1'b0, 8'd0, 63'd2);
    step(1'b1, 1'b1, 1'b0, 8'd0, 63'd4);
    step(1'b1, 1'b1, 1'b0, 8'd0, 63'd8);
    drain();
    if (reference[0] !== 64'd15) begin
      fail("the reference of bin (0, 8) is not 15");
    end
    host_read(1'b0, 8'd0, 1'b0);
    host_read(1'b0, 8'd0, 1'b1);

    // The same bin of the other half right after a pass is not a forwarding source
    begin
      logic half;
      half = 1'b0;
      for (int distance = 1; distance <= 4; distance++) begin
        step(1'b1, 1'b1, half, 8'd21, 63'd1000 + 63'(distance));
        idle(distance - 1);
        step(1'b1, 1'b1, !half, 8'd21, 63'd7, 1'b1);
        half = !half;
        drain();
        host_read(!half, 8'd21, 1'b0);
      end
    end

    // The read at the edge of the write three cycles older, at spacings 1, 2 and 4
    for (int spacing = 1; spacing <= 4; spacing++) begin
      step(1'b1, 1'b1, 1'b0, 8'd16, 63'd3);
      step(1'b1, 1'b1, 1'b0, 8'd17, 63'd5);
      idle(spacing - 1);
      step(1'b1, 1'b1, 1'b0, 8'd16, 63'd7);
      idle(3);
    end
    drain();

    // Saturation: bins brought near 2^64, then added to at every distance
    for (int distance = 1; distance <= 5; distance++) begin
      for (int half = 0; half < 2; half++) begin
        logic [7:0] bin;
        bin = 8'(32 + distance * 2 + half);
        repeat (3) step(1'b1, 1'b1, 1'(half), bin, {1'b1, 62'd0});
        step(1'b1, 1'b1, 1'(half), bin, {1'b0, 31'h7FFF_FFFF, 31'h7FFF_FFF0});
        idle(4);
        // just below all ones, then over, then on top of all ones
        same_bin_distance(1'(half), distance, 63'd1, 63'h4000_0000_0000_0000, 1'b0);
        same_bin_distance(1'(half), distance, 63'd0, 63'd5, 1'b1);
        idle(4);
      end
    end
    drain();
    for (int distance = 1; distance <= 5; distance++) begin
      host_read(1'b0, 8'(32 + distance * 2), 1'b0);
      host_read(1'b0, 8'(32 + distance * 2), 1'b1);
      host_read(1'b1, 8'(33 + distance * 2), 1'b1);
    end

    // A host read against back-to-back steps: one stall, in the 17th cycle
    hold_cycles = 0;
    fork
      begin
        for (int index = 0; index < 40; index++) begin
          step(1'b1, index % 3 != 0, 1'b0, 8'(64 + index % 16), 63'($urandom));
        end
      end
      begin
        int presented;
        repeat (3) next_cycle();
        presented = cycle;
        host_read(1'b1, 8'd5, 1'b0);
        if (last_hold != presented + 16) begin
          fail($sformatf("the stall came %0d cycles after the read was presented, not 16", last_hold - presented));
        end
      end
    join
    if (hold_cycles != 1) begin
      fail($sformatf("%0d stall cycles for one host read", hold_cycles));
    end
    drain();

    // Swap back to a half that holds data: its bits clear at the pass, including for an update
    // issued at that edge, while the other half's updates are still in flight
    for (int bin = 0; bin < 8; bin++) begin
      step(1'b1, 1'b1, 1'b1, 8'(bin), 63'($urandom));
    end
    drain();
    step(1'b1, 1'b1, 1'b0, 8'd3, 63'd100, 1'b1);
    step(1'b1, 1'b1, 1'b0, 8'd4, 63'd101);
    step(1'b1, 1'b1, 1'b1, 8'd3, 63'd11, 1'b1);
    step(1'b1, 1'b1, 1'b1, 8'd4, 63'd12);
    drain();
    for (int bin = 0; bin < 8; bin++) begin
      host_read(1'b1, 8'(bin), 1'b0);
      host_read(1'b1, 8'(bin), 1'b1);
    end
    if (reference[8'h83] !== 64'd11 || reference[8'h84] !== 64'd12 || reference_valid[8'h85]) begin
      fail("the reference of half 1 is not as the pass left it");
    end
    // and the first update of every bin of a cleared half adds to zero
    step(1'b1, 1'b0, 1'b0, 8'd0, 63'd0, 1'b1);
    for (int bin = 0; bin < 128; bin++) begin
      step(1'b1, 1'b1, 1'b0, 8'(bin), 63'(bin + 1));
    end
    drain();
    for (int bin = 0; bin < 128; bin += 9) begin
      host_read(1'b0, 8'(bin), 1'b0);
    end

    // Random stream over few bins, with gaps, host reads of the other half and swaps
    begin
      logic active;
      active = 1'b0;
      for (int round = 0; round < 30; round++) begin
        fork
          begin
            for (int index = 0; index < 200; index++) begin
              int choice;
              logic [62:0] square;
              choice = $urandom_range(0, 9);
              square = choice < 2 ? 63'($urandom) << 30 : 63'($urandom_range(0, 1000));
              if (choice == 9) begin
                idle($urandom_range(1, 3));
              end else begin
                step(1'b1, choice != 8, active, 8'($urandom_range(0, 5)) | (round[0] ? 8'h40 : 8'h00), square);
              end
            end
          end
          begin
            repeat (12) begin
              host_read(!active, 8'($urandom_range(0, 127)), 1'($urandom));
              idle($urandom_range(0, 20));
            end
          end
        join
        drain();
        active = !active;
        step(1'b1, 1'b1, active, 8'd1, 63'd9, 1'b1);
      end
    end
    drain();

    $display("mtau bin bank: %0d writes, %0d host reads, %0d saturating writes checked", writes_checked,
             reads_checked, saturations);
    if (writes_checked < 5000 || reads_checked < 300 || saturations < 10) begin
      $display("UNIT FAIL: too little was checked");
    end else if (errors != 0) begin
      $display("UNIT FAIL: %0d errors", errors);
    end else begin
      $display("UNIT PASS");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
