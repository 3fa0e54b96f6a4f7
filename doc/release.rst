Releases
========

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
- The model checks were not run again on its copy, whose models are release
  1.1's (``make eco-model``). The assertion test was first run on its copy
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
