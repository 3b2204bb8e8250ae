// ============================================================================
// xdp_pending.sv
// Pending buffer for displaced parity updates
// ============================================================================

module xdp_pending #(
  parameter int ENTRIES = 4
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // reservations made by displacing grants
  input  logic [1:0]                reserve,
  output logic [2:0]                free_count,

  // displaced updates from the lanes
  input  logic [1:0]                fill_valid,
  input  logic [1:0]                fill_keep,
  input  logic [1:0][255:0]         fill_data,
  input  logic [1:0][2:0]           fill_bank,
  input  logic [1:0][7:0]           fill_row,
  input  logic [1:0]                fill_written,

  // entries, for the dispatch hold
  output logic [ENTRIES-1:0]        entry_valid,
  output logic [ENTRIES-1:0][2:0]   entry_bank,
  output logic [ENTRIES-1:0][7:0]   entry_row,

  // bank read
  output logic                      read_req,
  output logic [2:0]                read_bank,
  output logic [7:0]                read_row,
  input  logic                      read_gnt,
  input  logic [255:0]              read_data,

  // bank write-back
  output logic                      write_req,
  output logic [2:0]                write_bank,
  output logic [7:0]                write_row,
  output logic [255:0]              write_data,
  input  logic                      write_gnt,

  // write-back done
  output logic                      done,
  output logic [1:0]                done_slot,

  // updates taken in the cycle before
  output logic [1:0]                filled
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [2:0]                       reserved;
  logic [ENTRIES-1:0][255:0]        entry_data;
  logic [ENTRIES-1:0]               entry_written;
  logic [ENTRIES-1:0]               entry_clk;
  logic [ENTRIES-1:0]               take_first;
  logic [ENTRIES-1:0]               take_second;
  logic [ENTRIES-1:0]               retire;

  assign free_count = 3'(ENTRIES) - 3'($countones(entry_valid)) - reserved;

  // Lane 0 fills the lowest free entry and lane 1 the next one. Reservation
  // guarantees that both exist.
  always_comb begin
    logic first_found;
    logic second_found;
    first_found  = 1'b0;
    second_found = 1'b0;
    take_first   = '0;
    take_second  = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (!entry_valid[index]) begin
        if (!first_found)
          take_first[index] = 1'b1;
        else if (!second_found)
          take_second[index] = 1'b1;
        second_found = second_found || first_found;
        first_found  = 1'b1;
      end
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic load_lane0;
    logic load_lane1;
    logic load_slot1;

    assign load_lane0 = fill_valid[0] && fill_keep[0] && take_first[index];
    assign load_slot1 = (fill_valid[0] && fill_keep[0]) ? take_second[index] : take_first[index];
    assign load_lane1 = fill_valid[1] && fill_keep[1] && load_slot1;

    xdp_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (load_lane0 || load_lane1),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [255:0] stored_data;
    logic [2:0]   stored_bank;
    logic [7:0]   stored_row;
    logic         stored_written;
    logic         from_lane1;

    assign from_lane1 = !load_lane0;

    always_ff @(posedge entry_clk[index]) begin
      stored_data    <= fill_data[from_lane1];
      stored_bank    <= fill_bank[from_lane1];
      stored_row     <= fill_row[from_lane1];
      stored_written <= fill_written[from_lane1];
    end

    assign entry_data[index]    = stored_data;
    assign entry_bank[index]    = stored_bank;
    assign entry_row[index]     = stored_row;
    assign entry_written[index] = stored_written;

    always_ff @(posedge clk) begin
      if (reset)
        entry_valid[index] <= 1'b0;
      else if (load_lane0 || load_lane1)
        entry_valid[index] <= 1'b1;
      else if (retire[index])
        entry_valid[index] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      reserved <= '0;
    else
      reserved <= reserved + 3'(reserve) - 3'(fill_valid[0]) - 3'(fill_valid[1]);
  end

  always_ff @(posedge clk) begin
    if (reset)
      filled <= '0;
    else
      filled <= 2'(fill_valid[0] && fill_keep[0]) + 2'(fill_valid[1] && fill_keep[1]);
  end

  // ==========================================================================
  // Retry
  // ==========================================================================

  // One entry at a time: read its bank row in a free cycle, XOR, and write
  // it back in a later free cycle. Nothing else touches the row meanwhile,
  // because dispatch holds updates of it and the slot is not quiet.
  typedef enum logic [2:0] {
    RETRY_IDLE,
    RETRY_READ,
    RETRY_WAIT,
    RETRY_CAPTURE,
    RETRY_XOR,
    RETRY_WRITE
  } retry_state_t;

  retry_state_t                     state;
  logic [INDEX_BITS-1:0]            current;
  logic [INDEX_BITS-1:0]            next_entry;
  logic                             any_valid;
  logic                             capture_clk;
  logic                             result_clk;
  logic [255:0]                     read_value;

  // Entries are retried in turn from the one after the last retried. Fills
  // take the lowest free entry, so lowest-first retry let an upper entry
  // wait behind a stream of displacements into the lower ones.
  always_comb begin
    any_valid  = 1'b0;
    next_entry = current;
    for (int step = ENTRIES; step >= 1; step--) begin
      logic [INDEX_BITS-1:0] index;
      index = current + INDEX_BITS'(step);
      if (entry_valid[index]) begin
        any_valid  = 1'b1;
        next_entry = index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state   <= RETRY_IDLE;
      current <= '0;
    end
    else begin
      case (state)
        RETRY_IDLE: begin
          if (any_valid) begin
            current <= next_entry;
            state   <= entry_written[next_entry] ? RETRY_READ : RETRY_XOR;
          end
        end
        RETRY_READ: begin
          if (read_gnt)
            state <= RETRY_WAIT;
        end
        RETRY_WAIT: begin
          state <= RETRY_CAPTURE;
        end
        RETRY_CAPTURE: begin
          state <= RETRY_XOR;
        end
        RETRY_XOR: begin
          state <= RETRY_WRITE;
        end
        RETRY_WRITE: begin
          if (write_gnt)
            state <= RETRY_IDLE;
        end
        default: begin
          state <= RETRY_IDLE;
        end
      endcase
    end
  end

  assign read_req   = (state == RETRY_READ);
  assign read_bank  = entry_bank[current];
  assign read_row   = entry_row[current];
  assign write_req  = (state == RETRY_WRITE);
  assign write_bank = entry_bank[current];
  assign write_row  = entry_row[current];

  for (genvar index = 0; index < ENTRIES; index++) begin : g_retire
    assign retire[index] = write_req && write_gnt && (current == INDEX_BITS'(index));
  end

  // read register, in the cycle the bank word arrives
  xdp_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (state == RETRY_CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_value <= read_data;
  end

  xdp_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (state == RETRY_XOR),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    write_data <= entry_written[current] ? (entry_data[current] ^ read_value) : entry_data[current];
  end

  always_ff @(posedge clk) begin
    if (reset)
      done <= 1'b0;
    else
      done <= write_req && write_gnt;
  end

  always_ff @(posedge clk) begin
    done_slot <= entry_row[current][7:6];
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (reset !== 1'b0) 3'(reserve) <= free_count);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (fill_valid[0] || fill_valid[1]) |-> (reserved != '0));

endmodule
