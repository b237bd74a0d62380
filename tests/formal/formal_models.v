// Models for the formal checks

// Assert an invariant from the first cycle after a reset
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
      assert (holds);
    end
  end

endmodule

// Macros with free read data
module fakeram7_2048x39 (
  input clk,
  input ce_in,
  input we_in,
  input [10:0] addr_in,
  input [38:0] wd_in,
  output [38:0] rd_out
);

  assign rd_out = $anyseq;

endmodule

module fakeram_256x64 (
  input clk,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [63:0] wd_in,
  output [63:0] rd_out
);

  assign rd_out = $anyseq;

endmodule

module fakeram_256x128 (
  input clk,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [127:0] wd_in,
  output [127:0] rd_out
);

  assign rd_out = $anyseq;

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
// Only the macros take a gated clock here, and their read data is free, so the enable can't
// change what the proof sees.
module ICGx1_ASAP7_75t_R (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);

  assign GCLK = CLK;

endmodule

// Assume a rule of the environment from the first cycle after a reset
module rqd_environment_rule (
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
      assume (holds);
    end
  end

endmodule
