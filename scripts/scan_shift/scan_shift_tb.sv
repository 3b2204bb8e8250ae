// ============================================================================
// scan_shift_tb.sv
// Scan shift simulation of a stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // ==========================================================================
  // Pattern
  // ==========================================================================

  localparam int MARKER_BITS  = 6;
  localparam int PATTERN_BITS = 16 + 4 + MARKER_BITS + 8;
  localparam real PERIOD_NS   = 10.0;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + PATTERN_BITS;

  // 0011 background, then 1110 and the chain number as a marker, then 0011
  // again. The marker makes the pattern unique to its chain and breaks the
  // period of four, so a chain one to three flops off its length can't match.
  function automatic logic pattern_bit(int chain, int cycle);
    int marker_start = 16 + 4;
    if (cycle >= 16 && cycle < marker_start)
      return (cycle - 16) != 3;
    if (cycle >= marker_start && cycle < marker_start + MARKER_BITS)
      return chain[MARKER_BITS - 1 - (cycle - marker_start)];
    return (cycle % 4) >= 2;
  endfunction

  // ==========================================================================
  // Design in scan shift mode
  // ==========================================================================

  logic        clk     = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // One clock drives both clock ports, so they are exactly in phase
  always #(PERIOD_NS / 2.0) clk = ~clk;

  xdp_encoder dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .fw_clk      (clk),
    .fw_rst_n    (1'b1),
    .wr_valid    (1'b0),
    .wr_ready    (),
    .wr_data     (128'b0),
    .wr_last     (1'b0),
    .wr_slot     (2'b0),
    .wr_column   (5'b0),
    .pt_valid    (),
    .pt_ready    (1'b0),
    .pt_data     (),
    .pt_last     (),
    .pt_slot     (),
    .pt_column   (),
    .pr_valid    (),
    .pr_ready    (1'b0),
    .pr_data     (),
    .pr_last     (),
    .pr_slot     (),
    .pr_unit     (),
    .axi_awvalid (),
    .axi_awready (1'b0),
    .axi_awaddr  (),
    .axi_awlen   (),
    .axi_wvalid  (),
    .axi_wready  (1'b0),
    .axi_wdata   (),
    .axi_wlast   (),
    .axi_bvalid  (1'b0),
    .axi_bready  (),
    .axi_bresp   (2'b0),
    .axi_arvalid (),
    .axi_arready (1'b0),
    .axi_araddr  (),
    .axi_arlen   (),
    .axi_rvalid  (1'b0),
    .axi_rready  (),
    .axi_rdata   (256'b0),
    .axi_rresp   (2'b0),
    .axi_rlast   (1'b0),
    .reg_req     (1'b0),
    .reg_ack     (),
    .reg_we      (1'b0),
    .reg_addr    (12'b0),
    .reg_wdata   (32'b0),
    .reg_rdata   (),
    .reg_irq     (),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic observed [CHAIN_COUNT][CYCLES];

  // Inputs change and outputs are sampled on the falling edge, half a
  // period away from the shifting edge.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern_bit(chain, cycle);
      end
    end
    check_chains();
    $finish;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic bit window_matches(int chain, int source, int delay, logic inverted);
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++)
      if (observed[chain][delay + bit_index] !== (pattern_bit(source, bit_index) ^ inverted))
        return 0;
    return 1;
  endfunction

  // Where the pattern of any chain shows at this output, for the message
  function automatic string diagnose(int chain);
    for (int delay = 0; delay + PATTERN_BITS <= CYCLES; delay++)
      for (int source = 0; source < CHAIN_COUNT; source++)
        for (int inverted = 0; inverted < 2; inverted++)
          if (window_matches(chain, source, delay, inverted[0]))
            return $sformatf("pattern of scan_in[%0d]%s seen after %0d cycles", source,
                             inverted ? " inverted" : "", delay);
    for (int cycle = CYCLES - 1; cycle >= 0; cycle--)
      if ($isunknown(observed[chain][cycle]))
        return $sformatf("no pattern seen, output unknown at cycle %0d", cycle);
    return "no pattern seen";
  endfunction

  task automatic check_chains();
    int failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (window_matches(chain, chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain])) begin
        $display("PASS: chain %0d: %0d flops%s", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTED[chain] ? ", inverting" : "");
      end
      else begin
        failed++;
        $display("FAIL: chain %0d: expected the pattern of scan_in[%0d]%s after %0d cycles, %s", chain,
                 chain, CHAIN_INVERTED[chain] ? " inverted" : "", CHAIN_LENGTH[chain], diagnose(chain));
      end
    end
    $display("scan shift: %0d cycles, %0d passed, %0d failed", CYCLES, CHAIN_COUNT - failed, failed);
    if (failed > 0)
      $error("scan shift: %0d chains failed", failed);
  endtask

endmodule
