-- SIZES AND VARIANTS
const
  NL: 3;                -- lines, line l in set l % NSET
  NSET: 2;
  NWAY: 1;
  NT: 2;                -- tracker entries
  NP: 2;                -- park store
  NI: 2;                -- ingress buffer
  NR: 3;                -- requests alive at once
  MAX_EAGER: 4;         -- cycles in a row an eligible request may stay unpicked
  LOCK_BOUND: 4;        -- cycles from a lock release to the holder's lookup
  FULL_BOUND: 3;        -- cycles from a free entry and room to the stalled holder's lookup
  BOUND_MAX: (LOCK_BOUND > FULL_BOUND) ? LOCK_BOUND : FULL_BOUND;

  -- L leaves out the entry that W allocates in the same cycle
  FREE_BYPASS: true;

  -- the order check in L also covers requests woken from the park store
  -- and the pass in W that waits
  ORDER_FIX: true;

  -- a parked request waiting on a CAM match also wakes when the entry now
  -- holds other lines
  WAKE_ON_LINE: true;

  -- a read miss that finds every way of its set locked takes the set
  -- reservation and holds back other passes that need an entry in the set;
  -- without it such a miss waits on the lowest-numbered locking entry
  RESERVATION: true;

  -- a locked miss does not take a free reservation while an older request
  -- waits on it, so the oldest request held behind a reservation gets it next
  OLDER_HELD: true;

  -- room for a memory request and an invalidate comes and goes freely
  EGRESS: true;

  -- reads arrive in the order of scripted_line (needs NL of 5)
  SCRIPT: false;

type
  line_t: 0..NL-1;
  set_t: 0..NSET-1;
  way_t: 0..NWAY-1;
  ent_t: 0..NT-1;
  park_t: 0..NP-1;
  slot_t: 0..NI-1;
  icount_t: 0..NI;
  req_t: scalarset(NR);

  kind_t: enum { RD, EV };
  cause_t: enum { CAUSE_CAM, CAUSE_ORDER, CAUSE_FULL, CAUSE_ROOM, CAUSE_LOCKS, CAUSE_RESV };
  pst_t: enum { P_FREE, P_WAIT, P_FLY };
  dec_t: enum { D_HIT, D_HIT_ENTRY, D_MISS, D_EV, D_WAIT };

  cell_t: record
    v: boolean;
    tag: line_t;
  end;
  row_t: record
    way: array [way_t] of cell_t;
    lru: way_t;
  end;

  req_rec: record
    live: boolean;
    line: line_t;
    kind: kind_t;
    older: array [req_t] of boolean;
    eager: 0..MAX_EAGER;
    held: boolean;        -- its last wait was behind a reservation
  end;

  park_rec: record
    st: pst_t;
    id: req_t;
    cause: cause_t;
    ent: ent_t;
    holder: req_t;        -- holder of the reservation it waits for
    woken: boolean;       -- without the reservation, the locking entry was seen invalid
    released: boolean;    -- the reservation it waits for has been released
  end;

  trk_rec: record
    valid: boolean;
    line: line_t;
    hasvic: boolean;
    vic: line_t;
    way: way_t;
  end;

  trk_arr: array [ent_t] of trk_rec;
  mask_t: array [ent_t] of boolean;
  park_arr: array [park_t] of park_rec;

  pass_rec: record
    valid: boolean;
    id: req_t;
    parked: boolean;      -- woken from the park store, which keeps its entry
    pidx: park_t;
    row: row_t;           -- words read in R
    cam: boolean;
    cament: ent_t;
    lock: array [way_t] of boolean;
    locking: mask_t;      -- entries that lock a way of the set
    dec: dec_t;
    hit: boolean;
    hitway: way_t;
    vway: way_t;
    ent: ent_t;
    cause: cause_t;
    causeent: ent_t;
    causeholder: req_t;
  end;

  resv_rec: record
    valid: boolean;
    set: set_t;
    holder: req_t;
    mask: mask_t;
    freed: boolean;       -- an entry of the mask has been seen invalid
    stalled: boolean;
    timing: boolean;      -- a lock of the set, or an entry and room, has been seen free
    age: 0..BOUND_MAX;    -- cycles since then, less those in which R holds
  end;

