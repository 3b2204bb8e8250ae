// ============================================================================
// xdp_close.sv
// Stripe solve over the dual-diagonal parity part
// ============================================================================

module xdp_close (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          start,
  input  logic [1:0]    slot,
  input  logic [2:0]    m,
  input  logic [7:0]    b,
  input  logic [1:0]    x,
  input  logic [3:0]    written,
  output logic          done,

  // background port into the parity store
  output logic          bg_req,
  output logic          bg_we,
  output logic [2:0]    bg_bank,
  output logic [7:0]    bg_row,
  output logic [255:0]  bg_wdata,
  input  logic          bg_gnt,
  input  logic          bg_rvalid,
  input  logic [255:0]  bg_rdata
);

  // ==========================================================================
  // Job parameters
  // ==========================================================================

  logic [1:0]  job_slot;
  logic [2:0]  job_m;
  logic [7:0]  job_b;
  logic [1:0]  job_x;
  logic [3:0]  job_list;
  logic [2:0]  job_reads;
  logic        job_rotate;
  logic [1:0]  last_unit;

  always_ff @(posedge clk) begin
    if (start) begin
      job_slot  <= slot;
      job_m     <= m;
      job_b     <= b;
      job_x     <= x;
      job_list  <= written & ((4'd1 << m) - 4'd1);
      job_reads <= 3'(written[0] && (m > 3'd0)) + 3'(written[1] && (m > 3'd1)) + 3'(written[2] && (m > 3'd2)) + 3'(written[3] && (m > 3'd3));
    end
  end

  // The shift amounts fan out to every select of the rotator. They are copied
  // from job_b one cycle after start, which leaves job_b small and close to
  // the register file. The first transfer is two cycles after start.
  logic        start_delayed;
  logic [3:0]  shift_coarse;
  logic [3:0]  shift_fine;

  always_ff @(posedge clk) begin
    if (reset)
      start_delayed <= 1'b0;
    else
      start_delayed <= start;
  end

  always_ff @(posedge clk) begin
    if (start_delayed) begin
      shift_coarse <= job_b[7:4];
      shift_fine   <= job_b[3:0];
    end
  end

  assign job_rotate = (job_m >= 3'd3);
  assign last_unit  = 2'(job_m - 3'd1);

  function automatic logic [1:0] first_listed(input logic [3:0] list);
    first_listed = 2'd3;
    for (int u = 2; u >= 0; u--) begin
      if (list[u])
        first_listed = 2'(u);
    end
  endfunction

  function automatic logic [1:0] next_listed(input logic [3:0] list, input logic [1:0] unit);
    next_listed = 2'd3;
    for (int u = 2; u >= 0; u--) begin
      if (list[u] && (2'(u) > unit))
        next_listed = 2'(u);
    end
  endfunction

  function automatic logic [255:0] rotate_right(input logic [255:0] value, input logic [7:0] shift);
    rotate_right = 256'({value, value} >> shift);
  endfunction

  // ==========================================================================
  // Control
  // ==========================================================================

  typedef enum logic [1:0] {
    LOAD_EMPTY,
    LOAD_READING,
    LOAD_FULL
  } load_state_t;

  typedef enum logic [2:0] {
    SOLVE_EMPTY,
    SOLVE_FINE,
    SOLVE_XOR,
    SOLVE_WRITING,
    SOLVE_DRAIN
  } solve_state_t;

  logic          active;
  load_state_t   load_state;
  logic [6:0]    load_block;
  logic [2:0]    issue_left;
  logic [2:0]    return_left;
  logic [1:0]    issue_unit;
  logic [1:0]    return_unit;
  logic          blocks_left;

  solve_state_t  solve_state;
  logic [6:0]    solve_block;
  logic [1:0]    write_unit;
  logic          final_write;

  logic          port_free;
  logic          want_read;
  logic          want_write;
  logic          issue_read;
  logic          issue_write;
  logic          write_last;
  logic          transfer;
  logic          accumulate;

  // bg_gnt only steps the port registers and the small counters below. The
  // wide registers are enabled by transfer, the solve state or bg_rvalid.
  assign port_free   = !bg_req || bg_gnt;
  assign want_read   = active && (load_state == LOAD_READING) && (issue_left != 3'd0);
  assign want_write  = active && (solve_state == SOLVE_WRITING);
  assign issue_read  = want_read && port_free;
  assign issue_write = want_write && !want_read && port_free;
  assign write_last  = issue_write && (write_unit == last_unit);
  assign transfer    = active && (load_state == LOAD_FULL) && (solve_state == SOLVE_EMPTY);
  assign accumulate  = active && bg_rvalid;

  // load side
  always_ff @(posedge clk) begin
    if (reset) begin
      active      <= 1'b0;
      load_state  <= LOAD_EMPTY;
      load_block  <= '0;
      blocks_left <= 1'b0;
      issue_left  <= '0;
      return_left <= '0;
      issue_unit  <= '0;
      return_unit <= '0;
    end
    else if (start) begin
      active      <= 1'b1;
      load_state  <= LOAD_EMPTY;
      load_block  <= '0;
      blocks_left <= 1'b1;
    end
    else if (active) begin
      if (issue_read) begin
        issue_left <= issue_left - 3'd1;
        issue_unit <= next_listed(job_list, issue_unit);
      end

      if (accumulate) begin
        return_left <= return_left - 3'd1;
        return_unit <= next_listed(job_list, return_unit);
      end

      // A new block is taken in the cycle after the last one has moved on,
      // so the accumulators have been cleared before its first return.
      if (((load_state == LOAD_EMPTY) && blocks_left) || (transfer && (load_block != 7'd127))) begin
        load_state  <= (job_reads == 3'd0) ? LOAD_FULL : LOAD_READING;
        issue_left  <= job_reads;
        return_left <= job_reads;
        issue_unit  <= first_listed(job_list);
        return_unit <= first_listed(job_list);
      end
      else if (transfer) begin
        load_state <= LOAD_EMPTY;
      end
      else if ((load_state == LOAD_READING) && accumulate && (return_left == 3'd1)) begin
        load_state <= LOAD_FULL;
      end

      if (transfer) begin
        load_block  <= load_block + 7'd1;
        blocks_left <= (load_block != 7'd127);
      end

      if (done)
        active <= 1'b0;
    end
  end

  // solve side
  // The parity registers feed bg_wdata until the last write of a block has
  // been granted, so the next transfer waits in SOLVE_DRAIN for that grant.
  always_ff @(posedge clk) begin
    if (reset) begin
      solve_state <= SOLVE_EMPTY;
      solve_block <= '0;
      write_unit  <= '0;
      final_write <= 1'b0;
      done        <= 1'b0;
    end
    else begin
      done <= final_write && bg_gnt;

      case (solve_state)
        SOLVE_EMPTY: begin
          if (transfer) begin
            solve_state <= job_rotate ? SOLVE_FINE : SOLVE_WRITING;
            solve_block <= load_block;
            write_unit  <= '0;
          end
        end
        SOLVE_FINE: begin
          solve_state <= SOLVE_XOR;
        end
        SOLVE_XOR: begin
          solve_state <= SOLVE_WRITING;
        end
        SOLVE_WRITING: begin
          if (write_last)
            solve_state <= SOLVE_DRAIN;
          else if (issue_write)
            write_unit <= write_unit + 2'd1;
        end
        default: begin
          if (bg_gnt)
            solve_state <= SOLVE_EMPTY;
        end
      endcase

      if (write_last && (solve_block == 7'd127))
        final_write <= 1'b1;
      else if (bg_gnt)
        final_write <= 1'b0;
    end
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // For m of 3 or more every parity block is p0, or q(i) ^ rot(p0, b), where
  // the q(i) are plain XORs of accumulators chosen by x:
  //   q1 = acc0
  //   q2 = acc0 ^ acc1 (x != 1), acc2 ^ acc3 (x == 1)
  //   q3 = acc0 ^ acc1 ^ acc2 (x not 1 or 2), acc3 (x of 1 or 2)
  // For m of 2, p1 = q1 = acc0 ^ acc1 without rotation.
  logic [255:0] sum_p0;
  logic [255:0] sum_q1;
  logic [255:0] sum_q2;
  logic [255:0] sum_q3;
  logic         into_p0;
  logic         into_q1;
  logic         into_q2;
  logic         into_q3;
  logic         clear_sums;
  logic         p0_clk;
  logic         q1_clk;
  logic         q2_clk;
  logic         q3_clk;

  assign into_p0    = accumulate && (job_rotate || (return_unit == 2'd0));
  assign into_q1    = accumulate && ((return_unit == 2'd0) || ((job_m == 3'd2) && (return_unit == 2'd1)));
  assign into_q2    = accumulate && job_rotate && ((job_x == 2'd1) ? return_unit[1] : !return_unit[1]);
  assign into_q3    = accumulate && job_rotate && (((job_x == 2'd1) || (job_x == 2'd2)) ? (return_unit == 2'd3) : (return_unit != 2'd3));
  assign clear_sums = start || transfer;

  xdp_clock_gate u_gate_p0 (
    .clk         (clk),
    .enable      (clear_sums || into_p0),
    .test_enable (scan_en),
    .gated_clk   (p0_clk)
  );

  xdp_clock_gate u_gate_q1 (
    .clk         (clk),
    .enable      (clear_sums || into_q1),
    .test_enable (scan_en),
    .gated_clk   (q1_clk)
  );

  xdp_clock_gate u_gate_q2 (
    .clk         (clk),
    .enable      (clear_sums || into_q2),
    .test_enable (scan_en),
    .gated_clk   (q2_clk)
  );

  xdp_clock_gate u_gate_q3 (
    .clk         (clk),
    .enable      (clear_sums || into_q3),
    .test_enable (scan_en),
    .gated_clk   (q3_clk)
  );

  always_ff @(posedge p0_clk) begin
    sum_p0 <= clear_sums ? '0 : (sum_p0 ^ bg_rdata);
  end

  always_ff @(posedge q1_clk) begin
    sum_q1 <= clear_sums ? '0 : (sum_q1 ^ bg_rdata);
  end

  always_ff @(posedge q2_clk) begin
    sum_q2 <= clear_sums ? '0 : (sum_q2 ^ bg_rdata);
  end

  always_ff @(posedge q3_clk) begin
    sum_q3 <= clear_sums ? '0 : (sum_q3 ^ bg_rdata);
  end

  // ==========================================================================
  // Solve
  // ==========================================================================

  // rot(p0, b) takes three cycles: multiples of 16 at the transfer, the
  // remaining 0 to 15 places in SOLVE_FINE, and the XOR into the chain in
  // SOLVE_XOR.
  logic [255:0] parity_p0;
  logic [255:0] parity_p1;
  logic [255:0] parity_p2;
  logic [255:0] parity_p3;
  logic [255:0] coarse;
  logic [255:0] rotated;
  logic         fine_step;
  logic         xor_step;
  logic         p0_out_clk;
  logic         chain_clk;
  logic         coarse_clk;
  logic         rotated_clk;

  assign fine_step = (solve_state == SOLVE_FINE);
  assign xor_step  = (solve_state == SOLVE_XOR);

  xdp_clock_gate u_gate_p0_out (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (p0_out_clk)
  );

  xdp_clock_gate u_gate_chain (
    .clk         (clk),
    .enable      (transfer || xor_step),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  xdp_clock_gate u_gate_coarse (
    .clk         (clk),
    .enable      (transfer && job_rotate),
    .test_enable (scan_en),
    .gated_clk   (coarse_clk)
  );

  xdp_clock_gate u_gate_rotated (
    .clk         (clk),
    .enable      (fine_step),
    .test_enable (scan_en),
    .gated_clk   (rotated_clk)
  );

  always_ff @(posedge p0_out_clk) begin
    parity_p0 <= sum_p0;
  end

  always_ff @(posedge coarse_clk) begin
    coarse <= rotate_right(sum_p0, {shift_coarse, 4'd0});
  end

  always_ff @(posedge rotated_clk) begin
    rotated <= rotate_right(coarse, {4'd0, shift_fine});
  end

  always_ff @(posedge chain_clk) begin
    if (transfer) begin
      parity_p1 <= sum_q1;
      parity_p2 <= sum_q2;
      parity_p3 <= sum_q3;
    end
    else begin
      parity_p1 <= parity_p1 ^ rotated;
      parity_p2 <= parity_p2 ^ rotated;
      parity_p3 <= parity_p3 ^ rotated;
    end
  end

  // ==========================================================================
  // Port
  // ==========================================================================

  // Write data is selected from the parity registers by its own copy of the
  // unit, which keeps the select off bg_bank.
  logic [1:0] wdata_unit;

  always_ff @(posedge clk) begin
    if (reset) begin
      bg_req     <= 1'b0;
      bg_we      <= 1'b0;
      bg_bank    <= '0;
      bg_row     <= '0;
      wdata_unit <= '0;
    end
    else if (issue_read) begin
      bg_req  <= 1'b1;
      bg_we   <= 1'b0;
      bg_bank <= {issue_unit, load_block[0]};
      bg_row  <= {job_slot, load_block[6:1]};
    end
    else if (issue_write) begin
      bg_req     <= 1'b1;
      bg_we      <= 1'b1;
      bg_bank    <= {write_unit, solve_block[0]};
      bg_row     <= {job_slot, solve_block[6:1]};
      wdata_unit <= write_unit;
    end
    else if (bg_gnt) begin
      bg_req <= 1'b0;
    end
  end

  always_comb begin
    case (wdata_unit)
      2'd0:    bg_wdata = parity_p0;
      2'd1:    bg_wdata = parity_p1;
      2'd2:    bg_wdata = parity_p2;
      default: bg_wdata = parity_p3;
    endcase
  end

endmodule
