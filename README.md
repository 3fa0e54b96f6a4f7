# Pudu-CRE

Pudu-CRE is the channel rebalance engine of one memory controller in a server
processor. It sits between the mesh stop and the channel arbiter, rewrites the
channel select and channel address of two requests a cycle, and, when a DIMM is
hot-added to a controller's empty third channel, migrates memory from the
two-way interleave to the modulo-3 interleave in the background while traffic
runs. The block `cre` is implemented flat on ASAP7, with twelve 256x64 SRAM
macros in place of the withdrawn 256x256 ones. It comes in two grades of the
same function, pins and outline: release 1.1 runs `clk_core` at 800 MHz, and
releases 2.0 and 2.1 at 900 MHz, for controllers paired with DDR5-7200.
Release 2.1 is release 2.0 with each macro clocked through a gate of its own,
one table bank read a lookup and five register groups behind clock gates,
which takes the workload's power from 85.9 to 68.6 mW. All drop into the same
place in the controller. Release 3.0 is release 2.1 for a derivative die whose
controllers sit in narrower columns: the same function, ports and pin order on
a die of 151.20 by 196.56 um, 1.3 times as tall as it is wide.

![layout of cre, release 3.0 in the narrow slot: table rows north and south, write-back buffer block on the east side between them](runs/layout_900_narrow.png)

## Targets and results

Release 3.0's figures come from run 30 (b12e6a9), repeated byte for byte by runs 31 and
32, clean rebuilds of 71be2c2 and 970e76f with SIGNOFF PASS for every release;
the commits since 970e76f added the congestion maps, records, documents and
release 2.1's DEF as a prerequisite of `make narrow-checks`, and changed no
input of a layout or of the sign-off runs. Release 2.1's figures
come from run 27, a clean rebuild of 9ed8537, repeated byte for byte by runs
29, 31 and 32. Release 2.0 is commit
c86ac95, tag `v2.0`, with figures from runs 23 and 24. Release 1.1 is tag
`v1.1` (b8b8787), with figures from run 18. Release 1.0 (0a558ee, tag `v1.0`,
run 16) still builds from this tree to the same layout, byte for byte; its
figures are in [doc/release.rst](doc/release.rst) and
[runs/signoff.csv](runs/signoff.csv).

