// Top-level testbench of nx_top: eight link partners, the host FIFO and the reference model
`timescale 1ps/1ps

// The netlist has no hierarchy to probe, so it takes the stand-in's place in the checks
`ifdef NX_GATE
`define NX_TOP_MODEL
`endif

module tb_top;

  import nx_ref_model::*;

  // Registers used by the testbench
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_SCRATCH = 16'h0001;
  localparam logic [15:0] REG_PROG_ADDR = 16'h0002;
  localparam logic [15:0] REG_PROG_DATA = 16'h0003;
  localparam logic [15:0] REG_HOST_STATUS = 16'h0004;
  localparam logic [15:0] REG_SWAP = 16'h1000;
  localparam logic [15:0] REG_RESET = 16'h2000;
  localparam logic [31:0] DEVICE_ID = 32'h4E58_0001;

  function automatic logic [15:0] link_status_address(input int port);
    return ((port < 4) ? 16'h3000 : 16'h4000) + 16'((port % 4) * 16);
  endfunction

  // Scenario settings
  string scenario = "smoke_short";
  string program_file [PROGRAMS];
  int steps_after_settle = 40;
  longint timeout_us = 2000;
  int local_errors = 0;

  function automatic void local_fail(input string message);
    local_errors++;
    $display("ERROR: %0t ps: %s", $time, message);
  endfunction

  // Clocks and board reset
  logic refclk = 1'b0;
  logic osc_clk = 1'b0;
  logic board_reset_n = 1'b1;

  always #4000 refclk = ~refclk;

  // Local oscillator at 25 MHz, 100 ppm fast with a slow wander
  initial begin
    longint cycle;
    cycle = 0;
    forever begin
      #(19_998 + (cycle / 5000) % 3);
      osc_clk = ~osc_clk;
      cycle++;
    end
  end

  // Device under test
  logic [15:0] rx_lane;
  logic [15:0] tx_lane;
  logic host_clk;
  wire [7:0] host_data;
  logic host_rxf_n;
  logic host_txe_n;
  logic host_rd_n;
  logic host_wr_n;
  logic host_oe_n;
  logic host_siwu_n;
  logic [1:0] led;

