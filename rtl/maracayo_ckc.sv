// -----------------------------------------------------------------------------
// maracayo_ckc.sv
// MAC-verified chipkill read corrector, one sub-channel
// -----------------------------------------------------------------------------
module maracayo_ckc #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         rd_valid,
  input  logic [11:0]  rd_tag,
  input  logic [39:0]  rd_addr,
  input  logic [1:0]   rd_rank,
  input  logic [639:0] rd_data,

  output logic         cr_valid,
  input  logic         cr_ready,
  output logic [11:0]  cr_tag,
  output logic [1:0]   cr_status,
  output logic [3:0]   cr_device,
  output logic [511:0] cr_data,

  output logic         queue_almost_full,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int GROUP_WORDS = (LANES == 4) ? 4 : 1;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst;
  logic ring_rst;
  logic core_rst_ring;
  logic ring_rst_core;

  ckc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  ckc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  ckc_reset_sync u_core_reset_ring (
    .clk       (ring_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_ring)
  );

  ckc_reset_sync u_ring_reset_core (
    .clk       (clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst_core)
  );

  // ---------------------------------------------------------------------------
  // Register ring and configuration
  // ---------------------------------------------------------------------------

  logic         cfg_req;
  logic [156:0] cfg_bus;
  logic         cfg_ack;
  logic         cfg_refused;
  logic         cfg_fetch;
  logic         snap_req;
  logic         snap_ack;
  logic [194:0] snap_bus;
  logic [63:0]  key0;
  logic [63:0]  key1;
  logic [19:0]  hints;
  logic [6:0]   threshold;
  logic         enable;
  logic         configured;
  logic         idle;
  logic         count_valid;
  logic [1:0]   count_status;
  logic [3:0]   count_device;
  logic         overflow_event;

  ckc_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_rst_ring  (core_rst_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_req        (cfg_req),
    .cfg_bus        (cfg_bus),
    .cfg_ack        (cfg_ack),
    .cfg_refused    (cfg_refused),
    .cfg_fetch      (cfg_fetch),
    .snap_req       (snap_req),
    .snap_ack       (snap_ack),
    .snap_bus       (snap_bus)
  );

  ckc_config u_config (
    .clk            (clk),
    .core_rst       (core_rst),
    .ring_rst_core  (ring_rst_core),
    .cfg_req        (cfg_req),
    .cfg_bus        (cfg_bus),
    .snap_req       (snap_req),
    .cfg_ack        (cfg_ack),
    .cfg_refused    (cfg_refused),
    .cfg_fetch      (cfg_fetch),
    .snap_ack       (snap_ack),
    .snap_bus       (snap_bus),
    .key0           (key0),
    .key1           (key1),
    .hints          (hints),
    .threshold      (threshold),
    .enable         (enable),
    .configured     (configured),
    .idle           (idle),
    .count_valid    (count_valid),
    .count_status   (count_status),
    .count_device   (count_device),
    .overflow_event (overflow_event)
  );

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  logic         inline_erase_request;
  logic [3:0]   inline_erase_device;
  logic [639:0] inline_erase_line;
  logic [63:0]  inline_erase_syndromes;
  logic [63:0]  erased_rebuilt;
  logic [3:0]   erased_device;
  logic         erased_inline;
  logic         erased_trial;

  logic         inline_reserve;
  logic [511:0] inline_data;
  logic [39:0]  inline_addr;
  logic [2:0]   inline_id;
  logic [2:0]   inline_mac_id;
  logic [63:0]  inline_expected;
  logic         inline_done;
  logic         inline_match;
  logic [2:0]   inline_done_id;

  logic         queue_full;
  logic         queue_write;
  logic [767:0] queue_write_entry;
  logic         queue_overflow;
  logic         inline_complete_valid;
  logic [511:0] inline_complete_data;
  logic [11:0]  inline_complete_tag;
  logic [1:0]   inline_complete_status;
  logic [3:0]   inline_complete_device;
  logic [2:0]   lines_in_flight;

  ckc_input u_input (
    .clk             (clk),
    .rst             (core_rst),
    .test_mode       (test_mode),
    .hints           (hints),
    .rd_valid        (rd_valid),
    .rd_tag          (rd_tag),
    .rd_addr         (rd_addr),
    .rd_rank         (rd_rank),
    .rd_data         (rd_data),
    .erase_request   (inline_erase_request),
    .erase_device    (inline_erase_device),
    .erase_line      (inline_erase_line),
    .erase_syndromes (inline_erase_syndromes),
    .erased_rebuilt  (erased_rebuilt),
    .erased_device   (erased_device),
    .erased_inline   (erased_inline),
    .inline_reserve  (inline_reserve),
    .inline_data     (inline_data),
    .inline_addr     (inline_addr),
    .inline_id       (inline_id),
    .inline_mac_id   (inline_mac_id),
    .inline_expected (inline_expected),
    .inline_done     (inline_done),
    .inline_match    (inline_match),
    .inline_done_id  (inline_done_id),
    .queue_full      (queue_full),
    .queue_write     (queue_write),
    .queue_entry     (queue_write_entry),
    .queue_overflow  (queue_overflow),
    .complete_valid  (inline_complete_valid),
    .complete_data   (inline_complete_data),
    .complete_tag    (inline_complete_tag),
    .complete_status (inline_complete_status),
    .complete_device (inline_complete_device),
    .lines_in_flight (lines_in_flight)
  );

  // ---------------------------------------------------------------------------
  // Erasure decoder
  // ---------------------------------------------------------------------------

  logic         trial_erase_request;
  logic [3:0]   trial_erase_device;
  logic [639:0] trial_erase_line;
  logic [63:0]  trial_erase_syndromes;
  logic         trial_erase_grant;

  ckc_erasure u_erasure (
    .clk              (clk),
    .rst              (core_rst),
    .test_mode        (test_mode),
    .inline_request   (inline_erase_request),
    .inline_device    (inline_erase_device),
    .inline_line      (inline_erase_line),
    .inline_syndromes (inline_erase_syndromes),
    .trial_request    (trial_erase_request),
    .trial_device     (trial_erase_device),
    .trial_line       (trial_erase_line),
    .trial_syndromes  (trial_erase_syndromes),
    .trial_grant      (trial_erase_grant),
    .rebuilt          (erased_rebuilt),
    .device           (erased_device),
    .owner_inline     (erased_inline),
    .owner_trial      (erased_trial)
  );

  // ---------------------------------------------------------------------------
  // MAC engine
  // ---------------------------------------------------------------------------

  logic                      trial_valid;
  logic [GROUP_WORDS*64-1:0] trial_words;
  logic [2:0]                trial_word_index;
  logic                      trial_last;
  logic [3:0]                trial_hyp;
  logic [39:0]               trial_addr;
  logic                      trial_take;
  logic [3:0]                trial_mac_hyp;
  logic [63:0]               trial_expected;
  logic                      trial_done;
  logic                      trial_match;
  logic [3:0]                trial_done_hyp;
  logic                      trial_issued;

  ckc_mac_engine #(
    .LANES (LANES)
  ) u_mac_engine (
    .clk              (clk),
    .rst              (core_rst),
    .key0             (key0),
    .key1             (key1),
    .inline_reserve   (inline_reserve),
    .inline_data      (inline_data),
    .inline_addr      (inline_addr),
    .inline_id        (inline_id),
    .inline_mac_valid (),
    .inline_mac_id    (inline_mac_id),
    .inline_expected  (inline_expected),
    .inline_done      (inline_done),
    .inline_match     (inline_match),
    .inline_done_id   (inline_done_id),
    .trial_valid      (trial_valid),
    .trial_words      (trial_words),
    .trial_word_index (trial_word_index),
    .trial_last       (trial_last),
    .trial_hyp        (trial_hyp),
    .trial_addr       (trial_addr),
    .trial_take       (trial_take),
    .trial_mac_valid  (),
    .trial_mac_hyp    (trial_mac_hyp),
    .trial_expected   (trial_expected),
    .trial_done       (trial_done),
    .trial_match      (trial_match),
    .trial_done_hyp   (trial_done_hyp),
    .trial_issued     (trial_issued)
  );

  // ---------------------------------------------------------------------------
  // Trial queue and sequencer
  // ---------------------------------------------------------------------------

  logic         queue_read_request;
  logic         queue_read_grant;
  logic [767:0] queue_read_entry;
  logic [6:0]   queue_count;
  logic         trial_complete_valid;
  logic         trial_complete_accept;
  logic [511:0] trial_complete_data;
  logic [11:0]  trial_complete_tag;
  logic [1:0]   trial_complete_status;
  logic [3:0]   trial_complete_device;
  logic         trial_busy;
  logic         trial_unreturned;
  logic         trial_to_issue;
  logic         trial_last_issued;

  ckc_trial_queue u_trial_queue (
    .clk          (clk),
    .rst          (core_rst),
    .test_mode    (test_mode),
    .write        (queue_write),
    .write_entry  (queue_write_entry),
    .read_request (queue_read_request),
    .read_grant   (queue_read_grant),
    .read_entry   (queue_read_entry),
    .count        (queue_count),
    .full         (queue_full)
  );

  ckc_trial_sequencer #(
    .GROUP_WORDS (GROUP_WORDS)
  ) u_trial_sequencer (
    .clk                (clk),
    .rst                (core_rst),
    .test_mode          (test_mode),
    .queue_read_request (queue_read_request),
    .queue_read_grant   (queue_read_grant),
    .queue_entry        (queue_read_entry),
    .erase_request      (trial_erase_request),
    .erase_device       (trial_erase_device),
    .erase_line         (trial_erase_line),
    .erase_syndromes    (trial_erase_syndromes),
    .erase_grant        (trial_erase_grant),
    .erased_rebuilt     (erased_rebuilt),
    .erased_device      (erased_device),
    .erased_trial       (erased_trial),
    .trial_valid        (trial_valid),
    .trial_words        (trial_words),
    .trial_word_index   (trial_word_index),
    .trial_last         (trial_last),
    .trial_hyp          (trial_hyp),
    .trial_addr         (trial_addr),
    .trial_take         (trial_take),
    .trial_mac_hyp      (trial_mac_hyp),
    .trial_expected     (trial_expected),
    .trial_done         (trial_done),
    .trial_match        (trial_match),
    .trial_done_hyp     (trial_done_hyp),
    .complete_valid     (trial_complete_valid),
    .complete_accept    (trial_complete_accept),
    .complete_data      (trial_complete_data),
    .complete_tag       (trial_complete_tag),
    .complete_status    (trial_complete_status),
    .complete_device    (trial_complete_device),
    .busy               (trial_busy),
    .unreturned         (trial_unreturned),
    .to_issue           (trial_to_issue),
    .last_issued        (trial_last_issued)
  );

  // ---------------------------------------------------------------------------
  // Completions, inline first
  // ---------------------------------------------------------------------------

  logic         complete_valid;
  logic [511:0] complete_data;
  logic [11:0]  complete_tag;
  logic [1:0]   complete_status;
  logic [3:0]   complete_device;
  logic         complete_taken;
  logic         complete_dropped;
  logic [6:0]   return_occupancy;

  assign trial_complete_accept = trial_complete_valid & !inline_complete_valid;
  assign complete_valid = inline_complete_valid | trial_complete_valid;
  assign complete_data = inline_complete_valid ? inline_complete_data : trial_complete_data;
  assign complete_tag = inline_complete_valid ? inline_complete_tag : trial_complete_tag;
  assign complete_status = inline_complete_valid ? inline_complete_status : trial_complete_status;
  assign complete_device = inline_complete_valid ? inline_complete_device : trial_complete_device;

  ckc_return_buffer u_return_buffer (
    .clk              (clk),
    .rst              (core_rst),
    .test_mode        (test_mode),
    .complete_valid   (complete_valid),
    .complete_data    (complete_data),
    .complete_tag     (complete_tag),
    .complete_status  (complete_status),
    .complete_device  (complete_device),
    .complete_taken   (complete_taken),
    .complete_dropped (complete_dropped),
    .cr_valid         (cr_valid),
    .cr_ready         (cr_ready),
    .cr_tag           (cr_tag),
    .cr_status        (cr_status),
    .cr_device        (cr_device),
    .cr_data          (cr_data),
    .occupancy        (return_occupancy)
  );

  // ---------------------------------------------------------------------------
  // Flow control
  // ---------------------------------------------------------------------------

  ckc_flow_control u_flow_control (
    .clk               (clk),
    .rst               (core_rst),
    .configured        (configured),
    .enable            (enable),
    .threshold         (threshold),
    .lines_in_flight   (lines_in_flight),
    .queue_count       (queue_count),
    .return_occupancy  (return_occupancy),
    .trial_busy        (trial_busy),
    .trial_unreturned  (trial_unreturned),
    .trial_to_issue    (trial_to_issue),
    .trial_issued      (trial_issued),
    .trial_last_issued (trial_last_issued),
    .complete_taken    (complete_taken),
    .complete_status   (complete_status),
    .complete_device   (complete_device),
    .complete_dropped  (complete_dropped),
    .queue_overflow    (queue_overflow),
    .queue_almost_full (queue_almost_full),
    .idle              (idle),
    .count_valid       (count_valid),
    .count_status      (count_status),
    .count_device      (count_device),
    .overflow_event    (overflow_event)
  );

endmodule
