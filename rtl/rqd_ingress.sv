// Input stream and row assignment

module rqd_ingress (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  rqd_pkg::config_t cfg,
  input  logic init_start,
  input  logic receive_start,
  input  logic drain_start,

  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [23:0] s_axis_tuser,
  input  logic s_axis_tlast,

  output logic store_write_valid,
  input  logic store_write_ready,
  output logic [9:0] store_write_row,
  output logic [511:0] store_write_data,

  output logic build_valid,
  input  logic build_ready,
  output logic [9:0] build_row,
  output logic [22:0] build_isi,

  output logic ingress_done,
  output logic [10:0] rx_stored,
  output logic [15:0] rx_dropped
);

  import rqd_pkg::*;

  typedef enum logic [1:0] {
    MODE_IDLE = 2'd0,
    MODE_INIT = 2'd1,
    MODE_RECEIVE = 2'd2,
    MODE_DRAIN = 2'd3
  } mode_t;

  mode_t mode;
  logic second_beat;
  logic ended;
  logic fire;
  logic first_fire;
  logic second_fire;
  logic [23:0] esi_q;
  logic [255:0] beat0_q;
  logic [255:0] beat1_q;
  logic [24:0] isi_full;
  logic [23:0] isi_limit;
  logic [10:0] padding;
  logic store_ok;
  logic store_now;
  logic drop_now;
  logic write_next;
  logic build_next;
  logic ended_next;
  logic zero_last;
  logic receive_finish;
  logic beat0_enable;
  logic beat1_enable;
  logic beat0_clk;
  logic beat1_clk;

  assign fire = s_axis_tvalid && s_axis_tready;
  assign first_fire = fire && !second_beat;
  assign second_fire = fire && second_beat;

  // Map ESI to ISI. The ISI stays below 2^23 exactly when ESI < 2^23 - (K' - K).
  always_ff @(posedge clk) begin
    padding <= cfg.k_prime - cfg.k;
    isi_limit <= 24'(1 << ISI_BITS) - {13'd0, padding};
  end

  assign isi_full = {1'b0, esi_q} + ((esi_q < {13'd0, cfg.k}) ? 25'd0 : {14'd0, padding});
  assign store_ok = (mode == MODE_RECEIVE) && (esi_q < isi_limit)
                    && (rx_stored < cfg.received_cap);
  assign store_now = second_fire && store_ok;
  assign drop_now = second_fire && !store_ok;

  assign write_next = (store_write_valid && !store_write_ready) || store_now;
  assign build_next = (build_valid && !build_ready) || store_now;
  assign ended_next = ended || (fire && s_axis_tlast);
  assign zero_last = (mode == MODE_INIT) && (!store_write_valid || (store_write_ready
                     && store_write_row == cfg.first_received_row - 10'd1));
  assign receive_finish = (mode == MODE_RECEIVE || mode == MODE_DRAIN) && ended
                          && !store_write_valid && !build_valid;

  // Mode and handshakes
  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= MODE_IDLE;
      second_beat <= 1'b0;
      ended <= 1'b0;
      s_axis_tready <= 1'b0;
      store_write_valid <= 1'b0;
      build_valid <= 1'b0;
      ingress_done <= 1'b0;
    end
    else begin
      ingress_done <= zero_last || receive_finish;
      if (init_start) begin
        mode <= MODE_INIT;
        second_beat <= 1'b0;
        ended <= 1'b0;
        s_axis_tready <= 1'b0;
        store_write_valid <= (cfg.first_received_row != 10'd0);
      end
      else if (receive_start || drain_start) begin
        mode <= receive_start ? MODE_RECEIVE : MODE_DRAIN;
        second_beat <= 1'b0;
        ended <= 1'b0;
        s_axis_tready <= 1'b1;
      end
      else if (mode == MODE_INIT) begin
        if (zero_last) begin
          mode <= MODE_IDLE;
          store_write_valid <= 1'b0;
        end
      end
      else if (mode == MODE_RECEIVE || mode == MODE_DRAIN) begin
        if (fire) begin
          second_beat <= !second_beat && !s_axis_tlast;
        end
        ended <= ended_next;
        store_write_valid <= write_next;
        build_valid <= build_next;
        s_axis_tready <= !ended_next && !write_next && !build_next;
        if (receive_finish) begin
          mode <= MODE_IDLE;
        end
      end
    end
  end

  // Rows and counters
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_stored <= 11'd0;
      rx_dropped <= 16'd0;
    end
    else if (init_start || drain_start) begin
      rx_stored <= 11'd0;
      rx_dropped <= 16'd0;
    end
    else begin
      if (store_now) begin
        rx_stored <= rx_stored + 11'd1;
      end
      if (drop_now && rx_dropped != 16'hFFFF) begin
        rx_dropped <= rx_dropped + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init_start) begin
      store_write_row <= 10'd0;
    end
    else if (mode == MODE_INIT && store_write_valid && store_write_ready) begin
      store_write_row <= store_write_row + 10'd1;
    end
    else if (store_now) begin
      store_write_row <= cfg.first_received_row + rx_stored[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (first_fire) begin
      esi_q <= s_axis_tuser;
    end
    if (store_now) begin
      build_row <= cfg.first_received_row + rx_stored[9:0];
      build_isi <= isi_full[22:0];
    end
  end

  // Sub-symbol registers; zeroed at INIT for the LDPC, HDPC and padding rows
  // Open each gate on the registered ready alone and hold the word while TVALID is low, because
  // TVALID arrives too late for a gate's enable, whose clock runs ahead of the registers'.
  assign beat0_enable = (s_axis_tready && !second_beat && mode == MODE_RECEIVE) || init_start || reset;
  assign beat1_enable = (s_axis_tready && second_beat && mode == MODE_RECEIVE) || init_start || reset;

  rqd_clock_gate u_beat0_gate (
    .clk(clk),
    .enable(beat0_enable),
    .test_enable(scan_en),
    .gated_clk(beat0_clk)
  );

  rqd_clock_gate u_beat1_gate (
    .clk(clk),
    .enable(beat1_enable),
    .test_enable(scan_en),
    .gated_clk(beat1_clk)
  );

  always_ff @(posedge beat0_clk) begin
    if (init_start) begin
      beat0_q <= 256'd0;
    end
    else if (s_axis_tvalid) begin
      beat0_q <= s_axis_tdata;
    end
  end

  always_ff @(posedge beat1_clk) begin
    if (init_start) begin
      beat1_q <= 256'd0;
    end
    else if (s_axis_tvalid) begin
      beat1_q <= s_axis_tdata;
    end
  end

  assign store_write_data = {beat1_q, beat0_q};

endmodule
