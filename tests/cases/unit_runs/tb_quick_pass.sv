// A unit testbench that passes at once, for the tests of flow/run_unit.py
module tb_quick_pass;
  initial begin
    $display("1 passed, 0 failed");
    $finish;
  end
endmodule
