// -----------------------------------------------------------------------------
// ckc_erasure.sv
// Shared erasure decoder for inline lines and trials
// -----------------------------------------------------------------------------
module ckc_erasure (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         inline_request,
  input  logic [3:0]   inline_device,
  input  logic [639:0] inline_line,
  input  logic [63:0]  inline_syndromes,

  input  logic         trial_request,
  input  logic [3:0]   trial_device,
  input  logic [639:0] trial_line,
  input  logic [63:0]  trial_syndromes,
  output logic         trial_grant,

  output logic [63:0]  rebuilt,
  output logic [3:0]   device,
  output logic         owner_inline,
  output logic         owner_trial
);

  // Division by alpha: x^-1 = x^15 + x^11 + x^2 + 1
  function automatic logic [15:0] divide_by_alpha(input logic [15:0] value);
    return {1'b0, value[15:1]} ^ (value[0] ? 16'h8805 : 16'h0000);
  endfunction

  logic        load;
  logic [3:0]  device_next;
  logic [9:0]  pick_inline;
  logic [9:0]  pick_trial;
  logic [9:0]  pick;
  logic [63:0] symbols;
  logic [63:0] syndromes;
  logic [63:0] correction;
  logic        gated_clk;

  // ---------------------------------------------------------------------------
  // Arbitration, inline first
  // ---------------------------------------------------------------------------

  assign trial_grant = trial_request & !inline_request;
  assign load = inline_request | trial_request;
  assign device_next = inline_request ? inline_device : trial_device;
  assign syndromes = inline_request ? inline_syndromes : trial_syndromes;

  // The selects do not wait for the trial request, which arrives late
  for (genvar d = 0; d < 10; d++) begin : gen_pick
    assign pick_inline[d] = inline_request & (inline_device == 4'(d));
    assign pick_trial[d] = !inline_request & (trial_device == 4'(d));
    assign pick[d] = pick_inline[d] | pick_trial[d];
  end

  // ---------------------------------------------------------------------------
  // Received symbols of the erased device
  // ---------------------------------------------------------------------------

  always_comb begin
    symbols = '0;
    for (int d = 0; d < 10; d++) begin
      symbols = symbols | ({64{pick_inline[d]}} & inline_line[64*d +: 64]);
      symbols = symbols | ({64{pick_trial[d]}} & trial_line[64*d +: 64]);
    end
  end

  // ---------------------------------------------------------------------------
  // S_j * alpha^-e for every device, then select
  // ---------------------------------------------------------------------------

  // One shared chain of divisions per codeword
  always_comb begin
    logic [15:0] scaled;
    for (int j = 0; j < 4; j++) begin
      scaled = syndromes[16*j +: 16];
      correction[16*j +: 16] = '0;
      for (int e = 0; e < 10; e++) begin
        correction[16*j +: 16] = correction[16*j +: 16] | ({16{pick[e]}} & scaled);
        scaled = divide_by_alpha(scaled);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Erasure register
  // ---------------------------------------------------------------------------

  ckc_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    rebuilt <= symbols ^ correction;
    device <= device_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owner_inline <= 1'b0;
      owner_trial <= 1'b0;
    end else begin
      owner_inline <= inline_request;
      owner_trial <= trial_grant;
    end
  end

endmodule
