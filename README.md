# Pujili-DIR

Pujili-DIR is one slice of the inclusive last-level-cache directory of a 32-core server processor.
The slice tracks 512 KB of LLC (8,192 lines in 512 sets of 16 ways) with tags, MESI state and a 32-bit core-valid vector per line.
Two bank pipelines read 18 SRAM macros, a 24-entry tracker holds fills, writebacks and back-invalidations, and six credited links and an AXI4-Lite register block connect it to the tile.
The block `dir_slice` is closed flat in ASAP7 at 900 MHz (SS, 0.63 V, 100 C), and the revision `dir_slice_eco` is made from its routed database by an ECO script that moves the data-bank pins to the north edge under raised mesh-stop budgets.

![routed layout](doc/layout_small.png)

The picture is the routed base layout of the release 1.4 run on commit 127f6d4 (`make layout-images`): the four quads of 256x128 macros at the corners, the two LRU register files in the middle band and the keep-out north-east of the centre.

## Release 1.4

Release 1.4 repairs one defect of release 1.3 in the RTL, at its cause, with a bench case that fails on release 1.3 and passes now:

* A read hit waited on the response link behind a fifth WB_ACK held for its `WR_CORE` on a busy data-bank link. The WB_ACK queue has four places, and with four WB_ACKs waiting the fifth went into its bank's response queue, where every later response of the bank waited for it. A writeback that writes its line now passes its lookup only while the WB_ACK queue has a place for its WB_ACK, counting the WB_ACKs that the passes one cycle ahead may add, and otherwise waits like a conflict until a place frees; no held WB_ACK enters a bank's queue any more (`fifth_held_wb_ack`, the last read answered 12 and 13 cycles after it arrived on release 1.3, 5 now).

A WB_ACK queue with a place for each of the data-bank queue's 16 commands would have removed the wait as well, but the 4-place queue alone takes 528 synthesized cells and release 1.3 placed 244 cells under the goal of 72,000, so the number of held WB_ACKs is bounded where they arise. The repair does not reach the open item T20, a second late WB_ACK, whose cause is the late register's single place rather than the queue's room. The RTL change has its row in the plan's RTL-freeze table and a review in `doc/design_review.rst` (U1 to U11).

The layout changed in two places (`runs/release_1_4.rst`): the cells around the LRU macros are kept to 20% instead of 30%, since the repaired RTL left 56 routing violations at their pins at 30%, and the repair on the routed layout now ends with a slew and load repair that keeps a tenth of each limit in hand, since sign-off's extraction found one pin 2 ps over the slew limit that the flow's own had left just under it.

It is signed off for both revisions. Its release run was made on commit 127f6d4 in a new work tree whose build folder began empty on the commit before, which differs only in the last step of the routed repair; `make gds` on 127f6d4 redid that step and the files after it (`runs/release_1_4.rst`, figures in `runs/signoff.csv`); the commits after it change only documents and records:

* `dir_slice`: SIGNOFF PASS in `signoff run --record` (29 passed) and in `signoff run --release` (30 passed, its recorded figures compared), with every own check of `make signoff` passing on the same layout.
* `dir_slice_eco`: made again by its script on the new base (25 pins moved, no cell added, moved or removed, 18 resized in place, the clock tree cell for cell); SIGNOFF PASS in `signoff run --record` (29 passed) and in `signoff run --release` (30 passed, its recorded figures compared), against the limits with the mesh-stop budgets of 560 ps in and 580 ps out, with every own check passing.
* The two levels' `--record` runs and own checks were run side by side rather than one after the other inside `make signoff`, to fit the session; `make signoff` as one command was not run on this commit.
* Nothing is on the pending list.

`THREADS=7` pins the flow's thread count to that of the layouts judged in `runs/release_1_4.rst`; the Makefile's default of 8 threads was not run on this commit.
The hand-off views of both revisions (`make handoff`, checked), the pin tables and the integration notes (`doc/integration.rst`) follow the new layouts.

