// Peeling unit under its control

// Every other unit's output is a free input here, so each run of the design is a run of this
// block. The macros' read data is free as well.
module rqd_peel_ctrl
  import rqd_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // Control side
  input  logic apb_reset,
  input  logic core_reset_known,
  input  logic start_request,
  output logic start_acknowledge,
  input  logic param_drain,
  input  logic param_oversize,
  input  logic [10:0] param_k,
  input  logic [10:0] param_k_prime,
  input  logic [10:0] param_j,
  input  logic [6:0] param_s,
  input  logic [4:0] param_h,
  input  logic [10:0] param_w,
  input  logic [7:0] param_p,
  output logic done_request,
  input  logic done_acknowledge,
  output logic core_busy,
  output logic [2:0] status_result,
  output logic [10:0] status_rx_stored,
  output logic [15:0] status_rx_dropped,
  output logic [7:0] status_inactive_count,
  output logic [31:0] status_muladd_count,
  output logic [31:0] status_pivot_signature,
  input  logic ingress_done,
  input  logic hdpc_done,
  input  logic dense_done,
  input  logic backsub_done,
  input  logic output_done,
  input  logic fail_valid,
  input  logic [2:0] fail_code,
  input  logic dispatch_idle,
  input  logic [10:0] rx_stored,
  input  logic [15:0] rx_dropped,
  input  logic [31:0] muladd_count,
  output config_t cfg,
  output phase_t phase,
  output logic init_start,
  output logic receive_start,
  output logic peel_start,
  output logic hdpc_start,
  output logic dense_start,
  output logic backsub_start,
  output logic output_start,
  output logic drain_start,

  // Peeling side
  input  logic build_valid,
  output logic build_ready,
  input  logic [9:0] build_row,
  input  logic [22:0] build_isi,
  output logic a_req_valid,
  input  logic a_req_ready,
  output logic [1:0] a_req_kind,
  output logic [22:0] a_req_value,
  output logic [9:0] a_req_tag,
  input  logic a_rsp_valid,
  output logic a_rsp_ready,
  input  logic a_rsp_last,
  input  logic [9:0] a_rsp_tag,
  input  logic [9:0] a_rsp_column,
  input  logic [20:0] a_rsp_ldpc_rows,
  input  logic [4:0] a_rsp_hdpc_a,
  input  logic [4:0] a_rsp_hdpc_b,
  output logic dm_valid,
  output logic dm_write,
  output logic [1:0] dm_select,
  output logic [7:0] dm_address,
  output logic [255:0] dm_write_data,
  input  logic [255:0] dm_read_data,
  output logic op_valid,
  input  logic op_ready,
  output term_t op_term,
  output logic dense_row_valid,
  input  logic dense_row_ready,
  output logic [9:0] dense_row,
  output logic dense_row_last,
  output logic dense_row_empty,
  input  logic table_cr0_valid,
  input  logic table_cr0_write,
  input  logic [10:0] table_cr0_address,
  input  logic [38:0] table_cr0_write_data,
  output logic [38:0] table_cr0_read_data,
  input  logic table_cr1_valid,
  input  logic table_cr1_write,
  input  logic [10:0] table_cr1_address,
  input  logic [38:0] table_cr1_write_data,
  output logic [38:0] table_cr1_read_data,
  input  logic table_bi_valid,
  input  logic table_bi_write,
  input  logic [9:0] table_bi_row,
  input  logic [127:0] table_bi_write_data,
  output logic [127:0] table_bi_read_data,
  output logic peel_fail_valid,
  output logic [2:0] peel_fail_code,
  output logic build_done,
  output logic peel_done,
  output logic [7:0] inactive_count,
  output logic [31:0] pivot_signature
);

  rqd_ctrl u_ctrl (
    .clk(clk),
    .reset(reset),
    .apb_reset(apb_reset),
    .core_reset_known(core_reset_known),
    .start_request(start_request),
    .start_acknowledge(start_acknowledge),
    .param_drain(param_drain),
    .param_oversize(param_oversize),
    .param_k(param_k),
    .param_k_prime(param_k_prime),
    .param_j(param_j),
    .param_s(param_s),
    .param_h(param_h),
    .param_w(param_w),
    .param_p(param_p),
    .done_request(done_request),
    .done_acknowledge(done_acknowledge),
    .core_busy(core_busy),
    .status_result(status_result),
    .status_rx_stored(status_rx_stored),
    .status_rx_dropped(status_rx_dropped),
    .status_inactive_count(status_inactive_count),
    .status_muladd_count(status_muladd_count),
    .status_pivot_signature(status_pivot_signature),
    .ingress_done(ingress_done),
    .build_done(build_done),
    .peel_done(peel_done),
    .hdpc_done(hdpc_done),
    .dense_done(dense_done),
    .backsub_done(backsub_done),
    .output_done(output_done),
    .fail_valid(fail_valid),
    .fail_code(fail_code),
    .dispatch_idle(dispatch_idle),
    .rx_stored(rx_stored),
    .rx_dropped(rx_dropped),
    .inactive_count(inactive_count),
    .muladd_count(muladd_count),
    .pivot_signature(pivot_signature),
    .cfg(cfg),
    .phase(phase),
    .init_start(init_start),
    .receive_start(receive_start),
    .peel_start(peel_start),
    .hdpc_start(hdpc_start),
    .dense_start(dense_start),
    .backsub_start(backsub_start),
    .output_start(output_start),
    .drain_start(drain_start)
  );

  rqd_peel u_peel (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .cfg(cfg),
    .phase(phase),
    .init_start(init_start),
    .receive_start(receive_start),
    .peel_start(peel_start),
    .ingress_done(ingress_done),
    .build_valid(build_valid),
    .build_ready(build_ready),
    .build_row(build_row),
    .build_isi(build_isi),
    .a_req_valid(a_req_valid),
    .a_req_ready(a_req_ready),
    .a_req_kind(a_req_kind),
    .a_req_value(a_req_value),
    .a_req_tag(a_req_tag),
    .a_rsp_valid(a_rsp_valid),
    .a_rsp_ready(a_rsp_ready),
    .a_rsp_last(a_rsp_last),
    .a_rsp_tag(a_rsp_tag),
    .a_rsp_column(a_rsp_column),
    .a_rsp_ldpc_rows(a_rsp_ldpc_rows),
    .a_rsp_hdpc_a(a_rsp_hdpc_a),
    .a_rsp_hdpc_b(a_rsp_hdpc_b),
    .dm_valid(dm_valid),
    .dm_write(dm_write),
    .dm_select(dm_select),
    .dm_address(dm_address),
    .dm_write_data(dm_write_data),
    .dm_read_data(dm_read_data),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_term(op_term),
    .dense_row_valid(dense_row_valid),
    .dense_row_ready(dense_row_ready),
    .dense_row(dense_row),
    .dense_row_last(dense_row_last),
    .dense_row_empty(dense_row_empty),
    .table_cr0_valid(table_cr0_valid),
    .table_cr0_write(table_cr0_write),
    .table_cr0_address(table_cr0_address),
    .table_cr0_write_data(table_cr0_write_data),
    .table_cr0_read_data(table_cr0_read_data),
    .table_cr1_valid(table_cr1_valid),
    .table_cr1_write(table_cr1_write),
    .table_cr1_address(table_cr1_address),
    .table_cr1_write_data(table_cr1_write_data),
    .table_cr1_read_data(table_cr1_read_data),
    .table_bi_valid(table_bi_valid),
    .table_bi_write(table_bi_write),
    .table_bi_row(table_bi_row),
    .table_bi_write_data(table_bi_write_data),
    .table_bi_read_data(table_bi_read_data),
    .fail_valid(peel_fail_valid),
    .fail_code(peel_fail_code),
    .build_done(build_done),
    .peel_done(peel_done),
    .inactive_count(inactive_count),
    .pivot_signature(pivot_signature)
  );

  // Build invariants
  // The first makes append3_valid redundant in build_idle, and the rest make it inductive. A
  // peeling step that cancels its first decrement drops a build's row write in the same cycle,
  // so the control must keep peeling apart from every build.
  logic build_quiet;
  logic build_write;
  logic late_phase;
  logic [20:0] holds;

  // Compare the unit's states by value, since its enums can't be named from here: BUILD_IDLE and
  // PEEL_IDLE are 0, ROWOP_BUILD is 2
  assign build_quiet = u_peel.build_state == 3'd0 && !u_peel.finish_pending
                       && !u_peel.append1_valid && !u_peel.append2_valid && !u_peel.append3_valid;
  assign build_write = u_peel.b_valid && u_peel.b_kind == 2'd2;
  assign late_phase = phase >= PHASE_PEEL && phase <= PHASE_OUTPUT;

  // Third append stage never alone in build_idle
  assign holds[0] = !u_peel.append3_valid || u_peel.a_req_valid || u_peel.fifo_count != '0
                    || u_peel.finish_pending || u_peel.b_valid || u_peel.c_valid != '0
                    || u_peel.append1_valid || u_peel.append2_valid || u_peel.clear_active
                    || u_peel.map_pending;

  // Append stages
  assign holds[1] = !u_peel.append1_valid || u_peel.fifo_count != '0 || u_peel.finish_pending;
  assign holds[2] = !u_peel.append2_valid || u_peel.fifo_count != '0 || u_peel.finish_pending
                    || build_write;
  assign holds[3] = !u_peel.append3_valid || u_peel.fifo_count != '0 || u_peel.finish_pending
                    || build_write || u_peel.c_valid != '0;
  assign holds[4] = u_peel.fifo_count <= 3'd4;
  assign holds[5] = !u_peel.build_done || build_quiet;
  assign holds[6] = !u_peel.build_done || u_peel.build_state == 3'd0;
  assign holds[7] = !(u_peel.first_cancel && u_peel.finish_issue);

  // Phases and starts
  assign holds[8] = phase <= PHASE_FINISH;
  assign holds[9] = !init_start || phase == PHASE_INIT;
  assign holds[10] = !receive_start || phase == PHASE_RECEIVE;
  assign holds[11] = !peel_start || phase == PHASE_PEEL;
  assign holds[12] = !init_start || !u_ctrl.build_seen;
  assign holds[13] = !receive_start || !u_ctrl.build_seen;

  // Build against the phases
  assign holds[14] = !(phase == PHASE_IDLE || phase == PHASE_CHECK || phase == PHASE_DRAIN)
                     || (u_peel.build_state == 3'd0 && !u_peel.build_done);
  assign holds[15] = !(init_start || receive_start)
                     || (u_peel.build_state == 3'd0 && !u_peel.build_done);
  assign holds[16] = !(phase == PHASE_INIT && u_ctrl.build_seen)
                     || (u_peel.build_state == 3'd0 && !u_peel.build_done);
  assign holds[17] = !(phase == PHASE_RECEIVE && u_ctrl.build_seen) || build_quiet;
  assign holds[18] = !late_phase || build_quiet;
  assign holds[19] = phase != PHASE_FINISH || build_quiet;

  // Peeling only in its phases
  assign holds[20] = u_peel.peel_state == '0 || late_phase || phase == PHASE_FINISH;

  for (genvar i = 0; i < 21; i++) begin : g_check
    rqd_invariant_check u_check (
      .clk(clk),
      .reset(reset),
      .holds(holds[i])
    );
  end

endmodule
