Releases
========

Releases 1.2, 2.2, 3.1 and 4.1
------------------------------

Releases 1.2, 2.2, 3.1 and 4.1 are releases 1.1, 2.1, 3.0 and 4.0 with the
parking patches (``eco/parking``), and replace them. In the earlier releases
passed parked requests could outlive their copy window: each later request to
their line parked behind them, in migrate mode after a stripe's completion and
in three-way mode after the migration, so the lanes carried 1.05 to 1.67
requests a cycle under steady traffic to a few lines, and after a return to
two-way mode such requests left by the new map (run 45). The patches drain a
lane once a request parks behind a passed entry and end the migration only
once no lane holds a parked request (:doc:`interface`, Route of a request in
migrate mode). Function, cycle counts, ports, pins, pin order, outlines, feed
points and spare-cell mixes are otherwise those of the releases they replace,
and release 4.1's LEF equals release 1.2's byte for byte.

Release 1.2 is laid out anew at 800 MHz (release 1.1 was an ECO of release
1.0's layout), with the grade's layout steps and spare cells and release
1.1's pins from the committed list. Releases 2.2, 3.1 and 4.1 are new layouts
by the steps of the releases they replace. Every layout ran the ECO stage with
a tenth of slew margin, release 2.1's output step took the lane commands too,
and the reset port gates were found through synthesis's inverters (run 45).
The figures come from run 46 (``make signoff`` in a clean clone of 33ec1a6).
Run 48 rebuilt the four layouts byte for byte from a clean clone of 11f6269,
after the review of the drain and the held end (:doc:`design_review`).

================================= ===========================================================
item                              where
================================= ===========================================================
RTL and testbench                 the releases' patched copies with ``eco/parking``, in
                                  ``build/cre_800/src``, ``build/cre_900_power/src``,
                                  ``build/cre_900_narrow/src`` and ``build/cre_1000/src``
release 1.2                       ``make base``, ``signoff/cre_800.toml`` (the 800 MHz
                                  limits), checked by ``make base-checks``
releases 2.2, 3.1 and 4.1         ``make power``, ``make narrow``, ``make fast``, with the
                                  configurations of releases 2.1, 3.0 and 4.0; the
                                  ``[frozen]`` tables of releases 2.2 and 4.1 read release
                                  1.2's final DEF
parked-request runs               ``make parked-bench``
================================= ===========================================================

=============================== ============ ============ ============ ============
figure                          release 1.2  release 2.2  release 3.1  release 4.1
=============================== ============ ============ ============ ============
clk_core                        1.250 ns     1.111 ns     1.111 ns     1.000 ns
setup slack at SS               +155.0 ps    +70.9 ps     +98.4 ps     +59.0 ps
hold slack at FF                +9.3 ps      +6.3 ps      +8.1 ps      +7.8 ps
shift mode setup                +1,012 ps    +907 ps      +815 ps      +782 ps
setup slack after placement     +57.8 ps     +38.2 ps     +124.2 ps    +48.7 ps
power, workload at TT           76.5 mW      68.4 mW      68.3 mW      77.1 mW
IR drop, VSS and VDD            0.88%, 0.71% 0.83%, 0.76% 0.89%, 0.69% 0.92%, 0.84%
placed cells (531 spares)       48,424       48,361       47,760       49,714
cells after synthesis           39,707       38,397       38,397       38,708
synthesized utilization         51.6%        51.2%        51.2%        51.3%
SLVT share                      0.2%         1.4%         2.8%         7.2%
clock skew, insertion at SS     59.1, 256.0  62.4, 263.4  68.9, 276.6  55.3, 233.3
channel output arc (view)       708.9 of 750 588.9 of 667 560.5 of 667 401.5 of 600
mutants, default draw           28/30, 19/20 27/30, 19/20 27/30, 19/20 27/30, 19/20
coverage, lines and branches    100%, 99.0%  100%, 99.0%  100%, 99.0%  100%, 99.0%
bench figures                   6, 2.000,    6, 2.000,    as 2.2       6, 2.000,
                                12.800, 54,  14.401, 54,               16.000, 54,
                                53           53                        53
=============================== ============ ============ ============ ============

Setup slack is lower than in the releases replaced (release 2.1 +127.9 ps,
3.0 +54.9 ps, 4.0 +78.6 ps) and every figure is within its limit. In each
control draw of the mutants one survivor is the drain's end condition of lane
1 inverted, which ends a drain in its first cycle. The twelve bench runs of
the sign-off command do not hold a lane's drain long enough to tell, and the
parked-request runs, which the command cannot take, fail on that change made
in the RTL (``none may park here``; ``request ready low in cycle 3683, 85
cycles after the copy's last transfer``).

Known limitations of releases 1.2 to 4.1 are those of the releases they
replace, and these:

- A lane drains each time the copy passes lines whose parked requests later
  requests meet, and holds its request ready low for up to 2N + 8 cycles with
  N such requests and command ready high.
- The end of a migration waits until every parked request has been released
  from its lane's hold queue, so with a lane's command ready held low it waits
  as long. A released request can still wait in the east stages after the
  end, with its new-map route, and a core reset in that time leaves STATUS at
  migrate mode with stripe 32768.
- The pipeline model has the drain and the held end for one lane only and no
  return to two-way mode. The message model cannot reach either.
- Release 4.1 still runs release 2.1's output step before its own, as release
  4.0 did, and ``PORT_REFERENCE_ON_WIRES`` stays unset.

Release 4.0
-----------

Release 4.0 of Pudu-CRE is the commit tagged ``v4.0``, release 2.1 at 1 GHz
(:doc:`plan`, Release 4.0), for controllers paired with DDR5-8000
(:doc:`integration`, Release 4.0). Its function, cycle counts, RTL, outline,
pins, pin order, M7 supply pins, feed points and spare-cell mix are release
2.1's, and its LEF equals release 1.1's byte for byte. Its constraints,
layout, clock tree and timing views are its own. Its figures come from run 33
(configuration of b940e3a) and run 34, which rebuilt all six configurations
from a clean clone of 4b63661 to the same layouts.

================================= ===========================================================
item                              where
================================= ===========================================================
RTL                               release 2.1's patched copy, made again in
                                  ``build/cre_1000/src``
testbench                         release 2.1's with ``eco/1000/tb_period.patch`` (the
                                  period, and the ring-paced run's watchdog in time)
constraints                       ``constraints/cre_1000_func.sdc``,
                                  ``constraints/cre_1000_shift.sdc``: 1.000 ns, 448 and
                                  400 ps port budgets
clock tree                        release 2.1's step with ``flow/fast/tree.tcl`` (SLVT
                                  buffers and macro gates)
repair steps                      release 2.1's and ``flow/fast/port_paths.tcl`` (channel and
                                  mesh outputs at SLVT, BUFx3 port buffers)