var
  rows: array [set_t] of row_t;
  trk: array [ent_t] of trk_rec;
  park: array [park_t] of park_rec;
  ing: record cnt: icount_t; q: array [slot_t] of req_t; end;
  req: array [req_t] of req_rec;
  sr: pass_rec;           -- pass register, stage R
  sl: pass_rec;           -- stage L
  sw: pass_rec;           -- stage W
  resv: resv_rec;         -- set reservation of the bank
  room: boolean;          -- egress room for a memory request and an invalidate
  drain: boolean;         -- no new requests
  step: 0..6;             -- next scripted arrival

-- FUNCTIONS
function set_of(l: line_t): set_t;
begin
  return l % NSET;
end;

procedure clear_pass(var p: pass_rec);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_park(i: park_t);
begin
  undefine park[i];
  park[i].st := P_FREE;
end;

procedure clear_resv();
begin
  undefine resv;
  resv.valid := false;
end;

function matches(t: trk_rec; l: line_t): boolean;
begin
  return t.valid & (t.line = l | (t.hasvic & t.vic = l));
end;

function set_locked(t: trk_arr; s: set_t; w: way_t): boolean;
begin
  return exists e: ent_t do t[e].valid & set_of(t[e].line) = s & t[e].way = w endexists;
end;

function mask_freed(r: resv_rec; t: trk_arr): boolean;
begin
  return exists e: ent_t do r.mask[e] & !t[e].valid endexists;
end;

-- an older request to the same line is waiting in the park store
function order_blocked(pk: park_arr; id: req_t): boolean;
begin
  return exists i: park_t do
    (pk[i].st = P_WAIT | (ORDER_FIX & pk[i].st = P_FLY)) & req[pk[i].id].live & req[pk[i].id].line = req[id].line & req[id].older[pk[i].id]
  endexists;
end;

-- an older request waits on the reservation, by the park store and ages at
-- the start of the cycle (a pass back in flight keeps its cause until W)
function older_held(pk: park_arr; older: array [req_t] of boolean): boolean;
begin
  return exists i: park_t do
    (pk[i].st = P_WAIT | pk[i].st = P_FLY) & pk[i].cause = CAUSE_RESV & older[pk[i].id]
  endexists;
end;

function eligible(pk: park_rec; t: trk_arr; all: park_arr; r: resv_rec; space: boolean): boolean;
begin
  switch pk.cause
  case CAUSE_CAM:
    return !t[pk.ent].valid | (WAKE_ON_LINE & !matches(t[pk.ent], req[pk.id].line));
  case CAUSE_ORDER:
    return !order_blocked(all, pk.id);
  case CAUSE_FULL:
    return exists e: ent_t do !t[e].valid endexists;
  case CAUSE_ROOM:
    return space;
  case CAUSE_LOCKS:
    if RESERVATION then
      return r.freed | mask_freed(r, t);
    else
      return pk.woken | !t[pk.ent].valid;
    endif;
  case CAUSE_RESV:
    return !r.valid | r.holder != pk.holder;
  endswitch;
  return false;
end;

-- the cause that parked the request is gone, by the contents of the state
function cause_gone(pk: park_rec): boolean;
begin
  switch pk.cause
  case CAUSE_CAM:
    return !(exists e: ent_t do matches(trk[e], req[pk.id].line) endexists);
  case CAUSE_ORDER:
    return !order_blocked(park, pk.id);
  case CAUSE_FULL:
    return exists e: ent_t do !trk[e].valid endexists;
  case CAUSE_ROOM:
    return room;
  case CAUSE_LOCKS:
    if RESERVATION then
      return mask_freed(resv, trk);
    else
      return !trk[pk.ent].valid;
    endif;
  case CAUSE_RESV:
    return !resv.valid | resv.holder != pk.holder;
  endswitch;
  return false;
end;

