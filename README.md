# Pujili-DIR

Pujili-DIR is one slice of the inclusive last-level-cache directory of a 32-core server processor.
The slice tracks 512 KB of LLC (8,192 lines in 512 sets of 16 ways) with tags, MESI state and a 32-bit core-valid vector per line.
Two bank pipelines read 18 SRAM macros, a 24-entry tracker holds fills, writebacks and back-invalidations, and six credited links and an AXI4-Lite register block connect it to the tile.
The block `dir_slice` is closed flat in ASAP7 at 900 MHz (SS, 0.63 V, 100 C), and the revision `dir_slice_eco` is made from its routed database by an ECO script that moves the data-bank pins to the north edge under raised mesh-stop budgets.

![routed layout](doc/layout_small.png)

The picture is the routed base layout of the release 1.3 run on commit 7a1e477 (`make layout-images`): the four quads of 256x128 macros at the corners, the two LRU register files in the middle band and the keep-out north-east of the centre.

## Release 1.3

Release 1.3 repairs three defects of release 1.2 in the RTL, each at its cause and each with a bench case that fails on release 1.2 and passes now:

* A hit's grant waited on the response link behind a WB_ACK held for its `WR_CORE` on a busy data-bank link, because such a WB_ACK went into its bank's response queue whenever that queue was not empty. It now always waits in the WB_ACK queue, counting the responses of its bank ahead of it, and holds back only responses of its set; one that the data-bank link made late moves to a register of its own and goes after the pass responses (`grant_past_held_wb_ack`, 8 cycles on release 1.2).
* A hit that reached a busy bank waited a cycle in the request pool before its bank's staging register took it. The request is now staged from the pin register in its arrival cycle, and responses are ordered by arrival cycle (`staged_hit`, 8 cycles on release 1.2).
* `INJECT.ARM` written in the cycle of an injection stayed armed and injected nothing, because the injection's clear overrode the write. The write now arms the next lookup (`inject_rearm`, `ARM` stuck at 1 and `CNT_PARITY` one short on release 1.2).

The latency run now also times hits with the banks drawn at random at 50% and 80% of a request per clock, and gives 7 cycles on seeds 1 to 40 at both sizes. Synthesis keeps the best of eight builds from different gate orders, since one build moved by 600 cells for the repairs and the layout then failed to route (`runs/release_1_3.rst`). The RTL changes have their rows in the plan's RTL-freeze table and two reviews in `doc/design_review.rst` (T1 to T26).

It is signed off for both revisions. Its release run was made on commit 7a1e477 in a new work tree with an empty build folder (`runs/release_1_3.rst`, figures in `runs/signoff.csv`); the commits after it change only documents and records:

* `dir_slice`: SIGNOFF PASS in `signoff run --record` (29 passed) and in `signoff run --release` (30 passed, its recorded figures compared), with every own check of `make signoff` passing on the same layout.
* `dir_slice_eco`: made again by its script on the new base (25 pins moved, 12 buffers added, 0 cells moved or removed, 38 resized in place, the clock tree cell for cell); SIGNOFF PASS in `signoff run --record` (29 passed) and in `signoff run --release` (30 passed, its recorded figures compared), against the limits with the mesh-stop budgets of 560 ps in and 580 ps out, with every own check passing.
* The two levels' `--record` runs and own checks were run side by side rather than one after the other inside `make signoff`, to fit the session; `make signoff` as one command was not run on this commit.
* Nothing is on the pending list.

`THREADS=7` pins the flow's thread count to that of the layouts judged in `runs/release_1_3.rst`; the Makefile's default of 8 threads was not run on this commit.
The hand-off views of both revisions (`make handoff`, checked), the pin tables and the integration notes (`doc/integration.rst`) follow the new layouts.

| goal | release 1.2 (0f9fde1) | release 1.3 `dir_slice` | release 1.3 `dir_slice_eco` | source |
|---|---|---|---|---|
| placed standard cells, at most 72,000 | 71,966 | 71,756 | 71,768 | sign-off `goals` |
| standard-cell area, at most 12,350 um2 | 11,456 | 11,532 | 11,533 | sign-off `goals` |
| standard-cell power at TT on the sustained workload, at most 17.77 mW | 14.31 | 14.34 | 14.38 | sign-off `goals` |

## Targets and results of release 1.3

Every figure comes from the release 1.3 run on commit 7a1e477 (`runs/release_1_3.rst`); a figure named "sign-off" is that of the `signoff` command, the others are from the own check named in the last column. Release 1.2's figures are in `runs/release_1_2.rst`, release 1.1's in `runs/release_1_1.rst` and release 1.0's in `runs/release.rst`.

