
-- COVERAGE WITH TWO LOCKED SETS
cover "a miss waits behind the reservation of another set"
  resv.valid
  & exists i: park_t do
      park[i].st = P_WAIT & park[i].cause = CAUSE_RESV & set_of(req[park[i].id].line) != resv.set
    endexists;

cover "both sets are fully locked"
  forall s: set_t do forall w: way_t do set_locked(trk, s, w) endforall endforall;

cover "a locked miss leaves a free reservation to an older request"
  exists i: park_t do park[i].st = P_WAIT & park[i].cause = CAUSE_RESV & park[i].holder = park[i].id endexists;
