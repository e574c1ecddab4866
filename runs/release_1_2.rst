Release 1.2 run
===============

Release 1.2 repairs four defects of release 1.1 at their causes in the RTL (the arbiter's ranking of
waiting requests, the order of responses on the response link, the cycle of a WB_ACK against its
``WR_CORE``, and the reset of ``INJECT.ARM``), leaves the monitor keep-out open in the hand-off
abstract, and signs the ECO revision off against the locked limits that give the mesh-stop links 560
ps in and 580 ps out. Both revisions were built again from synthesis.

Repairs and their bench cases
-----------------------------

Each repair has a bench case that failed on release 1.1 (commit 9c9f6d8) and passes now:

==========================  ====================  ====================================================
case                        run                   release 1.1
==========================  ====================  ====================================================
``waiting_request_order``   ``test=limits``       READ of miss 21 after the READs of 34 later misses
``fill_answers``            ``test=latency``      read hits answered in up to 11 cycles
``hit_kinds``               ``test=latency``      a WB behind two writing passes answered in 8 cycles
``reset_keeps_inject``      ``test=core_reset``   ``INJECT`` read ``0000000c`` after the walk, no
                                                  parity error logged or counted
==========================  ====================  ====================================================

The first repair of the response link kept one queue for all pass responses. The latency run's loaded
traffic, added at the same time, then showed hits of both banks waiting behind a WB_ACK that waited
for its ``WR_CORE`` on a busy data-bank link (8 to 10 cycles at 80% of a request per clock), and a
hit held in R passed by younger hits of the other bank. The final response link has a queue per
bank, a queue for held WB_ACKs and one for entry answers, and sends the older bank response first.
The second review of that link found three faults (design review, S1 to S3), among them a break of
the order of requests to one line that the bench's random seed 40 showed; they were repaired before
the release run.

Layout trials
-------------

Every RTL version of the repair changed the netlist enough to move the detailed route's trouble
spots. All figures are the flow's own, at 7 threads.

=========================================  ==========  ==========  =========  =======  =============
RTL and flow                               DRC after   setup (ps)  hold (ps)  cells    where
                                           route
=========================================  ==========  ==========  =========  =======  =============
one pass-response queue                    211         n/r         n/r        n/r      east junction,
                                                                                       centre
per-bank queues, stamps                    86          n/r         n/r        n/r      keep-out SW
                                                                                       corner 43,
                                                                                       LRU0 25, LRU1 18
the same, keep-out ring                    0           +0.7        +7.4       72,061   -
the same, ring and junctions at 20%        0           +29.3       +9.6       72,664   -
final RTL, ring and junctions at 20%       0           +11.3       +7.7       72,291   -
final RTL, ring, junctions at 30%          0           +43.1       +8.3       71,966   release layout
=========================================  ==========  ==========  =========  =======  =============

Cells stood packed against the keep-out's row halo, and the wires that turn round its corners found
no tracks there. The ring of partial blockage (30% within 4 um, in global placement only, as at the
LRU junctions) removed those markers and, in the trials, those at the junctions as well. Lower
density at the junctions gave more setup margin on one netlist and less on the next, and more cells
each time; the release keeps 30%, whose layout is the only one of the final RTL under the goal of
72,000 placed cells.

Release run
-----------

The release run is the sign-off of commit 0f9fde1, made on 2026-12-22 in a new work tree of the
repository with an empty build folder:

.. code-block:: text

   make gds THREADS=7                 # at commit f8e932f, which differs from 0f9fde1 only in doc/
   make eco-rev THREADS=7
   make signoff THREADS=7 SIGNOFF_RECORD=--record SIGNOFF_CORES=8   # at 0f9fde1: rebuilt nothing
   make handoff THREADS=7
   make pin-tables THREADS=4
   make layout-images THREADS=4
   signoff run signoff/dir_slice.toml -j 6 --release --out build/signoff/release_dir_slice
   signoff run signoff/dir_slice_eco.toml -j 8 --release --out build/signoff/release_dir_slice_eco
   make macro-margins THREADS=7

The layouts were built before the last documentation commits, which no flow stage reads; ``make
signoff`` on 0f9fde1 found every stage's inputs unchanged and started the sign-off at once. Each
release run started as soon as the ``--record`` run of its level had written its figures to
``runs/signoff.csv``, which the release run's ``record`` check compares with, and ran beside the next
run. ``make macro-margins`` rebuilt the base from the floorplan on, although no input's content had
changed. Two things may have left a stage stamp that differed: ``make pin-tables`` and ``make
layout-images`` ran with 4 threads in the same tree, and a ``make eco-rev`` left over from a stopped
earlier build in the same folder started two seconds after this build's synthesis and failed at once
at the global route. The cause was not looked into further. The rebuilt final DEF has the same
SHA-256 (``5301981183a1...``) as the signed-off one, so the release figures stand. ``make
area-power`` was not run.

