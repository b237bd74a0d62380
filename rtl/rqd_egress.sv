// Source re-encoding and output stream

module rqd_egress #(
  parameter int NUM_ENGINES = 4,
  localparam int NUM_PAIRS = NUM_ENGINES / 2
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  rqd_pkg::config_t cfg,
  input  logic output_start,

  output logic b_req_valid,
  input  logic b_req_ready,
  output logic [1:0] b_req_kind,
  output logic [22:0] b_req_value,
  output logic [9:0] b_req_tag,
  input  logic b_rsp_valid,
  output logic b_rsp_ready,
  input  logic b_rsp_last,
  input  logic [9:0] b_rsp_column,

  output logic table_cr1_valid,
  output logic table_cr1_write,
  output logic [10:0] table_cr1_address,
  output logic [38:0] table_cr1_write_data,
  input  logic [38:0] table_cr1_read_data,

  output logic [NUM_PAIRS-1:0] op_valid,
  input  logic [NUM_PAIRS-1:0] op_ready,
  output rqd_pkg::term_t op_term [NUM_PAIRS],

  input  logic [NUM_PAIRS-1:0] out_valid,
  input  logic [511:0] out_data [NUM_PAIRS],
  output logic [NUM_PAIRS-1:0] out_credit,

  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [23:0] m_axis_tuser,
  output logic m_axis_tlast,

  output logic output_done
);

  import rqd_pkg::*;

  localparam logic [1:0] KIND_LT_ROW = 2'd1;
  localparam int TERM_DEPTH = 8;
  localparam int PAIR_BITS = (NUM_PAIRS > 1) ? $clog2(NUM_PAIRS) : 1;

  typedef struct packed {
    logic [ROW_BITS-1:0] row;
    logic first;
    logic last;
  } entry_t;

  // Next pair in ESI order
  function automatic logic [PAIR_BITS-1:0] following(input logic [PAIR_BITS-1:0] pair);
    following = (32'(pair) == NUM_PAIRS - 1) ? '0 : pair + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // LT_ROW requests for ESI 0 to K-1

  logic [10:0] request_esi;

  assign b_req_kind = KIND_LT_ROW;
  assign b_req_value = {12'd0, request_esi};
  assign b_req_tag = request_esi[9:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      b_req_valid <= 1'b0;
    end
    else if (output_start) begin
      b_req_valid <= 1'b1;
    end
    else if (b_req_valid && b_req_ready && request_esi == cfg.k - 11'd1) begin
      b_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (output_start) begin
      request_esi <= 11'd0;
    end
    else if (b_req_valid && b_req_ready) begin
      request_esi <= request_esi + 11'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Column map reads, one per response beat

  logic response_fire;
  logic response_first;
  logic [TABLE_LATENCY:0] lookup_valid;
  logic lookup_first [TABLE_LATENCY+1];
  logic lookup_last [TABLE_LATENCY+1];
  logic [3:0] occupancy;
  logic [3:0] occupancy_next;
  logic term_pop;

  assign response_fire = b_rsp_valid && b_rsp_ready;
  assign occupancy_next = occupancy + {3'd0, response_fire} - {3'd0, term_pop};
  assign table_cr1_valid = lookup_valid[0];
  assign table_cr1_write = 1'b0;
  assign table_cr1_write_data = 39'd0;

  // Stage 0 is the request register, stage TABLE_LATENCY meets the read data
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= '0;
      b_rsp_ready <= 1'b0;
      occupancy <= 4'd0;
      response_first <= 1'b1;
    end
    else begin
      lookup_valid <= {lookup_valid[TABLE_LATENCY-1:0], response_fire};
      occupancy <= occupancy_next;
      b_rsp_ready <= occupancy_next < 4'(TERM_DEPTH);
      if (response_fire) begin
        response_first <= b_rsp_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_fire) begin
      table_cr1_address <= {1'b0, b_rsp_column};
    end
    lookup_first[0] <= response_first;
    lookup_last[0] <= b_rsp_last;
    for (int k = 1; k <= TABLE_LATENCY; k++) begin
      lookup_first[k] <= lookup_first[k-1];
      lookup_last[k] <= lookup_last[k-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Term queue and the op stream register; ESI e goes to stream e % NUM_PAIRS

  entry_t terms [TERM_DEPTH];
  logic [2:0] term_write;
  logic [2:0] term_read;
  logic [3:0] term_count;
  logic term_push;
  logic term_load;
  logic term_valid;
  entry_t term;
  logic [PAIR_BITS-1:0] term_pair;

  assign term_push = lookup_valid[TABLE_LATENCY];
  assign term_pop = term_valid && op_ready[term_pair];
  assign term_load = (term_count != 4'd0) && (!term_valid || term_pop);

  always_comb begin
    for (int s = 0; s < NUM_PAIRS; s++) begin
      op_valid[s] = term_valid && (32'(term_pair) == s);
      op_term[s] = '{dst: '0, src: term.row, beta: 8'd1, first: term.first, last: term.last,
                     add_dst: 1'b0, to_output: 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      term_write <= 3'd0;
      term_read <= 3'd0;
      term_count <= 4'd0;
      term_valid <= 1'b0;
      term_pair <= '0;
    end
    else begin
      if (output_start) begin
        term_pair <= '0;
      end
      else if (term_pop && term.last) begin
        term_pair <= following(term_pair);
      end
      if (term_push) begin
        term_write <= term_write + 3'd1;
      end
      if (term_load) begin
        term_read <= term_read + 3'd1;
      end
      term_count <= term_count + {3'd0, term_push} - {3'd0, term_load};
      if (term_load) begin
        term_valid <= 1'b1;
      end
      else if (term_pop) begin
        term_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (term_push) begin
      terms[term_write] <= '{row: table_cr1_read_data[ROW_BITS-1:0],
                             first: lookup_first[TABLE_LATENCY],
                             last: lookup_last[TABLE_LATENCY]};
    end
    if (term_load) begin
      term <= terms[term_read];
    end
  end

  // Only solved columns can be re-encoded
  assert property (@(posedge clk) disable iff (reset)
                   term_push |-> table_cr1_read_data[10] == 1'b1);

  // ---------------------------------------------------------------------------
  // One result buffer per pair

  logic [511:0] result [NUM_PAIRS];
  logic [NUM_PAIRS-1:0] result_full;
  logic [NUM_PAIRS-1:0] result_free;

  for (genvar s = 0; s < NUM_PAIRS; s++) begin : g_result
    logic result_clk;
    logic [511:0] result_q;

    rqd_clock_gate u_result_gate (
      .clk(clk),
      .enable(out_valid[s] || reset),
      .test_enable(scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_q <= out_data[s];
    end

    assign result[s] = result_q;

    assert property (@(posedge clk) disable iff (reset) out_valid[s] |-> !result_full[s]);
  end

  assign out_credit = ~result_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_full <= '0;
    end
    else begin
      result_full <= (result_full & ~result_free) | out_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Output stream in ESI order, two beats per sub-symbol, from registers at the pins

  // Keep m_axis_tready to m_axis_tvalid, spare_valid and the hold multiplexers of the pin
  // registers, because it arrives late in the cycle. The pin registers take no clock gate. Beats
  // are pushed on the registered space of the spare entry, which holds a beat pushed while the
  // pins are stalled, so no beat is lost or sent twice.

  logic [10:0] beat_esi;
  logic [PAIR_BITS-1:0] beat_pair;
  logic beat_high;
  logic beat_last;
  logic [255:0] beat_data;
  logic space;
  logic push;
  logic pin_load;
  logic spare_valid;
  logic spare_clk;
  logic [255:0] spare_data;
  logic [10:0] spare_esi;
  logic spare_last;
  logic [255:0] pin_data;
  logic [10:0] pin_esi;
  logic pin_last;
  logic last_pushed;

  assign space = !spare_valid;
  assign push = space && (beat_esi != cfg.k) && result_full[beat_pair];
  assign beat_last = beat_high && (beat_esi == cfg.k - 11'd1);
  assign beat_data = beat_high ? result[beat_pair][511:256] : result[beat_pair][255:0];
  assign pin_load = (m_axis_tready || !m_axis_tvalid) && (spare_valid || push);

  // Free the buffer once its high half is pushed
  always_comb begin
    result_free = '0;
    result_free[beat_pair] = push && beat_high;
  end

  // Step through the beats, low half first
  // Reset the step too, so that push is known from reset on, as m_axis_tvalid takes it.
  always_ff @(posedge clk) begin
    if (reset || output_start) begin
      beat_esi <= 11'd0;
      beat_pair <= '0;
      beat_high <= 1'b0;
    end
    else if (push) begin
      beat_high <= !beat_high;
      if (beat_high) begin
        beat_esi <= beat_esi + 11'd1;
        beat_pair <= following(beat_pair);
      end
    end
  end

  // Track the pins and the spare entry
  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else begin
      m_axis_tvalid <= (m_axis_tvalid && !m_axis_tready) || spare_valid || push;
      spare_valid <= (spare_valid || push) && m_axis_tvalid && !m_axis_tready;
    end
  end

  // Copy every pushed beat into the spare entry
  rqd_clock_gate u_spare_gate (
    .clk(clk),
    .enable(push || reset),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= beat_data;
    spare_esi <= beat_esi;
    spare_last <= beat_last;
  end

  // Load the pins from the spare entry when it is full, else from the pushed beat
  always_ff @(posedge clk) begin
    pin_data <= pin_load ? (spare_valid ? spare_data : beat_data) : pin_data;
    pin_esi <= pin_load ? (spare_valid ? spare_esi : beat_esi) : pin_esi;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_last <= 1'b0;
    end
    else begin
      pin_last <= pin_load ? (spare_valid ? spare_last : beat_last) : pin_last;
    end
  end

  assign m_axis_tdata = pin_data;
  assign m_axis_tuser = {13'd0, pin_esi};
  assign m_axis_tlast = pin_last;

  // Flag the end once the last beat has left the pins
  // Decode the flag from registers. It is high in the cycle after the last transfer, which adds no
  // cycle to CYCLES. With m_axis_tready held high the spare entry stays empty and every push
  // loads the pins directly, so only back-pressure moves beats.
  always_ff @(posedge clk) begin
    if (reset || output_start) begin
      last_pushed <= 1'b0;
    end
    else if (push && beat_last) begin
      last_pushed <= 1'b1;
    end
    else if (output_done) begin
      last_pushed <= 1'b0;
    end
  end

  assign output_done = last_pushed && !m_axis_tvalid && !spare_valid;

endmodule
