# Pujili-DIR

Pujili-DIR is one slice of the inclusive last-level-cache directory of a 32-core server processor.
The slice tracks 512 KB of LLC (8,192 lines in 512 sets of 16 ways) with tags, MESI state and a 32-bit core-valid vector per line.
Two bank pipelines read 18 SRAM macros, a 24-entry tracker holds fills, writebacks and back-invalidations, and six credited links and an AXI4-Lite register block connect it to the tile.
The block `dir_slice` is closed flat in ASAP7 at 900 MHz (SS, 0.63 V, 100 C), and the revision `dir_slice_eco` is made from its routed database by an ECO script that moves the data-bank pins to the north edge under raised mesh-stop budgets.

![routed layout](doc/layout_small.png)

The picture is the routed base layout of the release 1.2 run on commit 0f9fde1 (`make layout-images`): the four quads of 256x128 macros at the corners, the two LRU register files in the middle band and the keep-out north-east of the centre.

## Release 1.2

Release 1.2 repairs four defects of release 1.1 in the RTL, each at its cause and each with a bench case that fails on release 1.1 and passes now, and one in the hand-off views:

* A request waiting in the ingress buffer while the park store was full was passed without limit by newer requests, because parked requests went first. The arbiter now takes the bank's reservation holder, then the oldest eligible request wherever it waits (`waiting_request_order`).
* Read hits waited on the response link behind fill grants that waited for their `FILL` commands. The response link now has a queue for each bank's pass responses, one for WB_ACKs waiting for their `WR_CORE` and one for entry answers; the older bank response goes first, and entry answers after the pass responses (`fill_answers`).
* A WB behind two writing passes was answered in 8 cycles, because its WB_ACK always left a cycle after its `WR_CORE`. It can now leave in the same cycle (`hit_kinds`).
* A core reset cleared `INJECT.ARM`, a control field. It is now cleared by the control reset only (`reset_keeps_inject`).
* The hand-off abstract closed the monitor keep-out on every layer. It now leaves it open on M1 to M7, as the layout does, and the hand-off check fails an abstract that closes it.

The ECO revision is signed off against the locked limits that give the mesh-stop links 560 ps in and 580 ps out, and the latency run's figure now also times hits of every kind among misses of other sets at 50% and 80% of a request per clock and while fills return. The RTL changes have their rows in the plan's RTL-freeze table and two reviews in `doc/design_review.rst` (R1 to R17, S1 to S15); the layout needed a ring of sparse placement round the keep-out to route (`runs/release_1_2.rst`).

It is signed off for both revisions. Its release run was made on commit 0f9fde1 in a new work tree with an empty build folder (`runs/release_1_2.rst`, figures in `runs/signoff.csv`); the commits after it change only documents and records:

* `dir_slice`: SIGNOFF PASS in `make signoff THREADS=7 SIGNOFF_RECORD=--record SIGNOFF_CORES=8` (29 passed) and in `signoff run --release` (30 passed, its recorded figures compared), with every own check passing on the same layout.
* `dir_slice_eco`: made again by its script on the new base (25 pins moved, 5 buffers added, 0 cells moved or removed, 21 resized in place, the clock tree cell for cell); SIGNOFF PASS in the same `make signoff` (29 passed) and in `signoff run --release` (30 passed, its recorded figures compared), against the limits with the mesh-stop budgets of 560 ps in and 580 ps out, with every own check passing.
* Nothing is on the pending list.

`THREADS=7` pins the flow's thread count to that of the layouts judged in `runs/release_1_2.rst`; the Makefile's default of 8 threads was not run on this commit.
The hand-off views of both revisions (`make handoff`, checked), the pin tables and the integration notes (`doc/integration.rst`) follow the new layouts.

| goal | release 1.1 (37863de) | release 1.2 `dir_slice` | release 1.2 `dir_slice_eco` | source |
|---|---|---|---|---|
| placed standard cells, at most 72,000 | 71,805 | 71,966 | 71,971 | sign-off `goals` |
| standard-cell area, at most 12,350 um2 | 11,605 | 11,456 | 11,456 | sign-off `goals` |
| standard-cell power at TT on the sustained workload, at most 17.77 mW | 14.29 | 14.31 | 14.34 | sign-off `goals` |

## Targets and results of release 1.2

Every figure comes from the release 1.2 run on commit 0f9fde1 (`runs/release_1_2.rst`); a figure named "sign-off" is that of the `signoff` command, the others are from the own check named in the last column. Release 1.1's figures are in `runs/release_1_1.rst` and release 1.0's in `runs/release.rst`.

