// Tuple requests under the control

// The peeling unit and the control run as in rqd_peel_ctrl, whose build invariants come along,
// and every other input is free, a_req_ready among them. The tuple generator's operating rule is
// asserted as the register proof assumes it. EGRESS adds the egress on port B, with the one rule
// of its environment that the proof can't show.
module rqd_request_rule
  import rqd_pkg::*;
#(
  parameter bit EGRESS = 1'b0
) (
  input  logic clk,
  input  logic reset
);

  config_t cfg;
  phase_t phase;
  logic a_req_valid;
  logic a_req_ready;
  logic b_req_valid;
  logic b_req_ready;
  logic output_start;

  // Leave the other ports open, so that the script makes each input free
  rqd_peel_ctrl u_core (
    .clk(clk),
    .reset(reset),
    .cfg(cfg),
    .phase(phase),
    .a_req_valid(a_req_valid),
    .a_req_ready(a_req_ready),
    .output_start(output_start)
  );

  // Egress on port B
  // Assume that the control leaves OUTPUT only after the egress's last request, and not in the
  // cycle of output_start. In the decoder the engines fill the result buffers only for terms that
  // follow the egress's requests, and no unit fails in OUTPUT, but both are free here.
  if (EGRESS) begin : g_egress
    // Give port B the tuple generator's ready
    assign b_req_ready = a_req_ready && !a_req_valid;

    rqd_egress #(
      .NUM_ENGINES(2)
    ) u_egress (
      .clk(clk),
      .reset(reset),
      .scan_en(1'b0),
      .cfg(cfg),
      .output_start(output_start),
      .b_req_valid(b_req_valid),
      .b_req_ready(b_req_ready)
    );

    rqd_environment_rule u_output_rule (
      .clk(clk),
      .reset(reset),
      .holds(reset || phase != PHASE_OUTPUT || u_core.u_ctrl.phase_next == PHASE_OUTPUT
             || (!b_req_valid && !output_start))
    );
  end
  else begin : g_idle
    assign b_req_valid = 1'b0;
  end

  // Operating rule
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

  rqd_invariant_check u_rule_check (
    .clk(clk),
    .reset(reset),
    .holds(j_steady)
  );

  // Lemmas
  logic running;
  logic finish;
  logic j_held;
  logic [2:0] done_step;
  logic [1:0] check_step;
  logic [10:0] holds;

  assign running = phase >= PHASE_INIT && phase <= PHASE_OUTPUT;
  assign finish = phase == PHASE_FINISH;
  assign j_held = cfg.j == u_tuple_rule.j_last;
  assign done_step = u_core.u_ctrl.done_step;
  assign check_step = u_core.u_ctrl.check_step;

  // Done handshake exactly in FINISH
  assign holds[0] = finish == (done_step != 3'd0) && done_step <= 3'd5;

  // Check steps only in CHECK, and cfg.j loaded only on entering CHECK or DRAIN
  // The control takes a start request in a reset cycle too, which leaves it in IDLE waiting for
  // the request to go low.
  assign holds[1] = phase == PHASE_CHECK || check_step == 2'd0;
  assign holds[2] = j_held || (phase == PHASE_CHECK && check_step == 2'd0) || phase == PHASE_DRAIN
                    || (phase == PHASE_IDLE && u_core.u_ctrl.waiting_low);
  assign holds[3] = !(phase == PHASE_CHECK && check_step >= 2'd1) || j_held;
  assign holds[4] = !(phase == PHASE_CHECK && check_step >= 2'd2) || u_tuple_rule.j_settled;

  // cfg.j settled through the running phases
  assign holds[5] = !running || (u_tuple_rule.j_settled && j_held);

  // Requests only while running, or in the first step of FINISH, with cfg.j settled
  // WAIT_IDLE is 1. The peeling unit drops a request in the cycle after FINISH begins.
  assign holds[6] = !a_req_valid
                    || ((running || (finish && done_step == 3'd1)) && u_tuple_rule.j_settled
                        && j_held);

  // Five cycles after a request before IDLE
  // The done handshake takes a step a cycle at most, and leaves FINISH from WAIT_LOW (5).
  assign holds[7] = request_age == 3'd5 || running || (phase == PHASE_IDLE && request_age == 3'd4)
                    || (finish && 4'(done_step) <= 4'(request_age) + 4'd2);
  assign holds[8] = request_age <= 3'd5;

  // Egress requests only in OUTPUT
  assign holds[9] = !output_start || phase == PHASE_OUTPUT;
  assign holds[10] = !b_req_valid || (phase == PHASE_OUTPUT && u_tuple_rule.j_settled && j_held);

  for (genvar i = 0; i < 11; i++) begin : g_lemma
    rqd_invariant_check u_check (
      .clk(clk),
      .reset(reset),
      .holds(holds[i])
    );
  end

endmodule
