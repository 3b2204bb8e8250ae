// ============================================================================
// xdp_xcheck_tb.sv
// Four-state check of the control outputs after reset
// ============================================================================

module xdp_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CLK_PERIOD_NS = 0.9375;
  localparam real FW_PERIOD_NS  = 2.5;
  localparam int  RESET_EDGES   = 4;
  localparam int  IDLE_CYCLES   = 400;
  localparam int  TAIL_CYCLES   = 100;
  localparam int  ACK_TIMEOUT   = 200;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [31:0] ID      = 32'h5844_5031;

  // ==========================================================================
  // Clocks, resets and idle inputs
  // ==========================================================================

  logic clk      = 1'b0;
  logic fw_clk   = 1'b0;
  logic rst_n    = 1'b0;
  logic fw_rst_n = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // fw_clk starts 0.3 ns late so that its edges never meet those of clk
  initial begin
    #0.3;
    forever #(FW_PERIOD_NS / 2.0) fw_clk = ~fw_clk;
  end

  logic          reg_req   = 1'b0;
  logic          reg_we    = 1'b0;
  logic [11:0]   reg_addr  = '0;
  logic [31:0]   reg_wdata = '0;

  wire           wr_ready;
  wire           pt_valid;
  wire  [127:0]  pt_data;
  wire           pt_last;
  wire  [1:0]    pt_slot;
  wire  [4:0]    pt_column;
  wire           pr_valid;
  wire  [127:0]  pr_data;
  wire           pr_last;
  wire  [1:0]    pr_slot;
  wire  [1:0]    pr_unit;
  wire           axi_awvalid;
  wire  [39:0]   axi_awaddr;
  wire  [7:0]    axi_awlen;
  wire           axi_wvalid;
  wire  [255:0]  axi_wdata;
  wire           axi_wlast;
  wire           axi_bready;
  wire           axi_arvalid;
  wire  [39:0]   axi_araddr;
  wire  [7:0]    axi_arlen;
  wire           axi_rready;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  wire           reg_irq;
  wire  [15:0]   scan_out;

  // Every valid and ready input is held low, so that a register that is
  // cleared only by a handshake keeps its start value.
  xdp_encoder dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fw_clk      (fw_clk),
    .fw_rst_n    (fw_rst_n),
    .wr_valid    (1'b0),
    .wr_ready    (wr_ready),
    .wr_data     (128'b0),
    .wr_last     (1'b0),
    .wr_slot     (2'b0),
    .wr_column   (5'b0),
    .pt_valid    (pt_valid),
    .pt_ready    (1'b0),
    .pt_data     (pt_data),
    .pt_last     (pt_last),
    .pt_slot     (pt_slot),
    .pt_column   (pt_column),
    .pr_valid    (pr_valid),
    .pr_ready    (1'b0),
    .pr_data     (pr_data),
    .pr_last     (pr_last),
    .pr_slot     (pr_slot),
    .pr_unit     (pr_unit),
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b0),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b0),
    .axi_wdata   (axi_wdata),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (1'b0),
    .axi_bready  (axi_bready),
    .axi_bresp   (2'b0),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b0),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .axi_rdata   (256'b0),
    .axi_rresp   (2'b0),
    .axi_rlast   (1'b0),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'b0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  int       failures      = 0;
  int       samples       = 0;
  bit       core_checking = 1'b0;
  bit       fw_checking   = 1'b0;
  int       unknown_count [string];
  realtime  first_unknown [string];

  function automatic void fail(string message);
    failures++;
    $display("FAIL: %0.3f ns: %s", $realtime, message);
  endfunction

  // Each output is reported once, at its first unknown sample
  function automatic void expect_known(string name, logic value);
    samples++;
    if (!$isunknown(value))
      return;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = $realtime;
      fail($sformatf("%s is %b", name, value));
    end
    unknown_count[name]++;
  endfunction

  // ==========================================================================
  // Output monitors
  // ==========================================================================

  always @(negedge clk) begin
    if (core_checking) begin
      expect_known("wr_ready",    wr_ready);
      expect_known("pt_valid",    pt_valid);
      expect_known("pt_last",     pt_last);
      expect_known("pr_valid",    pr_valid);
      expect_known("pr_last",     pr_last);
      expect_known("axi_awvalid", axi_awvalid);
      expect_known("axi_wvalid",  axi_wvalid);
      expect_known("axi_bready",  axi_bready);
      expect_known("axi_arvalid", axi_arvalid);
      expect_known("axi_rready",  axi_rready);
    end
  end

  always @(negedge fw_clk) begin
    if (fw_checking) begin
      expect_known("reg_ack", reg_ack);
      expect_known("reg_irq", reg_irq);
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The design's assertions are disabled by reset, which is unknown until
  // the synchronizers have filled, so they stay off until then.
  initial begin
    $assertoff(0, dut);
    wait (core_checking && fw_checking);
    $asserton(0, dut);
  end

  // Each reset is held for the shortest pulse allowed, four edges of its
  // clock. Outputs are watched from the last of these edges on, when the
  // port registers have been reset.
  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    core_checking = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge fw_clk);
    fw_checking = 1'b1;
    @(negedge fw_clk);
    fw_rst_n = 1'b1;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic read_id();
    int waited = 0;
    @(negedge fw_clk);
    reg_addr = ADDR_ID;
    reg_we   = 1'b0;
    reg_req  = 1'b1;

    do begin
      @(negedge fw_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1)
      fail($sformatf("ID read not acknowledged after %0d firmware cycles", ACK_TIMEOUT));
    else if (reg_rdata !== ID)
      fail($sformatf("ID reads %h, expected %h", reg_rdata, ID));
    else
      $display("ID reads %h after %0d firmware cycles", reg_rdata, waited);
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(negedge fw_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack still %b %0d firmware cycles after reg_req fell", reg_ack, ACK_TIMEOUT));
  endtask

  initial begin
    wait (rst_n === 1'b1 && fw_rst_n === 1'b1);
    repeat (IDLE_CYCLES) @(posedge clk);
    read_id();
    repeat (TAIL_CYCLES) @(posedge clk);

    foreach (unknown_count[name])
      $display("FAIL: %s unknown in %0d samples from %0.3f ns", name, unknown_count[name], first_unknown[name]);
    $display("xcheck: %0d samples of the control outputs, %0d failures", samples, failures);
    if (failures > 0)
      $error("xcheck: %0d failures", failures);
    $finish;
  end

endmodule
