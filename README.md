# Pudu-CRE

Pudu-CRE is the channel rebalance engine of one memory controller in a server
processor. It sits between the mesh stop and the channel arbiter, rewrites the
channel select and channel address of two requests a cycle, and, when a DIMM is
hot-added to a controller's empty third channel, migrates memory from the
two-way interleave to the modulo-3 interleave in the background while traffic
runs. The block `cre` is implemented flat on ASAP7, with twelve 256x64 SRAM
macros in place of the withdrawn 256x256 ones. It is offered as release 1.2
(`clk_core` at 800 MHz), release 2.2 (900 MHz, for DDR5-7200, with gated
macro and register clocks), release 3.1 (release 2.2 on a narrow die of
151.20 by 196.56 um) and release 4.1 (release 2.2 at 1 GHz, for DDR5-8000).
Releases 1.2, 2.2 and 4.1 share one function, pin set, pin order and outline,
and drop into the same place in the controller. They replace releases 1.1,
2.1, 3.0 and 4.0, whose parked requests could outlive their copy window.

![layout of cre, release 4.1: table rows north and south, write-back buffer block on the east side between them](runs/layout_1000.png)

## Targets and results

Every figure below comes from run 46, `make signoff` in a clean clone of
33ec1a6, and run 48 rebuilt the same four layouts byte for byte from a clean
clone of 11f6269. The 800 MHz specification against release 1.2:

| target | specification | release 1.2 |
|---|---|---|
| `clk_core` setup at SS 0.63 V 100 C, 35 ps uncertainty, 5% OCV | 800 MHz (1.25 ns) | +155.0 ps, TNS 0 |
| hold at SS, TT and FF, both modes, 8 ps uncertainty | 0 or more | +9.3 ps (FF) |
| port budgets | mesh 560 ps, channel 500 ps, ring 4 ns | all pass |
| latency, throughput | at most 6 cycles, 2 requests a cycle | 6, 2.000 |
| throughput after a copy window with parked writes (own runs) | 2 requests a cycle | 2.000, every request in 6 cycles |
| copy rate at PACE 16 | at most 12.8 GB/s | 12.800 GB/s |
| power, workload at TT | none stated | 76.5 mW (an estimate) |
| memories, outline | twelve 256x64, no 256x256; 1.3 : 1, 29,100 to 30,300 um2 | 12; 196.56 x 151.20 um, 29,720 um2 |
| synthesized utilization, placed cells | 52% within one point; about 48,000 | 51.6%; 48,424 |
| SLVT share, IR drop | at most 32%; within 3% a rail, macros at 3 mW | 0.2%; 0.88%, 0.71% |
| clock tree (own check) at SS | skew under 125 ps, insertion under 312 ps | 59.1 ps, 256.0 ps |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 99.0%; 28 of 30, 19 of 20 |

The grades and the derivative, each against its own specification (900 MHz
for releases 2.2 and 3.1, 1 GHz for release 4.1). Setup after global
placement is the flow's own figure, the rest the sign-off command's or the own
checks':

