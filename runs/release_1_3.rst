Release 1.3 run
===============

Release 1.3 repairs three defects of release 1.2 at their causes in the RTL: a hit's grant that
waited on the response link behind a WB_ACK held for the data-bank link, a hit that lost a cycle in
its bank's staging register, and an ``INJECT.ARM`` written in the cycle of an injection that stayed
armed and injected nothing. Both revisions were built again from synthesis, the ECO revision by its
script on the new base.

Repairs and their bench cases
-----------------------------

Each repair has a bench case that fails on release 1.2 (commit d3087e2, with this release's
testbench) and passes now:

============================  ==================  =====================================================
case                          run                 release 1.2
============================  ==================  =====================================================
``grant_past_held_wb_ack``    ``test=latency``    the grant of a hit to Z of bank 0, issued while a
                                                  WB_ACK of bank 1 waits for its ``WR_CORE`` behind a
                                                  busy data-bank link, leaves in cycle 15, 8 cycles
                                                  after the request
``staged_hit``                ``test=latency``    three reads to one busy bank answered in 5, 6 and 8
                                                  cycles; the third waited a cycle in the request pool
                                                  before its staging register took it
``inject_rearm``              ``test=errors``     ``INJECT`` reads ``1d`` (still armed) after two more
                                                  lookups, and ``CNT_PARITY`` is one short
============================  ==================  =====================================================

Causes and repairs:

* Response link. A WB_ACK held for its ``WR_CORE`` went into its bank's pass-response queue whenever
  that queue was not empty, and the link's turn then waited on it, so a hit of either bank waited
  for the data-bank link. Now it always goes to the WB_ACK queue while that queue has room, carrying
  the count of its bank's responses queued ahead of it, and holds back only responses of its set. A
  WB_ACK released 6 or more cycles after its request arrived moves to a late register and goes after
  the pass responses, so the WB_ACKs behind it keep their time (the first version without that
  register failed the latency run on 4 of 40 seeds, design review T6).
* Request ingress. A new request to a bank whose pass was busy went through the request pool and was
  staged a cycle later, so a hit arriving while its bank was busy lost that cycle. The pin register's
  request is now staged in its arrival cycle when no pool request of its bank is chosen, and the
  response link's stamps are arrival cycles, so staging does not make a hit look younger.
* Register block. The injection cleared ``ARM`` in the cycle in which a write set it again, and the
  write was lost. A write of ``ARM`` in that cycle now keeps it armed for the next lookup.

The latency run gained loaded traffic with the banks drawn at random at 50% and 80% of a request
per clock (bench section on hit latency in the plan). The latency run on seeds 1 to 40 at both sizes
gives 7 cycles on every seed; over the 40 seeds at 24 entries it timed 19,910 and 31,852 hits with
the banks in turn and 19,216 and 20,830 with the banks at random, at 50% and 80%.

Synthesis and layout trials
---------------------------

The repairs moved synthesis from 63,718 cells for release 1.2's RTL to 64,326 at one build, and the
placed design to 73,675 cells at the global route with 45 routing violations left. The count hangs on
the order in which the synthesizer meets the gates, by several hundred cells for a small change, so
synthesis now keeps the best of eight builds from different gate orders by its own estimate; release
1.2's RTL keeps its netlist, its first build being the best. All figures below are the flow's own, at
7 threads.

=========================================  ==========  ==========  =========  =======  ==============
RTL and flow                               DRC after   setup (ps)  hold (ps)  cells    where
                                           route
=========================================  ==========  ==========  =========  =======  ==============
first repair, one synthesis build          45          n/r         n/r        n/r      -
first repair, best of eight builds         0           n/r         n/r        71,206   -
first late register, junctions at 30%      87          n/r         n/r        n/r      -
final RTL, junctions at 20%                0           +4.7        n/r        71,177   -
final RTL, junctions at 30%                0           +27.2       +8.5       71,756   release layout
=========================================  ==========  ==========  =========  =======  ==============

The release keeps the committed 30% at the LRU junctions: at 20% the final RTL placed fewer cells
but kept 22.5 ps less setup margin.

Release run
-----------

The release run is the sign-off of commit 7a1e477, made on 2026-12-22 in a new work tree of the
repository with an empty build folder:

.. code-block:: text

   make gds THREADS=7
   make eco-rev THREADS=7
   signoff run signoff/dir_slice.toml -j 7 --record --out build/signoff/dir_slice
   signoff run signoff/dir_slice_eco.toml -j 7 --record --out build/signoff/dir_slice_eco
   make handoff THREADS=7
   make pin-tables THREADS=7
   make layout-images THREADS=7
   make -s CHECK -o ... NETLIST_STAGE=eco THREADS=7   # each own check of make signoff, on the built layout
   signoff run signoff/dir_slice.toml -j 7 --release --out build/signoff/release_dir_slice
   signoff run signoff/dir_slice_eco.toml -j 7 --release --out build/signoff/release_dir_slice_eco

