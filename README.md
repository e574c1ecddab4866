# Pujili-DIR

Pujili-DIR is one slice of the inclusive last-level-cache directory of a 32-core server processor.
The slice tracks 512 KB of LLC (8,192 lines in 512 sets of 16 ways) with tags, MESI state and a 32-bit core-valid vector per line.
Two bank pipelines read 18 SRAM macros, a 24-entry tracker holds fills, writebacks and back-invalidations, and six credited links and an AXI4-Lite register block connect it to the tile.
The block `dir_slice` is closed flat in ASAP7 at 900 MHz (SS, 0.63 V, 100 C), and the revision `dir_slice_eco` is made from its routed database by an ECO script that moves the data-bank pins to the north edge under raised mesh-stop budgets.

![routed layout](doc/layout_small.png)

The picture is the routed base layout of commit f1319e7 (`make layout-images`): the four quads of 256x128 macros at the corners, the two LRU register files in the middle band and the keep-out north-east of the centre.

## Targets and results

The figures come from `make signoff SIGNOFF_RECORD=--record` on commit f1319e7, built from an empty build folder, which ended in SIGNOFF PASS for `dir_slice` (recorded in `runs/signoff_reservation.rst` and `runs/signoff.csv`), except where a row says otherwise.
The ECO revision's sign-off of that run was stopped before its end; the Status section says what this leaves open.

| target | limit | measured | source |
|---|---|---|---|
| core clock `clk_core` | 1.111 ns | setup +82.0 ps (SS), hold +6.0 ps (FF), TNS 0 | sign-off `slack` |
| control clock `clk_ctrl` | 2.222 ns, divided | timed in the same run, passes | sign-off `slack` |
| scan clock `clk_scan` | 10 ns | timed in the same run, passes | sign-off `slack` |
| insertion delay | 350 ps (420 ps `clk_ctrl`) | 265.0 ps last, 238.8 ps mean; `clk_ctrl` 239.4 ps (SS) | `make check-clocks` |
| skew in a domain | 80 ps | 41.9 ps `clk_core`, 9.1 ps `clk_ctrl` (SS) | `make check-clocks` |
| clock-pin slew at TT | 60 ps | 51.0 ps | `make check-clocks`, sign-off `clocks` |
| memory pins | setup and hold met | hold +72.4 ps (SS), +12.8 ps (FF) into the memories; setup +84.9 ps from their outputs (SS) | `make macro-margins` (estimates: typical-only memory views) |
| port budgets (mesh 400/420, memory 560/560, data bank 390, registers 890) | as stated | met, with the budgets from the mean clock arrival | sign-off `sdc`, `slack` |
| outline | fixed die 300.35 x 216.0 um, at most 64,900 um2 | 64,875 um2; core 296.028 x 211.68 um, 53.2% at the start, 57.1% routed | `make check-layout`, sign-off goal `die_area_um2` |
| keep-out 20 x 20 um at (150,135) | no cell or signal wire | clean | `make check-layout` |
| pin edges | mesh south, memory west, data bank east, control north | as planned | `make check-layout` |
| layers | signals M1-M7, supply M8-M9 | as planned | sign-off `routing` |
| static IR drop | 3% per rail | 2.15% VDD, 2.18% VSS (estimate: typical-only memory views) | sign-off `ir` |
| SLVT share | 32% of cells | 3.7% | `make check-layout` |
| throughput | 990 requests per 1000 cycles | 994 | bench `test=workload` |
| hit latency | 7 cycles | 7 (5 unloaded) | bench `test=latency` |
| miss to a fully locked set | looked up within 8 cycles of the first lock draining (plus holds) | READ 10 cycles after the first locking answer at the pins, bound 12, in each of 16 rounds | bench `locked_set_progress` |
| cell count | about 50,000 placed (an estimate, see `doc/plan.rst`, Cell count) | 82,106 placed | routed layout, `doc/plan.rst` |
| gate simulation | every run on both netlists, from random and all-ones starts | 24 of 24 | sign-off `gatesim` |
| coverage | 90% lines and branches | 100% lines, 99.2% branches on commit 6eb49c7 | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 control in the sign-off run; 28 of 30 (2 more proved equivalent), 18 of 20 on commit 6eb49c7 | sign-off `mutants` (on 6eb49c7 with `--only`, as CI runs it) |
| scan, reset | every chain flushes, no unknown control output after reset | 8 chains of 1,670 and 1,671 flip-flops flush 512 bits, known from cycle 5 | `make scan-flush`, `make reset-x` |
| ECO: mesh budgets | 560 / 580 ps | held in `constraints/eco/`; worst mesh setup +297.8 ps in, +193.3 ps out (flow, SS) | `make eco-rev` report |
| ECO: data-bank pins | north edge, in the data bank's order | 25 pins moved, order checked | `make check-eco-layout` |
| ECO: clock tree | cell for cell as the base | 858 cells and 13,385 sinks unchanged | `make check-eco-tree` |
| ECO: cells added or moved | 2% | 0 added, 0 moved, 18 resized in place | `make check-eco-tree` |

