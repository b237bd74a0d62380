// Peeling unit test bench

`timescale 1ns / 1ps

module tb_peel;
  import rqd_pkg::*;

  logic clk = 1'b0;
  always #1 clk = !clk;

  logic reset;
  logic scan_en = 1'b0;
  config_t cfg;
  phase_t phase;
  logic init_start;
  logic receive_start;
  logic peel_start;
  logic ingress_done;
  logic build_valid;
  logic build_ready;
  logic [9:0] build_row;
  logic [22:0] build_isi;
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
  logic dm_valid;
  logic dm_write;
  logic [1:0] dm_select;
  logic [7:0] dm_address;
  logic [255:0] dm_write_data;
  logic [255:0] dm_read_data;
  logic op_valid;
  logic op_ready;
  term_t op_term;
  logic dense_row_valid;
  logic dense_row_ready;
  logic [9:0] dense_row;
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
  logic [9:0] table_bi_row;
  logic [127:0] table_bi_write_data;
  logic [127:0] table_bi_read_data;
  logic fail_valid;
  logic [2:0] fail_code;
  logic build_done;
  logic peel_done;
  logic [7:0] inactive_count;
  logic [31:0] pivot_signature;

  rqd_peel u_peel (.*);

  // Case data
  string case_file;
  int stall;
  int hold;
  int operation_hold;
  int k;
  int kp;
  int j_value;
  int s;
  int h;
  int w;
  int p;
  int p1;
  int l;
  int b;
  int frr;
  int cap;
  int column_ldpc [1024];
  int column_a [1024];
  int column_b [1024];
  int pool [$];
  int ldpc_start [int];
  int ldpc_length [int];
  int lt_start [int];
  int lt_length [int];
  int build_rows [$];
  int build_isis [$];
  int expect_result;
  int expect_u;
  longint expect_signature;
  int expect_dst [$];
  int expect_src [$];
  int expect_dense [$];
  int expect_state [$];
  int expect_value [$];
  int expect_map [$];
  int expect_bi_row [$];
  logic [127:0] expect_bi [$];
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic error(string message);
    errors++;
    if (errors <= 10) $display("ERROR: %s", message);
  endtask

  task automatic load_case();
    int fd;
    int n;
    int index;
    int value;
    int a;
    int c;
    string word;
    logic [127:0] bits;
    pool.delete();
    ldpc_start.delete();
    ldpc_length.delete();
    lt_start.delete();
    lt_length.delete();
    build_rows.delete();
    build_isis.delete();
    expect_dst.delete();
    expect_src.delete();
    expect_dense.delete();
    expect_state.delete();
    expect_value.delete();
    expect_map.delete();
    expect_bi_row.delete();
    expect_bi.delete();
    op_count = 0;
    dense_count = 0;
    dense_last_seen = 0;
    fail_seen = 1'b0;
    held_requests = 0;
    last_request_held = 1'b0;
    abort_flagged = 1'b0;
    fail_request_pending = 1'b0;
    fail_outstanding = 0;
    fail_request_held = 1'b0;
    fail_operation_pending = 1'b0;
    fd = $fopen(case_file, "r");
    if (fd == 0) $fatal(1, "cannot open %s", case_file);
    while ($fscanf(fd, "%s", word) == 1) begin
      if (word == "#") begin
        void'($fgets(word, fd));
      end
      else if (word == "config") begin
        void'($fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d %d", k, kp, j_value, s, h, w, p, p1, l, b, frr, cap));
      end
      else if (word == "column") begin
        void'($fscanf(fd, "%d %d %d %d", c, value, a, n));
        column_ldpc[c] = value;
        column_a[c] = a;
        column_b[c] = n;
      end
      else if (word == "ldpc" || word == "lt") begin
        void'($fscanf(fd, "%d %d", index, n));
        if (word == "ldpc") begin
          ldpc_start[index] = pool.size();
          ldpc_length[index] = n;
        end
        else begin
          lt_start[index] = pool.size();
          lt_length[index] = n;
        end
        repeat (n) begin
          void'($fscanf(fd, "%d", c));
          pool.push_back(c);
        end
      end
      else if (word == "b") begin
        void'($fscanf(fd, "%d %d", index, value));
        build_rows.push_back(index);
        build_isis.push_back(value);
      end
      else if (word == "expect") begin
        void'($fscanf(fd, "%d %d %d", expect_result, expect_u, expect_signature));
      end
      else if (word == "o") begin
        void'($fscanf(fd, "%d %d", index, value));
        expect_dst.push_back(index);
        expect_src.push_back(value);
      end
      else if (word == "d") begin
        void'($fscanf(fd, "%d", index));
        expect_dense.push_back(index);
      end
      else if (word == "c") begin
        void'($fscanf(fd, "%d %d", index, value));
        expect_state.push_back(index);
        expect_value.push_back(value);
      end
      else if (word == "m") begin
        void'($fscanf(fd, "%d", index));
        expect_map.push_back(index);
      end
      else if (word == "r") begin
        void'($fscanf(fd, "%d %h", index, bits));
        expect_bi_row.push_back(index);
        expect_bi.push_back(bits);
      end
      else if (word == "end") begin
        break;
      end
      else begin
        void'($fscanf(fd, "%d", n));
      end
    end
    $fclose(fd);
  endtask

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // Tuple port A at the failure and the unit's ports after an abort
  int outstanding = 0;
  int request_wait = 0;
  int held_requests = 0;
  logic last_request_held = 1'b0;
  logic abort_done = 1'b0;
  logic abort_flagged = 1'b0;
  logic fail_request_pending;
  int fail_outstanding;
  logic fail_request_held;
  logic fail_operation_pending;

  always @(posedge clk) begin
    if (reset) begin
      outstanding <= 0;
      request_wait = 0;
      abort_done <= 1'b0;
    end
    else begin
      outstanding <= outstanding + int'(a_req_valid && a_req_ready) - int'(a_rsp_valid && a_rsp_ready && a_rsp_last);

      // Note whether each request of the peel phase waited on a_req_ready
      if (a_req_valid && !a_req_ready) begin
        request_wait++;
      end
      else if (a_req_valid) begin
        if (phase == PHASE_PEEL) begin
          last_request_held = request_wait > 0;
          held_requests += int'(request_wait > 0);
        end
        request_wait = 0;
      end

      // Record the tuple and operation ports in the cycle of the failure pulse
      if (fail_valid) begin
        fail_request_pending = a_req_valid;
        fail_outstanding = outstanding;
        fail_request_held = last_request_held;
        fail_operation_pending = op_valid;
      end

      // Check that an abort leaves no request behind, once a decode
      if (abort_done && !abort_flagged && (a_req_valid || op_valid || dense_row_valid)) begin
        error($sformatf("requests after the abort: tuple %0d, operation %0d, dense row %0d", a_req_valid, op_valid,
                        dense_row_valid));
        abort_flagged = 1'b1;
      end
      abort_done <= phase == PHASE_IDLE || phase == PHASE_DRAIN || phase == PHASE_FINISH;
    end
  end

`ifdef REAL_TUPLE
  // Tuple generator unit on port A, port B idle or busy
  logic b_req_valid = 1'b0;
  logic b_req_ready;
  logic b_rsp_ready = 1'b1;
  logic b_rsp_valid;
  logic b_rsp_last;
  logic [9:0] b_rsp_tag;
  logic [9:0] b_rsp_column;
  logic [20:0] b_rsp_ldpc_rows;
  logic [4:0] b_rsp_hdpc_a;
  logic [4:0] b_rsp_hdpc_b;

  rqd_tuple u_tuple (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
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
    .b_req_kind(2'd1),
    .b_req_value(23'd0),
    .b_req_tag(10'd0),
    .b_rsp_valid(b_rsp_valid),
    .b_rsp_ready(b_rsp_ready),
    .b_rsp_last(b_rsp_last),
    .b_rsp_tag(b_rsp_tag),
    .b_rsp_column(b_rsp_column),
    .b_rsp_ldpc_rows(b_rsp_ldpc_rows),
    .b_rsp_hdpc_a(b_rsp_hdpc_a),
    .b_rsp_hdpc_b(b_rsp_hdpc_b)
  );

  // Hold port A's requests in the peel phase with LT rows on port B whose responses wait. The
  // generator then has no room for a port A request until port B's responses drain, which they
  // do once a request has waited hold cycles and for as long as port A has responses to come.
  int b_wait = 0;

  always @(posedge clk) begin
    if (reset || hold == 0 || phase != PHASE_PEEL) begin
      b_req_valid <= b_req_valid && !b_req_ready;
      b_rsp_ready <= 1'b1;
      b_wait = 0;
    end
    else begin
      b_req_valid <= 1'b1;
      b_wait = a_req_valid && !a_req_ready ? b_wait + 1 : 0;
      b_rsp_ready <= outstanding > 0 || b_wait >= hold;
    end
  end
`else
  // Tuple generator, port A: one request at a time, random latency and gaps
  int tuple_state;
  int tuple_kind;
  int tuple_tag;
  int tuple_base;
  int tuple_length;
  int tuple_position;
  int tuple_delay;
  int hold_wait = 0;

  always @(posedge clk) begin
    if (reset) begin
      a_req_ready <= 1'b0;
      a_rsp_valid <= 1'b0;
      tuple_state = 0;
    end
    else begin
      case (tuple_state)
        0: begin
          if (a_req_valid && a_req_ready) begin
            a_req_ready <= 1'b0;
            tuple_kind = int'(a_req_kind);
            tuple_tag = int'(a_req_tag);
            tuple_position = 0;
            tuple_delay = $urandom % 6;
            if (a_req_kind == 2'd0) begin
              tuple_base = 0;
              tuple_length = l;
            end
            else if (a_req_kind == 2'd1) begin
              if (!lt_start.exists(int'(a_req_value))) $fatal(1, "no tuple for ISI %0d", a_req_value);
              tuple_base = lt_start[int'(a_req_value)];
              tuple_length = lt_length[int'(a_req_value)];
            end
            else begin
              tuple_base = ldpc_start[int'(a_req_value)];
              tuple_length = ldpc_length[int'(a_req_value)];
            end
            tuple_state = 1;
            hold_wait = 0;
          end
          else if (hold > 0 && phase == PHASE_PEEL) begin
            hold_wait = a_req_valid ? hold_wait + 1 : 0;
            a_req_ready <= a_req_valid && hold_wait >= hold;
          end
          else begin
            a_req_ready <= chance(60);
          end
        end
        1: begin
          if (tuple_delay == 0) tuple_state = 2;
          else tuple_delay--;
        end
        default: begin
          if (a_rsp_valid && a_rsp_ready) begin
            tuple_position++;
            a_rsp_valid <= 1'b0;
            if (tuple_position == tuple_length) tuple_state = 0;
          end
          if (tuple_position < tuple_length && (!a_rsp_valid || a_rsp_ready) && chance(100 - stall)) begin
            a_rsp_valid <= 1'b1;
            a_rsp_last <= tuple_position == tuple_length - 1;
            a_rsp_tag <= 10'(tuple_tag);
            if (tuple_kind == 0) begin
              a_rsp_column <= 10'(tuple_position);
              a_rsp_ldpc_rows <= 21'(column_ldpc[tuple_position]);
              a_rsp_hdpc_a <= 5'(column_a[tuple_position]);
              a_rsp_hdpc_b <= 5'(column_b[tuple_position]);
            end
            else begin
              a_rsp_column <= 10'(pool[tuple_base + tuple_position]);
              a_rsp_ldpc_rows <= 21'($urandom);
              a_rsp_hdpc_a <= 5'($urandom);
              a_rsp_hdpc_b <= 5'($urandom);
            end
          end
        end
      endcase
    end
  end

`endif

  // DM memories behind a request register: read data two cycles after the request
  logic [255:0] dm_memory [4][256];
  logic dm_request;
  logic dm_request_write;
  logic [1:0] dm_request_select;
  logic [7:0] dm_request_address;
  logic [255:0] dm_request_data;

  always @(posedge clk) begin
    dm_request <= dm_valid;
    dm_request_write <= dm_write;
    dm_request_select <= dm_select;
    dm_request_address <= dm_address;
    dm_request_data <= dm_write_data;
    if (dm_request && dm_request_write) begin
      dm_memory[dm_request_select][dm_request_address] <= dm_request_data;
    end
    if (dm_request && !dm_request_write) begin
      dm_read_data <= dm_memory[dm_request_select][dm_request_address];
    end
    else begin
      dm_read_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  // Operation and dense row sinks with random back-pressure
  int op_count = 0;
  int dense_count = 0;
  int dense_last_seen = 0;
  logic fail_seen = 1'b0;
  int fail_seen_code;

  logic op_ready_draw = 1'b0;
  int op_wait = 0;

  assign op_ready = op_ready_draw && phase == PHASE_PEEL;

  // Hold each operation for operation_hold cycles once the inactive count has reached the limit,
  // so that operations are still waiting when the next inactivation fails
  always @(posedge clk) begin
    if (operation_hold > 0 && int'(inactive_count) >= MAX_INACTIVE) begin
      op_wait = op_valid && !op_ready ? op_wait + 1 : 0;
      op_ready_draw <= op_wait >= operation_hold;
    end
    else begin
      op_wait = 0;
      op_ready_draw <= chance(100 - stall);
    end
    dense_row_ready <= chance(100 - stall);
    if (op_valid && op_ready) begin
      if (op_count >= expect_dst.size()) begin
        error($sformatf("extra operation dst %0d src %0d", op_term.dst, op_term.src));
      end
      else if (int'(op_term.dst) != expect_dst[op_count] || int'(op_term.src) != expect_src[op_count]
               || op_term.beta != 8'd1 || !op_term.first || !op_term.last || !op_term.add_dst
               || op_term.to_output) begin
        error($sformatf("operation %0d: dst %0d src %0d, expected dst %0d src %0d", op_count, op_term.dst,
                        op_term.src, expect_dst[op_count], expect_src[op_count]));
      end
      op_count++;
    end
    if (dense_row_valid && dense_row_ready) begin
      if (dense_last_seen != 0) error("dense row after the last");
      if (expect_dense.size() == 0) begin
        if (!dense_row_empty || !dense_row_last) error("expected one empty dense transfer");
      end
      else begin
        if (dense_row_empty) error("unexpected empty dense transfer");
        if (dense_count >= expect_dense.size()) error("extra dense row");
        else if (int'(dense_row) != expect_dense[dense_count]) begin
          error($sformatf("dense row %0d: %0d, expected %0d", dense_count, dense_row, expect_dense[dense_count]));
        end
        if (dense_row_last != (dense_count == expect_dense.size() - 1)) error("dense_row_last misplaced");
        dense_count++;
      end
      if (dense_row_last) dense_last_seen = 1;
    end
    if (fail_valid) begin
      if (fail_seen) error("second failure pulse");
      fail_seen = 1'b1;
      fail_seen_code = int'(fail_code);
    end
  end

  // Wait for a pulse or a failure
  task automatic wait_for(string name, ref logic pulse, input int limit);
    int count = 0;
    while (!pulse && !fail_seen) begin
      @(negedge clk);
      count++;
      if (count > limit) $fatal(1, "time-out waiting for %s", name);
    end
  endtask

  // Table reads: back to back, data sampled exactly three cycles after each request
  task automatic check_table();
    int n;
    int total;
    logic [38:0] word;
    n = expect_state.size();
    total = n + expect_map.size();
    // A request set up at falling edge i is sampled at the next rising edge and read back at falling edge i + 3
    for (int i = 0; i < total + 2; i++) begin
      table_cr1_valid = i < total;
      table_cr1_write = 1'b0;
      table_cr1_address = i < n ? 11'(i) : 11'(CR1_INACTIVE_COLUMN_BASE + i - n);
      table_bi_valid = i < expect_bi_row.size();
      table_bi_write = 1'b0;
      table_bi_row = i < expect_bi_row.size() ? 10'(expect_bi_row[i]) : '0;
      @(negedge clk);
      if (i >= 2 && i - 2 < n) begin
        word = table_cr1_read_data;
        if (int'(word[11:10]) != expect_state[i - 2] || int'(word[9:0]) != expect_value[i - 2]) begin
          error($sformatf("CR1[%0d] = state %0d value %0d, expected %0d %0d", i - 2, word[11:10], word[9:0],
                          expect_state[i - 2], expect_value[i - 2]));
        end
      end
      else if (i >= 2 && i - 2 < total) begin
        if (int'(table_cr1_read_data[9:0]) != expect_map[i - 2 - n]) begin
          error($sformatf("inactive map %0d = %0d, expected %0d", i - 2 - n, table_cr1_read_data[9:0],
                          expect_map[i - 2 - n]));
        end
      end
      if (i >= 2 && i - 2 < expect_bi_row.size()) begin
        if (table_bi_read_data != expect_bi[i - 2]) begin
          error($sformatf("BI[%0d] = %h, expected %h", expect_bi_row[i - 2], table_bi_read_data, expect_bi[i - 2]));
        end
      end
    end

    // Write through the table port, then read back
    table_cr1_valid = 1'b1;
    table_cr1_write = 1'b1;
    table_cr1_address = 11'(CR1_DENSE_ROW_BASE + 5);
    table_cr1_write_data = 39'h12345;
    table_cr0_valid = 1'b1;
    table_cr0_write = 1'b1;
    table_cr0_address = 11'd3;
    table_cr0_write_data = 39'h5a5a5;
    @(negedge clk);
    table_cr1_write = 1'b0;
    table_cr0_write = 1'b0;
    @(negedge clk);
    table_cr1_valid = 1'b0;
    table_cr0_valid = 1'b0;
    repeat (2) @(negedge clk);
    if (table_cr1_read_data != 39'h12345 || table_cr0_read_data != 39'h5a5a5) begin
      error($sformatf("table write read-back: CR0 %h CR1 %h", table_cr0_read_data, table_cr1_read_data));
    end
    table_cr0_valid <= 1'b0;
  endtask

  longint peel_begin;
  longint peel_end;
  int held_failures = 0;

  // One decode of the loaded case, from the control's CHECK phase to the table reads
  task automatic run_decode();
    cfg = '0;
    cfg.k = 11'(k);
    cfg.k_prime = 11'(kp);
    cfg.j = 11'(j_value);
    cfg.s = 10'(s);
    cfg.h = 10'(h);
    cfg.w = 11'(w);
    cfg.p = 8'(p);
    cfg.p1 = 8'(p1);
    cfg.l = 11'(l);
    cfg.b = 11'(b);
    cfg.first_received_row = 10'(frr);
    cfg.received_cap = 11'(cap);
    @(negedge clk);
    phase = PHASE_CHECK;
    @(negedge clk);

    // Init: column tables, LDPC and padding rows
    $display("init: K'=%0d K=%0d S=%0d H=%0d W=%0d P=%0d, %0d received rows", kp, k, s, h, w, p, build_rows.size());
    phase = PHASE_INIT;
    init_start = 1'b1;
    @(negedge clk);
    init_start = 1'b0;
    wait_for("init build_done", build_done, 2000000);

    // Receive: the build stream, then the end of reception
    if (!fail_seen) begin
      @(negedge clk);
      phase = PHASE_RECEIVE;
      receive_start = 1'b1;
      @(negedge clk);
      receive_start = 1'b0;
      for (int i = 0; i < build_rows.size() && !fail_seen; i++) begin
        while (!chance(100 - stall)) @(negedge clk);
        build_valid = 1'b1;
        build_row = 10'(build_rows[i]);
        build_isi = 23'(build_isis[i]);
        forever begin
          automatic logic accepted = build_ready;
          @(negedge clk);
          if (accepted || fail_seen) break;
        end
        build_valid = 1'b0;
      end
      repeat (3) @(negedge clk);
      ingress_done = 1'b1;
      @(negedge clk);
      ingress_done = 1'b0;
      wait_for("receive build_done", build_done, 2000000);
    end
    $display("build: ended at cycle %0d", cycle);

    // Peel
    if (!fail_seen) begin
      @(negedge clk);
      phase = PHASE_PEEL;
      peel_start = 1'b1;
      peel_begin = cycle;
      @(negedge clk);
      peel_start = 1'b0;
      wait_for("peel_done", peel_done, 4000000);
      peel_end = cycle;

      // Abort in the cycle after the failure pulse, as the control does
      if (fail_seen && hold > 0) phase = PHASE_FINISH;
      $display("peel: %0d cycles, %0d operations, %0d dense rows", peel_end - peel_begin, op_count, dense_count);
      if (expect_dst.size() > 0) begin
        $display("peel: %0.2f cycles per operation", real'(peel_end - peel_begin) / real'(expect_dst.size()));
      end
    end
    repeat (4) @(negedge clk);

    // Results
    if (expect_result == 0) begin
      if (fail_seen) error($sformatf("failure %0d, expected success", fail_seen_code));
    end
    else if (!fail_seen || fail_seen_code != expect_result) begin
      error($sformatf("result %0d, expected failure %0d", fail_seen ? fail_seen_code : 0, expect_result));
    end
    if (int'(inactive_count) != expect_u) error($sformatf("u %0d, expected %0d", inactive_count, expect_u));
    if (expect_result != 4 && longint'(pivot_signature) != expect_signature) begin
      error($sformatf("signature %08x, expected %08x", pivot_signature, expect_signature));
    end
    if (fail_operation_pending && operation_hold > 0) begin
      // The abort drops the operation in the output register and the one in the spare
      if (op_count < expect_dst.size() - 2 || op_count >= expect_dst.size()) begin
        error($sformatf("%0d operations, expected %0d less the one or two pending at the failure", op_count,
                        expect_dst.size()));
      end
    end
    else if (op_count != expect_dst.size()) begin
      error($sformatf("%0d operations, expected %0d", op_count, expect_dst.size()));
    end
    if (expect_result == RESULT_INACTIVE && hold > 0) begin
      held_failures++;
      $display("failure: tuple request pending %0d, %0d responses outstanding, %0d requests held, last one held %0d",
               fail_request_pending, fail_outstanding, held_requests, fail_request_held);
      $display("failure: operation pending %0d, %0d of %0d operations taken", fail_operation_pending, op_count,
               expect_dst.size());
      if (!fail_request_held) error("the last tuple request ahead of the failure was not held");
      if (operation_hold > 0 && !fail_operation_pending) error("no operation was pending at the failure");
    end
    if (expect_result == 0 && dense_last_seen == 0) error("no last dense row");

    // Tables after peeling
    if (expect_result == 0) begin
      phase = PHASE_HDPC;
      @(negedge clk);
      check_table();
    end

    $display("%s: u=%0d signature=%08x, %0d errors so far", case_file, inactive_count, pivot_signature, errors);
    phase = PHASE_FINISH;
    @(negedge clk);
    phase = PHASE_IDLE;
    repeat (200) @(negedge clk);
    while (a_rsp_valid) @(negedge clk);
  endtask

  initial begin
    string names;
    string files [$];
    int first;
    if (!$value$plusargs("case=%s", names)) $fatal(1, "+case=<file>[,<file>...] missing");
    if (!$value$plusargs("stall=%d", stall)) stall = 25;
    if (!$value$plusargs("hold=%d", hold)) hold = 0;
    if (!$value$plusargs("operation_hold=%d", operation_hold)) operation_hold = 0;
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        files.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int a = 0; a < 256; a++) begin
        dm_memory[i][a] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
    reset = 1'b1;
    phase = PHASE_IDLE;
    init_start = 1'b0;
    receive_start = 1'b0;
    peel_start = 1'b0;
    ingress_done = 1'b0;
    build_valid = 1'b0;
    table_cr0_valid = 1'b0;
    table_cr0_write = 1'b0;
    table_cr0_address = '0;
    table_cr0_write_data = '0;
    table_cr1_valid = 1'b0;
    table_cr1_write = 1'b0;
    table_cr1_address = '0;
    table_cr1_write_data = '0;
    table_bi_valid = 1'b0;
    table_bi_write = 1'b0;
    table_bi_row = '0;
    table_bi_write_data = '0;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);

    // Decode the cases back to back
    foreach (files[i]) begin
      case_file = files[i];
      load_case();
      run_decode();
    end
    if (hold > 0 && held_failures == 0) error("no INACTIVE case among the cases, so no failure with requests held");

    if (errors == 0) $display("PASS %s", names);
    else $display("FAIL %s: %0d errors", names, errors);
    $finish;
  end

endmodule
