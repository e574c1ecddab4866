First complete sign-off
=======================

``make signoff`` rebuilt the layout from the placed database (the RTL was unchanged since the last
synthesis, and the content stamps kept the stages whose inputs were equal) and ran
``signoff run signoff/dir_slice.toml`` with every check, then the project's own checks on the same
layout. The layout is the one of the second sign-off iteration (``signoff_iterations.rst``).

Layout and timing
-----------------

Every layout, deck and timing check passed:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 150 s
   PASS  lvs          7 of 7 items passed, 534 s
   PASS  grid         7 of 7 items passed, 829 s
   PASS  power        3 of 3 items passed, 1165 s
   PASS  macros       11 of 11 items passed, 1424 s
   PASS  electrical   13 of 13 items passed, 1507 s
   PASS  parasitics   3 of 3 items passed, 1509 s
   PASS  slack        36 of 36 items passed, 1512 s
   PASS  corners      11 of 11 items passed, 1512 s
   PASS  ir           2 of 2 items passed, 1542 s
   PASS  exceptions   3 of 3 items passed, 2180 s
   PASS  constrained  19 of 19 items passed, 2180 s
   PASS  clocks       13 of 13 items passed, 2180 s
   PASS  sdc          20 of 20 items passed, 2180 s
   PASS  routing      6 of 6 items passed, 2694 s
   N/A   antenna      the kit has no antenna rules

===============================  ==================  ==================
figure                           measured            limit
===============================  ==================  ==================
setup slack, func SS             +62.9 ps            0
setup slack, func TT / FF        +110.6 / +132.1 ps  0
setup slack, shift SS            +502.8 ps           0
hold slack, func SS / TT         +26.2 / +16.4 ps    0
hold slack, func and shift FF    +7.3 ps             0
clock-pin slew, TT               42.6 ps             60 ps
register clock spread            39.3 ps             (own check: 80 ps)
port register skew, clk_core SS  15.0 ps             55.6 ps
router markers, DRC markers      0, 0                0
IR drop VDD / VSS                2.15% / 2.12%       3%
power (workload, TT)             112.5 mW            none
utilisation (sign-off)           56.5%               none
placed cells, registers          81,023, 13,247      100,000 cells
die, core                        300.3 x 216.0 um,   none
                                 296.0 x 211.7 um
===============================  ==================  ==================

DRC ran on 137 of the 682 windows; 110,357 markers lie in rules that stock blocks break too and are
not judged. The timing views of the memories are typical only, so paths through them and their
power are estimates.

Function and logic
------------------

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 51 s
         fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": csr_bresp[0], csr_rresp[0]
         fail unread_input: 47 unread inputs not listed under [[allow]] what = "unread_input": csr_wdata[10], csr_wdata[11], ...
   FAIL  gatesim      22 of 24 items passed, 1974 s
         fail synth/test=limits: fails from seed1, seed2, seed3, ones: BENCH FAIL bench: core 30 cannot send op 5 for line 0000000cdd
         fail final/test=limits: fails from seed1, seed2, seed3, ones: BENCH FAIL locked set 1f1: entry 23 retired, the waiting miss was not looked up again

Both failures lie in the RTL and the configuration, not in the layout. The register block ties the
low response bits and reads only some write-data bits, which needs either logic that uses them or
``[[allow]]`` entries with their reasons. The ``limits`` run fails on the synthesized netlist as well
as on the routed one, from random and all-ones starts, while it passes on the RTL; the netlists agree
with the RTL by proof (``equiv``, ``rtl``), so the difference lies in state that the RTL leaves
uninitialized and the bench then reads. Bench, coverage, equivalence, crossings, design, size and
lock passed.

Failed or not run
-----------------

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3252 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
         runs/signoff.csv has no row for dir_slice: run once with --record, and commit it
   SIGNOFF FAIL dir_slice (not signed off): 25 passed; failed: mutants, gatesim, structure, record

- ``mutants`` (control mutants 95%, all mutants 76.7% against 85%) needs better tests, and
  ``record`` a run with ``--record`` whose CSV is committed. Neither concerns the layout.
