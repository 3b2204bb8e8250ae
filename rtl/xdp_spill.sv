// ============================================================================
// xdp_spill.sv
// Evict and refill engine with AXI4 master
// ============================================================================

module xdp_spill (
  input  logic          clk,
  input  logic          reset,
  input  logic          port_reset,
  input  logic          scan_en,

  input  logic          start,
  input  logic          refill,
  input  logic [1:0]    slot,
  input  logic [2:0]    m,
  input  logic [3:0]    written,
  input  logic [39:12]  addr,
  output logic          done,
  output logic          error,

  // evict port into the parity store, reads only
  output logic          ev_req,
  output logic [2:0]    ev_bank,
  output logic [7:0]    ev_row,
  input  logic          ev_gnt,
  input  logic          ev_rvalid,
  input  logic [255:0]  ev_rdata,

  // refill port into the parity store, writes only
  output logic          rf_req,
  output logic [2:0]    rf_bank,
  output logic [7:0]    rf_row,
  output logic [255:0]  rf_wdata,
  input  logic          rf_gnt,

  // AXI4 master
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
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [39:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [255:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast
);

endmodule