-- tree LRU of NWAY ways (one bit for two ways) with locked ways skipped
function pick_victim(row: row_t; lock: array [way_t] of boolean; var w: way_t): boolean;
begin
  for x: way_t do
    if !row.way[x].v & !lock[x] then w := x; return true; endif;
  endfor;
  if !lock[row.lru] then w := row.lru; return true; endif;
  for x: way_t do
    if !lock[x] then w := x; return true; endif;
  endfor;
  return false;
end;

-- Lines 1 and 0 lock both sets, 2 takes the reservation and 3 waits behind
-- it. Then misses to lines 4, 0 and 2 of set 0 follow one another.
function scripted_line(i: 0..6): line_t;
begin
  switch i
  case 0: return 1;
  case 1: return 0;
  case 3: return 3;
  case 4: return 4;
  case 5: return 0;
  endswitch;
  return 2;
end;

procedure retire_request(id: req_t);
begin
  for r: req_t do
    if req[r].live & r != id then req[r].older[id] := false; endif;
  endfor;
  undefine req[id];
  req[id].live := false;
end;

-- CLOCK
-- Inputs of the cycle: a new request (arrive 0 is none), the entry that
-- retires at the end of the cycle (NT is none), whether a read hit in L needs
-- an entry (downgrade or invalidation of other holders), and whether L has
-- egress room in the next cycle.
ruleset arrive: 0..2*NL; ret: 0..NT; need: boolean; space: boolean do
rule "clock"
  (ret = NT | trk[ret].valid)
  & (!need | (sl.valid & req[sl.id].kind = RD
              & exists x: way_t do sl.row.way[x].v & sl.row.way[x].tag = req[sl.id].line endexists))
  & (EGRESS | space)
==>
var
  t0: trk_arr;     -- registers as the cycle starts
  p0: park_arr;
  r0: resv_rec;
  room0: boolean;
  rows0: array [set_t] of row_t;
  lolder: array [req_t] of boolean;
  writes: boolean;
  wallocates: boolean;
  wallocent: ent_t;
  wwaits: boolean;
  lbusy: boolean;
  lset: set_t;
  wid: req_t;
  rmoves: boolean;
  rholds: boolean;
  nl: pass_rec;
  s: set_t;
  e: ent_t;
  w: way_t;
  found: boolean;
  way_free: boolean;
  holder: boolean;
  needs_entry: boolean;
  all_locked: boolean;
  picked: boolean;
  pid: park_t;
  id: req_t;
  nfree: 0..NP;
  inflight: 0..3;
