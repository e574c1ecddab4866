# Pujili-DIR

Pujili-DIR is one slice of the inclusive last-level-cache directory of a 32-core server processor.
The slice tracks 512 KB of LLC (8,192 lines in 512 sets of 16 ways) with tags, MESI state and a 32-bit core-valid vector per line.
Two bank pipelines read 18 SRAM macros, a 24-entry tracker holds fills, writebacks and back-invalidations, and six credited links and an AXI4-Lite register block connect it to the tile.
The block `dir_slice` is closed flat in ASAP7 at 900 MHz (SS, 0.63 V, 100 C), and the revision `dir_slice_eco` is made from its routed database by an ECO script that moves the data-bank pins to the north edge under raised mesh-stop budgets.

![routed layout](doc/layout_small.png)

The picture is the routed base layout of the release 1.1 run on commit 37863de (`make layout-images`): the four quads of 256x128 macros at the corners, the two LRU register files in the middle band and the keep-out north-east of the centre.

## Release 1.1

Release 1.1 recovers area and power on the same function as release 1.0, with every target of release 1.0 kept and three goals added to both revisions' sign-off configurations: at most 72,000 placed standard cells, at most 12,350 um2 of their area, and at most 17.77 mW of their power at TT on the sustained workload (`power_mw` less `macro_power_mw`).
It is signed off for both revisions. Its release run was made on commit 37863de, from a clean checkout with an empty build folder (`runs/release_1_1.rst`, figures in `runs/signoff.csv`):

* `dir_slice`: SIGNOFF PASS in `make signoff THREADS=7 SIGNOFF_RECORD=--record SIGNOFF_CORES=8` (29 passed) and in `signoff run --release` (30 passed, its recorded figures compared), with every own check passing on the same layout.
* `dir_slice_eco`: made again by its script on the new base (25 pins moved, 6 buffers added, 0 cells moved or removed, 34 resized in place, the clock tree cell for cell); SIGNOFF PASS in the same `make signoff` (29 passed) and in `signoff run --release` (30 passed, its recorded figures compared), with every own check passing.
* Nothing is on the pending list.

`THREADS=7` pins the flow's thread count to that of the layouts judged in `runs/area_power_recovery.rst`; the Makefile's default of 8 threads was not run on this commit.
The hand-off views of both revisions (`make handoff`, checked), the pin tables and the integration notes (`doc/integration.rst`) follow the new layouts.

| goal | release 1.0 (335bde9) | release 1.1 `dir_slice` | release 1.1 `dir_slice_eco` | source |
|---|---|---|---|---|
| placed standard cells, at most 72,000 | 82,568 | 71,805 | 71,811 | sign-off `goals` |
| standard-cell area, at most 12,350 um2 | 12,350 | 11,605 | 11,605 | sign-off `goals` |
| standard-cell power at TT on the sustained workload, at most 17.77 mW | 19.74 | 14.29 | 14.32 | sign-off `goals` |

What changed from release 1.0 (commit 335bde9, which stays named and buildable), with the record in `runs/area_power_recovery.rst`, the baseline breakdown in `runs/area_power_1_0.rst` and the breakdown of the release run in `runs/area_power_1_1.rst` (`make area-power`):

* RTL: clock gates in front of every egress queue's slots and pin word, the tracker's control registers, ack masks and outgoing message registers, and each bank's R, L and W words, which loaded on an enable behind a hold multiplexer. Registers behind a clock gate went from 45.0% to 82.1%. The locked bench passes unchanged, and the change has its own review (`doc/design_review.rst`, G1 to G15).
* Flow: global placement keeps none of its own timing repairs; the scan chains are stitched again by clock leaf after the tree and end on registers that the core reset clears; late memory clock buffers are fed from a nearby tree net; the way groups' words are upsized instead of buffered; the LRU junctions are kept sparser; on the routed layout, hold buffers and slew buffers that the routed wires leave without need are removed and the changed nets routed again.
* Not taken, with their trials in the record: the xp cell sizes (more cells), registers storing the complement (more cells), lower placement density and other routing aids. Not tried: a threshold swap for leakage, since leakage is 0.091 mW of the 14.29 mW, 76% of it in the 3,162 SLVT cells (4.4%).
* Against release 1.0, setup slack at SS fell from +75.4 ps to +24.8 ps and hold at FF from +6.0 ps to +3.1 ps; both still meet their limits with the 30 ps and 10 ps uncertainties.

## Targets and results of release 1.1

Every figure comes from the release run on commit 37863de (`runs/release_1_1.rst`); a figure named "sign-off" is that of the `signoff` command, the others are from the own check named in the last column. Release 1.0's figures are in `runs/release.rst`.

