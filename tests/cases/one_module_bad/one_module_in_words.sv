// Good case of the one-module check, which it must not name: one module, with the words of other
// units in comments and a string only. module not_a_unit ( ... ); package not_a_package;
/* module block_comment_module;
   endmodule
   interface block_comment_interface; */
module case_single (
  input  logic clk,
  output logic done
);

  initial $display("module in_a_string; package in_a_string;");

  always_ff @(posedge clk) done <= 1'b1;

endmodule : case_single
