// Egress queue with several writers per cycle, an output register at the pin and a credit count.
module dir_out_queue #(
  parameter int WIDTH    = 40,
  parameter int TAG_W    = 1,         // side-band bits that travel with a message but not to the pin
  parameter int DEPTH    = 16,        // power of two
  parameter int PORTS    = 3,         // writer 0 goes first within a cycle
  parameter bit CREDITED = 1'b1,
  parameter bit HOLD     = 1'b0       // messages may wait for a count of another queue
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,
  input  logic                        credit,        // registered credit pulse
  input  logic [PORTS-1:0]            in_valid,
  input  logic [PORTS-1:0][WIDTH-1:0] in_data,
  input  logic [PORTS-1:0][TAG_W-1:0] in_tag,
  input  logic [PORTS-1:0]            in_hold,       // leave only once release_count equals in_mark
  input  logic [PORTS-1:0][5:0]       in_mark,
  input  logic [5:0]                  release_count,
  output logic                        out_valid,     // pin register
  output logic [WIDTH-1:0]            out_data,      // pin register
  output logic [TAG_W-1:0]            out_tag,
  output logic [$clog2(DEPTH):0]      count,
  output logic [5:0]                  accepted,      // messages taken so far, modulo 64
  output logic [5:0]                  sent           // messages loaded into the pin register so far, modulo 64
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] store_data;
  logic [DEPTH-1:0][TAG_W-1:0] store_tag;
  logic [PTR_W-1:0]            read_ptr;
  logic [PTR_W-1:0]            write_ptr;
  logic [4:0]                  credits;

  // OUTPUT CHOICE
  // The head of the queue goes first; an empty queue passes the first writer straight to the pin.
  logic             can_send;
  logic             send_head;
  logic             send_bypass;
  logic [PORTS-1:0] bypass_select;
  logic [PORTS-1:0] push_valid;

  // HELD MESSAGES
  // A held message is released when the other queue's count passes its mark, which moves by one at most.
  logic [DEPTH-1:0]      store_hold;
  logic [DEPTH-1:0][5:0] store_mark;
  logic                  head_held;
  logic                  bypass_held;
  logic [PORTS-1:0]      push_hold;

  // A mark is never passed before its message arrives, so an equal count releases it at once.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      push_hold[port] = HOLD & in_hold[port] & (release_count != in_mark[port]);
    end
  end

  assign head_held = HOLD & store_hold[read_ptr] & (release_count != store_mark[read_ptr]);

  assign can_send = ~CREDITED | (credits != 5'd0);
  assign send_head = can_send & (count != '0) & ~head_held;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      bypass_select[port] = in_valid[port] & ~seen;
      seen = seen | in_valid[port];
    end
  end

  assign bypass_held = |(bypass_select & push_hold);
  assign send_bypass = can_send & (count == '0) & (|in_valid) & ~bypass_held;
  assign push_valid = send_bypass ? (in_valid & ~bypass_select) : in_valid;

  // OUTPUT REGISTER
  // The pin word is clocked only when it loads or resets.
  logic             out_load;
  logic             out_clk;
  logic [WIDTH-1:0] bypass_data;
  logic [TAG_W-1:0] bypass_tag;

  always_comb begin
    bypass_data = '0;
    bypass_tag = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (bypass_select[port]) begin
        bypass_data = in_data[port];
        bypass_tag = in_tag[port];
      end
    end
  end

  assign out_load = rst | send_head | send_bypass;

  dir_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_mode),
    .gclk        (out_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= send_head | send_bypass;
    end
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_data <= '0;
      out_tag <= '0;
    end
    else if (send_head) begin
      out_data <= store_data[read_ptr];
      out_tag <= store_tag[read_ptr];
    end
    else begin
      out_data <= bypass_data;
      out_tag <= bypass_tag;
    end
  end

  // QUEUE
  logic [PORTS-1:0][PTR_W-1:0] slot;
  logic [PTR_W:0]              pushes;

  always_comb begin
    logic [PTR_W:0] offset;
    offset = '0;
    for (int port = 0; port < PORTS; port++) begin
      slot[port] = write_ptr + offset[PTR_W-1:0];
      offset = offset + (PTR_W+1)'(push_valid[port]);
    end
    pushes = offset;
  end

  // SLOTS
  // Each slot has its own clock gate, opened by a push into it.
  logic [DEPTH-1:0]            slot_write;
  logic [DEPTH-1:0][WIDTH-1:0] slot_data;
  logic [DEPTH-1:0][TAG_W-1:0] slot_tag;

  always_comb begin
    slot_write = '0;
    slot_data = '0;
    slot_tag = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (push_valid[port]) begin
        slot_write[slot[port]] = 1'b1;
        slot_data[slot[port]] = in_data[port];
        slot_tag[slot[port]] = in_tag[port];
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_slot
    logic slot_clk;

    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[entry]),
      .test_enable (test_mode),
      .gclk        (slot_clk)
    );

    logic [WIDTH-1:0] data_q;
    logic [TAG_W-1:0] tag_q;

    always_ff @(posedge slot_clk) begin
      data_q <= slot_data[entry];
      tag_q <= slot_tag[entry];
    end

    assign store_data[entry] = data_q;
    assign store_tag[entry] = tag_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_hold <= '0;
      store_mark <= '0;
    end
    else if (HOLD) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (release_count == store_mark[entry]) begin
          store_hold[entry] <= 1'b0;
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        if (push_valid[port]) begin
          store_hold[slot[port]] <= push_hold[port];
          store_mark[slot[port]] <= in_mark[port];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end
    else begin
      read_ptr <= read_ptr + PTR_W'(send_head);
      write_ptr <= write_ptr + pushes[PTR_W-1:0];
      count <= count + ($clog2(DEPTH)+1)'(pushes) - ($clog2(DEPTH)+1)'(send_head);
    end
  end

  // SEQUENCE COUNTS
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 6'd0;
      sent <= 6'd0;
    end
    else begin
      accepted <= accepted + 6'(pushes) + 6'(send_bypass);
      sent <= sent + 6'(send_head | send_bypass);
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 5'd0;
    end
    else if (CREDITED) begin
      credits <= credits + 5'(credit) - 5'(send_head | send_bypass);
    end
  end

endmodule
