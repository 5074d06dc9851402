// -----------------------------------------------------------------------------
// ckc_prince_lane.sv
// Unrolled PRINCE lane, two rounds a stage
// -----------------------------------------------------------------------------

module ckc_prince_lane #(
  parameter int TAG_WIDTH = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [63:0]          key0,
  input  logic [63:0]          key1,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [63:0]          in_data,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [63:0]          out_data
);

  localparam int STAGES = 7;

  // ---------------------------------------------------------------------------
  // Cipher constants
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] round_constant(input int i);
    case (i)
      0:       return 64'h0000000000000000;
      1:       return 64'h13198a2e03707344;
      2:       return 64'ha4093822299f31d0;
      3:       return 64'h082efa98ec4e6c89;
      4:       return 64'h452821e638d01377;
      5:       return 64'hbe5466cf34e90c6c;
      6:       return 64'h7ef84f78fd955cb1;
      7:       return 64'h85840851f1ac43aa;
      8:       return 64'hc882d32f25323c54;
      9:       return 64'h64a51195e0e3610d;
      10:      return 64'hd3b5a399ca0c2399;
      default: return 64'hc0ac29b7c97c50dd;
    endcase
  endfunction

  // Shift-rows source of each nibble, nibble 0 most significant as in the paper
  localparam logic [63:0] SHIFT_SOURCE = 64'h05af_49e3_8d27_c16b;

  // M0 to M3, each the identity with one bit cleared
  localparam logic [15:0] DIAGONAL = 16'b0111_1011_1101_1110;

  // ---------------------------------------------------------------------------
  // S-box layers
  // ---------------------------------------------------------------------------

  function automatic logic [3:0] sbox(input logic [3:0] x);
    case (x)
      4'h0: return 4'hb;
      4'h1: return 4'hf;
      4'h2: return 4'h3;
      4'h3: return 4'h2;
      4'h4: return 4'ha;
      4'h5: return 4'hc;
      4'h6: return 4'h9;
      4'h7: return 4'h1;
      4'h8: return 4'h6;
      4'h9: return 4'h7;
      4'ha: return 4'h8;
      4'hb: return 4'h0;
      4'hc: return 4'he;
      4'hd: return 4'h5;
      4'he: return 4'hd;
      default: return 4'h4;
    endcase
  endfunction

  function automatic logic [3:0] inverse_sbox(input logic [3:0] x);
    case (x)
      4'h0: return 4'hb;
      4'h1: return 4'h7;
      4'h2: return 4'h3;
      4'h3: return 4'h2;
      4'h4: return 4'hf;
      4'h5: return 4'hd;
      4'h6: return 4'h8;
      4'h7: return 4'h9;
      4'h8: return 4'ha;
      4'h9: return 4'h6;
      4'ha: return 4'h4;
      4'hb: return 4'h0;
      4'hc: return 4'h5;
      4'hd: return 4'he;
      4'he: return 4'hc;
      default: return 4'h1;
    endcase
  endfunction

  function automatic logic [63:0] sbox_layer(input logic [63:0] x);
    logic [63:0] y;
    for (int n = 0; n < 16; n++) begin
      y[4*n +: 4] = sbox(x[4*n +: 4]);
    end
    return y;
  endfunction

  function automatic logic [63:0] inverse_sbox_layer(input logic [63:0] x);
    logic [63:0] y;
    for (int n = 0; n < 16; n++) begin
      y[4*n +: 4] = inverse_sbox(x[4*n +: 4]);
    end
    return y;
  endfunction

  // ---------------------------------------------------------------------------
  // Linear layers
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] shift_rows(input logic [63:0] x);
    logic [63:0] y;
    for (int n = 0; n < 16; n++) begin
      y[63-4*n -: 4] = x[63-4*SHIFT_SOURCE[63-4*n -: 4] -: 4];
    end
    return y;
  endfunction

  function automatic logic [63:0] inverse_shift_rows(input logic [63:0] x);
    logic [63:0] y;
    for (int n = 0; n < 16; n++) begin
      y[63-4*SHIFT_SOURCE[63-4*n -: 4] -: 4] = x[63-4*n -: 4];
    end
    return y;
  endfunction

  // M-hat(0) for offset 0, M-hat(1) for offset 1
  function automatic logic [15:0] mhat(input logic [15:0] x, input int offset);
    logic [15:0] y;
    logic [3:0]  diagonal;
    y = '0;
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        diagonal = DIAGONAL[15-4*((row + column + offset) % 4) -: 4];
        y[15-4*row -: 4] = y[15-4*row -: 4] ^ (x[15-4*column -: 4] & diagonal);
      end
    end
    return y;
  endfunction

  function automatic logic [63:0] mprime(input logic [63:0] x);
    return {mhat(x[63:48], 0), mhat(x[47:32], 1), mhat(x[31:16], 1), mhat(x[15:0], 0)};
  endfunction

  // ---------------------------------------------------------------------------
  // Rounds
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] forward_round(input logic [63:0] x, input logic [63:0] key);
    return shift_rows(mprime(sbox_layer(x))) ^ key;
  endfunction

  function automatic logic [63:0] inverse_round(input logic [63:0] x, input logic [63:0] key);
    return inverse_sbox_layer(mprime(inverse_shift_rows(x ^ key)));
  endfunction

  // ---------------------------------------------------------------------------
  // Key terms
  // ---------------------------------------------------------------------------

  logic [63:0] key0_prime;
  logic [63:0] round_key [12];
  logic [63:0] whiten_in;
  logic [63:0] whiten_out;

  assign key0_prime = {key0[0], key0[63:1]} ^ {63'b0, key0[63]};

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      round_key[i] = key1 ^ round_constant(i);
    end
  end

  assign whiten_in = key0 ^ round_key[0];
  assign whiten_out = key0_prime ^ round_key[11];

  // ---------------------------------------------------------------------------
  // Pipeline
  // ---------------------------------------------------------------------------

  logic [63:0]          state_next [STAGES];
  logic [63:0]          state [STAGES];
  logic [STAGES-1:0]    valid;
  logic [TAG_WIDTH-1:0] tag [STAGES];

  assign state_next[0] = in_data ^ whiten_in;
  assign state_next[1] = forward_round(forward_round(state[0], round_key[1]), round_key[2]);
  assign state_next[2] = forward_round(forward_round(state[1], round_key[3]), round_key[4]);
  assign state_next[3] = sbox_layer(forward_round(state[2], round_key[5]));
  assign state_next[4] = inverse_round(inverse_sbox_layer(mprime(state[3])), round_key[6]);
  assign state_next[5] = inverse_round(inverse_round(state[4], round_key[7]), round_key[8]);
  assign state_next[6] = inverse_round(inverse_round(state[5], round_key[9]), round_key[10]) ^ whiten_out;

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      state[s] <= state_next[s];
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= in_tag;
    for (int s = 1; s < STAGES; s++) begin
      tag[s] <= tag[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_tag = tag[STAGES-1];
  assign out_data = state[STAGES-1];

endmodule
