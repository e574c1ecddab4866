Release 1.4 run
===============

Release 1.4 repairs one defect of release 1.3 at its cause in the RTL: a read hit that waited on the
response link behind a fifth WB_ACK held for the data-bank link. Both revisions were built again
from synthesis, the ECO revision by its script on the new base.

Repair and its bench case
-------------------------

The case fails on release 1.3 (commit 6731ae3, with this release's testbench) and passes now:

=================================  ================  ==============================================
case                               run               release 1.3
=================================  ================  ==============================================
``fifth_held_wb_ack``              ``test=latency``  six reads, five writebacks of owned lines while
                                                     eight fills keep the data-bank link busy, then
                                                     a read of Z in bank 0 in cycle 12: its GNT_S
                                                     leaves in cycle 24, 12 cycles after it
                                                     arrived; with six writebacks after four reads,
                                                     or eight reads before five writebacks, the last
                                                     read is answered in 13 cycles
=================================  ================  ==============================================

With the repair the three last reads are answered 5 cycles after they arrive, and every read of the
case within 7.

Cause and repair. A WB_ACK whose ``WR_CORE`` was still queued went into the WB_ACK queue only while
that queue had room, and it has four places. With four WB_ACKs waiting for the data-bank link, the
fifth entered its bank's pass-response queue with its hold, and every later response of that bank,
hit grants included, waited behind it until its ``WR_CORE`` reached the data-bank pins. A deeper
WB_ACK queue would need a place for each of the 16 commands of the data-bank queue, each with its
set compare and count; the 4-place queue alone takes 528 synthesized cells, and the
release 1.3 layout stood 244 cells under the goal of 72,000, so the count of held WB_ACKs is bounded
at its source instead. A writeback that writes its line (it sends a ``WR_CORE``) now passes L only
while the WB_ACK queue has a place for its WB_ACK after the WB_ACKs queued, those of both W stages
and, in bank 1, a writeback in bank 0's L; otherwise it waits with the cause ``WAIT_WBACK`` and
wakes when its bank's count has room again, as a miss waits for memory room. No held WB_ACK goes
into a bank queue any more, and the bank queues lose their hold and mark logic. Sign-off counts
63,157 synthesized cells against release 1.3's 63,369.

The repair does not reach the open item T20: its cause is the late register's single place, which
is filled by WB_ACKs that already left the WB_ACK queue, not the queue's room. A second late WB_ACK
still waits at the queue's head with the WB_ACKs behind it.

Layout trials
-------------

All figures in this section are the flow's own, at 7 threads, on the repaired RTL (63,175
synthesized cells).

===========================================  ==========  ==========  =========  ===============
flow                                         DRC after   setup (ps)  hold (ps)  where
                                             route
===========================================  ==========  ==========  =========  ===============
junctions at 30%                             56          n/r         n/r        -
junctions at 30%, router with off-track      56          n/r         n/r        -
wires
junctions at 20%                             0           +20.5       +8.3       trial
junctions at 20%, limits kept with margin    0           +20.5       +8.3       release layout
===========================================  ==========  ==========  =========  ===============

At 30% the route left 56 violations (shorts on M4 and M6, cut spacing on V4 and V5, end-of-line
spacing on M4) in two columns: at the pins of bank 0's LRU macro (x = 117.8 um) and along the east
edge of bank 1's (x = 182 um), beside the global route's tightest area at (179.0, 99.2) um, 120% of
what detailed routing can fill. Letting the router's wires leave the tracks changed nothing. With
cells at most 20% around the LRU macros the route closed. Release 1.3 kept 30% for its setup
margin; on this RTL sign-off's slack check gave +44.1 ps at SS and +7.6 ps at FF at 20%.

The first sign-off run of the layout at 20% failed its electrical check on one pin: the D pin of
``u_inv.u_queue.out_data[7]`` had 322 ps of slew at SS against the limit of 320 ps. The flow's
repair on routed wires had left it just under the limit on its own extraction, which gives long pin
wires about 5% less slew than sign-off's. The routed repair now ends as the ECO revision's does,
with a slew and load repair that keeps a tenth of each limit in hand: it found 23 nets within that
margin, resized 19 cells and added 8 buffers, and the route stayed clean. That run was stopped and
the release run started again on the new layout.

