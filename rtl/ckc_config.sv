// -----------------------------------------------------------------------------
// ckc_config.sv
// Core copies of the configuration and error counters
// -----------------------------------------------------------------------------
module ckc_config (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         ring_rst_core,
  input  logic         cfg_req,
  input  logic [156:0] cfg_bus,
  input  logic         snap_req,
  output logic         cfg_ack,
  output logic         cfg_refused,
  output logic         cfg_fetch,
  output logic         snap_ack,
  output logic [194:0] snap_bus,
  output logic [63:0]  key0,
  output logic [63:0]  key1,
  output logic [19:0]  hints,
  output logic [6:0]   threshold,
  output logic         enable,
  output logic         configured,
  input  logic         idle,
  input  logic         count_valid,
  input  logic [1:0]   count_status,
  input  logic [3:0]   count_device,
  input  logic         overflow_event
);

  localparam logic [6:0]  THRESHOLD_RESET = 7'd52;
  localparam logic [15:0] COUNT_MAX       = 16'hFFFF;

  logic             handshake_reset;
  logic             cfg_req_sync;
  logic             snap_req_sync;

  logic             cfg_armed;
  logic             cfg_staged;
  logic             cfg_compared;
  logic             cfg_capture;
  logic [156:0]     request;
  logic             key_change;
  logic             refuse;
  logic             apply;
  logic             clear_counters;
  logic             generation;

  logic             snap_armed;
  logic             snap_capture;

  logic [9:0][15:0] corrected;
  logic [15:0]      poisoned;
  logic [15:0]      overflow;
  logic             overflow_sticky;

  assign handshake_reset = core_rst | ring_rst_core;

  // ---------------------------------------------------------------------------
  // Synchronizers from the ring clock
  // ---------------------------------------------------------------------------
  ckc_sync u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  ckc_sync u_snap_req_sync (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  // ---------------------------------------------------------------------------
  // Configuration handshake
  // ---------------------------------------------------------------------------

  // After a reset of either domain the request must be seen low before a new
  // one is taken. A request still high at that point belongs to a transfer
  // that the ring node is about to drop, and its bus may already be changing.
  assign cfg_capture = !handshake_reset && cfg_req_sync && cfg_armed && !cfg_ack && !cfg_staged && !cfg_compared;

  // Copy of the ring registers, taken once the request is seen
  always_ff @(posedge clk) begin
    if (cfg_capture) begin
      request <= cfg_bus;
    end
  end

  // The key comparison gets a cycle of its own, because the load enable
  // behind it fans out to about 350 flops.
  always_ff @(posedge clk) begin
    if (cfg_staged) begin
      key_change <= request[127:0] != {key1, key0};
    end
  end

  assign refuse = key_change && (enable || !idle);
  assign apply  = !handshake_reset && cfg_compared && cfg_req_sync && !refuse;

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      cfg_armed    <= 1'b0;
      cfg_staged   <= 1'b0;
      cfg_compared <= 1'b0;
      cfg_ack      <= 1'b0;
      cfg_refused  <= 1'b0;
    end else if (!cfg_req_sync) begin
      cfg_armed    <= 1'b1;
      cfg_staged   <= 1'b0;
      cfg_compared <= 1'b0;
      cfg_ack      <= 1'b0;
      cfg_refused  <= 1'b0;
    end else if (cfg_compared) begin
      cfg_compared <= 1'b0;
      cfg_ack      <= 1'b1;
      cfg_refused  <= refuse;
    end else if (cfg_staged) begin
      cfg_staged   <= 1'b0;
      cfg_compared <= 1'b1;
    end else if (cfg_capture) begin
      cfg_staged   <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration in force
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (core_rst) begin
      key0       <= 64'd0;
      key1       <= 64'd0;
      hints      <= 20'd0;
      threshold  <= THRESHOLD_RESET;
      enable     <= 1'b0;
      configured <= 1'b0;
      cfg_fetch  <= 1'b1;
      generation <= 1'b0;
    end else if (apply) begin
      key0       <= request[63:0];
      key1       <= request[127:64];
      hints      <= request[147:128];
      threshold  <= request[154:148];
      enable     <= request[155];
      configured <= 1'b1;
      cfg_fetch  <= 1'b0;
      generation <= !generation;
    end
  end

  // ---------------------------------------------------------------------------
  // Error counters
  // ---------------------------------------------------------------------------

  // A clear that lands with a count event wins, and the event is lost
  assign clear_counters = apply && request[156];

  always_ff @(posedge clk) begin
    if (core_rst || clear_counters) begin
      corrected       <= '0;
      poisoned        <= 16'd0;
      overflow        <= 16'd0;
      overflow_sticky <= 1'b0;
    end else begin
      for (int device = 0; device < 10; device++) begin
        if (count_valid && count_status == 2'd1 && count_device == 4'(device) && corrected[device] != COUNT_MAX) begin
          corrected[device] <= corrected[device] + 16'd1;
        end
      end
      if (count_valid && count_status == 2'd2 && poisoned != COUNT_MAX) begin
        poisoned <= poisoned + 16'd1;
      end
      if (overflow_event && overflow != COUNT_MAX) begin
        overflow <= overflow + 16'd1;
      end
      if (overflow_event) begin
        overflow_sticky <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot handshake
  // ---------------------------------------------------------------------------
  assign snap_capture = !handshake_reset && snap_req_sync && snap_armed && !snap_ack;

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      snap_armed <= 1'b0;
      snap_ack   <= 1'b0;
    end else if (!snap_req_sync) begin
      snap_armed <= 1'b1;
      snap_ack   <= 1'b0;
    end else if (snap_capture) begin
      snap_ack   <= 1'b1;
    end
  end

  // No reset here. The ring may still see the acknowledge for two of its
  // cycles after a core reset has dropped it, and must then read the counts.
  always_ff @(posedge clk) begin
    if (snap_capture) begin
      snap_bus <= {overflow_sticky, generation, idle, overflow, poisoned, corrected};
    end
  end

endmodule