The two ``--record`` runs went side by side, as did the two release runs, instead of one after the
other inside ``make signoff``; the own checks ran with the options that ``make signoff`` gives them
(every flow result kept with ``-o``). The commits after 7a1e477 change only documents and records.
``make macro-margins`` and ``make area-power`` were not run.

==========================================  ========  ========  ========  ==============================
run                                         started   ended     took      verdict
==========================================  ========  ========  ========  ==============================
flow, base to GDS                           17:03:32  17:12:22  8.8 min   built
ECO revision script and its GDS             17:12:24  17:15:19  2.9 min   built
``dir_slice``, ``--record``, 7 jobs         17:15:51  17:59:13  43 min    SIGNOFF PASS
``dir_slice_eco``, ``--record``, 7 jobs     17:16:11  17:55:30  39 min    SIGNOFF PASS
``make handoff``, both revisions            17:16:32  17:18:33  2.0 min   every view checked
pin tables and layout pictures              17:19:29  17:20:14  0.8 min   written
own checks of ``dir_slice``                 17:36:08  17:38:25  2.3 min   every check passed
own checks of ``dir_slice_eco``             17:38:25  17:39:12  0.8 min   every check passed
``dir_slice_eco``, ``--release``, 7 jobs    17:59:03  18:33:06  34 min    SIGNOFF PASS
``dir_slice``, ``--release``, 7 jobs        18:42:48  19:21:21  39 min    SIGNOFF PASS
==========================================  ========  ========  ========  ==============================

Times are UTC. The own checks ran at a lower priority beside the two ``--record`` runs, and the
handoff, pin tables and pictures beside them too. Memory was not sampled in this run.

Base revision ``dir_slice``
---------------------------

The own checks passed: ``check-layout`` (12 of 12, 8 chains of 1,689 and 1,690 flip-flops, 8.7%
SLVT, 55.9% of the core less the keep-out), ``check-clocks`` (every limit at SS, TT and FF; at SS
``clk_core`` 320.3 ps last and 287.5 ps mean insertion, 69.2 ps skew, ``clk_ctrl`` 293.6 ps last and
17.3 ps skew), ``scan-flush`` (8 chains shift 512 bits end to end) and ``reset-x`` (every control
output known from cycle 5 on the RTL and the routed netlist). Its ``--record`` run ended in SIGNOFF
PASS with 29 passed (``frozen`` and ``record`` not applicable, 17 figures written).

==================================  ===========================  ==================================
figure (sign-off unless named)      measured                     limit
==================================  ===========================  ==================================
setup slack, ``func``               +40.1 ps SS, +393.7 FF       0
hold slack, ``func`` / ``shift``    +7.7 / +7.7 ps FF            0
setup slack, ``shift``              +444.8 ps SS                 0
IR drop VDD / VSS                   2.13% / 2.00%                3% per rail
power (TT workload)                 107.3 mW                     -
standard-cell power (TT workload)   14.34 mW                     17.77 mW (goal)
standard-cell area                  11,532 um2                   12,350 um2 (goal)
placed standard cells               71,756 (63,369 synthesized)  72,000 (goal)
clock-pin slew, TT                  45.5 ps                      60 ps
insertion, ``clk_core`` SS          320.3 ps last, 287.5 mean    350 ps (own check)
skew, ``clk_core`` / ``clk_ctrl``   69.2 / 17.3 ps SS            80 ps (own check)
mutants                             27 of 30, 16 of 20 control   26 of 30, 14 of 20 control
coverage                            100% lines, 99.2% branches   90%
DRC                                 0 on 137 of 682 windows      0
==================================  ===========================  ==================================

The worst setup path at SS runs from the request ingress's park count to its request credit
(``u_req_in.parked_count[0]`` to ``u_req_in.req_credit``); the worst hold path at FF is a scan link
from bank 1's response queue into a way group's tag word. The setup margin is 15.8 ps below release
1.2's +55.9 ps; the worst path now ends at the request credit, which the staging decision of the
request ingress also drives (design review T13). The latency run of the
bench (seed 1) gave 7 cycles.