## Status

* The base revision `dir_slice` is **signed off on commit f1319e7** (the RTL with the set reservation): its sign-off run from an empty build folder ended in SIGNOFF PASS (29 passed, mutants 26 of 30 and 18 of 20), and its own checks passed on the same layout (floorplan and layout, clock insertion and skew, scan flush, four-state reset).
* The ECO revision `dir_slice_eco` is **not signed off** on the new base. It was made again by its script (0 cells added or moved, clock tree unchanged), its own checks passed, and its sign-off run was stopped after 12 passing checks, `frozen` among them. The last SIGNOFF PASS of both revisions together was on commit 9a9f7b8, before the set reservation (`runs/signoff_full.rst`, `runs/eco_revision.rst`).
* Commit af38071 added the bench cases that catch two of the mutants that survived in that run.
* Commit 6eb49c7 adds one RTL rule (a miss is refused a free reservation while an older request of its bank is held behind it), which the pipeline model showed to be needed for 32 to 40 tracker entries. The checks that CI runs (lock, design, bench, coverage, mutants, the flow to global placement with its own checks, equivalence) pass on it, but its layout and complete sign-off have not been run.

Closed:

* Specification (`doc/plan.rst`), interface (`doc/interface.rst`), integration notes with pin tables of both revisions, and the review tables F1 to F29.
* Forward progress for a miss to a fully locked set: a per-bank set reservation, specified, reviewed, model-checked and shown by the bench case that failed on the frozen RTL (`runs/locked_set.rst`).
* The tracker's arbiters take requesters in turn, as specified (the frozen RTL always took the lowest entry).
* Murphi models of the protocol and of one bank's pipeline with the reservation (`make model`).
* Testbench with its reference model (12 runs, about 8 s), with directed cases for each rule and planted faults that each case catches.
* Constraints for `func` and `shift`, the flow from synthesis to GDS in about ten minutes on the fixed outline, the ECO revision as a script on the routed base (`make eco-rev`), and the hand-off views of both revisions (`make handoff`: GDS, LEF, Liberty at SS and FF for both modes, netlist, SPEF for each corner, SDC by mode).
* The planned size is corrected in the plan, with its breakdown, and the clock tree is described as built.

Open:

* A complete `make signoff` of both revisions on the current commit (the ECO revision's on the new base, and both with the refusal rule), and the release run.
* Surviving mutants within the bar: the LRU read enable held high changes nothing at the ports, a held request's rank among parked requests shows only in order and latency that the specification leaves free, and two control mutants (a parity event with the bank idle and the tracker's fill-before-writeback mark) cannot be reached from the pins (`runs/signoff_reservation.rst`).

## Use

The test command, which CI runs:

```
make ci
```

It runs `signoff run signoff/dir_slice.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its own checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, floorplan and scan targets), the equivalence of that netlist with the RTL, `signoff run --early` on the placed DEF, and the floorplan checker on a bad layout, which it must reject.

Other targets: `make gds` (the flow to GDS), `make eco-rev` (the ECO revision from the routed base), `make handoff` (both revisions' views in `build/handoff/`), `make pin-tables`, `make macro-margins`, `make signoff` (both revisions to GDS, every sign-off check in every mode and corner for each, then the own checks: floorplan and layout, clock insertion and skew, scan flush and four-state reset for the base, and for the ECO its layout, clocks and clock tree against the base), `make model`, `make equiv`, `make scan-flush`, `make reset-x`.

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
