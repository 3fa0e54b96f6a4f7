# Pudu-CRE

Pudu-CRE is the channel rebalance engine of one memory controller in a server
processor. It sits between the mesh stop and the channel arbiter, rewrites the
channel select and channel address of two requests a cycle, and, when a DIMM is
hot-added to a controller's empty third channel, migrates memory from the
two-way interleave to the modulo-3 interleave in the background while traffic
runs. The block `cre` is implemented flat on ASAP7 at 800 MHz, with twelve
256x64 SRAM macros in place of the withdrawn 256x256 ones.

![layout of cre: table rows north and south, write-back buffer block east](runs/layout.png)

## Targets and results

Release 1.0 is commit 0a558ee (tag `v1.0`). `make signoff` in a clean clone of
that commit, with an empty HOME, rebuilt every stage to GDS and the hand-off
views, passed every own check and ended in SIGNOFF PASS, `make final` found
the views built, and `signoff run signoff/cre.toml --release` passed with
nothing open (run 16 in [runs/](runs/README.rst)). The figures below are from
that run, but for the placement row. The RTL was frozen at 5f1fa67 and changed after the freeze only for
design review SR-3 and SR-4 (3687203), as [the plan](doc/plan.rst) lists. The
sign-off command's main figures are recorded in
[runs/signoff.csv](runs/signoff.csv), from run 15 on 3687203, which run 16
reproduced exactly. [doc/release.rst](doc/release.rst) gives the release's
contents, runs and known limitations.

| target | specification | measured |
|---|---|---|
| `clk_core` at SS 0.63 V 100 C, setup | 800 MHz, 35 ps uncertainty, 5% OCV | +128.8 ps slack, TNS 0 (routed, extracted) |
| same, after global placement | WNS no worse than -60 ps | +123.8 ps, TNS 0 (run 14b) |
| hold at SS, TT and FF, both modes | 8 ps uncertainty | +7.0 ps worst (FF) |
| shift mode, both clocks | 100 MHz | +1,016 ps setup, +7.0 ps hold |
| `clk_ring` | 100 MHz, asynchronous | met (in the slack above) |
| port budgets | mesh 560 ps, channel 500 ps, ring 4 ns | `sdc` and `slack` pass; port skew 11.2 ps; the Liberty view leaves every neighbour its budget (own check) |
| request latency, west to east pins | at most 6 cycles | 6 (bench, every request not parked) |
| throughput | 2 requests a cycle | 2.000 (bench, 12,000-cycle window) |
| copy rate at PACE 16 | at most 12.8 GB/s, paced | 12.800 GB/s (bench, with lane writes in open windows) |
| memories | twelve 256x64, no 256x256 | 12 `fakeram_256x64`; no `fakeram7_256x256` in the netlists or the GDS (own check) |
| placed cells | about 48,000 | 48,626 (own check, within a tenth); synthesis 39,905; the size ceiling is 96,000 |
| hold queue depth | 16 to 48 entries, nearest 48,000 cells | 22 entries a lane |
| outline | rectangle, west-east 1.3 x north-south, 29,100 to 30,300 um2 | 196.56 x 151.20 um (1.300), 29,720 um2, fixed in the floorplan |
| utilization | 52% | 51.7% sized from synthesis; 58% routed with taps and repair |
| SLVT share | at most 32% of cells | 0.1% (60 cells) |
| signal layers | M1 to M7 | M2 to M7 (M1 for pin access only) |
| static IR drop, each rail | within 3%, macros at 3 mW | 0.88% (6.13 mV) on VSS, 0.71% on VDD, fed at the controller's 21.6 um strap crossings, an estimate |
| DRC, LVS, router | no error beyond a stock block's | 0 router violations; DRC only in the classes stock blocks break; LVS traced to every cell pin |
| clock tree (own check) | skew under 10% and insertion under 25% of the period | 55 ps skew and 239 ps insertion at SS, derates included |
| resets | each reset alone and together, outputs only at clock edges | bench `resets` and `ring_resets`; four-state reset check of the placed netlist |
| coverage | 90% lines and branches | 100% lines, 99.0% branches |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 (27 of 30, 19 of 20 with `--seed 2`) |
| power, workload at TT | none stated | 76.4 mW, 63.5 mW of it in the macros (their Liberty plus 3 mW each), an estimate |

## Status

Closed: release 1.0 (0a558ee) is signed off, with `signoff/pending` empty, and
its hand-off views are built and checked. CI (`.ci/run`) passed on 0a558ee in
325 s with an empty HOME. After the release, ef969e2 and 01a203c moved the
synthesized-utilization bound from the layout check into the floorplan check
only, without changing it; CI passed on 01a203c in 314 s.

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
- The copier frees a stream only when no lane request whose route is still
  open lies in its stripe, so traffic into a just-completed stripe in every
  cycle would delay the free. This was not seen in the bench.
- Mutant survivors and the parts of the protocol that the model check leaves
  out are listed in [doc/verification.rst](doc/verification.rst) and
  [doc/model_check.rst](doc/model_check.rst).
- The block needs the controller's M8 straps at 21.6 um or closer, as the
  [integration notes](doc/integration.rst) state.

## Building

The flow needs the sign-off command `signoff`, the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD (pictures), KLayout (the GDS merge), Verilator, Yosys, Python 3 and
the ASAP7 kit of the installed flow scripts. `make kit` builds the run-time
view of the kit without the withdrawn macro.

| command | what it does |
|---|---|
| `.ci/run` | the test command: bench, mutants and lock checks, synthesis, placement, equivalence, early sign-off, floorplan check |
| `make signoff` | every stage from a clean tree to GDS, the own checks, then the sign-off command |
| `make final` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC of each mode |
| `make check-views` | the own check of every hand-off view |
| `make bench` | the testbench runs in Verilator and the simulator |
| `make unit` | the unit benches of the lane and the copier side |
| `make model` | the model check of the ordering protocol (outside CI, about 5 minutes) |
| `make runs-picture` | the layout picture above |

`build/` should be a link to a folder outside the checkout, for example
`ln -s /var/cache/pudu-build build`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module a file |
| `tb/` | the self-checking testbench and the macro's simulation model |
| `model/` | the Python reference model and the ordering model check |
| `constraints/` | functional and shift-mode constraints |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts |
| `scripts/` | kit view, own checks (scan flush, reset, floorplan, layout, views, feed points, withdrawn shape), pin table |
| `tools/` | everything that names the tools, their make includes and notes |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | [plan](doc/plan.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [release](doc/release.rst), [design review](doc/design_review.rst), [verification](doc/verification.rst), [model check](doc/model_check.rst) |
| `runs/` | run records, the sign-off figures and the layout picture |
| `tests/` | unit benches, testbench vectors and model cases |
