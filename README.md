# Pujili-DIR

Pujili-DIR is one slice of the inclusive last-level-cache directory of a 32-core server processor.
The slice tracks 512 KB of LLC (8,192 lines in 512 sets of 16 ways) with tags, MESI state and a 32-bit core-valid vector per line.
Two bank pipelines read 18 SRAM macros, a 24-entry tracker holds fills, writebacks and back-invalidations, and six credited links and an AXI4-Lite register block connect it to the tile.
The block `dir_slice` is closed flat in ASAP7 at 900 MHz (SS, 0.63 V, 100 C), and the revision `dir_slice_eco` is made from its routed database by an ECO script that moves the data-bank pins to the north edge under raised mesh-stop budgets.

![routed layout](doc/layout_small.png)

The picture is the routed base layout of commit 94c4260, unchanged since (`make layout-images`): the four quads of 256x128 macros at the corners, the two LRU register files in the middle band and the keep-out north-east of the centre.

## Targets and results

The figures come from `make signoff` on commit 9a9f7b8 (recorded in `runs/signoff_full.rst` and `runs/eco_revision.rst`), except where a row says otherwise.
The layout is that of commit 413904d, which the flow rebuilds byte for byte from the later commits.

| target | limit | measured | source |
|---|---|---|---|
| core clock `clk_core` | 1.111 ns | setup +62.8 ps (SS), hold +7.5 ps (FF), TNS 0 | sign-off `slack` |
| control clock `clk_ctrl` | 2.222 ns, divided | timed in the same run, passes | sign-off `slack` |
| scan clock `clk_scan` | 10 ns | setup +506.9 ps, hold +7.5 ps | sign-off `slack` |
| insertion delay | 350 ps (420 ps `clk_ctrl`) | 254.3 ps last, 230.8 ps mean; `clk_ctrl` 232.9 ps (SS) | `make check-clocks` |
| skew in a domain | 80 ps | 35.1 ps `clk_core`, 6.2 ps `clk_ctrl` (SS) | `make check-clocks` |
| clock-pin slew at TT | 60 ps | 42.1 ps | sign-off `clocks` |
| port budgets (mesh 400/420, memory 560/560, data bank 390, registers 890) | as stated | met, with the budgets from the mean clock arrival | sign-off `sdc`, `slack` |
| outline | 1.4:1, 53% at the start | core 296.0 x 211.7 um (1.40:1), 56.0% at global placement, 56.8% routed | `make check-layout` |
| keep-out 20 x 20 um at (150,135) | no cell or signal wire | clean | `make check-layout` |
| pin edges | mesh south, memory west, data bank east, control north | as planned | `make check-layout` |
| layers | signals M1-M7, supply M8-M9 | as planned | sign-off `routing` |
| static IR drop | 3% per rail | 2.15% VDD, 2.12% VSS (estimate: typical-only macro views) | sign-off `ir` |
| SLVT share | 32% of cells | 8.0% | `make check-layout` |
| throughput | 990 requests per 1000 cycles | 994 | bench `test=workload` |
| hit latency | 7 cycles | 7 (5 unloaded) | bench `test=latency` |
| cell count | about 50,000 placed | 80,966 placed, 68,627 synthesized | sign-off `placement`, `size` |
| DRC, LVS | no marker beyond a stock block's | 0 markers (258 rules), LVS clean | sign-off `drc`, `lvs` |
| gate simulation | every run on both netlists, from random and all-ones starts | 24 of 24 | sign-off `gatesim` |
| coverage | 90% lines and branches | 100% lines, 99.4% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 control | sign-off `mutants` |
| planted faults | each caught | 7 of 7 | sign-off `faults` |
| scan, reset | every chain flushes, no unknown control output after reset | 8 chains of 512 bits, known from cycle 5 | `make scan-flush`, `make reset-x` |
| ECO: mesh budgets | 560 / 580 ps | met; worst mesh setup +303.3 ps in, +196.8 ps out (flow, SS) | ECO sign-off `slack`, `runs/eco_revision.rst` |
| ECO: data-bank pins | north edge, in the data bank's order | 25 pins moved, order checked | `make check-eco-layout` |
| ECO: clock tree | cell for cell as the base | 712 cells and 13,267 sinks unchanged | `make check-eco-tree`, ECO sign-off `frozen` |
| ECO: cells added or moved | 2% | 0 added, 0 moved, 23 resized in place | ECO sign-off `frozen`, `goals` |

## Status

The base revision `dir_slice` is **signed off**: its `make signoff` run on commit 9a9f7b8 ended in SIGNOFF PASS, and every own check passed (floorplan and layout, clock insertion and skew, scan flush, four-state reset).
The ECO revision `dir_slice_eco` is **signed off** as well: its run in the same `make signoff` ended in SIGNOFF PASS, with the frozen check, the 2% goal and its own checks passing (layout with the data-bank pin order, clocks, clock tree against the base cell for cell).

Closed:

* Specification (`doc/plan.rst`), interface (`doc/interface.rst`), integration notes and the review table of F1 to F19.
* Murphi models of the protocol and of one bank's pipeline (`make model`). Their seven findings changed the rules and are bench cases.
* RTL of every unit in the plan, with all 18 macros at full size, frozen since commit b29446c.
* Testbench with its reference model (12 runs, about 4 s), with a directed case for each rule of the second plan review and a planted fault that each case catches.
* Constraints for `func` and `shift`, the flow from synthesis to GDS in about five minutes, the ECO revision as a script on the routed base (`make eco-rev`), and the hand-off views of both revisions (`make handoff`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode).

Open (each is a row of `signoff/pending` or a record in `runs/`):

* The ECO revision's locked limits give the mesh-stop ports the base budget, not the ECO's 560/580 ps; our own constraints carry 560/580 (`eco_limits_mesh_budget`).
* The cell count is 62% above the plan's 50,000 at the smallest tracker the plan allows (`runs/first_synthesis.rst`).
* The clock tree is the tree builder's, with a trunk that ends 28 um north of the band's middle, not the planned H-tree, and the memories' clock pins are 0 to 7 ps early instead of the planned 20 ps.
* A miss to a set whose 16 ways stay locked without a break has no forward-progress guarantee (`doc/plan.rst`, Protocol and pipeline models).
* Four mutants survive within the bar: fixed priority in the tracker's memory arbiter and a stricter memory-queue room change only order or latency that the specification leaves free, a data-bank queue room change was not driven to an overflow, and the LRU read enable held high is equivalent.
* The timing models of the hand-off cover the `func` mode only.

## Use

The test command, which CI runs:

```
make ci
```

It runs `signoff run signoff/dir_slice.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its own checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, floorplan and scan targets), the equivalence of that netlist with the RTL, `signoff run --early` on the placed DEF, and the floorplan checker on a bad layout, which it must reject.

Other targets: `make gds` (the flow to GDS), `make eco-rev` (the ECO revision from the routed base), `make handoff` (both revisions' views in `build/handoff/`), `make signoff` (both revisions to GDS, every sign-off check in every mode and corner for each, then the own checks: floorplan and layout, clock insertion and skew, scan flush and four-state reset for the base, and for the ECO its layout, clocks and clock tree against the base), `make model`, `make equiv`, `make scan-flush`, `make reset-x`.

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
