// ============================================================================
// xdp_ingress.sv
// Input register, pass-through pipe and update FIFO
// ============================================================================

module xdp_ingress #(
  parameter int FIFO_DEPTH = 4,
  parameter int SKID_DEPTH = 6
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                port_reset,
  input  logic                scan_en,

  // write stream in
  input  logic                wr_valid,
  output logic                wr_ready,
  input  logic [127:0]        wr_data,
  input  logic                wr_last,
  input  logic [1:0]          wr_slot,
  input  logic [4:0]          wr_column,

  // pass-through out
  output logic                pt_valid,
  input  logic                pt_ready,
  output logic [127:0]        pt_data,
  output logic                pt_last,
  output logic [1:0]          pt_slot,
  output logic [4:0]          pt_column,

  // slot contexts
  input  logic [3:0]          slot_accept,
  input  logic [3:0][4:0]     slot_n,
  input  logic [3:0][27:0]    slot_mask,

  // unit outcomes
  output logic                unit_start,
  output logic [1:0]          unit_slot,
  output logic [4:0]          unit_column,
  output logic [1:0]          unit_outcome,
  output logic                unit_length_error,
  output logic [1:0]          unit_length_slot,

  // first beat of an accepted unit, for the early table read
  output logic                first_valid,
  output logic [1:0]          first_slot,
  output logic [4:0]          first_column,
  output logic                first_tag,
  output logic                fifo_empty,

  // update FIFO head
  output logic                head_valid,
  output logic                head_update,
  output logic                head_last,
  output logic                head_tag,
  output logic [1:0]          head_slot,
  output logic [4:0]          head_column,
  output logic [6:0]          head_block,
  output logic [255:0]        head_data,
  input  logic                head_pop
);

  localparam int BEAT_BITS  = 136;
  localparam int ENTRY_BITS = 273;
  localparam int FIFO_BITS  = $clog2(FIFO_DEPTH);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                  accept;
  logic                  input_clk;
  logic                  in_valid;
  logic [127:0]          in_data;
  logic                  in_last;
  logic [1:0]            in_slot;
  logic [4:0]            in_column;

  assign accept = wr_valid && wr_ready;

  xdp_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data   <= wr_data;
    in_last   <= wr_last;
    in_slot   <= wr_slot;
    in_column <= wr_column;
  end

  always_ff @(posedge clk) begin
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= accept;
  end

  // ==========================================================================
  // Pass-through pipe
  // ==========================================================================

  // The input register sits at the west port and the east stage at the east
  // port. The crossing register between them is placed freely, so the die
  // crossing gets two cycles.
  logic                  cross_clk;
  logic                  cross_valid;
  logic [BEAT_BITS-1:0]  cross_beat;

  xdp_clock_gate u_gate_cross (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_beat <= {in_data, in_last, in_slot, in_column};
  end

  always_ff @(posedge clk) begin
    if (reset)
      cross_valid <= 1'b0;
    else
      cross_valid <= in_valid;
  end

  logic                  skid_busy;
  logic                  stalled;
  logic                  skid_busy_west;

  xdp_pt_out #(
    .BEAT_BITS  (BEAT_BITS),
    .SKID_DEPTH (SKID_DEPTH)
  ) u_pt_out (
    .clk         (clk),
    .reset       (reset),
    .port_reset  (port_reset),
    .scan_en     (scan_en),
    .cross_valid (cross_valid),
    .cross_beat  (cross_beat),
    .skid_busy   (skid_busy),
    .stalled     (stalled),
    .pt_valid    (pt_valid),
    .pt_ready    (pt_ready),
    .pt_beat     ({pt_data, pt_last, pt_slot, pt_column})
  );

  // The busy flag is registered again on its way west, which costs one more
  // beat in flight and is covered by SKID_DEPTH.
  always_ff @(posedge clk) begin
    if (reset)
      skid_busy_west <= 1'b0;
    else
      skid_busy_west <= skid_busy || stalled;
  end

  // ==========================================================================
  // Unit tracking and checks
  // ==========================================================================

  logic                  unit_open;
  logic                  unit_overrun;
  logic                  unit_accepted;
  logic                  unit_tag;
  logic [7:0]            beat_count;
  logic [1:0]            open_slot;
  logic [4:0]            open_column;

  logic                  first_beat;
  logic [7:0]            beat_index;
  logic                  beat_overrun;
  logic [1:0]            beat_slot;
  logic [4:0]            beat_column;
  logic                  beat_accepted;
  logic                  beat_tag;
  logic [31:0]           column_mask;
  logic [1:0]            outcome;
  logic                  length_error;

  assign first_beat   = in_valid && !unit_open;
  assign beat_index   = unit_open ? beat_count : 8'd0;
  assign beat_overrun = unit_open && unit_overrun;
  assign beat_slot    = unit_open ? open_slot : in_slot;
  assign beat_column  = unit_open ? open_column : in_column;
  assign column_mask  = {4'd0, slot_mask[in_slot]};

  // not_open, column_range, column_repeat, in that order
  always_comb begin
    if (!slot_accept[in_slot])
      outcome = 2'd1;
    else if (in_column >= slot_n[in_slot])
      outcome = 2'd2;
    else if (column_mask[in_column])
      outcome = 2'd3;
    else
      outcome = 2'd0;
  end

  assign beat_accepted = unit_open ? unit_accepted : (outcome == 2'd0);
  assign beat_tag      = unit_open ? unit_tag : !unit_tag;

  // A unit ends at wr_last. Beat 255 without wr_last also ends its updates,
  // and the beats after it pass through until wr_last.
  assign length_error = in_valid && beat_accepted && !beat_overrun && (in_last ? (beat_index != 8'd255) : (beat_index == 8'd255));

  always_ff @(posedge clk) begin
    if (reset) begin
      unit_open     <= 1'b0;
      unit_overrun  <= 1'b0;
      unit_accepted <= 1'b0;
      unit_tag      <= 1'b0;
      beat_count    <= '0;
      open_slot     <= '0;
      open_column   <= '0;
    end
    else if (in_valid) begin
      unit_open    <= !in_last;
      unit_overrun <= !in_last && (beat_overrun || (beat_index == 8'd255));
      beat_count   <= beat_index + 1'b1;
      if (first_beat) begin
        open_slot     <= in_slot;
        open_column   <= in_column;
        unit_accepted <= (outcome == 2'd0);
        unit_tag      <= beat_tag ^ (outcome != 2'd0);
      end
    end
  end

  // outcomes to the registers
  always_ff @(posedge clk) begin
    if (reset) begin
      unit_start        <= 1'b0;
      unit_length_error <= 1'b0;
    end
    else begin
      unit_start        <= first_beat;
      unit_length_error <= length_error;
    end
  end

  always_ff @(posedge clk) begin
    unit_slot        <= in_slot;
    unit_column      <= in_column;
    unit_outcome     <= outcome;
    unit_length_slot <= beat_slot;
  end

  assign first_valid  = first_beat && (outcome == 2'd0);
  assign first_slot   = in_slot;
  assign first_column = in_column;
  assign first_tag    = beat_tag;

  // ==========================================================================
  // Block assembly
  // ==========================================================================

  logic                  low_clk;
  logic [127:0]          low_data;
  logic                  beat_live;
  logic                  new_block;
  logic                  new_marker;
  logic                  new_valid;
  logic [ENTRY_BITS-1:0] new_entry;

  // A second beat never opens a unit, so a block depends only on the open
  // unit's registers. This keeps the unit checks of in_slot out of the
  // dispatch decision, which reads the block in this cycle.
  assign beat_live  = in_valid && beat_accepted && !beat_overrun;
  assign new_block  = in_valid && unit_open && unit_accepted && !unit_overrun && beat_count[0];
  assign new_marker = beat_live && !beat_index[0] && in_last;
  assign new_valid  = new_block || new_marker;

  xdp_clock_gate u_gate_low (
    .clk         (clk),
    .enable      (beat_live && !beat_index[0]),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_data <= in_data;
  end

  // entry: data, slot, column, block, update, last, tag
  assign new_entry = {in_data, low_data, beat_slot, beat_column, beat_index[7:1], new_block, in_last || (beat_index == 8'd255), beat_tag};

  // ==========================================================================
  // Update FIFO
  // ==========================================================================

  // A block that dispatch takes in its C1 bypasses the FIFO. wr_ready falls
  // once more than FIFO_DEPTH - 3 entries are in use, which leaves room for
  // the three entries that a registered wr_ready can still let in.
  logic [FIFO_DEPTH-1:0] entry_clk;
  logic [ENTRY_BITS-1:0] entry [FIFO_DEPTH];
  logic [FIFO_BITS-1:0]  fifo_write;
  logic [FIFO_BITS-1:0]  fifo_read;
  logic [FIFO_BITS:0]    fifo_count;
  logic                  fifo_push;
  logic                  fifo_pop;
  logic [ENTRY_BITS-1:0] head_entry;

  assign fifo_empty = (fifo_count == '0);
  assign fifo_push  = new_valid && !(fifo_empty && head_pop);
  assign fifo_pop   = head_pop && !fifo_empty;

  for (genvar index = 0; index < FIFO_DEPTH; index++) begin : g_fifo
    xdp_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (fifo_push && (fifo_write == FIFO_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= new_entry;
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end
    else begin
      if (fifo_push)
        fifo_write <= fifo_write + 1'b1;
      if (fifo_pop)
        fifo_read <= fifo_read + 1'b1;
      fifo_count <= fifo_count + (FIFO_BITS+1)'(fifo_push) - (FIFO_BITS+1)'(fifo_pop);
    end
  end

  assign head_entry  = fifo_empty ? new_entry : entry[fifo_read];
  assign head_valid  = !fifo_empty || new_valid;
  assign {head_data, head_slot, head_column, head_block, head_update, head_last, head_tag} = head_entry;

  // ==========================================================================
  // Write ready
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (port_reset)
      wr_ready <= 1'b0;
    else
      wr_ready <= !reset && !skid_busy_west && (fifo_count <= (FIFO_BITS+1)'(FIFO_DEPTH - 3));
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (reset !== 1'b0) fifo_push |-> (fifo_count != (FIFO_BITS+1)'(FIFO_DEPTH)) || fifo_pop);

endmodule
