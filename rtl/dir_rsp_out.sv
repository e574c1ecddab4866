// Response link: queues for pass responses and entry answers, pin register and credits.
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
  input  logic [1:0][3:0]       in_stamp,      // cycle in which the request reached the pin register
  input  logic [3:0]            pass_clock,    // the present cycle, on the same count
  input  logic [5:0]            dbk_sent_count,
  input  logic [5:0]            dbk_sent_next, // including the command that loads the data-bank pins now

  // ROOM
  input  logic [1:0][1:0]       passes,        // passes of each bank between A and W that may answer
  output logic [1:0]            room,          // each bank may start a pass in A
  output logic                  tracker_room,  // the tracker may choose an answer
  input  logic                  l_writeback,   // bank 0's pass in L is a writeback
  output logic [1:0]            wback_room,    // a writeback of each bank in L may hold its WB_ACK

  // SENT ANSWERS OF THE TRACKER
  output logic [5:0]            tracker_mark,  // count the sent answers reach once the tracker's answer is out
  output logic [5:0]            sent_count
);

  localparam int BANK_DEPTH = 8;
  localparam int WBACK_DEPTH = 4;
  localparam int ANSWER_DEPTH = 8;
  localparam int LATE_WAIT = 15;
  localparam int ANSWER_LIMIT = 63;
  localparam int LATE_AGE = 6;
  localparam int STAMPED_W = RSP_W + 4;

  logic credit_q;

  // The pin register has no reset; the link partner is quiet while the core domain is in reset.
  always_ff @(posedge clk) begin
    credit_q <= rsp_credit;
  end

  // HELD WB_ACKS
  // A WB_ACK whose WR_CORE is still queued waits apart, so that later responses of its bank do not
  // wait for the data-bank link. It may load the pins in the cycle in which its WR_CORE loads the
  // data-bank pins. Each entry counts the responses of its bank queued ahead of it. It leaves only
  // once they have gone, and holds back the responses to its set only from then on, when every one
  // of them is younger. A writeback that writes passes L only while this queue has room for its WB_ACK
  // after every WB_ACK that can come before it, so a held WB_ACK always finds a place here.
  logic [1:0][3:0]           bank_count;
  logic [1:0]                bank_pop;
  logic [1:0]                bank_push;
  logic [1:0]                pass_hold;
  logic [1:0]                wback_push;
  logic [1:0][STAMPED_W-1:0] stamped;
  logic                      wback_ready;
  logic [STAMPED_W-1:0]      wback_head;
  logic [WBACK_DEPTH-1:0]    wback_occupied;
  logic [WBACK_DEPTH-1:0][STAMPED_W-1:0] wback_stored;
  logic [2:0]                wback_count;
  logic                      wback_send;

  assign stamped[0] = {in_stamp[0], in_data[0]};
  assign stamped[1] = {in_stamp[1], in_data[1]};
  assign pass_hold[0] = in_hold[0] & (dbk_sent_next != in_mark[0]);
  assign pass_hold[1] = in_hold[1] & (dbk_sent_next != in_mark[1]);
  assign wback_push[0] = in_valid[0] & pass_hold[0] & (wback_count <= 3'(WBACK_DEPTH - 1));
  assign wback_push[1] = in_valid[1] & pass_hold[1] & ((wback_count + 3'(wback_push[0])) <= 3'(WBACK_DEPTH - 1));

  // ROOM FOR HELD WB_ACKS
  // A pass in L pushes in the next cycle, after the passes in W now, and bank 0 goes first.
  logic [2:0] wback_claimed;

  assign wback_claimed = wback_count + 3'(in_valid[0] & in_hold[0]) + 3'(in_valid[1] & in_hold[1]);
  assign wback_room[0] = wback_claimed <= 3'(WBACK_DEPTH - 1);
  assign wback_room[1] = (wback_claimed + 3'(l_writeback)) <= 3'(WBACK_DEPTH - 1);

  dir_msg_fifo #(
    .WIDTH (STAMPED_W),
    .DEPTH (WBACK_DEPTH),
    .PORTS (2)
  ) u_wback_queue (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .push          (wback_push),
    .push_data     (stamped),
    .push_hold     (2'b11),
    .push_mark     (in_mark[1:0]),
    .release_count (dbk_sent_next),
    .pop           (wback_pop),
    .head_ready    (wback_ready),
    .head_data     (wback_head),
    .count         (wback_count),
    .occupied      (wback_occupied),
    .stored        (wback_stored)
  );

  // Responses ahead of each entry, on the queue's own slot order
  logic [1:0]                   wback_write;
  logic [1:0]                   wback_read;
  logic [WBACK_DEPTH-1:0][3:0]  wback_ahead;
  logic [WBACK_DEPTH-1:0]       wback_clear;
  logic                         wback_go;
  logic                         wback_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      wback_write <= '0;
      wback_read <= '0;
      wback_ahead <= '0;
    end
    else begin
      for (int entry = 0; entry < WBACK_DEPTH; entry++) begin
        logic bank;
        bank = wback_stored[entry][0];
        if (wback_ahead[entry] != 4'd0) begin
          wback_ahead[entry] <= wback_ahead[entry] - 4'(bank_pop[bank]);
        end
      end
      if (wback_push[0]) begin
        wback_ahead[wback_write] <= bank_count[0] - 4'(bank_pop[0]);
      end
      if (wback_push[1]) begin
        wback_ahead[wback_write + 2'(wback_push[0])] <= bank_count[1] - 4'(bank_pop[1]);
      end
      wback_write <= wback_write + 2'(wback_push[0]) + 2'(wback_push[1]);
      wback_read <= wback_read + 2'(wback_pop);
    end
  end

  for (genvar entry = 0; entry < WBACK_DEPTH; entry++) begin : g_wback_clear
    assign wback_clear[entry] = wback_occupied[entry] & (wback_ahead[entry] == 4'd0);
  end

  assign wback_go = wback_ready & (wback_ahead[wback_read] == 4'd0);

  // A response to the set of a waiting WB_ACK stays behind it, so that the requests to a line are
  // answered in their order.
  function automatic logic wback_set(input logic [8:0] set, input logic [WBACK_DEPTH-1:0] occupied,
                                     input logic [WBACK_DEPTH-1:0][STAMPED_W-1:0] stored);
    logic match;
    match = 1'b0;
    for (int entry = 0; entry < WBACK_DEPTH; entry++) begin
      match = match | (occupied[entry] & (stored[entry][8:0] == set));
    end
    return match;
  endfunction

  // PASS RESPONSES OF EACH BANK
  // A bank's passes answer in the order in which they started. No response here waits for the data
  // bank, since every held WB_ACK goes to the WB_ACK queue.
  logic [1:0]                bank_ready;
  logic [1:0][STAMPED_W-1:0] bank_next;
  logic [1:0]                bank_send;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                 bank_in;
    logic                 head_ready;
    logic [STAMPED_W-1:0] head;
    logic [3:0]           count;
    logic                 empty;
    logic [BANK_DEPTH-1:0] unused_occupied;
    logic [BANK_DEPTH-1:0][STAMPED_W-1:0] unused_stored;

    assign bank_in = in_valid[bank] & ~wback_push[bank];
    assign bank_push[bank] = bank_in & ~(bank_send[bank] & empty);
    assign empty = count == 4'd0;
    assign bank_count[bank] = count;
    assign bank_pop[bank] = bank_send[bank] & ~empty;
    assign bank_ready[bank] = head_ready | (empty & bank_in);
    assign bank_next[bank] = empty ? stamped[bank] : head;

    dir_msg_fifo #(
      .WIDTH (STAMPED_W),
      .DEPTH (BANK_DEPTH),
      .PORTS (1),
      .HOLDS (1'b0)
    ) u_queue (
      .clk           (clk),
      .rst           (rst),
      .test_mode     (test_mode),
      .push          (bank_push[bank]),
      .push_data     (stamped[bank]),
      .push_hold     (1'b0),
      .push_mark     (in_mark[bank]),
      .release_count (dbk_sent_next),
      .pop           (bank_pop[bank]),
      .head_ready    (head_ready),
      .head_data     (head),
      .count         (count),
      .occupied      (unused_occupied),
      .stored        (unused_stored)
    );

    // Each bank may start a pass in A while the passes already past A keep their places.
    assign room[bank] = (5'(count) + 5'(passes[bank])) <= 5'(BANK_DEPTH - 1);
  end

  // ENTRY ANSWERS
  // An answer leaves once the last data-bank command of its entry is at the pins.
  logic             answer_hold;
  logic             answer_push;
  logic             answer_ready;
  logic             answer_bypass_ready;
  logic [RSP_W-1:0] answer_head;
  logic [ANSWER_DEPTH-1:0] unused_answer_occupied;
  logic [ANSWER_DEPTH-1:0][RSP_W-1:0] unused_answer_stored;
  logic [3:0]       answer_count;
  logic             answer_send;
  logic             answer_bypass;

  logic [RSP_W-1:0] answer_next;

  assign answer_hold = in_hold[2] & (dbk_sent_count != in_mark[2]);
  assign answer_next = (answer_count == 4'd0) ? in_data[2] : answer_head;
  assign answer_bypass_ready = (answer_count == 4'd0) & in_valid[2] & ~answer_hold;
  assign answer_bypass = answer_send & (answer_count == 4'd0);
  assign answer_push = in_valid[2] & ~answer_bypass;

  dir_msg_fifo #(
    .WIDTH (RSP_W),
    .DEPTH (ANSWER_DEPTH),
    .PORTS (1)
  ) u_answer_queue (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .push          (answer_push),
    .push_data     (in_data[2]),
    .push_hold     (answer_hold),
    .push_mark     (in_mark[2]),
    .release_count (dbk_sent_count),
    .pop           (answer_send & (answer_count != 4'd0)),
    .head_ready    (answer_ready),
    .head_data     (answer_head),
    .count         (answer_count),
    .occupied      (unused_answer_occupied),
    .stored        (unused_answer_stored)
  );

  // PIN CHOICE
  // Among the responses of passes and the WB_ACKs released on time, the one whose request arrived
  // first goes, so that a hit that waited in the staging register or was held in R is not passed by a
  // younger hit of the other bank. A WB_ACK released
  // too late to answer in 7 cycles, having waited for the data-bank link, moves from the head of its
  // queue to a register of its own, so that the WB_ACKs behind it keep their time, and goes after the
  // responses of passes. Each of these goes at the latest once passed over in LATE_WAIT cycles in
  // which it could have left. An entry answer goes after all of them. Passed over in LATE_WAIT cycles,
  // it goes first once its bank's queue is empty or in a cycle that follows one without a response
  // credit, when the pass responses are late anyway. Passed over in ANSWER_LIMIT cycles it goes first
  // in any cycle, which bounds its wait while hits keep the link busy.
  logic [4:0] credits;
  logic       can_send;
  logic [3:0] stamp_0;
  logic [3:0] stamp_1;
  logic [3:0] wback_stamp;
  logic [3:0] wback_age;
  logic       wback_late;
  logic       wback_on_time;
  logic       late_valid;
  logic [RSP_W-1:0] late_data;
  logic       late_take;
  logic       late_send;
  logic       late_turn;
  logic [3:0] late_wait;
  logic [1:0] bank_clear;
  logic       wback_first;
  logic       bank_0_first;
  logic       bank_1_first;
  logic       bank_any;
  logic       answer_any;
  logic       answer_turn;
  logic       wback_turn;
  logic [5:0] answer_wait;
  logic [3:0] wback_wait;
  logic       credit_short;                 // no response credit in the last cycle

  assign stamp_0 = bank_next[0][STAMPED_W-1:RSP_W];
  assign stamp_1 = bank_next[1][STAMPED_W-1:RSP_W];
  assign wback_stamp = wback_head[STAMPED_W-1:RSP_W];
  assign wback_age = pass_clock - wback_stamp;
  assign wback_late = wback_age >= 4'(LATE_AGE);

  // LATE WB_ACK
  // A WB_ACK to the set of the late one stays behind it, as do the responses to that set.
  logic late_set_head;
  logic [1:0] late_set_bank;
  logic late_set_answer;

  assign late_set_head = late_valid & (late_data[8:0] == wback_head[8:0]);
  assign late_set_bank[0] = late_valid & (late_data[8:0] == bank_next[0][8:0]);
  assign late_set_bank[1] = late_valid & (late_data[8:0] == bank_next[1][8:0]);
  assign late_set_answer = late_valid & (late_data[8:0] == answer_next[8:0]);
  assign wback_on_time = wback_go & ~late_set_head;
  assign late_take = wback_on_time & wback_late & ~late_valid & ~wback_send;
  assign wback_pop = wback_send | late_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid <= 1'b0;
    end
    else begin
      late_valid <= late_take | (late_valid & ~late_send);
    end
  end

  logic late_clk;

  dir_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (late_take),
    .test_enable (test_mode),
    .gclk        (late_clk)
  );

  always_ff @(posedge late_clk) begin
    late_data <= wback_head[RSP_W-1:0];
  end

  // A stamp is no later than another when their distance is under half the stamp range.
  function automatic logic no_later(input logic [3:0] stamp, input logic [3:0] other);
    logic [3:0] distance;
    distance = other - stamp;
    return distance < 4'd8;
  endfunction

  // RESPONSES AHEAD OF THE ANSWER
  // The answer at the head waits only for the responses that were queued when it became the head:
  // those of its bank's queue, the WB_ACKs to its set and a late WB_ACK to its set. Newer responses
  // do not renew its wait. In its first cycle at the head it waits for everything queued.
  logic                   answer_present;
  logic                   answer_known;
  logic [3:0]             answer_ahead;
  logic [WBACK_DEPTH-1:0] answer_wbacks;
  logic                   answer_late;
  logic                   answer_bank;
  logic [3:0]             ahead_now;
  logic [WBACK_DEPTH-1:0] wbacks_now;
  logic                   late_now;
  logic [WBACK_DEPTH-1:0] wback_popped;
  logic [WBACK_DEPTH-1:0] wback_pushed;

  assign answer_present = (answer_count != 4'd0) | in_valid[2];
  assign answer_bank = answer_next[0];
  assign ahead_now = answer_known ? answer_ahead : bank_count[answer_bank];
  assign wbacks_now = answer_known ? answer_wbacks : wback_occupied;
  assign late_now = answer_known ? answer_late : late_valid;

  always_comb begin
    wback_popped = '0;
    wback_pushed = '0;
    wback_popped[wback_read] = wback_pop;
    wback_pushed[wback_write] = wback_push[0] | wback_push[1];
    wback_pushed[wback_write + 2'd1] = wback_push[0] & wback_push[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_known <= 1'b0;
    end
    else begin
      answer_known <= answer_present & ~answer_send;
    end
  end

  logic answer_clk;

  dir_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_present),
    .test_enable (test_mode),
    .gclk        (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!answer_known) begin
      answer_ahead <= bank_count[answer_bank] + 4'(bank_push[answer_bank]) - 4'(bank_pop[answer_bank]);
      answer_wbacks <= (wback_occupied & ~wback_popped) | wback_pushed;
      answer_late <= (late_valid & ~late_send) | late_take;
    end
    else begin
      answer_ahead <= answer_ahead - 4'(bank_pop[answer_bank] & (answer_ahead != 4'd0));
      answer_wbacks <= answer_wbacks & ~wback_popped;
      answer_late <= (answer_late & ~late_send) | (late_take & answer_wbacks[wback_read]);
    end
  end

  assign bank_clear[0] = bank_ready[0] & ~wback_set(bank_next[0][8:0], wback_clear, wback_stored) & ~late_set_bank[0];
  assign bank_clear[1] = bank_ready[1] & ~wback_set(bank_next[1][8:0], wback_clear, wback_stored) & ~late_set_bank[1];
  assign bank_any = |bank_clear;
  assign wback_first = wback_on_time & ~wback_late & (~bank_clear[0] | no_later(wback_stamp, stamp_0)) &
                       (~bank_clear[1] | no_later(wback_stamp, stamp_1));
  assign bank_0_first = bank_clear[0] & ~wback_first & (~bank_clear[1] | no_later(stamp_0, stamp_1));
  assign bank_1_first = bank_clear[1] & ~wback_first & ~bank_0_first;

  assign can_send = credits != 5'd0;
  assign answer_any = (answer_ready | answer_bypass_ready) & (ahead_now == 4'd0) &
                      ~wback_set(answer_next[8:0], wbacks_now, wback_stored) & ~(late_now & late_set_answer);
  assign answer_turn = answer_any & (~(bank_any | wback_on_time | late_valid) |
                                     ((answer_wait >= 6'(LATE_WAIT)) & (credit_short | (bank_count[answer_bank] == 4'd0))) |
                                     (answer_wait == 6'(ANSWER_LIMIT)));
  assign wback_turn = wback_on_time & ~answer_turn & (wback_first | ~bank_any | (wback_wait == 4'(LATE_WAIT)));
  assign late_turn = late_valid & ~answer_turn & ~wback_turn & (~bank_any | (late_wait == 4'(LATE_WAIT)));
  assign answer_send = can_send & answer_turn;
  assign wback_send = can_send & wback_turn;
  assign late_send = can_send & late_turn;
  assign bank_send[0] = can_send & bank_0_first & ~answer_turn & ~wback_turn & ~late_turn;
  assign bank_send[1] = can_send & bank_1_first & ~answer_turn & ~wback_turn & ~late_turn;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_wait <= 4'd0;
      wback_wait <= 4'd0;
      late_wait <= 4'd0;
    end
    else begin
      if (answer_send) begin
        answer_wait <= 6'd0;
      end
      else if (answer_any & can_send & (answer_wait != 6'(ANSWER_LIMIT))) begin
        answer_wait <= answer_wait + 6'd1;
      end
      if (wback_pop) begin
        wback_wait <= 4'd0;
      end
      else if (wback_on_time & can_send & (wback_wait != 4'(LATE_WAIT))) begin
        wback_wait <= wback_wait + 4'd1;
      end
      if (late_send) begin
        late_wait <= 4'd0;
      end
      else if (late_valid & can_send & (late_wait != 4'(LATE_WAIT))) begin
        late_wait <= late_wait + 4'd1;
      end
    end
  end

  // PIN REGISTER
  // The pin word is clocked only when it loads or resets.
  logic       rsp_load;
  logic       out_load;
  logic       out_clk;

  assign rsp_load = wback_send | late_send | (|bank_send) | answer_send;
  assign out_load = rst | rsp_load;

  dir_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_mode),
    .gclk        (out_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end
    else begin
      rsp_valid <= rsp_load;
    end
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      rsp_data <= '0;
    end
    else if (answer_send) begin
      rsp_data <= answer_next;
    end
    else if (wback_send) begin
      rsp_data <= wback_head[RSP_W-1:0];
    end
    else if (late_send) begin
      rsp_data <= late_data;
    end
    else if (bank_send[0]) begin
      rsp_data <= bank_next[0][RSP_W-1:0];
    end
    else begin
      rsp_data <= bank_next[1][RSP_W-1:0];
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 5'd0;
      credit_short <= 1'b0;
    end
    else begin
      credits <= credits + 5'(credit_q) - 5'(rsp_load);
      credit_short <= ~can_send;
    end
  end

  // SEQUENCE COUNTS OF THE ANSWERS
  logic [5:0] answer_accepted;
  logic [5:0] answer_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_accepted <= 6'd0;
      answer_sent <= 6'd0;
    end
    else begin
      answer_accepted <= answer_accepted + 6'(in_valid[2]);
      answer_sent <= answer_sent + 6'(answer_send);
    end
  end

  assign tracker_mark = answer_accepted + 6'd1;
  assign sent_count = answer_sent;

  // ROOM OF THE TRACKER
  assign tracker_room = (6'(answer_count) + 6'(in_valid[2])) <= 6'(ANSWER_DEPTH - 1);

endmodule
