// Ports that must refuse transfers while the logic behind them is in reset
`timescale 1ps/1ps

module reset_checks (
  input  logic             clk_core,
  input  logic             clk_link_l,
  input  logic             clk_link_r,
  input  logic             clk_host,
  input  logic             clk_osc,
  input  logic             rst_core,
  input  logic             rst_link_l,
  input  logic             rst_link_r,
  input  logic             rst_host,
  input  logic             rst_osc,

  // receive and transmit ports, link side
  input  logic [7:0]       rx_link_up,
  input  logic [7:0]       rx_write_slot,
  input  logic [7:0]       rx_header_toggle,
  input  logic [7:0]       rx_end_toggle,
  input  logic [7:0]       tx_active,
  input  logic [7:0]       tx_frame_start,
  input  logic [7:0][1:0]  tx_start_region,

  // core
  input  logic [7:0]       core_link_up,
  input  logic [7:0]       step_start,
  input  logic [7:0]       step_expand,
  input  logic [7:0]       record_push,
  input  logic [31:0]      egress_write,
  input  logic             ready_toggle,
  input  logic [1:0]       ready_region,
  input  logic [7:0]       published_send_mask,

  // register bus at each target
  input  logic [3:0]       bus_req,
  input  logic [3:0]       bus_ack,

  // host domain
  input  logic             host_rd_n,
  input  logic             host_wr_n,
  input  logic             host_oe_n,
  input  logic [7:0]       host_data_oe,
  input  logic             prog_we
);

  import nx_ref_model::*;

  localparam int ROWS = 9;
  localparam int BUS_CORE = 0;
  localparam int BUS_OSC = 1;
  localparam int BUS_LEFT = 2;
  localparam int BUS_RIGHT = 3;

  // Send mask allowance after a side's reset, for active to cross into the core
  localparam longint MASK_SETTLE_PS = 100_000;

  string row_name [ROWS] = '{
    "receive lanes", "transmit lanes", "ingress buffer read", "egress buffer write",
    "step publication", "frame records", "register bus", "host FIFO pins", "program write"};
  longint row_checked [ROWS];
  int row_failures [ROWS];

  initial for (int i = 0; i < ROWS; i++) begin
    row_checked[i] = 0;
    row_failures[i] = 0;
  end

  function automatic void violation(input int row, input string message);
    row_failures[row]++;
    if (row_failures[row] <= 4) fail($sformatf("reset check, %s: %s", row_name[row], message));
    else errors++;
  endfunction

  // A reset is taken as in force once it has been sampled high on three edges
  // in a row. The first two are left for the registers to settle, because each
  // link port registers its side's reset once more before using it.
  logic [2:0] core_history = '0;
  logic [2:0] left_history = '0;
  logic [2:0] right_history = '0;
  logic [2:0] host_history = '0;
  logic [2:0] osc_history = '0;

  always @(posedge clk_core) core_history <= {core_history[1:0], rst_core};
  always @(posedge clk_link_l) left_history <= {left_history[1:0], rst_link_l};
  always @(posedge clk_link_r) right_history <= {right_history[1:0], rst_link_r};
  always @(posedge clk_host) host_history <= {host_history[1:0], rst_host};
  always @(posedge clk_osc) osc_history <= {osc_history[1:0], rst_osc};

  // A toggle is compared across the edge before, so it needs the reset one edge longer
  logic [1:0] in_reset_side;
  logic [1:0] toggles_in_reset;
  assign in_reset_side[0] = &{left_history[1:0], rst_link_l};
  assign in_reset_side[1] = &{right_history[1:0], rst_link_r};
  assign toggles_in_reset[0] = &{left_history, rst_link_l};
  assign toggles_in_reset[1] = &{right_history, rst_link_r};

  // Reset of each side, kept as a time for the send mask rule
  longint side_reset_since [2];
  initial begin
    side_reset_since[0] = -1;
    side_reset_since[1] = -1;
  end

  always @(posedge rst_link_l) side_reset_since[0] = now();
  always @(negedge rst_link_l) side_reset_since[0] = -1;
  always @(posedge rst_link_r) side_reset_since[1] = now();
  always @(negedge rst_link_r) side_reset_since[1] = -1;

  // Receive lanes and transmit lanes of each side
  logic [7:0] header_last;
  logic [7:0] end_last;
  logic [7:0] link_last;
  logic [7:0] active_last;
  longint active_rise_ps [8];
  longint publish_ps [4];
  int legal_headers [8];
  // A header made at a link clock edge is counted at the next edge. When the link clock stops
  // in between, the core can take the record first; it counts then, and that edge skips it.
  bit early_headers [8];

  initial begin
    for (int p = 0; p < 8; p++) begin
      active_rise_ps[p] = 0;
      legal_headers[p] = 0;
      early_headers[p] = 0;
    end
    for (int r = 0; r < 4; r++) publish_ps[r] = -1;
  end

  task automatic check_side(input int side);
    for (int p = 4 * side; p < 4 * side + 4; p++) begin
      if (in_reset_side[side]) begin
        row_checked[0]++;
        row_checked[1]++;
        if (rx_link_up[p]) violation(0, $sformatf("port %0d link up", p));
        if (rx_write_slot[p]) violation(0, $sformatf("port %0d wrote a slot", p));
        if (tx_active[p]) violation(1, $sformatf("framer %0d active", p));
        if (tx_frame_start[p]) violation(1, $sformatf("framer %0d started a frame", p));
      end

      if (toggles_in_reset[side]) begin
        if (rx_header_toggle[p] != header_last[p]) violation(0, $sformatf("port %0d made a header record", p));
        if (rx_end_toggle[p] != end_last[p]) violation(0, $sformatf("port %0d reported a frame end", p));
      end

      // After the reset the lanes train, and the deskew frame is not delivered either
      if (rx_write_slot[p] && !rx_link_up[p]) violation(0, $sformatf("port %0d wrote a slot before link up", p));

      // A header record the core may take: made with link up on both sides of the edge
      if (rx_header_toggle[p] != header_last[p] && rx_link_up[p] && link_last[p]) begin
        if (early_headers[p]) early_headers[p] = 0;
        else legal_headers[p]++;
      end

      // A frame only for a step published after the framer went active
      if (tx_active[p] && !active_last[p]) active_rise_ps[p] = now();
      if (tx_frame_start[p]) begin
        row_checked[4]++;
        if (publish_ps[tx_start_region[p]] < active_rise_ps[p])
          violation(4, $sformatf("framer %0d started region %0d, published at %0d ps, before it went active at %0d ps",
                                 p, tx_start_region[p], publish_ps[tx_start_region[p]], active_rise_ps[p]));
      end

      header_last[p] = rx_header_toggle[p];
      end_last[p] = rx_end_toggle[p];
      link_last[p] = rx_link_up[p];
      active_last[p] = tx_active[p];
    end
  endtask

  always @(posedge clk_link_l) check_side(0);
  always @(posedge clk_link_r) check_side(1);

  // Core side
  logic ready_last = 1'b0;

  always @(posedge clk_core) begin
    if (&{core_history[1:0], rst_core}) begin
      row_checked[3]++;
      if (egress_write != '0) violation(3, $sformatf("egress write enables %08h", egress_write));
    end

    for (int p = 0; p < 8; p++) begin
      if (step_start[p] && step_expand[p]) begin
        row_checked[2]++;
        if (!core_link_up[p]) violation(2, $sformatf("expander %0d walks its list while port %0d is not link up", p, p));
      end

      // Records re-armed while link up is low
      if (!core_link_up[p]) legal_headers[p] = 0;
      if (record_push[p]) begin
        row_checked[5]++;
        if (legal_headers[p] > 0) legal_headers[p]--;
        else if (!early_headers[p] && rx_header_toggle[p] != header_last[p] && rx_link_up[p] && link_last[p])
          early_headers[p] = 1;
        else violation(5, $sformatf("port %0d record taken without a header from a live link", p));
      end
    end

    // Publication: every framer in the send mask must not be held in reset
    if (ready_toggle != ready_last) begin
      publish_ps[ready_region] = now();
      for (int p = 0; p < 8; p++) begin
        if (!published_send_mask[p]) continue;
        row_checked[1]++;
        if (side_reset_since[p / 4] >= 0 && now() - side_reset_since[p / 4] > MASK_SETTLE_PS)
          violation(1, $sformatf("step published to framer %0d, whose side has been in reset since %0d ps",
                                 p, side_reset_since[p / 4]));
      end
    end
    ready_last = ready_toggle;
  end

  // Register bus at each target
  task automatic check_bus(input int target, input logic [2:0] history, input logic reset);
    if (&{history[1:0], reset}) begin
      row_checked[6]++;
      if (bus_req[target]) violation(6, $sformatf("request into target %0d in reset", target));
      if (bus_ack[target]) violation(6, $sformatf("acknowledge from target %0d in reset", target));
    end
  endtask

  always @(posedge clk_core) check_bus(BUS_CORE, core_history, rst_core);
  always @(posedge clk_osc) check_bus(BUS_OSC, osc_history, rst_osc);
  always @(posedge clk_link_l) check_bus(BUS_LEFT, left_history, rst_link_l);
  always @(posedge clk_link_r) check_bus(BUS_RIGHT, right_history, rst_link_r);

  // Host FIFO pins and the program write port
  always @(posedge clk_host) begin
    if (&{host_history[1:0], rst_host}) begin
      row_checked[7]++;
      row_checked[8]++;
      if (host_rd_n !== 1'b1 || host_wr_n !== 1'b1 || host_oe_n !== 1'b1)
        violation(7, $sformatf("RD# %b WR# %b OE# %b", host_rd_n, host_wr_n, host_oe_n));
      if (host_data_oe != '0) violation(7, "data pins driven");
      if (prog_we) violation(8, "program write strobe");
    end
  end

  // Cycles or events checked per row, so a row that never ran shows as zero
  final begin
    for (int i = 0; i < ROWS; i++)
      $display("reset check %0d (%s): %0d checked, %0d failed", i + 1, row_name[i], row_checked[i],
               row_failures[i]);
  end

endmodule