Release run
-----------

The release run is the sign-off of commit 127f6d4, made on 2026-12-28 in a new work tree of the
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
   signoff run signoff/dir_slice_eco.toml -j 7 --release --out build/signoff/release_dir_slice_eco
   signoff run signoff/dir_slice.toml -j 7 --release --out build/signoff/release_dir_slice
   make area-power AREA_POWER_OUT=runs/area_power_1_4.rst   # on the --record run's tables
   make macro-margins

The base layout was built in the same work tree on the commit before, whose routed repair differed
only by the new limits step; ``make gds`` on 127f6d4 redid the repair, the final files and the GDS
from the routed database (the stamps follow content), and the run was started again from there. The
two ``--record`` runs went side by side, as did the two release runs, instead of one after the other
inside ``make signoff``; the own checks ran with the options that ``make signoff`` gives them (every
flow result kept with ``-o``). The commits after 127f6d4 change only documents and records.

==========================================  ========  ========  ========  ==============================
run                                         started   ended     took      verdict
==========================================  ========  ========  ========  ==============================
flow, base to GDS (first, commit 064928b)   16:15:35  16:22:22  6.8 min   built; electrical failed
routed repair to GDS again (127f6d4)        17:05:36  17:09:22  3.8 min   built
ECO revision script and its GDS             17:09:44  17:12:07  2.4 min   built
``dir_slice``, ``--record``, 7 jobs         17:12:07  17:54:14  42 min    SIGNOFF PASS
``dir_slice_eco``, ``--record``, 7 jobs     17:12:27  17:50:35  38 min    SIGNOFF PASS
``make handoff``, both revisions            17:12:47  17:14:29  1.7 min   every view checked
pin tables and layout pictures              17:14:29  17:15:05  0.6 min   written
own checks of ``dir_slice``                 17:54:14  17:56:27  2.2 min   every check passed
own checks of ``dir_slice_eco``             17:56:27  17:57:08  0.7 min   every check passed
``dir_slice_eco``, ``--release``, 7 jobs    17:57:08  18:37:34  40 min    SIGNOFF PASS
``dir_slice``, ``--release``, 7 jobs        17:57:28  18:42:39  45 min    SIGNOFF PASS
==========================================  ========  ========  ========  ==============================

Times are UTC. Memory was not sampled in this run.

Base revision ``dir_slice``
---------------------------

The own checks passed: ``check-layout`` (12 of 12, 8 chains of 1,675 and 1,676 flip-flops, 6.7%
SLVT, 55.7% of the core less the keep-out), ``check-clocks`` (every limit at SS, TT and FF; at SS
``clk_core`` 290.9 ps last and 258.4 ps mean insertion, 57.3 ps skew, ``clk_ctrl`` 269.0 ps last and
16.4 ps skew), ``scan-flush`` (8 chains shift 512 bits end to end) and ``reset-x`` (every control
output known from cycle 5 on the RTL and the routed netlist). Its ``--record`` run ended in SIGNOFF
PASS with 29 passed (``frozen`` and ``record`` not applicable, 17 figures written).

==================================  ===========================  ==================================
figure (sign-off unless named)      measured                     limit
==================================  ===========================  ==================================
setup slack, ``func``               +44.1 ps SS, +132.8 FF       0
hold slack, ``func`` / ``shift``    +7.6 / +7.6 ps FF            0
setup slack, ``shift``              +481.5 ps SS                 0
IR drop VDD / VSS                   2.12% / 2.02%                3% per rail
power (TT workload)                 107.0 mW                     -
standard-cell power (TT workload)   13.98 mW                     17.77 mW (goal)
standard-cell area                  11,405 um2                   12,350 um2 (goal)
placed standard cells               71,014 (63,157 synthesized)  72,000 (goal)
clock-pin slew, TT                  41.2 ps                      60 ps
insertion, ``clk_core`` SS          290.9 ps last, 258.4 mean    350 ps (own check)
skew, ``clk_core`` / ``clk_ctrl``   57.3 / 16.4 ps SS            80 ps (own check)
mutants                             28 of 30, 16 of 20 control   26 of 30, 14 of 20 control
coverage                            100% lines, 99.2% branches   90%
DRC                                 0 on 137 of 682 windows      0
==================================  ===========================  ==================================