| target (900 MHz; 1 GHz) | specification | release 2.2 | release 3.1 | release 4.1 |
|---|---|---|---|---|
| `clk_core` setup at SS | 1.111 ns; 1.000 ns | +70.9 ps | +98.4 ps | +59.0 ps |
| setup after global placement (the flow's) | no worse than -55 ps; none stated | +38.2 ps | +124.2 ps | +48.7 ps |
| hold, both modes, worst (FF) | 0 or more | +6.3 ps | +8.1 ps | +7.8 ps |
| shift mode at 100 MHz, setup | 0 or more | +907 ps | +815 ps | +782 ps |
| channel outputs in the slow Liberty view (own) | 667 ps; 600 ps | 588.9 ps | 560.5 ps | 401.5 ps |
| port budgets in the sign-off command | mesh 498, channel 444 ps; 448, 400 ps | pass | pass | pass |
| latency, throughput | 6 cycles, 2 a cycle | 6, 2.000 | 6, 2.000 | 6, 2.000 |
| throughput after a copy window (own runs) | 2 a cycle | 2.000 (the 2.2 RTL at 1.000 ns) | the same RTL | 2.000 |
| copy rate at PACE 16 | at most 14.41; 16.0 GB/s | 14.401 | 14.401 | 16.000 |
| stream free, cycles | at most 73; exactly 54 and 53 | 54, 53 | 54, 53 | 54, 53 |
| power, workload at TT (estimate) | at most 76; 84 mW | 68.4 mW | 68.3 mW | 77.1 mW |
| IR drop, VSS and VDD | within 3% (macros at 3.375; 3.75 mW) | 0.83%, 0.76% | 0.89%, 0.69% | 0.92%, 0.84% |
| outline and pins | release 1.1's (3.1: the narrow slot) | release 1.1's | 151.20 x 196.56 um, release 2.2's pin order | release 1.1's; LEF equal to 1.2's |
| synthesized utilization | 52% within one point | 51.2% | 51.2% | 51.3% |
| placed cells (own) | about 48,000 | 48,361 | 47,760 | 49,714 |
| SLVT share | at most 32% | 1.4% | 2.8% | 7.2% |
| clock tree at SS (own) | skew 111, insertion 278 ps; 100, 250 ps | 62.4, 263.4 ps | 68.9, 276.6 ps | 55.3, 233.3 ps |
| memories | twelve 256x64, each behind its own gate | 12 | 12 | 12 |
| DRC, LVS, router | no error beyond a stock block's | pass | pass | pass |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%, 99.0%; 27 of 30, 19 of 20 | 100%, 99.0%; 27 of 30, 19 of 20 | 100%, 99.0%; 27 of 30, 19 of 20 |

The figures of earlier releases are in [doc/release.rst](doc/release.rst)
and [runs/signoff.csv](runs/signoff.csv).

## Status

Closed:

- Releases 1.2, 2.2, 3.1 and 4.1 are signed off: in run 46 a clean clone of
  33ec1a6 with an empty HOME built all four with `make signoff` in
  175 minutes and gave SIGNOFF PASS and every own check for each, with
  the parked-request runs, the copier's unit cases, the recovery, request
  ready and late-sample runs and the lockstep (408 bench-case runs and 12 lockstep runs).
- Parked requests no longer outlive their copy window (run 45). In releases
  1.1 to 4.0 a request that met a passed parked entry of its line parked
  behind it in every mode, so under steady traffic to a few lines the lanes
  carried 1.05 to 1.67 requests a cycle after a stripe's completion and after
  the migration, most requests missed the six cycles, and after a return to
  two-way mode such requests left by the new map. A lane now drains once a
  request parks behind a passed entry, and the migration ends only once no
  lane holds a parked request. Three bench runs written from the interface
  fail on the old RTL and pass on the new, and the interface, plan and
  request ready checks state and hold the drain.
- The drain and the held end were reviewed (doc/design_review.rst, PK-1 to
  PK-11, run 47) by readers with no part in them. No drain failed to end and
  no request was lost or reordered. The faults were in the documents and the
  model, and are corrected: the route counts copier transfers at least two
  cycles before the west transfer, ready rises after a drain once the
  requests taken before it have passed L3, drains come each time the copy
  passes lines whose parked requests later requests meet, a request keeps its
  L1 route across a mode change (so the return to two channels holds the mesh
  stop until neither lane presents a command), and STATUS at migrate mode
  with stripe 32768 after a core reset means every stripe is complete. The pipeline model now
  holds the drain and the held end (`make parked-model` at 9a94bd8, run 48:
  760,228 states, no error).
- Release 1.2 is a layout of its own at 800 MHz. Release 1.1's ECO of release
  1.0's layout, and the builds of releases 1.0 and 2.0, stay in the tree
  outside `make signoff` and CI, and last ran there at c6d016d (run 44).
- The specification's statements that simulation showed false (the copier's
  order across streams, the latency condition after a stall, a recovery that
  loses k) are corrected, and the rules that a testbench needs around STATUS,
  CONTROL near a core reset, a lane's view of C and the release order are
  stated.