| goal | release 1.3 (7a1e477) | release 1.4 `dir_slice` | release 1.4 `dir_slice_eco` | source |
|---|---|---|---|---|
| placed standard cells, at most 72,000 | 71,756 | 71,014 | 71,014 | sign-off `goals` |
| standard-cell area, at most 12,350 um2 | 11,532 | 11,405 | 11,405 | sign-off `goals` |
| standard-cell power at TT on the sustained workload, at most 17.77 mW | 14.34 | 13.98 | 14.01 | sign-off `goals` |

## Targets and results of release 1.4

Every figure comes from the release 1.4 run on commit 127f6d4 (`runs/release_1_4.rst`); a figure named "sign-off" is that of the `signoff` command, the others are from the own check named in the last column. Release 1.3's figures are in `runs/release_1_3.rst`, release 1.2's in `runs/release_1_2.rst`, release 1.1's in `runs/release_1_1.rst` and release 1.0's in `runs/release.rst`.

| target | limit | `dir_slice` | `dir_slice_eco` | source |
|---|---|---|---|---|
| core clock `clk_core` | 1.111 ns | setup +44.1 ps (SS), hold +7.6 ps (FF), TNS 0 | setup +44.1 ps (SS), hold +7.6 ps (FF), TNS 0, with the mesh-stop budgets of 560/580 ps | sign-off `slack` |
| control clock `clk_ctrl` | 2.222 ns, divided | met | met | sign-off `slack` |
| scan clock `clk_scan` | 10 ns | setup +481.5 ps (SS), hold +7.6 ps (FF) | setup +481.6 ps (SS), hold +7.6 ps (FF) | sign-off `slack` |
| insertion delay | 350 ps (420 ps `clk_ctrl`) | 290.9 ps last, 258.4 ps mean; `clk_ctrl` 269.0 ps last (SS) | the same clock tree, cell for cell: 290.9 ps last, 258.4 ps mean (SS) | `make check-clocks`, `check-eco-clocks` |
| skew in a domain | 80 ps | 57.3 ps `clk_core`, 16.4 ps `clk_ctrl` (SS) | 57.3 ps `clk_core`, 16.4 ps `clk_ctrl` (SS) | `make check-clocks`, `check-eco-clocks` |
| clock-pin slew at TT | 60 ps | 41.2 ps | 41.2 ps | sign-off `clocks` |
| memory pins | setup and hold met | met in sign-off `slack`; at SS 78.6 ps setup and 81.0 ps hold into the memories, at FF 7.6 ps hold | the same | sign-off `slack`, `make macro-margins` (estimates: typical-only memory views) |
| port budgets (mesh 400/420 base, 560/580 ECO; memory 560/560, data bank 390, registers 890) | as stated | met against the base limits, with the budgets from the mean clock arrival | met against the revision's limits, mesh 560/580 ps | sign-off `sdc`, `slack` |
| outline | fixed die 300.35 x 216.0 um, at most 64,900 um2 | 64,875 um2; core 296.028 x 211.68 um, 55.7% of the core less the keep-out | same outline | `make check-layout`, sign-off goal `die_area_um2` |
| keep-out 20 x 20 um at (150,135) | no cell or signal wire; open in the abstract | clean; open on M1 to M7 in the LEF | clean; open on M1 to M7 in the LEF | `make check-layout`, `check-eco-layout`, `make handoff` |
| pin edges | mesh south, memory west, data bank east (north in the ECO), control north | as planned | as planned, data-bank pins in the data bank's order | `make check-layout`, `check-eco-layout` |
| layers | signals M1-M7, supply M8-M9 | as planned | as planned | sign-off `routing` |
| static IR drop | 3% per rail | 2.12% VDD, 2.02% VSS | 2.12% VDD, 2.02% VSS | sign-off `ir` (estimate: typical-only memory views) |
| placed standard cells (goal) | at most 72,000 | 71,014 (63,157 synthesized) | 71,014 (none added) | sign-off `goals`, `placement`, `size` |
| standard-cell area (goal) | at most 12,350 um2 | 11,405 um2 | 11,405 um2 | sign-off `goals` |
| standard-cell power at TT on the workload (goal) | at most 17.77 mW | 13.98 mW | 14.01 mW | sign-off `goals`, `power` |
| power | none stated | 107.0 mW | 107.0 mW | sign-off `power` |
| SLVT share | 32% of cells | 6.7% | 6.7% | `make check-layout`, `check-eco-layout` |
| throughput | 990 requests per 1000 cycles | 994 | 994 | bench `test=workload` |
| hit latency | 7 cycles | 7: 5 unloaded, 7 behind two writing passes, 7 among misses of other sets at 50% and 80% of a request per clock with the banks in turn and at random, among returning fills, for a hit staged at a busy bank and for a hit beside a WB_ACK held for the data-bank link (seed 1); the last reads of `fifth_held_wb_ack` in 5 | same RTL | bench `test=latency` |
| miss to a fully locked set | looked up within 8 cycles of the first lock draining (plus holds) | READ 10 cycles after the first locking answer, within the bound after each of the 16 entries answered first | same RTL | bench case `locked_set_progress` (`test=limits`) |
| gate simulation | every run on both netlists, from random and all-ones starts | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| coverage | 90% lines and branches | 100% lines, 99.2% branches | same | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 control | 28 of 30, 16 of 20 control | sign-off `mutants` |
| scan, reset | every chain flushes, no unknown control output after reset | 8 chains of 1,675 and 1,676 flip-flops flush 512 bits; every control output known from cycle 5 on the RTL and the routed netlist | same netlist but for 18 cells resized in place (sign-off `frozen`, `equiv`) | `make scan-flush`, `make reset-x` |
| DRC, LVS | clean | 0 on 137 of 682 windows; LVS by connectivity passes | 0 on 137 of 682 windows; LVS by connectivity passes | sign-off `drc`, `lvs` |
| ECO: data-bank pins | north edge, in the data bank's order | - | 25 pins moved, order checked | `make check-eco-layout` |
| ECO: clock tree | cell for cell as the base | - | 1,084 cells (184 gates) and 13,422 sinks unchanged | `make check-eco-tree` |
| ECO: cells added or moved | 2% | - | 0 added, 0 moved, 18 resized in place | `make check-eco-tree`, sign-off `frozen` |

