// Directory slice of the last-level cache: two bank pipelines, tracker, links and registers.
module dir_slice
  import dir_pkg::*;
#(
  parameter int TRK_ENTRIES = 24
) (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        rst_ctrl_n,

  // MESH STOP
  input  logic        req_valid,
  input  logic [71:0] req_data,
  output logic        req_credit,
  output logic        rsp_valid,
  output logic [39:0] rsp_data,
  input  logic        rsp_credit,
  output logic        inv_valid,
  output logic [79:0] inv_data,
  input  logic        inv_credit,
  input  logic        ack_valid,
  input  logic [11:0] ack_data,
  output logic        ack_credit,

  // MEMORY SIDE
  output logic        mem_req_valid,
  output logic [55:0] mem_req_data,
  input  logic        mem_req_credit,
  input  logic        mem_cpl_valid,
  input  logic [15:0] mem_cpl_data,
  output logic        mem_cpl_credit,

  // DATA BANK
  output logic        dbk_cmd_valid,
  output logic [23:0] dbk_cmd_data,

  // REGISTERS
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
  output logic        csr_phase,
  output logic        csr_irq,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // SIZE CHECK
  if ((TRK_ENTRIES < 24) || (TRK_ENTRIES > 40)) begin : g_size_check
    $error("TRK_ENTRIES must lie within 24 to 40");
  end

  // CLOCKS AND RESETS
  logic clk_ctrl;
  logic core_rst;
  logic ctrl_rst;
  logic ctrl_phase;

  dir_clk_rst u_clk_rst (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .rst_ctrl_n (rst_ctrl_n),
    .test_mode  (test_mode),
    .clk_ctrl   (clk_ctrl),
    .core_rst   (core_rst),
    .ctrl_rst   (ctrl_rst),
    .ctrl_phase (ctrl_phase),
    .csr_phase  (csr_phase)
  );

  // Scan chains are stitched by the flow.
  assign scan_out = 8'd0;

  logic unused_scan;
  assign unused_scan = ^{scan_en, scan_in};

  // NETS BETWEEN UNITS
  logic [1:0]              walk_done;
  logic                    ready;

  logic                    alloc_valid_pool;
  logic [POOL_W-1:0]       alloc_index_pool;
  logic [1:0][POOL-1:0]    eligible;
  logic [1:0]              input_eligible;
  logic [1:0][POOL-1:0]    grant;
  logic [1:0]              grant_input;
  logic [1:0]              bank_ready;
  logic [1:0]              stage_open;
  logic [1:0]              staged;
  logic [1:0]              a_ready;
  logic [1:0]              dispatch_valid;
  req_t [1:0]              dispatch_req;
  logic [1:0][POOL_W-1:0]  dispatch_src;
  logic [1:0][3:0]         dispatch_stamp;
  logic [1:0][1:0]         passes_rsp;
  logic [3:0]              pass_clock;
  logic [1:0][3:0]         rsp_in_stamp;
  logic [1:0]              rsp_bank_room;
  logic [1:0][1:0]         passes_dbk;
  logic [3:0]              reserved_dbk;

  logic [1:0][LINE_W-1:0]  cam_line;
  logic [1:0]              cam_line_hit;
  logic [1:0]              cam_victim_hit;
  logic [1:0][5:0]         cam_id;
  logic [1:0][15:0]        cam_locks;
  logic [1:0][TRK_ENTRIES-1:0] cam_lock_entries;
  logic [1:0]              resv_valid;
  logic [1:0][POOL_W-1:0]  resv_holder;
  logic [1:0]              resv_freed;
  logic [1:0]              resv_stalled;
  logic [1:0]              l_holder;
  logic [1:0][POOL-1:0]    holder_first;
  logic [POOL-1:0][POOL-1:0] pool_older;
  logic [1:0][POOL_W-1:0]  l_src;
  logic [1:0]              older_held;
  logic [1:0]              l_busy;
  logic [1:0]              r_next;
  logic [1:0]              free_valid;
  logic [1:0][5:0]         free_id;
  logic [1:0]              alloc_valid;
  logic [1:0][5:0]         alloc_id;
  alloc_t [1:0]            alloc;

  logic [1:0]              fin_valid;
  logic [1:0][POOL_W-1:0]  fin_src;
  logic [1:0]              fin_wait;
  logic [1:0][2:0]         fin_cause;
  logic [1:0][5:0]         fin_cause_id;

  logic [2:0]              rsp_in_valid;
  logic [2:0][RSP_W-1:0]   rsp_in_data;
  logic [2:0]              rsp_in_hold;
  logic [2:0][5:0]         rsp_in_mark;
  logic [1:0][5:0]         dbk_bank_mark;
  logic [2:0]              dbk_in_valid;
  logic [2:0][DBK_W-1:0]   dbk_in_data;
  logic [6:0]              dbk_tracker_tag;
  logic [2:0]              mem_in_valid;
  logic [2:0][MEM_W-1:0]   mem_in_data;
  logic [1:0]              inv_in_valid;
  logic [1:0][INV_W-1:0]   inv_in_data;
  logic                    rsp_tracker_room;
  logic                    dbk_room;
  logic                    mem_pass_room;
  logic                    mem_tracker_room;
  logic                    inv_pass_room;
  logic [1:0]              wback_room;
  logic [1:0]              l_writeback;     // only bank 0's goes to the response link
  logic                    unused_writeback;
  logic                    rdmem_sent;
  logic [5:0]              rdmem_sent_id;
  logic                    write_sent;
  logic [5:0]              write_sent_id;
  logic [5:0]              dbk_mark;
  logic [5:0]              rsp_mark;
  logic [1:0][5:0]         mem_bank_mark;
  logic [5:0]              mem_sent_count;
  logic [5:0]              rsp_sent_count;
  logic [5:0]              dbk_sent_count;
  logic [5:0]              dbk_sent_next;

  logic                    ack_head_valid;
  logic [ACK_W-1:0]        ack_head_data;
  logic                    ack_take;
  logic                    cpl_head_valid;
  logic [CPL_W-1:0]        cpl_head_data;
  logic                    cpl_take;

  logic [TRK_ENTRIES-1:0]  trk_valid;
  logic                    trk_free_any;
  logic [5:0]              trk_used;
  logic [4:0]              park_used;
  logic                    park_full;

  logic                    parity_en;
  logic                    inj_armed;
  logic [3:0]              inj_way;
  logic                    inj_done;
  logic [1:0]              inj_apply;
  logic [1:0]              w_busy;

  logic [1:0]              ev_req;
  logic [1:0]              ev_hit;
  logic [1:0]              ev_miss;
  logic [1:0]              ev_backinv;
  logic                    ev_wrback;
  logic                    ev_strayack;
  logic                    ev_straycpl;
  logic [1:0]              ev_parity;
  logic [1:0]              ev_badop;
  logic [7:0]              parity_row [2];
  logic [3:0]              parity_way [2];
  logic [11:0]             strayack_data;
  logic [15:0]             straycpl_data;
  logic [3:0]              badop_op [2];
  logic [4:0]              badop_core [2];

  assign ready = &walk_done;
  assign rsp_in_mark[1:0] = dbk_bank_mark;

  // REQUEST INGRESS AND ARBITER
  dir_req_in #(
    .TRK_ENTRIES (TRK_ENTRIES)
  ) u_req_in (
    .clk            (clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .ready          (ready),
    .pass_clock     (pass_clock),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_credit     (req_credit),
    .alloc_valid    (alloc_valid_pool),
    .alloc_index    (alloc_index_pool),
    .eligible       (eligible),
    .holder_first   (holder_first),
    .input_eligible (input_eligible),
    .grant          (grant),
    .grant_input    (grant_input),
    .bank_ready     (bank_ready),
    .stage_open     (stage_open),
    .staged         (staged),
    .dispatch_valid (dispatch_valid),
    .dispatch_req   (dispatch_req),
    .dispatch_src   (dispatch_src),
    .dispatch_stamp (dispatch_stamp),
    .fin_valid      (fin_valid),
    .fin_src        (fin_src),
    .fin_wait       (fin_wait),
    .fin_cause      (fin_cause),
    .fin_cause_id   (fin_cause_id),
    .trk_valid      (trk_valid),
    .trk_free_any   (trk_free_any),
    .mem_room       (mem_pass_room),
    .inv_room       (inv_pass_room),
    .wback_room     (wback_room),
    .resv_valid     (resv_valid),
    .resv_holder    (resv_holder),
    .resv_freed     (resv_freed),
    .older          (pool_older),
    .l_src          (l_src),
    .older_held     (older_held),
    .park_used      (park_used),
    .park_full      (park_full)
  );

  // PASS CLOCK
  // Counts cycles modulo 16. The request ingress stamps each request with the cycle of its arrival,
  // and the response link reads a response's age from that stamp to send the oldest first.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      pass_clock <= 4'd0;
    end
    else begin
      pass_clock <= pass_clock + 4'd1;
    end
  end

  // A reserves a response and a data-bank command for every pass it starts.
  assign reserved_dbk = 4'(passes_dbk[0]) + 4'(passes_dbk[1]);
  assign bank_ready = a_ready & rsp_bank_room & {2{dbk_room}};

  dir_arb u_arb (
    .clk            (clk),
    .rst            (core_rst),
    .alloc_valid    (alloc_valid_pool),
    .alloc_index    (alloc_index_pool),
    .eligible       (eligible),
    .holder_first   (holder_first),
    .input_eligible (input_eligible),
    .bank_ready     (bank_ready),
    .stage_open     (stage_open),
    .staged         (staged),
    .grant          (grant),
    .grant_input    (grant_input),
    .older          (pool_older)
  );

  // BANKS
  dir_bank #(
    .TRK_ENTRIES (TRK_ENTRIES)
  ) u_bank0 (
    .clk            (clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .walk_done      (walk_done[0]),
    .a_valid        (dispatch_valid[0]),
    .a_req          (dispatch_req[0]),
    .a_src          (dispatch_src[0]),
    .a_stamp        (dispatch_stamp[0]),
    .a_ready        (a_ready[0]),
    .passes_rsp     (passes_rsp[0]),
    .passes_dbk     (passes_dbk[0]),
    .cam_line       (cam_line[0]),
    .cam_line_hit   (cam_line_hit[0]),
    .cam_victim_hit (cam_victim_hit[0]),
    .cam_id         (cam_id[0]),
    .cam_locks      (cam_locks[0]),
    .cam_lock_entries (cam_lock_entries[0]),
    .l_busy         (l_busy[0]),
    .r_next         (r_next[0]),
    .free_valid     (free_valid[0]),
    .free_id        (free_id[0]),
    .mem_room       (mem_pass_room),
    .inv_room       (inv_pass_room),
    .wback_room     (wback_room[0]),
    .l_writeback    (l_writeback[0]),
    .trk_valid      (trk_valid),
    .other_stalled  (resv_stalled[1]),
    .other_holder   (resv_holder[1]),
    .resv_valid     (resv_valid[0]),
    .resv_holder    (resv_holder[0]),
    .resv_freed     (resv_freed[0]),
    .resv_stalled   (resv_stalled[0]),
    .l_holder       (l_holder[0]),
    .l_src          (l_src[0]),
    .older_held     (older_held[0]),
    .alloc_valid    (alloc_valid[0]),
    .alloc_id       (alloc_id[0]),
    .alloc          (alloc[0]),
    .fin_valid      (fin_valid[0]),
    .fin_src        (fin_src[0]),
    .fin_wait       (fin_wait[0]),
    .fin_cause      (fin_cause[0]),
    .fin_cause_id   (fin_cause_id[0]),
    .rsp_valid      (rsp_in_valid[0]),
    .rsp_data       (rsp_in_data[0]),
    .rsp_stamp      (rsp_in_stamp[0]),
    .rsp_hold       (rsp_in_hold[0]),
    .dbk_valid      (dbk_in_valid[0]),
    .dbk_data       (dbk_in_data[0]),
    .mem_valid      (mem_in_valid[0]),
    .mem_data       (mem_in_data[0]),
    .inv_valid      (inv_in_valid[0]),
    .inv_data       (inv_in_data[0]),
    .parity_en      (parity_en),
    .inj_apply      (inj_apply[0]),
    .inj_way        (inj_way),
    .w_busy         (w_busy[0]),
    .ev_req         (ev_req[0]),
    .ev_hit         (ev_hit[0]),
    .ev_miss        (ev_miss[0]),
    .ev_backinv     (ev_backinv[0]),
    .ev_parity      (ev_parity[0]),
    .parity_row     (parity_row[0]),
    .parity_way     (parity_way[0]),
    .ev_badop       (ev_badop[0]),
    .badop_op       (badop_op[0]),
    .badop_core     (badop_core[0])
  );

  dir_bank #(
    .TRK_ENTRIES (TRK_ENTRIES)
  ) u_bank1 (
    .clk            (clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .walk_done      (walk_done[1]),
    .a_valid        (dispatch_valid[1]),
    .a_req          (dispatch_req[1]),
    .a_src          (dispatch_src[1]),
    .a_stamp        (dispatch_stamp[1]),
    .a_ready        (a_ready[1]),
    .passes_rsp     (passes_rsp[1]),
    .passes_dbk     (passes_dbk[1]),
    .cam_line       (cam_line[1]),
    .cam_line_hit   (cam_line_hit[1]),
    .cam_victim_hit (cam_victim_hit[1]),
    .cam_id         (cam_id[1]),
    .cam_locks      (cam_locks[1]),
    .cam_lock_entries (cam_lock_entries[1]),
    .l_busy         (l_busy[1]),
    .r_next         (r_next[1]),
    .free_valid     (free_valid[1]),
    .free_id        (free_id[1]),
    .mem_room       (mem_pass_room),
    .inv_room       (inv_pass_room),
    .wback_room     (wback_room[1]),
    .l_writeback    (l_writeback[1]),
    .trk_valid      (trk_valid),
    .other_stalled  (resv_stalled[0]),
    .other_holder   (resv_holder[0]),
    .resv_valid     (resv_valid[1]),
    .resv_holder    (resv_holder[1]),
    .resv_freed     (resv_freed[1]),
    .resv_stalled   (resv_stalled[1]),
    .l_holder       (l_holder[1]),
    .l_src          (l_src[1]),
    .older_held     (older_held[1]),
    .alloc_valid    (alloc_valid[1]),
    .alloc_id       (alloc_id[1]),
    .alloc          (alloc[1]),
    .fin_valid      (fin_valid[1]),
    .fin_src        (fin_src[1]),
    .fin_wait       (fin_wait[1]),
    .fin_cause      (fin_cause[1]),
    .fin_cause_id   (fin_cause_id[1]),
    .rsp_valid      (rsp_in_valid[1]),
    .rsp_data       (rsp_in_data[1]),
    .rsp_stamp      (rsp_in_stamp[1]),
    .rsp_hold       (rsp_in_hold[1]),
    .dbk_valid      (dbk_in_valid[1]),
    .dbk_data       (dbk_in_data[1]),
    .mem_valid      (mem_in_valid[1]),
    .mem_data       (mem_in_data[1]),
    .inv_valid      (inv_in_valid[1]),
    .inv_data       (inv_in_data[1]),
    .parity_en      (parity_en),
    .inj_apply      (inj_apply[1]),
    .inj_way        (inj_way),
    .w_busy         (w_busy[1]),
    .ev_req         (ev_req[1]),
    .ev_hit         (ev_hit[1]),
    .ev_miss        (ev_miss[1]),
    .ev_backinv     (ev_backinv[1]),
    .ev_parity      (ev_parity[1]),
    .parity_row     (parity_row[1]),
    .parity_way     (parity_way[1]),
    .ev_badop       (ev_badop[1]),
    .badop_op       (badop_op[1]),
    .badop_core     (badop_core[1])
  );

  // PARITY INJECTION
  // One pass takes an armed injection, bank 0 first. The flag clears at the same edge, unless a new
  // arm acts in that cycle, which the next pass then takes.
  assign inj_apply[0] = inj_armed & w_busy[0];
  assign inj_apply[1] = inj_armed & w_busy[1] & ~w_busy[0];
  assign inj_done = |inj_apply;

  // TRACKER
  dir_tracker #(
    .TRK_ENTRIES (TRK_ENTRIES)
  ) u_tracker (
    .clk            (clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .cam_line       (cam_line),
    .cam_line_hit   (cam_line_hit),
    .cam_victim_hit (cam_victim_hit),
    .cam_id         (cam_id),
    .cam_locks      (cam_locks),
    .cam_lock_entries (cam_lock_entries),
    .l_busy         (l_busy),
    .r_read         (r_next),
    .resv_stalled   (resv_stalled),
    .l_holder       (l_holder),
    .free_valid     (free_valid),
    .free_id        (free_id),
    .alloc_valid    (alloc_valid),
    .alloc_id       (alloc_id),
    .alloc          (alloc),
    .ack_valid      (ack_head_valid),
    .ack_data       (ack_head_data),
    .ack_take       (ack_take),
    .cpl_valid      (cpl_head_valid),
    .cpl_data       (cpl_head_data),
    .cpl_take       (cpl_take),
    .rsp_room       (rsp_tracker_room),
    .dbk_room       (dbk_room),
    .mem_room       (mem_tracker_room),
    .rsp_valid      (rsp_in_valid[2]),
    .rsp_data       (rsp_in_data[2]),
    .rsp_hold       (rsp_in_hold[2]),
    .rsp_mark       (rsp_in_mark[2]),
    .dbk_valid      (dbk_in_valid[2]),
    .dbk_data       (dbk_in_data[2]),
    .dbk_tag        (dbk_tracker_tag),
    .mem_valid      (mem_in_valid[2]),
    .mem_data       (mem_in_data[2]),
    .rdmem_sent     (rdmem_sent),
    .rdmem_sent_id  (rdmem_sent_id),
    .write_sent     (write_sent),
    .write_sent_id  (write_sent_id),
    .dbk_mark       (dbk_mark),
    .dbk_sent_count (dbk_sent_count),
    .rsp_mark_in    (rsp_mark),
    .rsp_sent_count (rsp_sent_count),
    .mem_bank_mark  (mem_bank_mark),
    .mem_sent_count (mem_sent_count),
    .entry_valid    (trk_valid),
    .free_any       (trk_free_any),
    .used           (trk_used),
    .ev_wrback      (ev_wrback),
    .ev_strayack    (ev_strayack),
    .strayack_data  (strayack_data),
    .ev_straycpl    (ev_straycpl),
    .straycpl_data  (straycpl_data)
  );

  // LINKS
  assign unused_writeback = l_writeback[1];

  dir_rsp_out u_rsp_out (
    .clk        (clk),
    .rst        (core_rst),
    .test_mode  (test_mode),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_credit (rsp_credit),
    .in_valid   (rsp_in_valid),
    .in_data    (rsp_in_data),
    .in_hold    (rsp_in_hold),
    .in_mark    (rsp_in_mark),
    .dbk_sent_count (dbk_sent_count),
    .dbk_sent_next  (dbk_sent_next),
    .in_stamp   (rsp_in_stamp),
    .pass_clock (pass_clock),
    .passes     (passes_rsp),
    .room       (rsp_bank_room),
    .tracker_room (rsp_tracker_room),
    .l_writeback  (l_writeback[0]),
    .wback_room   (wback_room),
    .tracker_mark (rsp_mark),
    .sent_count (rsp_sent_count)
  );

  dir_inv u_inv (
    .clk        (clk),
    .rst        (core_rst),
    .test_mode  (test_mode),
    .ready      (ready),
    .inv_valid  (inv_valid),
    .inv_data   (inv_data),
    .inv_credit (inv_credit),
    .ack_valid  (ack_valid),
    .ack_data   (ack_data),
    .ack_credit (ack_credit),
    .in_valid   (inv_in_valid),
    .in_data    (inv_in_data),
    .pass_room  (inv_pass_room),
    .head_valid (ack_head_valid),
    .head_data  (ack_head_data),
    .take       (ack_take)
  );

  dir_mem u_mem (
    .clk            (clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .ready          (ready),
    .mem_req_valid  (mem_req_valid),
    .mem_req_data   (mem_req_data),
    .mem_req_credit (mem_req_credit),
    .mem_cpl_valid  (mem_cpl_valid),
    .mem_cpl_data   (mem_cpl_data),
    .mem_cpl_credit (mem_cpl_credit),
    .in_valid       (mem_in_valid),
    .in_data        (mem_in_data),
    .pass_room      (mem_pass_room),
    .tracker_room   (mem_tracker_room),
    .write_sent     (write_sent),
    .write_sent_id  (write_sent_id),
    .bank_mark      (mem_bank_mark),
    .sent_count     (mem_sent_count),
    .head_valid     (cpl_head_valid),
    .head_data      (cpl_head_data),
    .take           (cpl_take)
  );

  dir_dbk_out u_dbk_out (
    .clk           (clk),
    .rst           (core_rst),
    .test_mode     (test_mode),
    .dbk_cmd_valid (dbk_cmd_valid),
    .dbk_cmd_data  (dbk_cmd_data),
    .in_valid      (dbk_in_valid),
    .in_data       (dbk_in_data),
    .tracker_tag   (dbk_tracker_tag),
    .reserved      (reserved_dbk),
    .room          (dbk_room),
    .rdmem_sent    (rdmem_sent),
    .rdmem_sent_id (rdmem_sent_id),
    .bank_mark     (dbk_bank_mark),
    .tracker_mark  (dbk_mark),
    .sent_count    (dbk_sent_count),
    .sent_next     (dbk_sent_next)
  );

  // REGISTERS
  dir_csr #(
    .TRK_ENTRIES (TRK_ENTRIES)
  ) u_csr (
    .clk           (clk),
    .clk_ctrl      (clk_ctrl),
    .core_rst      (core_rst),
    .ctrl_rst      (ctrl_rst),
    .ctrl_phase    (ctrl_phase),
    .test_mode     (test_mode),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready),
    .csr_awaddr    (csr_awaddr),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (csr_bready),
    .csr_bresp     (csr_bresp),
    .csr_arvalid   (csr_arvalid),
    .csr_arready   (csr_arready),
    .csr_araddr    (csr_araddr),
    .csr_rvalid    (csr_rvalid),
    .csr_rready    (csr_rready),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp),
    .csr_irq       (csr_irq),
    .ev_req        (ev_req),
    .ev_hit        (ev_hit),
    .ev_miss       (ev_miss),
    .ev_backinv    (ev_backinv),
    .ev_wrback     (ev_wrback),
    .ev_strayack   (ev_strayack),
    .ev_straycpl   (ev_straycpl),
    .ev_parity     (ev_parity),
    .ev_badop      (ev_badop),
    .parity_row    (parity_row),
    .parity_way    (parity_way),
    .strayack_data (strayack_data),
    .straycpl_data (straycpl_data),
    .badop_op      (badop_op),
    .badop_core    (badop_core),
    .st_ready      (ready),
    .st_trk_full   (~trk_free_any),
    .st_park_full  (park_full),
    .st_trk_used   (trk_used),
    .st_park_used  (park_used),
    .parity_en     (parity_en),
    .inj_armed     (inj_armed),
    .inj_way       (inj_way),
    .inj_done      (inj_done)
  );

endmodule
