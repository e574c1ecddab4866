Release 1.1 run
===============

The release run of release 1.1 is the sign-off of commit 37863de (the clock-gated RTL of commit 2301c14
and the flow of commit 0094909, with the three new goals in both configurations), made on
2026-12-21 from a clean checkout of that commit in a new work tree, with an empty build folder:

.. code-block:: text

   make signoff THREADS=7 SIGNOFF_RECORD=--record SIGNOFF_CORES=4   # built both revisions, then stopped
   make signoff THREADS=7 SIGNOFF_RECORD=--record SIGNOFF_CORES=8   # the same build: rebuilt nothing
   make handoff THREADS=7
   make macro-margins THREADS=7
   make area-power THREADS=7
   signoff run signoff/dir_slice.toml -j 6 --release --out build/signoff/release_dir_slice
   signoff run signoff/dir_slice_eco.toml -j 8 --release --out build/signoff/release_dir_slice_eco

``THREADS=7`` pins the flow's thread count to that of the layouts in ``area_power_recovery.rst``, so
that the release run makes the layout whose routing and timing were judged there; the flow's stamps
hold the thread count, and the Makefile's default of 8 was not run on this commit. The first
``make signoff`` built both revisions from synthesis to GDS and was stopped 27 s into its first
sign-off run, to give the sign-off runs 8 jobs instead of 4; the second found every stage's inputs
unchanged and started the sign-off at once. A start of the first one at 13:28:50 had ended at once,
before ``make`` ran, on a shell setting of the out-of-memory score that the machine refused. ``make area-power`` wrote the breakdown that is committed
as ``area_power_1_1.rst`` and ``area_power_1_1.tsv``. Each release run started only after the
``--record`` run of its level had written its figures to ``runs/signoff.csv``, since the release
run's ``record`` check compares with them and release 1.1's figures lie far outside 2% of release
1.0's. The base's release run went side by side with the revision's ``--record`` run; the sampled
memory use of the machine is given with the times.

Its checkout is commit 37863de; the commit that records the run differs from it only in the README,
the integration notes, the pin tables, the layout pictures, the records in ``runs/`` and the
figures that the ``--record`` runs wrote to ``runs/signoff.csv``. No design, constraint, flow, bench
or sign-off file changed.

==========================================  ========  ========  ========  ==============================
run                                         started   ended     took      verdict
==========================================  ========  ========  ========  ==============================
flow, base to GDS                           13:29:18  13:42:56  13.6 min  built
ECO revision script and its GDS             13:42:57  13:47:32  4.6 min   built
first ``make signoff``, 4 jobs              13:47:32  13:47:50  18 s      stopped to use 8 jobs
``make handoff``, both revisions            13:48:29  13:51:24  3 min     every view checked
``dir_slice``, ``--record``                 13:47:59  15:01:56  1 h 14    SIGNOFF PASS
``dir_slice``, own checks                   15:01:56  15:06:00  4.1 min   every check passed
``dir_slice``, ``--release``, 6 jobs        15:02:29  16:25:00  1 h 23    SIGNOFF PASS
``dir_slice_eco``, ``--record``             15:06:00  16:13:33  1 h 08    SIGNOFF PASS
``dir_slice_eco``, own checks               16:13:33  16:15:01  1.5 min   every check passed
``dir_slice_eco``, ``--release``, 8 jobs    16:13:57  17:19:19  1 h 05    SIGNOFF PASS
==========================================  ========  ========  ========  ==============================

Times are UTC. The runs of ``make signoff`` used 8 jobs. Each release run started as soon as the
``--record`` run of its level had ended, and ran beside the next run: the base's release run beside
the revision's ``--record`` run, and the revision's release run beside the revision's own checks and
the last ten minutes of the base's release run. With two sign-off runs side by side the machine's
memory, sampled every 30 s, reached at most 43.4 GB of its 47 GB (at 15:15:22, while both were in
their first hour); the release runs were started with a raised out-of-memory score, so that the
kernel would have stopped a release run rather than a ``--record`` run, and it stopped none.

