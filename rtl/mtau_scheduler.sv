// Lag-step scheduler of one bank (PARITY 0 takes the even octaves, 1 the odd ones).
// For each queued sample n in turn it offers eight lag steps for each of its octaves up to
// tz(n[31:0]), lowest octave first, and a step issues when the history arbiter grants its ports.
// A sample without an octave of this bank is passed over in one cycle. The fill counts of the
// bank's sixteen octaves live here.
module mtau_scheduler #(
  parameter logic PARITY = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  // queue
  input  logic [4:0]  write_pointer,
  output logic [4:0]  read_pointer,

  // counter load and restart
  input  logic        n_load,
  input  logic [35:0] n_load_value,
  input  logic        fill_clear,

  // offered step and its history ports
  input  logic        hold,
  output logic        request,
  input  logic        grant,
  output logic [1:0]  near_macro,
  output logic [7:0]  near_address,
  output logic [1:0]  far_macro,
  output logic [7:0]  far_address,
  output logic        write_step,
  output logic [1:0]  write_macro,
  output logic [7:0]  write_address,

  // issued step
  output logic        issue,
  output logic        adds,
  output logic [3:0]  octave,
  output logic [2:0]  lag
);

  localparam logic [4:0] FILL_LIMIT = 5'd30;

  logic [35:0] sample_n;
  logic [4:0]  slot;
  logic [4:0]  fill [16];
  logic [4:0]  k;
  logic [4:0]  lag_distance;
  logic        has_sample;
  logic [4:0]  near_slot;
  logic [4:0]  far_slot;
  logic        no_octaves;
  logic        skip;
  logic        last_lag;
  logic        more_octaves;
  logic        octave_done;
  logic        sample_done;
  logic [35:0] next_n;
  logic [4:0]  next_sample_slot;
  logic [4:0]  next_octave_slot;
  logic [5:0]  next_low;

  // Current step
  assign k = {octave, PARITY};
  assign has_sample = read_pointer != write_pointer;
  assign no_octaves = PARITY && sample_n[0];
  assign skip = has_sample && no_octaves;
  assign request = has_sample && !no_octaves && !hold;
  assign issue = request && grant;

  // History slots of x(j - m) and x(j - 2m), and the write of x(j) with lag 9
  assign lag_distance = {2'b01, lag};
  assign near_slot = slot - lag_distance;
  assign far_slot = slot - {lag_distance[3:0], 1'b0};
  assign near_macro = near_slot[1:0];
  assign near_address = {k, near_slot[4:2]};
  assign far_macro = far_slot[1:0];
  assign far_address = {k, far_slot[4:2]};
  assign write_step = lag == 3'd1;
  assign write_macro = slot[1:0];
  assign write_address = {k, slot[4:2]};

  // Lag m adds once the octave has had 2m updates since the restart
  assign adds = fill[octave] >= {1'b1, lag, 1'b0};

  // Sequence
  // Octave k + 2 follows when n has two more trailing zeros; bits k + 1 and below are
  // already zero while octave k is updated.
  assign last_lag = lag == 3'd7;
  assign more_octaves = octave != 4'd15 && !sample_n[{1'b0, k}] && !sample_n[{1'b0, k} + 6'd1];
  assign octave_done = issue && last_lag;
  assign sample_done = skip || (octave_done && !more_octaves);

  assign next_n = sample_n + 36'd1;
  assign next_low = sample_n[5:0] + 6'd1;
  assign next_sample_slot = PARITY ? next_low[5:1] : next_low[4:0];
  assign next_octave_slot = 5'(sample_n >> ({1'b0, k} + 6'd2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 5'd0;
      sample_n <= 36'd0;
      slot <= 5'd0;
      octave <= 4'd0;
      lag <= 3'd0;
    end else if (n_load) begin
      sample_n <= n_load_value;
      slot <= n_load_value[PARITY +: 5];
    end else if (sample_done) begin
      read_pointer <= read_pointer + 5'd1;
      sample_n <= next_n;
      slot <= next_sample_slot;
      octave <= 4'd0;
      lag <= 3'd0;
    end else if (octave_done) begin
      slot <= next_octave_slot;
      octave <= octave + 4'd1;
      lag <= 3'd0;
    end else if (issue) begin
      lag <= lag + 3'd1;
    end
  end

  // Fill counts, one per octave of the bank, saturating at 30
  for (genvar index = 0; index < 16; index++) begin : g_fill
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill[index] <= 5'd0;
      end else if (fill_clear) begin
        fill[index] <= 5'd0;
      end else if (octave_done && octave == 4'(index) && fill[index] != FILL_LIMIT) begin
        fill[index] <= fill[index] + 5'd1;
      end
    end
  end

endmodule
