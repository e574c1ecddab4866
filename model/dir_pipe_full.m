
-- COVERAGE WITH ONE ENTRY
cover "the holder stalls for a tracker entry"
  resv.valid & resv.stalled
  & exists i: park_t do park[i].st = P_WAIT & park[i].cause = CAUSE_FULL endexists;