sign-off configuration            ``signoff/cre_1000.toml``, with the locked limits of the
                                  grade, stream free held at 54 and 53 cycles, and a
                                  ``[frozen]`` table on release 1.1's final DEF
views                             ``make fast``, in ``build/cre_1000/layout/final``, checked
                                  by ``make fast-checks``
================================= ===========================================================

Against release 2.1 (run 27, at 1.111 ns):

============================ ===================== =====================
figure                       release 2.1           release 4.0
============================ ===================== =====================
clk_core                     1.111 ns              1.000 ns
power, workload at TT        68.6 mW               76.6 mW (goal 84)
macro power (command)        55.6 mW               61.6 mW
macro power, access-weighted 18.7 mW               20.7 mW
estimate (own)
setup slack at SS            +127.9 ps             +78.6 ps
hold slack, worst            +9.1 ps               +4.7 ps (shift, FF);
                                                   +7.9 ps functional
shift mode setup             +878 ps               +753 ps
setup slack after placement  +139.8 ps             +38.1 ps
placed cells                 48,063 (531 spares)   48,288 (531 spares)
cells after synthesis        38,476                38,756
synthesized utilization      51.2%                 51.3%
SLVT share                   1.2% (558 cells)      6.9% (3,349 cells)
IR drop, VSS and VDD         0.83%, 0.76%          0.91%, 0.86%
clock skew, insertion at SS  59.0 ps, 262.7 ps     58.0 ps, 233.4 ps
channel output arc (view)    607.5 of 667 ps       401.9 of 600 ps
mutants, default draw        27/30, 20/20          27/30, 20/20
coverage, lines and branches 100%, 99.0%           100%, 99.0%
bench figures                6 cycles, 2.000,      6 cycles, 2.000,
                             14.401 GB/s, 54, 53   16.000 GB/s, 54, 53
============================ ===================== =====================

Two of the plan's levers were taken (run 33): the clock tree's buffers and
macro gates at SLVT, which took insertion from 265.6 to 233.4 ps, and the
channel and mesh outputs on their own paths, which took the channel outputs
from 646.2 to 401.9 ps in the view check. No RTL patch was needed.

Known limitations of release 4.0 are release 2.1's, and these:

- Its hold margin is thinner than release 2.1's: +4.7 ps in shift mode from
  ``scan_in[8]`` to its chain's first flop, +7.9 ps in the functional mode.
  The layout tool reads the scan-in path at +10.0 ps (run 33's +8.6 ps was
  another path). Run 35 traced the 5.3 ps: the layout stages read the
  constraints before their wires, so each port delay is referred to a
  register clocked 4.3 ps later at FF than the one sign-off picks, and their
  extraction gives the clock about 1 ps less. Every port path among the 20
  worst reads 4.6 to 8.5 ps optimistic in the layout tool, so its hold repair
  left them at sign-off's thinner figures. ``PORT_REFERENCE_ON_WIRES=1``
  corrects this for a later release; no release sets it, and the released
  layouts keep their sign-off figures.
- Its 3,349 SLVT cells (6.9%) raise leakage by about 0.1 mW at TT against
  release 2.1.
- Its build runs release 2.1's output step, which swaps 18 cells of the valid
  and ready paths to LVT and repairs hold, before its own, which takes the
  same cells on to SLVT. The first is redundant for release 4.0, but dropping
  it would change the signed-off layout.
- The models are release 1.1's. Run 40 ran both on release 2.1's copy and
  showed by reading and a lockstep with release 1.1 that release 2.1's
  changes reach none of their states; no model of its own was written.

Runs behind the figures
~~~~~~~~~~~~~~~~~~~~~~~

========= ============ ============================================================
run       commit       what it showed
========= ============ ============================================================
run 33    b940e3a      the first layout at 1.000 ns (insertion and channel outputs
                       over the own limits), the tree lever, the output-path lever
                       and the hold margin; SIGNOFF PASS, recorded
run 34    4b63661      ``make signoff`` from a clean clone: all six configurations
                       rebuilt, every own check and SIGNOFF PASS