Base revision ``dir_slice``
---------------------------

The flow built the base from synthesis to GDS in 13.6 minutes: synthesis 18 s, global placement 53 s,
legal placement and repair 42 s, clock tree 62 s, global route 43 s, detailed route 157 s (0
violations), the routed-database stage 198 s (0 violations, setup +9.5 ps and hold +5.0 ps on the
flow's extraction), the final stage 16 s and the GDS merge 214 s.

The ``--record`` run of ``make signoff`` wrote 16 figures of the base to ``runs/signoff.csv``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  size         2 of 2 items passed, 100 s
   PASS  structure    7 of 7 items passed, 112 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 220 s
   PASS  placement    4 of 4 items passed, 300 s
   PASS  crossings    3 of 3 items passed, 374 s
   PASS  coverage     3 of 3 items passed, 396 s
   PASS  equiv        6 of 6 items passed, 397 s
   PASS  grid         7 of 7 items passed, 1044 s
   PASS  lvs          7 of 7 items passed, 1189 s
   PASS  rtl          7 of 7 items passed, 1342 s
   PASS  gatesim      24 of 24 items passed, 1410 s
   PASS  parasitics   3 of 3 items passed, 1807 s
   PASS  electrical   13 of 13 items passed, 1807 s
   PASS  slack        36 of 36 items passed, 1811 s
   PASS  corners      11 of 11 items passed, 1812 s
   PASS  macros       11 of 11 items passed, 1941 s
   PASS  power        3 of 3 items passed, 2495 s
   PASS  drc          3 of 3 items passed, 2892 s
   PASS  mutants      2 of 2 items passed, 2971 s
   PASS  ir           2 of 2 items passed, 3069 s
   PASS  exceptions   3 of 3 items passed, 3145 s
   PASS  constrained  19 of 19 items passed, 3146 s
   PASS  clocks       13 of 13 items passed, 3146 s
   PASS  sdc          20 of 20 items passed, 3147 s
   PASS  routing      6 of 6 items passed, 3959 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 461 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The release run (``--release``: nothing may be on the pending list, and the recorded figures are
compared):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  structure    7 of 7 items passed, 105 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 282 s
   PASS  crossings    3 of 3 items passed, 330 s
   PASS  coverage     3 of 3 items passed, 378 s
   PASS  lvs          7 of 7 items passed, 868 s
   PASS  equiv        6 of 6 items passed, 868 s
   PASS  placement    4 of 4 items passed, 1515 s
   PASS  grid         7 of 7 items passed, 1695 s
   PASS  rtl          7 of 7 items passed, 1852 s
   PASS  gatesim      24 of 24 items passed, 2063 s
   PASS  power        3 of 3 items passed, 2215 s
   PASS  electrical   13 of 13 items passed, 2225 s
   PASS  parasitics   3 of 3 items passed, 2230 s
   PASS  slack        36 of 36 items passed, 2234 s
   PASS  corners      11 of 11 items passed, 2235 s
   PASS  macros       11 of 11 items passed, 2272 s
   PASS  ir           2 of 2 items passed, 2708 s
   PASS  exceptions   3 of 3 items passed, 3297 s
   PASS  constrained  19 of 19 items passed, 3298 s
   PASS  clocks       13 of 13 items passed, 3298 s
   PASS  sdc          20 of 20 items passed, 3299 s
   PASS  drc          3 of 3 items passed, 3938 s
   PASS  mutants      2 of 2 items passed, 4127 s
   PASS  routing      6 of 6 items passed, 4314 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 622 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_req_per_kcycle=994 bench_hit_latency_cycles=7 synth_cells=63675 die_area_um2=64875 core_area_um2=62663 cell_area_um2=11605 wire_length_um=1.0482e+06 power_mw=107.26 period_ns=1.111 setup_slack_ns=0.024836 hold_slack_ns=0.00309 timed_endpoints=59160 exceptions=8 excepted_endpoints=8 max_delays_ns=0.8 cell_power_mw=14.289
   SIGNOFF PASS dir_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

==================================  ===========================  ==================================
figure (sign-off unless named)      measured                     limit
==================================  ===========================  ==================================
setup slack, ``func``               +24.8 ps SS, +109.1 TT,      0
                                    +129.2 FF
hold slack, ``func`` / ``shift``    +3.1 / +3.1 ps FF            0
setup slack, ``shift``              +466.5 ps SS                 0
IR drop VDD / VSS                   2.13% / 2.00%                3% per rail
power (TT workload)                 107.3 mW, 93.0 of it         -
                                    the memories' fixed figure
standard-cell power (TT workload)   14.29 mW                     17.77 mW (goal)
standard-cell area                  11,605 um2                   12,350 um2 (goal)
placed standard cells               71,805 (63,675 synthesized)  72,000 (goal)
clock-pin slew, TT                  38.0 ps                      60 ps
port-register skew, ``clk_core``    12.4 ps SS                   55.6 ps
insertion, ``clk_core`` SS          287.6 ps last, 266.1 mean    350 ps (own check)
skew, ``clk_core`` / ``clk_ctrl``   51.9 / 15.5 ps SS            80 ps (own check)
die                                 300.348 x 216.0 um,          64,900 um2
                                    64,875 um2
utilization                         55.7% (sign-off), 56.0%      -
                                    of the core less the
                                    keep-out (own check)
mutants                             28 of 30, 18 of 20 control   26 of 30, 14 of 20 control
coverage                            100% lines, 99.1% branches   90%
DRC                                 0 on 137 of 682 windows      0
==================================  ===========================  ==================================

DRC ran on the 137 windows that the deck draws from the die's 682, and 117,000 markers lie in 14 rules
that stock blocks break too and are not judged. The memories' timing views are typical-only, so every
memory path and the power figure rest on estimates (a 10% derate, and the fixed power that the
specification gives each memory). The worst setup path at SS runs from a tracker entry's phase
register to the memory message register (``u_tracker.g_control[19].phase_q[0]`` to
``u_tracker.mem_data[49]``); the worst hold path at FF is a scan link between two tracker payload
registers.

The own checks ran in ``make signoff`` on the same layout and passed: ``check-layout`` (12 of 12:
fixed outline, keep-out clean, 444 pins on their edges, 8 chains of 1,670 and 1,671 flip-flops, 4.4%
SLVT), ``check-clocks`` (every limit at SS, TT and FF), ``scan-flush`` (8 chains shift 512 bits end to
end) and ``reset-x`` (every control output known from cycle 5 on the RTL and the routed netlist):

.. code-block:: text

   clock     corner  sinks  macros  first_ps   last_ps   mean_ps  macro_ps   skew_ps   slew_ps
   clk_core  ss      13403      20     235.7     287.6     266.1      -5.4      51.9      64.6
   clk_ctrl  ss         48       0     262.4     277.9     270.5      +0.0      15.5      29.4
   clk_core  tt      13403      20     179.2     219.6     202.5      -4.1      40.4      47.5
   clk_ctrl  tt         48       0     199.4     211.7     205.2      +0.0      12.3      21.1
   clk_core  ff      13403      20     149.2     184.4     169.2      -3.8      35.2      38.7
   clk_ctrl  ff         48       0     166.2     176.6     170.4      +0.0      10.3      19.0

``make macro-margins`` on this run's parasitics: the memory clocks arrive from 237.1 to 282.6 ps
against a register mean of 265.7 ps at SS (29 ps early to 17 ps late), and every memory pin meets
setup and hold:

==================================  ==========  ==========
worst slack                         SS          FF
==================================  ==========  ==========
setup into memory inputs            +46.6 ps    +517.0 ps
hold into memory inputs             +82.5 ps    +12.3 ps
setup from memory outputs           +83.9 ps    +414.0 ps
hold from memory outputs            +127.9 ps   +146.1 ps
==================================  ==========  ==========

The mutant survivors are the four that ``signoff_reservation.rst`` explains: the LRU read enable held
high (its net is now the output of the L word's clock-gate enable, ``u_bank0.u_l_gate.enable``), the
held request's rank, the parity event's W valid bit with the bank idle, and the fill-before-writeback
mark. The mutant draw and the design are as there; none of the 30 was proved equivalent in this run.

ECO revision ``dir_slice_eco``
------------------------------

The script made the revision again on this base in 57 s, and its GDS merge took 218 s: 25 pins moved
to the north edge in the data bank's order, 6 buffers added where its repair found a slew above
nine tenths of the limit, the margin that it keeps, on its extraction (one on the output
``dbk_cmd_data[18]``, five on nets inside the block), 34 cells resized in place, none moved or
removed, 0 routing markers:

.. code-block:: text

   revision: 25 pins moved; cells added 6 moved 0 resized 34 removed 0 of 71811; 0.01% added or moved; fill added 98 removed 114

Its ``--record`` run in ``make signoff`` wrote 17 figures of the revision to ``runs/signoff.csv``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 79 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  bench        15 of 15 items passed, 197 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    3 of 3 items passed, 397 s
   PASS  equiv        6 of 6 items passed, 444 s
   PASS  coverage     3 of 3 items passed, 461 s
   PASS  frozen       8 of 8 items passed, 772 s
   PASS  grid         7 of 7 items passed, 1316 s
   PASS  gatesim      24 of 24 items passed, 1430 s
   PASS  rtl          7 of 7 items passed, 1433 s
   PASS  placement    4 of 4 items passed, 1520 s
   PASS  lvs          7 of 7 items passed, 1664 s
   PASS  macros       11 of 11 items passed, 1806 s
   PASS  electrical   13 of 13 items passed, 2050 s
   PASS  parasitics   3 of 3 items passed, 2058 s
   PASS  slack        36 of 36 items passed, 2062 s
   PASS  corners      11 of 11 items passed, 2064 s
   PASS  power        3 of 3 items passed, 2170 s
   PASS  ir           2 of 2 items passed, 2620 s
   PASS  drc          3 of 3 items passed, 2774 s
   PASS  mutants      2 of 2 items passed, 2821 s
   PASS  exceptions   3 of 3 items passed, 3218 s
   PASS  clocks       13 of 13 items passed, 3219 s
   PASS  constrained  19 of 19 items passed, 3219 s
   PASS  sdc          20 of 20 items passed, 3220 s
   PASS  routing      6 of 6 items passed, 4032 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_req_per_kcycle=994 bench_hit_latency_cycles=7 synth_cells=63675 die_area_um2=64875 core_area_um2=62663 cell_area_um2=11605 wire_length_um=1.0517e+06 power_mw=107.29 period_ns=1.111 setup_slack_ns=0.024817 hold_slack_ns=0.002962 timed_endpoints=59160 exceptions=8 excepted_endpoints=8 max_delays_ns=0.8 eco_cells_changed_pct=0.0083553 cell_power_mw=14.322
   SIGNOFF PASS dir_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``frozen`` check allows the 25 data-bank pins to move and finds no other change of ports, logic,
clock tree, placement, pins or outline; its ``sdc`` and ``slack`` checks hold the mesh-stop budgets of
560 ps in and 580 ps out, and its ``goals`` check holds the revision to at most 2% of cells added or
moved (0.008%) besides the three new goals.

==================================  ===========================  ==================================
figure (sign-off unless named)      measured                     limit
==================================  ===========================  ==================================
setup slack, ``func``               +24.8 ps SS, +111.4 TT,      0
                                    +129.6 FF
hold slack, ``func`` / ``shift``    +3.0 / +3.0 ps FF            0
setup slack, ``shift``              +464.9 ps SS                 0
IR drop VDD / VSS                   2.13% / 2.00%                3% per rail
power (TT workload)                 107.3 mW, 93.0 of it         -
                                    the memories' fixed figure
standard-cell power (TT workload)   14.32 mW                     17.77 mW (goal)
standard-cell area                  11,605 um2                   12,350 um2 (goal)
placed standard cells               71,811 (6 added, 0 moved,    72,000 (goal); 2% added or moved
                                    34 resized)
clock-pin slew, TT                  38.0 ps                      60 ps
port-register skew, ``clk_core``    12.4 ps SS                   55.6 ps
mutants                             28 of 30, 18 of 20 control   26 of 30, 14 of 20 control
coverage                            100% lines, 99.1% branches   90%
DRC                                 0 on 137 of 682 windows      0
==================================  ===========================  ==================================

The own checks of the revision ran in ``make signoff`` on the same layout and passed:
``check-eco-layout`` (13 of 13, the pin order among them: 25 pins from ``dbk_cmd_valid`` to
``dbk_cmd_data[0]`` on the north edge, in order; 4.4% SLVT), ``check-eco-clocks`` (every limit at SS,
TT and FF, with the base's tree: 287.6 ps last and 51.9 ps skew at SS) and ``check-eco-tree``:

.. code-block:: text

   PASS  clock cells: 1131 in the base (187 gates), 0 missing, 0 added, 0 with another master or place
   PASS  clock sinks: 13385 in the base, 0 lost, 0 gained, 0 on another leaf
   PASS  standard cells: 6 added and 0 moved of 71805, 0.01% against 2.0%; 34 resized, 0 removed, 0 macros moved
         added: load_slew60317, load_slew60318, load_slew60319, load_slew60320, load_slew60321
   note  25 pins moved (dbk_cmd_data[0] to dbk_cmd_valid), 73 nets with other wires, 515 fill or tap cells changed
   clock tree comparison: PASS

Its release run (``--release``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  size         2 of 2 items passed, 87 s
   PASS  structure    7 of 7 items passed, 124 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 192 s
   PASS  crossings    3 of 3 items passed, 350 s
   PASS  grid         7 of 7 items passed, 385 s
   PASS  equiv        6 of 6 items passed, 399 s
   PASS  placement    4 of 4 items passed, 410 s
   PASS  coverage     3 of 3 items passed, 524 s
   PASS  frozen       8 of 8 items passed, 644 s
   PASS  lvs          7 of 7 items passed, 1097 s
   PASS  rtl          7 of 7 items passed, 1290 s
   PASS  macros       11 of 11 items passed, 1544 s
   PASS  gatesim      24 of 24 items passed, 1712 s
   PASS  electrical   13 of 13 items passed, 1766 s
   PASS  parasitics   3 of 3 items passed, 1769 s
   PASS  slack        36 of 36 items passed, 1774 s
   PASS  corners      11 of 11 items passed, 1776 s
   PASS  power        3 of 3 items passed, 2410 s
   PASS  drc          3 of 3 items passed, 2760 s
   PASS  mutants      2 of 2 items passed, 2806 s
   PASS  ir           2 of 2 items passed, 2846 s
   PASS  exceptions   3 of 3 items passed, 3060 s
   PASS  constrained  19 of 19 items passed, 3061 s
   PASS  clocks       13 of 13 items passed, 3061 s
   PASS  sdc          20 of 20 items passed, 3062 s
   PASS  routing      6 of 6 items passed, 3898 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_req_per_kcycle=994 bench_hit_latency_cycles=7 synth_cells=63675 die_area_um2=64875 core_area_um2=62663 cell_area_um2=11605 wire_length_um=1.0517e+06 power_mw=107.29 period_ns=1.111 setup_slack_ns=0.024817 hold_slack_ns=0.002962 timed_endpoints=59160 exceptions=8 excepted_endpoints=8 max_delays_ns=0.8 eco_cells_changed_pct=0.0083553 cell_power_mw=14.322
   SIGNOFF PASS dir_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off views
--------------

``make handoff`` built both revisions' views from this build in 3 minutes (13:48:29 to 13:51:24) and
checked them: for each revision the GDS, the abstract, the Liberty of both modes at SS and FF, the
netlist, the SPEF of both corners and the SDC of both modes exist and are not empty, and the
abstract's 442 signal pins are exactly the netlist's 442 signal ports (``hand-off views: PASS``).
