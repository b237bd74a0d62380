// Core unit selects

module rqd_core_glue
  import rqd_pkg::*;
#(
  parameter int NUM_ENGINES = 4,
  localparam int NUM_PAIRS = NUM_ENGINES / 2
) (
  input  phase_t phase,

  // Failures
  input  logic peel_fail_valid,
  input  logic [2:0] peel_fail_code,
  input  logic dense_fail_valid,
  input  logic [2:0] dense_fail_code,
  output logic fail_valid,
  output logic [2:0] fail_code,

  // Table requests
  input  logic dense_cr0_valid,
  input  logic dense_cr0_write,
  input  logic [10:0] dense_cr0_address,
  input  logic [38:0] dense_cr0_write_data,
  input  logic dense_cr1_valid,
  input  logic dense_cr1_write,
  input  logic [10:0] dense_cr1_address,
  input  logic [38:0] dense_cr1_write_data,
  input  logic dense_bi_valid,
  input  logic dense_bi_write,
  input  logic [ROW_BITS-1:0] dense_bi_row,
  input  logic [MAX_INACTIVE-1:0] dense_bi_write_data,
  input  logic egress_cr1_valid,
  input  logic egress_cr1_write,
  input  logic [10:0] egress_cr1_address,
  input  logic [38:0] egress_cr1_write_data,

  // Table port of the peeling unit
  output logic table_cr0_valid,
  output logic table_cr0_write,
  output logic [10:0] table_cr0_address,
  output logic [38:0] table_cr0_write_data,
  output logic table_cr1_valid,
  output logic table_cr1_write,
  output logic [10:0] table_cr1_address,
  output logic [38:0] table_cr1_write_data,
  output logic table_bi_valid,
  output logic table_bi_write,
  output logic [ROW_BITS-1:0] table_bi_row,
  output logic [MAX_INACTIVE-1:0] table_bi_write_data,

  // Operation streams of the units
  input  logic peel_op_valid,
  output logic peel_op_ready,
  input  term_t peel_op_term,
  input  logic [NUM_PAIRS-1:0] dense_op_valid,
  output logic [NUM_PAIRS-1:0] dense_op_ready,
  input  term_t dense_op_term [NUM_PAIRS],
  input  logic [NUM_PAIRS-1:0] egress_op_valid,
  output logic [NUM_PAIRS-1:0] egress_op_ready,
  input  term_t egress_op_term [NUM_PAIRS],

  // Operation streams to the dispatcher
  output logic [NUM_PAIRS-1:0] op_valid,
  input  logic [NUM_PAIRS-1:0] op_ready,
  output term_t op_term [NUM_PAIRS]
);

  // Decode the phases
  logic peel_phase;
  logic dense_phase;
  logic output_phase;

  assign peel_phase = phase == PHASE_PEEL;
  assign dense_phase = (phase == PHASE_HDPC) | (phase == PHASE_DENSE) | (phase == PHASE_BACKSUB);
  assign output_phase = phase == PHASE_OUTPUT;

  // Merge the failures
  assign fail_valid = peel_fail_valid | dense_fail_valid;
  assign fail_code = peel_fail_valid ? peel_fail_code : dense_fail_code;

  // Give the table port to the dense eliminator in its phases, to the egress in OUTPUT
  assign table_cr0_valid = dense_phase & dense_cr0_valid;
  assign table_cr0_write = dense_cr0_write;
  assign table_cr0_address = dense_cr0_address;
  assign table_cr0_write_data = dense_cr0_write_data;
  assign table_cr1_valid = (dense_phase & dense_cr1_valid) | (output_phase & egress_cr1_valid);
  assign table_cr1_write = output_phase ? egress_cr1_write : dense_cr1_write;
  assign table_cr1_address = output_phase ? egress_cr1_address : dense_cr1_address;
  assign table_cr1_write_data = output_phase ? egress_cr1_write_data : dense_cr1_write_data;
  assign table_bi_valid = dense_phase & dense_bi_valid;
  assign table_bi_write = dense_bi_write;
  assign table_bi_row = dense_bi_row;
  assign table_bi_write_data = dense_bi_write_data;

  // Select the operation streams: the peeling unit in PEEL, the egress in OUTPUT, the dense
  // eliminator in its phases
  always_comb begin
    for (int s = 0; s < NUM_PAIRS; s++) begin
      if (peel_phase) begin
        op_valid[s] = (s == 0) & peel_op_valid;
        op_term[s] = peel_op_term;
      end
      else if (output_phase) begin
        op_valid[s] = egress_op_valid[s];
        op_term[s] = egress_op_term[s];
      end
      else begin
        op_valid[s] = dense_phase & dense_op_valid[s];
        op_term[s] = dense_op_term[s];
      end
    end
  end

  assign peel_op_ready = peel_phase & op_ready[0];
  assign dense_op_ready = dense_phase ? op_ready : '0;
  assign egress_op_ready = output_phase ? op_ready : '0;

endmodule
