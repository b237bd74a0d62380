// Models for the register proofs

// Hold reset in the first cycle and take the unit's operating rule after it
module rqd_operating_rule (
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
    if (started) begin
      assert (holds);
    end
  end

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

// Clock gate of the kit
// The proof script turns the latch and the gate into a clock enable of each register behind it
// (formalff -declockgate), so a gated register loads only in a cycle that enables it.
module ICGx1_ASAP7_75t_R (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);

  reg enable_latched;

  always @* begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
