Releases
========

900 MHz grade of release 1.1
----------------------------

The 900 MHz grade is a new layout of release 1.1's RTL with ``clk_core`` at
1.111 ns, for controllers paired with DDR5-7200 (:doc:`plan`, 900 MHz grade).
It keeps release 1.1's outline, pins, pin order, supply pins and LEF, so it
drops into the same place in the controller (:doc:`integration`, The 900 MHz
grade). It has no RTL change: the 800 MHz flow's threshold-voltage swaps by
slack closed it, and one placement step was added, which gives the reset gates
of the valid and ready outputs their own buffers.

================================= ===========================================================
item                              where
================================= ===========================================================
RTL                               release 1.1's (``eco/*.patch`` on ``rtl/``)
testbench and model changes       ``eco/900/tb_copy_rate.patch``,
                                  ``eco/900/tb_eight_streams.patch``,
                                  ``eco/900/tb_write_block.patch``, applied by
                                  ``make grade-src`` to a copy in ``build/cre_900/src``
constraints                       ``constraints/cre_900_func.sdc``,
                                  ``constraints/cre_900_shift.sdc``
pins                              ``flow/pins_release_1_1.txt``, release 1.1's
extra placement step              ``flow/reset_gates.tcl``
sign-off configuration            ``signoff/cre_900.toml``, with the grade's locked limits
                                  and a ``[frozen]`` table on release 1.1's final DEF
views                             ``make grade``: the same views as release 1.0, in
                                  ``build/cre_900/layout/final``
================================= ===========================================================

In run 19 (1cf6dde) the grade's own checks all passed and the sign-off command
gave SIGNOFF PASS, with setup slack +175.1 ps at SS, hold slack +7.7 ps at FF,
2.2% SLVT cells, 0.98% of static drop on VSS and 85.9 mW on the workload at TT
(an estimate, with the macros at 3.375 mW). The bench measured 2.000 requests a
cycle, a latency of 6 cycles and 14.401 GB/s of copy at PACE 16.

Run 20 signed it off again from a clean clone and added the bench patch for a
control mutant that survived run 19 (:doc:`verification`, Mutants of the
grade). The grade is commit 0392b7f, tagged ``v1.1-900``. In a clean clone of it with an empty
HOME, ``make signoff`` rebuilt release 1.0, the ECO of release 1.1 and the
grade, every own check passed on all three layouts, the sign-off command gave
SIGNOFF PASS for each configuration, and ``signoff run signoff/cre_900.toml
--release`` passed with nothing open (run 21). The grade's layout was the same
in runs 19 to 21, byte for byte.

Known limitations of the grade are those of release 1.1, and these:

- The grade has none of release 1.1's spare cells.
- The power and IR figures take each macro at 3.375 mW, the same energy an
  access as at 800 MHz, since the macro has no power model.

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
