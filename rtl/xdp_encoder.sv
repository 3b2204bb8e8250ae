// ============================================================================
// xdp_encoder.sv
// Cross-die parity encoder, top level
// ============================================================================

module xdp_encoder #(
  parameter int LANES = 2
) (
  // clocks and resets
  input  logic          clk,
  input  logic          rst_n,
  input  logic          fw_clk,
  input  logic          fw_rst_n,

  // write stream in
  input  logic          wr_valid,
  output logic          wr_ready,
  input  logic [127:0]  wr_data,
  input  logic          wr_last,
  input  logic [1:0]    wr_slot,
  input  logic [4:0]    wr_column,

  // pass-through out
  output logic          pt_valid,
  input  logic          pt_ready,
  output logic [127:0]  pt_data,
  output logic          pt_last,
  output logic [1:0]    pt_slot,
  output logic [4:0]    pt_column,

  // parity out
  output logic          pr_valid,
  input  logic          pr_ready,
  output logic [127:0]  pr_data,
  output logic          pr_last,
  output logic [1:0]    pr_slot,
  output logic [1:0]    pr_unit,

  // AXI4 master, write address and data
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [39:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [255:0]  axi_wdata,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [1:0]    axi_bresp,

  // AXI4 master, read address and data
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [39:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [255:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,

  // register port
  input  logic          reg_req,
  output logic          reg_ack,
  input  logic          reg_we,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,
  output logic          reg_irq,

  // scan
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

endmodule
