# Pujili-DIR

Pujili-DIR is one slice of the inclusive last-level-cache directory of a 32-core server processor.
The slice tracks 512 KB of LLC (8,192 lines in 512 sets of 16 ways) with tags, MESI state and a 32-bit core-valid vector per line.
Two bank pipelines read 18 SRAM macros, a 24-entry tracker holds fills, writebacks and back-invalidations, and six credited links and an AXI4-Lite register block connect it to the tile.
The block `dir_slice` is closed flat in ASAP7 at 900 MHz (SS, 0.63 V, 100 C), and the revision `dir_slice_eco` is made from its routed database by an ECO script that moves the data-bank pins to the north edge under raised mesh-stop budgets.

![routed layout](doc/layout_small.png)

The picture is the routed base layout of the release 1.5 run on commit 6026709 (`make layout-images`): the four quads of 256x128 macros at the corners, the two LRU register files in the middle band and the keep-out north-east of the centre.

## Release 1.5

Release 1.5 repairs one defect of release 1.4 in the RTL, at its cause, with a bench case that fails on release 1.4 and passes now:

* A fill grant never left the response link while read hits of its bank kept that bank's response queue busy. An entry answer could be chosen only in a cycle in which its bank's pass-response queue was empty, so with response credits returned one at a time and hits of the bank arriving faster than the link drained, the grant waited until the hit stream stopped. The answer at the head of the answer queue now notes the responses queued ahead of it (its bank's, and the WB_ACKs to its set) and waits only for those, so newer responses no longer renew its wait. Passed over in 15 cycles in which it could have left, it goes first once its bank's queue is empty or after a cycle without a response credit, and passed over in 63 it goes first in any cycle (`fill_grant_past_hit_stream`: on release 1.4 the GNT_S left 559 cycles after its FILL, behind 93 hit grants, once the stream stopped; now 139 cycles, behind 23).

The plan (Bank pipeline, Hit latency) and the interface (Order) state when an entry answer waits and when it can take a pass response's cycle. The RTL change has its row in the plan's RTL-freeze table and a review in `doc/design_review.rst` (V1 to V13). After the release run, the testbench gained the case `answer_after_older_response` for the one new surviving mutant (see Status); that commit changes only the testbench.

The flow did not change. It is signed off for both revisions. Its release run was made on commit 6026709 in a new work tree whose build folder began empty (`runs/release_1_5.rst`, figures in `runs/signoff.csv`); the commits after it change only the testbench, documents and records:

* `make signoff THREADS=7 SIGNOFF_RECORD=--record SIGNOFF_CORES=12` ran as one command and ended with every check passed: SIGNOFF PASS for `dir_slice` and for `dir_slice_eco` (29 passed each) and every own check of both.
* `dir_slice`: SIGNOFF PASS in `signoff run --release` (30 passed, its recorded figures compared).
* `dir_slice_eco`: made again by its script on the new base (25 pins moved, no cell added, moved or removed, 12 resized in place, the clock tree cell for cell); SIGNOFF PASS in `signoff run --release` (30 passed, its recorded figures compared), against the limits with the mesh-stop budgets of 560 ps in and 580 ps out.
* Nothing is on the pending list.

`THREADS=7` pins the flow's thread count to that of the layouts judged in the run records; the Makefile's default of 8 threads was not run on this commit.
The hand-off views of both revisions (`make handoff`, checked), the pin tables and the integration notes (`doc/integration.rst`) follow the new layouts.

| goal | release 1.4 (127f6d4) | release 1.5 `dir_slice` | release 1.5 `dir_slice_eco` | source |
|---|---|---|---|---|
| placed standard cells, at most 72,000 | 71,014 | 71,194 | 71,194 | sign-off `goals` |
| standard-cell area, at most 12,350 um2 | 11,405 | 11,406 | 11,406 | sign-off `goals` |
| standard-cell power at TT on the sustained workload, at most 17.77 mW | 13.98 | 14.30 | 14.33 | sign-off `goals` |
| throughput, requests per 1000 cycles | 994 | 994 | 994 | bench `test=workload` |
| hit latency in the latency run | 7 | 7 | 7 | bench `test=latency` |

## Targets and results of release 1.5

Every figure comes from the release 1.5 run on commit 6026709 (`runs/release_1_5.rst`); a figure named "sign-off" is that of the `signoff` command, the others are from the own check named in the last column. Release 1.4's figures are in `runs/release_1_4.rst`, release 1.3's in `runs/release_1_3.rst`, release 1.2's in `runs/release_1_2.rst`, release 1.1's in `runs/release_1_1.rst` and release 1.0's in `runs/release.rst`.

| target | limit | `dir_slice` | `dir_slice_eco` | source |
|---|---|---|---|---|
| core clock `clk_core` | 1.111 ns | setup +51.0 ps (SS), hold +7.4 ps (FF), TNS 0 | setup +51.0 ps (SS), hold +7.4 ps (FF), TNS 0, with the mesh-stop budgets of 560/580 ps | sign-off `slack` |
| control clock `clk_ctrl` | 2.222 ns, divided | met | met | sign-off `slack` |
| scan clock `clk_scan` | 10 ns | setup +453.2 ps (SS), hold +7.4 ps (FF) | setup +453.2 ps (SS), hold +7.4 ps (FF) | sign-off `slack` |
| insertion delay | 350 ps (420 ps `clk_ctrl`) | 296.8 ps last, 274.9 ps mean; `clk_ctrl` 276.5 ps last (SS) | the same clock tree, cell for cell: 296.9 ps last, 275.0 ps mean (SS) | `make check-clocks`, `check-eco-clocks` |
| skew in a domain | 80 ps | 54.8 ps `clk_core`, 6.9 ps `clk_ctrl` (SS) | 54.8 ps `clk_core`, 6.9 ps `clk_ctrl` (SS) | `make check-clocks`, `check-eco-clocks` |
| clock-pin slew at TT | 60 ps | 39.4 ps | 39.4 ps | sign-off `clocks` |
| memory pins | setup and hold met | met in sign-off `slack`; at SS 80.2 ps setup and 86.6 ps hold into the memories, at FF 13.6 ps hold | the same | sign-off `slack`, `make macro-margins` (estimates: typical-only memory views) |
| port budgets (mesh 400/420 base, 560/580 ECO; memory 560/560, data bank 390, registers 890) | as stated | met against the base limits, with the budgets from the mean clock arrival | met against the revision's limits, mesh 560/580 ps | sign-off `sdc`, `slack` |
| outline | fixed die 300.35 x 216.0 um, at most 64,900 um2 | 64,875 um2; core 296.028 x 211.68 um, 55.7% of the core less the keep-out | same outline | `make check-layout`, sign-off goal `die_area_um2` |
| keep-out 20 x 20 um at (150,135) | no cell or signal wire; open in the abstract | clean; open on M1 to M7 in the LEF | clean; open on M1 to M7 in the LEF | `make check-layout`, `check-eco-layout`, `make handoff` |
| pin edges | mesh south, memory west, data bank east (north in the ECO), control north | as planned | as planned, data-bank pins in the data bank's order | `make check-layout`, `check-eco-layout` |
| layers | signals M1-M7, supply M8-M9 | as planned | as planned | sign-off `routing` |
| static IR drop | 3% per rail | 2.12% VDD, 1.97% VSS | 2.12% VDD, 1.97% VSS | sign-off `ir` (estimate: typical-only memory views) |
| placed standard cells (goal) | at most 72,000 | 71,194 (63,172 synthesized) | 71,194 (none added) | sign-off `goals`, `placement`, `size` |
| standard-cell area (goal) | at most 12,350 um2 | 11,406 um2 | 11,406 um2 | sign-off `goals` |
| standard-cell power at TT on the workload (goal) | at most 17.77 mW | 14.30 mW | 14.33 mW | sign-off `goals`, `power` |
| power | none stated | 107.3 mW | 107.3 mW | sign-off `power` |
| SLVT share | 32% of cells | 8.2% | 8.2% | `make check-layout`, `check-eco-layout` |
| throughput | 990 requests per 1000 cycles | 994 | 994 | bench `test=workload` |
| hit latency | 7 cycles | 7: 5 unloaded, 7 behind two writing passes, 7 among misses of other sets at 50% and 80% of a request per clock with the banks in turn and at random, among returning fills, for a hit staged at a busy bank and for a hit beside a WB_ACK held for the data-bank link (seed 1); the last reads of `fifth_held_wb_ack` in 5 | same RTL | bench `test=latency` |
| miss to a fully locked set | looked up within 8 cycles of the first lock draining (plus holds) | READ 10 cycles after the first locking answer, within the bound after each of the 16 entries answered first | same RTL | bench case `locked_set_progress` (`test=limits`) |
| fill grant behind a stream of hits of its bank | leaves after the responses queued ahead of it and at most 15 passed-over cycles when short of response credits (the case allows 25 responses and 400 cycles) | GNT_S 139 cycles after its FILL, 23 responses ahead | same RTL | bench case `fill_grant_past_hit_stream` (`test=latency`) |
| gate simulation | every run on both netlists, from random and all-ones starts | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| coverage | 90% lines and branches | 100% lines, 99.2% branches | same | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 control (17 of 20 with the later case `answer_after_older_response`, commit 995bfb2) | 28 of 30, 16 of 20 control | sign-off `mutants` |
| scan, reset | every chain flushes, no unknown control output after reset | 8 chains of 1,676 and 1,677 flip-flops flush 512 bits; every control output known from cycle 5 on the RTL and the routed netlist | same netlist but for 12 cells resized in place (sign-off `frozen`, `equiv`) | `make scan-flush`, `make reset-x` |
| DRC, LVS | clean | 0 on 137 of 682 windows; LVS by connectivity passes | 0 on 137 of 682 windows; LVS by connectivity passes | sign-off `drc`, `lvs` |
| ECO: data-bank pins | north edge, in the data bank's order | - | 25 pins moved, order checked | `make check-eco-layout` |
| ECO: clock tree | cell for cell as the base | - | 1,172 cells (185 gates) and 13,435 sinks unchanged | `make check-eco-tree` |
| ECO: cells added or moved | 2% | - | 0 added, 0 moved, 12 resized in place | `make check-eco-tree`, sign-off `frozen` |

## Earlier releases

Release 1.4 was signed off on commit 127f6d4 for both revisions (`runs/release_1_4.rst`): 71,014 placed standard cells in 11,405 um2, 13.98 mW at TT on the workload, setup +44.1 ps at SS and hold +7.6 ps at FF in the base. Release 1.3 was signed off on commit 7a1e477 for both revisions (`runs/release_1_3.rst`): 71,756 placed standard cells in 11,532 um2, 14.34 mW at TT on the workload, setup +40.1 ps at SS and hold +7.7 ps at FF in the base. Release 1.2 was signed off on commit 0f9fde1 (`runs/release_1_2.rst`): 71,966 cells, 11,456 um2, 14.31 mW, setup +55.9 ps and hold +8.2 ps. Release 1.1 was signed off on commit 37863de (`runs/release_1_1.rst`): 71,805 cells, 11,605 um2, 14.29 mW, setup +24.8 ps and hold +3.1 ps. Release 1.0 was signed off on commit 335bde9 (`runs/release.rst`): 82,568 cells, 12,350 um2, 19.74 mW, setup +75.4 ps and hold +6.0 ps.

## Status

Closed:

* Release 1.5 is signed off on commit 6026709 for both revisions: `make signoff` with `--record` ends with every check passed and SIGNOFF PASS for `dir_slice` and `dir_slice_eco`, with every own check passing (layout, clocks, scan flush and reset for the base; layout, clocks and the clock tree against the base cell for cell, no cell added or moved, for the revision), `signoff run --release` ends in SIGNOFF PASS for both, and the goals of release 1.4 are met on both (see Release 1.5 above).
* The RTL repair of release 1.5, with its bench case that fails on release 1.4, its row in the plan's RTL-freeze table and its review (`doc/design_review.rst`, V1 to V13), and a planted fault (an answer that waits for an empty bank queue) that the latency run must fail.
* `make macro-margins` and `make area-power` ran on the release run's layout (`runs/release_1_5.rst`, `runs/area_power_1_5.rst`).
* Specification (`doc/plan.rst`), interface (`doc/interface.rst`, with the wait of a writing WB for a WB_ACK place and of an entry answer for the responses queued ahead of it), integration notes with pin tables of both revisions generated from the release 1.5 run's layouts, and the review tables F1 to F29, G1 to G15, R1 to R17, S1 to S15, T1 to T26, U1 to U11 and V1 to V13.
* Releases 1.4 (commit 127f6d4), 1.3 (7a1e477), 1.2 (0f9fde1), 1.1 (37863de) and 1.0 (335bde9) stay signed off (`runs/release_1_4.rst`, `runs/release_1_3.rst`, `runs/release_1_2.rst`, `runs/release_1_1.rst`, `runs/release.rst`).
* Murphi models of the protocol and of one bank's pipeline with the reservation (`make model`), the testbench with its reference model (12 runs), constraints for `func` and `shift`, the flow from synthesis to GDS in about 7 minutes, the ECO revision as a script on the routed base (`make eco-rev`), and the hand-off views of both revisions (`make handoff`).

Open, within the bars and not on the pending list:

* Response link (design review T20): the late register holds one WB_ACK, so a second late WB_ACK waits at the head of the WB_ACK queue with the WB_ACKs behind it, which can then turn late themselves. It was seen in random and loaded traffic; the repairs of releases 1.4 and 1.5 do not reach it. Stamps order two responses only while their requests arrived less than 8 cycles apart (T22), and a writeback that waited for a WB_ACK place can now wait past 16 cycles, so its stamp can wrap (U9).
* A writeback that waits for a WB_ACK place has no fixed bound on its wait: a place that frees can go to a newer writeback already past A, and bank 0 goes first (U3). The wait ends once the data-bank link drains. No bench run makes a core reset or a parity injection while such a writeback waits (U6, U7), and the pipeline model leaves this wait out.
* The latency run leaves out, and counts, hits that wait for reasons the requirement's pipeline allows: behind more than two writes of their bank in the plan's pipeline, behind a held pass of their bank, with their set in the slice, and behind a response link busy at the pins in every cycle from the one in which the response was due. The last rule looks at the ports only, so a uniform delay inside the slice would be hidden while the pins are busy. The hits of `fifth_held_wb_ack`, `fill_grant_past_hit_stream` and `answer_after_older_response` are checked by the cases themselves and kept out of the figure. An entry answer that goes first by its 15-cycle turn can displace a due hit, which then counts as behind a busy response link (13 such hits in the review's 40 latency runs at 24 entries, 3 on release 1.4; V8).
* An armed injection can be taken by a pass still in W in the first cycle of a core reset and is then neither logged nor counted (design review R12, T16), older than release 1.2 and not repaired.
* The bench's LRU-tree check fails on random seeds 331 and 379 at 24 entries on release 1.5, in the same cycles as on release 1.4; seeds 55 and 171 at 24 entries and 7 at 40, which fail on releases 1.3 and 1.4, pass on release 1.5 (R14, S15, T18, U11, V13). Whether the bench's model or the RTL is wrong was not found. The bench's three random seeds pass.
* The monitor of held WB_ACKs put into a bank's response queue reads signals inside the RTL, which sign-off refuses in the bench, so it is built only with `RTL_MONITORS` and sign-off does not run it.
* Mutants that no test catches: the LRU read enable held high changes nothing at the ports; a request held by a reservation taken as not held (the direct path of its bank stays open, which the age order and the refusal rule make invisible at the ports); two control mutants that cannot be reached from the pins (a parity event with the bank idle, the tracker's fill-before-writeback mark); and `wback_wait` counting in the wrong cycles, which changes only the cycle in which a WB_ACK passed over for 15 cycles goes first and which the bench's runs do not tell apart at the ports. The release run's mutation check also left bit 0 of an entry answer's noted count stuck at 0; the case `answer_after_older_response`, added after that run, catches it, and sign-off's mutation check on commit 995bfb2 gives 28 of 30 and 17 of 20 control mutants.
* Entry answers (design review V3 to V5): the bench puts one older response to an answer's line ahead of it (`answer_after_older_response`), not three or more; a noted WB_ACK that moves to the late register is not exercised, and a planted fault that stops following it passed the random runs; the 63-cycle turn of an answer is reached by no bench run (the longest passed-over count in the review's runs was 29), only by the review's temporary case with both banks streaming. The Murphi pipeline model leaves the response link out.
* The pipeline model always parks a waiting pass, so it does not cover a request that waits in the ingress buffer; under that abstraction its arbiter (holder, then the oldest parked request, then the ingress buffer) takes the same request as the RTL's.
* The two bench cases that the clock-gate review asked for (a core reset with messages in the pin registers, a stray ack in an entry's allocation cycle) are not added.
* The cell breakdown by kind in the plan is release 1.1's (`runs/area_power_1_1.rst`); release 1.5's is in `runs/area_power_1_5.rst`.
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
