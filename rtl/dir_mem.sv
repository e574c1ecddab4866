// Memory-side link: fill and writeback requests out, completions in.
module dir_mem
  import dir_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  ready,

  // REQUEST PINS
  output logic                  mem_req_valid,
  output logic [MEM_W-1:0]      mem_req_data,
  input  logic                  mem_req_credit,

  // COMPLETION PINS
  input  logic                  mem_cpl_valid,
  input  logic [CPL_W-1:0]      mem_cpl_data,
  output logic                  mem_cpl_credit,

  // WRITERS: bank 0, bank 1, tracker
  input  logic [2:0]            in_valid,
  input  logic [2:0][MEM_W-1:0] in_data,
  output logic                  pass_room,
  output logic                  tracker_room,
  output logic                  write_sent,    // a WRITE is at the pin this cycle
  output logic [5:0]            write_sent_id,
  output logic [1:0][5:0]       bank_mark,     // count the sent requests reach once each bank's READ is out
  output logic [5:0]            sent_count,

  // COMPLETIONS TO THE TRACKER
  output logic                  head_valid,
  output logic [CPL_W-1:0]      head_data,
  input  logic                  take
);

  localparam int DEPTH = 8;

  logic       credit_q;
  logic [3:0] count;
  logic [5:0] accepted;
  logic       unused_tag;

  // The pin register has no reset; the link partner is quiet while the core domain is in reset.
  always_ff @(posedge clk) begin
    credit_q <= mem_req_credit;
  end

  dir_out_queue #(
    .WIDTH    (MEM_W),
    .TAG_W    (1),
    .DEPTH    (DEPTH),
    .PORTS    (3),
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
    .out_valid (mem_req_valid),
    .out_data  (mem_req_data),
    .out_tag   (unused_tag),
    .count     (count),
    .accepted  (accepted),
    .sent      (sent_count)
  );

  assign bank_mark[0] = accepted + 6'd1;
  assign bank_mark[1] = accepted + 6'(in_valid[0]) + 6'd1;

  // A pass in L writes one cycle later, after up to five other writes of this and the next cycle.
  assign pass_room = (count <= 4'(DEPTH - 6));
  assign tracker_room = ((count + 4'(in_valid[2])) <= 4'(DEPTH - 3));
  assign write_sent = mem_req_valid & (mem_req_data[55:54] == MEM_WRITE);
  assign write_sent_id = mem_req_data[15:10];

  dir_in_queue #(
    .WIDTH (CPL_W),
    .DEPTH (4)
  ) u_cpls (
    .clk        (clk),
    .rst        (rst),
    .ready      (ready),
    .pin_valid  (mem_cpl_valid),
    .pin_data   (mem_cpl_data),
    .pin_credit (mem_cpl_credit),
    .head_valid (head_valid),
    .head_data  (head_data),
    .take       (take)
  );

endmodule
