// -----------------------------------------------------------------------------
// ckc_trial_queue.sv
// Trial queue of failed lines in three SRAMs
// -----------------------------------------------------------------------------
module ckc_trial_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         write,
  input  logic [767:0] write_entry,

  input  logic         read_request,
  output logic         read_grant,
  output logic [767:0] read_entry,

  output logic [6:0]   count,
  output logic         full
);

  localparam int DEPTH = 64;

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic       enable;
  logic [5:0] address;

  // ---------------------------------------------------------------------------
  // Single port: a write takes the cycle and the read waits
  // ---------------------------------------------------------------------------

  assign full = (count == 7'(DEPTH));
  assign read_grant = read_request & !write & (count != 7'd0);
  assign enable = write | read_grant;
  assign address = write ? write_pointer : read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_grant) begin
        read_pointer <= read_pointer + 6'd1;
      end
      count <= count + 7'(write) - 7'(read_grant);
    end
  end

  // ---------------------------------------------------------------------------
  // Macros: devices 0 to 3, devices 4 to 7, devices 8 and 9 with context
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < 3; m++) begin : gen_macro
    ckc_sram_64x256 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (enable),
      .we        (write),
      .addr      (address),
      .wdata     (write_entry[256*m +: 256]),
      .rdata     (read_entry[256*m +: 256])
    );
  end

endmodule
