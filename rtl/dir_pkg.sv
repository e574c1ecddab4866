// Message layouts, opcodes and widths of the directory slice.
package dir_pkg;

  // ADDRESSING
  localparam int LINE_W   = 38;     // PA[43:6]
  localparam int TAG_W    = 29;     // PA[43:15]
  localparam int SET_W    = 9;      // PA[14:6], bit 0 selects the bank
  localparam int CORE_W   = 5;
  localparam int CORES    = 32;
  localparam int TXN_W    = 8;
  localparam int OP_W     = 4;
  localparam int WAY_W    = 4;
  localparam int POOL     = 32;     // ingress buffer and park store share one pool
  localparam int POOL_W   = 5;
  localparam int INGRESS_ENTRIES = 16;
  localparam int PARK_ENTRIES    = 16;

  // REQUEST (req_data)
  localparam int REQ_W        = 72;
  localparam int REQ_OP_HI    = 71;
  localparam int REQ_OP_LO    = 68;
  localparam int REQ_CORE_HI  = 67;
  localparam int REQ_CORE_LO  = 63;
  localparam int REQ_LINE_HI  = 62;
  localparam int REQ_LINE_LO  = 25;
  localparam int REQ_TXN_HI   = 24;
  localparam int REQ_TXN_LO   = 17;

  localparam logic [3:0] OP_RD_S = 4'd1;
  localparam logic [3:0] OP_RD_X = 4'd2;
  localparam logic [3:0] OP_UPG  = 4'd3;
  localparam logic [3:0] OP_WB   = 4'd4;
  localparam logic [3:0] OP_EVC  = 4'd5;

  // RESPONSE (rsp_data)
  localparam int RSP_W = 40;
  localparam logic [2:0] RSP_GNT_S   = 3'd1;
  localparam logic [2:0] RSP_GNT_M   = 3'd2;
  localparam logic [2:0] RSP_GNT_UPG = 3'd3;
  localparam logic [2:0] RSP_WB_ACK  = 3'd4;

  // INVALIDATE (inv_data)
  localparam int INV_W = 80;
  localparam logic [3:0] INV_INV  = 4'd1;
  localparam logic [3:0] INV_DOWN = 4'd2;

  // ACK (ack_data)
  localparam int ACK_W = 12;

  // MEMORY REQUEST AND COMPLETION
  localparam int MEM_W = 56;
  localparam int CPL_W = 16;
  localparam logic [1:0] MEM_READ  = 2'd1;
  localparam logic [1:0] MEM_WRITE = 2'd2;
  localparam logic [1:0] CPL_FILL_DONE = 2'd1;
  localparam logic [1:0] CPL_WB_DONE   = 2'd2;

  // DATA-BANK COMMAND (dbk_cmd_data)
  localparam int DBK_W = 24;
  localparam logic [2:0] DBK_RD_CORE = 3'd1;
  localparam logic [2:0] DBK_WR_CORE = 3'd2;
  localparam logic [2:0] DBK_RD_MEM  = 3'd3;
  localparam logic [2:0] DBK_FILL    = 3'd4;

  // DIRECTORY STATE
  localparam logic [1:0] ST_I = 2'd0;
  localparam logic [1:0] ST_S = 2'd1;
  localparam logic [1:0] ST_E = 2'd2;
  localparam logic [1:0] ST_M = 2'd3;

  // WAIT CAUSES
  localparam logic [2:0] WAIT_NONE   = 3'd0;
  localparam logic [2:0] WAIT_ENTRY  = 3'd1;   // line or victim line of one entry
  localparam logic [2:0] WAIT_FULL   = 3'd2;   // no free tracker entry
  localparam logic [2:0] WAIT_MEM    = 3'd3;   // no room for a memory request (and invalidate)
  localparam logic [2:0] WAIT_INV    = 3'd4;   // no room for an invalidate
  localparam logic [2:0] WAIT_LOCKS  = 3'd5;   // every way locked, holds the bank's set reservation
  localparam logic [2:0] WAIT_RESV   = 3'd6;   // held back by a set reservation
  localparam logic [2:0] WAIT_WBACK  = 3'd7;   // no room for a WB_ACK that waits for its WR_CORE

  // Vector update of a writing pass
  localparam logic [1:0] CV_ONLY_R = 2'd0;
  localparam logic [1:0] CV_ADD_R  = 2'd1;
  localparam logic [1:0] CV_DEL_R  = 2'd2;
  localparam logic [1:0] CV_EMPTY  = 2'd3;

  // Request as held in the pool and the bank pipeline
  typedef struct packed {
    logic [OP_W-1:0]   op;
    logic [CORE_W-1:0] core;
    logic [LINE_W-1:0] line;
    logic [TXN_W-1:0]  txn;
  } req_t;

  // Tracker entry fields written by an allocating pass
  typedef struct packed {
    logic [SET_W-1:0]  set;
    logic [TAG_W-1:0]  tag;
    logic [TAG_W-1:0]  victim_tag;
    logic              victim_valid;
    logic              victim_dirty;
    logic [WAY_W-1:0]  way;
    logic [CORE_W-1:0] core;
    logic [TXN_W-1:0]  txn;
    logic [2:0]        rsp_op;
    logic              rd_core;
    logic              miss;
    logic [CORES-1:0]  mask;
  } alloc_t;

  // Bits [16:0] of a request are reserved and dropped here.
  function automatic req_t unpack_req(input logic [REQ_W-1:REQ_TXN_LO] data);
    req_t request;
    request.op   = data[REQ_OP_HI:REQ_OP_LO];
    request.core = data[REQ_CORE_HI:REQ_CORE_LO];
    request.line = data[REQ_LINE_HI:REQ_LINE_LO];
    request.txn  = data[REQ_TXN_HI:REQ_TXN_LO];
    return request;
  endfunction

endpackage