## Earlier releases

Release 1.3 was signed off on commit 7a1e477 for both revisions (`runs/release_1_3.rst`): 71,756 placed standard cells in 11,532 um2, 14.34 mW at TT on the workload, setup +40.1 ps at SS and hold +7.7 ps at FF in the base. Release 1.2 was signed off on commit 0f9fde1 (`runs/release_1_2.rst`): 71,966 cells, 11,456 um2, 14.31 mW, setup +55.9 ps and hold +8.2 ps. Release 1.1 was signed off on commit 37863de (`runs/release_1_1.rst`): 71,805 cells, 11,605 um2, 14.29 mW, setup +24.8 ps and hold +3.1 ps. Release 1.0 was signed off on commit 335bde9 (`runs/release.rst`): 82,568 cells, 12,350 um2, 19.74 mW, setup +75.4 ps and hold +6.0 ps.

## Status

Closed:

* Release 1.4 is signed off on commit 127f6d4 for both revisions: `signoff run --record` and `signoff run --release` end in SIGNOFF PASS for `dir_slice` and `dir_slice_eco`, every own check of `make signoff` passes (layout, clocks, scan flush and reset for the base; layout, clocks and the clock tree against the base cell for cell, no cell added or moved, for the revision), and the goals of release 1.3 are met on both (see Release 1.4 above).
* The RTL repair of release 1.4, with its bench case that fails on release 1.3, its row in the plan's RTL-freeze table and its review (`doc/design_review.rst`, U1 to U11), which also closes T5 and T24.
* `make macro-margins` and `make area-power` ran on the release run's layout (`runs/release_1_4.rst`, `runs/area_power_1_4.rst`).
* Specification (`doc/plan.rst`), interface (`doc/interface.rst`, with the wait of a writing WB for a WB_ACK place), integration notes with pin tables of both revisions generated from the release 1.4 run's layouts, and the review tables F1 to F29, G1 to G15, R1 to R17, S1 to S15, T1 to T26 and U1 to U11.
* Releases 1.3 (commit 7a1e477), 1.2 (0f9fde1), 1.1 (37863de) and 1.0 (335bde9) stay signed off (`runs/release_1_3.rst`, `runs/release_1_2.rst`, `runs/release_1_1.rst`, `runs/release.rst`).
* Murphi models of the protocol and of one bank's pipeline with the reservation (`make model`), the testbench with its reference model (12 runs), constraints for `func` and `shift`, the flow from synthesis to GDS in about 7 minutes, the ECO revision as a script on the routed base (`make eco-rev`), and the hand-off views of both revisions (`make handoff`).