- Run 48, `make signoff` in a clean clone of 11f6269 with an empty HOME, gave
  SIGNOFF PASS and every own check for all four releases again, with the
  same final DEFs as run 46 and 408 bench-case runs and 12 lockstep runs
  passing, in 177 minutes.
- CI (`.ci/run`, eight groups) passed from a clean clone of 11f6269 in 2,030 s
  at one thread a group, beside run 48.
- Releases 1.1 (b8b8787), 2.0 (c86ac95, `v2.0`), 2.1 (c4445b8, `v2.1`), 3.0
  (e541849, `v3.0`) and 4.0 (210dd17, `v4.0`) stay signed off at their tags;
  they carry the parked-request fault.

The record of each run is in [runs/](runs/README.rst).

Open or resting on estimates (the full list is in
[doc/release.rst](doc/release.rst)):

- The macro has only a typical timing view with a flat energy a clock edge, so
  paths that touch it, power and IR drop are estimates; the sign-off command
  charges every macro in every cycle.
- The kit has no layout for the macro and no LVS deck; the GDS holds the
  macros as empty cells, and the DRC reads 64 of the die's 320 windows.
- The hold margins of releases 2.2 (+6.3 ps) and 4.1 (+7.8 ps) are thin. The
  layout tool refers port delays to a register picked before the wires are
  loaded (run 35); `PORT_REFERENCE_ON_WIRES=1` would correct this and stays
  unset.
- A lane drains each time the copy passes lines whose parked requests later
  requests meet, with request ready low for up to 2N + 8 cycles. The sign-off
  command's twelve bench runs cannot hold a drain, so its mutant of the
  drain's end survives there and is caught only by the parked-request runs
  (run 46).
- The pipeline model has the drain and the held end of the migration for one
  lane, without the return to two-way mode (run 47); the message model cannot
  reach either.
- After a core reset during a migration the controller must hold the mesh
  stop's requests and reload stripes k to min(32767, max(k, floor(3k/2) - 1)
  + 2), where k is STATUS's stripe, before it resumes; if a ring reset comes
  before k is read, or both resets come together, it reloads from the
  migration's starting RESUME. Runs 36 and 43 ran the first sequence in
  simulation; the second was not simulated.
- Eleven port rules have no check, among them starts 64 cycles apart, request
  ready across a ring reset alone, the copier's order across streams and
  STATUS at stripe 32768 after a core reset; the reservation, the start's low
  cycle, the drain and the route kept across a mode change are checked only
  as bounds. No bench run holds command ready low across the end of a
  migration or resets the core in the held end; run 47 showed both with probe
  runs kept outside the tree.
- The congestion maps are OpenROAD's global router's reading of the placed
  DEFs, not the flow's router's.

## Building

The flow needs the sign-off command `signoff`, the tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Yosys,
Python 3 and the ASAP7 kit of the installed flow scripts. Make `build/` a
link to a folder outside the checkout (`ln -s /var/cache/pudu-build build`).

| release | build | checks and sign-off |
|---|---|---|
| 1.2 | `make base` | `make base-checks`, `signoff run signoff/cre_800.toml` |
| 2.2 | `make power` | `make power-checks`, `signoff run signoff/cre_900_power.toml` |
| 3.1 | `make narrow` | `make narrow-checks`, `signoff run signoff/cre_900_narrow.toml` |
| 4.1 | `make fast` | `make fast-checks`, `signoff run signoff/cre_1000.toml` |

`make signoff` rebuilds the four releases from a clean tree, runs every own
check and the sign-off command on each, and runs the parked-request runs and
the bench cases. The test command is `.ci/run`. Every command, the folders and
CI are described in [doc/build.rst](doc/build.rst).
