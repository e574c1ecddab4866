// In-flight tracker: entries for fills, writebacks and invalidations, their CAM, way locks and later messages.
module dir_tracker
  import dir_pkg::*;
#(
  parameter int TRK_ENTRIES = 32
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_mode,

  // CAM FOR THE PASS IN R OF EACH BANK
  input  logic [1:0][LINE_W-1:0]       cam_line,
  output logic [1:0]                   cam_line_hit,
  output logic [1:0]                   cam_victim_hit,
  output logic [1:0][5:0]              cam_id,
  output logic [1:0][15:0]             cam_locks,
  output logic [1:0][TRK_ENTRIES-1:0]  cam_lock_entries,

  // FREE ENTRY PER BANK, CHOSEN A CYCLE EARLY
  input  logic [1:0]                   l_busy,
  input  logic [1:0]                   r_read,          // a pass moves to L next cycle
  input  logic [1:0]                   resv_stalled,    // a bank's reservation holder waits for an entry or room
  input  logic [1:0]                   l_holder,        // the pass in L holds its bank's reservation
  output logic [1:0]                   free_valid,
  output logic [1:0][5:0]              free_id,

  // ALLOCATION FROM W
  input  logic [1:0]                   alloc_valid,
  input  logic [1:0][5:0]              alloc_id,
  input  alloc_t [1:0]                 alloc,

  // ACKS AND COMPLETIONS
  input  logic                         ack_valid,
  input  logic [ACK_W-1:0]             ack_data,
  output logic                         ack_take,
  input  logic                         cpl_valid,
  input  logic [CPL_W-1:0]             cpl_data,
  output logic                         cpl_take,

  // EGRESS
  input  logic                         rsp_room,
  input  logic                         dbk_room,
  input  logic                         mem_room,
  output logic                         rsp_valid,
  output logic [RSP_W-1:0]             rsp_data,
  output logic                         rsp_hold,        // the grant follows the entry's data-bank commands
  output logic [5:0]                   rsp_mark,
  output logic                         dbk_valid,
  output logic [DBK_W-1:0]             dbk_data,
  output logic [6:0]                   dbk_tag,         // {RD_MEM, entry}
  output logic                         mem_valid,
  output logic [MEM_W-1:0]             mem_data,
  input  logic                         rdmem_sent,
  input  logic [5:0]                   rdmem_sent_id,
  input  logic                         write_sent,
  input  logic [5:0]                   write_sent_id,
  input  logic [5:0]                   dbk_mark,
  input  logic [5:0]                   dbk_sent_count,
  input  logic [5:0]                   rsp_mark_in,
  input  logic [5:0]                   rsp_sent_count,
  input  logic [1:0][5:0]              mem_bank_mark,
  input  logic [5:0]                   mem_sent_count,

  // STATUS AND EVENTS
  output logic [TRK_ENTRIES-1:0]       entry_valid,
  output logic                         free_any,
  output logic [5:0]                   used,
  output logic                         ev_wrback,
  output logic                         ev_strayack,
  output logic [ACK_W-1:0]             strayack_data,
  output logic                         ev_straycpl,
  output logic [CPL_W-1:0]             straycpl_data
);

  localparam int N = TRK_ENTRIES;

  localparam logic [2:0] PH_ACKS    = 3'd0;   // waiting for every ack
  localparam logic [2:0] PH_RDMEM   = 3'd1;   // RD_MEM to send
  localparam logic [2:0] PH_RDMEM_Q = 3'd2;   // RD_MEM queued, not yet at the pin
  localparam logic [2:0] PH_WRITE   = 3'd3;   // memory WRITE to send
  localparam logic [2:0] PH_WRITE_Q = 3'd4;   // WRITE queued, not yet at the pin
  localparam logic [2:0] PH_DBK     = 3'd5;   // FILL (after FILL_DONE) or RD_CORE to send
  localparam logic [2:0] PH_GNT     = 3'd6;   // grant to send
  localparam logic [2:0] PH_DRAIN   = 3'd7;   // waiting for WB_DONE and for its messages to leave

  // ENTRY STATE
  logic [N-1:0]              valid;
  logic [N-1:0][SET_W-1:0]   entry_set;
  logic [N-1:0][TAG_W-1:0]   entry_tag;
  logic [N-1:0][TAG_W-1:0]   entry_victim_tag;
  logic [N-1:0]              entry_victim_valid;
  logic [N-1:0][WAY_W-1:0]   entry_way;
  logic [N-1:0][CORE_W-1:0]  entry_core;
  logic [N-1:0][TXN_W-1:0]   entry_txn;
  logic [N-1:0][2:0]         entry_rsp_op;
  logic [N-1:0]              entry_rd_core;
  logic [N-1:0]              entry_miss;
  logic [N-1:0][CORES-1:0]   mask;
  logic [N-1:0]              victim_dirty;
  logic [N-1:0]              fill_done;
  logic [N-1:0]              wb_out;
  logic [N-1:0][2:0]         phase;
  logic [N-1:0]              dbk_pending;    // a data-bank command of the entry is still queued
  logic [N-1:0][5:0]         dbk_wait_mark;
  logic [N-1:0]              dbk_marked;     // the last command has entered its queue
  logic [N-1:0]              read_pending;   // the fill READ of the allocating pass is still queued
  logic [N-1:0][5:0]         read_wait_mark;
  logic [N-1:0]              rsp_pending;    // an answer of the entry is still queued
  logic [N-1:0][5:0]         rsp_wait_mark;
  logic [N-1:0]              rsp_marked;     // the answer has entered its queue

  assign entry_valid = valid;

  // PAYLOAD, WRITTEN ONCE BY THE ALLOCATING PASS
  // The gate enables decode W-stage registers only.
  logic [N-1:0] alloc_hit0;
  logic [N-1:0] alloc_hit1;

  for (genvar entry = 0; entry < N; entry++) begin : g_payload
    logic entry_clk;

    assign alloc_hit0[entry] = alloc_valid[0] & (alloc_id[0] == 6'(entry));
    assign alloc_hit1[entry] = alloc_valid[1] & (alloc_id[1] == 6'(entry));

    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_hit0[entry] | alloc_hit1[entry]),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    logic [SET_W-1:0]  set_q;
    logic [TAG_W-1:0]  tag_q;
    logic [TAG_W-1:0]  victim_tag_q;
    logic              victim_valid_q;
    logic [WAY_W-1:0]  way_q;
    logic [CORE_W-1:0] core_q;
    logic [TXN_W-1:0]  txn_q;
    logic [2:0]        rsp_op_q;
    logic              rd_core_q;
    logic              miss_q;
    alloc_t            source;

    assign source = alloc_hit0[entry] ? alloc[0] : alloc[1];

    // mask and victim state go to the control registers below
    logic unused_source_bits;
    assign unused_source_bits = ^{source.victim_dirty, source.mask};

    always_ff @(posedge entry_clk) begin
      set_q <= source.set;
      tag_q <= source.tag;
      victim_tag_q <= source.victim_tag;
      victim_valid_q <= source.victim_valid;
      way_q <= source.way;
      core_q <= source.core;
      txn_q <= source.txn;
      rsp_op_q <= source.rsp_op;
      rd_core_q <= source.rd_core;
      miss_q <= source.miss;
    end

    assign entry_set[entry] = set_q;
    assign entry_tag[entry] = tag_q;
    assign entry_victim_tag[entry] = victim_tag_q;
    assign entry_victim_valid[entry] = victim_valid_q;
    assign entry_way[entry] = way_q;
    assign entry_core[entry] = core_q;
    assign entry_txn[entry] = txn_q;
    assign entry_rsp_op[entry] = rsp_op_q;
    assign entry_rd_core[entry] = rd_core_q;
    assign entry_miss[entry] = miss_q;
  end

  // CAM
  // Evaluated in R against registered entries. An entry belongs to the bank of its set, so it
  // compares against that bank's pass only; an entry matches at most one line of a pass.
  logic [N-1:0] set_match;
  logic [N-1:0] line_match;
  logic [N-1:0] victim_match;

  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      logic [LINE_W-1:0] probe;
      probe = entry_set[entry][0] ? cam_line[1] : cam_line[0];
      set_match[entry] = valid[entry] & (entry_set[entry] == probe[8:0]);
      line_match[entry] = set_match[entry] & (entry_tag[entry] == probe[37:9]);
      victim_match[entry] = set_match[entry] & entry_victim_valid[entry] & (entry_victim_tag[entry] == probe[37:9]);
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_cam
    logic [N-1:0] own;

    always_comb begin
      for (int entry = 0; entry < N; entry++) begin
        own[entry] = (entry_set[entry][0] == 1'(bank));
      end
    end

    always_comb begin
      cam_id[bank] = 6'd0;
      cam_locks[bank] = 16'd0;
      for (int entry = 0; entry < N; entry++) begin
        cam_id[bank] = cam_id[bank] | ({6{own[entry] & (line_match[entry] | victim_match[entry])}} & 6'(entry));
        cam_locks[bank] = cam_locks[bank] | ({16{own[entry] & set_match[entry]}} & (16'd1 << entry_way[entry]));
      end
    end

    assign cam_lock_entries[bank] = own & set_match;

    assign cam_line_hit[bank] = |(own & line_match);
    assign cam_victim_hit[bank] = |(own & victim_match);
  end

  // FREE ENTRY CHOICE
  // A candidate offered to an L stage whose pass may take it is withheld next cycle, whether or not
  // that pass takes it. While a reservation holder waits for an entry, only holders may take one.
  // A last free entry goes to a bank whose holder waits, else to the bank whose pass reaches L next,
  // else by turns.
  logic [N-1:0] free_mask;
  logic [N-1:0] lowest_free;
  logic [N-1:0] highest_free;
  logic [5:0]   lowest_id;
  logic [5:0]   highest_id;
  logic         lowest_any;
  logic         single_free;
  logic         turn;
  logic [1:0]   l_may_take;
  logic [1:0]   prefer;

  assign l_may_take = l_busy & (l_holder | {2{~|resv_stalled}});
  assign prefer = (resv_stalled == 2'b11) ? {turn, ~turn} : resv_stalled;

  always_comb begin
    free_mask = ~valid & ~alloc_hit0 & ~alloc_hit1;
    for (int entry = 0; entry < N; entry++) begin
      if (l_may_take[0] & free_valid[0] & (free_id[0] == 6'(entry))) begin
        free_mask[entry] = 1'b0;
      end
      if (l_may_take[1] & free_valid[1] & (free_id[1] == 6'(entry))) begin
        free_mask[entry] = 1'b0;
      end
    end
  end

  always_comb begin
    logic seen_low;
    logic seen_high;
    seen_low = 1'b0;
    seen_high = 1'b0;
    lowest_id = 6'd0;
    highest_id = 6'd0;
    for (int entry = 0; entry < N; entry++) begin
      lowest_free[entry] = free_mask[entry] & ~seen_low;
      seen_low = seen_low | free_mask[entry];
      lowest_id = lowest_id | ({6{lowest_free[entry]}} & 6'(entry));
    end
    for (int entry = N - 1; entry >= 0; entry--) begin
      highest_free[entry] = free_mask[entry] & ~seen_high;
      seen_high = seen_high | free_mask[entry];
      highest_id = highest_id | ({6{highest_free[entry]}} & 6'(entry));
    end
    lowest_any = seen_low;
  end

  assign single_free = (lowest_free == highest_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 2'b00;
      free_id <= '0;
      turn <= 1'b0;
    end
    else begin
      turn <= ~turn;
      free_valid[0] <= lowest_any & (~single_free | prefer[0] | (~prefer[1] & ((r_read == 2'b01) | ((r_read != 2'b10) & ~turn))));
      free_valid[1] <= lowest_any & (~single_free | prefer[1] | (~prefer[0] & ((r_read == 2'b10) | ((r_read != 2'b01) & turn))));
      free_id[0] <= lowest_id;
      free_id[1] <= highest_id;
    end
  end

  assign free_any = ~&valid;

  // ACK
  logic [5:0]        ack_entry;
  logic [4:0]        ack_core;
  logic              ack_dirty;
  logic [N-1:0]      ack_select;
  logic              ack_match;
  logic [DBK_W-1:0]  ack_command;
  logic              ack_uses_dbk;

  assign ack_entry = ack_data[11:6];
  assign ack_core = ack_data[5:1];
  assign ack_dirty = ack_data[0];

  always_comb begin
    ack_match = 1'b0;
    ack_command = '0;
    for (int entry = 0; entry < N; entry++) begin
      ack_select[entry] = (ack_entry == 6'(entry));
      ack_match = ack_match | (ack_select[entry] & valid[entry] & mask[entry][ack_core]);
      ack_command = ack_command | ({DBK_W{ack_select[entry]}} & {DBK_WR_CORE, entry_set[entry][0], entry_set[entry][8:1], entry_way[entry], ack_core, 3'd0});
    end
  end

  assign ack_uses_dbk = ack_match & ack_dirty;
  assign ack_take = ack_valid & (~ack_uses_dbk | dbk_room);
  assign ev_strayack = ack_take & ~ack_match;
  assign strayack_data = ack_data;

  // COMPLETION
  logic [5:0]   cpl_entry;
  logic [1:0]   cpl_op;
  logic [N-1:0] cpl_select;
  logic         cpl_match;

  assign cpl_op = cpl_data[15:14];
  assign cpl_entry = cpl_data[13:8];

  always_comb begin
    cpl_match = 1'b0;
    for (int entry = 0; entry < N; entry++) begin
      cpl_select[entry] = (cpl_entry == 6'(entry)) & valid[entry];
      if (cpl_op == CPL_FILL_DONE) begin
        cpl_match = cpl_match | (cpl_select[entry] & entry_miss[entry] & ~fill_done[entry]);
      end
      if (cpl_op == CPL_WB_DONE) begin
        cpl_match = cpl_match | (cpl_select[entry] & wb_out[entry]);
      end
    end
  end

  assign cpl_take = cpl_valid;
  assign ev_straycpl = cpl_valid & ~cpl_match;
  assign straycpl_data = cpl_data;

  // SEND CHOICE
  logic [N-1:0] want_dbk;
  logic [N-1:0] want_rsp;
  logic [N-1:0] want_mem;
  logic [N-1:0] grant_dbk;
  logic [N-1:0] grant_rsp;
  logic [N-1:0] grant_mem;
  logic         granted_dbk;
  logic         granted_rsp;
  logic         granted_mem;

  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      want_dbk[entry] = valid[entry] & (((phase[entry] == PH_RDMEM) & ~read_pending[entry]) | ((phase[entry] == PH_DBK) & (~entry_miss[entry] | fill_done[entry])));
      want_rsp[entry] = valid[entry] & (phase[entry] == PH_GNT);
      want_mem[entry] = valid[entry] & (phase[entry] == PH_WRITE);
    end
  end

  dir_rr_arb #(.N(N)) u_dbk_arb (
    .clk     (clk),
    .rst     (rst),
    .request (want_dbk),
    .enable  (dbk_room & ~(ack_valid & ack_dirty)),
    .grant   (grant_dbk),
    .granted (granted_dbk)
  );

  dir_rr_arb #(.N(N)) u_rsp_arb (
    .clk     (clk),
    .rst     (rst),
    .request (want_rsp),
    .enable  (rsp_room),
    .grant   (grant_rsp),
    .granted (granted_rsp)
  );

  dir_rr_arb #(.N(N)) u_mem_arb (
    .clk     (clk),
    .rst     (rst),
    .request (want_mem),
    .enable  (mem_room),
    .grant   (grant_mem),
    .granted (granted_mem)
  );

  // MESSAGES OF THE GRANTED ENTRIES
  logic [5:0]       dbk_owner;        // entry of the command in the output register
  logic [5:0]       rsp_owner;
  logic             ack_command_go;
  logic [DBK_W-1:0] entry_command;
  logic             entry_rdmem;
  logic [5:0]       entry_command_id;
  logic [RSP_W-1:0] answer;
  logic             answer_hold;
  logic [5:0]       answer_mark;
  logic [5:0]       answer_id;
  logic [MEM_W-1:0] write_request;

  always_comb begin
    entry_command = '0;
    entry_rdmem = 1'b0;
    entry_command_id = 6'd0;
    answer = '0;
    answer_hold = 1'b0;
    answer_mark = 6'd0;
    answer_id = 6'd0;
    write_request = '0;
    for (int entry = 0; entry < N; entry++) begin
      logic [2:0] command_op;
      if (phase[entry] == PH_RDMEM) begin
        command_op = DBK_RD_MEM;
      end
      else if (entry_miss[entry]) begin
        command_op = DBK_FILL;
      end
      else begin
        command_op = DBK_RD_CORE;
      end
      entry_command = entry_command | ({DBK_W{grant_dbk[entry]}} & {command_op, entry_set[entry][0], entry_set[entry][8:1], entry_way[entry], entry_core[entry], 3'd0});
      entry_rdmem = entry_rdmem | (grant_dbk[entry] & (phase[entry] == PH_RDMEM));
      entry_command_id = entry_command_id | ({6{grant_dbk[entry]}} & 6'(entry));
      answer_id = answer_id | ({6{grant_rsp[entry]}} & 6'(entry));
      answer_hold = answer_hold | (grant_rsp[entry] & dbk_pending[entry] & (dbk_sent_count != dbk_wait_mark[entry]));
      answer_mark = answer_mark | ({6{grant_rsp[entry]}} & dbk_wait_mark[entry]);
      answer = answer | ({RSP_W{grant_rsp[entry]}} & {entry_rsp_op[entry], entry_core[entry], entry_txn[entry], entry_tag[entry][14:0], entry_set[entry]});
      write_request = write_request | ({MEM_W{grant_mem[entry]}} & {MEM_WRITE, entry_victim_tag[entry], entry_set[entry], 6'(entry), entry_core[entry], entry_way[entry], entry_set[entry][0]});
    end
  end

  // A command of the answering entry that enters its queue this cycle sets the mark instead.
  logic       answer_after_push;
  logic       answer_hold_final;
  logic [5:0] answer_mark_final;

  assign answer_after_push = dbk_valid & (dbk_owner == answer_id);
  assign answer_hold_final = answer_after_push | answer_hold;
  assign answer_mark_final = answer_after_push ? dbk_mark : answer_mark;

  // OUTPUT REGISTERS
  // The chosen messages enter the egress queues a cycle later; the rooms count them.
  assign ack_command_go = ack_take & ack_uses_dbk;

  always_ff @(posedge clk) begin
    if (rst) begin
      dbk_valid <= 1'b0;
      rsp_valid <= 1'b0;
      mem_valid <= 1'b0;
    end
    else begin
      dbk_valid <= ack_command_go | granted_dbk;
      rsp_valid <= granted_rsp;
      mem_valid <= granted_mem;
    end
  end

  logic dbk_clk;
  logic rsp_clk;
  logic mem_clk;

  dir_clock_gate u_dbk_gate (
    .clk         (clk),
    .enable      (ack_command_go | granted_dbk),
    .test_enable (test_mode),
    .gclk        (dbk_clk)
  );

  dir_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (granted_rsp),
    .test_enable (test_mode),
    .gclk        (rsp_clk)
  );

  dir_clock_gate u_mem_gate (
    .clk         (clk),
    .enable      (granted_mem),
    .test_enable (test_mode),
    .gclk        (mem_clk)
  );

  always_ff @(posedge dbk_clk) begin
    dbk_data <= ack_command_go ? ack_command : entry_command;
    dbk_tag <= {entry_rdmem & ~ack_command_go, entry_command_id};
    dbk_owner <= ack_command_go ? ack_entry : entry_command_id;
  end

  always_ff @(posedge rsp_clk) begin
    rsp_data <= answer;
    rsp_hold <= answer_hold_final;
    rsp_mark <= answer_mark_final;
    rsp_owner <= answer_id;
  end

  always_ff @(posedge mem_clk) begin
    mem_data <= write_request;
  end

  assign ev_wrback = granted_mem;

  // ENTRY CONTROL
  // An entry's control registers are clocked while it is valid, and when it is allocated or reset. Its
  // ack mask is clocked only when it is allocated, reset or acked.
  for (genvar entry = 0; entry < N; entry++) begin : g_control
    logic             allocated;
    logic             acked;
    logic             control_clk;
    logic             ack_clk;
    logic             valid_q;
    logic [2:0]       phase_q;
    logic [CORES-1:0] mask_q;
    logic             victim_dirty_q;
    logic             fill_done_q;
    logic             wb_out_q;
    logic             dbk_pending_q;
    logic [5:0]       dbk_wait_mark_q;
    logic             dbk_marked_q;
    logic             read_pending_q;
    logic [5:0]       read_wait_mark_q;
    logic             rsp_pending_q;
    logic [5:0]       rsp_wait_mark_q;
    logic             rsp_marked_q;

    assign allocated = alloc_hit0[entry] | alloc_hit1[entry];
    assign acked = valid[entry] & ack_take & ack_match & ack_select[entry];

    dir_clock_gate u_control_gate (
      .clk         (clk),
      .enable      (rst | allocated | valid[entry]),
      .test_enable (test_mode),
      .gclk        (control_clk)
    );

    dir_clock_gate u_ack_gate (
      .clk         (clk),
      .enable      (rst | allocated | acked),
      .test_enable (test_mode),
      .gclk        (ack_clk)
    );

    always_ff @(posedge ack_clk) begin
      if (rst) begin
        mask_q <= '0;
        victim_dirty_q <= 1'b0;
      end
      else if (allocated) begin
        mask_q <= alloc_hit0[entry] ? alloc[0].mask : alloc[1].mask;
        victim_dirty_q <= alloc_hit0[entry] ? alloc[0].victim_dirty : alloc[1].victim_dirty;
      end
      else begin
        mask_q[ack_core] <= 1'b0;
        if (ack_dirty) begin
          victim_dirty_q <= 1'b1;
        end
      end
    end

    always_ff @(posedge control_clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        phase_q <= PH_ACKS;
        fill_done_q <= 1'b0;
        wb_out_q <= 1'b0;
        dbk_pending_q <= 1'b0;
        dbk_wait_mark_q <= '0;
        dbk_marked_q <= 1'b0;
        rsp_pending_q <= 1'b0;
        rsp_wait_mark_q <= '0;
        rsp_marked_q <= 1'b0;
        read_pending_q <= 1'b0;
        read_wait_mark_q <= '0;
      end
      else if (allocated) begin
        valid_q <= 1'b1;
        phase_q <= PH_ACKS;
        fill_done_q <= 1'b0;
        wb_out_q <= 1'b0;
        dbk_pending_q <= 1'b0;
        rsp_pending_q <= 1'b0;
        read_pending_q <= alloc_hit0[entry] ? alloc[0].miss : alloc[1].miss;
        read_wait_mark_q <= alloc_hit0[entry] ? mem_bank_mark[0] : mem_bank_mark[1];
      end
      else begin
        // data-bank commands leave in order, so the last one queued marks the drain
        if (dbk_pending[entry] & dbk_marked[entry] & (dbk_sent_count == dbk_wait_mark[entry])) begin
          dbk_pending_q <= 1'b0;
        end
        if ((ack_command_go & ack_select[entry]) | grant_dbk[entry]) begin
          dbk_pending_q <= 1'b1;
          dbk_marked_q <= 1'b0;
        end
        if (dbk_valid & (dbk_owner == 6'(entry))) begin
          dbk_marked_q <= 1'b1;
          dbk_wait_mark_q <= dbk_mark;
        end

        // the writeback follows the fill READ on the links
        if (read_pending[entry] & (mem_sent_count == read_wait_mark[entry])) begin
          read_pending_q <= 1'b0;
        end

        // the entry retires once its answers are on the link too
        if (rsp_pending[entry] & rsp_marked[entry] & (rsp_sent_count == rsp_wait_mark[entry])) begin
          rsp_pending_q <= 1'b0;
        end
        if (grant_rsp[entry]) begin
          rsp_pending_q <= 1'b1;
          rsp_marked_q <= 1'b0;
        end
        if (rsp_valid & (rsp_owner == 6'(entry))) begin
          rsp_marked_q <= 1'b1;
          rsp_wait_mark_q <= rsp_mark_in;
        end

        // completions
        if (cpl_valid & cpl_match & cpl_select[entry]) begin
          if (cpl_op == CPL_FILL_DONE) begin
            fill_done_q <= 1'b1;
          end
          else begin
            wb_out_q <= 1'b0;
          end
        end

        // steps
        case (phase[entry])
          PH_ACKS: begin
            if (mask[entry] == '0) begin
              if (entry_miss[entry]) begin
                phase_q <= victim_dirty[entry] ? PH_RDMEM : PH_DBK;
              end
              else begin
                phase_q <= entry_rd_core[entry] ? PH_DBK : PH_GNT;
              end
            end
          end
          PH_RDMEM: begin
            if (grant_dbk[entry]) begin
              phase_q <= PH_RDMEM_Q;
            end
          end
          PH_RDMEM_Q: begin
            if (rdmem_sent & (rdmem_sent_id == 6'(entry))) begin
              phase_q <= PH_WRITE;
            end
          end
          PH_WRITE: begin
            if (grant_mem[entry]) begin
              phase_q <= PH_WRITE_Q;
              wb_out_q <= 1'b1;
            end
          end
          PH_WRITE_Q: begin
            if (write_sent & (write_sent_id == 6'(entry))) begin
              phase_q <= PH_DBK;
            end
          end
          PH_DBK: begin
            if (grant_dbk[entry]) begin
              phase_q <= PH_GNT;
            end
          end
          PH_GNT: begin
            if (grant_rsp[entry]) begin
              phase_q <= PH_DRAIN;
            end
          end
          default: begin
            if (~wb_out[entry] & ~dbk_pending[entry] & ~rsp_pending[entry]) begin
              valid_q <= 1'b0;
            end
          end
        endcase
      end
    end

    assign valid[entry] = valid_q;
    assign phase[entry] = phase_q;
    assign mask[entry] = mask_q;
    assign victim_dirty[entry] = victim_dirty_q;
    assign fill_done[entry] = fill_done_q;
    assign wb_out[entry] = wb_out_q;
    assign dbk_pending[entry] = dbk_pending_q;
    assign dbk_wait_mark[entry] = dbk_wait_mark_q;
    assign dbk_marked[entry] = dbk_marked_q;
    assign read_pending[entry] = read_pending_q;
    assign read_wait_mark[entry] = read_wait_mark_q;
    assign rsp_pending[entry] = rsp_pending_q;
    assign rsp_wait_mark[entry] = rsp_wait_mark_q;
    assign rsp_marked[entry] = rsp_marked_q;
  end

  // USAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      used <= 6'd0;
    end
    else begin
      logic [6:0] count;
      count = 7'd0;
      for (int entry = 0; entry < N; entry++) begin
        count = count + 7'(valid[entry]);
      end
      used <= count[5:0];
    end
  end

endmodule
