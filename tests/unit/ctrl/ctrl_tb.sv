// Control and register unit test

`timescale 1ps/1ps

module ctrl_tb;

  import rqd_pkg::*;

  // Register addresses
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_DONE_CLEAR = 12'h00C;
  localparam logic [11:0] ADDRESS_PARAM_K = 12'h010;
  localparam logic [11:0] ADDRESS_RX_STORED = 12'h040;
  localparam logic [11:0] ADDRESS_RX_DROPPED = 12'h044;
  localparam logic [11:0] ADDRESS_INACTIVE = 12'h048;
  localparam logic [11:0] ADDRESS_MULADDS = 12'h04C;
  localparam logic [11:0] ADDRESS_PIVOT_SIGNATURE = 12'h050;
  localparam logic [11:0] ADDRESS_CYCLES = 12'h054;

  localparam int CLK_HALF_PS = 417;

  // Narrow cycle count, so that a decode of a few hundred cycles saturates it
  localparam int CYCLE_WIDTH = 8;
  localparam logic [31:0] CYCLES_LIMIT = 32'((1 << CYCLE_WIDTH) - 1);

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int pclk_half_ps = 2500;
  int pclk_offset_ps = 0;
  int seed = 1;
  int errors = 0;

  initial begin
    forever begin
      #(CLK_HALF_PS);
      clk = ~clk;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    pclk_offset_ps = $urandom_range(0, 4999);
    pclk_half_ps = $urandom_range(2497, 2503);
    $display("ctrl_tb: seed %0d, pclk half period %0d ps, offset %0d ps", seed, pclk_half_ps, pclk_offset_ps);
    #(pclk_offset_ps);
    forever begin
      #(pclk_half_ps);
      pclk = ~pclk;
    end
  end

  // Reset synchronizers as at the top
  logic reset;
  logic apb_reset;
  logic core_reset_apb;
  logic apb_reset_core;

  rqd_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(1'b0),
    .reset_out(reset)
  );

  rqd_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .reset_n_in(presetn),
    .test_mode(1'b0),
    .reset_out(apb_reset)
  );

  rqd_reset_sync u_core_reset_apb_sync (
    .clk(pclk),
    .reset_n_in(rst_n),
    .test_mode(1'b0),
    .reset_out(core_reset_apb)
  );

  rqd_reset_sync u_apb_reset_core_sync (
    .clk(clk),
    .reset_n_in(presetn),
    .test_mode(1'b0),
    .reset_out(apb_reset_core)
  );

  // APB
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic [31:0] pwdata = 32'd0;
  logic [31:0] prdata;
  logic pready_register;
  logic pready;
  logic pslverr;
  logic irq;

  assign pready = pready_register & ~apb_reset;

  // Crossing
  logic start_request;
  logic start_acknowledge;
  logic cfg_drain;
  logic cfg_oversize;
  logic [10:0] cfg_k;
  logic [10:0] cfg_k_prime;
  logic [10:0] cfg_j;
  logic [6:0] cfg_s;
  logic [4:0] cfg_h;
  logic [10:0] cfg_w;
  logic [7:0] cfg_p;
  logic done_request;
  logic done_acknowledge;
  logic core_busy;
  logic [2:0] status_result;
  logic [10:0] status_rx_stored;
  logic [15:0] status_rx_dropped;
  logic [7:0] status_inactive_count;
  logic [31:0] status_muladd_count;
  logic [31:0] status_pivot_signature;
  logic [CYCLE_WIDTH-1:0] status_cycles;

  // Units
  logic ingress_done = 1'b0;
  logic build_done = 1'b0;
  logic peel_done = 1'b0;
  logic hdpc_done = 1'b0;
  logic dense_done = 1'b0;
  logic backsub_done = 1'b0;
  logic output_done = 1'b0;
  logic fail_valid = 1'b0;
  logic [2:0] fail_code = 3'd0;
  logic dispatch_idle = 1'b1;
  logic [10:0] rx_stored = 11'd0;
  logic [15:0] rx_dropped = 16'd0;
  logic [7:0] inactive_count = 8'd0;
  logic [31:0] muladd_count = 32'd0;
  logic [31:0] pivot_signature = 32'd0;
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

  // Crossing wires with their own delays up to the bounds of the constraints: one APB period
  // into the APB side, one core period into the core
  typedef struct packed {
    logic [2:0] result;
    logic [10:0] rx_stored;
    logic [15:0] rx_dropped;
    logic [7:0] inactive_count;
    logic [31:0] muladd_count;
    logic [31:0] pivot_signature;
    logic [31:0] cycles;
  } status_t;

  typedef struct packed {
    logic drain;
    logic oversize;
    logic [10:0] k;
    logic [10:0] k_prime;
    logic [10:0] j;
    logic [6:0] s;
    logic [4:0] h;
    logic [10:0] w;
    logic [7:0] p;
  } param_t;

  logic start_request_late;
  logic core_reset_known;
  logic core_reset_known_late;
  int delay_core_reset_known;
  logic done_acknowledge_late;
  logic start_acknowledge_late;
  logic done_request_late;
  logic core_busy_late;
  status_t status_late;
  param_t param_late;
  status_t status_now;
  param_t param_now;
  int delay_start_request;
  int delay_done_acknowledge;
  int delay_start_acknowledge;
  int delay_done_request;
  int delay_core_busy;
  int delay_status;
  int delay_param;

  initial begin
    #1;
    delay_start_request = $urandom_range(0, 800);
    delay_done_acknowledge = $urandom_range(0, 800);
    delay_param = $urandom_range(0, 800);
    delay_core_reset_known = $urandom_range(0, 800);
    delay_start_acknowledge = $urandom_range(0, 4800);
    delay_done_request = $urandom_range(0, 4800);
    delay_core_busy = $urandom_range(0, 4800);
    delay_status = $urandom_range(0, 4800);
    $display("ctrl_tb: crossing delays %0d %0d %0d into the core, %0d %0d %0d %0d into the APB side", delay_start_request, delay_done_acknowledge, delay_param, delay_start_acknowledge, delay_done_request, delay_core_busy, delay_status);
  end

  assign status_now = {status_result, status_rx_stored, status_rx_dropped, status_inactive_count, status_muladd_count, status_pivot_signature, 32'(status_cycles)};
  assign param_now = {cfg_drain, cfg_oversize, cfg_k, cfg_k_prime, cfg_j, cfg_s, cfg_h, cfg_w, cfg_p};

  always @(start_request) start_request_late <= #(delay_start_request) start_request;
  always @(done_acknowledge) done_acknowledge_late <= #(delay_done_acknowledge) done_acknowledge;
  always @(core_reset_known) core_reset_known_late <= #(delay_core_reset_known) core_reset_known;
  always @(param_now) param_late <= #(delay_param) param_now;
  always @(start_acknowledge) start_acknowledge_late <= #(delay_start_acknowledge) start_acknowledge;
  always @(done_request) done_request_late <= #(delay_done_request) done_request;
  always @(core_busy) core_busy_late <= #(delay_core_busy) core_busy;
  always @(status_now) status_late <= #(delay_status) status_now;

  rqd_apb_regs #(
    .NUM_ENGINES(4)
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
    .pready(pready_register),
    .pslverr(pslverr),
    .irq(irq),
    .start_request(start_request),
    .start_acknowledge(start_acknowledge_late),
    .cfg_drain(cfg_drain),
    .cfg_oversize(cfg_oversize),
    .cfg_k(cfg_k),
    .cfg_k_prime(cfg_k_prime),
    .cfg_j(cfg_j),
    .cfg_s(cfg_s),
    .cfg_h(cfg_h),
    .cfg_w(cfg_w),
    .cfg_p(cfg_p),
    .done_request(done_request_late),
    .core_busy(core_busy_late),
    .done_acknowledge(done_acknowledge),
    .status_result(status_late.result),
    .status_rx_stored(status_late.rx_stored),
    .status_rx_dropped(status_late.rx_dropped),
    .status_inactive_count(status_late.inactive_count),
    .status_muladd_count(status_late.muladd_count),
    .status_pivot_signature(status_late.pivot_signature),
    .status_cycles(status_late.cycles)
  );

  rqd_ctrl #(
    .CYCLE_WIDTH(CYCLE_WIDTH)
  ) u_ctrl (
    .clk(clk),
    .reset(reset),
    .apb_reset(apb_reset_core),
    .core_reset_known(core_reset_known_late),
    .start_request(start_request_late),
    .start_acknowledge(start_acknowledge),
    .param_drain(param_late.drain),
    .param_oversize(param_late.oversize),
    .param_k(param_late.k),
    .param_k_prime(param_late.k_prime),
    .param_j(param_late.j),
    .param_s(param_late.s),
    .param_h(param_late.h),
    .param_w(param_late.w),
    .param_p(param_late.p),
    .done_request(done_request),
    .done_acknowledge(done_acknowledge_late),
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

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // Unit stand-ins: each phase ends after a random time, with an optional failure
  int unit_delay_max = 40;
  int unit_delay_min = 2;
  int output_delay_extra = 0;
  bit dispatch_steady = 1'b0;
  phase_t fail_phase = PHASE_IDLE;
  logic [2:0] fail_result = 3'd0;
  int ingress_timer = 0;
  int build_timer = 0;
  int unit_timer = 0;
  int fail_timer = 0;
  int decodes_started = 0;
  phase_t visited [$];
  config_t cfg_at_init;

  always @(posedge clk) begin
    ingress_done <= 1'b0;
    build_done <= 1'b0;
    peel_done <= 1'b0;
    hdpc_done <= 1'b0;
    dense_done <= 1'b0;
    backsub_done <= 1'b0;
    output_done <= 1'b0;
    fail_valid <= 1'b0;
    dispatch_idle <= dispatch_steady || ($urandom_range(0, 9) != 0);
    if (reset) begin
      ingress_timer <= 0;
      build_timer <= 0;
      unit_timer <= 0;
      fail_timer <= 0;
    end
    else begin
      if (init_start | receive_start | drain_start) begin
        ingress_timer <= $urandom_range(unit_delay_min, unit_delay_max);
        build_timer <= $urandom_range(unit_delay_min, unit_delay_max);
      end
      else begin
        if (ingress_timer == 1) begin
          ingress_done <= 1'b1;
        end
        if (build_timer == 1) begin
          build_done <= (phase != PHASE_DRAIN);
        end
        if (ingress_timer > 0) begin
          ingress_timer <= ingress_timer - 1;
        end
        if (build_timer > 0) begin
          build_timer <= build_timer - 1;
        end
      end
      if (peel_start | hdpc_start | dense_start | backsub_start | output_start) begin
        unit_timer <= $urandom_range(unit_delay_min, unit_delay_max) + (output_start ? output_delay_extra : 0);
      end
      else begin
        if (unit_timer == 1 && !(phase == fail_phase && phase >= PHASE_PEEL)) begin
          case (phase)
            PHASE_PEEL: peel_done <= 1'b1;
            PHASE_HDPC: hdpc_done <= 1'b1;
            PHASE_DENSE: dense_done <= 1'b1;
            PHASE_BACKSUB: backsub_done <= 1'b1;
            PHASE_OUTPUT: output_done <= 1'b1;
            default: begin
            end
          endcase
        end
        if (unit_timer > 0) begin
          unit_timer <= unit_timer - 1;
        end
      end
      if (init_start | receive_start | peel_start | hdpc_start | dense_start | backsub_start | output_start) begin
        fail_timer <= (phase_after_start(init_start, receive_start, peel_start, hdpc_start, dense_start, backsub_start, output_start) == fail_phase) ? 1 : 0;
      end
      else if (fail_timer == 1) begin
        fail_valid <= 1'b1;
        fail_code <= fail_result;
        fail_timer <= 0;
      end
    end
  end

  function automatic phase_t phase_after_start(input logic i, input logic r, input logic p, input logic h, input logic d, input logic b, input logic o);
    if (i) return PHASE_INIT;
    if (r) return PHASE_RECEIVE;
    if (p) return PHASE_PEEL;
    if (h) return PHASE_HDPC;
    if (d) return PHASE_DENSE;
    if (b) return PHASE_BACKSUB;
    if (o) return PHASE_OUTPUT;
    return PHASE_IDLE;
  endfunction

  // Record the phases and check the start pulses against them
  phase_t last_phase = PHASE_IDLE;

  always @(posedge clk) begin
    if (!reset) begin
      if (phase != last_phase) begin
        visited.push_back(phase);
        if (phase == PHASE_CHECK || (phase == PHASE_DRAIN && last_phase == PHASE_IDLE)) begin
          decodes_started++;
        end
      end
      if (init_start) begin
        cfg_at_init <= cfg;
        if (phase != PHASE_INIT) fail("init_start outside INIT");
      end
      if (drain_start && phase != PHASE_DRAIN) fail("drain_start outside DRAIN");
      if (peel_start && phase != PHASE_PEEL) fail("peel_start outside PEEL");
      if (output_start && phase != PHASE_OUTPUT) fail("output_start outside OUTPUT");
    end
    last_phase <= reset ? PHASE_IDLE : phase;
  end

  // Port checks: no access completes while the APB side is in reset, and CORE_RESET lasts two
  // pclk cycles at least
  int core_reset_run = 0;
  int core_reset_short = 0;

  always @(posedge pclk) begin
    if (!presetn && pready) fail("pready high while presetn is low");
    if (apb_reset) begin
      core_reset_run <= 2;
    end
    else if (u_apb.core_reset_status) begin
      core_reset_run <= core_reset_run + 1;
    end
    else begin
      if (core_reset_run == 1) begin
        core_reset_short <= core_reset_short + 1;
        $display("short CORE_RESET at %0t ps, presetn %0d apb_reset %0d", $time, presetn, apb_reset);
      end
      core_reset_run <= 0;
    end
  end

  // Count the decodes the core takes
  int core_accepts = 0;

  always @(posedge clk) begin
    if (u_ctrl.accept) core_accepts <= core_accepts + 1;
  end

  // Count DONE rising edges
  int done_rises = 0;
  logic done_last = 1'b0;

  always @(posedge pclk) begin
    done_last <= u_apb.done;
    if (u_apb.done && !done_last) done_rises <= done_rises + 1;
  end

  // Measure each decode from the rise of start_acknowledge to the rise of done_request
  longint clk_edges = 0;
  longint accept_edge = 0;
  bit window_open = 1'b0;
  logic start_acknowledge_last = 1'b0;
  logic done_request_last = 1'b0;
  longint window = 0;
  logic [31:0] cycles_posted = 32'd0;
  int windows = 0;
  int windows_saturated = 0;

  always @(posedge clk) begin
    clk_edges++;
    if (reset) begin
      window_open = 1'b0;
    end
    else begin
      if (start_acknowledge && !start_acknowledge_last) begin
        accept_edge = clk_edges;
        window_open = 1'b1;
      end
      if (done_request && !done_request_last) begin
        if (!window_open) fail("done_request rose with no request taken");
        window = clk_edges - accept_edge;
        cycles_posted = (window > longint'(CYCLES_LIMIT)) ? CYCLES_LIMIT : 32'(window);
        window_open = 1'b0;
        windows++;
        if (window > longint'(CYCLES_LIMIT)) windows_saturated++;
      end
    end
    start_acknowledge_last = start_acknowledge;
    done_request_last = done_request;
  end

  // Model CYCLES on the APB side, cleared by presetn and loaded at each rise of DONE
  logic [31:0] cycles_model = 32'd0;
  int cycles_model_changes = 0;

  always @(negedge presetn) begin
    cycles_model = 32'd0;
    cycles_model_changes++;
  end

  // Wait a step after DONE rises, so that RESULT of the same edge is read
  always @(posedge u_apb.done) begin
    #1;
    cycles_model = (u_apb.result == RESULT_ABORTED) ? 32'd0 : cycles_posted;
    cycles_model_changes++;
  end

  // Watch BUSY, START_PENDING and DONE: never all low while the core runs a decode it has taken
  // from this side, once the done handshake of that decode has not begun
  always @(negedge pclk) begin
    if (!apb_reset && u_apb.owned && !u_apb.busy && !u_apb.start_pending && !u_apb.done && !u_apb.core_reset_status) begin
      fail("STATUS shows an idle block while a decode it started runs");
    end
  end

  // irq follows DONE AND IRQ_ENABLE one pclk cycle later
  logic irq_expected = 1'b0;
  logic irq_known = 1'b0;

  always @(negedge pclk) begin
    if (irq_known && !apb_reset && irq !== irq_expected) fail("irq differs from DONE and IRQ_ENABLE of the cycle before");
    irq_expected <= u_apb.done & u_apb.irq_enable;
    irq_known <= !apb_reset;
  end

  // APB transfers
  bit access_reset_seen;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data, output bit error);
    int waits;
    waits = 0;
    access_reset_seen = 1'b0;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (!presetn || apb_reset) access_reset_seen = 1'b1;
      if (pready) break;
      waits++;
      if (waits > 20) begin
        fail("access never completed");
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    if (waits != 0 && !access_reset_seen) fail($sformatf("access to 0x%03x took %0d wait states", address, waits));
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error != expect_error) fail($sformatf("write 0x%08x to 0x%03x: pslverr %0d, expected %0d", data, address, error, expect_error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input bit expect_error);
    bit error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error != expect_error) fail($sformatf("read of 0x%03x: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    read_register(address, data, 1'b0);
    if ((data & mask) !== (expected & mask)) fail($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x (mask 0x%08x)", address, data, expected, mask));
  endtask

  // STATUS fields
  localparam logic [31:0] STATUS_BUSY = 32'h001;
  localparam logic [31:0] STATUS_DONE = 32'h002;
  localparam logic [31:0] STATUS_ORPHAN = 32'h080;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h100;
  localparam logic [31:0] STATUS_START_PENDING = 32'h200;

  // Read CYCLES against the model, again if DONE or presetn changed it meanwhile
  int cycles_reads = 0;

  task automatic expect_cycles(input string what, output logic [31:0] value);
    int changes;
    for (int attempt = 0; attempt < 3; attempt++) begin
      changes = cycles_model_changes;
      read_register(ADDRESS_CYCLES, value, 1'b0);
      if (changes == cycles_model_changes) begin
        cycles_reads++;
        if (value !== cycles_model) fail($sformatf("%s: CYCLES reads %0d, expected %0d", what, value, cycles_model));
        return;
      end
    end
    fail($sformatf("%s: CYCLES changed during every read", what));
  endtask

  // Read CYCLES whenever STATUS shows DONE
  int cycles_done_checks = 0;
  int cycles_saturated_checks = 0;
  int cycles_aborted_checks = 0;
  logic [31:0] cycles_at_done = 32'd0;
  bit [7:0] results_checked = 8'd0;

  task automatic read_status(output logic [31:0] status);
    logic [31:0] value;
    logic [2:0] result;
    read_register(ADDRESS_STATUS, status, 1'b0);
    if (status & STATUS_DONE) begin
      result = status[6:4];
      expect_cycles($sformatf("DONE with RESULT %0d", result), value);
      cycles_at_done = value;
      cycles_done_checks++;
      results_checked[result] = 1'b1;
      if (result == RESULT_ABORTED) begin
        cycles_aborted_checks++;
      end
      else if (value == CYCLES_LIMIT) begin
        cycles_saturated_checks++;
      end
    end
  endtask

  task automatic wait_done(input int limit_cycles, output logic [31:0] status);
    int polls;
    polls = 0;
    forever begin
      read_status(status);
      if (status & STATUS_DONE) break;
      polls++;
      if (polls * 2 > limit_cycles) begin
        fail("DONE never rose");
        break;
      end
    end
  endtask

  typedef struct {
    int k;
    int k_prime;
    int j;
    int s;
    int h;
    int w;
    int p;
  } parameters_t;

  task automatic write_parameters(input parameters_t value, input bit expect_error);
    write_register(ADDRESS_PARAM_K + 12'h00, value.k, expect_error);
    write_register(ADDRESS_PARAM_K + 12'h04, value.k_prime, expect_error);
    write_register(ADDRESS_PARAM_K + 12'h08, value.j, expect_error);
    write_register(ADDRESS_PARAM_K + 12'h0C, value.s, expect_error);
    write_register(ADDRESS_PARAM_K + 12'h10, value.h, expect_error);
    write_register(ADDRESS_PARAM_K + 12'h14, value.w, expect_error);
    write_register(ADDRESS_PARAM_K + 12'h18, value.p, expect_error);
  endtask

  task automatic expect_parameters(input parameters_t value);
    expect_register(ADDRESS_PARAM_K + 12'h00, value.k, 32'hFFFF_FFFF);
    expect_register(ADDRESS_PARAM_K + 12'h04, value.k_prime, 32'hFFFF_FFFF);
    expect_register(ADDRESS_PARAM_K + 12'h08, value.j, 32'hFFFF_FFFF);
    expect_register(ADDRESS_PARAM_K + 12'h0C, value.s, 32'hFFFF_FFFF);
    expect_register(ADDRESS_PARAM_K + 12'h10, value.h, 32'hFFFF_FFFF);
    expect_register(ADDRESS_PARAM_K + 12'h14, value.w, 32'hFFFF_FFFF);
    expect_register(ADDRESS_PARAM_K + 12'h18, value.p, 32'hFFFF_FFFF);
  endtask

  function automatic logic [31:0] result_field(input logic [31:0] status);
    return (status >> 4) & 32'h7;
  endfunction

  // Set the unit counters for the next decode
  task automatic set_counters(input int index);
    rx_stored = 11'(100 + index);
    rx_dropped = 16'(200 + index);
    inactive_count = 8'(30 + index);
    muladd_count = 32'h1000_0000 + 32'(index);
    pivot_signature = 32'hA5A5_0000 + 32'(index);
  endtask

  // Run one decode from START to DONE and check its result
  task automatic run_decode(input parameters_t value, input logic [2:0] expected, input phase_t failing, input logic [2:0] failure, input int index);
    logic [31:0] status;
    fail_phase = failing;
    fail_result = failure;
    set_counters(index);
    visited.delete();
    write_register(ADDRESS_CTRL, 32'h0000_0101, 1'b0);
    wait_done(20000, status);
    if (result_field(status) != 32'(expected)) fail($sformatf("decode %0d: RESULT %0d, expected %0d", index, result_field(status), expected));
    if (status & (STATUS_BUSY | STATUS_ORPHAN | STATUS_START_PENDING)) fail($sformatf("decode %0d: STATUS 0x%03x at DONE", index, status));
    if (!irq) fail("irq low with DONE and IRQ_ENABLE");
    expect_register(ADDRESS_RX_STORED, 32'(rx_stored), 32'hFFFF_FFFF);
    expect_register(ADDRESS_RX_DROPPED, 32'(rx_dropped), 32'hFFFF_FFFF);
    expect_register(ADDRESS_INACTIVE, 32'(inactive_count), 32'hFFFF_FFFF);
    expect_register(ADDRESS_MULADDS, muladd_count, 32'hFFFF_FFFF);
    expect_register(ADDRESS_PIVOT_SIGNATURE, pivot_signature, 32'hFFFF_FFFF);
    write_register(ADDRESS_DONE_CLEAR, 32'h1, 1'b0);
    @(posedge pclk);
    #1;
    if (irq) fail("irq high a cycle after DONE_CLEAR");
    expect_register(ADDRESS_STATUS, 32'h0, STATUS_DONE | STATUS_ORPHAN);
    expect_cycles_held("DONE_CLEAR");
    fail_phase = PHASE_IDLE;
  endtask

  // Expect the value read at DONE
  task automatic expect_cycles_held(input string what);
    logic [31:0] value;
    expect_cycles({"after ", what}, value);
    if (value !== cycles_at_done) fail($sformatf("CYCLES reads %0d after %s, %0d at DONE", value, what, cycles_at_done));
  endtask

  // Edges of the APB side, numbered: the cycle in which it takes a done request and the cycle
  // in which a DONE_CLEAR write completes, each by the edge that ends it, and irq before each
  longint pclk_count = 0;
  longint done_event_edge = 0;
  longint clear_edge = 0;
  logic irq_before [16];

  always @(posedge pclk) begin
    pclk_count++;
    if (u_apb.done_event) done_event_edge = pclk_count;
    if (u_apb.done_clear_write) clear_edge = pclk_count;
    irq_before[pclk_count % 16] = irq;
  end

  // irq as it stands after an edge of the last 15
  function automatic logic irq_after(input longint edge_number);
    if (pclk_count - edge_number < 1 || pclk_count - edge_number > 14) return 1'bx;
    return irq_before[(edge_number + 1) % 16];
  endfunction

  // A DONE_CLEAR whose access phase ends one edge before, at, or one edge after the edge at
  // which DONE rises (offset -1, 0 or 1). The write's setup phase begins as soon as the done
  // request reaches the APB side's synchronizer, or offset + 1 edges later, and the edges that
  // the APB side shows are checked against the aim. The interface states that a clear in the
  // cycle in which DONE rises leaves DONE set; a clear before it finds DONE low and changes
  // nothing; a clear after it clears DONE. RESULT, the registers from 0x040 and CYCLES of the
  // new decode stand in every case, and irq follows DONE AND IRQ_ENABLE one cycle later.
  int clear_aims = 0;

  task automatic clear_at_done(input int offset, input int index);
    logic [31:0] status;
    logic [31:0] value;
    longint rise_edge;
    int rises;
    string what;
    what = $sformatf("DONE_CLEAR %0d cycle(s) from the rise of DONE", offset);
    fail_phase = PHASE_DENSE;
    fail_result = RESULT_RANK;
    set_counters(index);
    rises = done_rises;
    wait (done_request_late === 1'b0);
    write_register(ADDRESS_CTRL, 32'h0000_0101, 1'b0);
    wait (done_request_late === 1'b1);
    #1;
    repeat (offset + 1) @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = ADDRESS_DONE_CLEAR;
    pwdata = 32'h1;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(negedge pclk);
    if (!pready || pslverr) fail($sformatf("%s: pready %0b, pslverr %0b in the access phase", what, pready, pslverr));
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pclk_cycles(4);
    #1;
    rise_edge = done_event_edge;
    if (done_rises != rises + 1) fail($sformatf("%s: DONE rose %0d times, expected once", what, done_rises - rises));
    if (rise_edge == 0 || clear_edge - rise_edge != longint'(offset)) begin
      fail($sformatf("%s: bench: the clear ended at edge %0d and DONE rose at edge %0d", what, clear_edge, rise_edge));
    end
    else begin
      clear_aims++;
    end
    if (irq_after(rise_edge) !== 1'b0 || irq_after(rise_edge + 1) !== 1'b1 || irq_after(rise_edge + 2) !== (offset < 1)) begin
      fail($sformatf("%s: irq %b %b %b after the rise of DONE and the two edges after it, expected 0 1 %0b", what,
                     irq_after(rise_edge), irq_after(rise_edge + 1), irq_after(rise_edge + 2), offset < 1));
    end
    read_status(status);
    if (((status & STATUS_DONE) != 0) != (offset < 1)) fail($sformatf("%s: STATUS 0x%03x, DONE expected %0b", what, status, offset < 1));
    if (status & (STATUS_BUSY | STATUS_ORPHAN | STATUS_START_PENDING)) fail($sformatf("%s: STATUS 0x%03x", what, status));
    if (result_field(status) != 32'(RESULT_RANK)) fail($sformatf("%s: RESULT %0d, expected RANK", what, result_field(status)));
    if (irq !== (offset < 1)) fail($sformatf("%s: irq %b when STATUS was read", what, irq));
    expect_register(ADDRESS_RX_STORED, 32'(rx_stored), 32'hFFFF_FFFF);
    expect_register(ADDRESS_RX_DROPPED, 32'(rx_dropped), 32'hFFFF_FFFF);
    expect_register(ADDRESS_INACTIVE, 32'(inactive_count), 32'hFFFF_FFFF);
    expect_register(ADDRESS_MULADDS, muladd_count, 32'hFFFF_FFFF);
    expect_register(ADDRESS_PIVOT_SIGNATURE, pivot_signature, 32'hFFFF_FFFF);
    expect_cycles(what, value);
    if (value == 32'd0 || value !== cycles_posted) fail($sformatf("%s: CYCLES reads %0d, the decode took %0d", what, value, cycles_posted));
    if (offset < 1) begin
      write_register(ADDRESS_DONE_CLEAR, 32'h1, 1'b0);
      @(posedge pclk);
      #1;
      if (irq) fail($sformatf("%s: irq high a cycle after the second DONE_CLEAR", what));
      expect_register(ADDRESS_STATUS, 32'h0, STATUS_DONE | STATUS_ORPHAN);
      expect_cycles_held({what, " and a second DONE_CLEAR"});
    end
    fail_phase = PHASE_IDLE;
  endtask

  task automatic expect_phases(input phase_t expected [$], input string label);
    if (visited.size() != expected.size()) begin
      fail($sformatf("%s: %0d phases visited, expected %0d", label, visited.size(), expected.size()));
    end
    else begin
      for (int i = 0; i < expected.size(); i++) begin
        if (visited[i] != expected[i]) fail($sformatf("%s: phase %0d is %s, expected %s", label, i, visited[i].name(), expected[i].name()));
      end
    end
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // Scenarios
  parameters_t k10;
  parameters_t k8;
  parameters_t k913;
  parameters_t bad;

  initial begin
    logic [31:0] data;
    logic [31:0] status;
    int rises;
    int started;
    int orphan_cases;
    int refused_cases;
    int unit_times [4] = '{2, 5, 12, 20};
    int targets [3] = '{254, 255, 256};
    longint base_window;

    k10 = '{k: 10, k_prime: 10, j: 254, s: 7, h: 10, w: 17, p: 10};
    k8 = '{k: 8, k_prime: 10, j: 254, s: 7, h: 10, w: 17, p: 10};
    k913 = '{k: 913, k_prime: 913, j: 555, s: 53, h: 10, w: 929, p: 47};

    // Release both resets at unrelated times
    #(1000 + $urandom_range(0, 3000));
    rst_n = 1'b1;
    #($urandom_range(100, 7000));
    presetn = 1'b1;
    pclk_cycles(3);

    $display("ctrl_tb: register map");
    expect_register(ADDRESS_ID, 32'h5251_4404, 32'hFFFF_FFFF);
    read_register(12'h02C, data, 1'b1);
    read_register(12'h058, data, 1'b1);
    read_register(12'h800, data, 1'b1);
    write_register(12'h030, 32'h1, 1'b1);
    write_register(ADDRESS_ID, 32'h1, 1'b1);
    write_register(ADDRESS_STATUS, 32'h1, 1'b1);
    write_register(ADDRESS_RX_STORED, 32'h1, 1'b1);
    write_register(ADDRESS_PIVOT_SIGNATURE, 32'h1, 1'b1);
    write_register(ADDRESS_CYCLES, 32'h1, 1'b1);
    expect_register(ADDRESS_CYCLES, 32'h0, 32'hFFFF_FFFF);
    expect_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);
    expect_register(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF);
    write_register(ADDRESS_CTRL, 32'hFFFF_FF0C, 1'b0);
    expect_register(ADDRESS_CTRL, 32'h100, 32'hFFFF_FFFF);
    write_register(ADDRESS_CTRL, 32'h3, 1'b1);
    expect_register(ADDRESS_STATUS, 32'h0, STATUS_START_PENDING | STATUS_BUSY);
    write_parameters('{k: 32'hABCD_1234, k_prime: 5, j: 6, s: 7, h: 8, w: 9, p: 10}, 1'b0);
    expect_register(ADDRESS_PARAM_K, 32'h1234, 32'hFFFF_FFFF);
    write_register(ADDRESS_DONE_CLEAR, 32'h1, 1'b0);
    read_register(ADDRESS_DONE_CLEAR, data, 1'b0);

    $display("ctrl_tb: decodes with every result");
    write_parameters(k10, 1'b0);
    run_decode(k10, RESULT_SUCCESS, PHASE_IDLE, 3'd0, 1);
    expect_phases('{PHASE_CHECK, PHASE_INIT, PHASE_RECEIVE, PHASE_PEEL, PHASE_HDPC, PHASE_DENSE, PHASE_BACKSUB, PHASE_OUTPUT, PHASE_FINISH, PHASE_IDLE}, "success");
    if (cfg_at_init.l != 27 || cfg_at_init.b != 10 || cfg_at_init.p1 != 11 || cfg_at_init.first_received_row != 17 || cfg_at_init.received_cap != 138 || cfg_at_init.k != 10 || cfg_at_init.j != 254) begin
      fail($sformatf("k10 configuration: L %0d B %0d P1 %0d first row %0d cap %0d", cfg_at_init.l, cfg_at_init.b, cfg_at_init.p1, cfg_at_init.first_received_row, cfg_at_init.received_cap));
    end
    write_parameters(k8, 1'b0);
    run_decode(k8, RESULT_SUCCESS, PHASE_IDLE, 3'd0, 2);
    if (cfg_at_init.first_received_row != 19 || cfg_at_init.received_cap != 136) fail("k8 configuration");
    write_parameters(k913, 1'b0);
    run_decode(k913, RESULT_SUCCESS, PHASE_IDLE, 3'd0, 3);
    if (cfg_at_init.l != 976 || cfg_at_init.b != 876 || cfg_at_init.p1 != 47 || cfg_at_init.first_received_row != 63 || cfg_at_init.received_cap != 961) begin
      fail($sformatf("k913 configuration: L %0d B %0d P1 %0d first row %0d cap %0d", cfg_at_init.l, cfg_at_init.b, cfg_at_init.p1, cfg_at_init.first_received_row, cfg_at_init.received_cap));
    end

    write_parameters(k10, 1'b0);
    run_decode(k10, RESULT_LIST, PHASE_RECEIVE, RESULT_LIST, 4);
    expect_phases('{PHASE_CHECK, PHASE_INIT, PHASE_RECEIVE, PHASE_FINISH, PHASE_IDLE}, "list");
    run_decode(k10, RESULT_LIST, PHASE_INIT, RESULT_LIST, 5);
    expect_phases('{PHASE_CHECK, PHASE_INIT, PHASE_RECEIVE, PHASE_FINISH, PHASE_IDLE}, "list in init");
    run_decode(k10, RESULT_INACTIVE, PHASE_PEEL, RESULT_INACTIVE, 6);
    expect_phases('{PHASE_CHECK, PHASE_INIT, PHASE_RECEIVE, PHASE_PEEL, PHASE_FINISH, PHASE_IDLE}, "inactive");
    run_decode(k10, RESULT_RANK, PHASE_DENSE, RESULT_RANK, 7);
    expect_phases('{PHASE_CHECK, PHASE_INIT, PHASE_RECEIVE, PHASE_PEEL, PHASE_HDPC, PHASE_DENSE, PHASE_FINISH, PHASE_IDLE}, "rank");

    $display("ctrl_tb: parameter checks");
    bad = k10;
    bad.k = 11;
    write_parameters(bad, 1'b0);
    run_decode(bad, RESULT_PARAMETER, PHASE_IDLE, 3'd0, 8);
    expect_phases('{PHASE_CHECK, PHASE_DRAIN, PHASE_FINISH, PHASE_IDLE}, "parameter");
    for (int i = 0; i < 15; i++) begin
      bad = k10;
      case (i)
        0: bad.k = 0;
        1: begin bad.k_prime = 1008; bad.w = 1015; end
        2: begin bad.k_prime = 900; bad.p = 129; bad.w = 788; end
        3: begin bad.h = 0; bad.p = 3; bad.w = 14; end
        4: begin bad.h = 32; bad.w = 39; end
        5: begin bad.s = 128; bad.w = 138; end
        6: bad.w = 18;
        7: begin bad.w = 7; bad.p = 20; end
        8: bad.k = 32'h0800 + 10;
        9: bad.p = 32'h0100 + 10;
        10: bad.s = 32'h0400 + 7;
        11: bad.k = 32'h1_0000 + 10;
        12: begin bad.p = 0; bad.w = 27; end
        13: begin bad.h = 1; bad.w = 8; end
        14: begin bad.s = 0; bad.w = 10; end
        default: begin
        end
      endcase
      write_parameters(bad, 1'b0);
      run_decode(bad, (i == 11) ? RESULT_SUCCESS : RESULT_PARAMETER, PHASE_IDLE, 3'd0, 9 + i);
    end
    // Limits that pass: S + H + K' = 1024, P = 128, H = 31, S = 127, W = S + 1
    bad = '{k: 866, k_prime: 866, j: 1, s: 127, h: 31, w: 896, p: 128};
    write_parameters(bad, 1'b0);
    run_decode(bad, RESULT_SUCCESS, PHASE_IDLE, 3'd0, 30);
    if (cfg_at_init.l != 1024 || cfg_at_init.p1 != 131 || cfg_at_init.received_cap != 1024 - 158) fail("limit configuration");
    bad = '{k: 1, k_prime: 10, j: 254, s: 7, h: 10, w: 8, p: 19};
    write_parameters(bad, 1'b0);
    run_decode(bad, RESULT_SUCCESS, PHASE_IDLE, 3'd0, 31);
    if (cfg_at_init.p1 != 19 || cfg_at_init.b != 1 || cfg_at_init.received_cap != 129) fail("small configuration");

    $display("ctrl_tb: drain command");
    write_register(ADDRESS_CTRL, 32'h102, 1'b0);
    set_counters(40);
    wait_done(2000, status);
    if (result_field(status) != RESULT_DRAINED) fail("DRAIN did not end with DRAINED");
    expect_register(ADDRESS_RX_DROPPED, 32'(rx_dropped), 32'hFFFF_FFFF);
    expect_register(ADDRESS_RX_STORED, 32'(rx_stored), 32'hFFFF_FFFF);
    write_register(ADDRESS_DONE_CLEAR, 32'h1, 1'b0);
    expect_cycles_held("DONE_CLEAR of a DRAIN");

    $display("ctrl_tb: decode cycles with fixed unit times");
    dispatch_steady = 1'b1;
    write_parameters(k10, 1'b0);
    foreach (unit_times[i]) begin
      unit_delay_min = unit_times[i];
      unit_delay_max = unit_times[i];
      run_decode(k10, RESULT_SUCCESS, PHASE_IDLE, 3'd0, 60 + i);
      $display("ctrl_tb: SUCCESS with unit time %0d: window %0d, CYCLES %0d", unit_times[i], window, cycles_at_done);
    end
    unit_delay_min = 6;
    unit_delay_max = 6;
    run_decode(k10, RESULT_LIST, PHASE_RECEIVE, RESULT_LIST, 64);
    $display("ctrl_tb: LIST: window %0d, CYCLES %0d", window, cycles_at_done);
    run_decode(k10, RESULT_INACTIVE, PHASE_PEEL, RESULT_INACTIVE, 65);
    $display("ctrl_tb: INACTIVE: window %0d, CYCLES %0d", window, cycles_at_done);
    run_decode(k10, RESULT_RANK, PHASE_DENSE, RESULT_RANK, 66);
    $display("ctrl_tb: RANK: window %0d, CYCLES %0d", window, cycles_at_done);
    bad = k10;
    bad.w = 18;
    write_parameters(bad, 1'b0);
    run_decode(bad, RESULT_PARAMETER, PHASE_IDLE, 3'd0, 67);
    $display("ctrl_tb: PARAMETER: window %0d, CYCLES %0d", window, cycles_at_done);
    write_parameters(k10, 1'b0);
    write_register(ADDRESS_CTRL, 32'h102, 1'b0);
    wait_done(2000, status);
    if (result_field(status) != RESULT_DRAINED) fail("DRAIN did not end with DRAINED");
    write_register(ADDRESS_DONE_CLEAR, 32'h1, 1'b0);
    expect_cycles_held("DONE_CLEAR of a DRAIN");
    $display("ctrl_tb: DRAINED: window %0d, CYCLES %0d", window, cycles_at_done);

    // Lengthen the output to set windows of 254 to 256 cycles around the limit
    output_delay_extra = 0;
    run_decode(k10, RESULT_SUCCESS, PHASE_IDLE, 3'd0, 68);
    base_window = window;
    foreach (targets[i]) begin
      output_delay_extra = targets[i] - int'(base_window);
      for (int attempt = 0; attempt < 4; attempt++) begin
        run_decode(k10, RESULT_SUCCESS, PHASE_IDLE, 3'd0, 69);
        if (window == targets[i]) break;
        output_delay_extra += targets[i] - int'(window);
      end
      if (window != targets[i]) fail($sformatf("no decode of %0d cycles could be set", targets[i]));
      if (cycles_at_done != ((targets[i] > CYCLES_LIMIT) ? CYCLES_LIMIT : 32'(targets[i]))) fail($sformatf("window %0d gave CYCLES %0d", targets[i], cycles_at_done));
      $display("ctrl_tb: SUCCESS with window %0d: CYCLES %0d", window, cycles_at_done);
    end
    output_delay_extra = 700;
    run_decode(k10, RESULT_SUCCESS, PHASE_IDLE, 3'd0, 70);
    if (window <= longint'(CYCLES_LIMIT) || cycles_at_done != CYCLES_LIMIT) fail($sformatf("window %0d gave CYCLES %0d, expected it saturated", window, cycles_at_done));
    $display("ctrl_tb: SUCCESS with window %0d: CYCLES %0d", window, cycles_at_done);

    // Abort a decode after a saturated one
    write_register(ADDRESS_CTRL, 32'h101, 1'b0);
    pclk_cycles(40);
    rst_n = 1'b0;
    #($urandom_range(20, 400));
    rst_n = 1'b1;
    wait_done(200, status);
    if (result_field(status) != RESULT_ABORTED) fail($sformatf("core reset gave RESULT %0d", result_field(status)));
    if (cycles_at_done != 32'd0) fail($sformatf("CYCLES reads %0d after ABORTED", cycles_at_done));
    write_register(ADDRESS_DONE_CLEAR, 32'h1, 1'b0);
    expect_cycles_held("DONE_CLEAR of ABORTED");
    $display("ctrl_tb: ABORTED after a saturated decode: CYCLES %0d", cycles_at_done);
    output_delay_extra = 0;
    pclk_cycles(20);
    run_decode(k10, RESULT_SUCCESS, PHASE_IDLE, 3'd0, 71);
    $display("ctrl_tb: SUCCESS after the abort: window %0d, CYCLES %0d", window, cycles_at_done);

    // Reset the APB side with a result held
    #($urandom_range(0, 5000));
    presetn = 1'b0;
    #($urandom_range(20, 3000));
    presetn = 1'b1;
    pclk_cycles(3);
    expect_cycles("presetn with a result held", data);
    if (data != 32'd0) fail($sformatf("CYCLES reads %0d after presetn", data));
    $display("ctrl_tb: presetn after a decode of CYCLES %0d: CYCLES %0d", cycles_at_done, data);
    write_parameters(k10, 1'b0);
    dispatch_steady = 1'b0;
    unit_delay_min = 2;
    unit_delay_max = 40;

    $display("ctrl_tb: refused accesses during a decode");
    write_parameters(k10, 1'b0);
    unit_delay_max = 400;
    write_register(ADDRESS_CTRL, 32'h001, 1'b0);
    write_register(ADDRESS_CTRL, 32'h101, 1'b1);
    expect_register(ADDRESS_CTRL, 32'h100, 32'hFFFF_FFFF);
    write_register(ADDRESS_CTRL, 32'h002, 1'b1);
    expect_register(ADDRESS_CTRL, 32'h000, 32'hFFFF_FFFF);
    write_register(ADDRESS_PARAM_K, 32'd5, 1'b1);
    expect_register(ADDRESS_PARAM_K, 32'd10, 32'hFFFF_FFFF);
    write_register(ADDRESS_CTRL, 32'h100, 1'b0);
    expect_register(ADDRESS_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_DONE);
    wait_done(20000, status);
    write_register(ADDRESS_CTRL, 32'h001, 1'b1);
    write_register(ADDRESS_CTRL, 32'h002, 1'b1);
    write_register(ADDRESS_PARAM_K, 32'd10, 1'b0);
    write_register(ADDRESS_DONE_CLEAR, 32'h1, 1'b0);
    unit_delay_max = 40;

    $display("ctrl_tb: short core reset during a decode");
    unit_delay_max = 400;
    write_register(ADDRESS_CTRL, 32'h101, 1'b0);
    pclk_cycles($urandom_range(5, 60));
    #($urandom_range(0, 5000));
    rst_n = 1'b0;
    #($urandom_range(20, 400));
    rst_n = 1'b1;
    wait_done(200, status);
    if (result_field(status) != RESULT_ABORTED) fail($sformatf("core reset gave RESULT %0d", result_field(status)));
    if (status & (STATUS_BUSY | STATUS_ORPHAN)) fail("BUSY or ORPHAN with ABORTED");
    expect_parameters(k10);
    expect_register(ADDRESS_CTRL, 32'h100, 32'hFFFF_FFFF);
    write_register(ADDRESS_DONE_CLEAR, 32'h1, 1'b0);
    pclk_cycles(50);
    if (phase != PHASE_IDLE) fail("core left IDLE after the reset");
    unit_delay_max = 40;
    run_decode(k10, RESULT_SUCCESS, PHASE_IDLE, 3'd0, 41);

    $display("ctrl_tb: core reset with no decode");
    rst_n = 1'b0;
    #($urandom_range(20, 400));
    rst_n = 1'b1;
    pclk_cycles(10);
    expect_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);
    expect_parameters(k10);

    $display("ctrl_tb: START during a held core reset, and a core reset before the acknowledge");
    rst_n = 1'b0;
    pclk_cycles(4);
    write_register(ADDRESS_CTRL, 32'h101, 1'b1);
    expect_register(ADDRESS_STATUS, STATUS_CORE_RESET, 32'hFFFF_FFFF);
    rst_n = 1'b1;
    pclk_cycles(8);
    started = decodes_started;
    fork
      write_register(ADDRESS_CTRL, 32'h101, 1'b0);
      begin
        @(posedge u_apb.start_request);
        #($urandom_range(0, 1500));
        rst_n = 1'b0;
        #($urandom_range(20, 300));
        rst_n = 1'b1;
      end
    join
    wait_done(200, status);
    if (result_field(status) != RESULT_ABORTED) fail($sformatf("core reset before the acknowledge gave RESULT %0d", result_field(status)));
    write_register(ADDRESS_DONE_CLEAR, 32'h1, 1'b0);
    pclk_cycles(30);
    if (phase != PHASE_IDLE) fail("a withdrawn request started a decode");
    run_decode(k10, RESULT_SUCCESS, PHASE_IDLE, 3'd0, 42);

    $display("ctrl_tb: APB reset during a decode");
    unit_delay_max = 300;
    write_register(ADDRESS_CTRL, 32'h101, 1'b0);
    pclk_cycles($urandom_range(5, 40));
    #($urandom_range(0, 5000));
    presetn = 1'b0;
    #($urandom_range(20, 3000));
    presetn = 1'b1;
    pclk_cycles(2);
    expect_register(ADDRESS_PARAM_K, 32'd0, 32'hFFFF_FFFF);
    expect_register(ADDRESS_CTRL, 32'd0, 32'hFFFF_FFFF);
    expect_cycles("presetn during a decode", data);
    read_status(status);
    if (!(status & STATUS_BUSY)) fail("BUSY low while an orphan decode runs");
    write_register(ADDRESS_CTRL, 32'h001, 1'b1);
    wait_done(20000, status);
    if (result_field(status) != RESULT_SUCCESS || !(status & STATUS_ORPHAN)) fail($sformatf("orphan decode: STATUS 0x%03x", status));
    if (irq) fail("irq without IRQ_ENABLE");
    write_register(ADDRESS_DONE_CLEAR, 32'h1, 1'b0);
    expect_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF);
    unit_delay_max = 40;
    write_parameters(k10, 1'b0);
    run_decode(k10, RESULT_SUCCESS, PHASE_IDLE, 3'd0, 43);

    // A core reset drops the decode or drain that an APB reset orphaned, and that must still end
    // with DONE and ABORTED
    $display("ctrl_tb: core reset during an orphan decode or drain");
    unit_delay_min = 400;
    unit_delay_max = 600;
    for (int trial = 0; trial < 12; trial++) begin
      bit drain;
      drain = trial % 2;
      write_parameters(k10, 1'b0);
      write_register(ADDRESS_CTRL, drain ? 32'h002 : 32'h001, 1'b0);
      pclk_cycles($urandom_range(5, 20));
      #($urandom_range(0, 4999));
      presetn = 1'b0;
      pclk_cycles(2);
      presetn = 1'b1;
      pclk_cycles(4);
      read_status(status);
      if (status != STATUS_BUSY) fail($sformatf("orphan %s %0d: STATUS 0x%03x after presetn", drain ? "drain" : "decode", trial, status));
      write_register(ADDRESS_CTRL, 32'h100, 1'b0);
      #($urandom_range(0, 4999));
      rst_n = 1'b0;
      #($urandom_range(200, 2000));
      rst_n = 1'b1;
      wait_done(20000, status);
      if (result_field(status) != RESULT_ABORTED || !(status & STATUS_ORPHAN)) fail($sformatf("orphan %s %0d: STATUS 0x%03x after the core reset", drain ? "drain" : "decode", trial, status));
      pclk_cycles(2);
      if (!irq) fail($sformatf("orphan %s %0d: no irq for the abort", drain ? "drain" : "decode", trial));
      write_register(ADDRESS_DONE_CLEAR, 32'h1, 1'b0);
      write_register(ADDRESS_CTRL, 32'h000, 1'b0);
      pclk_cycles(20);
      if (phase != PHASE_IDLE) fail($sformatf("orphan %s %0d: a decode runs after the abort", drain ? "drain" : "decode", trial));
    end
    unit_delay_min = 2;
    unit_delay_max = 40;
    write_parameters(k10, 1'b0);
    run_decode(k10, RESULT_SUCCESS, PHASE_IDLE, 3'd0, 44);

    $display("ctrl_tb: APB reset swept across the done handshake");
    for (int offset = 0; offset < 48; offset++) begin
      bit done_before;
      write_register(ADDRESS_CTRL, 32'h101, 1'b0);
      @(posedge done_request);
      #(offset * 400 + $urandom_range(0, 399));
      done_before = u_apb.done;
      presetn = 1'b0;
      #($urandom_range(20, 600));
      presetn = 1'b1;
      rises = done_rises;
      pclk_cycles(20);
      if (phase != PHASE_IDLE) fail($sformatf("sweep %0d: core still in %s", offset, phase.name()));
      read_status(status);
      expect_cycles($sformatf("sweep %0d after presetn", offset), data);
      if (done_before && (status & STATUS_DONE)) fail($sformatf("sweep %0d: a reported result was reported again", offset));
      if (!done_before && (status & (STATUS_DONE | STATUS_ORPHAN)) != (STATUS_DONE | STATUS_ORPHAN)) fail($sformatf("sweep %0d: the result was lost, STATUS 0x%03x", offset, status));
      write_register(ADDRESS_DONE_CLEAR, 32'h1, 1'b0);
      write_parameters(k10, 1'b0);
      run_decode(k10, RESULT_SUCCESS, PHASE_IDLE, 3'd0, 50 + offset);
    end

    $display("ctrl_tb: core reset swept across the start handshake");
    for (int offset = 0; offset < 24; offset++) begin
      fork
        write_register(ADDRESS_CTRL, 32'h101, 1'b0);
        begin
          @(posedge u_apb.start_request);
          #(offset * 300 + $urandom_range(0, 299));
          rst_n = 1'b0;
          #($urandom_range(20, 300));
          rst_n = 1'b1;
        end
      join
      wait_done(20000, status);
      if (result_field(status) != RESULT_ABORTED) fail($sformatf("start sweep %0d: RESULT %0d", offset, result_field(status)));
      write_register(ADDRESS_DONE_CLEAR, 32'h1, 1'b0);
      pclk_cycles(20);
      if (phase != PHASE_IDLE) fail($sformatf("start sweep %0d: a decode runs after the abort", offset));
      run_decode(k10, RESULT_SUCCESS, PHASE_IDLE, 3'd0, 100 + offset);
    end

    $display("ctrl_tb: APB reset swept across the start handshake, with a START right after it");
    orphan_cases = 0;
    refused_cases = 0;
    for (int offset = 0; offset < 24; offset++) begin
      int accepts_before;
      int accepts_at_reset;
      bit old_taken;
      bit error;
      logic [31:0] unused;
      write_parameters(k10, 1'b0);
      accepts_before = core_accepts;
      fork
        write_register(ADDRESS_CTRL, 32'h001, 1'b0);
        begin
          @(posedge u_apb.start_request);
          #(offset * 250 + $urandom_range(0, 249));
          presetn = 1'b0;
          #1000;
          accepts_at_reset = core_accepts;
          #($urandom_range(20, 600));
          presetn = 1'b1;
        end
      join
      old_taken = accepts_at_reset != accepts_before;
      orphan_cases += int'(old_taken);
      wait (!apb_reset);
      apb_access(1'b1, ADDRESS_CTRL, 32'h001, unused, error);
      refused_cases += int'(error);
      if (old_taken) begin
        wait_done(20000, status);
        if ((status & (STATUS_DONE | STATUS_ORPHAN)) != (STATUS_DONE | STATUS_ORPHAN) || result_field(status) != RESULT_SUCCESS) fail($sformatf("start reset sweep %0d: orphan STATUS 0x%03x", offset, status));
        write_register(ADDRESS_DONE_CLEAR, 32'h1, 1'b0);
      end
      if (!error) begin
        wait_done(20000, status);
        if ((status & STATUS_ORPHAN) || result_field(status) != RESULT_PARAMETER) fail($sformatf("start reset sweep %0d: new START gave STATUS 0x%03x", offset, status));
        write_register(ADDRESS_DONE_CLEAR, 32'h1, 1'b0);
      end
      else if (!old_taken) begin
        fail($sformatf("start reset sweep %0d: START refused with no decode running", offset));
      end
      pclk_cycles(30);
      read_status(status);
      if ((status & 32'h38F) != 32'h0 || phase != PHASE_IDLE) fail($sformatf("start reset sweep %0d: STATUS 0x%03x, phase %s at the end", offset, status, phase.name()));
      if (core_accepts != accepts_at_reset + (error ? 0 : 1)) fail($sformatf("start reset sweep %0d: %0d decodes started after the reset", offset, core_accepts - accepts_at_reset));
    end

    $display("ctrl_tb: %0d of 24 requests taken before the APB reset, %0d STARTs after it refused", orphan_cases, refused_cases);

    $display("ctrl_tb: DONE_CLEAR before, in and after the cycle in which DONE rises");
    write_parameters(k10, 1'b0);
    for (int offset = -1; offset <= 1; offset++) begin
      clear_at_done(offset, 60 + offset);
    end
    if (clear_aims != 3) fail($sformatf("%0d of 3 DONE_CLEAR writes reached their cycle", clear_aims));

    if (core_reset_short != 0) fail("CORE_RESET was high for a single pclk cycle");
    $display("ctrl_tb: CYCLES read at %0d DONEs (%0d saturated, %0d ABORTED) and %0d times more, %0d windows measured, %0d over %0d cycles",
             cycles_done_checks, cycles_saturated_checks, cycles_aborted_checks, cycles_reads - cycles_done_checks, windows, windows_saturated, CYCLES_LIMIT);
    if (cycles_saturated_checks == 0) fail("no saturated CYCLES was read");
    for (int result = 0; result <= 6; result++) begin
      if (!results_checked[result]) fail($sformatf("CYCLES was not read after RESULT %0d", result));
    end
    pclk_cycles(4);
    if (errors == 0) begin
      $display("ctrl_tb: PASS (%0d decodes started)", decodes_started);
    end
    else begin
      $display("ctrl_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(400_000_000);
    $display("ctrl_tb: FAIL, watchdog");
    $finish;
  end

endmodule
