// Unit testbench of clock_supervisor with a behavioural PLL and edge clock divider
`timescale 1ns / 1ps

module tb_clock_supervisor;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Oscillator and host clocks
  logic clk_osc = 0, clk_host = 0;
  always #20.0 clk_osc = ~clk_osc;
  always #8.333 clk_host = ~clk_host;

  // PLL: the core clock runs while the reference is present and the PLL is out of reset,
  // and lock follows 2 µs later
  logic      reference_present = 1;
  realtime   core_half_period = 5.333;
  logic      clk_core = 0;
  logic      pll_lock = 0;
  logic      pll_reset;
  realtime   running_since = 0;

  always begin
    #(core_half_period);
    if (reference_present && !pll_reset) clk_core = ~clk_core;
  end

  always @(posedge pll_reset or negedge reference_present) begin
    pll_lock = 0;
  end

  always begin
    #100;
    if (!reference_present || pll_reset) running_since = $realtime;
    else if ($realtime - running_since > 2000.0) pll_lock = 1;
  end

  // Edge clock and divider of each side: the link clock runs while STOP is low and the
  // divider is out of reset
  logic [1:0] eclk_stop, divider_reset;
  logic       clk_edge = 0;
  logic [1:0] clk_link = 0;

  always #2.0 if (reference_present && !pll_reset) clk_edge = ~clk_edge;

  for (genvar side = 0; side < 2; side++) begin : sides
    always @(posedge clk_edge or posedge divider_reset[side]) begin
      if (divider_reset[side]) clk_link[side] <= 1'b0;
      else if (!eclk_stop[side]) clk_link[side] <= ~clk_link[side];
    end
  end

  // Supervisor
  logic        board_reset = 0;
  logic        rst_osc, rst_core, rst_board_core, rst_link_l, rst_link_r, rst_host;
  logic        reg_req = 0, reg_we = 0, reg_ack, reg_error;
  logic [7:0]  reg_addr = 0;
  logic [31:0] reg_wdata = 0, reg_rdata;
  logic        clocks_running;

  clock_supervisor #(
    .PLL_RESET_CYCLES(10),
    .LOCK_TIMEOUT_CYCLES(2000),
    .STEP_CYCLES(8),
    .WINDOW_CYCLES(128),
    .HOST_RESET_DELAY(64),
    .HOST_RESET_CYCLES(16)
  ) dut (
    .clk_osc, .board_reset,
    .clk_core, .clk_link_l(clk_link[0]), .clk_link_r(clk_link[1]), .clk_host,
    .pll_lock, .pll_reset, .eclk_stop, .divider_reset,
    .rst_osc, .rst_core, .rst_board_core, .rst_link_l, .rst_link_r, .rst_host,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_error,
    .clocks_running
  );

  // Event times of the start-up sequence
  realtime divider_release [2];
  realtime stop_release [2];
  realtime stop_raise [2];
  realtime link_release [2];
  realtime link_assert [2];
  realtime core_release;
  realtime lock_time;

  always @(negedge divider_reset[0]) divider_release[0] = $realtime;
  always @(negedge divider_reset[1]) divider_release[1] = $realtime;
  always @(negedge eclk_stop[0]) stop_release[0] = $realtime;
  always @(negedge eclk_stop[1]) stop_release[1] = $realtime;
  always @(posedge eclk_stop[0]) stop_raise[0] = $realtime;
  always @(posedge eclk_stop[1]) stop_raise[1] = $realtime;
  always @(negedge rst_link_l) link_release[0] = $realtime;
  always @(negedge rst_link_r) link_release[1] = $realtime;
  always @(posedge rst_link_l) link_assert[0] = $realtime;
  always @(posedge rst_link_r) link_assert[1] = $realtime;
  always @(negedge rst_core) core_release = $realtime;
  always @(posedge pll_lock) lock_time = $realtime;

  // Divider never reset while its edge clock runs
  always @(posedge divider_reset[0]) check(eclk_stop[0] === 1'b1, "left divider reset only while stopped");
  always @(posedge divider_reset[1]) check(eclk_stop[1] === 1'b1, "right divider reset only while stopped");
  always @(negedge divider_reset[0]) check(eclk_stop[0] === 1'b1, "left divider released while stopped");
  always @(negedge divider_reset[1]) check(eclk_stop[1] === 1'b1, "right divider released while stopped");

  // Register access on the oscillator clock
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] result, output logic error);
    int waited = 0;
    @(posedge clk_osc);
    reg_req   <= 1;
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    @(posedge clk_osc);
    reg_req <= 0;
    while (!reg_ack && waited < 10) begin
      @(posedge clk_osc);
      waited++;
    end
    check(reg_ack === 1'b1, $sformatf("register %h acknowledged", address));
    result = reg_rdata;
    error  = reg_error;
  endtask

  logic [31:0] value;
  logic [31:0] relocks_before;
  logic        error;
  int          waited;

  task automatic wait_running(input string what);
    int waited = 0;
    while (!(clocks_running && !rst_core && !rst_link_l && !rst_link_r) && waited < 200000) begin
      @(posedge clk_osc);
      waited++;
    end
    check(clocks_running && !rst_core && !rst_link_l && !rst_link_r, {what, ": everything running"});
  endtask

  task automatic check_order(input string what);
    for (int side = 0; side < 2; side++) begin
      check(lock_time < divider_release[side], $sformatf("%s: side %0d divider after lock", what, side));
      check(divider_release[side] < stop_release[side],
            $sformatf("%s: side %0d divider released before the edge clock", what, side));
      check(stop_release[side] < link_release[side],
            $sformatf("%s: side %0d edge clock before its link", what, side));
      check(link_release[side] < core_release, $sformatf("%s: side %0d link before the core", what, side));
    end
  endtask

  // Hold core and relock writes: the core must be in reset by the edge that answers them.
  // Any release of the core reset while stop_watch is set counts as a glitch.
  bit stop_watch = 0;
  int stop_releases = 0;

  always @(negedge rst_core) if (stop_watch) stop_releases++;

  task automatic core_stop_write(input logic [31:0] data, input string what);
    int waited = 0;
    check(!rst_core, {what, ": core out of reset before the write"});

    // Request raised between edges, so that both simulators take it at the same edge
    @(posedge clk_osc);
    #1;
    check(!reg_ack, {what, ": no acknowledge before the write"});
    reg_req   = 1;
    reg_we    = 1;
    reg_addr  = 8'h00;
    reg_wdata = data;
    do begin
      @(posedge clk_osc);
      #1;
      waited++;
    end while (!reg_ack && waited < 10);
    reg_req = 0;
    check(reg_ack === 1'b1, {what, ": write acknowledged"});
    check(rst_core === 1'b1, {what, ": core in reset by the edge that answers the write"});
    stop_watch = 1;
    stop_releases = 0;
  endtask

  // The board reset rises after time 0 so that every reset synchroniser sees an edge
  initial begin
    #1 board_reset = 1;
    #300;
    check(rst_osc && rst_core && rst_board_core && rst_link_l && rst_link_r && rst_host,
          "every domain in reset during the board reset");
    check(pll_reset === 1'b1 && eclk_stop === 2'b11 && divider_reset === 2'b11,
          "PLL reset, edge clocks stopped and dividers reset during the board reset");
    @(posedge clk_osc) board_reset <= 0;

    // Access in the first cycle after the oscillator reset ends
    @(negedge rst_osc);
    access(1'b0, 8'h03, 0, value, error);
    check(!error && value == 0, "relock count reads 0 right after reset");

    // Start-up order
    wait_running("start-up");
    check_order("start-up");
    check(!rst_host, "host out of reset");
    check(!rst_board_core, "board reset of the core released");
    access(1'b0, 8'h01, 0, value, error);
    check(!error && value[5:0] == 6'b111111, $sformatf("supervisor status %h", value));
    access(1'b0, 8'h04, 0, value, error);
    check(value >= 13 && value <= 17, $sformatf("core edges per window %0d", value));
    access(1'b1, 8'h01, 0, value, error);
    check(error, "write to the status register refused");
    access(1'b0, 8'h07, 0, value, error);
    check(error, "free address refused");

    // Hold the left link alone
    access(1'b1, 8'h00, 32'h2, value, error);
    repeat (20) @(posedge clk_osc);
    check(rst_link_l && !rst_link_r && !rst_core, "left link alone in reset");
    check(eclk_stop === 2'b01, "left edge clock alone stopped");
    check(link_assert[0] < stop_raise[0], "link reset leads the edge clock stop");
    access(1'b1, 8'h00, 32'h0, value, error);
    repeat (100) @(posedge clk_osc);
    check(!rst_link_l && !rst_link_r && !rst_core, "left link back");
    check(divider_release[0] < stop_release[0] && stop_release[0] < link_release[0],
          "left restart follows the start-up order");

    // Hold the core alone
    access(1'b1, 8'h00, 32'h1, value, error);
    repeat (10) @(posedge clk_osc);
    check(rst_core && !rst_link_l && !rst_link_r, "core alone in reset");
    access(1'b1, 8'h00, 32'h0, value, error);
    repeat (30) @(posedge clk_osc);
    check(!rst_core, "core back");

    // Hold core answered with the core already in reset
    core_stop_write(32'h1, "hold core");
    repeat (30) @(posedge clk_osc);
    check(rst_core && !rst_board_core && !rst_link_l && !rst_link_r, "hold core: core alone in reset");
    stop_watch = 0;
    check(stop_releases == 0, $sformatf("hold core: core reset released %0d times during the hold",
                                        stop_releases));
    access(1'b1, 8'h00, 32'h0, value, error);
    repeat (30) @(posedge clk_osc);
    check(!rst_core, "hold core: core back after the hold");

    // Relock answered with the core already in reset
    access(1'b0, 8'h03, 0, relocks_before, error);
    core_stop_write(32'h10, "relock");
    waited = 0;
    while (clocks_running && waited < 20) begin
      @(posedge clk_osc);
      waited++;
    end
    check(!clocks_running, "relock: PLL restarted");
    while (!clocks_running && waited < 200000) begin
      @(posedge clk_osc);
      waited++;
    end
    stop_watch = 0;
    check(stop_releases == 0, $sformatf("relock: core reset released %0d times before the PLL ran again",
                                        stop_releases));
    wait_running("relock request");
    check_order("relock request");
    access(1'b0, 8'h03, 0, value, error);
    check(value == relocks_before + 1, $sformatf("relock request counted, %0d relocks", value));
    access(1'b0, 8'h00, 0, value, error);
    check(!error && value == 0, $sformatf("RESET_CONTROL %h after the relock", value));

    // Host reset, delayed so the requesting write can be answered
    access(1'b1, 8'h00, 32'h8, value, error);
    repeat (40) @(posedge clk_osc);
    check(!rst_host, "host reset not yet started");
    repeat (40) @(posedge clk_osc);
    check(rst_host, "host reset under way");
    check(!rst_core && !rst_link_l && !rst_link_r, "host reset touches no other domain");
    repeat (40) @(posedge clk_osc);
    check(!rst_host, "host reset over");

    // Reference lost
    reference_present = 0;
    repeat (300) @(posedge clk_osc);
    check(rst_core && rst_link_l && rst_link_r, "core and links in reset without the reference");
    check(!rst_host && !rst_osc, "host and supervisor keep running without the reference");
    access(1'b0, 8'h02, 0, value, error);
    check(value[2] || value[0], $sformatf("loss recorded in STICKY %h", value));
    access(1'b0, 8'h03, 0, value, error);
    check(value >= 1, "relock counted");
    reference_present = 1;
    wait_running("relock");
    check_order("relock");
    access(1'b1, 8'h02, 32'h7, value, error);
    access(1'b0, 8'h02, 0, value, error);
    check(value[2:0] == 3'b000, "STICKY cleared by writing ones");

    // Core clock off frequency with lock still high
    core_half_period = 7.0;
    repeat (600) @(posedge clk_osc);
    access(1'b0, 8'h02, 0, value, error);
    check(value[0], "a core clock 24 % slow is taken as a loss of the reference");
    core_half_period = 5.333;
    wait_running("after the frequency fault");

    // Board reset in mid-operation
    @(posedge clk_osc) board_reset <= 1;
    #100;
    check(rst_core && rst_board_core && rst_link_l && rst_link_r && rst_host && rst_osc,
          "board reset reaches every domain at once");
    @(posedge clk_osc) board_reset <= 0;
    wait_running("after the board reset");
    access(1'b0, 8'h03, 0, value, error);
    check(value == 0, "relock count cleared by the board reset");

    $display("tb_clock_supervisor: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_clock_supervisor failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $display("tb_clock_supervisor: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_clock_supervisor hung");
  end

endmodule
