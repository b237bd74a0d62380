// Decoder top-level testbench

module rq_decoder_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Vector layout
  localparam int VECTOR_WORDS = 40000;
  localparam int HEADER_WORDS = 25;
  localparam int INPUT_RECORD_WORDS = 17;
  localparam int OUTPUT_RECORD_WORDS = 16;
  localparam int MAX_INPUT_RECORDS = 1100;
  localparam logic [31:0] VECTOR_MAGIC = 32'h52514431;

  localparam int HEAD_K = 1;
  localparam int HEAD_KPRIME = 2;
  localparam int HEAD_J = 3;
  localparam int HEAD_S = 4;
  localparam int HEAD_H = 5;
  localparam int HEAD_W = 6;
  localparam int HEAD_P = 7;
  localparam int HEAD_INPUTS = 8;
  localparam int HEAD_RESULT = 9;
  localparam int HEAD_U = 10;
  localparam int HEAD_STORED = 11;
  localparam int HEAD_DROPPED = 12;
  localparam int HEAD_MULADDS = 13;
  localparam int HEAD_SIGNATURE = 14;
  localparam int HEAD_MIDEND = 15;
  localparam int HEAD_OUTPUTS = 16;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_DONE_CLEAR = 12'h00C;
  localparam logic [11:0] REG_PARAM_K = 12'h010;
  localparam logic [11:0] REG_PARAM_KPRIME = 12'h014;
  localparam logic [11:0] REG_PARAM_J = 12'h018;
  localparam logic [11:0] REG_PARAM_S = 12'h01C;
  localparam logic [11:0] REG_PARAM_H = 12'h020;
  localparam logic [11:0] REG_PARAM_W = 12'h024;
  localparam logic [11:0] REG_PARAM_P = 12'h028;
  localparam logic [11:0] REG_RX_STORED = 12'h040;
  localparam logic [11:0] REG_RX_DROPPED = 12'h044;
  localparam logic [11:0] REG_INACTIVE = 12'h048;
  localparam logic [11:0] REG_MULADDS = 12'h04C;
  localparam logic [11:0] REG_PIVOT_SIGNATURE = 12'h050;
  localparam logic [11:0] REG_CYCLES = 12'h054;

  localparam logic [31:0] CTRL_START = 32'h0000_0001;
  localparam logic [31:0] CTRL_DRAIN = 32'h0000_0002;
  localparam logic [31:0] CTRL_IRQ_ENABLE = 32'h0000_0100;

  localparam logic [31:0] STATUS_BUSY = 32'h0000_0001;
  localparam logic [31:0] STATUS_DONE = 32'h0000_0002;
  localparam logic [31:0] STATUS_ORPHAN = 32'h0000_0080;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h0000_0100;
  localparam logic [31:0] STATUS_START_PENDING = 32'h0000_0200;
  localparam logic [31:0] STATUS_NAMED = 32'h0000_03F3;

  localparam int RESULT_SUCCESS = 0;
  localparam int RESULT_PARAMETER = 1;
  localparam int RESULT_INACTIVE = 2;
  localparam int RESULT_RANK = 3;
  localparam int RESULT_LIST = 4;
  localparam int RESULT_ABORTED = 5;
  localparam int RESULT_DRAINED = 6;

  localparam int MAX_ERRORS = 40;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         s_axis_tvalid = 0;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [23:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 0;
  logic [255:0] m_axis_tdata;
  logic [23:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         psel = 0;
  logic         penable = 0;
  logic         pwrite = 0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  rq_decoder dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  logic checks_enabled = 0;
  int   port_violations;

  rq_decoder_port_checker u_checker (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pready        (pready),
    .pslverr       (pslverr),
    .prdata        (prdata),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_out      (scan_out),
    .enable        (checks_enabled),
    .violations    (port_violations)
  );

  // Run settings
  string test_name;
  real   clk_period_ns = 0.833;
  real   clk_high_ns = 0.0;
  real   clk_low_ns = 0.0;
  real   pclk_phase_ns = 0.0;
  real   watchdog_us = 0.0;
  int    seed = 0;
  bit    clocks_configured = 0;
  int    errors = 0;
  int    num_engines = 0;
  longint clk_cycle = 0;

  // Decode awaiting its CYCLES read
  bit      decode_open = 0;
  bit      decode_in_bounds = 0;
  longint  decode_start_edge = 0;
  int      decode_core_resets = 0;
  int      decode_apb_resets = 0;
  int      setup_core_resets = 0;
  int      setup_apb_resets = 0;
  bit      setup_resets_high = 0;
  longint  ctrl_write_edge = 0;
  bit      ctrl_irq_enable = 0;
  int      decodes_started = 0;
  int      cycles_bounded_irq = 0;
  int      cycles_bounded_reads = 0;
  int      cycles_aborted = 0;
  int      cycles_unbounded = 0;
  int      cycles_reset = 0;

  // Vectors, two slots
  logic [31:0] vectors [2*VECTOR_WORDS];
  logic [31:0] load_buffer [VECTOR_WORDS];
  string       slot_name [2];

  // Error reporting
  task automatic finish_bench();
    int total;
    $display("%s: CYCLES checked on %0d of %0d decodes", test_name,
             cycles_bounded_irq + cycles_bounded_reads + cycles_aborted + cycles_unbounded + cycles_reset, decodes_started);
    $display("%s: CYCLES in bounds %0d at the irq edge and %0d between STATUS reads, %0d ABORTED at 0, %0d not bounded",
             test_name, cycles_bounded_irq, cycles_bounded_reads, cycles_aborted, cycles_unbounded);
    $display("%s: CYCLES at 0 on %0d decodes whose result a reset took before it was read", test_name, cycles_reset);
    total = errors + port_violations;
    $display("%s: %0d errors, %0d port violations at %0.3f ns", test_name, errors, port_violations, $realtime);
    if (total == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  always @(errors or port_violations) begin
    if (errors + port_violations >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  end

  task automatic step(input string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endtask

  // Clocks
  initial begin
    clk = 1'b0;
    wait (clocks_configured);
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    wait (clocks_configured);
    #(pclk_phase_ns);
    forever begin
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
      #2.5;
    end
  end

  initial begin
    clk_cycle = 0;
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  // Watchdog
  initial begin
    wait (clocks_configured);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.1f us", watchdog_us));
    finish_bench();
  end

  // Vector access
  function automatic int unsigned head(input int slot, input int index);
    return vectors[slot*VECTOR_WORDS + index];
  endfunction

  function automatic int input_base(input int slot, input int record);
    return slot*VECTOR_WORDS + HEADER_WORDS + record*INPUT_RECORD_WORDS;
  endfunction

  function automatic int output_base(input int slot, input int esi);
    return slot*VECTOR_WORDS + HEADER_WORDS + head(slot, HEAD_INPUTS)*INPUT_RECORD_WORDS + esi*OUTPUT_RECORD_WORDS;
  endfunction

  function automatic logic [255:0] input_beat_data(input int slot, input int record, input int beat);
    logic [255:0] data;
    int base;
    base = input_base(slot, record) + 1 + 8*beat;
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = vectors[base + i];
    end
    return data;
  endfunction

  function automatic logic [255:0] output_beat_data(input int slot, input int esi, input int beat);
    logic [255:0] data;
    int base;
    base = output_base(slot, esi) + 8*beat;
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = vectors[base + i];
    end
    return data;
  endfunction

  // Complete sub-symbols of a case's input
  function automatic int complete_inputs(input int slot);
    return int'(head(slot, HEAD_INPUTS)) - (head(slot, HEAD_MIDEND) != 0 ? 1 : 0);
  endfunction

  function automatic logic [255:0] random_word256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // Input stream source
  int      in_slot = 0;
  int      in_record = 0;
  int      in_beat = 0;
  int      in_end_record = 0;
  bit      in_end_half = 0;
  bit      in_active = 0;
  bit      in_offered = 0;
  bit      in_offered_last = 0;
  bit      in_accept_allowed = 0;
  int      in_gap_pct = 0;
  int      in_burst_pct = 0;
  int      in_hold = 0;
  int      in_split_pause = 0;
  int      in_beats_taken = 0;
  bit      in_tlast_taken = 0;
  bit      in_block_ended = 0;
  longint  in_last_cycle = 0;

  task automatic drive_input_idle();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= random_word256();
    s_axis_tuser <= 24'($urandom);
    s_axis_tlast <= 1'($urandom);
  endtask

  task automatic drive_input_beat();
    bit last;
    last = (in_record == in_end_record) && (in_beat == 1 || in_end_half);
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= input_beat_data(in_slot, in_record, in_beat);
    s_axis_tuser <= in_beat == 0 ? 24'(vectors[input_base(in_slot, in_record)]) : 24'($urandom);
    s_axis_tlast <= last;
    in_offered = 1'b1;
    in_offered_last = last;
  endtask

  function automatic bit input_gap();
    if (in_hold > 0) begin
      in_hold--;
      return 1'b1;
    end
    if (in_burst_pct > 0 && $urandom_range(0, 999) < in_burst_pct) begin
      in_hold = $urandom_range(20, 120);
      return 1'b1;
    end
    return in_gap_pct > 0 && $urandom_range(0, 99) < in_gap_pct;
  endfunction

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (!in_accept_allowed) begin
        fail($sformatf("input beat taken with no block open (record %0d beat %0d of %s)", in_record, in_beat,
                       slot_name[in_slot]));
      end
      in_beats_taken++;
      in_last_cycle = clk_cycle;
      in_offered = 1'b0;
      if (in_offered_last) begin
        in_active = 1'b0;
        in_tlast_taken = 1'b1;
        in_block_ended = 1'b1;
        in_accept_allowed = 1'b0;
      end
      else if (in_beat == 0) begin
        in_beat = 1;
        if (in_split_pause > 0) begin
          in_hold = $urandom_range(1, in_split_pause);
        end
      end
      else begin
        in_beat = 0;
        in_record++;
      end
    end

    if (in_active && !in_offered && !input_gap()) begin
      drive_input_beat();
    end
    else if (!in_offered) begin
      drive_input_idle();
    end
  end

  // Output stream sink
  int      out_slot = 0;
  int      out_esi = 0;
  int      out_beat = 0;
  int      out_beats_left = 0;
  int      out_beats_taken = 0;
  int      out_ready_pct = 0;
  int      out_burst_pct = 0;
  int      out_hold = 0;
  bit      out_hold_low = 0;
  bit      out_prev_stalled = 0;
  logic [255:0] out_prev_data = '0;
  logic [23:0]  out_prev_user = '0;
  logic         out_prev_last = 0;
  bit      core_reset_seen = 0;
  longint  out_last_cycle = 0;
  realtime out_last_time = 0.0;
  int      out_mismatches = 0;

  task automatic check_output_beat();
    logic [255:0] expected;
    bit           last;
    if (out_beats_left == 0) begin
      fail($sformatf("unexpected output beat: ESI %0d, tlast %0b", m_axis_tuser, m_axis_tlast));
      return;
    end
    expected = output_beat_data(out_slot, out_esi, out_beat);
    last = (out_beats_left == 1);
    if (m_axis_tdata !== expected || m_axis_tuser !== 24'(out_esi) || m_axis_tlast !== last) begin
      out_mismatches++;
      if (out_mismatches <= 8) begin
        fail($sformatf("%s output ESI %0d beat %0d: got tuser %0d tlast %0b data %h, expected tuser %0d tlast %0b data %h",
                       slot_name[out_slot], out_esi, out_beat, m_axis_tuser, m_axis_tlast, m_axis_tdata, out_esi, last,
                       expected));
      end
      else begin
        errors++;
      end
    end
    out_beats_taken++;
    out_beats_left--;
    out_last_cycle = clk_cycle;
    out_last_time = $realtime;
    if (out_beat == 0) begin
      out_beat = 1;
    end
    else begin
      out_beat = 0;
      out_esi++;
    end
  endtask

  function automatic bit output_ready();
    if (out_hold_low) begin
      return 1'b0;
    end
    if (out_hold > 0) begin
      out_hold--;
      return 1'b0;
    end
    if (out_burst_pct > 0 && $urandom_range(0, 999) < out_burst_pct) begin
      out_hold = $urandom_range(20, 150);
      return 1'b0;
    end
    return $urandom_range(0, 99) < out_ready_pct;
  endfunction

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      check_output_beat();
    end

    if (out_prev_stalled && rst_n && !core_reset_seen) begin
      if (!m_axis_tvalid) begin
        fail("m_axis_tvalid fell before its beat was taken");
      end
      else if (m_axis_tdata !== out_prev_data || m_axis_tuser !== out_prev_user || m_axis_tlast !== out_prev_last) begin
        fail("m_axis beat changed before it was taken");
      end
    end
    out_prev_stalled = m_axis_tvalid && !m_axis_tready;
    out_prev_data = m_axis_tdata;
    out_prev_user = m_axis_tuser;
    out_prev_last = m_axis_tlast;
    core_reset_seen = 1'b0;

    m_axis_tready <= output_ready();
  end

  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
  end

  realtime start_time = 0.0;

  // irq after each pclk edge, numbered from 1
  longint pclk_edges = 0;
  bit     irq_after_edge [64];
  bit     irq_before = 0;
  longint irq_rise_edge = 0;

  always @(posedge pclk) begin
    #0.5;
    pclk_edges++;
    irq_after_edge[pclk_edges % 64] = irq;
    if (irq === 1'b1 && irq_before !== 1'b1) begin
      irq_rise_edge = pclk_edges;
    end
    irq_before = irq;
  end

  // Resets seen by the decode windows
  localparam longint PCLK_PERIOD_PS = 5000;
  longint  clk_period_ps = 833;
  int      core_resets = 0;
  int      apb_resets = 0;
  realtime presetn_rise_time = 0.0;
  logic [31:0] cycles_held = '0;

  always @(negedge rst_n) begin
    core_resets++;
  end

  // Clear the bench's copy of CYCLES with the registers
  always @(negedge presetn) begin
    apb_resets++;
    cycles_held = '0;
  end

  always @(posedge presetn) begin
    presetn_rise_time = $realtime;
  end

  // APB master: one process runs the accesses that the tasks below request
  bit          apb_in_use = 0;
  int          apb_requests = 0;
  int          apb_completed = 0;
  bit          apb_write = 0;
  logic [11:0] apb_address = '0;
  logic [31:0] apb_wdata = '0;
  int          apb_max_wait = 0;
  int          apb_repeat = 0;
  int          apb_waited = 0;
  int          apb_phase = 0;
  logic [31:0] apb_rdata = '0;
  logic [31:0] apb_rdata_any = '0;
  logic [31:0] apb_rdata_each [16];
  int          apb_beat = 0;
  bit          apb_slverr = 0;
  bit          apb_ok = 0;
  longint      apb_done_edge = 0;
  longint      done_read_edge = 0;
  longint      not_done_read_edge = 0;

  task automatic apb_idle();
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'($urandom);
    paddr <= 12'($urandom);
    pwdata <= $urandom;
  endtask

  task automatic apb_setup();
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= apb_write;
    paddr <= apb_address;
    pwdata <= apb_write ? apb_wdata : $urandom;
    apb_phase = 1;
    setup_core_resets = core_resets;
    setup_apb_resets = apb_resets;
    setup_resets_high = rst_n && presetn;
  endtask

  // Note each CTRL write, and open a decode on an accepted START or DRAIN. The bounds on CYCLES
  // cover it only if no reset falls from the write's setup phase on and presetn rose three pclk
  // cycles or more before the write ends.
  task automatic note_ctrl_write();
    ctrl_write_edge = apb_done_edge;
    ctrl_irq_enable = apb_wdata[8];
    if (apb_slverr || !(apb_wdata[0] ^ apb_wdata[1])) begin
      return;
    end
    if (decode_open) begin
      fail("bench: a decode started before CYCLES of the one before was read");
    end
    decode_open = 1'b1;
    decodes_started++;
    decode_start_edge = apb_done_edge;
    decode_core_resets = setup_core_resets;
    decode_apb_resets = setup_apb_resets;
    decode_in_bounds = setup_resets_high && rst_n && presetn
                       && $realtime - presetn_rise_time >= 3.0 * real'(PCLK_PERIOD_PS) / 1000.0;
  endtask

  always @(posedge pclk) begin
    if (apb_phase == 1) begin
      penable <= 1'b1;
      apb_waited = 0;
      apb_phase = 2;
    end
    else if (apb_phase == 2) begin
      if (pready === 1'b1 || apb_waited >= apb_max_wait) begin
        apb_ok = (pready === 1'b1);
        apb_done_edge = pclk_edges + 1;
        apb_rdata = prdata;
        apb_rdata_any = apb_rdata_any | prdata;
        apb_rdata_each[apb_beat % 16] = prdata;
        apb_beat++;
        apb_slverr = pslverr;
        if (apb_ok && apb_write && apb_address[11:2] == REG_CTRL[11:2]) begin
          note_ctrl_write();
        end
        apb_repeat--;
        if (apb_ok && apb_repeat > 0) begin
          apb_setup();
        end
        else begin
          apb_idle();
          apb_phase = 0;
          apb_completed++;
        end
      end
      else begin
        apb_waited++;
      end
    end
    else if (apb_requests != apb_completed) begin
      apb_setup();
    end
  end

  // Test sequences; class methods compile as separate routines instead of being inlined at every call
  class Bench;

    static task load_case(input int slot, input string name);
      string path;
      int    file;
      int    words;
      int    k;
      int    inputs;
      int    outputs;
      path = {"tests/cases/", name, ".hex"};
      file = $fopen(path, "r");
      if (file == 0) begin
        fail({"vector file missing: ", path});
        finish_bench();
      end
      $fclose(file);
      for (int i = 0; i < VECTOR_WORDS; i++) begin
        load_buffer[i] = 32'h0;
      end
      $readmemh(path, load_buffer);
      if (load_buffer[0] !== VECTOR_MAGIC) begin
        fail($sformatf("%s: bad magic word %h", path, load_buffer[0]));
        finish_bench();
      end
      k = load_buffer[HEAD_K];
      inputs = load_buffer[HEAD_INPUTS];
      outputs = load_buffer[HEAD_OUTPUTS];
      words = HEADER_WORDS + inputs*INPUT_RECORD_WORDS + outputs*OUTPUT_RECORD_WORDS;
      if (load_buffer[HEAD_RESULT] == RESULT_PARAMETER
          && (load_buffer[HEAD_STORED] != 0 || load_buffer[HEAD_DROPPED] != inputs - (load_buffer[HEAD_MIDEND] != 0))) begin
        fail($sformatf("%s: a PARAMETER vector must count every drained sub-symbol as dropped", path));
      end
      if (inputs < 1 || inputs > MAX_INPUT_RECORDS || k < 1 || k > 1024 || words > VECTOR_WORDS
          || (outputs != 0 && outputs != k) || load_buffer[HEAD_RESULT] > 6) begin
        fail($sformatf("%s: header out of range (K %0d, inputs %0d, outputs %0d)", path, k, inputs, outputs));
        finish_bench();
      end
      for (int i = 0; i < VECTOR_WORDS; i++) begin
        vectors[slot*VECTOR_WORDS + i] = load_buffer[i];
      end
      slot_name[slot] = name;
      step($sformatf("loaded %s: K %0d K' %0d S %0d H %0d W %0d P %0d, %0d inputs, result %0d, u %0d, %0d multiply-adds",
                     name, k, head(slot, HEAD_KPRIME), head(slot, HEAD_S), head(slot, HEAD_H), head(slot, HEAD_W),
                     head(slot, HEAD_P), inputs, head(slot, HEAD_RESULT), head(slot, HEAD_U), head(slot, HEAD_MULADDS)));
    endtask

    // Start a stream now, with its first beat on offer before the next edge
    static task input_start_now(input int slot, input int first_record, input int end_record, input bit end_half,
                                input int gap_pct, input int burst_pct);
      in_slot = slot;
      in_record = first_record;
      in_beat = 0;
      in_end_record = end_record;
      in_end_half = end_half;
      in_gap_pct = gap_pct;
      in_burst_pct = burst_pct;
      in_hold = 0;
      in_beats_taken = 0;
      in_tlast_taken = 1'b0;
      in_active = 1'b1;
      drive_input_beat();
    endtask

    static task input_start(input int slot, input int first_record, input int end_record, input bit end_half,
                            input int gap_pct, input int burst_pct);
      @(negedge clk);
      input_start_now(slot, first_record, end_record, end_half, gap_pct, burst_pct);
    endtask

    static task input_start_case(input int slot, input int gap_pct, input int burst_pct);
      input_start(slot, 0, head(slot, HEAD_INPUTS) - 1, head(slot, HEAD_MIDEND) != 0, gap_pct, burst_pct);
    endtask

    // Stop the source, as a source that restarts its stream after a reset does
    static task input_stop();
      @(negedge clk);
      in_active = 1'b0;
      in_offered = 1'b0;
      drive_input_idle();
    endtask

    static task output_expect(input int slot, input int ready_pct, input int burst_pct);
      @(negedge clk);
      out_slot = slot;
      out_esi = 0;
      out_beat = 0;
      out_beats_left = 2*head(slot, HEAD_OUTPUTS);
      out_beats_taken = 0;
      out_ready_pct = ready_pct;
      out_burst_pct = burst_pct;
      out_hold = 0;
      out_hold_low = 1'b0;
    endtask

    // Core reset, with the bench's view of the streams
    static task core_reset_assert();
      rst_n = 1'b0;
      in_accept_allowed = 1'b0;
      out_beats_left = 0;
    endtask

    static task core_reset_pulse(input real width_ns);
      core_reset_assert();
      #(width_ns);
      rst_n = 1'b1;
    endtask

    // One access, or several back to back; start_now puts the setup phase before the next edge
    static task apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input int max_wait, input bit start_now, input int count);
      int ticket;
      if (apb_in_use) begin
        fail("bench: overlapping APB accesses");
      end
      apb_in_use = 1'b1;
      apb_write = write;
      apb_address = address;
      apb_wdata = data;
      apb_max_wait = max_wait;
      apb_repeat = count;
      apb_rdata_any = 32'h0;
      apb_beat = 0;
      apb_requests++;
      ticket = apb_requests;
      if (start_now) begin
        apb_setup();
      end
      wait (apb_completed == ticket);
      apb_in_use = 1'b0;
      if (!apb_ok && max_wait == 0) begin
        fail($sformatf("APB %s of %h: pready low in the access phase", write ? "write" : "read", address));
      end
    endtask

    static task apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input int max_wait, input bit start_now);
      apb_access(write, address, data, max_wait, start_now, 1);
    endtask

    static task reg_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
      apb_transfer(1'b1, address, data, 0, 1'b0);
      if (apb_ok && apb_slverr !== expect_error) begin
        fail($sformatf("write of %h to %h: pslverr %0b, expected %0b", data, address, apb_slverr, expect_error));
      end
    endtask

    static task reg_read(input logic [11:0] address, output logic [31:0] data);
      apb_transfer(1'b0, address, 32'h0, 0, 1'b0);
      if (apb_ok && apb_slverr !== 1'b0) begin
        fail($sformatf("read of %h: pslverr set", address));
      end
      data = apb_rdata;
    endtask

    static task reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] value;
      reg_read(address, value);
      if (value !== expected) begin
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
      end
    endtask

    static function int status_result(input logic [31:0] status);
      return int'(status[6:4]);
    endfunction

    // Read STATUS and check the rules that hold in every read
    static task read_status(output logic [31:0] status);
      reg_read(REG_STATUS, status);
      if ((status & STATUS_DONE) != 0) begin
        done_read_edge = apb_done_edge;
      end
      else begin
        not_done_read_edge = apb_done_edge;
      end
      if ((status & ~STATUS_NAMED) != 0) begin
        fail($sformatf("STATUS %h has bits set that are not named", status));
      end
      if ((status & STATUS_BUSY) != 0 && (status & STATUS_DONE) != 0) begin
        fail($sformatf("STATUS %h has BUSY and DONE together", status));
      end
      if ((status & STATUS_DONE) != 0 && decode_open) begin
        check_cycles(status);
      end
    endtask

    // Read CYCLES at the first DONE of a decode. ABORTED must read 0, a decode that the bounds cover must
    // lie within them, and any other decode is only counted.
    static task check_cycles(input logic [31:0] status);
      logic [31:0] cycles;
      longint      first_edge;
      longint      last_edge;
      longint      low_ps;
      longint      high_ps;
      bit          exact;
      string       how;
      decode_open = 1'b0;
      reg_read(REG_CYCLES, cycles);
      cycles_held = cycles;
      if (status_result(status) == RESULT_ABORTED) begin
        cycles_aborted++;
        if (cycles !== 32'h0) begin
          fail($sformatf("CYCLES reads %0d with the result ABORTED, expected 0", cycles));
        end
        return;
      end
      if (!decode_in_bounds || core_resets != decode_core_resets || apb_resets != decode_apb_resets
          || (status & STATUS_ORPHAN) != 0) begin
        cycles_unbounded++;
        step($sformatf("CYCLES %0d, not bounded, as a reset came during the decode or too soon before it", cycles));
        return;
      end

      // Bound DONE's edge by the STATUS reads around it. A read that ends up to two edges after DONE rose
      // may still show it low.
      first_edge = not_done_read_edge - 2;
      if (first_edge < decode_start_edge) begin
        first_edge = decode_start_edge;
      end
      last_edge = done_read_edge;

      // Take DONE's edge from irq, one edge later, if IRQ_ENABLE was last written two edges before that
      exact = ctrl_irq_enable && ctrl_write_edge <= irq_rise_edge - 2 && irq_rise_edge - 1 >= first_edge
              && irq_rise_edge - 1 <= last_edge;
      if (exact) begin
        first_edge = irq_rise_edge - 1;
        last_edge = first_edge;
        cycles_bounded_irq++;
        how = "at the irq edge";
      end
      else begin
        cycles_bounded_reads++;
        how = "between STATUS reads";
      end

      // Check W - 4 Tp - 3 Tc <= CYCLES Tc < W - 3 Tp - 2 Tc in picoseconds
      low_ps = (first_edge - decode_start_edge - 4) * PCLK_PERIOD_PS - 3 * clk_period_ps;
      high_ps = (last_edge - decode_start_edge - 3) * PCLK_PERIOD_PS - 2 * clk_period_ps;
      step($sformatf("CYCLES %0d, W %0d to %0d pclk cycles %s", cycles, first_edge - decode_start_edge,
                     last_edge - decode_start_edge, how));
      if (longint'(cycles) * clk_period_ps < low_ps || longint'(cycles) * clk_period_ps >= high_ps) begin
        fail($sformatf("CYCLES reads %0d, outside %0.2f to below %0.2f clk cycles for W of %0d to %0d pclk cycles (%s)",
                       cycles, real'(low_ps) / real'(clk_period_ps), real'(high_ps) / real'(clk_period_ps),
                       first_edge - decode_start_edge, last_edge - decode_start_edge, how));
      end
    endtask

    // Expect CYCLES at 0 after presetn, unless the STATUS read after it shows that a result arrived
    static task expect_cycles_reset(input string what);
      logic [31:0] cycles;
      logic [31:0] status;
      reg_read(REG_CYCLES, cycles);
      read_status(status);
      if ((status & STATUS_DONE) != 0) begin
        step($sformatf("%s: CYCLES %0d, read as the result arrived, so not held to 0", what, cycles));
      end
      else if (cycles !== 32'h0) begin
        fail($sformatf("%s: CYCLES reads %0d, expected 0", what, cycles));
      end
      else begin
        step($sformatf("%s: CYCLES 0", what));
      end
    endtask

    // Close a decode whose result a reset took before the bench read it
    static task cycles_lost(input string what);
      if (!decode_open) begin
        fail($sformatf("bench: %s with no decode open", what));
      end
      decode_open = 1'b0;
      cycles_reset++;
      reg_expect(REG_CYCLES, 0, {"CYCLES after ", what});
    endtask

    // irq as sampled after a pclk edge; edges older than the history read as X
    static function logic irq_at(input longint edge_number);
      if (edge_number < 1 || edge_number > pclk_edges || pclk_edges - edge_number >= 60) begin
        return 1'bx;
      end
      return irq_after_edge[edge_number % 64];
    endfunction

    // irq keeps its value at the edge that ends a write's access phase and takes the new one an edge later
    static task check_irq_step(input longint edge_number, input bit old_irq, input bit new_irq, input string what);
      wait (pclk_edges >= edge_number + 1);
      if (irq_at(edge_number) !== old_irq || irq_at(edge_number + 1) !== new_irq) begin
        fail($sformatf("%s: irq is %b after the write's edge and %b one pclk cycle later, expected %b then %b", what,
                       irq_at(edge_number), irq_at(edge_number + 1), old_irq, new_irq));
      end
    endtask

    // irq keeps its value up to the write's setup edge and has the new one an edge after the write
    static task check_irq_bounds(input longint edge_number, input bit old_irq, input bit new_irq, input string what);
      wait (pclk_edges >= edge_number + 1);
      if (irq_at(edge_number - 1) !== old_irq || irq_at(edge_number + 1) !== new_irq) begin
        fail($sformatf("%s: irq is %b after the setup edge and %b one pclk cycle after the write, expected %b then %b",
                       what, irq_at(edge_number - 1), irq_at(edge_number + 1), old_irq, new_irq));
      end
    endtask

    static task read_engines();
      logic [31:0] id;
      reg_read(REG_ID, id);
      num_engines = int'(id[3:0]);
      if (id[31:4] !== 28'h5251440 || num_engines < 2 || num_engines > 4) begin
        fail($sformatf("ID reads %h", id));
        num_engines = 4;
      end
    endtask

    // Decode steps
    static task write_params(input int slot);
      reg_write(REG_PARAM_K, head(slot, HEAD_K));
      reg_write(REG_PARAM_KPRIME, head(slot, HEAD_KPRIME));
      reg_write(REG_PARAM_J, head(slot, HEAD_J));
      reg_write(REG_PARAM_S, head(slot, HEAD_S));
      reg_write(REG_PARAM_H, head(slot, HEAD_H));
      reg_write(REG_PARAM_W, head(slot, HEAD_W));
      reg_write(REG_PARAM_P, head(slot, HEAD_P));
    endtask

    static task write_start(input bit irq_enable);
      reg_write(REG_CTRL, CTRL_START | (irq_enable ? CTRL_IRQ_ENABLE : 0));
      start_time = $realtime;
      in_accept_allowed = 1'b1;
      in_block_ended = 1'b0;
    endtask

    static task write_drain(input bit irq_enable);
      reg_write(REG_CTRL, CTRL_DRAIN | (irq_enable ? CTRL_IRQ_ENABLE : 0));
      start_time = $realtime;
      in_accept_allowed = 1'b1;
      in_block_ended = 1'b0;
    endtask

    static function longint decode_timeout_cycles(input int slot);
      return 20000 + 2*longint'(head(slot, HEAD_MULADDS)) + 40*longint'(head(slot, HEAD_INPUTS) + head(slot, HEAD_K));
    endfunction

    // Poll STATUS until DONE; a decode must show BUSY or START_PENDING until then
    static task wait_done(input longint timeout_cycles, output logic [31:0] status, input bit orphan_running = 1'b0);
      realtime deadline;
      deadline = $realtime + real'(timeout_cycles) * clk_period_ns;
      forever begin
        read_status(status);
        if ((status & STATUS_DONE) != 0) begin
          break;
        end
        if (orphan_running && (status & STATUS_ORPHAN) != 0) begin
          fail($sformatf("STATUS %h: ORPHAN set while the orphaned decode is still BUSY", status));
          orphan_running = 1'b0;
        end
        if ((status & (STATUS_BUSY | STATUS_START_PENDING)) == 0) begin
          fail($sformatf("STATUS %h: neither BUSY, START_PENDING nor DONE while a decode is expected", status));
          break;
        end
        if ($realtime > deadline) begin
          fail($sformatf("no DONE after %0d clk cycles, STATUS %h", timeout_cycles, status));
          break;
        end
        repeat (6) @(posedge pclk);
      end
    endtask

    // RX counts for every result, INACTIVE and MULADDS for SUCCESS and RANK, the signature for SUCCESS
    static task check_counters(input int slot, input int result, input string when = "");
      reg_expect(REG_RX_STORED, head(slot, HEAD_STORED), {"RX_STORED", when});
      reg_expect(REG_RX_DROPPED, head(slot, HEAD_DROPPED), {"RX_DROPPED", when});
      reg_expect(REG_CYCLES, cycles_held, {"CYCLES", when});
      if (result == RESULT_SUCCESS || result == RESULT_RANK) begin
        reg_expect(REG_INACTIVE, head(slot, HEAD_U), {"INACTIVE", when});
        reg_expect(REG_MULADDS, head(slot, HEAD_MULADDS), {"MULADDS", when});
      end
      if (result == RESULT_SUCCESS) begin
        reg_expect(REG_PIVOT_SIGNATURE, head(slot, HEAD_SIGNATURE), {"PIVOT_SIGNATURE", when});
      end
      else if (result == RESULT_INACTIVE) begin
        reg_expect(REG_INACTIVE, 129, {"INACTIVE after an INACTIVE result", when});
      end
    endtask

    // irq is high one pclk cycle after a STATUS read shows DONE. A read without DONE may have taken its value at
    // its setup edge in the cycle in which DONE rose, so irq must still be low one edge before that.
    static task check_irq_at_done(input bit irq_enable, input string what);
      wait (pclk_edges >= done_read_edge + 1);
      if (irq_at(done_read_edge + 1) !== irq_enable) begin
        fail($sformatf("%s: irq is %b one pclk cycle after STATUS showed DONE, with IRQ_ENABLE %0b", what,
                       irq_at(done_read_edge + 1), irq_enable));
      end
      if (not_done_read_edge < done_read_edge && irq_at(not_done_read_edge - 2) === 1'b1) begin
        fail($sformatf("%s: irq high two pclk edges before a STATUS read without DONE", what));
      end
    endtask

    // Check a finished decode: STATUS, irq, registers, streams
    static task check_done(input int slot, input logic [31:0] status, input bit irq_enable, input bit orphan);
      int result;
      result = head(slot, HEAD_RESULT);
      if ((status & STATUS_DONE) == 0) begin
        return;
      end
      if (status_result(status) != result) begin
        fail($sformatf("%s: RESULT %0d, expected %0d", slot_name[slot], status_result(status), result));
      end
      if (((status & STATUS_ORPHAN) != 0) != orphan) begin
        fail($sformatf("%s: ORPHAN is %0b, expected %0b", slot_name[slot], (status & STATUS_ORPHAN) != 0, orphan));
      end
      if ((status & (STATUS_START_PENDING | STATUS_CORE_RESET)) != 0) begin
        fail($sformatf("%s: STATUS %h at DONE", slot_name[slot], status));
      end
      check_irq_at_done(irq_enable, slot_name[slot]);
      check_counters(slot, result);
      if (out_beats_left != 0) begin
        fail($sformatf("%s: %0d output beats missing at DONE", slot_name[slot], out_beats_left));
      end
      if (!in_block_ended) begin
        fail($sformatf("%s: DONE before the input's last beat was taken", slot_name[slot]));
      end
    endtask

    // Clear DONE; RESULT keeps its value, and irq falls one pclk cycle after DONE
    static task clear_done(input bit exact_irq = 1'b0);
      logic [31:0] status_done;
      logic [31:0] status;
      longint      write_edge;
      read_status(status_done);
      reg_write(REG_DONE_CLEAR, 32'h1);
      write_edge = apb_done_edge;
      read_status(status);
      if ((status & (STATUS_DONE | STATUS_BUSY | STATUS_START_PENDING)) != 0) begin
        fail($sformatf("STATUS %h after DONE_CLEAR", status));
      end
      else if ((status_done & STATUS_DONE) != 0 && status_result(status) != status_result(status_done)) begin
        fail($sformatf("RESULT %0d after DONE_CLEAR, %0d before it", status_result(status),
                       status_result(status_done)));
      end
      if (exact_irq) begin
        check_irq_step(write_edge, irq_at(write_edge - 1), 1'b0, "DONE_CLEAR");
      end
      else begin
        check_irq_bounds(write_edge, irq_at(write_edge - 2), 1'b0, "DONE_CLEAR");
      end
      if ((status_done & STATUS_DONE) != 0) begin
        reg_expect(REG_CYCLES, cycles_held, "CYCLES after DONE_CLEAR");
      end
    endtask

    // A whole decode of one case; the input may already be on offer
    static task run_case(input int slot, input int gap_pct, input int burst_pct, input int ready_pct,
                         input int ready_burst_pct, input bit irq_enable, input bit input_on_offer = 1'b0);
      logic [31:0] status;
      step($sformatf("decode %s, input gaps %0d%%, output ready %0d%%", slot_name[slot], gap_pct, ready_pct));
      write_params(slot);
      output_expect(slot, ready_pct, ready_burst_pct);
      if (!input_on_offer) begin
        input_start_case(slot, gap_pct, burst_pct);
      end
      write_start(irq_enable);
      wait_done(decode_timeout_cycles(slot), status);
      check_done(slot, status, irq_enable, 1'b0);
      clear_done();
      if ((status & STATUS_DONE) != 0) begin
        check_counters(slot, head(slot, HEAD_RESULT), " after DONE_CLEAR");
      end
      step($sformatf("%s done, RESULT %0d, %0d output beats", slot_name[slot], status_result(status), out_beats_taken));
    endtask

    static task expect_idle(input string what);
      logic [31:0] status;
      read_status(status);
      if ((status & (STATUS_BUSY | STATUS_DONE | STATUS_START_PENDING)) != 0) begin
        fail($sformatf("%s: STATUS %h, expected no decode and no DONE", what, status));
      end
    endtask

    // Wait for CORE_RESET to fall after a core reset
    static task wait_core_reset_clear();
      logic [31:0] status;
      for (int i = 0; i < 20; i++) begin
        read_status(status);
        if ((status & STATUS_CORE_RESET) == 0) begin
          return;
        end
      end
      fail($sformatf("CORE_RESET still high 40 pclk cycles after rst_n rose, STATUS %h", status));
    endtask

    // Expect ABORTED after a core reset that hit a decode
    static task expect_aborted(input string what);
      logic [31:0] status;
      wait_done(2000, status);
      if ((status & STATUS_DONE) != 0 && status_result(status) != RESULT_ABORTED) begin
        fail($sformatf("%s: RESULT %0d, expected ABORTED", what, status_result(status)));
      end
      if ((status & STATUS_ORPHAN) != 0) begin
        fail($sformatf("%s: ORPHAN set on an abort", what));
      end
      if (out_beats_left != 0) begin
        fail("bench: output still expected after a core reset");
      end
    endtask

    //--------------------------------------------------------------------------------------------
    // Runs
    //--------------------------------------------------------------------------------------------

    // Workload at full rate, with the throughput figures
    static task test_workload();
      logic [31:0] status;
      longint      cycles;
      longint      share;
      longint      decode_share;
      realtime     end_time;
      load_case(0, "workload");
      step($sformatf("NUM_ENGINES %0d", num_engines));
      write_params(0);
      output_expect(0, 100, 0);
      input_start_case(0, 0, 0);
      write_start(1'b1);
      wait_done(decode_timeout_cycles(0), status);
      end_time = out_last_time;
      check_done(0, status, 1'b1, 1'b0);
      clear_done();
      if (cycles_held == 0) begin
        fail("workload: CYCLES reads 0");
        decode_share = 0;
      end
      else begin
        decode_share = (10000 * longint'(head(0, HEAD_MULADDS))) / (longint'(num_engines) * longint'(cycles_held));
      end
      cycles = out_last_cycle - in_last_cycle;
      if (cycles <= 0 || out_beats_taken != 2*head(0, HEAD_K)) begin
        fail("workload: no complete output to measure");
        cycles = 1;
      end
      share = (10000 * longint'(head(0, HEAD_MULADDS))) / (longint'(num_engines) * cycles);
      step($sformatf("workload: %0d multiply-adds on %0d engines in %0d cycles after the last input beat",
                     head(0, HEAD_MULADDS), num_engines, cycles));
      $display("FIGURE cycles %0d", cycles);
      $display("FIGURE peak_share_pct %0d.%02d", share / 100, share % 100);
      $display("FIGURE decode_share_pct %0d.%02d", decode_share / 100, decode_share % 100);
      $display("FIGURE workload_start_ns %0.3f", start_time);
      $display("FIGURE workload_end_ns %0.3f", end_time);
      if (share < 3334) begin
        step($sformatf("the peak share %0d.%02d is below the 33.34 goal", share / 100, share % 100));
      end
    endtask

    // Small cases back to back, the next block's first beat on offer during each decode
    static task test_small();
      string names [5] = '{"k10_noloss", "k10_oneloss", "k10_k8", "k10_dup", "k10_midend"};
      int    gaps [5] = '{0, 20, 0, 50, 10};
      int    ready [5] = '{100, 70, 100, 40, 100};
      logic [31:0] status;
      load_case(0, names[0]);
      input_start_case(0, gaps[0], 0);
      for (int i = 0; i < 5; i++) begin
        int slot;
        slot = i % 2;
        step($sformatf("decode %s", names[i]));
        write_params(slot);
        output_expect(slot, ready[i], 0);
        write_start(i % 2 == 0);
        wait (in_block_ended);
        if (i < 4) begin
          load_case(1 - slot, names[i + 1]);
          input_start_case(1 - slot, gaps[i + 1], 0);
        end
        wait_done(decode_timeout_cycles(slot), status);
        check_done(slot, status, i % 2 == 0, 1'b0);
        clear_done();
      end
    endtask

    // K' = 405 with random input gaps, then wide inactivation
    static task test_k405();
      load_case(0, "k405");
      run_case(0, 35, 5, 100, 0, 1'b1);
      load_case(1, "k405_wide");
      run_case(1, 10, 0, 100, 0, 1'b0);
      load_case(0, "k60_wide_pick");
      run_case(0, 20, 0, 90, 0, 1'b1);
      load_case(1, "k10_oneloss");
      run_case(1, 50, 0, 100, 0, 1'b0);
    endtask

    // Random stalls on both streams
    static task test_stalls();
      load_case(0, "k405");
      run_case(0, 40, 8, 50, 8, 1'b1);
      load_case(1, "k10_oneloss");
      run_case(1, 60, 20, 15, 20, 1'b0);
    endtask

    // The receive cap drops the surplus
    static task test_surplus();
      load_case(0, "k606_surplus");
      run_case(0, 10, 0, 80, 0, 1'b1);
    endtask

    // Short presetn pulses swept across the done handshake
    static task test_presetn_sweep();
      logic [31:0] status;
      realtime     tlast_time;
      realtime     irq_time;
      realtime     handshake_ns;
      real         offsets [$];
      real         widths [2] = '{1.5, 6.0};
      int          orphans;
      int          cleared;
      int          all_beats;
      int          early_beats;
      load_case(0, "k10_noloss");
      all_beats = 2*head(0, HEAD_K);
      early_beats = all_beats - 4;

      // Measure the handshake
      write_params(0);
      output_expect(0, 100, 0);
      input_start_case(0, 0, 0);
      write_start(1'b1);
      wait (out_beats_taken == all_beats);
      tlast_time = $realtime;
      for (int i = 0; i < 400 && irq !== 1'b1; i++) begin
        @(posedge pclk);
      end
      irq_time = $realtime;
      wait_done(100, status);
      check_done(0, status, 1'b1, 1'b0);
      clear_done();
      handshake_ns = irq_time - tlast_time;
      step($sformatf("irq rises %0.3f ns after the last output beat", handshake_ns));

      offsets.push_back(-6.0);
      offsets.push_back(-1.0);
      for (int i = 0; i <= 10; i++) begin
        offsets.push_back(0.2 + (handshake_ns + 6.0) * i / 10.0);
      end

      orphans = 0;
      cleared = 0;
      foreach (offsets[n]) begin
        realtime pulse_time;
        bit      irq_before;
        bit      running;
        real     width;
        width = widths[n % 2];
        step($sformatf("presetn pulse of %0.1f ns at %0.3f ns from the last output beat", width, offsets[n]));
        write_params(0);
        output_expect(0, 100, 0);
        input_start_case(0, 0, 0);
        write_start(1'b1);
        if (offsets[n] < 0.0) begin
          wait (out_beats_taken == early_beats);
          #(-offsets[n]);
        end
        else begin
          wait (out_beats_taken == all_beats);
          #(offsets[n]);
        end
        irq_before = irq;
        running = out_beats_taken < all_beats;
        pulse_time = $realtime;
        presetn = 1'b0;
        #(width);
        presetn = 1'b1;
        repeat (4) @(posedge pclk);

        // Registers are back at reset
        reg_expect(REG_PARAM_K, 0, "PARAM_K after presetn");
        reg_expect(REG_CTRL, 0, "CTRL after presetn");
        if (irq !== 1'b0) begin
          fail("irq high after presetn");
        end
        expect_cycles_reset("presetn pulse");

        // Either an orphan result, or a clean state if DONE had risen before the pulse
        read_status(status);
        if ((status & STATUS_BUSY) != 0) begin
          if ((status & STATUS_ORPHAN) != 0) begin
            fail($sformatf("STATUS %h: ORPHAN set while the orphaned decode is still BUSY", status));
          end
          reg_write(REG_CTRL, CTRL_START, 1'b1);
          wait_done(decode_timeout_cycles(0), status, 1'b1);
        end
        if ((status & STATUS_DONE) != 0) begin
          orphans++;
          if (irq_before) begin
            fail("DONE reported again after a presetn that followed the first DONE");
          end
          check_done(0, status, 1'b0, 1'b1);
          clear_done();
        end
        else begin
          cleared++;
          if (status != 0) begin
            fail($sformatf("STATUS %h after presetn, expected 0", status));
          end
          if (running) begin
            fail("a decode running at presetn gave no DONE with ORPHAN");
          end
          repeat (40) @(posedge pclk);
          expect_idle("late DONE after presetn");
          reg_expect(REG_RX_STORED, 0, "RX_STORED after presetn");
          reg_expect(REG_MULADDS, 0, "MULADDS after presetn");
          cycles_lost("a presetn pulse after DONE");
        end
        if (out_beats_left != 0) begin
          fail($sformatf("%0d output beats missing after presetn", out_beats_left));
        end

        // The next decode completes
        run_case(0, 0, 0, 100, 0, 1'b1);
      end
      step($sformatf("%0d pulses gave an orphan result, %0d found DONE already reported", orphans, cleared));
    endtask

    // START while the core is in reset, rst_n around the start acknowledge, short core resets
    static task test_start_in_reset();
      logic [31:0] status;
      real         delays [15] = '{-17.4, -15.6, -15.2, -14.8, -14.4, -12.5, -10.6, -0.6, -0.1, 0.05, 0.4, 0.9, 1.7,
                                   3.1, 6.5};
      int          refused;
      int          aborted;
      bit          start_refused;
      load_case(0, "k10_noloss");
      load_case(1, "k10_oneloss");

      step("START and DRAIN while rst_n is low");
      core_reset_assert();
      repeat (3) @(posedge pclk);
      read_status(status);
      if ((status & STATUS_CORE_RESET) == 0) begin
        fail($sformatf("STATUS %h: CORE_RESET low while rst_n is low", status));
      end
      write_params(0);
      reg_write(REG_CTRL, CTRL_START | CTRL_IRQ_ENABLE, 1'b1);
      reg_expect(REG_CTRL, CTRL_IRQ_ENABLE, "IRQ_ENABLE after a refused START");
      reg_write(REG_CTRL, CTRL_DRAIN, 1'b1);
      reg_expect(REG_CTRL, 0, "IRQ_ENABLE after a refused DRAIN");
      read_status(status);
      if ((status & (STATUS_BUSY | STATUS_START_PENDING | STATUS_DONE)) != 0) begin
        fail($sformatf("STATUS %h after a START refused in core reset", status));
      end
      #7.3;
      rst_n = 1'b1;
      wait_core_reset_clear();
      repeat (200) @(posedge clk);
      expect_idle("after a START refused in core reset");
      reg_expect(REG_PARAM_K, head(0, HEAD_K), "PARAM_K across a core reset");
      run_case(0, 0, 0, 100, 0, 1'b1);

      // Delays count from the edge that ends the START write's access phase, five pclk cycles after a STATUS read
      // raises psel. From -17.4 ns to -10.6 ns they step across the pclk cycle in which CORE_RESET rises.
      step("rst_n pulsed around the START write, the rise of CORE_RESET and the start acknowledge");
      refused = 0;
      aborted = 0;
      foreach (delays[n]) begin
        step($sformatf("rst_n pulse of %0.1f ns at %0.2f ns from the START write", n % 2 == 0 ? 1.0 : 0.3, delays[n]));
        write_params(0);
        fork
          begin
            reg_read(REG_STATUS, status);
            apb_transfer(1'b1, REG_CTRL, CTRL_START | CTRL_IRQ_ENABLE, 0, 1'b0);
          end
          begin
            @(posedge psel);
            #(25.0 + delays[n]);
            core_reset_pulse(n % 2 == 0 ? 1.0 : 0.3);
          end
        join
        start_refused = apb_slverr;
        reg_expect(REG_CTRL, CTRL_IRQ_ENABLE, $sformatf("IRQ_ENABLE after a START with rst_n at %0.2f ns", delays[n]));
        if (start_refused) begin
          refused++;
          repeat (300) @(posedge clk);
          wait_core_reset_clear();
          expect_idle($sformatf("START refused at %0.2f ns", delays[n]));
        end
        else begin
          aborted++;
          expect_aborted($sformatf("rst_n %0.2f ns after the START write", delays[n]));
          clear_done();
        end

        // The withdrawn request never starts a decode: the next block's beat waits
        out_beats_left = 0;
        input_start_case(0, 0, 0);
        repeat (300) @(posedge clk);
        expect_idle("after the withdrawn START");
        run_case(0, 0, 0, 100, 0, 1'b1, 1'b1);
      end
      step($sformatf("%0d START writes refused in core reset, %0d aborted", refused, aborted));

      step("1 ns rst_n during the input, then DRAIN");
      write_params(0);
      output_expect(0, 100, 0);
      input_start_case(0, 0, 0);
      write_start(1'b1);
      wait (in_beats_taken == 8);
      #0.1;
      core_reset_pulse(1.0);
      expect_aborted("1 ns rst_n during the input");
      clear_done();
      repeat (100) @(posedge clk);
      if (in_beats_taken != 8) begin
        fail("input taken after the abort without START or DRAIN");
      end
      write_drain(1'b1);
      wait_done(4000, status);
      if (status_result(status) != RESULT_DRAINED) begin
        fail($sformatf("DRAIN gave RESULT %0d", status_result(status)));
      end
      reg_expect(REG_RX_DROPPED, complete_inputs(0) - 4, "RX_DROPPED after DRAIN");
      reg_expect(REG_RX_STORED, 0, "RX_STORED after DRAIN");
      if (!in_block_ended) begin
        fail("DRAIN ended before the last beat");
      end
      clear_done();
      reg_expect(REG_RX_DROPPED, complete_inputs(0) - 4, "RX_DROPPED of a DRAIN after DONE_CLEAR");
      reg_expect(REG_RX_STORED, 0, "RX_STORED of a DRAIN after DONE_CLEAR");
      run_case(1, 0, 0, 100, 0, 1'b1);

      step("0.3 ns rst_n between clock edges while the block solves");
      write_params(0);
      output_expect(0, 100, 0);
      input_start_case(0, 0, 0);
      write_start(1'b1);
      wait (in_tlast_taken);
      repeat (5) @(posedge clk);
      @(negedge clk);
      #0.05;
      core_reset_pulse(0.3);
      expect_aborted("0.3 ns rst_n while solving");
      clear_done();
      run_case(1, 0, 0, 100, 0, 1'b0);

      step("1 ns rst_n during the output");
      write_params(0);
      output_expect(0, 100, 0);
      input_start_case(0, 0, 0);
      write_start(1'b1);
      wait (out_beats_taken == 5);
      #0.2;
      core_reset_pulse(1.0);
      expect_aborted("1 ns rst_n during the output");
      clear_done();
      run_case(1, 0, 0, 60, 0, 1'b1);
    endtask

    // Resets just after an edge, under back-pressure and in an APB access phase
    static task test_reset_edges();
      logic [31:0] status;
      real         after_edge [2] = '{0.005, 0.001};
      int          beats;
      load_case(0, "k10_noloss");
      load_case(1, "k10_oneloss");

      foreach (after_edge[n]) begin
        step($sformatf("rst_n %0.0f ps after an edge that took an input beat", after_edge[n] * 1000.0));
        write_params(0);
        output_expect(0, 100, 0);
        input_start_case(0, 0, 0);
        write_start(1'b1);
        beats = 5 + 2*n;
        wait (in_beats_taken == beats);
        #(after_edge[n]);
        if (!s_axis_tvalid) begin
          fail("bench: no beat on offer at the reset");
        end
        core_reset_assert();
        repeat (3) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        input_stop();
        expect_aborted("rst_n after an input edge");
        clear_done();
        run_case(0, 0, 0, 100, 0, 1'b1);
      end

      step("rst_n 5 ps after an edge while the output is held back");
      write_params(1);
      output_expect(1, 100, 0);
      out_hold_low = 1'b1;
      input_start_case(1, 0, 0);
      write_start(1'b1);
      wait (m_axis_tvalid === 1'b1);
      repeat (10) @(posedge clk);
      #0.005;
      core_reset_assert();
      out_hold_low = 1'b0;
      out_ready_pct = 100;
      repeat (4) @(posedge clk);
      #0.3;
      rst_n = 1'b1;
      expect_aborted("rst_n under output back-pressure");
      clear_done();
      run_case(1, 0, 0, 100, 0, 1'b1);

      step("presetn 5 ps after the setup edge of a PARAM_K write");
      @(posedge pclk);
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= 1'b1;
      paddr <= REG_PARAM_K;
      pwdata <= 32'h0000_0123;
      @(posedge pclk);
      penable <= 1'b1;
      #0.005;
      presetn = 1'b0;
      repeat (2) @(posedge pclk);
      apb_idle();
      #1.3;
      presetn = 1'b1;
      repeat (3) @(posedge pclk);
      reg_expect(REG_PARAM_K, 0, "PARAM_K after a write cut by presetn");

      step("presetn 5 ps after the setup edge of a START write");
      write_params(0);
      @(posedge pclk);
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= 1'b1;
      paddr <= REG_CTRL;
      pwdata <= CTRL_START;
      @(posedge pclk);
      penable <= 1'b1;
      #0.005;
      presetn = 1'b0;
      repeat (2) @(posedge pclk);
      apb_idle();
      #2.1;
      presetn = 1'b1;
      repeat (3) @(posedge pclk);
      out_beats_left = 0;
      input_start_case(0, 0, 0);
      repeat (400) @(posedge clk);
      expect_idle("after a START cut by presetn");
      if (in_beats_taken != 0) begin
        fail("input taken after a START cut by presetn");
      end
      run_case(0, 0, 0, 100, 0, 1'b1, 1'b1);

      step("presetn 5 ps after an edge while a STATUS read waits in its access phase");
      write_params(1);
      output_expect(1, 100, 0);
      input_start_case(1, 0, 0);
      write_start(1'b0);
      wait (in_beats_taken > 0);
      fork
        begin
          apb_transfer(1'b0, REG_STATUS, 32'h0, 3, 1'b0);
        end
        begin
          do begin
            @(posedge pclk);
          end while (!(psel && !penable));
          @(posedge pclk);
          #0.005;
          presetn = 1'b0;
          #5.0;
          presetn = 1'b1;
        end
      join
      repeat (3) @(posedge pclk);
      expect_cycles_reset("presetn in a STATUS read");
      wait_done(decode_timeout_cycles(1), status, 1'b1);
      check_done(1, status, 1'b0, 1'b1);
      clear_done();

      step("both resets 5 ps after an edge during the input");
      write_params(0);
      output_expect(0, 100, 0);
      input_start_case(0, 0, 0);
      write_start(1'b1);
      wait (in_beats_taken == 6);
      #0.005;
      core_reset_assert();
      presetn = 1'b0;
      #10.0;
      input_stop();
      presetn = 1'b1;
      rst_n = 1'b1;
      repeat (4) @(posedge pclk);
      wait_core_reset_clear();
      repeat (300) @(posedge clk);
      read_status(status);
      if (status != 0) begin
        fail($sformatf("STATUS %h after both resets, expected 0", status));
      end
      reg_expect(REG_PARAM_K, 0, "PARAM_K after both resets");
      reg_expect(REG_RX_STORED, 0, "RX_STORED after both resets");
      reg_expect(REG_CTRL, 0, "CTRL after both resets");
      cycles_lost("both resets");
      run_case(0, 0, 0, 100, 0, 1'b1);
    endtask

    // Write one parameter set and expect PARAMETER on a two sub-symbol block
    static task expect_parameter_failure(input string what, input int k, input int kprime, input int s, input int h,
                                         input int w, input int p);
      logic [31:0] status;
      step({"parameter check: ", what});
      reg_write(REG_PARAM_K, k);
      reg_write(REG_PARAM_KPRIME, kprime);
      reg_write(REG_PARAM_J, head(0, HEAD_J));
      reg_write(REG_PARAM_S, s);
      reg_write(REG_PARAM_H, h);
      reg_write(REG_PARAM_W, w);
      reg_write(REG_PARAM_P, p);
      out_beats_left = 0;
      input_start(0, 0, 1, 1'b0, 0, 0);
      write_start(1'b1);
      wait_done(4000, status);
      if (status_result(status) != RESULT_PARAMETER) begin
        fail($sformatf("%s: RESULT %0d, expected PARAMETER", what, status_result(status)));
      end
      if (!in_block_ended) begin
        fail($sformatf("%s: DONE before the input was drained", what));
      end
      reg_expect(REG_RX_DROPPED, 2, {what, ": RX_DROPPED"});
      reg_expect(REG_RX_STORED, 0, {what, ": RX_STORED"});
      clear_done();
    endtask

    // Failure results and refused writes
    static task test_failures();
      logic [31:0] status;
      int          kept_dropped;
      logic [31:0] kept_cycles;
      load_case(0, "k10_rank");
      run_case(0, 10, 0, 100, 0, 1'b1);
      load_case(0, "k10_param");
      run_case(0, 30, 0, 100, 0, 1'b1);
      kept_dropped = head(0, HEAD_DROPPED);
      kept_cycles = cycles_held;

      step("refused writes while BUSY, the PARAMETER result kept until the next DONE");
      load_case(0, "k10_oneloss");
      write_params(0);
      output_expect(0, 100, 0);
      input_start_case(0, 85, 50);
      write_start(1'b0);
      reg_write(REG_PARAM_K, 32'h0000_0005, 1'b1);
      reg_write(REG_PARAM_KPRIME, 32'h0000_0006, 1'b1);
      reg_write(REG_PARAM_J, 32'h0000_0007, 1'b1);
      reg_write(REG_PARAM_S, 32'h0000_0008, 1'b1);
      reg_write(REG_PARAM_H, 32'h0000_0009, 1'b1);
      reg_write(REG_PARAM_W, 32'h0000_000A, 1'b1);
      reg_write(REG_PARAM_P, 32'h0000_000B, 1'b1);
      reg_expect(REG_PARAM_K, head(0, HEAD_K), "PARAM_K after a refused write");
      reg_expect(REG_PARAM_KPRIME, head(0, HEAD_KPRIME), "PARAM_KPRIME after a refused write");
      reg_expect(REG_PARAM_J, head(0, HEAD_J), "PARAM_J after a refused write");
      reg_expect(REG_PARAM_S, head(0, HEAD_S), "PARAM_S after a refused write");
      reg_expect(REG_PARAM_H, head(0, HEAD_H), "PARAM_H after a refused write");
      reg_expect(REG_PARAM_W, head(0, HEAD_W), "PARAM_W after a refused write");
      reg_expect(REG_PARAM_P, head(0, HEAD_P), "PARAM_P after a refused write");
      reg_write(REG_CTRL, CTRL_START | CTRL_IRQ_ENABLE, 1'b1);
      reg_expect(REG_CTRL, CTRL_IRQ_ENABLE, "IRQ_ENABLE after a START refused while BUSY");
      reg_write(REG_CTRL, CTRL_DRAIN, 1'b1);
      reg_expect(REG_CTRL, 0, "IRQ_ENABLE after a DRAIN refused while BUSY");
      reg_write(REG_CTRL, CTRL_START | CTRL_DRAIN | CTRL_IRQ_ENABLE, 1'b1);
      reg_expect(REG_CTRL, CTRL_IRQ_ENABLE, "IRQ_ENABLE after START and DRAIN refused while BUSY");
      reg_write(REG_CTRL, CTRL_START | CTRL_DRAIN, 1'b1);
      reg_expect(REG_CTRL, 0, "IRQ_ENABLE after START and DRAIN refused while BUSY");
      reg_write(REG_CTRL, CTRL_IRQ_ENABLE);
      reg_expect(REG_RX_STORED, 0, "RX_STORED of the PARAMETER result during the next decode");
      reg_expect(REG_RX_DROPPED, kept_dropped, "RX_DROPPED of the PARAMETER result during the next decode");
      reg_expect(REG_CYCLES, kept_cycles, "CYCLES of the PARAMETER result during the next decode");
      read_status(status);
      if ((status & STATUS_BUSY) == 0) begin
        fail($sformatf("STATUS %h: the slow input should keep the decode BUSY", status));
      end
      else if (status_result(status) != RESULT_PARAMETER) begin
        fail($sformatf("STATUS %h: RESULT %0d during the next decode, expected PARAMETER kept", status,
                       status_result(status)));
      end
      wait_done(decode_timeout_cycles(0), status);
      check_done(0, status, 1'b1, 1'b0);

      // Each refused CTRL write while DONE moves irq through IRQ_ENABLE
      step("refused writes while DONE");
      reg_write(REG_CTRL, CTRL_START, 1'b1);
      check_irq_bounds(apb_done_edge, 1'b1, 1'b0, "START refused while DONE, bit 8 low");
      reg_write(REG_CTRL, CTRL_DRAIN | CTRL_IRQ_ENABLE, 1'b1);
      check_irq_bounds(apb_done_edge, 1'b0, 1'b1, "DRAIN refused while DONE, bit 8 high");
      reg_write(REG_CTRL, CTRL_START | CTRL_DRAIN, 1'b1);
      check_irq_bounds(apb_done_edge, 1'b1, 1'b0, "START and DRAIN refused while DONE, bit 8 low");
      reg_expect(REG_CTRL, 0, "IRQ_ENABLE after START and DRAIN refused while DONE");
      reg_write(REG_CTRL, CTRL_START | CTRL_IRQ_ENABLE, 1'b1);
      check_irq_bounds(apb_done_edge, 1'b0, 1'b1, "START refused while DONE, bit 8 high");
      reg_expect(REG_CTRL, CTRL_IRQ_ENABLE, "IRQ_ENABLE after START refused while DONE");
      reg_write(REG_PARAM_K, head(0, HEAD_K));
      read_status(status);
      if ((status & (STATUS_DONE | STATUS_BUSY | STATUS_START_PENDING)) != STATUS_DONE) begin
        fail($sformatf("STATUS %h after refused writes while DONE", status));
      end
      clear_done();

      step("START and DRAIN together");
      out_beats_left = 0;
      input_start_case(0, 0, 0);
      reg_write(REG_CTRL, CTRL_START | CTRL_DRAIN, 1'b1);
      reg_expect(REG_CTRL, 0, "IRQ_ENABLE after START and DRAIN together");
      reg_write(REG_CTRL, CTRL_START | CTRL_DRAIN | CTRL_IRQ_ENABLE, 1'b1);
      reg_expect(REG_CTRL, CTRL_IRQ_ENABLE, "IRQ_ENABLE after START and DRAIN together");
      repeat (300) @(posedge clk);
      expect_idle("after START and DRAIN together");
      if (in_beats_taken != 0) begin
        fail("input taken after START and DRAIN together");
      end
      run_case(0, 0, 0, 100, 0, 1'b1, 1'b1);

      // Each rule of the parameter check alone
      load_case(0, "k10_noloss");
      expect_parameter_failure("K = 0", 0, 10, 7, 10, 17, 10);
      expect_parameter_failure("K > K'", 11, 10, 7, 10, 17, 10);
      expect_parameter_failure("S + H + K' = 1030", 1000, 1000, 20, 10, 930, 100);
      expect_parameter_failure("P = 129", 200, 200, 20, 10, 101, 129);
      expect_parameter_failure("H = 0", 10, 10, 7, 0, 10, 7);
      expect_parameter_failure("H = 1", 10, 10, 7, 1, 11, 7);
      expect_parameter_failure("S = 0", 10, 10, 0, 10, 10, 10);
      expect_parameter_failure("P = 0", 10, 10, 7, 10, 27, 0);
      expect_parameter_failure("H = 32", 10, 10, 7, 32, 42, 7);
      expect_parameter_failure("S = 128", 100, 100, 128, 10, 138, 100);
      expect_parameter_failure("W + P = L + 1", 10, 10, 7, 10, 18, 10);
      expect_parameter_failure("W = S", 10, 10, 20, 10, 20, 20);
      run_case(0, 0, 0, 100, 0, 1'b1);

      // Last, so that a hang here hides no other check
      load_case(0, "k405_inactive");
      run_case(0, 0, 0, 100, 0, 1'b1);
      load_case(0, "k10_list");
      run_case(0, 0, 0, 100, 0, 1'b0);
    endtask

    // Each reset alone in mid-traffic, then an access in the first cycle after it
    static task test_resets_midtraffic();
      logic [31:0] status;
      load_case(0, "k10_noloss");
      load_case(1, "k10_oneloss");

      step("rst_n during the input, a beat offered in the first clk cycle after release");
      write_params(0);
      output_expect(0, 100, 0);
      input_start_case(0, 30, 0);
      write_start(1'b1);
      wait (in_beats_taken == 7);
      #($urandom_range(10, 800) / 1000.0);
      core_reset_assert();
      #($urandom_range(2000, 6000) / 1000.0);
      @(negedge clk);
      #0.1;
      rst_n = 1'b1;
      input_start_now(0, 0, head(0, HEAD_INPUTS) - 1, 1'b0, 0, 0);
      expect_aborted("rst_n during the input");
      clear_done();
      if (in_beats_taken != 0) begin
        fail("the beat offered after the core reset was taken before START");
      end
      run_case(0, 0, 0, 100, 0, 1'b1, 1'b1);

      step("rst_n during the output, a beat offered in the first clk cycle after release");
      write_params(1);
      output_expect(1, 50, 0);
      input_start_case(1, 0, 0);
      write_start(1'b1);
      wait (out_beats_taken == 4);
      #($urandom_range(10, 800) / 1000.0);
      core_reset_assert();
      #($urandom_range(2000, 6000) / 1000.0);
      @(posedge clk);
      #0.2;
      rst_n = 1'b1;
      input_start_now(1, 0, head(1, HEAD_INPUTS) - 1, 1'b0, 0, 0);
      expect_aborted("rst_n during the output");
      clear_done();
      if (in_beats_taken != 0) begin
        fail("the beat offered after the core reset was taken before START");
      end
      run_case(1, 0, 0, 100, 0, 1'b1, 1'b1);

      step("presetn during a decode, a STATUS read in the first pclk cycle after release");
      write_params(0);
      output_expect(0, 100, 0);
      input_start_case(0, 60, 0);
      write_start(1'b1);
      wait (in_beats_taken == 6);
      presetn = 1'b0;

      // Release away from a pclk edge, so that the setup phase lands in the first cycle
      repeat (2) @(posedge pclk);
      #($urandom_range(100, 4800) / 1000.0);
      presetn = 1'b1;
      apb_transfer(1'b0, REG_STATUS, 32'h0, 4, 1'b1);
      if (!apb_ok || apb_slverr) begin
        fail($sformatf("first STATUS read after presetn: completed %0b, pslverr %0b", apb_ok, apb_slverr));
      end
      else if ((apb_rdata & (STATUS_BUSY | STATUS_DONE | STATUS_ORPHAN)) != STATUS_BUSY) begin
        fail($sformatf("first STATUS read after presetn gives %h, expected BUSY without ORPHAN for the running decode",
                       apb_rdata));
      end
      reg_expect(REG_PARAM_K, 0, "PARAM_K after presetn");
      expect_cycles_reset("presetn during a decode");
      reg_write(REG_CTRL, CTRL_START | CTRL_IRQ_ENABLE, 1'b1);
      reg_expect(REG_CTRL, CTRL_IRQ_ENABLE, "IRQ_ENABLE after a START refused for an orphan");
      wait_done(decode_timeout_cycles(0), status, 1'b1);
      check_done(0, status, 1'b1, 1'b1);
      clear_done();
      run_case(0, 0, 0, 100, 0, 1'b1);

      step("presetn during the output, a CTRL write in the first pclk cycle after release");
      write_params(1);
      output_expect(1, 30, 0);
      input_start_case(1, 0, 0);
      write_start(1'b0);
      wait (out_beats_taken == 3);
      presetn = 1'b0;
      @(posedge pclk);
      #($urandom_range(100, 4800) / 1000.0);
      presetn = 1'b1;
      apb_transfer(1'b1, REG_CTRL, CTRL_IRQ_ENABLE, 4, 1'b1);
      if (!apb_ok || apb_slverr) begin
        fail($sformatf("first CTRL write after presetn: completed %0b, pslverr %0b", apb_ok, apb_slverr));
      end
      reg_expect(REG_CTRL, CTRL_IRQ_ENABLE, "CTRL after the first write after presetn");
      expect_cycles_reset("presetn during the output");
      wait_done(decode_timeout_cycles(1), status, 1'b1);
      check_done(1, status, 1'b1, 1'b1);
      clear_done();
      run_case(1, 0, 0, 100, 0, 1'b0);
    endtask

    // Hold rst_n low and refuse START, then count back-to-back STATUS reads with CORE_RESET after the release
    static task core_reset_tail(output int reads);
      logic [31:0] status;
      core_reset_assert();
      repeat (4) @(posedge pclk);
      read_status(status);
      if (status != STATUS_CORE_RESET) begin
        fail($sformatf("STATUS %h while rst_n is low with test_mode %0b, expected CORE_RESET alone", status,
                       test_mode));
      end
      reg_write(REG_CTRL, CTRL_START | CTRL_IRQ_ENABLE, 1'b1);
      fork
        begin
          apb_access(1'b0, REG_STATUS, 32'h0, 0, 1'b0, 12);
        end
        begin
          do begin
            @(posedge pclk);
          end while (!(psel && !penable));
          #1.3;
          rst_n = 1'b1;
        end
      join
      reads = 0;
      while (reads < 12 && (apb_rdata_each[reads] & STATUS_CORE_RESET) != 0) begin
        reads++;
      end
      if (reads == 12) begin
        fail($sformatf("CORE_RESET still high 24 pclk cycles after rst_n rose, test_mode %0b", test_mode));
      end
      repeat (100) @(posedge clk);
      expect_idle($sformatf("after a START refused in core reset, test_mode %0b", test_mode));
    endtask

    // Register access, reset values, refused accesses, irq
    static task test_apb();
      logic [11:0] params [7] = '{REG_PARAM_K, REG_PARAM_KPRIME, REG_PARAM_J, REG_PARAM_S, REG_PARAM_H, REG_PARAM_W,
                                  REG_PARAM_P};
      logic [11:0] read_only [9] = '{REG_ID, REG_STATUS, REG_RX_STORED, REG_RX_DROPPED, REG_INACTIVE, REG_MULADDS,
                                     REG_PIVOT_SIGNATURE, REG_CYCLES, REG_ID};
      logic [11:0] unmapped [12] = '{12'h02C, 12'h030, 12'h038, 12'h03C, 12'h058, 12'h05C, 12'h080, 12'h100,
                                     12'h7FC, 12'h804, 12'h810, 12'hFFC};
      logic [31:0] status;
      logic [31:0] id;
      bit          seen;
      int          normal_tail;
      int          test_tail;

      step("reset values");
      reg_read(REG_ID, id);
      reg_expect(REG_CTRL, 0, "CTRL reset value");
      reg_expect(REG_STATUS, 0, "STATUS reset value");
      foreach (params[i]) begin
        reg_expect(params[i], 0, "PARAM reset value");
      end
      reg_expect(REG_RX_STORED, 0, "RX_STORED reset value");
      reg_expect(REG_RX_DROPPED, 0, "RX_DROPPED reset value");
      reg_expect(REG_INACTIVE, 0, "INACTIVE reset value");
      reg_expect(REG_MULADDS, 0, "MULADDS reset value");
      reg_expect(REG_PIVOT_SIGNATURE, 0, "PIVOT_SIGNATURE reset value");
      reg_expect(REG_CYCLES, 0, "CYCLES reset value");
      reg_expect(REG_DONE_CLEAR, 0, "DONE_CLEAR read");
      if (irq !== 1'b0) begin
        fail("irq high after reset");
      end

      step("parameter registers");
      foreach (params[i]) begin
        reg_write(params[i], 32'hFFFF_FFFF);
        reg_expect(params[i], 32'h0000_FFFF, "PARAM bits 31:16 read as 0");
        reg_write(params[i], 32'h5A5A_A5A5 ^ 32'(i));
        reg_expect(params[i], 32'h0000_A5A5 ^ 32'(i), "PARAM write");
      end
      foreach (params[i]) begin
        reg_expect(params[i], 32'h0000_A5A5 ^ 32'(i), "PARAM keeps its value");
      end
      reg_write(REG_PARAM_K | 12'h003, 32'h0000_1234);
      reg_expect(REG_PARAM_K, 32'h0000_1234, "PARAM_K written at byte address 0x013");
      reg_expect(REG_PARAM_K | 12'h002, 32'h0000_1234, "PARAM_K read at byte address 0x012");
      reg_expect(REG_PARAM_KPRIME, 32'h0000_A5A4, "PARAM_KPRIME after a write to 0x013");

      step("CTRL");
      reg_write(REG_CTRL, 32'hFFFF_FFFC);
      reg_expect(REG_CTRL, CTRL_IRQ_ENABLE, "CTRL reads back IRQ_ENABLE only");
      expect_idle("CTRL write without START or DRAIN");
      @(posedge pclk);
      if (irq !== 1'b0) begin
        fail("irq high with IRQ_ENABLE and no DONE");
      end
      reg_write(REG_CTRL, 0);
      reg_expect(REG_CTRL, 0, "CTRL cleared");
      reg_write(REG_DONE_CLEAR, 32'h1);
      reg_expect(REG_DONE_CLEAR, 0, "DONE_CLEAR read after a write of 1");
      reg_write(REG_DONE_CLEAR, 32'h0);

      step("read-only registers");
      foreach (read_only[i]) begin
        reg_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
      end
      reg_expect(REG_ID, id, "ID after a refused write");
      reg_expect(REG_STATUS, 0, "STATUS after a refused write");
      reg_expect(REG_RX_STORED, 0, "RX_STORED after a refused write");
      reg_expect(REG_RX_DROPPED, 0, "RX_DROPPED after a refused write");
      reg_expect(REG_INACTIVE, 0, "INACTIVE after a refused write");
      reg_expect(REG_MULADDS, 0, "MULADDS after a refused write");
      reg_expect(REG_PIVOT_SIGNATURE, 0, "PIVOT_SIGNATURE after a refused write");
      reg_expect(REG_CYCLES, 0, "CYCLES after a refused write");

      step("addresses outside the table");
      foreach (unmapped[i]) begin
        apb_transfer(1'b0, unmapped[i], 32'h0, 0, 1'b0);
        if (apb_slverr !== 1'b1) begin
          fail($sformatf("read of unmapped address %h: no pslverr", unmapped[i]));
        end
        reg_write(unmapped[i], 32'h0000_0101 + 32'(i), 1'b1);
      end
      reg_expect(REG_CTRL, 0, "CTRL after writes to unmapped addresses");
      reg_expect(REG_PARAM_K, 32'h0000_1234, "PARAM_K after writes to unmapped addresses");
      reg_expect(REG_PARAM_S, 32'h0000_A5A6, "PARAM_S after writes to unmapped addresses");
      expect_idle("after writes to unmapped addresses");

      step("a decode without IRQ_ENABLE, then irq from IRQ_ENABLE and DONE_CLEAR");
      load_case(0, "k10_oneloss");
      write_params(0);
      output_expect(0, 100, 0);
      input_start_case(0, 0, 0);
      write_start(1'b0);
      wait_done(decode_timeout_cycles(0), status);
      check_done(0, status, 1'b0, 1'b0);
      reg_expect(REG_DONE_CLEAR, 0, "DONE_CLEAR read with DONE high");
      reg_expect(REG_CYCLES | 12'h003, cycles_held, "CYCLES read at byte address 0x057");
      reg_write(REG_CYCLES, 32'h0, 1'b1);
      reg_expect(REG_CYCLES, cycles_held, "CYCLES after a refused write with DONE high");
      reg_write(REG_CTRL, CTRL_IRQ_ENABLE);
      check_irq_step(apb_done_edge, 1'b0, 1'b1, "IRQ_ENABLE set with DONE high");
      reg_write(REG_CTRL, 0);
      check_irq_step(apb_done_edge, 1'b1, 1'b0, "IRQ_ENABLE cleared with DONE high");
      reg_write(REG_CTRL, CTRL_IRQ_ENABLE);
      check_irq_step(apb_done_edge, 1'b0, 1'b1, "IRQ_ENABLE set again with DONE high");
      reg_write(REG_DONE_CLEAR, 32'hFFFF_FFFE);
      check_irq_step(apb_done_edge, 1'b1, 1'b1, "DONE_CLEAR write with bit 0 low");
      reg_expect(REG_DONE_CLEAR, 0, "DONE_CLEAR read after a write of FFFFFFFE");
      read_status(status);
      if ((status & STATUS_DONE) == 0) begin
        fail("DONE cleared by a DONE_CLEAR write with bit 0 low");
      end
      reg_write(REG_PARAM_P, head(0, HEAD_P));
      clear_done(1'b1);
      check_counters(0, RESULT_SUCCESS, " after DONE_CLEAR");
      reg_expect(REG_CTRL, CTRL_IRQ_ENABLE, "IRQ_ENABLE after DONE_CLEAR");

      step("rst_n alone with no decode: CORE_RESET seen, registers kept");

      // Read STATUS back to back, every other pclk edge, across a 1 ns pulse
      seen = 1'b0;
      fork
        begin
          apb_access(1'b0, REG_STATUS, 32'h0, 0, 1'b0, 6);
          seen = (apb_rdata_any & STATUS_CORE_RESET) != 0;
        end
        begin
          do begin
            @(posedge pclk);
          end while (!(psel && !penable));
          #1.3;
          core_reset_pulse(1.0);
        end
      join
      if (!seen) begin
        fail("a 1 ns rst_n pulse was not seen in STATUS.CORE_RESET");
      end
      wait_core_reset_clear();
      core_reset_assert();
      repeat (4) @(posedge pclk);
      read_status(status);
      if (status != STATUS_CORE_RESET) begin
        fail($sformatf("STATUS %h while rst_n is low, expected CORE_RESET alone", status));
      end
      #3.1;
      rst_n = 1'b1;
      wait_core_reset_clear();
      expect_idle("after rst_n alone");
      reg_expect(REG_CTRL, CTRL_IRQ_ENABLE, "CTRL across rst_n");
      reg_expect(REG_PARAM_K, head(0, HEAD_K), "PARAM_K across rst_n");
      check_counters(0, RESULT_SUCCESS);

      step("test mode: CORE_RESET follows rst_n with no two-cycle hold");
      core_reset_tail(normal_tail);
      test_mode = 1'b1;
      core_reset_tail(test_tail);
      step($sformatf("STATUS reads with CORE_RESET after the rst_n release: %0d in functional mode, %0d in test mode",
                     normal_tail, test_tail));
      if (test_tail >= normal_tail) begin
        fail($sformatf("test mode: CORE_RESET in %0d STATUS reads after rst_n rose, %0d in functional mode",
                       test_tail, normal_tail));
      end

      // Reset the APB side from its pin, then read in the first pclk cycle after the release
      @(negedge pclk);
      presetn = 1'b0;
      repeat (2) @(posedge pclk);
      #1.4;
      presetn = 1'b1;
      apb_transfer(1'b0, REG_CTRL, 32'h0, 0, 1'b1);
      if (!apb_ok || apb_slverr || apb_rdata != 0) begin
        fail($sformatf("test mode: first CTRL read after presetn: completed %0b, pslverr %0b, data %h", apb_ok,
                       apb_slverr, apb_rdata));
      end
      reg_expect(REG_PARAM_K, 0, "PARAM_K after presetn in test mode");
      reg_expect(REG_STATUS, 0, "STATUS after presetn in test mode");
      reg_expect(REG_CYCLES, 0, "CYCLES after presetn in test mode");

      // Pulse rst_n between two clk edges and away from pclk edges while the input port is open. The gating of
      // s_axis_tready must end with the pulse, as it follows the pin in test mode.
      step("test mode: s_axis_tready gated by a 0.3 ns rst_n pulse between clk edges, and open again at its end");
      write_params(0);
      write_start(1'b0);
      for (int i = 0; i < 400 && s_axis_tready !== 1'b1; i++) begin
        @(posedge clk);
      end
      if (s_axis_tready !== 1'b1) begin
        fail("test mode: s_axis_tready not high 400 clk cycles after START");
      end
      else begin
        @(posedge pclk);
        @(negedge clk);
        #0.05;
        core_reset_pulse(0.3);
        #0.01;
        if (s_axis_tready !== 1'b1) begin
          fail("test mode: s_axis_tready still low 10 ps after a 0.3 ns rst_n pulse ended");
        end
      end

      // End the decode with a core reset across clock edges
      core_reset_assert();
      repeat (3) @(posedge pclk);
      rst_n = 1'b1;
      expect_aborted("rst_n in test mode with the input open");
      clear_done();
      wait_core_reset_clear();
      @(negedge pclk);
      test_mode = 1'b0;

      step("presetn alone with DONE and irq high");
      run_case(0, 0, 0, 100, 0, 1'b1);
      write_params(0);
      output_expect(0, 100, 0);
      input_start_case(0, 0, 0);
      write_start(1'b1);
      wait_done(decode_timeout_cycles(0), status);
      repeat (2) @(posedge pclk);
      if (irq !== 1'b1) begin
        fail("irq low with DONE and IRQ_ENABLE");
      end
      #1.7;
      presetn = 1'b0;
      repeat (2) @(posedge pclk);
      if (irq !== 1'b0) begin
        fail("irq high in APB reset");
      end
      presetn = 1'b1;
      repeat (3) @(posedge pclk);
      reg_expect(REG_STATUS, 0, "STATUS after presetn");
      reg_expect(REG_CTRL, 0, "CTRL after presetn");
      foreach (params[i]) begin
        reg_expect(params[i], 0, "PARAM after presetn");
      end
      reg_expect(REG_RX_STORED, 0, "RX_STORED after presetn");
      reg_expect(REG_RX_DROPPED, 0, "RX_DROPPED after presetn");
      reg_expect(REG_INACTIVE, 0, "INACTIVE after presetn");
      reg_expect(REG_MULADDS, 0, "MULADDS after presetn");
      reg_expect(REG_PIVOT_SIGNATURE, 0, "PIVOT_SIGNATURE after presetn");
      reg_expect(REG_CYCLES, 0, "CYCLES after presetn");
      run_case(0, 20, 0, 80, 0, 1'b1);
    endtask

    // DRAIN of stale input, and the block after a parameter failure
    static task test_drain();
      logic [31:0] status;
      load_case(0, "k10_noloss");
      load_case(1, "k10_oneloss");

      step("a stale block tail on the input, then DRAIN");
      out_beats_left = 0;
      input_start(0, 5, head(0, HEAD_INPUTS) - 1, 1'b0, 20, 0);
      repeat (300) @(posedge clk);
      if (in_beats_taken != 0) begin
        fail("stale input taken with no START or DRAIN");
      end
      write_drain(1'b1);
      wait_done(4000, status);
      if (status_result(status) != RESULT_DRAINED) begin
        fail($sformatf("DRAIN gave RESULT %0d", status_result(status)));
      end
      @(posedge pclk);
      if (irq !== 1'b1) begin
        fail("irq low after DRAINED with IRQ_ENABLE");
      end
      if (!in_block_ended) begin
        fail("DRAIN ended before the last beat");
      end
      reg_expect(REG_RX_DROPPED, head(0, HEAD_INPUTS) - 5, "RX_DROPPED after DRAIN");
      reg_expect(REG_RX_STORED, 0, "RX_STORED after DRAIN");
      clear_done();
      run_case(1, 0, 0, 100, 0, 1'b1);

      step("DRAIN before the stale input arrives, the last decode's registers kept while it waits");
      out_beats_left = 0;
      write_drain(1'b0);
      repeat (200) @(posedge clk);
      read_status(status);
      if ((status & STATUS_DONE) != 0) begin
        fail("DRAIN ended with no input");
      end
      else if (status_result(status) != head(1, HEAD_RESULT)) begin
        fail($sformatf("STATUS %h: RESULT %0d during DRAIN, expected %0d kept", status, status_result(status),
                       head(1, HEAD_RESULT)));
      end
      check_counters(1, head(1, HEAD_RESULT), " during the next DRAIN");
      input_start(0, 2, head(0, HEAD_INPUTS) - 1, 1'b0, 50, 0);
      wait_done(4000, status);
      if (status_result(status) != RESULT_DRAINED) begin
        fail($sformatf("DRAIN gave RESULT %0d", status_result(status)));
      end
      reg_expect(REG_RX_DROPPED, head(0, HEAD_INPUTS) - 2, "RX_DROPPED after DRAIN");
      reg_expect(REG_RX_STORED, 0, "RX_STORED after a DRAIN that followed a decode");
      clear_done();
      reg_expect(REG_RX_DROPPED, head(0, HEAD_INPUTS) - 2, "RX_DROPPED of a DRAIN after DONE_CLEAR");
      reg_expect(REG_RX_STORED, 0, "RX_STORED of a DRAIN after DONE_CLEAR");

      step("DRAIN of a stream that pauses between the two beats of each sub-symbol");
      in_split_pause = 150;
      write_drain(1'b1);
      input_start(0, 3, head(0, HEAD_INPUTS) - 1, 1'b0, 0, 0);
      wait_done(6000, status);
      in_split_pause = 0;
      if (status_result(status) != RESULT_DRAINED) begin
        fail($sformatf("DRAIN gave RESULT %0d", status_result(status)));
      end
      if (!in_block_ended) begin
        fail("DRAIN ended before the last beat");
      end
      reg_expect(REG_RX_DROPPED, head(0, HEAD_INPUTS) - 3, "RX_DROPPED after a DRAIN with pauses inside sub-symbols");
      reg_expect(REG_RX_STORED, 0, "RX_STORED after a DRAIN with pauses inside sub-symbols");
      clear_done();
      run_case(0, 0, 0, 100, 0, 1'b0);

      step("a parameter failure drains the old block, then the next block decodes");
      load_case(1, "k10_param");
      run_case(1, 40, 0, 100, 0, 1'b1);
      load_case(1, "k10_midend");
      run_case(1, 0, 0, 100, 0, 1'b1);
      run_case(0, 0, 0, 100, 0, 1'b1);
    endtask

  endclass

  //--------------------------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------------------------

  function automatic real test_pclk_phase(input string name);
    case (name)
      "workload":          return 0.0;
      "small":             return 1.1;
      "k405":              return 2.3;
      "stalls":            return 3.7;
      "surplus":           return 0.6;
      "presetn_sweep":     return 4.2;
      "start_in_reset":    return 1.9;
      "reset_edges":       return 3.1;
      "failures":          return 2.7;
      "resets_midtraffic": return 0.4;
      "apb":               return 4.6;
      "drain":             return 1.5;
      default:             return 0.0;
    endcase
  endfunction

  initial begin
    int  period_ps;
    real phase_override;

    // Quiet inputs
    errors = 0;
    clocks_configured = 1'b0;
    checks_enabled = 1'b0;
    num_engines = 4;
    rst_n = 1'b1;
    presetn = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0000;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    in_slot = 0;
    in_record = 0;
    in_beat = 0;
    in_end_record = 0;
    in_end_half = 1'b0;
    in_active = 1'b0;
    in_offered = 1'b0;
    in_offered_last = 1'b0;
    in_accept_allowed = 1'b0;
    in_gap_pct = 0;
    in_burst_pct = 0;
    in_hold = 0;
    in_split_pause = 0;
    in_beats_taken = 0;
    in_tlast_taken = 1'b0;
    in_block_ended = 1'b0;
    in_last_cycle = 0;
    out_slot = 0;
    out_esi = 0;
    out_beat = 0;
    out_beats_left = 0;
    out_beats_taken = 0;
    out_ready_pct = 100;
    out_burst_pct = 0;
    out_hold = 0;
    out_hold_low = 1'b0;
    out_prev_stalled = 1'b0;
    out_prev_data = '0;
    out_prev_user = '0;
    out_prev_last = 1'b0;
    core_reset_seen = 1'b0;
    out_last_cycle = 0;
    out_last_time = 0.0;
    out_mismatches = 0;
    apb_in_use = 1'b0;
    apb_requests = 0;
    apb_completed = 0;
    apb_phase = 0;
    apb_waited = 0;
    apb_repeat = 0;
    apb_rdata_any = '0;
    apb_beat = 0;
    foreach (apb_rdata_each[i]) begin
      apb_rdata_each[i] = '0;
    end
    apb_rdata = '0;
    apb_slverr = 1'b0;
    apb_ok = 1'b0;
    apb_done_edge = 0;
    done_read_edge = 0;
    not_done_read_edge = 0;
    pclk_edges = 0;
    foreach (irq_after_edge[i]) begin
      irq_after_edge[i] = 1'b0;
    end
    start_time = 0.0;
    slot_name[0] = "none";
    slot_name[1] = "none";

    // Read the run's settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "small";
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.833;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      for (int i = 0; i < test_name.len(); i++) begin
        seed = seed * 31 + int'(test_name[i]);
      end
    end
    void'($urandom(seed));
    pclk_phase_ns = test_pclk_phase(test_name);
    if ($value$plusargs("pclk_phase_ns=%f", phase_override)) begin
      pclk_phase_ns = phase_override;
    end
    period_ps = int'(clk_period_ns * 1000.0);
    clk_period_ps = longint'(period_ps);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
    case (test_name)
      "workload":      watchdog_us = 400.0;
      "presetn_sweep": watchdog_us = 400.0;
      default:         watchdog_us = 300.0;
    endcase
    $display("%s: clk period %0.3f ns, pclk 5 ns at phase %0.3f ns, seed %0d", test_name, clk_period_ns,
             pclk_phase_ns, seed);

    // Assert both resets with an edge before the first clock edge, so that reset acts from the start
    #0.05;
    rst_n = 1'b0;
    presetn = 1'b0;
    clocks_configured = 1'b1;

    // Reset both domains
    #12.3;
    presetn = 1'b1;
    #4.1;
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    checks_enabled = 1'b1;
    apb_idle();
    Bench::wait_core_reset_clear();
    Bench::read_engines();

    case (test_name)
      "workload":          Bench::test_workload();
      "small":             Bench::test_small();
      "k405":              Bench::test_k405();
      "stalls":            Bench::test_stalls();
      "surplus":           Bench::test_surplus();
      "presetn_sweep":     Bench::test_presetn_sweep();
      "start_in_reset":    Bench::test_start_in_reset();
      "reset_edges":       Bench::test_reset_edges();
      "failures":          Bench::test_failures();
      "resets_midtraffic": Bench::test_resets_midtraffic();
      "apb":               Bench::test_apb();
      "drain":             Bench::test_drain();
      default:             fail({"unknown test ", test_name});
    endcase

    // Check that every decode had its CYCLES read
    if (decodes_started == 0) begin
      fail("no decode whose CYCLES could be checked");
    end
    if (decode_open) begin
      fail("the last decode ended the run with CYCLES not read");
    end

    repeat (20) @(posedge pclk);
    finish_bench();
  end

endmodule
