# Pujili-DIR

Pujili-DIR is one slice of the inclusive last-level-cache directory of a 32-core server processor.
The slice tracks 512 KB of LLC (8,192 lines in 512 sets of 16 ways) with tags, MESI state and a 32-bit core-valid vector per line.
Two bank pipelines read 18 SRAM macros, a 24-entry tracker holds fills, writebacks and back-invalidations, and six credited links and an AXI4-Lite register block connect it to the tile.
The block `dir_slice` is closed flat in ASAP7 at 900 MHz (SS, 0.63 V, 100 C).

![routed layout](doc/layout_small.png)

The picture is the routed layout of commit 94c4260 (`make layout-images`): the four quads of 256x128 macros at the corners, the two LRU register files in the middle band and the keep-out north-east of the centre.

## Targets and results

Unless a row says otherwise, figures come from the complete sign-off run recorded in `runs/signoff_full.rst`.
That run used the RTL of commit b29446c and the flow of commit 94c4260 before its last change, which moves each scan chain's end to a register with a reset.
On the layout with that change (commit 94c4260 as committed), only timing, limits, clocks and routing were run again, and the own checks.

| target | limit | measured | source |
|---|---|---|---|
| core clock `clk_core` | 1.111 ns | setup +62.9 ps (SS), hold +7.3 ps (FF), TNS 0 | sign-off `slack` |
| control clock `clk_ctrl` | 2.222 ns, divided | timed in the same run, passes | sign-off `slack` |
| scan clock `clk_scan` | 10 ns | setup +502.8 ps, hold +7.3 ps | sign-off `slack` |
| insertion delay | 350 ps (420 ps `clk_ctrl`) | 262.5 ps, 235.6 ps `clk_ctrl` (SS) | `make check-clocks` |
| skew in a domain | 80 ps | 44.4 ps `clk_core`, 5.2 ps `clk_ctrl` (SS) | `make check-clocks` |
| clock-pin slew at TT | 60 ps | 42.6 ps | sign-off `clocks` |
| port budgets (mesh 400/420, memory 560/560, data bank 390, registers 890) | as stated | met, with the budgets from the mean clock arrival | sign-off `sdc`, `slack` |
| outline | 1.4:1, 53% at the start | core 296.0 x 211.7 um (1.40:1), 53% at the floorplan, 56.5% routed | sign-off `placement` |
| keep-out 20 x 20 um at (150,135) | no cell or signal wire | clean | `make check-layout` |
| pin edges | mesh south, memory west, data bank east, control north | as planned | `make check-layout` |
| layers | signals M1-M7, supply M8-M9 | as planned | sign-off `routing` |
| static IR drop | 3% per rail | 2.15% VDD, 2.12% VSS (estimate: typical-only macro views) | sign-off `ir` |
| SLVT share | 32% of cells | 7.2% | `make check-layout` |
| throughput | 990 requests per 1000 cycles | 994 | bench `test=workload` |
| hit latency | 7 cycles | 7 (5 unloaded) | bench `test=latency` |
| cell count | about 50,000 placed | 81,023 placed, 68,627 synthesized | sign-off `placement`, `size` |
| DRC, LVS | no marker beyond a stock block's | 0 markers, LVS clean (DRC on 137 of 682 windows) | sign-off `drc`, `lvs` |
| gate simulation | every run on both netlists, from random and all-ones starts | 24 of 24 passed on the final bench | sign-off `gatesim`, run of its own (commit edea28e) |
| coverage | 90% lines and branches | 100% lines, 99.1% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | 25 of 30, 19 of 20 control | sign-off `mutants` (commit edea28e) |

## Status

The design is **not signed off**: no sign-off run has ended in SIGNOFF PASS.

Closed:

* Specification (`doc/plan.rst`), interface (`doc/interface.rst`), integration notes and the review table of F1 to F16.
* Murphi models of the protocol and of one bank's pipeline (`make model`). Their seven findings changed the rules and are bench cases.
* RTL of every unit in the plan, with all 18 macros at full size. **RTL freeze** is declared at commit b29446c: after it, an RTL change needs a reason from a report, a review finding or a failing test, recorded with the change.
* Testbench with its reference model (12 runs, about 4 s), constraints for `func` and `shift`, and the flow from synthesis to GDS in about five minutes.
* A complete sign-off run: every layout, deck, timing, power and drop check passed.

Open (each is a row of `signoff/pending` or a record in `runs/`):

* Mutants: 25 of 30 caught, one short of the bar. Four survivors change only latency or order that the specification leaves free, and one is functionally equivalent.
* `runs/signoff.csv` has not been recorded, and the complete run has not been repeated on the current layout.
* The cell count is 62% above the plan's 50,000 at the smallest tracker the plan allows (`runs/first_synthesis.rst`).
* The clock tree is the tree builder's, with a trunk that ends 28 um north of the band's middle, not the planned H-tree, and the memories' clock pins are 1 to 7 ps early instead of the planned 20 ps.
* The ECO revision `dir_slice_eco`, its constraints and the hand-off views (LEF, Liberty) are not built yet. Its locked limits give the mesh-stop ports the base budget, not the ECO's 560/580 ps.
* A miss to a set whose 16 ways stay locked without a break has no forward-progress guarantee (`doc/plan.rst`, Protocol and pipeline models).

## Use

The test command, which CI runs:

```
make ci
```

It runs `signoff run signoff/dir_slice.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its own checks (unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, floorplan and scan targets), the equivalence of that netlist with the RTL, `signoff run --early` on the placed DEF, and the floorplan checker on a bad layout, which it must reject.

Other targets: `make gds` (the flow to GDS), `make signoff` (the whole flow, every sign-off check in every mode and corner, then the own checks: floorplan and layout, clock insertion and skew, scan flush, four-state reset), `make model`, `make equiv`, `make scan-flush`, `make reset-x`.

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
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and run records |
| `tests/` | own test benches and test inputs (`tests/cases/`) |
| `doc/` | specification, interface, integration notes, review table |
