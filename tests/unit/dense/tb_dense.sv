// Dense eliminator unit bench

module tb_dense;
  import rqd_pkg::*;

  localparam int NUM_ENGINES = 4;
  localparam int NUM_PAIRS = NUM_ENGINES / 2;
  localparam int TIMEOUT = 400000;

  logic clk = 1'b0;
  logic reset;
  logic scan_en = 1'b0;
  config_t cfg;
  phase_t phase;
  logic hdpc_start;
  logic dense_start;
  logic backsub_start;
  logic [7:0] inactive_count;
  logic dm_valid;
  logic dm_write;
  logic [1:0] dm_select;
  logic [7:0] dm_address;
  logic [WORD_BITS-1:0] dm_write_data;
  logic [WORD_BITS-1:0] dm_read_data;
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
  logic dense_row_valid;
  logic dense_row_ready;
  logic [9:0] dense_row;
  logic dense_row_last;
  logic dense_row_empty;
  logic [NUM_PAIRS-1:0] op_valid;
  logic [NUM_PAIRS-1:0] op_ready;
  term_t op_term [NUM_PAIRS];
  logic hdpc_done;
  logic dense_done;
  logic backsub_done;
  logic fail_valid;
  logic [2:0] fail_code;

  always #1 clk = !clk;

  rqd_dense #(
    .NUM_ENGINES(NUM_ENGINES)
  ) dut (
    .*
  );

  // Case data
  string dir;
  int settings [17];
  logic [38:0] cr0 [2048];
  logic [38:0] cr1 [2048];
  logic [38:0] cr1_final [2048];
  logic [127:0] bi [1024];
  logic [511:0] store [1024];
  logic [511:0] store_expect [1024];
  logic [1023:0] dense_expect [256];
  logic [511:0] hdpc_store_expect [32];
  logic [9:0] row_list [256];
  int errors = 0;
  int row_count;
  int hdpc_rows;
  int columns;
  int dense_rows;
  string phase_name = "init";
  int terms [string];
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ ({8{value[7]}} & 8'h1D);
  endfunction

  function automatic logic [7:0] multiply(input logic [7:0] x, input logic [7:0] y);
    logic [7:0] product = '0;
    for (int k = 0; k < 8; k++) begin
      if (y[k]) product = product ^ x;
      x = times_alpha(x);
    end
    return product;
  endfunction

  function automatic logic [511:0] scale(input logic [511:0] symbol, input logic [7:0] beta);
    logic [511:0] out;
    for (int i = 0; i < 64; i++) out[8*i +: 8] = multiply(symbol[8*i +: 8], beta);
    return out;
  endfunction

  // Table port with three cycles of read latency
  logic [38:0] cr0_pipe [3];
  logic [38:0] cr1_pipe [3];
  logic [127:0] bi_pipe [3];

  always @(posedge clk) begin
    cr0_pipe[0] <= (table_cr0_valid && !table_cr0_write) ? cr0[table_cr0_address] : {$urandom, $urandom};
    cr1_pipe[0] <= (table_cr1_valid && !table_cr1_write) ? cr1[table_cr1_address] : {$urandom, $urandom};
    bi_pipe[0] <= (table_bi_valid && !table_bi_write) ? bi[table_bi_row] : {$urandom, $urandom, $urandom, $urandom};
    for (int i = 1; i < 3; i++) begin
      cr0_pipe[i] <= cr0_pipe[i-1];
      cr1_pipe[i] <= cr1_pipe[i-1];
      bi_pipe[i] <= bi_pipe[i-1];
    end
    if (!reset && table_cr1_valid && table_cr1_write) cr1[table_cr1_address] <= table_cr1_write_data;
    if (!reset && table_cr0_valid && table_cr0_write) begin
      $display("ERROR: CR0 write");
      errors++;
    end
    if (!reset && table_bi_valid && table_bi_write) begin
      $display("ERROR: BI write");
      errors++;
    end
  end

  assign table_cr0_read_data = cr0_pipe[2];
  assign table_cr1_read_data = cr1_pipe[2];
  assign table_bi_read_data = bi_pipe[2];

  // Dense row list with random gaps
  int row_index = 0;
  logic rows_enabled = 1'b0;

  always @(posedge clk) begin
    if (reset || !rows_enabled) begin
      dense_row_valid <= 1'b0;
    end
    else if (dense_row_valid && dense_row_ready) begin
      row_index <= row_index + 1;
      dense_row_valid <= (row_index + 1 < row_count) && ($urandom % 4 != 0);
    end
    else if (!dense_row_valid && (row_index < row_count || (row_count == 0 && row_index == 0))) begin
      dense_row_valid <= ($urandom % 4 != 0);
    end
  end

  assign dense_row = row_list[row_index];
  assign dense_row_empty = (row_count == 0);
  assign dense_row_last = (row_count == 0) || (row_index == row_count - 1);

  // Symbol store: apply the chains as the streams hand them over
  logic [511:0] chain_sum [NUM_PAIRS];
  logic chain_open [NUM_PAIRS];
  logic [9:0] chain_dst [NUM_PAIRS];
  term_t held_term [NUM_PAIRS];
  logic held [NUM_PAIRS];
  int chains [NUM_PAIRS];

  int ready_percent = 88;

  always @(negedge clk) begin
    for (int s = 0; s < NUM_PAIRS; s++) op_ready[s] <= ($urandom % 100 < ready_percent);
  end

  always @(posedge clk) begin
    for (int s = 0; s < NUM_PAIRS && !reset; s++) begin
      if (held[s] && !(op_valid[s] && op_term[s] == held_term[s])) begin
        $display("ERROR: stream %0d dropped or changed a term before it was taken", s);
        errors++;
      end
      held[s] = op_valid[s] && !op_ready[s];
      held_term[s] = op_term[s];
      if (op_valid[s] && op_ready[s]) begin
        term_t t;
        t = op_term[s];
        terms[phase_name] = terms.exists(phase_name) ? terms[phase_name] + 1 : 1;
        if (t.to_output) begin
          $display("ERROR: output term from the dense eliminator");
          errors++;
        end
        if (t.first == chain_open[s] || (!t.first && t.dst != chain_dst[s])) begin
          $display("ERROR: stream %0d broken chain at term dst %0d src %0d", s, t.dst, t.src);
          errors++;
        end
        if (t.first) begin
          chain_sum[s] = t.add_dst ? store[t.dst] : '0;
          chain_dst[s] = t.dst;
          chains[s]++;
        end
        chain_sum[s] = chain_sum[s] ^ scale(store[t.src], t.beta);
        chain_open[s] = !t.last;
        if (t.last) store[t.dst] = chain_sum[s];
      end
    end
  end

  // Dense memory word: row d word w sits in DM (w + 2 (d mod 2)) mod 4 in the dense phase, in DM w before
  function automatic logic [255:0] dm_word(input int d, input int w, input bit rotated);
    int m;
    m = rotated ? (w + 2 * (d % 2)) % 4 : w;
    case (m)
      0: return dut.u_dm0.u_macro.mem[d];
      1: return dut.u_dm1.u_macro.mem[d];
      2: return dut.u_dm2.u_macro.mem[d];
      default: return dut.u_dm3.u_macro.mem[d];
    endcase
  endfunction

  function automatic logic [1023:0] dm_row(input int d);
    return {dm_word(d, 3, 1'b0), dm_word(d, 2, 1'b0), dm_word(d, 1, 1'b0), dm_word(d, 0, 1'b0)};
  endfunction

  task automatic compare_store(input string what);
    int bad = 0;
    for (int r = 0; r < 1024; r++) begin
      if (store[r] !== store_expect[r]) begin
        if (bad < 4) $display("ERROR: %s: store row %0d differs", what, r);
        bad++;
      end
    end
    if (bad != 0) $display("ERROR: %s: %0d store rows differ", what, bad);
    else $display("%s: all 1024 store rows match the model", what);
    errors += bad;
  endtask

  // Phase ends
  logic seen_done [3];
  logic seen_fail = 1'b0;
  logic [2:0] seen_code;

  always @(posedge clk) begin
    if (hdpc_done) seen_done[0] <= 1'b1;
    if (dense_done) seen_done[1] <= 1'b1;
    if (backsub_done) seen_done[2] <= 1'b1;
    if (fail_valid) begin
      seen_fail <= 1'b1;
      seen_code <= fail_code;
    end
  end

  task automatic run_phase(input int which, input string what);
    int start;
    @(negedge clk);
    start = cycle;
    seen_done[which] = 1'b0;
    case (which)
      0: hdpc_start = 1'b1;
      1: dense_start = 1'b1;
      default: backsub_start = 1'b1;
    endcase
    @(negedge clk);
    {hdpc_start, dense_start, backsub_start} = '0;
    while (!seen_done[which] && !seen_fail) begin
      @(negedge clk);
      if (cycle - start > TIMEOUT) begin
        $display("ERROR: %s: time-out", what);
        errors++;
        return;
      end
    end
    $display("%s: %0d cycles from the start pulse to the end pulse", what, cycle - start - 1);
  endtask

  // Hand over the dense row list while the peeling unit's port is busy on some cycles
  task automatic hand_over_rows();
    int start;
    start = cycle;
    while (row_index < ((row_count == 0) ? 1 : row_count)) begin
      dm_valid = ($urandom % 3 == 0);
      dm_write = 1'b0;
      dm_select = 2'($urandom);
      dm_address = 8'd150;
      @(negedge clk);
      if (cycle - start > TIMEOUT) begin
        $display("ERROR: dense row list: time-out");
        errors++;
        break;
      end
    end
    dm_valid = 1'b0;
    $display("peel: %0d dense rows taken in %0d cycles", row_count, cycle - start);
  endtask

  // Check the forwarded dense memory port: read data two cycles after the request
  task automatic check_forward();
    logic [255:0] data [4];
    for (int k = 0; k < 4; k++) begin
      data[k] = {8{$urandom}};
      dm_valid = 1'b1;
      dm_write = 1'b1;
      dm_select = 2'(k);
      dm_address = 8'(200 + k);
      dm_write_data = data[k];
      @(negedge clk);
    end
    for (int k = 0; k < 4; k++) begin
      dm_valid = 1'b1;
      dm_write = 1'b0;
      dm_select = 2'(k);
      dm_address = 8'(200 + k);
      @(negedge clk);
      dm_valid = 1'b0;
      @(negedge clk);
      if (dm_read_data !== data[k]) begin
        $display("ERROR: forwarded read of DM%0d differs", k);
        errors++;
      end
    end
    dm_valid = 1'b0;
    $display("forward: peeling unit port reads back its writes two cycles after the request");
  endtask

  initial begin
    bit solved;
    if (!$value$plusargs("case=%s", dir)) $fatal(1, "no +case=DIR");
    if ($value$plusargs("ready=%d", ready_percent)) $display("streams ready %0d%% of cycles", ready_percent);
    $readmemh({dir, "/settings.hex"}, settings);
    $readmemh({dir, "/cr0.hex"}, cr0);
    $readmemh({dir, "/cr1.hex"}, cr1);
    $readmemh({dir, "/cr1_final.hex"}, cr1_final);
    $readmemh({dir, "/bi.hex"}, bi);
    $readmemh({dir, "/store.hex"}, store);
    $readmemh({dir, "/dense_rows.hex"}, row_list);
    $readmemh({dir, "/hdpc_store.hex"}, hdpc_store_expect);
    $readmemh({dir, "/hdpc_dense.hex"}, dense_expect);
    hdpc_rows = settings[4];
    columns = settings[9];
    dense_rows = settings[10];
    row_count = settings[11];
    solved = settings[12] != 0;
    $display("case %s: K'=%0d S=%0d H=%0d L=%0d u=%0d M=%0d", dir, settings[1], settings[3], hdpc_rows,
             settings[7], columns, dense_rows);

    cfg = '0;
    cfg.k = 11'(settings[0]);
    cfg.k_prime = 11'(settings[1]);
    cfg.j = 11'(settings[2]);
    cfg.s = 10'(settings[3]);
    cfg.h = 10'(settings[4]);
    cfg.w = 11'(settings[5]);
    cfg.p = 8'(settings[6]);
    cfg.l = 11'(settings[7]);
    cfg.b = 11'(settings[8]);
    inactive_count = 8'(columns);
    phase = PHASE_IDLE;
    {hdpc_start, dense_start, backsub_start} = '0;
    {dm_valid, dm_write, dm_select, dm_address, dm_write_data} = '0;
    for (int s = 0; s < NUM_PAIRS; s++) begin
      chain_open[s] = 1'b0;
      held[s] = 1'b0;
      chains[s] = 0;
    end
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    phase = PHASE_INIT;
    @(negedge clk);
    check_forward();
    // The peeling unit hands over the dense row list before it ends
    phase = PHASE_PEEL;
    rows_enabled = 1'b1;
    hand_over_rows();
    rows_enabled = 1'b0;
    repeat (3) @(negedge clk);

    // HDPC rows against the model (design review R2)
    phase_name = "hdpc";
    phase = PHASE_HDPC;
    run_phase(0, "hdpc");
    @(negedge clk);
    for (int h = 0; h < hdpc_rows; h++) begin
      if (dm_row(h) !== dense_expect[h]) begin
        $display("ERROR: HDPC dense row %0d differs", h);
        $display("  dut   %0256x", dm_row(h));
        $display("  model %0256x", dense_expect[h]);
        errors++;
      end
      if (store[settings[3] + h] !== hdpc_store_expect[h]) begin
        $display("ERROR: HDPC symbol row %0d differs", settings[3] + h);
        errors++;
      end
    end
    $display("hdpc: %0d dense rows and symbols checked, %0d terms (model %0d)", hdpc_rows,
             terms.exists("hdpc") ? terms["hdpc"] : 0, settings[13]);
    if ((terms.exists("hdpc") ? terms["hdpc"] : 0) != settings[13]) errors++;

    // Gauss-Jordan
    phase_name = "dense";
    phase = PHASE_DENSE;
    run_phase(1, "dense");
    @(negedge clk);
    if (!solved) begin
      if (seen_fail && seen_code == RESULT_RANK && !seen_done[1]) begin
        repeat (40) @(negedge clk);
        $display("dense: RANK failure as in the model, %0d terms before it (model %0d)",
                 terms.exists("dense") ? terms["dense"] : 0, settings[14]);
        if ((terms.exists("dense") ? terms["dense"] : 0) != settings[14]) errors++;
      end
      else begin
        $display("ERROR: dense: no RANK failure, the model has one");
        errors++;
      end
    end
    else if (seen_fail) begin
      $display("ERROR: dense: failure %0d, the model solves the block", seen_code);
      errors++;
    end
    else begin
      $readmemh({dir, "/dense.hex"}, dense_expect);
      $readmemh({dir, "/dense_store.hex"}, store_expect);
      // The back-substitution table now holds DM0 and DM2 at addresses below u
      for (int d = 0; d < dense_rows; d++) begin
        for (int w = 0; w <= (columns - 1) / 32; w++) begin
          int m;
          m = (w + 2 * (d % 2)) % 4;
          if (d < columns && (m == 0 || m == 2)) continue;
          if (dm_word(d, w, 1'b1) !== dense_expect[d][256*w +: 256]) begin
            $display("ERROR: dense row %0d word %0d differs after elimination", d, w);
            errors++;
          end
        end
      end
      $display("dense: %0d rows checked after elimination, %0d terms (model %0d)", dense_rows,
               terms.exists("dense") ? terms["dense"] : 0, settings[14]);
      if ((terms.exists("dense") ? terms["dense"] : 0) != settings[14]) errors++;
      compare_store("dense");
      for (int i = 0; i < 2048; i++) begin
        if (cr1[i] !== cr1_final[i]) begin
          $display("ERROR: CR1[%0d] = %h, model %h", i, cr1[i], cr1_final[i]);
          errors++;
        end
      end

      // Back-substitution
      phase_name = "backsub";
      phase = PHASE_BACKSUB;
      for (int s = 0; s < NUM_PAIRS; s++) chains[s] = 0;
      run_phase(2, "backsub");
      @(negedge clk);
      $readmemh({dir, "/final_store.hex"}, store_expect);
      $display("backsub: %0d terms (model %0d), backsub chains by stream %0d %0d",
               terms.exists("backsub") ? terms["backsub"] : 0, settings[15], chains[0], chains[1]);
      if ((terms.exists("backsub") ? terms["backsub"] : 0) != settings[15]) errors++;
      compare_store("backsub");
    end
    phase = PHASE_OUTPUT;
    repeat (4) @(negedge clk);

    if (errors == 0) $display("PASS %s", dir);
    else $display("FAIL %s: %0d errors", dir, errors);
    $finish;
  end

endmodule
