// Eight-port net exchange on the LFE5U-85F
module nx_top
  import nx_pkg::*;
#(
  parameter bit FAST_SIM = 1'b0
) (
  input  logic        refclk,
  input  logic        osc_clk,
  input  logic        board_reset_n,

  input  logic [15:0] rx_lane,
  output logic [15:0] tx_lane,

  input  logic        host_clk,
  inout  wire  [7:0]  host_data,
  input  logic        host_rxf_n,
  input  logic        host_txe_n,
  output logic        host_rd_n,
  output logic        host_wr_n,
  output logic        host_oe_n,
  output logic        host_siwu_n,

  output logic [1:0]  led
);

  // Supervisor timing, shortened for simulation only
  localparam int PLL_RESET_CYCLES    = FAST_SIM ? 8 : 25000;
  localparam int LOCK_TIMEOUT_CYCLES = FAST_SIM ? 4000 : 500000;
  localparam int WINDOW_CYCLES       = FAST_SIM ? 128 : 512;
  localparam int RETRY_CYCLES        = FAST_SIM ? 128 : 512;
  localparam int HOST_IDLE_TIMEOUT   = FAST_SIM ? 4096 : 65536;

  // Clocks and resets
  logic       board_reset;
  logic       pll_lock;
  logic       pll_reset;
  logic [1:0] eclk_stop;
  logic [1:0] divider_reset;
  logic       clk_core;
  logic       clk_eclk_l;
  logic       clk_eclk_r;
  logic       clk_link_l;
  logic       clk_link_r;
  logic       rst_osc;
  logic       rst_core;
  logic       rst_core_sequencer;
  logic       rst_core_tracker;
  logic       rst_board_core;
  logic       rst_link_l;
  logic       rst_link_r;
  logic       rst_host;
  logic       clocks_running;
  logic [1:0] side_joined;

  assign board_reset = !board_reset_n;

  nx_clocks clocks (
    .refclk, .pll_reset, .eclk_stop, .divider_reset, .pll_lock,
    .clk_core, .clk_eclk_l, .clk_eclk_r, .clk_link_l, .clk_link_r
  );

  logic        osc_req;
  logic        osc_we;
  logic  [7:0] osc_addr;
  logic [31:0] osc_wdata;
  logic        osc_ack;
  logic [31:0] osc_rdata;
  logic        osc_error;

  clock_supervisor #(
    .PLL_RESET_CYCLES(PLL_RESET_CYCLES),
    .LOCK_TIMEOUT_CYCLES(LOCK_TIMEOUT_CYCLES),
    .WINDOW_CYCLES(WINDOW_CYCLES),
    .RETRY_CYCLES(RETRY_CYCLES)
  ) supervisor (
    .clk_osc(osc_clk), .board_reset,
    .clk_core, .clk_link_l, .clk_link_r, .clk_host(host_clk),
    .pll_lock, .pll_reset, .eclk_stop, .divider_reset,
    .rst_osc, .rst_core, .rst_core_sequencer, .rst_core_tracker, .rst_board_core,
    .rst_link_l, .rst_link_r, .rst_host,
    .side_running(),
    .side_joined,
    .reg_req(osc_req), .reg_we(osc_we), .reg_addr(osc_addr), .reg_wdata(osc_wdata),
    .reg_ack(osc_ack), .reg_rdata(osc_rdata), .reg_error(osc_error),
    .clocks_running
  );

  // Ports
  logic [7:0]            rx_link_up;
  logic [7:0]            rx_link_lit;
  logic [7:0][8:0]       rx_arrived_gray;
  logic [7:0]            rx_header_toggle;
  logic [7:0][8:0]       rx_header_base;
  logic [7:0][3:0]       rx_header_phase;
  logic [7:0][7:0]       rx_header_length;
  logic [7:0][23:0]      rx_header_cycle;
  logic [7:0]            rx_end_toggle;
  logic [7:0]            rx_end_crc_ok;
  logic [7:0][1:0][6:0]  rx_tap;
  logic [7:0][15:0]      rx_crc_errors;
  logic [7:0][15:0]      rx_drops;
  logic [7:0]            rx_aligned;
  logic [7:0]            rx_partner_training;
  logic [7:0][8:0]       ingress_rd_addr;
  logic [7:0][31:0]      ingress_rd_data;

  logic [7:0][3:0]       egress_wr_en;
  logic [7:0][3:0][8:0]  egress_wr_addr;
  logic [7:0][3:0][35:0] egress_wr_data;
  logic [7:0][8:0]       egress_rd_addr;
  logic [7:0][3:0][35:0] egress_rd_data;

  logic                  ready_toggle;
  logic [1:0]            ready_region;
  step_header_t [3:0]    step_header;
  logic [7:0]            tx_active;
  logic [7:0][2:0]       tx_sent_gray;

  for (genvar port = 0; port < PORTS; port++) begin : ports
    logic clk_link;
    logic clk_eclk;
    logic rst_link;

    // Ports 0 to 3 on the left side, 4 to 7 on the right
    if (port < PORTS_PER_SIDE) begin : left
      assign clk_link = clk_link_l;
      assign clk_eclk = clk_eclk_l;
      assign rst_link = rst_link_l;
    end else begin : right
      assign clk_link = clk_link_r;
      assign clk_eclk = clk_eclk_r;
      assign rst_link = rst_link_r;
    end

    rx_port #(.PORT(port)) receiver (
      .clk_link, .rst_link, .clk_eclk,
      .lane_pad(rx_lane[2 * port +: 2]),
      .clk_core,
      .ingress_rd_addr(ingress_rd_addr[port]),
      .ingress_rd_data(ingress_rd_data[port]),
      .link_up(rx_link_up[port]),
      .link_lit(rx_link_lit[port]),
      .arrived_gray(rx_arrived_gray[port]),
      .header_toggle(rx_header_toggle[port]),
      .header_base(rx_header_base[port]),
      .header_phase(rx_header_phase[port]),
      .header_length(rx_header_length[port]),
      .header_cycle(rx_header_cycle[port]),
      .end_toggle(rx_end_toggle[port]),
      .end_crc_ok(rx_end_crc_ok[port]),
      .tap(rx_tap[port]),
      .crc_errors(rx_crc_errors[port]),
      .drops(rx_drops[port]),
      .aligned(rx_aligned[port]),
      .partner_training(rx_partner_training[port])
    );

    tx_port #(.PORT(port)) transmitter (
      .clk_link, .rst_link, .clk_eclk,
      .lane_pad(tx_lane[2 * port +: 2]),
      .ready_toggle, .ready_region, .step_header,
      .egress_rd_addr(egress_rd_addr[port]),
      .egress_rd_data(egress_rd_data[port]),
      .active(tx_active[port]),
      .sent_gray(tx_sent_gray[port]),
      .receiver_aligned(rx_aligned[port]),
      .partner_training(rx_partner_training[port])
    );

    egress_buffer egress (
      .clk_core,
      .wr_en(egress_wr_en[port]),
      .wr_addr(egress_wr_addr[port]),
      .wr_data(egress_wr_data[port]),
      .clk_link,
      .rd_addr(egress_rd_addr[port]),
      .rd_data(egress_rd_data[port])
    );
  end

  // Side gate towards the core
  // A side whose link clock has stopped keeps link up and active at their last values,
  // because its reset only acts on a clock edge. The core sees them low until the
  // supervisor has had the side running for a while, so it flushes those ports and stops
  // waiting for their framers.
  logic [7:0] side_ports;
  logic [7:0] core_link_up;
  logic [7:0] core_tx_active;

  assign side_ports     = {{PORTS_PER_SIDE{side_joined[1]}}, {PORTS_PER_SIDE{side_joined[0]}}};
  assign core_link_up   = rx_link_up & side_ports;
  assign core_tx_active = tx_active & side_ports;

  // Core
  logic        prog_we;
  logic  [1:0] prog_kind;
  logic        prog_half;
  logic  [2:0] prog_expander;
  logic  [3:0] prog_phase;
  logic  [8:0] prog_index;
  logic [17:0] prog_wdata;
  logic        core_req;
  logic        core_we;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_error;
  logic        active_half;
  logic        swap_pending;

  nx_core core (
    .clk_core, .rst_core, .rst_core_sequencer, .rst_core_tracker, .rst_board_core,
    .rx_link_up(core_link_up), .rx_arrived_gray, .rx_header_toggle, .rx_header_base, .rx_header_phase,
    .rx_header_length, .rx_header_cycle, .rx_end_toggle, .rx_end_crc_ok,
    .ingress_rd_addr, .ingress_rd_data,
    .egress_wr_en, .egress_wr_addr, .egress_wr_data,
    .ready_toggle, .ready_region, .step_header, .tx_active(core_tx_active), .tx_sent_gray,
    .clk_host(host_clk), .prog_we, .prog_kind, .prog_half, .prog_expander, .prog_phase,
    .prog_index, .prog_wdata,
    .reg_req(core_req), .reg_we(core_we), .reg_addr(core_addr), .reg_wdata(core_wdata),
    .reg_ack(core_ack), .reg_rdata(core_rdata), .reg_error(core_error),
    .active_half, .swap_pending
  );

  // Link status registers
  logic        link_l_req, link_r_req;
  logic        link_l_we, link_r_we;
  logic  [7:0] link_l_addr, link_r_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] link_l_wdata, link_r_wdata;
  // verilator lint_on UNUSEDSIGNAL
  logic        link_l_ack, link_r_ack;
  logic [31:0] link_l_rdata, link_r_rdata;
  logic        link_l_error, link_r_error;

  link_regs left_regs (
    .clk_link(clk_link_l), .rst_link(rst_link_l),
    .link_up(rx_link_up[3:0]), .tx_active(tx_active[3:0]), .aligned(rx_aligned[3:0]),
    .partner_training(rx_partner_training[3:0]), .tap(rx_tap[3:0]),
    .crc_errors(rx_crc_errors[3:0]), .drops(rx_drops[3:0]),
    .reg_req(link_l_req), .reg_we(link_l_we), .reg_addr(link_l_addr),
    .reg_ack(link_l_ack), .reg_rdata(link_l_rdata), .reg_error(link_l_error)
  );

  link_regs right_regs (
    .clk_link(clk_link_r), .rst_link(rst_link_r),
    .link_up(rx_link_up[7:4]), .tx_active(tx_active[7:4]), .aligned(rx_aligned[7:4]),
    .partner_training(rx_partner_training[7:4]), .tap(rx_tap[7:4]),
    .crc_errors(rx_crc_errors[7:4]), .drops(rx_drops[7:4]),
    .reg_req(link_r_req), .reg_we(link_r_we), .reg_addr(link_r_addr),
    .reg_ack(link_r_ack), .reg_rdata(link_r_rdata), .reg_error(link_r_error)
  );

  // Host bridge
  logic [7:0] host_data_out;
  logic [7:0] host_data_oe;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : host_pins
    assign host_data[bit_index] = host_data_oe[bit_index] ? host_data_out[bit_index] : 1'bz;
  end

  host_bridge #(.IDLE_TIMEOUT(HOST_IDLE_TIMEOUT)) bridge (
    .clk_host(host_clk), .rst_host,
    .fifo_data_in(host_data), .fifo_data_out(host_data_out), .fifo_data_oe(host_data_oe),
    .fifo_rxf_n(host_rxf_n), .fifo_txe_n(host_txe_n), .fifo_rd_n(host_rd_n),
    .fifo_wr_n(host_wr_n), .fifo_oe_n(host_oe_n), .fifo_siwu_n(host_siwu_n),
    .prog_we, .prog_kind, .prog_half, .prog_expander, .prog_phase, .prog_index, .prog_wdata,
    .active_half, .swap_pending,
    .clk_core, .rst_core, .core_req, .core_we, .core_addr, .core_wdata,
    .core_ack, .core_rdata, .core_error,
    .clk_osc(osc_clk), .rst_osc, .osc_req, .osc_we, .osc_addr, .osc_wdata,
    .osc_ack, .osc_rdata, .osc_error,
    .clk_link_l, .rst_link_l, .link_l_req, .link_l_we, .link_l_addr, .link_l_wdata,
    .link_l_ack, .link_l_rdata, .link_l_error,
    .clk_link_r, .rst_link_r, .link_r_req, .link_r_we, .link_r_addr, .link_r_wdata,
    .link_r_ack, .link_r_rdata, .link_r_error
  );

  // LEDs: clocks running, and any receive link up
  logic [7:0] link_up_osc;

  cdc_sync #(.WIDTH(8)) link_led_sync (
    .clk(osc_clk), .rst(rst_osc), .d(rx_link_lit), .q(link_up_osc)
  );

  assign led = {|link_up_osc, clocks_running};

endmodule
