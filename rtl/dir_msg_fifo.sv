// Message queue in front of a shared pin register, with held messages released by a count of another queue.
module dir_msg_fifo #(
  parameter int WIDTH = 40,
  parameter int DEPTH = 16,           // power of two
  parameter int PORTS = 2,            // writer 0 goes first within a cycle
  parameter bit HOLDS = 1'b1          // messages can be held until the release count reaches their mark
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,
  input  logic [PORTS-1:0]            push,
  input  logic [PORTS-1:0][WIDTH-1:0] push_data,
  input  logic [PORTS-1:0]            push_hold,     // the release count has not reached the mark yet
  input  logic [PORTS-1:0][5:0]       push_mark,
  input  logic [5:0]                  release_count,
  input  logic                        pop,
  output logic                        head_ready,
  output logic [WIDTH-1:0]            head_data,
  output logic [$clog2(DEPTH):0]      count,
  output logic [DEPTH-1:0]            occupied,
  output logic [DEPTH-1:0][WIDTH-1:0] stored
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] store_data;
  logic [DEPTH-1:0]            store_hold;
  logic [DEPTH-1:0][5:0]       store_mark;
  logic [PTR_W-1:0]            read_ptr;
  logic [PTR_W-1:0]            write_ptr;

  // HEAD
  // A mark is never passed before its message arrives, so an equal count releases it.
  assign head_ready = (count != '0) & ~(store_hold[read_ptr] & (release_count != store_mark[read_ptr]));
  assign head_data = store_data[read_ptr];
  assign stored = store_data;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      occupied[entry] = (PTR_W+1)'(PTR_W'(PTR_W'(entry) - read_ptr)) < count;
    end
  end

  // WRITE SLOTS
  logic [PORTS-1:0][PTR_W-1:0] slot;
  logic [PTR_W:0]              pushes;

  always_comb begin
    logic [PTR_W:0] offset;
    offset = '0;
    for (int port = 0; port < PORTS; port++) begin
      slot[port] = write_ptr + offset[PTR_W-1:0];
      offset = offset + (PTR_W+1)'(push[port]);
    end
    pushes = offset;
  end

  logic [DEPTH-1:0]            slot_write;
  logic [DEPTH-1:0][WIDTH-1:0] slot_data;

  always_comb begin
    slot_write = '0;
    slot_data = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (push[port]) begin
        slot_write[slot[port]] = 1'b1;
        slot_data[slot[port]] = push_data[port];
      end
    end
  end

  // SLOTS
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] data_q;

    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[entry]),
      .test_enable (test_mode),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= slot_data[entry];
    end

    assign store_data[entry] = data_q;
  end

  // HOLDS
  if (HOLDS) begin : g_holds
    always_ff @(posedge clk) begin
      if (rst) begin
        store_hold <= '0;
        store_mark <= '0;
      end
      else begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          if (release_count == store_mark[entry]) begin
            store_hold[entry] <= 1'b0;
          end
        end
        for (int port = 0; port < PORTS; port++) begin
          if (push[port]) begin
            store_hold[slot[port]] <= push_hold[port];
            store_mark[slot[port]] <= push_mark[port];
          end
        end
      end
    end
  end
  else begin : g_no_holds
    logic unused_hold;

    assign store_hold = '0;
    assign store_mark = '0;
    assign unused_hold = ^{push_hold, push_mark, release_count};
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end
    else begin
      read_ptr <= read_ptr + PTR_W'(pop);
      write_ptr <= write_ptr + pushes[PTR_W-1:0];
      count <= count + (PTR_W+1)'(pushes) - (PTR_W+1)'(pop);
    end
  end

endmodule
