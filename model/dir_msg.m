-- SIZES AND VARIANTS
const
  NC: 2;                -- cores
  NL: 2;                -- lines, all in one set
  NW: 1;                -- ways of the set
  NT: 2;                -- tracker entries
  MAXV: 2;              -- writes per line before the writer stops

  -- 0 as in the interface: a WB meeting a victim line is merged, an EVC meeting one is
  -- answered at once. 1: both wait for the entry like any other request.
  -- 2: the WB waits, the EVC is answered at once.
  VICTIM_RULE: 1;

  -- the way of an entry for a hit (downgrade or ownership) is locked too
  HIT_LOCKS_WAY: true;

  -- 0 as in the interface: a core with UPG outstanding applies every invalidate at
  -- once. 1: once its copy is invalid it holds them like RD_X.
  UPG_RULE: 1;

  -- a read miss that finds every way locked reserves the set, and other
  -- requests that need an entry wait until its pass
  RESERVATION: true;

type
  core_t: scalarset(NC);
  line_t: scalarset(NL);
  trk_t: scalarset(NT);
  way_t: 0..NW-1;
  slot_t: 0..NC-1;
  count_t: 0..NC;
  ver_t: 0..MAXV;

  dstate_t: enum { D_I, D_S, D_E, D_M };
  cstate_t: enum { C_I, C_S, C_E, C_M };
  op_t: enum { OP_NONE, RD_S, RD_X, UPG, WB, EVC };
  rsp_t: enum { R_NONE, GNT_S, GNT_M, GNT_UPG, WB_ACK };
  inv_t: enum { V_NONE, INV, DOWN };
  grant_t: enum { G_S, G_M, G_UPG };
  mask_t: array [core_t] of boolean;

  way_rec: record
    st: dstate_t;
    tag: line_t;
    vec: mask_t;
  end;

  bank_rec: record
    full: boolean;
    line: line_t;
    ver: ver_t;
  end;

  core_rec: record
    st: cstate_t;
    ver: ver_t;
    pend: op_t;
    sent: boolean;        -- request still in the network
    wbv: ver_t;           -- writeback buffer
    dg: boolean;          -- downgraded while an upgrade was outstanding
    held: inv_t;          -- invalidate held until the grant
    heldtrk: trk_t;
    rsp: rsp_t;           -- response in flight to this core
    rspv: ver_t;
    inv: inv_t;           -- invalidate in flight to this core
    invtrk: trk_t;
    ack: boolean;         -- ack in flight from this core
    acktrk: trk_t;
    ackdirty: boolean;
    ackv: ver_t;
  end;

  queue_rec: record
    cnt: count_t;
    q: array [slot_t] of core_t;
  end;

  trk_rec: record
    valid: boolean;
    hit: boolean;
    line: line_t;
    way: way_t;
    hasvic: boolean;
    vic: line_t;
    mask: mask_t;
    req: core_t;
    grant: grant_t;
    vdirty: boolean;
    rdout: boolean;       -- fill READ at memory
    fillcpl: boolean;     -- FILL_DONE in flight
    fillv: ver_t;
    filled: boolean;
    wbsent: boolean;
    wrout: boolean;       -- memory WRITE in flight
    wrv: ver_t;
    wbcpl: boolean;       -- WB_DONE in flight
    wbdone: boolean;
    granted: boolean;
  end;

var
  dir: array [way_t] of way_rec;
  bank: array [way_t] of bank_rec;
  mem: array [line_t] of ver_t;
  latest: array [line_t] of ver_t;
  core: array [core_t] of array [line_t] of core_rec;
  ingress: array [line_t] of queue_rec;
  trk: array [trk_t] of trk_rec;
  resv: record valid: boolean; core: core_t; line: line_t; end;
  drain: boolean;       -- cores send no new requests

-- FUNCTIONS
procedure clear_way(w: way_t);
begin
  dir[w].st := D_I;
  undefine dir[w].tag;
  for c: core_t do dir[w].vec[c] := false; endfor;
end;

procedure clear_entry(e: trk_t);
begin
  undefine trk[e];
  trk[e].valid := false;
  trk[e].hit := false;
  trk[e].hasvic := false;
  for c: core_t do trk[e].mask[c] := false; endfor;
  trk[e].vdirty := false;
  trk[e].rdout := false;
  trk[e].fillcpl := false;
  trk[e].filled := false;
  trk[e].wbsent := false;
  trk[e].wrout := false;
  trk[e].wbcpl := false;
  trk[e].wbdone := false;
  trk[e].granted := false;
