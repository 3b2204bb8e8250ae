// ============================================================================
// xdp_lane.sv
// Rotate-XOR update lane for two parity units
// ============================================================================

module xdp_lane #(
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // issue from dispatch
  input  logic                issue,
  input  logic [255:0]        issue_data,
  input  logic [1:0]          issue_slot,
  input  logic [6:0]          issue_block,

  // unit word and written bits, in the cycle after issue
  input  logic [3:0]          word_active,
  input  logic [3:0][7:0]     word_shift,
  input  logic [3:0]          issue_written,

  // bank read, claimed a cycle ahead
  output logic                read_claim,
  output logic [2:0]          read_bank,
  output logic [7:0]          read_row,
  output logic                read_active,
  input  logic                read_displaced,
  input  logic [255:0]        read_data,

  // bank write-back, claimed a cycle ahead
  output logic                write_claim,
  output logic [2:0]          write_bank,
  output logic [7:0]          write_row,
  output logic [255:0]        write_data,

  // displaced update to the pending buffer
  output logic                fill_valid,
  output logic                fill_keep,
  output logic [255:0]        fill_data,
  output logic [2:0]          fill_bank,
  output logic [7:0]          fill_row,
  output logic                fill_written,

  // write-back done
  output logic                done,
  output logic [1:0]          done_slot
);

  // Group A (unit LANE) enters stage 1 in the cycle after issue and group B
  // (unit LANE + 2) one cycle later.
  localparam int UNIT_A = LANE;
  localparam int UNIT_B = LANE + 2;

  // ==========================================================================
  // Block register
  // ==========================================================================

  logic                  block_clk;
  logic [255:0]          block_data;
  logic [1:0]            block_slot;
  logic [6:0]            block_index;
  logic                  group_a;
  logic                  group_b;
  logic [7:0]            shift_b;
  logic                  active_b;
  logic                  written_b;

  xdp_clock_gate u_gate_block (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_data  <= issue_data;
    block_slot  <= issue_slot;
    block_index <= issue_block;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_a <= 1'b0;
      group_b <= 1'b0;
    end
    else begin
      group_a <= issue;
      group_b <= group_a;
    end
  end

  always_ff @(posedge clk) begin
    shift_b   <= word_shift[UNIT_B];
    active_b  <= word_active[UNIT_B];
    written_b <= issue_written[UNIT_B];
  end

  // ==========================================================================
  // Stage 1: bank read and coarse rotation
  // ==========================================================================

  logic                  s1_valid;
  logic [7:0]            s1_shift;
  logic                  s1_active;
  logic                  s1_written;
  logic [255:0]          coarse;
  logic                  coarse_clk;

  assign s1_valid   = group_a || group_b;
  assign s1_shift   = group_b ? shift_b : word_shift[UNIT_A];
  assign s1_active  = group_b ? active_b : word_active[UNIT_A];
  assign s1_written = group_b ? written_b : issue_written[UNIT_A];

  // claims for the next cycle, unit bank 2u + k[0]
  assign read_claim  = issue || group_a;
  assign read_bank   = issue ? {1'b0, 1'(LANE), issue_block[0]} : {1'b1, 1'(LANE), block_index[0]};
  assign read_row    = issue ? {issue_slot, issue_block[6:1]} : {block_slot, block_index[6:1]};
  assign read_active = s1_valid && s1_active;

  // rot(v, s)[i] = v[(i + s) mod 256], here by s[7:4] whole 16-bit chunks
  always_comb begin
    for (int chunk = 0; chunk < 16; chunk++) begin
      coarse[16*chunk +: 16] = '0;
      for (int step = 0; step < 16; step++) begin
        if (s1_shift[7:4] == 4'(step))
          coarse[16*chunk +: 16] = block_data[16*((chunk + step) % 16) +: 16];
      end
    end
  end

  xdp_clock_gate u_gate_coarse (
    .clk         (clk),
    .enable      (read_active),
    .test_enable (scan_en),
    .gated_clk   (coarse_clk)
  );

  logic [255:0]          s2_coarse;

  always_ff @(posedge coarse_clk) begin
    s2_coarse <= coarse;
  end

  // ==========================================================================
  // Stage 2: read register and rotation by s[3:2]
  // ==========================================================================

  logic                  s2_valid;
  logic                  s2_active;
  logic                  s2_written;
  logic                  s2_displaced;
  logic [3:0]            s2_shift;
  logic [1:0]            s2_bank;
  logic [7:0]            s2_row;

  always_ff @(posedge clk) begin
    if (reset)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_active    <= s1_active;
    s2_written   <= s1_written;
    s2_displaced <= read_displaced;
    s2_shift     <= s1_shift[3:0];
    s2_bank      <= {group_b, block_index[0]};
    s2_row       <= {block_slot, block_index[6:1]};
  end

  logic                  s2_live;
  logic                  read_clk;
  logic                  partial_clk;
  logic [255:0]          partial;
  logic [255:0]          s3_read;
  logic [255:0]          s3_partial;
  logic [1:0]            s3_shift;

  assign s2_live = s2_valid && s2_active;

  // The bank word is only needed when the unit has been written before.
  xdp_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (s2_live && s2_written && !s2_displaced),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    s3_read <= read_data;
  end

  // Only s[3:2] is applied here, in steps of 4 bits. The last two bits of
  // the shift are applied in stage 3, which has slack in front of the XOR.
  always_comb begin
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      partial[bit_index] = 1'b0;
      for (int step = 0; step < 4; step++) begin
        if (s2_shift[3:2] == 2'(step))
          partial[bit_index] = s2_coarse[(bit_index + 4*step) % 256];
      end
    end
  end

  xdp_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (s2_live),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    s3_partial <= partial;
    s3_shift   <= s2_shift[1:0];
  end

  // ==========================================================================
  // Stage 3: rotation by s[1:0] and XOR, or hand-over to the pending buffer
  // ==========================================================================

  logic                  s3_valid;
  logic                  s3_active;
  logic                  s3_written;
  logic                  s3_displaced;
  logic [1:0]            s3_bank;
  logic [7:0]            s3_row;

  always_ff @(posedge clk) begin
    if (reset)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    s3_active    <= s2_active;
    s3_written   <= s2_written;
    s3_displaced <= s2_displaced;
    s3_bank      <= s2_bank;
    s3_row       <= s2_row;
  end

  logic                  result_clk;
  logic [255:0]          rotated;

  always_comb begin
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      rotated[bit_index] = 1'b0;
      for (int step = 0; step < 4; step++) begin
        if (s3_shift == 2'(step))
          rotated[bit_index] = s3_partial[(bit_index + step) % 256];
      end
    end
  end

  assign write_claim = s3_valid && s3_active && !s3_displaced;
  assign write_bank  = {s3_bank[1], 1'(LANE), s3_bank[0]};
  assign write_row   = s3_row;

  xdp_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (write_claim),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    write_data <= s3_written ? (rotated ^ s3_read) : rotated;
  end

  assign fill_valid   = s3_valid && s3_displaced;
  assign fill_keep    = s3_active;
  assign fill_data    = rotated;
  assign fill_bank    = write_bank;
  assign fill_row     = s3_row;
  assign fill_written = s3_written;

  // ==========================================================================
  // Stage 4: write-back
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset)
      done <= 1'b0;
    else
      done <= write_claim;
  end

  always_ff @(posedge clk) begin
    done_slot <= s3_row[7:6];
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Write-back ends four (group A) or five (group B) edges after issue. A
  // block that meets no hold issues one edge after C0, so every such update
  // is in its bank at most six edges after C0.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) done |-> $past(issue, 4) || $past(issue, 5));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) issue |-> !group_a);

endmodule
