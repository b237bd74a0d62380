// APB registers

module rqd_apb_regs #(
  parameter int NUM_ENGINES = 4
) (
  input  logic pclk,
  input  logic reset,
  input  logic core_reset,
  output logic core_reset_known,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  output logic irq,
  output logic start_request,
  input  logic start_acknowledge,
  output logic cfg_drain,
  output logic cfg_oversize,
  output logic [10:0] cfg_k,
  output logic [10:0] cfg_k_prime,
  output logic [10:0] cfg_j,
  output logic [6:0] cfg_s,
  output logic [4:0] cfg_h,
  output logic [10:0] cfg_w,
  output logic [7:0] cfg_p,
  input  logic done_request,
  input  logic core_busy,
  output logic done_acknowledge,
  input  logic [2:0] status_result,
  input  logic [10:0] status_rx_stored,
  input  logic [15:0] status_rx_dropped,
  input  logic [7:0] status_inactive_count,
  input  logic [31:0] status_muladd_count,
  input  logic [31:0] status_pivot_signature,
  input  logic [31:0] status_cycles
);

  import rqd_pkg::*;

  // Register word addresses
  localparam logic [4:0] WORD_ID = 5'd0;
  localparam logic [4:0] WORD_CTRL = 5'd1;
  localparam logic [4:0] WORD_STATUS = 5'd2;
  localparam logic [4:0] WORD_DONE_CLEAR = 5'd3;
  localparam logic [4:0] WORD_PARAM_K = 5'd4;
  localparam logic [4:0] WORD_PARAM_P = 5'd10;
  localparam logic [4:0] WORD_RX_STORED = 5'd16;
  localparam logic [4:0] WORD_RX_DROPPED = 5'd17;
  localparam logic [4:0] WORD_INACTIVE = 5'd18;
  localparam logic [4:0] WORD_MULADDS = 5'd19;
  localparam logic [4:0] WORD_PIVOT_SIGNATURE = 5'd20;
  localparam logic [4:0] WORD_CYCLES = 5'd21;

  localparam int PARAMS = 7;
  localparam logic [31:0] ID_VALUE = 32'h5251_4400 | 32'(NUM_ENGINES);

  // Crossing synchronizers
  logic start_acknowledge_seen;
  logic done_request_seen;
  logic core_busy_seen;
  logic core_reset_seen;

  rqd_sync u_start_acknowledge_sync (
    .clk(pclk),
    .data_in(start_acknowledge),
    .data_out(start_acknowledge_seen)
  );

  rqd_sync u_done_request_sync (
    .clk(pclk),
    .data_in(done_request),
    .data_out(done_request_seen)
  );

  rqd_sync u_busy_sync (
    .clk(pclk),
    .data_in(core_busy),
    .data_out(core_busy_seen)
  );

  // Retime the asynchronously asserted core reset level, so that every register below sees
  // one value of it
  rqd_sync u_core_reset_sync (
    .clk(pclk),
    .data_in(core_reset),
    .data_out(core_reset_seen)
  );

  // Registers
  logic irq_enable;
  logic done;
  logic orphan;
  logic [2:0] result;
  logic [10:0] rx_stored;
  logic [15:0] rx_dropped;
  logic [7:0] inactive_count;
  logic [31:0] muladd_count;
  logic [31:0] pivot_signature;
  logic [31:0] cycles;
  logic [15:0] param [PARAMS];

  // Handshake state
  logic start_pending;
  logic owned;
  logic busy_mask;
  logic core_reset_late;
  logic [2:0] settle;
  logic settled;
  logic decode_seen;
  logic [1:0] decode_seen_last;

  // Registered access decisions
  logic apply_ctrl;
  logic apply_start;
  logic apply_drain;
  logic apply_done_clear;
  logic [PARAMS-1:0] apply_param;

  logic busy;
  logic core_reset_status;
  logic request_refused;
  logic parameters_locked;
  logic [31:0] status_value;
  logic [4:0] word;
  logic address_known;
  logic write_refused;
  logic [31:0] read_value;
  logic access_error;
  logic setup;
  logic access;
  logic start_write;
  logic done_clear_write;
  logic start_taken;
  logic done_event;
  logic abort_event;
  logic done_next;
  logic irq_enable_next;

  assign core_reset_known = core_reset_seen;

  // Status
  assign settled = settle[2];
  assign decode_seen = settled & core_busy_seen & ~busy_mask;
  assign busy = owned | (core_busy_seen & ~busy_mask);
  assign core_reset_status = core_reset_seen | core_reset_late;
  assign request_refused = busy | start_pending | done | core_reset_status;
  assign parameters_locked = busy | start_pending;
  assign status_value = {22'd0, start_pending, core_reset_status, orphan, result, 2'd0, done, busy};

  // Decode the access
  assign word = paddr[6:2];

  always_comb begin
    address_known = 1'b0;
    write_refused = 1'b1;
    read_value = 32'd0;
    if (paddr[11:7] == 5'd0) begin
      case (word)
        WORD_ID: begin
          address_known = 1'b1;
          read_value = ID_VALUE;
        end
        WORD_CTRL: begin
          address_known = 1'b1;
          write_refused = (pwdata[0] | pwdata[1]) & (request_refused | (pwdata[0] & pwdata[1]));
          read_value[8] = irq_enable;
        end
        WORD_STATUS: begin
          address_known = 1'b1;
          read_value = status_value;
        end
        WORD_DONE_CLEAR: begin
          address_known = 1'b1;
          write_refused = 1'b0;
        end
        WORD_RX_STORED: begin
          address_known = 1'b1;
          read_value[10:0] = rx_stored;
        end
        WORD_RX_DROPPED: begin
          address_known = 1'b1;
          read_value[15:0] = rx_dropped;
        end
        WORD_INACTIVE: begin
          address_known = 1'b1;
          read_value[7:0] = inactive_count;
        end
        WORD_MULADDS: begin
          address_known = 1'b1;
          read_value = muladd_count;
        end
        WORD_PIVOT_SIGNATURE: begin
          address_known = 1'b1;
          read_value = pivot_signature;
        end
        WORD_CYCLES: begin
          address_known = 1'b1;
          read_value = cycles;
        end
        default: begin
          if (word >= WORD_PARAM_K && word <= WORD_PARAM_P) begin
            address_known = 1'b1;
            write_refused = parameters_locked;
            read_value[15:0] = param[3'(word - WORD_PARAM_K)];
          end
        end
      endcase
    end
  end

  assign access_error = ~address_known | (pwrite & write_refused);

  // Respond one cycle after the setup phase, or at once to an access phase left without one
  assign setup = psel & ~(penable & pready);
  assign access = psel & penable & pready;

  always_ff @(posedge pclk) begin
    if (reset) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      apply_ctrl <= 1'b0;
      apply_start <= 1'b0;
      apply_drain <= 1'b0;
      apply_done_clear <= 1'b0;
      apply_param <= '0;
    end
    else begin
      pready <= setup;
      if (setup) begin
        pslverr <= access_error;
        apply_ctrl <= pwrite & address_known & (word == WORD_CTRL);
        apply_start <= pwrite & ~access_error & (word == WORD_CTRL) & pwdata[0];
        apply_drain <= pwrite & ~access_error & (word == WORD_CTRL) & pwdata[1];
        apply_done_clear <= pwrite & ~access_error & (word == WORD_DONE_CLEAR) & pwdata[0];
        for (int i = 0; i < PARAMS; i++) begin
          apply_param[i] <= pwrite & ~access_error & (word == WORD_PARAM_K + 5'(i));
        end
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (setup) begin
      prdata <= read_value;
    end
  end

  // Write the parameters
  always_ff @(posedge pclk) begin
    if (reset) begin
      for (int i = 0; i < PARAMS; i++) begin
        param[i] <= 16'd0;
      end
    end
    else begin
      for (int i = 0; i < PARAMS; i++) begin
        if (access & apply_param[i]) begin
          param[i] <= pwdata[15:0];
        end
      end
    end
  end

  // Capture the parameters that cross with a request; they have no reset, so that an APB reset
  // during the request leaves the core's sample intact
  assign start_write = access & (apply_start | apply_drain);
  assign done_clear_write = access & apply_done_clear;

  always_ff @(posedge pclk) begin
    if (start_write) begin
      cfg_drain <= apply_drain;
    end
    if (access & apply_start) begin
      cfg_k <= param[0][10:0];
      cfg_k_prime <= param[1][10:0];
      cfg_j <= param[2][10:0];
      cfg_s <= param[3][6:0];
      cfg_h <= param[4][4:0];
      cfg_w <= param[5][10:0];
      cfg_p <= param[6][7:0];
      cfg_oversize <= (param[0][15:11] != 5'd0) | (param[1][15:11] != 5'd0) | (param[3][15:7] != 9'd0) | (param[4][15:5] != 11'd0) | (param[5][15:11] != 5'd0) | (param[6][15:8] != 8'd0);
    end
  end

  // Handshake events
  // After an APB reset, judge the crossings only once their synchronizers hold levels from
  // after the reset, and take a done request only from a busy core, so that a request the core
  // is already withdrawing after an acknowledge lost to the reset is not reported twice.
  assign start_taken = start_request & start_acknowledge_seen & ~core_reset_seen;
  assign done_event = settled & ~core_reset_seen & ~busy_mask & core_busy_seen & done_request_seen & ~done_acknowledge;
  assign abort_event = core_reset_seen & (start_pending | start_write | owned | ((decode_seen | (|decode_seen_last)) & ~busy_mask));

  // Start request
  always_ff @(posedge pclk) begin
    if (reset) begin
      start_pending <= 1'b0;
      start_request <= 1'b0;
      owned <= 1'b0;
    end
    else begin
      if (core_reset_seen | start_taken) begin
        start_pending <= 1'b0;
      end
      else if (start_write) begin
        start_pending <= 1'b1;
      end

      // Raise the request only after the previous acknowledge has fallen
      if (core_reset_seen | start_taken) begin
        start_request <= 1'b0;
      end
      else if (start_pending & ~start_acknowledge_seen & settled) begin
        start_request <= 1'b1;
      end

      if (done_event | abort_event) begin
        owned <= 1'b0;
      end
      else if (start_taken) begin
        owned <= 1'b1;
      end
    end
  end

  // Done acknowledge and core state
  always_ff @(posedge pclk) begin
    if (reset) begin
      done_acknowledge <= 1'b0;
      busy_mask <= 1'b0;
      core_reset_late <= 1'b0;
      settle <= 3'd0;
      decode_seen_last <= 2'b00;
    end
    else begin
      if (done_event) begin
        done_acknowledge <= 1'b1;
      end
      else if (~done_request_seen) begin
        done_acknowledge <= 1'b0;
      end

      // Hide the busy level of a finished or reset decode until it is seen low
      busy_mask <= core_reset_seen | done_event | (busy_mask & core_busy_seen);

      // Keep a running decode's busy level for two cycles. The core drops busy at its first edge
      // in reset, so the low level can cross up to one cycle ahead of the core reset, and a
      // decode orphaned by an APB reset would then end with no abort.
      if (done_event | abort_event) begin
        decode_seen_last <= 2'b00;
      end
      else begin
        decode_seen_last <= {decode_seen_last[0], decode_seen};
      end
      core_reset_late <= core_reset_seen;
      settle <= {settle[1:0], 1'b1};
    end
  end

  // Result
  assign done_next = done_event | abort_event | (done & ~done_clear_write);
  assign irq_enable_next = (access & apply_ctrl) ? pwdata[8] : irq_enable;

  always_ff @(posedge pclk) begin
    if (reset) begin
      irq_enable <= 1'b0;
      done <= 1'b0;
      orphan <= 1'b0;
      irq <= 1'b0;
      result <= 3'd0;
      rx_stored <= 11'd0;
      rx_dropped <= 16'd0;
      inactive_count <= 8'd0;
      muladd_count <= 32'd0;
      pivot_signature <= 32'd0;
      cycles <= 32'd0;
    end
    else begin
      irq_enable <= irq_enable_next;
      done <= done_next;
      irq <= done & irq_enable;

      if (done_event) begin
        orphan <= ~(owned | start_taken);
      end
      else if (abort_event) begin
        orphan <= ~(owned | start_pending | start_write);
      end
      else if (done_clear_write) begin
        orphan <= 1'b0;
      end

      if (done_event) begin
        result <= status_result;
        rx_stored <= status_rx_stored;
        rx_dropped <= status_rx_dropped;
        inactive_count <= status_inactive_count;
        muladd_count <= status_muladd_count;
        pivot_signature <= status_pivot_signature;
        cycles <= status_cycles;
      end
      else if (abort_event) begin
        result <= RESULT_ABORTED;
        rx_stored <= 11'd0;
        rx_dropped <= 16'd0;
        inactive_count <= 8'd0;
        muladd_count <= 32'd0;
        pivot_signature <= 32'd0;
        cycles <= 32'd0;
      end
    end
  end

endmodule
