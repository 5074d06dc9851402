// -----------------------------------------------------------------------------
// ckc_syndrome.sv
// Four Reed-Solomon syndromes over GF(2^16)
// -----------------------------------------------------------------------------
module ckc_syndrome (
  input  logic [639:0] line,
  output logic [63:0]  syndromes
);

  // ---------------------------------------------------------------------------
  // Field arithmetic, x^16 + x^12 + x^3 + x + 1
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] times_alpha(input logic [15:0] value);
    return {value[14:0], 1'b0} ^ (value[15] ? 16'h100B : 16'h0000);
  endfunction

  // Row of the matrix of alpha^power: bit c is set when input bit c reaches
  // output bit row.
  function automatic logic [15:0] power_row(input logic [3:0] power, input logic [3:0] row);
    logic [15:0] column;
    logic [15:0] mask;
    mask = '0;
    for (int c = 0; c < 16; c++) begin
      column = 16'(1) << c;
      for (int step = 0; step < int'(power); step++) begin
        column = times_alpha(column);
      end
      mask[c] = column[row];
    end
    return mask;
  endfunction

  // ---------------------------------------------------------------------------
  // S_j = sum over devices of alpha^d * symbol(d, j)
  // ---------------------------------------------------------------------------

  for (genvar j = 0; j < 4; j++) begin : gen_codeword
    for (genvar row = 0; row < 16; row++) begin : gen_bit
      logic [159:0] terms;

      for (genvar d = 0; d < 10; d++) begin : gen_device
        localparam logic [15:0] MASK = power_row(4'(d), 4'(row));
        assign terms[16*d +: 16] = line[64*d + 16*j +: 16] & MASK;
      end

      assign syndromes[16*j + row] = ^terms;
    end
  end

endmodule
