// Control against release 1.2

// The harness wraps either unit, so that both copies of the proof have the same ports and
// start. BASE selects release 1.2's unit, which the proof script renames rqd_ctrl_base.
module rqd_ctrl_check
  import rqd_pkg::*;
#(
  parameter bit BASE = 1'b0
) (
  input  logic clk,
  input  logic reset,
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
  output logic [31:0] status_cycles,
  input  logic ingress_done,
  input  logic build_done,
  input  logic peel_done,
  input  logic hdpc_done,
  input  logic dense_done,
  input  logic backsub_done,
  input  logic output_done,
  input  logic fail_valid,
  input  logic [2:0] fail_code,
  input  logic dispatch_idle,
  input  logic [10:0] rx_stored,
  input  logic [15:0] rx_dropped,
  input  logic [7:0] inactive_count,
  input  logic [31:0] muladd_count,
  input  logic [31:0] pivot_signature,
  output config_t cfg,
  output phase_t phase,
  output logic init_start,
  output logic receive_start,
  output logic peel_start,
  output logic hdpc_start,
  output logic dense_start,
  output logic backsub_start,
  output logic output_start,
  output logic drain_start
);

  if (BASE) begin : g_unit
    rqd_ctrl_base u_ctrl (.*);
  end
  else begin : g_unit
    rqd_ctrl u_ctrl (.*);
  end

  // Hold reset in the first cycle
  rqd_operating_rule u_rule (
    .clk(clk),
    .reset(reset),
    .holds(1'b1)
  );

endmodule