| target | limit | `dir_slice` | `dir_slice_eco` | source |
|---|---|---|---|---|
| core clock `clk_core` | 1.111 ns | setup +40.1 ps (SS), hold +7.7 ps (FF), TNS 0 | setup +40.1 ps (SS), hold +7.7 ps (FF), TNS 0, with the mesh-stop budgets of 560/580 ps | sign-off `slack` |
| control clock `clk_ctrl` | 2.222 ns, divided | met | met | sign-off `slack` |
| scan clock `clk_scan` | 10 ns | setup +444.8 ps (SS), hold +7.7 ps (FF) | setup +442.2 ps (SS), hold +7.7 ps (FF) | sign-off `slack` |
| insertion delay | 350 ps (420 ps `clk_ctrl`) | 320.3 ps last, 287.5 ps mean; `clk_ctrl` 293.6 ps last (SS) | the same clock tree, cell for cell: 320.3 ps last, 287.5 ps mean (SS) | `make check-clocks`, `check-eco-clocks` |
| skew in a domain | 80 ps | 69.2 ps `clk_core`, 17.3 ps `clk_ctrl` (SS) | 69.2 ps `clk_core`, 17.3 ps `clk_ctrl` (SS) | `make check-clocks`, `check-eco-clocks` |
| clock-pin slew at TT | 60 ps | 45.5 ps | 45.5 ps | sign-off `clocks` |
| memory pins | setup and hold met | met in sign-off `slack`; `make macro-margins` was not run on this release | the same | sign-off `slack` (estimates: typical-only memory views) |
| port budgets (mesh 400/420 base, 560/580 ECO; memory 560/560, data bank 390, registers 890) | as stated | met against the base limits, with the budgets from the mean clock arrival | met against the revision's limits, mesh 560/580 ps | sign-off `sdc`, `slack` |
| outline | fixed die 300.35 x 216.0 um, at most 64,900 um2 | 64,875 um2; core 296.028 x 211.68 um, 55.9% of the core less the keep-out | same outline | `make check-layout`, sign-off goal `die_area_um2` |
| keep-out 20 x 20 um at (150,135) | no cell or signal wire; open in the abstract | clean; open on M1 to M7 in the LEF | clean; open on M1 to M7 in the LEF | `make check-layout`, `check-eco-layout`, `make handoff` |
| pin edges | mesh south, memory west, data bank east (north in the ECO), control north | as planned | as planned, data-bank pins in the data bank's order | `make check-layout`, `check-eco-layout` |
| layers | signals M1-M7, supply M8-M9 | as planned | as planned | sign-off `routing` |
| static IR drop | 3% per rail | 2.13% VDD, 2.00% VSS | 2.13% VDD, 2.00% VSS | sign-off `ir` (estimate: typical-only memory views) |
| placed standard cells (goal) | at most 72,000 | 71,756 (63,369 synthesized) | 71,768 (12 added) | sign-off `goals`, `placement`, `size` |
| standard-cell area (goal) | at most 12,350 um2 | 11,532 um2 | 11,533 um2 | sign-off `goals` |
| standard-cell power at TT on the workload (goal) | at most 17.77 mW | 14.34 mW | 14.38 mW | sign-off `goals`, `power` |
| power | none stated | 107.3 mW | 107.4 mW | sign-off `power` |
| SLVT share | 32% of cells | 8.7% | 8.8% | `make check-layout`, `check-eco-layout` |
| throughput | 990 requests per 1000 cycles | 994 | 994 | bench `test=workload` |
| hit latency | 7 cycles | 7: 5 unloaded, 7 behind two writing passes, 7 among misses of other sets at 50% and 80% of a request per clock with the banks in turn and at random, among returning fills, for a hit staged at a busy bank and for a hit beside a WB_ACK held for the data-bank link (seed 1); 7 on seeds 1 to 40 at both sizes | same RTL | bench `test=latency` |
| miss to a fully locked set | looked up within 8 cycles of the first lock draining (plus holds) | READ 10 cycles after the first locking answer, within the bound after each of the 16 entries answered first | same RTL | bench case `locked_set_progress` (`test=limits`) |
| gate simulation | every run on both netlists, from random and all-ones starts | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| coverage | 90% lines and branches | 100% lines, 99.2% branches | same | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 control | 27 of 30, 16 of 20 control | sign-off `mutants` |
| scan, reset | every chain flushes, no unknown control output after reset | 8 chains of 1,689 and 1,690 flip-flops flush 512 bits; every control output known from cycle 5 on the RTL and the routed netlist | same netlist but for 12 buffers (sign-off `frozen`, `equiv`) | `make scan-flush`, `make reset-x` |
| DRC, LVS | clean | 0 on 137 of 682 windows; LVS by connectivity passes | 0 on 137 of 682 windows; LVS by connectivity passes | sign-off `drc`, `lvs` |
| ECO: data-bank pins | north edge, in the data bank's order | - | 25 pins moved, order checked | `make check-eco-layout` |
| ECO: clock tree | cell for cell as the base | - | 1,217 cells (184 gates) and 13,534 sinks unchanged | `make check-eco-tree` |
| ECO: cells added or moved | 2% | - | 12 added (0.02%), 0 moved, 38 resized in place | `make check-eco-tree`, sign-off `frozen` |

## Earlier releases

