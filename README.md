# Pudu-CRE

Pudu-CRE is the channel rebalance engine of one memory controller in a server
processor. It sits between the mesh stop and the channel arbiter, rewrites the
channel select and channel address of two requests a cycle, and, when a DIMM is
hot-added to a controller's empty third channel, migrates memory from the
two-way interleave to the modulo-3 interleave in the background while traffic
runs. The block `cre` is implemented flat on ASAP7, with twelve 256x64 SRAM
macros in place of the withdrawn 256x256 ones. Release 1.1 runs at 800 MHz,
and its 900 MHz grade, a new layout of the same RTL for controllers paired with
DDR5-7200, drops into the same place in the controller.

![layout of cre, 900 MHz grade: table rows north and south, write-back buffer block east](runs/layout_900.png)

## Targets and results

### 900 MHz grade

The grade is release 1.1's RTL with `clk_core` at 1.111 ns, its bench patched
for the new period (`eco/900`), its own constraints, and release 1.1's outline,
pins and LEF ([plan](doc/plan.rst), 900 MHz grade). `make signoff` in a clean
clone of 0392b7f, with an empty HOME, rebuilt release 1.0, the ECO of release
1.1 and the grade,
passed every own check of each layout and gave SIGNOFF PASS for all three
configurations, and `signoff run signoff/cre_900.toml --release` passed with
nothing open (run 21 in [runs/](runs/README.rst)). The grade's layout there
equals run 19's byte for byte, and the figures below are those of runs 19 to
21. [doc/release.rst](doc/release.rst) gives the grade's contents and
limitations.

