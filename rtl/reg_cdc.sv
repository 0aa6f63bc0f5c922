// Register access from the host domain into another clock domain.
// The host side raises a request level, the target side performs one bus access and
// answers with an acknowledge level, and both return to zero (four-phase handshake).
// The target side accepts a request only after it has seen the request low since its
// own reset, and reports that as `ready`, so a request left over from before a reset
// is never performed. Every wait on the host side is bounded by TIMEOUT host cycles,
// after which the access ends with `timed_out` and nothing is left pending.
module reg_cdc #(
  parameter int ADDR_WIDTH = 12,
  parameter int TIMEOUT = 256
) (
  // host side
  input  logic                  clk_host,
  input  logic                  rst_host,
  input  logic                  start,
  input  logic                  write,
  input  logic [ADDR_WIDTH-1:0] address,
  input  logic [31:0]           write_data,
  output logic                  done,
  output logic                  timed_out,
  output logic                  error,
  output logic [31:0]           read_data,

  // target side
  input  logic                  clk_target,
  input  logic                  rst_target,
  output logic                  bus_req,
  output logic                  bus_we,
  output logic [ADDR_WIDTH-1:0] bus_addr,
  output logic [31:0]           bus_wdata,
  input  logic                  bus_ack,
  input  logic [31:0]           bus_rdata,
  input  logic                  bus_error
);

  // Host side
  // The held access and the result are never reset. Either side can be reset while the
  // other still samples them, and they must stay stable until the handshake has ended.
  typedef enum logic [1:0] {H_IDLE, H_SETTLE, H_REQUEST} host_state_t;

  host_state_t               host_state;
  logic                      request;
  logic                      hold_write;
  logic [ADDR_WIDTH-1:0]     hold_address;
  logic [31:0]               hold_data;
  logic [$clog2(TIMEOUT):0]  wait_count;
  logic                      ack_host;
  logic                      ready_host;

  logic                      acknowledge;
  logic                      ready;
  logic                      result_error;
  logic [31:0]               result_data;

  // Reset value 1 on the acknowledge so that a host reset waits for a real zero.
  cdc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) ack_sync (
    .clk(clk_host), .rst(rst_host), .d(acknowledge), .q(ack_host)
  );

  cdc_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) ready_sync (
    .clk(clk_host), .rst(rst_host), .d(ready), .q(ready_host)
  );

  always_ff @(posedge clk_host) begin
    done      <= 1'b0;
    timed_out <= 1'b0;
    if (rst_host) begin
      host_state   <= H_IDLE;
      request      <= 1'b0;
      wait_count   <= '0;
      error        <= 1'b0;
      read_data    <= '0;
    end else begin
      case (host_state)
        H_IDLE: begin
          wait_count <= '0;
          if (start) begin
            hold_write   <= write;
            hold_address <= address;
            hold_data    <= write_data;
            host_state   <= H_SETTLE;
          end
        end

        // Wait for the target to be idle, armed and its last acknowledge gone
        H_SETTLE: begin
          wait_count <= wait_count + 1'b1;
          if (ready_host && !ack_host) begin
            request    <= 1'b1;
            wait_count <= '0;
            host_state <= H_REQUEST;
          end else if (wait_count == TIMEOUT[$clog2(TIMEOUT):0]) begin
            timed_out  <= 1'b1;
            done       <= 1'b1;
            error      <= 1'b0;
            read_data  <= '0;
            host_state <= H_IDLE;
          end
        end

        H_REQUEST: begin
          wait_count <= wait_count + 1'b1;
          if (ack_host) begin
            request    <= 1'b0;
            done       <= 1'b1;
            error      <= result_error;
            read_data  <= result_data;
            host_state <= H_IDLE;
          end else if (wait_count == TIMEOUT[$clog2(TIMEOUT):0]) begin
            request    <= 1'b0;
            timed_out  <= 1'b1;
            done       <= 1'b1;
            error      <= 1'b0;
            read_data  <= '0;
            host_state <= H_IDLE;
          end
        end

        default: host_state <= H_IDLE;
      endcase
    end
  end

  // Target side
  typedef enum logic [1:0] {T_IDLE, T_ACCESS, T_DONE} target_state_t;

  target_state_t target_state;
  logic          request_target;
  logic          armed;

  // Reset value 1 on the request: a level that is already high when the target leaves
  // reset belongs to an access the host has given up or will give up.
  cdc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) request_sync (
    .clk(clk_target), .rst(rst_target), .d(request), .q(request_target)
  );

  // Ready and the acknowledge are their own registers, so that the host samples single
  // flops that cannot glitch when the target enters reset. They are cleared as the reset
  // asserts, because a board reset can stop a core or link clock before its next edge and
  // the host would otherwise go on seeing a target that is ready.
  always_ff @(posedge clk_target or posedge rst_target) begin
    if (rst_target) begin
      ready       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (target_state)
        T_IDLE: begin
          if (!request_target) ready <= 1'b1;
          if (request_target && armed) ready <= 1'b0;
        end

        T_ACCESS: begin
          if (bus_ack) acknowledge <= 1'b1;
        end

        T_DONE: begin
          if (!request_target) begin
            acknowledge <= 1'b0;
            ready       <= 1'b1;
          end
        end

        default: ready <= armed;
      endcase
    end
  end

  always_ff @(posedge clk_target) begin
    bus_req <= 1'b0;
    if (rst_target) begin
      target_state <= T_IDLE;
      armed        <= 1'b0;
      bus_we       <= 1'b0;
      bus_addr     <= '0;
      bus_wdata    <= '0;
    end else begin
      case (target_state)
        T_IDLE: begin
          if (!request_target) armed <= 1'b1;
          if (request_target && armed) begin
            bus_req      <= 1'b1;
            bus_we       <= hold_write;
            bus_addr     <= hold_address;
            bus_wdata    <= hold_data;
            target_state <= T_ACCESS;
          end
        end

        T_ACCESS: begin
          if (bus_ack) begin
            result_error <= bus_error;
            result_data  <= bus_rdata;
            target_state <= T_DONE;
          end
        end

        T_DONE: begin
          if (!request_target) target_state <= T_IDLE;
        end

        default: target_state <= T_IDLE;
      endcase
    end
  end

endmodule
