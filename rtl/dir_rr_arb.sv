// Round-robin choice of one requester, moving past the last grant.
module dir_rr_arb #(
  parameter int N = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [N-1:0] request,
  input  logic         enable,        // the grant is used this cycle
  output logic [N-1:0] grant,
  output logic         granted
);

  logic [N-1:0] upper_mask;           // requesters after the last grant
  logic [N-1:0] upper_request;
  logic [N-1:0] upper_first;
  logic [N-1:0] any_first;

  assign upper_request = request & upper_mask;

  always_comb begin
    logic seen_upper;
    logic seen_any;
    seen_upper = 1'b0;
    seen_any = 1'b0;
    for (int index = 0; index < N; index++) begin
      upper_first[index] = upper_request[index] & ~seen_upper;
      any_first[index] = request[index] & ~seen_any;
      seen_upper = seen_upper | upper_request[index];
      seen_any = seen_any | request[index];
    end
  end

  assign grant = enable ? ((|upper_request) ? upper_first : any_first) : '0;
  assign granted = |grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      upper_mask <= '0;
    end
    else if (granted) begin
      for (int index = 0; index < N; index++) begin
        logic below_or_at;
        below_or_at = 1'b0;
        for (int lower = 0; lower <= index; lower++) begin
          below_or_at = below_or_at | grant[lower];
        end
        upper_mask[index] <= below_or_at & ~grant[index];
      end
    end
  end

endmodule