end;

procedure respond(c: core_t; l: line_t; r: rsp_t; v: ver_t);
begin
  assert core[c][l].rsp = R_NONE "response overtakes a response to the same core and line";
  core[c][l].rsp := r;
  if r = WB_ACK then undefine core[c][l].rspv; else core[c][l].rspv := v; endif;
end;

procedure send_inv(c: core_t; l: line_t; op: inv_t; e: trk_t);
begin
  assert core[c][l].inv = V_NONE "second invalidate in flight to one core for one line";
  core[c][l].inv := op;
  core[c][l].invtrk := e;
end;

-- data-bank commands take effect in the order they are sent
function bank_read(w: way_t; l: line_t): ver_t;
begin
  assert bank[w].full & bank[w].line = l "data-bank read of a way that holds another line";
  return bank[w].ver;
end;

procedure bank_write_core(w: way_t; l: line_t; v: ver_t);
begin
  assert bank[w].full & bank[w].line = l "WR_CORE into a way that holds another line";
  bank[w].ver := v;
end;

function hits(l: line_t): boolean;
begin
  return exists w: way_t do dir[w].st != D_I & dir[w].tag = l endexists;
end;

function entry_on_line(l: line_t): boolean;
begin
  return exists e: trk_t do trk[e].valid & trk[e].line = l endexists;
end;

function entry_on_victim(l: line_t): boolean;
begin
  return exists e: trk_t do trk[e].valid & trk[e].hasvic & trk[e].vic = l endexists;
end;

function locked(w: way_t): boolean;
begin
  return exists e: trk_t do
    trk[e].valid & trk[e].way = w & (!trk[e].hit | HIT_LOCKS_WAY)
  endexists;
end;

function free_entry(): boolean;
begin
  return exists e: trk_t do !trk[e].valid endexists;
end;

-- lowest invalid unlocked way, else any unlocked way
function victim_ok(w: way_t): boolean;
begin
  if locked(w) then return false; endif;
  if dir[w].st = D_I then
    return !(exists x: way_t do x < w & dir[x].st = D_I & !locked(x) endexists);
  endif;
  return !(exists x: way_t do dir[x].st = D_I & !locked(x) endexists);
end;

function others(w: way_t; c: core_t): boolean;
begin
  return exists d: core_t do d != c & dir[w].vec[d] endexists;
end;

procedure pop(l: line_t);
begin
  for i: slot_t do
    if i < ingress[l].cnt - 1 then
      ingress[l].q[i] := ingress[l].q[i + 1];
    endif;
  endfor;
  ingress[l].cnt := ingress[l].cnt - 1;
  undefine ingress[l].q[ingress[l].cnt];
end;

function head_waits(l: line_t): boolean;
var c: core_t;
begin
  c := ingress[l].q[0];
  if entry_on_line(l) then return true; endif;
  if entry_on_victim(l) then
    switch VICTIM_RULE
    case 0: return core[c][l].pend != WB & core[c][l].pend != EVC;
    case 2: return core[c][l].pend != EVC;
    else return true;
    endswitch;
  endif;
  return false;
end;

-- apply an invalidate that the core does not hold back
procedure apply_inv(c: core_t; l: line_t; op: inv_t; e: trk_t);
var dirty: boolean; v: ver_t;
begin
  alias k: core[c][l] do
    dirty := false;
    undefine v;
    if k.pend = WB then
      dirty := true;
      v := k.wbv;
    elsif k.st = C_M then
      dirty := true;
      v := k.ver;
    endif;
    if op = INV then
      k.st := C_I;
      undefine k.ver;
    elsif k.st != C_I then
      k.st := C_S;
      if k.pend = UPG then k.dg := true; endif;
    endif;
    assert !k.ack "second ack in flight from one core for one line";
    k.ack := true;
    k.acktrk := e;
    k.ackdirty := dirty;
    if dirty then k.ackv := v; else undefine k.ackv; endif;
  endalias;
end;

-- grant, and the RD_CORE that goes with it, from a pass or an entry
procedure grant_from_bank(c: core_t; l: line_t; w: way_t; g: grant_t);
begin
  if g = G_S then
    respond(c, l, GNT_S, bank_read(w, l));
  elsif g = G_M then
    respond(c, l, GNT_M, bank_read(w, l));
  else
    respond(c, l, GNT_UPG, 0);
    undefine core[c][l].rspv;
  endif;
