// Divided control clock, its phase and the synchronized core and control resets.
module dir_clk_rst (
  input  logic clk,
  input  logic rst_core_n,
  input  logic rst_ctrl_n,
  input  logic test_mode,
  output logic clk_ctrl,
  output logic core_rst,
  output logic ctrl_rst,
  output logic ctrl_phase,
  output logic csr_phase
);

  logic core_rst_sync_n;
  logic ctrl_rst_sync_n;
  logic ctrl_rst_q;
  logic phase_q;
  logic csr_phase_q;

  // RESET SYNCHRONIZERS
  dir_sync u_core_sync (
    .clk (clk),
    .d   (rst_core_n),
    .q   (core_rst_sync_n)
  );

  dir_sync u_ctrl_sync (
    .clk (clk),
    .d   (rst_ctrl_n),
    .q   (ctrl_rst_sync_n)
  );

  assign core_rst = ~core_rst_sync_n;

  // The control reset takes one more stage, so that csr_phase can be computed a cycle ahead.
  always_ff @(posedge clk) begin
    ctrl_rst_q <= ~ctrl_rst_sync_n;
  end

  assign ctrl_rst = ctrl_rst_q;

  // PHASE
  // Held at the gate-open value in control reset, so the control domain sees its reset every cycle.
  always_ff @(posedge clk) begin
    if (ctrl_rst_q) begin
      phase_q <= 1'b1;
    end
    else begin
      phase_q <= ~phase_q;
    end
  end

  assign ctrl_phase = phase_q;

  // Copy of the next phase at the csr_phase pin, low while the next cycle is in control reset.
  always_ff @(posedge clk) begin
    csr_phase_q <= ctrl_rst_sync_n & (ctrl_rst_q | ~phase_q);
  end

  assign csr_phase = csr_phase_q;

  // DIVIDED CLOCK
  dir_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (phase_q),
    .test_enable (test_mode),
    .gclk        (clk_ctrl)
  );

endmodule
