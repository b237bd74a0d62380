// Decode control

module rqd_ctrl #(
  parameter int CYCLE_WIDTH = 32
) (
  input  logic clk,
  input  logic reset,
  input  logic apb_reset,
  input  logic core_reset_known,
  input  logic start_request,
  output logic start_acknowledge,
  input  logic param_drain,
  input  logic param_oversize,
  input  logic [10:0] param_k,
  input  logic [10:0] param_k_prime,
  input  logic [10:0] param_j,
  input  logic [6:0] param_s,
  input  logic [4:0] param_h,
  input  logic [10:0] param_w,
  input  logic [7:0] param_p,
  output logic done_request,
  input  logic done_acknowledge,
  output logic core_busy,
  output logic [2:0] status_result,
  output logic [10:0] status_rx_stored,
  output logic [15:0] status_rx_dropped,
  output logic [7:0] status_inactive_count,
  output logic [31:0] status_muladd_count,
  output logic [31:0] status_pivot_signature,
  output logic [CYCLE_WIDTH-1:0] status_cycles,
  input  logic ingress_done,
  input  logic build_done,
  input  logic peel_done,
  input  logic hdpc_done,
  input  logic dense_done,
  input  logic backsub_done,
  input  logic output_done,
  input  logic fail_valid,
  input  logic [2:0] fail_code,
  input  logic dispatch_idle,
  input  logic [10:0] rx_stored,
  input  logic [15:0] rx_dropped,
  input  logic [7:0] inactive_count,
  input  logic [31:0] muladd_count,
  input  logic [31:0] pivot_signature,
  output rqd_pkg::config_t cfg,
  output rqd_pkg::phase_t phase,
  output logic init_start,
  output logic receive_start,
  output logic peel_start,
  output logic hdpc_start,
  output logic dense_start,
  output logic backsub_start,
  output logic output_start,
  output logic drain_start
);

  import rqd_pkg::*;

  // Smallest prime not below P, for P up to 128
  localparam int PRIMES = 32;
  localparam logic [7:0] PRIME [PRIMES] = '{
    8'd2, 8'd3, 8'd5, 8'd7, 8'd11, 8'd13, 8'd17, 8'd19, 8'd23, 8'd29, 8'd31, 8'd37, 8'd41, 8'd43,
    8'd47, 8'd53, 8'd59, 8'd61, 8'd67, 8'd71, 8'd73, 8'd79, 8'd83, 8'd89, 8'd97, 8'd101, 8'd103,
    8'd107, 8'd109, 8'd113, 8'd127, 8'd131
  };

  // Done handshake steps
  typedef enum logic [2:0] {
    DONE_IDLE = 3'd0,
    DONE_WAIT_IDLE = 3'd1,
    DONE_REQUEST = 3'd2,
    DONE_RELEASE = 3'd3,
    DONE_WITHDRAW = 3'd4,
    DONE_WAIT_LOW = 3'd5
  } done_step_t;

  // Crossing synchronizers
  logic start_request_seen;
  logic done_acknowledge_seen;
  logic core_reset_known_seen;

  rqd_sync u_start_request_sync (
    .clk(clk),
    .data_in(start_request),
    .data_out(start_request_seen)
  );

  rqd_sync u_done_acknowledge_sync (
    .clk(clk),
    .data_in(done_acknowledge),
    .data_out(done_acknowledge_seen)
  );

  rqd_sync u_core_reset_known_sync (
    .clk(clk),
    .data_in(core_reset_known),
    .data_out(core_reset_known_seen)
  );

  // State
  phase_t phase_next;
  done_step_t done_step;
  logic waiting_low;
  logic reset_known;
  logic accept;
  logic [1:0] check_step;
  logic check_basic;
  logic check_fit;
  logic check_sum;
  logic [11:0] row_total;
  logic [11:0] wide_total;
  logic [11:0] row_total_held;
  logic [11:0] wide_total_held;
  logic [7:0] p1_next;
  logic [11:0] cap_head;
  logic [10:0] cap_room;
  logic param_oversize_held;
  logic failed;
  logic [2:0] outcome;
  logic ingress_seen;
  logic build_seen;
  logic unit_seen;
  logic phase_work_done;
  localparam int LOW_WIDTH = CYCLE_WIDTH / 2;
  localparam int HIGH_WIDTH = CYCLE_WIDTH - LOW_WIDTH;
  logic [CYCLE_WIDTH-1:0] cycle_count;
  logic [LOW_WIDTH-1:0] cycle_low;
  logic [HIGH_WIDTH-1:0] cycle_high;
  logic cycle_low_full;
  logic cycle_high_full;

  // Take a request only from an idle core that has seen the request low since either reset.
  // After its own reset the core first waits for the APB side to have seen that reset and let
  // it go, because a request raised just before the reset may still be on its way.
  assign accept = (phase == PHASE_IDLE) & ~waiting_low & start_request_seen & ~start_acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_low <= 1'b1;
      reset_known <= 1'b0;
      start_acknowledge <= 1'b0;
    end
    else begin
      reset_known <= reset_known | core_reset_known_seen;
      waiting_low <= apb_reset | (waiting_low & (start_request_seen | ~reset_known | core_reset_known_seen));
      if (accept) begin
        start_acknowledge <= 1'b1;
      end
      else if (~start_request_seen) begin
        start_acknowledge <= 1'b0;
      end
    end
  end

  // Capture and derive the configuration
  assign row_total = 12'(cfg.k_prime) + 12'(cfg.s) + 12'(cfg.h);
  assign wide_total = 12'(cfg.w) + 12'(cfg.p);
  assign cap_head = 12'(cfg.k) + 12'd128;
  assign cap_room = 11'd1024 - 11'(cfg.first_received_row);

  // Select the one prime whose interval holds P, as a flat OR rather than a priority chain
  always_comb begin
    p1_next = 8'd0;
    for (int i = 0; i < PRIMES; i++) begin
      if ((cfg.p <= PRIME[i]) & ((i == 0) || (cfg.p > PRIME[(i == 0) ? 0 : i - 1]))) begin
        p1_next = p1_next | PRIME[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      cfg.k <= param_k;
      cfg.k_prime <= param_k_prime;
      cfg.j <= param_j;
      cfg.s <= 10'(param_s);
      cfg.h <= 10'(param_h);
      cfg.w <= param_w;
      cfg.p <= param_p;
      param_oversize_held <= param_oversize;
    end
    if (phase == PHASE_CHECK) begin
      case (check_step)
        2'd0: begin
          cfg.l <= row_total[10:0];
          cfg.b <= cfg.w - 11'(cfg.s);
          cfg.p1 <= p1_next;
        end
        2'd1: begin
          cfg.first_received_row <= 10'(cfg.l - cfg.k);
        end
        2'd2: begin
          cfg.received_cap <= (cap_head < 12'(cap_room)) ? cap_head[10:0] : cap_room;
        end
        default: begin
        end
      endcase
    end
  end

  // Check the parameters
  always_ff @(posedge clk) begin
    if (reset) begin
      check_step <= 2'd0;
      check_basic <= 1'b0;
      check_fit <= 1'b0;
      check_sum <= 1'b0;
    end
    else begin
      if (phase == PHASE_CHECK) begin
        check_step <= check_step + 2'd1;
      end
      else begin
        check_step <= 2'd0;
      end
      if ((phase == PHASE_CHECK) & (check_step == 2'd0)) begin
        check_basic <= ~param_oversize_held & (cfg.k != 11'd0) & (cfg.k <= cfg.k_prime) & (cfg.p != 8'd0) & (cfg.p <= 8'd128) & (cfg.h >= 10'd2) & (cfg.s != 10'd0) & (cfg.w > 11'(cfg.s));
      end
      if ((phase == PHASE_CHECK) & (check_step == 2'd1)) begin
        check_fit <= row_total_held <= 12'd1024;
        check_sum <= wide_total_held == row_total_held;
      end
    end
  end

  // Hold the sums for the next check step, so that neither the adds nor the compares reach a
  // result alone within one cycle
  always_ff @(posedge clk) begin
    if ((phase == PHASE_CHECK) & (check_step == 2'd0)) begin
      row_total_held <= row_total;
      wide_total_held <= wide_total;
    end
  end

  // Phase work
  always_comb begin
    case (phase)
      PHASE_INIT,
      PHASE_RECEIVE: phase_work_done = ingress_seen & build_seen;
      PHASE_DRAIN: phase_work_done = ingress_seen;
      default: phase_work_done = unit_seen;
    endcase
  end

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (accept) begin
          phase_next = param_drain ? PHASE_DRAIN : PHASE_CHECK;
        end
      end
      PHASE_CHECK: begin
        if (check_step == 2'd3) begin
          phase_next = (check_basic & check_fit & check_sum) ? PHASE_INIT : PHASE_DRAIN;
        end
      end
      PHASE_INIT: begin
        if (phase_work_done & dispatch_idle) begin
          phase_next = PHASE_RECEIVE;
        end
      end
      PHASE_RECEIVE: begin
        if (phase_work_done & dispatch_idle) begin
          phase_next = failed ? PHASE_FINISH : PHASE_PEEL;
        end
      end
      PHASE_PEEL: begin
        if (fail_valid) begin
          phase_next = PHASE_FINISH;
        end
        else if (phase_work_done & dispatch_idle) begin
          phase_next = PHASE_HDPC;
        end
      end
      PHASE_HDPC: begin
        if (fail_valid) begin
          phase_next = PHASE_FINISH;
        end
        else if (phase_work_done & dispatch_idle) begin
          phase_next = PHASE_DENSE;
        end
      end
      PHASE_DENSE: begin
        if (fail_valid) begin
          phase_next = PHASE_FINISH;
        end
        else if (phase_work_done & dispatch_idle) begin
          phase_next = PHASE_BACKSUB;
        end
      end
      PHASE_BACKSUB: begin
        if (fail_valid) begin
          phase_next = PHASE_FINISH;
        end
        else if (phase_work_done & dispatch_idle) begin
          phase_next = PHASE_OUTPUT;
        end
      end
      PHASE_OUTPUT: begin
        if (fail_valid) begin
          phase_next = PHASE_FINISH;
        end
        else if (phase_work_done & dispatch_idle) begin
          phase_next = PHASE_FINISH;
        end
      end
      PHASE_DRAIN: begin
        if (phase_work_done & dispatch_idle) begin
          phase_next = PHASE_FINISH;
        end
      end
      PHASE_FINISH: begin
        if ((done_step == DONE_WAIT_LOW) & ~done_acknowledge_seen) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  // Sequence the phases
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      init_start <= 1'b0;
      receive_start <= 1'b0;
      peel_start <= 1'b0;
      hdpc_start <= 1'b0;
      dense_start <= 1'b0;
      backsub_start <= 1'b0;
      output_start <= 1'b0;
      drain_start <= 1'b0;
      ingress_seen <= 1'b0;
      build_seen <= 1'b0;
      unit_seen <= 1'b0;
    end
    else begin
      phase <= phase_next;
      init_start <= (phase_next == PHASE_INIT) & (phase != PHASE_INIT);
      receive_start <= (phase_next == PHASE_RECEIVE) & (phase != PHASE_RECEIVE);
      peel_start <= (phase_next == PHASE_PEEL) & (phase != PHASE_PEEL);
      hdpc_start <= (phase_next == PHASE_HDPC) & (phase != PHASE_HDPC);
      dense_start <= (phase_next == PHASE_DENSE) & (phase != PHASE_DENSE);
      backsub_start <= (phase_next == PHASE_BACKSUB) & (phase != PHASE_BACKSUB);
      output_start <= (phase_next == PHASE_OUTPUT) & (phase != PHASE_OUTPUT);
      drain_start <= (phase_next == PHASE_DRAIN) & (phase != PHASE_DRAIN);

      // Collect the done pulses of the current phase
      if (phase_next != phase) begin
        ingress_seen <= 1'b0;
        build_seen <= 1'b0;
        unit_seen <= 1'b0;
      end
      else begin
        ingress_seen <= ingress_seen | ingress_done;
        build_seen <= build_seen | build_done;
        case (phase)
          PHASE_PEEL: unit_seen <= unit_seen | peel_done;
          PHASE_HDPC: unit_seen <= unit_seen | hdpc_done;
          PHASE_DENSE: unit_seen <= unit_seen | dense_done;
          PHASE_BACKSUB: unit_seen <= unit_seen | backsub_done;
          PHASE_OUTPUT: unit_seen <= unit_seen | output_done;
          default: unit_seen <= 1'b0;
        endcase
      end
    end
  end

  // Record the outcome
  // A failure while the input is still arriving lets the reception run to its end, so that the
  // counts cover the whole input.
  always_ff @(posedge clk) begin
    if (reset) begin
      failed <= 1'b0;
      outcome <= RESULT_SUCCESS;
    end
    else begin
      if (accept) begin
        failed <= 1'b0;
        outcome <= param_drain ? RESULT_DRAINED : RESULT_SUCCESS;
      end
      else if ((phase == PHASE_CHECK) & (phase_next == PHASE_DRAIN)) begin
        failed <= 1'b1;
        outcome <= RESULT_PARAMETER;
      end
      else if (fail_valid & ~failed & (phase >= PHASE_INIT) & (phase <= PHASE_OUTPUT)) begin
        failed <= 1'b1;
        outcome <= fail_code;
      end
    end
  end

  // Done handshake
  // Drop the busy level two cycles before the request, so that an APB side freshly out of reset
  // tells a withdrawn request from a new one.
  always_ff @(posedge clk) begin
    if (reset) begin
      done_step <= DONE_IDLE;
      done_request <= 1'b0;
      core_busy <= 1'b0;
    end
    else begin
      case (done_step)
        DONE_IDLE: begin
          if (accept) begin
            core_busy <= 1'b1;
          end
          if ((phase != PHASE_FINISH) & (phase_next == PHASE_FINISH)) begin
            done_step <= DONE_WAIT_IDLE;
          end
        end
        DONE_WAIT_IDLE: begin
          if (dispatch_idle) begin
            done_request <= 1'b1;
            done_step <= DONE_REQUEST;
          end
        end
        DONE_REQUEST: begin
          if (done_acknowledge_seen) begin
            core_busy <= 1'b0;
            done_step <= DONE_RELEASE;
          end
        end
        DONE_RELEASE: begin
          done_step <= DONE_WITHDRAW;
        end
        DONE_WITHDRAW: begin
          done_request <= 1'b0;
          done_step <= DONE_WAIT_LOW;
        end
        DONE_WAIT_LOW: begin
          if (~done_acknowledge_seen) begin
            done_step <= DONE_IDLE;
          end
        end
        default: begin
          done_step <= DONE_IDLE;
        end
      endcase
    end
  end

  // Count the decode's cycles
  // The count starts at 1 in the cycle that takes the request, so that the value held when the
  // done request rises is the number of cycles between the two, and it stops at all ones. The
  // low half counts every busy cycle, and the high half takes its carry from a register that
  // flags a low half of all ones a cycle ahead, so that no carry runs through the whole count.
  // Like the status registers that it feeds, the count has no reset.
  always_ff @(posedge clk) begin
    if (accept) begin
      cycle_low <= LOW_WIDTH'(1);
      cycle_high <= '0;
      cycle_low_full <= 1'b0;
      cycle_high_full <= 1'b0;
    end
    else if (core_busy & ~(cycle_low_full & cycle_high_full)) begin
      cycle_low <= cycle_low + LOW_WIDTH'(1);
      cycle_low_full <= cycle_low == {{(LOW_WIDTH - 1){1'b1}}, 1'b0};
      if (cycle_low_full) begin
        cycle_high <= cycle_high + HIGH_WIDTH'(1);
        cycle_high_full <= cycle_high == {{(HIGH_WIDTH - 1){1'b1}}, 1'b0};
      end
    end
  end

  assign cycle_count = {cycle_high, cycle_low};

  // Hold the result for the APB side from the request to the acknowledge
  always_ff @(posedge clk) begin
    if ((done_step == DONE_WAIT_IDLE) & dispatch_idle) begin
      status_result <= outcome;
      status_rx_stored <= rx_stored;
      status_rx_dropped <= rx_dropped;
      status_inactive_count <= inactive_count;
      status_muladd_count <= muladd_count;
      status_pivot_signature <= pivot_signature;
      status_cycles <= cycle_count;
    end
  end

endmodule
