// ============================================================================
// xdp_reg_cdc.sv
// Register port and its clock-domain crossing
// ============================================================================

module xdp_reg_cdc (
  // firmware domain
  input  logic          fw_clk,
  input  logic          fw_reset,
  input  logic          fw_port_reset,
  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_we,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,
  output logic          reg_irq,

  // core domain
  input  logic          clk,
  input  logic          core_reset,
  output logic          core_req,
  output logic          core_we,
  output logic [11:0]   core_addr,
  output logic [31:0]   core_wdata,
  input  logic          core_done,
  input  logic [31:0]   core_rdata,
  input  logic          core_irq
);

  // ==========================================================================
  // States
  // ==========================================================================

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_EXECUTE,
    CORE_ACKNOWLEDGE,
    CORE_DRAIN
  } core_state_t;

  typedef enum logic [2:0] {
    FW_SETTLE,
    FW_IDLE,
    FW_WAIT,
    FW_RETRY,
    FW_DONE
  } fw_state_t;

  core_state_t core_state;
  logic        request_sync;
  logic        core_busy;
  logic        core_ack;
  logic        core_drain;
  logic        core_irq_level;

  fw_state_t   fw_state;
  logic [1:0]  settle_count;
  logic        request_level;
  logic        busy_sync;
  logic        ack_sync;
  logic        drain_sync;
  logic        irq_sync;
  logic        take_request;
  logic        take_answer;

  // ==========================================================================
  // Core side
  // ==========================================================================

  xdp_sync #(.WIDTH(1)) u_sync_request (
    .clk      (clk),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  // The core leaves reset in CORE_DRAIN and waits for the request to be seen
  // low. A request that was acknowledged just before the reset is then never
  // executed twice, and firmware raises an interrupted request again.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_state <= CORE_DRAIN;
      core_req   <= 1'b0;
    end
    else begin
      core_req <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_sync) begin
            core_state <= CORE_EXECUTE;
            core_req   <= 1'b1;
          end
        end
        CORE_EXECUTE: begin
          if (core_done)
            core_state <= CORE_ACKNOWLEDGE;
        end
        CORE_ACKNOWLEDGE,
        CORE_DRAIN: begin
          if (!request_sync)
            core_state <= CORE_IDLE;
        end
        default: core_state <= CORE_DRAIN;
      endcase
    end
  end

  // levels for the firmware side
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_busy      <= 1'b1;
      core_ack       <= 1'b0;
      core_drain     <= 1'b1;
      core_irq_level <= 1'b0;
    end
    else begin
      core_busy      <= (core_state != CORE_IDLE) || request_sync;
      core_ack       <= (core_state == CORE_ACKNOWLEDGE) || ((core_state == CORE_EXECUTE) && core_done);
      core_drain     <= (core_state == CORE_DRAIN) && request_sync;
      core_irq_level <= core_irq;
    end
  end

  // ==========================================================================
  // Firmware side
  // ==========================================================================

  xdp_sync #(.WIDTH(4)) u_sync_answer (
    .clk      (fw_clk),
    .async_in ({core_busy, core_ack, core_drain, core_irq_level}),
    .sync_out ({busy_sync, ack_sync, drain_sync, irq_sync})
  );

  assign take_request = (fw_state == FW_IDLE) && reg_req && !busy_sync && !ack_sync;
  assign take_answer  = (fw_state == FW_WAIT) && ack_sync;

  // After a firmware reset the state waits out one round trip, so a request
  // that was still in the core synchronizer has raised core_busy before the
  // idle test is made.
  always_ff @(posedge fw_clk) begin
    if (fw_reset) begin
      fw_state      <= FW_SETTLE;
      settle_count  <= '0;
      request_level <= 1'b0;
    end
    else begin
      case (fw_state)
        FW_SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd3)
            fw_state <= FW_IDLE;
        end
        FW_IDLE: begin
          if (take_request) begin
            fw_state      <= FW_WAIT;
            request_level <= 1'b1;
          end
        end
        FW_WAIT: begin
          if (ack_sync) begin
            fw_state      <= FW_DONE;
            request_level <= 1'b0;
          end
          else if (drain_sync) begin
            fw_state      <= FW_RETRY;
            request_level <= 1'b0;
          end
        end
        FW_RETRY: begin
          if (!busy_sync && !ack_sync && !drain_sync) begin
            fw_state      <= FW_WAIT;
            request_level <= 1'b1;
          end
        end
        FW_DONE: begin
          if (!reg_req)
            fw_state <= FW_IDLE;
        end
        default: fw_state <= FW_SETTLE;
      endcase
    end
  end

  // port outputs
  always_ff @(posedge fw_clk) begin
    if (fw_port_reset) begin
      reg_ack <= 1'b0;
      reg_irq <= 1'b0;
    end
    else begin
      if (take_answer)
        reg_ack <= 1'b1;
      else if (!reg_req)
        reg_ack <= 1'b0;
      reg_irq <= irq_sync && !drain_sync;
    end
  end

  // request fields, held for the core while request_level is up
  always_ff @(posedge fw_clk) begin
    if (take_request) begin
      core_we    <= reg_we;
      core_addr  <= reg_addr;
      core_wdata <= reg_wdata;
    end
  end

  // read data, stable in the core while core_ack is up
  always_ff @(posedge fw_clk) begin
    if (take_answer)
      reg_rdata <= core_rdata;
  end

endmodule