end;

-- CORES
ruleset c: core_t; l: line_t do

  rule "core read shared"
    !drain & core[c][l].st = C_I & core[c][l].pend = OP_NONE & core[c][l].held = V_NONE
  ==>
  begin
    core[c][l].pend := RD_S;
    core[c][l].sent := true;
  endrule;

  rule "core read for ownership"
    !drain & core[c][l].st = C_I & core[c][l].pend = OP_NONE & core[c][l].held = V_NONE
  ==>
  begin
    core[c][l].pend := RD_X;
    core[c][l].sent := true;
  endrule;

  rule "core upgrade"
    !drain & core[c][l].st = C_S & core[c][l].pend = OP_NONE & core[c][l].held = V_NONE
  ==>
  begin
    core[c][l].pend := UPG;
    core[c][l].sent := true;
  endrule;

  rule "core clean eviction"
    !drain & (core[c][l].st = C_S | core[c][l].st = C_E) & core[c][l].pend = OP_NONE
    & core[c][l].held = V_NONE
  ==>
  begin
    core[c][l].st := C_I;
    undefine core[c][l].ver;
    core[c][l].pend := EVC;
    core[c][l].sent := true;
  endrule;

  rule "core writeback"
    !drain & core[c][l].st = C_M & core[c][l].pend = OP_NONE & core[c][l].held = V_NONE
  ==>
  begin
    core[c][l].wbv := core[c][l].ver;
    core[c][l].st := C_I;
    undefine core[c][l].ver;
    core[c][l].pend := WB;
    core[c][l].sent := true;
  endrule;

  rule "core write"
    (core[c][l].st = C_E | core[c][l].st = C_M) & latest[l] < MAXV
  ==>
  begin
    latest[l] := latest[l] + 1;
    core[c][l].ver := latest[l];
    core[c][l].st := C_M;
  endrule;

  rule "core takes response"
    core[c][l].rsp != R_NONE
  ==>
  begin
    alias k: core[c][l] do
      switch k.rsp
      case GNT_S:
        assert k.pend = RD_S "GNT_S without a read outstanding";
        assert k.rspv = latest[l] "GNT_S data is not the latest";
        k.st := C_S;
        k.ver := k.rspv;
      case GNT_M:
        assert k.pend = RD_X | k.pend = UPG "GNT_M without a request outstanding";
        assert k.rspv = latest[l] "GNT_M data is not the latest";
        k.st := C_E;
        k.ver := k.rspv;
      case GNT_UPG:
        assert k.pend = UPG "GNT_UPG without an upgrade outstanding";
        if k.st = C_S & !k.dg then
          k.st := C_E;
        endif;
      case WB_ACK:
        assert k.pend = WB | k.pend = EVC "WB_ACK without a writeback outstanding";
        undefine k.wbv;
      endswitch;
      assert !k.sent "response before the request arrived";
      k.pend := OP_NONE;
      k.dg := false;
      k.rsp := R_NONE;
      undefine k.rspv;
    endalias;
  endrule;

  rule "core takes invalidate"
    core[c][l].inv != V_NONE
  ==>
  begin
    alias k: core[c][l] do
      if k.pend = RD_S | k.pend = RD_X | (UPG_RULE = 1 & k.pend = UPG & k.st = C_I) then
        assert k.held = V_NONE "second invalidate held";
        k.held := k.inv;
        k.heldtrk := k.invtrk;
      else
        apply_inv(c, l, k.inv, k.invtrk);
      endif;
      k.inv := V_NONE;
      undefine k.invtrk;
    endalias;
  endrule;

  rule "core applies held invalidate"
    core[c][l].held != V_NONE & core[c][l].pend = OP_NONE
  ==>
  begin
    apply_inv(c, l, core[c][l].held, core[c][l].heldtrk);
    core[c][l].held := V_NONE;
    undefine core[c][l].heldtrk;
  endrule;

  rule "request arrives"
    core[c][l].sent
  ==>
  begin
    core[c][l].sent := false;
    ingress[l].q[ingress[l].cnt] := c;
    ingress[l].cnt := ingress[l].cnt + 1;
  endrule;

endruleset;

