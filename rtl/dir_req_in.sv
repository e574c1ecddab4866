// Request ingress: pin register, ingress buffer and park store in one pool, wake-up and credit return.
module dir_req_in
  import dir_pkg::*;
#(
  parameter int TRK_ENTRIES = 32
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_mode,
  input  logic                       ready,
  input  logic [3:0]                 pass_clock,      // the present cycle, modulo 16

  // PINS
  input  logic                       req_valid,
  input  logic [REQ_W-1:0]           req_data,
  output logic                       req_credit,

  // ARBITER
  output logic                       alloc_valid,
  output logic [POOL_W-1:0]          alloc_index,
  output logic [1:0][POOL-1:0]       eligible,
  output logic [1:0][POOL-1:0]       holder_first,    // each bank's reservation holder
  output logic [1:0]                 input_eligible,
  input  logic [1:0][POOL-1:0]       grant,
  input  logic [1:0]                 grant_input,
  input  logic [1:0]                 bank_ready,
  output logic [1:0]                 stage_open,
  output logic [1:0]                 staged,

  // DISPATCH TO THE BANKS
  output logic [1:0]                 dispatch_valid,
  output req_t [1:0]                 dispatch_req,
  output logic [1:0][POOL_W-1:0]     dispatch_src,
  output logic [1:0][3:0]            dispatch_stamp,  // cycle of arrival in the pin register

  // PASS OUTCOMES FROM W
  input  logic [1:0]                 fin_valid,
  input  logic [1:0][POOL_W-1:0]     fin_src,
  input  logic [1:0]                 fin_wait,
  input  logic [1:0][2:0]            fin_cause,
  input  logic [1:0][5:0]            fin_cause_id,

  // WAKE-UP LEVELS
  input  logic [TRK_ENTRIES-1:0]     trk_valid,
  input  logic                       trk_free_any,
  input  logic                       mem_room,
  input  logic                       inv_room,
  input  logic [1:0]                 wback_room,
  input  logic [1:0]                 resv_valid,
  input  logic [1:0][POOL_W-1:0]     resv_holder,
  input  logic [1:0]                 resv_freed,
  input  logic [POOL-1:0][POOL-1:0]  older,
  input  logic [1:0][POOL_W-1:0]     l_src,
  output logic [1:0]                 older_held,      // an older request of the bank waits on its reservation

  // STATUS
  output logic [4:0]                 park_used,
  output logic                       park_full
);

  // PIN REGISTER
  // Reserved request bits [16:0] are ignored.
  logic in_valid;
  req_t in_req;
  logic unused_reserved;

  assign unused_reserved = ^req_data[REQ_TXN_LO-1:0];

  // No reset in front of the pin register; the mesh stop is quiet while the core domain is in reset.
  always_ff @(posedge clk) begin
    in_valid <= req_valid;
    in_req <= unpack_req(req_data[REQ_W-1:REQ_TXN_LO]);
  end

  // POOL STATE
  logic [POOL-1:0]             valid;
  logic [POOL-1:0]             parked;
  logic [POOL-1:0]             inflight;
  logic [POOL-1:0]             dep_valid;      // an older request to the line is still in the pool
  logic [POOL-1:0][POOL_W-1:0] dep_index;
  logic [POOL-1:0]             successor;      // a younger request to the line depends on this one
  logic [POOL-1:0][2:0]        cause;
  logic [POOL-1:0][5:0]        cause_id;
  logic [POOL-1:0]             wake;
  req_t [POOL-1:0]             pool_req;
  logic [POOL-1:0][3:0]        pool_stamp;
  logic [4:0]                  parked_count;

  // FREE ENTRY AND SAME-LINE CHAIN OF THE ARRIVING REQUEST
  logic [POOL-1:0]   free_first;
  logic [POOL-1:0]   set_match;
  logic [POOL-1:0]   line_match;
  logic [POOL-1:0]   chain_tail;
  logic [POOL-1:0]   freeing;
  logic [POOL_W-1:0] tail_index;

  always_comb begin
    logic seen;
    seen = 1'b0;
    alloc_index = '0;
    for (int entry = 0; entry < POOL; entry++) begin
      free_first[entry] = ~valid[entry] & ~seen;
      seen = seen | ~valid[entry];
      alloc_index = alloc_index | ({POOL_W{free_first[entry]}} & POOL_W'(entry));
    end
  end

  assign alloc_valid = in_valid;

  always_comb begin
    for (int entry = 0; entry < POOL; entry++) begin
      freeing[entry] = 1'b0;
      for (int bank = 0; bank < 2; bank++) begin
        freeing[entry] = freeing[entry] | (fin_valid[bank] & ~fin_wait[bank] & (fin_src[bank] == POOL_W'(entry)));
      end
      set_match[entry] = valid[entry] & (pool_req[entry].line[8:0] == in_req.line[8:0]);
      line_match[entry] = set_match[entry] & (pool_req[entry].line[37:9] == in_req.line[37:9]);
      chain_tail[entry] = line_match[entry] & ~successor[entry] & ~freeing[entry];
    end
  end

  always_comb begin
    tail_index = '0;
    for (int entry = 0; entry < POOL; entry++) begin
      tail_index = tail_index | ({POOL_W{chain_tail[entry]}} & POOL_W'(entry));
    end
  end

  // ELIGIBILITY
  // The arriving request goes straight to its bank only if no request of its set is in the pool; the
  // set compare is shorter than the line compare, and such a pass would wait in R anyway. While a
  // request of the bank waits on a set reservation, new requests go through the pool, so that they
  // cannot take the reservation ahead of it.
  logic [1:0] resv_waiting;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int entry = 0; entry < POOL; entry++) begin
        eligible[bank][entry] = valid[entry] & ~inflight[entry] & ~dep_valid[entry] & wake[entry] & (pool_req[entry].line[0] == bank[0]);
      end
      input_eligible[bank] = in_valid & ~(|set_match) & ~resv_waiting[bank] & (in_req.line[0] == bank[0]);
    end
  end

  // SET RESERVATION
  // A holder goes first in its bank.
  logic [POOL-1:0] resv_cause;

  always_comb begin
    for (int entry = 0; entry < POOL; entry++) begin
      resv_cause[entry] = valid[entry] & ((cause[entry] == WAIT_RESV) | (cause[entry] == WAIT_LOCKS));
    end
    for (int bank = 0; bank < 2; bank++) begin
      holder_first[bank] = {POOL{resv_valid[bank]}} & (POOL'(1) << resv_holder[bank]);
    end
  end

  // A miss of the pass in L may take a free reservation only if no older request of its bank waits on
  // that bank's reservation, so a released reservation goes to the oldest request held behind it.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      older_held[bank] = 1'b0;
      for (int entry = 0; entry < POOL; entry++) begin
        logic held;
        logic ahead;
        held = valid[entry] & (cause[entry] == WAIT_RESV) & (cause_id[entry][5] == bank[0]) & (pool_req[entry].line[0] == bank[0]);
        if (POOL_W'(entry) < l_src[bank]) begin
          ahead = older[entry][l_src[bank]];
        end
        else if (POOL_W'(entry) > l_src[bank]) begin
          ahead = ~older[l_src[bank]][entry];
        end
        else begin
          ahead = 1'b0;
        end
        older_held[bank] = older_held[bank] | (held & ahead);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resv_waiting <= 2'b00;
    end
    else begin
      for (int bank = 0; bank < 2; bank++) begin
        logic any;
        any = 1'b0;
        for (int entry = 0; entry < POOL; entry++) begin
          any = any | (resv_cause[entry] & (pool_req[entry].line[0] == bank[0]));
        end
        resv_waiting[bank] <= any;
      end
    end
  end

  // STAGING
  // The oldest eligible pool request of each bank waits in a staging register, so that the age
  // choice and the request select end there and not at the pass register. The pin register still
  // goes straight to an idle bank. When its bank is busy and no pool request is chosen, it goes to
  // the staging register at once, because a trip through the pool would cost it a cycle.
  req_t [1:0]              staged_req;
  logic [1:0][POOL_W-1:0]  staged_src;
  logic [1:0][3:0]         staged_stamp;
  logic [1:0]              stage_take;
  logic [1:0]              stage_load;
  logic [1:0]              stage_input;

  assign stage_take = staged & bank_ready;
  assign stage_open = ~staged | stage_take;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      stage_input[bank] = stage_open[bank] & ~(|grant[bank]) & input_eligible[bank] & ~grant_input[bank];
      stage_load[bank] = (|grant[bank]) | stage_input[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= 2'b00;
    end
    else begin
      staged <= stage_load | (staged & ~stage_take);
    end
  end

  // The grants are one-hot, so the request is an AND-OR select.
  req_t [1:0]              stage_request;
  logic [1:0][POOL_W-1:0]  stage_source;
  logic [1:0][3:0]         stage_stamp;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      stage_request[bank] = '0;
      stage_source[bank] = '0;
      stage_stamp[bank] = '0;
      for (int entry = 0; entry < POOL; entry++) begin
        stage_request[bank] = stage_request[bank] | ({$bits(req_t){grant[bank][entry]}} & pool_req[entry]);
        stage_source[bank] = stage_source[bank] | ({POOL_W{grant[bank][entry]}} & POOL_W'(entry));
        stage_stamp[bank] = stage_stamp[bank] | ({4{grant[bank][entry]}} & pool_stamp[entry]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (stage_input[bank]) begin
        staged_req[bank] <= in_req;
        staged_src[bank] <= alloc_index;
        staged_stamp[bank] <= pass_clock;
      end
      else if (stage_load[bank]) begin
        staged_req[bank] <= stage_request[bank];
        staged_src[bank] <= stage_source[bank];
        staged_stamp[bank] <= stage_stamp[bank];
      end
    end
  end

  // DISPATCH
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      dispatch_valid[bank] = stage_take[bank] | grant_input[bank];
      dispatch_req[bank] = staged[bank] ? staged_req[bank] : in_req;
      dispatch_src[bank] = staged[bank] ? staged_src[bank] : alloc_index;
      dispatch_stamp[bank] = staged[bank] ? staged_stamp[bank] : pass_clock;
    end
  end

  // PARKING
  // A request that gets its credit back when it leaves the buffer for its bank (the staging register
  // or the pass register) holds a park place in reserve,
  // so that it can always park if the pass waits. Passes that wait take the remaining places first,
  // then one request that cannot go from the ingress buffer.
  logic [POOL-1:0]   credited;       // credit returned at dispatch
  logic [4:0]        early_count;    // such requests still in their pass
  logic [1:0]        fin_done;
  logic [1:0]        fin_park;
  logic [1:0]        fin_keep;       // a waiting pass that parks in its reserved place
  logic [1:0]        fin_was_parked;
  logic [1:0]        fin_credited;
  logic [1:0]        stage_credit;   // credit of a request that moves to the staging register
  logic [1:0]        input_credit;   // credit of the pin register's request that goes straight to its bank
  logic [1:0]        dispatch_parked;
  logic [POOL-1:0]   stuck;
  logic [POOL-1:0]   stuck_first;
  logic              stuck_any;
  logic              stuck_park;
  logic [4:0]        park_slots;

  assign park_slots = 5'(PARK_ENTRIES) - parked_count - early_count;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      fin_was_parked[bank] = parked[fin_src[bank]];
      fin_credited[bank] = credited[fin_src[bank]];
      fin_done[bank] = fin_valid[bank] & ~fin_wait[bank];
      fin_keep[bank] = fin_valid[bank] & fin_wait[bank] & fin_credited[bank];
      dispatch_parked[bank] = |(grant[bank] & parked);
    end
    // Three early credits and three parks in one cycle fit while seven places are left.
    for (int bank = 0; bank < 2; bank++) begin
      stage_credit[bank] = (|grant[bank]) & ~dispatch_parked[bank] & (park_slots >= 5'd7);
      input_credit[bank] = (grant_input[bank] | stage_input[bank]) & (park_slots >= 5'd7);
    end
    fin_park[0] = fin_valid[0] & fin_wait[0] & ~fin_was_parked[0] & ~fin_credited[0] & (park_slots >= 5'd1);
    fin_park[1] = fin_valid[1] & fin_wait[1] & ~fin_was_parked[1] & ~fin_credited[1] & (park_slots >= 5'd1 + 5'(fin_park[0]));
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int entry = 0; entry < POOL; entry++) begin
      stuck[entry] = valid[entry] & ~parked[entry] & ~inflight[entry] & (dep_valid[entry] | ~wake[entry]);
      stuck_first[entry] = stuck[entry] & ~seen;
      seen = seen | stuck[entry];
    end
    stuck_any = seen;
  end

  assign stuck_park = stuck_any & (park_slots >= 5'd1 + 5'(fin_park[0]) + 5'(fin_park[1]));

  // WAKE-UP
  // Evaluated every cycle from the level of the cause, so a retirement seen by no one still wakes.
  // A wait on an entry ends for good once the entry has been seen invalid, because the same id may
  // be allocated again in the next cycle for another line. An entry stays invalid for at least three
  // cycles after it retires (free choice, L, W), so the parked request always sees one of them.
  logic [63:0] trk_valid_wide;

  assign trk_valid_wide = 64'(trk_valid);

  // POOL UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      parked <= '0;
      inflight <= '0;
      dep_valid <= '0;
      successor <= '0;
      wake <= '0;
      cause <= '0;
      cause_id <= '0;
      dep_index <= '0;
      credited <= '0;
    end
    else begin
      for (int entry = 0; entry < POOL; entry++) begin
        logic cleared;

        // level wake-up
        case (cause[entry])
          WAIT_NONE:  wake[entry] <= 1'b1;
          WAIT_ENTRY: wake[entry] <= wake[entry] | ~trk_valid_wide[cause_id[entry]];
          WAIT_FULL:  wake[entry] <= trk_free_any;
          WAIT_MEM:   wake[entry] <= mem_room & inv_room;
          WAIT_LOCKS: wake[entry] <= wake[entry] | resv_freed[pool_req[entry].line[0]];
          WAIT_RESV:  wake[entry] <= wake[entry] | ~resv_valid[cause_id[entry][5]] | (resv_holder[cause_id[entry][5]] != cause_id[entry][4:0]);
          WAIT_WBACK: wake[entry] <= wback_room[pool_req[entry].line[0]];
          default:    wake[entry] <= inv_room;
        endcase

        // an older request of the chain has left
        cleared = 1'b0;
        for (int bank = 0; bank < 2; bank++) begin
          cleared = cleared | (fin_valid[bank] & ~fin_wait[bank] & (fin_src[bank] == dep_index[entry]));
        end
        if (cleared) begin
          dep_valid[entry] <= 1'b0;
        end

        // dispatch
        if (grant[0][entry] | grant[1][entry]) begin
          inflight[entry] <= 1'b1;
        end

        // background park
        if (stuck_park & stuck_first[entry]) begin
          parked[entry] <= 1'b1;
        end
      end

      // early credits
      for (int entry = 0; entry < POOL; entry++) begin
        if ((stage_credit[0] & grant[0][entry]) | (stage_credit[1] & grant[1][entry])) begin
          credited[entry] <= 1'b1;
        end
      end

      // pass outcomes
      for (int bank = 0; bank < 2; bank++) begin
        if (fin_valid[bank]) begin
          inflight[fin_src[bank]] <= 1'b0;
          credited[fin_src[bank]] <= 1'b0;
          if (fin_wait[bank]) begin
            cause[fin_src[bank]] <= fin_cause[bank];
            cause_id[fin_src[bank]] <= fin_cause_id[bank];
            wake[fin_src[bank]] <= 1'b0;
            if (fin_park[bank] | fin_keep[bank]) begin
              parked[fin_src[bank]] <= 1'b1;
            end
          end
          else begin
            valid[fin_src[bank]] <= 1'b0;
            parked[fin_src[bank]] <= 1'b0;
          end
        end
      end

      // arrival
      if (in_valid) begin
        valid[alloc_index] <= 1'b1;
        parked[alloc_index] <= 1'b0;
        inflight[alloc_index] <= (|grant_input) | (|stage_input);
        credited[alloc_index] <= |input_credit;
        dep_valid[alloc_index] <= |chain_tail;
        dep_index[alloc_index] <= tail_index;
        successor[alloc_index] <= 1'b0;
        cause[alloc_index] <= WAIT_NONE;
        wake[alloc_index] <= 1'b1;
        if (|chain_tail) begin
          successor[tail_index] <= 1'b1;
        end
      end
    end
  end

  // REQUEST PAYLOAD
  for (genvar entry = 0; entry < POOL; entry++) begin : g_payload
    logic entry_clk;
    logic entry_write;

    assign entry_write = in_valid & free_first[entry];

    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    req_t request_q;
    logic [3:0] stamp_q;

    always_ff @(posedge entry_clk) begin
      request_q <= in_req;
      stamp_q <= pass_clock;
    end

    assign pool_req[entry] = request_q;
    assign pool_stamp[entry] = stamp_q;
  end

  // PARK COUNT
  logic [1:0] unpark;
  logic [1:0] early_end;

  assign unpark = fin_done & fin_was_parked;
  assign early_end = fin_valid & fin_credited;

  always_ff @(posedge clk) begin
    if (rst) begin
      parked_count <= 5'd0;
      early_count <= 5'd0;
    end
    else begin
      parked_count <= parked_count + 5'(fin_park[0]) + 5'(fin_park[1]) + 5'(fin_keep[0]) + 5'(fin_keep[1]) + 5'(stuck_park) - 5'(unpark[0]) - 5'(unpark[1]);
      early_count <= early_count + 5'(stage_credit[0]) + 5'(stage_credit[1]) + 5'(|input_credit) - 5'(early_end[0]) - 5'(early_end[1]);
    end
  end

  assign park_used = parked_count;
  assign park_full = (parked_count == 5'(PARK_ENTRIES));

  // CREDIT RETURN
  // A credit comes back when a request leaves for its bank with a park place in reserve, or else when
  // it is done from the ingress buffer or moves to the park store.
  logic       granted_initial;
  logic [5:0] owed;
  logic [1:0] fin_credit;

  assign fin_credit = fin_done & ~fin_was_parked & ~fin_credited;

  always_ff @(posedge clk) begin
    if (rst) begin
      granted_initial <= 1'b0;
      owed <= 6'd0;
      req_credit <= 1'b0;
    end
    else begin
      logic [5:0] next_owed;
      next_owed = owed + 6'(fin_credit[0]) + 6'(fin_credit[1]) + 6'(fin_park[0]) + 6'(fin_park[1]) + 6'(stuck_park) + 6'(stage_credit[0]) + 6'(stage_credit[1]) + 6'(|input_credit);
      if (ready & ~granted_initial) begin
        granted_initial <= 1'b1;
        next_owed = next_owed + 6'(INGRESS_ENTRIES);
      end
      req_credit <= (next_owed != 6'd0);
      owed <= next_owed - 6'(next_owed != 6'd0);
    end
  end

endmodule
