// Peeling unit's and dense eliminator's SRAM reads

// The two units run together under their control, because the DM read word goes from the dense
// eliminator's macros straight into the peeling unit's registers. They are joined by the top's own
// rqd_core_glue, which gates the table port and the operation streams by phase. The build
// invariants of rqd_peel_ctrl come along as lemmas. The outputs of every other unit are free
// inputs.
module rqd_core_read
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
  input  logic output_done,
  input  logic dispatch_idle,
  input  logic [10:0] rx_stored,
  input  logic [15:0] rx_dropped,
  input  logic [31:0] muladd_count,
  output phase_t phase,
  output logic output_start,
  output logic drain_start,

  // Tuple and build side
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

  // Egress table requests
  input  logic egress_cr1_valid,
  input  logic egress_cr1_write,
  input  logic [10:0] egress_cr1_address,
  input  logic [38:0] egress_cr1_write_data,
  output logic [38:0] table_cr1_read_data,

  // Egress operation streams
  input  logic [1:0] egress_op_valid,
  output logic [1:0] egress_op_ready,
  input  term_t egress_op_term [2],

  // Operation streams
  output logic [1:0] op_valid,
  input  logic [1:0] op_ready,
  output term_t op_term [2],

  // Pipeline registers compared only where their stage holds an operation
  output logic [WORD_BITS-1:0] addend_checked,
  output logic [WORD_BITS-1:0] result_checked,
  output term_t push_term_checked
);

  config_t cfg;
  logic init_start;
  logic receive_start;
  logic peel_start;
  logic hdpc_start;
  logic dense_start;
  logic backsub_start;
  logic fail_valid;
  logic [2:0] fail_code;
  logic build_done;
  logic peel_done;
  logic hdpc_done;
  logic dense_done;
  logic backsub_done;
  logic [7:0] inactive_count;
  logic [31:0] pivot_signature;
  logic dm_valid;
  logic dm_write;
  logic [1:0] dm_select;
  logic [7:0] dm_address;
  logic [WORD_BITS-1:0] dm_write_data;
  logic [WORD_BITS-1:0] dm_read_data;
  logic peel_op_valid;
  logic peel_op_ready;
  term_t peel_op_term;
  logic dense_row_valid;
  logic dense_row_ready;
  logic [ROW_BITS-1:0] dense_row;
  logic dense_row_last;
  logic dense_row_empty;
  logic table_cr0_valid;
  logic table_cr0_write;
  logic [10:0] table_cr0_address;
  logic [38:0] table_cr0_write_data;
  logic [38:0] table_cr0_read_data;
  logic table_cr1_valid;
  logic table_cr1_write;
  logic [10:0] table_cr1_address;
  logic [38:0] table_cr1_write_data;
  logic table_bi_valid;
  logic table_bi_write;
  logic [ROW_BITS-1:0] table_bi_row;
  logic [MAX_INACTIVE-1:0] table_bi_write_data;
  logic [MAX_INACTIVE-1:0] table_bi_read_data;
  logic peel_fail_valid;
  logic [2:0] peel_fail_code;
  logic dense_cr0_valid;
  logic dense_cr0_write;
  logic [10:0] dense_cr0_address;
  logic [38:0] dense_cr0_write_data;
  logic dense_cr1_valid;
  logic dense_cr1_write;
  logic [10:0] dense_cr1_address;
  logic [38:0] dense_cr1_write_data;
  logic dense_bi_valid;
  logic dense_bi_write;
  logic [ROW_BITS-1:0] dense_bi_row;
  logic [MAX_INACTIVE-1:0] dense_bi_write_data;
  logic [1:0] dense_op_valid;
  logic [1:0] dense_op_ready;
  term_t dense_op_term [2];
  logic dense_fail_valid;
  logic [2:0] dense_fail_code;

  rqd_peel_ctrl u_core (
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
    .hdpc_done(hdpc_done),
    .dense_done(dense_done),
    .backsub_done(backsub_done),
    .output_done(output_done),
    .fail_valid(fail_valid),
    .fail_code(fail_code),
    .dispatch_idle(dispatch_idle),
    .rx_stored(rx_stored),
    .rx_dropped(rx_dropped),
    .muladd_count(muladd_count),
    .cfg(cfg),
    .phase(phase),
    .init_start(init_start),
    .receive_start(receive_start),
    .peel_start(peel_start),
    .hdpc_start(hdpc_start),
    .dense_start(dense_start),
    .backsub_start(backsub_start),
    .output_start(output_start),
    .drain_start(drain_start),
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
    .op_valid(peel_op_valid),
    .op_ready(peel_op_ready),
    .op_term(peel_op_term),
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
    .peel_fail_valid(peel_fail_valid),
    .peel_fail_code(peel_fail_code),
    .build_done(build_done),
    .peel_done(peel_done),
    .inactive_count(inactive_count),
    .pivot_signature(pivot_signature)
  );

  rqd_dense u_dense (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .cfg(cfg),
    .phase(phase),
    .hdpc_start(hdpc_start),
    .dense_start(dense_start),
    .backsub_start(backsub_start),
    .inactive_count(inactive_count),
    .dm_valid(dm_valid),
    .dm_write(dm_write),
    .dm_select(dm_select),
    .dm_address(dm_address),
    .dm_write_data(dm_write_data),
    .dm_read_data(dm_read_data),
    .table_cr0_valid(dense_cr0_valid),
    .table_cr0_write(dense_cr0_write),
    .table_cr0_address(dense_cr0_address),
    .table_cr0_write_data(dense_cr0_write_data),
    .table_cr0_read_data(table_cr0_read_data),
    .table_cr1_valid(dense_cr1_valid),
    .table_cr1_write(dense_cr1_write),
    .table_cr1_address(dense_cr1_address),
    .table_cr1_write_data(dense_cr1_write_data),
    .table_cr1_read_data(table_cr1_read_data),
    .table_bi_valid(dense_bi_valid),
    .table_bi_write(dense_bi_write),
    .table_bi_row(dense_bi_row),
    .table_bi_write_data(dense_bi_write_data),
    .table_bi_read_data(table_bi_read_data),
    .dense_row_valid(dense_row_valid),
    .dense_row_ready(dense_row_ready),
    .dense_row(dense_row),
    .dense_row_last(dense_row_last),
    .dense_row_empty(dense_row_empty),
    .op_valid(dense_op_valid),
    .op_ready(dense_op_ready),
    .op_term(dense_op_term),
    .hdpc_done(hdpc_done),
    .dense_done(dense_done),
    .backsub_done(backsub_done),
    .fail_valid(dense_fail_valid),
    .fail_code(dense_fail_code)
  );

  rqd_core_glue #(
    .NUM_ENGINES(4)
  ) u_glue (
    .phase(phase),
    .peel_fail_valid(peel_fail_valid),
    .peel_fail_code(peel_fail_code),
    .dense_fail_valid(dense_fail_valid),
    .dense_fail_code(dense_fail_code),
    .fail_valid(fail_valid),
    .fail_code(fail_code),
    .dense_cr0_valid(dense_cr0_valid),
    .dense_cr0_write(dense_cr0_write),
    .dense_cr0_address(dense_cr0_address),
    .dense_cr0_write_data(dense_cr0_write_data),
    .dense_cr1_valid(dense_cr1_valid),
    .dense_cr1_write(dense_cr1_write),
    .dense_cr1_address(dense_cr1_address),
    .dense_cr1_write_data(dense_cr1_write_data),
    .dense_bi_valid(dense_bi_valid),
    .dense_bi_write(dense_bi_write),
    .dense_bi_row(dense_bi_row),
    .dense_bi_write_data(dense_bi_write_data),
    .egress_cr1_valid(egress_cr1_valid),
    .egress_cr1_write(egress_cr1_write),
    .egress_cr1_address(egress_cr1_address),
    .egress_cr1_write_data(egress_cr1_write_data),
    .table_cr0_valid(table_cr0_valid),
    .table_cr0_write(table_cr0_write),
    .table_cr0_address(table_cr0_address),
    .table_cr0_write_data(table_cr0_write_data),
    .table_cr1_valid(table_cr1_valid),
    .table_cr1_write(table_cr1_write),
    .table_cr1_address(table_cr1_address),
    .table_cr1_write_data(table_cr1_write_data),
    .table_bi_valid(table_bi_valid),
    .table_bi_write(table_bi_write),
    .table_bi_row(table_bi_row),
    .table_bi_write_data(table_bi_write_data),
    .peel_op_valid(peel_op_valid),
    .peel_op_ready(peel_op_ready),
    .peel_op_term(peel_op_term),
    .dense_op_valid(dense_op_valid),
    .dense_op_ready(dense_op_ready),
    .dense_op_term(dense_op_term),
    .egress_op_valid(egress_op_valid),
    .egress_op_ready(egress_op_ready),
    .egress_op_term(egress_op_term),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_term(op_term)
  );

  // Pipeline registers
  // Stage B loads the read word into the addend by the kind of the operation there, valid or
  // not, and the result register takes the lanes in every cycle. These registers hold a stale
  // word between operations, as they would hold X in the ungated design, so each one is compared
  // only in the stage that takes it.
  assign addend_checked = u_dense.u_gauss.op_c.valid ? u_dense.u_gauss.addend : '0;
  assign result_checked = u_dense.u_gauss.op_d.valid ? u_dense.u_gauss.result : '0;
  assign push_term_checked = u_dense.u_gauss.push_valid ? u_dense.u_gauss.push_term : '0;

  // Lemmas
  // These keep the induction to states that a decode reaches. The lemma run proves them on one
  // copy, and the paired run takes them as given.
  logic [24:0] holds;
  logic [1:0] read_memory;
  logic [3:0] move_kind;
  logic moves_only;
  logic peel_ending;
  logic finish;
  logic peel_active;
  logic iterating;

  // Compare the units' states by value, since their enums can't be named from here: PEEL_IDLE
  // and ITER_IDLE are 0, PEEL_SCAN is 15, PEEL_DENSE 21 and PEEL_FINISH 22, and RUN_IDLE is 0,
  // RUN_HDPC 1, RUN_DENSE 2, RUN_DENSE_DRAIN 3, RUN_DENSE_FAIL 4 and RUN_BACKSUB 5
  assign finish = phase == PHASE_FINISH;
  assign peel_active = u_core.u_peel.peel_state != 5'd0;
  assign iterating = u_core.u_peel.iter_state != 2'd0 || u_core.u_peel.iter_row_valid;
  assign peel_ending = u_core.u_peel.peel_state == 5'd21 || u_core.u_peel.peel_state == 5'd22;

  // Bucket clear only early in INIT, before the build can end
  assign holds[0] = !u_core.u_peel.clear_active
                    || (phase == PHASE_INIT && !u_core.u_ctrl.build_seen && !build_done);

  // Peeling only in PEEL, and in the first cycle of a FINISH that aborts it
  assign holds[1] = !peel_active || phase == PHASE_PEEL || finish;

  // Bucket iterator only for the scan of bucket 31 and the dense row list
  assign holds[2] = !iterating || u_core.u_peel.peel_state == 5'd15
                    || u_core.u_peel.peel_state == 5'd21;

  // Peeling done only once it is idle, up to the control's next phase
  assign holds[3] = !peel_done || !peel_active;
  assign holds[4] = !(phase == PHASE_PEEL && u_core.u_ctrl.unit_seen) || !peel_active;

  // Each run of the dense eliminator only in its phase, or in a FINISH that aborts it
  assign holds[5] = u_dense.run != 3'd1 || phase == PHASE_HDPC || finish;
  assign holds[6] = !(u_dense.run == 3'd2 || u_dense.run == 3'd3 || u_dense.run == 3'd4)
                    || phase == PHASE_DENSE || finish;
  assign holds[7] = u_dense.run != 3'd5 || phase == PHASE_BACKSUB || finish;

  // Each part of the dense eliminator only in its run
  assign holds[8] = !u_dense.u_backsub.busy || u_dense.run == 3'd5;
  assign holds[9] = u_dense.u_gauss.idle || u_dense.run == 3'd1 || u_dense.run == 3'd2;
  assign holds[10] = !u_dense.u_hdpc.busy || u_dense.run == 3'd1;
  assign holds[11] = u_dense.u_gauss.state == '0 || u_dense.run == 3'd2;
  assign holds[12] = !u_dense.u_gauss.hwrite_busy
                     || (u_dense.run == 3'd1 && u_dense.u_gauss.state == '0);

  // Done handshake exactly in FINISH, which so lasts long enough for the abort to arrive
  assign holds[13] = finish == (u_core.u_ctrl.done_step != '0);

  // Dense row list only while peeling ends, and written to DM0 before the dense phases
  assign holds[14] = !dense_row_valid || peel_ending;
  assign holds[15] = !u_dense.u_gauss.list_pending || (phase == PHASE_PEEL && peel_ending)
                     || finish;
  assign holds[16] = !u_dense.u_gauss.list_write || phase == PHASE_PEEL || finish;

  // Each run done only once it is idle, up to the control's next phase
  assign holds[17] = !(hdpc_done || dense_done || backsub_done) || u_dense.run == 3'd0;
  assign holds[18] = !(u_glue.dense_phase && u_core.u_ctrl.unit_seen) || u_dense.run == 3'd0;

  // Every issued read of the Gauss-Jordan pipeline and of a back-substitution lookup reaches its
  // macro, unless an abort drops it
  assign read_memory = u_dense.u_gauss.op_a.read_memory;
  assign holds[19] = !(u_dense.u_gauss.op_a.valid && u_dense.u_gauss.op_a.read) || u_dense.abort
                     || (u_dense.memory_enable[read_memory] && !u_dense.memory_write[read_memory]);
  assign holds[20] = !u_dense.lookup_valid[0] || u_dense.abort
                     || (u_dense.memory_enable[0] && !u_dense.memory_write[0]);
  assign holds[21] = !u_dense.lookup_valid[1] || u_dense.abort
                     || (u_dense.memory_enable[2] && !u_dense.memory_write[2]);

  // Only the swaps of the current row in the pipeline while an HDPC row moves. STATE_MOVE is 2 and
  // KIND_MOVE is 1.
  assign move_kind = 4'd1;
  assign moves_only = (!u_dense.u_gauss.op_a.valid || u_dense.u_gauss.op_a.kind == move_kind)
                      && (!u_dense.u_gauss.op_b.valid || u_dense.u_gauss.op_b.kind == move_kind)
                      && (!u_dense.u_gauss.op_c.valid || u_dense.u_gauss.op_c.kind == move_kind);
  assign holds[22] = u_dense.u_gauss.state != 4'd2 || moves_only;

  // Loaded rows only behind STATE_LOAD (5), into STATE_DRAIN (6) or STATE_FETCH (3)
  assign holds[23] = !u_dense.u_gauss.load_delay[0].valid || u_dense.u_gauss.state == 4'd5
                     || u_dense.u_gauss.state == 4'd6 || u_dense.u_gauss.state == 4'd3;
  assign holds[24] = !u_dense.u_gauss.load_delay[1].valid || u_dense.u_gauss.state == 4'd5
                     || u_dense.u_gauss.state == 4'd6 || u_dense.u_gauss.state == 4'd3;

  for (genvar i = 0; i < 25; i++) begin : g_lemma
    rqd_invariant_check u_check (
      .clk(clk),
      .reset(reset),
      .holds(holds[i])
    );
  end

endmodule
