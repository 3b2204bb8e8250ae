// ============================================================================
// xdp_regs.sv
// Register file, slot contexts and command sequencing
// ============================================================================

module xdp_regs (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // register access from the crossing
  input  logic                req,
  input  logic                we,
  input  logic [11:0]         addr,
  input  logic [31:0]         wdata,
  output logic                done,
  output logic [31:0]         rdata,
  output logic                irq,

  // slot contexts
  output logic [3:0]          slot_accept,
  output logic [3:0]          slot_refilling,
  output logic [3:0]          slot_profile,
  output logic [3:0][4:0]     slot_n,
  output logic [3:0][2:0]     slot_m,
  output logic [3:0][27:0]    slot_mask,
  output logic [3:0][3:0]     slot_written,
  output logic [1:0][7:0]     profile_b,
  output logic [1:0][1:0]     profile_x,

  // background wait limit of the bank arbiters, 1 to 16 cycles
  output logic [4:0]          bg_wait_limit,
  input  logic [1:0]          displaced,

  // unit outcomes from ingress
  input  logic                unit_start,
  input  logic [1:0]          unit_slot,
  input  logic [4:0]          unit_column,
  input  logic [1:0]          unit_outcome,
  input  logic                unit_length_error,
  input  logic [1:0]          unit_length_slot,

  // dispatch events
  input  logic                table_parity_error,
  input  logic [1:0]          table_parity_slot,
  input  logic                written_set,
  input  logic [1:0]          written_slot,
  input  logic [3:0]          written_units,
  input  logic [3:0]          slot_quiet,

  // table access, served by dispatch
  output logic                table_req,
  output logic                table_we,
  output logic                table_profile,
  output logic [4:0]          table_column,
  output logic [45:0]         table_wdata,
  input  logic                table_done,
  input  logic [45:0]         table_rdata,

  // close engine
  output logic                close_start,
  output logic [1:0]          close_slot,
  output logic [2:0]          close_m,
  output logic [7:0]          close_b,
  output logic [1:0]          close_x,
  output logic [3:0]          close_written,
  input  logic                close_done,

  // readout engine
  output logic                readout_start,
  output logic [1:0]          readout_slot,
  output logic [2:0]          readout_m,
  input  logic                readout_done,

  // spill engine
  output logic                spill_start,
  output logic                spill_refill,
  output logic [1:0]          spill_slot,
  output logic [2:0]          spill_m,
  output logic [3:0]          spill_written,
  output logic [39:12]        spill_addr,
  input  logic                spill_done,
  input  logic                spill_error
);

  // ==========================================================================
  // Encodings
  // ==========================================================================

  localparam logic [31:0] ID_VALUE = 32'h5844_5031;

  typedef enum logic [2:0] {
    SLOT_IDLE      = 3'd0,
    SLOT_OPEN      = 3'd1,
    SLOT_CLOSING   = 3'd2,
    SLOT_EVICTING  = 3'd3,
    SLOT_REFILLING = 3'd4,
    SLOT_FAILED    = 3'd5
  } slot_state_t;

  localparam logic [2:0] OP_OPEN    = 3'd1;
  localparam logic [2:0] OP_CLOSE   = 3'd2;
  localparam logic [2:0] OP_EVICT   = 3'd3;
  localparam logic [2:0] OP_REFILL  = 3'd4;
  localparam logic [2:0] OP_RELEASE = 3'd5;

  localparam int EVENT_CMD_REFUSED   = 16;
  localparam int EVENT_TABLE_REFUSED = 17;

  localparam int ERROR_NOT_OPEN      = 0;
  localparam int ERROR_COLUMN_RANGE  = 1;
  localparam int ERROR_COLUMN_REPEAT = 2;
  localparam int ERROR_TABLE_PARITY  = 3;
  localparam int ERROR_UNIT_LENGTH   = 4;
  localparam int ERROR_SPILL         = 5;
  localparam int ERROR_CLOSE_REFUSED = 6;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                    access_stage;
  logic                    table_wait;
  logic                    table_flip;
  logic [17:0]             event_bits;
  logic [17:0]             irq_enable;
  logic [31:12]            spill_addr_lo;
  logic [7:0]              spill_addr_hi;
  logic [45:0]             table_data;
  logic [9:0]              profile0;
  logic [9:0]              profile1;
  logic [4:0]              wait_limit;
  logic [15:0]             displace_count;

  slot_state_t [3:0]       slot_state;
  logic [3:0]              slot_damaged;
  logic [3:0][6:0]         slot_error;
  logic [3:0]              cfg_profile;
  logic [3:0][4:0]         cfg_n;
  logic [3:0][2:0]         cfg_m;
  logic [3:0][39:12]       slot_spill_addr;

  logic                    close_busy;
  logic                    close_readout;
  logic                    spill_busy;

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic [9:0]  word;
  logic        in_slot_region;
  logic [1:0]  region_slot;
  logic [1:0]  region_register;

  // byte address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  byte_offset;
  /* verilator lint_on UNUSEDSIGNAL */

  assign byte_offset     = addr[1:0];
  assign word            = addr[11:2];
  assign in_slot_region  = (addr[11:6] == 6'd1);
  assign region_slot     = addr[5:4];
  assign region_register = addr[3:2];

  logic write_access;
  logic write_event;
  logic write_irq_enable;
  logic write_command;
  logic write_spill_lo;
  logic write_spill_hi;
  logic write_profile0;
  logic write_profile1;
  logic write_wait_limit;
  logic write_displace_count;
  logic wait_limit_legal;
  logic write_table_lo;
  logic write_table_hi;
  logic write_table_ctrl;
  logic [3:0] write_cfg;
  logic [3:0] write_mask;
  logic [3:0] write_error;

  assign write_access     = access_stage && we;
  assign write_event      = write_access && (word == 10'h002);
  assign write_irq_enable = write_access && (word == 10'h003);
  assign write_command    = write_access && (word == 10'h004);
  assign write_spill_lo   = write_access && (word == 10'h006);
  assign write_spill_hi   = write_access && (word == 10'h007);
  assign write_profile0   = write_access && (word == 10'h008);
  assign write_profile1   = write_access && (word == 10'h009);
  assign write_wait_limit = write_access && (word == 10'h00A);
  assign write_displace_count = write_access && (word == 10'h00B);
  assign write_table_lo   = write_access && (word == 10'h00C);
  assign write_table_hi   = write_access && (word == 10'h00D);
  assign write_table_ctrl = write_access && (word == 10'h00E);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      write_cfg[s]   = write_access && in_slot_region && (region_slot == 2'(s)) && (region_register == 2'd0);
      write_mask[s]  = write_access && in_slot_region && (region_slot == 2'(s)) && (region_register == 2'd1);
      write_error[s] = write_access && in_slot_region && (region_slot == 2'(s)) && (region_register == 2'd3);
    end
  end

  // ==========================================================================
  // Profile use
  // ==========================================================================

  logic [1:0] profile_in_use;

  always_comb begin
    profile_in_use = '0;
    for (int s = 0; s < 4; s++) begin
      if (slot_state[s] != SLOT_IDLE)
        profile_in_use[slot_profile[s]] = 1'b1;
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic [2:0]  command_op;
  logic [1:0]  command_slot;
  slot_state_t command_state;
  logic        command_idle_or_failed;
  logic        command_cfg_valid;
  logic [27:0] column_fill;
  logic        mask_complete;
  logic        accept_open;
  logic        accept_close;
  logic        accept_evict;
  logic        accept_refill;
  logic        accept_release;
  logic        close_refused;
  logic        command_refused;

  assign command_op             = wdata[2:0];
  assign command_slot           = wdata[5:4];
  assign command_state          = slot_state[command_slot];
  assign command_idle_or_failed = (command_state == SLOT_IDLE) || (command_state == SLOT_FAILED);
  assign command_cfg_valid      = (cfg_n[command_slot] != 5'd0) && (cfg_n[command_slot] <= 5'd28) && (cfg_m[command_slot] != 3'd0) && (cfg_m[command_slot] <= 3'd4);

  always_comb begin
    for (int d = 0; d < 28; d++)
      column_fill[d] = (5'(d) < slot_n[command_slot]);
  end

  assign mask_complete = ((slot_mask[command_slot] & column_fill) == column_fill) && !slot_damaged[command_slot];

  assign accept_open     = write_command && (command_op == OP_OPEN) && command_idle_or_failed && command_cfg_valid;
  assign accept_close    = write_command && (command_op == OP_CLOSE) && (command_state == SLOT_OPEN) && mask_complete;
  assign close_refused   = write_command && (command_op == OP_CLOSE) && (command_state == SLOT_OPEN) && !mask_complete;
  assign accept_evict    = write_command && (command_op == OP_EVICT) && (command_state == SLOT_OPEN);
  assign accept_refill   = write_command && (command_op == OP_REFILL) && command_idle_or_failed && command_cfg_valid;
  assign accept_release  = write_command && (command_op == OP_RELEASE) && ((command_state == SLOT_OPEN) || (command_state == SLOT_FAILED)) && slot_quiet[command_slot];
  assign command_refused = write_command && !(accept_open || accept_close || accept_evict || accept_refill || accept_release);

  // mask writes
  logic [3:0] mask_load;
  logic       mask_refused;

  always_comb begin
    mask_refused = 1'b0;
    for (int s = 0; s < 4; s++) begin
      mask_load[s] = write_mask[s] && ((slot_state[s] == SLOT_IDLE) || (slot_state[s] == SLOT_FAILED));
      if (write_mask[s] && !mask_load[s])
        mask_refused = 1'b1;
    end
  end

  // ==========================================================================
  // Table access and profiles
  // ==========================================================================

  logic       table_read_request;
  logic       table_request_profile;
  logic       duplicate_unit;
  logic       table_refused;
  logic       table_start;
  logic       profile0_refused;
  logic       profile1_refused;

  assign table_read_request    = wdata[12];
  assign table_request_profile = wdata[8];

  always_comb begin
    duplicate_unit = 1'b0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if (table_data[11*i+10] && table_data[11*j+10] && (table_data[11*i+8 +: 2] == table_data[11*j+8 +: 2]))
          duplicate_unit = 1'b1;
      end
    end
  end

  assign table_refused    = write_table_ctrl && !table_read_request && (duplicate_unit || profile_in_use[table_request_profile]);
  assign table_start      = write_table_ctrl && !table_refused;
  assign profile0_refused = write_profile0 && profile_in_use[0];
  assign profile1_refused = write_profile1 && profile_in_use[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      table_req     <= 1'b0;
      table_we      <= 1'b0;
      table_profile <= 1'b0;
      table_column  <= '0;
      table_flip    <= 1'b0;
      table_wait    <= 1'b0;
    end
    else if (table_start) begin
      table_req     <= 1'b1;
      table_we      <= !table_read_request;
      table_profile <= table_request_profile;
      table_column  <= wdata[4:0];
      table_flip    <= wdata[16];
      table_wait    <= 1'b1;
    end
    else if (table_done) begin
      table_req  <= 1'b0;
      table_wait <= 1'b0;
    end
  end

  // The parity bits are computed here so that flip_parity can invert them.
  assign table_wdata[43:0] = table_data[43:0];
  assign table_wdata[44]   = ^table_data[21:0] ^ table_flip;
  assign table_wdata[45]   = ^table_data[43:22] ^ table_flip;

  // ==========================================================================
  // Access completion
  // ==========================================================================

  logic finish_access;

  assign finish_access = (access_stage && !table_start) || (table_wait && table_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      access_stage <= 1'b0;
      done         <= 1'b0;
    end
    else begin
      access_stage <= req;
      done         <= finish_access;
    end
  end

  // ==========================================================================
  // Engine sequencing
  // ==========================================================================

  logic [3:0] close_ready;
  logic [3:0] spill_ready;
  logic [1:0] close_pick;
  logic [1:0] spill_pick;
  logic       close_launch;
  logic       spill_launch;
  logic       close_finish;
  logic       spill_finish;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      close_ready[s] = (slot_state[s] == SLOT_CLOSING) && slot_quiet[s];
      spill_ready[s] = ((slot_state[s] == SLOT_EVICTING) && slot_quiet[s]) || (slot_state[s] == SLOT_REFILLING);
    end
  end

  // lowest slot first
  always_comb begin
    close_pick = 2'd3;
    spill_pick = 2'd3;
    for (int s = 2; s >= 0; s--) begin
      if (close_ready[s])
        close_pick = 2'(s);
      if (spill_ready[s])
        spill_pick = 2'(s);
    end
  end

  assign close_launch = !close_busy && (close_ready != 4'd0);
  assign spill_launch = !spill_busy && (spill_ready != 4'd0);
  assign close_finish = close_busy && close_readout && readout_done;
  assign spill_finish = spill_busy && spill_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      close_busy    <= 1'b0;
      close_readout <= 1'b0;
      close_start   <= 1'b0;
      readout_start <= 1'b0;
      close_slot    <= '0;
    end
    else begin
      close_start   <= close_launch;
      readout_start <= close_busy && !close_readout && close_done;
      if (close_launch) begin
        close_busy    <= 1'b1;
        close_readout <= 1'b0;
        close_slot    <= close_pick;
      end
      else if (close_busy && !close_readout && close_done) begin
        close_readout <= 1'b1;
      end
      else if (close_finish) begin
        close_busy    <= 1'b0;
        close_readout <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spill_busy   <= 1'b0;
      spill_start  <= 1'b0;
      spill_refill <= 1'b0;
      spill_slot   <= '0;
    end
    else begin
      spill_start <= spill_launch;
      if (spill_launch) begin
        spill_busy   <= 1'b1;
        spill_slot   <= spill_pick;
        spill_refill <= (slot_state[spill_pick] == SLOT_REFILLING);
      end
      else if (spill_finish) begin
        spill_busy <= 1'b0;
      end
    end
  end

  // Job parameters are read from the slot context through the engine's slot
  // register. The context can't change while the slot is in the job.
  assign close_m       = slot_m[close_slot];
  assign close_b       = profile_b[slot_profile[close_slot]];
  assign close_x       = profile_x[slot_profile[close_slot]];
  assign close_written = slot_written[close_slot];
  assign readout_slot  = close_slot;
  assign readout_m     = slot_m[close_slot];
  assign spill_m       = slot_m[spill_slot];
  assign spill_written = slot_written[spill_slot];
  assign spill_addr    = slot_spill_addr[spill_slot];

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic [3:0] slot_error_set;

  for (genvar s = 0; s < 4; s++) begin : g_slot

    logic               command_here;
    logic               close_here;
    logic               spill_here;
    logic               unit_here;
    logic [6:0]         error_set;
    logic               context_load;
    logic               mask_enable;
    logic               cfg_enable;
    logic               context_clk;
    logic               mask_clk;
    logic               cfg_clk;
    logic               spill_addr_clk;
    logic               cfg_profile_q;
    logic [4:0]         cfg_n_q;
    logic [2:0]         cfg_m_q;
    logic               profile_q;
    logic [4:0]         n_q;
    logic [2:0]         m_q;
    logic [39:12]       spill_addr_q;
    logic [27:0]        mask_q;

    assign command_here = (command_slot == 2'(s));
    assign close_here   = close_finish && (close_slot == 2'(s));
    assign spill_here   = spill_finish && (spill_slot == 2'(s));
    assign unit_here    = unit_start && (unit_slot == 2'(s));

    // state
    always_ff @(posedge clk) begin
      if (reset)
        slot_state[s] <= SLOT_IDLE;
      else if (command_here && accept_open)
        slot_state[s] <= SLOT_OPEN;
      else if (command_here && accept_close)
        slot_state[s] <= SLOT_CLOSING;
      else if (command_here && accept_evict)
        slot_state[s] <= SLOT_EVICTING;
      else if (command_here && accept_refill)
        slot_state[s] <= SLOT_REFILLING;
      else if (command_here && accept_release)
        slot_state[s] <= SLOT_IDLE;
      else if (close_here)
        slot_state[s] <= SLOT_IDLE;
      else if (spill_here && !spill_refill)
        slot_state[s] <= spill_error ? SLOT_OPEN : SLOT_IDLE;
      else if (spill_here && spill_refill)
        slot_state[s] <= spill_error ? SLOT_FAILED : SLOT_OPEN;
    end

    assign slot_accept[s]    = (slot_state[s] == SLOT_OPEN) || (slot_state[s] == SLOT_REFILLING);
    assign slot_refilling[s] = (slot_state[s] == SLOT_REFILLING);

    // written bits and damage
    always_ff @(posedge clk) begin
      if (reset || (command_here && (accept_open || accept_refill)))
        slot_written[s] <= '0;
      else if (spill_here && spill_refill && !spill_error)
        slot_written[s] <= 4'hF;
      else if (written_set && (written_slot == 2'(s)))
        slot_written[s] <= slot_written[s] | written_units;
    end

    always_ff @(posedge clk) begin
      if (reset || (command_here && accept_open))
        slot_damaged[s] <= 1'b0;
      else if (unit_length_error && (unit_length_slot == 2'(s)))
        slot_damaged[s] <= 1'b1;
    end

    // errors, set wins over clear
    always_comb begin
      error_set                      = '0;
      error_set[ERROR_NOT_OPEN]      = unit_here && (unit_outcome == 2'd1);
      error_set[ERROR_COLUMN_RANGE]  = unit_here && (unit_outcome == 2'd2);
      error_set[ERROR_COLUMN_REPEAT] = unit_here && (unit_outcome == 2'd3);
      error_set[ERROR_TABLE_PARITY]  = table_parity_error && (table_parity_slot == 2'(s));
      error_set[ERROR_UNIT_LENGTH]   = unit_length_error && (unit_length_slot == 2'(s));
      error_set[ERROR_SPILL]         = spill_here && spill_error;
      error_set[ERROR_CLOSE_REFUSED] = command_here && close_refused;
    end

    assign slot_error_set[s] = (error_set != '0);

    always_ff @(posedge clk) begin
      if (reset)
        slot_error[s] <= '0;
      else
        slot_error[s] <= (slot_error[s] & ~(write_error[s] ? wdata[6:0] : 7'd0)) | error_set;
    end

    // configuration
    assign cfg_enable = reset || write_cfg[s];

    xdp_clock_gate u_gate_cfg (
      .clk         (clk),
      .enable      (cfg_enable),
      .test_enable (scan_en),
      .gated_clk   (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
      if (reset) begin
        cfg_profile_q <= 1'b0;
        cfg_n_q       <= '0;
        cfg_m_q       <= '0;
      end
      else begin
        cfg_profile_q <= wdata[0];
        cfg_n_q       <= wdata[12:8];
        cfg_m_q       <= wdata[18:16];
      end
    end

    assign cfg_profile[s] = cfg_profile_q;
    assign cfg_n[s]       = cfg_n_q;
    assign cfg_m[s]       = cfg_m_q;

    // context taken at OPEN and REFILL
    assign context_load = command_here && (accept_open || accept_refill);

    xdp_clock_gate u_gate_context (
      .clk         (clk),
      .enable      (reset || context_load),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      if (reset) begin
        profile_q <= 1'b0;
        n_q       <= '0;
        m_q       <= '0;
      end
      else begin
        profile_q <= cfg_profile_q;
        n_q       <= cfg_n_q;
        m_q       <= cfg_m_q;
      end
    end

    assign slot_profile[s] = profile_q;
    assign slot_n[s]       = n_q;
    assign slot_m[s]       = m_q;

    // spill address taken at EVICT and REFILL
    xdp_clock_gate u_gate_spill_addr (
      .clk         (clk),
      .enable      (command_here && (accept_evict || accept_refill)),
      .test_enable (scan_en),
      .gated_clk   (spill_addr_clk)
    );

    always_ff @(posedge spill_addr_clk) begin
      spill_addr_q <= {spill_addr_hi, spill_addr_lo};
    end

    assign slot_spill_addr[s] = spill_addr_q;

    // received-column mask
    assign mask_enable = reset || (command_here && accept_open) || mask_load[s] || (unit_here && (unit_outcome == 2'd0));

    xdp_clock_gate u_gate_mask (
      .clk         (clk),
      .enable      (mask_enable),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (reset || (command_here && accept_open))
        mask_q <= '0;
      else if (mask_load[s])
        mask_q <= wdata[27:0];
      else
        mask_q[unit_column] <= 1'b1;
    end

    assign slot_mask[s] = mask_q;

  end

  // ==========================================================================
  // Events and interrupt
  // ==========================================================================

  logic [17:0] event_set;

  always_comb begin
    event_set                      = '0;
    event_set[3:0]                 = close_finish ? (4'd1 << close_slot) : 4'd0;
    event_set[7:4]                 = (spill_finish && !spill_refill) ? (4'd1 << spill_slot) : 4'd0;
    event_set[11:8]                = (spill_finish && spill_refill) ? (4'd1 << spill_slot) : 4'd0;
    event_set[15:12]               = slot_error_set;
    event_set[EVENT_CMD_REFUSED]   = command_refused || mask_refused;
    event_set[EVENT_TABLE_REFUSED] = table_refused || profile0_refused || profile1_refused;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_bits <= '0;
      irq        <= 1'b0;
    end
    else begin
      event_bits <= (event_bits & ~(write_event ? wdata[17:0] : 18'd0)) | event_set;
      irq        <= ((event_bits & irq_enable) != '0);
    end
  end

  // ==========================================================================
  // Firmware registers
  // ==========================================================================

  logic irq_enable_clk;
  logic spill_lo_clk;
  logic spill_hi_clk;
  logic profile0_clk;
  logic profile1_clk;
  logic table_data_clk;
  logic table_read_done;

  xdp_clock_gate u_gate_irq_enable (
    .clk         (clk),
    .enable      (reset || write_irq_enable),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    if (reset)
      irq_enable <= '0;
    else
      irq_enable <= wdata[17:0];
  end

  xdp_clock_gate u_gate_spill_lo (
    .clk         (clk),
    .enable      (reset || write_spill_lo),
    .test_enable (scan_en),
    .gated_clk   (spill_lo_clk)
  );

  always_ff @(posedge spill_lo_clk) begin
    if (reset)
      spill_addr_lo <= '0;
    else
      spill_addr_lo <= wdata[31:12];
  end

  xdp_clock_gate u_gate_spill_hi (
    .clk         (clk),
    .enable      (reset || write_spill_hi),
    .test_enable (scan_en),
    .gated_clk   (spill_hi_clk)
  );

  always_ff @(posedge spill_hi_clk) begin
    if (reset)
      spill_addr_hi <= '0;
    else
      spill_addr_hi <= wdata[7:0];
  end

  // profiles
  xdp_clock_gate u_gate_profile0 (
    .clk         (clk),
    .enable      (reset || (write_profile0 && !profile0_refused)),
    .test_enable (scan_en),
    .gated_clk   (profile0_clk)
  );

  always_ff @(posedge profile0_clk) begin
    if (reset)
      profile0 <= '0;
    else
      profile0 <= wdata[9:0];
  end

  assign profile_b[0] = profile0[7:0];
  assign profile_x[0] = profile0[9:8];

  xdp_clock_gate u_gate_profile1 (
    .clk         (clk),
    .enable      (reset || (write_profile1 && !profile1_refused)),
    .test_enable (scan_en),
    .gated_clk   (profile1_clk)
  );

  always_ff @(posedge profile1_clk) begin
    if (reset)
      profile1 <= '0;
    else
      profile1 <= wdata[9:0];
  end

  assign profile_b[1] = profile1[7:0];
  assign profile_x[1] = profile1[9:8];

  // background wait limit: a write of 1 to 16 in bits 4:0 takes effect, a
  // write of 0 or of 17 to 31 leaves the register as it was
  logic wait_limit_clk;

  assign wait_limit_legal = (wdata[4:0] != 5'd0) && (wdata[4:0] <= 5'd16);

  xdp_clock_gate u_gate_wait_limit (
    .clk         (clk),
    .enable      (reset || (write_wait_limit && wait_limit_legal)),
    .test_enable (scan_en),
    .gated_clk   (wait_limit_clk)
  );

  always_ff @(posedge wait_limit_clk) begin
    if (reset)
      wait_limit <= 5'd16;
    else
      wait_limit <= wdata[4:0];
  end

  assign bg_wait_limit = wait_limit;

  // displaced updates, held at the top of the range
  logic [16:0] displace_sum;

  assign displace_sum = 17'(displace_count) + 17'(displaced);

  // A write clears the count, and updates taken in its cycle count after it
  always_ff @(posedge clk) begin
    if (reset)
      displace_count <= '0;
    else if (write_displace_count)
      displace_count <= 16'(displaced);
    else if (displace_sum[16])
      displace_count <= 16'hffff;
    else
      displace_count <= displace_sum[15:0];
  end

  // table data, also loaded by a table read
  assign table_read_done = table_wait && table_done && !table_we;

  xdp_clock_gate u_gate_table_data (
    .clk         (clk),
    .enable      (reset || write_table_lo || write_table_hi || table_read_done),
    .test_enable (scan_en),
    .gated_clk   (table_data_clk)
  );

  always_ff @(posedge table_data_clk) begin
    if (reset)
      table_data <= '0;
    else if (table_read_done)
      table_data <= table_rdata;
    else if (write_table_lo)
      table_data[31:0] <= wdata;
    else
      table_data[45:32] <= wdata[13:0];
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;
  logic [31:0] slot_value;
  logic        rdata_clk;

  always_comb begin
    case (region_register)
      2'd0:    slot_value = {13'd0, cfg_m[region_slot], 3'd0, cfg_n[region_slot], 7'd0, cfg_profile[region_slot]};
      2'd1:    slot_value = {4'd0, slot_mask[region_slot]};
      2'd2:    slot_value = {22'd0, slot_damaged[region_slot], (slot_state[region_slot] == SLOT_CLOSING) || (slot_state[region_slot] == SLOT_EVICTING), slot_written[region_slot], 1'b0, slot_state[region_slot]};
      default: slot_value = {25'd0, slot_error[region_slot]};
    endcase
  end

  always_comb begin
    read_value = '0;
    if (in_slot_region) begin
      read_value = slot_value;
    end
    else begin
      case (word)
        10'h000: read_value = ID_VALUE;
        10'h001: read_value = {30'd0, spill_busy, close_busy};
        10'h002: read_value = {14'd0, event_bits};
        10'h003: read_value = {14'd0, irq_enable};
        10'h006: read_value = {spill_addr_lo, 12'd0};
        10'h007: read_value = {24'd0, spill_addr_hi};
        10'h008: read_value = {22'd0, profile_x[0], profile_b[0]};
        10'h009: read_value = {22'd0, profile_x[1], profile_b[1]};
        10'h00A: read_value = {27'd0, wait_limit};
        10'h00B: read_value = {16'd0, displace_count};
        10'h00C: read_value = table_data[31:0];
        10'h00D: read_value = {18'd0, table_data[45:32]};
        default: read_value = '0;
      endcase
    end
  end

  // Read data is loaded with the access and held until the next one, so the
  // crossing can sample it while its acknowledge is up.
  xdp_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (access_stage && !we),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= read_value;
  end

endmodule
