Sign-off with the set reservation
=================================

``make signoff SIGNOFF_RECORD=--record`` ran on commit f1319e7 from an empty build folder: the flow
rebuilt both revisions from synthesis (9 minutes to the base GDS, 10 with the ECO revision), then
``signoff run signoff/dir_slice.toml --record`` ran every check and ended in SIGNOFF PASS. The layout is byte for byte the one
that the flow built from the same RTL earlier in the day, so the figures of the earlier
``signoff-iter`` run (``--only slack,electrical,clocks``) apply to it too.

Base revision
-------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  crossings    3 of 3 items passed, 469 s
   PASS  equiv        6 of 6 items passed, 678 s
   PASS  coverage     3 of 3 items passed, 730 s
   PASS  lvs          7 of 7 items passed, 949 s
   PASS  bench        15 of 15 items passed, 1339 s
   PASS  rtl          7 of 7 items passed, 1643 s
   PASS  grid         7 of 7 items passed, 1709 s
   PASS  placement    4 of 4 items passed, 2350 s
   PASS  power        3 of 3 items passed, 3220 s
   PASS  macros       11 of 11 items passed, 3528 s
   PASS  electrical   13 of 13 items passed, 3730 s
   PASS  parasitics   3 of 3 items passed, 3742 s
   PASS  slack        36 of 36 items passed, 3748 s
   PASS  corners      11 of 11 items passed, 3751 s
   PASS  ir           2 of 2 items passed, 4052 s
   PASS  gatesim      24 of 24 items passed, 4261 s
   PASS  exceptions   3 of 3 items passed, 5677 s
   PASS  clocks       13 of 13 items passed, 5678 s
   PASS  constrained  19 of 19 items passed, 5678 s
   PASS  sdc          20 of 20 items passed, 5678 s
   N/A   antenna      the kit has no antenna rules

The rest of the checks ended the run in SIGNOFF PASS:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 6774 s
   PASS  drc          3 of 3 items passed, 7283 s
   PASS  mutants      2 of 2 items passed, 7489 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 859 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_req_per_kcycle=994 bench_hit_latency_cycles=7 synth_cells=69255 die_area_um2=64875 core_area_um2=62663 cell_area_um2=12266 wire_length_um=1.1151e+06 power_mw=112.64 period_ns=1.111 setup_slack_ns=0.082041 hold_slack_ns=0.00601 timed_endpoints=58954 exceptions=8 excepted_endpoints=8 max_delays_ns=0.8
   SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The run took 2 hours 20 minutes, longer than before, because the bench and mutant work of the session
ran beside it. The make target's wrapper was stopped after the base run had started, so that the ECO
revision's sign-off could start beside it; the base run itself went on to its verdict, and the base's
own checks were then run by hand on the same layout. DRC ran on 137 of the die's 682 windows, and
109,281 markers lie in rules that stock blocks break too and are not judged.

==================================  ======================  ==================
figure                              measured                limit
==================================  ======================  ==================
setup slack, func SS                +82.0 ps                0
hold slack, func and shift FF       +6.0 ps                 0
IR drop VDD / VSS                   2.15% / 2.18%           3%
insertion, ``clk_core`` SS          265.0 ps last, 238.8    350 ps
skew, ``clk_core`` / ``clk_ctrl``   41.9 / 9.1 ps           80 ps (own check)
clock-pin slew, TT                  51.0 ps                 60 ps
die                                 300.348 x 216.0 um      64,900 um2
placed cells                        82,106                  100,000
==================================  ======================  ==================

The slack figures are those of the ``signoff-iter`` run on the same layout; the setup and hold
figures of this run's own timing reports agree. The own checks of the base ran on the same layout
and passed: ``check-layout`` (12 of 12, starting utilization 53.2% in the fixed outline, 57.1%
routed), ``check-clocks`` (every limit at SS, TT and FF), ``scan-flush`` (8 chains shift 512 bits)
and ``reset-x`` (every control output known from cycle 5 on the RTL and the placed netlist).

Memory pins
-----------