-- BANK PASS
-- The head of a line's queue is looked up. A head that waits stays, which
-- stands for the park store: only the oldest request of a line is eligible.
function head(l: line_t): core_t;
begin
  return ingress[l].q[0];
end;

function head_op(l: line_t): op_t;
begin
  return core[ingress[l].q[0]][l].pend;
end;

-- another request holds the reservation, so the head takes no entry
function held_back(l: line_t): boolean;
begin
  return resv.valid & !(resv.core = head(l) & resv.line = l);
end;

function hit_way(l: line_t): way_t;
var w: way_t;
begin
  undefine w;
  for x: way_t do
    if dir[x].st != D_I & dir[x].tag = l then w := x; endif;
  endfor;
  return w;
end;

-- a hit answered by an entry after acks
function hit_needs_entry(l: line_t): boolean;
var w: way_t; c: core_t;
begin
  w := hit_way(l);
  c := head(l);
  if head_op(l) = RD_S then
    return dir[w].st = D_E & !dir[w].vec[c];
  endif;
  return others(w, c);
end;

ruleset l: line_t do

  rule "pass: writeback or eviction"
    ingress[l].cnt > 0 & !head_waits(l) & (head_op(l) = WB | head_op(l) = EVC)
  ==>
  var c: core_t; w: way_t; op: op_t;
  begin
    c := head(l);
    op := head_op(l);
    if hits(l) then
      w := hit_way(l);
      if dir[w].st = D_E & dir[w].vec[c] then
        dir[w].st := D_M;
        dir[w].vec[c] := false;
        if op = WB then bank_write_core(w, l, core[c][l].wbv); endif;
      else
        dir[w].vec[c] := false;
      endif;
    elsif entry_on_victim(l) & op = WB then
      -- merge, reached only with VICTIM_RULE = 0
      for x: trk_t do
        if trk[x].valid & trk[x].hasvic & trk[x].vic = l then
          bank_write_core(trk[x].way, l, core[c][l].wbv);
          trk[x].vdirty := true;
        endif;
      endfor;
    endif;
    respond(c, l, WB_ACK, 0);
    pop(l);
  endrule;

  rule "pass: hit answered at once"
    ingress[l].cnt > 0 & !head_waits(l) & head_op(l) != WB & head_op(l) != EVC
    & hits(l) & !hit_needs_entry(l)
  ==>
  var c: core_t; w: way_t; op: op_t;
  begin
    c := head(l);
    op := head_op(l);
    w := hit_way(l);
    if op = RD_S then
      if dir[w].st = D_E then dir[w].st := D_M; endif;
      dir[w].vec[c] := true;
      grant_from_bank(c, l, w, G_S);
    else
      dir[w].st := D_E;
      grant_from_bank(c, l, w, (op = UPG & dir[w].vec[c]) ? G_UPG : G_M);
      dir[w].vec[c] := true;
    endif;
    pop(l);
  endrule;

endruleset;

ruleset l: line_t; e: trk_t do

  rule "pass: hit answered after acks"
    ingress[l].cnt > 0 & !head_waits(l) & head_op(l) != WB & head_op(l) != EVC
    & hits(l) & hit_needs_entry(l) & !trk[e].valid & !held_back(l)
  ==>
  var c: core_t; w: way_t; op: op_t; g: grant_t;
  begin
    c := head(l);
    op := head_op(l);
    w := hit_way(l);
    if op = RD_S then
      g := G_S;
    elsif op = UPG & dir[w].vec[c] then
      g := G_UPG;
    else
      g := G_M;
    endif;
    clear_entry(e);
    trk[e].valid := true;
    trk[e].hit := true;
    trk[e].line := l;
    trk[e].way := w;
    trk[e].req := c;
    trk[e].grant := g;
    for d: core_t do
      if d != c & dir[w].vec[d] then
        trk[e].mask[d] := true;
        send_inv(d, l, (g = G_S) ? DOWN : INV, e);
      endif;
    endfor;
    if g = G_S then
      dir[w].st := D_M;
    else
      dir[w].st := D_E;
      for d: core_t do dir[w].vec[d] := false; endfor;
    endif;
    dir[w].vec[c] := true;
    pop(l);
  endrule;

endruleset;

ruleset l: line_t do

  rule "pass: miss finds every way locked"
    RESERVATION & ingress[l].cnt > 0 & !head_waits(l) & !hits(l)
    & head_op(l) != WB & head_op(l) != EVC
    & !(exists w: way_t do victim_ok(w) endexists) & !resv.valid
  ==>
  begin
    resv.valid := true;
    resv.core := head(l);
    resv.line := l;
  endrule;

