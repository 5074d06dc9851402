// -----------------------------------------------------------------------------
// ckc_return_buffer.sv
// Return FIFO with bypass and two-line output stage
// -----------------------------------------------------------------------------
module ckc_return_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // Completions
  input  logic         complete_valid,
  input  logic [511:0] complete_data,
  input  logic [11:0]  complete_tag,
  input  logic [1:0]   complete_status,
  input  logic [3:0]   complete_device,
  output logic         complete_taken,
  output logic         complete_dropped,

  // Corrected read port
  output logic         cr_valid,
  input  logic         cr_ready,
  output logic [11:0]  cr_tag,
  output logic [1:0]   cr_status,
  output logic [3:0]   cr_device,
  output logic [511:0] cr_data,

  output logic [6:0]   occupancy
);

  localparam int DEPTH = 64;

  // ---------------------------------------------------------------------------
  // FIFO control
  // ---------------------------------------------------------------------------

  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  fifo_count;
  logic        arriving;
  logic        head_valid;
  logic        next_valid;
  logic        fifo_full;
  logic        bypass;
  logic        fifo_write;
  logic        fifo_read;
  logic        enable;
  logic [5:0]  address;

  // A line read out but still waiting at the macro outputs counts as held by
  // the FIFO, so the buffer holds 64 + 2 lines. The stage room is taken from
  // registers only, so cr_ready never reaches the macros.
  assign fifo_full = (fifo_count == 7'(DEPTH)) | ((fifo_count == 7'(DEPTH - 1)) & arriving);
  assign bypass = complete_valid & (fifo_count == 7'd0) & !arriving & !next_valid;
  assign fifo_write = complete_valid & !bypass & !fifo_full;
  assign complete_dropped = complete_valid & !bypass & fifo_full;
  assign complete_taken = bypass | fifo_write;

  // Read data stays on the macro outputs until the stage takes it, because
  // the macro changes rd_out only on a read. A new read is issued only when
  // the data already there is certain to be taken this cycle.
  assign fifo_read = (fifo_count != 7'd0) & !fifo_write & (!arriving | !next_valid);
  assign enable = fifo_write | fifo_read;
  assign address = fifo_write ? write_pointer : read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      fifo_count <= fifo_count + 7'(fifo_write) - 7'(fifo_read);
    end
  end

  // ---------------------------------------------------------------------------
  // Macros: bytes 0 to 31, bytes 32 to 63, status
  // ---------------------------------------------------------------------------

  logic [511:0] read_data;
  logic [27:0]  read_status;

  for (genvar m = 0; m < 2; m++) begin : gen_data_macro
    ckc_sram_64x256 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (enable),
      .we        (fifo_write),
      .addr      (address),
      .wdata     (complete_data[256*m +: 256]),
      .rdata     (read_data[256*m +: 256])
    );
  end

  ckc_sram_64x28 u_status_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (enable),
    .we        (fifo_write),
    .addr      (address),
    .wdata     ({10'd0, complete_device, complete_status, complete_tag}),
    .rdata     (read_status)
  );

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  logic         pop;
  logic         push;
  logic         head_load;
  logic         next_load;
  logic [529:0] incoming;
  logic [529:0] head_entry;
  logic [529:0] next_entry;
  logic [529:0] head_source;

  assign incoming = arriving ? {read_status[17:0], read_data} : {complete_device, complete_status, complete_tag, complete_data};

  assign pop = head_valid & cr_ready;
  assign push = (bypass | arriving) & (!next_valid | pop);

  assign head_load = (pop & next_valid) | (push & (!head_valid | pop));
  assign next_load = push & head_valid & (next_valid == pop);
  assign head_source = next_valid ? next_entry : incoming;

  always_ff @(posedge clk) begin
    if (rst) begin
      arriving <= 1'b0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      arriving <= fifo_read | (arriving & !push);
      head_valid <= head_valid ? (!pop | next_valid | push) : push;
      next_valid <= next_valid ? (!pop | push) : (push & head_valid & !pop);
    end
  end

  // Gated in 64-bit slices plus the status, both entries alike
  for (genvar s = 0; s < 9; s++) begin : gen_stage_slice
    localparam int WIDTH = (s < 8) ? 64 : 18;
    logic head_clk;
    logic next_clk;

    ckc_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (test_mode),
      .gated_clk   (head_clk)
    );

    ckc_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_load),
      .test_enable (test_mode),
      .gated_clk   (next_clk)
    );

    logic [WIDTH-1:0] head;
    logic [WIDTH-1:0] next;

    always_ff @(posedge head_clk) begin
      head <= head_source[64*s +: WIDTH];
    end

    always_ff @(posedge next_clk) begin
      next <= incoming[64*s +: WIDTH];
    end

    assign head_entry[64*s +: WIDTH] = head;
    assign next_entry[64*s +: WIDTH] = next;
  end

  assign cr_valid = head_valid;
  assign cr_data = head_entry[511:0];
  assign cr_tag = head_entry[523:512];
  assign cr_status = head_entry[525:524];
  assign cr_device = head_entry[529:526];

  assign occupancy = fifo_count + 7'(arriving) + 7'(head_valid) + 7'(next_valid);

endmodule
