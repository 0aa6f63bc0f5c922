// A unit testbench that passes after about a minute of simulation, for the fail-fast test
// of flow/run_unit.py: a run of it that is stopped must not count as passed
module tb_slow_pass;
  initial begin
    repeat (400_000_000) #1;
    $display("1 passed, 0 failed");
    $finish;
  end
endmodule