endruleset;

ruleset l: line_t; w: way_t; e: trk_t do

  rule "pass: miss"
    ingress[l].cnt > 0 & !head_waits(l) & !hits(l)
    & head_op(l) != WB & head_op(l) != EVC
    & !trk[e].valid & victim_ok(w) & !held_back(l)
  ==>
  var c: core_t; op: op_t;
  begin
    c := ingress[l].q[0];
    op := core[c][l].pend;
    if resv.valid then
      undefine resv;
      resv.valid := false;
    endif;
    clear_entry(e);
    trk[e].valid := true;
    trk[e].line := l;
    trk[e].way := w;
    trk[e].req := c;
    trk[e].grant := (op = RD_S) ? G_S : G_M;
    trk[e].rdout := true;
    if dir[w].st != D_I then
      trk[e].hasvic := true;
      trk[e].vic := dir[w].tag;
      trk[e].vdirty := dir[w].st = D_E | dir[w].st = D_M;
      for d: core_t do
        if dir[w].vec[d] then
          trk[e].mask[d] := true;
          send_inv(d, dir[w].tag, INV, e);
        endif;
      endfor;
    endif;
    clear_way(w);
    dir[w].st := (op = RD_S) ? D_S : D_E;
    dir[w].tag := l;
    dir[w].vec[c] := true;
    pop(l);
  endrule;

endruleset;

-- TRACKER AND MEMORY
ruleset e: trk_t do

  rule "memory serves fill"
    trk[e].valid & trk[e].rdout
  ==>
  begin
    trk[e].rdout := false;
    trk[e].fillcpl := true;
    trk[e].fillv := mem[trk[e].line];
  endrule;

  rule "memory serves writeback"
    trk[e].valid & trk[e].wrout
  ==>
  begin
    trk[e].wrout := false;
    mem[trk[e].vic] := trk[e].wrv;
    undefine trk[e].wrv;
    trk[e].wbcpl := true;
  endrule;

  rule "tracker takes FILL_DONE"
    trk[e].valid & trk[e].fillcpl
  ==>
  begin
    assert !trk[e].hit & !trk[e].filled "completion that no entry waits for";
    trk[e].fillcpl := false;
    trk[e].filled := true;
  endrule;

  rule "tracker takes WB_DONE"
    trk[e].valid & trk[e].wbcpl
  ==>
  begin
    assert trk[e].wbsent & !trk[e].wbdone "completion that no entry waits for";
    trk[e].wbcpl := false;
    trk[e].wbdone := true;
  endrule;

  rule "entry writes victim back"
    trk[e].valid & !trk[e].hit & trk[e].vdirty & !trk[e].wbsent
    & !(exists d: core_t do trk[e].mask[d] endexists)
  ==>
  begin
    trk[e].wrv := bank_read(trk[e].way, trk[e].vic);
    trk[e].wrout := true;
    trk[e].wbsent := true;
  endrule;

  rule "entry fills and grants"
    trk[e].valid & !trk[e].hit & trk[e].filled & !trk[e].granted
    & !(exists d: core_t do trk[e].mask[d] endexists)
    & (trk[e].wbsent | !trk[e].vdirty)
  ==>
  var g: rsp_t;
  begin
    bank[trk[e].way].full := true;
    bank[trk[e].way].line := trk[e].line;
    bank[trk[e].way].ver := trk[e].fillv;
    g := (trk[e].grant = G_S) ? GNT_S : GNT_M;
    respond(trk[e].req, trk[e].line, g, trk[e].fillv);
    trk[e].granted := true;
  endrule;

  rule "entry retires"
    trk[e].valid & !trk[e].hit & trk[e].granted & (!trk[e].wbsent | trk[e].wbdone)
  ==>
  begin
    clear_entry(e);
  endrule;

endruleset;

