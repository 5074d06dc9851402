// -----------------------------------------------------------------------------
// ckc_mac_engine.sv
// Lane-slot feeder, PRINCE lanes and MAC compare
// -----------------------------------------------------------------------------

module ckc_mac_engine #(
  parameter  int LANES = 4,
  localparam int TW    = (LANES == 4) ? 4 : 1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [63:0]       key0,
  input  logic [63:0]       key1,

  input  logic              inline_reserve,
  input  logic [511:0]      inline_data,
  input  logic [39:0]       inline_addr,
  input  logic [2:0]        inline_id,
  output logic              inline_mac_valid,
  output logic [2:0]        inline_mac_id,
  input  logic [63:0]       inline_expected,
  output logic              inline_done,
  output logic              inline_match,
  output logic [2:0]        inline_done_id,

  input  logic              trial_valid,
  input  logic [TW*64-1:0]  trial_words,
  input  logic [2:0]        trial_word_index,
  input  logic              trial_last,
  input  logic [3:0]        trial_hyp,
  input  logic [39:0]       trial_addr,
  output logic              trial_take,
  output logic              trial_mac_valid,
  output logic [3:0]        trial_mac_hyp,
  input  logic [63:0]       trial_expected,
  output logic              trial_done,
  output logic              trial_match,
  output logic [3:0]        trial_done_hyp,
  output logic              trial_issued
);

  // Lane tag: {trial, last group of the pass, line id or hypothesis}
  localparam int TAG_WIDTH  = 6;
  localparam int TAG_TRIAL  = 5;
  localparam int TAG_LAST   = 4;
  localparam int TRIAL_LANE = LANES - TW;

  function automatic logic [63:0] tweak(input logic [39:0] address, input logic [2:0] index);
    return {21'b0, address, index};
  endfunction

  // ---------------------------------------------------------------------------
  // Inline slot reservation
  // ---------------------------------------------------------------------------

  logic [3:1] reserve_delay;
  logic       inline_group1;
  logic       inline_slot;

  // inline_slot is kept as its own flop, not decoded from reserve_delay,
  // because it selects every lane input bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_delay <= '0;
      inline_slot <= 1'b0;
    end else begin
      reserve_delay <= {reserve_delay[2:1], inline_reserve};
      inline_slot <= reserve_delay[1] | reserve_delay[2];
    end
  end

  assign inline_group1 = reserve_delay[3];

  // ---------------------------------------------------------------------------
  // Trial slot grant
  // ---------------------------------------------------------------------------

  if (LANES == 4) begin : gen_shared_slots
    assign trial_take = trial_valid & ~rst & ~inline_slot;
  end else begin : gen_trial_lane
    assign trial_take = trial_valid & ~rst;
  end

  assign trial_issued = trial_valid & trial_take;

  // ---------------------------------------------------------------------------
  // Lane feeder
  // ---------------------------------------------------------------------------

  logic [63:0]          lane_in_data  [LANES];
  logic                 lane_in_valid [LANES];
  logic [TAG_WIDTH-1:0] lane_in_tag   [LANES];

  logic [63:0] inline_word [LANES];
  logic [63:0] trial_word  [LANES];

  // Lanes 0 to 3 take the inline group in its two slots. With five lanes they
  // carry nothing else, and lane 4 carries only trial words.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (inline_group1) begin
        inline_word[lane] = inline_data[64*(lane % 4 + 4) +: 64] ^ tweak(inline_addr, 3'(lane % 4 + 4));
      end else begin
        inline_word[lane] = inline_data[64*(lane % 4) +: 64] ^ tweak(inline_addr, 3'(lane % 4));
      end
      trial_word[lane] = trial_words[64*(lane % TW) +: 64] ^ tweak(trial_addr, trial_word_index + 3'(lane % TW));

      if (lane < 4 && (inline_slot || LANES == 5)) begin
        lane_in_data[lane] = inline_word[lane];
        lane_in_valid[lane] = inline_slot;
        lane_in_tag[lane] = {1'b0, inline_group1, 1'b0, inline_id};
      end else begin
        lane_in_data[lane] = trial_word[lane];
        lane_in_valid[lane] = trial_take;
        lane_in_tag[lane] = {1'b1, trial_last, trial_hyp};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [63:0]          lane_out_data  [LANES];
  logic                 lane_out_valid [LANES];
  logic [TAG_WIDTH-1:0] lane_out_tag   [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    ckc_prince_lane #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_lane (
      .clk       (clk),
      .rst       (rst),
      .key0      (key0),
      .key1      (key1),
      .in_valid  (lane_in_valid[lane]),
      .in_tag    (lane_in_tag[lane]),
      .in_data   (lane_in_data[lane]),
      .out_valid (lane_out_valid[lane]),
      .out_tag   (lane_out_tag[lane]),
      .out_data  (lane_out_data[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Group sums leaving the lanes
  // ---------------------------------------------------------------------------

  // The lanes of a group always move together, and the first lane's tag
  // stands for the whole group.
  logic [63:0] inline_sum;
  logic [63:0] trial_sum;
  logic        inline_out_first;
  logic        inline_out_second;
  logic        trial_out;
  logic        trial_out_last;
  logic [3:0]  trial_out_hyp;

  always_comb begin
    inline_sum = '0;
    for (int lane = 0; lane < 4; lane++) begin
      inline_sum = inline_sum ^ lane_out_data[lane];
    end
    trial_sum = '0;
    for (int lane = TRIAL_LANE; lane < LANES; lane++) begin
      trial_sum = trial_sum ^ lane_out_data[lane];
    end
  end

  assign inline_out_first = lane_out_valid[0] & ~lane_out_tag[0][TAG_TRIAL] & ~lane_out_tag[0][TAG_LAST];
  assign inline_out_second = lane_out_valid[0] & ~lane_out_tag[0][TAG_TRIAL] & lane_out_tag[0][TAG_LAST];
  assign trial_out = lane_out_valid[TRIAL_LANE] & lane_out_tag[TRIAL_LANE][TAG_TRIAL];
  assign trial_out_last = lane_out_tag[TRIAL_LANE][TAG_LAST];
  assign trial_out_hyp = lane_out_tag[TRIAL_LANE][3:0];

  // ---------------------------------------------------------------------------
  // Inline accumulator and compare
  // ---------------------------------------------------------------------------

  logic [63:0] inline_partial;
  logic [63:0] inline_mac;

  always_ff @(posedge clk) begin
    if (inline_out_first) begin
      inline_partial <= inline_sum;
    end
    if (inline_out_second) begin
      inline_mac <= inline_partial ^ inline_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inline_mac_valid <= 1'b0;
      inline_mac_id <= '0;
    end else begin
      inline_mac_valid <= inline_out_second;
      if (inline_out_second) begin
        inline_mac_id <= lane_out_tag[0][2:0];
      end
    end
  end

  // The match is qualified by the valid, so it is never unknown after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      inline_done <= 1'b0;
      inline_match <= 1'b0;
      inline_done_id <= '0;
    end else begin
      inline_done <= inline_mac_valid;
      inline_match <= inline_mac_valid & (inline_mac == inline_expected);
      inline_done_id <= inline_mac_id;
    end
  end

  // ---------------------------------------------------------------------------
  // Trial accumulator and compare
  // ---------------------------------------------------------------------------

  // trial_fresh marks an empty accumulator. The first group of a pass
  // overwrites it instead of a clear, which keeps the previous MAC readable
  // for its compare.
  logic [63:0] trial_mac;
  logic        trial_fresh;

  always_ff @(posedge clk) begin
    if (trial_out) begin
      trial_mac <= (trial_fresh ? 64'b0 : trial_mac) ^ trial_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trial_fresh <= 1'b1;
      trial_mac_valid <= 1'b0;
      trial_mac_hyp <= '0;
    end else begin
      if (trial_out) begin
        trial_fresh <= trial_out_last;
      end
      trial_mac_valid <= trial_out & trial_out_last;
      if (trial_out & trial_out_last) begin
        trial_mac_hyp <= trial_out_hyp;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trial_done <= 1'b0;
      trial_match <= 1'b0;
      trial_done_hyp <= '0;
    end else begin
      trial_done <= trial_mac_valid;
      trial_match <= trial_mac_valid & (trial_mac == trial_expected);
      trial_done_hyp <= trial_mac_hyp;
    end
  end

endmodule
