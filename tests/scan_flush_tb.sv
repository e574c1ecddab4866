// Flush of every scan chain of the slice netlist in shift mode.
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;

  logic        clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  int unsigned lengths [CHAINS];
  bit          inverts [CHAINS];
  int unsigned pattern_bits = 512;
  int unsigned longest = 0;
  bit          stream [CHAINS][$];
  int unsigned errors [CHAINS];
  int unsigned failed = 0;

  always #(PERIOD_NS / 2) clk = ~clk;

  // DESIGN
  // Functional inputs are held idle and both resets inactive while the chains shift.
  dir_slice dut (
    .clk            (clk),
    .rst_core_n     (1'b1),
    .rst_ctrl_n     (1'b1),
    .req_valid      (1'b0),
    .req_data       (72'd0),
    .req_credit     (),
    .rsp_valid      (),
    .rsp_data       (),
    .rsp_credit     (1'b0),
    .inv_valid      (),
    .inv_data       (),
    .inv_credit     (1'b0),
    .ack_valid      (1'b0),
    .ack_data       (12'd0),
    .ack_credit     (),
    .mem_req_valid  (),
    .mem_req_data   (),
    .mem_req_credit (1'b0),
    .mem_cpl_valid  (1'b0),
    .mem_cpl_data   (16'd0),
    .mem_cpl_credit (),
    .dbk_cmd_valid  (),
    .dbk_cmd_data   (),
    .csr_awvalid    (1'b0),
    .csr_awready    (),
    .csr_awaddr     (12'd0),
    .csr_wvalid     (1'b0),
    .csr_wready     (),
    .csr_wdata      (32'd0),
    .csr_wstrb      (4'd0),
    .csr_bvalid     (),
    .csr_bready     (1'b0),
    .csr_bresp      (),
    .csr_arvalid    (1'b0),
    .csr_arready    (),
    .csr_araddr     (12'd0),
    .csr_rvalid     (),
    .csr_rready     (1'b0),
    .csr_rdata      (),
    .csr_rresp      (),
    .csr_phase      (),
    .csr_irq        (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAINS
  // Lengths and inversions come from the netlist trace as plusargs.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) ||
          !$value$plusargs($sformatf("inverts%0d=%%d", chain), inverts[chain])) begin
        $display("SCAN FLUSH FAIL: no length or inversion given for chain %0d", chain);
        $fatal(1);
      end
      if (lengths[chain] == 0) begin
        $display("SCAN FLUSH FAIL: chain %0d has no stages", chain);
        $fatal(1);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    void'($value$plusargs("pattern_bits=%d", pattern_bits));

    // A 0011 preamble tests both transitions at every stage, and random bits follow.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int unsigned bit_index = 0; bit_index < longest + pattern_bits; bit_index++) begin
        stream[chain].push_back(bit_index < 16 ? bit_index[1] : 1'($urandom));
      end
    end

    // SHIFT
    // Inputs change on the falling edge. After rising edge k the last stage of a chain of length L
    // holds the bit that was shifted in before edge k - L + 1.
    @(negedge clk);
    for (int unsigned edge_count = 1; edge_count <= longest + pattern_bits; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][edge_count - 1];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= lengths[chain] && edge_count < lengths[chain] + pattern_bits) begin
          if (scan_out[chain] !== (stream[chain][edge_count - lengths[chain]] ^ inverts[chain])) begin
            if (errors[chain] < 3) begin
              $display("chain %0d: edge %0d scan_out %b, expected %b", chain, edge_count, scan_out[chain],
                       stream[chain][edge_count - lengths[chain]] ^ inverts[chain]);
            end
            errors[chain]++;
          end
        end
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d stages, %0s, %0d of %0d bits wrong", chain, lengths[chain],
               inverts[chain] ? "inverting" : "not inverting", errors[chain], pattern_bits);
      if (errors[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains do not shift end to end", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN FLUSH PASS: %0d chains shift %0d bits end to end", CHAINS, pattern_bits);
    $finish;
  end

endmodule