ruleset c: core_t; l: line_t do

  rule "tracker takes ack"
    core[c][l].ack
  ==>
  var e: trk_t; target: line_t;
  begin
    e := core[c][l].acktrk;
    assert trk[e].valid & trk[e].mask[c] "ack that no entry waits for";
    assert (trk[e].hit & trk[e].line = l) | (!trk[e].hit & trk[e].vic = l)
      "ack for another line";
    trk[e].mask[c] := false;
    if core[c][l].ackdirty then
      bank_write_core(trk[e].way, l, core[c][l].ackv);
      if !trk[e].hit then trk[e].vdirty := true; endif;
    endif;
    core[c][l].ack := false;
    undefine core[c][l].acktrk;
    core[c][l].ackdirty := false;
    undefine core[c][l].ackv;

    -- an entry for a hit answers on its last ack and retires
    if trk[e].hit & !(exists d: core_t do trk[e].mask[d] endexists) then
      grant_from_bank(trk[e].req, trk[e].line, trk[e].way, trk[e].grant);
      clear_entry(e);
    endif;
  endrule;

endruleset;

-- DRAIN
-- Once the cores stop sending, every state must move on until the slice and
-- the links are empty, which the verifier's deadlock check enforces.
function quiescent(): boolean;
begin
  return (forall c: core_t do forall l: line_t do
            core[c][l].pend = OP_NONE & core[c][l].held = V_NONE & !core[c][l].ack
            & core[c][l].inv = V_NONE
          endforall endforall)
         & (forall e: trk_t do !trk[e].valid endforall)
         & !resv.valid;
end;

rule "cores stop sending"
  !drain
==>
begin
  drain := true;
endrule;

rule "drained"
  drain & quiescent()
==>
begin
endrule;

-- START
startstate "empty"
begin
  for w: way_t do
    clear_way(w);
    bank[w].full := false;
    undefine bank[w].line;
    undefine bank[w].ver;
  endfor;
  for l: line_t do
    mem[l] := 0;
    latest[l] := 0;
    ingress[l].cnt := 0;
    undefine ingress[l].q;
  endfor;
  for c: core_t do
    for l: line_t do
      undefine core[c][l];
      core[c][l].st := C_I;
      core[c][l].pend := OP_NONE;
      core[c][l].sent := false;
      core[c][l].dg := false;
      core[c][l].held := V_NONE;
      core[c][l].rsp := R_NONE;
      core[c][l].inv := V_NONE;
      core[c][l].ack := false;
      core[c][l].ackdirty := false;
    endfor;
  endfor;
  for e: trk_t do clear_entry(e); endfor;
  undefine resv;
  resv.valid := false;
  drain := false;
endstartstate;

-- PROPERTIES
invariant "single writer or readers"
  forall l: line_t do
    forall c: core_t do
      (core[c][l].st = C_E | core[c][l].st = C_M) ->
        forall d: core_t do d = c | core[d][l].st = C_I endforall
    endforall
  endforall;

invariant "every copy holds the latest data"
  forall l: line_t do
    forall c: core_t do
      core[c][l].st != C_I -> core[c][l].ver = latest[l]
    endforall
  endforall;

invariant "inclusion"
  forall l: line_t do
    forall c: core_t do
      core[c][l].st != C_I ->
        ((exists w: way_t do dir[w].st != D_I & dir[w].tag = l & dir[w].vec[c] endexists)
         | (exists e: trk_t do
              trk[e].valid & trk[e].mask[c]
              & (trk[e].line = l | (trk[e].hasvic & trk[e].vic = l))
            endexists))
    endforall
  endforall;

invariant "uncached line is current in memory"
  forall l: line_t do
    (!hits(l) & !entry_on_line(l) & !entry_on_victim(l)) -> mem[l] = latest[l]
  endforall;

invariant "shared or modified way is current in the data bank"
  forall w: way_t do
    ((dir[w].st = D_S | dir[w].st = D_M) & !entry_on_line(dir[w].tag)) ->
      (bank[w].full & bank[w].line = dir[w].tag & bank[w].ver = latest[dir[w].tag])
  endforall;

invariant "shared way equals memory"
  forall w: way_t do
    (dir[w].st = D_S & !entry_on_line(dir[w].tag)) -> mem[dir[w].tag] = latest[dir[w].tag]
  endforall;

invariant "one way per line"
  forall x: way_t do forall y: way_t do
    (x != y & dir[x].st != D_I & dir[y].st != D_I) -> dir[x].tag != dir[y].tag
  endforall endforall;

invariant "the reservation holder heads its line's queue with a read"
  resv.valid ->
    (ingress[resv.line].cnt > 0 & ingress[resv.line].q[0] = resv.core
     & core[resv.core][resv.line].pend != WB & core[resv.core][resv.line].pend != EVC
     & !hits(resv.line));
