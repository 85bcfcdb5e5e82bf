// Engine-level testbench of mtau against the reference model's answers (mtau_engine_case.py).
// Inputs are driven just after each rising edge and outputs are looked at on the falling edge.
// Host reads behave as core_regs makes them: a held request, one at a time, none while a swap
// waits, and the request dropped at the edge that ends the acknowledge cycle.
module mtau_engine_tb;

  localparam int MAX_STEPS = 256;
  localparam int MAX_WORDS = 1 << 14;
  localparam int RECORD = 273;
  localparam int RECORDS = 266;
  localparam int MAX_CHECKS = 12;

  localparam logic [7:0] END = 8'h00;
  localparam logic [7:0] LOAD_N = 8'h01;
  localparam logic [7:0] RUN = 8'h02;
  localparam logic [7:0] WORDS = 8'h03;
  localparam logic [7:0] HALF = 8'h04;
  localparam logic [7:0] DRAIN = 8'h05;
  localparam logic [7:0] CHECK = 8'h06;
  localparam logic [7:0] RESTART = 8'h07;
  localparam logic [7:0] ALIVE = 8'h08;
  localparam logic [7:0] PRELOAD = 8'h09;
  localparam logic [7:0] READS = 8'h0A;
  localparam logic [7:0] FLOOD = 8'h0B;
  localparam logic [7:0] START = 8'h0C;
  localparam logic [7:0] HELD_FILL = 8'h0D;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        sample_valid = 1'b0;
  logic [31:0] sample = 32'd0;
  logic        adc_a_alive = 1'b1;
  logic        adc_b_alive = 1'b1;
  logic        host_restart = 1'b0;
  logic        engine_run = 1'b0;
  logic        keep_fill = 1'b0;
  logic        half_wanted = 1'b0;
  logic        n_load = 1'b0;
  logic [35:0] n_load_value = 36'd0;
  logic        bin_read_req = 1'b0;
  logic [7:0]  bin_read_index = 8'd0;
  logic        bin_read_high = 1'b0;
  logic        bin_read_ack;
  logic [31:0] bin_read_data;
  logic        datapath_run;
  logic        datapath_clear;
  logic        swap_pending;
  logic        shadow_half;
  logic        engine_running;
  logic        engine_busy;
  logic        restarting;
  logic        restart_event;
  logic        fill_kept;
  logic        shadow_restart_flag;
  logic        queue_drop_event;
  logic        even_saturated_event;
  logic        odd_saturated_event;
  logic [35:0] n;
  logic [63:0] count;
  logic [35:0] swap_n;
  logic [63:0] swap_count;
  logic [35:0] restart_n;
  logic [63:0] restart_count;
  logic [3:0]  restarts;
  logic [35:0] first_restart_n;
  logic [63:0] first_restart_count;
  logic [35:0] last_restart_n;
  logic [63:0] last_restart_count;

  mtau dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .sample_valid         (sample_valid),
    .sample               (sample),
    .adc_a_alive          (adc_a_alive),
    .adc_b_alive          (adc_b_alive),
    .host_restart         (host_restart),
    .engine_run           (engine_run),
    .keep_fill            (keep_fill),
    .half_wanted          (half_wanted),
    .n_load               (n_load),
    .n_load_value         (n_load_value),
    .bin_read_req         (bin_read_req),
    .bin_read_index       (bin_read_index),
    .bin_read_high        (bin_read_high),
    .bin_read_ack         (bin_read_ack),
    .bin_read_data        (bin_read_data),
    .datapath_run         (datapath_run),
    .datapath_clear       (datapath_clear),
    .swap_pending         (swap_pending),
    .shadow_half          (shadow_half),
    .engine_running       (engine_running),
    .engine_busy          (engine_busy),
    .restarting           (restarting),
    .restart_event        (restart_event),
    .fill_kept            (fill_kept),
    .shadow_restart_flag  (shadow_restart_flag),
    .queue_drop_event     (queue_drop_event),
    .even_saturated_event (even_saturated_event),
    .odd_saturated_event  (odd_saturated_event),
    .n                    (n),
    .count                (count),
    .swap_n               (swap_n),
    .swap_count           (swap_count),
    .restart_n            (restart_n),
    .restart_count        (restart_count),
    .restarts             (restarts),
    .first_restart_n      (first_restart_n),
    .first_restart_count  (first_restart_count),
    .last_restart_n       (last_restart_n),
    .last_restart_count   (last_restart_count)
  );

  always #5 clk = !clk;

  logic [135:0] steps [MAX_STEPS];
  logic [31:0]  words [MAX_WORDS];
  logic [63:0]  expected [RECORD * MAX_CHECKS];
  logic [63:0]  shadow_image [256];
  bit           image_known = 1'b1;
  bit           background_reads = 1'b0;
  bit           host_busy = 1'b0;
  bit           inject_fault;
  int           errors = 0;
  int           bins_checked = 0;
  int           background_checked = 0;
  int           longest_read = 0;
  int           drops = 0;
  int           clears = 0;
  int           queue_peak = 0;
  int           model_peak = 0;
  int           flood_drops = 0;
  int           taken = 0;
  int           restart_events = 0;
  int           next_word = 0;
  int           cycle = 0;
  logic [1:0]   saturated = 2'd0;
  logic         alive_before = 1'b1;
  logic [31:0]  queued_words [$];
  int           written = 0;
  int           passed [2] = '{0, 0};
  logic [4:0]   pointer_before [2] = '{5'd0, 5'd0};
  logic         drop_before = 1'b0;
  logic [1:0]   drop_sides = 2'd0;
  logic [15:0]  held_positions [2] = '{16'd0, 16'd0};

  task automatic fail(input string message);
    $display("%0t: %s", $time, message);
    errors++;
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // Monitors
  always @(negedge clk) begin
    int even_depth;
    int odd_depth;
    cycle++;
    if (rst_n) begin
      drops += int'(queue_drop_event);
      taken += int'(dut.take);
      restart_events += int'(restart_event);
      clears += int'(datapath_clear);
      saturated |= {odd_saturated_event, even_saturated_event};
      even_depth = int'(5'(dut.u_queue.write_pointer - dut.g_bank[0].u_scheduler.read_pointer));
      odd_depth = int'(5'(dut.u_queue.write_pointer - dut.g_bank[1].u_scheduler.read_pointer));
      queue_peak = even_depth > queue_peak ? even_depth : queue_peak;
      queue_peak = odd_depth > queue_peak ? odd_depth : queue_peak;
      if (datapath_run && !(adc_a_alive && adc_b_alive)) begin
        fail("the data path runs while an ADC domain is in reset");
      end
      if (datapath_clear && datapath_run) begin
        fail("the data path is cleared while it runs");
      end
      // A data path restart clears the data path in the cycle that starts it
      if ((host_restart || (alive_before && !(adc_a_alive && adc_b_alive))) && !restarting
          && !(datapath_clear && !datapath_run)) begin
        fail("a data path restart that does not stop and clear the data path at once");
      end
      if (datapath_clear && !(host_restart || (alive_before && !(adc_a_alive && adc_b_alive)))) begin
        fail("a data path clear without a restart starting");
      end
      alive_before = adc_a_alive && adc_b_alive;
      if (bin_read_ack && !bin_read_req) begin
        fail("an acknowledge without a request");
      end
    end
  end

  // Queue reference
  // Each bank's side of the queue is counted from the words written and the samples that the bank
  // has passed, so the queue's five-bit pointer tests are held to plain counts. Every queued word
  // must reach both banks unchanged, and every word offered to a running engine is either queued
  // or dropped with a drop event, which starts a restart in the next cycle.
  always @(negedge clk) begin
    int         depth [2];
    logic [1:0] side_full;
    logic [4:0] pointer [2];
    logic       offered;
    if (!rst_n) begin
      queued_words.delete();
      written = 0;
      passed = '{0, 0};
      pointer_before = '{5'd0, 5'd0};
      drop_before = 1'b0;
    end else begin
      pointer[0] = dut.g_bank[0].u_scheduler.read_pointer;
      pointer[1] = dut.g_bank[1].u_scheduler.read_pointer;
      for (int bank = 0; bank < 2; bank++) begin
        if (pointer[bank] != pointer_before[bank]) begin
          if (pointer[bank] != 5'(pointer_before[bank] + 5'd1)) begin
            fail($sformatf("bank %0d read pointer jumped from %0d to %0d", bank, pointer_before[bank],
                           pointer[bank]));
          end
          passed[bank]++;
        end
        pointer_before[bank] = pointer[bank];
        depth[bank] = written - passed[bank];
        side_full[bank] = depth[bank] == 16;
        if (depth[bank] > 16) begin
          fail($sformatf("bank %0d is %0d samples behind the tail, so a word it had not taken was written over",
                         bank, depth[bank]));
        end else if (depth[bank] < 0) begin
          fail($sformatf("bank %0d has passed %0d samples more than were queued", bank, -depth[bank]));
        end else if (depth[bank] > 0 && dut.bank_word[bank] !== queued_words[passed[bank]]) begin
          fail($sformatf("bank %0d reads %h as queued word %0d, which was %h", bank, dut.bank_word[bank],
                         passed[bank], queued_words[passed[bank]]));
        end
      end
      if (dut.u_queue.even_full !== side_full[0] || dut.u_queue.odd_full !== side_full[1]
          || dut.u_queue.full !== (side_full != 2'b00)) begin
        fail($sformatf("queue full flags even %b odd %b full %b with the banks %0d and %0d behind",
                       dut.u_queue.even_full, dut.u_queue.odd_full, dut.u_queue.full, depth[0], depth[1]));
      end
      offered = sample_valid && engine_running;
      if (queue_drop_event !== (offered && side_full != 2'b00)) begin
        fail($sformatf("drop event %b for a word %s with the banks %0d and %0d behind", queue_drop_event,
                       offered ? "offered" : "not offered", depth[0], depth[1]));
      end
      if (dut.take !== (offered && side_full == 2'b00)) begin
        fail($sformatf("queue write %b for a word %s with the banks %0d and %0d behind", dut.take,
                       offered ? "offered" : "not offered", depth[0], depth[1]));
      end
      if (drop_before && !restarting) begin
        fail("a queue drop that starts no restart");
      end
      drop_before = queue_drop_event;
      if (queue_drop_event) begin
        drop_sides = side_full;
      end
      if (dut.take) begin
        queued_words.push_back(sample);
        written++;
      end
    end
  end

  // One shadow read, as core_regs makes it
  task automatic read_bin(input logic [7:0] index, input logic high, output logic [31:0] data);
    int waited;
    while (swap_pending || half_wanted == shadow_half) begin
      next_cycle();
    end
    bin_read_req = 1'b1;
    bin_read_index = index;
    bin_read_high = high;
    waited = 0;
    forever begin
      @(negedge clk);
      waited++;
      if (bin_read_ack) begin
        data = bin_read_data;
        break;
      end
      if (waited > 64) begin
        fail($sformatf("no acknowledge for bin %0d after 64 cycles", index));
        data = 32'd0;
        break;
      end
    end
    longest_read = waited > longest_read ? waited : longest_read;
    next_cycle();
    bin_read_req = 1'b0;
    // core_regs needs a new access before it asks again
    next_cycle();
  endtask

  task automatic take_host();
    while (host_busy) begin
      next_cycle();
    end
    host_busy = 1'b1;
  endtask

  // Shadow reads in the background, checked against the last image read in full
  initial begin
    forever begin
      next_cycle();
      if (background_reads && image_known && !host_busy && $urandom_range(0, 3) == 0) begin
        logic [7:0]  index;
        logic        high;
        logic [31:0] data;
        logic [31:0] wanted;
        host_busy = 1'b1;
        index = 8'($urandom);
        high = 1'($urandom);
        read_bin(index, high, data);
        wanted = high ? shadow_image[index][63:32] : shadow_image[index][31:0];
        // A change of half during the read makes the image stale, and the next check renews it
        if (image_known && data !== wanted) begin
          fail($sformatf("background read of bin %0d word %0d gave %h, expected %h", index, high, data,
                         wanted));
        end
        background_checked++;
        host_busy = 1'b0;
      end
    end
  end

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (engine_busy || restarting || swap_pending || half_wanted == shadow_half) begin
      next_cycle();
      waited++;
      if (waited > 20000) begin
        fail("the engine never became idle");
        break;
      end
    end
  endtask

  // Every shadow bin as soon as the swap has completed, then the indices once the engine is idle;
  // a check made while words flow compares the bins alone
  task automatic check(input int block, input logic [63:0] options);
    int base;
    int order [$];
    bit flowing;
    logic [63:0] bin;
    logic [31:0] low;
    logic [31:0] high;
    base = block * RECORD;
    flowing = options[0];
    // The last bins written before the boundary come first
    if (options[25]) begin
      order.push_back(int'(options[15:8]));
      if (options[24]) begin
        order.push_back(int'(options[23:16]));
      end
    end
    for (int index = 0; index < 256; index++) begin
      order.push_back(index);
    end
    take_host();
    foreach (order[position]) begin
      int index;
      index = order[position];
      read_bin(8'(index), 1'b0, low);
      read_bin(8'(index), 1'b1, high);
      bin = {high, low};
      if (inject_fault && block == 0 && index == 9) begin
        bin = bin ^ 64'h100;
      end
      if (bin !== expected[base + 10 + index]) begin
        fail($sformatf("check %0d: bin %0d (k %0d, m %0d) is %h, expected %h", block, index, index / 8,
                       index % 8 + 8, bin, expected[base + 10 + index]));
      end
      shadow_image[index] = {high, low};
      bins_checked++;
    end
    image_known = 1'b1;
    host_busy = 1'b0;
    // These stay as they are until the next swap
    if (swap_n !== expected[base + 2][35:0]) fail($sformatf("swap_n %h, expected %h", swap_n, expected[base + 2]));
    if (swap_count !== expected[base + 3]) fail($sformatf("swap_count %h, expected %h", swap_count, expected[base + 3]));
    if (shadow_half !== expected[base + 6][0]) fail($sformatf("shadow half %b, expected %h", shadow_half, expected[base + 6]));
    if (shadow_restart_flag !== expected[base + 7][0]) fail($sformatf("shadow restart flag %b, expected %h", shadow_restart_flag, expected[base + 7]));
    // The shadow half's restart record is closed from the flip on
    if (restarts !== expected[base + RECORDS][3:0]) fail($sformatf("restarts %0d, expected %0d", restarts, expected[base + RECORDS]));
    if (first_restart_n !== expected[base + RECORDS + 1][35:0]) fail($sformatf("first restart n %h, expected %h", first_restart_n, expected[base + RECORDS + 1]));
    if (first_restart_count !== expected[base + RECORDS + 2]) fail($sformatf("first restart count %h, expected %h", first_restart_count, expected[base + RECORDS + 2]));
    if (last_restart_n !== expected[base + RECORDS + 3][35:0]) fail($sformatf("last restart n %h, expected %h", last_restart_n, expected[base + RECORDS + 3]));
    if (last_restart_count !== expected[base + RECORDS + 4]) fail($sformatf("last restart count %h, expected %h", last_restart_count, expected[base + RECORDS + 4]));
    if (flowing) begin
      return;
    end
    wait_idle();
    if (n !== expected[base][35:0]) fail($sformatf("n %h, expected %h", n, expected[base]));
    if (count !== expected[base + 1]) fail($sformatf("count %h, expected %h", count, expected[base + 1]));
    if (restart_n !== expected[base + 4][35:0]) fail($sformatf("restart_n %h, expected %h", restart_n, expected[base + 4]));
    if (restart_count !== expected[base + 5]) fail($sformatf("restart_count %h, expected %h", restart_count, expected[base + 5]));
    if (saturated !== expected[base + 8][1:0]) fail($sformatf("saturated %b, expected %h", saturated, expected[base + 8]));
    if (clears !== int'(expected[base + 9])) fail($sformatf("%0d data path clears, expected %0d", clears, expected[base + 9]));
    if (fill_kept !== expected[base + RECORDS + 5][0]) fail($sformatf("fill kept %b, expected %h", fill_kept, expected[base + RECORDS + 5]));
    if (restart_events !== int'(expected[base + RECORDS + 6])) fail($sformatf("%0d restarts completed, expected %0d", restart_events, expected[base + RECORDS + 6]));
  endtask

  task automatic take_words(input int total, input int period_halves);
    int start;
    int arrival;
    start = cycle;
    for (int index = 0; index < total; index++) begin
      arrival = start + ((index + 1) * period_halves) / 2;
      while (cycle < arrival) begin
        next_cycle();
      end
      sample_valid = 1'b1;
      sample = words[next_word];
      next_word++;
      next_cycle();
      sample_valid = 1'b0;
    end
  endtask

  // Words faster than the engine can take them. The first drop restarts the engine, which then
  // ignores words until it has drained; only the queued words advance n and the count.
  task automatic flood(input int total, input int period_halves);
    logic [35:0] n_before;
    logic [63:0] count_before;
    int          drops_before;
    int          taken_before;
    int          peak_before;
    n_before = n;
    count_before = count;
    drops_before = drops;
    taken_before = taken;
    peak_before = queue_peak;
    queue_peak = 0;
    take_words(total, period_halves);
    wait_idle();
    if (drops == drops_before) fail("the flood dropped nothing");
    if (queue_peak != 16) fail($sformatf("the flood filled the queue to %0d, not 16", queue_peak));
    if (36'(n - n_before) != 36'(taken - taken_before) || count - count_before != 64'(taken - taken_before)) begin
      fail($sformatf("n advanced by %0d and the count by %0d for %0d words queued", 36'(n - n_before),
                     count - count_before, taken - taken_before));
    end
    if (restart_count <= count_before || restart_count > count) begin
      fail("the queue drop did not restart the engine");
    end
    $display("mtau engine: a flood of %0d words, %0d queued and %0d dropped by the full queue", total,
             taken - taken_before, drops - drops_before);
    flood_drops += drops - drops_before;
    queue_peak = peak_before;
  endtask

  // One bank held back until the queue is full on its side alone. The held bank's pointer stays
  // put while the other bank keeps up, so the word that finds the held side 16 samples behind is
  // dropped. Its restart must wait until the held bank, released, has drained the queue. The force
  // stands for a stall far longer than a host read makes, which only this testbench can give.
  task automatic held_fill(input int bank, input int total, input int period_halves, input int expected);
    logic [35:0] n_before;
    logic [63:0] count_before;
    logic [35:0] n_full;
    logic [63:0] count_full;
    logic [4:0]  position;
    int          drops_before;
    int          taken_before;
    int          restarts_before;
    int          peak_before;
    // engine_busy is registered, so it shows the last word of a run only two edges after it
    repeat (2) next_cycle();
    wait_idle();
    n_before = n;
    count_before = count;
    drops_before = drops;
    taken_before = taken;
    restarts_before = restart_events;
    peak_before = queue_peak;
    drop_sides = 2'b00;
    if (bank == 0) begin
      force dut.hold[0] = 1'b1;
    end else begin
      force dut.hold[1] = 1'b1;
    end
    take_words(total, period_halves);
    position = bank == 0 ? dut.g_bank[0].u_scheduler.read_pointer : dut.g_bank[1].u_scheduler.read_pointer;
    if (!restarting) fail($sformatf("no restart while bank %0d holds a full queue", bank));
    if (restart_events != restarts_before) fail("a restart completed while the queue was full");
    n_full = n;
    count_full = count;
    if (bank == 0) begin
      release dut.hold[0];
    end else begin
      release dut.hold[1];
    end
    wait_idle();
    if (drops - drops_before != 1) fail($sformatf("%0d queue drops with bank %0d held, expected 1",
                                                  drops - drops_before, bank));
    if (drop_sides != 2'(1 << bank)) fail($sformatf("the drop came with the sides %b full, expected %b",
                                                    drop_sides, 2'(1 << bank)));
    if (taken - taken_before != expected) fail($sformatf("%0d words queued with bank %0d held, expected %0d",
                                                         taken - taken_before, bank, expected));
    if (36'(n - n_before) != 36'(expected) || count - count_before != 64'(expected) || n != n_full
        || count != count_full) begin
      fail($sformatf("n advanced by %0d and the count by %0d for %0d words queued", 36'(n - n_before),
                     count - count_before, expected));
    end
    if (restart_events - restarts_before != 1) fail($sformatf("%0d restarts after the drop, expected 1",
                                                              restart_events - restarts_before));
    if (restart_n !== n_full || restart_count !== count_full) begin
      fail($sformatf("the drop's restart latched n %h and count %h, expected %h and %h", restart_n,
                     restart_count, n_full, count_full));
    end
    held_positions[bank][position[3:0]] = 1'b1;
    flood_drops += drops - drops_before;
    queue_peak = peak_before;
  endtask

  task automatic preload();
    // Every fill count at its limit and every history word zero, as the model's preload
    for (int index = 0; index < 16; index++) begin
      dut.g_bank[0].u_scheduler.fill[index] = 5'd30;
      dut.g_bank[1].u_scheduler.fill[index] = 5'd30;
    end
    for (int address = 0; address < 256; address++) begin
      dut.hist0.macro.memory[address] = 32'd0;
      dut.hist1.macro.memory[address] = 32'd0;
      dut.hist2.macro.memory[address] = 32'd0;
      dut.hist3.macro.memory[address] = 32'd0;
    end
  endtask

  initial begin
    string folder;
    int    handle;
    int    status;
    inject_fault = $test$plusargs("inject_fault");
    if (!$value$plusargs("case=%s", folder)) begin
      $display("UNIT FAIL: no +case=FOLDER");
      $finish;
    end
    $readmemh({folder, "/steps.hex"}, steps);
    $readmemh({folder, "/words.hex"}, words);
    $readmemh({folder, "/expected.hex"}, expected);
    handle = $fopen({folder, "/model_peak.txt"}, "r");
    status = $fscanf(handle, "%d", model_peak);
    $fclose(handle);
    for (int index = 0; index < 256; index++) begin
      shadow_image[index] = 64'd0;
    end

    // The reset must fall, since the registers start from random values
    #2;
    rst_n = 1'b0;
    repeat (4) next_cycle();
    rst_n = 1'b1;
    repeat (4) next_cycle();
    // In a four-state simulator every output is known once the reset has acted
    if ($isunknown({bin_read_ack, datapath_run, datapath_clear, swap_pending, shadow_half, engine_running,
                    engine_busy, restarting, restart_event, fill_kept, shadow_restart_flag, queue_drop_event,
                    even_saturated_event, odd_saturated_event, n, count, swap_n, swap_count, restart_n,
                    restart_count, restarts, first_restart_n, first_restart_count, last_restart_n,
                    last_restart_count})) begin
      fail("an output is unknown after the reset");
    end

    for (int index = 0; index < MAX_STEPS; index++) begin
      logic [7:0]  opcode;
      logic [63:0] arg0;
      logic [63:0] arg1;
      {opcode, arg1, arg0} = steps[index];
      if (opcode === END) begin
        break;
      end
      case (opcode)
        LOAD_N: begin
          wait_idle();
          n_load = 1'b1;
          n_load_value = arg0[35:0];
          next_cycle();
          n_load = 1'b0;
        end
        RUN: begin
          engine_run = arg0[0];
          next_cycle();
          wait_idle();
        end
        WORDS: take_words(int'(arg0), int'(arg1));
        HALF: begin
          while (swap_pending || half_wanted == shadow_half) begin
            next_cycle();
          end
          // A change waits for a check still reading the shadow
          while (host_busy) begin
            next_cycle();
          end
          half_wanted = arg0[0];
          image_known = 1'b0;
          if (arg1[0]) begin
            sample_valid = 1'b1;
            sample = words[next_word];
            next_word++;
          end
          // Both ADC domains back in the cycle of the boundary, or in the next one, which ends a
          // waiting restart before the swap completes
          if (arg1[2]) begin
            adc_a_alive = 1'b1;
            adc_b_alive = 1'b1;
          end
          next_cycle();
          sample_valid = 1'b0;
          if (arg1[1]) begin
            adc_a_alive = 1'b1;
            adc_b_alive = 1'b1;
          end
          if (arg1[2:1] != 2'b00) begin
            next_cycle();
            wait_idle();
          end
        end
        DRAIN: wait_idle();
        CHECK: begin
          if (arg1[0]) begin
            fork
              check(int'(arg0), arg1);
            join_none
            next_cycle();
          end else begin
            check(int'(arg0), arg1);
          end
        end
        RESTART: begin
          host_restart = 1'b1;
          next_cycle();
          host_restart = 1'b0;
          wait_idle();
        end
        ALIVE: begin
          adc_a_alive = arg0[0];
          adc_b_alive = arg0[1];
          repeat (20) next_cycle();
          if (arg0[1:0] == 2'b11) begin
            wait_idle();
          end
        end
        // A start whose first cycle carries KEEP_FILL; with arg1 it may join a restart that waits
        START: begin
          engine_run = 1'b1;
          keep_fill = arg0[0];
          next_cycle();
          keep_fill = 1'b0;
          if (!arg1[0]) begin
            wait_idle();
          end
        end
        PRELOAD: preload();
        FLOOD: flood(int'(arg0), int'(arg1));
        HELD_FILL: held_fill(int'(arg0[0]), int'(arg1[47:16]), int'(arg1[15:0]), int'(arg0[31:8]));
        READS: begin
          background_reads = arg0[0];
          next_cycle();
        end
        default: fail($sformatf("unknown step %h", opcode));
      endcase
    end
    wait fork;
    wait_idle();
    repeat (10) next_cycle();

    $display("mtau engine: %0d bins and %0d background reads checked, longest read %0d cycles",
             bins_checked, background_checked, longest_read);
    $display("mtau engine: queue peak %0d (cycle model %0d), %0d drops, %0d words", queue_peak, model_peak,
             drops, next_word);
    if (held_positions[0] != 16'd0 || held_positions[1] != 16'd0) begin
      $display("mtau engine: full on one side alone at read pointers %b (even) and %b (odd), bit per position",
               held_positions[0], held_positions[1]);
    end
    if (drops != flood_drops) fail("the sample queue dropped words");
    if (queue_peak > model_peak + 1) fail("the queue is deeper than the cycle model's");
    if (bins_checked == 0 && flood_drops == 0) fail("no bin was checked");
    if (errors != 0) begin
      $display("UNIT FAIL: %0d errors", errors);
    end else begin
      $display("UNIT PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
