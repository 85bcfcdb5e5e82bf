// Bad case of the one-module check: two modules in one file, as pcmp_sync.sv of release 2.0's copy held
// them before the core's level synchronizer had a file of its own
module pcmp_sync_case (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) q <= d;

endmodule

module pcmp_level_sync_case (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) q <= d;

endmodule
