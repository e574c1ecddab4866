Area and power recovery
=======================

Release 1.0 (commit 335bde9) placed 82,568 standard cells in 12,350 um2 against the plan's estimate
of about 50,000, and its standard cells drew 19.74 mW at TT on the sustained workload. Release 1.1
is to recover area and power on the same function, with every target of release 1.0 kept, and with
three new goals in both revisions' sign-off configurations: at most 72,000 placed standard cells,
at most 12,350 um2 of their area, and at most 17.77 mW of their power (``power_mw`` less
``macro_power_mw``).

Baseline
--------

``scripts/area_power.py`` breaks a routed netlist and its sign-off run's power and hold tables down
by kind and by unit. The baseline, ``runs/area_power_1_0.rst``, is that of the release run's build of
335bde9, made with::

   python3 scripts/area_power.py --netlist build/flow/final/dir_slice.v \
     --power build/signoff/dir_slice/power/instances.tsv --timing build/signoff/dir_slice/timing \
     --lef $PLATFORM/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef $PLATFORM/lef/fakeram_256x128.lef \
       $PLATFORM/lef/fakeregfile_128x64.lef \
     --out runs/area_power_1_0.rst --tsv runs/area_power_1_0.tsv

which is what ``make area-power`` runs on the current build. Its main lines:

* 6,739 registers had an enable but no clock gate, so each held its value through a multiplexer and
  drew clock power in every cycle: 7.43 mW, 38% of the standard-cell power. 1,544 of them were in the
  response queue, 1,706 in the tracker, 761 in the request pool, 666 in the banks.
* The clock tree above the gates drew 4.05 mW; only 45% of the flip-flops were behind a gate.
* 2,642 hold buffers, worst at FF: 1,457 on scan paths (1,389 of them in the functional mode), 901
  at the memory inputs, whose clocks came up to 14 ps after the registers' mean, and 269 on port
  paths in shift.
* 3,744 buffers and 4,829 inverters in pairs came from the placer's own timing repairs, which the flow
  kept.
* 7,621 inverters were driven by a flip-flop's QN, 7,332 of them feeding logic.
* Leakage was 0.114 mW, 79% of it in the 6.7% SLVT cells.

Changes
-------

Each change was judged on the flow's own figures at placement, global route or the routed layout,
before a sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - change
     - judged at
     - before
     - after
   * - clock gates in front of the registers that load on an enable (RTL, reviewed in the design
       review, G1 to G15)
     - synthesis
     - 70,370 cells
     - 63,693 cells
   * - global placement keeps none of its own timing repairs
     - placement, release 1.0's RTL
     - 79,212 cells
     - 77,629 cells
   * - scan chains stitched again by clock leaf after the tree
     - hold buffers added at the clock tree
     - 1,753
     - 968
   * - late memory clock buffers fed from a nearer-the-root tree net
     - hold buffers, clock tree and global route
     - 1,305
     - 880 (none at the memory inputs)
   * - nets reaching clock gates count as leaves for the double-width rule
     - double-width clock nets
     - 135
     - 50
   * - LRU junctions at 30% (was 45%) up to 8 um (was 4 um) beyond the gap, way-group words upsized
       instead of buffered, memory buffers fed from any nearby net that reaches no register
     - detailed route
     - 626 violations left at the LRU pin edges and in the east arm (with the chain ends of the reset
       rule below)
     - 0 violations, 72,562 cells
   * - hold buffers and slew buffers that the routed wires leave without need removed on the routed
       database, and the changed nets routed again
     - routed layout
     - 72,562 cells, 2,075 hold buffers
     - 71,751 cells: 629 hold buffers and 279 slew buffers out, 83 and 14 back after the routed repair

The clock gates are the largest step: the hold multiplexer and, in most bits, an inverter of every
gated register go, and the flip-flops and the tree buffers behind a closed gate stop toggling. The
placer's kept repairs were about 9,300 buffers and inverter pairs after global placement; without
them the repairs on the legal placement add about 3,500 buffers. The stitch by clock leaf leaves about
1,400 joins between leaves in the eight chains where release 1.0 put every link across the stripe.

Two changes were forced by the first full run of the new flow. The chains of the stitch by clock leaf
ended on a queue slot's data bit and on a word register in two chains, which left ``scan_out`` unknown
after reset (``make reset-x`` failed on the netlist): synthesis names a queue slot's AND-selected data
as a synchronous reset, so the chain's last register is now one that the reset is traced to in the
netlist. That small change of the scan wires left 626 violations in the detailed route, at the LRU
macros' pin edges and in the east arm, where the gated netlist is denser than release 1.0's, and
the junction blockages were widened.

