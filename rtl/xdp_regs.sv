// ============================================================================
// xdp_regs.sv
// Register file, slot contexts and command sequencing
// ============================================================================

module xdp_regs (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // register access from the crossing
  input  logic                req,
  input  logic                we,
  input  logic [11:0]         addr,
  input  logic [31:0]         wdata,
  output logic                done,
  output logic [31:0]         rdata,
  output logic                irq,

  // slot contexts
  output logic [3:0]          slot_accept,
  output logic [3:0]          slot_refilling,
  output logic [3:0]          slot_profile,
  output logic [3:0][4:0]     slot_n,
  output logic [3:0][2:0]     slot_m,
  output logic [3:0][27:0]    slot_mask,
  output logic [3:0][3:0]     slot_written,
  output logic [1:0][7:0]     profile_b,
  output logic [1:0][1:0]     profile_x,

  // unit outcomes from ingress
  input  logic                unit_start,
  input  logic [1:0]          unit_slot,
  input  logic [4:0]          unit_column,
  input  logic [1:0]          unit_outcome,
  input  logic                unit_length_error,
  input  logic [1:0]          unit_length_slot,

  // dispatch events
  input  logic                table_parity_error,
  input  logic [1:0]          table_parity_slot,
  input  logic                written_set,
  input  logic [1:0]          written_slot,
  input  logic [3:0]          written_units,
  input  logic [3:0]          slot_quiet,

  // table access, served by dispatch
  output logic                table_req,
  output logic                table_we,
  output logic                table_profile,
  output logic [4:0]          table_column,
  output logic [45:0]         table_wdata,
  input  logic                table_done,
  input  logic [45:0]         table_rdata,

  // close engine
  output logic                close_start,
  output logic [1:0]          close_slot,
  output logic [2:0]          close_m,
  output logic [7:0]          close_b,
  output logic [1:0]          close_x,
  output logic [3:0]          close_written,
  input  logic                close_done,

  // readout engine
  output logic                readout_start,
  output logic [1:0]          readout_slot,
  output logic [2:0]          readout_m,
  input  logic                readout_done,

  // spill engine
  output logic                spill_start,
  output logic                spill_refill,
  output logic [1:0]          spill_slot,
  output logic [2:0]          spill_m,
  output logic [3:0]          spill_written,
  output logic [39:12]        spill_addr,
  input  logic                spill_done,
  input  logic                spill_error
);

endmodule