``make macro-margins`` reads the layout with the parasitics that this run extracted. The memory
clocks arrive from 225.7 to 259.5 ps against a register mean of 240.3 ps at SS, that is from 15 ps
early to 19 ps late rather than the planned 20 ps early, and every memory pin still meets setup and
hold:

==================================  ==========  ==========
worst slack                         SS          FF
==================================  ==========  ==========
setup into memory inputs            +96.7 ps    +537.6 ps
hold into memory inputs             +72.4 ps    +12.8 ps
setup from memory outputs           +84.9 ps    +419.9 ps
hold from memory outputs            +147.4 ps   +152.3 ps
==================================  ==========  ==========

These rest on the memories' typical-only timing view with its 10% derate.

Mutants
-------

In this run, with the bench of commit f1319e7, the mutant check passed with 26 of 30 over all
modules (the answer mark's hold path proved equivalent) and 18 of 20 in control logic. Its survivors
were the four below and two more that later bench cases catch: a stuck node of the round-robin prefix
chain of the tracker's memory arbiter (``write_turns`` now checks every turn with waiting entries
above and below) and a wrong bit of the reservation's entry mask (``locked_set_progress`` now checks
the bound with each locking entry retiring first).

With the bench of commit af38071, ``signoff run signoff/dir_slice.toml --only design,bench,mutants``
gave 27 of 30 over all modules and 18 of 20 in control logic. On commit 6eb49c7, with the refusal
rule, the same check as CI runs it gives 28 of 30 (two more proved equivalent, the answer mark's hold
path among them) and 18 of 20 in control logic, with 100% of lines and 99.2% of branches covered.
The survivors there, and why no test catches them:

* ``dir_rf_128x64.sv``: the LRU macro's read enable held at 1. A read changes nothing in the macro,
  and its data is taken into L only with a pass that reads in R, so the extra reads reach no output.
  Equivalent at the ports.
* ``dir_req_in.sv`` line 148: a request held by a reservation is not counted as one. It then ranks
  with the unparked requests and does not close its bank's direct path. With 24 entries only one set
  can be fully locked, and a held request is not eligible while the reservation stands, so this
  changes only the order of passes and the latency of other sets' requests, which the specification
  leaves free.
* Control, ``dir_bank.sv`` line 717: the W stage's valid bit held at 1 in the parity event. With the
  bank idle, the event reads the last pass's words, which always carry good parity (the injection
  flips a bit only during its own pass), so no port shows it.
* Control, ``dir_tracker.sv`` line 522: the mark that holds an entry's writeback behind its fill READ
  held as reached. The READ is written into the memory queue in the same cycle as the entry, and the
  WRITE can be granted only later, so the queue's order alone keeps the READ first.

ECO revision
------------

The ECO revision was made again by ``make eco-rev`` on this base: 25 pins moved, 0 cells added or
moved, 18 resized in place, and the clock tree (858 cells, 13,385 sinks) unchanged, as
``make check-eco-tree`` and ``make check-eco-layout`` (13 of 13) show. Its complete sign-off run was
started beside the base's and stopped after 24 minutes, so that the machine's time went to the bench
and its mutant check. Until then these checks had passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 96 s
   PASS  structure    7 of 7 items passed, 115 s
   PASS  design       14 of 14 items passed, 142 s
   PASS  bench        15 of 15 items passed, 427 s
   PASS  crossings    3 of 3 items passed, 481 s
   PASS  grid         7 of 7 items passed, 568 s
   PASS  placement    4 of 4 items passed, 635 s
   PASS  coverage     3 of 3 items passed, 709 s
   PASS  equiv        6 of 6 items passed, 722 s
   PASS  frozen       8 of 8 items passed, 939 s
   PASS  lvs          7 of 7 items passed, 1275 s

The rest of its checks, timing with the 560/580 ps budgets among them, did not run and are open.

Not run
-------

The complete sign-off of the ECO revision, and a complete sign-off of either revision with the final
bench and the refusal rule of the set reservation, which came after this run.
