// Bad case of the one-module check: a block comment that is never closed hides what follows
module case_open (
  input  logic d
);
/* not closed
endmodule