| target | 900 MHz specification | release 3.0 (runs 30 to 32) | release 2.1 (run 27) | release 2.0 (runs 23, 24) | 800 MHz specification | release 1.1 (run 18) |
|---|---|---|---|---|---|---|
| `clk_core` at SS 0.63 V 100 C, setup | 900 MHz (1.111 ns), 35 ps uncertainty, 5% OCV | +54.9 ps, TNS 0 | +127.9 ps, TNS 0 (routed, extracted) | +99.0 ps, TNS 0 | 800 MHz, the same | +128.9 ps, TNS 0 |
| same, after global placement | WNS no worse than -55 ps | +73.6 ps (the flow's, run 30) | +139.8 ps (the flow's, run 27) | +91.9 ps (run 23) | WNS no worse than -60 ps | +123.8 ps (run 14b) |
| hold at SS, TT and FF, both modes | 8 ps uncertainty | +8.8 ps (FF) | +9.1 ps worst (FF) | +8.4 ps (FF) | the same | +7.1 ps (FF) |
| shift mode, both clocks | 100 MHz | +906 ps, +8.8 ps | +878 ps setup, +9.1 ps hold | +885 ps, +8.4 ps | the same | +1,016 ps, +7.1 ps |
| port budgets | mesh 498 ps, channel 444 ps, ring 4 ns | the same checks; channel outputs 572.9 of 667 ps | `sdc` and `slack` pass; channel outputs 607.5 of 667 ps in the Liberty view (own check) | the same checks; channel outputs 662.5 of 667 ps | mesh 560 ps, channel 500 ps, ring 4 ns | the same checks pass |
| request latency, west to east pins | at most 6 cycles | 6 | 6 (bench at 1.111 ns) | 6 | the same | 6 |
| throughput | 2 requests a cycle | 2.000 | 2.000 (bench) | 2.000 | the same | 2.000 |
| copy rate at PACE 16 | 16 bytes a cycle, at most 14.41 GB/s | 14.401 GB/s | 14.401 GB/s | 14.401 GB/s | at most 12.8 GB/s | 12.800 GB/s |
| stream free under reads of the stripe | within T + 26 (goal at most 73 cycles) | 54 cycles | 54 cycles | 54 cycles | the same | 54 cycles |
| power, workload at TT | release 2.1: at most 76 mW; release 2.0: none stated | 68.3 mW, 55.6 mW in the macros; access-weighted estimate 18.7 mW | 68.6 mW, 55.6 mW of it in the macros; access-weighted macro estimate 18.7 mW (own script), all estimates | 85.9 mW, 71.3 mW in the macros | none stated | 76.4 mW, 63.5 mW in the macros |
| memories | twelve 256x64, no 256x256 | 12, each behind its own gate; no 256x256 | 12 `fakeram_256x64`, each behind its own clock gate (own check); no `fakeram7_256x256` in the netlists or the GDS (own check) | 12, no 256x256 | the same | the same |
| outline, pins | release 1.1's | 151.20 x 196.56 um (0.769, the narrow slot); ports and pin order of release 2.1 held by the frozen check | 196.56 x 151.20 um; pins and pin order held by the frozen check; LEF equal to 1.1's byte for byte | the same | rectangle, 1.3 : 1, 29,100 to 30,300 um2 | 196.56 x 151.20 um (1.300), 29,720 um2 |
| synthesized utilization | 52% within one point | 51.2% | 51.2% | 51.6% | 52% | 51.6% |
| placed cells | about 48,000; ceiling 96,000 | 47,409, of them 531 spare cells (1.12%); synthesis 38,476 | 48,063 (own check), of them 531 spare cells (1.10%); synthesis 38,476 | 49,017; synthesis 39,776 | the same | 49,091; synthesis 39,620 |
| SLVT share | at most 32% of cells | 0.1% (61 cells) | 1.2% (558 cells) | 0.8% (398 cells) | the same | 0.1% (65 cells) |
| static IR drop, each rail | within 3%, macros at 3.375 mW | 0.90% on VSS, 0.69% on VDD, an estimate | 0.83% on VSS, 0.76% on VDD, an estimate | 0.98%, 0.80% | within 3%, macros at 3 mW | 0.88%, 0.71% |
| DRC, LVS, router | no error beyond a stock block's | the same | 0 router violations; DRC only in the classes stock blocks break; LVS traced to every cell pin | the same | the same | the same |
| clock tree (own check) | skew under 111 ps, insertion under 278 ps at SS | 72.3 ps, 266.9 ps | 59.0 ps, 262.7 ps | 62.4 ps, 256.1 ps | under 125 ps, under 312 ps | 55 ps, 239 ps |
| coverage | 90% lines and branches | 100%, 99.0% | 100% lines, 99.0% branches | 100%, 99.0% | the same | 100%, 99.0% |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 28 of 30, 20 of 20 | the same | 28 of 30, 20 of 20 |

## Status

Closed: release 3.0 is signed off (e541849, tag `v3.0`). In run 32 a clean
clone of 970e76f with an empty HOME, on a machine whose build folders started
empty, rebuilt releases 1.0, 1.1, 2.0, 2.1 and 3.0 with `make signoff` in 110
minutes, passed every own check of each layout (for release 3.0 those of
release 2.1 with its own outline aspect, the assertion test on its own copy
now included) and gave SIGNOFF PASS for all five configurations. All five
final DEFs came out byte for byte as in runs 27 and 30, as they had in run 31
(71be2c2). `signoff run signoff/cre_900_narrow.toml --release` passed on the
same layout in the project's folder (b96fde2), lock, frozen and record checks
included, with `signoff/pending` empty. CI (`.ci/run`) passed on d46ec03 from
a clean clone in 980 s beside that run, and in 804 s alone on 6dcaf07, after
the last change to the Makefile. The congestion maps of release 3.0's
and release 2.1's placed layouts are under [runs/](runs/32_rebuild_congestion.rst):
no overflow in either, and 5.4% less global-route wire in the narrow slot.
Run 30 holds release 3.0's first floorplan, its placed paths beside release
2.1's and its clock-tree trial. Release 2.1 (c4445b8, tag `v2.1`) stays the
signed-off block of the wider slot, with the figures of runs 27 to 29, and
release 2.0 (c86ac95, tag `v2.0`) and release 1.1 (b8b8787) stay signed off.
The record of each run is in [runs/](runs/README.rst).

Open or resting on estimates:

- The macro has only a typical timing view, whose power tables give a flat
  energy at each clock edge and no model of an access, so paths that touch
  it, and the power and IR figures, are estimates. The sign-off command
  charges each macro 3.375 mW whatever its accesses, so its power figure keeps
  40.5 mW that gating cannot reach; the project's access-weighted estimate of
  the macros is an estimate of its own.
- Release 2.1's macro gates are RVT cells in the RTL, for the benches'
  models, and LVT cells in the layout: with the RVT cell the last macro clock
  pin reached 275.5 of the 278 ps insertion limit (run 26c).
