Release 1.0 run
===============

The release run is the sign-off of commit 335bde9 (the RTL with the set reservation, the refusal rule
of commit 6eb49c7 and the bench of commit af38071), made from a clean checkout of that commit with an
empty build folder. It ran in two parts. The first, on 2026-12-20 from 15:58, built both revisions
and signed off the base:

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record
   signoff run signoff/dir_slice.toml -j 4 --release --out build/signoff/release_dir_slice
   signoff run signoff/dir_slice_eco.toml -j 4 --release --out build/signoff/release_dir_slice_eco
   make handoff

The second, from 22:03 on 2026-12-20 to 02:35:45 on 2026-12-21, completed it on the same build folder,
with one run at a time on the machine:

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record SIGNOFF_CORES=8
   signoff run signoff/dir_slice_eco.toml -j 8 --release --out build/signoff/release_dir_slice_eco

Its checkout was commit 65b797f, whose files differ from 335bde9's only in the README, the integration
notes, the pin tables, the layout pictures and the records in ``runs/``; no design, constraint, flow,
bench or sign-off file changed, and ``make`` rebuilt nothing, since every stage's inputs had the same
content as in the first part.

``make signoff`` built both revisions from synthesis to GDS (the base in 12.5 minutes, the ECO
revision's script and GDS merge in 6.3 more), ran every sign-off check of ``dir_slice`` with
``--record`` and the base's own checks, then every sign-off check of ``dir_slice_eco`` with
``--record`` and the ECO revision's own checks. The release run of each level started on the same
build folder while another run was going, to finish within the day.

Two runs side by side at 4 jobs each had reached at most 37.7 GB of the machine's 47 GB while the
base's runs went on. The ECO revision's two runs then reached 47.3 GB at 20:04, and the kernel
stopped the ECO ``--record`` run's main process for want of memory, after 21 checks had passed and
before it could write its figures. ``make signoff`` therefore ended in failure on
``signoff/dir_slice_eco.toml``, although every own check of the revision passed after it. Without
the ECO's recorded figures, the ECO release run's ``record`` check would have compared its figures
with those of an older layout (``runs/signoff.csv`` held the ECO rows of commit 9a9f7b8), so the
release run was stopped after 25 passing checks, and the same ``--record`` run was started again alone
on the same build, with 6 jobs. That run had passed 21 checks, none failing, when it was stopped at
21:39:41, before its end, when the day's time for runs ran out. Two whole sign-off runs of this design
do not fit side by side in the machine's memory once both reach their timing and routing checks, so
the second part ran one at a time: alone, a run at 8 jobs reached at most 26.2 GB.

In the second part ``make signoff SIGNOFF_RECORD=--record`` ended with ``signoff: every check passed``:
SIGNOFF PASS for ``dir_slice`` with the same 15 figures as the first part (``runs/signoff.csv`` did not
change in its ``dir_slice`` rows), every own check of the base passing, SIGNOFF PASS for
``dir_slice_eco`` with its 16 figures recorded, and every own check of the revision passing. The
revision's release run then ended in SIGNOFF PASS (30 passed), its ``record`` check comparing 18 figures with
the rows just written.

==========================================  ========  ========  ========  ==============================
run                                         started   ended     took      verdict
==========================================  ========  ========  ========  ==============================
flow, base to GDS                           15:58:16  16:10:49  12.5 min  built
ECO revision script and its GDS             16:10:49  16:17:04  6.3 min   built
``dir_slice``, ``--record``                 16:17:04  18:36:37  2 h 20    SIGNOFF PASS
``dir_slice``, ``--release``                16:46:11  19:04:09  2 h 18    SIGNOFF PASS
``dir_slice``, own checks                   18:36:37  18:42:09  5.5 min   every check passed
``dir_slice_eco``, ``--record``             18:42:09  20:04:28  1 h 22    stopped for memory, 21 passed
``dir_slice_eco``, own checks               20:04:28  20:06:11  1.7 min   every check passed
``dir_slice_eco``, ``--release``            19:04:16  20:27:30  1 h 23    stopped, 25 passed
``dir_slice_eco``, ``--record``, alone      20:27:48  21:39:41  71 min    stopped, 21 passed
``make handoff``, both revisions            16:31:03  16:34:02  3 min     every view checked
second part
``dir_slice``, ``--record``                 22:03:42  23:43:08  1 h 39    SIGNOFF PASS
``dir_slice``, own checks                   23:43:08  23:44:24  1.3 min   every check passed
``dir_slice_eco``, ``--record``             23:44:24  01:07:31  1 h 23    SIGNOFF PASS
``dir_slice_eco``, own checks               01:07:31  01:08:53  1.4 min   every check passed
``dir_slice_eco``, ``--release``            01:09:24  02:35:45  1 h 26    SIGNOFF PASS
==========================================  ========  ========  ========  ==============================

Times are UTC. In the first part the runs of ``make signoff`` and the release runs used 4 jobs
(``-j 4``, the make target's setting) and the ECO's second ``--record`` run 6; in the second part
every run used 8 (``SIGNOFF_CORES=8``). The number of jobs changes only how many tools run at once:
the base's figures of both parts are the same.

Base revision ``dir_slice``
---------------------------

The release run (``--release``: nothing may be on the pending list, and the recorded figures are
compared):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 113 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  structure    7 of 7 items passed, 129 s
   PASS  crossings    3 of 3 items passed, 712 s
   PASS  equiv        6 of 6 items passed, 891 s
   PASS  grid         7 of 7 items passed, 1054 s
   PASS  lvs          7 of 7 items passed, 1204 s
   PASS  bench        15 of 15 items passed, 1934 s
   PASS  coverage     3 of 3 items passed, 2060 s
   PASS  rtl          7 of 7 items passed, 2176 s
   PASS  placement    4 of 4 items passed, 2241 s
   PASS  macros       11 of 11 items passed, 2714 s
   PASS  electrical   13 of 13 items passed, 3150 s
   PASS  parasitics   3 of 3 items passed, 3155 s
   PASS  slack        36 of 36 items passed, 3159 s
   PASS  corners      11 of 11 items passed, 3161 s
   PASS  power        3 of 3 items passed, 3470 s
   PASS  gatesim      24 of 24 items passed, 4262 s
   PASS  ir           2 of 2 items passed, 4276 s
   PASS  exceptions   3 of 3 items passed, 4631 s
   PASS  constrained  19 of 19 items passed, 4632 s
   PASS  clocks       13 of 13 items passed, 4632 s
   PASS  sdc          20 of 20 items passed, 4633 s
   PASS  routing      6 of 6 items passed, 6000 s
   PASS  drc          3 of 3 items passed, 7125 s
   PASS  mutants      2 of 2 items passed, 7268 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 982 s
   PASS  record       17 of 17 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   figures: bench_req_per_kcycle=994 bench_hit_latency_cycles=7 synth_cells=70352 die_area_um2=64875 core_area_um2=62663 cell_area_um2=12350 wire_length_um=1.1145e+06 power_mw=112.72 period_ns=1.111 setup_slack_ns=0.075392 hold_slack_ns=0.006045 timed_endpoints=58954 exceptions=8 excepted_endpoints=8 max_delays_ns=0.8
   SIGNOFF PASS dir_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ``--record`` run of ``make signoff`` passed the same 29 checks with the same figures and wrote
them to ``runs/signoff.csv``; the release run's ``record`` check compared its figures with those rows.

==================================  ===========================  ==================================
figure (sign-off unless named)      measured                     limit
==================================  ===========================  ==================================
setup slack, ``func``               +75.4 ps SS, +111.9 TT,      0
                                    +133.1 FF
hold slack, ``func`` / ``shift``    +6.6 / +6.0 ps FF            0
setup slack, ``shift``              +491.4 ps SS                 0
IR drop VDD / VSS                   2.15% / 2.14%                3% per rail
power (TT workload)                 112.7 mW, 93.0 of it         -
                                    the memories' fixed figure
clock-pin slew, TT                  42.5 ps                      60 ps
port-register skew, ``clk_core``    8.4 ps SS                    55.6 ps
insertion, ``clk_core`` SS          269.5 ps last, 249.2 mean    350 ps (own check)
skew, ``clk_core`` / ``clk_ctrl``   36.3 / 7.1 ps SS             80 ps (own check)
die                                 300.348 x 216.0 um,          64,900 um2
                                    64,875 um2
placed cells                        82,568 (70,352 synthesized)  -
utilization                         53.4% at the start,          -
                                    57.2% routed (own check)
mutants                             28 of 30 (2 more proved      26 of 30, 14 of 20 control
                                    equivalent), 18 of 20
coverage                            100% lines, 99.2% branches   90%
DRC                                 0 on 137 of 682 windows      0
==================================  ===========================  ==================================

DRC ran on the 137 windows that the deck draws from the die's 682, and 112,682 markers lie in rules
that stock blocks break too and are not judged. The memories' timing views are typical-only, so every
memory path and the power figure rest on estimates (a 10% derate, and the fixed power that the
specification gives each memory).

The own checks ran on the same layout and passed: ``check-layout`` (12 of 12: fixed outline, 57.2%
routed, keep-out clean, 444 pins on their edges, 8 chains of 1,670 and 1,671 flip-flops, 6.7% SLVT),
``check-clocks`` (every limit at SS, TT and FF), ``scan-flush`` (8 chains shift 512 bits end to end)
and ``reset-x`` (every control output known from cycle 5 on the RTL and the routed netlist).

``make macro-margins`` on this run's parasitics: the memory clocks arrive from 238.6 to 258.7 ps
against a register mean of 252.8 ps at SS (14 ps early to 6 ps late), and every memory pin meets
setup and hold:

==================================  ==========  ==========
worst slack                         SS          FF
==================================  ==========  ==========
setup into memory inputs            +90.4 ps    +535.9 ps
hold into memory inputs             +80.5 ps    +12.9 ps
setup from memory outputs           +96.6 ps    +407.4 ps
hold from memory outputs            +130.0 ps   +142.8 ps
==================================  ==========  ==========

The mutant survivors are the four that ``signoff_reservation.rst`` explains (the LRU read enable,
the held request's rank, the parity event's W valid bit with the bank idle, the fill-before-writeback
mark); the mutant draw and the design are as there.

ECO revision ``dir_slice_eco``
------------------------------

The script made the revision again on this base: 25 pins moved to the north edge in the data
bank's order, 0 cells added, moved or removed, 15 data-bank output buffers resized in place, 30 nets
with other wires, and 1,378 fill or tap cells changed. The flow's timing of the revision at SS:
mesh inputs +321.4 ps against the 560 ps budget, mesh outputs +181.1 ps against 580 ps, data-bank
outputs +171.2 ps.

Its own checks ran on the same layout and passed: ``check-eco-layout`` (13 of 13, the pin order
among them), ``check-eco-clocks`` (every limit at SS, TT and FF; the tree is the base's) and
``check-eco-tree``:

.. code-block:: text

   PASS  clock cells: 758 in the base (66 gates), 0 missing, 0 added, 0 with another master or place
   PASS  clock sinks: 13385 in the base, 0 lost, 0 gained, 0 on another leaf
   PASS  standard cells: 0 added and 0 moved of 82568, 0.00% against 2.0%; 15 resized, 0 removed, 0 macros moved

The checks that passed in the revision's stopped runs of the first part, before each was stopped:

.. code-block:: text

   --record, in make signoff (stopped for memory at 20:04:28)
   PASS  lock, size, design, structure, placement, crossings, grid, equiv, frozen (8 of 8), lvs,
         bench, rtl, coverage, macros, electrical, parasitics, slack (36 of 36), corners, power,
         ir, gatesim
   --release (stopped at 20:27:30)
   PASS  lock, size, design, structure, crossings, equiv, grid, frozen, bench, placement, coverage,
         lvs, rtl, power, macros, electrical, parasitics, slack, corners, ir, gatesim, exceptions,
         clocks, constrained, sdc
   --record, alone
   PASS lock, size, design, structure, bench, crossings, equiv, coverage, grid, frozen, placement,
         lvs, rtl, macros, electrical, parasitics, slack, corners, power, gatesim, ir
         (stopped at 21:39:41)

In the second part, the revision's ``--record`` run in ``make signoff`` passed every check:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 99 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  structure    7 of 7 items passed, 146 s
   PASS  bench        15 of 15 items passed, 248 s
   PASS  crossings    3 of 3 items passed, 472 s
   PASS  equiv        6 of 6 items passed, 538 s
   PASS  coverage     3 of 3 items passed, 552 s
   PASS  frozen       8 of 8 items passed, 909 s
   PASS  placement    4 of 4 items passed, 992 s
   PASS  lvs          7 of 7 items passed, 1270 s
   PASS  rtl          7 of 7 items passed, 2031 s
   PASS  grid         7 of 7 items passed, 2110 s
   PASS  gatesim      24 of 24 items passed, 2216 s
   PASS  macros       11 of 11 items passed, 2352 s
   PASS  electrical   13 of 13 items passed, 2806 s
   PASS  parasitics   3 of 3 items passed, 2816 s
   PASS  slack        36 of 36 items passed, 2824 s
   PASS  corners      11 of 11 items passed, 2826 s
   PASS  power        3 of 3 items passed, 2964 s
   PASS  ir           2 of 2 items passed, 3516 s
   PASS  drc          3 of 3 items passed, 3520 s
   PASS  mutants      2 of 2 items passed, 3593 s
   PASS  exceptions   3 of 3 items passed, 4181 s
   PASS  clocks       13 of 13 items passed, 4183 s
   PASS  constrained  19 of 19 items passed, 4183 s
   PASS  sdc          20 of 20 items passed, 4184 s
   PASS  routing      6 of 6 items passed, 4960 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_req_per_kcycle=994 bench_hit_latency_cycles=7 synth_cells=70352 die_area_um2=64875 core_area_um2=62663 cell_area_um2=12350 wire_length_um=1.1173e+06 power_mw=112.75 period_ns=1.111 setup_slack_ns=0.074272 hold_slack_ns=0.005388 timed_endpoints=58954 exceptions=8 excepted_endpoints=8 max_delays_ns=0.8 eco_cells_changed_pct=0
   SIGNOFF PASS dir_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``frozen`` check allows the 25 data-bank pins to move and holds everything else of the base; its
``sdc`` and ``slack`` checks hold the mesh-stop budgets of 560 ps in and 580 ps out. Its release run
(``--release``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  structure    7 of 7 items passed, 106 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 186 s
   PASS  crossings    3 of 3 items passed, 384 s
   PASS  coverage     3 of 3 items passed, 453 s
   PASS  equiv        6 of 6 items passed, 478 s
   PASS  frozen       8 of 8 items passed, 888 s
   PASS  lvs          7 of 7 items passed, 1226 s
   PASS  placement    4 of 4 items passed, 1465 s
   PASS  grid         7 of 7 items passed, 1697 s
   PASS  rtl          7 of 7 items passed, 1837 s
   PASS  gatesim      24 of 24 items passed, 2213 s
   PASS  electrical   13 of 13 items passed, 2510 s
   PASS  parasitics   3 of 3 items passed, 2543 s
   PASS  slack        36 of 36 items passed, 2552 s
   PASS  corners      11 of 11 items passed, 2557 s
   PASS  power        3 of 3 items passed, 3160 s
   PASS  macros       11 of 11 items passed, 3364 s
   PASS  drc          3 of 3 items passed, 4033 s
   PASS  mutants      2 of 2 items passed, 4105 s
   PASS  ir           2 of 2 items passed, 4138 s
   PASS  exceptions   3 of 3 items passed, 4273 s
   PASS  clocks       13 of 13 items passed, 4274 s
   PASS  constrained  19 of 19 items passed, 4274 s
   PASS  sdc          20 of 20 items passed, 4276 s
   PASS  routing      6 of 6 items passed, 5149 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_req_per_kcycle=994 bench_hit_latency_cycles=7 synth_cells=70352 die_area_um2=64875 core_area_um2=62663 cell_area_um2=12350 wire_length_um=1.1173e+06 power_mw=112.75 period_ns=1.111 setup_slack_ns=0.074272 hold_slack_ns=0.005388 timed_endpoints=58954 exceptions=8 excepted_endpoints=8 max_delays_ns=0.8 eco_cells_changed_pct=0
   SIGNOFF PASS dir_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

==================================  ===========================  ==================================
figure (sign-off unless named)      measured                     limit
==================================  ===========================  ==================================
setup slack, ``func``               +74.3 ps SS, +112.0 TT,      0
                                    +133.0 FF
hold slack, ``func`` / ``shift``    +6.8 / +5.4 ps FF            0
setup slack, ``shift``              +491.0 ps SS                 0
IR drop VDD / VSS                   2.15% / 2.14%                3% per rail
power (TT workload)                 112.7 mW, 93.0 of it         -
                                    the memories' fixed figure
clock-pin slew, TT                  42.5 ps                      60 ps
port-register skew, ``clk_core``    8.4 ps SS                    55.6 ps
die                                 300.348 x 216.0 um,          64,900 um2
                                    64,875 um2
placed cells                        82,568 (0 added, 0 moved,    2% added or moved
                                    15 resized)
mutants                             28 of 30 (2 more proved      26 of 30, 14 of 20 control
                                    equivalent), 18 of 20
coverage                            100% lines, 99.2% branches   90%
DRC                                 0 on 137 of 682 windows      0
==================================  ===========================  ==================================

The mutant survivors are the base's four, and the revision's own checks passed again after its
sign-off run (``check-eco-layout`` 13 of 13, ``check-eco-clocks`` with the base's figures,
``check-eco-tree`` as above).

Hand-off views
--------------

``make handoff`` built both revisions' views from this build and checked them: for each revision the
GDS, the abstract (442 signal and 2 supply pins against 442 netlist ports, none missing on either
side), the routed netlist, SPEF for SS and FF, SDC for ``func`` and ``shift``, and Liberty at SS and
FF for both modes, each model written in a session with one corner loaded. The FF model's
clock-to-output of ``ack_credit`` (at the smallest load and slew of its table) is 204.5 ps against
341.6 ps at SS, so the fast view carries the fast corner's delays.

Not run
-------

Flat timing of the block inside the tile; DRC on the die's other 545 windows. The
memories have no layout and no timing view but the typical one, as the integration notes say.
