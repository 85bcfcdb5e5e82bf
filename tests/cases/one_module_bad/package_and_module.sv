// Bad case of the one-module check: a package and a module in one file
package case_pkg;
  localparam int WIDTH = 4;
endpackage

module case_user (
  input  logic [case_pkg::WIDTH-1:0] d,
  output logic [case_pkg::WIDTH-1:0] q
);

  assign q = d;

endmodule
