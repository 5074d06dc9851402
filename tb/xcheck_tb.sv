// -----------------------------------------------------------------------------
// xcheck_tb.sv
// Four-state reset testbench for the control outputs
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module xcheck_tb;

  // Outputs are judged from this rising edge of their own clock on, counted
  // from the assertion of reset. The synchronizer's two retiming flops have no
  // reset, so the internal reset is unknown for the first two edges, and the
  // output flops take it at the third.
  localparam int CHECK_FROM_EDGE = 4;

  localparam int RESET_RING_CYCLES = 8;
  localparam int LINES             = 8;
  localparam int TAIL_CYCLES       = 400;
  localparam int FLAG_TIMEOUT      = 3000;
  localparam int ENABLE_ATTEMPTS   = 4;
  localparam int REPORT_LIMIT      = 20;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         rd_valid;
  logic [11:0]  rd_tag;
  logic [39:0]  rd_addr;
  logic [1:0]   rd_rank;
  logic [639:0] rd_data;
  logic         cr_valid;
  logic         cr_ready;
  logic [11:0]  cr_tag;
  logic [1:0]   cr_status;
  logic [3:0]   cr_device;
  logic [511:0] cr_data;
  logic         queue_almost_full;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  maracayo_ckc dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .rd_valid          (rd_valid),
    .rd_tag            (rd_tag),
    .rd_addr           (rd_addr),
    .rd_rank           (rd_rank),
    .rd_data           (rd_data),
    .cr_valid          (cr_valid),
    .cr_ready          (cr_ready),
    .cr_tag            (cr_tag),
    .cr_status         (cr_status),
    .cr_device         (cr_device),
    .cr_data           (cr_data),
    .queue_almost_full (queue_almost_full),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // 941 ps and 10 ns, with the ring clock started off the core's phase
  initial begin
    clk = 1'b0;
    forever begin
      #0.471 clk = 1'b1;
      #0.470 clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever begin
      #5.0 ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  int core_edges;
  int ring_edges;
  int core_checked;
  int ring_checked;
  int violations;
  int cr_valid_cycles;
  int ring_out_valid_cycles;
  int flag_low_cycles;
  int returned;
  bit released;
  int released_core_checked;
  int released_ring_checked;

  always @(posedge clk) core_edges++;
  always @(posedge clk) returned += (cr_valid === 1'b1 && cr_ready === 1'b1);
  always @(posedge ring_clk) ring_edges++;

  function automatic void violation(string clock, string signal, logic [511:0] value);
    if (violations < REPORT_LIMIT)
      $display("XCHECK violation time_ns=%0.3f clock=%s signal=%s value=%0h", $realtime, clock,
               signal, value);
    violations++;
  endfunction

  always @(negedge clk) begin
    if (core_edges >= CHECK_FROM_EDGE) begin
      core_checked++;
      released_core_checked += released;
      if ($isunknown(cr_valid))
        violation("clk", "cr_valid", cr_valid);
      if ($isunknown(queue_almost_full))
        violation("clk", "queue_almost_full", queue_almost_full);
      if ($isunknown(scan_out))
        violation("clk", "scan_out", scan_out);
      if (cr_valid === 1'b1) begin
        cr_valid_cycles++;
        if ($isunknown(cr_tag))
          violation("clk", "cr_tag", cr_tag);
        if ($isunknown(cr_status))
          violation("clk", "cr_status", cr_status);
        if ($isunknown(cr_device))
          violation("clk", "cr_device", cr_device);
        if ($isunknown(cr_data))
          violation("clk", "cr_data", cr_data);
      end
      if (queue_almost_full === 1'b0)
        flag_low_cycles++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= CHECK_FROM_EDGE) begin
      ring_checked++;
      released_ring_checked += released;
      if ($isunknown(ring_out_valid))
        violation("ring_clk", "ring_out_valid", ring_out_valid);
      if ($isunknown(scan_out))
        violation("ring_clk", "scan_out", scan_out);
      if (ring_out_valid === 1'b1) begin
        ring_out_valid_cycles++;
        if ($isunknown(ring_out_data))
          violation("ring_clk", "ring_out_data", ring_out_data);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring frames
  // ---------------------------------------------------------------------------

  task automatic ring_frame(logic [7:0] header, logic [7:0] command, logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = header;
    @(negedge ring_clk);
    ring_in_data  = command;
    @(negedge ring_clk);
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    repeat (4) @(negedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Read lines
  // ---------------------------------------------------------------------------

  // An all-zero line has zero syndromes and fails the MAC, so it is returned
  // poisoned from the inline pass. A random line goes through the trial queue.
  task automatic send_line(int number);
    @(negedge clk);
    rd_valid = 1'b1;
    rd_tag   = 12'(number);
    rd_addr  = {$urandom, $urandom};
    rd_rank  = 2'(number);
    for (int word = 0; word < 20; word++)
      rd_data[32*word +: 32] = number[0] ? $urandom : 32'h0;
    @(negedge clk);
    rd_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int flag_wait;

  always @(negedge clk) cr_ready <= ($urandom % 4) != 0;

  initial begin
    rst_n         = 1'b1;
    ring_rst_n    = 1'b1;
    rd_valid      = 1'b0;
    rd_tag        = '0;
    rd_addr       = '0;
    rd_rank       = '0;
    rd_data       = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    // Both resets asserted after time zero, so that the falling edge is seen
    #0.1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    released = 1'b1;

    fork
      begin
        // The write is ignored while the fetch after reset is busy, so it is
        // sent again until the flag falls.
        repeat (20) @(negedge ring_clk);
        for (int attempt = 0; attempt < ENABLE_ATTEMPTS && queue_almost_full !== 1'b0; attempt++) begin
          ring_frame(8'h00, 8'h95, 8'h03);
          repeat (10) @(negedge ring_clk);
        end

        // STATUS read, then a frame for the next node
        ring_frame(8'h00, 8'h16, 8'h00);
        ring_frame(8'h01, 8'h14, 8'h00);
      end
      begin
        flag_wait = 0;
        while (queue_almost_full !== 1'b0 && flag_wait < FLAG_TIMEOUT) begin
          @(negedge clk);
          flag_wait++;
        end
        if (flag_wait >= FLAG_TIMEOUT)
          $display("XCHECK timeout queue_almost_full stayed high for %0d cycles", FLAG_TIMEOUT);
        for (int line = 0; line < LINES; line++)
          send_line(line);
      end
    join

    repeat (TAIL_CYCLES) @(negedge clk);
    $display("XCHECK summary check_from_edge=%0d core_checked=%0d ring_checked=%0d released_core_checked=%0d released_ring_checked=%0d cr_valid_cycles=%0d ring_out_valid_cycles=%0d flag_low_cycles=%0d lines=%0d returned=%0d violations=%0d",
             CHECK_FROM_EDGE, core_checked, ring_checked, released_core_checked,
             released_ring_checked, cr_valid_cycles, ring_out_valid_cycles, flag_low_cycles,
             LINES, returned, violations);
    $finish(0);
  end

endmodule
