// Data-bank command link: queue and pin register, one command per cycle.
module dir_dbk_out
  import dir_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  // PINS
  output logic                  dbk_cmd_valid,
  output logic [DBK_W-1:0]      dbk_cmd_data,

  // WRITERS: bank 0, bank 1, tracker
  input  logic [2:0]            in_valid,
  input  logic [2:0][DBK_W-1:0] in_data,
  input  logic [6:0]            tracker_tag,   // {RD_MEM, entry}

  // ROOM AND SENT RD_MEM
  input  logic [3:0]            reserved,
  output logic                  room,
  output logic                  rdmem_sent,    // an RD_MEM is at the pin this cycle
  output logic [5:0]            rdmem_sent_id,
  output logic [1:0][5:0]       bank_mark,
  output logic [5:0]            tracker_mark,
  output logic [5:0]            sent_count,
  output logic [5:0]            sent_next      // including the command that loads the pins now
);

  localparam int DEPTH = 16;

  logic [4:0]      count;
  logic [5:0]      accepted;
  logic [6:0]      out_tag;
  logic [2:0][6:0] in_tag;

  assign in_tag[0] = 7'd0;
  assign in_tag[1] = 7'd0;
  assign in_tag[2] = tracker_tag;

  dir_out_queue #(
    .WIDTH    (DBK_W),
    .TAG_W    (7),
    .DEPTH    (DEPTH),
    .PORTS    (3),
    .CREDITED (1'b0)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .credit    (1'b0),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_tag    (in_tag),
    .in_hold   ('0),
    .in_mark   ('0),
    .release_count (6'd0),
    .out_valid (dbk_cmd_valid),
    .out_data  (dbk_cmd_data),
    .out_tag   (out_tag),
    .count     (count),
    .accepted  (accepted),
    .sent      (sent_count)
  );

  // Count that the sent commands reach once the command of each writer has left
  assign bank_mark[0] = accepted + 6'd1;
  assign bank_mark[1] = accepted + 6'(in_valid[0]) + 6'd1;
  assign tracker_mark = accepted + 6'(in_valid[0]) + 6'(in_valid[1]) + 6'd1;

  // The queue has no credits or holds, so a command loads the pins whenever one is queued or arrives.
  assign sent_next = sent_count + 6'((count != 5'd0) | (|in_valid));

  assign room = ({1'b0, count} + {2'b0, reserved} + 6'(in_valid[2])) <= 6'(DEPTH - 3);
  assign rdmem_sent = dbk_cmd_valid & out_tag[6];
  assign rdmem_sent_id = out_tag[5:0];

endmodule
