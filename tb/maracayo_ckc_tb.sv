// -----------------------------------------------------------------------------
// maracayo_ckc_tb.sv
// Self-checking top-level testbench
// -----------------------------------------------------------------------------

module maracayo_ckc_tb;

  import ckc_tb_pkg::*;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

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
  // Register map
  // ===========================================================================

  localparam logic [6:0] ADDR_KEY0      = 7'h00;
  localparam logic [6:0] ADDR_KEY1      = 7'h08;
  localparam logic [6:0] ADDR_HINT      = 7'h10;
  localparam logic [6:0] ADDR_THRESHOLD = 7'h14;
  localparam logic [6:0] ADDR_CONTROL   = 7'h15;
  localparam logic [6:0] ADDR_STATUS    = 7'h16;
  localparam logic [6:0] ADDR_CORRECTED = 7'h20;
  localparam logic [6:0] ADDR_POISONED  = 7'h34;
  localparam logic [6:0] ADDR_OVERFLOW  = 7'h36;

  localparam int STATUS_CFG_BUSY    = 0;
  localparam int STATUS_CFG_DONE    = 1;
  localparam int STATUS_CFG_REFUSED = 2;
  localparam int STATUS_SNAP_BUSY   = 3;
  localparam int STATUS_SNAP_DONE   = 4;
  localparam int STATUS_IDLE        = 5;
  localparam int STATUS_GENERATION  = 6;
  localparam int STATUS_OVERFLOW    = 7;

  localparam int THRESHOLD_RESET = 52;
  localparam int LATENCY_LIMIT   = 16;
  // With cr_ready low the return path holds two lines in the output stage and 64
  // in the FIFO. The FIFO is read only when the output stage has room.
  localparam int RETURN_LINES    = 66;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real     period_ns;
  realtime last_clk_edge;
  bit      clk_hold;
  longint  period_ps;
  longint  clk_high_ps;

  initial begin
    clk = 1'b0;
    clk_hold = 1'b0;
    last_clk_edge = 0;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    clk_high_ps = period_ps / 2;
    forever begin
      #((period_ps - clk_high_ps) * 1ps);
      wait (!clk_hold);
      clk = 1'b1;
      last_clk_edge = $realtime;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end

  // Offset from clk so that the two clocks never share an edge at time 0
  initial begin
    ring_clk = 1'b0;
    #1300ps;
    forever #5ns ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Misses and the end of a run
  // ===========================================================================

  longint cycle;
  longint ring_cycle;
  string  test_name;
  string  phase;
  int     misses;
  int     max_misses;
  longint watchdog_cycles;

  function automatic void miss(string text);
    $display("MISS %s cycle %0d (%s): %s", test_name, cycle, phase, text);
    misses++;
  endfunction

  always @(misses)
    if (misses >= max_misses) begin
      $display("BENCH FAIL");
      $error("%0d miss(es) in run %s", misses, test_name);
      $finish;
    end

  task automatic finish_run();
    $display("run %s ended in cycle %0d", test_name, cycle);
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d miss(es) in run %s", misses, test_name);
    end
    $finish;
  endtask

  // ===========================================================================
  // Bench state
  // ===========================================================================

  typedef enum int {POLICY_OBEY, POLICY_IGNORE, POLICY_STOP_AFTER} policy_t;

  typedef struct {
    int         length;
    logic [7:0] bytes [8];
    longint     start;
  } ring_frame_t;

  // Lines by tag, from creation to answer
  line_t  book [int];
  line_t  pending [$];
  int     inline_due [$];
  int     answer_kind [int];
  longint answer_cycle [int];
  longint arrival_of [int];
  int     next_tag;
  int     next_seq;
  int     last_inline_seq;

  // Scheduler and receiver
  policy_t policy;
  int      stop_after;
  int      most_after_rise;
  int      ready_mode;
  bit      latency_checks;
  bit      flag_must_stay_low;
  bit      checks_on;

  // Measurements
  longint flag_rises [$];
  int     max_clean_latency;
  int     transfers;
  longint first_transfer;
  longint last_transfer;
  int     trial_answers_among_inline;

  // Ring registers as written
  logic [63:0] ring_key0;
  logic [63:0] ring_key1;
  logic [4:0]  ring_hint [4];
  bit          ring_enable;
  bit          ring_clear;

  // Configuration in force in the core
  logic [63:0] force_key0;
  logic [63:0] force_key1;
  logic [4:0]  force_hint [4];
  bit          generation;

  // Expected counters
  int tally_corrected [10];
  int tally_poisoned;
  int tally_overflow;
  bit sticky_overflow;

  logic [63:0] key_a0, key_a1;
  logic [63:0] key_b0, key_b1;
  logic [4:0]  default_hints [4];

  // ===========================================================================
  // Edge counters and watchdog
  // ===========================================================================

  int core_reset_edges;
  int ring_reset_edges;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles)
      miss("watchdog expired");
  end

  always @(posedge clk)
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;

  always @(posedge ring_clk)
    ring_reset_edges <= ring_rst_n ? 0 : ring_reset_edges + 1;

  // ===========================================================================
  // Raw read monitor
  // ===========================================================================

  bit    rd_valid_previous;
  bit    flag_previous;
  line_t arrived_line;

  always @(posedge clk) begin
    if (rd_valid) begin
      if (rd_valid_previous)
        miss("bench presented lines in consecutive cycles");
      if (!book.exists(int'(rd_tag))) begin
        miss($sformatf("line with tag %03h at the port has no record", rd_tag));
      end else begin
        arrived_line = book[int'(rd_tag)];
        if (arrived_line.arrived)
          miss($sformatf("tag %03h presented twice", rd_tag));
        arrived_line.arrived = 1'b1;
        arrived_line.arrival = cycle;
        book[int'(rd_tag)] = arrived_line;
        arrival_of[int'(rd_tag)] = cycle;
        if (arrived_line.at_flag_fall && !(flag_previous && !queue_almost_full))
          miss("line meant for the first cycle with queue_almost_full low missed it");
        if (!arrived_line.ignored && !arrived_line.must_drop && arrived_line.verdict.inline_path &&
            (!arrived_line.has_alternative || arrived_line.alternative.inline_path))
          inline_due.push_back(int'(rd_tag));
      end
    end
    rd_valid_previous = rd_valid;
    flag_previous = queue_almost_full;
  end

  // ===========================================================================
  // Corrected read monitor and scoreboard
  // ===========================================================================

  bit     offer_open;
  longint offer_cycle;

  function automatic void take_answer();
    line_t    entry;
    int       tag;
    int       kind;
    int       latency;
    verdict_t matched;
    data_t    difference;

    tag = int'(cr_tag);
    if (!book.exists(tag)) begin
      miss($sformatf("answer with tag %03h matches no outstanding line (status %0d device %0d)",
                     cr_tag, cr_status, cr_device));
      return;
    end
    entry = book[tag];
    if (!entry.arrived)
      miss($sformatf("tag %03h answered before it was presented", cr_tag));
    if (entry.ignored)
      miss($sformatf("tag %03h was presented during a core reset and was answered", cr_tag));
    if (entry.must_drop)
      miss($sformatf("tag %03h should have been dropped by a full return FIFO", cr_tag));

    kind = 0;
    if (cr_status == entry.verdict.status && cr_device == entry.verdict.device &&
        cr_data == entry.verdict.data)
      kind = 1;
    else if (entry.has_alternative && cr_status == entry.alternative.status &&
             cr_device == entry.alternative.device && cr_data == entry.alternative.data)
      kind = 2;
    if (kind == 0) begin
      difference = entry.verdict.data ^ cr_data;
      miss($sformatf("tag %03h presented in cycle %0d: expected status %0d device %0d, seen status %0d device %0d, %0d data bits differ",
                     cr_tag, entry.arrival, entry.verdict.status, entry.verdict.device,
                     cr_status, cr_device, $countones(difference)));
      book.delete(tag);
      return;
    end
    matched = (kind == 1) ? entry.verdict : entry.alternative;

    // Inline lines keep their arrival order
    latency = int'(offer_cycle - entry.arrival);
    if (matched.inline_path) begin
      if (entry.seq <= last_inline_seq)
        miss($sformatf("tag %03h decided inline left out of arrival order", cr_tag));
      last_inline_seq = entry.seq;
      if (latency_checks && latency > LATENCY_LIMIT)
        miss($sformatf("tag %03h decided inline was offered in cycle %0d", cr_tag, latency));
      if (matched.status != STATUS_POISONED && latency > max_clean_latency)
        max_clean_latency = latency;
    end else if (inline_due.size() > 0) begin
      trial_answers_among_inline++;
    end
    foreach (inline_due[i])
      if (inline_due[i] == tag) begin
        inline_due.delete(i);
        break;
      end

    if (cr_status == STATUS_CORRECTED)
      tally_corrected[cr_device]++;
    if (cr_status == STATUS_POISONED)
      tally_poisoned++;
    if (kind == 2 && entry.alternative_overflow) begin
      tally_overflow++;
      sticky_overflow = 1'b1;
    end

    if (transfers == 0)
      first_transfer = cycle;
    last_transfer = cycle;
    transfers++;
    answer_kind[tag] = kind;
    answer_cycle[tag] = cycle;
    book.delete(tag);
  endfunction

  always @(posedge clk) begin
    if (cr_valid && !offer_open) begin
      offer_open = 1'b1;
      offer_cycle = cycle;
    end

    if (checks_on && !rst_n && core_reset_edges >= 3) begin
      if (cr_valid)
        miss("cr_valid high after the third edge of a core reset");
      if (!queue_almost_full)
        miss("queue_almost_full low after the third edge of a core reset");
    end else if (cr_valid && cr_ready && checks_on) begin
      take_answer();
    end

    if (!cr_valid || cr_ready)
      offer_open = 1'b0;

    // A line decided inline that is still missing after cycle 16 is lost or late
    if (latency_checks && inline_due.size() > 0)
      if (book.exists(inline_due[0]))
        if (cycle - book[inline_due[0]].arrival > LATENCY_LIMIT) begin
          miss($sformatf("tag %03h decided inline not offered by cycle %0d",
                         inline_due[0], LATENCY_LIMIT));
          void'(inline_due.pop_front());
        end
  end

  // ===========================================================================
  // Flag monitor
  // ===========================================================================

  bit flag_seen;

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      if (queue_almost_full && !flag_seen)
        flag_rises.push_back(cycle);
      if (flag_must_stay_low && queue_almost_full)
        miss("queue_almost_full high in a phase that must not raise it");
    end
    flag_seen = queue_almost_full;
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  property offer_held;
    @(posedge clk) disable iff (!rst_n || !checks_on)
      (cr_valid && !cr_ready) |=> (cr_valid && $stable(cr_tag) && $stable(cr_status) &&
                                   $stable(cr_device) && $stable(cr_data));
  endproperty

  property status_legal;
    @(posedge clk) disable iff (!checks_on)
      cr_valid |-> (cr_status != 2'd3) &&
                   ((cr_status == STATUS_CORRECTED) ? (cr_device <= 4'd9) : (cr_device == 4'd0));
  endproperty

  property core_known;
    @(posedge clk) disable iff (!checks_on)
      !$isunknown({cr_valid, queue_almost_full}) &&
      (!cr_valid || !$isunknown({cr_tag, cr_status, cr_device}));
  endproperty

  property ring_known;
    @(posedge ring_clk) disable iff (!checks_on)
      !$isunknown(ring_out_valid) && (!ring_out_valid || !$isunknown(ring_out_data));
  endproperty

  assert property (offer_held)
    else miss("cr_* changed while an offer waited for cr_ready");
  assert property (status_legal)
    else miss($sformatf("illegal cr_status %0d with cr_device %0d", cr_status, cr_device));
  assert property (core_known)
    else miss("unknown value on cr_valid, queue_almost_full or an offered line's control");
  assert property (ring_known)
    else miss("unknown value on ring_out_valid or a returned byte");

  // ===========================================================================
  // Ring monitor
  // ===========================================================================

  ring_frame_t ring_returned [$];
  ring_frame_t ring_current;
  bit          ring_out_previous;
  bit          ring_in_previous;
  longint      ring_header_cycle;
  event        ring_header_event;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_in_valid && !ring_in_previous)
      ring_header_cycle = ring_cycle;
    ring_in_previous = ring_in_valid;

    if (checks_on && !ring_rst_n && ring_reset_edges >= 3 && ring_out_valid)
      miss("ring_out_valid high after the third edge of a ring reset");

    if (ring_out_valid) begin
      if (!ring_out_previous) begin
        ring_current.length = 0;
        ring_current.start = ring_cycle;
      end
      if (ring_current.length < 8)
        ring_current.bytes[ring_current.length] = ring_out_data;
      ring_current.length++;
    end else if (ring_out_previous) begin
      ring_returned.push_back(ring_current);
    end
    ring_out_previous = ring_out_valid;
  end

  // ===========================================================================
  // Line driver
  // ===========================================================================

  // Inputs change at the falling edge, because delayed assignments in an initial
  // block are not delayed in every simulator. A registered scheduler is modelled,
  // so the decision for cycle c uses the flag of cycle c-1.
  int    since_last;
  int    sent_since_rise;
  bit    flag_last_cycle;
  bit    driver_flag;
  bit    driver_flag_previous;
  bit    driver_go;
  line_t driven;

  initial begin
    rd_valid = 1'b0;
    rd_tag   = '0;
    rd_addr  = '0;
    rd_rank  = '0;
    rd_data  = '0;
    since_last = 1000;
    sent_since_rise = 0;
    flag_last_cycle = 1'b1;
    driver_flag_previous = 1'b0;
    forever begin
      @(negedge clk);
      driver_flag = flag_last_cycle;
      flag_last_cycle = queue_almost_full;
      if (driver_flag && !driver_flag_previous)
        sent_since_rise = 0;
      driver_flag_previous = driver_flag;
      since_last++;
      rd_valid = 1'b0;

      driver_go = 1'b0;
      if (pending.size() > 0) begin
        if (pending[0].at_flag_fall) begin
          if (!queue_almost_full) begin
            if (!driver_flag)
              miss("queue_almost_full was already low before the first read after reset");
            driver_go = 1'b1;
          end
        end else if (since_last >= pending[0].gap) begin
          case (policy)
            POLICY_IGNORE:     driver_go = 1'b1;
            POLICY_OBEY:       driver_go = !driver_flag;
            POLICY_STOP_AFTER: driver_go = !driver_flag || sent_since_rise < stop_after;
            default:           driver_go = 1'b0;
          endcase
        end
      end

      if (driver_go) begin
        driven = pending.pop_front();
        rd_valid = 1'b1;
        rd_tag   = driven.tag;
        rd_addr  = driven.address;
        rd_rank  = driven.rank;
        rd_data  = driven.raw;
        since_last = 0;
        if (driver_flag) begin
          sent_since_rise++;
          if (sent_since_rise > most_after_rise)
            most_after_rise = sent_since_rise;
        end
      end
    end
  end

  // ===========================================================================
  // Receiver
  // ===========================================================================

  int stall_left;
  int stall_choice;

  initial begin
    cr_ready = 1'b1;
    stall_left = 0;
    forever begin
      @(negedge clk);
      case (ready_mode)
        0: cr_ready = 1'b1;
        1: begin
          if (stall_left == 0) begin
            stall_choice = $urandom_range(0, 999);
            if (stall_choice < 6)
              stall_left = $urandom_range(20, 160);
            else if (stall_choice < 250)
              stall_left = $urandom_range(1, 3);
          end
          cr_ready = (stall_left == 0);
          if (stall_left > 0)
            stall_left--;
        end
        default: cr_ready = 1'b0;
      endcase
    end
  end

  // ===========================================================================
  // Ring server
  // ===========================================================================

  // One process drives every frame, so the frame code exists once. It checks a
  // served access itself and leaves other frames to their sender.
  typedef struct {
    logic [7:0] header;
    logic [7:0] command;
    logic [7:0] data;
    int         length;
    bit         served;
    int         reply_rule;
  } ring_request_t;

  localparam int REPLY_NONE   = 0;
  localparam int REPLY_NEEDED = 1;
  localparam int REPLY_EITHER = 2;

  ring_request_t ring_requests [$];
  ring_request_t ring_request;
  int            ring_posted;
  int            ring_served;
  ring_frame_t   ring_reply;
  bit            ring_reply_got;
  longint        ring_sent_header;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    forever begin
      wait (ring_posted > ring_served);
      ring_request = ring_requests.pop_front();
      if (ring_returned.size() > 0) begin
        miss("frame on the ring that the bench did not send");
        ring_returned.delete();
      end

      @(negedge ring_clk);
      -> ring_header_event;
      for (int i = 0; i < ring_request.length; i++) begin
        ring_in_valid = 1'b1;
        ring_in_data  = (i == 0) ? ring_request.header :
                        (i == 1) ? ring_request.command :
                        (i == 2) ? ring_request.data : 8'(8'hA0 + i);
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b0;
      ring_in_data  = 8'h00;
      ring_sent_header = ring_header_cycle;

      ring_reply_got = 1'b0;
      for (int i = 0; i < 10 && !ring_reply_got; i++) begin
        @(negedge ring_clk);
        if (ring_returned.size() > 0) begin
          ring_reply = ring_returned.pop_front();
          ring_reply_got = 1'b1;
        end
      end

      if (ring_request.reply_rule == REPLY_NEEDED && !ring_reply_got)
        miss($sformatf("no frame returned for command %02h", ring_request.command));
      if (ring_request.reply_rule == REPLY_NONE && ring_reply_got)
        miss("frame returned by a node held in ring reset");
      if (ring_reply_got && ring_reply.start != ring_sent_header + 1)
        miss($sformatf("frame returned %0d ring cycles after its header",
                       ring_reply.start - ring_sent_header));
      if (ring_request.served && ring_reply_got &&
          (ring_reply.length != 3 || ring_reply.bytes[0] != 8'h80 ||
           ring_reply.bytes[1] != ring_request.command ||
           (ring_request.command[7] && ring_reply.bytes[2] != ring_request.data)))
        miss($sformatf("command %02h returned %0d bytes %02h %02h %02h", ring_request.command,
                       ring_reply.length, ring_reply.bytes[0], ring_reply.bytes[1],
                       ring_reply.bytes[2]));
      ring_served++;
    end
  end

  task automatic ring_frame(logic [7:0] header, logic [7:0] command, logic [7:0] data,
                            int length, bit served, int reply_rule, output ring_frame_t reply);
    int ticket;
    ticket = ring_posted;
    ring_requests.push_back('{header, command, data, length, served, reply_rule});
    ring_posted++;
    wait (ring_served > ticket);
    reply = ring_reply;
  endtask

  task automatic ring_read(logic [6:0] address, output logic [7:0] value);
    ring_frame_t reply;
    ring_frame(8'h00, {1'b0, address}, 8'h00, 3, 1'b1, REPLY_NEEDED, reply);
    value = reply.bytes[2];
  endtask

  task automatic ring_write(logic [6:0] address, logic [7:0] data);
    ring_frame_t reply;
    ring_frame(8'h00, {1'b1, address}, data, 3, 1'b1, REPLY_NEEDED, reply);
  endtask

  task automatic ring_expect(logic [6:0] address, logic [7:0] expected, string what,
                             logic [7:0] mask = 8'hFF);
    logic [7:0] value;
    ring_read(address, value);
    if ((value & mask) != (expected & mask))
      miss($sformatf("%s: address %02h reads %02h, expected %02h under mask %02h",
                     what, address, value, expected, mask));
  endtask

  // Frame that the node forwards without serving it
  task automatic ring_forwarded(logic [7:0] header, logic [7:0] command, logic [7:0] data,
                                int length, logic [7:0] header_back, logic [7:0] data_back);
    ring_frame_t reply;
    ring_frame(header, command, data, length, 1'b0, REPLY_NEEDED, reply);
    if (reply.length != length || reply.bytes[0] != header_back || reply.bytes[1] != command ||
        (length >= 3 && reply.bytes[2] != data_back) ||
        (length >= 4 && reply.bytes[3] != 8'hA3))
      miss($sformatf("frame %02h %02h %02h of %0d bytes came back as %0d bytes %02h %02h %02h",
                     header, command, data, length, reply.length, reply.bytes[0],
                     reply.bytes[1], reply.bytes[2]));
  endtask

  task automatic ring_unanswered(logic [6:0] address, logic [7:0] data);
    ring_frame_t reply;
    ring_frame(8'h00, {1'b1, address}, data, 3, 1'b0, REPLY_NONE, reply);
  endtask

  // ===========================================================================
  // Lines
  // ===========================================================================

  function automatic int allocate_tag();
    int tag;
    for (int i = 0; i < 4096; i++) begin
      tag = next_tag;
      next_tag = (next_tag + 1) % 4096;
      if (!book.exists(tag))
        return tag;
    end
    miss("no free tag");
    return 0;
  endfunction

  function automatic line_t keyed_line(int kind, int rank, int device_a, int device_b,
                                       logic [63:0] k0, logic [63:0] k1);
    line_choice_t choice;
    line_t        line;
    choice = '{kind, rank, device_a, device_b};
    line = make_line(choice, k0, k1, force_hint[rank], force_key0, force_key1);
    line.tag = 12'(allocate_tag());
    book[int'(line.tag)] = line;
    if (k0 == force_key0 && k1 == force_key1 &&
        !verdict_fits(choice, hinted_device(force_hint[rank]), line.verdict))
      miss($sformatf("reference: kind %0d rank %0d devices %0d %0d gives status %0d device %0d",
                     kind, rank, device_a, device_b, line.verdict.status, line.verdict.device));
    return line;
  endfunction

  function automatic line_t new_line(int kind, int rank, int device_a = 0, int device_b = 0);
    return keyed_line(kind, rank, device_a, device_b, force_key0, force_key1);
  endfunction

  function automatic line_t mix_line(int mix);
    line_choice_t choice;
    choice = pick_line(mix, force_hint);
    return new_line(choice.kind, choice.rank, choice.device_a, choice.device_b);
  endfunction

  task automatic send(line_t line, int gap = 2);
    line.gap = gap;
    line.seq = next_seq++;
    book[int'(line.tag)] = line;
    pending.push_back(line);
  endtask

  task automatic send_mix(int count, int mix, int gap_low = 2, int gap_high = 2);
    for (int i = 0; i < count; i++)
      send(mix_line(mix), $urandom_range(gap_low, gap_high));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int outstanding();
    int count;
    count = 0;
    foreach (book[tag])
      if (!book[tag].must_drop && !book[tag].ignored)
        count++;
    return count;
  endfunction

  task automatic drain(int limit = 30000);
    int waited;
    waited = 0;
    while ((pending.size() > 0 || outstanding() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      foreach (book[tag])
        if (!book[tag].must_drop && !book[tag].ignored) begin
          miss($sformatf("tag %03h presented in cycle %0d never answered", tag, book[tag].arrival));
          break;
        end
      miss($sformatf("%0d lines outstanding after %0d cycles", outstanding(), limit));
    end
    if (inline_due.size() > 0)
      miss("inline lines still due after the drain");
  endtask

  task automatic wait_flag(bit level, int limit = 4000);
    int waited;
    waited = 0;
    while (queue_almost_full !== level && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      miss($sformatf("queue_almost_full did not go to %0d within %0d cycles", level, limit));
  endtask

  // One clean line is sent under each key. Exactly one may come back clean and
  // the other poisoned, and the task returns 1 when key B is in force.
  task automatic probe_keys(output bit b_in_force);
    line_t   under_a;
    line_t   under_b;
    policy_t saved;
    saved = policy;
    policy = POLICY_IGNORE;
    under_a = keyed_line(KIND_CLEAN, 0, 0, 0, key_a0, key_a1);
    under_b = keyed_line(KIND_CLEAN, 0, 0, 0, key_b0, key_b1);
    under_a.verdict = make_verdict(STATUS_CLEAN, 4'd0, 1'b1, data_of(under_a.raw));
    under_b.verdict = make_verdict(STATUS_CLEAN, 4'd0, 1'b1, data_of(under_b.raw));
    under_a.has_alternative = 1'b1;
    under_b.has_alternative = 1'b1;
    send(under_a, 3);
    send(under_b, 3);
    drain();
    policy = saved;
    b_in_force = (answer_kind[int'(under_b.tag)] == 1);
    if ((answer_kind[int'(under_a.tag)] == 1) == b_in_force)
      miss($sformatf("probe lines under keys A and B came back %s",
                     b_in_force ? "both clean" : "both poisoned"));
  endtask

  // ===========================================================================
  // Configuration, snapshot and counters
  // ===========================================================================

  task automatic write_key(logic [63:0] k0, logic [63:0] k1);
    for (int n = 0; n < 16; n++)
      ring_write(ADDR_KEY0 + 7'(n), (n < 8) ? k0[8*n +: 8] : k1[8*(n-8) +: 8]);
    ring_key0 = k0;
    ring_key1 = k1;
  endtask

  task automatic write_hints(logic [4:0] hints [4]);
    for (int r = 0; r < 4; r++)
      ring_write(ADDR_HINT + 7'(r), {3'b000, hints[r]});
    ring_hint = hints;
  endtask

  task automatic write_threshold(int value);
    ring_write(ADDR_THRESHOLD, 8'(value));
  endtask

  task automatic write_control(bit enable, bit apply_bit, bit snapshot_bit, bit clear);
    ring_write(ADDR_CONTROL, {4'b0000, clear, snapshot_bit, apply_bit, enable});
    ring_enable = enable;
    ring_clear  = clear;
  endtask

  task automatic read_status(output logic [7:0] status);
    ring_read(ADDR_STATUS, status);
  endtask

  task automatic wait_transfer(output logic [7:0] status);
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_CFG_BUSY] && polls < 100);
    if (status[STATUS_CFG_BUSY])
      miss("CFG_BUSY still high after 100 polls");
  endtask

  task automatic loaded(bit fetch);
    force_key0 = ring_key0;
    force_key1 = ring_key1;
    force_hint = ring_hint;
    generation = fetch ? 1'b1 : ~generation;
    if (ring_clear) begin
      tally_corrected = '{default: 0};
      tally_poisoned  = 0;
      tally_overflow  = 0;
      sticky_overflow = 1'b0;
    end
    ring_clear = 1'b0;
  endtask

  task automatic apply(bit enable, bit clear = 1'b0, bit refusal = 1'b0);
    logic [7:0] status;
    write_control(enable, 1'b1, 1'b0, clear);
    wait_transfer(status);
    if (!status[STATUS_CFG_DONE] || status[STATUS_CFG_REFUSED] != refusal)
      miss($sformatf("transfer ended with STATUS %02h, expected %s", status,
                     refusal ? "refused" : "applied"));
    if (!status[STATUS_CFG_REFUSED])
      loaded(1'b0);
    ring_clear = 1'b0;
    ring_expect(ADDR_CONTROL, {7'b0, ring_enable}, "CONTROL after a transfer");
  endtask

  // The transfer that a core reset starts by itself
  task automatic wait_fetch();
    logic [7:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while ((status[STATUS_CFG_BUSY] || !status[STATUS_CFG_DONE]) && polls < 100);
    if (status[STATUS_CFG_BUSY] || !status[STATUS_CFG_DONE] || status[STATUS_CFG_REFUSED])
      miss($sformatf("fetch after a core reset ended with STATUS %02h", status));
  endtask

  task automatic wait_snapshot(output logic [7:0] status);
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_SNAP_BUSY] && polls < 100);
    if (status[STATUS_SNAP_BUSY] || !status[STATUS_SNAP_DONE])
      miss($sformatf("snapshot ended with STATUS %02h", status));
  endtask

  task automatic snapshot(output logic [7:0] status);
    write_control(ring_enable, 1'b0, 1'b1, ring_clear);
    wait_snapshot(status);
  endtask

  task automatic expect_counters(int corrected [10], int poisoned, int overflow, string what);
    logic [7:0] low;
    logic [7:0] high;
    int         expected;
    for (int n = 0; n < 12; n++) begin
      ring_read(ADDR_CORRECTED + 7'(2*n), low);
      ring_read(ADDR_CORRECTED + 7'(2*n + 1), high);
      expected = (n < 10) ? corrected[n] : (n == 10) ? poisoned : overflow;
      if (int'({high, low}) != expected)
        miss($sformatf("%s: counter at %02h reads %0d, expected %0d", what,
                       ADDR_CORRECTED + 7'(2*n), {high, low}, expected));
    end
  endtask

  // Snapshot of a drained core, compared with everything it copies
  task automatic check_counters(string what);
    logic [7:0] status;
    snapshot(status);
    if (!status[STATUS_IDLE])
      miss($sformatf("%s: IDLE clear with no line in the core", what));
    if (status[STATUS_GENERATION] != generation)
      miss($sformatf("%s: GENERATION %0d, expected %0d", what, status[STATUS_GENERATION], generation));
    if (status[STATUS_OVERFLOW] != sticky_overflow)
      miss($sformatf("%s: OVERFLOW bit %0d, expected %0d", what, status[STATUS_OVERFLOW], sticky_overflow));
    expect_counters(tally_corrected, tally_poisoned, tally_overflow, what);
  endtask

  // Every register at its reset value, STATUS aside
  task automatic expect_reset_registers(logic [7:0] status, string what);
    logic [6:0] address;
    logic [7:0] value;
    for (int n = 0; n < 56; n++) begin
      address = 7'(n);
      ring_read(address, value);
      if (address == ADDR_THRESHOLD ? value != 8'(THRESHOLD_RESET) :
          address == ADDR_STATUS    ? value != status : value != 8'h00)
        miss($sformatf("%s: address %02h reads %02h", what, address, value));
    end
    ring_expect(7'h55, 8'h00, "unused address");
    ring_expect(7'h7F, 8'h00, "unused address");
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic ring_model_reset();
    ring_key0      = '0;
    ring_key1      = '0;
    ring_hint      = '{default: '0};
    ring_enable    = 1'b0;
    ring_clear     = 1'b0;
  endtask

  // The fall is kept 100 ps clear of a clk edge, so that the edges after it are
  // counted the same way by the bench and the synchronizer.
  task automatic core_reset_begin();
    if ($realtime - last_clk_edge < 100ps || last_clk_edge + period_ps * 1ps - $realtime < 100ps)
      #200ps;
    rst_n = 1'b0;
    pending.delete();
    latency_checks = 1'b0;
  endtask

  // Lines still in the core at the release were discarded by the reset
  task automatic core_reset_end();
    rst_n = 1'b1;
    book.delete();
    inline_due.delete();
    tally_corrected = '{default: 0};
    tally_poisoned  = 0;
    tally_overflow  = 0;
    sticky_overflow = 1'b0;
    generation      = 1'b0;
    force_key0      = '0;
    force_key1      = '0;
    force_hint      = '{default: '0};
  endtask

  // The release lands 3 ns after a ring edge, and the next frame's header falls
  // in the fourth cycle after it, the one that begins at the fourth edge.
  task automatic ring_release();
    @(posedge ring_clk);
    #3ns;
    ring_rst_n = 1'b1;
    ring_model_reset();
    repeat (4) @(posedge ring_clk);
    ring_returned.delete();
  endtask

  // Reset pulled at an offset from the edge at which the next frame's write
  // takes effect, the fourth edge after its header
  task automatic reset_at_effect(bit core, int offset_ps);
    @(ring_header_event);
    repeat (3) @(posedge ring_clk);
    #((10000 + offset_ps) * 1ps);
    if (core)
      core_reset_begin();
    else
      ring_rst_n = 1'b0;
  endtask

  // Ring reset while the next frame's command byte is on the wire
  task automatic ring_reset_in_frame();
    @(ring_header_event);
    @(posedge ring_clk);
    #2ns;
    ring_rst_n = 1'b0;
  endtask

  // Ring reset pulled a third of a period after the clk edge that lies the
  // given number of edges past the first sampling of the next frame's transfer
  // request. The request rises at the fifth ring edge after the header. The
  // reset is high in the core from the second clk edge after the fall.
  task automatic ring_reset_at_sample(int edges, output longint seen);
    @(ring_header_event);
    repeat (5) @(posedge ring_clk);
    @(posedge clk);
    repeat (edges) @(posedge clk);
    #((period_ps / 3) * 1ps);
    ring_rst_n = 1'b0;
    seen = cycle + 2;
  endtask

  // First cycle after the next frame's header with queue_almost_full low
  task automatic flag_fall_after_header(int limit, output longint fall);
    fall = -1;
    @(ring_header_event);
    repeat (limit) begin
      @(negedge clk);
      if (!queue_almost_full && fall < 0)
        fall = cycle;
    end
  endtask

  // The first line after a core reset goes out in the first cycle with the flag
  // low and is decoded with the ring's registers, which the fetch brings.
  task automatic core_release();
    line_t first;
    #((period_ps / 3) * 1ps);
    core_reset_end();
    loaded(1'b1);
    first = new_line(KIND_FAIL, 1, hinted_device(force_hint[1]) < 0 ? 9 : hinted_device(force_hint[1]));
    first.at_flag_fall = 1'b1;
    send(first);
    wait_fetch();
    wait_flag(1'b0);
    drain();
    latency_checks = 1'b1;
  endtask

  // Release both resets, configure, and wait for the flag to fall
  task automatic bring_up(logic [63:0] k0, logic [63:0] k1, logic [4:0] hints [4]);
    phase = "bring-up";
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_model_reset();
    repeat (4) @(posedge ring_clk);
    @(posedge clk);
    #((period_ps / 3) * 1ps);
    core_reset_end();
    checks_on = 1'b1;
    ring_release();
    ring_expect(ADDR_THRESHOLD, 8'(THRESHOLD_RESET), "THRESHOLD in the first frame after reset");
    wait_fetch();
    loaded(1'b1);
    if (k0 != '0 || k1 != '0) begin
      write_key(k0, k1);
      write_hints(hints);
      apply(1'b1);
      wait_flag(1'b0);
    end
  endtask

  // ===========================================================================
  // Workload run
  // ===========================================================================

  task automatic run_workload();
    real interval;
    bring_up(key_a0, key_a1, default_hints);

    phase = "workload";
    latency_checks = 1'b1;
    flag_must_stay_low = 1'b1;
    max_clean_latency = 0;
    transfers = 0;
    send_mix(2400, MIX_INLINE);
    drain();
    flag_must_stay_low = 1'b0;

    interval = real'(last_transfer - first_transfer) / real'(transfers - 1);
    $display("FIGURE line_interval_cycles %0.3f", interval);
    $display("FIGURE max_latency_cycles %0d", max_clean_latency);
    if (transfers != 2400)
      miss($sformatf("%0d lines returned of 2400", transfers));
    if (interval > 2.0)
      miss($sformatf("mean output interval %0.3f cycles exceeds 2.0", interval));
    if (max_clean_latency > LATENCY_LIMIT)
      miss($sformatf("longest clean or hinted latency %0d cycles", max_clean_latency));

    phase = "workload counters";
    check_counters("after the workload");
  endtask

  // ===========================================================================
  // Every device, with and without hints
  // ===========================================================================

  task automatic run_devices();
    logic [4:0] hints [4];
    bring_up(key_a0, key_a1, default_hints);
    latency_checks = 1'b1;

    // Devices 0 to 8 hinted in three sets, then 9 and two devices above 9
    for (int set = 0; set < 4; set++) begin
      phase = $sformatf("hint set %0d", set);
      hints[0] = (set == 1) ? 5'b0_0101 : 5'b0_0000;
      for (int r = 1; r < 4; r++)
        hints[r] = (set < 3) ? {1'b1, 4'(3*set + r - 1)} :
                               {1'b1, 4'((r == 1) ? 9 : (r == 2) ? 12 : 15)};
      write_hints(hints);
      apply(1'b1);

      for (int rank = 0; rank < 4; rank++) begin
        send(new_line(KIND_CLEAN, rank), 4);
        for (int device = 0; device < 10; device++)
          send(new_line(KIND_FAIL, rank, device), $urandom_range(2, 5));
        send(new_line(KIND_MAC_ONLY, rank, $urandom_range(0, 7)), 3);
        send(new_line(KIND_DOUBLE, rank, $urandom_range(0, 4), $urandom_range(5, 9)), 3);
        send(new_line(KIND_CLEAN, rank), 2);
      end
      drain();
    end

    // Back-to-back failing lines whose devices are 4 to 8
    phase = "back-to-back trials";
    for (int round = 0; round < 4; round++)
      for (int device = 4; device <= 8; device++)
        send(new_line(KIND_FAIL, 0, device), 2);
    drain();
    for (int device = 4; device <= 8; device++) begin
      send(new_line(KIND_FAIL, 0, device), 2);
      send(new_line(KIND_CLEAN, 0), 2);
    end
    drain();

    phase = "device counters";
    check_counters("after every device");
  endtask

  // ===========================================================================
  // Trials among clean traffic
  // ===========================================================================

  task automatic send_pattern(int gaps [6], int blocks);
    for (int block = 0; block < blocks; block++)
      for (int i = 0; i < 6; i++)
        send(mix_line((i == 0 && block % 3 == 0) ? MIX_FAILING : MIX_INLINE), gaps[i]);
  endtask

  task automatic run_trials();
    int gaps [6];
    bring_up(key_a0, key_a1, default_hints);
    latency_checks = 1'b1;
    max_clean_latency = 0;
    trial_answers_among_inline = 0;

    phase = "random gaps";
    for (int i = 0; i < 500; i++)
      send(mix_line(($urandom_range(0, 99) < 8) ? MIX_FAILING : MIX_ALL), $urandom_range(2, 4));
    drain();

    // Blocks of 15 cycles with arrivals 0, 2, 5, 8, 10, 13, then 0, 3, 5, 8, 10, 13
    phase = "arrivals 0 2 5 8 10 13";
    gaps = '{2, 2, 3, 3, 2, 3};
    send_pattern(gaps, 60);
    drain();

    phase = "arrivals 0 3 5 8 10 13";
    gaps = '{2, 3, 2, 3, 2, 3};
    send_pattern(gaps, 60);
    drain();

    $display("longest clean or hinted latency with trials running: %0d cycles", max_clean_latency);
    if (trial_answers_among_inline < 20)
      miss($sformatf("only %0d trial lines returned while inline lines were in flight",
                     trial_answers_among_inline));

    phase = "trial counters";
    check_counters("after trials among clean traffic");
  endtask

  // ===========================================================================
  // Starvation of the trial queue
  // ===========================================================================

  // One failing line in a full-rate stream. With 4 lanes the flag must rise by
  // cycle 46 of the failing line, or 35 cycles after the stream takes every lane
  // slot if that is later. With 5 lanes trials never starve, and the line must
  // instead return while the stream still runs.
  task automatic starve(int lead, int device, int gap_after, int trailing);
    line_t  failing;
    line_t  first_after;
    line_t  last;
    longint arrival_failing;
    longint arrival_after;
    longint returned;
    longint rise;
    longint bound;

    flag_rises.delete();
    for (int i = 0; i < lead; i++)
      send(new_line(KIND_CLEAN, 0), 2);
    failing = new_line(KIND_FAIL, 0, device);
    send(failing, 2);
    first_after = new_line(KIND_CLEAN, 0);
    send(first_after, gap_after);
    for (int i = 1; i < trailing; i++) begin
      last = mix_line(MIX_INLINE);
      send(last, 2);
    end
    drain();

    arrival_failing = arrival_of[int'(failing.tag)];
    arrival_after   = arrival_of[int'(first_after.tag)];
    returned        = answer_cycle[int'(failing.tag)];
    rise = -1;
    foreach (flag_rises[i])
      if (rise < 0 && flag_rises[i] > arrival_failing)
        rise = flag_rises[i];
    $display("starvation: failing line at %0d, stream from %0d, flag rose at %0d, line returned at %0d",
             arrival_failing, arrival_after, rise, returned);

    bound = (arrival_failing + 46 > arrival_after + 35) ? arrival_failing + 46 : arrival_after + 35;
    if (rise < 0) begin
      if (returned > arrival_of[int'(last.tag)])
        miss("failing line waited for the end of the stream and the flag never rose");
    end else begin
      if (rise < arrival_failing + 14)
        miss("queue_almost_full rose before the failing line's verdict");
      if (rise > bound)
        miss($sformatf("queue_almost_full rose in cycle %0d, later than cycle %0d", rise, bound));
      if (returned > rise + 400)
        miss("failing line not back within 400 cycles of the flag");
    end
  endtask

  task automatic run_starvation();
    int gaps [3];
    bring_up(key_a0, key_a1, default_hints);
    latency_checks = 1'b1;
    policy = POLICY_OBEY;

    phase = "failing line in a full-rate stream";
    for (int i = 0; i < 3; i++)
      starve(30, $urandom_range(0, 7), 2, 250);

    // Device 7 keeps passes to issue when the stream starts
    gaps = '{16, 20, 26};
    foreach (gaps[i]) begin
      phase = $sformatf("failing line in the trial register, stream after %0d cycles", gaps[i]);
      starve(0, 7, gaps[i], 200);
    end

    phase = "starvation counters";
    check_counters("after starvation");
  endtask

  // ===========================================================================
  // Core reset alone
  // ===========================================================================

  task automatic run_core_reset();
    line_t      line;
    int         saved_corrected [10];
    int         saved_poisoned;
    int         saved_overflow;

    bring_up(key_a0, key_a1, default_hints);
    latency_checks = 1'b1;

    // Core reset in traffic
    phase = "core reset in traffic";
    send_mix(400, MIX_ALL, 2, 3);
    wait_cycles(400);
    core_reset_begin();
    wait_cycles(8);
    policy = POLICY_IGNORE;
    for (int i = 0; i < 3; i++) begin
      line = mix_line(MIX_INLINE);
      line.ignored = 1'b1;
      send(line, 3);
    end
    wait_cycles(40);
    ring_expect(ADDR_STATUS, 8'h02, "STATUS during a core reset", 8'h1F);
    policy = POLICY_OBEY;
    core_release();
    send_mix(150, MIX_ALL, 2, 3);
    drain();
    check_counters("after a core reset in traffic");

    // Key write cut by a core reset, then fetched with CLEAR
    phase = "core reset during a key write";
    apply(1'b0);
    write_key(key_b0, key_b1);
    fork
      write_control(1'b1, 1'b1, 1'b0, 1'b1);
      reset_at_effect(1'b1, -500);
    join
    repeat (6) @(posedge ring_clk);
    ring_expect(ADDR_STATUS, 8'h10, "STATUS after a core reset cut a transfer", 8'h1F);
    ring_expect(ADDR_CONTROL, 8'h09, "CONTROL keeps CLEAR after a cut transfer");

    // APPLY and SNAPSHOT do nothing while the core reset lasts
    write_control(1'b1, 1'b1, 1'b1, 1'b1);
    repeat (6) @(posedge ring_clk);
    ring_expect(ADDR_STATUS, 8'h10, "STATUS after APPLY and SNAPSHOT in a core reset", 8'h1F);
    core_release();
    ring_expect(ADDR_CONTROL, 8'h01, "CONTROL after the fetch took CLEAR");
    send(keyed_line(KIND_CLEAN, 2, 0, 0, key_a0, key_a1), 2);
    send_mix(100, MIX_ALL, 2, 3);
    drain();
    check_counters("after a core reset cut a key write");

    // Snapshot cut by a core reset
    phase = "core reset during a snapshot";
    send_mix(60, MIX_ALL, 2, 3);
    drain();
    check_counters("before the snapshot is cut");
    saved_corrected = tally_corrected;
    saved_poisoned  = tally_poisoned;
    saved_overflow  = tally_overflow;
    send_mix(60, MIX_ALL, 2, 3);
    drain();
    fork
      write_control(1'b1, 1'b0, 1'b1, 1'b0);
      reset_at_effect(1'b1, -500);
    join
    repeat (6) @(posedge ring_clk);
    ring_expect(ADDR_STATUS, 8'h02, "STATUS after a core reset cut a snapshot", 8'h1F);
    expect_counters(saved_corrected, saved_poisoned, saved_overflow, "copies kept after a cut snapshot");
    core_release();
    send_mix(120, MIX_ALL, 2, 3);
    drain();
    check_counters("after a core reset cut a snapshot");
  endtask

  // ===========================================================================
  // Ring reset alone
  // ===========================================================================

  task automatic run_ring_reset();
    bit         b_in_force;
    bit         generation_before;
    int         zero_counts [10];
    int         offsets [4];
    int         loads;
    longint     reset_seen;
    longint     flag_fall;
    ring_frame_t cut_reply;

    zero_counts = '{default: 0};
    bring_up(key_a0, key_a1, default_hints);
    latency_checks = 1'b1;

    // Ring reset in traffic
    phase = "ring reset in traffic";
    flag_must_stay_low = 1'b1;
    send_mix(600, MIX_INLINE);
    wait_cycles(200);
    fork
      ring_frame(8'h00, {1'b1, ADDR_HINT}, 8'h15, 3, 1'b0, REPLY_EITHER, cut_reply);
      ring_reset_in_frame();
    join
    repeat (3) @(posedge ring_clk);
    ring_returned.delete();
    ring_unanswered(ADDR_HINT + 7'd1, 8'h17);
    ring_release();
    ring_expect(ADDR_HINT, 8'h00, "HINT0 in the first frame after a ring reset");
    expect_reset_registers(8'h00, "after a ring reset in traffic");
    drain();
    flag_must_stay_low = 1'b0;
    check_counters("after a ring reset in traffic");

    // Key write cut inside its APPLY frame
    phase = "ring reset inside an APPLY frame";
    write_key(key_a0, key_a1);
    write_hints(default_hints);
    apply(1'b0);
    write_key(key_b0, key_b1);
    fork
      ring_frame(8'h00, {1'b1, ADDR_CONTROL}, 8'h03, 3, 1'b0, REPLY_EITHER, cut_reply);
      ring_reset_in_frame();
    join
    repeat (3) @(posedge ring_clk);
    ring_returned.delete();
    ring_release();
    ring_expect(ADDR_STATUS, 8'h00, "STATUS after a ring reset");
    wait_cycles(30);
    probe_keys(b_in_force);
    if (b_in_force || !queue_almost_full)
      miss("a key write cut inside its frame was applied");
    check_counters("after a ring reset inside an APPLY frame");

    // A transfer cut after its APPLY leaves the core wholly old or wholly new.
    // Each pass starts from key A in force with ENABLE clear.
    offsets = '{6000, 12000, 20000, 30000};
    foreach (offsets[i]) begin
      phase = $sformatf("ring reset %0d ns after an APPLY", offsets[i] / 1000);
      write_key(key_b0, key_b1);
      write_hints(default_hints);
      generation_before = generation;
      fork
        write_control(1'b1, 1'b1, 1'b0, 1'b0);
        reset_at_effect(1'b0, offsets[i]);
      join
      repeat (4) @(posedge ring_clk);
      ring_release();
      ring_expect(ADDR_STATUS, 8'h00, "STATUS after a ring reset cut a transfer");
      wait_cycles(30);
      probe_keys(b_in_force);
      if (b_in_force == queue_almost_full)
        miss("key and ENABLE of one transfer were not loaded together");
      if (b_in_force)
        $display("ring reset %0d ns after APPLY: transfer applied", offsets[i] / 1000);
      else
        $display("ring reset %0d ns after APPLY: transfer not applied", offsets[i] / 1000);
      if (b_in_force) begin
        ring_key0 = key_b0;
        ring_key1 = key_b1;
        ring_hint = default_hints;
        loaded(1'b0);
      end
      check_counters("after a ring reset cut a transfer");

      write_key(force_key0, force_key1);
      write_hints(default_hints);
      apply(1'b0);
      write_key(key_a0, key_a1);
      apply(1'b0);
    end

    // Restore and run traffic under key B
    write_key(key_b0, key_b1);
    write_hints(default_hints);
    apply(1'b1);
    wait_flag(1'b0);
    send_mix(150, MIX_ALL, 2, 3);
    drain();

    // Snapshot cut by a ring reset
    phase = "ring reset during a snapshot";
    fork
      write_control(1'b1, 1'b0, 1'b1, 1'b0);
      reset_at_effect(1'b0, 2000);
    join
    repeat (4) @(posedge ring_clk);
    ring_release();
    ring_expect(ADDR_STATUS, 8'h00, "STATUS after a ring reset cut a snapshot");
    expect_counters(zero_counts, 0, 0, "copies after a ring reset");
    check_counters("new snapshot after a ring reset");
    send_mix(100, MIX_ALL, 2, 3);
    drain();

    // Ring reset at the load edge, one clk edge at a time
    phase = "ring reset at the load edge";

    // Key 0 is put in force first. Every ring reset below returns the ring's
    // key to 0, and a different key would be refused while ENABLE is 1.
    write_key(force_key0, force_key1);
    apply(1'b0);
    write_key('0, '0);
    apply(1'b0);
    wait_flag(1'b1);
    loads = 0;
    for (int edges = 0; edges < 7; edges++) begin
      fork
        write_control(1'b1, 1'b1, 1'b0, 1'b0);
        ring_reset_at_sample(edges, reset_seen);
        flag_fall_after_header(120, flag_fall);
      join
      repeat (4) @(posedge ring_clk);
      ring_release();

      // ENABLE loaded at edge F-1 came from the cycle before it, in which the
      // ring reset must not yet be seen
      if (flag_fall >= 0 && flag_fall > reset_seen + 1)
        miss($sformatf("ENABLE loaded at edge %0d with the ring reset seen from edge %0d",
                       flag_fall - 1, reset_seen));
      if (flag_fall >= 0) begin
        loads++;
        loaded(1'b0);
        apply(1'b0);
        wait_flag(1'b1);
      end else if (!queue_almost_full) begin
        miss("queue_almost_full low after a transfer that was not applied");
      end
    end
    $display("ring reset at the load edge: %0d of 7 transfers applied", loads);
    if (loads == 0 || loads == 7)
      miss($sformatf("%0d of 7 transfers applied, so the sweep missed the load edge", loads));
    check_counters("after ring resets at the load edge");
  endtask

  // ===========================================================================
  // cr_ready stalls at full rate
  // ===========================================================================

  // With cr_ready low nothing leaves the block, so the return occupancy is the
  // number of lines past the input register. For a stream from cycle a0 at one
  // line every two cycles the flag must first be high in cycle a0 + 2T + 2.
  task automatic return_threshold(int threshold);
    line_t  first;
    longint rise;
    longint expected;
    write_threshold(threshold);
    apply(1'b1);
    wait_flag(1'b0);
    policy = POLICY_IGNORE;
    ready_mode = 2;
    flag_rises.delete();
    wait_cycles(2);
    first = mix_line(MIX_INLINE);
    send(first, 2);
    send_mix(threshold + 4, MIX_INLINE);
    while (pending.size() > 0)
      @(posedge clk);
    wait_cycles(20);
    ready_mode = 0;
    drain();
    policy = POLICY_OBEY;
    expected = arrival_of[int'(first.tag)] + 2 * threshold + 2;
    rise = (flag_rises.size() > 0) ? flag_rises[0] : -1;
    if (rise != expected)
      miss($sformatf("THRESHOLD %0d with cr_ready low: flag rose in cycle %0d, expected %0d",
                     threshold, rise, expected));
  endtask

  task automatic run_stalls();
    bring_up(key_a0, key_a1, default_hints);

    phase = "return occupancy against THRESHOLD";
    for (int threshold = THRESHOLD_RESET; threshold <= THRESHOLD_RESET + 2; threshold++)
      return_threshold(threshold);
    write_threshold(THRESHOLD_RESET);
    apply(1'b1);

    phase = "cr_ready stalls";
    policy = POLICY_OBEY;
    ready_mode = 1;
    send_mix(1500, MIX_ALL);
    wait_cycles(600);

    // One stall long enough to fill the FIFO to the threshold
    ready_mode = 2;
    wait_cycles(200);
    ready_mode = 1;
    drain(60000);
    ready_mode = 0;
    if (flag_rises.size() == 0)
      miss("stalls never raised queue_almost_full");

    phase = "stall counters";
    check_counters("after stalls");
  endtask

  // ===========================================================================
  // Scheduler that ignores the flag
  // ===========================================================================

  task automatic run_overflow();
    line_t line;
    int    count;
    bring_up(key_a0, key_a1, default_hints);

    // Trial queue overflow with every line failing
    phase = "trial queue overflow";
    policy = POLICY_IGNORE;
    for (int i = 0; i < 400; i++) begin
      line = mix_line(MIX_FAILING);
      line.has_alternative = 1'b1;
      line.alternative_overflow = 1'b1;
      send(line, 2);
    end
    drain(60000);
    $display("trial queue overflow: %0d of 400 lines poisoned", tally_overflow);
    if (tally_overflow == 0)
      miss("no line found the trial queue full");
    check_counters("after trial queue overflow");
    apply(1'b1, 1'b1);
    check_counters("after CLEAR");

    // Return path overflow with cr_ready low
    phase = "return FIFO overflow";
    ready_mode = 2;
    wait_cycles(4);
    for (int i = 0; i < 80; i++) begin
      line = mix_line(MIX_INLINE);
      line.must_drop = (i >= RETURN_LINES);
      send(line, 2);
    end
    while (pending.size() > 0)
      @(posedge clk);
    wait_cycles(60);
    ready_mode = 0;
    drain();
    wait_cycles(200);
    count = 0;
    foreach (book[tag])
      if (book[tag].must_drop)
        count++;
    if (count != 80 - RETURN_LINES)
      miss($sformatf("%0d dropped lines left, expected %0d", count, 80 - RETURN_LINES));
    book.delete();
    tally_overflow += count;
    sticky_overflow = 1'b1;
    check_counters("after return FIFO overflow");

    phase = "traffic after overflow";
    policy = POLICY_OBEY;
    latency_checks = 1'b1;
    send_mix(200, MIX_ALL);
    drain();
    check_counters("after traffic that follows overflow");
  endtask

  // ===========================================================================
  // Scheduler that stops 10 lines after the flag
  // ===========================================================================

  task automatic run_throttle();
    bring_up(key_a0, key_a1, default_hints);

    phase = "every line failing, 10 lines after the flag";
    policy = POLICY_STOP_AFTER;
    stop_after = 10;
    most_after_rise = 0;
    flag_rises.delete();
    send_mix(400, MIX_FAILING);
    drain(60000);
    $display("throttle: flag rose %0d times, at most %0d lines sent after it",
             flag_rises.size(), most_after_rise);
    if (flag_rises.size() == 0 || most_after_rise != stop_after)
      miss("the scheduler never used its 10 lines after the flag");

    phase = "throttle counters";
    check_counters("with a scheduler that stops 10 lines after the flag");
  endtask

  // ===========================================================================
  // Registers and transfers
  // ===========================================================================

  task automatic run_registers();
    logic [7:0] value;
    logic [7:0] status;
    bit         b_in_force;

    phase = "power-on values";
    bring_up('0, '0, default_hints);
    expect_reset_registers(8'h02, "after power-on");
    if (queue_almost_full !== 1'b1)
      miss("queue_almost_full low with ENABLE clear");

    // Reads are taken whatever the flag, under the fetched key 0 and no hints
    phase = "reads while disabled";
    policy = POLICY_IGNORE;
    latency_checks = 1'b1;
    send(new_line(KIND_CLEAN, 0), 3);
    send(new_line(KIND_MAC_ONLY, 1, 2), 3);
    send(new_line(KIND_FAIL, 2, 4), 3);
    send(new_line(KIND_FAIL, 3, 9), 3);
    drain();
    policy = POLICY_OBEY;

    phase = "register read and write";
    for (int n = 0; n < 16; n++) begin
      value = 8'($urandom());
      ring_write(ADDR_KEY0 + 7'(n), value);
      ring_expect(ADDR_KEY0 + 7'(n), value, "KEY byte");
    end
    for (int r = 0; r < 4; r++) begin
      ring_write(ADDR_HINT + 7'(r), 8'hFF);
      ring_expect(ADDR_HINT + 7'(r), 8'h1F, "HINT keeps bits 4:0");
      ring_write(ADDR_HINT + 7'(r), 8'hE0 | 8'(r));
      ring_expect(ADDR_HINT + 7'(r), 8'(r), "HINT");
    end
    ring_write(ADDR_THRESHOLD, 8'hFF);
    ring_expect(ADDR_THRESHOLD, 8'h7F, "THRESHOLD keeps bits 6:0");
    ring_write(ADDR_THRESHOLD, 8'h80 | 8'd33);
    ring_expect(ADDR_THRESHOLD, 8'd33, "THRESHOLD");
    ring_write(ADDR_CONTROL, 8'h09);
    ring_expect(ADDR_CONTROL, 8'h09, "CONTROL ENABLE and CLEAR");
    ring_write(ADDR_CONTROL, 8'hF8);
    ring_expect(ADDR_CONTROL, 8'h08, "CONTROL keeps bits 0 and 3");
    ring_write(ADDR_CONTROL, 8'h00);
    ring_expect(ADDR_CONTROL, 8'h00, "CONTROL");
    ring_write(ADDR_STATUS, 8'hFF);
    ring_expect(ADDR_STATUS, 8'h02, "STATUS is read-only");
    ring_write(ADDR_CORRECTED, 8'hFF);
    ring_expect(ADDR_CORRECTED, 8'h00, "CORRECTED0 is read-only");
    ring_write(ADDR_OVERFLOW + 7'd1, 8'h55);
    ring_expect(ADDR_OVERFLOW + 7'd1, 8'h00, "OVERFLOW is read-only");
    ring_write(7'h18, 8'h5A);
    ring_expect(7'h18, 8'h00, "unused address");
    ring_write(7'h7F, 8'hA5);
    ring_expect(7'h7F, 8'h00, "unused address");

    // Frames that pass the node unserved
    phase = "frame forwarding";
    ring_write(ADDR_HINT, 8'h00);
    ring_forwarded(8'h03, {1'b1, ADDR_HINT}, 8'h13, 3, 8'h02, 8'h13);
    ring_forwarded(8'h01, {1'b0, ADDR_THRESHOLD}, 8'h5C, 3, 8'h00, 8'h5C);
    ring_forwarded(8'h80, {1'b1, ADDR_HINT}, 8'h11, 3, 8'h80, 8'h11);
    ring_forwarded(8'h85, {1'b0, ADDR_THRESHOLD}, 8'h00, 3, 8'h85, 8'h00);
    ring_forwarded(8'h00, {1'b1, ADDR_HINT}, 8'h12, 2, 8'h80, 8'h00);
    ring_forwarded(8'h00, {1'b1, ADDR_HINT}, 8'h14, 4, 8'h80, 8'h14);
    ring_forwarded(8'h00, {1'b0, ADDR_THRESHOLD}, 8'h00, 4, 8'h80, 8'd33);
    ring_expect(ADDR_HINT, 8'h00, "HINT0 after unserved writes");

    phase = "configuration";
    write_key(key_a0, key_a1);
    write_hints(default_hints);
    write_threshold(THRESHOLD_RESET);
    apply(1'b1);
    wait_flag(1'b0);

    // With clk held the core cannot answer, so CFG_BUSY stays high
    phase = "writes while CFG_BUSY";
    @(negedge clk);
    clk_hold = 1'b1;
    write_control(1'b1, 1'b1, 1'b0, 1'b0);
    ring_expect(ADDR_STATUS, 8'h01, "STATUS while the core cannot answer", 8'h1F);
    ring_write(ADDR_KEY0, ~key_a0[7:0]);
    ring_write(ADDR_HINT, 8'h1F);
    ring_write(ADDR_THRESHOLD, 8'd5);
    ring_write(ADDR_CONTROL, 8'h0A);
    ring_expect(ADDR_KEY0, key_a0[7:0], "KEY0 written while CFG_BUSY");
    ring_expect(ADDR_HINT, {3'b000, default_hints[0]}, "HINT0 written while CFG_BUSY");
    ring_expect(ADDR_THRESHOLD, 8'(THRESHOLD_RESET), "THRESHOLD written while CFG_BUSY");
    ring_expect(ADDR_CONTROL, 8'h01, "CONTROL written while CFG_BUSY");
    ring_write(ADDR_CONTROL, 8'h05);
    ring_expect(ADDR_STATUS, 8'h09, "STATUS with a snapshot started while CFG_BUSY", 8'h1F);
    clk_hold = 1'b0;
    wait_transfer(status);
    if (status[STATUS_CFG_DONE] !== 1'b1 || status[STATUS_CFG_REFUSED] !== 1'b0)
      miss($sformatf("held transfer ended with STATUS %02h", status));
    loaded(1'b0);
    wait_snapshot(status);

    phase = "counters after known traffic";
    for (int device = 0; device < 10; device++)
      send(new_line(KIND_FAIL, 0, device), 3);
    send_mix(200, MIX_ALL, 2, 4);
    drain();
    check_counters("after known traffic");

    phase = "snapshot during traffic";
    send_mix(300, MIX_INLINE);
    wait_cycles(40);
    snapshot(status);
    if (status[STATUS_IDLE])
      miss("IDLE set in a snapshot taken with lines in flight");
    drain();
    check_counters("after a snapshot during traffic");

    // New key while enabled, refused as a whole
    phase = "refused key change";
    ring_write(ADDR_KEY0, key_a0[7:0] ^ 8'h01);
    ring_key0[7:0] = key_a0[7:0] ^ 8'h01;
    ring_write(ADDR_HINT + 7'd1, 8'h17);
    ring_hint[1] = 5'h17;
    apply(1'b1, 1'b1, 1'b1);
    send(new_line(KIND_FAIL, 1, 3), 2);
    send(new_line(KIND_CLEAN, 0), 2);
    drain();
    check_counters("after a refused transfer");
    ring_write(ADDR_KEY0, key_a0[7:0]);
    ring_key0 = key_a0;
    ring_write(ADDR_HINT + 7'd1, {3'b000, default_hints[1]});
    ring_hint[1] = default_hints[1];

    phase = "CLEAR";
    apply(1'b1, 1'b1);
    check_counters("after CLEAR");

    // Refused while disabled but not idle, applied once idle
    phase = "key change with lines in flight";
    apply(1'b0);
    write_key(key_b0, key_b1);
    policy = POLICY_IGNORE;
    send_mix(300, MIX_INLINE);
    wait_cycles(40);
    apply(1'b1, 1'b0, 1'b1);
    drain();
    policy = POLICY_OBEY;

    phase = "key change while idle";
    apply(1'b1);
    wait_flag(1'b0);
    probe_keys(b_in_force);
    if (!b_in_force)
      miss("key B not in force after an applied transfer");

    phase = "THRESHOLD";
    write_threshold(3);
    apply(1'b1);
    flag_rises.delete();
    policy = POLICY_IGNORE;
    send_mix(40, MIX_INLINE);
    drain();
    if (flag_rises.size() == 0)
      miss("queue_almost_full did not rise with THRESHOLD 3 and 7 lines in flight");
    wait_flag(1'b0, 50);
    write_threshold(THRESHOLD_RESET);
    apply(1'b1);
    flag_must_stay_low = 1'b1;
    send_mix(60, MIX_INLINE);
    drain();
    flag_must_stay_low = 1'b0;
    policy = POLICY_OBEY;

    phase = "final counters";
    check_counters("at the end of the register run");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  task automatic self_test_reference();
    logic [63:0] vectors [5][4];
    vectors = '{
      '{64'h0000000000000000, 64'h0000000000000000, 64'h0000000000000000, 64'h818665aa0d02dfda},
      '{64'hffffffffffffffff, 64'h0000000000000000, 64'h0000000000000000, 64'h604ae6ca03c20ada},
      '{64'h0000000000000000, 64'hffffffffffffffff, 64'h0000000000000000, 64'h9fb51935fc3df524},
      '{64'h0000000000000000, 64'h0000000000000000, 64'hffffffffffffffff, 64'h78a54cbe737bb7ef},
      '{64'h0123456789abcdef, 64'h0000000000000000, 64'hfedcba9876543210, 64'hae25ad3ca8fa9ccf}
    };
    for (int i = 0; i < 5; i++)
      if (prince(vectors[i][0], vectors[i][1], vectors[i][2]) != vectors[i][3])
        miss($sformatf("PRINCE test vector %0d gives %016h", i,
                       prince(vectors[i][0], vectors[i][1], vectors[i][2])));
    for (int d = 0; d <= 9; d++)
      if (gf_mul(alpha_pow(d), alpha_pow(-d)) != 16'h0001)
        miss($sformatf("alpha^%0d times alpha^-%0d is not 1", d, d));
  endtask

  bit started;

  initial begin
    int seed;

    started = 1'b0;
    cycle = 0;
    core_reset_edges = 0;
    ring_reset_edges = 0;
    ring_cycle = 0;
    misses = 0;
    max_misses = 1;
    watchdog_cycles = 100000;
    phase = "start";
    next_tag = 0;
    next_seq = 1;
    last_inline_seq = 0;
    ring_posted = 0;
    ring_served = 0;
    policy = POLICY_OBEY;
    stop_after = 10;
    most_after_rise = 0;
    ready_mode = 0;
    latency_checks = 1'b0;
    flag_must_stay_low = 1'b0;
    checks_on = 1'b0;
    offer_open = 1'b0;
    flag_seen = 1'b0;
    rd_valid_previous = 1'b0;
    flag_previous = 1'b0;
    ring_out_previous = 1'b0;
    ring_in_previous = 1'b0;
    ring_current.length = 0;
    transfers = 0;
    max_clean_latency = 0;
    trial_answers_among_inline = 0;
    generation = 1'b0;
    tally_corrected = '{default: 0};
    tally_poisoned = 0;
    tally_overflow = 0;
    sticky_overflow = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    force_key0 = '0;
    force_key1 = '0;
    force_hint = '{default: '0};
    ring_model_reset();

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("max_misses=%d", max_misses));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    key_a0 = random64();
    key_a1 = random64();
    key_b0 = random64();
    key_b1 = random64();
    default_hints = '{5'b0_0000, 5'b1_0011, 5'b1_0110, 5'b1_1000};

    self_test_reference();
    if (!(test_name inside {"workload", "devices", "trials", "starvation", "core_reset",
                            "ring_reset", "stalls", "overflow", "throttle", "registers"}))
      miss($sformatf("unknown test %s", test_name));
    started = 1'b1;
  end

  // One process per run keeps each run's code in a function of its own
  initial begin wait (started); if (test_name == "workload")   begin run_workload();   finish_run(); end end
  initial begin wait (started); if (test_name == "devices")    begin run_devices();    finish_run(); end end
  initial begin wait (started); if (test_name == "trials")     begin run_trials();     finish_run(); end end
  initial begin wait (started); if (test_name == "starvation") begin run_starvation(); finish_run(); end end
  initial begin wait (started); if (test_name == "core_reset") begin run_core_reset(); finish_run(); end end
  initial begin wait (started); if (test_name == "ring_reset") begin run_ring_reset(); finish_run(); end end
  initial begin wait (started); if (test_name == "stalls")     begin run_stalls();     finish_run(); end end
  initial begin wait (started); if (test_name == "overflow")   begin run_overflow();   finish_run(); end end
  initial begin wait (started); if (test_name == "throttle")   begin run_throttle();   finish_run(); end end
  initial begin wait (started); if (test_name == "registers")  begin run_registers();  finish_run(); end end

endmodule
