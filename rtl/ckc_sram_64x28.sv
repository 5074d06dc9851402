// -----------------------------------------------------------------------------
// ckc_sram_64x28.sv
// Wrapper for the 64-word by 28-bit SRAM macro
// -----------------------------------------------------------------------------
module ckc_sram_64x28 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [27:0]  wdata,
  output logic [27:0]  rdata
);

  logic chip_enable;

  // The macro stays idle during scan shift
  assign chip_enable = ce & !test_mode;

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
