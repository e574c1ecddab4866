// Four-state reset of the slice from an unknown state: no control output may stay unknown.
`timescale 1ns/1ps
module reset_x_tb;

  localparam real PERIOD_NS = 1.111;
  localparam int  HOLD_CYCLES = 12;       // both resets held
  localparam int  CTRL_LAG = 3;           // rst_ctrl_n released after rst_core_n
  localparam int  SETTLE_CYCLES = 4;      // two synchronizer stages, the control stage and the pin register
  localparam int  RUN_CYCLES = 400;       // past the row walk and the credit return
  localparam int  FIRST_CHECK = SETTLE_CYCLES + 1;

  logic        clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ctrl_n = 1'b0;

  logic        req_credit;
  logic        rsp_valid;
  logic [39:0] rsp_data;
  logic        inv_valid;
  logic [79:0] inv_data;
  logic        ack_credit;
  logic        mem_req_valid;
  logic [55:0] mem_req_data;
  logic        mem_cpl_credit;
  logic        dbk_cmd_valid;
  logic [23:0] dbk_cmd_data;
  logic        csr_awready;
  logic        csr_wready;
  logic        csr_bvalid;
  logic [1:0]  csr_bresp;
  logic        csr_arready;
  logic        csr_rvalid;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;
  logic        csr_phase;
  logic        csr_irq;
  logic [7:0]  scan_out;

  int          cycle = 0;
  int          unknown_cycles = 0;
  int          credits = 0;
  int          phase_edges = 0;
  logic        phase_last = 1'b0;

  always #(PERIOD_NS / 2) clk = ~clk;

  // DESIGN
  // Every input is driven from time zero: the resets low, valids low and the test pins inactive.
  dir_slice dut (
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .rst_ctrl_n     (rst_ctrl_n),
    .req_valid      (1'b0),
    .req_data       (72'd0),
    .req_credit     (req_credit),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_credit     (1'b0),
    .inv_valid      (inv_valid),
    .inv_data       (inv_data),
    .inv_credit     (1'b0),
    .ack_valid      (1'b0),
    .ack_data       (12'd0),
    .ack_credit     (ack_credit),
    .mem_req_valid  (mem_req_valid),
    .mem_req_data   (mem_req_data),
    .mem_req_credit (1'b0),
    .mem_cpl_valid  (1'b0),
    .mem_cpl_data   (16'd0),
    .mem_cpl_credit (mem_cpl_credit),
    .dbk_cmd_valid  (dbk_cmd_valid),
    .dbk_cmd_data   (dbk_cmd_data),
    .csr_awvalid    (1'b0),
    .csr_awready    (csr_awready),
    .csr_awaddr     (12'd0),
    .csr_wvalid     (1'b0),
    .csr_wready     (csr_wready),
    .csr_wdata      (32'd0),
    .csr_wstrb      (4'd0),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (1'b0),
    .csr_bresp      (csr_bresp),
    .csr_arvalid    (1'b0),
    .csr_arready    (csr_arready),
    .csr_araddr     (12'd0),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (1'b0),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .csr_phase      (csr_phase),
    .csr_irq        (csr_irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(req_credit))     names = {names, " req_credit"};
    if ($isunknown(rsp_valid))      names = {names, " rsp_valid"};
    if ($isunknown(inv_valid))      names = {names, " inv_valid"};
    if ($isunknown(ack_credit))     names = {names, " ack_credit"};
    if ($isunknown(mem_req_valid))  names = {names, " mem_req_valid"};
    if ($isunknown(mem_cpl_credit)) names = {names, " mem_cpl_credit"};
    if ($isunknown(dbk_cmd_valid))  names = {names, " dbk_cmd_valid"};
    if ($isunknown(csr_awready))    names = {names, " csr_awready"};
    if ($isunknown(csr_wready))     names = {names, " csr_wready"};
    if ($isunknown(csr_bvalid))     names = {names, " csr_bvalid"};
    if ($isunknown(csr_arready))    names = {names, " csr_arready"};
    if ($isunknown(csr_rvalid))     names = {names, " csr_rvalid"};
    if ($isunknown(csr_phase))      names = {names, " csr_phase"};
    if ($isunknown(csr_irq))        names = {names, " csr_irq"};
    if ($isunknown(scan_out))       names = {names, $sformatf(" scan_out=%b", scan_out)};
    return names;
  endfunction

  // RESETS
  // The clock runs from the start. rst_core_n is released first, rst_ctrl_n a few cycles later.
  initial begin
    repeat (HOLD_CYCLES) @(negedge clk);
    rst_core_n = 1'b1;
    repeat (CTRL_LAG) @(negedge clk);
    rst_ctrl_n = 1'b1;
  end

  // CHECK
  // Outputs are sampled on the falling edge, from the cycle in which both resets have reached the pins.
  always @(negedge clk) begin
    string names;
    cycle++;
    names = unknown_outputs();
    if (cycle >= FIRST_CHECK && names != "") begin
      if (unknown_cycles < 5) begin
        $display("cycle %0d: unknown:%s", cycle, names);
      end
      unknown_cycles++;
    end
    if (cycle >= FIRST_CHECK) begin
      credits += (req_credit === 1'b1);
      phase_edges += (csr_phase === 1'b1 && phase_last === 1'b0);
      phase_last = csr_phase;
    end
    if (cycle == FIRST_CHECK + RUN_CYCLES) begin
      $display("checked cycles %0d to %0d: %0d with an unknown control output, %0d request credits returned, %0d csr_phase pulses",
               FIRST_CHECK, cycle, unknown_cycles, credits, phase_edges);
      if (unknown_cycles != 0) begin
        $display("RESET-X FAIL: control outputs unknown after reset in %0d cycles", unknown_cycles);
        $fatal(1);
      end
      if (credits == 0 || phase_edges == 0) begin
        $display("RESET-X FAIL: the slice did not leave reset (no request credit or no csr_phase pulse)");
        $fatal(1);
      end
      $display("RESET-X PASS: every control output known from cycle %0d on", FIRST_CHECK);
      $finish;
    end
  end

endmodule
