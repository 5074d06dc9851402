// -----------------------------------------------------------------------------
// ckc_ring.sv
// Register ring node and configuration registers
// -----------------------------------------------------------------------------
module ckc_ring (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         core_rst_ring,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  output logic         cfg_req,
  output logic [156:0] cfg_bus,
  input  logic         cfg_ack,
  input  logic         cfg_refused,
  input  logic         cfg_fetch,
  output logic         snap_req,
  input  logic         snap_ack,
  input  logic [194:0] snap_bus
);

  // ---------------------------------------------------------------------------
  // Addresses and states
  // ---------------------------------------------------------------------------
  localparam logic [6:0] ADDR_THRESHOLD = 7'h14;
  localparam logic [6:0] ADDR_CONTROL   = 7'h15;
  localparam logic [6:0] ADDR_STATUS    = 7'h16;

  localparam logic [6:0] THRESHOLD_RESET = 7'd52;

  typedef enum logic [1:0] {
    HS_IDLE,
    HS_SETTLE,
    HS_REQUEST,
    HS_RELEASE
  } handshake_state_t;

  logic             handshake_reset;
  logic             cfg_ack_sync;
  logic             snap_ack_sync;
  logic             fetch_sync;

  logic             armed;
  logic             accept;
  logic [2:0]       byte_count;
  logic             serve;
  logic             write;
  logic [6:0]       address;
  logic [7:0]       write_data;
  logic             commit;
  logic             control_write;
  logic [7:0]       forward_data;
  logic [7:0]       read_data;

  logic [63:0]      key0;
  logic [63:0]      key1;
  logic [3:0][4:0]  hint;
  logic [6:0]       threshold;
  logic             enable;
  logic             clear;
  logic [194:0]     snapshot;
  logic [31:0][7:0] counter_bytes;
  logic [7:0]       status;

  handshake_state_t config_state;
  logic             config_busy;
  logic             config_write;
  logic             config_start;
  logic             config_acknowledged;
  logic             config_end;
  logic             config_done;
  logic             config_refused;

  handshake_state_t snapshot_state;
  logic             snapshot_busy;
  logic             snapshot_start;
  logic             snapshot_acknowledged;
  logic             snapshot_end;
  logic             snapshot_done;

  assign handshake_reset = ring_rst | core_rst_ring;

  // ---------------------------------------------------------------------------
  // Synchronizers from the core clock
  // ---------------------------------------------------------------------------
  ckc_sync u_cfg_ack_sync (
    .clk (ring_clk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  ckc_sync u_snap_ack_sync (
    .clk (ring_clk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  ckc_sync u_fetch_sync (
    .clk (ring_clk),
    .d   (cfg_fetch),
    .q   (fetch_sync)
  );

  // ---------------------------------------------------------------------------
  // Frame tracking
  // ---------------------------------------------------------------------------

  // A low cycle arms the node, including the last cycle of reset, so that a
  // frame starting in the first cycle after release is served while a frame
  // already running at release is dropped whole.
  always_ff @(posedge ring_clk) begin
    if (!ring_in_valid) begin
      armed <= 1'b1;
    end else if (ring_rst) begin
      armed <= 1'b0;
    end
  end

  assign accept = ring_in_valid & armed;

  // Byte position, saturating at four
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      byte_count <= 3'd0;
      serve      <= 1'b0;
      write      <= 1'b0;
    end else if (accept) begin
      if (byte_count != 3'd4) begin
        byte_count <= byte_count + 3'd1;
      end
      if (byte_count == 3'd0) begin
        serve <= !ring_in_data[7] && ring_in_data[6:0] == 7'd0;
      end
      if (byte_count == 3'd1) begin
        write <= ring_in_data[7];
      end
    end else begin
      byte_count <= 3'd0;
    end
  end

  // Command and data bytes
  always_ff @(posedge ring_clk) begin
    if (accept && byte_count == 3'd1) begin
      address <= ring_in_data[6:0];
    end
    if (accept && byte_count == 3'd2) begin
      write_data <= ring_in_data;
    end
  end

  // A write takes effect on the first low cycle after exactly three bytes
  assign commit        = !ring_in_valid && byte_count == 3'd3 && serve && write;
  assign control_write = commit && address == ADDR_CONTROL;

  // ---------------------------------------------------------------------------
  // Forwarding
  // ---------------------------------------------------------------------------
  always_comb begin
    forward_data = ring_in_data;
    if (byte_count == 3'd0 && !ring_in_data[7]) begin
      if (ring_in_data[6:0] == 7'd0) begin
        forward_data = 8'h80;
      end else begin
        forward_data = {1'b0, ring_in_data[6:0] - 7'd1};
      end
    end
    if (byte_count == 3'd2 && serve && !write) begin
      forward_data = read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'h00;
    end else begin
      ring_out_valid <= accept;
      ring_out_data  <= accept ? forward_data : 8'h00;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  assign config_write = commit && !config_busy;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      key0      <= 64'd0;
      key1      <= 64'd0;
      hint      <= '0;
      threshold <= THRESHOLD_RESET;
      enable    <= 1'b0;
      clear     <= 1'b0;
    end else begin
      // One decode per key byte. The synthesis front end loses the writes of a
      // part-select whose base is the register address, so none is used here.
      for (int index = 0; index < 8; index++) begin
        if (config_write && address == 7'(index)) begin
          key0[8*index +: 8] <= write_data;
        end
        if (config_write && address == 7'(8 + index)) begin
          key1[8*index +: 8] <= write_data;
        end
      end
      if (config_write && address[6:2] == 5'h04) begin
        hint[address[1:0]] <= write_data[4:0];
      end
      if (config_write && address == ADDR_THRESHOLD) begin
        threshold <= write_data[6:0];
      end
      if (config_write && address == ADDR_CONTROL) begin
        enable <= write_data[0];
        clear  <= write_data[3];
      end else if (config_end) begin
        clear <= 1'b0;
      end
    end
  end

  // The core captures the bus only while a transfer is busy, and writes are
  // refused then, so the registers drive the bus without a copy.
  assign cfg_bus = {clear, enable, threshold, hint, key1, key0};

  // ---------------------------------------------------------------------------
  // Configuration handshake
  // ---------------------------------------------------------------------------

  // A start also needs the acknowledge low. Either reset clears both ends of
  // the handshake, so the condition only matters in test mode, where the
  // reset synchronizers are bypassed.
  assign config_busy         = config_state != HS_IDLE;
  assign config_start        = !handshake_reset && !config_busy && !cfg_ack_sync && (fetch_sync || (control_write && write_data[1]));
  assign config_acknowledged = !handshake_reset && config_state == HS_REQUEST && cfg_ack_sync;
  assign config_end          = !handshake_reset && config_state == HS_RELEASE && !cfg_ack_sync;

  // The request rises one cycle after the start, so that cfg_bus has a whole
  // ring_clk period to settle when a CONTROL write changes it with APPLY.
  always_ff @(posedge ring_clk) begin
    if (handshake_reset) begin
      config_state <= HS_IDLE;
      cfg_req      <= 1'b0;
    end else if (config_start) begin
      config_state <= HS_SETTLE;
    end else if (config_state == HS_SETTLE) begin
      config_state <= HS_REQUEST;
      cfg_req      <= 1'b1;
    end else if (config_acknowledged) begin
      config_state <= HS_RELEASE;
      cfg_req      <= 1'b0;
    end else if (config_end) begin
      config_state <= HS_IDLE;
    end
  end

  // A core reset clears cfg_refused while the old acknowledge can still be
  // in the synchronizer, so a transfer cut by that reset loses its result.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      config_done    <= 1'b0;
      config_refused <= 1'b0;
    end else if (config_start || (core_rst_ring && config_busy)) begin
      config_done    <= 1'b0;
      config_refused <= 1'b0;
    end else if (config_acknowledged) begin
      config_refused <= cfg_refused;
    end else if (config_end) begin
      config_done    <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot handshake
  // ---------------------------------------------------------------------------
  assign snapshot_busy         = snapshot_state != HS_IDLE;
  assign snapshot_start        = !handshake_reset && !snapshot_busy && !snap_ack_sync && control_write && write_data[2];
  assign snapshot_acknowledged = !handshake_reset && snapshot_state == HS_REQUEST && snap_ack_sync;
  assign snapshot_end          = !handshake_reset && snapshot_state == HS_RELEASE && !snap_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (handshake_reset) begin
      snapshot_state <= HS_IDLE;
      snap_req       <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_state <= HS_REQUEST;
      snap_req       <= 1'b1;
    end else if (snapshot_acknowledged) begin
      snapshot_state <= HS_RELEASE;
      snap_req       <= 1'b0;
    end else if (snapshot_end) begin
      snapshot_state <= HS_IDLE;
    end
  end

  // Counters and core status, taken while the core holds snap_bus
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snapshot <= '0;
    end else if (snapshot_acknowledged) begin
      snapshot <= snap_bus;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snapshot_done <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_done <= 1'b0;
    end else if (snapshot_end) begin
      snapshot_done <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  assign counter_bytes = {64'd0, snapshot[191:0]};

  assign status = {snapshot[194:192], snapshot_done, snapshot_busy, config_refused, config_done, config_busy};

  always_comb begin
    read_data = 8'h00;
    if (address[6:3] == 4'h0) begin
      read_data = key0[{address[2:0], 3'b000} +: 8];
    end
    if (address[6:3] == 4'h1) begin
      read_data = key1[{address[2:0], 3'b000} +: 8];
    end
    if (address[6:2] == 5'h04) begin
      read_data = {3'b000, hint[address[1:0]]};
    end
    if (address == ADDR_THRESHOLD) begin
      read_data = {1'b0, threshold};
    end
    if (address == ADDR_CONTROL) begin
      read_data = {4'h0, clear, 2'b00, enable};
    end
    if (address == ADDR_STATUS) begin
      read_data = status;
    end
    if (address[6:5] == 2'b01) begin
      read_data = counter_bytes[address[4:0]];
    end
  end

endmodule
