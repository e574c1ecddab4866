// Register block with its AXI4-Lite slave on clk_ctrl and the event counters and error log on clk.
module dir_csr #(
  parameter int TRK_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        clk_ctrl,
  input  logic        core_rst,
  input  logic        ctrl_rst,
  input  logic        ctrl_phase,
  input  logic        test_mode,

  // AXI4-Lite
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:0] csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_irq,

  // core-domain events
  input  logic [1:0]  ev_req,
  input  logic [1:0]  ev_hit,
  input  logic [1:0]  ev_miss,
  input  logic [1:0]  ev_backinv,
  input  logic        ev_wrback,
  input  logic        ev_strayack,
  input  logic        ev_straycpl,
  input  logic [1:0]  ev_parity,
  input  logic [1:0]  ev_badop,

  // error detail
  input  logic [7:0]  parity_row [2],
  input  logic [3:0]  parity_way [2],
  input  logic [11:0] strayack_data,
  input  logic [15:0] straycpl_data,
  input  logic [3:0]  badop_op [2],
  input  logic [4:0]  badop_core [2],

  // status
  input  logic        st_ready,
  input  logic        st_trk_full,
  input  logic        st_park_full,
  input  logic [5:0]  st_trk_used,
  input  logic [4:0]  st_park_used,

  // controls
  output logic        parity_en,
  output logic        inj_armed,
  output logic [3:0]  inj_way,
  input  logic        inj_done
);

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONFIG       = 12'h004;
  localparam logic [11:0] ADDR_CTRL         = 12'h008;
  localparam logic [11:0] ADDR_STATUS       = 12'h00C;
  localparam logic [11:0] ADDR_ERR_INFO     = 12'h010;
  localparam logic [11:0] ADDR_ERR_CLEAR    = 12'h014;
  localparam logic [11:0] ADDR_INJECT       = 12'h018;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h01C;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h020;
  localparam logic [11:0] ADDR_CNT_CLEAR    = 12'h024;
  localparam logic [11:0] ADDR_CNT_REQ      = 12'h040;
  localparam logic [11:0] ADDR_CNT_HIT      = 12'h044;
  localparam logic [11:0] ADDR_CNT_MISS     = 12'h048;
  localparam logic [11:0] ADDR_CNT_BACKINV  = 12'h04C;
  localparam logic [11:0] ADDR_CNT_WRBACK   = 12'h050;
  localparam logic [11:0] ADDR_CNT_STRAYACK = 12'h054;
  localparam logic [11:0] ADDR_CNT_STRAYCPL = 12'h058;
  localparam logic [11:0] ADDR_CNT_PARITY   = 12'h05C;
  localparam logic [11:0] ADDR_CNT_BADOP    = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h4449_5201;
  localparam logic [31:0] CONFIG_VALUE = {8'd16, 8'd16, 8'd16, 8'(TRK_ENTRIES)};

  localparam int COUNTERS = 9;

  localparam logic [2:0] ERR_PARITY   = 3'd1;
  localparam logic [2:0] ERR_STRAYACK = 3'd2;
  localparam logic [2:0] ERR_STRAYCPL = 3'd3;
  localparam logic [2:0] ERR_BADOP    = 3'd4;

  function automatic logic address_mapped(input logic [11:0] address);
    logic mapped;
    case (address)
      ADDR_ID, ADDR_CONFIG, ADDR_CTRL, ADDR_STATUS, ADDR_ERR_INFO, ADDR_ERR_CLEAR, ADDR_INJECT,
      ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_CNT_CLEAR, ADDR_CNT_REQ, ADDR_CNT_HIT, ADDR_CNT_MISS,
      ADDR_CNT_BACKINV, ADDR_CNT_WRBACK, ADDR_CNT_STRAYACK, ADDR_CNT_STRAYCPL, ADDR_CNT_PARITY,
      ADDR_CNT_BADOP: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
    return mapped;
  endfunction

  // Every writable bit sits in byte 0.
  logic unused_write_bits;
  assign unused_write_bits = ^{csr_wstrb[3:1], csr_wdata[31:5]};

  logic        bus_live_q;          // control domain out of reset
  logic        bvalid_q;
  logic        rvalid_q;
  logic        write_fire;
  logic        read_fire;
  logic        write_byte0;
  logic        err_clear_q;         // W1P requests, held for one clk_ctrl cycle
  logic        cnt_clear_q;
  logic        arm_set_q;
  logic        arm_clear_q;
  logic        irq_status_q;
  logic        irq_clear;
  logic        irq_pend_q;          // errors of the core cycle without a clk_ctrl edge
  logic        clk_reg;
  logic        reg_gate_enable;
  logic [31:0] rdata_q;
  logic        rresp_err_q;
  logic        bresp_err_q;
  logic        parity_en_q;
  logic        irq_enable_q;
  logic [3:0]  inj_way_q;
  logic [31:0] read_value;
  logic        err_clear_pulse;
  logic        cnt_clear_pulse;
  logic        arm_set_pulse;
  logic        arm_clear_pulse;
  logic        inj_armed_q;
  logic        error_any;
  logic [2:0]  error_type;
  logic [15:0] error_detail;        // ERR_INFO[23:8]
  logic        err_valid_q;
  logic [2:0]  err_type_q;
  logic [15:0] err_detail_q;
  logic [1:0]  count_inc [COUNTERS];
  logic [31:0] count_q [COUNTERS];

  // AXI HANDSHAKE
  // Address and data of a write are taken together, so both readies wait for both valids.
  assign write_fire = csr_awvalid & csr_wvalid & bus_live_q & ~bvalid_q;
  assign read_fire = csr_arvalid & bus_live_q & ~rvalid_q;
  assign write_byte0 = csr_wstrb[0];

  assign csr_awready = write_fire;
  assign csr_wready = write_fire;
  assign csr_arready = bus_live_q & ~rvalid_q;
  assign csr_bvalid = bvalid_q;
  assign csr_bresp = {bresp_err_q, 1'b0};
  assign csr_rvalid = rvalid_q;
  assign csr_rdata = rdata_q;
  assign csr_rresp = {rresp_err_q, 1'b0};

  assign irq_clear = write_fire & write_byte0 & csr_wdata[0] & (csr_awaddr == ADDR_IRQ_STATUS);

  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst) begin
      bus_live_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      err_clear_q <= 1'b0;
      cnt_clear_q <= 1'b0;
      arm_set_q <= 1'b0;
      arm_clear_q <= 1'b0;
      irq_status_q <= 1'b0;
    end
    else begin
      bus_live_q <= 1'b1;

      if (write_fire) begin
        bvalid_q <= 1'b1;
      end
      else if (csr_bready) begin
        bvalid_q <= 1'b0;
      end

      if (read_fire) begin
        rvalid_q <= 1'b1;
      end
      else if (csr_rready) begin
        rvalid_q <= 1'b0;
      end

      err_clear_q <= write_fire & write_byte0 & csr_wdata[0] & (csr_awaddr == ADDR_ERR_CLEAR);
      cnt_clear_q <= write_fire & write_byte0 & csr_wdata[0] & (csr_awaddr == ADDR_CNT_CLEAR);
      arm_set_q <= write_fire & write_byte0 & csr_wdata[0] & (csr_awaddr == ADDR_INJECT);
      arm_clear_q <= write_fire & write_byte0 & ~csr_wdata[0] & (csr_awaddr == ADDR_INJECT);

      // A new error wins over a clear in the same cycle.
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_pend_q | error_any;
    end
  end

  assign csr_irq = irq_status_q & irq_enable_q;

  // REGISTER BLOCK
  assign reg_gate_enable = ctrl_rst | write_fire | read_fire;

  dir_clock_gate u_reg_gate (
    .clk         (clk_ctrl),
    .enable      (reg_gate_enable),
    .test_enable (test_mode),
    .gclk        (clk_reg)
  );

  always_ff @(posedge clk_reg) begin
    if (ctrl_rst) begin
      rdata_q <= '0;
      rresp_err_q <= 1'b0;
      bresp_err_q <= 1'b0;
      parity_en_q <= 1'b1;
      irq_enable_q <= 1'b0;
      inj_way_q <= '0;
    end
    else begin
      if (read_fire) begin
        rdata_q <= read_value;
        rresp_err_q <= ~address_mapped(csr_araddr);
      end

      if (write_fire) begin
        bresp_err_q <= ~address_mapped(csr_awaddr);
      end

      if (write_fire && write_byte0 && csr_awaddr == ADDR_CTRL) begin
        parity_en_q <= csr_wdata[0];
      end

      if (write_fire && write_byte0 && csr_awaddr == ADDR_IRQ_ENABLE) begin
        irq_enable_q <= csr_wdata[0];
      end

      if (write_fire && write_byte0 && csr_awaddr == ADDR_INJECT) begin
        inj_way_q <= csr_wdata[4:1];
      end
    end
  end

  assign parity_en = parity_en_q;
  assign inj_way = inj_way_q;

  // READ MUX
  // Core-domain values are read directly, because the two clocks are synchronous.
  always_comb begin
    read_value = '0;
    case (csr_araddr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONFIG: read_value = CONFIG_VALUE;
      ADDR_CTRL: read_value = {31'd0, parity_en_q};
      ADDR_STATUS: read_value = {11'd0, st_park_used, 2'd0, st_trk_used, 5'd0, st_park_full, st_trk_full, st_ready};
      ADDR_ERR_INFO: read_value = {8'd0, err_detail_q, 4'd0, err_type_q, err_valid_q};
      ADDR_INJECT: read_value = {27'd0, inj_way_q, arm_set_q | (inj_armed_q & ~arm_clear_q)};
      ADDR_IRQ_STATUS: read_value = {31'd0, irq_status_q};
      ADDR_IRQ_ENABLE: read_value = {31'd0, irq_enable_q};
      ADDR_CNT_REQ: read_value = count_q[0];
      ADDR_CNT_HIT: read_value = count_q[1];
      ADDR_CNT_MISS: read_value = count_q[2];
      ADDR_CNT_BACKINV: read_value = count_q[3];
      ADDR_CNT_WRBACK: read_value = count_q[4];
      ADDR_CNT_STRAYACK: read_value = count_q[5];
      ADDR_CNT_STRAYCPL: read_value = count_q[6];
      ADDR_CNT_PARITY: read_value = count_q[7];
      ADDR_CNT_BADOP: read_value = count_q[8];
      default: read_value = '0;
    endcase
  end

  // PULSES TO THE CORE DOMAIN
  // A request written at one clk_ctrl edge acts in the marked core cycle before the next edge.
  assign err_clear_pulse = err_clear_q & ctrl_phase;
  assign cnt_clear_pulse = cnt_clear_q & ctrl_phase;
  assign arm_set_pulse = arm_set_q & ctrl_phase;
  assign arm_clear_pulse = arm_clear_q & ctrl_phase;

  // INJECTION FLAG
  // A control field, so a core reset leaves it armed. A new arm wins over the done of the previous
  // injection in the same cycle.
  always_ff @(posedge clk) begin
    if (ctrl_rst) begin
      inj_armed_q <= 1'b0;
    end
    else if (arm_set_pulse) begin
      inj_armed_q <= 1'b1;
    end
    else if (arm_clear_pulse || inj_done) begin
      inj_armed_q <= 1'b0;
    end
  end

  assign inj_armed = inj_armed_q;

  // ERROR SELECT
  // Lowest type first, bank 0 before bank 1.
  always_comb begin
    error_any = 1'b1;
    error_type = '0;
    error_detail = '0;
    if (ev_parity[0]) begin
      error_type = ERR_PARITY;
      error_detail = {3'd0, 1'b0, parity_row[0], parity_way[0]};
    end
    else if (ev_parity[1]) begin
      error_type = ERR_PARITY;
      error_detail = {3'd0, 1'b1, parity_row[1], parity_way[1]};
    end
    else if (ev_strayack) begin
      error_type = ERR_STRAYACK;
      error_detail = {4'd0, strayack_data};
    end
    else if (ev_straycpl) begin
      error_type = ERR_STRAYCPL;
      error_detail = straycpl_data;
    end
    else if (ev_badop[0]) begin
      error_type = ERR_BADOP;
      error_detail = {7'd0, badop_op[0], badop_core[0]};
    end
    else if (ev_badop[1]) begin
      error_type = ERR_BADOP;
      error_detail = {7'd0, badop_op[1], badop_core[1]};
    end
    else begin
      error_any = 1'b0;
    end
  end

  // ERROR LOG
  // An error in the cycle of a clear is logged.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      err_valid_q <= 1'b0;
      err_type_q <= '0;
      err_detail_q <= '0;
    end
    else if (error_any && (!err_valid_q || err_clear_pulse)) begin
      err_valid_q <= 1'b1;
      err_type_q <= error_type;
      err_detail_q <= error_detail;
    end
    else if (err_clear_pulse) begin
      err_valid_q <= 1'b0;
      err_type_q <= '0;
      err_detail_q <= '0;
    end
  end

  // Cleared in every marked cycle, which also holds it clear through a control reset.
  always_ff @(posedge clk) begin
    if (ctrl_phase) begin
      irq_pend_q <= 1'b0;
    end
    else begin
      irq_pend_q <= irq_pend_q | error_any;
    end
  end

  // EVENT COUNTERS
  assign count_inc[0] = {1'b0, ev_req[0]} + {1'b0, ev_req[1]};
  assign count_inc[1] = {1'b0, ev_hit[0]} + {1'b0, ev_hit[1]};
  assign count_inc[2] = {1'b0, ev_miss[0]} + {1'b0, ev_miss[1]};
  assign count_inc[3] = {1'b0, ev_backinv[0]} + {1'b0, ev_backinv[1]};
  assign count_inc[4] = {1'b0, ev_wrback};
  assign count_inc[5] = {1'b0, ev_strayack};
  assign count_inc[6] = {1'b0, ev_straycpl};
  assign count_inc[7] = {1'b0, ev_parity[0]} + {1'b0, ev_parity[1]};
  assign count_inc[8] = {1'b0, ev_badop[0]} + {1'b0, ev_badop[1]};

  // A clear in the cycle of an event wins.
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (core_rst || cnt_clear_pulse) begin
        count_q[i] <= '0;
      end
      else begin
        count_q[i] <= count_q[i] + 32'(count_inc[i]);
      end
    end
  end

endmodule