==========================================  ========  ========  ========  ==============================
run                                         started   ended     took      verdict
==========================================  ========  ========  ========  ==============================
flow, base to GDS                           01:28:59  01:41:17  12.3 min  built
ECO revision script and its GDS             01:41:24  01:45:10  3.8 min   built
``dir_slice``, ``--record``                 01:47:36  02:50:54  1 h 03    SIGNOFF PASS
``make handoff``, both revisions            01:47:31  01:50:06  2.6 min   every view checked
``dir_slice``, own checks                   02:50:54  02:54:17  3.4 min   every check passed
``dir_slice``, ``--release``, 6 jobs        02:51:05  04:06:50  1 h 16    SIGNOFF PASS
``dir_slice_eco``, ``--record``             02:54:17  03:52:21  58 min    SIGNOFF PASS
``dir_slice_eco``, own checks               03:52:21  03:53:58  1.6 min   every check passed
``dir_slice_eco``, ``--release``, 8 jobs    03:52:27  04:53:03  1 h 01    SIGNOFF PASS
==========================================  ========  ========  ========  ==============================

Times are UTC. With two sign-off runs side by side the machine's memory, sampled every 30 s, reached
at most 38.4 GB of its 47 GB. The release runs were started with a raised out-of-memory score, so
that the kernel would have stopped a release run rather than a ``--record`` run; it stopped none.

Base revision ``dir_slice``
---------------------------

The release run of the base:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 87 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 240 s
   PASS  bench        15 of 15 items passed, 261 s
   PASS  crossings    3 of 3 items passed, 265 s
   PASS  coverage     3 of 3 items passed, 299 s
   PASS  equiv        6 of 6 items passed, 367 s
   PASS  rtl          7 of 7 items passed, 980 s
   PASS  grid         7 of 7 items passed, 1526 s
   PASS  lvs          7 of 7 items passed, 1544 s
   PASS  electrical   13 of 13 items passed, 1576 s
   PASS  parasitics   3 of 3 items passed, 1578 s
   PASS  slack        36 of 36 items passed, 1582 s
   PASS  corners      11 of 11 items passed, 1583 s
   PASS  gatesim      24 of 24 items passed, 1676 s
   PASS  power        3 of 3 items passed, 1980 s
   PASS  macros       11 of 11 items passed, 1988 s
   PASS  ir           2 of 2 items passed, 2425 s
   PASS  exceptions   3 of 3 items passed, 2541 s
   PASS  clocks       13 of 13 items passed, 2542 s
   PASS  constrained  19 of 19 items passed, 2542 s
   PASS  sdc          20 of 20 items passed, 2543 s
   PASS  routing      6 of 6 items passed, 3537 s
   PASS  drc          3 of 3 items passed, 3752 s
   PASS  mutants      2 of 2 items passed, 3832 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 712 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_req_per_kcycle=992 bench_hit_latency_cycles=7 synth_cells=63700 die_area_um2=64875 core_area_um2=62663 cell_area_um2=11456 wire_length_um=1.0408e+06 power_mw=107.29 period_ns=1.111 setup_slack_ns=0.055886 hold_slack_ns=0.008179 timed_endpoints=58948 exceptions=8 excepted_endpoints=8 max_delays_ns=0.8 cell_power_mw=14.313
   SIGNOFF PASS dir_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

==================================  ===========================  ==================================
figure (sign-off unless named)      measured                     limit
==================================  ===========================  ==================================
setup slack, ``func``               +55.9 ps SS, +117.9 TT,      0
                                    +136.7 FF
hold slack, ``func`` / ``shift``    +8.2 / +8.2 ps FF            0
setup slack, ``shift``              +446.5 ps SS                 0
IR drop VDD / VSS                   2.09% / 2.04%                3% per rail
power (TT workload)                 107.3 mW, 93.0 of it         -
                                    the memories' fixed figure
standard-cell power (TT workload)   14.31 mW                     17.77 mW (goal)
standard-cell area                  11,456 um2                   12,350 um2 (goal)
placed standard cells               71,966 (63,700 synthesized)  72,000 (goal)
clock-pin slew, TT                  39.1 ps                      60 ps
port-register skew, ``clk_core``    17.2 ps SS                   55.6 ps
insertion, ``clk_core`` SS          306.0 ps last, 285.3 mean    350 ps (own check)
skew, ``clk_core`` / ``clk_ctrl``   55.6 / 3.4 ps SS             80 ps (own check)
utilization                         55.5% (sign-off), 55.8%      -
                                    of the core less the
                                    keep-out (own check)