| target | specification | 900 MHz grade, 0392b7f (runs 19 to 21) |
|---|---|---|
| `clk_core` at SS 0.63 V 100 C, setup | 900 MHz (1.111 ns), 35 ps uncertainty, 5% OCV | +175.1 ps slack, TNS 0 (routed, extracted) |
| same, after global placement | -- | -3.6 ps (the flow's estimate), repaired by the clock tree stage |
| hold at SS, TT and FF, both modes | 8 ps uncertainty | +7.7 ps worst (FF) |
| shift mode, both clocks | 100 MHz | +904 ps setup, +7.7 ps hold |
| port budgets | mesh 498 ps, channel 444 ps, ring 4 ns | `sdc` and `slack` pass; port skew 9.7 ps; the Liberty view leaves every neighbour its budget (own check) |
| request latency, west to east pins | at most 6 cycles | 6 (bench at 1.111 ns) |
| throughput | 2 requests a cycle | 2.000 (bench) |
| copy rate at PACE 16 | 16 bytes a cycle, at most 14.41 GB/s | 14.401 GB/s (bench, bounds in bytes a cycle) |
| stream free under reads of the stripe | release 1.1's bound | 54 cycles (goal at most 73) |
| outline, pins, LEF | release 1.1's | 196.56 x 151.20 um; pins and pin order held by the frozen check; LEF equal byte for byte |
| synthesized utilization | 52% within one point | 51.6% |
| placed cells | about 48,000 | 48,094 (own check); synthesis 39,776 |
| SLVT share | at most 32% of cells | 2.2% (1,040 cells) |
| static IR drop, each rail | within 3%, macros at 3.375 mW | 0.98% (6.89 mV) on VSS, 0.80% on VDD, an estimate |
| DRC, LVS, router | no error beyond a stock block's | 0 router violations; DRC only in the classes stock blocks break; LVS traced to every cell pin |
| clock tree (own check) | skew under 111 ps, insertion under 278 ps at SS | 55.7 ps skew and 250.3 ps insertion at SS, derates included |
| coverage | 90% lines and branches | 100% lines, 99.0% branches |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 (run 20) |
| power, workload at TT | none stated | 85.9 mW, 71.3 mW of it in the macros, an estimate |

### Releases 1.1 and 1.0

Release 1.1 is commit b8b8787 (tag `v1.1`). It is release 1.0 with one change,
made as a functional ECO on release 1.0's routed layout: a copier stream is now
freed within a bound from its stripe's completion, whatever traffic goes into
the stripe, where release 1.0 held it for as long as reads of the stripe came
in every cycle. The same ECO places 59 clusters of spare cells for later
metal-only fixes. `make signoff` in a clean clone of b8b8787, with an empty
HOME, rebuilt release 1.0 to GDS, passed its own checks and gave SIGNOFF PASS
with the record check, then ran the ECO, passed every own check on the ECO
layout and gave SIGNOFF PASS for `signoff/cre_eco1.toml`. `make final` found
the 1.1 views built and checked, and `signoff run signoff/cre_eco1.toml
--release` passed with nothing open (run 18 in [runs/](runs/README.rst)). The
figures below are from that run. Release 1.0 (0a558ee, tag `v1.0`, run 16)
still builds from this tree to the same layout, byte for byte. The sign-off
command's main figures of both are in [runs/signoff.csv](runs/signoff.csv).
[doc/release.rst](doc/release.rst) gives each release's contents, runs and
known limitations.

| target | specification | release 1.1 (run 18) | release 1.0 (run 16) |
|---|---|---|---|
| `clk_core` at SS 0.63 V 100 C, setup | 800 MHz, 35 ps uncertainty, 5% OCV | +128.9 ps slack, TNS 0 (routed, extracted) | +128.8 ps |
| same, after global placement | WNS no worse than -60 ps | the 1.0 placement, which the ECO keeps | +123.8 ps, TNS 0 (run 14b) |
| hold at SS, TT and FF, both modes | 8 ps uncertainty | +7.1 ps worst (FF) | +7.0 ps |
| shift mode, both clocks | 100 MHz | +1,016 ps setup, +7.1 ps hold | +1,016 ps, +7.0 ps |
| `clk_ring` | 100 MHz, asynchronous | met (in the slack above) | met |
| port budgets | mesh 560 ps, channel 500 ps, ring 4 ns | `sdc` and `slack` pass; port skew 11.2 ps; the Liberty view leaves every neighbour its budget (own check) | the same |
| request latency, west to east pins | at most 6 cycles | 6 (bench, every request not parked) | 6 |
| throughput | 2 requests a cycle | 2.000 (bench, 12,000-cycle window) | 2.000 |
| copy rate at PACE 16 | at most 12.8 GB/s, paced | 12.800 GB/s (bench, with lane writes in open windows) | 12.800 GB/s |
| stream free under reads of the stripe in every cycle | within the specification's bound (T + 26) | next stripe's first read 54 cycles after T (bench `free_cycles`, goal at most 73) | never while the reads last |
| memories | twelve 256x64, no 256x256 | 12 `fakeram_256x64`; no `fakeram7_256x256` in the netlists or the GDS (own check) | the same |
| placed cells | about 48,000 | 49,091, of them 531 spare cells (1.08%); synthesis 39,620; the size ceiling is 96,000 | 48,626; synthesis 39,905 |
| hold queue depth | 16 to 48 entries, nearest 48,000 cells | 22 entries a lane | the same |
| ECO changes | placement of every released cell kept | 648 cells added, 183 removed, 0 moved, 0 resized, 690 nets rerouted (frozen check and goals) | -- |
| outline | rectangle, west-east 1.3 x north-south, 29,100 to 30,300 um2 | 196.56 x 151.20 um (1.300), 29,720 um2 | the same |
| utilization | 52% | 51.6% sized from synthesis; 58% routed | 51.7%; 58% |
| SLVT share | at most 32% of cells | 0.1% (65 cells) | 0.1% (60 cells) |
| signal layers | M1 to M7 | M2 to M7 (M1 for pin access only) | the same |
| static IR drop, each rail | within 3%, macros at 3 mW | 0.88% (6.13 mV) on VSS, 0.71% on VDD, an estimate | the same |
| DRC, LVS, router | no error beyond a stock block's | 0 router violations; DRC only in the classes stock blocks break; LVS traced to every cell pin | the same |
| clock tree (own check) | skew under 10% and insertion under 25% of the period | 55 ps skew and 239 ps insertion at SS, derates included | the same |
| resets | each reset alone and together, outputs only at clock edges | bench `resets` and `ring_resets`; four-state reset check of the final netlist | the same |
| coverage | 90% lines and branches | 100% lines, 99.0% branches | 100%, 99.0% |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20; 27 of 30, 19 of 20 with `--seed 2` (working tree of 06bb798, see run 17) | 28 of 30, 20 of 20 (27 of 30, 19 of 20 with `--seed 2`) |
| power, workload at TT | none stated | 76.4 mW, 63.5 mW of it in the macros, an estimate | 76.4 mW |

## Status

Closed: the 900 MHz grade is signed off at 0392b7f (tag `v1.1-900`, run 21): SIGNOFF PASS for
`signoff/cre_900.toml`, also with the release bars, every own check of the
grade passed, and `signoff/pending` is empty. Its hand-off views are built by
`make grade` and checked by `make grade-checks`. Release 1.1 (b8b8787) stays
signed off, and the same run gave SIGNOFF PASS again for releases 1.0 and 1.1
from this tree. CI (`.ci/run`) passed on 337f628 in 797 s with an
empty HOME, with the grade's bench, coverage and mutants, its model vectors,
placement, equivalence, early sign-off and floorplan check. The commit after
it changes only this sentence.

Open or resting on estimates:

- The macro has only a typical timing view and no power model, so paths that
  touch it, and the power and IR figures, are estimates. The block's port arcs
  do not touch a macro.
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
- The grade has none of release 1.1's spare cells, and its figures of power
  and IR drop take each macro at 3.375 mW, the same energy an access as at
  800 MHz.

## Building

The flow needs the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD (pictures), KLayout (the GDS merge), Verilator, Yosys, Python 3 and
the ASAP7 kit of the installed flow scripts. `make kit` builds the run-time
view of the kit without the withdrawn macro.

| command | what it does |
|---|---|
| `.ci/run` | the test command: bench, mutants and lock checks of both releases and the grade, coverage of release 1.0 and the grade, synthesis, placement, equivalence, early sign-off and floorplan check of release 1.0 and the grade |
| `make signoff` | everything from a clean tree: release 1.0 to GDS with its own checks and sign-off, then the ECO, then the 900 MHz grade, each with its own checks and sign-off |
| `make grade`, `make grade-checks` | the 900 MHz grade from its synthesis to its hand-off views, and its own checks |
| `make grade-bench`, `make grade-paths`, `make grade-picture` | the grade's testbench at 1.111 ns, its worst placed paths of every group, and the layout picture above |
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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, repair, functional ECO and view scripts; the grade's reset branches and release 1.1's pin list |
| `scripts/` | kit view, own checks (scan flush, reset, floorplan, layout, views, feed points, withdrawn shape, frozen pins), pin table and list |
| `tools/` | everything that names the tools, their make includes and notes |
| `signoff/` | sign-off configurations of both releases and the 900 MHz grade, the specification's locked limits, open items |
| `eco/` | release 1.1's patches of the RTL, testbench and model, and its design description; in `eco/900`, the grade's bench patches and design description |
| `doc/` | [plan](doc/plan.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [release](doc/release.rst), [design review](doc/design_review.rst), [verification](doc/verification.rst), [model check](doc/model_check.rst) |
| `runs/` | run records, the sign-off figures and the layout picture |
| `tests/` | unit benches, testbench vectors and model cases |
