// Host FIFO bridge, register bus and program loader.
// Bytes from the synchronous FIFO device are queued, parsed into register commands and
// answered through a second queue. A command reaches the host-domain registers at once
// and every other domain through its own reg_cdc, which bounds the wait. Writes to the
// program data port go to the shadow program half and step the address pointer.
module host_bridge #(
  parameter int CDC_TIMEOUT = 256,
  parameter int IDLE_TIMEOUT = 65536,
  parameter int FIFO_DEPTH = 32
) (
  input  logic        clk_host,
  input  logic        rst_host,

  // FIFO device pins
  input  logic [7:0]  fifo_data_in,
  output logic [7:0]  fifo_data_out,
  output logic [7:0]  fifo_data_oe,
  input  logic        fifo_rxf_n,
  input  logic        fifo_txe_n,
  output logic        fifo_rd_n,
  output logic        fifo_wr_n,
  output logic        fifo_oe_n,
  output logic        fifo_siwu_n,

  // program write bus
  output logic        prog_we,
  output logic  [1:0] prog_kind,
  output logic        prog_half,
  output logic  [2:0] prog_expander,
  output logic  [3:0] prog_phase,
  output logic  [8:0] prog_index,
  output logic [17:0] prog_wdata,
  input  logic        active_half,
  input  logic        swap_pending,

  // core domain
  input  logic        clk_core,
  input  logic        rst_core,
  output logic        core_req,
  output logic        core_we,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_error,

  // oscillator domain
  input  logic        clk_osc,
  input  logic        rst_osc,
  output logic        osc_req,
  output logic        osc_we,
  output logic  [7:0] osc_addr,
  output logic [31:0] osc_wdata,
  input  logic        osc_ack,
  input  logic [31:0] osc_rdata,
  input  logic        osc_error,

  // left link domain
  input  logic        clk_link_l,
  input  logic        rst_link_l,
  output logic        link_l_req,
  output logic        link_l_we,
  output logic  [7:0] link_l_addr,
  output logic [31:0] link_l_wdata,
  input  logic        link_l_ack,
  input  logic [31:0] link_l_rdata,
  input  logic        link_l_error,

  // right link domain
  input  logic        clk_link_r,
  input  logic        rst_link_r,
  output logic        link_r_req,
  output logic        link_r_we,
  output logic  [7:0] link_r_addr,
  output logic [31:0] link_r_wdata,
  input  logic        link_r_ack,
  input  logic [31:0] link_r_rdata,
  input  logic        link_r_error
);

  localparam logic [31:0] DEVICE_ID = 32'h4E58_0001;
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH) + 1;
  localparam int IDLE_BITS = $clog2(IDLE_TIMEOUT) + 1;

  // Status codes
  localparam logic [7:0] STATUS_OK      = 8'h00;
  localparam logic [7:0] STATUS_REFUSED = 8'h01;
  localparam logic [7:0] STATUS_TIMEOUT = 8'h02;
  localparam logic [7:0] STATUS_BAD     = 8'h03;

  // Host register offsets
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_SCRATCH     = 8'h01;
  localparam logic [7:0] REG_PROG_ADDR   = 8'h02;
  localparam logic [7:0] REG_PROG_DATA   = 8'h03;
  localparam logic [7:0] REG_STATUS      = 8'h04;
  localparam logic [7:0] REG_PROG_WRITES = 8'h05;
  localparam logic [7:0] REG_TIMEOUTS    = 8'h06;

  // Core levels
  logic active_half_host;
  logic swap_pending_host;

  cdc_sync #(.WIDTH(2)) level_sync (
    .clk(clk_host), .rst(rst_host),
    .d({swap_pending, active_half}),
    .q({swap_pending_host, active_half_host})
  );

  // Input registers in the I/O cells
  (* syn_useioff *) logic [7:0] data_sample;
  (* syn_useioff *) logic       rxf_n_sample;
  (* syn_useioff *) logic       txe_n_sample;

  // Byte queues
  logic                  rx_push;
  logic                  rx_pop;
  logic [7:0]            rx_head;
  logic [COUNT_BITS-1:0] rx_count;
  logic                  tx_push;
  logic [7:0]            tx_push_data;
  logic                  tx_pop;
  logic [7:0]            tx_head;
  logic [7:0]            tx_next;
  logic [COUNT_BITS-1:0] tx_count;

  // verilator lint_off PINCONNECTEMPTY
  byte_fifo #(.DEPTH(FIFO_DEPTH)) rx_queue (
    .clk(clk_host), .rst(rst_host),
    .push(rx_push), .push_data(data_sample), .pop(rx_pop),
    .head(rx_head), .next(), .count(rx_count)
  );
  // verilator lint_on PINCONNECTEMPTY

  byte_fifo #(.DEPTH(FIFO_DEPTH)) tx_queue (
    .clk(clk_host), .rst(rst_host),
    .push(tx_push), .push_data(tx_push_data), .pop(tx_pop),
    .head(tx_head), .next(tx_next), .count(tx_count)
  );

  // FIFO device pins
  // A byte moves on a clock edge where our strobe was low and the device flag is low. The
  // strobes and data are launched from output registers in the I/O cells, because the
  // device's 8 ns setup leaves only about 7.7 ns from the clock pin to our outputs. D[7:0],
  // RXF# and TXE# are captured in the input registers of the same I/O cells, so the bridge
  // sees each flag one edge late, together with the data of that edge and with a record of
  // the strobe it drove for that edge. A read byte is queued when RD# and RXF# were both low
  // at its edge, which is exactly the device's own rule. For writes the outcome of an edge is
  // known only after the next byte would have had to be launched, so each byte is offered
  // on one edge and the following edge is skipped. A byte offered while TXE# was high is not
  // popped and is offered again two edges later. The data drivers stay on whenever the
  // device is not reading out, with a whole idle cycle on each side of OE# low.
  typedef enum logic [2:0] {
    P_IDLE, P_READ_PREPARE, P_READ_OE, P_READ, P_TURN, P_WRITE, P_WRITE_HOLD
  } pin_state_t;

  // The pins are decoded from the next state into their own registers, and the state
  // stays binary, so that no pin register can be merged with a state register.
  (* fsm_encoding = "none" *) pin_state_t pin_state;
  pin_state_t pin_state_next;
  logic       rx_room;
  logic       flush_next;
  logic       wrote_since_flush;
  logic       wrote_next;

  (* syn_useioff *) logic       oe_n_pin;
  (* syn_useioff *) logic       rd_n_pin;
  (* syn_useioff *) logic       wr_n_pin;
  (* syn_useioff *) logic       siwu_n_pin;
  (* syn_useioff *) logic [7:0] data_pin;
  logic                         drive;

  // Pin samples and the strobes they belong to
  // Each input passes the delay of its own I/O cell, set to the zero-hold tap count, so
  // that the input register meets the device's shortest clock-to-out at the pin. nextpnr
  // programs an explicit DEL_VALUE in place of the mode, and synthesis always passes one,
  // so the tap count is given with the mode.
  logic [9:0] pins_in;
  logic [9:0] pins_delayed;

  assign pins_in = {fifo_txe_n, fifo_rxf_n, fifo_data_in};

  for (genvar pin = 0; pin < 10; pin++) begin : input_delays
    DELAYG #(.DEL_MODE("SCLK_ZEROHOLD"), .DEL_VALUE(59)) delay (.A(pins_in[pin]), .Z(pins_delayed[pin]));
  end

  // The data input and output registers of one pin share the I/O cell's reset and its
  // reset mode, so the inputs take the same synchronous host reset as the outputs.
  logic read_strobed;
  logic write_strobed;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      data_sample   <= '0;
      rxf_n_sample  <= 1'b1;
      txe_n_sample  <= 1'b1;
      read_strobed  <= 1'b0;
      write_strobed <= 1'b0;
    end else begin
      data_sample   <= pins_delayed[7:0];
      rxf_n_sample  <= pins_delayed[8];
      txe_n_sample  <= pins_delayed[9];
      read_strobed  <= pin_state == P_READ;
      write_strobed <= pin_state == P_WRITE;
    end
  end

  // Keeping RD# low for one more edge can bring three bytes that the count does not hold yet
  assign rx_room = rx_count <= COUNT_BITS'(FIFO_DEPTH - 3);
  assign rx_push = read_strobed && !rxf_n_sample;
  assign tx_pop  = write_strobed && !txe_n_sample;

  assign fifo_oe_n     = oe_n_pin;
  assign fifo_rd_n     = rd_n_pin;
  assign fifo_wr_n     = wr_n_pin;
  assign fifo_siwu_n   = siwu_n_pin;
  assign fifo_data_out = data_pin;
  assign fifo_data_oe  = {8{drive}};

  always_comb begin
    pin_state_next = pin_state;
    flush_next     = 1'b0;
    wrote_next     = wrote_since_flush;

    case (pin_state)
      P_IDLE: begin
        if (tx_count != '0 && !txe_n_sample) begin
          pin_state_next = P_WRITE;
        end else if (!rxf_n_sample && rx_room) begin
          pin_state_next = P_READ_PREPARE;
        end else if (wrote_since_flush && tx_count == '0) begin
          // Send the reply now rather than at the device's latency timer
          flush_next = 1'b1;
          wrote_next = 1'b0;
        end
      end

      P_READ_PREPARE: pin_state_next = P_READ_OE;

      P_READ_OE: pin_state_next = P_READ;

      P_READ: if (rxf_n_sample || !rx_room) pin_state_next = P_TURN;

      P_TURN: pin_state_next = P_IDLE;

      P_WRITE: begin
        wrote_next     = 1'b1;
        pin_state_next = P_WRITE_HOLD;
      end

      // A refused byte is offered again two edges later, not from Idle. A retry from Idle
      // lands three edges after the refusal, so a TXE# high at every third edge would
      // refuse it for ever.
      P_WRITE_HOLD: begin
        if (!tx_pop || tx_count > COUNT_BITS'(1)) pin_state_next = P_WRITE;
        else pin_state_next = P_IDLE;
      end

      default: pin_state_next = P_IDLE;
    endcase
  end

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      pin_state         <= P_IDLE;
      wrote_since_flush <= 1'b0;
      oe_n_pin          <= 1'b1;
      rd_n_pin          <= 1'b1;
      wr_n_pin          <= 1'b1;
      siwu_n_pin        <= 1'b1;
      data_pin          <= '0;
      drive             <= 1'b0;
    end else begin
      pin_state         <= pin_state_next;
      wrote_since_flush <= wrote_next;
      oe_n_pin          <= !(pin_state_next == P_READ_OE || pin_state_next == P_READ);
      rd_n_pin          <= pin_state_next != P_READ;
      wr_n_pin          <= pin_state_next != P_WRITE;
      siwu_n_pin        <= !flush_next;
      // The queue memory is not reset, so an empty queue drives zero rather than its old word
      if (tx_pop) data_pin <= tx_count > COUNT_BITS'(1) ? tx_next : 8'h00;
      else data_pin <= tx_count != '0 ? tx_head : 8'h00;
      drive             <= pin_state_next == P_IDLE || pin_state_next == P_WRITE ||
                           pin_state_next == P_WRITE_HOLD;
    end
  end

  // Register crossings
  logic        core_start, osc_start, link_l_start, link_r_start;
  logic        core_done, osc_done, link_l_done, link_r_done;
  logic        core_timed_out, osc_timed_out, link_l_timed_out, link_r_timed_out;
  logic        core_failed, osc_failed, link_l_failed, link_r_failed;
  logic [31:0] core_result, osc_result, link_l_result, link_r_result;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;

  reg_cdc #(.ADDR_WIDTH(12), .TIMEOUT(CDC_TIMEOUT)) core_cdc (
    .clk_host, .rst_host,
    .start(core_start), .write(access_write), .address(access_address[11:0]),
    .write_data(access_data), .done(core_done), .timed_out(core_timed_out),
    .error(core_failed), .read_data(core_result),
    .clk_target(clk_core), .rst_target(rst_core),
    .bus_req(core_req), .bus_we(core_we), .bus_addr(core_addr), .bus_wdata(core_wdata),
    .bus_ack(core_ack), .bus_rdata(core_rdata), .bus_error(core_error)
  );

  reg_cdc #(.ADDR_WIDTH(8), .TIMEOUT(CDC_TIMEOUT)) osc_cdc (
    .clk_host, .rst_host,
    .start(osc_start), .write(access_write), .address(access_address[7:0]),
    .write_data(access_data), .done(osc_done), .timed_out(osc_timed_out),
    .error(osc_failed), .read_data(osc_result),
    .clk_target(clk_osc), .rst_target(rst_osc),
    .bus_req(osc_req), .bus_we(osc_we), .bus_addr(osc_addr), .bus_wdata(osc_wdata),
    .bus_ack(osc_ack), .bus_rdata(osc_rdata), .bus_error(osc_error)
  );

  reg_cdc #(.ADDR_WIDTH(8), .TIMEOUT(CDC_TIMEOUT)) link_l_cdc (
    .clk_host, .rst_host,
    .start(link_l_start), .write(access_write), .address(access_address[7:0]),
    .write_data(access_data), .done(link_l_done), .timed_out(link_l_timed_out),
    .error(link_l_failed), .read_data(link_l_result),
    .clk_target(clk_link_l), .rst_target(rst_link_l),
    .bus_req(link_l_req), .bus_we(link_l_we), .bus_addr(link_l_addr), .bus_wdata(link_l_wdata),
    .bus_ack(link_l_ack), .bus_rdata(link_l_rdata), .bus_error(link_l_error)
  );

  reg_cdc #(.ADDR_WIDTH(8), .TIMEOUT(CDC_TIMEOUT)) link_r_cdc (
    .clk_host, .rst_host,
    .start(link_r_start), .write(access_write), .address(access_address[7:0]),
    .write_data(access_data), .done(link_r_done), .timed_out(link_r_timed_out),
    .error(link_r_failed), .read_data(link_r_result),
    .clk_target(clk_link_r), .rst_target(rst_link_r),
    .bus_req(link_r_req), .bus_we(link_r_we), .bus_addr(link_r_addr), .bus_wdata(link_r_wdata),
    .bus_ack(link_r_ack), .bus_rdata(link_r_rdata), .bus_error(link_r_error)
  );

  // Remote completion, one crossing busy at a time
  logic        remote_done;
  logic        remote_timed_out;
  logic        remote_failed;
  logic [31:0] remote_result;

  always_comb begin
    remote_done      = core_done | osc_done | link_l_done | link_r_done;
    remote_timed_out = core_timed_out | osc_timed_out | link_l_timed_out | link_r_timed_out;
    remote_failed    = (core_done & core_failed) | (osc_done & osc_failed) |
                       (link_l_done & link_l_failed) | (link_r_done & link_r_failed);
    remote_result    = ({32{core_done}} & core_result) | ({32{osc_done}} & osc_result) |
                       ({32{link_l_done}} & link_l_result) | ({32{link_r_done}} & link_r_result);
  end

  // Command parser
  typedef enum logic [3:0] {
    C_COMMAND, C_ADDRESS_HIGH, C_ADDRESS_LOW, C_COUNT_HIGH, C_COUNT_LOW, C_DATA,
    C_EXECUTE, C_WAIT, C_STATUS, C_READ_DATA
  } command_state_t;

  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ  = 8'h02;
  localparam logic [7:0] COMMAND_BLOCK = 8'h03;

  command_state_t         state;
  logic [7:0]             command;
  logic [15:0]            remaining;
  logic [1:0]             byte_index;
  logic [7:0]             status;
  logic [31:0]            read_value;
  logic                   block_failed;
  logic [IDLE_BITS-1:0]   idle_count;
  logic [31:0]            scratch;
  logic [17:0]            prog_pointer;
  logic [31:0]            prog_writes;
  logic [31:0]            timeouts;

  // Bytes of a cut command
  // A reset can cut a command whose remaining bytes, which may be anything, are still in
  // the device. The first edge of a reset records whether a command may be open, and after
  // such a reset every byte is read and dropped until RXF# has been high at IDLE_TIMEOUT
  // edges in a row. The record must outlive the reset, so it is never reset and starts from
  // its configuration value. It is taken only after an earlier reset, because the state it
  // reads is undefined until then.
  logic                 command_open;
  logic                 reset_last;
  logic [IDLE_BITS-1:0] quiet_count;
  // verilator lint_off PROCASSINIT
  logic                 reset_before = 1'b0;
  logic                 discarding = 1'b0;
  // verilator lint_on PROCASSINIT

  always_comb begin
    case (state)
      C_COMMAND, C_READ_DATA: command_open = 1'b0;
      C_EXECUTE, C_WAIT, C_STATUS: command_open = command == COMMAND_BLOCK && remaining > 16'd1;
      default: command_open = 1'b1;
    endcase
    if (discarding || rx_count != '0 || !rxf_n_sample || pin_state == P_READ_PREPARE ||
        pin_state == P_READ_OE || pin_state == P_READ || pin_state == P_TURN) begin
      command_open = 1'b1;
    end
  end

  always_ff @(posedge clk_host) begin
    reset_last <= rst_host;
    if (rst_host) reset_before <= 1'b1;

    // The first sample after a reset is the reset value, not the pin
    if (rst_host || reset_last || !discarding || !rxf_n_sample) quiet_count <= '0;
    else quiet_count <= quiet_count + 1'b1;

    if (rst_host) begin
      if (!reset_last && reset_before) discarding <= command_open;
    end else if (rxf_n_sample && quiet_count == IDLE_BITS'(IDLE_TIMEOUT - 1)) begin
      discarding <= 1'b0;
    end
  end

  assign rx_pop = rx_count != '0 &&
                  (discarding || state == C_COMMAND || state == C_ADDRESS_HIGH ||
                   state == C_ADDRESS_LOW || state == C_COUNT_HIGH || state == C_COUNT_LOW ||
                   state == C_DATA);
  logic final_status;

  assign final_status = state == C_STATUS && !(command == COMMAND_BLOCK && remaining > 16'd1);
  assign tx_push = tx_count < COUNT_BITS'(FIFO_DEPTH) && (final_status || state == C_READ_DATA);

  always_comb begin
    tx_push_data = status;
    if (state == C_READ_DATA) begin
      case (byte_index)
        2'd0: tx_push_data = read_value[31:24];
        2'd1: tx_push_data = read_value[23:16];
        2'd2: tx_push_data = read_value[15:8];
        default: tx_push_data = read_value[7:0];
      endcase
    end
  end

  // Program data checks
  logic [1:0]  pointer_kind;
  logic        prog_value_ok;

  assign pointer_kind = prog_pointer[17:16];

  always_comb begin
    case (pointer_kind)
      2'd0: prog_value_ok = prog_pointer[8:0] < 9'd384;
      2'd1: prog_value_ok = access_data[17:0] <= 18'd384;
      2'd2: prog_value_ok = access_data[17:0] >= 18'd1 && access_data[17:0] <= 18'd128;
      default: prog_value_ok = access_data[17:0] >= 18'd1 && access_data[17:0] <= 18'd16;
    endcase
  end

  always_ff @(posedge clk_host) begin
    core_start   <= 1'b0;
    osc_start    <= 1'b0;
    link_l_start <= 1'b0;
    link_r_start <= 1'b0;
    prog_we      <= 1'b0;

    if (rst_host) begin
      state          <= C_COMMAND;
      command        <= '0;
      remaining      <= '0;
      byte_index     <= '0;
      status         <= STATUS_OK;
      read_value     <= '0;
      block_failed   <= 1'b0;
      idle_count     <= '0;
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
      scratch        <= '0;
      prog_pointer   <= '0;
      prog_writes    <= '0;
      timeouts       <= '0;
      prog_kind      <= '0;
      prog_half      <= 1'b0;
      prog_expander  <= '0;
      prog_phase     <= '0;
      prog_index     <= '0;
      prog_wdata     <= '0;
    end else begin

      // Abandon a command whose bytes stop arriving
      if (state == C_COMMAND || rx_pop || state == C_EXECUTE || state == C_WAIT ||
          state == C_STATUS || state == C_READ_DATA) begin
        idle_count <= '0;
      end else if (idle_count == IDLE_BITS'(IDLE_TIMEOUT)) begin
        idle_count <= '0;
        status     <= STATUS_BAD;
        read_value <= '0;
        remaining  <= 16'd1;
        state      <= C_STATUS;
      end else begin
        idle_count <= idle_count + 1'b1;
      end

      case (state)
        C_COMMAND: begin
          byte_index   <= '0;
          block_failed <= 1'b0;
          if (rx_pop && !discarding) begin
            command <= rx_head;
            if (rx_head == COMMAND_WRITE || rx_head == COMMAND_READ || rx_head == COMMAND_BLOCK) begin
              access_write <= rx_head != COMMAND_READ;
              state        <= C_ADDRESS_HIGH;
            end else begin
              status <= STATUS_BAD;
              state  <= C_STATUS;
            end
          end
        end

        C_ADDRESS_HIGH: if (rx_pop) begin
          access_address[15:8] <= rx_head;
          state <= C_ADDRESS_LOW;
        end

        C_ADDRESS_LOW: if (rx_pop) begin
          access_address[7:0] <= rx_head;
          remaining <= 16'd1;
          if (command == COMMAND_READ) state <= C_EXECUTE;
          else if (command == COMMAND_BLOCK) state <= C_COUNT_HIGH;
          else state <= C_DATA;
        end

        C_COUNT_HIGH: if (rx_pop) begin
          remaining[15:8] <= rx_head;
          state <= C_COUNT_LOW;
        end

        C_COUNT_LOW: if (rx_pop) begin
          remaining[7:0] <= rx_head;
          status <= STATUS_OK;
          if (remaining[15:8] == 8'd0 && rx_head == 8'd0) state <= C_STATUS;
          else state <= C_DATA;
        end

        C_DATA: if (rx_pop) begin
          access_data <= {access_data[23:0], rx_head};
          byte_index  <= byte_index + 1'b1;
          if (byte_index == 2'd3) state <= C_EXECUTE;
        end

        // Decode and perform one access
        C_EXECUTE: begin
          state  <= C_STATUS;
          status <= STATUS_OK;
          read_value <= '0;
          if (block_failed) begin
            status <= status;
          end else begin
            case (access_address[15:12])
              4'h0: begin
                if (access_address[11:8] != 4'h0) begin
                  status <= STATUS_BAD;
                end else begin
                  case (access_address[7:0])
                    REG_ID: begin
                      if (access_write) status <= STATUS_BAD;
                      else read_value <= DEVICE_ID;
                    end
                    REG_SCRATCH: begin
                      if (access_write) scratch <= access_data;
                      read_value <= access_write ? access_data : scratch;
                    end
                    REG_PROG_ADDR: begin
                      if (access_write) prog_pointer <= access_data[17:0];
                      read_value <= {14'd0, access_write ? access_data[17:0] : prog_pointer};
                    end
                    REG_PROG_DATA: begin
                      if (!access_write || !prog_value_ok) begin
                        status <= STATUS_BAD;
                      end else if (swap_pending_host) begin
                        status <= STATUS_REFUSED;
                      end else begin
                        prog_we       <= 1'b1;
                        prog_kind     <= pointer_kind;
                        prog_half     <= !active_half_host;
                        prog_expander <= prog_pointer[15:13];
                        prog_phase    <= prog_pointer[12:9];
                        prog_index    <= prog_pointer[8:0];
                        prog_wdata    <= access_data[17:0];
                        prog_writes   <= prog_writes + 1'b1;
                        if (pointer_kind == 2'd0) prog_pointer[8:0] <= prog_pointer[8:0] + 1'b1;
                      end
                    end
                    REG_STATUS: begin
                      if (access_write) status <= STATUS_BAD;
                      else read_value <= {29'd0, !active_half_host, swap_pending_host, active_half_host};
                    end
                    REG_PROG_WRITES: begin
                      if (access_write) status <= STATUS_BAD;
                      else read_value <= prog_writes;
                    end
                    REG_TIMEOUTS: begin
                      if (access_write) status <= STATUS_BAD;
                      else read_value <= timeouts;
                    end
                    default: status <= STATUS_BAD;
                  endcase
                end
              end
              4'h1: begin
                core_start <= 1'b1;
                state <= C_WAIT;
              end
              4'h2, 4'h3, 4'h4: begin
                if (access_address[11:8] != 4'h0) begin
                  status <= STATUS_BAD;
                end else begin
                  osc_start    <= access_address[15:12] == 4'h2;
                  link_l_start <= access_address[15:12] == 4'h3;
                  link_r_start <= access_address[15:12] == 4'h4;
                  state <= C_WAIT;
                end
              end
              default: status <= STATUS_BAD;
            endcase
          end
        end

        C_WAIT: if (remote_done) begin
          read_value <= remote_timed_out || remote_failed ? 32'd0 : remote_result;
          if (remote_timed_out) begin
            status   <= STATUS_TIMEOUT;
            timeouts <= timeouts + 1'b1;
          end else if (remote_failed) begin
            status <= STATUS_BAD;
          end else begin
            status <= STATUS_OK;
          end
          state <= C_STATUS;
        end

        // A block write answers once, after its last word
        C_STATUS: begin
          if (command == COMMAND_BLOCK && remaining > 16'd1) begin
            remaining    <= remaining - 1'b1;
            block_failed <= status != STATUS_OK;
            byte_index   <= '0;
            state        <= C_DATA;
          end else if (tx_push) begin
            byte_index <= '0;
            if (command == COMMAND_READ) state <= C_READ_DATA;
            else state <= C_COMMAND;
          end
        end

        C_READ_DATA: if (tx_push) begin
          byte_index <= byte_index + 1'b1;
          if (byte_index == 2'd3) state <= C_COMMAND;
        end

        default: state <= C_COMMAND;
      endcase
    end
  end

endmodule
