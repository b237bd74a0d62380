// RaptorQ decoder

module rq_decoder #(
  parameter int NUM_ENGINES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [23:0] s_axis_tuser,
  input  logic s_axis_tlast,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [23:0] m_axis_tuser,
  output logic m_axis_tlast,
  input  logic pclk,
  input  logic presetn,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  output logic irq,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import rqd_pkg::*;

  localparam int NUM_PAIRS = NUM_ENGINES / 2;

  // Resets
  logic reset;
  logic apb_reset;
  logic core_reset_apb;
  logic apb_reset_core;

  rqd_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_out(reset)
  );

  rqd_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .reset_n_in(presetn),
    .test_mode(test_mode),
    .reset_out(apb_reset)
  );

  rqd_reset_sync u_core_reset_apb_sync (
    .clk(pclk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_out(core_reset_apb)
  );

  rqd_reset_sync u_apb_reset_core_sync (
    .clk(clk),
    .reset_n_in(presetn),
    .test_mode(test_mode),
    .reset_out(apb_reset_core)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 16'd0;

  // Control
  config_t cfg;
  phase_t phase;
  logic init_start;
  logic receive_start;
  logic peel_start;
  logic hdpc_start;
  logic dense_start;
  logic backsub_start;
  logic output_start;
  logic drain_start;
  logic fail_valid;
  logic [2:0] fail_code;
  logic dispatch_idle;
  logic [10:0] rx_stored;
  logic [15:0] rx_dropped;
  logic [7:0] inactive_count;
  logic [31:0] muladd_count;
  logic [31:0] pivot_signature;
  logic ingress_done;
  logic build_done;
  logic peel_done;
  logic hdpc_done;
  logic dense_done;
  logic backsub_done;
  logic output_done;

  // Crossings
  logic start_request;
  logic start_acknowledge;
  logic core_reset_known;
  logic param_drain;
  logic param_oversize;
  logic [10:0] param_k;
  logic [10:0] param_k_prime;
  logic [10:0] param_j;
  logic [6:0] param_s;
  logic [4:0] param_h;
  logic [10:0] param_w;
  logic [7:0] param_p;
  logic done_request;
  logic done_acknowledge;
  logic core_busy;
  logic [2:0] status_result;
  logic [10:0] status_rx_stored;
  logic [15:0] status_rx_dropped;
  logic [7:0] status_inactive_count;
  logic [31:0] status_muladd_count;
  logic [31:0] status_pivot_signature;
  logic [31:0] status_cycles;
  logic apb_pready;

  rqd_apb_regs #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_apb (
    .pclk(pclk),
    .reset(apb_reset),
    .core_reset(core_reset_apb),
    .core_reset_known(core_reset_known),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(apb_pready),
    .pslverr(pslverr),
    .irq(irq),
    .start_request(start_request),
    .start_acknowledge(start_acknowledge),
    .cfg_drain(param_drain),
    .cfg_oversize(param_oversize),
    .cfg_k(param_k),
    .cfg_k_prime(param_k_prime),
    .cfg_j(param_j),
    .cfg_s(param_s),
    .cfg_h(param_h),
    .cfg_w(param_w),
    .cfg_p(param_p),
    .done_request(done_request),
    .core_busy(core_busy),
    .done_acknowledge(done_acknowledge),
    .status_result(status_result),
    .status_rx_stored(status_rx_stored),
    .status_rx_dropped(status_rx_dropped),
    .status_inactive_count(status_inactive_count),
    .status_muladd_count(status_muladd_count),
    .status_pivot_signature(status_pivot_signature),
    .status_cycles(status_cycles)
  );

  // Close the APB port from the reset's assertion until its synchronized release
  assign pready = apb_pready & ~apb_reset;

  rqd_ctrl u_ctrl (
    .clk(clk),
    .reset(reset),
    .apb_reset(apb_reset_core),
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
    .status_cycles(status_cycles),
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

  // Ingress
  logic ingress_tready;
  logic store_write_valid;
  logic store_write_ready;
  logic [ROW_BITS-1:0] store_write_row;
  logic [SYMBOL_BITS-1:0] store_write_data;
  logic build_valid;
  logic build_ready;
  logic [ROW_BITS-1:0] build_row;
  logic [ISI_BITS-1:0] build_isi;

  rqd_ingress u_ingress (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cfg(cfg),
    .init_start(init_start),
    .receive_start(receive_start),
    .drain_start(drain_start),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(ingress_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .store_write_valid(store_write_valid),
    .store_write_ready(store_write_ready),
    .store_write_row(store_write_row),
    .store_write_data(store_write_data),
    .build_valid(build_valid),
    .build_ready(build_ready),
    .build_row(build_row),
    .build_isi(build_isi),
    .ingress_done(ingress_done),
    .rx_stored(rx_stored),
    .rx_dropped(rx_dropped)
  );

  // Close the input port from the core reset's assertion until its synchronized release
  assign s_axis_tready = ingress_tready & ~reset;

  // Tuple generator
  logic a_req_valid;
  logic a_req_ready;
  logic [1:0] a_req_kind;
  logic [22:0] a_req_value;
  logic [9:0] a_req_tag;
  logic a_rsp_valid;
  logic a_rsp_ready;
  logic a_rsp_last;
  logic [9:0] a_rsp_tag;
  logic [9:0] a_rsp_column;
  logic [20:0] a_rsp_ldpc_rows;
  logic [4:0] a_rsp_hdpc_a;
  logic [4:0] a_rsp_hdpc_b;
  logic b_req_valid;
  logic b_req_ready;
  logic [1:0] b_req_kind;
  logic [22:0] b_req_value;
  logic [9:0] b_req_tag;
  logic b_rsp_valid;
  logic b_rsp_ready;
  logic b_rsp_last;
  logic [9:0] b_rsp_column;

  rqd_tuple u_tuple (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cfg(cfg),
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
    .b_req_valid(b_req_valid),
    .b_req_ready(b_req_ready),
    .b_req_kind(b_req_kind),
    .b_req_value(b_req_value),
    .b_req_tag(b_req_tag),
    .b_rsp_valid(b_rsp_valid),
    .b_rsp_ready(b_rsp_ready),
    .b_rsp_last(b_rsp_last),
    .b_rsp_tag(),
    .b_rsp_column(b_rsp_column),
    .b_rsp_ldpc_rows(),
    .b_rsp_hdpc_a(),
    .b_rsp_hdpc_b()
  );

  // Peeling unit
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
  logic [38:0] table_cr1_read_data;
  logic table_bi_valid;
  logic table_bi_write;
  logic [ROW_BITS-1:0] table_bi_row;
  logic [MAX_INACTIVE-1:0] table_bi_write_data;
  logic [MAX_INACTIVE-1:0] table_bi_read_data;
  logic peel_fail_valid;
  logic [2:0] peel_fail_code;

  rqd_peel u_peel (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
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
    .fail_valid(peel_fail_valid),
    .fail_code(peel_fail_code),
    .build_done(build_done),
    .peel_done(peel_done),
    .inactive_count(inactive_count),
    .pivot_signature(pivot_signature)
  );

  // Dense eliminator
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
  logic [NUM_PAIRS-1:0] dense_op_valid;
  logic [NUM_PAIRS-1:0] dense_op_ready;
  term_t dense_op_term [NUM_PAIRS];
  logic dense_fail_valid;
  logic [2:0] dense_fail_code;

  rqd_dense #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_dense (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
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

  // Egress
  logic egress_cr1_valid;
  logic egress_cr1_write;
  logic [10:0] egress_cr1_address;
  logic [38:0] egress_cr1_write_data;
  logic [NUM_PAIRS-1:0] egress_op_valid;
  logic [NUM_PAIRS-1:0] egress_op_ready;
  term_t egress_op_term [NUM_PAIRS];
  logic [NUM_PAIRS-1:0] out_valid;
  logic [SYMBOL_BITS-1:0] out_data [NUM_PAIRS];
  logic [NUM_PAIRS-1:0] out_credit;
  logic egress_tvalid;

  rqd_egress #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_egress (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cfg(cfg),
    .output_start(output_start),
    .b_req_valid(b_req_valid),
    .b_req_ready(b_req_ready),
    .b_req_kind(b_req_kind),
    .b_req_value(b_req_value),
    .b_req_tag(b_req_tag),
    .b_rsp_valid(b_rsp_valid),
    .b_rsp_ready(b_rsp_ready),
    .b_rsp_last(b_rsp_last),
    .b_rsp_column(b_rsp_column),
    .table_cr1_valid(egress_cr1_valid),
    .table_cr1_write(egress_cr1_write),
    .table_cr1_address(egress_cr1_address),
    .table_cr1_write_data(egress_cr1_write_data),
    .table_cr1_read_data(table_cr1_read_data),
    .op_valid(egress_op_valid),
    .op_ready(egress_op_ready),
    .op_term(egress_op_term),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_credit(out_credit),
    .m_axis_tvalid(egress_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .output_done(output_done)
  );

  // Close the output port from the core reset's assertion until its synchronized release
  assign m_axis_tvalid = egress_tvalid & ~reset;

  // Select the units by phase
  logic [NUM_PAIRS-1:0] op_valid;
  logic [NUM_PAIRS-1:0] op_ready;
  term_t op_term [NUM_PAIRS];

  rqd_core_glue #(
    .NUM_ENGINES(NUM_ENGINES)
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

  // Symbol side
  logic [7:0] bank_enable;
  logic [7:0] bank_write;
  logic [7:0] bank_address [8];
  logic [7:0] bank_write_load;
  logic [WORD_BITS-1:0] bank_write_data [8];
  logic [WORD_BITS-1:0] bank_read_data [8];
  logic [3:0] read_select_a [NUM_PAIRS];
  logic [3:0] read_select_b [NUM_PAIRS];
  logic [NUM_PAIRS-1:0] write_select [4];
  logic [3:0] store_select;
  logic [SYMBOL_BITS-1:0] store_data;
  logic [NUM_ENGINES-1:0] engine_valid;
  logic [NUM_ENGINES-1:0] engine_accumulate;
  logic [7:0] engine_products [NUM_ENGINES][8];
  logic [WORD_BITS-1:0] operand_a [NUM_ENGINES];
  logic [WORD_BITS-1:0] operand_b [NUM_ENGINES];
  logic [WORD_BITS-1:0] engine_result [NUM_ENGINES];

  rqd_dispatch #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_dispatch (
    .clk(clk),
    .reset(reset),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_term(op_term),
    .store_write_valid(store_write_valid),
    .store_write_ready(store_write_ready),
    .store_write_row(store_write_row),
    .store_write_data(store_write_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_credit(out_credit),
    .dispatch_idle(dispatch_idle),
    .muladd_count(muladd_count),
    .count_clear(init_start),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_load(bank_write_load),
    .read_select_a(read_select_a),
    .read_select_b(read_select_b),
    .write_select(write_select),
    .store_select(store_select),
    .store_data(store_data),
    .engine_valid(engine_valid),
    .engine_accumulate(engine_accumulate),
    .engine_products(engine_products),
    .engine_result(engine_result)
  );

  rqd_xbar #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_xbar (
    .bank_read_data(bank_read_data),
    .read_select_a(read_select_a),
    .read_select_b(read_select_b),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .engine_result(engine_result),
    .store_data(store_data),
    .write_select(write_select),
    .store_select(store_select),
    .bank_write_data(bank_write_data)
  );

  for (genvar i = 0; i < NUM_ENGINES; i++) begin : g_engine
    rqd_engine u_engine (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .operand_valid(engine_valid[i]),
      .operand_accumulate(engine_accumulate[i]),
      .operand_products(engine_products[i]),
      .operand_a(operand_a[i]),
      .operand_b(operand_b[i]),
      .result(engine_result[i])
    );
  end

  rqd_bank u_bank0 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .request_enable(bank_enable[0]),
    .request_write(bank_write[0]),
    .request_address(bank_address[0]),
    .write_load(bank_write_load[0]),
    .write_data(bank_write_data[0]),
    .read_data(bank_read_data[0])
  );

  rqd_bank u_bank1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .request_enable(bank_enable[1]),
    .request_write(bank_write[1]),
    .request_address(bank_address[1]),
    .write_load(bank_write_load[1]),
    .write_data(bank_write_data[1]),
    .read_data(bank_read_data[1])
  );

  rqd_bank u_bank2 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .request_enable(bank_enable[2]),
    .request_write(bank_write[2]),
    .request_address(bank_address[2]),
    .write_load(bank_write_load[2]),
    .write_data(bank_write_data[2]),
    .read_data(bank_read_data[2])
  );

  rqd_bank u_bank3 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .request_enable(bank_enable[3]),
    .request_write(bank_write[3]),
    .request_address(bank_address[3]),
    .write_load(bank_write_load[3]),
    .write_data(bank_write_data[3]),
    .read_data(bank_read_data[3])
  );

  rqd_bank u_bank4 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .request_enable(bank_enable[4]),
    .request_write(bank_write[4]),
    .request_address(bank_address[4]),
    .write_load(bank_write_load[4]),
    .write_data(bank_write_data[4]),
    .read_data(bank_read_data[4])
  );

  rqd_bank u_bank5 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .request_enable(bank_enable[5]),
    .request_write(bank_write[5]),
    .request_address(bank_address[5]),
    .write_load(bank_write_load[5]),
    .write_data(bank_write_data[5]),
    .read_data(bank_read_data[5])
  );

  rqd_bank u_bank6 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .request_enable(bank_enable[6]),
    .request_write(bank_write[6]),
    .request_address(bank_address[6]),
    .write_load(bank_write_load[6]),
    .write_data(bank_write_data[6]),
    .read_data(bank_read_data[6])
  );

  rqd_bank u_bank7 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .request_enable(bank_enable[7]),
    .request_write(bank_write[7]),
    .request_address(bank_address[7]),
    .write_load(bank_write_load[7]),
    .write_data(bank_write_data[7]),
    .read_data(bank_read_data[7])
  );

endmodule