- N/A: frozen (nothing frozen in the base revision), antenna (no rules in the kit's LEF), rebuilt,
  levels and faults (none listed).

Own checks
----------

The own checks ran after sign-off on the same layout and the routed netlist:

===================  =======  ==================================================================
check                result   figure
===================  =======  ==================================================================
floorplan, layout    pass     11 of 11; utilization 56.8%, SLVT 7.2% of 81,023 cells, keep-out clean
clocks, SS           pass     clk_core 262.5 ps last, 44.4 ps spread; clk_ctrl 235.6 ps, 5.2 ps
clocks, TT           pass     clk_core 206.2 ps, 38.7 ps; slew 47.5 ps (limit 60)
clocks, FF           pass     clk_core 177.6 ps, 36.2 ps; clk_ctrl 155.0 ps, 3.5 ps
scan flush           pass     8 chains of 1,655 to 1,656 stages shift 512 bits end to end
four-state reset     fail     RTL passes; routed netlist: ``scan_out`` unknown in 401 cycles
===================  =======  ==================================================================

The memories' clock pins came 4.7 to 7.1 ps before the registers' mean arrival of clk_core (the
``macro_ps`` column of ``check_clocks``), well inside the skew limit. The plan's aim of 20 ps early
was not reached, since the tree builder feeds most memory buffers from leaf nets that it shares with
registers.

The reset check fails on ``scan_out`` of four chains (``scan_out=xxx1111x``): in the functional mode a
scan output shows the last register of its chain, and four chains ended on registers without a reset.
Stitching now moves the register with a synchronous reset that stands nearest the chain's last
stage to its end (``flow/dft.tcl``). A first try, which looked only at the last 64 stages, left the
two edge chains unknown (``scan_out=x111111x``), since the west and east stripes hold long runs of
data registers without a reset.

After the run
-------------

The layout rebuilt with that stitching (same RTL) passed every own check; only the chains' last
stages and the scan-out wires changed:

===================  =======  ==================================================================
check                result   figure
===================  =======  ==================================================================
floorplan, layout    pass     11 of 11; SLVT 8.0% of 80,966 cells
clocks, SS/TT/FF     pass     clk_core last 254.3 / 201.3 / 173.5 ps, spread 35.1 / 31.6 / 30.6 ps
scan flush           pass     8 chains shift 512 bits end to end
four-state reset     pass     every control output known from cycle 5 to 405
===================  =======  ==================================================================

Sign-off's timing, limits, clocks and routing checks were run again on this layout
(``--only slack,electrical,clocks,routing``) and passed; the complete run was not repeated, so drc,
lvs, power, ir and the function and logic checks stand on the layout before this change.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 616 s
   PASS  slack        36 of 36 items passed, 620 s
   PASS  clocks       13 of 13 items passed, 1262 s
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=0.062815 hold_slack_ns=0.007472 clock_slew_ps=42.095 clock_skew_ns=0.033589
            port_skew_ns=0.013728 router_violations=0


Gate simulation on the final bench
----------------------------------

The ``limits`` failures above came from a bench that was being changed while the complete run
simulated it: the synthesized netlist saw one version and the routed netlist another. With the
final bench (commit edea28e) and the current layout, gate simulation alone
(``signoff run signoff/dir_slice.toml --only gatesim``) passed every run on both netlists from three
random starts and from all ones:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 377 s

The structure check, run alone on the current layout with the register block's unread write-data
bits and constant response bit listed under ``[[allow]]``, passed as well:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 63 s


Complete run on the current layout
----------------------------------

The whole sign-off command ran again, with ``--record``, on the layout of commit 413904d, rebuilt
from the committed files (the rebuilt DEF, netlist and SPEF equal the ones before byte for byte).
It took 43 minutes at four jobs, beside other work on the machine. Every check passed except
mutants, still one short of the bar, and record, whose pending row was stale once the figures had
been written to ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  coverage     3 of 3 items passed, 353 s
   PASS  lvs          7 of 7 items passed, 400 s
   PASS  gatesim      24 of 24 items passed, 1254 s
   PASS  slack        36 of 36 items passed, 1261 s
   PASS  routing      6 of 6 items passed, 2116 s
   PASS  drc          3 of 3 items passed, 2444 s
   OPEN  mutants      1 of 2 items passed, 2569 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   FAIL  record       0 of 1 items passed, 0 s
   figures: bench_req_per_kcycle=994 bench_hit_latency_cycles=7 synth_cells=68627 power_mw=112.45
            setup_slack_ns=0.062815 hold_slack_ns=0.007472 timed_endpoints=58482

=======================  ==============================  ==========================================
item                     before (first complete run)     now
=======================  ==============================  ==========================================
setup, func, SS          +62.9 ps                        +62.8 ps
hold, func and shift FF  +7.3 ps                         +7.5 ps
static drop              2.15% VDD, 2.12% VSS            2.15% VDD, 2.12% VSS
gate simulation          failed (bench edited mid-run)   24 of 24
structure                failed (allowances missing)     7 of 7
DRC                      0 markers                       0 markers, 258 rules
=======================  ==============================  ==========================================


SIGNOFF PASS with the new bench cases
-------------------------------------

``make signoff`` ran on commit 9a9f7b8, whose bench adds the directed cases of the second plan review
and a case for the tracker's answer mark, and whose configuration lists seven planted faults. The
layout is the same as above (the flow found every stage's inputs unchanged and only merged the GDS
again). The base revision's run ended in SIGNOFF PASS after 66 minutes at four jobs, and its own
checks passed:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 737 s
   PASS  gatesim      24 of 24 items passed, 2071 s
   PASS  drc          3 of 3 items passed, 3402 s
   PASS  mutants      2 of 2 items passed, 3511 s
   PASS  faults       7 of 7 items passed, 450 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dir_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   clk_core  ss      13285      20     219.2     254.3     230.8      -1.3      35.1      64.9
   SCAN FLUSH PASS: 8 chains shift 512 bits end to end
   RESET-X PASS: rtl netlist

=======================  ==============================  ==========================================
item                     before                          now
=======================  ==============================  ==========================================
mutants, all modules     25 of 30 (bar 26)               26 of 30 (the answer mark is caught)
mutants, control         19 of 20                        19 of 20
branch coverage          99.1%                           99.4%
planted faults           none listed                     7 of 7 caught by their cases
verdict                  FAIL (record), OPEN (mutants)   PASS
=======================  ==============================  ==========================================
