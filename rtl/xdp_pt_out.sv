// ============================================================================
// xdp_pt_out.sv
// Pass-through east stage, skid buffer and output register
// ============================================================================

module xdp_pt_out #(
  parameter int BEAT_BITS  = 136,
  parameter int SKID_DEPTH = 6
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  port_reset,
  input  logic                  scan_en,

  // beat from the crossing stage
  input  logic                  cross_valid,
  input  logic [BEAT_BITS-1:0]  cross_beat,

  // high while the skid buffer holds a beat, registered
  output logic                  skid_busy,

  // high while the fabric holds a presented beat, registered
  output logic                  stalled,

  // pass-through out
  output logic                  pt_valid,
  input  logic                  pt_ready,
  output logic [BEAT_BITS-1:0]  pt_beat
);

  localparam int SKID_BITS = $clog2(SKID_DEPTH);

  // ==========================================================================
  // East register
  // ==========================================================================

  logic                  east_clk;
  logic                  east_valid;
  logic [BEAT_BITS-1:0]  east_beat;

  xdp_clock_gate u_gate_east (
    .clk         (clk),
    .enable      (cross_valid),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_beat <= cross_beat;
  end

  always_ff @(posedge clk) begin
    if (reset)
      east_valid <= 1'b0;
    else
      east_valid <= cross_valid;
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  logic [SKID_DEPTH-1:0] skid_clk;
  logic [BEAT_BITS-1:0]  skid_beat [SKID_DEPTH];
  logic [SKID_BITS-1:0]  skid_write;
  logic [SKID_BITS-1:0]  skid_read;
  logic [SKID_BITS:0]    skid_count;
  logic [SKID_BITS:0]    skid_count_next;
  logic                  out_free;
  logic                  skid_push;
  logic                  skid_pop;

  assign out_free        = !pt_valid || pt_ready;
  assign skid_push       = east_valid && (skid_busy || !out_free);
  assign skid_pop        = skid_busy && out_free;
  assign skid_count_next = skid_count + (SKID_BITS+1)'(skid_push) - (SKID_BITS+1)'(skid_pop);

  // Every arriving beat is written at the write pointer, which only moves on
  // a push. The entry enables then stay clear of pt_ready.
  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    xdp_clock_gate u_gate_skid (
      .clk         (clk),
      .enable      (east_valid && (skid_write == SKID_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[entry])
    );

    logic [BEAT_BITS-1:0] stored;

    always_ff @(posedge skid_clk[entry]) begin
      stored <= east_beat;
    end

    assign skid_beat[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_write <= '0;
      skid_read  <= '0;
      skid_count <= '0;
      skid_busy  <= 1'b0;
    end
    else begin
      if (skid_push)
        skid_write <= (skid_write == SKID_BITS'(SKID_DEPTH - 1)) ? '0 : skid_write + 1'b1;
      if (skid_pop)
        skid_read <= (skid_read == SKID_BITS'(SKID_DEPTH - 1)) ? '0 : skid_read + 1'b1;
      skid_count <= skid_count_next;
      skid_busy  <= (skid_count_next != '0);
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic                  out_load;
  logic                  out_clk;
  logic [BEAT_BITS-1:0]  skid_head;

  // beat layout {data, last, slot, column}
  localparam int LAST_BIT = 7;

  logic                  out_enable;

  assign out_load   = out_free && (skid_busy || east_valid);
  assign out_enable = out_load || port_reset;

  xdp_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_comb begin
    skid_head = '0;
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      if (skid_read == SKID_BITS'(entry))
        skid_head = skid_beat[entry];
    end
  end

  // The last flag is cleared by reset so that no framing output is unknown
  // after reset. The other fields are only data while pt_valid is low.
  always_ff @(posedge out_clk) begin
    pt_beat <= skid_busy ? skid_head : east_beat;
    if (port_reset)
      pt_beat[LAST_BIT] <= 1'b0;
  end

  // Back-pressure reaches wr_ready even when no beat is arriving, so the
  // host stops as soon as the fabric does.
  always_ff @(posedge clk) begin
    if (reset)
      stalled <= 1'b0;
    else
      stalled <= pt_valid && !pt_ready;
  end

  always_ff @(posedge clk) begin
    if (port_reset)
      pt_valid <= 1'b0;
    else if (out_free)
      pt_valid <= skid_busy || east_valid;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (reset !== 1'b0) skid_push |-> (skid_count != (SKID_BITS+1)'(SKID_DEPTH)) || skid_pop);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) skid_busy == (skid_count != '0));

endmodule
