// Core domain: frame trackers, step sequencer, copy engine and core registers
module nx_core
  import nx_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core,
  input  logic                   rst_core_sequencer,
  input  logic                   rst_core_tracker,
  input  logic                   rst_board_core,

  // Receive ports, link domain
  input  logic [7:0]             rx_link_up,
  input  logic [7:0][8:0]        rx_arrived_gray,
  input  logic [7:0]             rx_header_toggle,
  input  logic [7:0][8:0]        rx_header_base,
  input  logic [7:0][3:0]        rx_header_phase,
  input  logic [7:0][7:0]        rx_header_length,
  input  logic [7:0][23:0]       rx_header_cycle,
  input  logic [7:0]             rx_end_toggle,
  input  logic [7:0]             rx_end_crc_ok,
  output logic [7:0][8:0]        ingress_rd_addr,
  input  logic [7:0][31:0]       ingress_rd_data,

  // Egress buffer write side
  output logic [7:0][3:0]        egress_wr_en,
  output logic [7:0][3:0][8:0]   egress_wr_addr,
  output logic [7:0][3:0][35:0]  egress_wr_data,

  // Step publication
  output logic                   ready_toggle,
  output logic [1:0]             ready_region,
  output step_header_t [3:0]     step_header,
  input  logic [7:0]             tx_active,
  input  logic [7:0][2:0]        tx_sent_gray,

  // Program write, host domain
  input  logic                   clk_host,
  input  logic                   prog_we,
  input  logic  [1:0]            prog_kind,
  input  logic                   prog_half,
  input  logic  [2:0]            prog_expander,
  input  logic  [3:0]            prog_phase,
  input  logic  [8:0]            prog_index,
  input  logic [17:0]            prog_wdata,

  // Core register bus
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  output logic                   reg_error,

  // Levels for the host domain
  output logic                   active_half,
  output logic                   swap_pending
);

  // Frame lengths and phase counts
  // Written from the host clock into the shadow half only and read in the core clock from
  // the halves named by step contexts. The swap handshake keeps the two apart, so these
  // cross as quasi-static data. The lengths sit in LUT RAM, one per half, read by phase for
  // the running expectation and for a renamed context. The power-up values keep the
  // sequencer defined before the first program is loaded.
  logic [4:0]      phases_table [2];
  logic [1:0][4:0] phase_count;
  logic [3:0]      lookup_phase;
  logic [1:0][7:0] lookup_length;
  logic [3:0]      rename_phase;
  logic [1:0][7:0] rename_length;

  initial for (int h = 0; h < 2; h++) phases_table[h] = 5'd1;

  always_ff @(posedge clk_host) begin
    if (prog_we && prog_kind == 2'd3) phases_table[prog_half] <= prog_wdata[4:0];
  end

  for (genvar h = 0; h < 2; h++) begin : length_half
    logic [7:0] lengths [16];

    initial for (int k = 0; k < 16; k++) lengths[k] = 8'd1;

    always_ff @(posedge clk_host) begin
      if (prog_we && prog_kind == 2'd2 && prog_half == 1'(h)) lengths[prog_phase] <= prog_wdata[7:0];
    end

    assign phase_count[h] = phases_table[h];
    assign lookup_length[h] = lengths[lookup_phase];
    assign rename_length[h] = lengths[rename_phase];
  end

  // Frame trackers
  logic [7:0]       link_up;
  logic [7:0][8:0]  arrived;
  logic [7:0]       record_valid;
  logic [7:0][8:0]  record_base;
  logic [7:0][3:0]  record_phase;
  logic [7:0][7:0]  record_length;
  logic [7:0][23:0] record_cycle;
  logic [7:0]       record_ended;
  logic [7:0]       record_crc_ok;
  logic [7:0]       record_pop;
  logic [7:0]       frame_end;
  logic [7:0]       frame_crc_ok;
  logic [7:0]       record_overflow;

  for (genvar p = 0; p < PORTS; p++) begin : tracker
    frame_tracker port (
      .clk_core,
      .rst_core(rst_core_tracker),
      .rst_board_core,
      .link_up         (rx_link_up[p]),
      .arrived_gray    (rx_arrived_gray[p]),
      .header_toggle   (rx_header_toggle[p]),
      .header_base     (rx_header_base[p]),
      .header_phase    (rx_header_phase[p]),
      .header_length   (rx_header_length[p]),
      .header_cycle    (rx_header_cycle[p]),
      .end_toggle      (rx_end_toggle[p]),
      .end_crc_ok      (rx_end_crc_ok[p]),
      .link_up_core    (link_up[p]),
      .arrived         (arrived[p]),
      .record_valid    (record_valid[p]),
      .record_base     (record_base[p]),
      .record_phase    (record_phase[p]),
      .record_length   (record_length[p]),
      .record_cycle    (record_cycle[p]),
      .record_ended    (record_ended[p]),
      .record_crc_ok   (record_crc_ok[p]),
      .record_pop      (record_pop[p]),
      .frame_end       (frame_end[p]),
      .frame_crc_ok    (frame_crc_ok[p]),
      .record_overflow (record_overflow[p])
    );
  end

  // Step sequencer
  logic [7:0]       start;
  logic [7:0]       start_expand;
  logic [7:0][3:0]  start_phase;
  logic [7:0]       start_half;
  logic [7:0][1:0]  start_region;
  logic [7:0][8:0]  start_base;
  logic [7:0]       abort;
  logic [7:0]       idle;
  logic [7:0]       done;
  logic [7:0]       parity_error;
  logic             clear_start;
  logic [1:0]       clear_region;
  logic [7:0]       clear_length;
  logic             clear_busy;
  logic             stall;

  logic             swap_request;
  logic             swap_cancelled_clear;
  logic             swap_cancelled;
  logic             acquired;
  logic [7:0]       live;
  logic [7:0]       framer_active;
  logic [3:0]       expect_phase;
  logic [23:0]      expect_cycle;
  logic [7:0]       event_frame;
  logic [7:0]       event_crc_error;
  logic [7:0]       event_flush;
  logic [7:0]       event_drop;
  logic [7:0]       event_count_error;
  logic             event_step;
  logic             event_late;
  logic             event_parity;

  step_sequencer sequencer (
    .clk_core,
    .rst_core(rst_core_sequencer),
    .rst_board_core,
    .link_up,
    .record_valid,
    .record_base,
    .record_phase,
    .record_length,
    .record_cycle,
    .record_ended,
    .record_crc_ok,
    .record_pop,
    .frame_end,
    .frame_crc_ok,
    .record_overflow,
    .tx_active,
    .tx_sent_gray,
    .lookup_phase,
    .lookup_length,
    .rename_phase,
    .rename_length,
    .phase_count,
    .start,
    .start_expand,
    .start_phase,
    .start_half,
    .start_region,
    .start_base,
    .abort,
    .idle,
    .done,
    .parity_error,
    .clear_start,
    .clear_region,
    .clear_length,
    .clear_busy,
    .ready_toggle,
    .ready_region,
    .step_header,
    .swap_request,
    .swap_cancelled_clear,
    .active_half,
    .swap_pending,
    .swap_cancelled,
    .acquired,
    .live,
    .framer_active,
    .expect_phase,
    .expect_cycle,
    .event_frame,
    .event_crc_error,
    .event_flush,
    .event_drop,
    .event_count_error,
    .event_step,
    .event_late,
    .event_parity
  );

  // Copy engine
  copy_engine engine (
    .clk_core,
    .rst_core,
    .start,
    .start_expand,
    .start_phase,
    .start_half,
    .start_region,
    .start_base,
    .arrived,
    .abort,
    .idle,
    .done,
    .parity_error,
    .ingress_rd_addr,
    .ingress_rd_data,
    .clear_start,
    .clear_region,
    .clear_length,
    .clear_busy,
    .egress_wr_en,
    .egress_wr_addr,
    .egress_wr_data,
    .clk_host,
    .prog_we,
    .prog_kind,
    .prog_half,
    .prog_expander,
    .prog_phase,
    .prog_index,
    .prog_wdata,
    .stall
  );

  // Registers
  core_regs registers (
    .clk_core,
    .rst_core,
    .reg_req,
    .reg_we,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_rdata,
    .reg_error,
    .swap_request,
    .swap_cancelled_clear,
    .active_half,
    .swap_pending,
    .swap_cancelled,
    .acquired,
    .live,
    .link_up,
    .framer_active,
    .expect_phase,
    .expect_cycle,
    .last_header     (step_header[ready_region]),
    .event_frame,
    .event_crc_error,
    .event_flush,
    .event_drop,
    .event_count_error,
    .event_step,
    .event_late,
    .event_parity,
    .event_stall     (stall)
  );

endmodule