| target | limit | `dir_slice` | `dir_slice_eco` | source |
|---|---|---|---|---|
| core clock `clk_core` | 1.111 ns | setup +24.8 ps (SS), hold +3.1 ps (FF), TNS 0 | setup +24.8 ps (SS), hold +3.0 ps (FF), TNS 0 | sign-off `slack` |
| control clock `clk_ctrl` | 2.222 ns, divided | met | met | sign-off `slack` |
| scan clock `clk_scan` | 10 ns | setup +466.5 ps (SS), hold +3.1 ps (FF) | setup +464.9 ps (SS), hold +3.0 ps (FF) | sign-off `slack` |
| insertion delay | 350 ps (420 ps `clk_ctrl`) | 287.6 ps last, 266.1 ps mean; `clk_ctrl` 277.9 ps last (SS) | the same clock tree, cell for cell: 287.6 ps last, 266.2 ps mean (SS) | `make check-clocks`, `check-eco-clocks` |
| skew in a domain | 80 ps | 51.9 ps `clk_core`, 15.5 ps `clk_ctrl` (SS) | 51.9 ps `clk_core`, 15.5 ps `clk_ctrl` (SS) | `make check-clocks`, `check-eco-clocks` |
| clock-pin slew at TT | 60 ps | 38.0 ps | 38.0 ps | sign-off `clocks` |
| memory pins | setup and hold met | setup +46.6 ps into the memories and +83.9 ps from their outputs (SS); hold +82.5 ps (SS), +12.3 ps (FF) into the memories | same memories and clock tree; `make macro-margins` was not run on the revision (sign-off `slack` covers its memory paths) | `make macro-margins` (estimates: typical-only memory views) |
| port budgets (mesh 400/420, memory 560/560, data bank 390, registers 890) | as stated | met, with the budgets from the mean clock arrival | met; mesh 560/580 ps held in `constraints/eco/` | sign-off `sdc`, `slack` |
| outline | fixed die 300.35 x 216.0 um, at most 64,900 um2 | 64,875 um2; core 296.028 x 211.68 um, 56.0% of the core less the keep-out | same outline | `make check-layout`, sign-off goal `die_area_um2` |
| keep-out 20 x 20 um at (150,135) | no cell or signal wire | clean | clean | `make check-layout`, `check-eco-layout` |
| pin edges | mesh south, memory west, data bank east (north in the ECO), control north | as planned | as planned, data-bank pins in the data bank's order | `make check-layout`, `check-eco-layout` |
| layers | signals M1-M7, supply M8-M9 | as planned | as planned | sign-off `routing` |
| static IR drop | 3% per rail | 2.13% VDD, 2.00% VSS | 2.13% VDD, 2.00% VSS | sign-off `ir` (estimate: typical-only memory views) |
| placed standard cells (goal) | at most 72,000 | 71,805 (63,675 synthesized) | 71,811 (6 added) | sign-off `goals`, `placement`, `size` |
| standard-cell area (goal) | at most 12,350 um2 | 11,605 um2 | 11,605 um2 | sign-off `goals` |
| standard-cell power at TT on the workload (goal) | at most 17.77 mW | 14.29 mW | 14.32 mW | sign-off `goals`, `power` |
| power | none stated | 107.3 mW (93.0 mW of it the memories' fixed figure) | 107.3 mW (93.0 mW of it the memories' fixed figure) | sign-off `power` |
| SLVT share | 32% of cells | 4.4% | 4.4% | `make check-layout`, `check-eco-layout` |
| throughput | 990 requests per 1000 cycles | 994 | 994 | bench `test=workload` |
| hit latency | 7 cycles | 7 (5 unloaded) | 7 | bench `test=latency` |
| miss to a fully locked set | looked up within 8 cycles of the first lock draining (plus holds) | READ 10 cycles after the first locking answer, within the bound after each of the 16 entries answered first | same RTL | bench case `locked_set_progress` (`test=limits`) |
| gate simulation | every run on both netlists, from random and all-ones starts | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| coverage | 90% lines and branches | 100% lines, 99.1% branches | same | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 control | 28 of 30, 18 of 20 control | sign-off `mutants` |
| scan, reset | every chain flushes, no unknown control output after reset | 8 chains of 1,670 and 1,671 flip-flops flush 512 bits; every control output known from cycle 5 on the RTL and the routed netlist | same netlist but for 6 buffers (sign-off `frozen`, `equiv`) | `make scan-flush`, `make reset-x` |
| DRC, LVS | clean | 0 on 137 of 682 windows; LVS by connectivity passes | 0 on 137 of 682 windows; LVS by connectivity passes | sign-off `drc`, `lvs` |
| ECO: data-bank pins | north edge, in the data bank's order | - | 25 pins moved, order checked | `make check-eco-layout` |
| ECO: clock tree | cell for cell as the base | - | 1,131 cells (187 gates) and 13,385 sinks unchanged | `make check-eco-tree` |
| ECO: cells added or moved | 2% | - | 6 added (0.01%), 0 moved, 34 resized in place | `make check-eco-tree`, sign-off `frozen` |

## Release 1.0

Release 1.0 was signed off on commit 335bde9 for both revisions: both levels ended in SIGNOFF PASS in `make signoff` and in `signoff run --release`, with every own check passing (`runs/release.rst`). It placed 82,568 standard cells in 12,350 um2, drawing 19.74 mW at TT on the workload, with setup +75.4 ps at SS and hold +6.0 ps at FF in the base.

