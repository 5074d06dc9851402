// -----------------------------------------------------------------------------
// ckc_input.sv
// Input register, syndrome stage, line buffer and inline verdict
// -----------------------------------------------------------------------------
module ckc_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic [19:0]  hints,

  // Raw read port
  input  logic         rd_valid,
  input  logic [11:0]  rd_tag,
  input  logic [39:0]  rd_addr,
  input  logic [1:0]   rd_rank,
  input  logic [639:0] rd_data,

  // Erasure decoder
  output logic         erase_request,
  output logic [3:0]   erase_device,
  output logic [639:0] erase_line,
  output logic [63:0]  erase_syndromes,
  input  logic [63:0]  erased_rebuilt,
  input  logic [3:0]   erased_device,
  input  logic         erased_inline,

  // MAC engine
  output logic         inline_reserve,
  output logic [511:0] inline_data,
  output logic [39:0]  inline_addr,
  output logic [2:0]   inline_id,
  input  logic [2:0]   inline_mac_id,
  output logic [63:0]  inline_expected,
  input  logic         inline_done,
  input  logic         inline_match,
  input  logic [2:0]   inline_done_id,

  // Verdict
  input  logic         queue_full,
  output logic         queue_write,
  output logic [767:0] queue_entry,
  output logic         queue_overflow,
  output logic         complete_valid,
  output logic [511:0] complete_data,
  output logic [11:0]  complete_tag,
  output logic [1:0]   complete_status,
  output logic [3:0]   complete_device,

  output logic [2:0]   lines_in_flight
);

  localparam int ENTRIES = 7;

  // Device-major data devices to word order: word bit 32b + 4d + q is
  // device d, beat b, DQ q.
  function automatic logic [511:0] to_words(input logic [511:0] devices);
    logic [511:0] words;
    for (int d = 0; d < 8; d++) begin
      for (int b = 0; b < 16; b++) begin
        for (int q = 0; q < 4; q++) begin
          words[32*b + 4*d + q] = devices[64*d + 4*b + q];
        end
      end
    end
    return words;
  endfunction

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic         sample_valid;
  logic [639:0] sample_line;
  logic [11:0]  sample_tag;
  logic [39:0]  sample_addr;
  logic [1:0]   sample_rank;
  logic         sample_context_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= rd_valid;
    end
  end

  for (genvar d = 0; d < 10; d++) begin : gen_sample_slice
    logic        slice_clk;
    logic [63:0] slice;

    ckc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rd_valid),
      .test_enable (test_mode),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice <= rd_data[64*d +: 64];
    end

    assign sample_line[64*d +: 64] = slice;
  end

  ckc_clock_gate u_sample_context_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (test_mode),
    .gated_clk   (sample_context_clk)
  );

  always_ff @(posedge sample_context_clk) begin
    sample_tag <= rd_tag;
    sample_addr <= rd_addr;
    sample_rank <= rd_rank;
  end

  assign inline_reserve = sample_valid;

  // ---------------------------------------------------------------------------
  // Syndromes and hint lookup
  // ---------------------------------------------------------------------------

  logic [63:0] computed_syndromes;
  logic [4:0]  sample_hint;
  logic [3:0]  sample_hypothesis;

  ckc_syndrome u_syndrome (
    .line      (sample_line),
    .syndromes (computed_syndromes)
  );

  // A hint for device 9 or beyond leaves the data as received, as no hint does
  assign sample_hint = hints[5*sample_rank +: 5];
  assign sample_hypothesis = (sample_hint[4] && sample_hint[3:0] < 4'd9) ? sample_hint[3:0] : 4'd9;

  // ---------------------------------------------------------------------------
  // Syndrome stage
  // ---------------------------------------------------------------------------

  logic         syndrome_valid;
  logic [639:0] syndrome_line;
  logic [63:0]  syndrome_bits;
  logic [11:0]  syndrome_tag;
  logic [39:0]  syndrome_addr;
  logic [1:0]   syndrome_rank;
  logic [3:0]   syndrome_hypothesis;
  logic         syndrome_zero;
  logic         syndrome_context_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= sample_valid;
    end
  end

  for (genvar d = 0; d < 10; d++) begin : gen_syndrome_slice
    logic        slice_clk;
    logic [63:0] slice;

    ckc_clock_gate u_gate (
      .clk         (clk),
      .enable      (sample_valid),
      .test_enable (test_mode),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice <= sample_line[64*d +: 64];
    end

    assign syndrome_line[64*d +: 64] = slice;
  end

  ckc_clock_gate u_syndrome_context_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (test_mode),
    .gated_clk   (syndrome_context_clk)
  );

  always_ff @(posedge syndrome_context_clk) begin
    syndrome_bits <= computed_syndromes;
    syndrome_tag <= sample_tag;
    syndrome_addr <= sample_addr;
    syndrome_rank <= sample_rank;
    syndrome_hypothesis <= sample_hypothesis;
  end

  assign syndrome_zero = (syndrome_bits == 64'd0);

  // Only a hinted data or MAC device needs the decoder
  assign erase_request = syndrome_valid & (syndrome_hypothesis != 4'd9);
  assign erase_device = syndrome_hypothesis;
  assign erase_line = syndrome_line;
  assign erase_syndromes = syndrome_bits;

  // ---------------------------------------------------------------------------
  // Stage-3 line register
  // ---------------------------------------------------------------------------

  logic [39:0]  line_addr;
  logic [2:0]   line_id;
  logic [2:0]   write_index;
  logic [7:0]   line_erased;
  logic [511:0] line_devices;
  logic         line_context_clk;

  for (genvar d = 0; d < 8; d++) begin : gen_line_slice
    logic        low_clk;
    logic        high_clk;
    logic        high_enable;
    logic [31:0] low;
    logic [31:0] high;

    assign line_erased[d] = erased_inline & (erased_device == 4'(d));
    assign high_enable = syndrome_valid | line_erased[d];

    ckc_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (syndrome_valid),
      .test_enable (test_mode),
      .gated_clk   (low_clk)
    );

    ckc_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_enable),
      .test_enable (test_mode),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= syndrome_line[64*d +: 32];
    end

    // The rebuilt device arrives one edge after the line, so its upper half
    // is written over the received one at edge 4, in time for words 4 to 7.
    // The next line cannot reach this register before edge 5.
    always_ff @(posedge high_clk) begin
      if (syndrome_valid) begin
        high <= syndrome_line[64*d + 32 +: 32];
      end else begin
        high <= erased_rebuilt[63:32];
      end
    end

    // Words 0 to 3 are read in cycle 3 while the decoder still holds the line
    assign line_devices[64*d +: 32] = line_erased[d] ? erased_rebuilt[31:0] : low;
    assign line_devices[64*d + 32 +: 32] = high;
  end

  ckc_clock_gate u_line_context_gate (
    .clk         (clk),
    .enable      (syndrome_valid),
    .test_enable (test_mode),
    .gated_clk   (line_context_clk)
  );

  always_ff @(posedge line_context_clk) begin
    line_addr <= syndrome_addr;
    line_id <= write_index;
  end

  assign inline_data = to_words(line_devices);
  assign inline_addr = line_addr;
  assign inline_id = line_id;

  // ---------------------------------------------------------------------------
  // Line buffer
  // ---------------------------------------------------------------------------

  logic [639:0] entry_line       [ENTRIES];
  logic [63:0]  entry_syndromes  [ENTRIES];
  logic [11:0]  entry_tag        [ENTRIES];
  logic [39:0]  entry_addr       [ENTRIES];
  logic [1:0]   entry_rank       [ENTRIES];
  logic [3:0]   entry_hypothesis [ENTRIES];
  logic         entry_zero       [ENTRIES];
  logic [63:0]  entry_rebuilt    [ENTRIES];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
    end else if (syndrome_valid) begin
      write_index <= (write_index == 3'(ENTRIES - 1)) ? 3'd0 : write_index + 3'd1;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic        write;
    logic        rebuild;
    logic        context_clk;
    logic        rebuilt_clk;
    logic [63:0] syndromes;
    logic [11:0] tag;
    logic [39:0] addr;
    logic [1:0]  rank;
    logic [3:0]  hypothesis;
    logic        zero;
    logic [63:0] rebuilt;

    assign write = syndrome_valid & (write_index == 3'(i));
    assign rebuild = erased_inline & (line_id == 3'(i));

    for (genvar d = 0; d < 10; d++) begin : gen_slice
      logic        slice_clk;
      logic [63:0] slice;

      ckc_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (test_mode),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        slice <= syndrome_line[64*d +: 64];
      end

      assign entry_line[i][64*d +: 64] = slice;
    end

    ckc_clock_gate u_context_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_mode),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      syndromes <= syndrome_bits;
      tag <= syndrome_tag;
      addr <= syndrome_addr;
      rank <= syndrome_rank;
      hypothesis <= syndrome_hypothesis;
      zero <= syndrome_zero;
    end

    assign entry_syndromes[i] = syndromes;
    assign entry_tag[i] = tag;
    assign entry_addr[i] = addr;
    assign entry_rank[i] = rank;
    assign entry_hypothesis[i] = hypothesis;
    assign entry_zero[i] = zero;

    ckc_clock_gate u_rebuilt_gate (
      .clk         (clk),
      .enable      (rebuild),
      .test_enable (test_mode),
      .gated_clk   (rebuilt_clk)
    );

    always_ff @(posedge rebuilt_clk) begin
      rebuilt <= erased_rebuilt;
    end

    assign entry_rebuilt[i] = rebuilt;
  end

  // ---------------------------------------------------------------------------
  // Expected MAC
  // ---------------------------------------------------------------------------

  // Hypothesis 8 compares against the rebuilt MAC device
  always_comb begin
    inline_expected = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_hypothesis[i] == 4'd8) begin
        inline_expected = inline_expected | ({64{inline_mac_id == 3'(i)}} & entry_rebuilt[i]);
      end else begin
        inline_expected = inline_expected | ({64{inline_mac_id == 3'(i)}} & entry_line[i][575:512]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  logic [639:0] done_line;
  logic [63:0]  done_syndromes;
  logic [11:0]  done_tag;
  logic [39:0]  done_addr;
  logic [1:0]   done_rank;
  logic [3:0]   done_hypothesis;
  logic         done_zero;
  logic [63:0]  done_rebuilt;
  logic [511:0] done_devices;
  logic         to_trials;

  // Read as an AND-OR tree, as the entry selects are exclusive
  always_comb begin
    done_line = '0;
    done_syndromes = '0;
    done_tag = '0;
    done_addr = '0;
    done_rank = '0;
    done_hypothesis = '0;
    done_zero = 1'b0;
    done_rebuilt = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      done_line = done_line | ({640{inline_done_id == 3'(i)}} & entry_line[i]);
      done_syndromes = done_syndromes | ({64{inline_done_id == 3'(i)}} & entry_syndromes[i]);
      done_tag = done_tag | ({12{inline_done_id == 3'(i)}} & entry_tag[i]);
      done_addr = done_addr | ({40{inline_done_id == 3'(i)}} & entry_addr[i]);
      done_rank = done_rank | ({2{inline_done_id == 3'(i)}} & entry_rank[i]);
      done_hypothesis = done_hypothesis | ({4{inline_done_id == 3'(i)}} & entry_hypothesis[i]);
      done_zero = done_zero | ((inline_done_id == 3'(i)) & entry_zero[i]);
      done_rebuilt = done_rebuilt | ({64{inline_done_id == 3'(i)}} & entry_rebuilt[i]);
    end
  end

  // Without a hint the hypothesis is 9, so no data device is replaced
  for (genvar d = 0; d < 8; d++) begin : gen_done_slice
    assign done_devices[64*d +: 64] = (inline_match && done_hypothesis == 4'(d)) ? done_rebuilt : done_line[64*d +: 64];
  end

  assign to_trials = !done_zero & !inline_match;

  assign queue_write = inline_done & to_trials & !queue_full;
  assign queue_overflow = inline_done & to_trials & queue_full;
  assign queue_entry = {done_line[639:512], done_syndromes, done_addr, done_rank, done_tag, done_hypothesis, 6'd0, done_line[511:0]};

  assign complete_valid = inline_done & !(to_trials & !queue_full);
  assign complete_data = to_words(done_devices);
  assign complete_tag = done_tag;

  always_comb begin
    if (!inline_match) begin
      complete_status = 2'd2;
      complete_device = 4'd0;
    end else if (done_zero) begin
      complete_status = 2'd0;
      complete_device = 4'd0;
    end else begin
      complete_status = 2'd1;
      complete_device = done_hypothesis;
    end
  end

  // ---------------------------------------------------------------------------
  // Lines between the input register and the verdict
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      lines_in_flight <= '0;
    end else begin
      lines_in_flight <= lines_in_flight + 3'(rd_valid) - 3'(inline_done);
    end
  end

endmodule