mutants                             27 of 30, 18 of 20 control   26 of 30, 14 of 20 control
coverage                            100% lines, 98.9% branches   90%
DRC                                 0 on 137 of 682 windows      0
==================================  ===========================  ==================================

The worst setup path at SS runs from a way group's registered tag word to the error log
(``u_bank0.g_group[2].u_group.w_tag_word[13]`` to ``u_csr.err_detail_q[9]``); the worst hold path at
FF is a scan link inside bank 1's W stage. The own checks in ``make signoff`` passed: ``check-layout``
(12 of 12, 8 chains of 1,664 and 1,665 flip-flops, 7.2% SLVT), ``check-clocks`` (every limit at SS,
TT and FF), ``scan-flush`` (8 chains shift 512 bits end to end) and ``reset-x`` (every control output
known from cycle 5 on the RTL and the routed netlist). ``make macro-margins`` on the sign-off
parasitics: at SS setup +85.3 ps into the memories and +56.9 ps from their outputs, hold +76.7 ps
into them; at FF hold +15.3 ps into them; the memory clocks arrive from 255.7 to 293.2 ps against a
register mean of 288.1 ps at SS. The memories' timing views are typical-only, so every memory path
and the power figure rest on estimates.

The latency run of the bench (seed 1) timed 6 hits quiet (worst 5), 10 behind two writing passes (7),
527 among misses of other sets at 50% (7), 809 at 80% (7, 5 WBs left out whose ``WR_CORE`` waited for
the data-bank link past the limit) and 31 among returning fills (7).

ECO revision ``dir_slice_eco``
------------------------------

The script moved the 25 data-bank pins to the north edge, added 5 buffers, moved and removed no cell
and resized 21 in place; ``make check-eco-tree`` found the clock tree (1,170 cells, 183 of them clock
gates, and 13,334 sinks) unchanged cell for cell, and ``check-eco-layout`` (13 of 13, the pin order
among them) and ``check-eco-clocks`` passed. Its sign-off held the mesh-stop ports to 560 ps in and
580 ps out, from the locked limits: setup +55.9 ps at SS, hold +8.2 ps at FF, IR drop 2.10% and
2.04%, 71,971 placed standard cells, 11,456 um2, 14.34 mW of 107.3 mW, mutants 27 of 30 and 18 of 20.

The release run of the revision:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  structure    7 of 7 items passed, 118 s
   PASS  design       14 of 14 items passed, 170 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 229 s
   PASS  crossings    3 of 3 items passed, 327 s
   PASS  equiv        6 of 6 items passed, 414 s
   PASS  coverage     3 of 3 items passed, 543 s
   PASS  placement    4 of 4 items passed, 674 s
   PASS  frozen       8 of 8 items passed, 686 s
   PASS  grid         7 of 7 items passed, 941 s
   PASS  rtl          7 of 7 items passed, 1167 s
   PASS  gatesim      24 of 24 items passed, 1312 s
   PASS  lvs          7 of 7 items passed, 1572 s
   PASS  macros       11 of 11 items passed, 1676 s
   PASS  electrical   13 of 13 items passed, 1781 s
   PASS  parasitics   3 of 3 items passed, 1788 s
   PASS  slack        36 of 36 items passed, 1793 s
   PASS  corners      11 of 11 items passed, 1795 s
   PASS  power        3 of 3 items passed, 1996 s
   PASS  ir           2 of 2 items passed, 2614 s
   PASS  exceptions   3 of 3 items passed, 2909 s
   PASS  constrained  19 of 19 items passed, 2909 s
   PASS  clocks       13 of 13 items passed, 2910 s
   PASS  sdc          20 of 20 items passed, 2910 s
   PASS  mutants      2 of 2 items passed, 2945 s
   PASS  drc          3 of 3 items passed, 3003 s
   PASS  routing      6 of 6 items passed, 3616 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_req_per_kcycle=992 bench_hit_latency_cycles=7 synth_cells=63700 die_area_um2=64875 core_area_um2=62663 cell_area_um2=11456 wire_length_um=1.0438e+06 power_mw=107.32 period_ns=1.111 setup_slack_ns=0.055886 hold_slack_ns=0.008179 timed_endpoints=58948 exceptions=8 excepted_endpoints=8 max_delays_ns=0.8 eco_cells_changed_pct=0.0069472 cell_power_mw=14.34
   SIGNOFF PASS dir_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run or not checked
----------------------

``make area-power`` (the breakdown in the plan is release 1.1's), the Murphi models (unchanged, and
their pipeline model always parks a waiting pass), and the latency run on seeds other than the
bench's own in sign-off (on 40 further seeds a WB takes 8 to 10 cycles on four, see the design
review). The Makefile's default of 8 threads was not run on this commit.