Open, within the bars and not on the pending list:

* Response link (design review T20): the late register holds one WB_ACK, so a second late WB_ACK waits at the head of the WB_ACK queue with the WB_ACKs behind it, which can then turn late themselves. It was seen in random and loaded traffic; the release 1.4 repair does not reach it. Stamps order two responses only while their requests arrived less than 8 cycles apart (T22), and a writeback that waited for a WB_ACK place can now wait past 16 cycles, so its stamp can wrap (U9).
* A writeback that waits for a WB_ACK place has no fixed bound on its wait: a place that frees can go to a newer writeback already past A, and bank 0 goes first (U3). The wait ends once the data-bank link drains. No bench run makes a core reset or a parity injection while such a writeback waits (U6, U7), and the pipeline model leaves this wait out.
* The latency run leaves out, and counts, hits that wait for reasons the requirement's pipeline allows: behind more than two writes of their bank in the plan's pipeline, behind a held pass of their bank, with their set in the slice, and behind a response link busy at the pins in every cycle from the one in which the response was due. The last rule looks at the ports only, so a uniform delay inside the slice would be hidden while the pins are busy. The hits of `fifth_held_wb_ack` are checked by the case itself and kept out of the figure.
* An armed injection can be taken by a pass still in W in the first cycle of a core reset and is then neither logged nor counted (design review R12, T16), older than release 1.2 and not repaired.
* The bench's LRU-tree check fails on random seeds 55 and 171 at 24 entries and 7 at 40, on release 1.3 and on release 1.4 alike (R14, S15, T18, U11); whether the bench's model or the RTL is wrong was not found. The bench's three random seeds pass.
* The monitor of held WB_ACKs put into a bank's response queue reads signals inside the RTL, which sign-off refuses in the bench, so it is built only with `RTL_MONITORS` and sign-off does not run it.
* Mutants that no test catches: the LRU read enable held high changes nothing at the ports; a request held by a reservation taken as not held (the direct path of its bank stays open, which the age order and the refusal rule make invisible at the ports); two control mutants that cannot be reached from the pins (a parity event with the bank idle, the tracker's fill-before-writeback mark); and two control mutants in the wait counters of the WB_ACK queue and the late register (`wback_wait` counting in the wrong cycles, one bit of `late_wait` inverted), which change only the cycle in which a WB_ACK passed over for 15 cycles goes first, and which the bench's runs do not tell apart at the ports. No bench case was added for them.
* The pipeline model always parks a waiting pass, so it does not cover a request that waits in the ingress buffer; under that abstraction its arbiter (holder, then the oldest parked request, then the ingress buffer) takes the same request as the RTL's.
* The two bench cases that the clock-gate review asked for (a core reset with messages in the pin registers, a stray ack in an entry's allocation cycle) are not added.
* The cell breakdown by kind in the plan is release 1.1's (`runs/area_power_1_1.rst`); release 1.4's is in `runs/area_power_1_4.rst`.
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
