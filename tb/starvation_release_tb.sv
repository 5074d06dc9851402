// -----------------------------------------------------------------------------
// starvation_release_tb.sv
// Starvation flag over a failing line's trial passes
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module starvation_release_tb;

  localparam int LINES_MAX         = 512;
  localparam int FAILING_MAX       = 4;
  localparam int CYCLES_MAX        = 40000;
  localparam int RESET_RING_CYCLES = 8;
  localparam int POLL_LIMIT        = 60;
  localparam int FLAG_TIMEOUT      = 3000;
  localparam int ANSWER_TIMEOUT    = 2000;
  localparam int TAIL_CYCLES       = 40;

  // Cycle counts with 4 lanes, from the line's cycle 0
  localparam int INLINE_LATENCY    = 14;
  localparam int STARVED_FLAG      = 46;
  localparam int RESTARTED_FLAG    = 32;
  localparam int LAST_INLINE_GROUP = 4;
  localparam int GROUPS_PER_PASS   = 2;
  localparam int GROUP_TO_OFFER    = 10;

  localparam logic [6:0] ADDR_CONTROL = 7'h15;
  localparam logic [6:0] ADDR_STATUS  = 7'h16;

  localparam int ROLE_STREAM   = 0;
  localparam int ROLE_FAILING  = 1;
  localparam int ROLE_SCENARIO = 2;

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

  // ===========================================================================
  // Clocks and cycle count
  // ===========================================================================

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

  // Cycle n runs from edge n to edge n+1, and the monitors at edge n+1 see
  // the ports of cycle n.
  int cycle;

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ===========================================================================
  // Lines from the reference model
  // ===========================================================================

  int           line_count;
  logic [3:0]   role      [LINES_MAX];
  logic [7:0]   allowance [LINES_MAX];
  logic [3:0]   passes    [LINES_MAX];
  logic [1:0]   status    [LINES_MAX];
  logic [3:0]   device    [LINES_MAX];
  logic [39:0]  address   [LINES_MAX];
  logic [639:0] raw       [LINES_MAX];
  logic [511:0] data      [LINES_MAX];
  int           arrival   [LINES_MAX];
  int           offered   [LINES_MAX];

  task automatic read_lines(string path);
    int           file;
    int           items;
    logic [3:0]   role_in;
    logic [7:0]   allowance_in;
    logic [3:0]   passes_in;
    logic [3:0]   status_in;
    logic [3:0]   device_in;
    logic [39:0]  address_in;
    logic [639:0] raw_in;
    logic [511:0] data_in;

    line_count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      miss($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(file)) begin
      items = $fscanf(file, "%h %h %h %h %h %h %h %h\n", role_in, allowance_in, passes_in,
                      status_in, device_in, address_in, raw_in, data_in);
      if (items != 8) begin
        miss($sformatf("record %0d of %s has %0d fields", line_count, path, items));
        break;
      end
      if (line_count == LINES_MAX) begin
        miss($sformatf("%s holds more than %0d records", path, LINES_MAX));
        break;
      end
      role[line_count]      = role_in;
      allowance[line_count] = allowance_in;
      passes[line_count]    = passes_in;
      status[line_count]    = status_in[1:0];
      device[line_count]    = device_in;
      address[line_count]   = address_in;
      raw[line_count]       = raw_in;
      data[line_count]      = data_in;
      arrival[line_count]   = -1;
      offered[line_count]   = -1;
      line_count++;
    end
    $fclose(file);
  endtask

  // ===========================================================================
  // Misses
  // ===========================================================================

  int scenario;
  int misses;

  function automatic void miss(string text);
    $display("STARVATION miss cycle=%0d scenario=%0d %s", cycle, scenario, text);
    misses++;
  endfunction

  // ===========================================================================
  // Port monitors
  // ===========================================================================

  logic flag_at [CYCLES_MAX];
  bit   checking;
  int   answered;
  int   scenario_first;
  int   scenario_last;

  always @(posedge clk) begin
    if (cycle < CYCLES_MAX)
      flag_at[cycle] <= queue_almost_full;
  end

  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown(cr_valid) || $isunknown(queue_almost_full))
        miss("unknown cr_valid or queue_almost_full");
      if (cr_valid === 1'b1) begin
        if (cr_tag < scenario_first || cr_tag > scenario_last || role[cr_tag] == ROLE_SCENARIO) begin
          miss($sformatf("tag %03h was not sent in this scenario", cr_tag));
        end else if (offered[cr_tag] >= 0) begin
          miss($sformatf("tag %03h offered again, first in cycle %0d", cr_tag, offered[cr_tag]));
        end else begin
          offered[cr_tag] = cycle;
          answered++;
          if (cr_status !== status[cr_tag] || cr_device !== device[cr_tag] || cr_data !== data[cr_tag])
            miss($sformatf("tag %03h: status %0d device %0d, expected status %0d device %0d, %0d data bits differ",
                           cr_tag, cr_status, cr_device, status[cr_tag], device[cr_tag],
                           $countones(cr_data ^ data[cr_tag])));
        end
      end
    end
  end

  // ===========================================================================
  // Register ring
  // ===========================================================================

  logic [7:0] ring_bytes [3];
  int         ring_count;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_count < 3)
        ring_bytes[ring_count] = ring_out_data;
      ring_count++;
    end
  end

  task automatic ring_access(logic write, logic [6:0] register, logic [7:0] value_in,
                             output logic [7:0] value_out);
    ring_count = 0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = 8'h00;
    @(negedge ring_clk);
    ring_in_data  = {write, register};
    @(negedge ring_clk);
    ring_in_data  = value_in;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    repeat (4) @(negedge ring_clk);
    if (ring_count != 3 || ring_bytes[0] !== 8'h80 || ring_bytes[1] !== {write, register})
      miss($sformatf("frame for register %02h came back as %0d bytes %02h %02h", register,
                     ring_count, ring_bytes[0], ring_bytes[1]));
    value_out = ring_bytes[2];
  endtask

  // Polls STATUS until CFG_BUSY is clear and CFG_DONE set
  task automatic wait_transfer(string what);
    logic [7:0] value;
    int         polls;
    polls = 0;
    do begin
      ring_access(1'b0, ADDR_STATUS, 8'h00, value);
      polls++;
    end while ((value[0] || !value[1]) && polls < POLL_LIMIT);
    if (value[0] || !value[1] || value[2])
      miss($sformatf("%s ended with STATUS %02h", what, value));
  endtask

  // ===========================================================================
  // Bring-up
  // ===========================================================================

  // The ring's reset key (0) and hints (none) stay in force, and only ENABLE
  // is written.
  task automatic bring_up();
    logic [7:0] value;
    int         waited;

    #0.1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);

    wait_transfer("fetch after reset");
    ring_access(1'b1, ADDR_CONTROL, 8'h03, value);
    wait_transfer("transfer with ENABLE");

    waited = 0;
    while (queue_almost_full !== 1'b0 && waited < FLAG_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= FLAG_TIMEOUT)
      miss($sformatf("queue_almost_full still high %0d cycles after ENABLE", FLAG_TIMEOUT));
  endtask

  // ===========================================================================
  // Scenario
  // ===========================================================================

  // A registered scheduler: the line of cycle n is decided on the flag of
  // cycle n-1. After it first sees the flag high it sends the scenario's
  // allowance of lines, then waits until it sees the flag low.
  task automatic send_lines(int first, int last, int allowed);
    int  next;
    int  since_last;
    int  after_flag;
    bit  flag_previous;

    next = first;
    since_last = 2;
    after_flag = 0;
    flag_previous = queue_almost_full;
    while (next <= last) begin
      @(negedge clk);
      rd_valid = 1'b0;
      if (!flag_previous)
        after_flag = 0;
      if (since_last >= 2 && (!flag_previous || after_flag < allowed)) begin
        rd_valid = 1'b1;
        rd_tag   = 12'(next);
        rd_addr  = address[next];
        rd_rank  = 2'd0;
        rd_data  = raw[next];
        arrival[next] = cycle;
        if (flag_previous)
          after_flag++;
        since_last = 0;
        next++;
      end
      since_last++;
      flag_previous = queue_almost_full;
    end
    @(negedge clk);
    rd_valid = 1'b0;
  endtask

  task automatic run_scenario(int header, int last);
    int failing [FAILING_MAX];
    int failing_count;
    int start;
    int finish;
    int waited;
    int line;
    int rise;
    int low_from;
    int run_first;
    int stream_end;
    int held_to;
    int fall;
    int trial_offer;

    scenario_first = header + 1;
    scenario_last  = last;
    failing_count = 0;
    for (int i = scenario_first; i <= last; i++)
      if (role[i] == ROLE_FAILING && failing_count < FAILING_MAX)
        failing[failing_count++] = i;
    if (failing_count == 0 || role[scenario_first] != ROLE_STREAM) begin
      miss("a scenario needs a failing line behind a stream line");
      return;
    end

    answered = 0;
    start = cycle;
    send_lines(scenario_first, last, int'(allowance[header]));

    waited = 0;
    while (answered < last - header && waited < ANSWER_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (answered < last - header)
      miss($sformatf("%0d of %0d lines answered", answered, last - header));
    repeat (TAIL_CYCLES) @(posedge clk);
    finish = cycle - 1;

    // Stream lines decided inline
    for (int i = scenario_first; i <= last; i++)
      if (role[i] == ROLE_STREAM && offered[i] >= 0 && offered[i] != arrival[i] + INLINE_LATENCY)
        miss($sformatf("tag %03h sent in cycle %0d offered in cycle %0d", 12'(i), arrival[i],
                       offered[i]));

    // One starvation episode for each failing line, in queue order. The
    // count starts again at the final group of the line before, so with the
    // next line queued the flag rises 32 cycles after it fell.
    fall = -1;
    for (int k = 0; k < failing_count; k++) begin
      line = failing[k];
      if (k == 0) begin
        rise = arrival[line] + STARVED_FLAG;
        low_from = start;
      end else begin
        if (fall < 0 || arrival[line] + INLINE_LATENCY > fall) begin
          miss($sformatf("tag %03h was not queued when the flag fell", 12'(line)));
          break;
        end
        rise = fall + RESTARTED_FLAG;
        low_from = fall;
      end
      if (rise > finish) begin
        miss($sformatf("scenario ended before cycle %0d", rise));
        break;
      end

      for (int n = low_from; n < rise; n++)
        if (flag_at[n] !== 1'b0) begin
          miss($sformatf("flag high in cycle %0d, before tag %03h starved", n, 12'(line)));
          break;
        end
      if (flag_at[rise] !== 1'b1)
        miss($sformatf("flag low in cycle %0d, after tag %03h starved for 32 cycles", rise, 12'(line)));

      // The unbroken run of lines around the rise holds every lane slot from
      // the third cycle of its first line to the fourth cycle of its last.
      // The failing line cannot take one before then, because it is queued
      // or waits behind the line before.
      run_first = -1;
      for (int i = scenario_first; i <= last; i++)
        if (arrival[i] >= 0 && arrival[i] < rise)
          run_first = i;
      if (run_first < 0) begin
        miss($sformatf("no line sent before cycle %0d", rise));
        break;
      end
      stream_end = arrival[run_first];
      for (int i = run_first + 1; i <= last && arrival[i] == stream_end + 2; i++)
        stream_end = arrival[i];
      while (run_first > scenario_first && arrival[run_first - 1] == arrival[run_first] - 2)
        run_first--;
      if (k == 0 && arrival[run_first] + 3 > arrival[line] + INLINE_LATENCY)
        miss($sformatf("the stream starts too late to starve tag %03h", 12'(line)));
      if (k > 0 && arrival[run_first] + 3 > offered[failing[k - 1]])
        miss($sformatf("the stream resumes too late to starve tag %03h", 12'(line)));

      // No trial group is taken before the run leaves the lanes, and a pass
      // is taken one group a cycle, so the final group is taken in this cycle
      // or later.
      held_to = stream_end + LAST_INLINE_GROUP + GROUPS_PER_PASS * int'(passes[line]);
      for (int n = rise; n <= held_to; n++)
        if (flag_at[n] !== 1'b1) begin
          miss($sformatf("flag low in cycle %0d, before the final trial group could be taken (cycle %0d)",
                         n, held_to));
          break;
        end

      // The final group reaches the compare register 9 edges after it is
      // taken and the line is offered after that, so the flag is low by then.
      fall = -1;
      for (int n = rise; n <= finish && fall < 0; n++)
        if (flag_at[n] === 1'b0)
          fall = n;
      trial_offer = offered[line];
      if (trial_offer >= 0) begin
        if (trial_offer < held_to + GROUP_TO_OFFER)
          miss($sformatf("tag %03h offered in cycle %0d, before its final pass could end", 12'(line),
                         trial_offer));
        if (fall < 0 || fall > trial_offer - GROUP_TO_OFFER + 1)
          miss($sformatf("flag still high in cycle %0d, after the final trial group of tag %03h offered in cycle %0d",
                         trial_offer - GROUP_TO_OFFER + 1, 12'(line), trial_offer));
      end

      $display("STARVATION scenario=%0d tag=%03h sent=%0d passes=%0d lines_after_flag=%0d flag_rose=%0d stream_end=%0d held_to=%0d flag_fell=%0d offered=%0d",
               scenario, 12'(line), arrival[line], passes[line], allowance[header], rise, stream_end,
               held_to, fall, trial_offer);
    end

    if (fall >= 0)
      for (int n = fall; n <= finish; n++)
        if (flag_at[n] !== 1'b0) begin
          miss($sformatf("flag high again in cycle %0d after it fell in cycle %0d", n, fall));
          break;
        end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  string lines_path;
  int    scenarios;
  int    last;

  initial begin
    rst_n         = 1'b1;
    ring_rst_n    = 1'b1;
    rd_valid      = 1'b0;
    rd_tag        = '0;
    rd_addr       = '0;
    rd_rank       = '0;
    rd_data       = '0;
    cr_ready      = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    checking      = 1'b0;
    misses        = 0;
    scenario      = 0;
    scenarios     = 0;

    if (!$value$plusargs("lines=%s", lines_path))
      miss("no +lines= file");
    else
      read_lines(lines_path);

    bring_up();
    checking = 1'b1;

    for (int header = 0; header < line_count; header = last + 1) begin
      last = header;
      while (last + 1 < line_count && role[last + 1] != ROLE_SCENARIO)
        last++;
      if (role[header] != ROLE_SCENARIO) begin
        miss($sformatf("record %0d does not start a scenario", header));
      end else begin
        scenario++;
        run_scenario(header, last);
        scenarios++;
      end
    end

    $display("STARVATION summary scenarios=%0d lines=%0d misses=%0d", scenarios,
             line_count - scenarios, misses);
    $finish(0);
  end

endmodule
