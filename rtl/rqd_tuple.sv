// Tuple generator

module rqd_tuple (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  rqd_pkg::config_t cfg,

  input  logic a_req_valid,
  output logic a_req_ready,
  input  logic [1:0] a_req_kind,
  input  logic [22:0] a_req_value,
  input  logic [9:0] a_req_tag,
  output logic a_rsp_valid,
  input  logic a_rsp_ready,
  output logic a_rsp_last,
  output logic [9:0] a_rsp_tag,
  output logic [9:0] a_rsp_column,
  output logic [20:0] a_rsp_ldpc_rows,
  output logic [4:0] a_rsp_hdpc_a,
  output logic [4:0] a_rsp_hdpc_b,

  input  logic b_req_valid,
  output logic b_req_ready,
  input  logic [1:0] b_req_kind,
  input  logic [22:0] b_req_value,
  input  logic [9:0] b_req_tag,
  output logic b_rsp_valid,
  input  logic b_rsp_ready,
  output logic b_rsp_last,
  output logic [9:0] b_rsp_tag,
  output logic [9:0] b_rsp_column,
  output logic [20:0] b_rsp_ldpc_rows,
  output logic [4:0] b_rsp_hdpc_a,
  output logic [4:0] b_rsp_hdpc_b
);

  import rqd_pkg::*;

  localparam logic [1:0] KIND_COLUMNS = 2'd0;
  localparam logic [1:0] KIND_LT_ROW = 2'd1;
  localparam logic [1:0] KIND_LDPC_ROW = 2'd2;
  localparam int INFO_DEPTH = 8;
  localparam int JOB_DEPTH = 2;
  localparam logic [10:0] DEGREE_MODULUS = 11'd1024;

  // Degree table f[1] to f[29], RFC 6330, Section 5.3.5.2
  localparam logic [19:0] DEGREE_F [1:29] = '{
    20'd5243, 20'd529531, 20'd704294, 20'd791675, 20'd844104, 20'd879057, 20'd904023,
    20'd922747, 20'd937311, 20'd948962, 20'd958494, 20'd966438, 20'd973160, 20'd978921,
    20'd983914, 20'd988283, 20'd992138, 20'd995565, 20'd998631, 20'd1001391, 20'd1003887,
    20'd1006157, 20'd1008229, 20'd1010129, 20'd1011876, 20'd1013490, 20'd1014983,
    20'd1016370, 20'd1017662
  };

  typedef struct packed {
    logic [1:0] kind;
    logic port;
    logic [9:0] tag;
    logic [6:0] row;
  } info_t;

  // LT tuple, or COLUMNS entry, or LDPC row in the low bits
  typedef struct packed {
    logic [4:0] d;
    logic [9:0] a;
    logic [9:0] b;
    logic d1_three;
    logic [7:0] a1;
    logic [7:0] b1;
  } lt_job_t;

  typedef struct packed {
    logic [9:0] column;
    logic [20:0] ldpc_rows;
    logic [4:0] hdpc_a;
    logic [4:0] hdpc_b;
    logic last;
  } column_job_t;

  typedef struct packed {
    logic [1:0] kind;
    logic port;
    logic [9:0] tag;
    logic [6:0] row;
    logic [41:0] payload;
  } job_t;

  // Degree from v = Rand(y, 0, 2^20), before the W-2 cap
  // The bounds rise, so the compares form a thermometer code, and the degree is the one place
  // where it ends. Encoding that place takes two gate levels where a sum of the compares took six.
  function automatic logic [4:0] degree_of(input logic [19:0] v);
    logic [30:1] at_least;
    logic [4:0] degree;
    at_least[1] = 1'b1;
    for (int d = 1; d <= 29; d++) begin
      at_least[d+1] = v >= DEGREE_F[d];
    end
    degree = 5'd0;
    for (int d = 1; d <= 30; d++) begin
      if (at_least[d] && (d == 30 || !at_least[(d == 30) ? 30 : d + 1])) begin
        degree = degree | 5'(d);
      end
    end
    degree_of = degree;
  endfunction

  // Modular steps on values below the modulus
  function automatic logic [6:0] add_mod7(input logic [6:0] x, input logic [6:0] step,
                                          input logic [6:0] modulus);
    logic [7:0] sum;
    logic [7:0] wrapped;
    sum = {1'b0, x} + {1'b0, step};
    wrapped = sum - {1'b0, modulus};
    add_mod7 = wrapped[7] ? sum[6:0] : wrapped[6:0];
  endfunction

  function automatic logic [6:0] sub_mod7(input logic [6:0] x, input logic [6:0] step,
                                          input logic [6:0] modulus);
    logic [7:0] difference;
    difference = {1'b0, x} - {1'b0, step};
    sub_mod7 = difference[7] ? difference[6:0] + modulus : difference[6:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Block constants, two register stages behind cfg
  // A = 53591 + 997 J is even exactly when J is odd, and then takes +1 (RFC 6330, Section 5.3.5.4).

  logic [21:0] j_times_997;
  logic [24:0] j_times_10267;
  logic [21:0] a_multiplier;
  logic [24:0] b_addend;
  logic [10:0] modulus_w1;
  logic [10:0] modulus_p11;
  logic [10:0] modulus_h1;
  logic [4:0] degree_cap;
  logic [10:0] hdpc_limit;
  logic [10:0] column_before_last;
  logic [6:0] s_mod;
  logic [6:0] s_step1;
  logic [6:0] s_step2;
  logic [6:0] s_step3;
  logic p_zero;

  always_ff @(posedge clk) begin
    j_times_997 <= ({11'd0, cfg.j} << 10) - ({11'd0, cfg.j} << 5) + ({11'd0, cfg.j} << 2)
                   + {11'd0, cfg.j};
    j_times_10267 <= ({14'd0, cfg.j} << 13) + ({14'd0, cfg.j} << 11) + ({14'd0, cfg.j} << 4)
                     + ({14'd0, cfg.j} << 3) + ({14'd0, cfg.j} << 1) + {14'd0, cfg.j};
    a_multiplier <= (22'd53591 + j_times_997) | {21'd0, j_times_997[0]};
    b_addend <= j_times_10267 + 25'd10267;
    modulus_w1 <= (cfg.w > 11'd1) ? cfg.w - 11'd1 : 11'd1;
    modulus_p11 <= (cfg.p1 > 8'd1) ? {3'd0, cfg.p1 - 8'd1} : 11'd1;
    modulus_h1 <= (cfg.h > 10'd1) ? {1'b0, cfg.h - 10'd1} : 11'd1;
    degree_cap <= (cfg.w >= 11'd32) ? 5'd30 : ((cfg.w >= 11'd2) ? cfg.w[4:0] - 5'd2 : 5'd0);
    hdpc_limit <= cfg.k_prime + {1'b0, cfg.s} - 11'd1;
    column_before_last <= cfg.l - 11'd2;
    s_mod <= cfg.s[6:0];
    s_step1 <= (cfg.s > 10'd1) ? 7'd1 : 7'd0;
    s_step2 <= (cfg.s > 10'd2) ? 7'd2 : 7'd0;
    s_step3 <= (cfg.s > 10'd3) ? 7'd3 : ((cfg.s == 10'd2) ? 7'd1 : 7'd0);
    p_zero <= (cfg.p == 8'd0);
  end

  // ---------------------------------------------------------------------------
  // Multiply stage: Y = B + X*A in five 5-bit Horner steps, ahead of the issue slot

  logic advance;
  logic multiply_valid;
  logic [1:0] multiply_kind;
  logic [22:0] multiply_x;
  logic [2:0] multiply_count;
  logic [31:0] multiply_acc;
  logic [4:0] multiply_next_digit;
  logic [26:0] multiply_partial;
  logic multiply_done;
  logic handover;
  logic [3:0] info_count;
  logic info_room;
  logic accept;
  logic [1:0] accept_kind;
  logic [22:0] accept_value;
  logic [9:0] accept_tag;
  logic accept_port;
  logic slot_valid;
  logic [1:0] slot_kind;
  logic [22:0] slot_x;
  logic [31:0] slot_y;
  logic [2:0] slot_step;
  logic [9:0] slot_column;
  logic slot_sub;
  logic slot_last;
  logic slot_free;
  logic issue_valid;
  logic issue_fire;

  assign info_room = (info_count < 4'(INFO_DEPTH));
  assign multiply_done = (multiply_kind != KIND_LT_ROW) || (multiply_count == 3'd5);
  assign slot_free = !slot_valid || (issue_fire && slot_last);
  assign handover = multiply_valid && multiply_done && slot_free;
  assign a_req_ready = info_room && (!multiply_valid || handover);
  assign b_req_ready = a_req_ready && !a_req_valid;
  assign accept = (a_req_valid || b_req_valid) && a_req_ready;
  assign accept_port = !a_req_valid;
  assign accept_kind = a_req_valid ? a_req_kind : b_req_kind;
  assign accept_value = a_req_valid ? a_req_value : b_req_value;
  assign accept_tag = a_req_valid ? a_req_tag : b_req_tag;

  // Next digit, multiplied ahead of its step
  always_comb begin
    unique case (multiply_count)
      3'd1: multiply_next_digit = multiply_x[14:10];
      3'd2: multiply_next_digit = multiply_x[9:5];
      default: multiply_next_digit = multiply_x[4:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      multiply_valid <= 1'b0;
    end
    else if (accept) begin
      multiply_valid <= 1'b1;
    end
    else if (handover) begin
      multiply_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      multiply_kind <= accept_kind;
      multiply_x <= accept_value;
      multiply_count <= 3'd0;
      multiply_acc <= 32'd0;
      multiply_partial <= 27'(a_multiplier) * 27'(accept_value[22:20]);
    end
    else if (multiply_count != 3'd5) begin
      multiply_count <= multiply_count + 3'd1;
      multiply_partial <= 27'(a_multiplier) * 27'((multiply_count == 3'd0) ? multiply_x[19:15] : multiply_next_digit);
      multiply_acc <= (multiply_acc << 5) + {5'd0, multiply_partial}
                      + ((multiply_count == 3'd4) ? {7'd0, b_addend} : 32'd0);
    end
  end

  // Issue slot; item order of an LT row: x3, x4, x5, y0, y1, y2
  assign issue_valid = slot_valid;
  assign issue_fire = issue_valid && advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
    end
    else if (handover) begin
      slot_valid <= 1'b1;
    end
    else if (issue_fire && slot_last) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      slot_kind <= multiply_kind;
      slot_x <= multiply_x;
      slot_y <= multiply_acc;
      slot_step <= 3'd0;
      slot_column <= 10'd0;
      slot_sub <= 1'b0;
      slot_last <= (multiply_kind == KIND_LDPC_ROW);
    end
    else if (issue_fire) begin
      slot_step <= slot_step + 3'd1;
      if (slot_kind == KIND_LT_ROW) begin
        slot_last <= (slot_step == 3'd4);
      end
      else if (slot_kind == KIND_COLUMNS) begin
        if ({1'b0, slot_column} >= hdpc_limit || slot_sub) begin
          slot_column <= slot_column + 10'd1;
          slot_sub <= 1'b0;
          slot_last <= ({1'b0, slot_column} == column_before_last);
        end
        else begin
          slot_sub <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rand pipeline: index (A), table (B), degree (C), modulo (16 stages)

  logic gated_clk;
  logic [31:0] issue_value;
  logic [2:0] issue_i;
  logic [10:0] issue_modulus;

  rqd_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(advance || reset),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_comb begin
    issue_value = {9'd0, slot_x};
    issue_i = 3'd0;
    issue_modulus = DEGREE_MODULUS;
    unique case (slot_kind)
      KIND_LT_ROW: begin
        unique case (slot_step)
          3'd0: begin
            issue_i = 3'd3;
            issue_modulus = 11'd2;
          end
          3'd1: begin
            issue_i = 3'd4;
            issue_modulus = modulus_p11;
          end
          3'd2: begin
            issue_i = 3'd5;
            issue_modulus = {3'd0, cfg.p1};
          end
          3'd3: begin
            issue_value = slot_y;
            issue_i = 3'd0;
            issue_modulus = DEGREE_MODULUS;
          end
          3'd4: begin
            issue_value = slot_y;
            issue_i = 3'd1;
            issue_modulus = modulus_w1;
          end
          default: begin
            issue_value = slot_y;
            issue_i = 3'd2;
            issue_modulus = cfg.w;
          end
        endcase
      end
      KIND_COLUMNS: begin
        issue_value = {22'd0, slot_column} + 32'd1;
        issue_i = slot_sub ? 3'd7 : 3'd6;
        issue_modulus = slot_sub ? modulus_h1 : {1'b0, cfg.h};
      end
      default: begin
        issue_i = 3'd0;
        issue_modulus = DEGREE_MODULUS;
      end
    endcase
  end

  // Stage A
  logic a_valid;
  logic [7:0] a_index [4];
  logic [2:0] a_i;
  logic [10:0] a_modulus;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end
    else begin
      a_valid <= issue_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int t = 0; t < 4; t++) begin
      a_index[t] <= issue_value[8*t +: 8] + {5'd0, issue_i};
    end
    a_i <= issue_i;
    a_modulus <= issue_modulus;
  end

  // Stage B: one table per ROM copy, so each copy keeps a quarter of its cases
  logic [31:0] table_value [4];
  logic b_valid;
  logic [31:0] b_rand;
  logic [2:0] b_i;
  logic [10:0] b_modulus;

  for (genvar t = 0; t < 4; t++) begin : g_table
    rqd_rand_table u_rand_table (
      .table_select(2'(t)),
      .index(a_index[t]),
      .value(table_value[t])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      b_valid <= 1'b0;
    end
    else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    b_rand <= table_value[0] ^ table_value[1] ^ table_value[2] ^ table_value[3];
    b_i <= a_i;
    b_modulus <= a_modulus;
  end

  // Stage C: item y0 carries Deg[v] through the modulo as d mod 1024
  logic c_valid;
  logic [31:0] c_dividend;
  logic [2:0] c_i;
  logic [10:0] c_modulus;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      c_valid <= 1'b0;
    end
    else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    c_dividend <= (b_i == 3'd0) ? {27'd0, degree_of(b_rand[19:0])} : b_rand;
    c_i <= b_i;
    c_modulus <= b_modulus;
  end

  logic exit_valid;
  logic [9:0] exit_value;
  logic [2:0] exit_i;

  rqd_modulo #(
    .META_BITS(3)
  ) u_modulo (
    .clk(gated_clk),
    .reset(reset),
    .in_valid(c_valid),
    .in_dividend(c_dividend),
    .in_modulus(c_modulus),
    .in_meta(c_i),
    .out_valid(exit_valid),
    .out_remainder(exit_value),
    .out_meta(exit_i)
  );

  // ---------------------------------------------------------------------------
  // Request information, in request order

  info_t info [INFO_DEPTH];
  logic [2:0] info_write;
  logic [2:0] info_read;
  info_t info_head;
  logic info_pop;

  assign info_head = info[info_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      info_write <= 3'd0;
      info_read <= 3'd0;
      info_count <= 4'd0;
    end
    else begin
      if (accept) begin
        info_write <= info_write + 3'd1;
      end
      if (info_pop) begin
        info_read <= info_read + 3'd1;
      end
      info_count <= info_count + {3'd0, accept} - {3'd0, info_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      info[info_write] <= '{kind: accept_kind, port: accept_port, tag: accept_tag,
                            row: accept_value[6:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Tuple assembly at the modulo exit

  logic [1:0] job_count;
  logic consume;
  logic job_push;
  job_t job_in;
  logic d1_bit;
  logic [7:0] a1_part;
  logic [7:0] b1_part;
  logic [4:0] d_part;
  logic [9:0] a_part;
  logic [4:0] hdpc_a_part;
  logic [9:0] sweep_column;
  logic [6:0] sweep_r0;
  logic [6:0] sweep_r1;
  logic [6:0] sweep_r2;
  logic [6:0] row1;
  logic [6:0] row2;
  logic sweep_rand;
  logic [4:0] degree_capped;
  logic [10:0] hdpc_sum;
  logic [10:0] hdpc_wrapped;
  lt_job_t lt_job;
  column_job_t column_job;

  assign advance = !(exit_valid && job_count == 2'(JOB_DEPTH));
  assign consume = exit_valid && advance;
  assign sweep_rand = ({1'b0, sweep_column} < hdpc_limit);
  assign row1 = (sweep_column == 10'd0) ? s_step1 : sweep_r1;
  assign row2 = (sweep_column == 10'd0) ? s_step2 : sweep_r2;
  assign degree_capped = (d_part > degree_cap) ? degree_cap : d_part;
  assign hdpc_sum = {6'd0, hdpc_a_part} + {1'b0, exit_value} + 11'd1;
  assign hdpc_wrapped = hdpc_sum - {1'b0, cfg.h};

  always_comb begin
    lt_job = '{d: degree_capped, a: a_part, b: exit_value,
               d1_three: d1_bit && degree_capped < 5'd4, a1: a1_part, b1: b1_part};
    column_job = '{column: sweep_column, ldpc_rows: 21'd0, hdpc_a: 5'd0, hdpc_b: 5'd0,
                   last: ({1'b0, sweep_column} == cfg.l - 11'd1)};
    if ({1'b0, sweep_column} < cfg.b) begin
      column_job.ldpc_rows = {row2, row1, sweep_r0};
    end
    if (sweep_rand) begin
      column_job.hdpc_a = hdpc_a_part;
      column_job.hdpc_b = hdpc_wrapped[10] ? hdpc_sum[4:0] : hdpc_wrapped[4:0];
    end
    else if ({1'b0, sweep_column} == hdpc_limit) begin
      column_job.hdpc_a = 5'd31;
      column_job.hdpc_b = 5'd31;
    end

    job_in = '{kind: info_head.kind, port: info_head.port, tag: info_head.tag,
               row: info_head.row, payload: '0};
    job_push = 1'b0;
    info_pop = 1'b0;
    unique case (info_head.kind)
      KIND_LT_ROW: begin
        job_in.payload = lt_job;
        job_push = consume && exit_i == 3'd2;
        info_pop = job_push;
      end
      KIND_COLUMNS: begin
        job_in.payload = column_job;
        job_push = consume && (!sweep_rand || exit_i == 3'd7);
        info_pop = job_push && column_job.last;
      end
      default: begin
        job_push = consume;
        info_pop = consume;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      unique case (exit_i)
        3'd3: d1_bit <= exit_value[0];
        3'd4: a1_part <= exit_value[7:0] + 8'd1;
        3'd5: b1_part <= exit_value[7:0];
        3'd0: d_part <= exit_value[4:0];
        3'd1: a_part <= exit_value + 10'd1;
        3'd6: hdpc_a_part <= exit_value[4:0];
        default: begin
        end
      endcase
    end
  end

  // Walk c % S and the two other LDPC rows of column c along the sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_column <= 10'd0;
      sweep_r0 <= 7'd0;
    end
    else if (job_push && info_head.kind == KIND_COLUMNS) begin
      if (column_job.last) begin
        sweep_column <= 10'd0;
        sweep_r0 <= 7'd0;
      end
      else begin
        sweep_column <= sweep_column + 10'd1;
        sweep_r0 <= add_mod7(sweep_r0, s_step1, s_mod);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_push && info_head.kind == KIND_COLUMNS) begin
      if (sweep_r0 == s_mod - 7'd1) begin
        sweep_r1 <= add_mod7(row1, s_step2, s_mod);
        sweep_r2 <= add_mod7(row2, s_step3, s_mod);
      end
      else begin
        sweep_r1 <= add_mod7(row1, s_step1, s_mod);
        sweep_r2 <= add_mod7(row2, s_step1, s_mod);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Job queue

  job_t jobs [JOB_DEPTH];
  logic job_write;
  logic job_read;
  logic job_pop;
  job_t job_head;

  assign job_head = jobs[job_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      job_write <= 1'b0;
      job_read <= 1'b0;
      job_count <= 2'd0;
    end
    else begin
      if (job_push) begin
        job_write <= !job_write;
      end
      if (job_pop) begin
        job_read <= !job_read;
      end
      job_count <= job_count + {1'b0, job_push} - {1'b0, job_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (job_push) begin
      jobs[job_write] <= job_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Column walker and response register

  localparam logic [1:0] LDPC_CIRCULANT = 2'd0;
  localparam logic [1:0] LDPC_IDENTITY = 2'd1;
  localparam logic [1:0] LDPC_PI_FIRST = 2'd2;
  localparam logic [1:0] LDPC_PI_SECOND = 2'd3;

  logic walk_valid;
  logic walk_lt;
  logic walk_port;
  logic [9:0] walk_tag;
  logic [9:0] walk_b;
  logic [9:0] walk_a;
  logic [4:0] walk_lt_left;
  logic walk_in_pi;
  logic [7:0] walk_b1;
  logic [7:0] walk_a1;
  logic [1:0] walk_pi_left;
  logic [6:0] walk_row;
  logic [9:0] walk_base;
  logic [6:0] walk_r1;
  logic [6:0] walk_r2;
  logic [1:0] walk_candidate;
  logic [1:0] walk_ldpc_phase;
  logic [6:0] walk_row_mod_p;

  logic out_valid;
  logic out_port;
  logic out_free;
  logic [9:0] out_column;
  logic out_last;
  logic [9:0] out_tag;
  logic [20:0] out_ldpc_rows;
  logic [4:0] out_hdpc_a;
  logic [4:0] out_hdpc_b;

  logic emit;
  logic emit_last;
  logic [9:0] emit_column;
  logic walk_step;
  logic walk_finish;
  logic load_walk;
  logic emit_column_job;
  logic [10:0] lt_sum;
  logic [10:0] lt_wrapped;
  logic [8:0] pi_sum;
  logic [8:0] pi_wrapped;
  logic [7:0] pi_next;
  logic pi_skip;
  logic [6:0] ldpc_offset;
  logic [10:0] ldpc_column;
  logic ldpc_reduced;
  logic [6:0] ldpc_next_pi;
  lt_job_t head_lt;
  column_job_t head_column;

  assign out_free = !out_valid || (out_port ? b_rsp_ready : a_rsp_ready);
  assign head_lt = job_head.payload;
  assign head_column = job_head.payload;

  assign lt_sum = {1'b0, walk_b} + {1'b0, walk_a};
  assign lt_wrapped = lt_sum - cfg.w;
  assign pi_sum = {1'b0, walk_b1} + {1'b0, walk_a1};
  assign pi_wrapped = pi_sum - {1'b0, cfg.p1};
  assign pi_next = pi_wrapped[8] ? pi_sum[7:0] : pi_wrapped[7:0];
  assign pi_skip = (walk_b1 >= cfg.p);
  assign ldpc_reduced = ({1'b0, walk_row_mod_p} < cfg.p);
  assign ldpc_next_pi = (walk_row_mod_p + 7'd1 == cfg.p[6:0]) ? 7'd0 : walk_row_mod_p + 7'd1;

  always_comb begin
    unique case (walk_candidate)
      2'd0: ldpc_offset = walk_row;
      2'd1: ldpc_offset = walk_r1;
      default: ldpc_offset = walk_r2;
    endcase
  end

  assign ldpc_column = {1'b0, walk_base} + {4'd0, ldpc_offset};

  // One walker step: emit at most one column
  always_comb begin
    emit = 1'b0;
    emit_last = 1'b0;
    emit_column = walk_b;
    if (walk_lt) begin
      if (!walk_in_pi) begin
        emit = 1'b1;
        emit_column = walk_b;
        emit_last = (walk_lt_left == 5'd0) && p_zero;
      end
      else begin
        emit = !pi_skip;
        emit_column = cfg.w[9:0] + {2'd0, walk_b1};
        emit_last = (walk_pi_left == 2'd0);
      end
    end
    else begin
      unique case (walk_ldpc_phase)
        LDPC_CIRCULANT: begin
          emit = (ldpc_column < cfg.b);
          emit_column = ldpc_column[9:0];
        end
        LDPC_IDENTITY: begin
          emit = 1'b1;
          emit_column = cfg.b[9:0] + {3'd0, walk_row};
          emit_last = p_zero;
        end
        LDPC_PI_FIRST: begin
          emit = ldpc_reduced;
          emit_column = cfg.w[9:0] + {3'd0, walk_row_mod_p};
        end
        default: begin
          emit = 1'b1;
          emit_column = cfg.w[9:0] + {3'd0, ldpc_next_pi};
          emit_last = 1'b1;
        end
      endcase
    end
  end

  assign walk_step = walk_valid && out_free;
  assign walk_finish = walk_step && emit && emit_last;
  assign load_walk = (job_count != 2'd0) && job_head.kind != KIND_COLUMNS
                     && (!walk_valid || walk_finish);
  assign emit_column_job = (job_count != 2'd0) && job_head.kind == KIND_COLUMNS
                           && !walk_valid && out_free;
  assign job_pop = load_walk || emit_column_job;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_valid <= 1'b0;
    end
    else if (load_walk) begin
      walk_valid <= 1'b1;
    end
    else if (walk_finish) begin
      walk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_walk) begin
      walk_lt <= (job_head.kind == KIND_LT_ROW);
      walk_port <= job_head.port;
      walk_tag <= job_head.tag;
      walk_b <= head_lt.b;
      walk_a <= head_lt.a;
      walk_lt_left <= (head_lt.d == 5'd0) ? 5'd0 : head_lt.d - 5'd1;
      walk_in_pi <= 1'b0;
      walk_b1 <= head_lt.b1;
      walk_a1 <= head_lt.a1;
      walk_pi_left <= head_lt.d1_three ? 2'd2 : 2'd1;
      walk_row <= job_head.row;
      walk_base <= 10'd0;
      walk_r1 <= sub_mod7(job_head.row, s_step1, s_mod);
      walk_r2 <= sub_mod7(job_head.row, s_step2, s_mod);
      walk_candidate <= 2'd0;
      walk_ldpc_phase <= LDPC_CIRCULANT;
      walk_row_mod_p <= job_head.row;
    end
    else begin
      if (!ldpc_reduced) begin
        walk_row_mod_p <= walk_row_mod_p - cfg.p[6:0];
      end
      if (walk_step) begin
        if (walk_lt) begin
          if (!walk_in_pi) begin
            walk_b <= lt_wrapped[10] ? lt_sum[9:0] : lt_wrapped[9:0];
            walk_lt_left <= walk_lt_left - 5'd1;
            walk_in_pi <= (walk_lt_left == 5'd0);
          end
          else begin
            walk_b1 <= pi_next;
            if (emit) begin
              walk_pi_left <= walk_pi_left - 2'd1;
            end
          end
        end
        else begin
          unique case (walk_ldpc_phase)
            LDPC_CIRCULANT: begin
              if (walk_candidate == 2'd2) begin
                walk_candidate <= 2'd0;
                walk_base <= walk_base + {3'd0, s_mod};
                walk_r1 <= sub_mod7(walk_r1, s_step1, s_mod);
                walk_r2 <= sub_mod7(walk_r2, s_step2, s_mod);
                if ({1'b0, walk_base} + {4'd0, s_mod} >= cfg.b) begin
                  walk_ldpc_phase <= LDPC_IDENTITY;
                end
              end
              else begin
                walk_candidate <= walk_candidate + 2'd1;
              end
            end
            LDPC_IDENTITY: walk_ldpc_phase <= LDPC_PI_FIRST;
            LDPC_PI_FIRST: begin
              if (ldpc_reduced) begin
                walk_ldpc_phase <= LDPC_PI_SECOND;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // Response register, shared by both ports
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end
    else if (out_free) begin
      out_valid <= (walk_step && emit) || emit_column_job;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_step && emit) begin
      out_port <= walk_port;
      out_tag <= walk_tag;
      out_column <= emit_column;
      out_last <= emit_last;
    end
    else if (emit_column_job) begin
      out_port <= job_head.port;
      out_tag <= job_head.tag;
      out_column <= head_column.column;
      out_last <= head_column.last;
      out_ldpc_rows <= head_column.ldpc_rows;
      out_hdpc_a <= head_column.hdpc_a;
      out_hdpc_b <= head_column.hdpc_b;
    end
  end

  assign a_rsp_valid = out_valid && !out_port;
  assign b_rsp_valid = out_valid && out_port;
  assign a_rsp_last = out_last;
  assign b_rsp_last = out_last;
  assign a_rsp_tag = out_tag;
  assign b_rsp_tag = out_tag;
  assign a_rsp_column = out_column;
  assign b_rsp_column = out_column;
  assign a_rsp_ldpc_rows = out_ldpc_rows;
  assign b_rsp_ldpc_rows = out_ldpc_rows;
  assign a_rsp_hdpc_a = out_hdpc_a;
  assign b_rsp_hdpc_a = out_hdpc_a;
  assign a_rsp_hdpc_b = out_hdpc_b;
  assign b_rsp_hdpc_b = out_hdpc_b;

endmodule
