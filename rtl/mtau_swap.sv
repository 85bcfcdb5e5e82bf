// Swap of the active and shadow halves, and the restart flag of each half.
// A change of the wanted half places a boundary at the queue tail, and new samples are queued with
// the new half. Each bank passes the boundary as soon as its read pointer reaches it, whether or not
// a sample follows, and clears the valid bits of the new half in that cycle. The swap completes at
// the edge that captures the last old-half write of both banks; the host's view flips there.
module mtau_swap (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       half_wanted,
  input  logic [4:0] write_pointer,
  input  logic [4:0] even_pointer,
  input  logic [4:0] odd_pointer,
  input  logic [1:0] even_in_flight,
  input  logic [1:0] odd_in_flight,

  // restart events
  input  logic       restart_begin,
  input  logic       restart_done,
  input  logic       restarting,

  output logic       active_half,
  output logic       swap_place,
  output logic       swap_complete,
  output logic       swap_pending,
  output logic [1:0] clear_valid,
  output logic       shadow_half,
  output logic       shadow_restart_flag
);

  logic [4:0] boundary;
  logic [1:0] passed;
  logic [1:0] passing;
  logic       old_in_flight;
  logic [1:0] restart_flag;

  // Boundary at the tail
  assign swap_place = half_wanted != active_half && !swap_pending;

  // Passing, and the valid bits of the new half
  assign passing[0] = swap_pending && !passed[0] && even_pointer == boundary;
  assign passing[1] = swap_pending && !passed[1] && odd_pointer == boundary;
  assign clear_valid = passing;

  // The sum register's write is captured at the next edge, so it no longer counts
  assign old_in_flight = even_in_flight[!active_half] || odd_in_flight[!active_half];
  assign swap_complete = swap_pending && passed == 2'b11 && !old_in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_half <= 1'b0;
      boundary <= 5'd0;
      passed <= 2'b00;
      swap_pending <= 1'b0;
      shadow_half <= 1'b1;
    end else begin
      if (swap_place) begin
        active_half <= half_wanted;
        boundary <= write_pointer;
        passed <= 2'b00;
        swap_pending <= 1'b1;
      end else begin
        passed <= passed | passing;
        if (swap_complete) begin
          swap_pending <= 1'b0;
          shadow_half <= !active_half;
        end
      end
    end
  end

  // Restart flags
  // The active half's flag is set when a restart begins and again when it ends. A half that
  // becomes active during a restart starts with its flag set, so that the interval that lost the
  // dropped samples is marked whichever half it falls in.
  for (genvar half = 0; half < 2; half++) begin : g_flag
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        restart_flag[half] <= 1'b0;
      end else if (swap_place && half_wanted == 1'(half)) begin
        restart_flag[half] <= restarting || restart_begin;
      end else if ((restart_begin || restart_done) && active_half == 1'(half)) begin
        restart_flag[half] <= 1'b1;
      end
    end
  end

  assign shadow_restart_flag = restart_flag[shadow_half];

endmodule
