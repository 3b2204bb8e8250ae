// ============================================================================
// xdp_dispatch.sv
// Code tables, unit words and update scheduling
// ============================================================================

module xdp_dispatch (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // update FIFO head
  input  logic                head_valid,
  input  logic                head_update,
  input  logic                head_last,
  input  logic                head_tag,
  input  logic [1:0]          head_slot,
  input  logic [4:0]          head_column,
  input  logic [6:0]          head_block,
  output logic                head_pop,

  // first beat of an accepted unit
  input  logic                first_valid,
  input  logic [1:0]          first_slot,
  input  logic [4:0]          first_column,
  input  logic                first_tag,
  input  logic                fifo_empty,

  // slot contexts
  input  logic [3:0]          slot_refilling,
  input  logic [3:0]          slot_profile,
  input  logic [3:0][2:0]     slot_m,
  input  logic [3:0][3:0]     slot_written,

  // events to the registers
  output logic                table_parity_error,
  output logic [1:0]          table_parity_slot,
  output logic                written_set,
  output logic [1:0]          written_slot,
  output logic [3:0]          written_units,
  output logic [3:0]          slot_quiet,

  // firmware table access
  input  logic                table_req,
  input  logic                table_we,
  input  logic                table_profile,
  input  logic [4:0]          table_column,
  input  logic [45:0]         table_wdata,
  output logic                table_done,
  output logic [45:0]         table_rdata,

  // issue to the lanes
  output logic                issue,
  output logic [3:0]          issue_written,
  output logic [3:0]          word_active,
  output logic [3:0][7:0]     word_shift,

  // pending entries
  input  logic [3:0]          pending_valid,
  input  logic [3:0][2:0]     pending_bank,
  input  logic [3:0][7:0]     pending_row,

  // write-backs
  input  logic [1:0]          lane_done,
  input  logic [1:0][1:0]     lane_done_slot,
  input  logic                pending_done,
  input  logic [1:0]          pending_done_slot
);

  // ==========================================================================
  // Table macros
  // ==========================================================================

  // A unit's word is read at its first beat when the FIFO is empty, so that
  // it is ready when block 0 leaves in C1. Otherwise it is read when the
  // unit's first block reaches the head. Firmware takes the cycles left.
  logic                  load_q;
  logic                  load_tag_q;
  logic [1:0]            load_slot_q;
  logic                  load_profile_q;
  logic                  word_valid;
  logic                  word_tag;
  logic                  word_ready;
  logic                  fast_read;
  logic                  late_read;
  logic                  unit_read;
  logic [1:0]            read_slot;
  logic [4:0]            read_column;
  logic                  read_profile;
  logic                  firmware_busy;
  logic                  firmware_go;
  logic                  firmware_q;
  logic                  firmware_profile_q;
  logic [1:0]            table_ce;
  logic [1:0]            table_write;
  logic [4:0]            table_addr;
  logic [1:0][45:0]      table_out;

  assign word_ready   = (word_valid && (word_tag == head_tag)) || (load_q && (load_tag_q == head_tag));
  assign fast_read    = first_valid && fifo_empty;
  assign late_read    = head_update && !word_ready && !load_q;
  assign unit_read    = fast_read || late_read;
  assign read_slot    = fast_read ? first_slot : head_slot;
  assign read_column  = fast_read ? first_column : head_column;
  assign read_profile = slot_profile[read_slot];
  assign firmware_go  = table_req && !firmware_busy && !unit_read;
  assign table_addr   = unit_read ? read_column : table_column;

  for (genvar profile = 0; profile < 2; profile++) begin : g_table
    assign table_ce[profile]    = (unit_read && (read_profile == 1'(profile))) || (firmware_go && (table_profile == 1'(profile)));
    assign table_write[profile] = firmware_go && table_we && (table_profile == 1'(profile));

    xdp_sram_32x46 u_table (
      .clk   (clk),
      .ce    (table_ce[profile]),
      .we    (table_write[profile]),
      .addr  (table_addr),
      .wdata (table_wdata),
      .rdata (table_out[profile])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_q        <= 1'b0;
      firmware_q    <= 1'b0;
      firmware_busy <= 1'b0;
      table_done    <= 1'b0;
    end
    else begin
      load_q        <= unit_read;
      firmware_q    <= firmware_go;
      firmware_busy <= (firmware_busy && !table_done) || firmware_go;
      table_done    <= firmware_q;
    end
  end

  always_ff @(posedge clk) begin
    load_tag_q         <= fast_read ? first_tag : head_tag;
    load_slot_q        <= read_slot;
    load_profile_q     <= read_profile;
    firmware_profile_q <= table_profile;
  end

  // firmware read data
  logic                  firmware_clk;

  xdp_clock_gate u_gate_firmware (
    .clk         (clk),
    .enable      (firmware_q),
    .test_enable (scan_en),
    .gated_clk   (firmware_clk)
  );

  always_ff @(posedge firmware_clk) begin
    table_rdata <= table_out[firmware_profile_q];
  end

  // ==========================================================================
  // Word decode
  // ==========================================================================

  logic [45:0]           load_word;
  logic                  parity_good;
  logic [2:0]            load_m;
  logic [3:0]            decode_active;
  logic [3:0][7:0]       decode_shift;
  logic                  word_clk;

  assign load_word   = table_out[load_profile_q];
  assign parity_good = !(^{load_word[44], load_word[21:0]}) && !(^{load_word[45], load_word[43:22]});
  assign load_m      = slot_m[load_slot_q];

  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      decode_active[unit] = 1'b0;
      decode_shift[unit]  = '0;
      for (int position = 0; position < 4; position++) begin
        if (load_word[11*position + 10] && (load_word[11*position + 8 +: 2] == 2'(unit))) begin
          decode_active[unit] = parity_good && (3'(unit) < load_m);
          decode_shift[unit]  = decode_shift[unit] | load_word[11*position +: 8];
        end
      end
    end
  end

  xdp_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (load_q),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_active <= decode_active;
    word_shift  <= decode_shift;
    word_tag    <= load_tag_q;
  end

  always_ff @(posedge clk) begin
    if (reset)
      table_parity_error <= 1'b0;
    else
      table_parity_error <= load_q && !parity_good;
  end

  always_ff @(posedge clk) begin
    table_parity_slot <= load_slot_q;
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // Blocks issue at most every other cycle, because each lane runs unit
  // groups A and B in consecutive cycles. A block of the same slot and index
  // as the last one waits until that one is written back or has its pending
  // entry, which only a malformed unit can bring about. The head's update
  // flag implies head_valid, which is left out of the decision because a
  // marker's valid depends on the unit checks of the arriving beat.
  logic                  issued_q;
  logic                  issued_last_q;
  logic                  marker_q;
  logic [1:0]            last_slot_q;
  logic [6:0]            last_block_q;
  logic [1:0]            end_slot_q;
  logic [2:0]            issue_age;
  logic                  pending_hit;
  logic                  row_hazard;
  logic                  blocked;
  logic                  marker_pop;

  always_comb begin
    pending_hit = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (pending_valid[index] && (pending_bank[index][0] == head_block[0]) && (pending_row[index] == {head_slot, head_block[6:1]}))
        pending_hit = 1'b1;
    end
  end

  assign row_hazard = (issue_age < 3'd4) && (last_slot_q == head_slot) && (last_block_q == head_block);
  assign blocked    = issued_q || slot_refilling[head_slot] || pending_hit || row_hazard;
  assign issue      = head_update && word_ready && !blocked;
  assign marker_pop = head_valid && !head_update;
  assign head_pop   = issue || marker_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_q      <= 1'b0;
      issued_last_q <= 1'b0;
      marker_q      <= 1'b0;
      issue_age     <= 3'd7;
      last_slot_q   <= '0;
      last_block_q  <= '0;
      word_valid    <= 1'b0;
    end
    else begin
      issued_q      <= issue;
      issued_last_q <= issue && head_last;
      marker_q      <= marker_pop;
      if (issue) begin
        issue_age    <= '0;
        last_slot_q  <= head_slot;
        last_block_q <= head_block;
      end
      else if (issue_age != 3'd7) begin
        issue_age <= issue_age + 1'b1;
      end

      // A marker of another unit means the word in hand is stale.
      if (load_q)
        word_valid <= 1'b1;
      else if (marker_pop && (head_tag != word_tag))
        word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    end_slot_q <= head_slot;
  end

  // The written bits are sampled in the cycle after issue, once written_set
  // of the unit before has reached the registers.
  assign issue_written = slot_written[last_slot_q];

  always_ff @(posedge clk) begin
    if (reset)
      written_set <= 1'b0;
    else
      written_set <= issued_q && issued_last_q;
  end

  always_ff @(posedge clk) begin
    written_slot  <= last_slot_q;
    written_units <= word_active;
  end

  // ==========================================================================
  // Slot counts
  // ==========================================================================

  // A unit counts from the edge that ends its check, so a CLOSE executed in
  // that cycle already sees it. At the end both counts change one cycle after
  // issue, when the word of block 0 is known, so the slot never looks quiet
  // between them.
  logic [3:0][2:0]       units_open;
  logic [3:0][3:0]       updates_open;
  logic [2:0]            issue_weight;
  logic                  unit_end;

  assign issue_weight = 3'(word_active[0]) + 3'(word_active[1]) + 3'(word_active[2]) + 3'(word_active[3]);
  assign unit_end     = (issued_q && issued_last_q) || marker_q;

  for (genvar slot = 0; slot < 4; slot++) begin : g_count
    logic       unit_in;
    logic       unit_out;
    logic [3:0] update_in;
    logic [3:0] update_out;

    assign unit_in    = first_valid && (first_slot == 2'(slot));
    assign unit_out   = unit_end && (end_slot_q == 2'(slot));
    assign update_in  = (issued_q && (last_slot_q == 2'(slot))) ? 4'(issue_weight) : 4'd0;
    assign update_out = 4'(lane_done[0] && (lane_done_slot[0] == 2'(slot))) + 4'(lane_done[1] && (lane_done_slot[1] == 2'(slot))) + 4'(pending_done && (pending_done_slot == 2'(slot)));

    always_ff @(posedge clk) begin
      if (reset) begin
        units_open[slot]   <= '0;
        updates_open[slot] <= '0;
      end
      else begin
        units_open[slot]   <= units_open[slot] + 3'(unit_in) - 3'(unit_out);
        updates_open[slot] <= updates_open[slot] + update_in - update_out;
      end
    end

    assign slot_quiet[slot] = (units_open[slot] == '0) && (updates_open[slot] == '0);
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(fast_read && late_read));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) issue && load_q |-> (load_tag_q == head_tag));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) head_update |-> head_valid);

endmodule
