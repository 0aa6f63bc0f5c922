// Unit testbench of the core and link register files behind the register bus crossing
`timescale 1ns / 1ps

module tb_registers;
  import nx_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Access times, target cycles from the bus request to the acknowledge and host cycles
  // from the crossing's request to its result
  localparam int CORE_REQUEST_TO_ACK = 4;
  localparam int LINK_REQUEST_TO_ACK = 3;
  localparam int CORE_HOST_MIN = 7;
  localparam int CORE_HOST_MAX = 8;
  localparam int LINK_HOST_MIN = 5;
  localparam int LINK_HOST_MAX = 6;

  // Clocks
  logic clk_host = 0, clk_core = 0, clk_link = 0;
  logic rst = 1;

  always #8.333 clk_host = ~clk_host;
  initial begin
    #1.234;
    forever #5.333 clk_core = ~clk_core;
  end
  initial begin
    #0.777;
    forever #4.0 clk_link = ~clk_link;
  end

  // Crossings
  logic        start_core = 0, start_link = 0;
  logic        write = 0;
  logic [11:0] address = '0;
  logic [31:0] write_data = '0;
  logic        core_done, core_timed_out, core_failed;
  logic        link_done, link_timed_out, link_failed;
  logic [31:0] core_result, link_result;

  logic        core_req, core_we, core_ack, core_error;
  logic [11:0] core_addr;
  logic [31:0] core_wdata, core_rdata;
  logic        link_req, link_we, link_ack, link_error;
  logic  [7:0] link_addr;
  logic [31:0] link_wdata, link_rdata;

  reg_cdc #(.ADDR_WIDTH(12)) core_cdc (
    .clk_host, .rst_host(rst), .start(start_core), .write, .address, .write_data,
    .done(core_done), .timed_out(core_timed_out), .error(core_failed), .read_data(core_result),
    .clk_target(clk_core), .rst_target(rst), .bus_req(core_req), .bus_we(core_we),
    .bus_addr(core_addr), .bus_wdata(core_wdata), .bus_ack(core_ack), .bus_rdata(core_rdata),
    .bus_error(core_error)
  );

  reg_cdc #(.ADDR_WIDTH(8)) link_cdc (
    .clk_host, .rst_host(rst), .start(start_link), .write, .address(address[7:0]), .write_data,
    .done(link_done), .timed_out(link_timed_out), .error(link_failed), .read_data(link_result),
    .clk_target(clk_link), .rst_target(rst), .bus_req(link_req), .bus_we(link_we),
    .bus_addr(link_addr), .bus_wdata(link_wdata), .bus_ack(link_ack), .bus_rdata(link_rdata),
    .bus_error(link_error)
  );

  // Core registers behind the crossing
  logic         event_step = 0;
  logic         bridged_swap, bridged_clear;
  step_header_t header;

  assign header = '0;

  core_regs bridged (
    .clk_core, .rst_core(rst),
    .reg_req(core_req), .reg_we(core_we), .reg_addr(core_addr), .reg_wdata(core_wdata),
    .reg_ack(core_ack), .reg_rdata(core_rdata), .reg_error(core_error),
    .swap_request(bridged_swap), .swap_cancelled_clear(bridged_clear),
    .active_half(1'b0), .swap_pending(1'b1), .swap_cancelled(1'b0), .acquired(1'b1),
    .live(8'h5A), .link_up(8'hFF), .framer_active(8'h0F), .expect_phase(4'd3),
    .expect_cycle(24'h123456), .last_header(header),
    .event_frame('0), .event_crc_error('0), .event_flush('0), .event_drop('0),
    .event_count_error('0), .event_step, .event_late(1'b0), .event_parity(1'b0),
    .event_stall(1'b0)
  );

  // Link registers behind the crossing
  logic [3:0][1:0][6:0] tap;
  logic [3:0][15:0]     crc_errors;
  logic [3:0][15:0]     drops;

  for (genvar p = 0; p < 4; p++) begin : ports
    assign tap[p] = {7'(p + 8), 7'(p + 1)};
    assign crc_errors[p] = 16'(100 + p);
    assign drops[p] = 16'(200 + p);
  end

  link_regs side (
    .clk_link, .rst_link(rst), .link_up(4'b0101), .tx_active(4'b0011), .aligned(4'b0111),
    .partner_training(4'b1010), .tap, .crc_errors, .drops,
    .reg_req(link_req), .reg_we(link_we), .reg_addr(link_addr),
    .reg_ack(link_ack), .reg_rdata(link_rdata), .reg_error(link_error)
  );

  // Core registers driven directly, for the cycle rules
  logic        direct_req = 0;
  logic        direct_we = 0;
  logic [11:0] direct_addr = '0;
  logic [31:0] direct_wdata = '0;
  logic        direct_ack, direct_error;
  logic [31:0] direct_rdata;
  logic        direct_step = 0;
  logic        direct_swap, direct_clear;

  core_regs direct (
    .clk_core, .rst_core(rst),
    .reg_req(direct_req), .reg_we(direct_we), .reg_addr(direct_addr), .reg_wdata(direct_wdata),
    .reg_ack(direct_ack), .reg_rdata(direct_rdata), .reg_error(direct_error),
    .swap_request(direct_swap), .swap_cancelled_clear(direct_clear),
    .active_half(1'b0), .swap_pending(1'b0), .swap_cancelled(1'b0), .acquired(1'b0),
    .live('0), .link_up('0), .framer_active('0), .expect_phase('0), .expect_cycle('0),
    .last_header(header),
    .event_frame('0), .event_crc_error('0), .event_flush('0), .event_drop('0),
    .event_count_error('0), .event_step(direct_step), .event_late(1'b0), .event_parity(1'b0),
    .event_stall(1'b0)
  );

  // Swap and clear pulses
  int bridged_swaps = 0, bridged_clears = 0, direct_swaps = 0, direct_clears = 0;

  always @(posedge clk_core) begin
    if (bridged_swap) bridged_swaps++;
    if (bridged_clear) bridged_clears++;
    if (direct_swap) direct_swaps++;
    if (direct_clear) direct_clears++;
  end

  // Crossing into a domain whose clock stops, as the core and link clocks do when a board
  // reset puts the PLL into reset. The target answers each bus request on the next edge.
  logic        clk_stopping = 0;
  logic        stopping_held = 0;
  logic        rst_stopping = 1;
  logic        start_stopping = 0;
  logic        stopping_done, stopping_timed_out, stopping_failed;
  logic [31:0] stopping_result;
  logic        stopping_req, stopping_we, stopping_ack = 0;
  logic [11:0] stopping_addr;
  logic [31:0] stopping_wdata;

  // The clock stops only while low, so that no edge is cut short
  initial begin
    #2.345;
    forever #5.333 if (clk_stopping || !stopping_held) clk_stopping = ~clk_stopping;
  end

  reg_cdc #(.ADDR_WIDTH(12)) stopping_cdc (
    .clk_host, .rst_host(rst), .start(start_stopping), .write, .address, .write_data,
    .done(stopping_done), .timed_out(stopping_timed_out), .error(stopping_failed),
    .read_data(stopping_result),
    .clk_target(clk_stopping), .rst_target(rst_stopping), .bus_req(stopping_req),
    .bus_we(stopping_we), .bus_addr(stopping_addr), .bus_wdata(stopping_wdata),
    .bus_ack(stopping_ack), .bus_rdata(32'h5107_0000 | 32'(stopping_addr)), .bus_error(1'b0)
  );

  always @(posedge clk_stopping) stopping_ack <= stopping_req;

  // Access through the stopping crossing, with a record of whether it raised its request
  bit stopping_requested;

  task automatic stopping_access(input logic [11:0] where, output logic [31:0] result,
                                 output bit timed_out);
    @(posedge clk_host);
    #1;
    write = 0;
    address = where;
    start_stopping = 1;
    @(posedge clk_host);
    #1;
    start_stopping = 0;
    stopping_requested = 0;
    while (!stopping_done) begin
      if (stopping_cdc.request) stopping_requested = 1;
      @(posedge clk_host);
      #1;
    end
    result = stopping_result;
    timed_out = stopping_timed_out;
  endtask

  // Target reset asserted without a clock edge, as a reset_sync output does
  task automatic stop_and_reset_target();
    stopping_held = 1;
    wait (!clk_stopping);
    #20;
    rst_stopping = 1;
    #20;
  endtask

  task automatic restart_target();
    stopping_held = 0;
    repeat (4) @(posedge clk_stopping);
    #0.5;
    rst_stopping = 0;
    repeat (4) @(posedge clk_stopping);
  endtask

  // Access through a crossing, counting both sides
  int host_cycles;
  int target_cycles;

  task automatic host_access(input bit link, input bit write_access, input logic [11:0] where,
                             input logic [31:0] data, output logic [31:0] result,
                             output bit error);
    @(posedge clk_host);
    #1;
    write = write_access;
    address = where;
    write_data = data;
    if (link) start_link = 1;
    else start_core = 1;
    @(posedge clk_host);
    #1;
    start_link = 0;
    start_core = 0;

    while (!(link ? link_cdc.request : core_cdc.request)) begin
      @(posedge clk_host);
      #1;
    end
    host_cycles = 0;
    target_cycles = 0;
    fork
      while (!(link ? link_done : core_done)) begin
        @(posedge clk_host);
        #1;
        host_cycles++;
      end
      begin
        if (link) begin
          @(posedge link_req);
          while (!link_ack) begin
            @(posedge clk_link);
            #0.5;
            target_cycles++;
          end
        end else begin
          @(posedge core_req);
          while (!core_ack) begin
            @(posedge clk_core);
            #0.5;
            target_cycles++;
          end
        end
      end
    join
    result = link ? link_result : core_result;
    error = link ? link_failed : core_failed;
    check(!(link ? link_timed_out : core_timed_out), $sformatf("access to %h not timed out", where));
  endtask

  // Direct access, request as a one-cycle pulse or held until the acknowledge
  task automatic direct_access(input bit held, input bit write_access, input logic [11:0] where,
                               input logic [31:0] data, input bit step_with_request,
                               output logic [31:0] result, output bit error,
                               input bit step_after_request = 0);
    int waited;
    @(posedge clk_core);
    #1;
    direct_req = 1;
    direct_we = write_access;
    direct_addr = where;
    direct_wdata = data;
    direct_step = step_with_request;
    @(posedge clk_core);
    #1;
    direct_step = step_after_request;
    if (!held) direct_req = 0;
    @(posedge clk_core);
    #1;
    direct_step = 0;
    waited = 2;
    while (!direct_ack && waited < 10) begin
      @(posedge clk_core);
      #1;
      waited++;
    end
    check(direct_ack, $sformatf("direct access to %h acknowledged", where));
    check(waited == CORE_REQUEST_TO_ACK,
          $sformatf("direct acknowledge after %0d cycles", waited));
    result = direct_rdata;
    error = direct_error;
    if (held) begin
      repeat (3) begin
        @(posedge clk_core);
        #1;
        check(direct_ack, "acknowledge held while the request stays up");
      end
      direct_req = 0;
    end
    @(posedge clk_core);
    #1;
    check(!direct_ack, "acknowledge falls in the cycle after the request");
  endtask

  task automatic direct_step_pulse();
    @(posedge clk_core);
    #1;
    direct_step = 1;
    @(posedge clk_core);
    #1;
    direct_step = 0;
  endtask

  logic [31:0] value;
  logic [31:0] before_value;
  bit          error;
  bit          stopped_timeout;
  int          core_histogram [16];
  int          link_histogram [16];

  initial begin
    for (int k = 0; k < 16; k++) begin
      core_histogram[k] = 0;
      link_histogram[k] = 0;
    end
    repeat (10) @(posedge clk_host);
    rst = 0;
    repeat (20) @(posedge clk_host);

    // Core reads through the crossing, at every phase of the host clock
    for (int i = 0; i < 60; i++) begin
      #($urandom_range(0, 16000) * 1ps);
      host_access(0, 0, 12'h002, '0, value, error);
      check(value == 32'h0312_3456 && !error, $sformatf("EXPECTED reads %h", value));
      check(target_cycles == CORE_REQUEST_TO_ACK,
            $sformatf("core acknowledge after %0d core cycles", target_cycles));
      check(host_cycles >= CORE_HOST_MIN && host_cycles <= CORE_HOST_MAX,
            $sformatf("core result after %0d host cycles", host_cycles));
      core_histogram[host_cycles % 16]++;
    end

    host_access(0, 0, 12'h001, '0, value, error);
    check(value == 32'h0F_FF_5A_0A && !error, $sformatf("STATUS reads %h", value));
    host_access(0, 1, 12'h002, 32'h1, value, error);
    check(error && value == 0, "write to EXPECTED refused");
    host_access(0, 0, 12'h005, '0, value, error);
    check(error && value == 0, "free core address refused");

    // Swap request and swap-cancelled clear, exactly once per write
    host_access(0, 1, 12'h000, 32'h1, value, error);
    check(!error, "swap request written");
    host_access(0, 1, 12'h001, 32'h4, value, error);
    check(!error, "swap-cancelled clear written");
    host_access(0, 1, 12'h000, 32'h0, value, error);
    host_access(0, 1, 12'h001, 32'h0, value, error);
    check(bridged_swaps == 1, $sformatf("%0d swap requests for one write", bridged_swaps));
    check(bridged_clears == 1, $sformatf("%0d clears for one write", bridged_clears));

    // Link reads through the crossing
    for (int i = 0; i < 60; i++) begin
      #($urandom_range(0, 16000) * 1ps);
      host_access(1, 0, 12'h032, '0, value, error);
      check(value == 32'd103 && !error, $sformatf("CRC_ERRORS of port 3 reads %0d", value));
      check(target_cycles == LINK_REQUEST_TO_ACK,
            $sformatf("link acknowledge after %0d link cycles", target_cycles));
      check(host_cycles >= LINK_HOST_MIN && host_cycles <= LINK_HOST_MAX,
            $sformatf("link result after %0d host cycles", host_cycles));
      link_histogram[host_cycles % 16]++;
    end

    host_access(1, 0, 12'h020, '0, value, error);
    check(value == 32'h5 && !error, $sformatf("PORT_STATUS of port 2 reads %h", value));
    host_access(1, 0, 12'h010, '0, value, error);
    check(value == 32'hE && !error, $sformatf("PORT_STATUS of port 1 reads %h", value));
    host_access(1, 0, 12'h030, '0, value, error);
    check(value == 32'h8 && !error, $sformatf("PORT_STATUS of port 3 reads %h", value));
    host_access(1, 0, 12'h011, '0, value, error);
    check(value == 32'h0000_0902 && !error, $sformatf("TAPS of port 1 reads %h", value));
    host_access(1, 0, 12'h013, '0, value, error);
    check(value == 32'd201 && !error, $sformatf("DROPS of port 1 reads %0d", value));
    host_access(1, 1, 12'h010, 32'h1, value, error);
    check(error, "write to a link register refused");
    host_access(1, 0, 12'h047, '0, value, error);
    check(error, "free link address refused");

    // A step event in the cycle of the request counts before the read, one a cycle later
    // after it
    direct_access(0, 0, 12'h010, '0, 0, before_value, error);
    direct_access(0, 0, 12'h010, '0, 1, value, error);
    check(value == before_value + 1, $sformatf("step in the request cycle: read %0d, before %0d",
                                                value, before_value));
    before_value = value;
    direct_access(0, 0, 12'h010, '0, 0, value, error, 1);
    check(value == before_value, $sformatf("step in the cycle after the request: read %0d, before %0d",
                                            value, before_value));
    repeat (3) @(posedge clk_core);
    direct_access(0, 0, 12'h010, '0, 0, value, error);
    check(value == before_value + 1, "step in the cycle after the request counted afterwards");

    before_value = value;
    direct_step_pulse();
    direct_access(0, 0, 12'h010, '0, 0, value, error);
    check(value == before_value + 1, $sformatf("step a cycle before the request: read %0d, before %0d",
                                                value, before_value));

    // Held request: one access and one swap pulse
    direct_access(1, 1, 12'h000, 32'h1, 0, value, error);
    check(direct_swaps == 1, $sformatf("%0d swap requests for one held write", direct_swaps));
    direct_access(1, 1, 12'h001, 32'h4, 0, value, error);
    check(direct_clears == 1, $sformatf("%0d clears for one held write", direct_clears));
    direct_access(0, 1, 12'h000, 32'h1, 0, value, error);
    check(direct_swaps == 2, "second swap write");

    // Target clock stopped as its reset asserts. Ready and the acknowledge clear without an
    // edge, so the host waits out its timeout without raising a request.
    repeat (4) @(posedge clk_stopping);
    #0.5;
    rst_stopping = 0;
    repeat (4) @(posedge clk_stopping);
    stopping_access(12'h021, value, stopped_timeout);
    check(!stopped_timeout && value == 32'h5107_0021, $sformatf("stopping target answers %h", value));
    repeat (6) @(posedge clk_stopping);
    check(stopping_cdc.ready === 1'b1, "target ready before its clock stops");
    stop_and_reset_target();
    check(stopping_cdc.ready === 1'b0, "ready clears with the target reset and no clock edge");
    stopping_access(12'h022, value, stopped_timeout);
    check(stopped_timeout && value == 0, "access to a stopped target in reset times out");
    check(!stopping_requested, "no request raised towards a stopped target in reset");
    restart_target();
    stopping_access(12'h023, value, stopped_timeout);
    check(!stopped_timeout && value == 32'h5107_0023, "restarted target answers");

    // Clock stopped in the edge that raises the acknowledge
    fork
      stopping_access(12'h024, value, stopped_timeout);
      begin
        @(posedge stopping_cdc.acknowledge);
        stop_and_reset_target();
        check(stopping_cdc.acknowledge === 1'b0,
              "acknowledge clears with the target reset and no clock edge");
      end
    join
    restart_target();
    stopping_access(12'h025, value, stopped_timeout);
    check(!stopped_timeout && value == 32'h5107_0025, "target answers after the reset in an acknowledge");

    for (int k = 0; k < 16; k++) begin
      if (core_histogram[k] != 0)
        $display("core result after %0d host cycles: %0d accesses", k, core_histogram[k]);
      if (link_histogram[k] != 0)
        $display("link result after %0d host cycles: %0d accesses", k, link_histogram[k]);
    end
    $display("tb_registers: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_registers failed");
    $finish;
  end

  initial begin
    #2ms;
    $display("tb_registers: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_registers hung");
  end

endmodule
