// Symbol store bank

module rqd_bank
  import rqd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic request_enable,
  input  logic request_write,
  input  logic [7:0] request_address,
  input  logic write_load,
  input  logic [WORD_BITS-1:0] write_data,
  output logic [WORD_BITS-1:0] read_data
);

  logic enable;
  logic write;
  logic [7:0] address;
  logic read_returning;
  logic [WORD_BITS-1:0] write_word;
  logic [WORD_BITS-1:0] sram_read_data;
  logic write_clock;
  logic read_clock;

  // Register the request
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      read_returning <= 1'b0;
    end
    else begin
      enable <= request_enable;
      read_returning <= enable & ~write;
    end
  end

  always_ff @(posedge clk) begin
    write <= request_write;
    address <= request_address;
  end

  // Register the write word
  // A write may wait here for a free slot, so the register loads apart from the request.
  rqd_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load | reset),
    .test_enable(scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_word <= write_data;
  end

  rqd_sram_256x256 u_sram (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_word),
    .read_data(sram_read_data)
  );

  // Register the read word
  rqd_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_returning | reset),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= sram_read_data;
  end

endmodule
