
-- COVERAGE WITH EGRESS ROOM
cover "the holder stalls"
  resv.valid & resv.stalled;

cover "a request waits behind a stalled reservation"
  resv.valid & resv.stalled
  & exists i: park_t do park[i].st = P_WAIT & park[i].cause = CAUSE_RESV endexists;