Release 1.2 was signed off on commit 0f9fde1 for both revisions (`runs/release_1_2.rst`): 71,966 placed standard cells in 11,456 um2, 14.31 mW at TT on the workload, setup +55.9 ps at SS and hold +8.2 ps at FF in the base. Release 1.1 was signed off on commit 37863de (`runs/release_1_1.rst`): 71,805 cells, 11,605 um2, 14.29 mW, setup +24.8 ps and hold +3.1 ps. Release 1.0 was signed off on commit 335bde9 (`runs/release.rst`): 82,568 cells, 12,350 um2, 19.74 mW, setup +75.4 ps and hold +6.0 ps.

## Status

Closed:

* Release 1.3 is signed off on commit 7a1e477 for both revisions: `signoff run --record` and `signoff run --release` end in SIGNOFF PASS for `dir_slice` and `dir_slice_eco`, every own check of `make signoff` passes (layout, clocks, scan flush and reset for the base; layout, clocks and the clock tree against the base cell for cell, 12 cells added and none moved, for the revision), and the goals of release 1.2 are met on both (see Release 1.3 above).
* The three RTL repairs of release 1.3, each with its bench case that fails on release 1.2, its row in the plan's RTL-freeze table and two reviews (`doc/design_review.rst`, T1 to T26; the first review's fault T6, a WB_ACK made late behind a late one, was repaired by the late register before the release run).
* The latency run's figure covers hits of every kind answered from their pass, among misses of other sets at 50% and 80% of a request per clock with the banks in turn and at random, among returning fills, at a busy bank and beside a held WB_ACK; it gives 7 cycles on seeds 1 to 40 at both sizes.
* Specification (`doc/plan.rst`), interface (`doc/interface.rst`, with the corrections of release 1.3 to waiting requests, order and the injection register), integration notes with pin tables of both revisions generated from the release 1.3 run's layouts, and the review tables F1 to F29, G1 to G15, R1 to R17, S1 to S15 and T1 to T26.
* Releases 1.2 (commit 0f9fde1), 1.1 (37863de) and 1.0 (335bde9) stay signed off (`runs/release_1_2.rst`, `runs/release_1_1.rst`, `runs/release.rst`).
* Murphi models of the protocol and of one bank's pipeline with the reservation (`make model`), the testbench with its reference model (12 runs), constraints for `func` and `shift`, the flow from synthesis to GDS in about 10 minutes, the ECO revision as a script on the routed base (`make eco-rev`), and the hand-off views of both revisions (`make handoff`).

Open, within the bars and not on the pending list:

* Response link (design review T20, T24): the late register holds one WB_ACK, so a second late WB_ACK waits at the head of the WB_ACK queue with the WB_ACKs behind it, which can then turn late themselves; and a fifth WB_ACK held while four wait goes into its bank's queue and holds the responses behind it. The first was seen in random and loaded traffic, the second never. Stamps order two responses only while their requests arrived less than 8 cycles apart (T22).
* The latency run leaves out, and counts, hits that wait for reasons the requirement's pipeline allows: behind more than two writes of their bank in the plan's pipeline, behind a held pass of their bank, with their set in the slice, and behind a response link busy at the pins in every cycle from the one in which the response was due. The last rule looks at the ports only, so a uniform delay inside the slice would be hidden while the pins are busy.
* An armed injection can be taken by a pass still in W in the first cycle of a core reset and is then neither logged nor counted (design review R12, T16), older than release 1.2 and not repaired.
* The bench's LRU-tree check failed on random seeds outside the bench's three with release 1.2 and earlier (R14, S15, T18); the repaired RTL passed every random seed the reviews ran, but whether the bench's model or the RTL was wrong was not found.
* The layout closes at 244 cells under the goal of 72,000 (232 in the revision); synthesis keeps the best of eight builds, and a single build of the repaired RTL placed 73,675 cells at the global route and did not route (`runs/release_1_3.rst`).
* Mutants that no test catches: the LRU read enable held high changes nothing at the ports; a request held by a reservation taken as not held (the direct path of its bank stays open, which the age order and the refusal rule make invisible at the ports); one bit of a held WB_ACK's release mark in bank 0's response queue, which the bench reaches only when a fifth held WB_ACK enters a bank queue; two control mutants that cannot be reached from the pins (a parity event with the bank idle, the tracker's fill-before-writeback mark); and two control mutants new in this release, in the wait counters of the WB_ACK queue and the late register (`wback_wait` counting in the wrong cycles, one bit of `late_wait` inverted), which change only the cycle in which a WB_ACK passed over for 15 cycles goes first, and which the bench's runs do not tell apart at the ports (16 of 20 control mutants caught, against 18 in release 1.2). No bench case was added for them in this release.
* The pipeline model always parks a waiting pass, so it does not cover a request that waits in the ingress buffer; under that abstraction its arbiter (holder, then the oldest parked request, then the ingress buffer) takes the same request as the RTL's.
* The two bench cases that the clock-gate review asked for (a core reset with messages in the pin registers, a stray ack in an entry's allocation cycle) are not added.
* The cell breakdown by kind in the plan and `runs/area_power_1_1.rst` is release 1.1's; `make area-power` and `make macro-margins` were not run on release 1.3.
* Estimates: every memory path, the drop and the power rest on the memories' typical-only views; DRC ran on the windows that the deck draws; LVS traces connectivity only, since the kit has no LVS deck; the block has not been timed flat inside the tile.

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
