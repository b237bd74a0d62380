// Egress unit bench

`timescale 1ns / 1ps

module tb_egress #(
  parameter int NUM_ENGINES = 2
);
  import rqd_pkg::*;

  localparam int NUM_PAIRS = NUM_ENGINES / 2;
  localparam int MAX_ESI = 1024;
  localparam int MAX_DEGREE = 12;
  // A result that arrives with out_valid at edge D can leave on the pins at edge D + 2 at the
  // earliest: one edge into the result buffer and one into the pin register.
  localparam int LOAD_EDGES = 2;

  logic clk = 1'b0;
  always #1 clk = !clk;

  logic reset = 1'b1;
  logic scan_en = 1'b0;
  config_t cfg = '0;
  logic output_start = 1'b0;
  logic b_req_valid;
  logic b_req_ready = 1'b0;
  logic [1:0] b_req_kind;
  logic [22:0] b_req_value;
  logic [9:0] b_req_tag;
  logic b_rsp_valid = 1'b0;
  logic b_rsp_ready;
  logic b_rsp_last = 1'b0;
  logic [9:0] b_rsp_column = '0;
  logic table_cr1_valid;
  logic table_cr1_write;
  logic [10:0] table_cr1_address;
  logic [38:0] table_cr1_write_data;
  logic [38:0] table_cr1_read_data = '0;
  logic [NUM_PAIRS-1:0] op_valid;
  logic [NUM_PAIRS-1:0] op_ready = '0;
  term_t op_term [NUM_PAIRS];
  logic [NUM_PAIRS-1:0] out_valid = '0;
  logic [511:0] out_data [NUM_PAIRS];
  logic [NUM_PAIRS-1:0] out_credit;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [255:0] m_axis_tdata;
  logic [23:0] m_axis_tuser;
  logic m_axis_tlast;
  logic output_done;

  rqd_egress #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_egress (.*);

  // Settings
  string ready_mode;
  string engine_mode;
  int phase;
  int stall_cycles;
  int seed;
  int max_degree;
  int bank_ready_percent;
  int bank_gap_percent;
  int bank_latency_min;
  int bank_latency_max;
  int op_ready_percent;
  int engine_latency_min;
  int engine_latency_max;
  bit full_rate;

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic error(string message);
    errors++;
    if (errors <= 12) $display("ERROR: cycle %0d: %s", cycle, message);
  endtask

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic int unsigned mix(int unsigned value);
    value = (value ^ (value >> 16)) * 32'h7feb352d;
    value = (value ^ (value >> 15)) * 32'h846ca68b;
    return value ^ (value >> 16);
  endfunction

  // Block under test
  int k;
  int block_salt;
  int map_offset;
  int degree_of [MAX_ESI];
  int column_of [MAX_ESI][MAX_DEGREE];
  logic [511:0] symbol_of [MAX_ESI];
  longint delivered_at [MAX_ESI];
  logic block_active = 1'b0;

  function automatic logic [9:0] row_of(int column);
    return 10'((column * 389 + map_offset) % 1024);
  endfunction

  function automatic logic [255:0] beat_word(int beat);
    return symbol_of[beat / 2][256 * (beat % 2) +: 256];
  endfunction

  function automatic logic [511:0] row_data(logic [9:0] row);
    logic [511:0] data;
    for (int w = 0; w < 16; w++) begin
      data[32*w +: 32] = mix(32'(row) * 16 + 32'(w) + 32'(block_salt) * 32'h10001);
    end
    return data;
  endfunction

  // Draw the LT columns of every ESI and the symbol that their rows add up to
  task automatic make_block();
    int base;
    int step;
    map_offset = int'(mix(32'(block_salt) + 7) % 1024);
    for (int e = 0; e < k; e++) begin
      degree_of[e] = 1 + int'(mix(32'(e) + 32'(block_salt) * 977) % 32'(max_degree));
      base = int'(mix(32'(e) * 3 + 32'(block_salt)) % 1024);
      step = 1 + int'(mix(32'(e) * 5 + 1 + 32'(block_salt)) % 80);
      symbol_of[e] = '0;
      for (int i = 0; i < degree_of[e]; i++) begin
        column_of[e][i] = (base + i * step) % 1024;
        symbol_of[e] ^= row_data(row_of(column_of[e][i]));
      end
      delivered_at[e] = -1;
    end
  endtask

  // Answer LT_ROW requests in ESI order, one column a beat
  int request_queue [$];
  longint request_due [$];
  int next_request;
  int response_esi;
  int response_position;

  always @(posedge clk) begin
    if (reset) begin
      b_req_ready <= 1'b0;
      b_rsp_valid <= 1'b0;
      response_esi = -1;
    end
    else begin
      b_req_ready <= chance(bank_ready_percent);
      if (b_req_valid && b_req_ready) begin
        if (!block_active || next_request >= k) begin
          error($sformatf("LT_ROW request for ESI %0d with K = %0d", b_req_value, k));
        end
        else if (b_req_kind != 2'd1 || int'(b_req_value) != next_request || int'(b_req_tag) != next_request % 1024) begin
          error($sformatf("request kind %0d value %0d tag %0d, expected an LT_ROW request for ESI %0d", b_req_kind,
                          b_req_value, b_req_tag, next_request));
        end
        request_queue.push_back(next_request);
        request_due.push_back(cycle + longint'($urandom_range(bank_latency_max, bank_latency_min)));
        next_request++;
      end

      if (b_rsp_valid && b_rsp_ready) begin
        response_position++;
        if (response_position == degree_of[response_esi]) response_esi = -1;
      end
      if (!b_rsp_valid || b_rsp_ready) begin
        b_rsp_valid <= 1'b0;
        if (response_esi < 0 && request_queue.size() > 0 && request_due[0] <= cycle) begin
          response_esi = request_queue.pop_front();
          void'(request_due.pop_front());
          response_position = 0;
        end
        if (response_esi >= 0 && !chance(bank_gap_percent)) begin
          b_rsp_valid <= 1'b1;
          b_rsp_column <= 10'(column_of[response_esi][response_position]);
          b_rsp_last <= response_position == degree_of[response_esi] - 1;
        end
      end
    end
  end

  // Answer CR1 reads TABLE_LATENCY edges after the request is sampled
  logic [TABLE_LATENCY-2:0] read_valid = '0;
  logic [10:0] read_address [TABLE_LATENCY-1];

  function automatic logic [38:0] column_word(logic [10:0] address);
    logic [1:0] state;
    state = address[0] ? COLUMN_RESOLVED : COLUMN_PIVOTED;
    return {27'd0, state, row_of(int'(address[9:0]))};
  endfunction

  always @(posedge clk) begin
    read_valid[0] <= table_cr1_valid && !reset;
    read_address[0] <= table_cr1_address;
    for (int i = 1; i < TABLE_LATENCY - 1; i++) begin
      read_valid[i] <= read_valid[i-1];
      read_address[i] <= read_address[i-1];
    end

    // Drive an unsolved word between reads, so that a read taken in the wrong cycle shows
    if (read_valid[TABLE_LATENCY-2]) table_cr1_read_data <= column_word(read_address[TABLE_LATENCY-2]);
    else table_cr1_read_data <= {7'($urandom), $urandom} & ~(39'd1 << 10);

    if (!reset && table_cr1_valid) begin
      if (table_cr1_write) error("write on the column table port");
      if (table_cr1_address[10]) error($sformatf("table read at %0d, outside the column words", table_cr1_address));
    end
  end

  // Take chains of terms and return one result per chain against the egress credit
  int chain_esi [NUM_PAIRS];
  int chain_position [NUM_PAIRS];
  logic [511:0] chain_sum [NUM_PAIRS];
  int deliver_esi [NUM_PAIRS];
  logic result_done [MAX_ESI];
  logic [511:0] result_data [MAX_ESI];
  longint result_due [MAX_ESI];

  always @(posedge clk) begin
    for (int s = 0; s < NUM_PAIRS; s++) begin
      if (reset) begin
        op_ready[s] <= 1'b0;
        out_valid[s] <= 1'b0;
      end
      else begin
        op_ready[s] <= chance(op_ready_percent);

        // Check each term against the column list of the ESI that the pair owes
        if (op_valid[s] && op_ready[s]) begin
          automatic int e = chain_esi[s];
          automatic int position = chain_position[s];
          if (!block_active || e >= k) begin
            error($sformatf("term on pair %0d for ESI %0d with K = %0d", s, e, k));
          end
          else if (position >= degree_of[e]) begin
            error($sformatf("ESI %0d on pair %0d: term %0d of a chain of %0d", e, s, position, degree_of[e]));
          end
          else if (op_term[s].src != row_of(column_of[e][position]) || op_term[s].first != (position == 0)
                   || op_term[s].last != (position == degree_of[e] - 1) || op_term[s].beta != 8'd1
                   || !op_term[s].to_output || op_term[s].add_dst) begin
            error($sformatf("ESI %0d term %0d: src %0d first %0d last %0d beta %0d to_output %0d add_dst %0d, expected src %0d",
                            e, position, op_term[s].src, op_term[s].first, op_term[s].last, op_term[s].beta,
                            op_term[s].to_output, op_term[s].add_dst, row_of(column_of[e][position])));
          end
          chain_sum[s] = (op_term[s].first ? '0 : chain_sum[s]) ^ row_data(op_term[s].src);
          chain_position[s]++;
          if (op_term[s].last) begin
            if (e < k) begin
              result_done[e] = 1'b1;
              result_data[e] = chain_sum[s];
              result_due[e] = cycle + longint'($urandom_range(engine_latency_max, engine_latency_min));
            end
            chain_esi[s] += NUM_PAIRS;
            chain_position[s] = 0;
          end
        end

        // Deliver a result only while the buffer is free, and not in the cycle after the last
        // delivery, because the credit falls one cycle after out_valid
        out_valid[s] <= 1'b0;
        if (!out_valid[s] && out_credit[s] && deliver_esi[s] < k && result_done[deliver_esi[s]]
            && result_due[deliver_esi[s]] <= cycle) begin
          out_valid[s] <= 1'b1;
          out_data[s] <= result_data[deliver_esi[s]];
          delivered_at[deliver_esi[s]] = cycle + 1;
          deliver_esi[s] += NUM_PAIRS;
        end
      end
    end
  end

  // Drive TREADY in the chosen pattern
  int hold_left = 0;
  int pause_left = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) hold_left = stall_cycles;
    case (ready_mode)
      "high": m_axis_tready <= 1'b1;
      "toggle": m_axis_tready <= 1'(cycle + longint'(phase));
      "stall": begin
        if (hold_left > 0) begin
          m_axis_tready <= 1'b0;
          hold_left--;
        end
        else begin
          m_axis_tready <= 1'b1;
        end
      end
      default: begin
        if (pause_left > 0) begin
          m_axis_tready <= 1'b0;
          pause_left--;
        end
        else if (chance(2)) begin
          m_axis_tready <= 1'b0;
          pause_left = $urandom_range(40, 5);
        end
        else begin
          m_axis_tready <= chance(50);
        end
      end
    endcase
  end

  // Output stream monitor
  int beats;
  int transfers;
  int done_count;
  longint beat_edge [2 * MAX_ESI];
  longint done_edge;
  logic held = 1'b0;
  logic [255:0] held_data;
  logic [23:0] held_user;
  logic held_last;
  logic late_valid_flagged;

  always @(posedge clk) begin
    if (reset) begin
      held = 1'b0;
    end
    else begin
      // Hold the beat while it waits
      if (held && !m_axis_tvalid) begin
        error($sformatf("TVALID fell with TREADY low, beat %0d (ESI %0d) not taken", beats, beats / 2));
      end
      else if (held && (m_axis_tdata != held_data || m_axis_tuser != held_user || m_axis_tlast != held_last)) begin
        error($sformatf("beat %0d changed while TREADY was low: TUSER %0d to %0d, TLAST %0d to %0d, TDATA %s", beats,
                        held_user, m_axis_tuser, held_last, m_axis_tlast,
                        m_axis_tdata == held_data ? "held" : "changed"));
      end
      if (m_axis_tvalid && (!block_active || beats >= 2 * k) && !late_valid_flagged) begin
        error($sformatf("TVALID high with TUSER %0d after the %0d beats of the block", m_axis_tuser, 2 * k));
        late_valid_flagged = 1'b1;
      end

      // Pulse output_done once, after the last beat
      if (output_done) begin
        if (!block_active) error("output_done outside a block");
        else if (done_count > 0) error($sformatf("output_done again, %0d cycles after the first", cycle - done_edge));
        else if (beats != 2 * k) error($sformatf("output_done after %0d of %0d beats", beats, 2 * k));
        done_count++;
        done_edge = cycle;
      end

      // Check each beat in order
      if (m_axis_tvalid && m_axis_tready) begin
        automatic int e = beats / 2;
        automatic int half = beats % 2;
        automatic string note = "";
        transfers++;
        if (!block_active) begin
          error($sformatf("beat with TUSER %0d outside a block", m_axis_tuser));
        end
        else if (beats > 0 && beats <= 2 * k && m_axis_tdata == beat_word(beats - 1)
                 && int'(m_axis_tuser) == (beats - 1) / 2) begin
          error($sformatf("beat %0d (ESI %0d half %0d) sent again", beats - 1, (beats - 1) / 2, (beats - 1) % 2));
        end
        else if (beats >= 2 * k) begin
          error($sformatf("beat %0d beyond the %0d of the block: TUSER %0d TLAST %0d", beats, 2 * k, m_axis_tuser,
                          m_axis_tlast));
          beats++;
        end
        else if (half == 1 && beats + 1 < 2 * k && m_axis_tdata == beat_word(beats + 1)
                 && int'(m_axis_tuser) == e + 1) begin
          error($sformatf("beat %0d (ESI %0d half %0d) lost, the stream went on to the next", beats, e, half));
          beat_edge[beats] = cycle;
          beat_edge[beats+1] = cycle;
          beats += 2;
        end
        else begin
          if (int'(m_axis_tuser) != e) begin
            error($sformatf("beat %0d: TUSER %0d, expected ESI %0d half %0d", beats, m_axis_tuser, e, half));
          end
          if (m_axis_tdata != beat_word(beats)) begin
            if (m_axis_tdata == symbol_of[e][256*(1-half) +: 256]) note = ", the other half";
            else if (e > 0 && m_axis_tdata == symbol_of[e-1][256*half +: 256]) note = ", that of ESI - 1";
            error($sformatf("beat %0d (ESI %0d half %0d): wrong data%s", beats, e, half, note));
          end
          if (m_axis_tlast != (half == 1 && e == k - 1)) begin
            error($sformatf("beat %0d (ESI %0d half %0d): TLAST %0d", beats, e, half, m_axis_tlast));
          end
          beat_edge[beats] = cycle;

          // Leave no idle cycle at the pins with TREADY high while the next word is in hand
          if (ready_mode == "high" && half == 1 && cycle != beat_edge[beats-1] + 1) begin
            error($sformatf("ESI %0d: second beat %0d cycles after the first with TREADY high", e,
                            cycle - beat_edge[beats-1]));
          end
          if (ready_mode == "high" && half == 0) begin
            automatic longint bound = delivered_at[e] + LOAD_EDGES;
            if (e > 0 && beat_edge[beats-1] + 1 > bound) bound = beat_edge[beats-1] + 1;
            if (delivered_at[e] < 0) error($sformatf("ESI %0d sent before its result was delivered", e));
            else if (cycle > bound) begin
              error($sformatf("ESI %0d: first beat at cycle %0d with TREADY high, due by %0d (result in at %0d)", e,
                              cycle, bound, delivered_at[e]));
            end
          end
          beats++;
        end
      end

      held = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_user = m_axis_tuser;
      held_last = m_axis_tlast;
    end
  end

  task automatic report();
    if (errors == 0) $display("PASS egress %s", ready_mode);
    else $display("FAIL egress %s: %0d errors", ready_mode, errors);
    $finish;
  endtask

  // One block of K sub-symbols from output_start to output_done
  task automatic run_block(int block_k, int salt);
    longint start;
    longint limit;
    k = block_k;
    block_salt = salt;
    make_block();
    next_request = 0;
    for (int s = 0; s < NUM_PAIRS; s++) begin
      chain_esi[s] = s;
      chain_position[s] = 0;
      deliver_esi[s] = s;
    end
    for (int e = 0; e < k; e++) result_done[e] = 1'b0;
    beats = 0;
    transfers = 0;
    done_count = 0;
    late_valid_flagged = 1'b0;
    cfg.k = 11'(k);
    repeat (3) @(negedge clk);

    // Start, then wait for output_done and a quiet tail
    block_active = 1'b1;
    output_start = 1'b1;
    start = cycle;
    @(negedge clk);
    output_start = 1'b0;
    limit = start + 400 * longint'(k) + 4000;
    while (done_count == 0 && cycle < limit) @(negedge clk);
    repeat (40) @(negedge clk);

    if (done_count == 0) begin
      error($sformatf("no output_done within %0d cycles: %0d of %0d beats, TVALID %0d", limit - start, beats, 2 * k,
                      m_axis_tvalid));
    end
    if (beats != 2 * k || transfers != 2 * k) begin
      error($sformatf("%0d transfers, %0d of %0d beats in order", transfers, beats, 2 * k));
    end
    if (full_rate && beats == 2 * k && beat_edge[2*k-1] - beat_edge[0] + 1 != 2 * k) begin
      error($sformatf("%0d beats took %0d cycles with TREADY high, expected one beat a cycle", 2 * k,
                      beat_edge[2*k-1] - beat_edge[0] + 1));
    end
    if (b_req_valid || op_valid != '0 || next_request != k) begin
      error($sformatf("left over: b_req_valid %0d, op_valid %b, %0d of %0d requests", b_req_valid, op_valid,
                      next_request, k));
    end
    for (int s = 0; s < NUM_PAIRS; s++) begin
      if (deliver_esi[s] < k) error($sformatf("pair %0d still owes ESI %0d", s, deliver_esi[s]));
    end
    if (beats == 2 * k) begin
      $display("%s K=%0d: %0d beats, first %0d cycles after output_start, %0d beats over %0d cycles (%0.2f a cycle), output_done %0d cycles after the last, %0d cycles in all",
               ready_mode, k, beats, beat_edge[0] - start, 2 * k, beat_edge[2*k-1] - beat_edge[0] + 1,
               real'(2 * k) / real'(beat_edge[2*k-1] - beat_edge[0] + 1), done_edge - beat_edge[2*k-1],
               done_edge - start + 1);
    end
    block_active = 1'b0;

    // Stop at a hung block, since the blocks after it would only repeat the failure
    if (done_count == 0) report();
  endtask

  initial begin
    string k_list;
    int k_values [$];
    int first;
    if (!$value$plusargs("ready=%s", ready_mode)) ready_mode = "high";
    if (!$value$plusargs("engine=%s", engine_mode)) engine_mode = "normal";
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    if (!$value$plusargs("stall=%d", stall_cycles)) stall_cycles = 0;
    if (!$value$plusargs("degree=%d", max_degree)) max_degree = 8;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("k=%s", k_list)) k_list = "10,37,100";
    full_rate = $test$plusargs("full_rate");
    if (max_degree < 1 || max_degree > MAX_DEGREE) $fatal(1, "+degree=%0d outside 1 to %0d", max_degree, MAX_DEGREE);
    if (ready_mode != "high" && ready_mode != "toggle" && ready_mode != "stall" && ready_mode != "random") begin
      $fatal(1, "+ready=%s is not high, toggle, stall or random", ready_mode);
    end
    void'($urandom(seed));

    // Set the neighbours' pace
    case (engine_mode)
      "prompt": begin
        bank_ready_percent = 100;
        bank_gap_percent = 0;
        bank_latency_min = 1;
        bank_latency_max = 1;
        op_ready_percent = 100;
        engine_latency_min = 0;
        engine_latency_max = 0;
      end
      "late": begin
        bank_ready_percent = 50;
        bank_gap_percent = 40;
        bank_latency_min = 2;
        bank_latency_max = 30;
        op_ready_percent = 40;
        engine_latency_min = 10;
        engine_latency_max = 60;
      end
      "normal": begin
        bank_ready_percent = 75;
        bank_gap_percent = 20;
        bank_latency_min = 1;
        bank_latency_max = 4;
        op_ready_percent = 75;
        engine_latency_min = 0;
        engine_latency_max = 6;
      end
      default: $fatal(1, "+engine=%s is not prompt, normal or late", engine_mode);
    endcase

    first = 0;
    for (int i = 0; i <= k_list.len(); i++) begin
      if (i == k_list.len() || k_list[i] == ",") begin
        k_values.push_back(k_list.substr(first, i - 1).atoi());
        first = i + 1;
      end
    end
    $display("egress: NUM_ENGINES=%0d, TREADY %s (phase %0d, stall %0d), engine %s, chains up to %0d terms, seed %0d",
             NUM_ENGINES, ready_mode, phase, stall_cycles, engine_mode, max_degree, seed);

    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);
    foreach (k_values[i]) begin
      if (k_values[i] < 1 || k_values[i] > MAX_ESI) $fatal(1, "K=%0d outside 1 to %0d", k_values[i], MAX_ESI);
      run_block(k_values[i], seed * 101 + i);
    end

    report();
  end

endmodule
