// ============================================================================
// xdp_parity_store.sv
// Parity banks, bank arbiters and crossbars
// ============================================================================

module xdp_parity_store (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // cycles a background request waits before it may take a lane read cycle,
  // 1 to 16, from the register map
  input  logic [4:0]          wait_limit,

  // lane reads, claimed a cycle ahead
  input  logic [1:0]          lane_read_claim,
  input  logic [1:0][2:0]     lane_read_bank,
  input  logic [1:0][7:0]     lane_read_row,
  input  logic [1:0]          lane_read_active,
  output logic [1:0]          lane_read_displaced,
  output logic [1:0][255:0]   lane_read_data,

  // lane write-backs, claimed a cycle ahead
  input  logic [1:0]          lane_write_claim,
  input  logic [1:0][2:0]     lane_write_bank,
  input  logic [1:0][7:0]     lane_write_row,
  input  logic [1:0][255:0]   lane_write_data,

  // pending buffer
  input  logic [2:0]          pending_free,
  output logic [1:0]          pending_reserve,
  input  logic                pending_read_req,
  input  logic [2:0]          pending_read_bank,
  input  logic [7:0]          pending_read_row,
  output logic                pending_read_gnt,
  output logic [255:0]        pending_read_data,
  input  logic                pending_write_req,
  input  logic [2:0]          pending_write_bank,
  input  logic [7:0]          pending_write_row,
  input  logic [255:0]        pending_write_data,
  output logic                pending_write_gnt,

  // Background ports. gnt is registered and is high in the cycle after the
  // one in which the request was granted. The client holds the request up
  // to and including that cycle and may present its next request in the
  // cycle after, so a client is served at most every other cycle. Read data
  // is valid with rvalid exactly two cycles after gnt, in request order. A
  // granted write is in its bank before any access granted after it.

  // close engine
  input  logic                close_req,
  input  logic                close_we,
  input  logic [2:0]          close_bank,
  input  logic [7:0]          close_row,
  input  logic [255:0]        close_wdata,
  output logic                close_gnt,
  output logic                close_rvalid,
  output logic [255:0]        close_rdata,

  // readout engine
  input  logic                readout_req,
  input  logic [2:0]          readout_bank,
  input  logic [7:0]          readout_row,
  output logic                readout_gnt,
  output logic                readout_rvalid,
  output logic [255:0]        readout_rdata,

  // evict
  input  logic                evict_req,
  input  logic [2:0]          evict_bank,
  input  logic [7:0]          evict_row,
  output logic                evict_gnt,
  output logic                evict_rvalid,
  output logic [255:0]        evict_rdata,

  // refill
  input  logic                refill_req,
  input  logic [2:0]          refill_bank,
  input  logic [7:0]          refill_row,
  input  logic [255:0]        refill_wdata,
  output logic                refill_gnt
);

  // Background clients, in order of priority
  localparam int CLOSE   = 0;
  localparam int READOUT = 1;
  localparam int EVICT   = 2;
  localparam int REFILL  = 3;

  // Write data sources
  localparam logic [1:0] FROM_LANE    = 2'd0;
  localparam logic [1:0] FROM_PENDING = 2'd1;
  localparam logic [1:0] FROM_CLOSE   = 2'd2;
  localparam logic [1:0] FROM_REFILL  = 2'd3;

  logic [3:0]            client_req;
  logic [3:0]            client_live;
  logic [3:0][2:0]       client_bank;
  logic [3:0][7:0]       client_row;
  logic [3:0]            client_write;
  logic [3:0]            client_grant;
  logic [3:0]            client_gnt;

  assign client_req   = {refill_req, evict_req, readout_req, close_req};
  assign client_bank  = {refill_bank, evict_bank, readout_bank, close_bank};
  assign client_row   = {refill_row, evict_row, readout_row, close_row};
  assign client_write = {1'b1, 1'b0, 1'b0, close_we};
  assign {refill_gnt, evict_gnt, readout_gnt, close_gnt} = client_gnt;

  // A client still shows the request that gnt answers, so it is masked for
  // that cycle.
  assign client_live = client_req & ~client_gnt;

  always_ff @(posedge clk) begin
    if (reset)
      client_gnt <= '0;
    else
      client_gnt <= client_grant;
  end

  // ==========================================================================
  // Escalation
  // ==========================================================================

  logic [3:0]            escalated;

  // A request that has waited wait_limit cycles may take a lane read cycle.
  // The count stops there. Both comparisons come from registers, so only
  // the late grant reaches the flag. Since the limit is never 0, a request
  // that is granted or gone is never escalated in the next cycle.
  for (genvar client = 0; client < 4; client++) begin : g_wait
    logic [4:0] wait_count;
    logic       escalated_q;
    logic       limit_reached;
    logic       limit_next;

    assign limit_reached = (wait_count >= wait_limit);
    assign limit_next    = (5'(wait_count + 1'b1) >= wait_limit);

    always_ff @(posedge clk) begin
      if (reset) begin
        wait_count  <= '0;
        escalated_q <= 1'b0;
      end
      else if (!client_live[client] || client_grant[client]) begin
        wait_count  <= '0;
        escalated_q <= 1'b0;
      end
      else if (!escalated_q) begin
        wait_count  <= wait_count + 1'b1;
        escalated_q <= limit_next;
      end
      else begin
        escalated_q <= limit_reached;
      end
    end

    assign escalated[client] = escalated_q;
  end

  // ==========================================================================
  // Displacement
  // ==========================================================================

  // Lane L reads only banks with bank[1] == L, so each lane has at most one
  // read claim a cycle. A displacement reserves a pending entry, and no more
  // are granted than there are entries free.
  logic [1:0]            displace_wanted;
  logic [1:0]            displace;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      displace_wanted[lane] = 1'b0;
      for (int client = 0; client < 4; client++) begin
        if (client_live[client] && escalated[client] && (client_bank[client] == lane_read_bank[lane]))
          displace_wanted[lane] = lane_read_claim[lane];
      end
    end
  end

  assign displace[0]     = displace_wanted[0] && (pending_free != 3'd0);
  assign displace[1]     = displace_wanted[1] && (pending_free > 3'(displace[0]));
  assign pending_reserve = 2'(displace[0]) + 2'(displace[1]);

  // ==========================================================================
  // Bank arbiters
  // ==========================================================================

  // Decided one cycle ahead. The access cycle sees only registered enables,
  // addresses and select codes.
  logic [7:0]            grant_lane_read;
  logic [7:0]            grant_lane_write;
  logic [7:0]            grant_pending_read;
  logic [7:0]            grant_pending_write;
  logic [7:0][3:0]       grant_client;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic       lane_read;
      logic       lane_write;
      logic       taken;
      int         lane;
      lane       = (bank >> 1) & 1;
      lane_read  = lane_read_claim[lane] && (lane_read_bank[lane] == 3'(bank));
      lane_write = lane_write_claim[lane] && (lane_write_bank[lane] == 3'(bank));

      grant_lane_read[bank]     = 1'b0;
      grant_lane_write[bank]    = 1'b0;
      grant_pending_read[bank]  = 1'b0;
      grant_pending_write[bank] = 1'b0;
      grant_client[bank]        = '0;
      taken                     = 1'b0;

      if (lane_write) begin
        grant_lane_write[bank] = 1'b1;
        taken = 1'b1;
      end
      else if (lane_read && !displace[lane]) begin
        grant_lane_read[bank] = 1'b1;
        taken = 1'b1;
      end
      else if (lane_read) begin
        for (int client = 0; client < 4; client++) begin
          if (!taken && client_live[client] && escalated[client] && (client_bank[client] == 3'(bank))) begin
            grant_client[bank][client] = 1'b1;
            taken = 1'b1;
          end
        end
      end
      else if (pending_read_req && (pending_read_bank == 3'(bank))) begin
        grant_pending_read[bank] = 1'b1;
        taken = 1'b1;
      end
      else if (pending_write_req && (pending_write_bank == 3'(bank))) begin
        grant_pending_write[bank] = 1'b1;
        taken = 1'b1;
      end

      for (int client = 0; client < 4; client++) begin
        if (!taken && client_live[client] && (client_bank[client] == 3'(bank))) begin
          grant_client[bank][client] = 1'b1;
          taken = 1'b1;
        end
      end
    end
  end

  always_comb begin
    client_grant = '0;
    for (int bank = 0; bank < 8; bank++)
      client_grant = client_grant | grant_client[bank];
  end

  assign pending_read_gnt  = |grant_pending_read;
  assign pending_write_gnt = |grant_pending_write;

  // registered grants
  logic [7:0]            bank_enable;
  logic [7:0]            bank_write;
  logic [7:0]            bank_lane_read;
  logic [7:0][7:0]       bank_addr;
  logic [7:0][1:0]       bank_source;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable    <= '0;
      bank_write     <= '0;
      bank_lane_read <= '0;
    end
    else begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_enable[bank]    <= grant_lane_read[bank] || grant_lane_write[bank] || grant_pending_read[bank] || grant_pending_write[bank] || (grant_client[bank] != '0);
        bank_write[bank]     <= grant_lane_write[bank] || grant_pending_write[bank] || ((grant_client[bank] & client_write) != '0);
        bank_lane_read[bank] <= grant_lane_read[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      int lane;
      lane = (bank >> 1) & 1;
      if (grant_lane_write[bank])
        bank_addr[bank] <= lane_write_row[lane];
      else if (grant_lane_read[bank])
        bank_addr[bank] <= lane_read_row[lane];
      else if (grant_pending_read[bank])
        bank_addr[bank] <= pending_read_row;
      else if (grant_pending_write[bank])
        bank_addr[bank] <= pending_write_row;
      else if (grant_client[bank][CLOSE])
        bank_addr[bank] <= client_row[CLOSE];
      else if (grant_client[bank][READOUT])
        bank_addr[bank] <= client_row[READOUT];
      else if (grant_client[bank][EVICT])
        bank_addr[bank] <= client_row[EVICT];
      else
        bank_addr[bank] <= client_row[REFILL];

      if (grant_pending_write[bank])
        bank_source[bank] <= FROM_PENDING;
      else if (grant_client[bank][CLOSE])
        bank_source[bank] <= FROM_CLOSE;
      else if (grant_client[bank][REFILL])
        bank_source[bank] <= FROM_REFILL;
      else
        bank_source[bank] <= FROM_LANE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      lane_read_displaced <= '0;
    else
      lane_read_displaced <= displace;
  end

  // ==========================================================================
  // Background write data
  // ==========================================================================

  // Loaded in every cycle in which the request is live, so the last load is
  // at the grant edge and the enable stays clear of the arbitration. Nothing
  // is loaded in the gnt cycle, while the bank takes the data.
  logic                  close_data_clk;
  logic                  refill_data_clk;
  logic [255:0]          close_data;
  logic [255:0]          refill_data;

  xdp_clock_gate u_gate_close_data (
    .clk         (clk),
    .enable      (client_live[CLOSE] && close_we),
    .test_enable (scan_en),
    .gated_clk   (close_data_clk)
  );

  always_ff @(posedge close_data_clk) begin
    close_data <= close_wdata;
  end

  xdp_clock_gate u_gate_refill_data (
    .clk         (clk),
    .enable      (client_live[REFILL]),
    .test_enable (scan_en),
    .gated_clk   (refill_data_clk)
  );

  always_ff @(posedge refill_data_clk) begin
    refill_data <= refill_wdata;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [7:0][255:0]     bank_rdata;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam int LANE = (bank >> 1) & 1;

    logic         enable;
    logic [255:0] wdata;

    // A lane read of an update whose entry is unused is dropped here.
    assign enable = bank_enable[bank] && !(bank_lane_read[bank] && !lane_read_active[LANE]);

    always_comb begin
      case (bank_source[bank])
        FROM_PENDING: wdata = pending_write_data;
        FROM_CLOSE:   wdata = close_data;
        FROM_REFILL:  wdata = refill_data;
        default:      wdata = lane_write_data[LANE];
      endcase
    end

    xdp_sram_256x256 u_bank (
      .clk   (clk),
      .ce    (enable),
      .we    (bank_write[bank]),
      .addr  (bank_addr[bank]),
      .wdata (wdata),
      .rdata (bank_rdata[bank])
    );
  end

  // ==========================================================================
  // Read crossbar
  // ==========================================================================

  // Read data is selected and registered in the cycle after the access, so
  // a background client sees rvalid two edges after gnt.
  logic [1:0][1:0]       lane_access_bank;
  logic [1:0][1:0]       lane_data_bank;
  logic [2:0]            pending_access_bank;
  logic [2:0]            pending_data_bank;
  logic [2:0][7:0]       client_access_select;
  logic [2:0][7:0]       client_data_select;
  logic [2:0]            client_data_read;

  always_ff @(posedge clk) begin
    lane_access_bank    <= {lane_read_bank[1][2], lane_read_bank[1][0], lane_read_bank[0][2], lane_read_bank[0][0]};
    lane_data_bank      <= lane_access_bank;
    pending_access_bank <= pending_read_bank;
    pending_data_bank   <= pending_access_bank;
  end

  // Client selects are kept one-hot by bank, so the late bank data passes
  // only an AND-OR tree on its way to the client registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      client_access_select <= '0;
      client_data_select   <= '0;
    end
    else begin
      for (int client = 0; client < 3; client++) begin
        for (int bank = 0; bank < 8; bank++)
          client_access_select[client][bank] <= grant_client[bank][client] && !client_write[client];
      end
      client_data_select <= client_access_select;
    end
  end

  for (genvar client = 0; client < 3; client++) begin : g_client_read
    assign client_data_read[client] = (client_data_select[client] != '0);
  end

  // lane L reads banks {0, 1, 4, 5} + 2L only
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_data
    assign lane_read_data[lane] = bank_rdata[{lane_data_bank[lane][1], 1'(lane), lane_data_bank[lane][0]}];
  end

  assign pending_read_data = bank_rdata[pending_data_bank];

  logic [2:0]            client_data_clk;
  logic [2:0][255:0]     client_rdata;
  logic [2:0]            client_rvalid;

  for (genvar client = 0; client < 3; client++) begin : g_client_data
    xdp_clock_gate u_gate_client_data (
      .clk         (clk),
      .enable      (client_data_read[client]),
      .test_enable (scan_en),
      .gated_clk   (client_data_clk[client])
    );

    logic [255:0] selected;

    always_comb begin
      selected = '0;
      for (int bank = 0; bank < 8; bank++)
        selected = selected | (bank_rdata[bank] & {256{client_data_select[client][bank]}});
    end

    always_ff @(posedge client_data_clk[client]) begin
      client_rdata[client] <= selected;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      client_rvalid <= '0;
    else
      client_rvalid <= client_data_read;
  end

  assign {evict_rvalid, readout_rvalid, close_rvalid} = client_rvalid;
  assign {evict_rdata, readout_rdata, close_rdata}    = client_rdata;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Lane claims never meet each other, and displacement needs a lane read.
  for (genvar bank = 0; bank < 8; bank++) begin : g_check
    localparam int LANE = (bank >> 1) & 1;
    assert property (@(posedge clk) disable iff (reset !== 1'b0) !(lane_read_claim[LANE] && lane_write_claim[LANE] && (lane_read_bank[LANE] == 3'(bank)) && (lane_write_bank[LANE] == 3'(bank))));
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0) (displace != '0) |-> ((client_grant & escalated) != '0));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (client_grant & client_gnt) == '0);

  for (genvar client = 0; client < 3; client++) begin : g_check_select
    assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(client_access_select[client]));
  end

  // Lane write-backs always get their claimed cycle.
  for (genvar lane = 0; lane < 2; lane++) begin : g_check_write
    assert property (@(posedge clk) disable iff (reset !== 1'b0) lane_write_claim[lane] |-> grant_lane_write[lane_write_bank[lane]]);
  end

endmodule
