// -----------------------------------------------------------------------------
// ckc_flow_control.sv
// Almost-full flag, idle status and counter events
// -----------------------------------------------------------------------------
module ckc_flow_control (
  input  logic       clk,
  input  logic       rst,

  input  logic       configured,
  input  logic       enable,
  input  logic [6:0] threshold,

  input  logic [2:0] lines_in_flight,
  input  logic [6:0] queue_count,
  input  logic [6:0] return_occupancy,
  input  logic       trial_busy,
  input  logic       trial_unreturned,
  input  logic       trial_to_issue,
  input  logic       trial_issued,
  input  logic       trial_last_issued,

  input  logic       complete_taken,
  input  logic [1:0] complete_status,
  input  logic [3:0] complete_device,
  input  logic       complete_dropped,
  input  logic       queue_overflow,

  output logic       queue_almost_full,
  output logic       idle,
  output logic       count_valid,
  output logic [1:0] count_status,
  output logic [3:0] count_device,
  output logic       overflow_event
);

  // ---------------------------------------------------------------------------
  // Trial starvation
  // ---------------------------------------------------------------------------

  logic       pending;
  logic [4:0] wait_count;
  logic       starving;
  logic       starving_next;

  assign pending = (queue_count != 7'd0) | trial_to_issue;

  // Set on the 32nd pending cycle in a row without a trial group, and held
  // until the line in the trial register has issued its last pass.
  assign starving_next = pending & ((starving & !trial_last_issued) | (!trial_issued & wait_count == 5'd31));

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      starving <= 1'b0;
    end else begin
      wait_count <= (trial_issued | !pending) ? 5'd0 : wait_count + 5'd1;
      starving <= starving_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy against the threshold
  // ---------------------------------------------------------------------------

  logic [7:0] queue_demand;
  logic [7:0] return_demand;
  logic       over_threshold;

  assign queue_demand = 8'(queue_count) + 8'(lines_in_flight);
  // Every queued line ends in the return buffer, so the return side counts
  // the trial queue too. Without it, lines queued behind a cr_ready stall
  // overflow the return FIFO although the scheduler obeyed the flag.
  assign return_demand = 8'(return_occupancy) + 8'(queue_count) + 8'(lines_in_flight) + 8'(trial_unreturned);
  assign over_threshold = (queue_demand > 8'(threshold)) | (return_demand > 8'(threshold));

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_almost_full <= 1'b1;
    end else begin
      queue_almost_full <= !configured | !enable | over_threshold | starving_next;
    end
  end

  assign idle = (lines_in_flight == 3'd0) & (queue_count == 7'd0) & (return_occupancy == 7'd0) & !trial_busy;

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
      count_status <= '0;
      count_device <= '0;
      overflow_event <= 1'b0;
    end else begin
      count_valid <= complete_taken;
      count_status <= complete_status;
      count_device <= complete_device;
      overflow_event <= complete_dropped | queue_overflow;
    end
  end

endmodule