begin
  -- wake-up registers, from the cycle after the take
  if resv.valid then
    resv.freed := resv.freed | mask_freed(resv, trk);
  endif;
  for i: park_t do
    if !RESERVATION & park[i].st = P_WAIT & park[i].cause = CAUSE_LOCKS then
      park[i].woken := park[i].woken | !trk[park[i].ent].valid;
    endif;
  endfor;

  t0 := trk;
  p0 := park;
  r0 := resv;
  room0 := room;
  rows0 := rows;

  lbusy := sl.valid;
  if sl.valid then lset := set_of(req[sl.id].line); else undefine lset; endif;
  if sl.valid then lolder := req[sl.id].older; else undefine lolder; endif;

  -- W
  wwaits := sw.valid & sw.dec = D_WAIT;
  if sw.valid then wid := sw.id; else undefine wid; endif;
  writes := false;
  wallocates := false;
  if sw.valid then
    id := sw.id;
    s := set_of(req[id].line);
    if sw.dec != D_WAIT then
      assert rows0[s] = sw.row "pass wrote a row that changed after its read";
      for x: ent_t do
        assert !matches(t0[x], req[id].line) "pass proceeds on a line that an entry holds";
      endfor;
      assert !(exists r: req_t do
                 req[r].live & r != id & req[id].older[r] & req[r].line = req[id].line
               endexists)
        "requests to one line complete out of arrival order";

      switch sw.dec
      case D_HIT:
        writes := true;
        if req[id].kind = RD then rows[s].lru := (NWAY = 1) ? 0 : 1 - sw.hitway; endif;
      case D_HIT_ENTRY:
        writes := true;
        wallocates := true;
        wallocent := sw.ent;
        rows[s].lru := (NWAY = 1) ? 0 : 1 - sw.hitway;
      case D_MISS:
        writes := true;
        wallocates := true;
        wallocent := sw.ent;
        assert !set_locked(t0, s, sw.vway) "two passes evict one way";
      case D_EV:
        writes := sw.hit;
      endswitch;

      if wallocates then
        assert !t0[sw.ent].valid "tracker entry allocated twice";
        assert !(RESERVATION & r0.valid & r0.set = s & r0.holder != id)
          "another request takes an entry in the reserved set";
        trk[sw.ent].valid := true;
        trk[sw.ent].line := req[id].line;
        if sw.dec = D_MISS then
          trk[sw.ent].way := sw.vway;
          trk[sw.ent].hasvic := rows0[s].way[sw.vway].v;
          if rows0[s].way[sw.vway].v then
            trk[sw.ent].vic := rows0[s].way[sw.vway].tag;
          else
            undefine trk[sw.ent].vic;
          endif;
          rows[s].way[sw.vway].v := true;
          rows[s].way[sw.vway].tag := req[id].line;
          rows[s].lru := (NWAY = 1) ? 0 : 1 - sw.vway;
        else
          trk[sw.ent].way := sw.hitway;
          trk[sw.ent].hasvic := false;
          undefine trk[sw.ent].vic;
        endif;
      endif;

      if sw.parked then clear_park(sw.pidx); endif;
      retire_request(id);
    else
      -- the pass waits
      if sw.parked then
        pid := sw.pidx;
      else
        found := false;
        for i: park_t do
          if !found & park[i].st = P_FREE then pid := i; found := true; endif;
        endfor;
        assert found "a waiting pass finds the park store full";
      endif;
      req[id].eager := 0;
      undefine park[pid];
      park[pid].st := P_WAIT;
      park[pid].id := id;
      park[pid].cause := sw.cause;
      if sw.cause = CAUSE_CAM | (!RESERVATION & sw.cause = CAUSE_LOCKS) then
        park[pid].ent := sw.causeent;
      endif;
      if !RESERVATION & sw.cause = CAUSE_LOCKS then
        park[pid].woken := false;
      endif;
      if sw.cause = CAUSE_RESV then
        park[pid].holder := sw.causeholder;
        park[pid].released := false;
      endif;
    endif;
    clear_pass(sw);
  endif;

  -- L
  if sl.valid then
    nl := sl;
    id := sl.id;
    s := set_of(req[id].line);
    nl.hit := exists x: way_t do sl.row.way[x].v & sl.row.way[x].tag = req[id].line endexists;
    for x: way_t do
      if sl.row.way[x].v & sl.row.way[x].tag = req[id].line then nl.hitway := x; endif;
    endfor;

    -- lowest free entry, as the tracker stands at the start of the cycle
    found := false;
    for x: ent_t do
      if !found & !t0[x].valid & !(FREE_BYPASS & wallocates & wallocent = x) then
        e := x;
        found := true;
      endif;
    endfor;

    way_free := pick_victim(sl.row, sl.lock, w);
    holder := r0.valid & r0.holder = id;
    needs_entry := req[id].kind = RD & (!nl.hit | need);
    all_locked := req[id].kind = RD & !nl.hit & !way_free;

    if sl.cam then
      nl.dec := D_WAIT;
      nl.cause := CAUSE_CAM;
      nl.causeent := sl.cament;
    elsif order_blocked(p0, id)
          | (ORDER_FIX & wwaits & req[wid].line = req[id].line) then
      nl.dec := D_WAIT;
      nl.cause := CAUSE_ORDER;
    elsif RESERVATION & r0.valid & !holder & needs_entry
          & (r0.set = s | all_locked | r0.stalled) then
      nl.dec := D_WAIT;
      nl.cause := CAUSE_RESV;
      nl.causeholder := r0.holder;
    elsif RESERVATION & OLDER_HELD & !holder & all_locked & older_held(p0, lolder) then
      -- The hardware records the last holder's index, and that request has
      -- retired, so the wait ends in the next cycle. The miss's own id, which
      -- never holds while it waits, gives the same wake-up.
      nl.dec := D_WAIT;
      nl.cause := CAUSE_RESV;
      nl.causeholder := id;
    elsif req[id].kind = EV then
      nl.dec := D_EV;
    elsif nl.hit & !need then
      nl.dec := D_HIT;
    elsif all_locked then
      nl.dec := D_WAIT;
      nl.cause := CAUSE_LOCKS;
      if !RESERVATION then
        for x: ent_t do
          if sl.locking[x] & !(exists y: ent_t do y < x & sl.locking[y] endexists) then
            nl.causeent := x;
          endif;
        endfor;
      endif;
    elsif !found then
      nl.dec := D_WAIT;
      nl.cause := CAUSE_FULL;
    elsif !room0 then
      nl.dec := D_WAIT;
      nl.cause := CAUSE_ROOM;
    elsif nl.hit then
      nl.dec := D_HIT_ENTRY;
      nl.ent := e;
    else
      nl.dec := D_MISS;
      nl.vway := w;
      nl.ent := e;
    endif;

    -- held again behind a reservation
    if nl.dec = D_WAIT & nl.cause = CAUSE_RESV then
      if r0.valid then
        assert !req[id].held | req[id].older[r0.holder]
          "a request held behind the reservation is held again by a newer holder";
      endif;
      req[id].held := true;
    elsif nl.dec = D_WAIT then
      req[id].held := false;
    endif;

    -- the holder
    if holder then
      assert nl.dec != D_WAIT | nl.cause = CAUSE_LOCKS | nl.cause = CAUSE_FULL | nl.cause = CAUSE_ROOM
        "the reservation holder waits for something other than a lock, an entry or room";
      if r0.timing & !r0.stalled then
        assert !all_locked "a miss waiting for a locked set finds a free way once a lock is released";
      endif;
      if r0.timing & r0.stalled then
        assert found "a stalled holder finds a free entry once one has retired";
      endif;
    endif;

    -- take, refresh, stall or release the reservation at the end of L
    if nl.dec = D_WAIT & nl.cause = CAUSE_LOCKS & (holder | !r0.valid) then
      resv.valid := true;
      resv.set := s;
      resv.holder := id;
      resv.mask := sl.locking;
      resv.freed := false;
      resv.stalled := false;
      if exists x: ent_t do sl.locking[x] & !t0[x].valid endexists then
        resv.timing := true;
        resv.age := 0;
      else
        resv.timing := false;
        undefine resv.age;
      endif;
    elsif holder & nl.dec = D_WAIT & (nl.cause = CAUSE_FULL | nl.cause = CAUSE_ROOM) then
      if !r0.stalled then
        resv.timing := false;
        undefine resv.age;
      endif;
      resv.stalled := true;
    elsif holder & nl.dec != D_WAIT then
      for i: park_t do
        if park[i].st = P_WAIT & park[i].cause = CAUSE_RESV then park[i].released := true; endif;
      endfor;
      clear_resv();
    endif;

    if nl.dec != D_WAIT then undefine nl.cause; endif;
    if nl.dec != D_HIT_ENTRY & nl.dec != D_MISS then undefine nl.ent; endif;
    if nl.dec != D_MISS then undefine nl.vway; endif;
    if !nl.hit then undefine nl.hitway; endif;
    if nl.dec != D_WAIT | !(nl.cause = CAUSE_CAM | (!RESERVATION & nl.cause = CAUSE_LOCKS)) then
      undefine nl.causeent;
    endif;
    if nl.dec != D_WAIT | nl.cause != CAUSE_RESV then undefine nl.causeholder; endif;
    undefine nl.cam;
    undefine nl.cament;
    undefine nl.lock;
    undefine nl.locking;
    sw := nl;
    clear_pass(sl);
  endif;

  -- R: a write in W takes the read slot; a pass of the set in L holds R
  rmoves := false;
  if sr.valid then
    s := set_of(req[sr.id].line);
    if !writes & !(lbusy & lset = s) then
      rmoves := true;
    endif;
  endif;
  rholds := sr.valid & !rmoves;
  if rmoves then
    nl := sr;
    nl.row := rows0[s];
    nl.cam := false;
    for x: ent_t do
      if matches(t0[x], req[sr.id].line) then
        nl.cam := true;
        nl.cament := x;
      endif;
    endfor;
    if !nl.cam then undefine nl.cament; endif;
    for x: way_t do nl.lock[x] := set_locked(t0, s, x); endfor;
    for x: ent_t do nl.locking[x] := t0[x].valid & set_of(t0[x].line) = s; endfor;
    sl := nl;
    clear_pass(sr);
  endif;

  -- A: the holder first, then the oldest eligible parked request, then ingress
  picked := false;
  if !sr.valid then
    for i: park_t do
      if p0[i].st = P_WAIT & park[i].st = P_WAIT & eligible(p0[i], t0, p0, r0, room0) then
        if !picked then
          pid := i;
          picked := true;
        elsif r0.valid & park[i].id = r0.holder then
          pid := i;
        elsif req[park[pid].id].older[park[i].id] & !(r0.valid & park[pid].id = r0.holder) then
          pid := i;
        endif;
      endif;
    endfor;
    if picked then
      sr.valid := true;
      sr.id := park[pid].id;
      sr.parked := true;
      sr.pidx := pid;
      undefine sr.row;
      park[pid].st := P_FLY;
      undefine park[pid].woken;
      undefine park[pid].released;
      req[sr.id].eager := 0;
    elsif ing.cnt > 0 then
      -- room in the park store for every pass in flight that came from ingress
      nfree := 0;
      for i: park_t do if park[i].st = P_FREE then nfree := nfree + 1; endif; endfor;
      inflight := 0;
      if sl.valid & !sl.parked then inflight := inflight + 1; endif;
      if sw.valid & !sw.parked then inflight := inflight + 1; endif;
      if nfree > inflight then
        sr.valid := true;
        sr.id := ing.q[0];
        sr.parked := false;
        undefine sr.pidx;
        undefine sr.row;
        for i: slot_t do
          if i + 1 < ing.cnt then ing.q[i] := ing.q[i + 1]; endif;
        endfor;
        ing.cnt := ing.cnt - 1;
        undefine ing.q[ing.cnt];
      endif;
    endif;
  endif;

  -- eligible requests left in the park store
  for i: park_t do
    if park[i].st = P_WAIT & p0[i].st = P_WAIT then
      if eligible(p0[i], t0, p0, r0, room0) then
        assert req[park[i].id].eager < MAX_EAGER "an eligible request is not looked up";
        req[park[i].id].eager := req[park[i].id].eager + 1;
      else
        req[park[i].id].eager := 0;
      endif;
    endif;
  endfor;

  -- a new request
  if !drain & arrive > 0 & ing.cnt < NI & exists r: req_t do !req[r].live endexists then
    found := false;
    for r: req_t do
      if !found & !req[r].live then id := r; found := true; endif;
    endfor;
    for r: req_t do req[id].older[r] := req[r].live; endfor;
    req[id].live := true;
    if SCRIPT then
      req[id].line := scripted_line(step);
      req[id].kind := RD;
      step := (step = 6) ? 4 : step + 1;
    else
      req[id].line := (arrive - 1) / 2;
      req[id].kind := ((arrive - 1) % 2 = 0) ? RD : EV;
    endif;
    req[id].eager := 0;
    req[id].held := false;
    ing.q[ing.cnt] := id;
    ing.cnt := ing.cnt + 1;
  endif;

  -- an entry retires at the end of the cycle
  if ret != NT then
    undefine trk[ret];
    trk[ret].valid := false;
  endif;

  room := space;

  -- Cycles since the holder's wait could end, not counting those in which R
  -- holds a pass. A stalled holder counts only cycles in a row with room.
  if resv.valid then
    if resv.timing & !resv.stalled then
      if !rholds then
        assert resv.age < LOCK_BOUND "a miss waiting for a locked set is looked up within LOCK_BOUND cycles of a lock release";
        resv.age := resv.age + 1;
      endif;
    elsif resv.timing then
      if !room0 then
        resv.age := 0;
      elsif !rholds then
        assert resv.age < FULL_BOUND "a stalled holder is looked up within FULL_BOUND cycles of a free entry and room";
        resv.age := resv.age + 1;
      endif;
    elsif (!resv.stalled & mask_freed(resv, trk))
          | (resv.stalled & exists x: ent_t do !trk[x].valid endexists) then
      resv.timing := true;
      resv.age := 0;
    endif;
  endif;
