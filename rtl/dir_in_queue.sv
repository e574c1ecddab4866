// Credited ingress queue: pin register, a small buffer and the credit return.
module dir_in_queue #(
  parameter int WIDTH   = 12,
  parameter int DEPTH   = 4           // power of two, equal to the credits granted
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             ready,        // reset walk finished
  input  logic             pin_valid,
  input  logic [WIDTH-1:0] pin_data,
  output logic             pin_credit,   // pin register
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             take
);

  localparam int PTR_W = $clog2(DEPTH);

  // PIN REGISTER
  logic             in_valid;
  logic [WIDTH-1:0] in_data;

  // No reset in front of the pin registers; the link partner is quiet while the core domain is in reset.
  always_ff @(posedge clk) begin
    in_valid <= pin_valid;
    in_data <= pin_data;
  end

  // BUFFER
  logic [DEPTH-1:0][WIDTH-1:0] store;
  logic [PTR_W-1:0]            read_ptr;
  logic [PTR_W-1:0]            write_ptr;
  logic [PTR_W:0]              count;
  logic                        pop;

  assign head_valid = (count != '0);
  assign head_data = store[read_ptr];
  assign pop = take & head_valid;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      store[write_ptr] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end
    else begin
      read_ptr <= read_ptr + PTR_W'(pop);
      write_ptr <= write_ptr + PTR_W'(in_valid);
      count <= count + (PTR_W+1)'(in_valid) - (PTR_W+1)'(pop);
    end
  end

  // CREDIT RETURN
  // The initial credits start a cycle after the walk, behind the first request credit.
  logic             granted_initial;
  logic             ready_q;
  logic [PTR_W+1:0] owed;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      granted_initial <= 1'b0;
      owed <= '0;
      pin_credit <= 1'b0;
    end
    else begin
      logic [PTR_W+1:0] next_owed;
      next_owed = owed + (PTR_W+2)'(pop);
      if (ready_q & ~granted_initial) begin
        granted_initial <= 1'b1;
        next_owed = next_owed + (PTR_W+2)'(DEPTH);
      end
      pin_credit <= (next_owed != '0);
      owed <= next_owed - (PTR_W+2)'(next_owed != '0);
    end
  end

endmodule
