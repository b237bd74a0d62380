// Dense eliminator

module rqd_dense
  import rqd_pkg::*;
#(
  parameter int NUM_ENGINES = 4,
  localparam int NUM_PAIRS = NUM_ENGINES / 2
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  config_t cfg,
  input  phase_t phase,
  input  logic hdpc_start,
  input  logic dense_start,
  input  logic backsub_start,
  input  logic [7:0] inactive_count,

  // Dense memory port of the peeling unit
  input  logic dm_valid,
  input  logic dm_write,
  input  logic [1:0] dm_select,
  input  logic [7:0] dm_address,
  input  logic [WORD_BITS-1:0] dm_write_data,
  output logic [WORD_BITS-1:0] dm_read_data,

  // Table port
  output logic table_cr0_valid,
  output logic table_cr0_write,
  output logic [10:0] table_cr0_address,
  output logic [38:0] table_cr0_write_data,
  input  logic [38:0] table_cr0_read_data,
  output logic table_cr1_valid,
  output logic table_cr1_write,
  output logic [10:0] table_cr1_address,
  output logic [38:0] table_cr1_write_data,
  input  logic [38:0] table_cr1_read_data,
  output logic table_bi_valid,
  output logic table_bi_write,
  output logic [ROW_BITS-1:0] table_bi_row,
  output logic [MAX_INACTIVE-1:0] table_bi_write_data,
  input  logic [MAX_INACTIVE-1:0] table_bi_read_data,

  // Dense row list
  input  logic dense_row_valid,
  output logic dense_row_ready,
  input  logic [ROW_BITS-1:0] dense_row,
  input  logic dense_row_last,
  input  logic dense_row_empty,

  // Symbol operation streams
  output logic [NUM_PAIRS-1:0] op_valid,
  input  logic [NUM_PAIRS-1:0] op_ready,
  output term_t op_term [NUM_PAIRS],

  output logic hdpc_done,
  output logic dense_done,
  output logic backsub_done,
  output logic fail_valid,
  output logic [2:0] fail_code
);

  localparam int FIRST_DEPTH = 8;
  localparam int OTHER_DEPTH = 4;
  localparam int COUNT_BITS = $clog2(FIRST_DEPTH + 1);

  typedef enum logic [2:0] {
    RUN_IDLE,
    RUN_HDPC,
    RUN_DENSE,
    RUN_DENSE_DRAIN,
    RUN_DENSE_FAIL,
    RUN_BACKSUB
  } run_t;

  run_t run;
  logic abort;
  logic forward;
  logic [3:0] memory_enable;
  logic [3:0] memory_write;
  logic [7:0] memory_address [4];
  logic [WORD_BITS-1:0] memory_write_data;
  logic [WORD_BITS-1:0] memory_read_data [4];

  logic hdpc_cr0_valid;
  logic [10:0] hdpc_cr0_address;
  logic hdpc_cr1_valid;
  logic [10:0] hdpc_cr1_address;
  logic hdpc_bi_valid;
  logic [ROW_BITS-1:0] hdpc_bi_row;
  logic acc_valid;
  logic [7:0] acc_factor;
  logic [MAX_INACTIVE-1:0] acc_mask;
  logic row_write;
  logic [7:0] row_address;
  logic hdpc_push;
  term_t hdpc_term;
  logic hdpc_busy;

  logic gauss_cr1_valid;
  logic gauss_cr1_write;
  logic [10:0] gauss_cr1_address;
  logic [38:0] gauss_cr1_write_data;
  logic gauss_bi_valid;
  logic [ROW_BITS-1:0] gauss_bi_row;
  logic gauss_push;
  term_t gauss_term;
  logic gauss_finished;
  logic gauss_fail;
  logic gauss_idle;

  logic backsub_cr1_valid;
  logic [10:0] backsub_cr1_address;
  logic backsub_bi_valid;
  logic [ROW_BITS-1:0] backsub_bi_row;
  logic [1:0] lookup_valid;
  logic [INACTIVE_BITS-1:0] lookup_index [2];
  logic [NUM_PAIRS-1:0] backsub_push;
  term_t backsub_term [NUM_PAIRS];
  logic backsub_busy;

  logic [NUM_PAIRS-1:0] queue_push;
  term_t queue_term [NUM_PAIRS];
  logic [NUM_PAIRS-1:0] queue_empty;
  logic [COUNT_BITS-1:0] queue_count [NUM_PAIRS];

  // Leave the phase work when the control is outside the decode's solving phases, and give the
  // peeling unit the dense memories outside the dense phases
  always_ff @(posedge clk) begin
    if (reset) begin
      abort <= 1'b1;
      forward <= 1'b1;
    end
    else begin
      abort <= (phase == PHASE_IDLE) || (phase == PHASE_CHECK) || (phase == PHASE_INIT)
               || (phase == PHASE_RECEIVE) || (phase == PHASE_DRAIN) || (phase == PHASE_FINISH);
      forward <= (phase != PHASE_HDPC) && (phase != PHASE_DENSE) && (phase != PHASE_BACKSUB);
    end
  end

  // Dense memories
  rqd_sram_256x256 u_dm0 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(memory_enable[0]),
    .write(memory_write[0]),
    .address(memory_address[0]),
    .write_data(memory_write_data),
    .read_data(memory_read_data[0])
  );

  rqd_sram_256x256 u_dm1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(memory_enable[1]),
    .write(memory_write[1]),
    .address(memory_address[1]),
    .write_data(memory_write_data),
    .read_data(memory_read_data[1])
  );

  rqd_sram_256x256 u_dm2 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(memory_enable[2]),
    .write(memory_write[2]),
    .address(memory_address[2]),
    .write_data(memory_write_data),
    .read_data(memory_read_data[2])
  );

  rqd_sram_256x256 u_dm3 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(memory_enable[3]),
    .write(memory_write[3]),
    .address(memory_address[3]),
    .write_data(memory_write_data),
    .read_data(memory_read_data[3])
  );

  // HDPC rows
  rqd_dense_hdpc u_hdpc (
    .clk(clk),
    .reset(reset),
    .start(hdpc_start),
    .abort(abort),
    .cfg(cfg),
    .credit(queue_count[0] <= COUNT_BITS'(FIRST_DEPTH - 6)),
    .cr0_valid(hdpc_cr0_valid),
    .cr0_address(hdpc_cr0_address),
    .cr0_read_data(table_cr0_read_data),
    .cr1_valid(hdpc_cr1_valid),
    .cr1_address(hdpc_cr1_address),
    .cr1_read_data(table_cr1_read_data),
    .bi_valid(hdpc_bi_valid),
    .bi_row(hdpc_bi_row),
    .bi_read_data(table_bi_read_data),
    .acc_valid(acc_valid),
    .acc_factor(acc_factor),
    .acc_mask(acc_mask),
    .row_write(row_write),
    .row_address(row_address),
    .push_valid(hdpc_push),
    .push_term(hdpc_term),
    .busy(hdpc_busy)
  );

  // Dense rows, Gauss-Jordan elimination and the forwarded port
  rqd_dense_gauss u_gauss (
    .clk(clk),
    .reset(reset),
    .start(dense_start),
    .clear(hdpc_start),
    .abort(abort),
    .forward(forward),
    .cfg(cfg),
    .inactive_count(inactive_count),
    .credit(queue_count[0] <= COUNT_BITS'(FIRST_DEPTH - 6)),
    .dm_valid(dm_valid),
    .dm_write(dm_write),
    .dm_select(dm_select),
    .dm_address(dm_address),
    .dm_write_data(dm_write_data),
    .dm_read_data(dm_read_data),
    .acc_valid(acc_valid),
    .acc_factor(acc_factor),
    .acc_mask(acc_mask),
    .row_write(row_write),
    .row_address(row_address),
    .dense_row_valid(dense_row_valid),
    .dense_row_ready(dense_row_ready),
    .dense_row(dense_row),
    .dense_row_last(dense_row_last),
    .dense_row_empty(dense_row_empty),
    .lookup_valid(lookup_valid),
    .lookup_index(lookup_index),
    .cr1_valid(gauss_cr1_valid),
    .cr1_write(gauss_cr1_write),
    .cr1_address(gauss_cr1_address),
    .cr1_write_data(gauss_cr1_write_data),
    .cr1_read_data(table_cr1_read_data),
    .bi_valid(gauss_bi_valid),
    .bi_row(gauss_bi_row),
    .bi_read_data(table_bi_read_data),
    .memory_enable(memory_enable),
    .memory_write(memory_write),
    .memory_address(memory_address),
    .memory_write_data(memory_write_data),
    .memory_read_data(memory_read_data),
    .push_valid(gauss_push),
    .push_term(gauss_term),
    .finished(gauss_finished),
    .fail(gauss_fail),
    .idle(gauss_idle)
  );

  // Back-substitution
  rqd_dense_backsub #(
    .NUM_PAIRS(NUM_PAIRS),
    .QUEUE_DEPTH(OTHER_DEPTH)
  ) u_backsub (
    .clk(clk),
    .reset(reset),
    .start(backsub_start),
    .abort(abort),
    .cfg(cfg),
    .cr1_valid(backsub_cr1_valid),
    .cr1_address(backsub_cr1_address),
    .cr1_read_data(table_cr1_read_data),
    .bi_valid(backsub_bi_valid),
    .bi_row(backsub_bi_row),
    .bi_read_data(table_bi_read_data),
    .lookup_valid(lookup_valid),
    .lookup_index(lookup_index),
    .memory_read_data(memory_read_data),
    .push_valid(backsub_push),
    .push_term(backsub_term),
    .queue_count(queue_count),
    .busy(backsub_busy)
  );

  // Table requests, one requester per phase
  always_comb begin
    table_cr0_valid = hdpc_cr0_valid;
    table_cr0_write = 1'b0;
    table_cr0_address = {11{hdpc_cr0_valid}} & hdpc_cr0_address;
    table_cr0_write_data = '0;
    table_cr1_valid = hdpc_cr1_valid || gauss_cr1_valid || backsub_cr1_valid;
    table_cr1_write = gauss_cr1_valid && gauss_cr1_write;
    table_cr1_address = ({11{hdpc_cr1_valid}} & hdpc_cr1_address)
                        | ({11{gauss_cr1_valid}} & gauss_cr1_address)
                        | ({11{backsub_cr1_valid}} & backsub_cr1_address);
    table_cr1_write_data = gauss_cr1_write_data;
    table_bi_valid = hdpc_bi_valid || gauss_bi_valid || backsub_bi_valid;
    table_bi_write = 1'b0;
    table_bi_row = ({ROW_BITS{hdpc_bi_valid}} & hdpc_bi_row)
                   | ({ROW_BITS{gauss_bi_valid}} & gauss_bi_row)
                   | ({ROW_BITS{backsub_bi_valid}} & backsub_bi_row);
    table_bi_write_data = '0;
  end

  // Term queues, one per stream
  always_comb begin
    queue_push = backsub_push;
    queue_term = backsub_term;
    if (hdpc_push) begin
      queue_push[0] = 1'b1;
      queue_term[0] = hdpc_term;
    end
    if (gauss_push) begin
      queue_push[0] = 1'b1;
      queue_term[0] = gauss_term;
    end
  end

  for (genvar s = 0; s < NUM_PAIRS; s++) begin : g_queue
    localparam int DEPTH = (s == 0) ? FIRST_DEPTH : OTHER_DEPTH;
    logic [$clog2(DEPTH+1)-1:0] count;

    rqd_dense_fifo #(
      .DEPTH(DEPTH)
    ) u_fifo (
      .clk(clk),
      .reset(reset),
      .flush(abort),
      .push_valid(queue_push[s]),
      .push_term(queue_term[s]),
      .out_valid(op_valid[s]),
      .out_ready(op_ready[s]),
      .out_term(op_term[s]),
      .count(count)
    );

    assign queue_count[s] = COUNT_BITS'(count);
    assign queue_empty[s] = (count == '0);
  end

  // End each phase once its terms have left the queues
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      run <= RUN_IDLE;
      hdpc_done <= 1'b0;
      dense_done <= 1'b0;
      backsub_done <= 1'b0;
      fail_valid <= 1'b0;
    end
    else begin
      hdpc_done <= 1'b0;
      dense_done <= 1'b0;
      backsub_done <= 1'b0;
      fail_valid <= 1'b0;
      case (run)
        RUN_IDLE: begin
          if (hdpc_start) begin
            run <= RUN_HDPC;
          end
          else if (dense_start) begin
            run <= RUN_DENSE;
          end
          else if (backsub_start) begin
            run <= RUN_BACKSUB;
          end
        end
        RUN_HDPC: begin
          if (!hdpc_busy && gauss_idle && queue_empty[0]) begin
            hdpc_done <= 1'b1;
            run <= RUN_IDLE;
          end
        end
        RUN_DENSE: begin
          if (gauss_fail) begin
            run <= RUN_DENSE_FAIL;
          end
          else if (gauss_finished) begin
            run <= RUN_DENSE_DRAIN;
          end
        end
        RUN_DENSE_DRAIN: begin
          if (queue_empty[0]) begin
            dense_done <= 1'b1;
            run <= RUN_IDLE;
          end
        end
        // Issue the last pivot's row updates before RANK, since MULADDS counts them
        RUN_DENSE_FAIL: begin
          if (queue_empty[0]) begin
            fail_valid <= 1'b1;
            run <= RUN_IDLE;
          end
        end
        RUN_BACKSUB: begin
          if (!backsub_busy && (&queue_empty)) begin
            backsub_done <= 1'b1;
            run <= RUN_IDLE;
          end
        end
        default: begin
          run <= RUN_IDLE;
        end
      endcase
    end
  end

  assign fail_code = RESULT_RANK;

endmodule
