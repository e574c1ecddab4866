Release 1.5 run
===============

Release 1.5 repairs one defect of release 1.4 at its cause in the RTL: a fill grant that never left
the response link while read hits of its bank kept that bank's response queue busy. Both revisions
were built again from synthesis, the ECO revision by its script on the new base.

Repair and its bench case
-------------------------

The case fails on release 1.4 (commit 600e403, with this release's testbench) and passes now:

================================  ================  ===============================================
case                              run               release 1.4
================================  ================  ===============================================
``fill_grant_past_hit_stream``    ``test=latency``  core 0 holds 64 lines of bank 0 shared; the
                                                    mesh stop returns a response credit only while
                                                    the slice holds none, in the next cycle that is
                                                    a multiple of three, while cores 1 to 31 read
                                                    those lines; core 0's read of a line of set 150
                                                    misses: READ in cycle 99, FILL_DONE in 100,
                                                    FILL in 106, GNT_S in 665, 559 cycles after the
                                                    FILL and behind 93 hit grants, once the stream
                                                    stopped (limit of the case: 25 responses and
                                                    400 cycles)
================================  ================  ===============================================

With the repair the GNT_S leaves in cycle 245, 139 cycles after its FILL, with 23 responses ahead
of it, while the hits go on.

Cause and repair. An entry answer could be chosen only in a cycle in which its bank's pass-response
queue was empty, and its count of passed-over cycles ran only in such cycles. A bank starts a pass
whenever its queue has room, so while hits of the bank arrived faster than the response link
drained, the queue never emptied and the answer never became eligible. The condition was there to
keep an older response to the answer's line, such as an EVC's WB_ACK, ahead of the answer; that
needs only the responses queued ahead of it. The holds on a WB_ACK to its set in the WB_ACK queue
or the late register had the same form.

The answer at the head of the answer queue now notes, in its first cycle there, the responses of
its bank's queue (a count), the occupied places of the WB_ACK queue and the late register, with the
pushes of that cycle, and waits only for those, the WB_ACKs only when to its set. The count falls as
its bank's queue pops, and the places clear as they pop, so newer responses cannot renew the wait.

With this alone and the old 15-cycle turn applied whenever the answer could leave, an answer
passed over in a busy stretch of the link can take the cycle that a due hit needs, and the bench's
workload gave 993 requests per 1000 cycles against 994. The turn of a passed-over answer
is therefore split. Passed over in 15 cycles in which it could have left, the answer goes first
once its bank's queue is empty, which is release 1.4's rule, or in a cycle that follows one in which
the slice held no response credit, when the pass responses are waiting for credits anyway; passed
over in 63 such cycles, it goes first in any cycle, which bounds its wait while hits keep the link
busy with credits on hand. The new state is 13 flip-flops (the noted count, places and late flag,
a known flag, a credit flag and two more bits of the passed-over count) behind one clock gate.

================================  ===============  ==============  =======================
bench (seed 1)                    release 1.4      trial, one      release 1.5
                                                   15-cycle rule
================================  ===============  ==============  =======================
workload, 24 entries              994              993             994
workload, 40 entries              993              993             995
latency figure                    7                7               7
``fill_grant_past_hit_stream``    fails (559       -               passes (139 cycles, 23)
                                  cycles, 93)
================================  ===============  ==============  =======================

The trial column is a copy with the 63-cycle turn at 15 and no other condition. The latency run on
seeds 1 to 12 gave 7 cycles on release 1.4, on that trial and on release 1.5.

The design review (``doc/design_review.rst``, V1 to V13) found no fault in the RTL and four in the
text and record, which were repaired in the documents. Sign-off's mutation check on the release run
left one new control survivor, bit 0 of the noted count stuck at 0. After the run the bench gained
the case ``answer_after_older_response`` (``test=latency``), which puts an EVC's WB_ACK to a line
ahead of another core's grant for that line in bank 0's queue and lets the grant reach its credit
turn while the WB_ACK still waits: the grant leaves in cycle 140 after the WB_ACK in 134, and with the
mutant in cycle 128, before it, on latency seeds 1 to 8. That commit changes only the testbench and
was not part of the release run.

Layout
------

The flow did not change. At 7 threads the layout of the repaired RTL gave 63,190 synthesized cells,
no routing violation and the flow's own slack of +34.4 ps setup and +7.6 ps hold; on a trial build of
the same RTL sign-off's ``slack``, ``electrical`` and ``clocks`` passed with +51.0 ps setup at SS and
+7.4 ps hold at FF. The release run built the same layout again from an empty build folder and gave
the same figures. The worst setup path at SS now lies in the response link, from the answer queue's
read pointer to the pin word (``u_rsp_out.u_answer_queue.read_ptr[2]`` to ``u_rsp_out.rsp_data[24]``).

Release run
-----------

The release run is the sign-off of commit 6026709, made on 2026-12-29 in a new work tree of the
repository with an empty build folder:

.. code-block:: text

   make gds THREADS=7
   make eco-rev THREADS=7
   make signoff THREADS=7 SIGNOFF_RECORD=--record SIGNOFF_CORES=12
   make area-power AREA_POWER_OUT=runs/area_power_1_5.rst   # on the --record run's tables
   signoff run signoff/dir_slice_eco.toml -j 7 --release --out build/signoff/release_dir_slice_eco
   signoff run signoff/dir_slice.toml -j 7 --release --out build/signoff/release_dir_slice
   make handoff -o ... THREADS=7          # flow results kept with the options make signoff uses
   make pin-tables -o ... THREADS=7
   make layout-images -o ... THREADS=7
   make macro-margins -o ... THREADS=7

``make signoff`` ran as one command this time: both levels' sign-off and own checks, one after the
other. Two steps went wrong on the way and were redone. ``make handoff``, ``make pin-tables`` and
``make layout-images`` were first started beside ``make signoff`` and failed at once, since each
make checks the flow's content stamps and the concurrent makes removed each other's temporary stamp
files; ``make signoff`` itself was not touched. ``make macro-margins``, started after it without the
``-o`` options, then took the stamps as out of date and redid the flow from the floorplan; it was
stopped during the clock tree stage, before any routed or final file was written (the final DEF,
GDS and netlist kept their times of 00:35 to 00:37, and the rebuilt placement is the same, byte
for byte, as that of the trial build of the same commit). The four targets then ran with the
``-o`` options beside the two release runs.

==========================================  ========  ========  ========  ==============================
run                                         started   ended     took      verdict
==========================================  ========  ========  ========  ==============================
flow, base to GDS                           00:31:28  00:37:36  6.1 min   built
ECO revision script and its GDS             00:37:36  00:39:48  2.2 min   built
``make signoff``: ``dir_slice``, 12 jobs,   00:39:50  01:14:16  34 min    SIGNOFF PASS, every own check
with its own checks                                                       passed
``make signoff``: ``dir_slice_eco``,        01:14:16  01:41:49  28 min    SIGNOFF PASS, every own check
12 jobs, with its own checks                                              passed
``make area-power``                         01:41:49  01:41:58  0.2 min   written
hand-off views, pin tables, pictures,       01:44:04  01:46:25  2.4 min   every view checked
macro margins
``dir_slice_eco``, ``--release``, 7 jobs    01:42     02:13:33  31 min    SIGNOFF PASS
``dir_slice``, ``--release``, 7 jobs        01:42     02:19:54  38 min    SIGNOFF PASS
==========================================  ========  ========  ========  ==============================

Times are UTC. Memory was not sampled in this run.

Base revision ``dir_slice``
---------------------------

The own checks passed: ``check-layout`` (12 of 12, 8 chains of 1,676 and 1,677 flip-flops, 8.2%
SLVT, 55.7% of the core less the keep-out), ``check-clocks`` (every limit at SS, TT and FF; at SS
``clk_core`` 296.8 ps last and 274.9 ps mean insertion, 54.8 ps skew, ``clk_ctrl`` 276.5 ps last and
6.9 ps skew), ``scan-flush`` (8 chains shift 512 bits end to end) and ``reset-x`` (every control
output known from cycle 5 on the RTL and the routed netlist). Its ``--record`` run ended in SIGNOFF
PASS with 29 passed (``frozen`` and ``record`` not applicable).

==================================  ===========================  ==================================
figure (sign-off unless named)      measured                     limit
==================================  ===========================  ==================================
setup slack, ``func``               +51.0 ps SS, +131.5 FF       0
hold slack, ``func`` / ``shift``    +7.4 / +7.4 ps FF            0
setup slack, ``shift``              +453.2 ps SS                 0
IR drop VDD / VSS                   2.12% / 1.97%                3% per rail
power (TT workload)                 107.3 mW                     -
standard-cell power (TT workload)   14.30 mW                     17.77 mW (goal)
standard-cell area                  11,406 um2                   12,350 um2 (goal)
placed standard cells               71,194 (63,172 synthesized)  72,000 (goal)
clock-pin slew, TT                  39.4 ps                      60 ps
insertion, ``clk_core`` SS          296.8 ps last, 274.9 mean    350 ps (own check)
skew, ``clk_core`` / ``clk_ctrl``   54.8 / 6.9 ps SS             80 ps (own check)
mutants                             28 of 30, 16 of 20 control   26 of 30, 14 of 20 control
coverage                            100% lines, 99.2% branches   90%
planted faults                      8 of 8 fail their run        every one
DRC                                 0 on 137 of 682 windows      0
==================================  ===========================  ==================================

The worst setup path at SS runs from the answer queue's read pointer to the response pin word
(``u_rsp_out.u_answer_queue.read_ptr[2]`` to ``u_rsp_out.rsp_data[24]``); the worst hold path at FF
runs from bank 0's W way register into its LRU tree register's scan input. The synthesized netlist
has 13 more registers than release 1.4's (13,415), and sign-off counts 63,172 synthesized cells
against 63,157. The bench gave 7 cycles in the latency run and 994 requests per 1000 cycles in the
workload. The mutation check's survivors were the two of release 1.4 among all mutants (a
reservation cause, the LRU read enable) and, among control mutants, the parity event with the bank
idle, the tracker's fill-before-writeback mark, ``wback_wait`` counting in the wrong cycles and the
new one, bit 0 of the answer's noted count stuck at 0.

