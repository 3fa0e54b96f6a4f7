# Pudu-CRE

Pudu-CRE is the channel rebalance engine of one memory controller in a server
processor. It sits between the mesh stop and the channel arbiter, rewrites the
channel select and channel address of two requests a cycle, and, when a DIMM is
hot-added to a controller's empty third channel, migrates memory from the
two-way interleave to the modulo-3 interleave in the background while traffic
runs. The block `cre` is implemented flat on ASAP7, with twelve 256x64 SRAM
macros in place of the withdrawn 256x256 ones. It is offered as release 1.1
(`clk_core` at 800 MHz), release 2.1 (900 MHz, for DDR5-7200, with gated
macro and register clocks), release 3.0 (release 2.1 on a narrow die of
151.20 by 196.56 um) and release 4.0 (release 2.1 at 1 GHz, for DDR5-8000).
Releases 1.1, 2.1 and 4.0 share one function, pin set, pin order and outline,
and drop into the same place in the controller.

![layout of cre, release 4.0: table rows north and south, write-back buffer block on the east side between them](runs/layout_1000.png)

## Targets and results

The 800 MHz specification against release 1.1 (b8b8787, tag `v1.1`, run 18):

| target | specification | release 1.1 |
|---|---|---|
| `clk_core` setup at SS 0.63 V 100 C, 35 ps uncertainty, 5% OCV | 800 MHz (1.25 ns) | +128.9 ps, TNS 0 |
| hold at SS, TT and FF, both modes, 8 ps uncertainty | 0 or more | +7.1 ps (FF) |
| port budgets | mesh 560 ps, channel 500 ps, ring 4 ns | all pass |
| latency, throughput | at most 6 cycles, 2 requests a cycle | 6, 2.000 |
| copy rate at PACE 16 | at most 12.8 GB/s | 12.800 GB/s |
| power, workload at TT | none stated | 76.4 mW (an estimate) |
| memories, outline | twelve 256x64, no 256x256; 1.3 : 1, 29,100 to 30,300 um2 | 12; 196.56 x 151.20 um, 29,720 um2 |
| synthesized utilization, placed cells | 52% within one point; about 48,000 | 51.6%; 49,091 |
| SLVT share, IR drop | at most 32%; within 3% a rail, macros at 3 mW | 0.1%; 0.88%, 0.71% |
| clock tree (own check) at SS | skew under 125 ps, insertion under 312 ps | 55 ps, 239 ps |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 99.0%; 28 of 30, 20 of 20 |

The grades and the derivative now offered, each against its own
specification (900 MHz for releases 2.1 and 3.0, 1 GHz for release 4.0). Each
column's figures come from the run and commit in its heading; runs 29, 31, 32,
34, 38 and 44 rebuilt the same layouts byte for byte. Setup after global placement is
the flow's own figure, the rest the sign-off command's or the own checks':