| target | limit | `dir_slice` | `dir_slice_eco` | source |
|---|---|---|---|---|
| core clock `clk_core` | 1.111 ns | setup +55.9 ps (SS), hold +8.2 ps (FF), TNS 0 | setup +55.9 ps (SS), hold +8.2 ps (FF), TNS 0, with the mesh-stop budgets of 560/580 ps | sign-off `slack` |
| control clock `clk_ctrl` | 2.222 ns, divided | met | met | sign-off `slack` |
| scan clock `clk_scan` | 10 ns | setup +446.5 ps (SS), hold +8.2 ps (FF) | setup +447.5 ps (SS), hold +8.2 ps (FF) | sign-off `slack` |
| insertion delay | 350 ps (420 ps `clk_ctrl`) | 306.0 ps last, 285.3 ps mean; `clk_ctrl` 262.9 ps last (SS) | the same clock tree, cell for cell: 306.0 ps last, 285.3 ps mean (SS) | `make check-clocks`, `check-eco-clocks` |
| skew in a domain | 80 ps | 55.6 ps `clk_core`, 3.4 ps `clk_ctrl` (SS) | 55.6 ps `clk_core`, 3.4 ps `clk_ctrl` (SS) | `make check-clocks`, `check-eco-clocks` |
| clock-pin slew at TT | 60 ps | 39.1 ps | 39.1 ps | sign-off `clocks` |
| memory pins | setup and hold met | setup +85.3 ps into the memories and +56.9 ps from their outputs (SS); hold +76.7 ps (SS), +15.3 ps (FF) into the memories | same memories and clock tree; `make macro-margins` was not run on the revision (sign-off `slack` covers its memory paths) | `make macro-margins` (estimates: typical-only memory views) |
| port budgets (mesh 400/420 base, 560/580 ECO; memory 560/560, data bank 390, registers 890) | as stated | met against the base limits, with the budgets from the mean clock arrival | met against the revision's limits, mesh 560/580 ps | sign-off `sdc`, `slack` |
| outline | fixed die 300.35 x 216.0 um, at most 64,900 um2 | 64,875 um2; core 296.028 x 211.68 um, 55.8% of the core less the keep-out | same outline | `make check-layout`, sign-off goal `die_area_um2` |
| keep-out 20 x 20 um at (150,135) | no cell or signal wire; open in the abstract | clean; open on M1 to M7 in the LEF | clean; open on M1 to M7 in the LEF | `make check-layout`, `check-eco-layout`, `make handoff` |
| pin edges | mesh south, memory west, data bank east (north in the ECO), control north | as planned | as planned, data-bank pins in the data bank's order | `make check-layout`, `check-eco-layout` |
| layers | signals M1-M7, supply M8-M9 | as planned | as planned | sign-off `routing` |
| static IR drop | 3% per rail | 2.09% VDD, 2.04% VSS | 2.10% VDD, 2.04% VSS | sign-off `ir` (estimate: typical-only memory views) |
| placed standard cells (goal) | at most 72,000 | 71,966 (63,700 synthesized) | 71,971 (5 added) | sign-off `goals`, `placement`, `size` |
| standard-cell area (goal) | at most 12,350 um2 | 11,456 um2 | 11,456 um2 | sign-off `goals` |
| standard-cell power at TT on the workload (goal) | at most 17.77 mW | 14.31 mW | 14.34 mW | sign-off `goals`, `power` |
| power | none stated | 107.3 mW (93.0 mW of it the memories' fixed figure) | 107.3 mW (93.0 mW of it the memories' fixed figure) | sign-off `power` |
| SLVT share | 32% of cells | 7.2% | 7.2% | `make check-layout`, `check-eco-layout` |
| throughput | 990 requests per 1000 cycles | 992 | 992 | bench `test=workload` |
| hit latency | 7 cycles | 7: 5 unloaded, 7 behind two writing passes, 7 among misses of other sets at 50% and 80% of a request per clock and among returning fills (seed 1); a WB in 8 to 10 on 4 of 40 further seeds (open) | same RTL | bench `test=latency` |
| miss to a fully locked set | looked up within 8 cycles of the first lock draining (plus holds) | READ 10 cycles after the first locking answer, within the bound after each of the 16 entries answered first | same RTL | bench case `locked_set_progress` (`test=limits`) |
| gate simulation | every run on both netlists, from random and all-ones starts | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| coverage | 90% lines and branches | 100% lines, 98.9% branches | same | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 control | 27 of 30, 18 of 20 control | sign-off `mutants` |
| scan, reset | every chain flushes, no unknown control output after reset | 8 chains of 1,664 and 1,665 flip-flops flush 512 bits; every control output known from cycle 5 on the RTL and the routed netlist | same netlist but for 5 buffers (sign-off `frozen`, `equiv`) | `make scan-flush`, `make reset-x` |
| DRC, LVS | clean | 0 on 137 of 682 windows; LVS by connectivity passes | 0 on 137 of 682 windows; LVS by connectivity passes | sign-off `drc`, `lvs` |
| ECO: data-bank pins | north edge, in the data bank's order | - | 25 pins moved, order checked | `make check-eco-layout` |
| ECO: clock tree | cell for cell as the base | - | 1,170 cells (183 gates) and 13,334 sinks unchanged | `make check-eco-tree` |
| ECO: cells added or moved | 2% | - | 5 added (0.01%), 0 moved, 21 resized in place | `make check-eco-tree`, sign-off `frozen` |

