// Output stage of the egress

// Every input of the egress is free, m_axis_tready and the result buffers' out_valid and out_data
// among them, so the stage takes beats from any producer and meets any back-pressure. A shadow
// queue holds the beats that the stage has taken and not yet sent.
module rqd_egress_check
  import rqd_pkg::*;
#(
  parameter int NUM_ENGINES = 2,
  localparam int NUM_PAIRS = NUM_ENGINES / 2
) (
  input  logic clk,
  input  logic reset,
  input  config_t cfg,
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
  output term_t op_term [NUM_PAIRS],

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

  typedef struct packed {
    logic [255:0] data;
    logic [10:0] esi;
    logic last;
  } beat_t;

  logic scan_en;

  assign scan_en = 1'b0;

  rqd_egress #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_egress (.*);

  // Beats taken, at the pins and in the spare entry
  logic push;
  logic send;
  beat_t taken;
  beat_t pins;
  beat_t spare;

  assign push = u_egress.push;
  assign send = m_axis_tvalid && m_axis_tready && !reset;
  assign taken = '{data: u_egress.beat_data, esi: u_egress.beat_esi, last: u_egress.beat_last};
  assign pins = '{data: m_axis_tdata, esi: m_axis_tuser[10:0], last: m_axis_tlast};
  assign spare = '{data: u_egress.spare_data, esi: u_egress.spare_esi, last: u_egress.spare_last};

  // Queue the taken beats until they are sent
  // A reset drops the beats in the stage, and the top closes the port while it lasts.
  beat_t queue [2];
  beat_t kept [2];
  logic [1:0] count;
  logic [1:0] kept_count;

  always_comb begin
    kept[0] = send ? queue[1] : queue[0];
    kept[1] = queue[1];
    kept_count = count - {1'b0, send};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
    end
    else begin
      count <= kept_count + {1'b0, push};
    end
    queue <= kept;
    if (push) begin
      queue[kept_count[0]] <= taken;
    end
  end

  // Remember a stalled beat
  logic stalled;
  beat_t stalled_beat;

  always_ff @(posedge clk) begin
    stalled <= m_axis_tvalid && !m_axis_tready && !reset;
    stalled_beat <= pins;
  end

  // Properties
  logic [6:0] holds;

  // Send only the oldest taken beat, each once
  assign holds[0] = !send || (count != 2'd0 && pins == queue[0]);

  // Hold every taken beat until it is sent: at the pins first, then in the spare entry
  assign holds[1] = count == 2'(m_axis_tvalid) + 2'(u_egress.spare_valid);
  assign holds[2] = !m_axis_tvalid || pins == queue[0];
  assign holds[3] = !u_egress.spare_valid || spare == queue[1];

  // Take no beat beyond the two entries
  assign holds[4] = !(push && !send && count == 2'd2);

  // Write the spare entry only while it is empty, and fill it only behind a beat at the pins
  assign holds[5] = !(push && u_egress.spare_valid)
                    && (!u_egress.spare_valid || m_axis_tvalid);

  // Keep TVALID and the beat while TREADY is low
  assign holds[6] = !(stalled && !reset) || (m_axis_tvalid && pins == stalled_beat);

  for (genvar i = 0; i < 7; i++) begin : g_check
    rqd_invariant_check u_check (
      .clk(clk),
      .reset(reset),
      .holds(holds[i])
    );
  end

  // Hold reset in the first cycle
  rqd_operating_rule u_rule (
    .clk(clk),
    .reset(reset),
    .holds(1'b1)
  );

endmodule
