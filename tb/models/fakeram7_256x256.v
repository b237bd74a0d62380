// Simulation model of fakeram7_256x256

module fakeram7_256x256 (
  input  wire             clk,
  input  wire             ce_in,
  input  wire             we_in,
  input  wire [7:0]      addr_in,
  input  wire [255:0]     wd_in,
  output reg  [255:0]     rd_out
);

  reg [255:0] mem [0:255];

  // Write replaces the word; read data is defined only after a read
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {256{1'bx}};
    end
    else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= {256{1'bx}};
    end
  end

`ifdef RQD_SRAM_CHECKS
  // Check that every read finds a word written since power-up
  // The first two edges are not judged, because the bench asserts reset just before the first edge and
  // the enable registers take it only there.
  bit [255:0] written = '0;
  int edges = 0;

  always @(posedge clk) begin
    if (edges < 2) begin
      edges <= edges + 1;
    end
    if (ce_in && we_in) begin
      written[addr_in] <= 1'b1;
    end
    else if (ce_in && edges == 2 && !written[addr_in]) begin
      $error("read of address %0d, which has not been written", addr_in);
    end
  end
`endif

endmodule