endrule;
endruleset;

-- START
startstate "reset"
begin
  for s: set_t do
    for w: way_t do
      rows[s].way[w].v := false;
      undefine rows[s].way[w].tag;
    endfor;
    rows[s].lru := 0;
  endfor;
  for e: ent_t do
    undefine trk[e];
    trk[e].valid := false;
  endfor;
  for i: park_t do clear_park(i); endfor;
  ing.cnt := 0;
  undefine ing.q;
  for r: req_t do
    undefine req[r];
    req[r].live := false;
  endfor;
  clear_pass(sr);
  clear_pass(sl);
  clear_pass(sw);
  clear_resv();
  room := true;
  drain := false;
  step := 0;
endstartstate;

-- DRAIN
-- With arrivals stopped, a state whose every move leaves it unchanged is a
-- deadlock unless the bank is empty, which the verifier's stuttering check
-- reports. An empty bank goes back to taking requests.
rule "stop arrivals"
  !drain
==>
begin
  drain := true;
endrule;

rule "restart"
  drain & (forall r: req_t do !req[r].live endforall)
==>
begin
  drain := false;
endrule;

-- PROPERTIES
invariant "a parked request whose cause has gone is eligible"
  forall i: park_t do
    (park[i].st = P_WAIT & cause_gone(park[i])) -> eligible(park[i], trk, park, resv, room)
  endforall;