run 35    eb4e8c2      the hold correlation of the layout tool and sign-off on the
                       port paths, and the setting for later releases
run 36    fa29e55      the recovery after a core reset on releases 1.1 and 2.1,
                       and the corrections of the specification it led to
run 37    8582ecb      stream frees at the copier's own signal, ER-5 and four
                       close completions
run 38    fa29e55      ``make signoff`` from a clean clone: all six configurations
                       rebuilt to the same DEFs, every own check, the bench cases
                       and SIGNOFF PASS
run 39    69f284f      request ready taken from the RTL of releases 1.1 and 2.1
                       with probes, and the interface's list replaced
run 40    d9937b7      release 2.1's changes read against the models, both
                       models on its copy, and the lockstep with release 1.1
run 41    d9937b7      request ready checked at the ports on both copies
run 42    d9937b7      the reset and crossing cases with synchronizer samples
                       resolved late at random
run 43    d9937b7      a second core reset and ring resets inside the recovery,
                       and five steps added to the integration notes
run 44    4c8b9be      ``make signoff`` from a clean clone: all six configurations
                       rebuilt to the same DEFs, every own check, the port rule
                       cases and SIGNOFF PASS
========= ============ ============================================================

Release 3.0
-----------

Release 3.0 of Pudu-CRE is commit e541849, tagged ``v3.0``, release 2.1 in
the narrow slot of a derivative die
(:doc:`plan`, Release 3.0), for controllers that sit in narrower columns
(:doc:`integration`, Release 3.0). Its function, cycle counts, RTL,
constraints, ports, pin order, power goal and spare-cell mix are release
2.1's. Its outline (151.20 by 196.56 um), floorplan, pin places, feed points,
clock tree and LEF are its own. Release 2.1 stays the block of the wider slot.
Its figures come from run 30 and from runs 31 and 32, which rebuilt all five
configurations from clean clones of 71be2c2 and 970e76f to the same layouts.

================================= ===========================================================
item                              where
================================= ===========================================================
RTL and testbench                 release 2.1's patched copy, made again in
                                  ``build/cre_900_narrow/src``
constraints, spare cells          release 2.1's
outline, floorplan, pin places    ``flow/narrow/settings.tcl`` and ``flow/narrow/pins.tcl``,
                                  read by ``flow/floorplan.tcl``
clock-tree and repair steps       release 2.1's (``flow/cts_gated.tcl``,
                                  ``flow/port_paths.tcl``)
sign-off configuration            ``signoff/cre_900_narrow.toml``, with the locked limits of
                                  release 2.1 and the area and power goals, its own feed
                                  points and a ``[frozen]`` table on release 2.1's final DEF
                                  (ports and pin order)
views                             ``make narrow``, in ``build/cre_900_narrow/layout/final``,
                                  checked by ``make narrow-checks``
================================= ===========================================================

Against release 2.1 (run 27):

============================ ===================== =====================
figure                       release 2.1           release 3.0
============================ ===================== =====================
die                          196.56 x 151.20 um    151.20 x 196.56 um
power, workload at TT        68.6 mW               68.3 mW
macro power (command)        55.6 mW               55.6 mW
macro power, access-weighted 18.7 mW               18.7 mW
estimate (own)
setup slack at SS            +127.9 ps             +54.9 ps
hold slack at FF             +9.1 ps               +8.8 ps
setup slack after placement  +139.8 ps             +73.6 ps
placed cells                 48,063 (531 spares)   47,409 (531 spares)
cells after synthesis        38,476                38,476
synthesized utilization      51.2%                 51.2%
SLVT share                   1.2% (558 cells)      0.1% (61 cells)
IR drop, VSS and VDD         0.83%, 0.76%          0.90%, 0.69%
feed points, VDD and VSS     126 and 119           126 and 117
clock skew, insertion at SS  59.0 ps, 262.7 ps     72.3 ps, 266.9 ps
channel output arc (view)    607.5 of 667 ps       572.9 of 667 ps
mutants, default draw        27/30, 20/20          27/30, 20/20
coverage, lines and branches 100%, 99.0%           100%, 99.0%
bench figures                6 cycles, 2.000,      the same
                             14.401 GB/s, 54
============================ ===================== =====================

The lower setup slack is not the slot's. Release 2.1's placement started
inside the margin that timing repair keeps, which then swapped 2,473 cells to
a faster threshold on the way to +150 ps. Release 3.0's started 16 ps better
and the repair changed nothing (run 30). The latest clock sinks are the north
row's macro clock pins, 11 ps inside the 278 ps limit.

Known limitations of release 3.0 are release 2.1's, and these:

- Its spare cells stand at its own places, so release 2.1's metal-only fixes
  do not carry over.
- The models are release 1.1's (``make eco-model``); run 40 ran both on
  release 2.1's copy and read release 2.1's changes against them. The assertion test was first run on its copy
  after the tag, in run 32, and passed.

Release 2.1
-----------

Release 2.1 of Pudu-CRE is commit c4445b8, tagged ``v2.1``, the 900 MHz
grade with its macro and register clocks gated (:doc:`plan`, Release 2.1), for the same controllers as release
2.0 and in the same place (:doc:`integration`, Release 2.1). Its function,
cycle counts, constraints, outline, pins, LEF and spare-cell mix are release
2.0's, and it takes the workload's power from 85.9 to 68.6 mW against the goal
of 76 mW. Its figures come from run 27, which rebuilt all four releases from a
clean clone of 9ed8537, the tree whose later commits changed only documents and run records.

