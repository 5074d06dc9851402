// -----------------------------------------------------------------------------
// ckc_sync.sv
// Two-flop synchronizer for level signals
// -----------------------------------------------------------------------------
module ckc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  // No reset, so the first stage sees nothing but the foreign signal
  always_ff @(posedge clk) begin
    first_stage <= d;
    q           <= first_stage;
  end

endmodule