invariant "one way per line"
  forall s: set_t do forall x: way_t do forall y: way_t do
    (x != y & rows[s].way[x].v & rows[s].way[y].v) -> rows[s].way[x].tag != rows[s].way[y].tag
  endforall endforall endforall;

invariant "one entry per line"
  forall x: ent_t do forall y: ent_t do
    (x != y & trk[x].valid & trk[y].valid) ->
      (!matches(trk[y], trk[x].line)
       & !(trk[x].hasvic & matches(trk[y], trk[x].vic))
       & !(set_of(trk[x].line) = set_of(trk[y].line) & trk[x].way = trk[y].way))
  endforall endforall;

invariant "an entry's line is installed in its way"
  forall x: ent_t do
    trk[x].valid ->
      (rows[set_of(trk[x].line)].way[trk[x].way].v
       & rows[set_of(trk[x].line)].way[trk[x].way].tag = trk[x].line)
  endforall;

invariant "a request held behind a released reservation is eligible"
  forall i: park_t do
    (park[i].st = P_WAIT & park[i].cause = CAUSE_RESV & park[i].released)
      -> eligible(park[i], trk, park, resv, room)
  endforall;

invariant "only the holder waits for the locks of a set"
  RESERVATION ->
    forall i: park_t do
      (park[i].st = P_WAIT & park[i].cause = CAUSE_LOCKS) -> (resv.valid & resv.holder = park[i].id)
    endforall;

invariant "the holder is a live read of the reserved set"
  resv.valid ->
    (req[resv.holder].live & req[resv.holder].kind = RD & set_of(req[resv.holder].line) = resv.set);

invariant "the holder's line is in no entry"
  resv.valid -> forall e: ent_t do !matches(trk[e], req[resv.holder].line) endforall;

-- COVERAGE
cover "a miss takes the reservation"
  resv.valid;

cover "a lock of the reserved set is free"
  resv.valid & resv.timing & !resv.stalled;

cover "a request waits behind the reservation"
  exists i: park_t do park[i].st = P_WAIT & park[i].cause = CAUSE_RESV endexists;

cover "a request behind the reservation sees it released"
  exists i: park_t do park[i].st = P_WAIT & park[i].cause = CAUSE_RESV & park[i].released endexists;
