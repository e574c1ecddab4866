
-- COVERAGE WITH TWO LINES
cover "a read of an owned line waits behind the reservation"
  resv.valid
  & exists l: line_t do
      l != resv.line & ingress[l].cnt > 0 & !head_waits(l)
      & head_op(l) != WB & head_op(l) != EVC & hits(l) & hit_needs_entry(l)
    endexists;