Trials not taken
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - trial
     - result
   * - the xp and x1p cells free for synthesis
     - all of them: 67,556 cells in synthesis against 63,693; the small NAND, NOR and inverter sizes
       alone: 67,028, and 75,826 after global route against 71,527. Synthesis breaks the wide AND-OR
       gates into NAND and NOR chains, so the cells rise while the area falls by at most 8%.
   * - registers free to store the complement (synthesis's free register policy)
     - 66,107 cells in synthesis against 63,693, with 1,379 more inverters. In the layout of the gated
       RTL 8,502 of the 13,365 registers drive no inverter and 718 drive only one, so the stored
       polarity is no longer where the inverters are.
   * - synthesis at high effort, or with area as its goal
     - the same netlist
   * - place density 0.58 or 0.62 instead of 0.65
     - 0.58 routes, with 74,244 cells after global route; 0.62 left 702 violations
   * - clock wires on M3 to M7
     - 717 violations left
   * - the router spreading wires off track
     - the same 626 violations
   * - every register upsized for slew, not only the way groups' words
     - 70,998 cells after global route, but 94 violations left (154 with the nearby feed alone)
   * - memory buffers fed up their own branch as well
     - 72,377 cells after global route; stopped with 24 to 45 violations after eight rounds
   * - power recovery after the global route's repair
     - 48 more hold buffers, 435 violations left
   * - a tighter skew target for the tree builder (25 ps)
     - the same tree
   * - routability-driven global placement
     - the same placement

Not tried: a threshold swap by slack for leakage. The flow leaves the threshold to synthesis and
repair, and in release 1.1's layout leakage is 0.091 mW of the 14.29 mW, 0.069 mW of it in the 3,162
SLVT cells (4.4% of the cells, against the 32% limit; ``area_power_1_1.rst``, Leakage by threshold
voltage). Swapping every SLVT cell to LVT would save at most about 0.06 mW, 0.4% of the standard-cell
power, while the setup margin at SS is +24.8 ps; the swap stays open.

Layouts of commits 8bff7f5 and 0094909
--------------------------------------

The flow of commit 8bff7f5 was run in a work tree at 7 threads, with the own checks of both revisions
and six sign-off checks of the base:

.. code-block:: text

   make gds THREADS=7
   make check-layout check-clocks scan-flush reset-x NETLIST_STAGE=eco THREADS=7
   make eco-rev check-eco-layout check-eco-clocks check-eco-tree THREADS=7
   signoff run signoff/dir_slice.toml --only placement,power,slack,clocks,electrical,goals -j 6

Every own check passed: layout (71,751 cells, 4.4% SLVT, 8 chains), clocks at SS, TT and FF (last
register 287.9 ps and skew 52.0 ps at SS, clock-pin slew 47.5 ps at TT), scan flush (8 chains, 512
bits) and four-state reset on the RTL and the netlist; the ECO revision added 8 cells, moved none and
kept the clock tree cell for cell. Placement and power passed, and two items failed by a hair:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_mem.u_queue.out_data[21]$_SDFF_PP0_/D 0.321 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
         fail hold/shift/FF: -0.000316 ns (at least 0), csr_arvalid to u_csr.rvalid_q$_DFFE_PP_/D

Both came from the routed-database stage: a slew buffer was taken out where its driver kept the slew
in hand but a load did not, and a hold buffer on a path from a port was taken out on the functional
mode's timing, while the shift mode's port budget is tighter there. Commit 0094909 keeps every hold
buffer on a path from a port and checks the slew at every load. Its layout, made the same way from the
routed database of 8bff7f5's flow, has 71,805 cells (524 hold buffers and 279 slew buffers out, 32
and 14 back), and the ECO revision on it adds 6 cells, moves none and keeps the clock tree cell for
cell (``make eco-rev check-eco-layout check-eco-tree``). Its sign-off checks:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   ERROR goals        4 of 6 items passed
         error bench_req_per_kcycle: this run measured no figure bench_req_per_kcycle; ...
   figures: ... cell_area_um2=11605 power_mw=107.26 ... setup_slack_ns=0.024836 hold_slack_ns=0.00309 cell_power_mw=14.289

The goals that fail are the bench's two, which have no figure in a run without the bench; the three
new goals and the die area pass. Setup is +24.8 ps at SS (release 1.0: +75.4 ps) and hold +3.1 ps at
FF in both modes (+6.0 ps).

.. list-table:: Standard cells by kind, release 1.0 against release 1.1 (the layout of commit 0094909)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - kind
     - cells 1.0
     - cells
     - area 1.0 (um2)
     - area (um2)
     - power 1.0 (mW)
     - power (mW)
   * - scan flip-flops
     - 13,365
     - 13,365
     - 4,898
     - 4,954
     - 9.82
     - 5.78
   * - clock-tree buffers
     - 692
     - 944
     - 123
     - 148
     - 4.81
     - 4.01
   * - clock gates
     - 66
     - 187
     - 37
     - 116
     - 0.14
     - 0.45
   * - hold buffers
     - 2,642
     - 1,578
     - 208
     - 135
     - 0.09
     - 0.08
   * - other buffers
     - 4,233
     - 3,281
     - 421
     - 359
     - 1.29
     - 1.20
   * - inverters
     - 15,124
     - 10,292
     - 802
     - 552
     - 1.41
     - 0.87
   * - ties and other logic
     - 46,446
     - 42,158
     - 5,861
     - 5,342
     - 2.19
     - 1.91
   * - standard cells
     - 82,568
     - 71,805
     - 12,350
     - 11,605
     - 19.74
     - 14.29

Registers behind a clock gate went from 6,016 (45.0%) to 10,969 (82.1%). The registers' own power,
most of it at their clock pins, fell from 1.62 mW gated and 8.20 mW ungated to 3.00 mW gated and
2.77 mW ungated. Leakage fell from 0.114 mW to 0.091 mW, with SLVT at 4.4% of the cells (6.7%). The
full breakdown, by kind and by unit, is ``area_power_1_1.rst`` (with ``area_power_1_1.tsv``), which
``make area-power`` wrote on the release run's build.

The layout of commit 0094909 was made in a work tree at 7 threads, not from a clean checkout, and
the other sign-off checks did not run on it. The release run of release 1.1 (``release_1_1.rst``), on
commit 37863de from a clean checkout with an empty build folder at the same 7 threads, made the same
layout again (71,805 cells, 11,605 um2, 14.289 mW, setup +24.8 ps, hold +3.1 ps) and ran every
sign-off check of both revisions on it; the table above is that run's figures.
