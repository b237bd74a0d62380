// SRAM wrapper, 256x256

module rqd_sram_256x256 (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clock;

  // Gate the macro's clock to the cycles that read or write
  // The macro's view charges its clock pin on every edge whatever ce_in is. Without an edge the
  // read data holds, as the macro's does.
  rqd_clock_gate u_gate (
    .clk(clk),
    .enable(enable | reset),
    .test_enable(scan_en),
    .gated_clk(macro_clock)
  );

  fakeram7_256x256 u_macro (
    .clk(macro_clock),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