| target (900 MHz; 1 GHz) | release 2.1 (run 27, 9ed8537) | release 3.0 (run 30, b12e6a9) | release 4.0 (run 33, b940e3a) |
|---|---|---|---|
| `clk_core` setup at SS | 1.111 ns; 1.000 ns | +127.9 ps | +54.9 ps | +78.6 ps |
| setup after global placement (the flow's) | no worse than -55 ps; none stated | +139.8 ps | +73.6 ps | +38.1 ps |
| hold, both modes, worst (FF) | 0 or more | +9.1 ps | +8.8 ps | +4.7 ps (shift), +7.9 ps (func) |
| shift mode at 100 MHz, setup | 0 or more | +878 ps | +906 ps | +753 ps |
| channel outputs in the slow Liberty view (own) | 667 ps; 600 ps | 607.5 ps | 572.9 ps | 401.9 ps |
| port budgets in the sign-off command | mesh 498, channel 444 ps; 448, 400 ps | pass | pass | pass |
| latency, throughput | 6 cycles, 2 a cycle | 6, 2.000 | 6, 2.000 | 6, 2.000 |
| copy rate at PACE 16 | at most 14.41; 16.0 GB/s | 14.401 | 14.401 | 16.000 |
| stream free, cycles | at most 73; exactly 54 and 53 | 54, 53 | 54, 53 | 54, 53 |
| power, workload at TT (estimate) | at most 76; 84 mW | 68.6 mW | 68.3 mW | 76.6 mW |
| IR drop, VSS and VDD | within 3% (macros at 3.375; 3.75 mW) | 0.83%, 0.76% | 0.90%, 0.69% | 0.91%, 0.86% |
| outline and pins | release 1.1's (3.0: the narrow slot) | release 1.1's; LEF equal | 151.20 x 196.56 um, release 2.1's pin order | release 1.1's; LEF equal |
| synthesized utilization | 52% within one point | 51.2% | 51.2% | 51.3% |
| placed cells (own) | about 48,000 | 48,063 | 47,409 | 48,288 |
| SLVT share | at most 32% | 1.2% | 0.1% | 6.9% |
| clock tree at SS (own) | skew 111, insertion 278 ps; 100, 250 ps | 59.0, 262.7 ps | 72.3, 266.9 ps | 58.0, 233.4 ps |
| memories | twelve 256x64, each behind its own gate | 12 | 12 | 12 |
| DRC, LVS, router | no error beyond a stock block's | pass | pass | pass |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%, 99.0%; 27 of 30, 20 of 20 | the same | the same |

Release 2.0's figures, release 1.0's and the full table of every release are
in [doc/release.rst](doc/release.rst) and [runs/signoff.csv](runs/signoff.csv).

## Status

Closed:

- Release 4.0 is signed off (tag `v4.0`): SIGNOFF PASS on
  `signoff/cre_1000.toml` with its own checks (run 33, configuration of
  b940e3a, figures above), and `--release` PASS with `signoff/pending` empty.
  The plan's first two levers closed it: the tree's buffers and macro gates at
  SLVT (insertion 265.6 to 233.4 ps) and the channel and mesh outputs on their
  own paths (channel outputs 646.2 to 401.9 ps in the view check); no RTL
  patch was needed.
- In run 34 a clean clone of 4b63661 with an empty HOME rebuilt all six
  configurations with `make signoff` in 170 minutes, gave SIGNOFF PASS and
  every own check for each, and came to the same final DEFs byte for byte
  (release 4.0 `212e9874`; releases 1.0 to 3.0 as in runs 27 to 32). The
  commits after 4b63661 changed records, documents and the placed-path report,
  and no input of a layout or of a sign-off run.
- Release 3.0 (e541849, tag `v3.0`, runs 30 to 32), release 2.1 (c4445b8,
  tag `v2.1`, runs 27 and 29), release 2.0 (c86ac95, tag `v2.0`) and release
  1.1 (b8b8787) stay signed off, their figures unchanged in run 34.
- The recovery after a core reset in a migration (run 36, twelve cases) and
  the stream frees at the copier's own signal, four close completions and
  design review ER-5 among them (run 37), passed on releases 1.1 and 2.1 at
  1.25 and 1.000 ns; no run failed on released RTL. Run 36 and a reader's
  review of it corrected the specification and the integration notes: the
  age of STATUS at a reset, the reload range and its cost, k in fill mode,
  and release in migrate or three-way mode. Both join CI and `make signoff`.
- Release 4.0's hold gap between the layout tool and sign-off is traced (run
  35), with a setting for later releases that leaves every released DEF as
  it is.
- The interface's port rules were read against the bench in runs 39 and 41
  to 43, on releases 1.1 and 2.1 at 1.25 and 1.000 ns, and no check failed on
  released RTL; the only failures were release 1.1's own bench at 1.000 ns, a
  period it was not written for (its copy-rate bound and its `ring_resets`
  watchdog). Request ready is now stated cause by cause from the RTL
  (run 39) and checked at the ports by fifteen cases written from that text
  (run 41). The reset and crossing cases ran with synchronizer models that
  resolve a sample one cycle late by a seeded draw, and every write and reset
  came out as specified (run 42). A second core reset and ring resets inside
  the recovery passed, and the integration notes gained the five steps they
  showed missing (run 43). Release 2.1's changes reach no state of the
  models, and release 2.1 ran in lockstep with release 1.1 with no
  difference (run 40). [doc/verification.rst](doc/verification.rst) lists
  133 port rules with the checks that cover them; seven have no check and two
  are only exercised.
