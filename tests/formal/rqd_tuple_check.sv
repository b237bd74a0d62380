// Tuple generator against release 1.2

// The harness wraps either unit, so that both copies of the proof have the same ports, rule and
// lemma. BASE selects release 1.2's unit, which the proof script renames rqd_tuple_base.
module rqd_tuple_check
  import rqd_pkg::*;
#(
  parameter bit BASE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  config_t cfg,

  input  logic a_req_valid,
  output logic a_req_ready,
  input  logic [1:0] a_req_kind,
  input  logic [22:0] a_req_value,
  input  logic [9:0] a_req_tag,
  output logic a_rsp_valid,
  input  logic a_rsp_ready,
  output logic a_rsp_last,
  output logic [9:0] a_rsp_tag,
  output logic [9:0] a_rsp_column,
  output logic [20:0] a_rsp_ldpc_rows,
  output logic [4:0] a_rsp_hdpc_a,
  output logic [4:0] a_rsp_hdpc_b,

  input  logic b_req_valid,
  output logic b_req_ready,
  input  logic [1:0] b_req_kind,
  input  logic [22:0] b_req_value,
  input  logic [9:0] b_req_tag,
  output logic b_rsp_valid,
  input  logic b_rsp_ready,
  output logic b_rsp_last,
  output logic [9:0] b_rsp_tag,
  output logic [9:0] b_rsp_column,
  output logic [20:0] b_rsp_ldpc_rows,
  output logic [4:0] b_rsp_hdpc_a,
  output logic [4:0] b_rsp_hdpc_b,

  // Multiply accumulator, compared only while it holds a request
  output logic [31:0] multiply_acc_checked
);

  logic scan_en;

  assign scan_en = 1'b0;

  if (BASE) begin : g_unit
    rqd_tuple_base u_tuple (.*);
  end
  else begin : g_unit
    rqd_tuple u_tuple (.*);
  end

  // Compare the accumulator only while it holds a request
  // After a reset the multiply count runs on from its power-up value and adds partial products
  // that differ between the releases. The sum is dropped at the next request, which clears it.
  assign multiply_acc_checked = g_unit.u_tuple.multiply_valid ? g_unit.u_tuple.multiply_acc : '0;

  // Operating rule
  // Assume the rule that make build-invariant proves for the peeling unit's requests. a_multiplier
  // follows cfg.j two cycles later, and release 1.2 takes it one cycle later in each Horner step
  // than the current unit.
  logic taken;
  logic [2:0] request_age;
  logic j_steady;

  rqd_tuple_rule u_tuple_rule (
    .clk(clk),
    .reset(reset),
    .j(cfg.j),
    .a_req_valid(a_req_valid),
    .b_req_valid(b_req_valid),
    .a_req_ready(a_req_ready),
    .taken(taken),
    .request_age(request_age),
    .j_steady(j_steady)
  );

  rqd_operating_rule u_rule (
    .clk(clk),
    .reset(reset),
    .holds(j_steady)
  );

  // Lemmas
  // These tie the rule's count to the multiply, and each Horner term to the multiplier and digit
  // of its own step, so that the induction needs no step before a request. Both releases have a
  // multiply_partial, a register now and a product in release 1.2.
  logic multiply_running;
  logic [21:0] multiplier_last;
  logic [21:0] j_times_last;
  logic [4:0] digit;
  logic [4:0] holds;

  assign multiply_running = g_unit.u_tuple.multiply_valid && g_unit.u_tuple.multiply_count != 3'd5;

  always_ff @(posedge clk) begin
    multiplier_last <= g_unit.u_tuple.a_multiplier;
    j_times_last <= g_unit.u_tuple.j_times_997;
  end

  always_comb begin
    unique case (g_unit.u_tuple.multiply_count)
      3'd0: digit = {2'd0, g_unit.u_tuple.multiply_x[22:20]};
      3'd1: digit = g_unit.u_tuple.multiply_x[19:15];
      3'd2: digit = g_unit.u_tuple.multiply_x[14:10];
      3'd3: digit = g_unit.u_tuple.multiply_x[9:5];
      default: digit = g_unit.u_tuple.multiply_x[4:0];
    endcase
  end

  assign holds[0] = request_age <= 3'd5
                    && (!g_unit.u_tuple.multiply_valid || g_unit.u_tuple.multiply_count <= 3'd5);
  assign holds[1] = !multiply_running || request_age == g_unit.u_tuple.multiply_count;
  assign holds[2] = !(taken || multiply_running) || g_unit.u_tuple.j_times_997 == j_times_last;
  assign holds[3] = !multiply_running || g_unit.u_tuple.a_multiplier == multiplier_last;
  assign holds[4] = !multiply_running || g_unit.u_tuple.multiply_partial
                                         == 27'(g_unit.u_tuple.a_multiplier) * 27'(digit);

  for (genvar i = 0; i < 5; i++) begin : g_lemma
    rqd_invariant_check u_check (
      .clk(clk),
      .reset(reset),
      .holds(holds[i])
    );
  end

endmodule
