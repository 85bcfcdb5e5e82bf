// The simulator's reading of a local variable after a forever loop with a timing control that the
// loop leaves by break, against a do-while loop, in a class task as the bench writes them. Each
// task waits for the first clock edge at which idx % 16 is 4 to 7 and prints the place it found.
// The restart-gap sweep of release 2.0's sign-off found its place in the slot in the first form
// (runs/restart_gap_sweep.rst). The last two tasks have the shape of the register decode sweep's
// loop over pending swaps before and after eco/tb3.patch: a while loop that holds a break, which is
// never taken here, and the checked do-while loop. make sweep-trace builds and runs this and prints
// what it prints.
`timescale 1ns/1ps
module loop_local;
  logic clk = 1'b0;
  always #5 clk = ~clk;
  longint idx = 0;
  always @(posedge clk) idx <= idx + 1;

  class finder;
    task automatic forever_break(output longint found);
      longint place;
      forever begin
        @(posedge clk);
        place = idx % 16;
        if (place >= 4 && place <= 7)
          break;
      end
      found = place;
    endtask

    task automatic do_while(output longint found);
      longint place;
      do begin
        @(posedge clk);
        place = idx % 16;
      end while (place < 4 || place > 7);
      found = place;
    endtask

    task automatic while_holding_break(int limit, output int counted);
      int windows;
      windows = 0;
      while (windows < 5) begin
        if (windows >= limit)
          break;
        @(posedge clk);
        windows++;
      end
      counted = windows;
    endtask

    task automatic checked_loop(int limit, output int counted);
      int windows;
      windows = 0;
      do begin
        @(posedge clk);
        windows++;
      end while (windows < 5 && windows < limit);
      counted = windows;
    endtask
  endclass

  initial begin
    finder f;
    longint found;
    int counted;
    f = new();
    f.forever_break(found);
    $display("forever loop left by break: place %0d read after the loop, idx %0d", found, idx);
    #42;
    f.do_while(found);
    $display("do-while loop: place %0d read after the loop, idx %0d", found, idx);
    f.while_holding_break(10, counted);
    $display("while loop holding a break: windows %0d read after the loop, 5 made", counted);
    f.checked_loop(10, counted);
    $display("checked do-while loop: windows %0d read after the loop, 5 made", counted);
    $finish;
  end
endmodule
