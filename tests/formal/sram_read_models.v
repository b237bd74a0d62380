// Models for the SRAM read proofs

// Hold reset in the first cycle
module rqd_read_start (
  input clk,
  input reset
);

  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (reset);
    end
  end

endmodule

// Assert an invariant from the first cycle after a reset
// With LEMMAS_PROVED the invariant is assumed instead. The lemma run proves the invariants on one
// copy of the design with free read data, so they hold in each copy of the miter too.
module rqd_invariant_check (
  input clk,
  input reset,
  input holds
);

  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (reset);
    end
    else begin
`ifdef LEMMAS_PROVED
      assume (holds);
`else
      assert (holds);
`endif
    end
  end

endmodule

// Macro whose read data is defined only after a read
// The read data is the shared word after an edge with ce_in high and we_in low, and a word of its
// own in each copy after any other edge. The shared word has no driver here: the proof script
// makes it an input, so that the two copies of a unit read the same word exactly where the
// macro's simulation model gives a defined one. The pin words are zero where the macro ignores
// a pin, and the proof compares them between the copies.
module rqd_read_macro #(
  parameter ADDRESS_BITS = 8,
  parameter WIDTH = 64
) (
  input clk,
  input ce_in,
  input we_in,
  input [ADDRESS_BITS-1:0] addr_in,
  input [WIDTH-1:0] wd_in,
  output [WIDTH-1:0] rd_out
);

  reg read_edge;
  wire [WIDTH-1:0] read_shared_word;
  wire [WIDTH-1:0] read_own_word;
  (* keep *) wire pin_enable;
  (* keep *) wire pin_write;
  (* keep *) wire [ADDRESS_BITS-1:0] pin_address;
  (* keep *) wire [WIDTH-1:0] pin_write_data;

  // Mark the edges that read
  always @(posedge clk) begin
    read_edge <= ce_in && !we_in;
  end

  assign read_own_word = $anyseq;
  assign rd_out = read_edge ? read_shared_word : read_own_word;

  // Pins as the macro takes them
  assign pin_enable = ce_in;
  assign pin_write = ce_in && we_in;
  assign pin_address = ce_in ? addr_in : {ADDRESS_BITS{1'b0}};
  assign pin_write_data = (ce_in && we_in) ? wd_in : {WIDTH{1'b0}};

endmodule

module fakeram7_2048x39 (
  input clk,
  input ce_in,
  input we_in,
  input [10:0] addr_in,
  input [38:0] wd_in,
  output [38:0] rd_out
);

  rqd_read_macro #(
    .ADDRESS_BITS(11),
    .WIDTH(39)
  ) u_model (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule

module fakeram_256x64 (
  input clk,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [63:0] wd_in,
  output [63:0] rd_out
);

  rqd_read_macro #(
    .ADDRESS_BITS(8),
    .WIDTH(64)
  ) u_model (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule

module fakeram_256x128 (
  input clk,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [127:0] wd_in,
  output [127:0] rd_out
);

  rqd_read_macro #(
    .ADDRESS_BITS(8),
    .WIDTH(128)
  ) u_model (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule

module fakeram7_256x256 (
  input clk,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [255:0] wd_in,
  output [255:0] rd_out
);

  rqd_read_macro #(
    .ADDRESS_BITS(8),
    .WIDTH(256)
  ) u_model (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule

// Synchronizer flop of the kit
module DFFHQNx1_ASAP7_75t_R (
  input CLK,
  input D,
  output reg QN
);

  always @(posedge CLK) begin
    QN <= ~D;
  end

endmodule

// Clock gate of the kit, passing every edge
// The proofs run on one clock, so a gated macro still sees every edge of clk here. That is the
// clock of the ungated design, against which the read edges are marked.
module ICGx1_ASAP7_75t_R (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);

  assign GCLK = CLK;

endmodule
