// Symbol bank's SRAM reads

// The read word register sits behind a clock gate that the one-clock proof can't model, so it
// loads in every cycle here. The proof leaves it out of the register compare and compares the
// word only after a cycle in which the gate is enabled outside reset, which are the real loads.
module rqd_bank_read
  import rqd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic request_enable,
  input  logic request_write,
  input  logic [7:0] request_address,
  input  logic write_load,
  input  logic [WORD_BITS-1:0] write_data,
  output logic [WORD_BITS-1:0] read_checked
);

  logic [WORD_BITS-1:0] read_data;
  logic read_loaded;

  rqd_bank u_bank (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .request_enable(request_enable),
    .request_write(request_write),
    .request_address(request_address),
    .write_load(write_load),
    .write_data(write_data),
    .read_data(read_data)
  );

  // Mark the real loads of the read word
  always_ff @(posedge clk) begin
    read_loaded <= u_bank.u_read_gate.enable && !reset;
  end

  assign read_checked = read_loaded ? read_data : '0;

  rqd_read_start u_start (
    .clk(clk),
    .reset(reset)
  );

endmodule
