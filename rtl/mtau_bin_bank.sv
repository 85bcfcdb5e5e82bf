// Read-add-write pipeline of one bin bank, its valid bits and its host reads.
// An update's address reaches port 1 of both macros at edge t, the read data is registered at t + 1,
// the saturating 64-bit sum at t + 2, and port 0 writes it from t + 3; the add takes the youngest sum
// of the same address among the updates issued at t - 1 to t - 3, which the macro does not yet hold.
// A host read takes a cycle in which the bank's scheduler issues no step, or stalls it once after
// 16 busy cycles, and its slot reaches port 1 three cycles later in step with the updates.
module mtau_bin_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // host read of this bank, held until acknowledged
  input  logic        host_request,
  input  logic [7:0]  host_address,
  input  logic        host_high,
  input  logic        issue,
  output logic        hold,
  output logic        host_slot,
  output logic        host_ack,
  output logic [31:0] host_data,

  // from the squarer: stage 3 now, the square two cycles later
  input  logic        stage3_update,
  input  logic        stage3_host,
  input  logic [7:0]  stage3_address,
  input  logic [62:0] square,

  // valid bits of one half cleared as the bank passes a swap boundary
  input  logic        clear_valid,
  input  logic        clear_half,

  // macros: port 1 of both reads, port 0 of both writes
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] low_read_data,
  input  logic [31:0] high_read_data,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,

  // status
  output logic [1:0]  in_flight,
  output logic        busy,
  output logic        saturated_event
);

  localparam logic [4:0] HOST_PATIENCE = 5'd16;

  logic        claimed;
  logic        waiting;
  logic [4:0]  waited;
  logic        read_update;
  logic        read_host;
  logic [7:0]  read_stage_address;
  logic        read_clock;
  logic [255:0] valid;
  logic        bin_valid;
  logic [2:0]  forward;
  logic        data_clock;
  logic [31:0] low_word;
  logic [31:0] high_word;
  logic        add_update;
  logic        add_host;
  logic [7:0]  add_address;
  logic [3:0]  add_select;
  logic        add_clock;
  logic [63:0] base;
  logic [64:0] total;
  logic        sum_update;
  logic [7:0]  sum_address;
  logic [63:0] sum_value;
  logic        sum_saturated;
  logic        sum_clock;
  logic        write_update;
  logic [7:0]  write_stage_address;
  logic [63:0] write_value;
  logic        write_clock;
  logic [63:0] done_value;
  logic        done_clock;

  // Host read slot
  // A read counts the cycles in which the bank issues a step; after 16 of them the bank holds
  // its issue for a cycle and the read takes that cycle.
  assign waiting = host_request && !claimed;
  assign hold = waiting && waited == HOST_PATIENCE;
  assign host_slot = waiting && !issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= 1'b0;
      waited <= 5'd0;
    end else begin
      if (host_slot) begin
        claimed <= 1'b1;
      end else if (host_ack) begin
        claimed <= 1'b0;
      end
      if (!waiting || host_slot) begin
        waited <= 5'd0;
      end else begin
        waited <= waited + 5'd1;
      end
    end
  end

  // Port 1, edge t
  assign read_enable = stage3_update || stage3_host;
  assign read_address = stage3_host ? host_address : stage3_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_update <= 1'b0;
      read_host <= 1'b0;
      add_update <= 1'b0;
      add_host <= 1'b0;
      sum_update <= 1'b0;
      write_update <= 1'b0;
    end else begin
      read_update <= stage3_update;
      read_host <= stage3_host;
      add_update <= read_update;
      add_host <= read_host;
      sum_update <= add_update;
      write_update <= sum_update;
    end
  end

  pcmp_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_stage_address <= read_address;
  end

  // Valid bits, read while the update is in the read stage and set as it leaves it.
  // A group of eight is one octave's lags in one half.
  assign bin_valid = valid[read_stage_address];

  for (genvar group = 0; group < 32; group++) begin : g_valid
    logic       set;
    logic       clear;
    logic       group_clock;
    logic [7:0] bits;

    assign set = read_update && read_stage_address[7:3] == 5'(group);
    assign clear = clear_valid && clear_half == 1'(group >> 4);

    // The gate also opens while rst_n is low, so that a simulation that starts with rst_n
    // already low still reaches the reset branch.
    pcmp_clock_gate u_gate (
      .clk     (clk),
      .enable  (set || clear || !rst_n),
      .scan_en (scan_en),
      .gclk    (group_clock)
    );

    always_ff @(posedge group_clock or negedge rst_n) begin
      if (!rst_n) begin
        bits <= 8'd0;
      end else begin
        bits <= (clear ? 8'd0 : bits) | (set ? 8'b0000_0001 << read_stage_address[2:0] : 8'd0);
      end
    end

    assign valid[8 * group +: 8] = bits;
  end

  // Forwarding, youngest first: the add stage holds t - 1, the sum register t - 2, the write
  // register t - 3
  assign forward[0] = add_update && add_address == read_stage_address;
  assign forward[1] = sum_update && sum_address == read_stage_address;
  assign forward[2] = write_update && write_stage_address == read_stage_address;

  // Read data, edge t + 1, straight from the macros
  pcmp_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (read_update || read_host),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    low_word <= low_read_data;
    high_word <= high_read_data;
  end

  pcmp_clock_gate u_add_gate (
    .clk     (clk),
    .enable  (read_update || read_host),
    .scan_en (scan_en),
    .gclk    (add_clock)
  );

  // add_select: 3 to 1 take the sums of t - 1 to t - 3, 0 the read data; none gives zero
  always_ff @(posedge add_clock) begin
    add_address <= read_stage_address;
    add_select[3] <= forward[0];
    add_select[2] <= !forward[0] && forward[1];
    add_select[1] <= !forward[0] && !forward[1] && forward[2];
    add_select[0] <= forward == 3'd0 && bin_valid;
  end

  // Add, edge t + 2
  assign base = ({64{add_select[3]}} & sum_value)
                | ({64{add_select[2]}} & write_value)
                | ({64{add_select[1]}} & done_value)
                | ({64{add_select[0]}} & {high_word, low_word});
  assign total = {1'b0, base} + {2'b00, square};

  pcmp_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (add_update),
    .scan_en (scan_en),
    .gclk    (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_address <= add_address;
    sum_value <= total[64] ? 64'hFFFF_FFFF_FFFF_FFFF : total[63:0];
    sum_saturated <= total[64];
  end

  // Write, captured at edge t + 3; the copies stay for forwarding
  assign write_enable = sum_update;
  assign write_address = sum_address;
  assign write_data = sum_value;
  assign saturated_event = sum_update && sum_saturated;

  pcmp_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (sum_update),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_stage_address <= sum_address;
    write_value <= sum_value;
  end

  pcmp_clock_gate u_done_gate (
    .clk     (clk),
    .enable  (write_update),
    .scan_en (scan_en),
    .gclk    (done_clock)
  );

  always_ff @(posedge done_clock) begin
    done_value <= write_value;
  end

  // Host read data in the acknowledge cycle; a clear valid bit reads as zero
  assign host_ack = add_host;
  assign host_data = add_select[0] ? (host_high ? high_word : low_word) : 32'd0;

  // Status: updates not yet in the sum register, per half, and anything left to write
  for (genvar half = 0; half < 2; half++) begin : g_in_flight
    assign in_flight[half] = (read_update && read_stage_address[7] == 1'(half))
                             || (add_update && add_address[7] == 1'(half));
  end

  assign busy = read_update || add_update || sum_update;

endmodule