The worst setup path at SS runs from a tag word of bank 0's way group 2 to the register block's
error detail (``u_bank0.g_group[2].u_group.w_tag_word[29]`` to ``u_csr.err_detail_q[7]``); the worst
hold path at FF runs from a tag word register into its tag memory's write data. The synthesized
netlist has 112 fewer registers than release 1.3's (13,402), the hold and mark bits of the two bank
queues, and sign-off counts 63,157 synthesized cells against 63,369. The latency run of the bench
(seed 1) gave 7 cycles and the workload 994 requests per 1000 cycles.

``make macro-margins`` on the ``--record`` run's parasitics (memory views typical only):

==========================  ========  ========
margin                      SS        FF
==========================  ========  ========
setup into memory inputs    78.6 ps   502.1 ps
hold into memory inputs     81.0 ps   7.6 ps
setup from memory outputs   72.9 ps   409.8 ps
hold from memory outputs    111.4 ps  132.8 ps
memory clock arrivals       236.1 to  157.9 to
                            272.8 ps  187.7 ps
register clock mean         260.0 ps  172.0 ps
==========================  ========  ========

``make area-power`` wrote ``runs/area_power_1_4.rst`` and its table from the same run: 71,014
standard cells and 13.98 mW, the sign-off power table's total.

ECO revision ``dir_slice_eco``
------------------------------

The script moved the 25 data-bank pins to the north edge in the data bank's order, added, moved and
removed no cell and resized 18 in place, and left the clock tree (1,084 cells, 184 of them clock
gates, 13,422 sinks) as it was. The own checks passed: ``check-eco-layout`` (13 of 13),
``check-eco-clocks`` (the base's figures, every limit met) and ``check-eco-tree`` (0 added, 0 moved
of 71,014). Its ``--record`` run ended in SIGNOFF PASS with 29 passed, against the limits with the
mesh-stop budgets of 560 ps in and 580 ps out: setup +44.1 ps at SS, hold +7.6 ps at FF, scan setup
+481.6 ps, IR drop 2.12% and 2.02%, 107.0 mW of which 14.01 mW in the standard cells, 11,405 um2,
71,014 placed cells, DRC 0 on 137 of 682 windows.

The release run of the base:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 34 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  structure    7 of 7 items passed, 40 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 114 s
   PASS  bench        15 of 15 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 163 s
   PASS  crossings    3 of 3 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  rtl          7 of 7 items passed, 630 s
   PASS  grid         7 of 7 items passed, 837 s
   PASS  lvs          7 of 7 items passed, 934 s
   PASS  gatesim      24 of 24 items passed, 974 s
   PASS  electrical   13 of 13 items passed, 1309 s
   PASS  parasitics   3 of 3 items passed, 1315 s
   PASS  corners      11 of 11 items passed, 1318 s
   PASS  slack        36 of 36 items passed, 1318 s
   PASS  macros       11 of 11 items passed, 1341 s
   PASS  power        3 of 3 items passed, 1388 s
   PASS  ir           2 of 2 items passed, 1792 s
   PASS  exceptions   3 of 3 items passed, 1902 s
   PASS  constrained  19 of 19 items passed, 1903 s
   PASS  clocks       13 of 13 items passed, 1903 s
   PASS  sdc          20 of 20 items passed, 1903 s
   PASS  drc          3 of 3 items passed, 2025 s
   PASS  mutants      2 of 2 items passed, 2214 s
   PASS  routing      6 of 6 items passed, 2425 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 274 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dir_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run of the revision ended in ``SIGNOFF PASS dir_slice_eco: 30 passed; not applicable: antenna,
rebuilt, levels, faults``, its ``frozen`` check passing with no cell added or moved.

Not run or not checked
----------------------

``make signoff`` as one command was not run: the two levels' ``--record`` runs and their own checks
went side by side, with the options ``make signoff`` gives them. The Makefile's default of 8 threads
was not run. Memory was not sampled. The monitor of held WB_ACKs in a bank queue
(``RTL_MONITORS``) ran in the simulator on the bench's twelve runs, with no event, but sign-off does
not build it.
