// Core-domain registers: swap control, sequencer status and counters
module core_regs
  import nx_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic  [11:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic  [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_ack,
  output logic  [31:0] reg_rdata,
  output logic         reg_error,

  output logic         swap_request,
  output logic         swap_cancelled_clear,

  input  logic         active_half,
  input  logic         swap_pending,
  input  logic         swap_cancelled,
  input  logic         acquired,
  input  logic   [7:0] live,
  input  logic   [7:0] link_up,
  input  logic   [7:0] framer_active,
  input  logic   [3:0] expect_phase,
  input  logic  [23:0] expect_cycle,
  input  step_header_t last_header,

  input  logic   [7:0] event_frame,
  input  logic   [7:0] event_crc_error,
  input  logic   [7:0] event_flush,
  input  logic   [7:0] event_drop,
  input  logic   [7:0] event_count_error,
  input  logic         event_step,
  input  logic         event_late,
  input  logic         event_parity,
  input  logic         event_stall
);

  // Register offsets
  localparam logic [11:0] CONTROL      = 12'h000;
  localparam logic [11:0] STATUS       = 12'h001;
  localparam logic [11:0] EXPECTED     = 12'h002;
  localparam logic [11:0] LAST_STEP    = 12'h003;
  localparam logic [11:0] LAST_CYCLE   = 12'h004;
  localparam logic [11:0] STEPS        = 12'h010;
  localparam logic [11:0] LATE_STEPS   = 12'h011;
  localparam logic [11:0] PARITY_STEPS = 12'h012;
  localparam logic [11:0] STALL_CYCLES = 12'h013;
  localparam logic [11:0] PORT_BASE    = 12'h100;
  localparam logic [11:0] COUNT_BASE   = 12'h180;

  // Counters
  // The events are registered first, which takes the sequencer's decision logic off the
  // counter carry chains at the cost of one cycle.
  logic [7:0]       frame_seen;
  logic [7:0]       crc_error_seen;
  logic [7:0]       flush_seen;
  logic [7:0]       drop_seen;
  logic [7:0]       count_error_seen;
  logic             step_seen;
  logic             late_seen;
  logic             parity_seen;
  logic             stall_seen;
  logic [7:0][15:0] frames;
  logic [7:0][15:0] crc_errors;
  logic [7:0][15:0] flushes;
  logic [7:0][15:0] drops;
  logic [7:0][15:0] count_errors;
  logic [31:0]      steps;
  logic [31:0]      late_steps;
  logic [31:0]      parity_steps;
  logic [31:0]      stall_cycles;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      frame_seen <= '0;
      crc_error_seen <= '0;
      flush_seen <= '0;
      drop_seen <= '0;
      count_error_seen <= '0;
      step_seen <= 1'b0;
      late_seen <= 1'b0;
      parity_seen <= 1'b0;
      stall_seen <= 1'b0;
    end else begin
      frame_seen <= event_frame;
      crc_error_seen <= event_crc_error;
      flush_seen <= event_flush;
      drop_seen <= event_drop;
      count_error_seen <= event_count_error;
      step_seen <= event_step;
      late_seen <= event_late;
      parity_seen <= event_parity;
      stall_seen <= event_stall;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      frames <= '0;
      crc_errors <= '0;
      flushes <= '0;
      drops <= '0;
      count_errors <= '0;
      steps <= '0;
      late_steps <= '0;
      parity_steps <= '0;
      stall_cycles <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (frame_seen[p]) frames[p] <= frames[p] + 16'd1;
        if (crc_error_seen[p]) crc_errors[p] <= crc_errors[p] + 16'd1;
        if (flush_seen[p]) flushes[p] <= flushes[p] + 16'd1;
        if (drop_seen[p]) drops[p] <= drops[p] + 16'd1;
        if (count_error_seen[p]) count_errors[p] <= count_errors[p] + 16'd1;
      end
      if (step_seen) steps <= steps + 32'd1;
      if (late_seen) late_steps <= late_steps + 32'd1;
      if (parity_seen) parity_steps <= parity_steps + 32'd1;
      if (stall_seen) stall_cycles <= stall_cycles + 32'd1;
    end
  end

  // Status words are registered every cycle to keep their sources off the read mux, so a
  // read returns them as they were in the cycle after its bus request
  logic        control_word;
  logic [31:0] status_word;
  logic [31:0] expected_word;
  logic [31:0] last_step_word;
  logic [31:0] last_cycle_word;

  always_ff @(posedge clk_core) begin
    control_word <= swap_pending;
    status_word <= {framer_active, link_up, live, 4'd0, acquired, swap_cancelled, swap_pending,
                    active_half};
    expected_word <= {4'd0, expect_phase, expect_cycle};
    last_step_word <= {last_header.phase, 2'd0, last_header.parity_error, last_header.late,
                       last_header.length, last_header.send_mask, last_header.valid_mask};
    last_cycle_word <= {8'd0, last_header.cycle};
  end

  // Access register
  // The request comes from the bus crossing, which is placed by the host bridge at the top of
  // the die. We register it here before any decode so that this long route has a cycle of its
  // own, at the cost of one core cycle per access.
  logic        access_req;
  logic        access_we;
  logic [11:0] access_addr;
  logic        access_swap;
  logic        access_clear;

  always_ff @(posedge clk_core) begin
    if (rst_core) access_req <= 1'b0;
    else access_req <= reg_req;
    access_we <= reg_we;
    access_addr <= reg_addr;
    access_swap <= reg_wdata[0];
    access_clear <= reg_wdata[2];
  end

  // Read, in three stages
  // The address is decoded into one-hot selects in the cycle after the request, the counter
  // and the status word are selected in the next one and the result in the one after, so
  // the acknowledge comes on the fourth cycle after the request. The decode sits with the
  // access register at the top of the die and the selects cross to the counters on their
  // own cycle.
  localparam int OTHER_WORDS = 9;

  logic [2:0]             select_port [5];
  logic [4:0]             select_kind;
  logic [OTHER_WORDS-1:0] select_other;
  logic                   select_port_range;
  logic                   select_mapped;
  logic                   select_writable;
  logic                   select_we;
  logic [15:0]            port_word;
  logic [31:0]            other_word;
  logic                   port_selected;
  logic                   other_mapped;
  logic                   other_writable;
  logic                   read_we;
  logic                   selecting;
  logic                   reading;

  always_ff @(posedge clk_core) begin
    logic count_range;
    count_range = access_addr[11:3] == COUNT_BASE[11:3];
    select_kind <= '0;
    if (count_range) select_kind[4] <= 1'b1;
    else select_kind[{1'b0, access_addr[1:0]}] <= 1'b1;
    select_port_range <= count_range || access_addr[11:5] == PORT_BASE[11:5];

    select_other <= '0;
    select_mapped <= 1'b1;
    select_writable <= 1'b0;
    case (access_addr)
      CONTROL: begin
        select_other[0] <= 1'b1;
        select_writable <= 1'b1;
      end
      STATUS: begin
        select_other[1] <= 1'b1;
        select_writable <= 1'b1;
      end
      EXPECTED: select_other[2] <= 1'b1;
      LAST_STEP: select_other[3] <= 1'b1;
      LAST_CYCLE: select_other[4] <= 1'b1;
      STEPS: select_other[5] <= 1'b1;
      LATE_STEPS: select_other[6] <= 1'b1;
      PARITY_STEPS: select_other[7] <= 1'b1;
      STALL_CYCLES: select_other[8] <= 1'b1;
      default: select_mapped <= 1'b0;
    endcase
    select_we <= access_we;
  end

  // The port select fans out to 640 counter bits, so each counter kind takes a kept copy
  for (genvar k = 0; k < 5; k++) begin : port_select
    (* keep *) always_ff @(posedge clk_core)
      select_port[k] <= access_addr[11:3] == COUNT_BASE[11:3] ? access_addr[2:0] : access_addr[4:2];
  end

  always_ff @(posedge clk_core) begin
    logic [15:0] counter;
    counter = '0;
    if (select_kind[0]) counter = counter | frames[select_port[0]];
    if (select_kind[1]) counter = counter | crc_errors[select_port[1]];
    if (select_kind[2]) counter = counter | flushes[select_port[2]];
    if (select_kind[3]) counter = counter | drops[select_port[3]];
    if (select_kind[4]) counter = counter | count_errors[select_port[4]];
    port_word <= counter;

    other_word <= ({32{select_other[0]}} & {31'd0, control_word})
                | ({32{select_other[1]}} & status_word)
                | ({32{select_other[2]}} & expected_word)
                | ({32{select_other[3]}} & last_step_word)
                | ({32{select_other[4]}} & last_cycle_word)
                | ({32{select_other[5]}} & steps)
                | ({32{select_other[6]}} & late_steps)
                | ({32{select_other[7]}} & parity_steps)
                | ({32{select_other[8]}} & stall_cycles);
    other_mapped <= select_mapped;
    other_writable <= select_writable;
    port_selected <= select_port_range;
    read_we <= select_we;
  end

  // Four-phase handshake: one access per rising request, acknowledge held while it stays up
  // The acknowledge is released by the request itself rather than its registered copy, so
  // it falls in the cycle after the request does and a held request is never taken twice.
  // Writes take effect in the cycle after the request, as the access register shows it.
  logic accept;

  assign accept = access_req && !reg_ack && !selecting && !reading;
  assign swap_request = accept && access_we && access_addr == CONTROL && access_swap;
  assign swap_cancelled_clear = accept && access_we && access_addr == STATUS && access_clear;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      selecting <= 1'b0;
      reading <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      selecting <= accept;
      reading <= selecting;
      if (reading) begin
        reg_ack <= 1'b1;
        reg_rdata <= read_we ? 32'd0 : port_selected ? {16'd0, port_word} : other_word;
        reg_error <= port_selected ? read_we : !other_mapped || (read_we && !other_writable);
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

endmodule
