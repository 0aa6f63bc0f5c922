// A unit testbench that fails at once, for the fail-fast test of flow/run_unit.py
module tb_quick_fail;
  initial begin
    $display("0 passed, 1 failed");
    $fatal(1, "planted failure");
  end
endmodule
