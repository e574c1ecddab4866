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

  -- L leaves out the entry that W allocates in the same cycle
  FREE_BYPASS: true;

  -- the order check in L also covers requests woken from the park store
  -- and the pass in W that waits
  ORDER_FIX: true;

  -- a parked request waiting on a CAM match also wakes when the entry now
  -- holds other lines
  WAKE_ON_LINE: true;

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
  cause_t: enum { CAUSE_CAM, CAUSE_ORDER, CAUSE_FULL, CAUSE_LOCK };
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
  end;

  park_rec: record
    st: pst_t;
    id: req_t;
    cause: cause_t;
    ent: ent_t;
  end;

  trk_rec: record
    valid: boolean;
    line: line_t;
    hasvic: boolean;
    vic: line_t;
    way: way_t;
  end;

  trk_arr: array [ent_t] of trk_rec;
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
    need: boolean;        -- a hit that needs an entry
    dec: dec_t;
    hit: boolean;
    hitway: way_t;
    vway: way_t;
    ent: ent_t;
    cause: cause_t;
    causeent: ent_t;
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
  drain: boolean;         -- no new requests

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

function matches(t: trk_rec; l: line_t): boolean;
begin
  return t.valid & (t.line = l | (t.hasvic & t.vic = l));
end;

function set_locked(t: trk_arr; s: set_t; w: way_t): boolean;
begin
  return exists e: ent_t do t[e].valid & set_of(t[e].line) = s & t[e].way = w endexists;
end;

-- an older request to the same line is waiting in the park store
function order_blocked(pk: park_arr; id: req_t): boolean;
begin
  return exists i: park_t do
    (pk[i].st = P_WAIT | (ORDER_FIX & pk[i].st = P_FLY)) & req[pk[i].id].live & req[pk[i].id].line = req[id].line & req[id].older[pk[i].id]
  endexists;
end;

function eligible(pk: park_rec; t: trk_arr; all: park_arr): boolean;
var s: set_t;
begin
  s := set_of(req[pk.id].line);
  switch pk.cause
  case CAUSE_CAM:
    return !t[pk.ent].valid | (WAKE_ON_LINE & !matches(t[pk.ent], req[pk.id].line));
  case CAUSE_ORDER:
    return !order_blocked(all, pk.id);
  case CAUSE_FULL:
    return exists e: ent_t do !t[e].valid endexists;
  case CAUSE_LOCK:
    return exists w: way_t do !set_locked(t, s, w) endexists;
  endswitch;
  return false;
end;

-- the cause that parked the request is gone, by the contents of the state
function cause_gone(pk: park_rec): boolean;
var s: set_t;
begin
  s := set_of(req[pk.id].line);
  switch pk.cause
  case CAUSE_CAM:
    return !(exists e: ent_t do matches(trk[e], req[pk.id].line) endexists);
  case CAUSE_ORDER:
    return !order_blocked(park, pk.id);
  case CAUSE_FULL:
    return exists e: ent_t do !trk[e].valid endexists;
  case CAUSE_LOCK:
    return exists w: way_t do !set_locked(trk, s, w) endexists;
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
-- retires at the end of the cycle (NT is none), and whether a hit in L needs
-- an entry (downgrade or invalidation of other holders).
ruleset arrive: 0..2*NL; ret: 0..NT; need: boolean do
rule "clock"
  (ret = NT | trk[ret].valid)
==>
var
  t0: trk_arr;     -- registers as the cycle starts
  p0: park_arr;
  rows0: array [set_t] of row_t;
  writes: boolean;
  wallocates: boolean;
  wallocent: ent_t;
  wwaits: boolean;
  lbusy: boolean;
  lset: set_t;
  wid: req_t;
  rmoves: boolean;
  nl: pass_rec;
  s: set_t;
  e: ent_t;
  w: way_t;
  found: boolean;
  picked: boolean;
  pid: park_t;
  id: req_t;
  nfree: 0..NP;
  inflight: 0..3;
begin
  t0 := trk;
  p0 := park;
  rows0 := rows;

  lbusy := sl.valid;
  if sl.valid then lset := set_of(req[sl.id].line); else undefine lset; endif;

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
      park[pid].st := P_WAIT;
      park[pid].id := id;
      park[pid].cause := sw.cause;
      if sw.cause = CAUSE_CAM then
        park[pid].ent := sw.causeent;
      else
        undefine park[pid].ent;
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

    if sl.cam then
      nl.dec := D_WAIT;
      nl.cause := CAUSE_CAM;
      nl.causeent := sl.cament;
    elsif order_blocked(p0, id)
          | (ORDER_FIX & wwaits & req[wid].line = req[id].line) then
      nl.dec := D_WAIT;
      nl.cause := CAUSE_ORDER;
    elsif req[id].kind = EV then
      nl.dec := D_EV;
    elsif nl.hit & !need then
      nl.dec := D_HIT;
    elsif nl.hit then
      if found then
        nl.dec := D_HIT_ENTRY;
        nl.ent := e;
      else
        nl.dec := D_WAIT;
        nl.cause := CAUSE_FULL;
      endif;
    elsif !pick_victim(sl.row, sl.lock, w) then
      nl.dec := D_WAIT;
      nl.cause := CAUSE_LOCK;
    elsif found then
      nl.dec := D_MISS;
      nl.vway := w;
      nl.ent := e;
    else
      nl.dec := D_WAIT;
      nl.cause := CAUSE_FULL;
    endif;
    if nl.dec != D_WAIT then undefine nl.cause; endif;
    if nl.dec != D_HIT_ENTRY & nl.dec != D_MISS then undefine nl.ent; endif;
    if nl.dec != D_MISS then undefine nl.vway; endif;
    if !nl.hit then undefine nl.hitway; endif;
    if nl.dec != D_WAIT | nl.cause != CAUSE_CAM then undefine nl.causeent; endif;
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
    sl := nl;
    clear_pass(sr);
  endif;

  -- A: oldest eligible parked request first, then the ingress buffer
  picked := false;
  if !sr.valid then
    for i: park_t do
      if p0[i].st = P_WAIT & park[i].st = P_WAIT & eligible(p0[i], t0, p0) then
        if !picked then
          pid := i;
          picked := true;
        elsif req[park[pid].id].older[park[i].id] then
          pid := i;
        endif;
      endif;
    endfor;
    if picked then
      sr.valid := true;
      sr.id := park[pid].id;
      sr.parked := true;
      sr.pidx := pid;
      sr.need := need;
      undefine sr.row;
      park[pid].st := P_FLY;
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
        sr.need := need;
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
      if eligible(p0[i], t0, p0) then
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
    req[id].line := (arrive - 1) / 2;
    req[id].kind := ((arrive - 1) % 2 = 0) ? RD : EV;
    req[id].eager := 0;
    ing.q[ing.cnt] := id;
    ing.cnt := ing.cnt + 1;
  endif;

  -- an entry retires at the end of the cycle
  if ret != NT then
    undefine trk[ret];
    trk[ret].valid := false;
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
  drain := false;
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
    (park[i].st = P_WAIT & cause_gone(park[i])) -> eligible(park[i], trk, park)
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