`ifdef NX_GATE
  nx_top dut (
`elsif NX_TOP_MODEL
  nx_top_model dut (
`else
  nx_top #(.FAST_SIM(1'b1)) dut (
`endif
    .refclk, .osc_clk, .board_reset_n, .rx_lane, .tx_lane, .host_clk, .host_data,
    .host_rxf_n, .host_txe_n, .host_rd_n, .host_wr_n, .host_oe_n, .host_siwu_n, .led
  );

  for (genvar p = 0; p < PORTS; p++) begin : gen_partner
    link_partner #(.PORT(p)) partner (.lane_out(rx_lane[2 * p +: 2]), .lane_in(tx_lane[2 * p +: 2]));
  end

  host_fifo_model host (
    .clk(host_clk), .data(host_data), .rxf_n(host_rxf_n), .txe_n(host_txe_n),
    .rd_n(host_rd_n), .wr_n(host_wr_n), .oe_n(host_oe_n), .siwu_n(host_siwu_n)
  );

  // Program images
  logic [31:0] image [IMAGE_WORDS];

  task automatic read_program(input int id, input string file);
    for (int i = 0; i < IMAGE_WORDS; i++) image[i] = 32'h0;
    $readmemh(file, image);
    program_phases[id] = int'(image[0]);
    if (program_phases[id] < 1 || program_phases[id] > PHASES)
      local_fail($sformatf("program image %s holds %0d phases", file, program_phases[id]));
    for (int k = 0; k < PHASES; k++) begin
      program_length[id][k] = int'(image[IMAGE_LENGTH_BASE + k]);
      program_gap[id][k] = int'(image[IMAGE_GAP_BASE + k]);
      for (int e = 0; e < PORTS; e++) begin
        program_count[id][e][k] = int'(image[IMAGE_COUNT_BASE + e * PHASES + k]);
        for (int i = 0; i < LIST_WORDS; i++)
          program_word[id][e][k][i] = image[IMAGE_WORD_BASE + (e * PHASES + k) * LIST_WORDS + i][17:0];
      end
    end
    derive_map(id);
    programs_loaded = id + 1;
  endtask

  // CRC against the published check value, bytewise and then by words
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] result;
    result = crc;
    for (int b = 7; b >= 0; b--)
      result = (result[31] ^ value[b]) ? {result[30:0], 1'b0} ^ 32'h04C1_1DB7 : {result[30:0], 1'b0};
    return result;
  endfunction

  task automatic check_crc();
    string text;
    logic [31:0] by_bytes;
    logic [31:0] by_words;
    text = "123456789";
    by_bytes = 32'hFFFF_FFFF;
    for (int i = 0; i < 9; i++) by_bytes = crc_byte(by_bytes, text[i]);
    if (by_bytes != 32'h0376_E6E7) local_fail($sformatf("CRC check value %08h", by_bytes));
    by_bytes = 32'hFFFF_FFFF;
    for (int i = 0; i < 8; i++) by_bytes = crc_byte(by_bytes, text[i]);
    by_words = crc_word(crc_word(32'hFFFF_FFFF, 32'h3132_3334), 32'h3536_3738);
    if (by_words != by_bytes) local_fail("word CRC differs from byte CRC");
  endtask

  // Host accesses
  task automatic write_register(input logic [15:0] address, input logic [31:0] value,
                                input logic [7:0] allowed);
    logic [7:0] status;
    host.write_reg(address, value, status);
    if (status != 8'h00 && status != allowed)
      local_fail($sformatf("write %04h = %08h: status %02h", address, value, status));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value,
                               output logic [7:0] status);
    host.read_reg(address, value, status);
    if (status == 8'hFF) local_fail($sformatf("read %04h: no reply", address));
  endtask

  task automatic set_pointer(input int kind, input int expander, input int phase);
    write_register(REG_PROG_ADDR, {14'd0, 2'(kind), 3'(expander), 4'(phase), 9'd0}, 8'h00);
  endtask

  task automatic write_program_value(input int kind, input int expander, input int phase, input int value);
    set_pointer(kind, expander, phase);
    write_register(REG_PROG_DATA, value, 8'h00);
  endtask

  // Copy words, list lengths, frame lengths and P into the shadow half
  task automatic load_program(input int id);
    logic [7:0] status;
    int count;
    for (int e = 0; e < PORTS; e++) begin
      for (int k = 0; k < program_phases[id]; k++) begin
        count = program_count[id][e][k];
        if (count > 0) begin
          set_pointer(0, e, k);
          for (int i = 0; i < count; i++) host.block_words[i] = {14'd0, program_word[id][e][k][i]};
          host.block_write(REG_PROG_DATA, count, status);
          if (status != 8'h00) local_fail($sformatf("program block e%0d p%0d: status %02h", e, k, status));
        end
        write_program_value(1, e, k, count);
      end
    end
    for (int k = 0; k < program_phases[id]; k++) write_program_value(2, 0, k, program_length[id][k]);
    write_program_value(3, 0, 0, program_phases[id]);
  endtask

  task automatic wait_swap_done(input longint limit_us);
    logic [31:0] value;
    logic [7:0] status;
    longint deadline;
    deadline = now() + limit_us * 1_000_000;
    do begin
      #(2_000_000);
      read_register(REG_HOST_STATUS, value, status);
      if (now() > deadline) begin
        local_fail("swap still pending");
        return;
      end
    end while (status != 8'h00 || value[1]);
  endtask

  // Waits on the egress side
  task automatic wait_settled();
    longint deadline;
    deadline = timeout_us * 1_000_000 / 2;
    while (!settled && now() < deadline) #(1_000_000);
    if (!settled) local_fail("the egress valid mask never showed all eight ports");
  endtask

  task automatic wait_steps(input int count);
    int target;
    longint deadline;
    target = last_egress_step + count;
    deadline = now() + longint'(count + 40) * 10_000_000 + 200_000_000;
    while (last_egress_step < target && now() < deadline) #(500_000);
    if (last_egress_step < target)
      local_fail($sformatf("egress stopped at step %0d, waiting for %0d", last_egress_step, target));
  endtask

  // Every port valid in a step whose egress arrived after the call
  task automatic wait_all_valid(input longint limit_us);
    longint deadline;
    int first;
    int step;
    deadline = now() + limit_us * 1_000_000;
    first = last_egress_step + 1;
    forever begin
      #(1_000_000);
      step = last_egress_step;
      if (step >= first && egress_mask_known[ring(step)] && egress_mask[ring(step)] == 8'hFF) return;
      if (now() > deadline) begin
        local_fail("ports did not all return to the valid mask");
        return;
      end
    end
  endtask

  // Ports whose egress and validity are not checked for a while
  task automatic loosen(input logic [7:0] ports);
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) continue;
      strict_egress[p] = 1'b0;
      port_state[p] = PORT_LOOSE;
      port_held[p] = 1'b1;
      port_good_boundaries[p] = 0;
      for (int s = finalized_through + 1; s < planned_steps; s++) plan_strict_egress[ring(s)][p] = 1'b0;
    end
  endtask

  task automatic tighten(input logic [7:0] ports);
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) continue;
      strict_egress[p] = 1'b1;
      port_held[p] = 1'b0;
      if (last_mask_bit[p]) port_state[p] = PORT_VALID;
    end
  endtask

  // One fault on one port, at its next step of the given phase
  task automatic inject(input int port, input int fault, input int phase);
    pending_fault[port] = fault;
    pending_fault_phase[port] = phase;
    while (pending_fault[port] != FAULT_NONE) #(100_000);
  endtask

  // Reset of one domain in mid-traffic, with accesses queued across its end
  task automatic reset_domain(input string name);
    logic [31:0] value;
    logic [7:0] status;
    logic [15:0] probe;
    logic [31:0] hold;
    logic [7:0] ports;
    int good_reads;
    // Icarus compares strings in a case statement wrongly, so these are ifs
    hold = 32'h8;
    probe = REG_ID;
    ports = 8'h00;
    if (name == "core") begin
      hold = 32'h1;
      probe = REG_SWAP;
      ports = 8'hFF;
    end else if (name == "left") begin
      hold = 32'h2;
      probe = link_status_address(1);
      ports = 8'h0F;
    end else if (name == "right") begin
      hold = 32'h4;
      probe = link_status_address(6);
      ports = 8'hF0;
    end
    $display("reset of the %s domain at %0t ps, step %0d", name, $time, last_egress_step);
    loosen(ports);

    if (name == "host") begin
      host.write_reg(REG_RESET, hold, status);
      #(2_000_000);
      host.purge();
      read_register(REG_ID, value, status);
      if (status != 8'h00 || value != DEVICE_ID)
        local_fail($sformatf("first access after the host reset: status %02h, ID %08h", status, value));
      return;
    end

    write_register(REG_RESET, hold, 8'h00);
    #(3_000_000);

    // Release, then probe at once and keep probing
    write_register(REG_RESET, 32'h0, 8'h00);
    good_reads = 0;
    for (int i = 0; i < 20 && good_reads < 3; i++) begin
      read_register(probe, value, status);
      if (status == 8'h00) good_reads++;
      else if (status != 8'h02) local_fail($sformatf("access after the %s reset: status %02h", name, status));
    end
    if (good_reads < 3) local_fail($sformatf("%s domain registers unreachable after its reset", name));

    wait_all_valid(600);
    tighten(ports);
  endtask

  // Link settings: lane phases needing taps across the whole sweep, bit
  // offsets between lanes, port skew within the 85 ns alignment rule
  task automatic set_links();
    longint phase_ps [16];
    phase_ps = '{300, 700, 1100, 1500, 1800, 400, 1950, 50, 950, 1250, 620, 1710, 180, 1380, 860, 1560};
    for (int p = 0; p < PORTS; p++) begin
      lane_offset_ps[p][0] = phase_ps[2 * p];
      lane_offset_ps[p][1] = phase_ps[2 * p + 1] + ((p % 3) * 2000);
      port_skew_ps[p] = ((p * 37) % 23) * 1000;
    end
    drift_amplitude_ps = 150;
    drift_period_ps = 300_000_000;
  endtask

  // Crossbar requests per bank, counted on the held request registers
  int bank_requests_seen [9];
  int coverage_required = 0;
  int skew_collisions_required = 0;

`ifndef NX_TOP_MODEL
  always @(posedge dut.clk_core) begin
    int count;
    int most;
    logic [PORTS*32-1:0] rows;
    most = 0;
    rows = dut.core.engine.xbar.request_bank;
    for (int b = 0; b < 32; b++) begin
      count = 0;
      for (int e = 0; e < PORTS; e++) if (rows[e * 32 + b]) count++;
      if (count > 1) bank_requests_seen[count]++;
    end
  end
`endif

  // Copy tail log for the compiler model check
`ifndef NX_TOP_MODEL
  tail_monitor tail (
    .clk_core       (dut.clk_core),
    .rst_core       (dut.rst_core),
    .arrived        (dut.core.arrived),
    .header_edge    ({dut.core.tracker[7].port.header_edge, dut.core.tracker[6].port.header_edge,
                      dut.core.tracker[5].port.header_edge, dut.core.tracker[4].port.header_edge,
                      dut.core.tracker[3].port.header_edge, dut.core.tracker[2].port.header_edge,
                      dut.core.tracker[1].port.header_edge, dut.core.tracker[0].port.header_edge}),
    .header_base    (dut.core.rx_header_base),
    .end_edge       ({dut.core.tracker[7].port.end_edge, dut.core.tracker[6].port.end_edge,
                      dut.core.tracker[5].port.end_edge, dut.core.tracker[4].port.end_edge,
                      dut.core.tracker[3].port.end_edge, dut.core.tracker[2].port.end_edge,
                      dut.core.tracker[1].port.end_edge, dut.core.tracker[0].port.end_edge}),
    .start          (dut.core.start),
    .start_expand   (dut.core.start_expand),
    .start_phase    (dut.core.start_phase),
    .start_half     (dut.core.start_half),
    .start_region   (dut.core.start_region),
    .start_base     (dut.core.start_base),
    .context_length ({dut.core.sequencer.context_length[3], dut.core.sequencer.context_length[2],
                      dut.core.sequencer.context_length[1], dut.core.sequencer.context_length[0]}),
    .stall          (dut.core.engine.stall),
    .done           (dut.core.done),
    .egress_wr_en   (dut.core.egress_wr_en),
    .egress_wr_addr (dut.core.egress_wr_addr),
    .egress_wr_data (dut.core.egress_wr_data),
    .retire         (dut.core.sequencer.retire),
    .publish        (dut.core.sequencer.publish),
    .acquire        (dut.core.sequencer.acquire_now),
    .head_region    (dut.core.sequencer.head[1:0]),
    .head_late      (dut.core.sequencer.late[dut.core.sequencer.head[1:0]]),
    .head_mask      (dut.core.sequencer.head_valid_mask),
    .region_free    (dut.core.sequencer.region_free),
    .clear_start    (dut.core.clear_start),
    .clear_region   (dut.core.clear_region),
    .clear_busy     (dut.core.clear_busy)
  );
`endif

  // Step, program and frame-count scenarios
  localparam logic [15:0] REG_EXPECTED = 16'h1002;
  localparam logic [15:0] REG_STEPS = 16'h1010;
  localparam logic [15:0] REG_LATE_STEPS = 16'h1011;
  localparam logic [15:0] REG_PARITY_STEPS = 16'h1012;
  localparam logic [15:0] REG_STALL_CYCLES = 16'h1013;
  localparam int PORT_FRAMES = 0;
  localparam int PORT_CRC_ERRORS = 1;
  localparam int PORT_FLUSHES = 2;
  localparam int PORT_DROPS = 3;

  function automatic logic [15:0] port_counter_address(input int port, input int counter);
    return 16'h1100 + 16'(4 * port + counter);
  endfunction

  function automatic logic step_scenario(input string name);
    return name == "parity" || name == "late_step" || name == "mixed_lengths" || name == "swap_skew" ||
           name == "swap_skew_80" || name == "frames_extra" || name == "frames_short" || name == "frames_slip2" ||
           name == "frames_extra_last";
  endfunction

  function automatic logic [15:0] count_errors_address(input int port);
    return 16'h1180 + 16'(port);
  endfunction

  task automatic read_counter(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    read_register(address, value, status);
    if (status != 8'h00) local_fail($sformatf("read %04h: status %02h", address, status));
  endtask

  // Oldest unpublished step at the given phase, polled through EXPECTED
  task automatic wait_expected_phase(input int phase, output int cycle);
    logic [31:0] value;
    longint deadline;
    deadline = now() + 200_000_000;
    cycle = -1;
    while (now() < deadline) begin
      read_counter(REG_EXPECTED, value);
      if (int'(value[27:24]) == phase) begin
        cycle = int'(value[23:0]);
        $display("EXPECTED reads cycle %0d phase %0d at %0t ps", cycle, phase, $time);
        return;
      end
    end
    local_fail($sformatf("EXPECTED never showed phase %0d", phase));
  endtask

  task automatic setup_step_scenario();
    int number;
    if (scenario == "parity") plant_parity(0, 3, 1, 0);
    if (scenario == "late_step") allow_late = 1'b1;
    if (scenario == "swap_skew" || scenario == "swap_skew_80") begin
      for (int p = 0; p < PORTS; p++) port_skew_ps[p] = 0;
      port_skew_ps[7] = 200_000;
      if ($value$plusargs("lag_ps=%d", number)) port_skew_ps[7] = number;

      // Beyond about 180 ns a frame is always outside the skew window
      if (port_skew_ps[7] > 180_000) ports_out_of_time[7] = 1'b1;
      require_single_program = 1'b1;
    end

    // Room between steps for two repeated frames
    if (scenario == "frames_extra" || scenario == "frames_short" || scenario == "frames_slip2" ||
        scenario == "frames_extra_last") begin
      strict_frame_count = 1'b1;
      extra_gap_words = 2 * (program_length[0][0] + 3) + 8;
    end
  endtask

  // Bad word in phase 1 of expander 3, then the same program reloaded clean
  task automatic run_parity();
    logic [31:0] active_count;
    logic [31:0] swapped_count;
    logic [31:0] final_count;
    int flagged;
    wait_steps(12);
    read_counter(REG_PARITY_STEPS, active_count);
    $display("PARITY_STEPS %0d with the planted word active, %0d flagged steps seen", active_count, parity_steps_seen);
    if (parity_steps_seen < 4) local_fail($sformatf("only %0d steps carried the parity flag", parity_steps_seen));
    if (active_count == 0) local_fail("PARITY_STEPS reads 0 with a bad word in the active program");

    load_program(1);
    open_swap_window();
    write_register(REG_SWAP, 32'h1, 8'h00);
    wait_swap_done(100);
    close_swap_window();
    wait_steps(8);
    read_counter(REG_PARITY_STEPS, swapped_count);
    flagged = parity_steps_seen;
    wait_steps(12);
    read_counter(REG_PARITY_STEPS, final_count);
    $display("PARITY_STEPS %0d and %0d after the swap, %0d flagged steps seen", swapped_count, final_count, parity_steps_seen);
    if (parity_steps_seen != flagged) local_fail("steps still flagged after the clean program came in");
    if (final_count != swapped_count) local_fail("PARITY_STEPS still counts after the clean program came in");
    if (final_count != 32'(parity_steps_seen))
      local_fail($sformatf("PARITY_STEPS reads %0d, the egress frames flagged %0d steps", final_count, parity_steps_seen));
  endtask

  // Collisions forced on the crossbar near the end of one step's frames
  logic force_collisions = 1'b0;
  int late_target = -1;
  int late_watch_writes = 0;

`ifndef NX_TOP_MODEL
  always @(posedge force_collisions) begin
    force dut.core.engine.xbar.offer_side_collide = 2'b11;
    force dut.core.engine.xbar.losers_collide = 1'b1;
  end

  always @(negedge force_collisions) begin
    release dut.core.engine.xbar.offer_side_collide;
    release dut.core.engine.xbar.losers_collide;
  end

  // Writes of the watched slot's value in the late step. The value belongs to that
  // step alone, so any write of it lands in the late step's region.
  always @(posedge dut.clk_core) begin
    int r;
    int phase;
    int source;
    int slot;
    int bank;
    logic [31:0] enables;
    logic [32 * 36 - 1:0] words;
    logic [35:0] word;
    if (late_target >= 0 && watch_port >= 0 && plan_id[ring(late_target)] == late_target) begin
      r = ring(late_target);
      phase = plan_phase[r];
      if (source_named[0][phase][watch_port][watch_slot]) begin
        source = source_port[0][phase][watch_port][watch_slot];
        slot = source_slot[0][phase][watch_port][watch_slot];
        enables = dut.core.engine.xbar.egress_wr_en;
        words = dut.core.engine.xbar.egress_wr_data;
        bank = 4 * watch_port + watch_slot % 4;
        word = words[36 * bank +: 36];
        if (ingress_sent[r][source] && enables[bank] && word[35] && word[31:0] == ingress_value[r][source][slot])
          late_watch_writes++;
      end
    end
  end
`endif

  task automatic run_late_step();
    logic [31:0] late_before;
    logic [31:0] late_after;
    logic [31:0] stall_before;
    logic [31:0] stall_after;
    int cycle;
    int r;
    int forced_cycles;
    longint skew;
    longint end_ps;
    longint on_ps;
    longint off_ps;
    wait_steps(8);
    load_program(1);
    read_counter(REG_LATE_STEPS, late_before);
    read_counter(REG_STALL_CYCLES, stall_before);

    // Swap lands at the next phase 0; the step before it goes late
    wait_expected_phase(1, cycle);
    open_swap_window();
    write_register(REG_SWAP, 32'h1, 8'h00);
    late_target = find_step(cycle, 1) + 2;
    ensure_planned(late_target);
    r = ring(late_target);
    skew = 0;
    for (int p = 0; p < PORTS; p++) if (port_skew_ps[p] > skew) skew = port_skew_ps[p];
    end_ps = (plan_start_word[r] + plan_length[r] + 3) * WORD_PS + skew;
    on_ps = end_ps - 40 * WORD_PS;
    off_ps = end_ps + 850_000;
    if (plan_phase[r] != 3 || on_ps < now())
      local_fail($sformatf("step %0d (phase %0d) cannot be made late from %0t ps", late_target,
                           plan_phase[r], $time));
    #(on_ps - now());
    force_collisions = 1'b1;
    #(off_ps - now());
    force_collisions = 1'b0;
    forced_cycles = int'((off_ps - on_ps) / 10_667);
    $display("collisions forced on step %0d from %0t to %0t ps (%0d core cycles)", late_target,
             on_ps, off_ps, forced_cycles);

    wait_swap_done(100);
    close_swap_window();
    while (last_egress_step < late_target + 8 && now() < off_ps + 200_000_000) #(1_000_000);
    read_counter(REG_LATE_STEPS, late_after);
    read_counter(REG_STALL_CYCLES, stall_after);
    $display("LATE_STEPS %0d to %0d, STALL_CYCLES %0d to %0d", late_before, late_after, stall_before, stall_after);
    $display("late step's slot %0d of port %0d written %0d times before the abort", watch_slot, watch_port,
             late_watch_writes);

    if (late_steps_seen != 1 || first_late_step != late_target)
      local_fail($sformatf("%0d late steps seen, first %0d, expected exactly step %0d", late_steps_seen,
                           first_late_step, late_target));
    if (late_after - late_before != 32'd1)
      local_fail($sformatf("LATE_STEPS went from %0d to %0d, expected one more", late_before, late_after));
    if (stall_after - stall_before < 32'(forced_cycles - 2))
      local_fail($sformatf("STALL_CYCLES grew by %0d over %0d forced cycles", stall_after - stall_before,
                           forced_cycles));
    if (late_watch_writes == 0)
      local_fail("the late step never wrote the watched slot, so the check four steps later proves nothing");
    r = ring(late_target + 4);
    if (step_programs[r] != 2'b10)
      local_fail($sformatf("step %0d ran program %b, not the one without slot %0d", late_target + 4,
                           step_programs[r], watch_slot));
    else if (!watch_seen[r] || watch_value[r] != 32'h0)
      local_fail($sformatf("step %0d slot %0d of port %0d holds %08h, expected zero", late_target + 4,
                           watch_slot, watch_port, watch_value[r]));
  endtask

  // Partners and image change program and lengths at one cycle boundary
  task automatic run_mixed_lengths();
    int cycle;
    int last;
    int counts [PROGRAMS];
    wait_steps(8);
    load_program(1);
    wait_expected_phase(1, cycle);
    last = planned_steps - 1;
    if (plan_cycle[ring(last)] > cycle)
      local_fail($sformatf("step %0d of cycle %0d already planned", last, plan_cycle[ring(last)]));
    program_switch_cycle = cycle + 1;
    write_register(REG_SWAP, 32'h1, 8'h00);
    wait_swap_done(100);
    wait_steps(12);
    counts = '{0, 0};
    for (int s = settle_step; s <= last_egress_step; s++) begin
      if (plan_id[ring(s)] != s || !egress_mask_known[ring(s)]) continue;
      if (step_programs[ring(s)] == 2'b01) counts[0]++;
      if (step_programs[ring(s)] == 2'b10) counts[1]++;
    end
    $display("steps sent on the first program %0d, on the second %0d, switch at cycle %0d", counts[0],
             counts[1], program_switch_cycle);
    if (counts[0] < program_phases[0] || counts[1] < 2 * program_phases[1])
      local_fail("each program must run at least one whole cycle");
  endtask

  // One port far behind the others across a swap, P = 1
  task automatic run_swap_skew();
    logic [31:0] steps [2];
    logic [31:0] drops [2];
    logic [31:0] drops_first [2];
    read_counter(REG_STEPS, steps[0]);
    read_counter(port_counter_address(7, PORT_DROPS), drops[0]);
    read_counter(port_counter_address(0, PORT_DROPS), drops_first[0]);
    wait_steps(6);
    load_program(1);
    open_swap_window();
    write_register(REG_SWAP, 32'h1, 8'h00);
    wait_swap_done(100);
    close_swap_window();
    wait_steps(8);
    read_counter(REG_STEPS, steps[1]);
    read_counter(port_counter_address(7, PORT_DROPS), drops[1]);
    read_counter(port_counter_address(0, PORT_DROPS), drops_first[1]);
    $display("STEPS %0d to %0d, DROPS(7) %0d to %0d, DROPS(0) %0d to %0d", steps[0], steps[1], drops[0],
             drops[1], drops_first[0], drops_first[1]);
    if (drops_first[1] != drops_first[0]) local_fail("port 0 dropped frames");
    if (ports_out_of_time[7] && (drops[1] - drops[0] + 1 < steps[1] - steps[0] ||
                                 drops[1] - drops[0] > steps[1] - steps[0] + 1))
      local_fail("DROPS(7) does not count every step");
    if (!ports_out_of_time[7] && drops[1] != drops[0]) local_fail("port 7 dropped frames inside the skew window");
  endtask

  // One port's frame count wrong in one cycle, at phase 1, and its counters
  logic [31:0] port_counters [2][PORTS][3];

  task automatic read_port_counters(input int set);
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++) begin
      read_counter(count_errors_address(p), value);
      port_counters[set][p][0] = value;
      read_counter(port_counter_address(p, PORT_FLUSHES), value);
      port_counters[set][p][1] = value;
      read_counter(port_counter_address(p, PORT_DROPS), value);
      port_counters[set][p][2] = value;
    end
  endtask

  task automatic run_frame_count(input int fault, input int drops);
    int port;
    string names [3];
    int expected;
    port = 5;
    names = '{"COUNT_ERRORS", "FLUSHES", "DROPS"};
    wait_steps(8);
    read_port_counters(0);
    // A repeat of the last phase is discarded at the next cycle's phase-0 step and counted
    // in the cycle it names
    inject(port, fault, (scenario == "frames_extra_last") ? program_phases[0] - 1 : 1);
    wait_steps(3 * program_phases[0]);
    read_port_counters(1);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 3; k++) begin
        expected = (p != port) ? 0 : (k == 2) ? drops : 1;
        if (port_counters[1][p][k] - port_counters[0][p][k] != 32'(expected))
          local_fail($sformatf("%s(%0d) went from %0d to %0d, expected %0d more", names[k], p, port_counters[0][p][k],
                               port_counters[1][p][k], expected));
      end
    end
    $display("port %0d COUNT_ERRORS %0d to %0d, FLUSHES %0d to %0d, DROPS %0d to %0d", port, port_counters[0][port][0],
             port_counters[1][port][0], port_counters[0][port][1], port_counters[1][port][1], port_counters[0][port][2], port_counters[1][port][2]);
  endtask

  task automatic run_step_scenario();
    if (scenario == "parity") run_parity();
    if (scenario == "late_step") run_late_step();
    if (scenario == "mixed_lengths") run_mixed_lengths();
    if (scenario == "swap_skew" || scenario == "swap_skew_80") run_swap_skew();
    if (scenario == "frames_extra" || scenario == "frames_extra_last") run_frame_count(FAULT_EXTRA, 0);
    if (scenario == "frames_short") run_frame_count(FAULT_MISSING, 1);
    if (scenario == "frames_slip2") run_frame_count(FAULT_EXTRA2, 0);
  endtask

  // Hold limit. The probe counts the leaves of the counted ports from one expected step
  // and takes the core cycle of the leave that made their majority and of the step's close.
  localparam int HOLD_LIMIT_CYCLES = 20;
  int hold_limit_cycles = HOLD_LIMIT_CYCLES;
  logic hold_armed = 1'b0;
  logic [27:0] hold_label;
  logic [7:0] hold_counted;
  logic [7:0] hold_leavers;
  int hold_majority;
  int hold_leaves;
  longint hold_leave_cycle [PORTS];
  longint hold_majority_cycle;
  longint hold_close_cycle;
  longint core_cycles = 0;

`ifndef NX_TOP_MODEL
  logic [7:0] probe_leave;
  logic [15:0] probe_attach_entry;
  logic [3:0] probe_closing;
  logic [3:0] probe_expect;
  logic [4 * 28 - 1:0] probe_label;

  for (genvar p = 0; p < PORTS; p++) begin : gen_hold_port
    assign probe_attach_entry[2 * p +: 2] = dut.core.sequencer.attach_step[p][1:0];
  end

  for (genvar r = 0; r < 4; r++) begin : gen_hold_entry
    assign probe_label[28 * r +: 28] = {dut.core.sequencer.context_phase[r], dut.core.sequencer.context_cycle[r]};
  end

  assign probe_leave = dut.core.sequencer.ahead_now | dut.core.sequencer.missing_now;
  assign probe_closing = dut.core.sequencer.closing;
  assign probe_expect = dut.core.sequencer.context_expect;

  always @(posedge dut.clk_core) core_cycles++;

  // Sampled between edges, once the sequencer's registers have settled
  always @(negedge dut.clk_core) begin
    int entry;
    if (hold_armed && !dut.rst_core) begin
      for (int p = 0; p < PORTS; p++) begin
        entry = int'(probe_attach_entry[2 * p +: 2]);
        if (probe_leave[p] && hold_counted[p] && !hold_leavers[p] && probe_expect[entry] &&
            probe_label[28 * entry +: 28] == hold_label) begin
          hold_leavers[p] = 1'b1;
          hold_leave_cycle[hold_leaves] = core_cycles;
          hold_leaves++;
          if (hold_leaves == hold_majority) hold_majority_cycle = core_cycles;
        end
      end
      for (int r = 0; r < 4; r++)
        if (probe_closing[r] && probe_expect[r] && probe_label[28 * r +: 28] == hold_label && hold_close_cycle < 0)
          hold_close_cycle = core_cycles;
    end
  end
`endif

  // Counter events as the sequencer gives them to the core registers: flushes, drops and
  // count errors, one per core cycle asserted
  int event_total [PORTS][3];

  initial for (int p = 0; p < PORTS; p++) for (int k = 0; k < 3; k++) event_total[p][k] = 0;

`ifndef NX_TOP_MODEL
  always @(negedge dut.clk_core) begin
    if (!dut.rst_core) begin
      for (int p = 0; p < PORTS; p++) begin
        if (dut.core.sequencer.event_flush[p]) event_total[p][0]++;
        if (dut.core.sequencer.event_drop[p]) event_total[p][1]++;
        if (dut.core.sequencer.event_count_error[p]) event_total[p][2]++;
      end
    end
  end
`endif

  // Middle of a step's frames, where no frame starts or ends
  task automatic wait_mid_frame(input int step);
    longint t;
    while (planned_steps <= step) #(100_000);
    t = (plan_start_word[ring(step)] + (plan_length[ring(step)] + 3) / 2) * WORD_PS;
    if (t < now()) local_fail($sformatf("the middle of step %0d has passed", step));
    else #(t - now());
  endtask

  function automatic int count_ports(input logic [7:0] ports);
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++) if (ports[p]) total++;
    return total;
  endfunction

  // Watch one step that is planned but whose frames have not ended yet
  task automatic arm_hold(input int step, input logic [7:0] counted);
    void'($value$plusargs("hold_limit_cycles=%d", hold_limit_cycles));
    while (planned_steps <= step) #(100_000);
    hold_label = {4'(plan_phase[ring(step)]), 24'(plan_cycle[ring(step)])};
    hold_counted = counted;
    hold_leavers = 8'h00;
    hold_majority = count_ports(counted) / 2 + 1;
    hold_leaves = 0;
    hold_majority_cycle = -1;
    hold_close_cycle = -1;
    hold_armed = 1'b1;
    $display("hold limit watched on step %0d (cycle %0d phase %0d), majority %0d of %0d counted ports %02h", step,
             plan_cycle[ring(step)], plan_phase[ring(step)], hold_majority, count_ports(counted), counted);
  endtask

  task automatic check_hold(input int step);
`ifdef NX_TOP_MODEL
    local_fail("the hold limit probe needs the RTL hierarchy");
`else
    hold_armed = 1'b0;
    if (hold_majority_cycle < 0) begin
      local_fail($sformatf("step %0d: %0d of the counted ports %02h left it, %0d make the majority", step,
                           hold_leaves, hold_counted, hold_majority));
    end else if (hold_close_cycle < 0) begin
      local_fail($sformatf("step %0d never closed after its majority left", step));
    end else begin
      for (int i = 0; i < hold_leaves; i++)
        $display("step %0d: leave %0d at core cycle %0d, %0d before the close", step, i + 1, hold_leave_cycle[i],
                 hold_close_cycle - hold_leave_cycle[i]);
      $display("step %0d: leave %0d of %0d at core cycle %0d, close at %0d, %0d cycles later", step,
               hold_majority, hold_leaves, hold_majority_cycle, hold_close_cycle,
               hold_close_cycle - hold_majority_cycle);
      if (hold_close_cycle - hold_majority_cycle != longint'(hold_limit_cycles))
        local_fail($sformatf("step %0d closed %0d core cycles after the leave that made the majority, expected %0d",
                             step, hold_close_cycle - hold_majority_cycle, hold_limit_cycles));
    end
`endif
  endtask

  // Silent ports, late and wrong-length frames, ports that restart their numbering
  localparam int SILENT_PORT = 3;
  localparam logic [7:0] MAJORITY_PORTS = 8'b0101_0111;
  localparam logic [7:0] MINORITY_PORTS = 8'b1001_0001;
  localparam int LAST_STEP = 1 << 30;

  function automatic logic sequence_scenario(input string name);
    return name == "silent_port" || name == "silent_port_gap" || name == "silent_port_first" ||
           name == "silent_port_alone" || name == "late_frames" || name == "majority_behind" ||
           name == "majority_behind_2" || name == "minority_behind" || name == "minority_behind_2";
  endfunction

  task automatic setup_sequence_scenario();
    for (int p = 0; p < PORTS; p++) egress_last_step[p] = -1;
    if (scenario == "silent_port_first" || scenario == "silent_port_alone") strict_frame_count = 1'b1;

    // Room after each frame for one that starts a whole frame late
    if (scenario == "late_frames") extra_gap_words = 2 * (program_length[0][0] + 3) + 8;

    // A gap longer than the window, so that a step closes before the next header arrives and
    // a port that comes back is not taken as ahead
    if (scenario == "silent_port_gap") extra_gap_words = 16;
    if (scenario == "majority_behind" || scenario == "majority_behind_2" || scenario == "minority_behind" ||
        scenario == "minority_behind_2")
      numbering_changes = 1'b1;
  endtask

  // Egress of every step up to the one given
  task automatic wait_egress_through(input int step);
    longint deadline;
    deadline = now() + longint'(step - last_egress_step + 40) * 10_000_000 + 200_000_000;
    while (last_egress_step < step && now() < deadline) #(500_000);
    if (last_egress_step < step)
      local_fail($sformatf("egress stopped at step %0d, waiting for step %0d", last_egress_step, step));
  endtask

  function automatic logic published(input int step);
    return plan_id[ring(step)] == step && egress_mask_known[ring(step)];
  endfunction

  task automatic show_steps(input int first, input int last);
    int r;
    for (int s = first; s <= last; s++) begin
      r = ring(s);
      if (published(s))
        $display("step %0d: plan cycle %0d phase %0d, sent as cycle %0d phase %0d, mask %02h", s, plan_cycle[r],
                 plan_phase[r], egress_label[r][23:0], egress_label[r][27:24], egress_mask[r]);
      else
        $display("step %0d: plan cycle %0d phase %0d, not published", s, plan_cycle[r], plan_phase[r]);
    end
  endtask

  // Published steps with their valid mask over a range of steps, bits of the given ports
  task automatic expect_mask(input int first, input int last, input logic [7:0] ports, input logic [7:0] mask);
    for (int s = first; s <= last; s++) begin
      if (!published(s))
        local_fail($sformatf("step %0d not published", s));
      else if ((egress_mask[ring(s)] & ports) != (mask & ports))
        local_fail($sformatf("step %0d valid mask %02h, expected %02h on %02h", s, egress_mask[ring(s)], mask, ports));
    end
  endtask

  // Counter growth between the two reads, per port: COUNT_ERRORS, FLUSHES, DROPS. A
  // negative figure leaves that counter unchecked.
  task automatic expect_counters(input int port, input int count_errors, input int flushes, input int drops);
    string names [3];
    int expected [3];
    names = '{"COUNT_ERRORS", "FLUSHES", "DROPS"};
    expected = '{count_errors, flushes, drops};
    for (int k = 0; k < 3; k++)
      if (expected[k] >= 0 && port_counters[1][port][k] - port_counters[0][port][k] != 32'(expected[k]))
        local_fail($sformatf("%s(%0d) went from %0d to %0d, expected %0d more", names[k], port,
                             port_counters[0][port][k], port_counters[1][port][k], expected[k]));
  endtask

  task automatic show_counters(input logic [7:0] ports);
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        $display("port %0d COUNT_ERRORS +%0d, FLUSHES +%0d, DROPS +%0d", p,
                 port_counters[1][p][0] - port_counters[0][p][0], port_counters[1][p][1] - port_counters[0][p][1],
                 port_counters[1][p][2] - port_counters[0][p][2]);
  endtask

  // Port 3 sends IDLE from phase 1 of a cycle to phase 2 two cycles later, then its frames on
  // schedule. With others >= 0 every other port also sends nothing in that step of the
  // silence, counted from its first, and leaves it as ahead, so that no port can end a
  // frame in it.
  task automatic run_silent_port(input int others);
    int phases;
    int first;
    int last;
    int missed;
    int back;
    int rejoin;
    logic [7:0] others_mask;
    phases = program_phases[0];
    others_mask = ~(8'h01 << SILENT_PORT);
    wait_steps(8);
    read_port_counters(0);
    first = unplanned_step_at(planned_steps + 1, 1);
    last = first + 2 * phases + 1;
    rejoin = first + 3 * phases - 1;
    hold_fault(SILENT_PORT, FAULT_SILENT, first, last);
    missed = (others >= 0) ? first + others : -1;
    if (missed >= 0)
      for (int p = 0; p < PORTS; p++) if (others_mask[p]) hold_fault(p, FAULT_MISSING, missed, missed);
    $display("port %0d silent in steps %0d to %0d, its next phase-0 step %0d", SILENT_PORT, first, last, rejoin);
    if (missed >= 0) $display("every other port silent in step %0d", missed);

    // Port 3 counts until a step closes on a window without a frame of its own
    if (missed >= 0) arm_hold(missed, (missed == first) ? 8'hFF : others_mask);
    wait_egress_through(rejoin + phases);
    if (missed >= 0) check_hold(missed);
    read_port_counters(1);
    show_steps(first - 1, rejoin + 1);
    show_counters(8'hFF);

    expect_mask(first - 1, first - 1, 8'hFF, 8'hFF);
    expect_mask(first, rejoin - 1, ~others_mask, 8'h00);
    if (missed >= 0) begin
      back = missed + phases - plan_phase[ring(missed)];
      expect_mask(first, missed - 1, others_mask, others_mask);
      expect_mask(missed, back - 1, others_mask, 8'h00);
      expect_mask(back, rejoin - 1, others_mask, others_mask);
    end else begin
      expect_mask(first, rejoin - 1, others_mask, others_mask);
    end
    expect_mask(rejoin, rejoin + phases, 8'hFF, 8'hFF);

    // One drop per silent step, one flush, one count error in each of the three cycles
    for (int p = 0; p < PORTS; p++) begin
      if (p == SILENT_PORT) expect_counters(p, 3, 1, last - first + 1);
      else if (missed >= 0) expect_counters(p, 1, 1, 1);
      else expect_counters(p, 0, 0, 0);
    end
  endtask

  // Step of the newest planned frame of a port that carries a fault
  function automatic int faulted_step(input int port, input int fault);
    int low;
    low = (planned_steps > RING) ? planned_steps - RING : 0;
    for (int s = planned_steps - 1; s >= low; s--)
      if (plan_fault[ring(s)][port] == fault) return s;
    return -1;
  endfunction

  // In one cycle: port 2 ends its phase-1 frame 320 ns late, ports 1 and 6 send phase 2 one
  // slot short and one slot long, and port 5 starts its phase-3 frame after the step closed
  task automatic run_late_frames();
    int ports [4];
    int faults [4];
    int phases [4];
    int steps [4];
    int first;
    int last;
    int rejoin;
    ports = '{2, 1, 6, 5};
    faults = '{FAULT_LATE, FAULT_SHORT, FAULT_LONG, FAULT_VERY_LATE};
    phases = '{1, 2, 2, 3};
    wait_steps(8);
    read_port_counters(0);

    // Set while the newest planned step is at phase 0, so that all four land in the next cycle
    while (plan_phase[ring(planned_steps - 1)] != 0) #(100_000);
    for (int i = 0; i < 4; i++) begin
      pending_fault_phase[ports[i]] = phases[i];
      pending_fault[ports[i]] = faults[i];
    end
    for (int i = 0; i < 4; i++) while (pending_fault[ports[i]] != FAULT_NONE) #(100_000);
    for (int i = 0; i < 4; i++) steps[i] = faulted_step(ports[i], faults[i]);
    first = steps[0];
    last = steps[3];
    rejoin = last + 1;
    $display("late frame of port 2 at step %0d, short and long frames of ports 1 and 6 at steps %0d and %0d, very late frame of port 5 at step %0d",
             steps[0], steps[1], steps[2], steps[3]);
    if (steps[1] != first + 1 || steps[2] != first + 1 || last != first + 2)
      local_fail("the four faults did not land in one cycle");
    wait_egress_through(rejoin + program_phases[0]);
    read_port_counters(1);
    show_steps(first - 1, rejoin + 1);
    show_counters(8'hFF);

    expect_mask(first - 1, first - 1, 8'hFF, 8'hFF);
    expect_mask(first, first, 8'hFF, 8'b1111_1011);
    expect_mask(first + 1, first + 1, 8'hFF, 8'b1011_1001);
    expect_mask(last, last, 8'hFF, 8'b1001_1001);
    expect_mask(rejoin, rejoin + program_phases[0], 8'hFF, 8'hFF);

    // A frame dropped in its window and a mismatch are both attached, so their cycle's
    // count is right. The very late frame leaves its step without a frame.
    expect_counters(2, 0, 1, 1);
    expect_counters(1, 0, 1, 0);
    expect_counters(6, 0, 1, 0);
    expect_counters(5, 1, 1, 1);
    for (int p = 0; p < PORTS; p++)
      if (p != 1 && p != 2 && p != 5 && p != 6) expect_counters(p, 0, 0, 0);
  endtask

  // A header lag steps behind the step's own is stale if it is of the same cycle and an
  // earlier phase, or of the cycle before
  function automatic logic stale_header(input int step, input int lag);
    logic [27:0] header;
    header = moved_label(step, -lag);
    return (header[23:0] == 24'(plan_cycle[ring(step)]) && int'(header[27:24]) < plan_phase[ring(step)]) ||
           header[23:0] == 24'(plan_cycle[ring(step)] - 1);
  endfunction

  // Ports restart their numbering in the time of phase 2 of a cycle with the header lag
  // steps back (6, the default, gives phase 0 of the cycle before) and carry on from there.
  // As a majority they move the expectation with them. As a minority they are flushed
  // until they send the expected numbering again, at phase 1 two cycles later.
  task automatic run_renumbered(input logic majority);
    int lag;
    int phases;
    int change;
    int back;
    int rejoin;
    int resumed;
    int drops;
    int bad_cycles;
    int last_bad_cycle;
    logic [7:0] moved;
    lag = 6;
    void'($value$plusargs("restart_lag=%d", lag));
    phases = program_phases[0];
    moved = majority ? MAJORITY_PORTS : MINORITY_PORTS;
    wait_steps(8);
    read_port_counters(0);
    change = unplanned_step_at(planned_steps + 1, 2);

    if (majority) begin
      // The plan follows the five, and the other three keep the old numbering. The change
      // step is the acquisition step, and up to three steps after it go unpublished.
      restart_step = change;
      restart_lag = lag;
      acquisition_step = change;
      for (int p = 0; p < PORTS; p++) begin
        if (moved[p]) continue;
        numbering_offset[p] = lag;
        hold_fault(p, FAULT_RENUMBERED, change, LAST_STEP);
      end
      for (int p = 0; p < PORTS; p++) strict_egress[p] = 1'b0;
      while (planned_steps <= change + 3) #(100_000);
      for (int p = 0; p < PORTS; p++) strict_egress[p] = 1'b1;

      // The model flushes every port at the acquisition step only, so the next phase-0 step
      // of the new count must come after the steps that may go unpublished
      rejoin = change + phases - plan_phase[ring(change)];
      if (rejoin <= change + 3)
        local_fail($sformatf("with %0d steps back the next phase-0 step %0d may go unpublished", lag, rejoin));
      $display("ports %02h restart at step %0d, %0d steps back, their next phase-0 step %0d", moved, change, lag, rejoin);
      wait_egress_through(rejoin + phases);
      read_port_counters(1);
      show_steps(change - 1, rejoin + 1);
      show_counters(8'hFF);

      expect_mask(change - 1, change - 1, 8'hFF, 8'hFF);
      if (published(change)) local_fail($sformatf("acquisition step %0d published", change));
      resumed = change + 1;
      while (resumed < rejoin && !published(resumed)) resumed++;
      $display("publication resumed at step %0d, %0d steps after the change", resumed, resumed - change);
      expect_mask(resumed, rejoin - 1, 8'hFF, 8'h00);
      expect_mask(rejoin, rejoin + phases, 8'hFF, moved);
      // The moved ports drop the acquisition step and the next, whose record was compared
      // before the vote
      for (int p = 0; p < PORTS; p++) expect_counters(p, 0, 1, moved[p] ? 2 : 0);
    end else begin
      back = change + 2 * phases - 1;
      rejoin = back + phases - 1;
      for (int p = 0; p < PORTS; p++) begin
        if (!moved[p]) continue;
        numbering_offset[p] = -lag;
        hold_fault(p, FAULT_RENUMBERED, change, back - 1);
      end
      $display("ports %02h restart at step %0d, %0d steps back, and return at step %0d, their next phase-0 step %0d",
               moved, change, lag, back, rejoin);
      wait_egress_through(rejoin + phases);
      read_port_counters(1);
      show_steps(change - 1, rejoin + 1);
      show_counters(8'hFF);

      expect_mask(change - 1, change - 1, 8'hFF, 8'hFF);
      expect_mask(change, rejoin - 1, 8'hFF, ~moved);
      expect_mask(rejoin, rejoin + phases, 8'hFF, 8'hFF);

      // A stale record leaves its step without a frame and spoils the count of its cycle.
      // A record further behind attaches as a mismatch and keeps the count right.
      drops = 0;
      bad_cycles = 0;
      last_bad_cycle = -1;
      for (int s = change; s < back; s++) begin
        if (!stale_header(s, lag)) continue;
        drops++;
        if (plan_cycle[ring(s)] != last_bad_cycle) bad_cycles++;
        last_bad_cycle = plan_cycle[ring(s)];
      end
      for (int p = 0; p < PORTS; p++) begin
        if (moved[p]) expect_counters(p, bad_cycles, 1, drops);
        else expect_counters(p, 0, 0, 0);
      end
    end
  endtask

  task automatic run_sequence_scenario();
    if (scenario == "silent_port" || scenario == "silent_port_gap") run_silent_port(-1);
    if (scenario == "silent_port_first") run_silent_port(0);
    if (scenario == "silent_port_alone") run_silent_port(5);
    if (scenario == "late_frames") run_late_frames();
    if (scenario == "majority_behind" || scenario == "majority_behind_2") run_renumbered(1'b1);
    if (scenario == "minority_behind" || scenario == "minority_behind_2") run_renumbered(1'b0);
  endtask

  // Step rules at the specification's own cases
  localparam logic [7:0] STAYING_PORTS = 8'b0010_1001;
  localparam logic [7:0] VOTING_PORTS = 8'b0000_0111;
  localparam logic [7:0] HOLDING_PORTS = 8'b1110_0000;
  localparam int SHORT_PORT = 1;
  localparam int LONG_PORT = 6;

  function automatic logic rule_scenario(input string name);
    return name == "majority_one_behind" || name == "majority_one_ahead" || name == "hold_limit" ||
           name == "length_extremes" || name == "vote_minority";
  endfunction

  task automatic setup_rule_scenario();
    for (int p = 0; p < PORTS; p++) egress_last_step[p] = -1;
    strict_frame_count = 1'b1;
    if (scenario == "majority_one_behind" || scenario == "majority_one_ahead") numbering_changes = 1'b1;

    // Room after every frame for one of 128 slots
    if (scenario == "length_extremes") extra_gap_words = SLOTS - program_length[0][0] + 8;

    // Leaving ports 18 ns apart, so that the leave which makes the majority stands out
    if (scenario == "hold_limit")
      for (int p = 0; p < PORTS; p++) port_skew_ps[p] = HOLDING_PORTS[p] ? 0 : p * 18_000;
  endtask

  function automatic logic [27:0] plan_label(input int step);
    return {4'(plan_phase[ring(step)]), 24'(plan_cycle[ring(step)])};
  endfunction

  // Published steps must carry the plan's numbering
  task automatic expect_labels(input int first, input int last);
    for (int s = first; s <= last; s++)
      if (published(s) && egress_label[ring(s)] != plan_label(s))
        local_fail($sformatf("step %0d sent as cycle %0d phase %0d, expected cycle %0d phase %0d", s,
                             egress_label[ring(s)][23:0], egress_label[ring(s)][27:24], plan_cycle[ring(s)],
                             plan_phase[ring(s)]));
  endtask

  // Five ports move one step in the time of (c, 2), behind (lag 1) or ahead (lag -1), and
  // carry on from there, while ports 0, 3 and 5 stay on. The step expected as (c, 2)
  // acquires the five's numbering and is not published, and neither are the steps whose
  // contexts were made before the vote. Publication resumes with mask 00, and the five
  // rejoin at the first phase-0 step published.
  task automatic run_majority_step(input int lag);
    int phases;
    int change;
    int resumed;
    int rejoin;
    int last;
    int window;
    int events [PORTS][3];
    logic [7:0] moved;
    phases = program_phases[0];
    moved = ~STAYING_PORTS;
    wait_steps(8);
    read_port_counters(0);
    change = unplanned_step_at(planned_steps + 1, 2);
    restart_step = change;
    restart_lag = lag;
    acquisition_step = change;
    for (int p = 0; p < PORTS; p++) begin
      if (moved[p]) continue;
      numbering_offset[p] = lag;
      hold_fault(p, FAULT_RENUMBERED, change, LAST_STEP);
    end
    $display("ports %02h move one step %s at step %0d", moved, (lag > 0) ? "behind" : "ahead", change);

    // The model would take the five back at a phase-0 step even if it goes unpublished,
    // so their bits are checked here until they rejoin
    wait_egress_through(change - 1);
    if (expectation_step >= change) local_fail($sformatf("the model already expected step %0d", expectation_step));
    for (int p = 0; p < PORTS; p++) begin
      if (!moved[p]) continue;
      port_state[p] = PORT_LOOSE;
      port_held[p] = 1'b1;
    end

    // The acquisition step and the three after it may go unpublished
    while (planned_steps <= change + 3) #(100_000);
    for (int s = change; s <= change + 3; s++)
      for (int p = 0; p < PORTS; p++) plan_strict_egress[ring(s)][p] = 1'b0;

    last = change + 4 + 2 * phases;
    wait_egress_through(last);
    resumed = change + 1;
    while (resumed < last && !published(resumed)) resumed++;
    rejoin = resumed;
    while (rejoin < last && !(published(rejoin) && plan_phase[ring(rejoin)] == 0)) rejoin++;
    show_steps(change - 1, last);
    $display("publication resumed at step %0d, %0d after the change, ports %02h valid from step %0d, %0d after it",
             resumed, resumed - change, moved, rejoin, rejoin - change);

    expect_mask(change - 1, change - 1, 8'hFF, 8'hFF);
    if (published(change)) local_fail($sformatf("acquisition step %0d published", change));
    if (resumed - change > 4) local_fail($sformatf("publication resumed %0d steps after the change", resumed - change));
    if (rejoin - change > 3 + phases)
      local_fail($sformatf("ports %02h valid again %0d steps after the change, at most %0d", moved, rejoin - change,
                           3 + phases));
    expect_mask(resumed, rejoin - 1, 8'hFF, 8'h00);
    expect_mask(rejoin, last, 8'hFF, moved);
    expect_labels(resumed, last);
    for (int p = 0; p < PORTS; p++) begin
      if (!moved[p]) continue;
      port_held[p] = 1'b0;
      port_state[p] = PORT_VALID;
    end

    wait_steps(phases);
    read_port_counters(1);
    show_counters(8'hFF);

    // Behind, the five drop the acquisition step and the next, whose record was compared
    // before the vote. Ahead, they drop the step they left as ahead and, by early ends,
    // every step made before the vote, which are the steps that went unpublished.
    for (int p = 0; p < PORTS; p++) begin
      if (moved[p] && lag > 0) expect_counters(p, 0, 1, 2);
      if (moved[p] && lag < 0) expect_counters(p, 1, 2, resumed - change);
      if (!moved[p] && lag < 0) expect_counters(p, -1, 1, -1);
    end

    // The three in steady state over two whole cycles. One step ahead, each attaches its
    // record to the step it names and drops it by an early end, and the phase-0 frame makes
    // it live until then. One step behind, each record is stale and the port leaves every
    // step without a frame.
    window = next_unstarted_step() + 1;
    wait_mid_frame(window);
    for (int p = 0; p < PORTS; p++) for (int k = 0; k < 3; k++) events[p][k] = event_total[p][k];
    wait_mid_frame(window + 2 * phases);
    for (int p = 0; p < PORTS; p++) begin
      if (moved[p]) continue;
      for (int k = 0; k < 3; k++) events[p][k] = event_total[p][k] - events[p][k];
      $display("port %0d over steps %0d to %0d: %0d flushes, %0d drops, %0d count errors", p, window,
               window + 2 * phases - 1, events[p][0], events[p][1], events[p][2]);
      if (events[p][0] != ((lag > 0) ? 2 : 0) || events[p][1] != 2 * phases || events[p][2] != ((lag > 0) ? 0 : 2))
        local_fail($sformatf("port %0d gave %0d flushes, %0d drops and %0d count errors in two cycles, expected %0d, %0d and %0d",
                             p, events[p][0], events[p][1], events[p][2], (lag > 0) ? 2 : 0, 2 * phases,
                             (lag > 0) ? 0 : 2));
    end
  endtask

  // Every port sends nothing in the time of (c, 1), and ports 5 to 7 nothing in (c, 2)
  // either. The five others leave (c, 1) as ahead, and it closes on the hold limit.
  task automatic run_hold_limit();
    int phases;
    int first;
    int rejoin;
    phases = program_phases[0];
    wait_steps(8);
    read_port_counters(0);
    first = unplanned_step_at(planned_steps + 1, 1);
    rejoin = first + phases - 1;
    for (int p = 0; p < PORTS; p++) hold_fault(p, FAULT_MISSING, first, HOLDING_PORTS[p] ? first + 1 : first);
    $display("no frame in step %0d, none from ports %02h in step %0d either, next phase-0 step %0d", first,
             HOLDING_PORTS, first + 1, rejoin);
    arm_hold(first, 8'hFF);
    wait_egress_through(rejoin + phases);
    check_hold(first);
    read_port_counters(1);
    show_steps(first - 1, rejoin + 1);
    show_counters(8'hFF);

    expect_mask(first - 1, first - 1, 8'hFF, 8'hFF);
    expect_mask(first, rejoin - 1, 8'hFF, 8'h00);
    expect_mask(rejoin, rejoin + phases, 8'hFF, 8'hFF);
    for (int p = 0; p < PORTS; p++) expect_counters(p, 1, 1, HOLDING_PORTS[p] ? 2 : 1);
  endtask

  // In one cycle port 1 sends a frame of one slot at phase 1 and port 6 one of 128 slots at
  // phase 2, both started on time. The short frame ends first and the long one after the
  // window, and only its own port is flushed.
  task automatic run_length_extremes();
    int phases;
    int first;
    int rejoin;
    logic [7:0] short_mask;
    logic [7:0] long_mask;
    longint last_end;
    longint long_end;
    phases = program_phases[0];
    short_mask = 8'h01 << SHORT_PORT;
    long_mask = 8'h01 << LONG_PORT;
    wait_steps(8);
    read_port_counters(0);
    first = unplanned_step_at(planned_steps + 1, 1);
    rejoin = first + phases - 1;
    hold_fault(SHORT_PORT, FAULT_SHORT, first, first);
    hold_fault(LONG_PORT, FAULT_LONG, first + 1, first + 1);
    $display("port %0d sends L = %0d in step %0d, port %0d L = %0d in step %0d, against L = %0d", SHORT_PORT,
             gen_partner[SHORT_PORT].partner.short_length, first, LONG_PORT,
             gen_partner[LONG_PORT].partner.long_length, first + 1, program_length[0][1]);
    if (gen_partner[SHORT_PORT].partner.short_length != 1 || gen_partner[LONG_PORT].partner.long_length != SLOTS)
      local_fail("the partners were not given the lengths 1 and 128");
    wait_egress_through(rejoin + phases);
    read_port_counters(1);
    show_steps(first - 1, rejoin + 1);
    show_counters(8'hFF);
    last_end = 0;
    for (int p = 0; p < PORTS; p++)
      if (p != SHORT_PORT && ingress_end_ps[ring(first)][p] > last_end) last_end = ingress_end_ps[ring(first)][p];
    $display("step %0d: the frame of L = 1 ended %0d ns before the last of the others", first,
             (last_end - ingress_end_ps[ring(first)][SHORT_PORT]) / 1000);
    last_end = 0;
    for (int p = 0; p < PORTS; p++)
      if (p != LONG_PORT && ingress_end_ps[ring(first + 1)][p] > last_end) last_end = ingress_end_ps[ring(first + 1)][p];
    long_end = (plan_start_word[ring(first + 1)] + SLOTS + 3) * WORD_PS + port_skew_ps[LONG_PORT];
    $display("step %0d: the frame of L = 128 ended about %0d ns after the last of the others", first + 1,
             (long_end - last_end) / 1000);

    expect_mask(first - 1, first - 1, 8'hFF, 8'hFF);
    expect_mask(first, first, 8'hFF, ~short_mask);
    expect_mask(first + 1, rejoin - 1, 8'hFF, ~(short_mask | long_mask));
    expect_mask(rejoin, rejoin + phases, 8'hFF, 8'hFF);
    for (int p = 0; p < PORTS; p++) begin
      if (p == SHORT_PORT) expect_counters(p, 0, 1, 0);
      else if (p == LONG_PORT) expect_counters(p, 0, 1, 1);
      else expect_counters(p, 0, 0, 0);
    end
  endtask

  // Ports 0 to 2 send the same wrong cycle at (c, 1), and the other five send nothing in its
  // time. The three agreeing headers are the only ones given to the step's vote, but they
  // are not more than half of the eight counted ports, so the expectation stays.
  task automatic run_vote_minority();
    int phases;
    int first;
    int rejoin;
    phases = program_phases[0];
    wait_steps(8);
    read_port_counters(0);
    first = unplanned_step_at(planned_steps + 1, 1);
    rejoin = first + phases - 1;
    for (int p = 0; p < PORTS; p++) hold_fault(p, VOTING_PORTS[p] ? FAULT_CYCLE : FAULT_MISSING, first, first);
    $display("ports %02h send cycle + 5 in step %0d, the others nothing, next phase-0 step %0d", VOTING_PORTS, first,
             rejoin);
    wait_egress_through(rejoin + phases);
    read_port_counters(1);
    show_steps(first - 1, rejoin + 1);
    show_counters(8'hFF);

    expect_mask(first - 1, first - 1, 8'hFF, 8'hFF);
    expect_mask(first, rejoin - 1, 8'hFF, 8'h00);
    expect_mask(rejoin, rejoin + phases, 8'hFF, 8'hFF);
    expect_labels(first - 1, rejoin + phases);
    for (int p = 0; p < PORTS; p++) begin
      if (VOTING_PORTS[p]) expect_counters(p, 0, 1, 0);
      else expect_counters(p, 1, 1, 1);
    end
  endtask

  task automatic run_rule_scenario();
    if (scenario == "majority_one_behind") run_majority_step(1);
    if (scenario == "majority_one_ahead") run_majority_step(-1);
    if (scenario == "hold_limit") run_hold_limit();
    if (scenario == "length_extremes") run_length_extremes();
    if (scenario == "vote_minority") run_vote_minority();
  endtask

  // Egress wait: a step closed with no frame, on the hold limit or with every port one step
  // ahead, before a shorter phase
  localparam int WAIT_MISSED = 0;
  localparam int WAIT_HELD = 1;
  localparam int WAIT_AHEAD = 2;
  localparam int WAIT_SPAN = 8;

  // Cycles after the deadline within which a done keeps its port valid in a late step
  int edge_valid_after = 2;

  function automatic logic wait_scenario(input string name);
    return name == "wait_missed_40_8" || name == "wait_missed_128_32" || name == "wait_held_40_8" ||
           name == "wait_held_128_32" || name == "wait_ahead_40_8" || name == "wait_ahead_128_32" ||
           name == "late_mask_edge";
  endfunction

  // Zero port skew for the late mask edge, so that every list ends on its own cycle
  task automatic setup_wait_scenario();
    if (scenario == "late_mask_edge") begin
      allow_late = 1'b1;
      void'($value$plusargs("edge_valid_after=%d", edge_valid_after));
      for (int p = 0; p < PORTS; p++) port_skew_ps[p] = 0;
      drift_amplitude_ps = 0;
    end
  endtask

  // Withheld steps as tabled in the specification, Egress wait (P = 4, phase 1 long). Bit k
  // is the k-th step from (c, 1) in the image's numbering, so bit 1 is (c, 2) and bit 3 is
  // (c + 1, 0).
  function automatic logic [WAIT_SPAN-1:0] withheld_table(input int mode, input int long_length);
    return 8'b0000_0001;
  endfunction

  // Hold-limit closes and the egress due of each withheld step, from the sequencer
  int hold_closes = 0;
  int withheld_pulses = 0;
  int withheld_due [WAIT_SPAN];

`ifndef NX_TOP_MODEL
  logic hold_firing = 1'b0;
  logic [10:0] due_delayed [2];

  always @(posedge dut.clk_core) begin
    logic firing;
    firing = |(dut.core.sequencer.held & dut.core.sequencer.hold_expired);
    if (firing && !hold_firing) hold_closes++;
    hold_firing <= firing;

    // The due sum is constant while a step waits, and withheld follows it by two cycles
    due_delayed[1] <= due_delayed[0];
    due_delayed[0] <= dut.core.sequencer.egress_due;
    if (dut.core.sequencer.withheld) begin
      if (withheld_pulses < WAIT_SPAN) withheld_due[withheld_pulses] = int'(due_delayed[1]);
      withheld_pulses++;
    end
  end
`endif

  // Last ingress bit to first egress bit of a step, or -1 without ingress or egress
  function automatic longint step_latency(input int step);
    int r;
    longint last_ingress;
    longint first_egress;
    r = ring(step);
    last_ingress = 0;
    first_egress = -1;
    for (int p = 0; p < PORTS; p++) begin
      if (ingress_sent[r][p] && ingress_end_ps[r][p] > last_ingress) last_ingress = ingress_end_ps[r][p];
      if (egress_seen[r][p] && (first_egress < 0 || egress_start_ps[r][p] < first_egress))
        first_egress = egress_start_ps[r][p];
    end
    if (last_ingress == 0 || first_egress < 0) return -1;
    return first_egress - last_ingress;
  endfunction

  task automatic run_wait_scenario();
    int mode;
    int long_length;
    int first;
    int plan;
    int shift;
    int holds_before;
    int holds_expected;
    int pulses_before;
    longint limit_ps;
    int sent;
    longint latency;
    logic [WAIT_SPAN-1:0] expected;
    logic [WAIT_SPAN-1:0] seen;
    logic [31:0] late_before;
    logic [31:0] late_after;
    string label;
    mode = (scenario.substr(5, 8) == "held") ? WAIT_HELD : (scenario.substr(5, 9) == "ahead") ? WAIT_AHEAD
                                                                                              : WAIT_MISSED;
    long_length = program_length[0][1];
    expected = withheld_table(mode, long_length);
    holds_expected = (mode == WAIT_HELD) ? 1 : 0;
    limit_ps = LATENCY_LIMIT_PS;

    // Wrong expectations on request, to see each check fail
    if ($value$plusargs("wait_withheld=%b", expected))
      $display("egress wait: withheld steps expected as %b by plusarg", expected);
    if ($value$plusargs("wait_holds=%d", holds_expected))
      $display("egress wait: %0d hold-limit closes expected by plusarg", holds_expected);
    if ($value$plusargs("wait_latency_ns=%d", limit_ps)) limit_ps *= 1000;
    wait_steps(8);
    read_counter(REG_LATE_STEPS, late_before);
    holds_before = hold_closes;
    pulses_before = withheld_pulses;

    // (c, 1) and its faults, planned before any partner reaches (c, 0)
    first = unplanned_step_at(planned_steps + 2, 1);
    if (mode == WAIT_HELD) hold_fault(SILENT_PORT, FAULT_SILENT, first - 1, first + 1);
    if (mode != WAIT_AHEAD)
      for (int p = 0; p < PORTS; p++)
        if (mode == WAIT_MISSED || p != SILENT_PORT) hold_fault(p, FAULT_MISSING, first, first);
    ensure_planned(first);

    // One step ahead: (c, 2) takes the place of (c, 1) right after (c, 0), and every port
    // rejoins at the next phase-0 step
    if (mode == WAIT_AHEAD) begin
      skipped_cycle = plan_cycle[ring(first)];
      skipped_phase = 1;
      plan_phase[ring(first)] = 2;
      plan_length[ring(first)] = program_length[active_program][2];
      acquisition_step = first;
    end
    shift = (mode == WAIT_AHEAD) ? 1 : 0;
    ensure_planned(first + WAIT_SPAN);
    for (int k = shift; k < WAIT_SPAN; k++) plan_withholdable[ring(first + k - shift)] = expected[k];
    $display("egress wait: (c, 1) at step %0d, cycle %0d, L = %0d then %0d, withheld expected %b", first,
             plan_cycle[ring(first)], long_length, program_length[0][0], expected);

    wait_egress_through(first + WAIT_SPAN + 1);
    read_counter(REG_LATE_STEPS, late_after);

    // Steps from (c, 0) on, in the image's numbering
    seen = '0;
    for (int k = -1; k < WAIT_SPAN; k++) begin
      if (mode == WAIT_AHEAD && k == 0) begin
        sent = 0;
        for (int p = 0; p < PORTS; p++) sent += skipped_frames[p];
        label = $sformatf("cycle %0d phase 1, skipped by the partners", skipped_cycle);
        if (sent == 0) seen[0] = 1'b1;
        else if (sent != PORTS) local_fail($sformatf("egress frame of the skipped step on %0d of 8 ports", sent));
        $display("egress wait: %s, %s", label, sent ? "sent with mask 00" : "withheld");
        continue;
      end
      plan = first + k - ((k > 0) ? shift : 0);
      label = $sformatf("step %0d (cycle %0d phase %0d)", plan, plan_cycle[ring(plan)], plan_phase[ring(plan)]);
      if (!published(plan)) begin
        if (k >= 0) seen[k] = 1'b1;
        $display("egress wait: %s withheld", label);
        continue;
      end
      latency = step_latency(plan);
      if (latency < 0) $display("egress wait: %s mask %02h, no ingress", label, egress_mask[ring(plan)]);
      else $display("egress wait: %s mask %02h, latency %0d ns", label, egress_mask[ring(plan)], latency / 1000);
      if (latency >= limit_ps) local_fail($sformatf("%s latency %0d ns", label, latency / 1000));
    end
    for (int i = 0; i < withheld_pulses - pulses_before && pulses_before + i < WAIT_SPAN; i++)
      $display("egress wait: withheld step %0d due %0d cycles after its frame end", i, withheld_due[pulses_before + i]);
    $display("egress wait: withheld %b, expected %b, LATE_STEPS %0d to %0d, hold-limit closes %0d",
             seen, expected, late_before, late_after, hold_closes - holds_before);

    // Against the table, the counter and the close of (c, 1)
    if (seen != expected) local_fail($sformatf("steps withheld %b, expected %b", seen, expected));
    if (late_after - late_before != 32'($countones(expected)))
      local_fail($sformatf("LATE_STEPS went up by %0d, expected %0d", late_after - late_before, $countones(expected)));
`ifndef NX_TOP_MODEL
    if (withheld_pulses - pulses_before != $countones(expected))
      local_fail($sformatf("%0d steps withheld by the sequencer, expected %0d", withheld_pulses - pulses_before,
                           $countones(expected)));
    if (hold_closes - holds_before != holds_expected)
      local_fail($sformatf("%0d hold-limit closes, expected %0d", hold_closes - holds_before, holds_expected));
`endif

    // (c, 1) carries no port where it is sent, and every port is valid from (c + 1, 0) on
    if (mode != WAIT_AHEAD && !expected[0]) expect_mask(first, first, 8'hFF, 8'h00);
    for (int k = 3; k < WAIT_SPAN; k++) begin
      plan = first + k - shift;
      if (published(plan)) expect_mask(plan, plan, 8'hFF, 8'hFF);
    end
  endtask

  // Late mask edge: expanders 0 to 7 end their lists on consecutive cycles around the
  // deadline, and a port is valid in the late step exactly when its done came within two
  // cycles of the deadline (the cycle of the sequencer's late decision)
  localparam int EDGE_STEPS = 64;
  int edge_steps = 0;
  int edge_valid [16];
  int edge_cleared [16];
  logic [7:0] edge_masks [EDGE_STEPS];

`ifndef NX_TOP_MODEL
  longint edge_core_cycles = 0;
  longint deadline_at = -1;
  longint latest_end_at = -1;
  longint deadline_after_end = -1;
  longint done_at [PORTS];

  always @(posedge dut.clk_core) begin
    logic [7:0] ends;
    logic [7:0] mask;
    longint offset;
    ends = {dut.core.tracker[7].port.end_edge, dut.core.tracker[6].port.end_edge,
            dut.core.tracker[5].port.end_edge, dut.core.tracker[4].port.end_edge,
            dut.core.tracker[3].port.end_edge, dut.core.tracker[2].port.end_edge,
            dut.core.tracker[1].port.end_edge, dut.core.tracker[0].port.end_edge};
    if (scenario == "late_mask_edge" && !dut.rst_core) begin
      if (|ends) latest_end_at = edge_core_cycles;
      for (int p = 0; p < PORTS; p++) if (dut.core.done[p]) done_at[p] = edge_core_cycles;
      if (dut.core.sequencer.late_hit) begin
        deadline_at = edge_core_cycles;
        deadline_after_end = edge_core_cycles - latest_end_at;
      end
      if (dut.core.sequencer.retire && dut.core.sequencer.publish &&
          dut.core.sequencer.late[dut.core.sequencer.head[1:0]]) begin
        mask = dut.core.sequencer.head_valid_mask;
        if (edge_steps < EDGE_STEPS) edge_masks[edge_steps] = mask;
        edge_steps++;
        for (int p = 0; p < PORTS; p++) begin
          offset = done_at[p] - deadline_at;
          if (offset < -32 || offset > 32) begin
            local_fail($sformatf("late step: port %0d done %0d cycles from the deadline", p, offset));
            continue;
          end
          if (offset >= -8 && offset < 8) begin
            if (mask[p]) edge_valid[offset + 8]++;
            else edge_cleared[offset + 8]++;
          end
          if (mask[p] != (offset <= edge_valid_after))
            local_fail($sformatf("late step: port %0d done %0d cycles after the deadline, valid bit %0d", p,
                                 offset, mask[p]));
        end
        if (edge_steps <= 2)
          $display("late step at %0t ps: deadline %0d cycles after the latest frame end, mask %02h", $time,
                   deadline_after_end, mask);
      end
    end
    edge_core_cycles++;
  end
`endif

  task automatic run_late_edge();
    int late_egress;
    int compared;
    logic [7:0] egress_late_masks [EDGE_STEPS];
    wait_steps(6);
    load_program(1);
    open_swap_window();
    write_register(REG_SWAP, 32'h1, 8'h00);
    wait_swap_done(100);
    close_swap_window();
    wait_steps(12);

    for (int k = 0; k < 16; k++)
      if (edge_valid[k] + edge_cleared[k] > 0)
        $display("late mask edge: done %0d cycles after the deadline, %0d ports valid, %0d cleared", k - 8,
                 edge_valid[k], edge_cleared[k]);
    if (edge_valid[1 + 8] == 0 || edge_valid[2 + 8] == 0 || edge_cleared[3 + 8] == 0)
      local_fail("no late step had ports done 1 and 2 cycles after the deadline and one 3 cycles after");

    // The masks at the pins follow the sequencer's, late step by late step
    late_egress = 0;
    for (int s = settle_step; s <= last_egress_step; s++)
      if (published(s) && step_late[ring(s)]) begin
        if (late_egress < EDGE_STEPS) egress_late_masks[late_egress] = egress_mask[ring(s)];
        late_egress++;
      end
    compared = (late_egress < edge_steps) ? late_egress : edge_steps;
    if (compared > EDGE_STEPS) compared = EDGE_STEPS;
    $display("late mask edge: %0d late steps decided, %0d late egress steps, %0d compared", edge_steps,
             late_egress, compared);
    if (compared < 8) local_fail($sformatf("only %0d late steps compared", compared));
    for (int i = 0; i < compared; i++)
      if (egress_late_masks[i] != edge_masks[i])
        local_fail($sformatf("late step %0d: egress mask %02h, sequencer mask %02h", i, egress_late_masks[i],
                             edge_masks[i]));
  endtask

  // Scenarios
  int watch_required = 0;
  real required_rate = 0.0;

  // Collisions from a hand-ordered program, backlog at the per-port limit, one slot per frame
  localparam int COLLIDE_LATE_PHASE = 2;
  localparam logic [7:0] COLLIDE_COMPLETE = 8'h0F;
  int late_phase_writes [RING];
  int stale_writes [RING];

  function automatic logic load_scenario(input string name);
    return name == "collide_program" || name == "collide_dense" || name == "backlog_handover" ||
           name == "backlog_start" || name == "l1_full_rate" || name == "l2_full_rate";
  endfunction

  task automatic setup_load_scenario();
    for (int s = 0; s < RING; s++) begin
      late_phase_writes[s] = 0;
      stale_writes[s] = 0;
    end
    if (scenario == "collide_program") begin
      for (int p = 0; p < PORTS; p++) port_skew_ps[p] = 0;
      allow_late = 1'b1;
    end
    if (scenario == "collide_dense") required_rate = 244.0e6;
    if (scenario == "l1_full_rate") required_rate = 62.4e6;
    if (scenario == "l2_full_rate") required_rate = 99.9e6;
  endtask

`ifndef NX_TOP_MODEL
  // Copies that a step of the late phase wrote. Every step has its own slot values, so a
  // value names its step. The slots that the phase four steps later does not name must
  // then go out as zero, which the reference model checks.
  always @(posedge dut.clk_core) begin
    logic [32 * 36 - 1:0] words;
    logic [32 * 9 - 1:0] addresses;
    logic [31:0] enables;
    logic [35:0] word;
    int port;
    int slot;
    int source;
    int r;
    if (scenario == "collide_program" && programs_loaded > 0) begin
      enables = dut.core.engine.xbar.egress_wr_en;
      words = dut.core.engine.xbar.egress_wr_data;
      addresses = dut.core.engine.xbar.egress_wr_addr;
      for (int bank = 0; bank < 32; bank++) begin
        word = words[36 * bank +: 36];
        if (!enables[bank] || !word[35]) continue;
        port = bank / 4;
        slot = 4 * int'(addresses[9 * bank +: 5]) + bank % 4;
        if (!source_named[0][COLLIDE_LATE_PHASE][port][slot]) continue;
        source = source_port[0][COLLIDE_LATE_PHASE][port][slot];
        if (source != int'(word[34:32])) continue;
        for (int s = planned_steps - 1; s >= 0 && s >= planned_steps - 8; s--) begin
          r = ring(s);
          if (plan_id[r] != s || plan_phase[r] != COLLIDE_LATE_PHASE || !ingress_sent[r][source]) continue;
          if (word[31:0] != ingress_value[r][source][source_slot[0][COLLIDE_LATE_PHASE][port][slot]]) continue;
          late_phase_writes[r]++;
          if (!source_named[0][(COLLIDE_LATE_PHASE + 4) % program_phases[0]][port][slot]) stale_writes[r]++;
        end
      end
    end
  end
`endif

  // Every step of the late phase is late, with exactly the ports that finished in the mask,
  // and the step four later is valid on every port, so its unnamed slots were checked as zero
  task automatic finish_collide_program();
    int r;
    int late_checked;
    int stale_total;
    late_checked = 0;
    stale_total = 0;
    for (int s = settle_step; s + 4 < last_egress_step && s >= 0; s++) begin
      r = ring(s);
      if (plan_id[r] != s || !egress_mask_known[r]) begin
        local_fail($sformatf("step %0d was not sent", s));
        continue;
      end
      if (plan_phase[r] != COLLIDE_LATE_PHASE) begin
        if (step_late[r]) local_fail($sformatf("step %0d (phase %0d) sent late", s, plan_phase[r]));
        continue;
      end
      if (!step_late[r]) begin
        local_fail($sformatf("step %0d of the late phase made its deadline", s));
        continue;
      end
      if (egress_mask[r] != COLLIDE_COMPLETE)
        local_fail($sformatf("late step %0d valid mask %02h, expected %02h", s, egress_mask[r], COLLIDE_COMPLETE));
      if (stale_writes[r] == 0)
        local_fail($sformatf("late step %0d wrote no slot that step %0d leaves unnamed", s, s + 4));
      if (plan_id[ring(s + 4)] != s + 4 || !egress_mask_known[ring(s + 4)] || step_late[ring(s + 4)] ||
          egress_mask[ring(s + 4)] != 8'hFF)
        local_fail($sformatf("step %0d, four after the late step %0d, was not sent valid on every port", s + 4, s));
      late_checked++;
      stale_total += stale_writes[r];
      if (late_checked <= 3)
        $display("late step %0d: %0d copies written before the abort, %0d of them on slots that step %0d leaves unnamed",
                 s, late_phase_writes[r], stale_writes[r], s + 4);
    end
    $display("late steps checked %0d, stale slots written by them %0d", late_checked, stale_total);
    if (late_checked < 8) local_fail($sformatf("only %0d late steps checked, at least 8 needed", late_checked));
  endtask

  // The program at the limit comes in by a swap, away from the late start after an
  // acquisition. The request goes out at a frame start, because a renamed context clears
  // its region again, and a clear that ends after the header delays every later step.
  task automatic run_load_scenario();
    int step;
    longint request_ps;
    if (scenario == "backlog_handover") begin
      wait_steps(6);
      load_program(1);
      step = next_unstarted_step() + 1;
      ensure_planned(step);
      request_ps = plan_start_word[ring(step)] * WORD_PS;
      while (now() < request_ps) #(1_000);
      $display("swap requested at %0t ps, the start of step %0d", $time, step);
      open_swap_window();
      write_register(REG_SWAP, 32'h1, 8'h00);
      wait_swap_done(100);
      close_swap_window();
    end
  endtask

  task automatic finish_load_scenario();
    if (scenario == "collide_program") finish_collide_program();
    if (scenario == "l1_full_rate" || scenario == "l2_full_rate") begin
      $display("L = %0d: %0d steps timed, %0d non-zero slots checked", program_length[0][0], latency_steps,
               nonzero_slots_checked);
      if (latency_steps < steps_after_settle)
        local_fail($sformatf("only %0d steps timed, %0d expected", latency_steps, steps_after_settle));
      if (nonzero_slots_checked < PORTS * program_length[0][0] * steps_after_settle)
        local_fail($sformatf("only %0d non-zero slots checked", nonzero_slots_checked));
    end
  endtask

  // Handover to a scenario task's own initial block
  int   group_start = 0;
  logic group_done = 1'b0;

  task automatic run_group(input int group);
    group_start = group;
    wait (group_done);
  endtask

  initial begin
    logic [31:0] value;
    logic [7:0] status;
    string name;
    int number;

    // Package variables take their declared values at time 0 in an order of
    // the simulator's choosing, so the setup waits until they have.
    #(1);
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("steps=%d", steps_after_settle));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    if ($value$plusargs("program_a=%s", name)) program_file[0] = name;
    else program_file[0] = "";
    if ($value$plusargs("program_b=%s", name)) program_file[1] = name;
    else program_file[1] = "";
    if ($value$plusargs("watch_port=%d", number)) watch_port = number;
    if ($value$plusargs("watch_slot=%d", number)) watch_slot = number;
    if ($value$plusargs("first_phase=%d", number)) first_phase = number;
    if ($test$plusargs("require_bank_coverage")) coverage_required = 1;
    $display("scenario %s", scenario);

    reset_model();
    set_links();
    check_crc();
    if (program_file[0] == "") local_fail("no program image given (+program_a)");
    else read_program(0, program_file[0]);
    if (program_file[1] != "") read_program(1, program_file[1]);

    if (scenario == "skew_collide") begin
      for (int p = 0; p < PORTS; p++) port_skew_ps[p] = 0;
      port_skew_ps[1] = 17_000;
      if ($value$plusargs("skew_ps=%d", number)) port_skew_ps[1] = number;
`ifndef NX_TOP_MODEL
      skew_collisions_required = 1;
`endif
    end
    if (scenario == "collisions") begin
      for (int p = 0; p < PORTS; p++) port_skew_ps[p] = 0;
`ifndef NX_TOP_MODEL
      coverage_required = 1;
`endif
    end
    if (scenario == "full_rate" || scenario == "last_slot") required_rate = 244.0e6;
    if (step_scenario(scenario)) setup_step_scenario();
    if (load_scenario(scenario)) setup_load_scenario();
    if (sequence_scenario(scenario)) setup_sequence_scenario();
    if (rule_scenario(scenario)) setup_rule_scenario();
    if (recovery_scenario(scenario)) setup_recovery_scenario();
    if (wait_scenario(scenario)) setup_wait_scenario();
    if (step_case_scenario(scenario)) setup_step_case_scenario();

    // Board reset, then the host port. The reset needs an edge after time zero, or Icarus
    // never applies it to registers whose clocks have not started yet.
    #(100_000);
    board_reset_n = 1'b0;
    #(900_000);
    board_reset_n = 1'b1;
    do begin
      #(2_000_000);
      host.purge();
      host.read_reg(REG_ID, value, status);
    end while ((status != 8'h00 || value != DEVICE_ID) && now() < 200_000_000);
    if (value != DEVICE_ID) local_fail($sformatf("ID register reads %08h", value));
    write_register(REG_SCRATCH, 32'hA5C3_0F96, 8'h00);
    read_register(REG_SCRATCH, value, status);
    if (value != 32'hA5C3_0F96) local_fail($sformatf("scratch register reads %08h", value));

    // First program, then traffic
    load_program(0);
`ifdef NX_GATE
    // The netlist is built without FAST_SIM, so its PLL reset alone lasts 1 ms
    wait_supervisor("core out of reset after the board reset", 32'h4, 32'h4, 2500, value);
`endif
    write_register(REG_SWAP, 32'h1, 8'h00);
    wait_links_ready();
    for (int p = 0; p < PORTS; p++) frames_enabled[p] = 1'b1;
    first_start_word = (now() + 2_000_000) / WORD_PS;
    wait_settled();

    if (scenario == "smoke_short") begin
      wait_steps(12);
      inject(2, FAULT_CRC, -1);
      wait_steps(10);
      inject(5, FAULT_PHASE, 1);
      wait_steps(10);
      inject(6, FAULT_MISSING, -1);
      wait_steps(10);
      reset_domain("core");
    end else if (scenario == "faults") begin
      wait_steps(8);
      inject(1, FAULT_CRC, 2);
      wait_steps(8);
      inject(2, FAULT_PHASE, 1);
      wait_steps(8);
      inject(3, FAULT_CYCLE, 0);
      wait_steps(8);
      inject(4, FAULT_MISSING, 3);
      wait_steps(8);
      inject(6, FAULT_COUNT, 1);
      wait_steps(12);
      // The image replaces its frames to port 7 by fill words while it retrains
      loosen(8'h80);
      inject(7, FAULT_DROP, 2);
      wait_port_link(7, 1'b0, 20);
      wait_all_valid(600);
      tighten(8'h80);
    end else if (scenario == "resets") begin
      wait_steps(8);
      reset_domain("core");
      wait_steps(8);
      reset_domain("left");
      wait_steps(8);
      reset_domain("right");
      wait_steps(8);
      reset_domain("host");
    end else if (scenario == "reset_first") begin
      run_group(1);
    end else if (scenario == "host_load") begin
      run_group(2);
    end else if (scenario == "ref_loss") begin
      run_group(3);
    end else if (scenario == "relink") begin
      run_group(4);
    end else if (scenario == "both_sides_reset") begin
      run_group(5);
    end else if (scenario == "registers") begin
      run_group(6);
    end else if (scenario == "host_flags") begin
      run_group(7);
    end else if (scenario == "right_divider") begin
      run_group(8);
    end else if (scenario == "stale_p1" || scenario == "stale_p4") begin
      wait_steps(6);
      load_program(1);
      open_swap_window();
      write_register(REG_SWAP, 32'h1, 8'h00);
      wait_swap_done(100);
      close_swap_window();
      watch_required = 10;
    end else if (step_scenario(scenario)) begin
      run_group(9);
    end else if (load_scenario(scenario)) begin
      run_group(10);
    end else if (link_scenario(scenario)) begin
      run_group(11);
    end else if (sequence_scenario(scenario)) begin
      run_group(12);
    end else if (rule_scenario(scenario)) begin
      run_group(13);
    end else if (recovery_scenario(scenario)) begin
      run_group(14);
    end else if (scenario == "late_mask_edge") begin
      run_group(15);
    end else if (wait_scenario(scenario)) begin
      run_group(16);
    end else if (step_case_scenario(scenario)) begin
      run_group(17);
    end else if (paused_swap_scenario(scenario)) begin
      run_group(18);
    end else if (reset_meet_scenario(scenario)) begin
      run_group(19);
    end else if (relock_swap_scenario(scenario)) begin
      run_group(20);
    end

    wait_steps(steps_after_settle);
    #(5_000_000);
    finish_run();
  end

  // Scenario tasks run from initial blocks of their own. Verilator inlines every task into
  // the initial block that calls it, and a single block calling them all becomes one
  // coroutine that takes over half an hour to compile.
  initial begin
    wait (group_start == 1);
    reset_first();
    group_done = 1'b1;
  end

  initial begin
    wait (group_start == 2);
    host_reset_in_load();
    group_done = 1'b1;
  end

  initial begin
    wait (group_start == 3);
    reference_loss();
    group_done = 1'b1;
  end

  initial begin
    wait (group_start == 4);
    relink_sweep();
    group_done = 1'b1;
  end

  initial begin
    wait (group_start == 5);
    both_sides_reset();
    group_done = 1'b1;
  end

  initial begin
    wait (group_start == 6);
    register_answers();
    group_done = 1'b1;
  end

  initial begin
    wait (group_start == 7);
    host_flags();
    group_done = 1'b1;
  end

  initial begin
    wait (group_start == 8);
    right_divider_stop();
    group_done = 1'b1;
  end

  initial begin
    wait (group_start == 9);
    run_step_scenario();
    group_done = 1'b1;
  end

  initial begin
    wait (group_start == 10);
    run_load_scenario();
    group_done = 1'b1;
  end

  initial begin
    wait (group_start == 11);
    run_link_scenario();
    group_done = 1'b1;
  end

  initial begin
    wait (group_start == 12);
    run_sequence_scenario();
    group_done = 1'b1;
  end

  initial begin
    wait (group_start == 13);
    run_rule_scenario();
    group_done = 1'b1;
  end

  initial begin
    wait (group_start == 14);
    run_recovery_scenario();
    group_done = 1'b1;
  end

  initial begin
    wait (group_start == 15);
    run_late_edge();
    group_done = 1'b1;
  end

  initial begin
    wait (group_start == 16);
    run_wait_scenario();
    group_done = 1'b1;
  end

  initial begin
    wait (group_start == 17);
    run_step_case_scenario();
    group_done = 1'b1;
  end

  initial begin
    wait (group_start == 18);
    run_paused_swap();
    group_done = 1'b1;
  end

  initial begin
    wait (group_start == 19);
    run_reset_meet_scenario();
    group_done = 1'b1;
  end

  initial begin
    wait (group_start == 20);
    run_relock_swap_scenario();
    group_done = 1'b1;
  end

  // Watchdog
  initial begin
    #(1);
    #(timeout_us * 1_000_000);
    local_fail($sformatf("timeout after %0d us", timeout_us));
    finish_run();
  end

  task automatic finish_run();
    int total;
    report();
    if (required_rate > 0.0 && copy_rate() < required_rate)
      local_fail($sformatf("copy rate %0.1f M copies/s, required %0.1f", copy_rate() / 1.0e6,
                           required_rate / 1.0e6));
    if (watch_required > 0) begin
      $display("slot %0d of port %0d checked as zero in %0d steps on the new program",
               watch_slot, watch_port, watch_zero_steps);
      if (watch_zero_steps < watch_required)
        local_fail($sformatf("unnamed slot seen in %0d steps, at least %0d needed",
                             watch_zero_steps, watch_required));
    end
    if (steps_finalized == 0) local_fail("no step was checked");
    if (load_scenario(scenario)) finish_load_scenario();
    $display("bank collisions seen (requests on one bank: cycles) 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d 7:%0d 8:%0d",
             bank_requests_seen[2], bank_requests_seen[3], bank_requests_seen[4], bank_requests_seen[5],
             bank_requests_seen[6], bank_requests_seen[7], bank_requests_seen[8]);
    if (skew_collisions_required > 0 && bank_requests_seen[2] == 0)
      local_fail("the applied port skew caused no bank collision");
    if (coverage_required > 0)
      for (int k = 2; k <= 8; k++)
        if (bank_requests_seen[k] == 0) local_fail($sformatf("no cycle with %0d requests on one bank", k));
    for (int p = 0; p < PORTS; p++)
      $display("port %0d: %0d frames sent, %0d egress link errors", p, partner_frames_sent[p],
               egress_link_errors[p]);
    if (host.protocol_errors > 0) local_fail("host FIFO protocol errors");
    total = errors + local_errors;
    if (total == 0) $display("PASS %s", scenario);
    else $display("FAIL %s: %0d errors", scenario, total);
    $finish;
  endtask

  // Resets alone, host reset in a program load, loss of the reference
  localparam logic [15:0] REG_PROG_WRITES = 16'h0005;
  localparam logic [15:0] REG_TIMEOUTS = 16'h0006;
  localparam logic [15:0] REG_CORE_STATUS = 16'h1001;
  localparam logic [15:0] REG_SUPERVISOR = 16'h2001;
  localparam logic [15:0] REG_STICKY = 16'h2002;
  localparam logic [15:0] REG_RELOCKS = 16'h2003;
  localparam logic [15:0] REG_LINK_FAULTS = 16'h2006;
  localparam longint OSC_PS = 40_000;
  localparam longint HOST_PS = 16_667;
  localparam longint CORE_PS = 10_667;
  localparam longint LINK_PS = 8_000;

  // Bridge idle timeout in host cycles, as built with FAST_SIM
  localparam longint HOST_IDLE_CYCLES = 4096;

  // Hold of a side after a link clock fault, in oscillator cycles, as built with FAST_SIM
  localparam longint FAULT_HOLD_CYCLES = 128;

  int known_active_half = 1;

  // Host commands queued without waiting for their replies
  task automatic queue_write(input logic [15:0] address, input logic [31:0] value);
    host.send_byte(8'h01);
    host.send_address(address);
    host.send_word(value);
  endtask

  task automatic queue_read(input logic [15:0] address);
    host.send_byte(8'h02);
    host.send_address(address);
  endtask

  task automatic take_status(output logic [7:0] status);
    logic timed_out;
    host.receive_byte(status, timed_out);
    if (timed_out) status = 8'hFF;
  endtask

  task automatic take_read(output logic [31:0] value, output logic [7:0] status);
    logic timed_out;
    logic [7:0] part;
    host.receive_byte(status, timed_out);
    value = '0;
    for (int i = 0; i < 4 && !timed_out; i++) begin
      host.receive_byte(part, timed_out);
      value = {value[23:0], part};
    end
    if (timed_out) status = 8'hFF;
  endtask

  function automatic void expect_reply(input string what, input logic [7:0] status, input logic [7:0] wanted_status,
                                       input logic [31:0] value, input logic [31:0] mask,
                                       input logic [31:0] wanted);
    if (status != wanted_status)
      local_fail($sformatf("%s: status %02h, expected %02h", what, status, wanted_status));
    else if ((value & mask) != (wanted & mask))
      local_fail($sformatf("%s: %08h, expected %08h on %08h", what, value, wanted, mask));
  endfunction

  task automatic check_write(input string what, input logic [15:0] address, input logic [31:0] value,
                             input logic [7:0] wanted_status);
    logic [7:0] status;
    host.write_reg(address, value, status);
    expect_reply(what, status, wanted_status, 32'h0, 32'h0, 32'h0);
  endtask

  task automatic check_read(input string what, input logic [15:0] address, input logic [7:0] wanted_status,
                            input logic [31:0] mask, input logic [31:0] wanted, output logic [31:0] value);
    logic [7:0] status;
    host.read_reg(address, value, status);
    expect_reply(what, status, wanted_status, value, mask, wanted);
  endtask

  task automatic wait_supervisor(input string what, input logic [31:0] mask, input logic [31:0] wanted,
                                 input longint limit_us, output logic [31:0] value);
    logic [7:0] status;
    longint deadline;
    deadline = now() + limit_us * 1_000_000;
    forever begin
      host.read_reg(REG_SUPERVISOR, value, status);
      if (status == 8'h00 && (value & mask) == wanted) return;
      if (now() > deadline) begin
        local_fail($sformatf("%s: SUPERVISOR %08h (status %02h) after %0d us", what, value, status, limit_us));
        return;
      end
      #(1_000_000);
    end
  endtask

  // First egress step after the call with every port valid, or -1
  task automatic wait_all_valid_step(input longint limit_us, output int found);
    longint deadline;
    int first;
    deadline = now() + limit_us * 1_000_000;
    first = last_egress_step + 1;
    found = -1;
    while (now() < deadline) begin
      #(200_000);
      for (int s = first; s <= last_egress_step; s++) begin
        if (egress_mask_known[ring(s)] && egress_mask[ring(s)] == 8'hFF) begin
          found = s;
          return;
        end
      end
    end
    local_fail("ports did not all return to the valid mask");
  endtask

  // Frames of a port sent from the start of a step's frame to its CRC word
  function automatic logic frame_on_lanes(input int port);
    longint word;
    int r;
    word = partner_word_now[port];
    for (int s = planned_steps - 1; s >= 0 && s >= planned_steps - 8; s--) begin
      r = ring(s);
      if (plan_start_word[r] <= word && word < plan_start_word[r] + plan_length[r] + 3)
        return ingress_sent[r][port];
    end
    return 1'b0;
  endfunction

`ifndef NX_TOP_MODEL
  // Checks of the ports in reset, active in every scenario
  logic [7:0] probe_write_slot;
  logic [7:0] probe_frame_start;
  logic [7:0][1:0] probe_start_region;
  logic [7:0] probe_push;
  logic [7:0] probe_send_mask;

  for (genvar p = 0; p < PORTS; p++) begin : gen_reset_probe
    assign probe_write_slot[p] = dut.ports[p].receiver.write_slot;
    assign probe_frame_start[p] = dut.ports[p].transmitter.boundary && dut.ports[p].transmitter.start &&
                                  dut.ports[p].transmitter.state == 2'd0;
    assign probe_start_region[p] = dut.ports[p].transmitter.next_region;
    assign probe_push[p] = dut.core.tracker[p].port.push;
  end

  assign probe_send_mask = dut.step_header[dut.ready_region].send_mask;

  reset_checks reset_rules (
    .clk_core(dut.clk_core), .clk_link_l(dut.clk_link_l), .clk_link_r(dut.clk_link_r),
    .clk_host(host_clk), .clk_osc(osc_clk),
    .rst_core(dut.rst_core), .rst_link_l(dut.rst_link_l), .rst_link_r(dut.rst_link_r),
    .rst_host(dut.rst_host), .rst_osc(dut.rst_osc),
    .rx_link_up(dut.rx_link_up), .rx_write_slot(probe_write_slot),
    .rx_header_toggle(dut.rx_header_toggle), .rx_end_toggle(dut.rx_end_toggle),
    .tx_active(dut.tx_active), .tx_frame_start(probe_frame_start), .tx_start_region(probe_start_region),
    .core_link_up(dut.core.link_up), .step_start(dut.core.start), .step_expand(dut.core.start_expand),
    .record_push(probe_push), .egress_write(dut.egress_wr_en),
    .ready_toggle(dut.ready_toggle), .ready_region(dut.ready_region),
    .published_send_mask(probe_send_mask),
    .bus_req({dut.link_r_req, dut.link_l_req, dut.osc_req, dut.core_req}),
    .bus_ack({dut.link_r_ack, dut.link_l_ack, dut.osc_ack, dut.core_ack}),
    .host_rd_n, .host_wr_n, .host_oe_n, .host_data_oe(dut.host_data_oe), .prog_we(dut.prog_we)
  );

  // Copy writes in flight against the framers, the step's ready and the region clear
  logic [7:0] probe_tx_reading;
  logic [7:0][1:0] probe_tx_region;

  for (genvar p = 0; p < PORTS; p++) begin : gen_region_probe
    assign probe_tx_reading[p] = dut.ports[p].transmitter.state != 2'd0;
    assign probe_tx_region[p] = dut.ports[p].transmitter.region;
  end

  region_checks region_rules (
    .clk_core(dut.clk_core), .rst_core(dut.rst_core),
    .clk_link_l(dut.clk_link_l), .clk_link_r(dut.clk_link_r),
    .won(dut.core.engine.xbar.won), .request_address(dut.core.engine.request_address),
    .egress_wr_en(dut.core.egress_wr_en), .egress_wr_addr(dut.core.egress_wr_addr),
    .egress_wr_data(dut.core.egress_wr_data),
    .ready_toggle(dut.ready_toggle), .ready_region(dut.ready_region),
    .tx_reading(probe_tx_reading), .tx_region(probe_tx_region)
  );

  // Program RAM words of every expander at one address, for the shadow half check
  int peek_address = 0;
  logic [PORTS * 12 * 18 - 1:0] peek_word;

  for (genvar e = 0; e < PORTS; e++) begin : gen_peek_expander
    for (genvar r = 0; r < 12; r++) begin : gen_peek_ram
      assign peek_word[(e * 12 + r) * 18 +: 18] = dut.core.engine.expander[e].unit.program_ram[r].memory[peek_address];
    end
  end

  // Copy word at the place the specification gives for it
  task automatic peek_copy_word(input int half, input int expander, input int phase, input int index,
                                output logic [17:0] word);
    peek_address = (phase % 8) * 128 + index % 128;
    #(1);
    word = peek_word[(expander * 12 + half * 6 + (phase / 8) * 3 + index / 128) * 18 +: 18];
  endtask

  // Reset edges and the first activity after each release
  longint core_reset_end_ps = -1;
  int core_reset_end_step = -1;
  longint core_request_after_ps = -1;
  longint core_start_after_ps = -1;
  longint side_reset_start_ps [2] = '{-1, -1};
  longint side_reset_end_ps [2] = '{-1, -1};
  longint side_request_after_ps [2] = '{-1, -1};
  logic [1:0] frames_through_reset = 2'b00;
  longint host_reset_start_ps = -1;
  longint host_reset_end_ps = -1;
  longint host_read_after_ps = -1;
  longint core_reset_start_ps = -1;
  longint lock_fall_ps = -1;
  longint last_link_edge_ps [2] = '{0, 0};

  always @(posedge dut.rst_core) core_reset_start_ps = now();

  always @(negedge dut.rst_core) begin
    core_reset_end_ps = now();
    core_reset_end_step = next_unstarted_step();
    core_request_after_ps = -1;
    core_start_after_ps = -1;
  end

  always @(posedge dut.clk_core) begin
    if (core_reset_end_ps >= 0 && core_request_after_ps < 0 && dut.core_req) core_request_after_ps = now();
    if (core_reset_end_ps >= 0 && core_start_after_ps < 0 && dut.core.start != '0) core_start_after_ps = now();
  end

  task automatic side_released(input int side);
    side_reset_end_ps[side] = now();
    side_request_after_ps[side] = -1;
    if (frames_through_reset[side]) begin
      for (int p = 4 * side; p < 4 * side + 4; p++) begin
        if (!frame_on_lanes(p))
          local_fail($sformatf("no frame on port %0d lanes as its side left reset", p));
        frames_forced_until_ps[p] = now();
      end
      frames_through_reset[side] = 1'b0;
    end
  endtask

  always @(posedge dut.rst_link_l) side_reset_start_ps[0] = now();
  always @(posedge dut.rst_link_r) side_reset_start_ps[1] = now();
  always @(negedge dut.rst_link_l) side_released(0);
  always @(negedge dut.rst_link_r) side_released(1);

  always @(posedge dut.clk_link_l) begin
    last_link_edge_ps[0] = now();
    if (side_reset_end_ps[0] >= 0 && side_request_after_ps[0] < 0 && dut.link_l_req) side_request_after_ps[0] = now();
  end

  always @(posedge dut.clk_link_r) begin
    last_link_edge_ps[1] = now();
    if (side_reset_end_ps[1] >= 0 && side_request_after_ps[1] < 0 && dut.link_r_req) side_request_after_ps[1] = now();
  end

  always @(posedge dut.rst_host) host_reset_start_ps = now();

  always @(negedge dut.rst_host) begin
    host_reset_end_ps = now();
    host_read_after_ps = -1;
  end

  always @(posedge host_clk)
    if (host_reset_end_ps >= 0 && host_read_after_ps < 0 && host_rd_n === 1'b0) host_read_after_ps = now();

  always @(negedge dut.pll_lock) lock_fall_ps = now();

  task automatic wait_reset_level(input string what, input int domain, input logic level, input longint limit_ns);
    longint deadline;
    logic value;
    deadline = now() + limit_ns * 1000;
    forever begin
      case (domain)
        0: value = dut.rst_core;
        1: value = dut.rst_link_l;
        2: value = dut.rst_link_r;
        default: value = dut.rst_host;
      endcase
      if (value === level) return;
      if (now() > deadline) begin
        local_fail($sformatf("%s reset still %b after %0d ns", what, !level, limit_ns));
        return;
      end
      #(5_000);
    end
  endtask

  // Core held by its register bit, released with a core access queued behind the release
  task automatic core_reset_first(input longint offset_ps);
    logic [31:0] value;
    logic [31:0] timeouts;
    logic [7:0] status;
    int valid_step;
    $display("core reset alone at %0t ps, step %0d", $time, last_egress_step);
    loosen(8'hFF);
    check_read("TIMEOUTS before a core reset", REG_TIMEOUTS, 8'h00, 32'h0, 32'h0, timeouts);
    check_write("hold core", REG_RESET, 32'h1, 8'h00);
    wait_reset_level("core", 0, 1'b1, 2_000);

    // Accesses while held time out and change nothing
    check_write("swap request while the core is held", REG_SWAP, 32'h1, 8'h02);
    check_read("core STATUS while the core is held", REG_CORE_STATUS, 8'h02, 32'hFFFF_FFFF, 32'h0, value);
    check_read("TIMEOUTS after two held accesses", REG_TIMEOUTS, 8'h00, 32'hFFFF_FFFF, timeouts + 2, value);

    #(offset_ps);
    queue_write(REG_RESET, 32'h0);
    queue_read(REG_CORE_STATUS);
    take_status(status);
    expect_reply("core release", status, 8'h00, 32'h0, 32'h0, 32'h0);
    take_read(value, status);
    expect_reply("first core STATUS after its reset", status, 8'h00, value, 32'h0000_FF03, 32'(known_active_half));
    check_read("host STATUS after a core reset", REG_HOST_STATUS, 8'h00, 32'h7, {29'd0, ~known_active_half[0], 1'b0, known_active_half[0]}, value);

    wait_all_valid_step(200, valid_step);
    $display("core reset ended at %0t ps after %0d ns; first core request %0d and first step start %0d core cycles later",
             core_reset_end_ps, (core_reset_end_ps - core_reset_start_ps) / 1000,
             (core_request_after_ps - core_reset_end_ps) / CORE_PS, (core_start_after_ps - core_reset_end_ps) / CORE_PS);
    if (core_request_after_ps < core_reset_end_ps || core_start_after_ps < core_reset_end_ps)
      local_fail("no core request or no step start after the core reset");
    $display("core reset: frames from step %0d, every port valid at step %0d (P = %0d)", core_reset_end_step,
             valid_step, program_phases[0]);
    if (valid_step > core_reset_end_step + program_phases[0])
      local_fail($sformatf("after the core reset every port was valid only at step %0d, first frame at step %0d, P = %0d",
                           valid_step, core_reset_end_step, program_phases[0]));
    tighten(8'hFF);
  endtask

  // Link side held by its register bit; the partners keep sending frames across the
  // reset, so a frame is on the lanes in the first link cycle after it
  task automatic side_reset_first(input int side, input int release_eighth);
    logic [31:0] value;
    logic [7:0] status;
    logic [15:0] probe;
    logic [7:0] ports;
    int valid_step;
    int step;
    longint release_ps;
    probe = link_status_address(side ? 6 : 1);
    ports = side ? 8'hF0 : 8'h0F;
    $display("%s link reset alone at %0t ps, step %0d", side ? "right" : "left", $time, last_egress_step);
    loosen(ports);
    for (int p = 4 * side; p < 4 * side + 4; p++) frames_forced_until_ps[p] = 64'h7FFF_FFFF_FFFF_FFFF;
    frames_through_reset[side] = 1'b1;
    check_write("hold link side", REG_RESET, side ? 32'h4 : 32'h2, 8'h00);
    wait_reset_level("link side", 1 + side, 1'b1, 2_000);
    check_read("link range while its side is held", probe, 8'h02, 32'hFFFF_FFFF, 32'h0, value);

    // Release write at a chosen eighth of a step after a frame start
    if (release_eighth >= 0) begin
      step = next_unstarted_step() + 1;
      ensure_planned(step);
      release_ps = plan_start_word[ring(step)] * WORD_PS +
                   longint'(release_eighth) * (plan_length[ring(step)] + 3) * WORD_PS / 8;
      while (now() < release_ps) #(1_000);
    end
    queue_write(REG_RESET, 32'h0);
    queue_read(probe);
    queue_read(probe + 16'h2);
    queue_read(probe + 16'h3);
    take_status(status);
    expect_reply("link side release", status, 8'h00, 32'h0, 32'h0, 32'h0);
    take_read(value, status);
    expect_reply("first PORT_STATUS after the link reset", status, 8'h00, value, 32'h1, 32'h0);
    take_read(value, status);
    expect_reply("CRC_ERRORS after the link reset", status, 8'h00, value, 32'hFFFF, 32'h0);
    take_read(value, status);
    expect_reply("DROPS after the link reset", status, 8'h00, value, 32'hFFFF, 32'h0);
    if (side_request_after_ps[side] >= 0)
      $display("%s link reset held %0d ns; first link request %0d link cycles after it ended",
               side ? "right" : "left", (side_reset_end_ps[side] - side_reset_start_ps[side]) / 1000,
               (side_request_after_ps[side] - side_reset_end_ps[side]) / LINK_PS);
    if (frames_through_reset[side]) local_fail("the link side never left reset");

    // A side that never rejoins stays loose, so that its failure is reported once
    wait_all_valid_step(800, valid_step);
    if (valid_step >= 0) tighten(ports);
  endtask

  // Host domain reset by its register bit, with commands waiting in the FIFO device
  task automatic host_reset_first();
    logic [31:0] value;
    logic [7:0] status;
    $display("host reset alone at %0t ps, step %0d", $time, last_egress_step);
    check_read("TIMEOUTS before a host reset", REG_TIMEOUTS, 8'h00, 32'h0, 32'h0, value);
    if (value == 0) local_fail("no access timed out before the host reset, so its clearing shows nothing");
    check_write("host reset request", REG_RESET, 32'h8, 8'h00);
    wait_reset_level("host", 3, 1'b1, 4_000);
    queue_read(REG_HOST_STATUS);
    queue_read(REG_PROG_WRITES);
    queue_read(REG_TIMEOUTS);
    queue_read(REG_PROG_ADDR);
    queue_read(REG_ID);
    take_read(value, status);
    expect_reply("first host STATUS after the host reset", status, 8'h00, value, 32'h7,
                 {29'd0, ~known_active_half[0], 1'b0, known_active_half[0]});
    take_read(value, status);
    expect_reply("PROG_WRITES after the host reset", status, 8'h00, value, 32'hFFFF_FFFF, 32'h0);
    take_read(value, status);
    expect_reply("TIMEOUTS after the host reset", status, 8'h00, value, 32'hFFFF_FFFF, 32'h0);
    take_read(value, status);
    expect_reply("PROG_ADDR after the host reset", status, 8'h00, value, 32'hFFFF_FFFF, 32'h0);
    take_read(value, status);
    expect_reply("ID after the host reset", status, 8'h00, value, 32'hFFFF_FFFF, DEVICE_ID);
    $display("host reset %0d ns; first RD# %0d host cycles after it ended",
             (host_reset_end_ps - host_reset_start_ps) / 1000, (host_read_after_ps - host_reset_end_ps) / HOST_PS);
    if (host_reset_end_ps - host_reset_start_ps < 640_000 || host_reset_end_ps - host_reset_start_ps > 640_000 + 4 * HOST_PS)
      local_fail($sformatf("host reset lasted %0d ns, expected 640 ns and the release", (host_reset_end_ps - host_reset_start_ps) / 1000));
  endtask

  // PLL restart by register: both links and the core go down and come back
  task automatic relock_first();
    logic [31:0] value;
    logic [31:0] relocks;
    $display("relock requested at %0t ps, step %0d", $time, last_egress_step);
    loosen(8'hFF);
    check_read("RELOCKS before a relock", REG_RELOCKS, 8'h00, 32'h0, 32'h0, relocks);
    check_write("relock request", REG_RESET, 32'h10, 8'h00);
    wait_supervisor("relock starts", 32'h1E, 32'h0, 20, value);
    wait_supervisor("relock ends", 32'h31F, 32'h21F, 400, value);
    check_read("RELOCKS after a relock", REG_RELOCKS, 8'h00, 32'hFFFF, relocks + 1, value);
    check_read("host STATUS after a relock", REG_HOST_STATUS, 8'h00, 32'h1, 32'(known_active_half), value);
    wait_all_valid(800);
    tighten(8'hFF);
  endtask

  // Board reset pin in mid-traffic, with host commands waiting in the FIFO device
  task automatic board_reset_first();
    logic [31:0] value;
    logic [7:0] status;
    $display("board reset at %0t ps, step %0d", $time, last_egress_step);
    loosen(8'hFF);
    board_reset_n = 1'b0;
    #(1_000_000);
    host.purge();
    queue_read(REG_HOST_STATUS);
    queue_read(REG_SCRATCH);
    queue_read(REG_STICKY);
    queue_read(REG_RELOCKS);
    queue_read(REG_TIMEOUTS);
    board_reset_n = 1'b1;
    take_read(value, status);
    expect_reply("first host STATUS after the board reset", status, 8'h00, value, 32'h7, 32'h4);
    take_read(value, status);
    expect_reply("SCRATCH after the board reset", status, 8'h00, value, 32'hFFFF_FFFF, 32'h0);
    take_read(value, status);
    expect_reply("STICKY after the board reset", status, 8'h00, value, 32'hFFFF_FFFF, 32'h0);
    take_read(value, status);
    expect_reply("RELOCKS after the board reset", status, 8'h00, value, 32'hFFFF_FFFF, 32'h0);
    take_read(value, status);
    expect_reply("TIMEOUTS after the board reset", status, 8'h00, value, 32'hFFFF_FFFF, 32'h0);
    $display("board reset: first RD# %0d host cycles after the host domain left reset",
             (host_read_after_ps - host_reset_end_ps) / HOST_PS);
    known_active_half = 0;

    // Half 0 already holds the same program, loaded before the reset. The host loads
    // half 1 again as after power-up and swaps once the core runs.
    load_program(0);
    wait_supervisor("core out of reset after the board reset", 32'h4, 32'h4, 400, value);
    check_write("swap after the board reset", REG_SWAP, 32'h1, 8'h00);
    wait_swap_done(1500);
    known_active_half = 1;
    check_read("host STATUS after the swap", REG_HOST_STATUS, 8'h00, 32'h7, 32'h1, value);
    wait_all_valid(800);
    tighten(8'hFF);
  endtask

  task automatic reset_first();
    logic [31:0] value;
    wait_steps(6);

    // Half 0 gets the same program, so that the board reset's return to half 0 keeps
    // traffic checkable
    load_program(0);
    check_read("host STATUS with both halves loaded", REG_HOST_STATUS, 8'h00, 32'h7, 32'h1, value);
    for (int i = 0; i < 3; i++) begin
      core_reset_first(longint'(i) * 200_000);
      wait_steps(6);
    end
    side_reset_first(0, -1);
    wait_steps(6);
    side_reset_first(1, -1);
    wait_steps(6);
    host_reset_first();
    wait_steps(6);
    relock_first();
    wait_steps(6);
    board_reset_first();
    wait_steps(6);
    for (int i = 0; i < 9; i++)
      if (reset_rules.row_checked[i] == 0)
        local_fail($sformatf("reset check %0d (%s) never ran", i + 1, reset_rules.row_name[i]));
  endtask

  // Right side released at eight phases of the step, each followed by its rejoin
  task automatic relink_sweep();
    wait_steps(6);
    for (int eighth = 0; eighth < 8; eighth++) begin
      side_reset_first(1, eighth);
      $display("right side released in eighth %0d of the step: ports %s", eighth,
               strict_egress[4] ? "rejoined" : "did not rejoin");
      wait_steps(6);
    end
  endtask

  // Host reset requested in front of a program load, which it cuts short
  logic [17:0] shadow_before [PORTS][PHASES][LIST_WORDS];

  task automatic host_reset_in_load();
    logic [31:0] value;
    logic [7:0] status;
    logic [17:0] word;
    int count;
    int written;
    int total;
    logic prefix;
    wait_steps(6);
    $display("host reset in a program load at %0t ps, step %0d", $time, last_egress_step);

    // Shadow half as it was
    for (int e = 0; e < PORTS; e++)
      for (int k = 0; k < program_phases[1]; k++)
        for (int i = 0; i < program_count[1][e][k]; i++) peek_copy_word(0, e, k, i, shadow_before[e][k][i]);

    // The reset starts 64 oscillator cycles after its write; the load follows at once
    queue_write(REG_RESET, 32'h8);
    for (int e = 0; e < PORTS; e++) begin
      for (int k = 0; k < program_phases[1]; k++) begin
        count = program_count[1][e][k];
        queue_write(REG_PROG_ADDR, {14'd0, 2'd0, 3'(e), 4'(k), 9'd0});
        host.send_byte(8'h03);
        host.send_address(REG_PROG_DATA);
        host.send_byte(8'(count >> 8));
        host.send_byte(8'(count));
        for (int i = 0; i < count; i++) host.send_word({14'd0, program_word[1][e][k][i]});
        queue_write(REG_PROG_ADDR, {14'd0, 2'd1, 3'(e), 4'(k), 9'd0});
        queue_write(REG_PROG_DATA, count);
      end
    end
    take_status(status);
    expect_reply("host reset request", status, 8'h00, 32'h0, 32'h0, 32'h0);
    wait_reset_level("host", 3, 1'b1, 4_000);
    repeat (3) @(posedge host_clk);
    host.purge();
    wait_reset_level("host", 3, 1'b0, 2_000);

    // The reset cut the load, so the bridge takes commands only once the device has been
    // empty for its idle timeout
    repeat (HOST_IDLE_CYCLES + 16) @(posedge host_clk);
    if (host.to_host_write != host.to_host_read)
      local_fail($sformatf("%0d reply bytes after the host reset", host.to_host_write - host.to_host_read));

    check_read("PROG_WRITES after the host reset", REG_PROG_WRITES, 8'h00, 32'hFFFF_FFFF, 32'h0, value);
    check_read("PROG_ADDR after the host reset", REG_PROG_ADDR, 8'h00, 32'hFFFF_FFFF, 32'h0, value);
    check_read("host STATUS after the host reset", REG_HOST_STATUS, 8'h00, 32'h7, 32'h1, value);

    // Shadow half: the words in load order up to the cut are the new ones, the rest as
    // they were
    written = 0;
    total = 0;
    prefix = 1'b1;
    for (int e = 0; e < PORTS; e++) begin
      for (int k = 0; k < program_phases[1]; k++) begin
        for (int i = 0; i < program_count[1][e][k]; i++) begin
          peek_copy_word(0, e, k, i, word);
          total++;
          if (word === program_word[1][e][k][i] && word !== shadow_before[e][k][i]) begin
            if (!prefix) local_fail($sformatf("copy word e%0d p%0d %0d written after an unwritten one", e, k, i));
            written++;
          end else if (word === shadow_before[e][k][i]) begin
            if (word !== program_word[1][e][k][i]) prefix = 1'b0;
          end else begin
            local_fail($sformatf("copy word e%0d p%0d %0d holds %05h, neither %05h nor %05h", e, k, i, word,
                                 shadow_before[e][k][i], program_word[1][e][k][i]));
          end
        end
      end
    end
    $display("host reset cut the load after %0d of %0d copy words", written, total);
    if (written == 0 || written == total) local_fail("the host reset did not fall inside the program load");

    // Reload and swap
    load_program(1);
    open_swap_window();
    check_write("swap request after the reload", REG_SWAP, 32'h1, 8'h00);
    wait_swap_done(100);
    close_swap_window();
    known_active_half = 0;
    check_read("host STATUS after the swap", REG_HOST_STATUS, 8'h00, 32'h7, 32'h4, value);
    watch_required = 10;
  endtask

  // Reference lost long enough for a lock timeout, then back; then the left divider stops
  task automatic reference_loss();
    logic [31:0] value;
    logic [31:0] relocks;
    longint stop_ps;
    longint since_ps;
    wait_steps(8);
    check_read("SUPERVISOR before the loss", REG_SUPERVISOR, 8'h00, 32'h33F, 32'h23F, value);
    check_read("STICKY before the loss", REG_STICKY, 8'h00, 32'h1F, 32'h0, value);
    check_read("RELOCKS before the loss", REG_RELOCKS, 8'h00, 32'h0, 32'h0, relocks);

    $display("reference stopped at %0t ps, step %0d", $time, last_egress_step);
    loosen(8'hFF);
    force refclk = 1'b0;
    stop_ps = now();
    #(2_000_000);
    if (lock_fall_ps < stop_ps) local_fail("PLL lock did not fall without the reference");
    else begin
      $display("lock fell %0d ns after the reference stopped; link resets %0d and %0d ns, core reset %0d ns after lock fell",
               (lock_fall_ps - stop_ps) / 1000, (side_reset_start_ps[0] - lock_fall_ps) / 1000,
               (side_reset_start_ps[1] - lock_fall_ps) / 1000, (core_reset_start_ps - lock_fall_ps) / 1000);
      for (int side = 0; side < 2; side++)
        if (side_reset_start_ps[side] < lock_fall_ps || side_reset_start_ps[side] - lock_fall_ps > 8 * OSC_PS)
          local_fail($sformatf("side %0d reset not asserted within 8 oscillator cycles of lock falling", side));
      if (core_reset_start_ps < lock_fall_ps || core_reset_start_ps - lock_fall_ps > 9 * OSC_PS)
        local_fail("core reset not asserted within 9 oscillator cycles of lock falling");
    end
    check_read("SUPERVISOR without the reference", REG_SUPERVISOR, 8'h00, 32'h21F, 32'h0, value);
    check_read("STICKY without the reference", REG_STICKY, 8'h00, 32'h4, 32'h4, value);
    check_read("RELOCKS without the reference", REG_RELOCKS, 8'h00, 32'hFFFF, relocks + 1, value);
    check_write("SCRATCH without the reference", REG_SCRATCH, 32'h5A5A_1234, 8'h00);
    check_read("SCRATCH without the reference", REG_SCRATCH, 8'h00, 32'hFFFF_FFFF, 32'h5A5A_1234, value);
    check_read("left link range without the reference", link_status_address(1), 8'h02, 32'h0, 32'h0, value);
    check_read("core range without the reference", REG_CORE_STATUS, 8'h02, 32'h0, 32'h0, value);
    if (led[0] !== 1'b0) local_fail("clocks-running LED lit without the reference");

    // Past one lock wait, so a retry is counted
    while (now() - stop_ps < 250_000_000) #(1_000_000);
    check_read("STICKY after a lock wait", REG_STICKY, 8'h00, 32'h6, 32'h6, value);
    check_read("RELOCKS after a lock wait", REG_RELOCKS, 8'h00, 32'h0, 32'h0, value);
    if (value[15:0] < relocks[15:0] + 2) local_fail($sformatf("RELOCKS %0d after a failed relock, %0d before the loss",
                                                              value[15:0], relocks[15:0]));

    $display("reference back at %0t ps", $time);
    release refclk;
    since_ps = now();
    wait_supervisor("relock after the reference returned", 32'h31F, 32'h21F, 400, value);
    $display("running again %0d us after the reference returned", (now() - since_ps) / 1_000_000);
    if (side_reset_end_ps[0] < since_ps || side_reset_end_ps[1] < since_ps || core_reset_end_ps < since_ps)
      local_fail("a domain was not released after the relock");
    else if (core_reset_end_ps < side_reset_end_ps[0] || core_reset_end_ps < side_reset_end_ps[1])
      local_fail("core released before a link side");
    check_read("host STATUS after the relock", REG_HOST_STATUS, 8'h00, 32'h1, 32'(known_active_half), value);
    check_write("STICKY clear", REG_STICKY, 32'h1F, 8'h00);
    check_read("STICKY after the clear", REG_STICKY, 8'h00, 32'h1F, 32'h0, value);
    if (led[0] !== 1'b1) local_fail("clocks-running LED dark after the relock");
    wait_all_valid(1000);
    tighten(8'hFF);
    wait_steps(8);

    // Left CLKDIVF output frozen, reference and PLL fine
    $display("left link divider stopped at %0t ps, step %0d", $time, last_egress_step);
    check_read("RELOCKS before the divider stop", REG_RELOCKS, 8'h00, 32'h0, 32'h0, relocks);
    loosen(8'h0F);
    core_reset_start_ps = -1;
    side_reset_start_ps[1] = -1;
    side_reset_start_ps[0] = -1;
    dut.clocks.left_divider.stopped = 1'b1;
    stop_ps = now();
    while (dut.rst_link_l !== 1'b1 && now() - stop_ps < 2_000_000) #(5_000);
    if (dut.rst_link_l !== 1'b1) local_fail("left link reset not asserted after its link clock stopped");
    else begin
      $display("left link reset %0d ns after the last left link clock edge", (side_reset_start_ps[0] - last_link_edge_ps[0]) / 1000);
      if (side_reset_start_ps[0] - last_link_edge_ps[0] > 480_000 + OSC_PS)
        local_fail("left link reset later than 480 ns after the last left link clock edge");
    end

    // Divider running again well before the first restart, which comes 24 to 32 cycles
    // after the hold; the side stays held until then
    dut.clocks.left_divider.stopped = 1'b0;
    check_read("left link range while held", link_status_address(1), 8'h02, 32'h0, 32'h0, value);
    check_read("STICKY after the divider stop", REG_STICKY, 8'h00, 32'h1F, 32'h8, value);
    check_read("LINK_FAULTS after the divider stop", REG_LINK_FAULTS, 8'h00, 32'hFFFF_FFFF, 32'h1, value);
    check_read("right link range during the left fault", link_status_address(6), 8'h00, 32'h1, 32'h1, value);
    wait_supervisor("left side running again", 32'h8, 32'h8, 100, value);
    if (side_reset_start_ps[0] >= 0 && side_reset_end_ps[0] > side_reset_start_ps[0]) begin
      $display("left link reset held %0d ns for the divider fault", (side_reset_end_ps[0] - side_reset_start_ps[0]) / 1000);
      if (side_reset_end_ps[0] - side_reset_start_ps[0] < (FAULT_HOLD_CYCLES + 24) * OSC_PS ||
          side_reset_end_ps[0] - side_reset_start_ps[0] > (FAULT_HOLD_CYCLES + 32) * OSC_PS + 4 * LINK_PS)
        local_fail($sformatf("left link reset not released %0d to %0d oscillator cycles after the fault",
                             FAULT_HOLD_CYCLES + 24, FAULT_HOLD_CYCLES + 32));
    end
    check_read("LINK_FAULTS after the restart", REG_LINK_FAULTS, 8'h00, 32'hFFFF_FFFF, 32'h1, value);
    check_read("PORT_STATUS after the fault", link_status_address(1), 8'h00, 32'h1, 32'h0, value);
    check_read("DROPS after the fault", link_status_address(1) + 16'h3, 8'h00, 32'hFFFF, 32'h0, value);
    check_read("RELOCKS after the divider fault", REG_RELOCKS, 8'h00, 32'hFFFF_FFFF, relocks, value);

    // A divider that stays dead is retried once per hold and counted each time
    check_write("STICKY clear", REG_STICKY, 32'h1F, 8'h00);
    dut.clocks.left_divider.stopped = 1'b1;
    stop_ps = now();
    while (now() - stop_ps < 4 * (FAULT_HOLD_CYCLES + 32) * OSC_PS) #(1_000_000);
    check_read("SUPERVISOR with the left divider dead", REG_SUPERVISOR, 8'h00, 32'h1F, 32'h17, value);
    check_read("LINK_FAULTS with the left divider dead", REG_LINK_FAULTS, 8'h00, 32'hFFFF_0000, 32'h0, value);
    $display("LINK_FAULTS %0d after %0d us of a dead left divider", value[15:0], (now() - stop_ps) / 1_000_000);
    if (value[15:0] < 5) local_fail($sformatf("LINK_FAULTS %0d after one fault and at least three retries of a dead divider", value[15:0]));
    check_read("STICKY with the left divider dead", REG_STICKY, 8'h00, 32'h1F, 32'h8, value);
    dut.clocks.left_divider.stopped = 1'b0;
    wait_supervisor("left side running after the dead divider", 32'h8, 32'h8, 100, value);

    if (core_reset_start_ps >= 0) local_fail("core reset by a link clock fault");
    if (side_reset_start_ps[1] >= 0) local_fail("right link reset by a left link clock fault");
    check_read("RELOCKS after the divider faults", REG_RELOCKS, 8'h00, 32'hFFFF_FFFF, relocks, value);
    wait_all_valid(800);
    tighten(8'h0F);
  endtask
  // First egress step from the one given with every port valid, or -1. Steps are taken
  // by their own plan entry, because egress stops for longer than the ring while both
  // sides retrain.
  task automatic wait_valid_from(input int first, input longint limit_us, output int found);
    longint deadline;
    deadline = now() + limit_us * 1_000_000;
    found = -1;
    while (now() < deadline) begin
      #(200_000);
      for (int s = first; s <= last_egress_step; s++) begin
        if (plan_id[ring(s)] == s && egress_mask_known[ring(s)] && egress_mask[ring(s)] == 8'hFF) begin
          found = s;
          return;
        end
      end
    end
    local_fail($sformatf("no step from %0d on with every port valid", first));
  endtask

  // Step of the first frame that each receiver takes, seen at its header toggle, as the
  // frame then on the partner's lanes
  logic watch_headers = 1'b0;
  int first_taken [PORTS];
  logic [7:0] header_seen;

  function automatic int step_on_lanes(input int port);
    for (int s = planned_steps - 1; s >= 0 && s >= planned_steps - 8; s--)
      if (plan_start_word[ring(s)] <= partner_word_now[port]) return s;
    return -1;
  endfunction

  always @(dut.rx_header_toggle) begin
    for (int p = 0; p < PORTS; p++)
      if (watch_headers && first_taken[p] < 0 && dut.rx_link_up[p] && dut.rx_header_toggle[p] != header_seen[p])
        first_taken[p] = step_on_lanes(p);
    header_seen = dut.rx_header_toggle;
  end

  // Both link sides held together in mid-frame. The step in progress closes with no port
  // link up and drops the expectation. The first frame that a receiver takes after the
  // release acquires, egress resumes two steps after it, and every port is valid at the
  // first phase-0 step that follows both that and the last receiver's first frame.
  task automatic both_sides_reset();
    logic [31:0] value;
    int step;
    int first_step;
    int last_step;
    int first_egress;
    int acquire_step;
    int valid_step;
    int bound;
    longint hold_ps;
    longint deadline;
    wait_steps(8);

    // Hold written so that it lands near the middle of a frame
    step = next_unstarted_step() + 1;
    ensure_planned(step);
    hold_ps = plan_start_word[ring(step)] * WORD_PS + (plan_length[ring(step)] + 3) * WORD_PS / 2;
    while (now() < hold_ps) #(1_000);
    $display("both link sides reset at %0t ps, step %0d", $time, last_egress_step);
    loosen(8'hFF);
    check_write("hold both link sides", REG_RESET, 32'h6, 8'h00);
    wait_reset_level("left link", 1, 1'b1, 2_000);
    wait_reset_level("right link", 2, 1'b1, 2_000);
    for (int s = planned_steps - 1; s >= 0 && s >= planned_steps - 8; s--) begin
      if (plan_start_word[ring(s)] * WORD_PS <= side_reset_start_ps[0] &&
          side_reset_start_ps[0] < (plan_start_word[ring(s)] + plan_length[ring(s)] + 3) * WORD_PS) begin
        $display("link resets %0d ns into the frame of step %0d (%0d ns long), %0d ns apart",
                 (side_reset_start_ps[0] - plan_start_word[ring(s)] * WORD_PS) / 1000, s,
                 (plan_length[ring(s)] + 3) * WORD_PS / 1000,
                 (side_reset_start_ps[1] - side_reset_start_ps[0]) / 1000);
        break;
      end
    end
    check_read("left link range while both sides are held", link_status_address(1), 8'h02, 32'h0, 32'h0, value);
    check_read("right link range while both sides are held", link_status_address(6), 8'h02, 32'h0, 32'h0, value);
    #(3_000_000);
    check_write("release both link sides", REG_RESET, 32'h0, 8'h00);

    // First frame taken by any receiver and by every receiver
    for (int p = 0; p < PORTS; p++) first_taken[p] = -1;
    header_seen = dut.rx_header_toggle;
    watch_headers = 1'b1;
    deadline = now() + 800_000_000;
    first_step = -1;
    last_step = -1;
    while (now() < deadline && last_step < 0) begin
      #(1_000_000);
      last_step = first_taken[0];
      for (int p = 1; p < PORTS && last_step >= 0; p++)
        last_step = (first_taken[p] < 0) ? -1 : (first_taken[p] > last_step) ? first_taken[p] : last_step;
    end
    watch_headers = 1'b0;
    if (last_step < 0) begin
      local_fail($sformatf("receivers link up %02h 800 us after both sides were released", dut.rx_link_up));
      return;
    end
    first_step = last_step;
    for (int p = 0; p < PORTS; p++) if (first_taken[p] < first_step) first_step = first_taken[p];
    $display("first frames taken after the release: step %0d on the first port, step %0d on the last", first_step,
             last_step);

    wait_valid_from(first_step, 800, valid_step);
    first_egress = -1;
    for (int s = first_step; s <= last_egress_step && first_egress < 0; s++)
      if (plan_id[ring(s)] == s && egress_mask_known[ring(s)]) first_egress = s;
    bound = last_step + program_phases[0] + 1;
    $display("both link sides: first egress at step %0d, every port valid at step %0d, bound %0d (P = %0d)",
             first_egress, valid_step, bound, program_phases[0]);
    // The receivers take their first frames at different steps, because each port trains
    // in its own time. The vote counts only the ports with a frame in the step, so the
    // first frame taken acquires. That step is never published, and neither is anything
    // before it.
    acquire_step = first_step;
    $display("both link sides: acquisition at step %0d", acquire_step);
    if (first_egress >= 0 && first_egress <= acquire_step)
      local_fail($sformatf("egress frame for step %0d, not after the acquisition step %0d",
                           first_egress, acquire_step));
    if (first_egress < 0 || first_egress > last_step + 2)
      local_fail($sformatf("egress did not resume by step %0d, two steps after every receiver took a frame",
                           last_step + 2));
    if (valid_step < 0 || valid_step > bound)
      local_fail($sformatf("every port valid only at step %0d, later than step %0d", valid_step, bound));
    else
      tighten(8'hFF);
  endtask

`else
  task automatic reset_first();
    local_fail("reset scenarios need the RTL");
  endtask

  task automatic host_reset_in_load();
    local_fail("reset scenarios need the RTL");
  endtask

  task automatic reference_loss();
    local_fail("reset scenarios need the RTL");
  endtask

  task automatic relink_sweep();
    local_fail("reset scenarios need the RTL");
  endtask

  task automatic both_sides_reset();
    local_fail("reset scenarios need the RTL");
  endtask
`endif

  // Link recovery: a side restart, a partner receiver's lock loss, a port broken both ways
  function automatic logic link_scenario(input string name);
    return name == "side_restart" || name == "partner_lock_loss" || name == "port_drop_both";
  endfunction

  // Traffic starts on every port together once every link allows frames both ways, as
  // an emulation would. With +staggered_start each partner sends frames as soon as its
  // own link allows them.
  task automatic wait_links_ready();
    longint deadline;
    logic ready;
    if ($test$plusargs("staggered_start")) return;
    deadline = now() + 400_000_000;
    do begin
      #(1_000_000);
      ready = 1'b1;
      for (int p = 0; p < PORTS; p++) ready &= partner_frames_allowed[p];
    end while (!ready && now() < deadline);
    if (!ready) local_fail("the links did not all allow frames within 400 us of the program load");
    else $display("every link allows frames at %0t ps", $time);
  endtask

  task automatic wait_port_link(input int port, input logic level, input longint limit_us);
    longint deadline;
    deadline = now() + limit_us * 1_000_000;
    while (dut.rx_link_up[port] !== level && now() < deadline) #(100_000);
    if (dut.rx_link_up[port] !== level)
      local_fail($sformatf("port %0d link up still %b after %0d us", port, !level, limit_us));
  endtask

`ifndef NX_TOP_MODEL
  longint image_up_ps [PORTS];
  longint image_down_ps [PORTS];
  logic [7:0] image_up_seen = 8'h00;

  always @(dut.rx_link_up) begin
    for (int p = 0; p < PORTS; p++) begin
      if (dut.rx_link_up[p] && !image_up_seen[p]) image_up_ps[p] = now();
      if (!dut.rx_link_up[p] && image_up_seen[p]) image_down_ps[p] = now();
    end
    image_up_seen = dut.rx_link_up;
  end

  // Counters of every port that a link event must leave alone
  logic [31:0] link_counts [2][PORTS][3];

  task automatic read_link_counts(input int set);
    logic [31:0] value;
    logic [7:0] status;
    for (int p = 0; p < PORTS; p++) begin
      read_register(link_status_address(p) + 16'h2, value, status);
      link_counts[set][p][0] = (status == 8'h00) ? value : 32'hFFFF_FFFF;
      read_register(link_status_address(p) + 16'h3, value, status);
      link_counts[set][p][1] = (status == 8'h00) ? value : 32'hFFFF_FFFF;
      read_counter(port_counter_address(p, PORT_FLUSHES), value);
      link_counts[set][p][2] = value;
    end
  endtask

  // Ports in skipped are not checked at all, and only FLUSHES may change in flushed
  task automatic check_untouched(input string what, input logic [7:0] skipped, input logic [7:0] flushed);
    string names [3];
    names = '{"CRC_ERRORS", "DROPS", "FLUSHES"};
    read_link_counts(1);
    for (int p = 0; p < PORTS; p++)
      if (!skipped[p])
        for (int k = 0; k < (flushed[p] ? 2 : 3); k++)
          if (link_counts[1][p][k] != link_counts[0][p][k])
            local_fail($sformatf("%s: %s(%0d) went from %0d to %0d", what, names[k], p,
                                 link_counts[0][p][k], link_counts[1][p][k]));
  endtask

  // Recovery of one port after an event: its partner must have lost lock and trained
  // again, and the time runs to the first egress frame of the first step that has the
  // port valid and reaches its partner after the partner's deskew frame
  longint recovery_worst_ps = 0;
  int trainings_before [PORTS];

  task automatic wait_port_back(input string what, input int port, input longint event_ps, input int from_step,
                                input int trainings, input longint limit_us, output logic back);
    longint deadline;
    int step;
    int r;
    deadline = now() + limit_us * 1_000_000;
    step = from_step;
    back = 1'b0;
    while (!back && now() < deadline) begin
      #(200_000);
      while (!back && step <= finalized_through) begin
        r = ring(step);
        if (plan_id[r] == step && egress_mask_known[r] && egress_mask[r][port] && egress_seen[r][port] &&
            egress_start_ps[r][port] > event_ps && egress_start_ps[r][port] > partner_up_ps[port])
          back = 1'b1;
        else
          step++;
      end
    end
    if (!back) begin
      local_fail($sformatf("%s: port %0d not valid again %0d us after the event (partner link %s, %0d trainings, image link %s)",
                           what, port, limit_us, partner_link_up[port] ? "up" : "down",
                           partner_trainings[port] - trainings, dut.rx_link_up[port] ? "up" : "down"));
      return;
    end
    $display("%s: port %0d partner lock lost %0d ns, aligned %0d ns and link up %0d ns, image link down %0d ns and up %0d ns after the event",
             what, port, (partner_lock_lost_ps[port] - event_ps) / 1000, (partner_trained_ps[port] - event_ps) / 1000,
             (partner_up_ps[port] - event_ps) / 1000, (image_down_ps[port] - event_ps) / 1000,
             (image_up_ps[port] - event_ps) / 1000);
    $display("RECOVERY %s port %0d: %0d ns to step %0d (cycle %0d phase %0d)", what, port,
             (egress_start_ps[r][port] - event_ps) / 1000, step, plan_cycle[r], plan_phase[r]);
    if (egress_start_ps[r][port] - event_ps > recovery_worst_ps) recovery_worst_ps = egress_start_ps[r][port] - event_ps;
    if (partner_lock_lost_ps[port] < event_ps)
      local_fail($sformatf("%s: partner %0d never lost lock", what, port));
    if (partner_trainings[port] == trainings)
      local_fail($sformatf("%s: partner %0d took frames again without training", what, port));
  endtask

  task automatic wait_ports_back(input string what, input logic [7:0] ports, input longint event_ps,
                                 input int from_step);
    logic back;
    logic all_back;
    all_back = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) continue;
      wait_port_back(what, p, event_ps, from_step, trainings_before[p], 1000, back);
      all_back &= back;
    end
    if (all_back) tighten(ports);
  endtask

  function automatic void note_trainings();
    for (int p = 0; p < PORTS; p++) trainings_before[p] = partner_trainings[p];
  endfunction

  // Left side by its reset bit, then the right side's divider stopped for a moment
  task automatic side_restart();
    logic [31:0] value;
    int from_step;
    longint event_ps;
    longint core_reset_ps;
    wait_steps(8);
    core_reset_ps = core_reset_start_ps;

    read_link_counts(0);
    note_trainings();
    from_step = last_egress_step;
    $display("left side restart at %0t ps, step %0d", $time, last_egress_step);
    loosen(8'h0F);
    check_write("hold left link", REG_RESET, 32'h2, 8'h00);
    wait_reset_level("left link", 1, 1'b1, 2_000);
    event_ps = side_reset_start_ps[0];
    #(2_000_000);
    check_write("release left link", REG_RESET, 32'h0, 8'h00);
    wait_ports_back("left side restart", 8'h0F, event_ps, from_step);
    check_untouched("left side restart", 8'h0F, 8'h00);
    wait_steps(8);

    read_link_counts(0);
    note_trainings();
    from_step = last_egress_step;
    $display("right link divider stopped at %0t ps, step %0d", $time, last_egress_step);
    loosen(8'hF0);
    event_ps = now();
    dut.clocks.right_divider.stopped = 1'b1;
    #(1_000_000);
    dut.clocks.right_divider.stopped = 1'b0;
    wait_supervisor("right side running again", 32'h10, 32'h10, 100, value);
    wait_ports_back("right divider stop", 8'hF0, event_ps, from_step);
    check_untouched("right divider stop", 8'hF0, 8'h00);

    if (core_reset_start_ps != core_reset_ps) local_fail("core reset during a side restart");
  endtask

  // The egress lanes of one port broken for 2 us, longer than a frame, so the partner
  // loses lock while the image's receiver keeps a clean line
  task automatic partner_lock_loss();
    int from_step;
    int port;
    longint event_ps;
    longint core_reset_ps;
    longint break_ps;
    port = 2;
    break_ps = 2_000_000;
    if ($value$plusargs("break_ns=%d", break_ps)) break_ps = break_ps * 1000;
    wait_steps(8);
    core_reset_ps = core_reset_start_ps;
    read_link_counts(0);
    note_trainings();
    from_step = last_egress_step;
    $display("egress lanes of port %0d broken at %0t ps, step %0d", port, $time, last_egress_step);
    loosen(8'(1 << port));
    event_ps = now();
    egress_broken[port] = 1'b1;
    #(break_ps);
    egress_broken[port] = 1'b0;
    if (partner_lock_lost_ps[port] < event_ps) local_fail($sformatf("partner %0d kept its lock on a dead line", port));
    wait_ports_back("partner lock loss", 8'(1 << port), event_ps, from_step);

    // TRAIN is a request, not a link error, and the partner finishes its frames
    check_untouched("partner lock loss", 8'h00, 8'(1 << port));
    $display("partner lock loss: image DROPS(%0d) %0d to %0d, CRC_ERRORS(%0d) %0d to %0d, FLUSHES(%0d) %0d to %0d", port,
             link_counts[0][port][1], link_counts[1][port][1], port, link_counts[0][port][0], link_counts[1][port][0],
             port, link_counts[0][port][2], link_counts[1][port][2]);
    if (core_reset_start_ps != core_reset_ps) local_fail("core reset during a partner lock loss");
  endtask

  // Both directions of one port broken together for 5 us. Partner 5 trains in 150 us,
  // longer than the image, so the image is aligned first and must hold its frames while
  // the partner still sends TRAIN.
  task automatic port_drop_both();
    int from_step;
    int port;
    longint event_ps;
    longint core_reset_ps;
    longint break_ps;
    port = 5;
    break_ps = 5_000_000;
    if ($value$plusargs("break_ns=%d", break_ps)) break_ps = break_ps * 1000;
    wait_steps(8);
    core_reset_ps = core_reset_start_ps;
    read_link_counts(0);
    note_trainings();
    from_step = last_egress_step;
    $display("port %0d lanes broken both ways at %0t ps, step %0d", port, $time, last_egress_step);
    loosen(8'(1 << port));
    event_ps = now();
    ingress_broken[port] = 1'b1;
    egress_broken[port] = 1'b1;
    #(break_ps);
    ingress_broken[port] = 1'b0;
    egress_broken[port] = 1'b0;
    if (image_down_ps[port] < event_ps) local_fail($sformatf("image kept link up on port %0d with dead lanes", port));
    if (partner_lock_lost_ps[port] < event_ps) local_fail($sformatf("partner %0d kept its lock on a dead line", port));
    wait_ports_back("port drop both ways", 8'(1 << port), event_ps, from_step);
    check_untouched("port drop both ways", 8'(1 << port), 8'h00);
    if (core_reset_start_ps != core_reset_ps) local_fail("core reset during a port drop");
  endtask

  task automatic run_link_scenario();
    if (scenario == "side_restart") side_restart();
    if (scenario == "partner_lock_loss") partner_lock_loss();
    if (scenario == "port_drop_both") port_drop_both();
    $display("link recovery: worst %0d ns from the event to the port's first valid step", recovery_worst_ps / 1000);
  endtask
`else
  task automatic run_link_scenario();
    local_fail("link recovery scenarios need the RTL");
  endtask
`endif

  // Link recovery blocks reached from the pins: the deskew frame after a recovery lost or
  // ending with a bad CRC, a partner that starts sending in the middle of the image's sweep,
  // and word alignment on a lane whose boundary keeps slipping
  function automatic logic recovery_scenario(input string name);
    return name == "deskew_lost" || name == "deskew_crc" || name == "dead_tap" || name == "align_timeout";
  endfunction

`ifndef NX_TOP_MODEL
  // Both ends must be up within 114.3 us of a loss
  longint recovery_bound_ps = 114_300_000;

  task automatic setup_recovery_scenario();
    longint bound_ns;
    if ($value$plusargs("recovery_bound_ns=%d", bound_ns)) recovery_bound_ps = bound_ns * 1000;

    // The taps after the restart are compared with those of power-up, which the phase
    // drift would move by up to 12 taps in between
    if (scenario == "dead_tap") drift_amplitude_ps = 0;
  endtask

  // Lane training, from the state names of every image lane
  string lane_state [PORTS][2];
  int lane_align_starts [PORTS][2];
  int lane_align_give_ups [PORTS][2];
  int lane_eye_rejects [PORTS][2];
  int lane_sweep_restarts [PORTS][2];

  for (genvar p = 0; p < PORTS; p++) begin : gen_lane_probe
    for (genvar i = 0; i < 2; i++) begin : gen_lane
      always @(dut.ports[p].receiver.lanes[i].lane.state) begin
        string state;
        state = dut.ports[p].receiver.lanes[i].lane.state.name();
        if (state == "ALIGN_SETTLE" && lane_state[p][i] == "CENTRE") lane_align_starts[p][i]++;
        if (state == "LOAD_ZERO" && lane_state[p][i] == "ALIGN_CHECK") lane_align_give_ups[p][i]++;
        if (state == "LOAD_ZERO" && lane_state[p][i] == "CENTRE_LOAD") lane_eye_rejects[p][i]++;
        if (state == "LOAD_ZERO" && lane_state[p][i] == "TAP_BEST") lane_sweep_restarts[p][i]++;
        lane_state[p][i] = state;
      end
    end
  end

  longint aligned_up_ps [PORTS];
  longint aligned_down_ps [PORTS];
  logic [7:0] aligned_seen = 8'h00;

  always @(dut.rx_aligned) begin
    for (int p = 0; p < PORTS; p++) begin
      if (dut.rx_aligned[p] && !aligned_seen[p]) aligned_up_ps[p] = now();
      if (!dut.rx_aligned[p] && aligned_seen[p]) aligned_down_ps[p] = now();
    end
    aligned_seen = dut.rx_aligned;
  end

  // Partner controls
  longint resume_fault_ps [PORTS];
  logic [1:0] slip_lanes [PORTS];

  initial for (int p = 0; p < PORTS; p++) slip_lanes[p] = 2'b00;

  for (genvar p = 0; p < PORTS; p++) begin : gen_partner_control
    always @(gen_partner[p].partner.resume_fault_ps) resume_fault_ps[p] = gen_partner[p].partner.resume_fault_ps;
    always @(slip_lanes[p]) gen_partner[p].partner.slip_lanes = slip_lanes[p];
  end

  // Start and end of each scenario
  int recovery_from_step;
  longint recovery_core_reset_ps;
  longint recovery_side_reset_ps [2];
  longint recovery_first_valid_worst_ps = 0;

  task automatic recovery_begin(input int port);
    wait_steps(8);
    recovery_core_reset_ps = core_reset_start_ps;
    for (int side = 0; side < 2; side++) recovery_side_reset_ps[side] = side_reset_start_ps[side];
    read_link_counts(0);
    recovery_from_step = last_egress_step;
    loosen(8'(1 << port));
  endtask

  task automatic recovery_end(input string what, input int port);
    wait_steps(8);
    if (!dut.rx_link_up[port] || image_down_ps[port] > image_up_ps[port])
      local_fail($sformatf("%s: port %0d did not stay up after its recovery", what, port));
    check_untouched(what, 8'(1 << port), 8'h00);
    if (core_reset_start_ps != recovery_core_reset_ps) local_fail($sformatf("%s: core reset", what));
    for (int side = 0; side < 2; side++)
      if (side_reset_start_ps[side] != recovery_side_reset_ps[side]) local_fail($sformatf("%s: link side reset", what));
  endtask

  // Ingress lanes of one port dead for 1 us, or left dead, so that only the image's
  // receiver loses lock
  longint recovery_break_ps;

  task automatic break_ingress(input string what, input int port, input logic keep_dead);
    longint deadline;
    $display("%s: ingress lanes of port %0d dead at %0t ps, step %0d", what, port, $time, last_egress_step);
    recovery_break_ps = now();
    ingress_broken[port] = 1'b1;
    if (!keep_dead) begin
      #(1_000_000);
      ingress_broken[port] = 1'b0;
    end
    deadline = now() + 10_000_000;
    while (image_down_ps[port] < recovery_break_ps && now() < deadline) #(100_000);
    if (image_down_ps[port] < recovery_break_ps)
      local_fail($sformatf("%s: image kept link up on port %0d with dead lanes", what, port));
  endtask

  // A step whose egress started later than 10 us after the loss, when no frame of the port
  // from before it can still be in the core, and before the link came up must leave the
  // port invalid
  task automatic check_flushed(input string what, input int port, input longint down_ps, input longint up_ps);
    int r;
    int steps;
    steps = 0;
    for (int s = recovery_from_step; s <= finalized_through; s++) begin
      r = ring(s);
      if (plan_id[r] != s || !egress_mask_known[r] || !egress_seen[r][(port + 1) % PORTS]) continue;
      if (egress_start_ps[r][(port + 1) % PORTS] < down_ps + 10_000_000 ||
          egress_start_ps[r][(port + 1) % PORTS] > up_ps) continue;
      steps++;
      if (egress_mask[r][port])
        local_fail($sformatf("%s: port %0d valid in step %0d while its link was down", what, port, s));
    end
    $display("%s: port %0d checked invalid in %0d steps while its link was down", what, port, steps);
    if (steps == 0) local_fail($sformatf("%s: no step published while port %0d was down", what, port));
  endtask

  // The port is back at the first step after its link came up that has it valid. Both
  // ends must be up within the bound of the event, and the partner must not have lost lock.
  task automatic wait_image_back(input string what, input int port, input longint event_ps, input longint limit_us);
    longint deadline;
    longint up_after_ps;
    int step;
    int r;
    logic back;
    deadline = now() + limit_us * 1_000_000;
    step = recovery_from_step;
    back = 1'b0;
    while (!back && now() < deadline) begin
      #(200_000);
      while (!back && step <= finalized_through) begin
        r = ring(step);
        if (image_up_ps[port] > event_ps && plan_id[r] == step && egress_mask_known[r] && egress_mask[r][port] &&
            egress_seen[r][port] && egress_start_ps[r][port] > image_up_ps[port])
          back = 1'b1;
        else
          step++;
      end
    end
    if (!back) begin
      local_fail($sformatf("%s: port %0d not valid again %0d us after the event (image link up %b, aligned %b, partner link up %b)",
                           what, port, limit_us, dut.rx_link_up[port], dut.rx_aligned[port], partner_link_up[port]));
      return;
    end

    up_after_ps = image_up_ps[port] - event_ps;
    $display("RECOVERY %s port %0d: image aligned %0d ns and both ends up %0d ns after the event, bound %0d ns",
             what, port, (aligned_up_ps[port] - event_ps) / 1000, up_after_ps / 1000, recovery_bound_ps / 1000);
    $display("RECOVERY %s port %0d: %0d ns to step %0d (cycle %0d phase %0d)", what, port,
             (egress_start_ps[r][port] - event_ps) / 1000, step, plan_cycle[r], plan_phase[r]);
    if (egress_start_ps[r][port] - event_ps > recovery_first_valid_worst_ps)
      recovery_first_valid_worst_ps = egress_start_ps[r][port] - event_ps;
    if (up_after_ps > recovery_bound_ps)
      local_fail($sformatf("%s: both ends of port %0d up %0d ns after the event, bound %0d ns", what, port,
                           up_after_ps / 1000, recovery_bound_ps / 1000));
    if (partner_lock_lost_ps[port] > recovery_break_ps || !partner_link_up[port])
      local_fail($sformatf("%s: partner %0d lost lock", what, port));
    check_flushed(what, port, image_down_ps[port], image_up_ps[port]);
    tighten(8'(1 << port));
  endtask

  // The partner spoils the first frame after the image's training, its deskew frame. The
  // image must take that as a loss and come up on the deskew frame of its next training.
  task automatic deskew_spoilt(input string what, input int port);
    longint deadline;
    longint spoilt_ps;
    recovery_begin(port);
    break_ingress(what, port, 1'b0);

    deadline = now() + 200_000_000;
    while (resume_fault_ps[port] < recovery_break_ps && now() < deadline) #(100_000);
    if (resume_fault_ps[port] < recovery_break_ps) begin
      local_fail($sformatf("%s: partner %0d spoilt no frame within 200 us of the loss", what, port));
      return;
    end
    spoilt_ps = resume_fault_ps[port];

    // Back to quiet within a frame time of the spoilt frame, without link up
    deadline = spoilt_ps + 5_000_000;
    while (aligned_down_ps[port] < spoilt_ps && now() < deadline) #(100_000);
    if (aligned_down_ps[port] < spoilt_ps)
      local_fail($sformatf("%s: port %0d stayed aligned after its deskew frame was spoilt", what, port));
    if (image_up_ps[port] > recovery_break_ps)
      local_fail($sformatf("%s: port %0d came up on a spoilt deskew frame", what, port));
    $display("%s: deskew frame of port %0d spoilt %0d ns after the loss, image aligned %0d ns before it and back to quiet %0d ns after it",
             what, port, (spoilt_ps - recovery_break_ps) / 1000, (spoilt_ps - aligned_up_ps[port]) / 1000,
             (aligned_down_ps[port] - spoilt_ps) / 1000);

    wait_image_back(what, port, spoilt_ps, 400);
    $display("%s: port %0d up %0d ns after the first loss", what, port, (image_up_ps[port] - recovery_break_ps) / 1000);
    recovery_end(what, port);
  endtask

  // The partner's transmitter held silent, its lanes static, through a whole sweep and
  // then released when lane 0's next sweep is 16 taps short of the power-up centre. A
  // run begun at the first fill would be cut inside the eye, so both lanes must come
  // back within 4 taps of their power-up taps.
  localparam int TAP_TOLERANCE = 4;

  // Icarus takes no variable index into a hierarchical or multi-dimensional array
  logic [8 * 14 - 1:0] tap_bits;

  assign tap_bits = dut.rx_tap;

  function automatic logic [6:0] tap_now(input int port, input int lane);
    return tap_bits[14 * port + 7 * lane +: 7];
  endfunction

  task automatic dead_tap();
    string what;
    int port;
    logic [1:0][6:0] centre;
    int rejects;
    int restarts;
    longint deadline;
    longint release_ps;
    what = "dead tap";
    port = 3;
    recovery_begin(port);
    centre = {tap_now(port, 1), tap_now(port, 0)};
    if (centre[0] < 7'd16) begin
      local_fail($sformatf("%s: lane 0 of port %0d centred at tap %0d, no room for the release", what, port, centre[0]));
      return;
    end
    rejects = lane_eye_rejects[port][0];
    break_ingress(what, port, 1'b1);

    deadline = now() + 100_000_000;
    while (lane_eye_rejects[port][0] == rejects && now() < deadline) #(100_000);
    if (lane_eye_rejects[port][0] == rejects) begin
      local_fail($sformatf("%s: no sweep of port %0d lane 0 rejected on dead lanes within 100 us", what, port));
      return;
    end

    deadline = now() + 100_000_000;
    while (!((lane_state[port][0] == "SETTLE" || lane_state[port][0] == "WINDOW") &&
             tap_now(port, 0) == centre[0] - 7'd16) && now() < deadline) #(8_000);
    restarts = lane_sweep_restarts[port][0];
    ingress_broken[port] = 1'b0;
    release_ps = now();
    $display("%s: port %0d released at %0t ps, lane 0 at tap %0d in its sweep, lane 1 at tap %0d",
             what, port, $time, tap_now(port, 0), tap_now(port, 1));
    #(2_000_000);
    if (lane_sweep_restarts[port][0] == restarts)
      local_fail($sformatf("%s: the sweep of port %0d lane 0 went on after fill followed a dead tap", what, port));

    wait_image_back(what, port, release_ps, 400);
    for (int i = 0; i < 2; i++) begin
      $display("%s: port %0d lane %0d tap %0d at power-up, %0d after the restart", what, port, i, centre[i],
               tap_now(port, i));
      if (tap_now(port, i) + TAP_TOLERANCE < centre[i] || tap_now(port, i) > centre[i] + TAP_TOLERANCE)
        local_fail($sformatf("%s: port %0d lane %0d back at tap %0d, %0d at power-up", what, port, i,
                             tap_now(port, i), centre[i]));
    end
    recovery_end(what, port);
  endtask

  // Lane 0 of one port slips its word boundary by a bit per word through the first
  // sweep after a loss, which must then find no eye, and again from the start of word
  // alignment in the second, which must give up within its 512 words. The lane is
  // corrected as the third sweep starts.
  task automatic align_timeout();
    string what;
    int port;
    int count;
    longint deadline;
    longint slip_ps;
    longint given_up_ps;
    what = "alignment timeout";
    port = 4;
    recovery_begin(port);
    count = lane_eye_rejects[port][0];
    slip_lanes[port] = 2'b01;
    break_ingress(what, port, 1'b0);

    // First sweep, every tap unstable
    deadline = now() + 100_000_000;
    while (lane_eye_rejects[port][0] == count && now() < deadline) #(8_000);
    slip_lanes[port] = 2'b00;
    if (lane_eye_rejects[port][0] == count)
      local_fail($sformatf("%s: the sweep of port %0d lane 0 on a slipping lane did not end without an eye", what, port));
    $display("%s: port %0d lane 0 slipping through its first sweep, eye rejected %0d ns after the loss", what, port,
             (now() - recovery_break_ps) / 1000);

    // Second sweep clean, word alignment on a slipping lane
    count = lane_align_starts[port][0];
    deadline = now() + 150_000_000;
    while (lane_align_starts[port][0] == count && now() < deadline) #(8_000);
    if (lane_align_starts[port][0] == count) begin
      local_fail($sformatf("%s: lane 0 of port %0d did not reach word alignment within 150 us", what, port));
      return;
    end
    count = lane_align_give_ups[port][0];
    slip_lanes[port] = 2'b01;
    slip_ps = now();
    deadline = now() + 20_000_000;
    while (lane_align_give_ups[port][0] == count && now() < deadline) #(8_000);
    slip_lanes[port] = 2'b00;
    given_up_ps = now();
    if (lane_align_give_ups[port][0] == count || given_up_ps - slip_ps > 515 * WORD_PS)
      local_fail($sformatf("%s: word alignment of port %0d lane 0 went on for %0d ns on a slipping lane", what, port,
                           (given_up_ps - slip_ps) / 1000));
    if (aligned_up_ps[port] > recovery_break_ps)
      local_fail($sformatf("%s: port %0d aligned on a slipping lane", what, port));
    $display("%s: port %0d lane 0 slipping from the start of word alignment at %0t ps, given up and corrected %0d ns later",
             what, port, slip_ps, (given_up_ps - slip_ps) / 1000);

    wait_image_back(what, port, given_up_ps, 400);
    $display("%s: port %0d up %0d ns after the loss", what, port, (image_up_ps[port] - recovery_break_ps) / 1000);
    recovery_end(what, port);
  endtask

  task automatic run_recovery_scenario();
    if (scenario == "deskew_lost") deskew_spoilt("deskew frame lost", 1);
    if (scenario == "deskew_crc") deskew_spoilt("deskew frame with a bad CRC", 6);
    if (scenario == "dead_tap") dead_tap();
    if (scenario == "align_timeout") align_timeout();
    $display("link recovery: worst %0d ns from the event to the port's first valid step",
             recovery_first_valid_worst_ps / 1000);
  endtask
`else
  task automatic setup_recovery_scenario();
  endtask

  task automatic run_recovery_scenario();
    local_fail("link recovery scenarios need the RTL");
  endtask
`endif

`ifndef NX_TOP_MODEL
  // Bus answers that no other scenario asks for, and a swap cancelled by a core reset
  localparam logic [15:0] REG_LAST_STEP = 16'h1003;
  localparam logic [15:0] REG_LAST_CYCLE = 16'h1004;
  localparam logic [15:0] REG_CORE_EDGES = 16'h2004;
  localparam logic [15:0] REG_LINK_EDGES = 16'h2005;

  // Edges of one supervisor window of 128 oscillator cycles (15/128 core and 5/16 link
  // edges per cycle), as built with FAST_SIM
  localparam int WINDOW_CORE_EDGES = 15;
  localparam int WINDOW_LINK_EDGES = 40;

  logic [8 * 14 - 1:0] probe_tap;

  assign probe_tap = dut.rx_tap;

  task automatic expect_status(input string what, input logic [7:0] wanted);
    logic [7:0] status;
    take_status(status);
    expect_reply(what, status, wanted, 32'h0, 32'h0, 32'h0);
  endtask

  task automatic check_pointer(input string what, input logic [31:0] wanted);
    logic [31:0] value;
    check_read(what, REG_PROG_ADDR, 8'h00, 32'hFFFF_FFFF, wanted, value);
  endtask

  task automatic host_answers();
    logic [31:0] value;
    logic [31:0] writes;
    logic [31:0] pointer;
    logic [7:0] status;
    longint sent_ps;
    longint waited;
    int expander;
    int phase;

    // Read-only, write-only and free host addresses, and addresses outside every range
    check_write("write to ID", REG_ID, 32'h0, 8'h03);
    check_write("write to host STATUS", REG_HOST_STATUS, 32'h0, 8'h03);
    check_write("write to PROG_WRITES", REG_PROG_WRITES, 32'h0, 8'h03);
    check_write("write to TIMEOUTS", REG_TIMEOUTS, 32'h0, 8'h03);
    check_read("read of PROG_DATA", REG_PROG_DATA, 8'h03, 32'hFFFF_FFFF, 32'h0, value);
    check_read("free host address 0x0007", 16'h0007, 8'h03, 32'hFFFF_FFFF, 32'h0, value);
    check_read("host range above 0x00FF", 16'h0100, 8'h03, 32'hFFFF_FFFF, 32'h0, value);
    check_read("address 0x5000", 16'h5000, 8'h03, 32'hFFFF_FFFF, 32'h0, value);
    check_read("address 0xF123", 16'hF123, 8'h03, 32'hFFFF_FFFF, 32'h0, value);
    check_read("ID after the refused write", REG_ID, 8'h00, 32'hFFFF_FFFF, DEVICE_ID, value);

    // Unknown command byte, then a command right behind it
    host.send_byte(8'h07);
    queue_read(REG_ID);
    expect_status("unknown command byte", 8'h03);
    take_read(value, status);
    expect_reply("ID read after an unknown command byte", status, 8'h00, value, 32'hFFFF_FFFF, DEVICE_ID);

    // Commands cut short, abandoned after the idle timeout. The next byte starts a new command.
    host.send_byte(8'h01);
    host.send_address(REG_SCRATCH);
    host.send_byte(8'h12);
    sent_ps = now();
    expect_status("write abandoned by the idle timeout", 8'h03);
    waited = (now() - sent_ps) / HOST_PS;
    $display("abandoned write answered %0d host cycles after its last byte", waited);
    if (waited < HOST_IDLE_CYCLES - 8 || waited > HOST_IDLE_CYCLES + 64)
      local_fail($sformatf("abandoned write answered after %0d host cycles, timeout %0d", waited, HOST_IDLE_CYCLES));
    check_read("SCRATCH after the abandoned write", REG_SCRATCH, 8'h00, 32'hFFFF_FFFF, 32'hA5C3_0F96, value);
    host.send_byte(8'h02);
    host.send_byte(8'h00);
    take_read(value, status);
    expect_reply("read abandoned by the idle timeout", status, 8'h03, value, 32'hFFFF_FFFF, 32'h0);

    // Program values outside their limits change neither the pointer nor PROG_WRITES
    check_read("PROG_WRITES before the refused values", REG_PROG_WRITES, 8'h00, 32'h0, 32'h0, writes);
    pointer = {14'd0, 2'd2, 3'd0, 4'd1, 9'd0};
    write_register(REG_PROG_ADDR, pointer, 8'h00);
    check_write("frame length 0", REG_PROG_DATA, 32'd0, 8'h03);
    check_write("frame length 129", REG_PROG_DATA, 32'd129, 8'h03);
    check_pointer("pointer after refused frame lengths", pointer);
    pointer = {14'd0, 2'd1, 3'd6, 4'd2, 9'd0};
    write_register(REG_PROG_ADDR, pointer, 8'h00);
    check_write("list length 385", REG_PROG_DATA, 32'd385, 8'h03);
    pointer = {14'd0, 2'd3, 3'd0, 4'd0, 9'd0};
    write_register(REG_PROG_ADDR, pointer, 8'h00);
    check_write("P = 0", REG_PROG_DATA, 32'd0, 8'h03);
    check_write("P = 17", REG_PROG_DATA, 32'd17, 8'h03);
    pointer = {14'd0, 2'd0, 3'd2, 4'd1, 9'd384};
    write_register(REG_PROG_ADDR, pointer, 8'h00);
    check_write("copy word index 384", REG_PROG_DATA, 32'h0, 8'h03);
    check_pointer("pointer after a refused copy word", pointer);
    check_read("PROG_WRITES after the refused values", REG_PROG_WRITES, 8'h00, 32'hFFFF_FFFF, writes, value);

    // An empty block, then a block whose third word runs past index 383. The first two
    // words are written and the rest are read and dropped, with one status for the block.
    host.block_write(REG_PROG_DATA, 0, status);
    expect_reply("block of no words", status, 8'h00, 32'h0, 32'h0, 32'h0);
    expander = 4;
    phase = 2;
    pointer = {14'd0, 2'd0, 3'(expander), 4'(phase), 9'd382};
    write_register(REG_PROG_ADDR, pointer, 8'h00);
    for (int i = 0; i < 4; i++)
      host.block_words[i] = (382 + i < program_count[0][expander][phase]) ?
                            {14'd0, program_word[0][expander][phase][382 + i]} : 32'h0;
    host.block_write(REG_PROG_DATA, 4, status);
    expect_reply("block running past index 383", status, 8'h03, 32'h0, 32'h0, 32'h0);
    check_pointer("pointer after the block", {14'd0, 2'd0, 3'(expander), 4'(phase), 9'd384});
    check_read("PROG_WRITES after the block", REG_PROG_WRITES, 8'h00, 32'hFFFF_FFFF, writes + 2, value);
    check_read("ID after the block", REG_ID, 8'h00, 32'hFFFF_FFFF, DEVICE_ID, value);
  endtask

  task automatic domain_answers();
    logic [31:0] value;
    logic [31:0] step_word;
    logic [31:0] cycle_word;
    logic [7:0] status;
    int matched;
    int r;

    // Core range
    check_write("write to EXPECTED", REG_EXPECTED, 32'h0, 8'h03);
    check_read("free core offset 0x005", 16'h1005, 8'h03, 32'hFFFF_FFFF, 32'h0, value);
    check_read("free core offset 0xFFF", 16'h1FFF, 8'h03, 32'hFFFF_FFFF, 32'h0, value);
    queue_read(REG_LAST_STEP);
    queue_read(REG_LAST_CYCLE);
    take_read(step_word, status);
    expect_reply("LAST_STEP", status, 8'h00, 32'h0, 32'h0, 32'h0);
    take_read(cycle_word, status);
    expect_reply("LAST_CYCLE", status, 8'h00, cycle_word, 32'hFF00_0000, 32'h0);
    matched = -1;
    for (int s = last_egress_step - 1; s <= last_egress_step + 3; s++) begin
      r = ring(s);
      if (s >= 0 && plan_id[r] == s && 24'(plan_cycle[r]) == cycle_word[23:0] && 4'(plan_phase[r]) == step_word[31:28] &&
          8'(plan_length[r]) == step_word[23:16])
        matched = s;
    end
    $display("LAST_STEP %08h, LAST_CYCLE %0d: step %0d, last egress step %0d", step_word, cycle_word, matched,
             last_egress_step);
    if (matched < 0) local_fail("LAST_STEP and LAST_CYCLE match none of the steps around the last egress step");
    if (step_word[15:0] != 16'hFFFF || step_word[25:24] != 2'b00)
      local_fail($sformatf("LAST_STEP %08h: masks or flags wrong in steady traffic", step_word));

    // Oscillator range
    check_write("write to SUPERVISOR", REG_SUPERVISOR, 32'h0, 8'h03);
    check_read("free oscillator offset 0x07", 16'h2007, 8'h03, 32'hFFFF_FFFF, 32'h0, value);
    check_read("oscillator range above 0x20FF", 16'h2100, 8'h03, 32'hFFFF_FFFF, 32'h0, value);
    check_read("CORE_EDGES", REG_CORE_EDGES, 8'h00, 32'h0, 32'h0, value);
    $display("CORE_EDGES %0d", value);
    if (value < WINDOW_CORE_EDGES - 1 || value > WINDOW_CORE_EDGES + 1)
      local_fail($sformatf("CORE_EDGES %0d, expected %0d", value, WINDOW_CORE_EDGES));
    check_read("LINK_EDGES", REG_LINK_EDGES, 8'h00, 32'h0, 32'h0, value);
    $display("LINK_EDGES left %0d, right %0d", value[15:0], value[31:16]);
    for (int side = 0; side < 2; side++)
      if (value[16 * side +: 16] < WINDOW_LINK_EDGES - 1 || value[16 * side +: 16] > WINDOW_LINK_EDGES + 1)
        local_fail($sformatf("LINK_EDGES side %0d: %0d, expected %0d", side, value[16 * side +: 16], WINDOW_LINK_EDGES));

    // Link ranges: the trained taps of every port, free offsets and a write
    for (int p = 0; p < PORTS; p++)
      check_read($sformatf("TAPS of port %0d", p), link_status_address(p) + 16'h1, 8'h00, 32'hFFFF_FFFF,
                 {17'd0, probe_tap[14 * p + 7 +: 7], 1'b0, probe_tap[14 * p +: 7]}, value);
    check_read("free link offset 0x4", link_status_address(2) + 16'h4, 8'h03, 32'hFFFF_FFFF, 32'h0, value);
    check_read("free link offset 0xF", link_status_address(5) + 16'hF, 8'h03, 32'hFFFF_FFFF, 32'h0, value);
    check_read("left link range above port 3", 16'h3040, 8'h03, 32'hFFFF_FFFF, 32'h0, value);
    check_read("right link range above port 7", 16'h40C2, 8'h03, 32'hFFFF_FFFF, 32'h0, value);
    check_write("write to PORT_STATUS", link_status_address(4), 32'h0, 8'h03);
  endtask

  // Swap requested early in a cycle, so that it is still pending when the core reset comes.
  // Both halves hold the same program, so traffic is checked across the swaps.
  task automatic cancelled_swap();
    logic [31:0] value;
    logic [7:0] status;
    int cycle;
    int good_reads;

    load_program(0);
    wait_expected_phase(1, cycle);
    check_write("swap request", REG_SWAP, 32'h1, 8'h00);
    set_pointer(1, 0, 0);
    check_write("program write with the swap pending", REG_PROG_DATA, program_count[0][0][0], 8'h01);

    $display("core reset with a swap pending at %0t ps, step %0d", $time, last_egress_step);
    loosen(8'hFF);
    check_write("hold core", REG_RESET, 32'h1, 8'h00);
    wait_reset_level("core", 0, 1'b1, 2_000);
    #(3_000_000);
    check_write("release core", REG_RESET, 32'h0, 8'h00);
    good_reads = 0;
    for (int i = 0; i < 20 && good_reads == 0; i++) begin
      read_register(REG_CORE_STATUS, value, status);
      if (status == 8'h00) good_reads++;
      else if (status != 8'h02) local_fail($sformatf("core STATUS after the core reset: status %02h", status));
    end
    if (good_reads == 0) local_fail("core registers unreachable after the core reset");
    expect_reply("core STATUS after the cancelled swap", 8'h00, 8'h00, value, 32'h7, 32'h4 | 32'(known_active_half));
    check_read("host STATUS after the cancelled swap", REG_HOST_STATUS, 8'h00, 32'h7,
               {29'd0, ~known_active_half[0], 1'b0, known_active_half[0]}, value);
    check_write("clear swap cancelled", REG_CORE_STATUS, 32'h4, 8'h00);
    check_read("core STATUS after the clear", REG_CORE_STATUS, 8'h00, 32'h7, 32'(known_active_half), value);
    wait_all_valid(600);
    tighten(8'hFF);

    // The request again, as the host does after a cancel
    check_write("swap request after the cancel", REG_SWAP, 32'h1, 8'h00);
    wait_swap_done(100);
    known_active_half = 1 - known_active_half;
    check_read("host STATUS after the swap", REG_HOST_STATUS, 8'h00, 32'h7,
               {29'd0, ~known_active_half[0], 1'b0, known_active_half[0]}, value);
  endtask

  task automatic register_answers();
    wait_steps(6);
    host_answers();
    domain_answers();
    cancelled_swap();
  endtask

  // Right CLKDIVF output frozen once, the mirror of the left divider stop in ref_loss
  task automatic right_divider_stop();
    logic [31:0] value;
    logic [31:0] relocks;
    longint stop_ps;
    wait_steps(8);
    check_read("STICKY before the divider stop", REG_STICKY, 8'h00, 32'h1F, 32'h0, value);
    check_read("RELOCKS before the divider stop", REG_RELOCKS, 8'h00, 32'h0, 32'h0, relocks);
    $display("right link divider stopped at %0t ps, step %0d", $time, last_egress_step);
    loosen(8'hF0);
    core_reset_start_ps = -1;
    side_reset_start_ps[0] = -1;
    side_reset_start_ps[1] = -1;
    dut.clocks.right_divider.stopped = 1'b1;
    stop_ps = now();
    while (dut.rst_link_r !== 1'b1 && now() - stop_ps < 2_000_000) #(5_000);
    if (dut.rst_link_r !== 1'b1) local_fail("right link reset not asserted after its link clock stopped");
    else begin
      $display("right link reset %0d ns after the last right link clock edge",
               (side_reset_start_ps[1] - last_link_edge_ps[1]) / 1000);
      if (side_reset_start_ps[1] - last_link_edge_ps[1] > 480_000 + OSC_PS)
        local_fail("right link reset later than 480 ns after the last right link clock edge");
    end

    dut.clocks.right_divider.stopped = 1'b0;
    check_read("right link range while held", link_status_address(6), 8'h02, 32'h0, 32'h0, value);
    check_read("STICKY after the divider stop", REG_STICKY, 8'h00, 32'h1F, 32'h10, value);
    check_read("LINK_FAULTS after the divider stop", REG_LINK_FAULTS, 8'h00, 32'hFFFF_FFFF, 32'h0001_0000, value);
    check_read("left link range during the right fault", link_status_address(1), 8'h00, 32'h1, 32'h1, value);
    wait_supervisor("right side running again", 32'h10, 32'h10, 100, value);
    check_write("STICKY clear", REG_STICKY, 32'h1F, 8'h00);
    check_read("STICKY after the clear", REG_STICKY, 8'h00, 32'h1F, 32'h0, value);

    if (core_reset_start_ps >= 0) local_fail("core reset by a right link clock fault");
    if (side_reset_start_ps[0] >= 0) local_fail("left link reset by a right link clock fault");
    check_read("RELOCKS after the divider fault", REG_RELOCKS, 8'h00, 32'hFFFF_FFFF, relocks, value);
    wait_all_valid(800);
    tighten(8'hF0);
  endtask

  // Host FIFO flags that change at every byte. The stress starts inside the first block of
  // a program load and ends inside a later one, and comes back for register accesses
  // queued back to back. Every status, read value and copy word is checked, and the new
  // program then runs against the reference model.
  localparam int FLAG_GAPS_REQUIRED = 8;
  localparam int FLAG_ROUNDS = 8;

  // Bytes of load_program before the middle of its first block, and in the whole load
  function automatic int first_block_middle(input int id);
    int offset;
    offset = 0;
    for (int e = 0; e < PORTS; e++)
      for (int k = 0; k < program_phases[id]; k++) begin
        if (program_count[id][e][k] > 0) return offset + 7 + 6 + 2 * program_count[id][e][k];
        offset += 14;
      end
    return offset;
  endfunction

  function automatic int load_bytes(input int id);
    int total;
    total = 14 * program_phases[id] + 14;
    for (int e = 0; e < PORTS; e++)
      for (int k = 0; k < program_phases[id]; k++)
        total += 14 + (program_count[id][e][k] > 0 ? 13 + 4 * program_count[id][e][k] : 0);
    return total;
  endfunction

  task automatic flag_stress_load();
    logic [31:0] value;
    logic [17:0] word;
    int shadow;
    int first;
    int total;
    int wrong;
    int checked;
    first = first_block_middle(1);
    total = load_bytes(1);
    $display("program load under flag stress at %0t ps, step %0d: bytes %0d to %0d of %0d", $time,
             last_egress_step, first, 3 * total / 4, total);
    host.stress_window(first, 3 * total / 4);
    load_program(1);
    if (host.flag_stress || host.stress_from >= 0) local_fail("flag stress window not closed by the load");
    host.flag_stress = 1'b0;

    // Every copy word of the shadow half, then the swap
    shadow = 1 - known_active_half;
    wrong = 0;
    checked = 0;
    for (int e = 0; e < PORTS; e++)
      for (int k = 0; k < program_phases[1]; k++)
        for (int i = 0; i < program_count[1][e][k]; i++) begin
          peek_copy_word(shadow, e, k, i, word);
          checked++;
          if (word !== program_word[1][e][k][i]) begin
            wrong++;
            if (wrong <= 5)
              local_fail($sformatf("copy word e%0d p%0d %0d holds %05h, loaded %05h", e, k, i, word,
                                   program_word[1][e][k][i]));
          end
        end
    $display("copy words checked in half %0d: %0d, wrong %0d", shadow, checked, wrong);
    if (wrong > 5) local_fail($sformatf("%0d copy words wrong in all", wrong));
    open_swap_window();
    check_write("swap request after the stressed load", REG_SWAP, 32'h1, 8'h00);
    wait_swap_done(100);
    close_swap_window();
    known_active_half = shadow;
    check_read("host STATUS after the swap", REG_HOST_STATUS, 8'h00, 32'h7,
               {29'd0, ~known_active_half[0], 1'b0, known_active_half[0]}, value);
    watch_required = 10;
  endtask

  task automatic flag_stress_reads();
    logic [31:0] value;
    logic [31:0] relocks;
    logic [31:0] scratch [FLAG_ROUNDS];
    logic [31:0] pointer [FLAG_ROUNDS];
    logic [7:0] status;
    int round_bytes;
    int port;
    check_read("RELOCKS before the stressed reads", REG_RELOCKS, 8'h00, 32'h0, 32'h0, relocks);
    for (int r = 0; r < FLAG_ROUNDS; r++) begin
      scratch[r] = 32'h3C96_A517 ^ (32'(r) * 32'h0107_0B0D);
      pointer[r] = {14'd0, 2'd0, 3'(r), 4'(r % 4), 9'(47 * r)};
    end

    // Two writes of 7 bytes and eight reads of 3 per round
    round_bytes = 2 * 7 + 8 * 3;
    $display("register accesses under flag stress at %0t ps: bytes %0d to %0d of %0d", $time,
             round_bytes + round_bytes / 2, round_bytes * (FLAG_ROUNDS - 1) + round_bytes / 2,
             round_bytes * FLAG_ROUNDS);
    host.stress_window(round_bytes + round_bytes / 2, round_bytes * (FLAG_ROUNDS - 1) + round_bytes / 2);
    for (int r = 0; r < FLAG_ROUNDS; r++) begin
      queue_write(REG_SCRATCH, scratch[r]);
      queue_read(REG_SCRATCH);
      queue_read(REG_ID);
      queue_write(REG_PROG_ADDR, pointer[r]);
      queue_read(REG_PROG_ADDR);
      queue_read(REG_CORE_STATUS);
      queue_read(REG_HOST_STATUS);
      queue_read(REG_STICKY);
      queue_read(REG_RELOCKS);
      queue_read(link_status_address(r) + 16'h1);
    end

    // Replies in order
    for (int r = 0; r < FLAG_ROUNDS; r++) begin
      port = r;
      expect_status($sformatf("round %0d SCRATCH write", r), 8'h00);
      take_read(value, status);
      expect_reply($sformatf("round %0d SCRATCH", r), status, 8'h00, value, 32'hFFFF_FFFF, scratch[r]);
      take_read(value, status);
      expect_reply($sformatf("round %0d ID", r), status, 8'h00, value, 32'hFFFF_FFFF, DEVICE_ID);
      expect_status($sformatf("round %0d PROG_ADDR write", r), 8'h00);
      take_read(value, status);
      expect_reply($sformatf("round %0d PROG_ADDR", r), status, 8'h00, value, 32'hFFFF_FFFF, pointer[r]);
      take_read(value, status);
      expect_reply($sformatf("round %0d core STATUS", r), status, 8'h00, value, 32'h7, 32'(known_active_half));
      take_read(value, status);
      expect_reply($sformatf("round %0d host STATUS", r), status, 8'h00, value, 32'h7,
                   {29'd0, ~known_active_half[0], 1'b0, known_active_half[0]});
      take_read(value, status);
      expect_reply($sformatf("round %0d STICKY", r), status, 8'h00, value, 32'h1F, 32'h0);
      take_read(value, status);
      expect_reply($sformatf("round %0d RELOCKS", r), status, 8'h00, value, 32'hFFFF_FFFF, relocks);
      take_read(value, status);
      expect_reply($sformatf("round %0d TAPS of port %0d", r, port), status, 8'h00, value, 32'hFFFF_FFFF,
                   {17'd0, probe_tap[14 * port + 7 +: 7], 1'b0, probe_tap[14 * port +: 7]});
    end
    if (host.flag_stress || host.stress_from >= 0) local_fail("flag stress window not closed by the accesses");
    host.flag_stress = 1'b0;
  endtask

  task automatic host_flags();
    string line;
    wait_steps(6);
    flag_stress_load();
    flag_stress_reads();

    // Gaps met by a strobe, by length, and strobes refused
    line = "";
    for (int g = 1; g <= host.LONGEST_GAP; g++)
      line = {line, $sformatf(" %0d:%0d/%0d", g, host.read_gaps_met[g], host.write_gaps_met[g])};
    $display("flag gaps met by RD# / WR# (cycles:count)%s", line);
    $display("refused reads %0d, refused writes %0d", host.refused_reads, host.refused_writes);
    for (int g = 1; g <= 2; g++) begin
      if (host.read_gaps_met[g] < FLAG_GAPS_REQUIRED)
        local_fail($sformatf("RD# met %0d RXF# gaps of %0d cycles, at least %0d needed", host.read_gaps_met[g], g,
                             FLAG_GAPS_REQUIRED));
      if (host.write_gaps_met[g] < FLAG_GAPS_REQUIRED)
        local_fail($sformatf("WR# met %0d TXE# gaps of %0d cycles, at least %0d needed", host.write_gaps_met[g], g,
                             FLAG_GAPS_REQUIRED));
    end
  endtask
`else
  task automatic register_answers();
    local_fail("register scenarios need the RTL");
  endtask

  task automatic host_flags();
    local_fail("host flag scenarios need the RTL");
  endtask

  task automatic right_divider_stop();
    local_fail("reset scenarios need the RTL");
  endtask
`endif

  `include "step_rule_cases.svh"
  `include "paused_swap.svh"
  `include "host_board_resets.svh"
  `include "swap_relock.svh"

endmodule