- In run 44 a clean clone of 4c8b9be with an empty HOME rebuilt all six
  configurations with `make signoff` in 138 minutes, gave SIGNOFF PASS and
  every own check for each, the bench cases, the request ready cases, the
  late-sample runs and the lockstep included (388 runs), and came to the same
  final DEFs byte for byte as runs 34 and 38 (release 4.0 `212e9874`). After
  4c8b9be the recovery's reset cases moved into `tb/run_recovery.sh`, which
  then passed 100 of 100 runs on both copies (3498ada); the other commits
  after it changed records and documents only.
- CI (`.ci/run`, nine groups at two threads each, the bench cases and the
  late-sample runs one copy a group) passed alone from a clean clone of
  fd67c54 in 958 s; the longest group, release 4.0's, took 956 s, the bench
  cases 699 and 773 s and the late-sample runs 785 and 835 s (b5f1723 took
  1,033 s).

The record of each run is in [runs/](runs/README.rst).

Open or resting on estimates (the full list is in
[doc/release.rst](doc/release.rst)):

- The macro has only a typical timing view with a flat energy a clock edge, so
  paths that touch it, power and IR drop are estimates; the sign-off command
  charges every macro in every cycle (45.0 of release 4.0's 76.6 mW).
- The kit has no layout for the macro and no LVS deck; the GDS holds the
  macros as empty cells, and the DRC reads 64 of the die's 320 windows.
- Release 4.0's hold margin, +4.7 ps in shift mode on `scan_in[8]`, is
  thinner than release 2.1's +9.1 ps. The layout tool reads that path at
  +10.0 ps, because its stages refer the port delays to a register picked
  before the wires are loaded (run 35). `PORT_REFERENCE_ON_WIRES=1` corrects
  this for a later release; the released layouts keep it.
- Release 4.0 runs release 2.1's output step, which swaps 18 cells of the
  valid and ready paths to LVT, before its own, which takes the same cells on
  to SLVT; dropping the first would change the signed-off layout, so it stays.
- The models are release 1.1's. Release 2.1's changes were shown by reading
  and by the lockstep runs, not by a model of its own, to reach none of their
  states (run 40).
- After a core reset during a migration the controller must hold the mesh
  stop's requests and reload stripes k to min(32767, max(k, floor(3k/2) - 1)
  + 2), where k is STATUS's stripe (up to 10,924 stripes), before it resumes. Runs 36 and 43 ran that
  sequence in simulation on releases 1.1 and 2.1 at 1.25 and 1.000 ns, with
  a second core reset and ring resets inside it; a completed migration below
  stripe 32766, a late synchronizer sample at those resets and a write
  dropped in its crossing at a ring reset were not simulated.
- Seven port rules have no check, among them starts 64 cycles apart and
  request ready across a ring reset alone; the reservation of request ready
  and the start's low cycle are checked only as bounds, and the acknowledges
  of the crossing were drawn late only at core resets (runs 41 and 42).
- The congestion maps are OpenROAD's global router's reading of the placed
  DEFs, not the flow's router's.

## Building

The flow needs the sign-off command `signoff`, the tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Yosys,
Python 3 and the ASAP7 kit of the installed flow scripts. Make `build/` a
link to a folder outside the checkout (`ln -s /var/cache/pudu-build build`).

| release | build | checks and sign-off |
|---|---|---|
| 1.1 (`v1.1`) | `make eco`, `make final` | `make eco-checks`, `signoff run signoff/cre_eco1.toml` |
| 2.1 (`v2.1`) | `make power` | `make power-checks`, `signoff run signoff/cre_900_power.toml` |
| 3.0 (`v3.0`) | `make narrow` | `make narrow-checks`, `signoff run signoff/cre_900_narrow.toml` |
| 4.0 (`v4.0`) | `make fast` | `make fast-checks`, `signoff run signoff/cre_1000.toml` |

`make signoff` rebuilds releases 1.0, 1.1, 2.0, 2.1, 3.0 and 4.0 from a clean
tree and runs every own check and the sign-off command on each. The test
command is `.ci/run`. Every command, the folders and CI are described in
[doc/build.rst](doc/build.rst).
