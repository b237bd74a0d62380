// Tuple generator's operating rule

// No request is taken in the cycle after a reset, and j holds from two cycles before a request is
// taken until five cycles after it. The tuple generator's register proof assumes j_steady, and
// the proof of its requesters under the control asserts it.
module rqd_tuple_rule (
  input  logic clk,
  input  logic reset,
  input  logic [10:0] j,
  input  logic a_req_valid,
  input  logic b_req_valid,
  input  logic a_req_ready,
  output logic taken,
  output logic [2:0] request_age,
  output logic j_steady
);

  logic [10:0] j_last;
  logic j_settled;

  assign taken = (a_req_valid || b_req_valid) && a_req_ready;

  // Count the cycles since the last request, up to 5
  always_ff @(posedge clk) begin
    j_last <= j;
    j_settled <= !reset && j == j_last;
    if (reset) begin
      request_age <= 3'd5;
    end
    else if (taken) begin
      request_age <= 3'd0;
    end
    else if (request_age != 3'd5) begin
      request_age <= request_age + 3'd1;
    end
  end

  assign j_steady = (!taken || (j_settled && j == j_last)) && (request_age == 3'd5 || j == j_last);

endmodule
