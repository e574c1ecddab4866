// Invalidate link out and ack link in.
module dir_inv
  import dir_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  ready,

  // INVALIDATE PINS
  output logic                  inv_valid,
  output logic [INV_W-1:0]      inv_data,
  input  logic                  inv_credit,

  // ACK PINS
  input  logic                  ack_valid,
  input  logic [ACK_W-1:0]      ack_data,
  output logic                  ack_credit,

  // WRITERS: bank 0, bank 1
  input  logic [1:0]            in_valid,
  input  logic [1:0][INV_W-1:0] in_data,
  output logic                  pass_room,

  // ACKS TO THE TRACKER
  output logic                  head_valid,
  output logic [ACK_W-1:0]      head_data,
  input  logic                  take
);

  localparam int DEPTH = 4;

  logic       credit_q;
  logic [2:0] count;
  logic       unused_tag;
  logic [5:0] unused_accepted;
  logic [5:0] unused_sent;

  // The pin register has no reset; the link partner is quiet while the core domain is in reset.
  always_ff @(posedge clk) begin
    credit_q <= inv_credit;
  end

  dir_out_queue #(
    .WIDTH    (INV_W),
    .TAG_W    (1),
    .DEPTH    (DEPTH),
    .PORTS    (2),
    .CREDITED (1'b1)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .credit    (credit_q),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_tag    ('0),
    .in_hold   ('0),
    .in_mark   ('0),
    .release_count (6'd0),
    .out_valid (inv_valid),
    .out_data  (inv_data),
    .out_tag   (unused_tag),
    .count     (count),
    .accepted  (unused_accepted),
    .sent      (unused_sent)
  );

  // A pass in L writes one cycle later; both W stages and the other L stage may write first.
  assign pass_room = (count == 3'd0);

  dir_in_queue #(
    .WIDTH (ACK_W),
    .DEPTH (4)
  ) u_acks (
    .clk        (clk),
    .rst        (rst),
    .ready      (ready),
    .pin_valid  (ack_valid),
    .pin_data   (ack_data),
    .pin_credit (ack_credit),
    .head_valid (head_valid),
    .head_data  (head_data),
    .take       (take)
  );

endmodule
