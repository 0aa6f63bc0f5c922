// Top-level testbench of nx_top: eight link partners, the host FIFO and the reference model
`timescale 1ps/1ps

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

`ifdef NX_TOP_MODEL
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
    most = 0;
    for (int b = 0; b < 32; b++) begin
      count = 0;
      for (int e = 0; e < PORTS; e++) if (dut.core.engine.xbar.request_bank[e][b]) count++;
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
    .start_region   (dut.core.start_region),
    .start_base     (dut.core.start_base),
    .context_length ({dut.core.sequencer.context_length[3], dut.core.sequencer.context_length[2],
                      dut.core.sequencer.context_length[1], dut.core.sequencer.context_length[0]}),
    .done           (dut.core.done),
    .egress_wr_en   (dut.core.egress_wr_en),
    .egress_wr_addr (dut.core.egress_wr_addr),
    .egress_wr_data (dut.core.egress_wr_data),
    .retire         (dut.core.sequencer.retire),
    .publish        (dut.core.sequencer.publish),
    .head_region    (dut.core.sequencer.head[1:0]),
    .head_late      (dut.core.sequencer.late[dut.core.sequencer.head[1:0]]),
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
           name == "swap_skew_80" || name == "frames_extra" || name == "frames_short" || name == "frames_slip2";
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
    if (scenario == "frames_extra" || scenario == "frames_short" || scenario == "frames_slip2") begin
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
    force dut.core.engine.xbar.offers_collide = 1'b1;
    force dut.core.engine.xbar.losers_collide = 1'b1;
  end

  always @(negedge force_collisions) begin
    release dut.core.engine.xbar.offers_collide;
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
    inject(port, fault, 1);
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
    if (scenario == "frames_extra") run_frame_count(FAULT_EXTRA, 0);
    if (scenario == "frames_short") run_frame_count(FAULT_MISSING, 1);
    if (scenario == "frames_slip2") run_frame_count(FAULT_EXTRA2, 0);
  endtask

  // Scenarios
  int watch_required = 0;
  real required_rate = 0.0;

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
    write_register(REG_SWAP, 32'h1, 8'h00);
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
      inject(7, FAULT_DROP, 2);
      wait_all_valid(600);
    end else if (scenario == "resets") begin
      wait_steps(8);
      reset_domain("core");
      wait_steps(8);
      reset_domain("left");
      wait_steps(8);
      reset_domain("right");
      wait_steps(8);
      reset_domain("host");
    end else if (scenario == "stale_p1" || scenario == "stale_p4") begin
      wait_steps(6);
      load_program(1);
      open_swap_window();
      write_register(REG_SWAP, 32'h1, 8'h00);
      wait_swap_done(100);
      close_swap_window();
      watch_required = 10;
    end else if (step_scenario(scenario)) begin
      run_step_scenario();
    end

    wait_steps(steps_after_settle);
    #(5_000_000);
    finish_run();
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

endmodule