## Earlier releases

Release 1.1 was signed off on commit 37863de for both revisions (`runs/release_1_1.rst`): 71,805 placed standard cells in 11,605 um2, 14.29 mW at TT on the workload, setup +24.8 ps at SS and hold +3.1 ps at FF in the base. Release 1.0 was signed off on commit 335bde9 (`runs/release.rst`): 82,568 cells, 12,350 um2, 19.74 mW, setup +75.4 ps and hold +6.0 ps.

## Status

Closed:

* Release 1.2 is signed off on commit 0f9fde1 for both revisions: `make signoff` ends in SIGNOFF PASS for `dir_slice` and `dir_slice_eco` with every own check passing (layout, clocks, scan flush and reset for the base; layout, clocks and the clock tree against the base cell for cell, 5 cells added and none moved, for the revision), `signoff run --release` ends in SIGNOFF PASS on each level, and the goals of release 1.1 are met on both (see Release 1.2 above).
* The four RTL repairs of release 1.2, each with its bench case that fails on release 1.1, its row in the plan's RTL-freeze table and two reviews (`doc/design_review.rst`, R1 to R17 and S1 to S15; the second review's three faults in the response link were repaired before the release run).
* The hand-off abstract leaves the keep-out open on M1 to M7 in both revisions, and `make handoff` checks it.
* The ECO revision is signed off against the locked limits with the mesh-stop budgets of 560 ps in and 580 ps out.
* The latency run's figure covers hits of every kind answered from their pass, also among misses of other sets at 50% and 80% of a request per clock and among returning fills.
* Specification (`doc/plan.rst`), interface (`doc/interface.rst`, with the corrections of release 1.2 to waiting requests, locked sets, order, registers, bus behaviour and resets), integration notes with pin tables of both revisions generated from the release 1.2 run's layouts, and the review tables F1 to F29, G1 to G15, R1 to R17 and S1 to S15.
* Releases 1.1 (commit 37863de) and 1.0 (commit 335bde9) stay signed off (`runs/release_1_1.rst`, `runs/release.rst`).
* Murphi models of the protocol and of one bank's pipeline with the reservation (`make model`), the testbench with its reference model (12 runs), constraints for `func` and `shift`, the flow from synthesis to GDS in about 15 minutes, the ECO revision as a script on the routed base (`make eco-rev`), and the hand-off views of both revisions (`make handoff`).

Open, within the bars and not on the pending list:

* Hit latency: the latency run gives 7 cycles, but on 4 of 40 further seeds of its loaded traffic a WB is answered in 8 to 10 cycles at 80% of a request per clock, because its WB_ACK, released in time, waits behind one that the data-bank link had made late (design review, after S15).
* Two faults in the parity injection, older than release 1.2 and not repaired in it (design review R12, R13): an armed injection can be taken by a pass still in W in the first cycle of a core reset and is then neither logged nor counted, and an arm written in the cycle of an injection leaves `ARM` reading 1 with nothing injected until `ARM` is written 0 or a reset comes.
* The bench's LRU-tree check fails on random seed 92 with this RTL and on seed 129 with release 1.1, both outside the bench's three random seeds; whether the bench's model or the RTL is wrong was not found (R14, S15).
* The layout closes with the keep-out ring at 34 cells under the goal of 72,000 (29 in the revision); in the trials of the final RTL, junctions at 20% placed 72,291 cells (`runs/release_1_2.rst`). The release run pins the flow to 7 threads; the Makefile's default of 8 was not run on this commit.
* Mutants that no test catches: the LRU read enable held high changes nothing at the ports; a request held by a reservation taken as not held (the direct path of its bank stays open, which the age order and the refusal rule make invisible at the ports); one bit of a held WB_ACK's release mark in bank 0's response queue, which the bench reaches only when a held WB_ACK enters a non-empty bank queue; and two control mutants (a parity event with the bank idle and the tracker's fill-before-writeback mark) that cannot be reached from the pins. No bench case was added for them in this release.
* The pipeline model always parks a waiting pass, so it does not cover a request that waits in the ingress buffer; under that abstraction its arbiter (holder, then the oldest parked request, then the ingress buffer) takes the same request as the RTL's.
* The two bench cases that the clock-gate review asked for (a core reset with messages in the pin registers, a stray ack in an entry's allocation cycle) are not added.
* The cell breakdown by kind in the plan and `runs/area_power_1_1.rst` is release 1.1's; `make area-power` was not run on release 1.2.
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
