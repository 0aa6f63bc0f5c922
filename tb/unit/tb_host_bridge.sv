// Unit testbench of host_bridge with a synchronous FIFO device model
`timescale 1ns / 1ps

// Register file target with a fixed answer latency
module tb_reg_target #(
  parameter int ADDR_WIDTH = 8,
  parameter int LATENCY = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  req,
  input  logic                  we,
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [31:0]           wdata,
  output logic                  ack,
  output logic [31:0]           rdata,
  output logic                  error
);

  logic [31:0]           memory [16];
  int                    writes = 0;
  int                    countdown = 0;
  int                    stall = 0;
  logic                  pending_we;
  logic [ADDR_WIDTH-1:0] pending_addr;
  logic [31:0]           pending_wdata;

  initial for (int i = 0; i < 16; i++) memory[i] = 32'h1000_0000 + i;

  always @(posedge clk) begin
    ack <= 1'b0;
    if (rst) begin
      countdown <= 0;
      error     <= 1'b0;
    end else if (countdown > 0) begin
      countdown <= countdown - 1;
      if (countdown == 1) begin
        ack   <= 1'b1;
        error <= pending_addr[ADDR_WIDTH-1];
        rdata <= memory[pending_addr[3:0]];
        if (pending_we && !pending_addr[ADDR_WIDTH-1]) begin
          memory[pending_addr[3:0]] <= pending_wdata;
          writes <= writes + 1;
        end
      end
    end else if (req) begin
      pending_we    <= we;
      pending_addr  <= addr;
      pending_wdata <= wdata;
      countdown     <= LATENCY + stall;
      stall         <= 0;
    end
  end

endmodule


module tb_host_bridge;

  localparam int CDC_TIMEOUT = 64;
  localparam int IDLE_TIMEOUT = 300;
  localparam int FIFO_DEPTH = 16;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Clocks
  logic clk_host = 0, clk_core = 0, clk_osc_free = 0, clk_link_l = 0, clk_link_r = 0;
  logic osc_running = 1;
  logic clk_osc;

  always #8.333 clk_host = ~clk_host;
  always #5.333 clk_core = ~clk_core;
  always #20.0  clk_osc_free = ~clk_osc_free;
  always #4.0   clk_link_l = ~clk_link_l;
  initial begin
    #1.7;
    forever #4.0 clk_link_r = ~clk_link_r;
  end
  assign clk_osc = clk_osc_free & osc_running;

  // Resets, each released on its own clock
  logic rst_host = 1, rst_core = 1, rst_osc = 1, rst_link_l = 1, rst_link_r = 1;

  // Core levels
  logic active_half = 0, swap_pending = 0;

  // Bridge
  wire  [7:0]  data_bus;
  logic [7:0]  bridge_data_out;
  logic [7:0]  bridge_data_oe;
  logic        rxf_n, txe_n, rd_n, wr_n, oe_n, siwu_n;
  logic        prog_we, prog_half;
  logic [1:0]  prog_kind;
  logic [2:0]  prog_expander;
  logic [3:0]  prog_phase;
  logic [8:0]  prog_index;
  logic [17:0] prog_wdata;

  logic core_req, core_we, core_ack, core_error;
  logic [11:0] core_addr;
  logic [31:0] core_wdata, core_rdata;
  logic osc_req, osc_we, osc_ack, osc_error;
  logic [7:0] osc_addr;
  logic [31:0] osc_wdata, osc_rdata;
  logic link_l_req, link_l_we, link_l_ack, link_l_error;
  logic [7:0] link_l_addr;
  logic [31:0] link_l_wdata, link_l_rdata;
  logic link_r_req, link_r_we, link_r_ack, link_r_error;
  logic [7:0] link_r_addr;
  logic [31:0] link_r_wdata, link_r_rdata;

  for (genvar i = 0; i < 8; i++) begin : bridge_pins
    assign data_bus[i] = bridge_data_oe[i] ? bridge_data_out[i] : 1'bz;
  end

  host_bridge #(.CDC_TIMEOUT(CDC_TIMEOUT), .IDLE_TIMEOUT(IDLE_TIMEOUT), .FIFO_DEPTH(FIFO_DEPTH)) dut (
    .clk_host, .rst_host,
    .fifo_data_in(data_bus), .fifo_data_out(bridge_data_out), .fifo_data_oe(bridge_data_oe),
    .fifo_rxf_n(rxf_n), .fifo_txe_n(txe_n), .fifo_rd_n(rd_n), .fifo_wr_n(wr_n),
    .fifo_oe_n(oe_n), .fifo_siwu_n(siwu_n),
    .prog_we, .prog_kind, .prog_half, .prog_expander, .prog_phase, .prog_index, .prog_wdata,
    .active_half, .swap_pending,
    .clk_core, .rst_core, .core_req, .core_we, .core_addr, .core_wdata,
    .core_ack, .core_rdata, .core_error,
    .clk_osc, .rst_osc, .osc_req, .osc_we, .osc_addr, .osc_wdata,
    .osc_ack, .osc_rdata, .osc_error,
    .clk_link_l, .rst_link_l, .link_l_req, .link_l_we, .link_l_addr, .link_l_wdata,
    .link_l_ack, .link_l_rdata, .link_l_error,
    .clk_link_r, .rst_link_r, .link_r_req, .link_r_we, .link_r_addr, .link_r_wdata,
    .link_r_ack, .link_r_rdata, .link_r_error
  );

  // Targets
  tb_reg_target #(.ADDR_WIDTH(12), .LATENCY(3)) core_target (
    .clk(clk_core), .rst(rst_core), .req(core_req), .we(core_we), .addr(core_addr),
    .wdata(core_wdata), .ack(core_ack), .rdata(core_rdata), .error(core_error)
  );

  tb_reg_target #(.ADDR_WIDTH(8), .LATENCY(1)) osc_target (
    .clk(clk_osc), .rst(rst_osc), .req(osc_req), .we(osc_we), .addr(osc_addr),
    .wdata(osc_wdata), .ack(osc_ack), .rdata(osc_rdata), .error(osc_error)
  );

  tb_reg_target #(.ADDR_WIDTH(8), .LATENCY(2)) link_l_target (
    .clk(clk_link_l), .rst(rst_link_l), .req(link_l_req), .we(link_l_we), .addr(link_l_addr),
    .wdata(link_l_wdata), .ack(link_l_ack), .rdata(link_l_rdata), .error(link_l_error)
  );

  tb_reg_target #(.ADDR_WIDTH(8), .LATENCY(2)) link_r_target (
    .clk(clk_link_r), .rst(rst_link_r), .req(link_r_req), .we(link_r_we), .addr(link_r_addr),
    .wdata(link_r_wdata), .ack(link_r_ack), .rdata(link_r_rdata), .error(link_r_error)
  );

  // FIFO device model
  // Flags and read data change just after the clock edge, and a byte moves on an edge
  // where the strobe is low and the flag presented before that edge is low. Strobes count
  // from the first host clock edge, which puts the pins in reset, so a strobe still low at
  // the first edge of a later host reset moves a byte as the device would.
  logic [7:0] to_board [$];
  logic [7:0] from_board [$];
  logic [7:0] model_data;
  logic       rx_gaps = 0;
  logic       tx_stalls = 0;
  logic       oe_n_last = 1;
  logic       pins_defined = 0;
  int         bus_errors = 0;

  // Scripted flags, by edge number
  int   edge_number = 0;
  int   txe_period = 0;
  int   txe_phase = 0;
  int   txe_spell_after_write = -1;
  int   txe_spell_length = 0;
  int   txe_spell_every = 1;
  int   txe_spell_start = 0;
  int   txe_spell_end = 0;
  logic rxf_toggle = 0;
  int   rxf_gap_start = 0;
  int   rxf_gap_length = 0;
  int   first_byte_edge = -1;
  int   first_rxf_edge = -1;

  function automatic bit rxf_forced(input int edge_index);
    rxf_forced = (rxf_toggle && edge_index % 2 == 1) ||
                 (first_byte_edge >= 0 && edge_index - first_byte_edge >= rxf_gap_start &&
                  edge_index - first_byte_edge < rxf_gap_start + rxf_gap_length);
  endfunction

  function automatic bit txe_forced(input int edge_index);
    txe_forced = (edge_index >= txe_spell_start && edge_index < txe_spell_end &&
                  (edge_index - txe_spell_start) % txe_spell_every == 0) ||
                 (txe_period != 0 && edge_index % txe_period == txe_phase);
  endfunction

  // The device is taken to drive read data only once it has sampled OE# low, so the first
  // edge of OE# low sees a junk byte on D.
  assign data_bus = !oe_n ? (oe_n_last ? 8'hA5 : model_data) : 8'bz;

  initial begin
    rxf_n = 1;
    txe_n = 0;
  end

  always @(posedge clk_host) begin
    edge_number++;
    if (pins_defined) begin
      if (rd_n === 1'b0 && !rxf_n) begin
        if (first_byte_edge < 0) first_byte_edge = edge_number;
        to_board.delete(0);
      end
      if (wr_n === 1'b0 && !txe_n) from_board.push_back(data_bus);
      if (!rxf_n && first_rxf_edge < 0) first_rxf_edge = edge_number;
      if (wr_n === 1'b0 && txe_spell_after_write >= 0) begin
        txe_spell_start = edge_number + txe_spell_after_write;
        txe_spell_end = txe_spell_start + txe_spell_length;
        txe_spell_after_write = -1;
      end

      if (!rd_n && (oe_n || oe_n_last)) begin
        bus_errors++;
        $display("FAIL %0t: RD# low without OE# low a cycle ahead", $time);
      end
      if (!wr_n && !oe_n) begin
        bus_errors++;
        $display("FAIL %0t: WR# and OE# low together", $time);
      end
    end
    if (rst_host) pins_defined <= 1;
    oe_n_last <= oe_n;

    rxf_n      <= to_board.size() == 0 || (rx_gaps && ($urandom % 4 == 0)) || rxf_forced(edge_number + 1);
    txe_n      <= (tx_stalls && ($urandom % 3 == 0)) || txe_forced(edge_number + 1);
    model_data <= to_board.size() != 0 ? to_board[0] : 8'hEE;
  end

  // Edges in a row with RXF# high since the last host reset or the last byte on offer,
  // and the run that ended at the most recent RXF# low
  int rxf_high_run = 0;
  int rxf_run_before_low = -1;

  always @(posedge clk_host) begin
    if (rst_host) begin
      rxf_high_run = 0;
    end else if (rxf_n) begin
      rxf_high_run++;
    end else begin
      if (rxf_high_run != 0) rxf_run_before_low = rxf_high_run;
      rxf_high_run = 0;
    end
  end

  always @(negedge clk_host) begin
    if (!rst_host && bridge_data_oe != 8'h00 && !oe_n) begin
      bus_errors++;
      $display("FAIL %0t: both ends drive the data bus", $time);
    end
  end

  // Byte conservation
  // Every byte the device hands over is queued exactly once and in order, and every reply
  // byte the bridge queues is taken by the device exactly once and in order. A host reset
  // drops whatever is still on its way in either direction.
  logic [7:0] handed [$];
  logic [7:0] expected_replies [$];
  int         conservation_errors = 0;
  int         bytes_queued = 0;
  int         bytes_written = 0;
  int         read_edges_empty = 0;
  int         write_edges_refused = 0;

  task automatic conservation_error(input string what);
    conservation_errors++;
    $display("FAIL %0t: %s", $time, what);
  endtask

  always @(posedge clk_host) begin
    if (pins_defined && !rst_host && dut.rx_push) begin
      if (dut.rx_count == FIFO_DEPTH && !dut.rx_pop) conservation_error("push into a full receive queue");
      if (handed.size() == 0) begin
        conservation_error($sformatf("byte %h queued that the device did not hand over", dut.data_sample));
      end else begin
        if (dut.data_sample !== handed[0])
          conservation_error($sformatf("byte %h queued where the device handed over %h", dut.data_sample, handed[0]));
        handed.delete(0);
        bytes_queued++;
      end
    end
    if (pins_defined && !rst_host && dut.tx_push) expected_replies.push_back(dut.tx_push_data);

    if (pins_defined && rd_n === 1'b0) begin
      if (!rxf_n) handed.push_back(data_bus);
      else read_edges_empty++;
    end
    if (pins_defined && wr_n === 1'b0) begin
      if (txe_n) begin
        write_edges_refused++;
      end else if (expected_replies.size() == 0) begin
        conservation_error($sformatf("device took %h, which the bridge had not queued", data_bus));
      end else begin
        if (data_bus !== expected_replies[0])
          conservation_error($sformatf("device took %h where %h was due", data_bus, expected_replies[0]));
        expected_replies.delete(0);
        bytes_written++;
      end
    end

    if (rst_host) begin
      handed = {};
      expected_replies = {};
    end
  end

  // Drivers on D, one cycle at a time
  // A change of driver in either direction must pass through a whole cycle in which
  // neither the bridge nor the device drives.
  typedef enum {NOBODY, IMAGE, DEVICE} driver_t;
  driver_t last_driver = NOBODY;
  driver_t driver;
  int      undriven_cycles = 0;
  int      turnarounds = 0;
  int      reset_pin_errors = 0;
  logic    reset_seen = 0;

  always @(posedge clk_host) begin
    if (pins_defined) begin
      if (bridge_data_oe != 8'h00 || !oe_n) begin
        if (bridge_data_oe != 8'h00) driver = IMAGE;
        else driver = DEVICE;
        if (last_driver != NOBODY && driver != last_driver) begin
          turnarounds++;
          if (undriven_cycles == 0) begin
            bus_errors++;
            $display("FAIL %0t: no idle cycle between drivers, %s", $time,
                     driver == DEVICE ? "image to device" : "device to image");
          end
        end
        last_driver = driver;
        undriven_cycles = 0;
      end else begin
        undriven_cycles++;
      end

      // Pins at rest from the first edge of a host reset
      if (reset_seen && ({rd_n, wr_n, oe_n, siwu_n} !== 4'b1111 || bridge_data_oe !== 8'h00)) begin
        reset_pin_errors++;
        $display("FAIL %0t: host FIFO pins not at rest during host reset", $time);
      end
    end
    reset_seen = rst_host;
  end

  // Program bus monitor, entries {kind, half, expander, phase, index, data}
  logic [36:0] prog_log [$];

  always @(posedge clk_host) begin
    if (prog_we) prog_log.push_back({prog_kind, prog_half, prog_expander, prog_phase, prog_index, prog_wdata});
  end

  // Host side helpers
  task automatic host_cycles(input int n);
    repeat (n) @(posedge clk_host);
  endtask

  task automatic send(input logic [7:0] value);
    to_board.push_back(value);
  endtask

  task automatic wait_sent();
    while (to_board.size() != 0) @(posedge clk_host);
  endtask

  task automatic send_address(input logic [7:0] command, input logic [15:0] address);
    send(command);
    send(address[15:8]);
    send(address[7:0]);
  endtask

  task automatic send_word(input logic [31:0] value);
    send(value[31:24]);
    send(value[23:16]);
    send(value[15:8]);
    send(value[7:0]);
  endtask

  // Waits for count reply bytes, failing on a hang
  logic [7:0] reply [$];

  task automatic receive(input int count, input string what, input int limit = 20000);
    int waited = 0;
    while (from_board.size() < count && waited < limit) begin
      @(posedge clk_host);
      waited++;
    end
    check(from_board.size() >= count, {what, ": reply arrived"});
    reply = {};
    while (reply.size() < count && from_board.size() != 0) reply.push_back(from_board.pop_front());
    while (reply.size() < count) reply.push_back(8'hXX);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value,
                                output logic [7:0] status);
    send_address(8'h01, address);
    send_word(value);
    receive(1, $sformatf("write %h", address));
    status = reply[0];
  endtask

  task automatic read_register(input logic [15:0] address, output logic [7:0] status,
                               output logic [31:0] value);
    send_address(8'h02, address);
    receive(5, $sformatf("read %h", address));
    status = reply[0];
    value  = {reply[1], reply[2], reply[3], reply[4]};
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value,
                              input logic [7:0] expected);
    logic [7:0] status;
    write_register(address, value, status);
    check(status === expected, $sformatf("write %h status %h, expected %h", address, status, expected));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [7:0] expected_status,
                             input logic [31:0] expected_value);
    logic [7:0]  status;
    logic [31:0] value;
    read_register(address, status, value);
    check(status === expected_status,
          $sformatf("read %h status %h, expected %h", address, status, expected_status));
    check(value === expected_value,
          $sformatf("read %h value %h, expected %h", address, value, expected_value));
  endtask

  task automatic quiet_check(input string what);
    host_cycles(50);
    check(from_board.size() == 0, {what, ": no stray reply bytes"});
    check(handed.size() == 0 && expected_replies.size() == 0, {what, ": every byte queued and every reply written"});
    from_board = {};
  endtask

  // Reads of ID, each answered 00 4E 58 00 01
  task automatic send_id_reads(input int count);
    repeat (count) send_address(8'h02, 16'h0000);
  endtask

  task automatic expect_id_replies(input int count, input string what, input int limit = 20000);
    int wrong = 0;
    receive(5 * count, what, limit);
    for (int i = 0; i < count; i++) begin
      if ({reply[5 * i], reply[5 * i + 1], reply[5 * i + 2], reply[5 * i + 3], reply[5 * i + 4]} !== 40'h00_4E58_0001)
        wrong++;
    end
    check(wrong == 0, $sformatf("%s: %0d of %0d replies wrong", what, wrong, count));
  endtask

  // Tests
  logic [7:0]  status;
  logic [31:0] value;
  int          writes_before;
  int          start_time;
  int          races_landed = 0;
  int          races_refused = 0;
  int          statuses_before_reset = 0;
  int          empty_before;
  int          refused_before;
  int          partial_replies = 0;
  int          whole_replies = 0;

  initial begin
    fork
      begin
        #200;
        @(posedge clk_core) rst_core <= 0;
        @(posedge clk_osc) rst_osc <= 0;
        @(posedge clk_link_l) rst_link_l <= 0;
        @(posedge clk_link_r) rst_link_r <= 0;
        @(posedge clk_host) rst_host <= 0;
      end
    join
    host_cycles(10);

    // Register write and read in every domain
    expect_read(16'h0000, 8'h00, 32'h4E58_0001);
    expect_write(16'h0001, 32'hCAFE_F00D, 8'h00);
    expect_read(16'h0001, 8'h00, 32'hCAFE_F00D);
    expect_write(16'h1005, 32'h5555_0005, 8'h00);
    expect_read(16'h1005, 8'h00, 32'h5555_0005);
    check(core_target.memory[5] === 32'h5555_0005, "core register written");
    expect_write(16'h2003, 32'h0000_2003, 8'h00);
    expect_read(16'h2003, 8'h00, 32'h0000_2003);
    expect_read(16'h3002, 8'h00, 32'h1000_0002);
    expect_write(16'h4004, 32'h0000_4004, 8'h00);
    expect_read(16'h4004, 8'h00, 32'h0000_4004);
    expect_read(16'h1800, 8'h03, 32'h0000_0000);
    expect_read(16'h5000, 8'h03, 32'h0000_0000);
    expect_read(16'h0100, 8'h03, 32'h0000_0000);
    expect_write(16'h0000, 32'h0, 8'h03);
    send(8'h07);
    receive(1, "bad command");
    check(reply[0] === 8'h03, "bad command answered with 03");
    quiet_check("register access");

    // Block write to the program data port
    expect_write(16'h0002, {14'd0, 2'd0, 3'd3, 4'd5, 9'd10}, 8'h00);
    send_address(8'h03, 16'h0003);
    send(8'h00);
    send(8'h06);
    for (int i = 0; i < 6; i++) send_word(32'h0001_0000 + i);
    receive(1, "block write");
    check(reply[0] === 8'h00, "block write status 00");
    check(prog_log.size() == 6, $sformatf("block write gave %0d program writes", prog_log.size()));
    for (int i = 0; i < 6 && i < prog_log.size(); i++) begin
      check(prog_log[i] == {2'd0, 1'b1, 3'd3, 4'd5, 9'(10 + i), 18'(32'h0001_0000 + i)},
            $sformatf("program write %0d fields", i));
    end
    prog_log = {};
    expect_read(16'h0002, 8'h00, {14'd0, 2'd0, 3'd3, 4'd5, 9'd16});
    expect_read(16'h0005, 8'h00, 32'd6);

    // Shadow half follows the active half; values out of range are refused as bad
    @(posedge clk_core) active_half <= 1;
    host_cycles(5);
    expect_write(16'h0002, {14'd0, 2'd2, 3'd0, 4'd7, 9'd0}, 8'h00);
    expect_write(16'h0003, 32'd0, 8'h03);
    expect_write(16'h0003, 32'd128, 8'h00);
    check(prog_log.size() == 1 && prog_log[0] == {2'd2, 1'b0, 3'd0, 4'd7, 9'd0, 18'd128},
          "length write to the shadow half");
    prog_log = {};
    expect_read(16'h0004, 8'h00, 32'h0000_0001);
    quiet_check("program loader");

    // Refused while a swap is pending
    @(posedge clk_core) swap_pending <= 1;
    host_cycles(5);
    expect_write(16'h0002, {14'd0, 2'd0, 3'd1, 4'd1, 9'd0}, 8'h00);
    expect_write(16'h0003, 32'h0000_0123, 8'h01);
    send_address(8'h03, 16'h0003);
    send(8'h00);
    send(8'h03);
    for (int i = 0; i < 3; i++) send_word(32'h0000_0200 + i);
    receive(1, "block write while swap pending");
    check(reply[0] === 8'h01, "block write refused with 01");
    check(prog_log.size() == 0, "no program write while swap pending");
    expect_read(16'h0002, 8'h00, {14'd0, 2'd0, 3'd1, 4'd1, 9'd0});
    expect_read(16'h0004, 8'h00, 32'h0000_0003);
    @(posedge clk_core) swap_pending <= 0;
    host_cycles(5);
    expect_write(16'h0003, 32'h0000_0123, 8'h00);
    check(prog_log.size() == 1, "program write accepted after the swap");
    prog_log = {};
    quiet_check("swap pending");

    // Domain in reset or without clock: bounded timeout and no phantom access
    @(posedge clk_core) rst_core <= 1;
    writes_before = core_target.writes;
    start_time = $time;
    expect_read(16'h1001, 8'h02, 32'h0);
    check($time - start_time < (2 * CDC_TIMEOUT + 120) * 16.667, "timeout is bounded");
    expect_write(16'h1002, 32'hDEAD_0002, 8'h02);
    repeat (20) @(posedge clk_core);
    @(posedge clk_core) rst_core <= 0;
    repeat (200) @(posedge clk_core);
    check(core_target.writes == writes_before, "no phantom write after the core leaves reset");
    check(core_target.memory[2] === 32'h1000_0002, "core register untouched by the refused write");
    expect_read(16'h1005, 8'h00, 32'h5555_0005);
    expect_read(16'h0006, 8'h00, 32'd2);

    // An answer that comes after the bridge timeout is never taken for the next access
    core_target.stall = 150;
    expect_read(16'h1003, 8'h02, 32'h0);
    expect_read(16'h1005, 8'h00, 32'h5555_0005);

    osc_running = 0;
    expect_read(16'h2001, 8'h02, 32'h0);
    expect_write(16'h2001, 32'h1, 8'h02);
    osc_running = 1;
    repeat (20) @(posedge clk_osc);
    check(osc_target.memory[1] === 32'h1000_0001, "no write while the oscillator clock was stopped");
    expect_read(16'h2003, 8'h00, 32'h0000_2003);
    quiet_check("timeouts");

    // A write racing the end of each target reset either lands or is refused with 02
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      int          old_writes;
      new_value = 32'hA000_0000 + offset;

      case (offset % 3)
        0: begin
          old_value  = core_target.memory[9];
          old_writes = core_target.writes;
          @(posedge clk_core) rst_core <= 1;
          send_address(8'h01, 16'h1009);
          send_word(new_value);
          host_cycles(offset * 4);
          @(posedge clk_core) rst_core <= 0;
          receive(1, "write at core reset end");
          check((reply[0] === 8'h00 && core_target.memory[9] === new_value && core_target.writes == old_writes + 1) ||
                (reply[0] === 8'h02 && core_target.memory[9] === old_value && core_target.writes == old_writes),
                $sformatf("core write at reset end, offset %0d, status %h", offset, reply[0]));
        end
        1: begin
          old_value  = link_l_target.memory[9];
          old_writes = link_l_target.writes;
          @(posedge clk_link_l) rst_link_l <= 1;
          send_address(8'h01, 16'h3009);
          send_word(new_value);
          host_cycles(offset * 4);
          @(posedge clk_link_l) rst_link_l <= 0;
          receive(1, "write at link reset end");
          check((reply[0] === 8'h00 && link_l_target.memory[9] === new_value && link_l_target.writes == old_writes + 1) ||
                (reply[0] === 8'h02 && link_l_target.memory[9] === old_value && link_l_target.writes == old_writes),
                $sformatf("link write at reset end, offset %0d, status %h", offset, reply[0]));
        end
        default: begin
          old_value  = osc_target.memory[9];
          old_writes = osc_target.writes;
          @(posedge clk_osc) rst_osc <= 1;
          send_address(8'h01, 16'h2009);
          send_word(new_value);
          host_cycles(offset * 4);
          @(posedge clk_osc) rst_osc <= 0;
          receive(1, "write at oscillator reset end");
          check((reply[0] === 8'h00 && osc_target.memory[9] === new_value && osc_target.writes == old_writes + 1) ||
                (reply[0] === 8'h02 && osc_target.memory[9] === old_value && osc_target.writes == old_writes),
                $sformatf("oscillator write at reset end, offset %0d, status %h", offset, reply[0]));
        end
      endcase
      if (reply[0] === 8'h00) races_landed++;
      if (reply[0] === 8'h02) races_refused++;
      repeat (3) @(posedge clk_osc);
    end
    $display("reset races: %0d landed, %0d refused with 02", races_landed, races_refused);
    expect_write(16'h1009, 32'h0000_0009, 8'h00);
    expect_read(16'h1009, 8'h00, 32'h0000_0009);
    quiet_check("reset races");

    // Host reset in the middle of a command. A read sent during the reset is dropped with
    // the rest of the cut command, and a read after the quiet time is answered.
    writes_before = core_target.writes;
    send_address(8'h01, 16'h1006);
    send(8'hAA);
    wait_sent();
    host_cycles(4);
    @(posedge clk_host) rst_host <= 1;
    host_cycles(3);
    send_address(8'h02, 16'h0001);
    @(posedge clk_host) rst_host <= 0;
    wait_sent();
    host_cycles(IDLE_TIMEOUT + 20);
    check(from_board.size() == 0, "no reply to a read sent during the reset that cut a command");
    expect_read(16'h0001, 8'h00, 32'h0);
    check(core_target.writes == writes_before, "half-received write was dropped");
    quiet_check("host reset between bytes");

    // Host reset while a core access is under way, then a core read at once
    for (int offset = 0; offset < 16; offset++) begin
      writes_before = core_target.writes;
      send_address(8'h01, 16'h1007);
      send_word(32'h7700_0000 + offset);
      while (!dut.core_start) @(posedge clk_host);
      host_cycles(offset);
      @(posedge clk_host) rst_host <= 1;
      host_cycles(2);
      check(from_board.size() <= 1, $sformatf("host reset during a crossing, offset %0d, %0d reply bytes",
                                              offset, from_board.size()));
      statuses_before_reset += from_board.size();
      from_board = {};
      send_address(8'h02, 16'h1007);
      @(posedge clk_host) rst_host <= 0;
      receive(5, "core read after host reset");
      check(reply[0] === 8'h00, $sformatf("core read after host reset, offset %0d, status 00", offset));
      check({reply[1], reply[2], reply[3], reply[4]} === core_target.memory[7],
            $sformatf("core read after host reset, offset %0d, returns the register", offset));
      check(core_target.writes <= writes_before + 1, "at most the interrupted write landed");
      quiet_check("host reset during a crossing");
    end
    $display("host reset during a crossing: status byte out before the reset at %0d of 16 offsets",
             statuses_before_reset);

    // Abandoned command
    send(8'h01);
    send(8'h00);
    receive(1, "abandoned command");
    check(reply[0] === 8'h03, "abandoned command answered with 03");
    expect_read(16'h0001, 8'h00, 32'h0);

    // Read of ID with RXF# low throughout: first byte at the fourth edge after RXF# is
    // first low, two edges of RD# low with RXF# high after the burst
    first_rxf_edge = -1;
    first_byte_edge = -1;
    empty_before = read_edges_empty;
    send_id_reads(1);
    expect_id_replies(1, "read of ID");
    check(first_byte_edge - first_rxf_edge == 4,
          $sformatf("first byte %0d edges after RXF# low, expected 4", first_byte_edge - first_rxf_edge));
    check(read_edges_empty - empty_before == 2,
          $sformatf("%0d edges of RD# low with RXF# high after a burst, expected 2", read_edges_empty - empty_before));
    quiet_check("read of ID");

    // RXF# high for 1 to 5 edges right after the first byte
    for (int length = 1; length <= 5; length++) begin
      first_byte_edge = -1;
      rxf_gap_start = 1;
      rxf_gap_length = length;
      empty_before = read_edges_empty;
      send_id_reads(1);
      expect_id_replies(1, $sformatf("RXF# high for %0d edges after the first byte", length));
      $display("RXF# high for %0d edges after the first byte: %0d edges of RD# low with RXF# high",
               length, read_edges_empty - empty_before);
      quiet_check("RXF# gap after the first byte");
    end

    // RXF# high for one or two edges at offsets 1 to 7 from the first byte, three commands
    for (int start = 1; start <= 7; start++) begin
      for (int length = 1; length <= 2; length++) begin
        first_byte_edge = -1;
        rxf_gap_start = start;
        rxf_gap_length = length;
        send_id_reads(3);
        expect_id_replies(3, $sformatf("RXF# high for %0d edges at offset %0d", length, start));
        quiet_check("RXF# gap inside a burst");
      end
    end
    rxf_gap_length = 0;

    // RXF# toggling at every edge
    rxf_toggle = 1;
    send_id_reads(4);
    expect_id_replies(4, "RXF# toggling");
    rxf_toggle = 0;
    quiet_check("RXF# toggling");

    // TXE# high at one edge in 2 to 7, at every phase, so that the offer edge, the edge after
    // it and each retry are hit in turn
    for (int period = 2; period <= 7; period++) begin
      refused_before = write_edges_refused;
      for (int phase = 0; phase < period; phase++) begin
        txe_period = period;
        txe_phase = phase;
        send_id_reads(2);
        expect_id_replies(2, $sformatf("TXE# high one edge in %0d, phase %0d", period, phase), 3000);
        txe_period = 0;
        quiet_check("TXE# pattern");
      end
      $display("TXE# high one edge in %0d: %0d refused offers over %0d phases",
               period, write_edges_refused - refused_before, period);
    end

    // TXE# high at every second edge for 40 edges from the second offer of a reply. The
    // retries fall on the same edges, so the byte waits for exactly the 20 offers inside the
    // pattern and goes out at the first offer after it.
    refused_before = write_edges_refused;
    txe_spell_after_write = 2;
    txe_spell_length = 40;
    txe_spell_every = 2;
    send_id_reads(1);
    expect_id_replies(1, "TXE# high at every second edge on the offers");
    check(write_edges_refused - refused_before == 20,
          $sformatf("TXE# high at every second edge on the offers: %0d refused offers, expected 20",
                    write_edges_refused - refused_before));
    txe_spell_every = 1;
    quiet_check("TXE# on the offers");

    // TXE# high for 600 edges from the second offer of a reply, with 60 reads queued
    refused_before = write_edges_refused;
    txe_spell_after_write = 2;
    txe_spell_length = 600;
    send_id_reads(60);
    while (txe_spell_after_write >= 0) @(posedge clk_host);
    host_cycles(580);
    $display("long TXE# spell: %0d of 180 command bytes still with the device near its end",
             to_board.size());
    expect_id_replies(60, "60 reads through a long TXE# spell");
    $display("long TXE# spell: %0d refused offers", write_edges_refused - refused_before);
    quiet_check("long TXE# spell");

    // Host reset swept over a stream of six reads. The host discards a partial reply,
    // purges both device buffers and waits for the quiet time, and the next read is
    // answered whole.
    for (int offset = 0; offset < 40; offset++) begin
      send_id_reads(6);
      host_cycles(offset);
      @(posedge clk_host) rst_host <= 1;
      host_cycles(3);
      if (from_board.size() % 5 != 0) partial_replies++;
      else whole_replies++;
      to_board = {};
      from_board = {};
      @(posedge clk_host) rst_host <= 0;
      host_cycles(IDLE_TIMEOUT + 4);
      send_id_reads(1);
      expect_id_replies(1, $sformatf("read after a host reset at offset %0d", offset));
      quiet_check("host reset over a stream");
    end
    $display("host reset over a stream: partial reply at %0d of 40 offsets", partial_replies);
    check(partial_replies > 0, "host reset over a stream cuts a reply at some offset");

    // Host reset inside a block write whose data bytes read as commands: a write of
    // 0xDEADBEEF to SCRATCH, and a write of 8 to oscillator register 9 as to RESET_CONTROL.
    // The bytes left in the device are read and dropped, and nothing of the block is
    // carried out after the reset.
    for (int pattern = 0; pattern < 2; pattern++) begin
      logic [7:0] pattern_bytes [7];
      int         osc_writes_before;
      if (pattern == 0) pattern_bytes = '{8'h01, 8'h00, 8'h01, 8'hDE, 8'hAD, 8'hBE, 8'hEF};
      else pattern_bytes = '{8'h01, 8'h20, 8'h09, 8'h00, 8'h00, 8'h00, 8'h08};
      osc_writes_before = osc_target.writes;
      send_address(8'h03, 16'h0001);
      send(8'h00);
      send(8'd60);
      for (int i = 0; i < 240; i++) send(pattern_bytes[i % 7]);
      while (to_board.size() > 200) @(posedge clk_host);
      @(posedge clk_host) rst_host <= 1;
      host_cycles(3);
      from_board = {};
      @(posedge clk_host) rst_host <= 0;
      wait_sent();
      host_cycles(IDLE_TIMEOUT + 20);
      check(from_board.size() == 0,
            $sformatf("cut block, pattern %0d: %0d reply bytes to its remaining bytes", pattern, from_board.size()));
      check(osc_target.writes == osc_writes_before,
            $sformatf("cut block, pattern %0d: %0d oscillator writes from its remaining bytes",
                      pattern, osc_target.writes - osc_writes_before));
      from_board = {};
      expect_read(16'h0001, 8'h00, 32'h0);
      quiet_check("cut block write");
    end

    // The quiet time after a reset that cut a command: a read whose RXF# low follows
    // fewer than IDLE_TIMEOUT high edges is dropped, one that follows IDLE_TIMEOUT or
    // more is answered
    send_address(8'h01, 16'h0001);
    send(8'h11);
    wait_sent();
    host_cycles(2);
    @(posedge clk_host) rst_host <= 1;
    host_cycles(3);
    @(posedge clk_host) rst_host <= 0;
    while (rxf_high_run < IDLE_TIMEOUT - 3) @(posedge clk_host);
    send_id_reads(1);
    wait_sent();
    $display("quiet time of %0d edges: a read sent after %0d", IDLE_TIMEOUT, rxf_run_before_low);
    check(rxf_run_before_low >= IDLE_TIMEOUT - 3 && rxf_run_before_low < IDLE_TIMEOUT,
          $sformatf("read sent after %0d quiet edges, aimed at %0d to %0d", rxf_run_before_low,
                    IDLE_TIMEOUT - 3, IDLE_TIMEOUT - 1));
    while (rxf_high_run < IDLE_TIMEOUT - 1) @(posedge clk_host);
    check(from_board.size() == 0,
          $sformatf("read after %0d quiet edges of %0d is dropped", rxf_run_before_low, IDLE_TIMEOUT));
    from_board = {};
    send_id_reads(1);
    expect_id_replies(1, "read after the quiet time");
    $display("quiet time of %0d edges: a read after %0d was answered", IDLE_TIMEOUT, rxf_run_before_low);
    check(rxf_run_before_low >= IDLE_TIMEOUT && rxf_run_before_low <= IDLE_TIMEOUT + 2,
          $sformatf("read sent after %0d quiet edges, aimed at %0d to %0d", rxf_run_before_low,
                    IDLE_TIMEOUT, IDLE_TIMEOUT + 2));
    quiet_check("quiet time");

    // Host reset with the parser idle but a read waiting in the device behind a reply held
    // by TXE#. The waiting read may follow a cut command, so it is dropped.
    txe_spell_after_write = 2;
    txe_spell_length = 100;
    send_id_reads(1);
    while (txe_spell_after_write >= 0) @(posedge clk_host);
    send_id_reads(1);
    host_cycles(10);
    check(to_board.size() == 3, $sformatf("%0d bytes of the second read still in the device, expected 3",
                                          to_board.size()));
    @(posedge clk_host) rst_host <= 1;
    host_cycles(3);
    from_board = {};
    @(posedge clk_host) rst_host <= 0;
    wait_sent();
    host_cycles(IDLE_TIMEOUT + 120);
    check(from_board.size() == 0, "read waiting in the device at the reset is dropped");
    from_board = {};
    send_id_reads(1);
    expect_id_replies(1, "read after a reset with a read waiting in the device");
    quiet_check("read waiting at the reset");

    // Flow control: gaps on RXF#, stalls on TXE#, a block longer than the queues
    rx_gaps = 1;
    tx_stalls = 1;
    writes_before = core_target.writes;
    send_address(8'h03, 16'h100A);
    send(8'h00);
    send(8'd40);
    for (int i = 0; i < 40; i++) send_word(32'hB000_0000 + i);
    receive(1, "long block write");
    check(reply[0] === 8'h00, "long block write status 00");
    check(core_target.writes == writes_before + 40, "every word of the long block landed");
    check(core_target.memory[10] === 32'hB000_0027, "last word of the long block kept");
    for (int i = 0; i < 8; i++) begin
      expect_write(16'h0001, 32'h0101_0101 * i, 8'h00);
      expect_read(16'h0001, 8'h00, 32'h0101_0101 * i);
    end
    rx_gaps = 0;
    tx_stalls = 0;
    quiet_check("flow control");

    check(bus_errors == 0, $sformatf("%0d FIFO bus protocol errors", bus_errors));
    check(conservation_errors == 0, $sformatf("%0d byte conservation errors", conservation_errors));
    check(reset_pin_errors == 0, $sformatf("%0d edges with pins active during host reset", reset_pin_errors));
    check(bytes_queued > 1000 && bytes_written > 1000 && turnarounds > 500,
          $sformatf("monitors saw %0d bytes queued, %0d written and %0d turnarounds",
                    bytes_queued, bytes_written, turnarounds));
    $display("monitors: %0d bytes queued, %0d written, %0d turnarounds, %0d edges RD# low with RXF# high, %0d WR# low with TXE# high",
             bytes_queued, bytes_written, turnarounds, read_edges_empty, write_edges_refused);
    $display("tb_host_bridge: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_host_bridge failed");
    $finish;
  end

  // Watchdog
  initial begin
    #3ms;
    $display("FAIL: watchdog");
    $display("tb_host_bridge: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_host_bridge hung");
  end

endmodule
