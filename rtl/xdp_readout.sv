// ============================================================================
// xdp_readout.sv
// Parity readout buffer and output port
// ============================================================================

module xdp_readout (
  input  logic          clk,
  input  logic          reset,
  input  logic          port_reset,
  input  logic          scan_en,

  input  logic          start,
  input  logic [1:0]    slot,
  input  logic [2:0]    m,
  output logic          done,

  // background port into the parity store, reads only
  output logic          bg_req,
  output logic [2:0]    bg_bank,
  output logic [7:0]    bg_row,
  input  logic          bg_gnt,
  input  logic          bg_rvalid,
  input  logic [255:0]  bg_rdata,

  // parity out
  output logic          pr_valid,
  input  logic          pr_ready,
  output logic [127:0]  pr_data,
  output logic          pr_last,
  output logic [1:0]    pr_slot,
  output logic [1:0]    pr_unit
);

  // ==========================================================================
  // Job
  // ==========================================================================

  // Block indices run over the whole job: bits 8:7 are the unit and bits 6:0
  // the block. Bit 9 marks the end of a four-unit job.
  logic        active;
  logic [1:0]  job_slot;
  logic [9:0]  job_blocks;
  logic [1:0]  last_unit;

  always_ff @(posedge clk) begin
    if (start) begin
      job_slot   <= slot;
      job_blocks <= {m, 7'd0};
      last_unit  <= 2'(m - 3'd1);
    end
  end

  // ==========================================================================
  // Bank reads into the buffer
  // ==========================================================================

  logic [9:0]  issue_index;
  logic [9:0]  fill_index;
  logic [9:0]  read_index;
  logic [9:0]  buffer_used;
  logic        issue_allowed;
  logic        issue_bank_read;

  assign buffer_used     = issue_index - read_index;
  assign issue_allowed   = active && (issue_index != job_blocks) && (buffer_used < 10'd128);
  assign issue_bank_read = issue_allowed && (!bg_req || bg_gnt);

  always_ff @(posedge clk) begin
    if (reset) begin
      bg_req  <= 1'b0;
      bg_bank <= '0;
      bg_row  <= '0;
    end
    else if (issue_bank_read) begin
      bg_req  <= 1'b1;
      bg_bank <= {issue_index[8:7], issue_index[0]};
      bg_row  <= {job_slot, issue_index[6:1]};
    end
    else if (bg_gnt) begin
      bg_req <= 1'b0;
    end
  end

  // ==========================================================================
  // Buffer
  // ==========================================================================

  // Block k of every unit uses macro k[0] at row k[6:1]. Every macro input is
  // driven by a register: returning data is registered and written one cycle
  // after bg_rvalid, and a buffer read is decided one cycle ahead of its
  // access. Writes win a macro, and a buffer read that meets one waits a
  // cycle, which also moves it out of step with the returns.
  logic          return_clk;
  logic [255:0]  return_data;
  logic [1:0]    return_write;
  logic          buffer_read;
  logic [1:0]    landing_used;
  logic          landing_free;
  logic          pop;
  logic [1:0]    macro_ce;
  logic [1:0]    macro_we;
  logic [5:0]    macro_row [2];
  logic [255:0]  macro_rdata [2];
  logic          access;
  logic [8:0]    access_index;
  logic          arrive;
  logic [8:0]    arrive_index;
  logic [255:0]  arrive_data;

  xdp_clock_gate u_gate_return (
    .clk         (clk),
    .enable      (bg_rvalid),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= bg_rdata;
  end

  // A read is made only while the landing queue has room for it on arrival,
  // counting the blocks already on their way.
  assign landing_free = (landing_used != 2'd2) || pop;
  assign buffer_read  = active && (read_index != fill_index) && landing_free
                      && !(bg_rvalid && (fill_index[0] == read_index[0]));

  always_comb begin
    for (int j = 0; j < 2; j++)
      return_write[j] = bg_rvalid && (fill_index[0] == 1'(j));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_ce <= '0;
      macro_we <= '0;
    end
    else begin
      for (int j = 0; j < 2; j++) begin
        macro_ce[j] <= return_write[j] || (buffer_read && (read_index[0] == 1'(j)));
        macro_we[j] <= return_write[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++)
      macro_row[j] <= return_write[j] ? fill_index[6:1] : read_index[6:1];
  end

  for (genvar j = 0; j < 2; j++) begin : g_buffer
    xdp_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (macro_ce[j]),
      .we    (macro_we[j]),
      .addr  (macro_row[j]),
      .wdata (return_data),
      .rdata (macro_rdata[j])
    );
  end

  assign arrive_data = macro_rdata[arrive_index[0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      active       <= 1'b0;
      issue_index  <= '0;
      fill_index   <= '0;
      read_index   <= '0;
      landing_used <= '0;
      access       <= 1'b0;
      access_index <= '0;
      arrive       <= 1'b0;
      arrive_index <= '0;
    end
    else begin
      if (start) begin
        active      <= 1'b1;
        issue_index <= '0;
        fill_index  <= '0;
        read_index  <= '0;
      end
      else if (done) begin
        active <= 1'b0;
      end
      else begin
        if (issue_bank_read)
          issue_index <= issue_index + 10'd1;
        if (bg_rvalid)
          fill_index <= fill_index + 10'd1;
        if (buffer_read)
          read_index <= read_index + 10'd1;
      end
      landing_used <= landing_used + 2'(buffer_read) - 2'(pop);
      access       <= buffer_read;
      access_index <= read_index[8:0];
      arrive       <= access;
      arrive_index <= access_index;
    end
  end

  // ==========================================================================
  // Landing queue
  // ==========================================================================

  // Two blocks, each sent as a low and a high beat from the head.
  logic [1:0]    queue_count;
  logic          queue_head;
  logic          queue_tail;
  logic          head_high;
  logic [1:0]    queue_clk;
  logic          beat_valid;
  logic [127:0]  beat_data;
  logic          beat_last;
  logic [1:0]    beat_unit;
  logic          beat_take;
  logic [255:0]  head_data;
  logic [8:0]    head_index;
  logic          skid_valid;

  for (genvar j = 0; j < 2; j++) begin : g_queue
    logic [255:0] data;
    logic [8:0]   index;

    xdp_clock_gate u_gate_queue (
      .clk         (clk),
      .enable      (arrive && (queue_tail == 1'(j))),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[j])
    );

    always_ff @(posedge queue_clk[j]) begin
      data  <= arrive_data;
      index <= arrive_index;
    end
  end

  assign head_data  = queue_head ? g_queue[1].data : g_queue[0].data;
  assign head_index = queue_head ? g_queue[1].index : g_queue[0].index;
  assign beat_valid = (queue_count != 2'd0);
  assign beat_data  = head_high ? head_data[255:128] : head_data[127:0];
  assign beat_last  = head_high && (head_index[6:0] == 7'd127);
  assign beat_unit  = head_index[8:7];
  assign beat_take  = beat_valid && !skid_valid;
  assign pop        = beat_take && head_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
      head_high   <= 1'b0;
    end
    else begin
      queue_count <= queue_count + 2'(arrive) - 2'(pop);
      if (arrive)
        queue_tail <= !queue_tail;
      if (pop)
        queue_head <= !queue_head;
      if (beat_take)
        head_high <= !head_high;
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // pr_ready reaches only the two clock gates and the valid flags, because
  // it arrives late in the cycle. The skid register holds a beat that was
  // offered while the output was stalled.
  logic [127:0]  skid_data;
  logic          skid_last;
  logic [1:0]    skid_unit;
  logic          output_open;
  logic          output_clk;
  logic          skid_clk;

  assign output_open = !pr_valid || pr_ready;

  always_ff @(posedge clk) begin
    if (port_reset)
      pr_valid <= 1'b0;
    else if (output_open)
      pr_valid <= skid_valid || beat_take;
  end

  always_ff @(posedge clk) begin
    if (reset)
      skid_valid <= 1'b0;
    else if (output_open)
      skid_valid <= 1'b0;
    else if (beat_take)
      skid_valid <= 1'b1;
  end

  xdp_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (reset || (output_open && (skid_valid || beat_take))),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      pr_last <= 1'b0;
      pr_unit <= '0;
      pr_slot <= '0;
    end
    else if (skid_valid) begin
      pr_last <= skid_last;
      pr_unit <= skid_unit;
      pr_slot <= job_slot;
    end
    else begin
      pr_last <= beat_last;
      pr_unit <= beat_unit;
      pr_slot <= job_slot;
    end
  end

  always_ff @(posedge output_clk) begin
    pr_data <= skid_valid ? skid_data : beat_data;
  end

  xdp_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (!output_open && beat_take),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_last <= beat_last;
    skid_unit <= beat_unit;
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset)
      done <= 1'b0;
    else
      done <= active && pr_valid && pr_ready && pr_last && (pr_unit == last_unit);
  end

endmodule
