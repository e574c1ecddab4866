Release 1.0 run
===============

The release run is the sign-off of commit 335bde9 (the RTL with the set reservation, the refusal rule
of commit 6eb49c7 and the bench of commit af38071), made from a clean checkout of that commit with an
empty build folder on 2026-12-20:

.. code-block:: text

   make signoff SIGNOFF_RECORD=--record
   signoff run signoff/dir_slice.toml -j 4 --release --out build/signoff/release_dir_slice
   signoff run signoff/dir_slice_eco.toml -j 4 --release --out build/signoff/release_dir_slice_eco
   make handoff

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
on the same build, with 6 jobs. That run had passed 21 checks, none failing, when it was stopped at 21:39:41, before its end, when the day's time for runs ran out. Two whole sign-off runs of this design do not fit
side by side in the machine's memory once both reach their timing and routing checks, so the next
runs go one at a time.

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
==========================================  ========  ========  ========  ==============================

Times are UTC. The runs of ``make signoff`` and the release runs used 4 jobs (``-j 4``, the make
target's setting), the ECO's second ``--record`` run 6; the number of jobs changes only how many
tools run at once.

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

The checks that passed in the revision's stopped runs, before each was stopped:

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

Not one check of the revision failed, but ``routing``, ``drc``, ``mutants``, ``goals`` and ``record``
have not run to their end on this commit, so the revision is not signed off here.
In ``runs/signoff.csv`` the ``dir_slice`` rows are this run's, and the ``dir_slice_eco`` rows are
still those of commit 9a9f7b8, until a complete ``--record`` run of the revision replaces them.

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

A complete sign-off run of ``dir_slice_eco`` on this commit, with its figures recorded, and its
release run; flat timing of the block inside the tile; DRC on the die's other 545 windows. The
memories have no layout and no timing view but the typical one, as the integration notes say.
