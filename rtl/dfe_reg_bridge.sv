// Register port bridge from the register clock to the core clock.
module dfe_reg_bridge (
  // Register port side
  input  logic         reg_clk,
  input  logic         reg_rst_n,          // synchronized
  input  logic         core_rst_raw_n,     // rst_n pin, before its synchronizer
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Core side
  input  logic         clk,
  input  logic         rst_n,              // synchronized
  output logic         access,
  output logic         access_write,
  output logic [9:0]   access_address,
  output logic [31:0]  access_write_data,
  input  logic         access_done,
  input  logic [31:0]  access_read_data
);

  // The two sides run a four-phase handshake of their own. The port side
  // lowers transfer_idle to request, the core answers with core_ack once the
  // access is done and drops it when the request has gone. core_busy_n tells
  // the port side that the core holds no request, so the payload registers
  // may take the next one. Every level crosses inverted where needed so that
  // a synchronizer in reset reads as busy or requesting, never as idle.
  // After a port reset the busy reading lasts long enough for the core, on
  // the faster clock, to take or miss a request that was still on its way.
  // The core copies the payload when it takes the request, so the payload
  // crosses as held data.

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  typedef enum logic [1:0] {
    CORE_WAIT_LOW,
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  // Port side
  port_state_t  port_state;
  logic         request_in;
  logic         transfer_idle;
  logic         payload_write;
  logic [9:0]   payload_address;
  logic [31:0]  payload_data;
  logic         ack_seen;
  logic         core_busy_seen_n;
  logic         core_live;
  logic         core_live_seen;
  logic         handshake_idle;
  logic         payload_load;
  logic         read_data_load;
  logic         reg_clk_payload;
  logic         reg_clk_read_data;

  // Core side
  core_state_t  core_state;
  core_state_t  core_state_next;
  logic         request_idle_seen;
  logic         request_seen;
  logic         core_ack;
  logic         ack_hold;
  logic         core_busy_n;
  logic         access_load;
  logic         clk_access;

  // PORT SIDE
  dfe_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  dfe_sync u_busy_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_busy_n),
    .q     (core_busy_seen_n)
  );

  // A core reset, however short, holds core_live low for at least two
  // register clock cycles; the second stage takes it as a plain level.
  dfe_reset_sync u_core_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (core_rst_raw_n),
    .test_mode (test_mode),
    .rst_out_n (core_live)
  );

  dfe_sync u_core_live_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_live),
    .q     (core_live_seen)
  );

  assign handshake_idle = core_live_seen && core_busy_seen_n && !ack_seen;
  assign payload_load = (port_state == PORT_IDLE) && request_in && handshake_idle;
  assign read_data_load = (port_state == PORT_WAIT) && (ack_seen || !core_live_seen);

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_state <= PORT_IDLE;
      request_in <= 1'b0;
      transfer_idle <= 1'b1;
      reg_ack <= 1'b0;
    end else begin
      request_in <= reg_req;
      case (port_state)
        PORT_IDLE: begin
          if (payload_load) begin
            transfer_idle <= 1'b0;
            port_state <= PORT_WAIT;
          end
        end

        // A core reset ends the access with read data zero.
        PORT_WAIT: begin
          if (read_data_load) begin
            transfer_idle <= 1'b1;
            reg_ack <= 1'b1;
            port_state <= PORT_DONE;
          end
        end

        PORT_DONE: begin
          if (!request_in) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end

        default: port_state <= PORT_IDLE;
      endcase
    end
  end

  // PORT READ DATA
  dfe_clock_gate u_gate_read_data (
    .clk     (reg_clk),
    .rst_n   (reg_rst_n),
    .enable  (read_data_load),
    .scan_en (scan_en),
    .gclk    (reg_clk_read_data)
  );

  always_ff @(posedge reg_clk_read_data or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= ack_seen ? access_read_data : 32'd0;
    end
  end

  // PAYLOAD
  dfe_clock_gate u_gate_payload (
    .clk     (reg_clk),
    .rst_n   (reg_rst_n),
    .enable  (payload_load),
    .scan_en (scan_en),
    .gclk    (reg_clk_payload)
  );

  // Payload registers have no reset, so a port reset leaves an access that
  // the core has taken as it was. They keep their load condition because
  // the gate stays open through the reset.
  always_ff @(posedge reg_clk_payload) begin
    if (payload_load) begin
      payload_write <= reg_we;
      payload_address <= reg_addr;
      payload_data <= reg_wdata;
    end
  end

  // CORE SIDE
  dfe_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (transfer_idle),
    .q     (request_idle_seen)
  );

  assign request_seen = !request_idle_seen;
  assign access_load = (core_state == CORE_IDLE) && request_seen;

  // After a core reset the request must be seen low once, so an access cut
  // by the reset is never performed again.
  always_comb begin
    core_state_next = core_state;
    case (core_state)
      CORE_WAIT_LOW: if (!request_seen) core_state_next = CORE_IDLE;
      CORE_IDLE:     if (request_seen) core_state_next = CORE_BUSY;
      CORE_BUSY:     if (access_done) core_state_next = CORE_ACK;
      CORE_ACK:      if (!request_seen) core_state_next = CORE_IDLE;
      default:       core_state_next = CORE_WAIT_LOW;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_WAIT_LOW;
      core_busy_n <= 1'b0;
      access <= 1'b0;
    end else begin
      core_state <= core_state_next;
      core_busy_n <= (core_state_next == CORE_IDLE);
      access <= access_load;
    end
  end

  // The acknowledge has no reset. Once high it holds until the core sees the
  // request low, through a core reset too, so the port still takes the
  // answered read data. The hold term leaves out core_state, which the reset
  // clears at any moment of the clock cycle.
  assign ack_hold = core_ack && request_seen;

  always_ff @(posedge clk) begin
    core_ack <= (core_state_next == CORE_ACK) || ack_hold;
  end

  // ACCESS PAYLOAD
  dfe_clock_gate u_gate_access (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (access_load),
    .scan_en (scan_en),
    .gclk    (clk_access)
  );

  // No reset here either, and the gate is open during a core reset, so the
  // load condition stays.
  always_ff @(posedge clk_access) begin
    if (access_load) begin
      access_write <= payload_write;
      access_address <= payload_address;
      access_write_data <= payload_data;
    end
  end

endmodule