## Status

Closed:

* Release 1.1 is signed off on commit 37863de for both revisions: `make signoff` ends in SIGNOFF PASS for `dir_slice` and `dir_slice_eco` with every own check passing (layout, clocks, scan flush and reset for the base; layout, clocks and the clock tree against the base cell for cell, 6 cells added and none moved, for the revision), `signoff run --release` ends in SIGNOFF PASS on each level, and the three new goals are met on both (see Release 1.1 above).
* Release 1.1's changes on the RTL and the flow, with the breakdowns before and after (`runs/area_power_1_0.rst`, `runs/area_power_1_1.rst`), the review of the clock gates (G1 to G15) and the three new goals in both configurations.
* Release 1.0 stays signed off on commit 335bde9 (`runs/release.rst`).
* Specification (`doc/plan.rst`, with release 1.1's cell count by kind and the reason every register keeps its polarity), interface (`doc/interface.rst`), integration notes with pin tables of both revisions generated from the release 1.1 run's layouts, and the review tables F1 to F29.
* Forward progress for a miss to a fully locked set: a per-bank set reservation with its refusal rule, specified, reviewed, model-checked and shown by the bench case that failed on the frozen RTL (`runs/locked_set.rst`).
* The tracker's arbiters take requesters in turn, as specified.
* Murphi models of the protocol and of one bank's pipeline with the reservation (`make model`).
* Testbench with its reference model (12 runs, about 8 s), with directed cases for each rule and planted faults that each case catches; it is locked for release 1.1 and unchanged since release 1.0.
* Constraints for `func` and `shift`, the flow from synthesis to GDS in about 14 minutes on the fixed outline, the ECO revision as a script on the routed base (`make eco-rev`), and the hand-off views of both revisions (`make handoff`: GDS, LEF, Liberty at SS and FF for both modes, each in a session with one corner, netlist, SPEF for each corner, SDC by mode), checked.

Open, within the bars and not on the pending list:

* The detailed route of the gated netlist closes with no violation, but near its limit: in the trials small changes of the placement left from 16 to 700 violations at the LRU macros' pin edges and in the east arm (`runs/area_power_recovery.rst`), and the release run pins the flow to 7 threads, the count at which this layout was judged; the Makefile's default of 8 was not run on this commit.
* The setup margin at SS is +24.8 ps, a third of release 1.0's +75.4 ps, and hold at FF +3.1 ps.
* Not done of what the recovery aimed at: registers storing the complement (tried, more cells), the xp cell sizes (tried, more cells), and a threshold swap for leakage (not tried; at most about 0.06 mW to gain). The reasons are in `runs/area_power_recovery.rst`.
* The two bench cases that the clock-gate review asked for (a core reset with messages in the pin registers, a stray ack in an entry's allocation cycle) are not added, since the testbench is locked for this release.
* Mutants that no test catches: the LRU read enable held high changes nothing at the ports, a held request's rank among parked requests shows only in order and latency that the specification leaves free, and two control mutants (a parity event with the bank idle and the tracker's fill-before-writeback mark) cannot be reached from the pins (`runs/signoff_reservation.rst`).
* Estimates: every memory path, the drop and the power rest on the memories' typical-only views; DRC ran on the 137 windows that the deck draws from 682; LVS traces connectivity only, since the kit has no LVS deck; the block has not been timed flat inside the tile.

## Use

The test command, which CI runs:

```
make ci
```

It runs `signoff run signoff/dir_slice.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its own checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, floorplan and scan targets), the equivalence of that netlist with the RTL, `signoff run --early` on the placed DEF, and the floorplan checker on a bad layout, which it must reject.

Other targets: `make gds` (the flow to GDS), `make eco-rev` (the ECO revision from the routed base), `make handoff` (both revisions' views in `build/handoff/`), `make pin-tables`, `make macro-margins`, `make signoff` (both revisions to GDS, every sign-off check in every mode and corner for each, then the own checks: floorplan and layout, clock insertion and skew, scan flush and four-state reset for the base, and for the ECO its layout, clocks and clock tree against the base), `make model`, `make equiv`, `make scan-flush`, `make reset-x`, and `make area-power` (cells, area and power by kind and unit, after `make signoff`).

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout, simulation and equivalence tools listed with their versions in `tools/README.rst`, together with OpenROAD, KLayout, Verilator and Rumur.
The design is flat, so flat timing across a hierarchy does not apply.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the two macros and the clock-gate cell |
| `tb/` | top-level testbench and its reference model |
| `model/` | Murphi models |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | layout scripts, one per stage |
| `tools/` | tool commands, the synthesis script and tool versions |
| `scripts/` | own checks, GDS merge and pictures |
| `signoff/` | sign-off configurations of both revisions, locked limits and open items |
| `runs/` | run table and run records |
| `tests/` | own test benches, test inputs (`tests/cases/`) and planted faults (`tests/faults/`) |
| `doc/` | specification, interface, integration notes, review table |
