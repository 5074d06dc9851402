// -----------------------------------------------------------------------------
// ckc_reset_sync.sv
// Reset synchronizer with scan bypass
// -----------------------------------------------------------------------------
module ckc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] sync_stage;
  logic [1:0] delay_stage;

  // Asserted at once, released on clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // Retiming stages
  always_ff @(posedge clk) begin
    delay_stage <= {delay_stage[0], sync_stage[1]};
  end

  // In test mode the pin drives the reset directly, so that scan patterns
  // control it without clocking the synchronizer.
  assign rst = test_mode ? !rst_n : !delay_stage[1];

endmodule
