// Bad case of the one-module check: a file that declares no module or package
`define CASE_WIDTH 4
