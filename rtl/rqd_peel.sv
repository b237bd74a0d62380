// Peeling unit

module rqd_peel
  import rqd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  config_t cfg,
  input  phase_t phase,
  input  logic init_start,
  input  logic receive_start,
  input  logic peel_start,
  input  logic ingress_done,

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

  output logic dm_valid,
  output logic dm_write,
  output logic [1:0] dm_select,
  output logic [7:0] dm_address,
  output logic [255:0] dm_write_data,
  input  logic [255:0] dm_read_data,

  output logic op_valid,
  input  logic op_ready,
  output term_t op_term,

  output logic dense_row_valid,
  input  logic dense_row_ready,
  output logic [9:0] dense_row,
  output logic dense_row_last,
  output logic dense_row_empty,

  input  logic table_cr0_valid,
  input  logic table_cr0_write,
  input  logic [10:0] table_cr0_address,
  input  logic [38:0] table_cr0_write_data,
  output logic [38:0] table_cr0_read_data,
  input  logic table_cr1_valid,
  input  logic table_cr1_write,
  input  logic [10:0] table_cr1_address,
  input  logic [38:0] table_cr1_write_data,
  output logic [38:0] table_cr1_read_data,
  input  logic table_bi_valid,
  input  logic table_bi_write,
  input  logic [9:0] table_bi_row,
  input  logic [127:0] table_bi_write_data,
  output logic [127:0] table_bi_read_data,

  output logic fail_valid,
  output logic [2:0] fail_code,
  output logic build_done,
  output logic peel_done,
  output logic [7:0] inactive_count,
  output logic [31:0] pivot_signature
);

  localparam int SORT_ENTRIES = 8;
  localparam int ROW_REQUESTS = 4;
  localparam logic [1:0] TUPLE_COLUMNS = 2'd0;
  localparam logic [1:0] TUPLE_LT_ROW = 2'd1;
  localparam logic [1:0] TUPLE_LDPC_ROW = 2'd2;

  typedef enum logic [1:0] {
    ROWOP_DECREMENT,
    ROWOP_MARK,
    ROWOP_BUILD
  } rowop_kind_t;

  typedef enum logic [2:0] {
    BUILD_IDLE,
    BUILD_COLUMNS_REQUEST,
    BUILD_COLUMNS,
    BUILD_ROWS,
    BUILD_INIT_WAIT,
    BUILD_RECEIVE
  } build_state_t;

  typedef enum logic [4:0] {
    PEEL_IDLE,
    PEEL_FIND,
    PEEL_PICK_ROW,
    PEEL_ROW_READ,
    PEEL_ROW_DATA,
    PEEL_ENUM_REQUEST,
    PEEL_ENUM_RESPONSE,
    PEEL_ENUM_DRAIN,
    PEEL_INACT_NEXT,
    PEEL_INACT_MAP,
    PEEL_MARK_ISSUE,
    PEEL_MARK_READ,
    PEEL_PIVOT,
    PEEL_LIST,
    PEEL_JOBS,
    PEEL_SCAN,
    PEEL_SWEEP_START,
    PEEL_SWEEP_READ,
    PEEL_SWEEP_CHECK,
    PEEL_SWEEP_MAP,
    PEEL_DENSE_START,
    PEEL_DENSE,
    PEEL_FINISH
  } peel_state_t;

  typedef enum logic [1:0] {
    ITER_IDLE,
    ITER_NEXT,
    ITER_WAIT,
    ITER_BITS
  } iter_state_t;

  // Lowest set bit as a one-hot, from a log-depth prefix OR
  function automatic logic [63:0] lowest_single(input logic [63:0] bits);
    logic [63:0] seen;
    seen = bits;
    for (int step = 1; step < 64; step = step * 2) begin
      seen = seen | (seen << step);
    end
    lowest_single = bits & ~(seen << 1);
  endfunction

  // Binary index of a one-hot
  function automatic logic [5:0] index_of(input logic [63:0] single);
    for (int j = 0; j < 6; j++) begin
      index_of[j] = 1'b0;
      for (int i = 0; i < 64; i++) begin
        if (((i >> j) & 1) == 1) begin
          index_of[j] = index_of[j] | single[i];
        end
      end
    end
  endfunction

  // Index of the lowest set bit: the lowest non-empty byte, beside the lowest bit of each byte
  function automatic logic [5:0] lowest_bit(input logic [63:0] bits);
    logic [7:0] any;
    logic [7:0] first;
    logic [2:0] inner [8];
    for (int g = 0; g < 8; g++) begin
      any[g] = |bits[8 * g +: 8];
      inner[g] = 3'(index_of(lowest_single(64'(bits[8 * g +: 8]))));
    end
    first = 8'(lowest_single(64'(any)));
    lowest_bit[5:3] = 3'(index_of(64'(first)));
    lowest_bit[2:0] = '0;
    for (int g = 0; g < 8; g++) begin
      lowest_bit[2:0] = lowest_bit[2:0] | ({3{first[g]}} & inner[g]);
    end
  endfunction

  // Memory ports
  logic cr0_enable;
  logic cr0_write_enable;
  logic [10:0] cr0_address;
  logic [38:0] cr0_write_data;
  logic [38:0] cr0_read_data;
  logic cr1_enable;
  logic cr1_write_enable;
  logic [10:0] cr1_address;
  logic [38:0] cr1_write_data;
  logic [38:0] cr1_read_data;
  logic [1:0] bk_enable;
  logic [1:0] bk_write_enable;
  logic [7:0] bk_address [2];
  logic [63:0] bk_write_data [2];
  logic [63:0] bk_read_data [2];
  logic [3:0] bi_enable;
  logic [3:0] bi_write_enable;
  logic [7:0] bi_address [4];
  logic [127:0] bi_write_data [4];
  logic [127:0] bi_read_data [4];

  // Memory requests from the decoder side, before the table port mux
  logic cr0_local_enable;
  logic cr0_local_write;
  logic [10:0] cr0_local_address;
  logic [38:0] cr0_local_data;
  logic cr1_local_enable;
  logic cr1_local_write;
  logic [10:0] cr1_local_address;
  logic [38:0] cr1_local_data;
  logic [3:0] bi_local_enable;
  logic [3:0] bi_local_write;
  logic [7:0] bi_local_address [4];
  logic [127:0] bi_local_data [4];

  // Memory request selects
  logic cr0_columns;
  logic row_write;
  logic cr0_ldpc_mark;
  logic cr0_ldpc_inactive;
  logic cr0_row_read;
  logic [38:0] cr0_column_word;
  logic [38:0] cr0_mark_word;
  logic cr1_columns;
  logic cr1_enumerate;
  logic cr1_pivot;
  logic cr1_inactive;
  logic cr1_inactive_map;
  logic cr1_sweep_read;
  logic cr1_sweep_inactive;
  logic cr1_sweep_map;
  logic [38:0] cr1_column_word;
  logic [1:0] bk_pick;
  logic [1:0] bk_iterate;
  logic [3:0] bi_read;

  // Table port requests
  logic table_cr0_enable;
  logic table_cr0_write_enable;
  logic [10:0] table_cr0_memory_address;
  logic [38:0] table_cr0_memory_data;
  logic table_cr1_enable;
  logic table_cr1_write_enable;
  logic [10:0] table_cr1_memory_address;
  logic [38:0] table_cr1_memory_data;
  logic table_bi_enable;
  logic table_bi_write_enable;
  logic [9:0] table_bi_memory_row;
  logic [127:0] table_bi_memory_data;

  // Configuration
  logic [9:0] lt_first_row;
  logic abort;
  logic table_mode;

  // Build side
  build_state_t build_state;
  logic clear_active;
  logic [7:0] clear_address;
  logic map_pending;
  logic [6:0] map_index;
  logic [9:0] map_column;
  logic generate_padding;
  logic [10:0] generate_value;
  logic [9:0] generate_row;
  logic ingress_seen;
  logic [9:0] fifo_row [ROW_REQUESTS];
  logic [22:0] fifo_isi [ROW_REQUESTS];
  logic [ROW_REQUESTS-1:0] fifo_ldpc;
  logic [1:0] fifo_head;
  logic [2:0] fifo_count;
  logic fifo_room;
  logic fifo_push;
  logic fifo_pop;
  logic [9:0] head_row;
  logic [22:0] head_isi;
  logic head_ldpc;
  logic [5:0] build_degree;
  logic [9:0] build_xor;
  logic [127:0] bi_hold;
  logic build_idle;

  // Tuple request register
  logic request_free;
  logic request_load;
  logic [1:0] request_kind;
  logic [22:0] request_value;
  logic [9:0] request_tag;

  // Tuple response register
  logic held_valid;
  logic held_last;
  logic [9:0] held_column;
  logic [20:0] held_ldpc_rows;
  logic [4:0] held_hdpc_a;
  logic [4:0] held_hdpc_b;
  logic held_lt_column;
  logic [6:0] held_pi_index;
  logic [2:0] held_order;
  logic held_single;
  logic [6:0] held_single_row;
  logic [6:0] sort_r0;
  logic [6:0] sort_r1;
  logic [6:0] sort_r2;
  logic [1:0] sort_rank [3];
  logic [6:0] sort_low [3];
  logic [20:0] column_rows;
  logic [9:0] arriving_row;

  // Tuple responses
  logic response_columns;
  logic response_build;
  logic response_enumerate;
  logic response_take;
  logic need_append;
  logic build_row_finish;
  logic finish_pending;
  logic finish_issue;
  logic [9:0] finish_row;
  logic [22:0] finish_isi;

  // List appends
  logic append_ready;
  logic append_push;
  logic append1_valid;
  logic [9:0] append1_column;
  logic [9:0] append1_row;
  logic append2_valid;
  logic [9:0] append2_column;
  logic [9:0] append2_row;
  logic append3_valid;
  logic [9:0] append3_column;
  logic [9:0] append3_row;
  logic [255:0] dm_word;
  logic [255:0] append_word;
  logic append_full;

  // Row operation pipeline
  logic rowop_issue;
  logic rowop_read;
  rowop_kind_t rowop_kind;
  logic [9:0] rowop_row;
  logic [9:0] rowop_column;
  logic b_valid;
  rowop_kind_t b_kind;
  logic b_write;
  logic [9:0] b_row;
  logic [9:0] b_column;
  logic [5:0] b_degree;
  logic [22:0] b_isi;
  logic [5:0] old_degree;
  logic [5:0] lower_degree;
  logic [9:0] old_xor;
  logic [22:0] old_isi;
  logic [38:0] b_word;
  logic [4:0] build_bucket;
  logic [127:0] decrement_mask;
  logic move_decrement;
  logic [7:0] degree_address [2];
  logic [1:0] fixed_valid;
  logic [7:0] fixed_address;
  logic [1:0] move_valid;
  logic [1:0] move_update;
  logic [1:0] move_clear;
  logic [7:0] move_address [2];
  logic [1:0] c_valid;
  logic [1:0] c_clear;
  logic [7:0] c_address [2];
  logic [15:0] c_bucket [2];
  logic [15:0] c_word_select;
  logic [63:0] c_mask;
  logic [63:0] c_word [2];
  logic [1:0] summary_nonempty;
  logic pipeline_empty;

  // Bucket summaries
  logic summary_clear;
  logic [1:0] parity_found;
  logic [4:0] parity_bucket [2];
  logic [3:0] parity_word [2];
  logic find_found;
  logic [4:0] find_bucket;
  logic [3:0] find_word;
  logic [15:0] bottom_words;
  logic [15:0] top_words;

  // Peeling control
  peel_state_t peel_state;
  logic [4:0] pick_bucket;
  logic [3:0] pick_word;
  logic pick_read;
  logic [63:0] pick_bits;
  logic [5:0] pick_low [2];
  logic [9:0] pivot_row;
  logic pivot_low;
  logic [22:0] pivot_isi;
  logic [5:0] pivot_degree;
  logic [9:0] mark_column;
  logic [9:0] job_column;
  logic [6:0] job_index;
  logic job_pivot;
  logic [6:0] ldpc_entry [3];
  logic [2:0] entry_pivot;
  logic [6:0] ldpc_load [3];
  logic [1:0] ldpc_load_left;
  logic [1:0] ldpc_left;
  logic ldpc_single;
  logic list_more;
  logic list_head_pivot;
  logic job_head_pivot;
  logic list_ready;
  logic [5:0] list_left;
  logic list_wait1;
  logic list_wait2;
  logic fetch;
  logic [9:0] fetch_column;
  logic ldpc_capture;
  logic [22:0] mark_isi;
  logic [6:0] ldpc_word_row [3];
  logic mark_issue;
  logic [9:0] first_row;
  logic first_issue;
  logic first_cancel;
  logic pivot_issue;
  logic mark_pending;
  term_t issue_term;
  term_t op_spare;
  logic op_spare_valid;
  logic op_space;
  logic op_hold;
  logic mark_write;
  logic [9:0] job_head;
  logic job_from_ldpc;
  logic job_head_valid;
  logic job_skip;
  logic job_issue;
  logic job_pop;
  logic job_done;
  logic [9:0] sort_entry [SORT_ENTRIES];
  logic [5:0] sort_found;
  logic [3:0] sort_limit;
  logic [3:0] sort_index;
  logic [9:0] sort_column;
  logic candidate_valid;
  logic [9:0] candidate_column;
  logic candidate_insert;
  logic [SORT_ENTRIES-1:0] sort_less;
  logic [7:0] inactive;
  logic [10:0] active_count;
  logic [31:0] signature;
  logic [10:0] sweep_column;
  logic [8:0] sweep_total;
  logic scan_take;
  logic scan_pending;
  logic [9:0] scan_row;
  logic best_valid;
  logic [9:0] best_row;
  logic [5:0] best_degree;

  // Bucket iterator
  iter_state_t iter_state;
  logic iter_top;
  logic [15:0] iter_mask;
  logic [3:0] iter_word_index;
  logic [3:0] iter_next_word;
  logic [63:0] iter_word;
  logic iter_start;
  logic iter_start_top;
  logic iter_read;
  logic iter_load;
  logic iter_row_valid;
  logic [9:0] iter_row;
  logic iter_take;
  logic iter_done;

  // Dense row output
  logic dense_take;
  logic dense_out_free;
  logic pending_valid;
  logic [9:0] pending_row;

  logic fail_list;
  logic failed;
  logic fail_inactive;
  logic [7:0] fail_count;

  assign lt_first_row = cfg.s + cfg.h;
  assign abort = phase == PHASE_IDLE || phase == PHASE_DRAIN || phase == PHASE_FINISH;

  // Give the memories to the table port one cycle after the phase, in step with the table port's
  // request registers, so that the phase decode reaches no memory pin
  always_ff @(posedge clk) begin
    if (reset) begin
      table_mode <= 1'b0;
    end
    else begin
      table_mode <= phase == PHASE_HDPC || phase == PHASE_DENSE || phase == PHASE_BACKSUB
                    || phase == PHASE_OUTPUT;
    end
  end

  // Memories
  rqd_sram_2048x39 u_cr0 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(cr0_enable),
    .write(cr0_write_enable),
    .address(cr0_address),
    .write_data(cr0_write_data),
    .read_data(cr0_read_data)
  );

  rqd_sram_2048x39 u_cr1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(cr1_enable),
    .write(cr1_write_enable),
    .address(cr1_address),
    .write_data(cr1_write_data),
    .read_data(cr1_read_data)
  );

  rqd_sram_256x64 u_bk0 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(bk_enable[0]),
    .write(bk_write_enable[0]),
    .address(bk_address[0]),
    .write_data(bk_write_data[0]),
    .read_data(bk_read_data[0])
  );

  rqd_sram_256x64 u_bk1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(bk_enable[1]),
    .write(bk_write_enable[1]),
    .address(bk_address[1]),
    .write_data(bk_write_data[1]),
    .read_data(bk_read_data[1])
  );

  rqd_sram_256x128 u_bi0 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(bi_enable[0]),
    .write(bi_write_enable[0]),
    .address(bi_address[0]),
    .write_data(bi_write_data[0]),
    .read_data(bi_read_data[0])
  );

  rqd_sram_256x128 u_bi1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(bi_enable[1]),
    .write(bi_write_enable[1]),
    .address(bi_address[1]),
    .write_data(bi_write_data[1]),
    .read_data(bi_read_data[1])
  );

  rqd_sram_256x128 u_bi2 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(bi_enable[2]),
    .write(bi_write_enable[2]),
    .address(bi_address[2]),
    .write_data(bi_write_data[2]),
    .read_data(bi_read_data[2])
  );

  rqd_sram_256x128 u_bi3 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(bi_enable[3]),
    .write(bi_write_enable[3]),
    .address(bi_address[3]),
    .write_data(bi_write_data[3]),
    .read_data(bi_read_data[3])
  );

  // Table port
  rqd_peel_table u_table (
    .clk(clk),
    .reset(reset),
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
    .cr0_valid(table_cr0_enable),
    .cr0_write(table_cr0_write_enable),
    .cr0_address(table_cr0_memory_address),
    .cr0_write_data(table_cr0_memory_data),
    .cr0_read_data(cr0_read_data),
    .cr1_valid(table_cr1_enable),
    .cr1_write(table_cr1_write_enable),
    .cr1_address(table_cr1_memory_address),
    .cr1_write_data(table_cr1_memory_data),
    .cr1_read_data(cr1_read_data),
    .bi_valid(table_bi_enable),
    .bi_write(table_bi_write_enable),
    .bi_row(table_bi_memory_row),
    .bi_write_data(table_bi_memory_data),
    .bi_read_data(bi_read_data)
  );

  // Summary flags and the pick search
  rqd_peel_buckets u_buckets (
    .clk(clk),
    .clear(summary_clear),
    .update_bucket(c_bucket),
    .update_word(c_word_select),
    .update_nonempty(summary_nonempty),
    .found(parity_found),
    .found_bucket(parity_bucket),
    .found_word(parity_word),
    .lowest_found(find_found),
    .lowest_bucket(find_bucket),
    .lowest_word(find_word),
    .bottom_words(bottom_words),
    .top_words(top_words)
  );

  // Clear the summaries after a reset and at the start of a decode, from a register a cycle
  // later, since the clear reaches every summary flag
  always_ff @(posedge clk) begin
    summary_clear <= reset || init_start;
  end

  // Build: column tables, LDPC, padding and received rows

  assign fifo_room = fifo_count != 3'(ROW_REQUESTS);
  assign head_row = fifo_row[fifo_head];
  assign head_isi = fifo_isi[fifo_head];
  assign head_ldpc = fifo_ldpc[fifo_head];
  assign request_free = !a_req_valid;

  // Sort the three LDPC rows of a circulant column before they go into CR0, comparing on arrival
  // and ordering from the held response. Each row is ranked by the rows below it, and of two
  // equal rows the later one ranks higher.
  assign sort_r0 = held_ldpc_rows[6:0];
  assign sort_r1 = held_ldpc_rows[13:7];
  assign sort_r2 = held_ldpc_rows[20:14];
  assign sort_rank[0] = 2'(held_order[0]) + 2'(held_order[1]);
  assign sort_rank[1] = 2'(!held_order[0]) + 2'(held_order[2]);
  assign sort_rank[2] = 2'(!held_order[1]) + 2'(!held_order[2]);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      sort_low[i] = ({7{sort_rank[0] == 2'(i)}} & sort_r0) | ({7{sort_rank[1] == 2'(i)}} & sort_r1)
                    | ({7{sort_rank[2] == 2'(i)}} & sort_r2);
    end
  end

  // A column past the circulant part has one LDPC row, c - B. Its column word holds that row and
  // a marker in bit 31, so that the peeling finds a column's rows in one read.
  assign column_rows = held_single ? {14'd0, held_single_row}
                                    : {sort_low[2], sort_low[1], sort_low[0]};

  // Hold each response in a register, so that the tuple port reaches no memory pin
  assign a_rsp_ready = !held_valid || response_take;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      held_valid <= 1'b0;
    end
    else if (a_rsp_valid && a_rsp_ready) begin
      held_valid <= 1'b1;
    end
    else if (response_take) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (a_rsp_valid && a_rsp_ready) begin
      held_last <= a_rsp_last;
      held_column <= a_rsp_column;
      held_ldpc_rows <= a_rsp_ldpc_rows;
      held_order[0] <= a_rsp_ldpc_rows[6:0] > a_rsp_ldpc_rows[13:7];
      held_order[1] <= a_rsp_ldpc_rows[6:0] > a_rsp_ldpc_rows[20:14];
      held_order[2] <= a_rsp_ldpc_rows[13:7] > a_rsp_ldpc_rows[20:14];
      held_single <= {1'b0, a_rsp_column} >= cfg.b;
      held_single_row <= 7'(11'(a_rsp_column) - cfg.b);
      held_hdpc_a <= a_rsp_hdpc_a;
      held_hdpc_b <= a_rsp_hdpc_b;
      held_lt_column <= {1'b0, a_rsp_column} < cfg.w;
      held_pi_index <= 7'(11'(a_rsp_column) - cfg.w);
    end
  end

  assign response_columns = build_state == BUILD_COLUMNS;
  assign response_build = (build_state == BUILD_ROWS || build_state == BUILD_INIT_WAIT
                           || build_state == BUILD_RECEIVE) && fifo_count != '0;
  assign response_enumerate = peel_state == PEEL_ENUM_RESPONSE;
  assign need_append = held_lt_column && !head_ldpc;

  // Take the held response at the pace of its consumer
  always_comb begin
    response_take = 1'b0;
    if (held_valid) begin
      if (response_columns) begin
        response_take = !map_pending;
      end
      else if (response_build) begin
        response_take = (!need_append || append_ready) && !finish_pending
                        && !(b_valid && b_kind == ROWOP_BUILD);
      end
      else if (response_enumerate) begin
        response_take = 1'b1;
      end
      else if (build_state == BUILD_IDLE && peel_state == PEEL_IDLE) begin
        response_take = 1'b1;
      end
    end
  end

  assign build_row_finish = response_build && response_take && held_last;
  assign append_push = response_build && response_take && need_append;
  assign fifo_pop = build_row_finish;

  // Row of an arriving build response, past a held last response whose row leaves the list
  assign arriving_row = fifo_row[fifo_head + 2'(held_valid && held_last)];

  // Write a built row one cycle after its last column, which keeps the tuple port off the
  // memory enables
  assign finish_issue = finish_pending && !b_valid && !clear_active;

  always_ff @(posedge clk) begin
    if (reset || abort || init_start) begin
      finish_pending <= 1'b0;
    end
    else if (build_row_finish) begin
      finish_pending <= 1'b1;
    end
    else if (finish_issue) begin
      finish_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (build_row_finish) begin
      finish_row <= head_row;
      finish_isi <= head_isi;
    end
  end

  // Load the tuple request register
  always_comb begin
    request_load = 1'b0;
    request_kind = TUPLE_COLUMNS;
    request_value = '0;
    request_tag = '0;
    fifo_push = 1'b0;
    build_ready = 1'b0;
    case (build_state)
      BUILD_COLUMNS_REQUEST: begin
        request_load = request_free;
      end
      BUILD_ROWS: begin
        if (request_free && fifo_room) begin
          if (!generate_padding && generate_value < 11'(cfg.s)) begin
            request_load = 1'b1;
            request_kind = TUPLE_LDPC_ROW;
            request_value = 23'(generate_value);
            request_tag = generate_value[9:0];
            fifo_push = 1'b1;
          end
          else if (generate_padding && generate_value < cfg.k_prime) begin
            request_load = 1'b1;
            request_kind = TUPLE_LT_ROW;
            request_value = 23'(generate_value);
            request_tag = generate_row;
            fifo_push = 1'b1;
          end
        end
      end
      BUILD_RECEIVE: begin
        build_ready = request_free && fifo_room;
        if (build_valid && build_ready) begin
          request_load = 1'b1;
          request_kind = TUPLE_LT_ROW;
          request_value = build_isi;
          request_tag = build_row;
          fifo_push = 1'b1;
        end
      end
      default: begin
      end
    endcase
    if (peel_state == PEEL_ENUM_REQUEST && request_free) begin
      request_load = 1'b1;
      request_kind = pivot_row < cfg.s ? TUPLE_LDPC_ROW : TUPLE_LT_ROW;
      request_value = pivot_row < cfg.s ? 23'(pivot_row) : pivot_isi;
      request_tag = pivot_row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      a_req_valid <= 1'b0;
    end
    else if (request_load) begin
      a_req_valid <= 1'b1;
    end
    else if (a_req_ready) begin
      a_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      a_req_kind <= request_kind;
      a_req_value <= request_value;
      a_req_tag <= request_tag;
    end
  end

  // Track requested rows until their last response
  always_ff @(posedge clk) begin
    if (reset || abort || init_start) begin
      fifo_head <= '0;
      fifo_count <= '0;
    end
    else begin
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_row[fifo_head + fifo_count[1:0]] <= request_tag;
      fifo_isi[fifo_head + fifo_count[1:0]] <= request_kind == TUPLE_LDPC_ROW ? '0 : request_value;
      fifo_ldpc[fifo_head + fifo_count[1:0]] <= request_kind == TUPLE_LDPC_ROW;
    end
  end

  // Build state machine
  // Keep building after a LIST failure, so that the reception and its counts run to the end of
  // the input as the interface states; the failure only stops the decode after RECEIVE.
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      build_state <= BUILD_IDLE;
      build_done <= 1'b0;
    end
    else begin
      build_done <= 1'b0;
      if (init_start) begin
        build_state <= BUILD_COLUMNS_REQUEST;
      end
      else if (receive_start) begin
        build_state <= BUILD_RECEIVE;
      end
      else begin
        case (build_state)
          BUILD_COLUMNS_REQUEST: begin
            if (request_load) begin
              build_state <= BUILD_COLUMNS;
            end
          end
          BUILD_COLUMNS: begin
            if (response_take && held_last) begin
              build_state <= BUILD_ROWS;
            end
          end
          BUILD_ROWS: begin
            if (generate_padding && generate_value >= cfg.k_prime) begin
              build_state <= BUILD_INIT_WAIT;
            end
          end
          BUILD_INIT_WAIT: begin
            if (build_idle) begin
              build_done <= 1'b1;
              build_state <= BUILD_IDLE;
            end
          end
          BUILD_RECEIVE: begin
            if (ingress_seen && build_idle) begin
              build_done <= 1'b1;
              build_state <= BUILD_IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign build_idle = !a_req_valid && fifo_count == '0 && !finish_pending && !b_valid && c_valid == '0
                      && !append1_valid && !append2_valid && !append3_valid && !clear_active
                      && !map_pending;

  // Row generator for LDPC rows, then padding rows
  always_ff @(posedge clk) begin
    if (init_start) begin
      generate_padding <= 1'b0;
      generate_value <= '0;
      generate_row <= lt_first_row;
    end
    else if (build_state == BUILD_ROWS) begin
      if (!generate_padding && generate_value >= 11'(cfg.s)) begin
        generate_padding <= 1'b1;
        generate_value <= cfg.k;
      end
      else if (request_load) begin
        generate_value <= generate_value + 11'd1;
        if (generate_padding) begin
          generate_row <= generate_row + 10'd1;
        end
      end
    end
  end

  // Remember the end of reception
  always_ff @(posedge clk) begin
    if (reset || receive_start) begin
      ingress_seen <= 1'b0;
    end
    else if (ingress_done && phase == PHASE_RECEIVE) begin
      ingress_seen <= 1'b1;
    end
  end

  // Clear the bucket memories at the start of a decode
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      clear_active <= 1'b0;
      clear_address <= '0;
    end
    else if (init_start) begin
      clear_active <= 1'b1;
      clear_address <= '0;
    end
    else if (clear_active) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clear_active <= 1'b0;
      end
    end
  end

  // Write the inactive map of PI columns one cycle after their column word
  always_ff @(posedge clk) begin
    if (reset || abort || init_start) begin
      map_pending <= 1'b0;
    end
    else if (response_columns && response_take && !held_lt_column) begin
      map_pending <= 1'b1;
    end
    else begin
      map_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (response_columns && response_take) begin
      map_index <= held_pi_index;
      map_column <= held_column;
    end
  end

  // Accumulate the degree, XOR and PI bits of the row being built
  always_ff @(posedge clk) begin
    if (init_start || finish_issue) begin
      build_degree <= '0;
      build_xor <= '0;
    end
    else if (response_build && response_take && held_lt_column) begin
      build_degree <= build_degree + 6'd1;
      build_xor <= build_xor ^ held_column;
    end
  end

  // Hold the PI bits of a row in build, and the pivot row's BI during peeling
  always_ff @(posedge clk) begin
    if (init_start || (b_valid && b_kind == ROWOP_BUILD)) begin
      bi_hold <= '0;
    end
    else if (response_build && response_take && !held_lt_column) begin
      bi_hold[held_pi_index] <= !bi_hold[held_pi_index];
    end
    else if (b_valid && b_kind == ROWOP_MARK) begin
      bi_hold <= bi_read_data[b_row[1:0]];
    end
  end

  // Column list appends in DM: read at push, capture two cycles later, write one cycle after that

  // Hold an append while its column is still in flight, whose word would be read before its write
  assign append_ready = !append3_valid
                        && !(append1_valid && append1_column == held_column)
                        && !(append2_valid && append2_column == held_column);

  always_ff @(posedge clk) begin
    if (reset || abort || init_start) begin
      append1_valid <= 1'b0;
      append2_valid <= 1'b0;
      append3_valid <= 1'b0;
    end
    else begin
      append1_valid <= append_push;
      append2_valid <= append1_valid;
      append3_valid <= append2_valid;
    end
  end

  always_ff @(posedge clk) begin
    append1_column <= held_column;
    append1_row <= head_row;
    append2_column <= append1_column;
    append2_row <= append1_row;
    append3_column <= append2_column;
    append3_row <= append2_row;
  end

  // Insert the row at the list's count
  always_comb begin
    append_word = dm_word;
    for (int i = 0; i < LIST_ENTRIES; i++) begin
      if (dm_word[255:250] == 6'(i)) begin
        append_word[10*i +: 10] = append3_row;
      end
    end
    append_word[255:250] = dm_word[255:250] + 6'd1;
  end

  assign append_full = append3_valid && dm_word[255:250] >= 6'(LIST_ENTRIES);

  // DM port
  always_comb begin
    dm_valid = 1'b0;
    dm_write = 1'b0;
    dm_select = '0;
    dm_address = '0;
    dm_write_data = '0;
    if (response_columns && response_take) begin
      dm_valid = 1'b1;
      dm_write = 1'b1;
      dm_select = held_column[1:0];
      dm_address = held_column[9:2];
    end
    if (append_push) begin
      dm_valid = 1'b1;
      dm_select = held_column[1:0];
      dm_address = held_column[9:2];
    end
    if (append3_valid) begin
      dm_valid = 1'b1;
      dm_write = 1'b1;
      dm_select = append3_column[1:0];
      dm_address = append3_column[9:2];
      dm_write_data = append_word;
    end
    if (fetch) begin
      dm_valid = 1'b1;
      dm_select = fetch_column[1:0];
      dm_address = fetch_column[9:2];
    end
  end

  // Capture DM words for appends and for column lists; shift the list as rows leave it
  always_ff @(posedge clk) begin
    if (append2_valid || list_wait2) begin
      dm_word <= dm_read_data;
    end
    else if (job_pop && !job_from_ldpc) begin
      dm_word <= {10'd0, dm_word[255:10]};
    end
  end

  // Row operations: A reads CR0 and BI, B writes them and reads the bucket words, C writes those.
  // Operations issue at most every other cycle, so each one reads the row word, the BI row and the
  // bucket words after the previous one has written them, and nothing needs forwarding.

  assign mark_issue = peel_state == PEEL_MARK_ISSUE;
  assign rowop_read = mark_issue || first_issue || job_issue;
  assign rowop_issue = finish_issue || rowop_read;
  assign rowop_kind = finish_issue ? ROWOP_BUILD : mark_issue ? ROWOP_MARK : ROWOP_DECREMENT;
  assign rowop_row = ({10{mark_issue}} & pivot_row) | ({10{first_issue}} & first_row)
                     | ({10{job_issue}} & job_head);
  assign rowop_column = first_issue ? mark_column : job_column;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      b_valid <= 1'b0;
    end
    else begin
      b_valid <= rowop_issue && !first_cancel;
    end
  end

  always_ff @(posedge clk) begin
    if (rowop_issue) begin
      b_kind <= rowop_kind;
      b_write <= !mark_issue;
      b_row <= finish_issue ? finish_row : rowop_row;
      b_column <= finish_issue ? build_xor : rowop_column;
      b_degree <= build_degree;
      b_isi <= finish_isi;
    end
  end

  // Stage B: new row word and the bucket move, from the row word just read. Bucket d sits in
  // BK(d % 2) and bucket d - 1 in the other memory, so a decrement reads BK0 at d[4:1] and BK1 at
  // (d - 1)[4:1] whatever the parity of d, a few gates from the CR0 read data. Both words are read
  // even when d is above 31 and the row stays in bucket 31.
  assign old_degree = cr0_read_data[38:33];
  assign old_xor = cr0_read_data[32:23];
  assign old_isi = cr0_read_data[22:0];
  assign lower_degree = old_degree - 6'd1;
  assign build_bucket = b_degree >= 6'd31 ? 5'd31 : b_degree[4:0];

  always_comb begin
    case (b_kind)
      ROWOP_DECREMENT: b_word = {lower_degree, old_xor ^ b_column, old_isi};
      default: b_word = {b_degree, b_column, b_isi};
    endcase
  end

  // Keep the addresses from the read data apart from those of a mark (bucket 1) or a build, so
  // that the read data meets one AND-OR before the bucket memory pins
  assign move_decrement = b_valid && b_kind == ROWOP_DECREMENT;
  assign degree_address[0] = {old_degree[4:1], b_row[9:6]};
  assign degree_address[1] = {lower_degree[4:1], b_row[9:6]};
  assign fixed_valid[0] = b_valid && b_kind == ROWOP_BUILD && !build_bucket[0];
  assign fixed_valid[1] = b_valid && (b_kind == ROWOP_MARK
                                      || (b_kind == ROWOP_BUILD && build_bucket[0]));
  assign fixed_address = {b_kind == ROWOP_MARK ? 4'd0 : build_bucket[4:1], b_row[9:6]};

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      move_valid[i] = move_decrement || fixed_valid[i];
      move_address[i] = move_decrement ? degree_address[i] : fixed_address;
    end
    move_clear[0] = move_decrement && !old_degree[0];
    move_clear[1] = move_decrement ? old_degree[0] : b_kind == ROWOP_MARK;
  end

  assign decrement_mask = job_pivot ? bi_hold : 128'(1) << job_index;

  // Rewrite the two words of a decrement only from degree 31 down, since a row above that stays
  // in bucket 31
  assign move_update = b_valid && b_kind == ROWOP_DECREMENT ? {2{old_degree <= 6'd31}} : move_valid;

  // Decode the summary flags to update ahead of stage C
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      c_valid <= '0;
      c_bucket[0] <= '0;
      c_bucket[1] <= '0;
    end
    else begin
      c_valid <= move_update;
      for (int i = 0; i < 2; i++) begin
        c_bucket[i] <= {16{move_update[i]}} & (16'd1 << move_address[i][7:4]);
      end
    end
  end

  always_ff @(posedge clk) begin
    c_clear <= move_clear;
    c_address <= move_address;
    c_mask <= 64'd1 << b_row[5:0];
    c_word_select <= 16'd1 << b_row[9:6];
  end

  always_ff @(posedge clk) begin
    if (b_valid && b_kind == ROWOP_MARK) begin
      mark_column <= old_xor;
      mark_isi <= old_isi;
    end
  end

  // Stage C: rewrite the bucket words and their summaries

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      c_word[i] = c_clear[i] ? bk_read_data[i] & ~c_mask : bk_read_data[i] | c_mask;
      summary_nonempty[i] = !c_clear[i] || |c_word[i];
    end
  end

  assign pipeline_empty = !b_valid && c_valid == '0;

  // Peeling control

  // Find the lowest even and odd buckets from the summaries and read both words in the same
  // cycle. The lowest bucket of all, found beside them, picks one of the two words in the next
  // cycle, whose lowest row goes into the pivot row register.
  assign pick_read = peel_state == PEEL_FIND && pipeline_empty && find_found;
  assign pick_bits = bk_read_data[pick_bucket[0]];
  assign pick_low[0] = lowest_bit(bk_read_data[0]);
  assign pick_low[1] = lowest_bit(bk_read_data[1]);
  assign pivot_low = pivot_row[9:7] == '0;

  // Job rows: LDPC rows of the column first, then its LT rows from the DM list. A flag beside each
  // entry tells whether it is the pivot row, ready before the entry comes to the head.
  assign job_head = job_from_ldpc ? 10'(ldpc_entry[0]) : dm_word[9:0];
  assign job_head_pivot = job_from_ldpc ? entry_pivot[0] : list_head_pivot;
  assign job_head_valid = job_from_ldpc || list_more;
  assign job_skip = peel_state == PEEL_JOBS && job_head_valid && job_pivot && job_head_pivot;
  assign job_issue = peel_state == PEEL_JOBS && job_head_valid && !job_skip && !b_valid
                     && (!job_pivot || op_space);
  assign job_pop = job_skip || job_issue;
  assign job_done = peel_state == PEEL_JOBS && !job_head_valid && list_ready;

  // Fetch a column's lists: LDPC rows from CR0 upper, LT rows from DM
  assign fetch = peel_state == PEEL_PIVOT || peel_state == PEEL_INACT_MAP;
  assign fetch_column = peel_state == PEEL_PIVOT ? mark_column : sort_column;
  assign ldpc_capture = peel_state == PEEL_PIVOT || peel_state == PEEL_LIST;

  // Read the pivot column's LDPC rows as soon as the marked row gives the column. The pivoted
  // row's word is written back in the next search, when CR0 is free, since no list holds that row
  // again and the bucket scan never meets it.
  assign mark_write = peel_state == PEEL_FIND && mark_pending && !b_valid;

  always_ff @(posedge clk) begin
    if (reset || abort || init_start) begin
      mark_pending <= 1'b0;
    end
    else if (peel_state == PEEL_PIVOT) begin
      mark_pending <= 1'b1;
    end
    else if (mark_write) begin
      mark_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      list_wait1 <= 1'b0;
      list_wait2 <= 1'b0;
    end
    else begin
      list_wait1 <= fetch;
      list_wait2 <= list_wait1;
    end
  end

  // Load a column's LDPC rows from its column word. A pivot column whose first row is decremented
  // at once keeps the rest.
  assign ldpc_word_row[0] = cr0_read_data[6:0];
  assign ldpc_word_row[1] = cr0_read_data[13:7];
  assign ldpc_word_row[2] = cr0_read_data[20:14];
  assign ldpc_single = cr0_read_data[31];

  always_comb begin
    ldpc_load = ldpc_word_row;
    ldpc_load_left = ldpc_single ? 2'd1 : 2'd3;
    if (first_issue) begin
      ldpc_load[0] = ldpc_word_row[1];
      ldpc_load[1] = ldpc_word_row[2];
      ldpc_load_left = ldpc_single ? 2'd0 : 2'd2;
    end
  end

  // Keep whether the head comes from the LDPC rows or the DM list in registers beside the counts
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      ldpc_left <= '0;
      job_from_ldpc <= 1'b0;
      list_ready <= 1'b0;
      list_more <= 1'b0;
      list_left <= '0;
    end
    else begin
      if (ldpc_capture) begin
        ldpc_left <= ldpc_load_left;
        job_from_ldpc <= ldpc_load_left != '0;
      end
      else if (job_pop && job_from_ldpc) begin
        ldpc_left <= ldpc_left - 2'd1;
        job_from_ldpc <= ldpc_left != 2'd1;
      end
      if (fetch) begin
        list_ready <= 1'b0;
        list_more <= 1'b0;
      end
      else if (list_wait2) begin
        list_ready <= 1'b1;
        list_more <= dm_read_data[255:250] != '0;
        list_left <= dm_read_data[255:250];
      end
      else if (job_pop && !job_from_ldpc) begin
        list_more <= list_left != 6'd1;
        list_left <= list_left - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ldpc_capture) begin
      for (int i = 0; i < 3; i++) begin
        ldpc_entry[i] <= ldpc_load[i];
        entry_pivot[i] <= pivot_low && ldpc_load[i] == pivot_row[6:0];
      end
    end
    else if (job_pop && job_from_ldpc) begin
      ldpc_entry[0] <= ldpc_entry[1];
      ldpc_entry[1] <= ldpc_entry[2];
      entry_pivot[0] <= entry_pivot[1];
      entry_pivot[1] <= entry_pivot[2];
    end
  end

  always_ff @(posedge clk) begin
    if (list_wait2) begin
      list_head_pivot <= dm_read_data[9:0] == pivot_row;
    end
    else if (job_pop && !job_from_ldpc) begin
      list_head_pivot <= dm_word[19:10] == pivot_row;
    end
  end

  // Decrement the pivot column's first LDPC row straight from its column word, and drop the
  // decrement in stage B when that row is the pivot itself
  assign first_issue = peel_state == PEEL_PIVOT && op_space;
  assign first_row = 10'(ldpc_word_row[0]);
  assign first_cancel = first_issue && pivot_low && ldpc_word_row[0] == pivot_row[6:0];
  assign pivot_issue = (first_issue && !first_cancel) || (job_issue && job_pivot);

  // Keep the lowest active columns of an enumerated row in order
  assign candidate_insert = candidate_valid && cr1_read_data[11:10] == COLUMN_ACTIVE;
  assign sort_limit = sort_found >= 6'(SORT_ENTRIES) ? 4'(SORT_ENTRIES) : sort_found[3:0];
  assign sort_column = sort_entry[sort_index[2:0]];

  always_comb begin
    for (int i = 0; i < SORT_ENTRIES; i++) begin
      sort_less[i] = 4'(i) >= sort_limit || candidate_column < sort_entry[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      candidate_valid <= 1'b0;
    end
    else begin
      candidate_valid <= response_enumerate && response_take && held_lt_column;
    end
  end

  always_ff @(posedge clk) begin
    candidate_column <= held_column;
  end

  always_ff @(posedge clk) begin
    if (peel_state == PEEL_ENUM_REQUEST) begin
      sort_found <= '0;
    end
    else if (candidate_insert) begin
      sort_found <= sort_found + 6'd1;
      for (int i = 0; i < SORT_ENTRIES; i++) begin
        if (sort_less[i]) begin
          if (i == 0 || !sort_less[i == 0 ? 0 : i - 1]) begin
            sort_entry[i] <= candidate_column;
          end
          else begin
            sort_entry[i] <= sort_entry[i == 0 ? 0 : i - 1];
          end
        end
      end
    end
  end

  assign scan_take = peel_state == PEEL_SCAN && iter_row_valid;
  assign sweep_total = 9'(inactive) + 9'(active_count);

  // Peeling state machine
  always_ff @(posedge clk) begin
    if (reset || abort || init_start) begin
      peel_state <= PEEL_IDLE;
      peel_done <= 1'b0;
      fail_inactive <= 1'b0;
    end
    else begin
      peel_done <= 1'b0;
      fail_inactive <= 1'b0;
      case (peel_state)
        PEEL_IDLE: begin
          if (peel_start) begin
            peel_state <= PEEL_FIND;
          end
        end
        PEEL_FIND: begin
          if (pipeline_empty) begin
            peel_state <= find_found ? PEEL_PICK_ROW : PEEL_SWEEP_START;
          end
        end
        PEEL_PICK_ROW: begin
          if (pick_bucket == 5'd1) begin
            peel_state <= PEEL_MARK_ISSUE;
          end
          else if (pick_bucket == 5'd31) begin
            peel_state <= PEEL_SCAN;
          end
          else begin
            peel_state <= PEEL_ROW_READ;
          end
        end
        PEEL_ROW_READ: begin
          peel_state <= PEEL_ROW_DATA;
        end
        PEEL_ROW_DATA: begin
          peel_state <= PEEL_ENUM_REQUEST;
        end
        PEEL_ENUM_REQUEST: begin
          if (request_load) begin
            peel_state <= PEEL_ENUM_RESPONSE;
          end
        end
        PEEL_ENUM_RESPONSE: begin
          if (response_take && held_last) begin
            peel_state <= PEEL_ENUM_DRAIN;
          end
        end
        PEEL_ENUM_DRAIN: begin
          peel_state <= PEEL_INACT_NEXT;
        end
        PEEL_INACT_NEXT: begin
          if (pipeline_empty) begin
            if (sort_index < sort_limit) begin
              if (inactive >= 8'(MAX_INACTIVE)) begin
                fail_inactive <= 1'b1;
                peel_state <= PEEL_IDLE;
              end
              else begin
                peel_state <= PEEL_INACT_MAP;
              end
            end
            else if (sort_found > 6'(SORT_ENTRIES)) begin
              peel_state <= PEEL_ENUM_REQUEST;
            end
            else begin
              peel_state <= PEEL_MARK_ISSUE;
            end
          end
        end
        PEEL_INACT_MAP: begin
          peel_state <= PEEL_LIST;
        end
        PEEL_MARK_ISSUE: begin
          peel_state <= PEEL_MARK_READ;
        end
        PEEL_MARK_READ: begin
          peel_state <= PEEL_PIVOT;
        end
        PEEL_PIVOT: begin
          peel_state <= PEEL_JOBS;
        end
        PEEL_LIST: begin
          peel_state <= PEEL_JOBS;
        end
        PEEL_JOBS: begin
          if (job_done) begin
            peel_state <= job_pivot ? PEEL_FIND : PEEL_INACT_NEXT;
          end
        end
        PEEL_SCAN: begin
          if (iter_done && !scan_pending) begin
            peel_state <= PEEL_ROW_READ;
          end
        end
        PEEL_SWEEP_START: begin
          if (active_count == '0) begin
            peel_state <= PEEL_DENSE_START;
          end
          else if (sweep_total > 9'(MAX_INACTIVE)) begin
            fail_inactive <= 1'b1;
            peel_state <= PEEL_IDLE;
          end
          else begin
            peel_state <= PEEL_SWEEP_READ;
          end
        end
        PEEL_SWEEP_READ: begin
          peel_state <= active_count == '0 ? PEEL_DENSE_START : PEEL_SWEEP_CHECK;
        end
        PEEL_SWEEP_CHECK: begin
          peel_state <= cr1_read_data[11:10] == COLUMN_ACTIVE ? PEEL_SWEEP_MAP : PEEL_SWEEP_READ;
        end
        PEEL_SWEEP_MAP: begin
          peel_state <= PEEL_SWEEP_READ;
        end
        PEEL_DENSE_START: begin
          peel_state <= PEEL_DENSE;
        end
        PEEL_DENSE: begin
          if (iter_done && dense_out_free) begin
            peel_state <= PEEL_FINISH;
          end
        end
        PEEL_FINISH: begin
          if (!dense_row_valid && !op_valid) begin
            peel_done <= 1'b1;
            peel_state <= PEEL_IDLE;
          end
        end
        default: begin
          peel_state <= PEEL_IDLE;
        end
      endcase
    end
  end

  // Pick, pivot and job registers
  always_ff @(posedge clk) begin
    if (peel_state == PEEL_FIND) begin
      pick_bucket <= find_bucket;
      pick_word <= find_word;
    end
    if (peel_state == PEEL_PICK_ROW) begin
      pivot_row <= {pick_word, pick_low[pick_bucket[0]]};
    end
    if (peel_state == PEEL_SCAN && iter_done && !scan_pending) begin
      pivot_row <= best_row;
    end
    if (peel_state == PEEL_ROW_DATA) begin
      pivot_degree <= old_degree;
      pivot_isi <= old_isi;
    end
    if (peel_state == PEEL_ENUM_REQUEST) begin
      sort_index <= 4'd1;
    end
    if (peel_state == PEEL_INACT_MAP) begin
      sort_index <= sort_index + 4'd1;
      job_column <= sort_column;
      job_index <= inactive[6:0];
      job_pivot <= 1'b0;
    end
    if (peel_state == PEEL_PIVOT) begin
      job_column <= mark_column;
      job_pivot <= 1'b1;
    end
  end

  // Dense pivots for the signature
  // The dense eliminator writes each resolved column in ascending inactive index, so its
  // table writes carry the dense pivots in the order that the signature takes them.
  logic resolved_seen;
  logic [9:0] resolved_column;
  logic [9:0] resolved_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      resolved_seen <= 1'b0;
    end
    else begin
      resolved_seen <= table_cr1_valid && table_cr1_write && !table_cr1_address[10] && table_cr1_write_data[11:10] == COLUMN_RESOLVED;
    end
  end

  always_ff @(posedge clk) begin
    resolved_column <= table_cr1_address[9:0];
    resolved_row <= table_cr1_write_data[9:0];
  end

  // Inactive count, active LT columns and pivot signature
  always_ff @(posedge clk) begin
    if (reset) begin
      inactive <= '0;
      active_count <= '0;
      signature <= '0;
    end
    else if (init_start) begin
      inactive <= cfg.p;
      active_count <= cfg.w;
      signature <= '0;
    end
    else begin
      if (peel_state == PEEL_PIVOT) begin
        signature <= {signature[26:0], signature[31:27]} ^ {12'd0, mark_column, pivot_row};
      end
      else if (resolved_seen) begin
        signature <= {signature[26:0], signature[31:27]} ^ {12'd0, resolved_column, resolved_row};
      end
      if (peel_state == PEEL_PIVOT || peel_state == PEEL_INACT_MAP || peel_state == PEEL_SWEEP_MAP) begin
        active_count <= active_count - 11'd1;
      end
      if (peel_state == PEEL_INACT_MAP || peel_state == PEEL_SWEEP_MAP) begin
        inactive <= inactive + 8'd1;
      end
      else if (fail_inactive) begin
        inactive <= fail_count;
      end
    end
  end

  // Report the count that passed the limit
  always_ff @(posedge clk) begin
    if (peel_state == PEEL_INACT_NEXT) begin
      fail_count <= inactive + 8'd1;
    end
    else if (peel_state == PEEL_SWEEP_START) begin
      fail_count <= sweep_total > 9'd255 ? 8'd255 : sweep_total[7:0];
    end
  end

  assign inactive_count = inactive;
  assign pivot_signature = signature;

  always_ff @(posedge clk) begin
    if (peel_state == PEEL_SWEEP_START) begin
      sweep_column <= '0;
    end
    else if (peel_state == PEEL_SWEEP_MAP
             || (peel_state == PEEL_SWEEP_CHECK && cr1_read_data[11:10] != COLUMN_ACTIVE)) begin
      sweep_column <= sweep_column + 11'd1;
    end
  end

  // Scan bucket 31 for the lowest exact degree, lowest row first
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      scan_pending <= 1'b0;
    end
    else begin
      scan_pending <= scan_take;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_take) begin
      scan_row <= iter_row;
    end
    if (peel_state == PEEL_PICK_ROW) begin
      best_valid <= 1'b0;
    end
    else if (scan_pending && (!best_valid || old_degree < best_degree)) begin
      best_valid <= 1'b1;
      best_row <= scan_row;
      best_degree <= old_degree;
    end
  end

  // Symbol operations D[r] ^= D[p], through a spare register so that op_ready reaches no
  // memory enable
  always_comb begin
    issue_term.dst = rowop_row;
    issue_term.src = pivot_row;
    issue_term.beta = 8'd1;
    issue_term.first = 1'b1;
    issue_term.last = 1'b1;
    issue_term.add_dst = 1'b1;
    issue_term.to_output = 1'b0;
  end

  assign op_space = !op_spare_valid;
  assign op_hold = op_valid && !op_ready;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      op_valid <= 1'b0;
      op_spare_valid <= 1'b0;
    end
    else if (op_hold) begin
      if (pivot_issue) begin
        op_spare_valid <= 1'b1;
      end
    end
    else begin
      op_valid <= op_spare_valid || pivot_issue;
      op_spare_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!op_hold) begin
      if (op_spare_valid) begin
        op_term <= op_spare;
      end
      else if (pivot_issue) begin
        op_term <= issue_term;
      end
    end
    if (op_hold && pivot_issue) begin
      op_spare <= issue_term;
    end
  end

  // Bucket iterator: rows of bucket 0 or 31 in ascending order, given from a row register

  assign iter_start = peel_state == PEEL_DENSE_START || (peel_state == PEEL_PICK_ROW && pick_bucket == 5'd31);
  assign iter_start_top = peel_state == PEEL_PICK_ROW;
  assign iter_next_word = 4'(lowest_bit(64'(iter_mask)));
  assign iter_read = iter_state == ITER_NEXT && iter_mask != '0;
  assign iter_load = iter_state == ITER_BITS && iter_word != '0 && (!iter_row_valid || iter_take);
  assign iter_done = iter_state == ITER_IDLE && !iter_row_valid;
  assign iter_take = scan_take || dense_take;

  always_ff @(posedge clk) begin
    if (reset || abort || init_start) begin
      iter_state <= ITER_IDLE;
      iter_row_valid <= 1'b0;
    end
    else begin
      if (iter_start) begin
        iter_state <= ITER_NEXT;
      end
      else begin
        case (iter_state)
          ITER_NEXT: iter_state <= iter_mask == '0 ? ITER_IDLE : ITER_WAIT;
          ITER_WAIT: iter_state <= ITER_BITS;
          ITER_BITS: begin
            if (iter_word == '0) begin
              iter_state <= ITER_NEXT;
            end
          end
          default: begin
          end
        endcase
      end
      if (iter_load) begin
        iter_row_valid <= 1'b1;
      end
      else if (iter_take) begin
        iter_row_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (iter_start) begin
      iter_top <= iter_start_top;
      iter_mask <= iter_start_top ? top_words : bottom_words;
    end
    else if (iter_read) begin
      iter_mask <= iter_mask & ~16'(lowest_single(64'(iter_mask)));
      iter_word_index <= iter_next_word;
    end
    if (iter_state == ITER_WAIT) begin
      iter_word <= bk_read_data[iter_top];
    end
    else if (iter_load) begin
      iter_word <= iter_word & ~lowest_single(iter_word);
    end
    if (iter_load) begin
      iter_row <= {iter_word_index, lowest_bit(iter_word)};
    end
  end

  // Dense row list from bucket 0, held one row back to mark the last

  assign dense_out_free = !dense_row_valid || dense_row_ready;
  assign dense_take = peel_state == PEEL_DENSE && iter_row_valid && (!pending_valid || dense_out_free);

  always_ff @(posedge clk) begin
    if (reset || abort || init_start) begin
      dense_row_valid <= 1'b0;
      pending_valid <= 1'b0;
    end
    else begin
      if (dense_take) begin
        pending_valid <= 1'b1;
      end
      else if (peel_state == PEEL_DENSE && iter_done && dense_out_free) begin
        pending_valid <= 1'b0;
      end
      if ((dense_take && pending_valid) || (peel_state == PEEL_DENSE && iter_done && dense_out_free)) begin
        dense_row_valid <= 1'b1;
      end
      else if (dense_row_ready) begin
        dense_row_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dense_take) begin
      pending_row <= iter_row;
    end
    if (dense_take && pending_valid) begin
      dense_row <= pending_row;
      dense_row_last <= 1'b0;
      dense_row_empty <= 1'b0;
    end
    else if (peel_state == PEEL_DENSE && iter_done && dense_out_free) begin
      dense_row <= pending_valid ? pending_row : '0;
      dense_row_last <= 1'b1;
      dense_row_empty <= !pending_valid;
    end
  end

  // Failures

  assign fail_list = append_full;

  always_ff @(posedge clk) begin
    if (reset || init_start) begin
      failed <= 1'b0;
    end
    else if (fail_list || fail_inactive) begin
      failed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fail_valid <= 1'b0;
      fail_code <= RESULT_SUCCESS;
    end
    else begin
      fail_valid <= (fail_list || fail_inactive) && !failed;
      if (fail_list) begin
        fail_code <= RESULT_LIST;
      end
      else if (fail_inactive) begin
        fail_code <= RESULT_INACTIVE;
      end
    end
  end

  // Memory port muxes. Every request comes from a register or a few gates from a memory's read
  // data, and the selects are one-hot, so each memory pin sees an AND-OR of a few terms.

  assign cr0_columns = response_columns && response_take;
  assign row_write = b_valid && b_write;
  assign cr0_ldpc_mark = peel_state == PEEL_MARK_READ;
  assign cr0_ldpc_inactive = peel_state == PEEL_INACT_MAP;
  assign cr0_row_read = peel_state == PEEL_ROW_READ;
  assign cr0_column_word = {7'd0, held_single, held_hdpc_b, held_hdpc_a, column_rows};
  assign cr0_mark_word = {DEGREE_PIVOTED, mark_column, mark_isi};

  always_comb begin
    cr0_local_enable = cr0_columns || rowop_read || row_write || cr0_ldpc_mark || cr0_ldpc_inactive
                       || mark_write || cr0_row_read || scan_take;
    cr0_local_write = cr0_columns || row_write || mark_write;
    cr0_local_address = ({11{cr0_columns}} & {1'b1, held_column})
                        | ({11{rowop_read}} & {1'b0, rowop_row})
                        | ({11{row_write}} & {1'b0, b_row})
                        | ({11{cr0_ldpc_mark}} & {1'b1, old_xor})
                        | ({11{cr0_ldpc_inactive}} & {1'b1, sort_column})
                        | ({11{mark_write || cr0_row_read}} & {1'b0, pivot_row})
                        | ({11{scan_take}} & {1'b0, iter_row});
    cr0_local_data = ({39{cr0_columns}} & cr0_column_word) | ({39{row_write}} & b_word)
                     | ({39{mark_write}} & cr0_mark_word);
  end

  assign cr1_columns = response_columns && response_take;
  assign cr1_enumerate = response_enumerate && response_take && held_lt_column;
  assign cr1_pivot = peel_state == PEEL_PIVOT;
  assign cr1_inactive = peel_state == PEEL_INACT_NEXT && pipeline_empty && sort_index < sort_limit
                        && inactive < 8'(MAX_INACTIVE);
  assign cr1_inactive_map = peel_state == PEEL_INACT_MAP;
  assign cr1_sweep_read = peel_state == PEEL_SWEEP_READ && active_count != '0;
  assign cr1_sweep_inactive = peel_state == PEEL_SWEEP_CHECK
                              && cr1_read_data[11:10] == COLUMN_ACTIVE;
  assign cr1_sweep_map = peel_state == PEEL_SWEEP_MAP;
  assign cr1_column_word = held_lt_column ? {27'd0, COLUMN_ACTIVE, 10'd0}
                                          : {27'd0, COLUMN_INACTIVE, 3'd0, held_pi_index};

  always_comb begin
    cr1_local_enable = cr1_columns || map_pending || cr1_enumerate || cr1_pivot || cr1_inactive
                       || cr1_inactive_map || cr1_sweep_read || cr1_sweep_inactive || cr1_sweep_map;
    cr1_local_write = cr1_columns || map_pending || cr1_pivot || cr1_inactive || cr1_inactive_map
                      || cr1_sweep_inactive || cr1_sweep_map;
    cr1_local_address = ({11{cr1_columns || cr1_enumerate}} & {1'b0, held_column})
                        | ({11{map_pending}} & (11'(CR1_INACTIVE_COLUMN_BASE) + 11'(map_index)))
                        | ({11{cr1_pivot}} & {1'b0, mark_column})
                        | ({11{cr1_inactive}} & {1'b0, sort_column})
                        | ({11{cr1_inactive_map || cr1_sweep_map}}
                           & (11'(CR1_INACTIVE_COLUMN_BASE) + 11'(inactive[6:0])))
                        | ({11{cr1_sweep_read || cr1_sweep_inactive}} & sweep_column);
    cr1_local_data = ({39{cr1_columns}} & cr1_column_word)
                     | ({39{map_pending}} & {29'd0, map_column})
                     | ({39{cr1_pivot}} & {27'd0, COLUMN_PIVOTED, pivot_row})
                     | ({39{cr1_inactive || cr1_sweep_inactive}}
                        & {27'd0, COLUMN_INACTIVE, 3'd0, inactive[6:0]})
                     | ({39{cr1_inactive_map}} & {29'd0, sort_column})
                     | ({39{cr1_sweep_map}} & {28'd0, sweep_column});
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      bk_pick[i] = pick_read && parity_found[i];
      bk_iterate[i] = iter_read && iter_top == 1'(i);
      bk_enable[i] = clear_active || move_valid[i] || c_valid[i] || bk_pick[i] || bk_iterate[i];
      bk_write_enable[i] = clear_active || c_valid[i];
      bk_address[i] = ({8{clear_active}} & clear_address)
                      | ({8{move_decrement}} & degree_address[i])
                      | ({8{fixed_valid[i]}} & fixed_address)
                      | ({8{c_valid[i]}} & c_address[i])
                      | ({8{bk_pick[i]}} & {parity_bucket[i][4:1], parity_word[i]})
                      | ({8{bk_iterate[i]}} & {iter_top ? 4'hf : 4'h0, iter_next_word});
      bk_write_data[i] = {64{c_valid[i]}} & c_word[i];
    end
  end

  // Give each BI memory its own address, zero when it is not selected, so that no gate drives all
  // four
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      bi_read[i] = rowop_read && rowop_row[1:0] == 2'(i);
      bi_local_write[i] = row_write && b_row[1:0] == 2'(i);
      bi_local_enable[i] = bi_read[i] || bi_local_write[i];
      bi_local_address[i] = ({8{bi_read[i]}} & rowop_row[9:2])
                            | ({8{bi_local_write[i]}} & b_row[9:2]);
      bi_local_data[i] = b_kind == ROWOP_BUILD ? bi_hold : bi_read_data[i] ^ decrement_mask;
    end
  end

  // The table port owns CR0, CR1 and BI after peeling
  always_comb begin
    if (table_mode) begin
      cr0_enable = table_cr0_enable;
      cr0_write_enable = table_cr0_write_enable;
      cr0_address = table_cr0_memory_address;
      cr0_write_data = table_cr0_memory_data;
      cr1_enable = table_cr1_enable;
      cr1_write_enable = table_cr1_write_enable;
      cr1_address = table_cr1_memory_address;
      cr1_write_data = table_cr1_memory_data;
      bi_enable = '0;
      bi_write_enable = '0;
      bi_enable[table_bi_memory_row[1:0]] = table_bi_enable;
      bi_write_enable[table_bi_memory_row[1:0]] = table_bi_write_enable;
      for (int i = 0; i < 4; i++) begin
        bi_address[i] = table_bi_memory_row[9:2];
        bi_write_data[i] = table_bi_memory_data;
      end
    end
    else begin
      cr0_enable = cr0_local_enable;
      cr0_write_enable = cr0_local_write;
      cr0_address = cr0_local_address;
      cr0_write_data = cr0_local_data;
      cr1_enable = cr1_local_enable;
      cr1_write_enable = cr1_local_write;
      cr1_address = cr1_local_address;
      cr1_write_data = cr1_local_data;
      bi_enable = bi_local_enable;
      bi_write_enable = bi_local_write;
      bi_address = bi_local_address;
      bi_write_data = bi_local_data;
    end
  end

  // Assertions

  logic [2:0] loop_cycle;
  logic after_jobs;

  // Number the peeling loop's cycles from the last decrement's row read, cycle 1. A column whose
  // lists ran out later than that counts as cycle 2 there.
  always_ff @(posedge clk) begin
    if (reset) begin
      loop_cycle <= 3'd7;
    end
    else if (rowop_issue && rowop_kind == ROWOP_DECREMENT && !first_cancel) begin
      loop_cycle <= 3'd2;
    end
    else if (job_done && loop_cycle > 3'd3) begin
      loop_cycle <= 3'd3;
    end
    else if (loop_cycle != 3'd7) begin
      loop_cycle <= loop_cycle + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || peel_state == PEEL_PICK_ROW || peel_state == PEEL_IDLE) begin
      after_jobs <= 1'b0;
    end
    else if (pivot_issue) begin
      after_jobs <= 1'b1;
    end
  end

  // Give the next pick's row from its bucket word by cycle 5, into the pivot row register, so that
  // the next pivot's work starts by cycle 6
  a_loop_budget: assert property (@(posedge clk) disable iff (reset)
    peel_state == PEEL_PICK_ROW && after_jobs |-> loop_cycle <= 3'd5);

  // A moved row leaves the bucket of its degree and enters the bucket of its new degree
  for (genvar i = 0; i < 2; i++) begin : g_bucket_check
    a_bucket_clear: assert property (@(posedge clk) disable iff (reset)
      c_valid[i] && c_clear[i] |-> |(bk_read_data[i] & c_mask));
    a_bucket_set: assert property (@(posedge clk) disable iff (reset)
      c_valid[i] && !c_clear[i] |-> !(|(bk_read_data[i] & c_mask)));
  end

  a_decrement_degree: assert property (@(posedge clk) disable iff (reset)
    b_valid && b_kind == ROWOP_DECREMENT |-> old_degree != 6'd0 && old_degree != DEGREE_PIVOTED);
  a_mark_degree: assert property (@(posedge clk) disable iff (reset)
    b_valid && b_kind == ROWOP_MARK |-> old_degree == 6'd1);
  a_pick_nonempty: assert property (@(posedge clk) disable iff (reset)
    peel_state == PEEL_PICK_ROW |-> pick_bits != '0);
  a_enumerated_degree: assert property (@(posedge clk) disable iff (reset)
    peel_state == PEEL_INACT_NEXT && sort_index == 4'd1 && pivot_degree <= 6'(SORT_ENTRIES)
    |-> sort_found == pivot_degree);
  a_rowop_spacing: assert property (@(posedge clk) disable iff (reset)
    rowop_issue |-> !b_valid);
  a_rowop_single: assert property (@(posedge clk) disable iff (reset)
    $onehot0({finish_issue, mark_issue, first_issue, job_issue}));
  a_cr0_single: assert property (@(posedge clk) disable iff (reset)
    $onehot0({cr0_columns, rowop_read, row_write, cr0_ldpc_mark, cr0_ldpc_inactive, mark_write,
              cr0_row_read, scan_take}));
  a_cr1_single: assert property (@(posedge clk) disable iff (reset)
    $onehot0({cr1_columns, map_pending, cr1_enumerate, cr1_pivot, cr1_inactive, cr1_inactive_map,
              cr1_sweep_read, cr1_sweep_inactive, cr1_sweep_map}));
  a_bk_single: assert property (@(posedge clk) disable iff (reset)
    $onehot0({clear_active, move_valid != '0, c_valid != '0, pick_read, iter_read}));
  a_response_tag: assert property (@(posedge clk) disable iff (reset)
    response_build && a_rsp_valid && a_rsp_ready |-> a_rsp_tag == arriving_row);

endmodule