The release run of the base:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 44 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  structure    7 of 7 items passed, 50 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 124 s
   PASS  crossings    3 of 3 items passed, 198 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  placement    4 of 4 items passed, 486 s
   PASS  lvs          7 of 7 items passed, 550 s
   PASS  grid         7 of 7 items passed, 641 s
   PASS  rtl          7 of 7 items passed, 715 s
   PASS  gatesim      24 of 24 items passed, 913 s
   PASS  parasitics   3 of 3 items passed, 925 s
   PASS  electrical   13 of 13 items passed, 925 s
   PASS  slack        36 of 36 items passed, 926 s
   PASS  corners      11 of 11 items passed, 926 s
   PASS  macros       11 of 11 items passed, 979 s
   PASS  power        3 of 3 items passed, 1073 s
   PASS  exceptions   3 of 3 items passed, 1456 s
   PASS  constrained  19 of 19 items passed, 1456 s
   PASS  clocks       13 of 13 items passed, 1457 s
   PASS  sdc          20 of 20 items passed, 1457 s
   PASS  ir           2 of 2 items passed, 1463 s
   PASS  drc          3 of 3 items passed, 1881 s
   PASS  mutants      2 of 2 items passed, 2036 s
   PASS  routing      6 of 6 items passed, 2045 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 257 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_req_per_kcycle=994 bench_hit_latency_cycles=7 synth_cells=63369 die_area_um2=64875 core_area_um2=62663 cell_area_um2=11532 wire_length_um=1.0682e+06 power_mw=107.31 period_ns=1.111 setup_slack_ns=0.04009 hold_slack_ns=0.007692 timed_endpoints=59750 exceptions=8 excepted_endpoints=8 max_delays_ns=0.8 cell_power_mw=14.335
   SIGNOFF PASS dir_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

ECO revision ``dir_slice_eco``
------------------------------

The script moved the 25 data-bank pins to the north edge, added 12 buffers, moved and removed no
cell and resized 38 in place; ``make check-eco-tree`` found the clock tree (1,217 cells, 184 of them
clock gates, and 13,534 sinks) unchanged cell for cell, and ``check-eco-layout`` (13 of 13, the pin
order among them) and ``check-eco-clocks`` passed. Its sign-off held the mesh-stop ports to 560 ps in
and 580 ps out, from the locked limits: setup +40.1 ps at SS, hold +7.7 ps at FF, IR drop 2.13% and
2.00%, 71,768 placed standard cells, 11,533 um2, 14.38 mW of 107.4 mW, mutants 27 of 30 and 16 of 20.
Its ``--record`` run ended in SIGNOFF PASS with 29 passed (``record`` not applicable, 17 figures
written).

The release run of the revision:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  structure    7 of 7 items passed, 40 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 99 s
   PASS  crossings    3 of 3 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  coverage     3 of 3 items passed, 244 s
   PASS  frozen       8 of 8 items passed, 281 s
   PASS  lvs          7 of 7 items passed, 436 s
   PASS  rtl          7 of 7 items passed, 610 s
   PASS  grid         7 of 7 items passed, 674 s
   PASS  placement    4 of 4 items passed, 686 s
   PASS  macros       11 of 11 items passed, 806 s
   PASS  gatesim      24 of 24 items passed, 807 s
   PASS  power        3 of 3 items passed, 956 s
   PASS  electrical   13 of 13 items passed, 971 s
   PASS  parasitics   3 of 3 items passed, 971 s
   PASS  slack        36 of 36 items passed, 975 s
   PASS  corners      11 of 11 items passed, 976 s
   PASS  ir           2 of 2 items passed, 1304 s
   PASS  exceptions   3 of 3 items passed, 1560 s
   PASS  constrained  19 of 19 items passed, 1560 s
   PASS  clocks       13 of 13 items passed, 1560 s
   PASS  sdc          20 of 20 items passed, 1561 s
   PASS  drc          3 of 3 items passed, 1737 s
   PASS  mutants      2 of 2 items passed, 1904 s
   PASS  routing      6 of 6 items passed, 2031 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_req_per_kcycle=994 bench_hit_latency_cycles=7 synth_cells=63369 die_area_um2=64875 core_area_um2=62663 cell_area_um2=11533 wire_length_um=1.0738e+06 power_mw=107.36 period_ns=1.111 setup_slack_ns=0.040066 hold_slack_ns=0.007693 timed_endpoints=59750 exceptions=8 excepted_endpoints=8 max_delays_ns=0.8 eco_cells_changed_pct=0.016721 cell_power_mw=14.381
   SIGNOFF PASS dir_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run or not checked
----------------------

``make macro-margins`` and ``make area-power`` (the breakdown in the plan is release 1.1's), the
Murphi models (unchanged, and their pipeline model always parks a waiting pass), and ``make
signoff`` as one command: its two levels and own checks were run as listed above. The Makefile's
default of 8 threads was not run on this commit.
