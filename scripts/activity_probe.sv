// Activity probe

`timescale 1ns/1ps

module rqd_activity_probe #(
  parameter int SRAMS = 20,
  parameter int UNITS = 1,
  parameter int APB_UNITS = 1
) (
  input  logic clk,
  input  logic pclk,
  input  logic reset,
  input  logic [SRAMS-1:0] sram_clock,
  input  logic [SRAMS-1:0] sram_enable,
  input  logic [SRAMS-1:0] sram_write,
  input  logic [UNITS-1:0] unit_work,
  input  logic [APB_UNITS-1:0] apb_work
);

  int trace;
  longint unsigned cycles;
  longint unsigned pclk_cycles;
  longint unsigned extra_edges;
  int unsigned edges [SRAMS];
  int unsigned edges_seen [SRAMS];
  realtime edge_time;
  logic sampled_reset;
  logic [SRAMS-1:0] sampled_enable;
  logic [SRAMS-1:0] sampled_write;
  logic [UNITS-1:0] sampled_work;
  logic [SRAMS-1:0] clocked;
  logic sampled_unknown;

  // Open the trace named by +activity_trace
  initial begin
    string path;
    trace = 0;
    cycles = 0;
    pclk_cycles = 0;
    extra_edges = 0;
    foreach (edges[i]) begin
      edges[i] = 0;
      edges_seen[i] = 0;
    end
    if ($value$plusargs("activity_trace=%s", path)) begin
      trace = $fopen(path, "w");
      if (trace == 0) begin
        $error("activity probe: cannot write %s", path);
      end
      else begin
        $fwrite(trace, "H %0d %0d %0d\n", SRAMS, UNITS, APB_UNITS);
      end
    end
  end

  // Count rising edges at each macro clock pin
  for (genvar i = 0; i < SRAMS; i++) begin : g_edges
    always @(posedge sram_clock[i]) begin
      edges[i] = edges[i] + 1;
    end
  end

  // Sample the enables and the work terms as the core clock edge takes them
  // An unknown bit is written as 0 and flags its cycle, so that a four-state run before reset can
  // be told from one that reaches the window.
  always @(posedge clk) begin
    edge_time = $realtime;
    sampled_unknown = $isunknown({reset, sram_enable, sram_write, unit_work});
    sampled_reset = reset === 1'b1;
    for (int i = 0; i < SRAMS; i++) begin
      sampled_enable[i] = sram_enable[i] === 1'b1;
      sampled_write[i] = sram_write[i] === 1'b1;
    end
    for (int i = 0; i < UNITS; i++) begin
      sampled_work[i] = unit_work[i] === 1'b1;
    end
    cycles = cycles + 1;
  end

  // Write one line a core cycle, half a period later, once the gated edges have settled
  always @(negedge clk) begin
    if (trace != 0 && cycles != 0) begin
      for (int i = 0; i < SRAMS; i++) begin
        clocked[i] = edges[i] != edges_seen[i];
        if (edges[i] > edges_seen[i] + 1) begin
          extra_edges = extra_edges + longint'(edges[i] - edges_seen[i] - 1);
        end
        edges_seen[i] = edges[i];
      end
      $fwrite(trace, "C %0.3f %0d %h %h %h %h %0d\n", edge_time, sampled_reset, clocked, sampled_enable & ~sampled_write,
              sampled_enable & sampled_write, sampled_work, sampled_unknown);
    end
  end

  // Sample the APB side at each pclk edge
  always @(posedge pclk) begin
    logic [APB_UNITS-1:0] work;
    for (int i = 0; i < APB_UNITS; i++) begin
      work[i] = apb_work[i] === 1'b1;
    end
    pclk_cycles = pclk_cycles + 1;
    if (trace != 0) begin
      $fwrite(trace, "P %0.3f %h %0d\n", $realtime, work, $isunknown(apb_work));
    end
  end

  // Close the trace with the totals
  final begin
    if (trace != 0) begin
      $fwrite(trace, "E %0.3f %0d %0d %0d\n", $realtime, cycles, pclk_cycles, extra_edges);
      $fclose(trace);
    end
  end

endmodule