================================= ===========================================================
item                              where
================================= ===========================================================
RTL                               release 1.1's with ``eco/900_power/rtl_macro_gates.patch``,
                                  ``rtl_register_gates.patch`` and ``rtl_stream_slots.patch``
testbench                         release 2.0's (``eco/900/*.patch``), unchanged
constraints, pins, spare cells    release 2.0's
clock-tree step                   ``flow/cts_gated.tcl``, gates swapped to LVT in the layout
repair step                       ``flow/port_paths.tcl``, LVT valid and ready output paths
sign-off configuration            ``signoff/cre_900_power.toml``, with the locked limits of
                                  release 2.0 and the power goal, and a ``[frozen]`` table on
                                  release 1.1's final DEF
views                             ``make power``, in ``build/cre_900_power/layout/final``,
                                  checked by ``make power-checks``
================================= ===========================================================

Run 26 (``runs/26_release_2_1.rst``) holds the layouts that led to this one,
and run 27 (``runs/27_rebuild_release_2_1.rst``) the clean rebuild, with
SIGNOFF PASS for releases 1.0, 1.1, 2.0 and 2.1 and every own check passed.
Run 28 (``runs/28_clock_tree_trial.rst``), made after the release on the same
layouts, judges release 2.1's clock tree before routing beside release 2.0's.

Against release 2.0 (runs 23 and 24), from run 27, with power by class from
run 28's table:

============================ ===================== =====================
figure                       release 2.0           release 2.1
============================ ===================== =====================
power, workload at TT        85.9 mW               68.6 mW
macro power (command)        71.3 mW               55.6 mW
  macro access (fixed)       40.5 mW               40.5 mW
  macro pins                 29.2 mW               13.6 mW
  macro leakage              1.5 mW                1.5 mW
registers                    7.5 mW                6.4 mW
clock network                3.6 mW                3.2 mW
combinational                3.5 mW                3.3 mW
macro power, access-weighted 40.5 mW               18.7 mW
estimate (own)
setup slack at SS            +99.0 ps              +127.9 ps
hold slack at FF             +8.4 ps               +9.1 ps
placed cells                 49,017 (531 spares)   48,063 (531 spares)
cells after synthesis        39,776                38,476
synthesized utilization      51.6%                 51.2%
SLVT share                   0.8% (398 cells)      1.2% (558 cells)
IR drop, VSS and VDD         0.98%, 0.80%          0.83%, 0.76%
clock skew, insertion at SS  62.4 ps, 256.1 ps     59.0 ps, 262.7 ps
channel output arc (view)    662.5 of 667 ps       607.5 of 667 ps
mutants, default draw        28/30, 20/20          27/30, 20/20
coverage, lines and branches 100%, 99.0%           100%, 99.0%
bench figures                6 cycles, 2.000,      the same
                             14.401 GB/s, 54
============================ ===================== =====================

Known limitations of release 2.1 are those of release 2.0, except the channel
outputs' narrow view margin, and these:

- The sign-off command charges each macro 3.375 mW whatever its accesses, so
  40.5 mW of its figure cannot follow the gating. The access-weighted estimate
  is the project's own and rests on the same 3.375 mW a macro.
- Outside a migration the lanes still read one table bank a request (design
  review PR-5).
