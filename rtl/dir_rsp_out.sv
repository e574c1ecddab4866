// Hit response link: queue, pin register and credits.
module dir_rsp_out
  import dir_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  // PINS
  output logic                  rsp_valid,
  output logic [RSP_W-1:0]      rsp_data,
  input  logic                  rsp_credit,

  // WRITERS: bank 0, bank 1, tracker
  input  logic [2:0]            in_valid,
  input  logic [2:0][RSP_W-1:0] in_data,
  input  logic [2:0]            in_hold,       // an answer waits for data-bank commands sent ahead of it
  input  logic [2:0][5:0]       in_mark,
  input  logic [5:0]            dbk_sent_count,

  // ROOM
  input  logic [3:0]            reserved,      // passes between A and W in both banks that may answer
  output logic                  room,          // two passes and the tracker may add one each

  // SENT ANSWERS OF THE TRACKER
  output logic [5:0]            tracker_mark,  // count the sent answers reach once the tracker's answer is out
  output logic [5:0]            sent_count
);

  localparam int DEPTH = 32;

  logic       credit_q;
  logic [5:0] count;
  logic [5:0] accepted;
  logic       unused_tag;

  // The pin register has no reset; the link partner is quiet while the core domain is in reset.
  always_ff @(posedge clk) begin
    credit_q <= rsp_credit;
  end

  dir_out_queue #(
    .WIDTH    (RSP_W),
    .TAG_W    (1),
    .DEPTH    (DEPTH),
    .PORTS    (3),
    .CREDITED (1'b1),
    .HOLD     (1'b1)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .credit    (credit_q),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_tag    ('0),
    .in_hold   (in_hold),
    .in_mark   (in_mark),
    .release_count (dbk_sent_count),
    .out_valid (rsp_valid),
    .out_data  (rsp_data),
    .out_tag   (unused_tag),
    .count     (count),
    .accepted  (accepted),
    .sent      (sent_count)
  );

  assign tracker_mark = accepted + 6'(in_valid[0]) + 6'(in_valid[1]) + 6'd1;

  // Room for two passes started in A and one tracker answer, beside the one entering now
  assign room = (7'(count) + 7'(reserved) + 7'(in_valid[2])) <= 7'(DEPTH - 3);

endmodule