``make macro-margins`` on the ``--record`` run's parasitics (memory views typical only):

==========================  ========  ========
margin                      SS        FF
==========================  ========  ========
setup into memory inputs    80.2 ps   540.2 ps
hold into memory inputs     86.6 ps   13.6 ps
setup from memory outputs   101.0 ps  430.7 ps
hold from memory outputs    120.9 ps  145.3 ps
memory clock arrivals       246.3 to  161.3 to
                            299.1 ps  196.2 ps
register clock mean         277.1 ps  182.1 ps
==========================  ========  ========

``make area-power`` wrote ``runs/area_power_1_5.rst`` and its table from the same run: 71,194
standard cells and 14.30 mW, the sign-off power table's total.

ECO revision ``dir_slice_eco``
------------------------------

The script moved the 25 data-bank pins to the north edge in the data bank's order, added, moved and
removed no cell and resized 12 in place, and left the clock tree (1,172 cells, 185 of them clock
gates, 13,435 sinks) as it was. The own checks passed: ``check-eco-layout`` (13 of 13),
``check-eco-clocks`` (every limit met, 296.9 ps last insertion and 54.8 ps skew at SS) and
``check-eco-tree`` (0 added, 0 moved of 71,194). Its ``--record`` run ended in SIGNOFF PASS with 29
passed, against the limits with the mesh-stop budgets of 560 ps in and 580 ps out: setup +51.0 ps at
SS, hold +7.4 ps at FF, scan setup +453.2 ps, IR drop 2.12% and 1.97%, 107.3 mW of which 14.33 mW in
the standard cells, 11,406 um2, 71,194 placed cells, DRC 0 on 137 of 682 windows.

The release run of the base ended in ``SIGNOFF PASS dir_slice: 30 passed; not applicable: frozen,
antenna, rebuilt, levels``, its ``faults`` check passing with 8 of 8 planted faults failing their
runs and its ``record`` check with 18 of 18 recorded figures. The release run of the revision ended
in ``SIGNOFF PASS dir_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``, its
``frozen`` check passing with no change to ports, logic or clock tree.

Not run or not checked
----------------------

The Makefile's default of 8 threads was not run. Memory was not sampled. The case
``answer_after_older_response`` was added after the release run, so the run's mutation check did
not have it; the release's testbench is that of commit 6026709. ``signoff run --only mutants`` on
commit 995bfb2, with the case, gave 28 of 30 and 17 of 20 control mutants, the new survivor caught. The design review did not run
synthesis, timing or sign-off; its temporary cases and monitors are not in the repository.