- Further register groups (the copier's stream contexts and slot table, the
  hold queue's release registers) are still clocked in every cycle.
- The third surviving mutant of release 2.1 sets bit 2 of the slot table's
  reset value. The value is never read before its slot is written, so no test
  can catch it (:doc:`verification`, Release 2.1).
- Releases 1.0 to 2.0 keep the slot table without a reset, so their copier
  heads hold unknown stream numbers after reset until every slot has been used.
  Only the heads' valid flags guard them, and no port shows it.

Release 2.0
-----------

Release 2.0 of Pudu-CRE is commit c86ac95, tagged ``v2.0``, the 900 MHz grade: a new layout of release 1.1's
RTL with ``clk_core`` at 1.111 ns, for controllers paired with DDR5-7200
(:doc:`plan`, 900 MHz grade). It keeps release 1.1's outline, pins, pin
order, supply pins and LEF, so it drops into the same place in the controller
(:doc:`integration`, The 900 MHz grade). Release 1.1 stays the 800 MHz
release.

Release 2.0 has no RTL change. Timing repair's threshold-voltage swaps by slack
closed it, and the flow adds two placement steps: the reset gates of the valid
and ready outputs get buffers of their own, and release 1.1's spare cells are
placed once the logic is legal, before the clock tree.

================================= ===========================================================
item                              where
================================= ===========================================================
RTL                               release 1.1's (``eco/*.patch`` on ``rtl/``)
testbench and model changes       ``eco/900/tb_copy_rate.patch``,
                                  ``eco/900/tb_eight_streams.patch``,
                                  ``eco/900/tb_write_block.patch``,
                                  ``eco/900/tb_written_rows.patch``, applied by
                                  ``make grade-src`` to a copy in ``build/cre_900/src``
constraints                       ``constraints/cre_900_func.sdc``,
                                  ``constraints/cre_900_shift.sdc``
pins                              ``flow/pins_release_1_1.txt``, release 1.1's
extra placement steps             ``flow/reset_gates.tcl``, ``flow/place_spares.tcl`` (with
                                  ``flow/spares.tcl``)
sign-off configuration            ``signoff/cre_900.toml``, with the grade's locked limits
                                  and a ``[frozen]`` table on release 1.1's final DEF
views                             ``make grade``: the same views as release 1.0, in
                                  ``build/cre_900/layout/final``, checked by
                                  ``make grade-checks``
================================= ===========================================================

Runs behind the figures
~~~~~~~~~~~~~~~~~~~~~~~

========= ============ ============================================================
run       commit       what it showed
========= ============ ============================================================
run 19    8763e3a,     the first layout at 1.111 ns, a view budget missed by the
          1cf6dde      reset gating, and its fix; SIGNOFF PASS without spares
run 20    066e090,     the bench patch for a control mutant; SIGNOFF PASS
          25e59bf
run 21    0392b7f      ``make signoff`` from a clean clone, before the spares
run 22    2f4aa1d      the trial's ten worst placed endpoints of every group and
                       the paths the plan named
run 23    2f4aa1d,     spare cells in the grade, the second mutant draw and its
          6ed6f03      bench step; SIGNOFF PASS with ``--record``
run 24    c86ac95      ``make signoff`` from a clean clone of the tag with an empty
                       HOME, and ``--release``: SIGNOFF PASS for all three
                       configurations, every own check passed
========= ============ ============================================================

Against release 1.1 (run 18), from runs 23 and 24:

============================ ===================== =====================
figure                       release 1.1 (800 MHz) release 2.0 (900 MHz)
============================ ===================== =====================
period                       1.250 ns              1.111 ns
setup slack at SS            +128.9 ps             +99.0 ps
hold slack at FF             +7.1 ps               +8.4 ps
placed cells                 49,091 (531 spares)   49,017 (531 spares)
synthesized utilization      51.6%                 51.6%
SLVT share                   0.1% (65 cells)       0.8% (398 cells)
IR drop, VSS and VDD         0.88%, 0.71%          0.98%, 0.80%
power, workload at TT        76.4 mW               85.9 mW
clock skew, insertion at SS  55 ps, 239 ps         62.4 ps, 256.1 ps
mutants, default draw        28/30, 20/20          28/30, 20/20
mutants, ``--seed 2``        27/30, 19/20          27/30, 19/20
coverage, lines and branches 100%, 99.0%           100%, 99.0%
copy rate at PACE 16         12.800 GB/s           14.401 GB/s
============================ ===================== =====================

Known limitations of release 2.0 are those of release 1.1, and these:

- The power and IR figures take each macro at 3.375 mW, the same energy an
  access as at 800 MHz, since the macro has no power model.
- The channel outputs use 662.5 ps of their 667 ps view budget at the slow
  corner (``chan_l1_hdr[33]``), so the controller has 4.5 ps less margin there
  than the budget states.
- The grade's spare cells stand on the same grid as release 1.1's, but their
  places are the grade's own, so a metal-only fix written for release 1.1 does
  not apply to release 2.0 as it stands.

Release 1.1
-----------

Release 1.1 of Pudu-CRE is release 1.0 with one functional change, made as an
ECO on the routed layout of release 1.0: a copier stream is freed within a
bound from its stripe's completion, whatever traffic the mesh stop sends into
the stripe (:doc:`interface`, Copier). In release 1.0 steady reads of a
just-completed stripe held its stream for as long as they lasted. The same ECO
adds 59 clusters of spare cells for later metal-only fixes (:doc:`plan`,
Functional ECO).

================================= ===========================================================
item                              where
================================= ===========================================================
RTL, testbench and model changes  ``eco/rtl_stream_free.patch``, ``eco/tb_stream_free.patch``,
                                  ``eco/unit_stream_free.patch``,
                                  ``eco/model_stream_free.patch``, applied by ``make eco`` to
                                  a copy in ``build/eco1/src``
ECO stage                         ``flow/functional_eco.tcl`` on release 1.0's routed database
sign-off configuration            ``signoff/cre_eco1.toml``, with the locked limits, a
                                  ``[frozen]`` table and its own goals
views                             ``make final``: the same views as release 1.0, in
                                  ``build/eco1/layout/final``
================================= ===========================================================

For integration nothing changes at the ports, pins, outline, LEF, clocks,
resets, power feed or register ring. The timing views, the SPEF, the netlist
and the GDS are rebuilt and must be taken again (:doc:`integration`, Changes in
release 1.1). Release 1.0 stays buildable: ``make views`` rebuilds its layout
and views, and ``make signoff`` signs off both releases.

Release 1.1 is commit b8b8787, tagged ``v1.1``. In a clean clone of it with an
empty HOME, ``make signoff`` gave SIGNOFF PASS for release 1.0 (record check
included) and for the ECO configuration, every own check passed on both
layouts, ``make final`` found the 1.1 views built and checked, and ``signoff
run signoff/cre_eco1.toml --release`` passed with nothing open (run 18). The
ECO added 648 cells (113 of the new cones, 4 repair buffers, 531 spare cells),
removed 183, moved and resized none, and rerouted 690 nets. Setup slack at SS
is +128.9 ps and hold slack at FF +7.1 ps. The stream-free case gives 54 cycles
from the completing transfer to the next stripe's first read while the stripe
is read in every cycle.

Known limitations of release 1.1 are those of release 1.0 below, except the
stream free, and these:

- The stream-free bound is judged at the ports, where a free up to about 25
  cycles late would pass. Four stripes completing close together are out of
  reach of the bench. A command ready low before the completing transfer
  (design review ER-5) rests on the specification's condition alone.
- The pipeline model cannot reach a held L1, the case that the 1.1 rule rests
  on. The bench covers it.

Release 1.0
-----------

Release 1.0 of Pudu-CRE is the block ``cre`` at commit 0a558ee, tagged
``v1.0``: the channel rebalance engine of one memory controller, flat on ASAP7
at 800 MHz, with twelve ``fakeram_256x64`` macros in place of the withdrawn
256x256 shape. It is signed off by the sign-off command and handed to
controller integration with the views and notes below.

Contents
~~~~~~~~

================================= ===========================================================
item                              where
================================= ===========================================================
RTL                               ``rtl/``, files in the order of ``design.json``
testbench and reference model     ``tb/``, ``model/``, ``tests/``
constraints, both modes           ``constraints/cre_func.sdc``, ``constraints/cre_shift.sdc``
flow                              ``flow/``, ``tools/``, ``Makefile``
sign-off configuration            ``signoff/``
specification and plan            :doc:`interface`, :doc:`plan`
integration notes, pin table      :doc:`integration`
views                             ``make views``: GDS, LEF, Liberty at SS and FF, netlist,
                                  SPEF and the SDC of each mode, in
                                  ``build/cre/layout/final``
================================= ===========================================================

The views are rebuilt from the committed sources and are not committed. The
RTL was frozen at 5f1fa67 and changed after the freeze only at 3687203, for
design review SR-3 and SR-4.

Runs behind the figures
~~~~~~~~~~~~~~~~~~~~~~~

========= ============ ============================================================
run       commit       what it showed
========= ============ ============================================================
run 15    3687203      ``make signoff`` with ``--record``: SIGNOFF PASS, every own
                       check passed; the figures of the README and of
                       ``runs/signoff.csv``
run 16    0a558ee      ``make signoff`` from a clean clone with an empty HOME:
                       SIGNOFF PASS with the recorded figures, every own check
                       passed; ``make final`` found every view built; ``signoff
                       run signoff/cre.toml --release``: SIGNOFF PASS
========= ============ ============================================================

The records are in ``runs/``.

Exit criteria
~~~~~~~~~~~~~

Signed off on the new release, with no withdrawn shape. Run 16 ended in SIGNOFF
PASS in both runs of the sign-off command, and the own checks printed:

::

   PASS no fakeram7_256x256 in 2 netlists or the GDS (156 cell names)
   PASS netlist macros: 12 fakeram_256x64, 0 lines naming fakeram7_256x256

Two requests a cycle, redirect latency within 6 cycles and the paced copy rate
while writes land in open windows, each measured in a window under 50,000
cycles. The testbench's workload run of run 16 (33,144 cycles in all) printed:

::

   throughput: 24000 requests in 12000 cycles from cycle 4129
   copy rate: 4000 lines, 12.800 GB/s at PACE 16, 1541 requests parked
   latency: 61138 requests counted from cycle 483 to 33135, worst 6 cycles
   FIGURE latency_cycles 6
   FIGURE requests_per_cycle 2.000
   FIGURE copy_gbps 12.800

A table for each structure with its old shape, new shapes and orientation,
capacity and read latency. It is in :doc:`plan`, section Memories. The
floorplan check of the release layout (run 16) holds the layout to it:

::

   PASS macros: 12 macros, 8 table banks, 4 buffer banks
   PASS table orientation: banks 0 and 2 mirrored (pins east), 1 and 3 not (pins west)
   PASS table rows: copy 0 flush with the north core edge, copy 1 with the south
   PASS buffer block: 2 x 2, west column R0, east column MY, centre 75.60 um against the core's 75.60, 16.49 um to the east core edge

The read latency of one cycle is the testbench's: every request that is not
parked reaches the east pins in exactly 6 cycles, table read included.

Known limitations
~~~~~~~~~~~~~~~~~

- The macro has a typical timing view only and no power model. Paths that
  touch a macro, the power and the IR drop are estimates. The block's port
  arcs in the Liberty views do not touch a macro.
- The kit has no layout for the macro, so the GDS holds it as an empty cell.
  The memory's own layout must replace it at assembly, and the GDS-level checks
  cover the block without it.
- The kit has no LVS deck. The sign-off command traces the GDS to the cells'
  pins and extracts no devices. Its DRC deck reads 64 of the die's 320 windows
  and judges no marker in the 12 rule classes that stock blocks break.
- The Liberty views cover the functional mode. Shift-mode timing at the top
  needs the netlist, the SPEF and ``cre_shift.sdc``.
- After a core reset during a migration, the controller must hold the mesh
  stop's requests, other than the reload, until the resumed migration reaches
  migrate mode (design review SR-6 and RR-2).
- The copier frees a stream only when no lane request whose route is still
  open lies in its stripe. Traffic into a just-completed stripe in every cycle
  delays the free for as long as it lasts. Release 1.1 removes this.
- The mutant survivors and their analysis are in :doc:`verification`.

Figures of releases 1.1 to 3.0
------------------------------

Release 3.0's figures come from run 30 (b12e6a9), repeated byte for byte by
runs 31 and 32, clean rebuilds of 71be2c2 and 970e76f with SIGNOFF PASS for
every release; the commits since 970e76f added the congestion maps, records,
documents and release 2.1's DEF as a prerequisite of ``make narrow-checks``,
and changed no input of a layout or of the sign-off runs. Release 2.1's
figures come from run 27, a clean rebuild of 9ed8537, repeated byte for byte
by runs 29, 31 and 32. Release 2.0 is commit c86ac95, tag ``v2.0``, with
figures from runs 23 and 24. Release 1.1 is tag ``v1.1`` (b8b8787), with
figures from run 18. Release 1.0 (0a558ee, tag ``v1.0``, run 16) still builds
from this tree to the same layout, byte for byte; its figures are in
doc/release.rst and runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - target
     - 900 MHz specification
     - release 3.0 (runs 30 to 32)
     - release 2.1 (run 27)
     - release 2.0 (runs 23, 24)
     - 800 MHz specification
     - release 1.1 (run 18)
   * - ``clk_core`` at SS 0.63 V 100 C, setup
     - 900 MHz (1.111 ns), 35 ps uncertainty, 5% OCV
     - +54.9 ps, TNS 0
     - +127.9 ps, TNS 0 (routed, extracted)
     - +99.0 ps, TNS 0
     - 800 MHz, the same
     - +128.9 ps, TNS 0
   * - same, after global placement
     - WNS no worse than -55 ps
     - +73.6 ps (the flow's, run 30)
     - +139.8 ps (the flow's, run 27)
     - +91.9 ps (run 23)
     - WNS no worse than -60 ps
     - +123.8 ps (run 14b)
   * - hold at SS, TT and FF, both modes
     - 8 ps uncertainty
     - +8.8 ps (FF)
     - +9.1 ps worst (FF)
     - +8.4 ps (FF)
     - the same
     - +7.1 ps (FF)
   * - shift mode, both clocks
     - 100 MHz
     - +906 ps, +8.8 ps
     - +878 ps setup, +9.1 ps hold
     - +885 ps, +8.4 ps
     - the same
     - +1,016 ps, +7.1 ps
   * - port budgets
     - mesh 498 ps, channel 444 ps, ring 4 ns
     - the same checks; channel outputs 572.9 of 667 ps
     - ``sdc`` and ``slack`` pass; channel outputs 607.5 of 667 ps in the Liberty view (own check)
     - the same checks; channel outputs 662.5 of 667 ps
     - mesh 560 ps, channel 500 ps, ring 4 ns
     - the same checks pass
   * - request latency, west to east pins
     - at most 6 cycles
     - 6
     - 6 (bench at 1.111 ns)
     - 6
     - the same
     - 6
   * - throughput
     - 2 requests a cycle
     - 2.000
     - 2.000 (bench)
     - 2.000
     - the same
     - 2.000
   * - copy rate at PACE 16
     - 16 bytes a cycle, at most 14.41 GB/s
     - 14.401 GB/s
     - 14.401 GB/s
     - 14.401 GB/s
     - at most 12.8 GB/s
     - 12.800 GB/s
   * - stream free under reads of the stripe
     - within T + 26 (goal at most 73 cycles)
     - 54 cycles
     - 54 cycles
     - 54 cycles
     - the same
     - 54 cycles
   * - power, workload at TT
     - release 2.1: at most 76 mW; release 2.0: none stated
     - 68.3 mW, 55.6 mW in the macros; access-weighted estimate 18.7 mW
     - 68.6 mW, 55.6 mW of it in the macros; access-weighted macro estimate 18.7 mW (own script), all estimates
     - 85.9 mW, 71.3 mW in the macros
     - none stated
     - 76.4 mW, 63.5 mW in the macros
   * - memories
     - twelve 256x64, no 256x256
     - 12, each behind its own gate; no 256x256
     - 12 ``fakeram_256x64``, each behind its own clock gate (own check); no ``fakeram7_256x256`` in the netlists or the GDS (own check)
     - 12, no 256x256
     - the same
     - the same
   * - outline, pins
     - release 1.1's
     - 151.20 x 196.56 um (0.769, the narrow slot); ports and pin order of release 2.1 held by the frozen check
     - 196.56 x 151.20 um; pins and pin order held by the frozen check; LEF equal to 1.1's byte for byte
     - the same
     - rectangle, 1.3 : 1, 29,100 to 30,300 um2
     - 196.56 x 151.20 um (1.300), 29,720 um2
   * - synthesized utilization
     - 52% within one point
     - 51.2%
     - 51.2%
     - 51.6%
     - 52%
     - 51.6%
   * - placed cells
     - about 48,000; ceiling 96,000
     - 47,409, of them 531 spare cells (1.12%); synthesis 38,476
     - 48,063 (own check), of them 531 spare cells (1.10%); synthesis 38,476
     - 49,017; synthesis 39,776
     - the same
     - 49,091; synthesis 39,620
   * - SLVT share
     - at most 32% of cells
     - 0.1% (61 cells)
     - 1.2% (558 cells)
     - 0.8% (398 cells)
     - the same
     - 0.1% (65 cells)
   * - static IR drop, each rail
     - within 3%, macros at 3.375 mW
     - 0.90% on VSS, 0.69% on VDD, an estimate
     - 0.83% on VSS, 0.76% on VDD, an estimate
     - 0.98%, 0.80%
     - within 3%, macros at 3 mW
     - 0.88%, 0.71%
   * - DRC, LVS, router
     - no error beyond a stock block's
     - the same
     - 0 router violations; DRC only in the classes stock blocks break; LVS traced to every cell pin
     - the same
     - the same
     - the same
   * - clock tree (own check)
     - skew under 111 ps, insertion under 278 ps at SS
     - 72.3 ps, 266.9 ps
     - 59.0 ps, 262.7 ps
     - 62.4 ps, 256.1 ps
     - under 125 ps, under 312 ps
     - 55 ps, 239 ps
   * - coverage
     - 90% lines and branches
     - 100%, 99.0%
     - 100% lines, 99.0% branches
     - 100%, 99.0%
     - the same
     - 100%, 99.0%
   * - mutants
     - 26 of 30, 14 of 20 control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - the same
     - 28 of 30, 20 of 20

Release 3.0 at its landing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed: release 3.0 is signed off (e541849, tag ``v3.0``). In run 32 a clean
clone of 970e76f with an empty HOME, on a machine whose build folders started
empty, rebuilt releases 1.0, 1.1, 2.0, 2.1 and 3.0 with ``make signoff`` in
110 minutes, passed every own check of each layout (for release 3.0 those of
release 2.1 with its own outline aspect, the assertion test on its own copy
now included) and gave SIGNOFF PASS for all five configurations. All five
final DEFs came out byte for byte as in runs 27 and 30, as they had in run 31
(71be2c2). ``signoff run signoff/cre_900_narrow.toml --release`` passed on the
same layout in the project's folder (b96fde2), lock, frozen and record checks
included, with ``signoff/pending`` empty. CI (``.ci/run``) passed on d46ec03
from a clean clone in 980 s beside that run, and in 804 s alone on 6dcaf07,
after the last change to the Makefile. The congestion maps of release 3.0's
and release 2.1's placed layouts are under runs/: no overflow in either, and
5.4% less global-route wire in the narrow slot. Run 30 holds release 3.0's
first floorplan, its placed paths beside release 2.1's and its clock-tree
trial. Release 2.1 (c4445b8, tag ``v2.1``) stays the signed-off block of the
wider slot, with the figures of runs 27 to 29, and release 2.0 (c86ac95, tag
``v2.0``) and release 1.1 (b8b8787) stay signed off. The record of each run is
in runs/.

Open items and estimates, as of release 3.0 (release 4.0 adds its own above):

- The macro has only a typical timing view, whose power tables give a flat
  energy at each clock edge and no model of an access, so paths that touch
  it, and the power and IR figures, are estimates. The sign-off command
  charges each macro 3.375 mW whatever its accesses, so its power figure
  keeps 40.5 mW that gating cannot reach; the project's access-weighted
  estimate of the macros is an estimate of its own.
- Release 2.1's macro gates are RVT cells in the RTL, for the benches' models,
  and LVT cells in the layout: with the RVT cell the last macro clock pin
  reached 275.5 of the 278 ps insertion limit (run 26c).
- Releases 1.0 to 2.0 keep the copier's slot table without a reset, so two
  head registers hold unknown values after reset, guarded by their valid
  flags; release 2.1 clears it. One mutant of that reset value survives in
  release 2.1, since no port can show it.
- Further logic power (the copier's stream contexts and slot table, the hold
  queue's release registers, about 1.5 to 2.5 mW by the breakdown) and the
  table reads outside a migration (about 4.8 mW at full traffic, design
  review PR-5) are left for a later release.
- The kit has no layout for ``fakeram_256x64``. The GDS holds the twelve
  macros as empty cells, to be replaced by the memory's own layout at
  assembly, and the GDS-level checks cover the block without them.
- The kit has no LVS deck: the sign-off command traces the GDS to the cells'
  pins and extracts no devices, and its DRC reads 64 of the die's 320
  windows.
- After a core reset during a migration no mode describes memory until the
  resumed migration's fill ends, so the controller must hold the mesh stop's
  requests, other than the reload, until then (design review SR-6 and RR-2),
  and reload stripes k to min(32767, max(k, floor(3k/2) - 1) + 2). Runs 36 and
  43 ran the sequence in simulation on releases 1.1 and 2.1, with a second
  core reset and ring resets inside it, and run 42 ran its crossing cases
  with late synchronizer samples; a completed migration below stripe 32766, a
  late sample at those resets and a write dropped in its crossing at a ring
  reset were not simulated.
- The top-level bench judges the stream free at the ports, where a free up to
  about 25 cycles late would pass. The copier's unit bench judges it at the
  copier's own signal, with four close completions and a command ready low
  before the completing transfer (design review ER-5), in run 37. The
  pipeline model cannot reach a held L1, which the bench covers.
- Mutant survivors and the parts of the protocol that the model check leaves
  out are listed in doc/verification.rst and doc/model_check.rst.
- The block needs the controller's M8 straps at 21.6 um or closer, as the
  integration notes state.
- The spare cells of releases 2.0, 2.1 and 3.0 stand at each layout's own
  places, so an earlier release's metal-only fixes do not carry over.
- Release 3.0 keeps +54.9 ps of setup against release 2.1's +127.9 ps. The
  slot did not cost it: its placement started better, so timing repair,
  which acts only inside its margin, changed no cell, where release 2.1's
  swapped 2,473 cells to a faster threshold (run 30). Its latest clock
  sinks, the north row's macro pins, reach 266.9 ps of the 278 ps limit.
- Release 3.0's RTL is release 2.1's and its models are release 1.1's
  (``make eco-model``); run 40 read release 2.1's changes against the
  models. CI leaves its mutants and coverage to release
  2.1's group, whose sources are the same.
- The congestion maps are OpenROAD's global router's reading of the placed
  DEFs, not the flow's router's, whose reading of release 3.0 (run 30) puts
  its tightest spot elsewhere; the two were not matched gcell by gcell.
