// One bank pipeline: read, lookup and decision, write-back and messages of a pass.
module dir_bank
  import dir_pkg::*;
#(
  parameter int TRK_ENTRIES = 32
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,
  output logic              walk_done,

  // A STAGE
  input  logic              a_valid,
  input  req_t              a_req,
  input  logic [POOL_W-1:0] a_src,
  input  logic [3:0]        a_stamp,         // cycle of the arrival in the pin register, modulo 16
  output logic              a_ready,
  output logic [1:0]        passes_rsp,      // passes in R and L, and a pass in W with an answer
  output logic [1:0]        passes_dbk,      // passes in R and L, and a pass in W with a data-bank command

  // R STAGE CAM
  output logic [LINE_W-1:0] cam_line,
  input  logic              cam_line_hit,
  input  logic              cam_victim_hit,
  input  logic [5:0]        cam_id,
  input  logic [15:0]       cam_locks,
  input  logic [TRK_ENTRIES-1:0] cam_lock_entries,

  // L STAGE INPUTS
  output logic              l_busy,
  output logic              r_next,          // the pass in R reads this cycle
  input  logic              free_valid,
  input  logic [5:0]        free_id,
  input  logic              mem_room,
  input  logic              inv_room,
  input  logic              wback_room,      // room for a WB_ACK that waits for its WR_CORE
  output logic              l_writeback,     // the pass in L is a writeback

  // SET RESERVATION
  input  logic [TRK_ENTRIES-1:0] trk_valid,
  input  logic              other_stalled,   // the other bank's reservation is stalled
  input  logic [POOL_W-1:0] other_holder,
  output logic              resv_valid,
  output logic [POOL_W-1:0] resv_holder,
  output logic              resv_freed,      // an entry that locked the reserved set has been seen invalid
  output logic              resv_stalled,    // the holder waits for an entry or egress room
  output logic              l_holder,        // the pass in L holds the reservation
  output logic [POOL_W-1:0] l_src,
  input  logic              older_held,      // an older request of the bank waits on its reservation

  // W STAGE TO THE TRACKER
  output logic              alloc_valid,
  output logic [5:0]        alloc_id,
  output alloc_t            alloc,

  // W STAGE TO THE POOL
  output logic              fin_valid,
  output logic [POOL_W-1:0] fin_src,
  output logic              fin_wait,
  output logic [2:0]        fin_cause,
  output logic [5:0]        fin_cause_id,

  // W STAGE MESSAGES
  output logic              rsp_valid,
  output logic [RSP_W-1:0]  rsp_data,
  output logic [3:0]        rsp_stamp,
  output logic              rsp_hold,        // the answer follows the WR_CORE of the same pass
  output logic              dbk_valid,
  output logic [DBK_W-1:0]  dbk_data,
  output logic              mem_valid,
  output logic [MEM_W-1:0]  mem_data,
  output logic              inv_valid,
  output logic [INV_W-1:0]  inv_data,

  // REGISTERS AND EVENTS
  input  logic              parity_en,
  input  logic              inj_apply,       // this pass sees the injected parity flip
  input  logic [3:0]        inj_way,
  output logic              w_busy,
  output logic              ev_req,
  output logic              ev_hit,
  output logic              ev_miss,
  output logic              ev_backinv,
  output logic              ev_parity,
  output logic [7:0]        parity_row,
  output logic [3:0]        parity_way,
  output logic              ev_badop,
  output logic [3:0]        badop_op,
  output logic [4:0]        badop_core
);

  // RESET WALK
  logic       walking;
  logic [7:0] walk_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b1;
      walk_row <= 8'd0;
    end
    else if (walking) begin
      walk_row <= walk_row + 8'd1;
      if (walk_row == 8'hFF) begin
        walking <= 1'b0;
      end
    end
  end

  assign walk_done = ~walking;

  // PIPELINE REGISTERS
  logic              r_valid;
  req_t              r_req;
  logic [POOL_W-1:0] r_src;
  logic [3:0]        r_stamp;

  logic              l_valid;
  req_t              l_req;
  logic [3:0]        l_stamp;
  logic              l_cam_line;
  logic              l_cam_victim;
  logic [5:0]        l_cam_id;
  logic [15:0]       l_locks;
  logic [TRK_ENTRIES-1:0] l_lock_entries;

  logic              w_valid;
  req_t              w_req;
  logic [POOL_W-1:0] w_src;
  logic [3:0]        w_stamp;
  logic              w_wait;
  logic [2:0]        w_cause;
  logic [5:0]        w_cause_id;
  logic              w_write;
  logic [3:0]        w_way;
  logic [1:0]        w_state;
  logic [1:0]        w_cv_mode;
  logic [14:0]       w_tree;
  logic              w_lru;
  logic              w_rsp;
  logic [2:0]        w_rsp_op;
  logic              w_dbk;
  logic [2:0]        w_dbk_op;
  logic              w_fill;
  logic              w_inv;
  logic [3:0]        w_inv_op;
  logic              w_back;
  logic              w_alloc;
  logic [5:0]        w_alloc_id;
  logic              w_miss;
  logic [2:0]        w_later_op;
  logic              w_later_rd_core;
  logic              w_hit;
  logic              w_badop;

  // R STAGE
  // A pass waits in R while W writes, or while the pass in L reads the same row.
  logic r_hold;
  logic r_read;

  assign r_hold = w_write | (l_valid & (l_req.line[8:1] == r_req.line[8:1]));
  assign r_read = r_valid & ~r_hold;
  assign a_ready = walk_done & (~r_valid | r_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end
    else begin
      r_valid <= (a_valid & a_ready) | (r_valid & ~r_read);
    end
  end

  logic r_clk;

  dir_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (a_valid & a_ready),
    .test_enable (test_mode),
    .gclk        (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_req <= a_req;
    r_src <= a_src;
    r_stamp <= a_stamp;
  end

  assign cam_line = r_req.line;

  // R TO L
  always_ff @(posedge clk) begin
    if (rst) begin
      l_valid <= 1'b0;
    end
    else begin
      l_valid <= r_read;
    end
  end

  logic l_clk;

  dir_clock_gate u_l_gate (
    .clk         (clk),
    .enable      (r_read),
    .test_enable (test_mode),
    .gclk        (l_clk)
  );

  always_ff @(posedge l_clk) begin
    l_req <= r_req;
    l_src <= r_src;
    l_stamp <= r_stamp;
    l_cam_line <= cam_line_hit;
    l_cam_victim <= cam_victim_hit;
    l_cam_id <= cam_id;
    l_locks <= cam_locks;
    l_lock_entries <= cam_lock_entries;
  end

  assign l_busy = l_valid;
  assign r_next = r_read;

  // MACRO ACCESS
  logic [3:0]   group_ce;
  logic [3:0]   group_we;
  logic [7:0]   macro_row;
  logic [7:0]   w_row;

  assign w_row = w_req.line[8:1];
  assign macro_row = walking ? walk_row : (w_write ? w_row : r_req.line[8:1]);

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_we[group] = walking | (w_write & (w_way[3:2] == 2'(group)));
      group_ce[group] = group_we[group] | r_read;
    end
  end

  // WAY GROUPS
  logic [15:0]      way_valid;
  logic [15:0]      way_hit;
  logic [15:0]      cv_nonempty;
  logic [3:0][1:0]  group_hit_state;
  logic [3:0]       group_has_core;
  logic [3:0]       group_others;
  logic [3:0][127:0] tag_words;
  logic [3:0][127:0] cv_words;
  logic [30:0]      new_entry;
  logic [31:0]      new_cv;

  for (genvar group = 0; group < 4; group++) begin : g_group
    dir_way_group u_group (
      .clk          (clk),
      .test_mode    (test_mode),
      .ce           (group_ce[group]),
      .we           (group_we[group]),
      .addr         (macro_row),
      .write_zero   (walking),
      .l_valid      (l_valid),
      .l_tag        (l_req.line[37:9]),
      .l_core       (l_req.core),
      .way_valid    (way_valid[group*4 +: 4]),
      .way_hit      (way_hit[group*4 +: 4]),
      .hit_state    (group_hit_state[group]),
      .hit_has_core (group_has_core[group]),
      .hit_others   (group_others[group]),
      .cv_nonempty  (cv_nonempty[group*4 +: 4]),
      .w_tag_word   (tag_words[group]),
      .w_cv_word    (cv_words[group]),
      .w_way        (w_way[1:0]),
      .w_new_entry  (new_entry),
      .w_new_cv     (new_cv)
    );
  end

  // LRU MACRO
  logic [63:0] lru_rdata;
  logic [63:0] lru_wdata;
  logic [63:0] lru_wmask;
  logic [6:0]  lru_waddr;
  logic        lru_wen;
  logic [14:0] updated_tree;

  assign lru_wen = walking | (w_lru & w_valid);
  assign lru_waddr = walking ? walk_row[7:1] : w_row[7:1];

  always_comb begin
    if (walking) begin
      lru_wdata = '0;
      lru_wmask = '1;
    end
    else if (w_req.line[1]) begin
      lru_wdata = {17'd0, updated_tree, 32'd0};
      lru_wmask = {32'hFFFF_FFFF, 32'd0};
    end
    else begin
      lru_wdata = {32'd0, 17'd0, updated_tree};
      lru_wmask = {32'd0, 32'hFFFF_FFFF};
    end
  end

  dir_rf_128x64 u_lru (
    .clk   (clk),
    .ren   (r_read),
    .raddr (r_req.line[8:2]),
    .rdata (lru_rdata),
    .wen   (lru_wen),
    .waddr (lru_waddr),
    .wdata (lru_wdata),
    .wmask (lru_wmask)
  );

  // L STAGE LOOKUP
  logic        hit;
  logic [3:0]  hit_way;
  logic [1:0]  hit_state;
  logic        hit_has_core;
  logic        hit_others;
  logic [14:0] lru_tree;
  logic [15:0] victim_onehot;
  logic [3:0]  victim_way;
  logic        victim_found;
  logic        victim_cv_nonempty;

  assign hit = |way_hit;
  assign hit_state = group_hit_state[0] | group_hit_state[1] | group_hit_state[2] | group_hit_state[3];
  assign hit_has_core = |group_has_core;
  assign hit_others = |group_others;

  always_comb begin
    hit_way = 4'd0;
    for (int way = 0; way < 16; way++) begin
      hit_way = hit_way | ({4{way_hit[way]}} & 4'(way));
    end
  end

  assign lru_tree = l_req.line[1] ? lru_rdata[46:32] : lru_rdata[14:0];

  // The rest of each half is written as zeros and never read.
  logic unused_lru_bits;
  assign unused_lru_bits = ^{lru_rdata[63:47], lru_rdata[31:15]};

  dir_plru u_plru (
    .tree          (lru_tree),
    .valid         (way_valid),
    .locked        (l_locks),
    .victim_onehot (victim_onehot),
    .victim_way    (victim_way),
    .victim_found  (victim_found),
    .update_tree   (w_tree),
    .update_way    (w_way),
    .updated_tree  (updated_tree)
  );

  assign victim_cv_nonempty = |(victim_onehot & cv_nonempty);

  // L STAGE DECISION
  logic op_rd_s;
  logic op_rd_x;
  logic op_upg;
  logic op_wb;
  logic op_evc;
  logic op_read;
  logic op_bad;

  assign op_rd_s = (l_req.op == OP_RD_S);
  assign op_rd_x = (l_req.op == OP_RD_X);
  assign op_upg = (l_req.op == OP_UPG);
  assign op_wb = (l_req.op == OP_WB);
  assign op_evc = (l_req.op == OP_EVC);
  assign op_read = op_rd_s | op_rd_x | op_upg;
  assign op_bad = ~(op_read | op_wb | op_evc);
  assign l_writeback = l_valid & op_wb;

  logic       d_wait;
  logic [2:0] d_cause;
  logic [5:0] d_cause_id;
  logic       d_write;
  logic [3:0] d_way;
  logic [1:0] d_state;
  logic [1:0] d_cv_mode;
  logic       d_lru;
  logic       d_rsp;
  logic [2:0] d_rsp_op;
  logic       d_dbk;
  logic [2:0] d_dbk_op;
  logic       d_fill;
  logic       d_inv;
  logic [3:0] d_inv_op;
  logic       d_back;
  logic       d_alloc;
  logic       d_miss;
  logic [2:0] d_later_op;
  logic       d_later_rd_core;
  logic       need_entry;
  logic       need_mem;
  logic       need_inv;
  logic       line_blocked;
  logic       owner_is_core;
  logic       upgrade_holder;
  logic       need_wback;

  // Every opcode waits for an entry that holds its line or victim line, writebacks included.
  assign line_blocked = l_cam_line | l_cam_victim;
  assign owner_is_core = (hit_state == ST_E) & hit_has_core;
  assign upgrade_holder = op_upg & hit_has_core;

  // A writeback that writes sends its WB_ACK after its WR_CORE, and that WB_ACK needs a place in the
  // response link's WB_ACK queue, so that the later responses of the bank do not wait behind it.
  assign need_wback = op_wb & hit & owner_is_core;

  always_comb begin
    d_write = 1'b0;
    d_way = hit_way;
    d_state = hit_state;
    d_cv_mode = CV_ADD_R;
    d_lru = 1'b0;
    d_rsp = 1'b0;
    d_rsp_op = RSP_WB_ACK;
    d_dbk = 1'b0;
    d_dbk_op = DBK_RD_CORE;
    d_fill = 1'b0;
    d_inv = 1'b0;
    d_inv_op = INV_INV;
    d_back = 1'b0;
    d_alloc = 1'b0;
    d_miss = 1'b0;
    d_later_op = RSP_GNT_S;
    d_later_rd_core = 1'b0;
    need_entry = 1'b0;
    need_mem = 1'b0;
    need_inv = 1'b0;

    if (op_read & hit) begin
      d_write = 1'b1;
      d_lru = 1'b1;
      if (op_rd_s) begin
        if ((hit_state == ST_E) & hit_others) begin
          d_state = ST_M;
          d_cv_mode = CV_ADD_R;
          d_inv = 1'b1;
          d_inv_op = INV_DOWN;
          d_alloc = 1'b1;
          d_later_op = RSP_GNT_S;
          d_later_rd_core = 1'b1;
          need_entry = 1'b1;
          need_inv = 1'b1;
        end
        else begin
          d_state = (hit_state == ST_E) ? ST_M : hit_state;
          d_cv_mode = (hit_state == ST_E) ? CV_ONLY_R : CV_ADD_R;
          d_rsp = 1'b1;
          d_rsp_op = RSP_GNT_S;
          d_dbk = 1'b1;
          d_dbk_op = DBK_RD_CORE;
        end
      end
      else begin
        d_state = ST_E;
        d_cv_mode = CV_ONLY_R;
        if (hit_others) begin
          d_inv = 1'b1;
          d_inv_op = INV_INV;
          d_alloc = 1'b1;
          d_later_op = upgrade_holder ? RSP_GNT_UPG : RSP_GNT_M;
          d_later_rd_core = ~upgrade_holder;
          need_entry = 1'b1;
          need_inv = 1'b1;
        end
        else begin
          d_rsp = 1'b1;
          d_rsp_op = upgrade_holder ? RSP_GNT_UPG : RSP_GNT_M;
          d_dbk = ~upgrade_holder;
          d_dbk_op = DBK_RD_CORE;
        end
      end
    end
    else if (op_read) begin
      d_write = 1'b1;
      d_lru = 1'b1;
      d_way = victim_way;
      d_state = op_rd_s ? ST_S : ST_E;
      d_cv_mode = CV_ONLY_R;
      d_fill = 1'b1;
      d_inv = victim_cv_nonempty;
      d_inv_op = INV_INV;
      d_back = 1'b1;
      d_alloc = 1'b1;
      d_miss = 1'b1;
      d_later_op = op_rd_s ? RSP_GNT_S : RSP_GNT_M;
      need_entry = 1'b1;
      need_mem = 1'b1;
      need_inv = victim_cv_nonempty;
    end
    else if (op_wb | op_evc) begin
      d_rsp = 1'b1;
      d_rsp_op = RSP_WB_ACK;
      if (hit) begin
        d_write = 1'b1;
        d_state = owner_is_core ? ST_M : hit_state;
        d_cv_mode = owner_is_core ? CV_EMPTY : CV_DEL_R;
        d_dbk = op_wb & owner_is_core;
        d_dbk_op = DBK_WR_CORE;
      end
    end
  end

  // SET RESERVATION CHECKS
  // These come from registers only, so they are ready long before the macro read data.
  logic [7:0]             resv_row;
  logic [TRK_ENTRIES-1:0] resv_entries;
  logic       all_locked;
  logic       resv_same_set;
  logic       own_if_entry;
  logic       own_if_locked;
  logic       other_if_entry;

  assign all_locked = op_read & ~hit & ~victim_found;
  assign l_holder = resv_valid & (resv_holder == l_src);
  assign resv_same_set = resv_valid & (resv_row == l_req.line[8:1]);
  assign own_if_entry = ~l_holder & (resv_same_set | resv_stalled);
  assign own_if_locked = ~l_holder & (resv_valid | older_held);
  assign other_if_entry = ~l_holder & other_stalled;

  // Wait causes, first match wins
  always_comb begin
    d_wait = 1'b1;
    d_cause = WAIT_ENTRY;
    d_cause_id = l_cam_id;
    if (op_bad) begin
      d_wait = 1'b0;
      d_cause = WAIT_NONE;
    end
    else if (line_blocked) begin
      d_cause = WAIT_ENTRY;
      d_cause_id = l_cam_id;
    end
    else if ((need_entry & own_if_entry) | (all_locked & own_if_locked)) begin
      d_cause = WAIT_RESV;
      d_cause_id = {l_req.line[0], resv_holder};
    end
    else if (need_entry & other_if_entry) begin
      d_cause = WAIT_RESV;
      d_cause_id = {~l_req.line[0], other_holder};
    end
    else if (all_locked) begin
      d_cause = WAIT_LOCKS;
      d_cause_id = '0;
    end
    else if (need_entry & ~free_valid) begin
      d_cause = WAIT_FULL;
    end
    else if (need_mem & ~mem_room) begin
      d_cause = WAIT_MEM;
    end
    else if (need_inv & ~inv_room) begin
      d_cause = WAIT_INV;
    end
    else if (need_wback & ~wback_room) begin
      d_cause = WAIT_WBACK;
    end
    else begin
      d_wait = 1'b0;
      d_cause = WAIT_NONE;
    end
  end

  // SET RESERVATION
  // Taken, stalled and released at the end of L, so the next pass in L already sees the change.
  always_ff @(posedge clk) begin
    if (rst) begin
      resv_valid <= 1'b0;
      resv_stalled <= 1'b0;
      resv_freed <= 1'b0;
    end
    else if (l_valid & (d_cause == WAIT_LOCKS)) begin
      resv_valid <= 1'b1;
      resv_stalled <= 1'b0;
      resv_freed <= 1'b0;
    end
    else if (l_valid & l_holder & ~d_wait) begin
      resv_valid <= 1'b0;
      resv_stalled <= 1'b0;
    end
    else begin
      if (l_valid & l_holder & ((d_cause == WAIT_FULL) | (d_cause == WAIT_MEM) | (d_cause == WAIT_INV))) begin
        resv_stalled <= 1'b1;
      end
      resv_freed <= resv_freed | (|(resv_entries & ~trk_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (l_valid & (d_cause == WAIT_LOCKS)) begin
      resv_row <= l_req.line[8:1];
      resv_holder <= l_src;
      resv_entries <= l_lock_entries;
    end
  end

  // L TO W
  logic proceed;

  assign proceed = l_valid & ~d_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
      w_write <= 1'b0;
      w_lru <= 1'b0;
      w_rsp <= 1'b0;
      w_dbk <= 1'b0;
      w_fill <= 1'b0;
      w_inv <= 1'b0;
      w_alloc <= 1'b0;
    end
    else begin
      w_valid <= l_valid;
      w_write <= proceed & d_write;
      w_lru <= proceed & d_lru;
      w_rsp <= proceed & d_rsp;
      w_dbk <= proceed & d_dbk;
      w_fill <= proceed & d_fill;
      w_inv <= proceed & d_inv;
      w_alloc <= proceed & d_alloc;
    end
  end

  logic w_clk;

  dir_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (l_valid),
    .test_enable (test_mode),
    .gclk        (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_req <= l_req;
    w_src <= l_src;
    w_stamp <= l_stamp;
    w_wait <= d_wait;
    w_cause <= d_cause;
    w_cause_id <= d_cause_id;
    w_way <= d_way;
    w_state <= d_state;
    w_cv_mode <= d_cv_mode;
    w_tree <= lru_tree;
    w_rsp_op <= d_rsp_op;
    w_dbk_op <= d_dbk_op;
    w_inv_op <= d_inv_op;
    w_back <= d_back;
    w_alloc_id <= free_id;
    w_miss <= d_miss;
    w_later_op <= d_later_op;
    w_later_rd_core <= d_later_rd_core;
    w_hit <= op_read & hit;
    w_badop <= op_bad;
  end

  // A pass in W without a message of a kind gives its reservation back
  assign passes_rsp = 2'(r_valid) + 2'(l_valid) + 2'(w_rsp);
  assign passes_dbk = 2'(r_valid) + 2'(l_valid) + 2'(w_dbk);
  assign w_busy = w_valid;

  // W STAGE OLD WORDS OF THE TARGET WAY
  logic [31:0] old_entry;
  logic [31:0] old_cv;
  logic [31:0] core_onehot;

  always_comb begin
    old_entry = tag_words[w_way[3:2]][w_way[1:0]*32 +: 32];
    old_cv = cv_words[w_way[3:2]][w_way[1:0]*32 +: 32];
  end

  assign core_onehot = 32'd1 << w_req.core;

  // W STAGE NEW WORDS
  always_comb begin
    case (w_cv_mode)
      CV_ONLY_R: new_cv = core_onehot;
      CV_ADD_R:  new_cv = old_cv | core_onehot;
      CV_DEL_R:  new_cv = old_cv & ~core_onehot;
      default:   new_cv = 32'd0;
    endcase
  end

  assign new_entry = {w_state, w_req.line[37:9]};

  logic unused_old_parity;
  assign unused_old_parity = old_entry[31];

  // W STAGE MESSAGES
  logic [31:0]       inv_mask;
  logic [LINE_W-1:0] inv_line;

  assign inv_mask = w_back ? old_cv : (old_cv & ~core_onehot);
  assign inv_line = w_back ? {old_entry[28:0], w_req.line[8:0]} : w_req.line;

  assign rsp_valid = w_rsp;
  assign rsp_hold = dbk_valid & (w_dbk_op == DBK_WR_CORE);
  assign rsp_data = {w_rsp_op, w_req.core, w_req.txn, w_req.line[23:0]};
  assign rsp_stamp = w_stamp;

  assign dbk_valid = w_dbk;
  assign dbk_data = {w_dbk_op, w_req.line[0], w_req.line[8:1], w_way, w_req.core, 3'd0};

  assign mem_valid = w_fill;
  assign mem_data = {MEM_READ, w_req.line, w_alloc_id, w_req.core, w_way, w_req.line[0]};

  assign inv_valid = w_inv;
  assign inv_data = {w_inv_op, inv_line, inv_mask, w_alloc_id};

  // W STAGE TRACKER UPDATE
  assign alloc_valid = w_alloc;
  assign alloc_id = w_alloc_id;
  assign alloc.set = w_req.line[8:0];
  assign alloc.tag = w_req.line[37:9];
  assign alloc.victim_tag = old_entry[28:0];
  assign alloc.victim_valid = w_miss & (old_entry[30:29] != ST_I);
  assign alloc.victim_dirty = w_miss & old_entry[30];
  assign alloc.way = w_way;
  assign alloc.core = w_req.core;
  assign alloc.txn = w_req.txn;
  assign alloc.rsp_op = w_later_op;
  assign alloc.rd_core = w_later_rd_core;
  assign alloc.miss = w_miss;
  assign alloc.mask = w_inv ? inv_mask : 32'd0;

  // W STAGE OUTCOME
  assign fin_valid = w_valid;
  assign fin_src = w_src;
  assign fin_wait = w_wait;
  assign fin_cause = w_cause;
  assign fin_cause_id = w_cause_id;

  // PARITY CHECK
  // Checked on the registered words, since the outcome of a pass does not depend on it.
  logic [15:0] parity_error;

  always_comb begin
    for (int way = 0; way < 16; way++) begin
      logic flip;
      flip = inj_apply & (inj_way == 4'(way));
      parity_error[way] = (^tag_words[way/4][(way%4)*32 +: 32]) ^ flip;
    end
  end

  always_comb begin
    parity_way = 4'd0;
    for (int way = 15; way >= 0; way--) begin
      if (parity_error[way]) begin
        parity_way = 4'(way);
      end
    end
  end

  assign ev_parity = w_valid & parity_en & (|parity_error);
  assign parity_row = w_row;

  // EVENTS
  assign ev_req = w_valid & ~w_wait;
  assign ev_hit = w_valid & ~w_wait & w_hit;
  assign ev_miss = w_alloc & w_miss;
  assign ev_backinv = w_inv & w_back;
  assign ev_badop = w_valid & w_badop;
  assign badop_op = w_req.op;
  assign badop_core = w_req.core;

endmodule
