// -----------------------------------------------------------------------------
// ckc_trial_sequencer.sv
// Trial register, hypothesis replay and trial completion
// -----------------------------------------------------------------------------
module ckc_trial_sequencer #(
  parameter int GROUP_WORDS = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,

  // Trial queue
  output logic                      queue_read_request,
  input  logic                      queue_read_grant,
  input  logic [767:0]              queue_entry,

  // Erasure decoder
  output logic                      erase_request,
  output logic [3:0]                erase_device,
  output logic [639:0]              erase_line,
  output logic [63:0]               erase_syndromes,
  input  logic                      erase_grant,
  input  logic [63:0]               erased_rebuilt,
  input  logic [3:0]                erased_device,
  input  logic                      erased_trial,

  // MAC engine
  output logic                      trial_valid,
  output logic [GROUP_WORDS*64-1:0] trial_words,
  output logic [2:0]                trial_word_index,
  output logic                      trial_last,
  output logic [3:0]                trial_hyp,
  output logic [39:0]               trial_addr,
  input  logic                      trial_take,
  input  logic [3:0]                trial_mac_hyp,
  output logic [63:0]               trial_expected,
  input  logic                      trial_done,
  input  logic                      trial_match,
  input  logic [3:0]                trial_done_hyp,

  // Completion
  output logic                      complete_valid,
  input  logic                      complete_accept,
  output logic [511:0]              complete_data,
  output logic [11:0]               complete_tag,
  output logic [1:0]                complete_status,
  output logic [3:0]                complete_device,

  // Status for flow control
  output logic                      busy,
  output logic                      unreturned,
  output logic                      to_issue,
  output logic                      last_issued
);

  localparam int GROUPS     = 8 / GROUP_WORDS;
  localparam int GROUP_BITS = 8 * GROUP_WORDS;

  function automatic logic [15:0] divide_by_alpha(input logic [15:0] value);
    return {1'b0, value[15:1]} ^ (value[0] ? 16'h8805 : 16'h0000);
  endfunction

  // Row of the matrix of alpha^-8
  function automatic logic [15:0] inverse_eight_row(input logic [3:0] row);
    logic [15:0] column;
    logic [15:0] mask;
    mask = '0;
    for (int c = 0; c < 16; c++) begin
      column = 16'(1) << c;
      for (int step = 0; step < 8; step++) begin
        column = divide_by_alpha(column);
      end
      mask[c] = column[row];
    end
    return mask;
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    READ,
    ACTIVE,
    DRAIN
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Trial register
  // ---------------------------------------------------------------------------

  logic         load;
  logic [639:0] line;
  logic [63:0]  syndromes;
  logic [39:0]  addr;
  logic [11:0]  tag;
  logic [3:0]   inline_hypothesis;
  logic         context_clk;

  // Loaded only from the queue, the cycle after the read, so the ten slice
  // gates stay closed for as long as the line is in use.
  assign load = (state == READ);

  for (genvar d = 0; d < 10; d++) begin : gen_slice
    localparam int SOURCE = (d < 8) ? 64*d : 64*d + 128;
    logic        slice_clk;
    logic [63:0] slice;

    ckc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_mode),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice <= queue_entry[SOURCE +: 64];
    end

    assign line[64*d +: 64] = slice;
  end

  ckc_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    syndromes <= queue_entry[639:576];
    addr <= queue_entry[575:536];
    tag <= queue_entry[533:522];
    inline_hypothesis <= queue_entry[521:518];
  end

  // ---------------------------------------------------------------------------
  // Hypothesis pick
  // ---------------------------------------------------------------------------

  logic [3:0] next_hypothesis;
  logic [3:0] following;
  logic       more_passes;
  logic       found;
  logic [3:0] found_hypothesis;
  logic       match_seen;
  logic [3:0] outstanding;
  logic [3:0] outstanding_next;
  logic       pass_request;
  logic       rebuild_request;
  logic       pass_grant;
  logic       holder_free;
  logic       rebuilt_ready;
  logic       rebuilt_fresh;

  assign more_passes = (next_hypothesis < 4'd10);
  assign following = (next_hypothesis + 4'd1 == inline_hypothesis) ? next_hypothesis + 4'd2 : next_hypothesis + 4'd1;
  assign match_seen = (state == ACTIVE) & !found & trial_done & trial_match;

  // The first match stops the pick in the cycle it is seen. A pass already
  // granted still runs to its last group, because the engine accumulates
  // whole passes only. Its result is discarded.
  assign pass_request = (state == ACTIVE) & !found & !match_seen & more_passes & holder_free;
  assign rebuild_request = (state == ACTIVE) & found & (found_hypothesis < 4'd8) & !rebuilt_ready & !rebuilt_fresh & holder_free;
  assign pass_grant = erase_grant & !found;

  assign erase_request = pass_request | rebuild_request;
  assign erase_device = found ? found_hypothesis : next_hypothesis;
  assign erase_line = line;
  assign erase_syndromes = syndromes;

  assign outstanding_next = outstanding + 4'(pass_grant) - 4'(trial_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_hypothesis <= '0;
      found <= 1'b0;
      found_hypothesis <= '0;
      outstanding <= '0;
    end else begin
      if (load) begin
        next_hypothesis <= (queue_entry[521:518] == 4'd0) ? 4'd1 : 4'd0;
      end else if (pass_grant) begin
        next_hypothesis <= following;
      end
      if (load) begin
        found <= 1'b0;
      end else if (match_seen) begin
        found <= 1'b1;
        found_hypothesis <= trial_done_hyp;
      end
      outstanding <= outstanding_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Hypothesis holder
  // ---------------------------------------------------------------------------

  // The decoder result lasts one cycle, so it is kept here while its pass is
  // fed, or after a match until the corrected line has been handed over.
  logic        pass_fresh;
  logic        holder_feeding;
  logic [2:0]  holder_group;
  logic [3:0]  holder_hypothesis;
  logic [63:0] holder_rebuilt;
  logic        holder_clk;
  logic        current_valid;
  logic [3:0]  current_hypothesis;
  logic [63:0] current_rebuilt;
  logic [2:0]  current_group;
  logic        current_last;
  logic        feeder_load;

  assign pass_fresh = erased_trial & !found;
  assign rebuilt_fresh = erased_trial & found;

  assign current_valid = holder_feeding | pass_fresh;
  assign current_hypothesis = holder_feeding ? holder_hypothesis : erased_device;
  assign current_rebuilt = holder_feeding ? holder_rebuilt : erased_rebuilt;
  assign current_group = holder_feeding ? holder_group : 3'd0;
  assign current_last = (current_group == 3'(GROUPS - 1));

  assign feeder_load = current_valid & (!trial_valid | trial_take);
  assign holder_free = !current_valid | (feeder_load & current_last);

  ckc_clock_gate u_holder_gate (
    .clk         (clk),
    .enable      (erased_trial),
    .test_enable (test_mode),
    .gated_clk   (holder_clk)
  );

  always_ff @(posedge holder_clk) begin
    holder_rebuilt <= erased_rebuilt;
    holder_hypothesis <= erased_device;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      holder_feeding <= 1'b0;
      holder_group <= '0;
      rebuilt_ready <= 1'b0;
    end else begin
      holder_feeding <= current_valid & !(feeder_load & current_last);
      holder_group <= current_group + 3'(feeder_load);
      if (load) begin
        rebuilt_ready <= 1'b0;
      end else if (rebuilt_fresh) begin
        rebuilt_ready <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Trial feeder register
  // ---------------------------------------------------------------------------

  logic [GROUP_BITS-1:0]    rebuilt_part;
  logic [GROUP_BITS-1:0]    device_part [8];
  logic [GROUP_WORDS*64-1:0] group_words;
  logic                     feeder_clk;

  assign rebuilt_part = current_rebuilt[GROUP_BITS*current_group +: GROUP_BITS];

  for (genvar d = 0; d < 8; d++) begin : gen_part
    assign device_part[d] = (current_hypothesis == 4'(d)) ? rebuilt_part : line[64*d + GROUP_BITS*current_group +: GROUP_BITS];
  end

  // Word order within the group: bit 32b + 4d + q is device d, beat b, DQ q
  always_comb begin
    for (int b = 0; b < 2*GROUP_WORDS; b++) begin
      for (int d = 0; d < 8; d++) begin
        group_words[32*b + 4*d +: 4] = device_part[d][4*b +: 4];
      end
    end
  end

  ckc_clock_gate u_feeder_gate (
    .clk         (clk),
    .enable      (feeder_load),
    .test_enable (test_mode),
    .gated_clk   (feeder_clk)
  );

  always_ff @(posedge feeder_clk) begin
    trial_words <= group_words;
    trial_word_index <= 3'(GROUP_WORDS * current_group);
    trial_last <= current_last;
    trial_hyp <= current_hypothesis;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trial_valid <= 1'b0;
    end else begin
      trial_valid <= feeder_load | (trial_valid & !trial_take);
    end
  end

  assign trial_addr = addr;

  // ---------------------------------------------------------------------------
  // Expected MAC
  // ---------------------------------------------------------------------------

  // Hypothesis 8 compares against device 8 rebuilt from the held syndromes
  logic [63:0] rebuilt_mac;

  for (genvar j = 0; j < 4; j++) begin : gen_codeword
    for (genvar row = 0; row < 16; row++) begin : gen_bit
      localparam logic [15:0] MASK = inverse_eight_row(4'(row));
      assign rebuilt_mac[16*j + row] = line[512 + 16*j + row] ^ (^(syndromes[16*j +: 16] & MASK));
    end
  end

  assign trial_expected = (trial_mac_hyp == 4'd8) ? rebuilt_mac : line[575:512];

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------

  logic [511:0] complete_devices;
  logic         offer_corrected;
  logic         offer_poisoned;

  assign offer_corrected = found & ((found_hypothesis >= 4'd8) | rebuilt_ready);
  assign offer_poisoned = !found & !more_passes & (outstanding == 4'd0);
  assign complete_valid = (state == ACTIVE) & (offer_corrected | offer_poisoned);

  for (genvar d = 0; d < 8; d++) begin : gen_complete_slice
    assign complete_devices[64*d +: 64] = (found && found_hypothesis == 4'(d)) ? holder_rebuilt : line[64*d +: 64];
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      for (int d = 0; d < 8; d++) begin
        complete_data[32*b + 4*d +: 4] = complete_devices[64*d + 4*b +: 4];
      end
    end
  end

  assign complete_tag = tag;
  assign complete_status = found ? 2'd1 : 2'd2;
  assign complete_device = found ? found_hypothesis : 4'd0;

  // ---------------------------------------------------------------------------
  // Line state
  // ---------------------------------------------------------------------------

  // The register is released only after the completion has been taken and
  // every granted pass has reached the compare register.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (queue_read_grant) begin
            state <= READ;
          end
        end
        READ: begin
          state <= ACTIVE;
        end
        ACTIVE: begin
          if (complete_accept && outstanding_next == 4'd0) begin
            state <= IDLE;
          end else if (complete_accept) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (outstanding_next == 4'd0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign queue_read_request = (state == IDLE);

  // ---------------------------------------------------------------------------
  // Flow control status
  // ---------------------------------------------------------------------------

  assign busy = (state != IDLE);
  assign unreturned = (state == READ) | (state == ACTIVE);
  assign to_issue = (state == READ) | ((state == ACTIVE) & !found & more_passes) | current_valid | trial_valid;
  assign last_issued = trial_valid & trial_take & trial_last & !current_valid & !((state == ACTIVE) & !found & more_passes);

endmodule