- Releases 1.0 to 2.0 keep the copier's slot table without a reset, so two
  head registers hold unknown values after reset, guarded by their valid
  flags; release 2.1 clears it. One mutant of that reset value survives in
  release 2.1, since no port can show it.
- Further logic power (the copier's stream contexts and slot table, the hold
  queue's release registers, about 1.5 to 2.5 mW by the breakdown) and the
  table reads outside a migration (about 4.8 mW at full traffic, design review
  PR-5) are left for a later release.
- The kit has no layout for `fakeram_256x64`. The GDS holds the twelve macros
  as empty cells, to be replaced by the memory's own layout at assembly, and
  the GDS-level checks cover the block without them.
- The kit has no LVS deck: the sign-off command traces the GDS to the cells'
  pins and extracts no devices, and its DRC reads 64 of the die's 320 windows.
- After a core reset during a migration no mode describes memory until the
  resumed migration's fill ends, so the controller must hold the mesh stop's
  requests, other than the reload, until then (design review SR-6 and RR-2).
- The stream-free bound is judged at the ports, where a free up to about 25
  cycles late would pass; the exact free cycle was seen only by a probe. Four
  stripes completing close together are out of reach of the bench, so the
  four-stripe case reads one just-completed and three complete stripes. A
  command ready low before the completing transfer (design review ER-5) is
  covered by the specification's condition, not by a test. The pipeline model
  cannot reach a held L1, which the bench covers.
- Mutant survivors and the parts of the protocol that the model check leaves
  out are listed in [doc/verification.rst](doc/verification.rst) and
  [doc/model_check.rst](doc/model_check.rst).
- The block needs the controller's M8 straps at 21.6 um or closer, as the
  [integration notes](doc/integration.rst) state.
- The spare cells of releases 2.0, 2.1 and 3.0 stand at each layout's own
  places, so an earlier release's metal-only fixes do not carry over.
- Release 3.0 keeps +54.9 ps of setup against release 2.1's +127.9 ps. The
  slot did not cost it: its placement started better, so timing repair, which
  acts only inside its margin, changed no cell, where release 2.1's swapped
  2,473 cells to a faster threshold (run 30). Its latest clock sinks, the
  north row's macro pins, reach 266.9 ps of the 278 ps limit.
- The model checks were not run again on release 3.0, whose models are
  release 1.1's (`make eco-model`); CI leaves its mutants and coverage to
  release 2.1's group, whose sources are the same.
- The congestion maps are OpenROAD's global router's reading of the placed
  DEFs, not the flow's router's, whose reading of release 3.0 (run 30) puts
  its tightest spot elsewhere; the two were not matched gcell by gcell.

## Building

The flow needs the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD (pictures), KLayout (the GDS merge), Verilator, Yosys, Python 3 and
the ASAP7 kit of the installed flow scripts. `make kit` builds the run-time
view of the kit without the withdrawn macro.

Each release builds from this tree, and from its own tag:

| release | clock | build | checks and sign-off |
|---|---|---|---|
| 1.0 (`v1.0`) | 800 MHz | `make views` | the own checks of `SIGNOFF_CHECKS` in the Makefile (for example `make check-views`), `signoff run signoff/cre.toml` |
| 1.1 (`v1.1`) | 800 MHz | `make eco`, then `make final` for the views | `make eco-checks`, `signoff run signoff/cre_eco1.toml` |
| 2.0 (`v2.0`) | 900 MHz | `make grade` | `make grade-checks`, `signoff run signoff/cre_900.toml` |
| 2.1 | 900 MHz | `make power` | `make power-checks`, `signoff run signoff/cre_900_power.toml`, `make power-macro-estimate` |
| 3.0 | 900 MHz | `make narrow` | `make narrow-checks`, `signoff run signoff/cre_900_narrow.toml`, `make narrow-macro-estimate` |

`make signoff` builds all five from a clean tree in that order and runs every
own check and the sign-off command on each.

| command | what it does |
|---|---|
| `.ci/run` | the test command: bench and lock checks of every release, mutants of releases 1.0 to 2.1, coverage of releases 1.0, 2.0 and 2.1, synthesis, placement, equivalence, early sign-off and floorplan check of releases 1.0, 2.0, 2.1 and 3.0 |
| `make signoff` | everything from a clean tree: release 1.0 to GDS with its own checks and sign-off, then the ECO, then the 900 MHz grade, then releases 2.1 and 3.0, each with its own checks and sign-off |
| `make narrow`, `make narrow-checks` | release 3.0 from its synthesis to its hand-off views, and its own checks (those of release 2.1, the assertion test on its own copy included, with its own aspect and settings); `make narrow-checks` also builds release 2.1's final DEF, which the sign-off command's frozen check of release 3.0 reads |
| `make narrow-cts-trial`, `make narrow-paths`, `make narrow-picture`, `make narrow-pin-table` | release 3.0's clock-tree trial, its worst placed paths, the layout picture above and the pin table of the integration notes |
| `make narrow-assertions` | each bank-enable and gate assertion firing on a wrong enable, on release 3.0's copy |
| `make narrow-congestion`, `make power-congestion` | the congestion map of release 3.0's and of release 2.1's placed layout (`runs/congestion_900_narrow.png`, `runs/congestion_900_power.png`): OpenROAD's global router on the flow's layers and its routing heat map, with the router's table and a summary outside the macros |
| `make narrow-feed-points` | copies release 3.0's feed points from its layout into its sign-off configuration |
| `make power`, `make power-checks` | release 2.1 from its synthesis to its hand-off views, and its own checks (those of the grade, the gated-macro layout check and the assertion test) |
| `make power-bench`, `make power-assertions`, `make power-picture` | the testbench on release 2.1's copy at 1.111 ns, each bank-enable and gate assertion firing on a wrong enable, and the layout picture above |
| `make power-macro-estimate` | release 2.1's power by unit and kind, and the access-weighted macro estimate, from its sign-off run |
| `make power-cts-trial`, `make grade-cts-trial` | the clock-tree trial of release 2.1 and of release 2.0 before routing (`TRIAL_STAGE=5_eco` for the routed layout): gating setup, insertion and skew with the macros, hold into the macros, logic power on the workload (run 28) |
| `make power-do TARGET=...` | any target of the layout include in release 2.1's build, with its settings |
| `make grade`, `make grade-checks` | release 2.0, the 900 MHz grade, from its synthesis to its hand-off views, and its own checks |
| `make grade-bench`, `make grade-paths`, `make grade-picture` | the grade's testbench at 1.111 ns, its worst placed paths of every group, and its layout picture (`runs/layout_900.png`) |
| `make grade-trial-paths` | the trial: the grade's netlist placed without the grade's own placement steps, and its worst placed paths |
| `make grade-do TARGET=...` | any target of the layout include in the grade's build, with the grade's settings |
| `make final` | the hand-off views of release 1.1 (GDS, LEF, Liberty per corner, netlist, SPEF, SDC of each mode) and their own check |
| `make views`, `make check-views` | the same for release 1.0 |
| `make eco` | the ECO of release 1.1 on release 1.0's routed layout: patched copy of the sources, synthesis, changed registers, layout stage, views |
| `make eco-checks` | the own checks of the ECO layout |
| `make bench`, `make eco-bench` | the testbench of release 1.0, and of release 1.1 on the patched copy, in Verilator and the simulator |
| `make unit`, `make eco-unit` | the unit benches of the lane and the copier side, of release 1.0 and 1.1 |
| `make model`, `make eco-model` | the model check of the ordering protocol, of release 1.0 and 1.1 (outside CI, about 5 minutes) |
| `make eco-picture` | the layout picture of release 1.1 (`runs/layout.png`) |

`build/` should be a link to a folder outside the checkout, for example
`ln -s /var/cache/pudu-build build`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module a file |
| `tb/` | the self-checking testbench and the macro's simulation model |
| `model/` | the Python reference model and the ordering model check |
| `constraints/` | functional and shift-mode constraints, of 800 MHz and of the 900 MHz grade |
| `flow/` | floorplan, power grid, scan, placement, clock tree (and release 2.1's, with gated macros), routing, repair, functional ECO and view scripts; the grade's reset branches and release 1.1's pin list; in `flow/narrow`, release 3.0's outline settings and pin script |
| `scripts/` | kit view, own checks (scan flush, reset, floorplan, layout, views, feed points, withdrawn shape, frozen pins), pin table and list, power breakdown and macro estimate, congestion summary |
| `tools/` | everything that names the tools, their make includes and notes |
| `signoff/` | sign-off configurations of releases 1.0, 1.1, 2.0, 2.1 and 3.0, the specification's locked limits, open items |
| `eco/` | release 1.1's patches of the RTL, testbench and model, and its design description; in `eco/900`, the grade's bench patches and design description; in `eco/900_power`, release 2.1's RTL patches and design description; in `eco/900_narrow`, release 3.0's design description |
| `doc/` | [plan](doc/plan.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [release](doc/release.rst), [design review](doc/design_review.rst), [verification](doc/verification.rst), [model check](doc/model_check.rst) |
| `runs/` | run records, the sign-off figures, the layout pictures and the congestion maps |
| `tests/` | unit benches, testbench vectors, model cases and the assertion test with its wrong enables |
