// Per-bank choice of the oldest eligible request, a reservation holder first.
module dir_arb
  import dir_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // POOL ENTRY WRITTEN THIS CYCLE, YOUNGER THAN EVERY OTHER
  input  logic                      alloc_valid,
  input  logic [POOL_W-1:0]         alloc_index,

  // CANDIDATES
  input  logic [1:0][POOL-1:0]      eligible,
  input  logic [1:0][POOL-1:0]      holder_first,
  input  logic [1:0]                input_eligible,   // request in the pin register
  input  logic [1:0]                bank_ready,       // the pass register takes a request this cycle
  input  logic [1:0]                stage_open,       // the staging register takes a request this cycle
  input  logic [1:0]                staged,

  // GRANTS
  output logic [1:0][POOL-1:0]      grant,
  output logic [1:0]                grant_input,
  output logic [POOL-1:0][POOL-1:0] older            // for i < j, entry i arrived before entry j
);

  // AGE MATRIX
  for (genvar row = 0; row < POOL; row++) begin : g_row
    for (genvar column = 0; column < POOL; column++) begin : g_column
      if (row < column) begin : g_pair
        always_ff @(posedge clk) begin
          if (rst) begin
            older[row][column] <= 1'b0;
          end
          else if (alloc_valid & (alloc_index == POOL_W'(column))) begin
            older[row][column] <= 1'b1;
          end
          else if (alloc_valid & (alloc_index == POOL_W'(row))) begin
            older[row][column] <= 1'b0;
          end
        end
      end
      else begin : g_mirror
        assign older[row][column] = 1'b0;
      end
    end
  end

  // OLDEST CANDIDATE PER BANK
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [POOL-1:0] holder_eligible;
    logic [POOL-1:0] candidate;
    logic [POOL-1:0] oldest;

    assign holder_eligible = eligible[bank] & holder_first[bank];
    // Where a request waits, in the park store or the ingress buffer, does not change its turn.
    assign candidate = (|holder_eligible) ? holder_eligible : eligible[bank];

    always_comb begin
      for (int entry = 0; entry < POOL; entry++) begin
        logic beaten;
        beaten = 1'b0;
        for (int other = 0; other < POOL; other++) begin
          if (other < entry) begin
            beaten = beaten | (candidate[other] & older[other][entry]);
          end
          else if (other > entry) begin
            beaten = beaten | (candidate[other] & ~older[entry][other]);
          end
        end
        oldest[entry] = candidate[entry] & ~beaten;
      end
    end

    assign grant[bank] = stage_open[bank] ? oldest : '0;
    // With the staging register empty, the pin register takes the free slot while the oldest pool
    // request is staged for the next one; the order of passes to different lines is free.
    assign grant_input[bank] = bank_ready[bank] & ~staged[bank] & input_eligible[bank];
  end

endmodule
