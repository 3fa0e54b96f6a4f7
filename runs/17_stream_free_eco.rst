Run 17: the stream-free ECO on the 1.0 layout
=============================================

Release 1.0 freed a copier stream only when no lane request whose route was
still open lay in its stripe, so reads of a just-completed stripe in every
cycle held its stream for as long as they lasted. Release 1.1 drops that
condition (``eco/rtl_stream_free.patch``) and makes the change as a functional
ECO on the routed database of release 1.0. This record covers the runs on the
working tree from 0359bc1 to f860b0e that decided the ECO. The release run from
a clean clone is run 18.

The test first
--------------

The bench patch (``eco/tb_stream_free.patch``) was written from the
specification and the proposed rule, by an engineer who did not write the RTL
patch, and run first on the 1.0 RTL, where it fails:

::

   ERROR cycle 13537: stripe 24 sent no read by cycle 13537, 11 reads of other stripes after its latest start at cycle 13495; stripe 16 completed at cycle 13182
   ERROR cycle 20166: stripe 24 did not start in the 2400 cycles in which stripe 16 was read from its completion
   ERROR cycle 26102: stripe 25 did not start in the 2400 cycles in which stripe 17 was read from its completion
   ERROR cycle 30238: stripe 26 did not start in the 600 cycles in which stripe 18 was read from its completion

On the patched RTL every run passes, and ``eight_streams`` prints
``FIGURE free_cycles 54`` and ``FIGURE free_low_cycles 53``. The proposed rule
was read by a reviewer before the RTL patch was written (design review ER-1 to
ER-8), and the pipeline model was changed to it and run (:doc:`../doc/model_check`).

Layout runs
-----------

The ECO stage reads release 1.0's ``5_eco`` database, whose rebuild with the
floorplan script's unused settings removed was byte for byte the same (the
placement stage and all after it were not rerun, and ``signoff run
signoff/cre.toml`` then passed its record check, 18 of 18). It takes under a
minute with the views.

a. The first ECO ran timing repair on the whole block after placing the new
   cells. Timing was already met (setup +110.9 ps, hold +9.3 ps on global
   routing), yet the repair padded 1,474 endpoints that met hold narrowly and
   inserted 1,338 hold buffers across the block. Repair now runs only on a
   miss, and only on new cells, with every released cell held. The ECO then
   added 4 buffers in design-rule repair and no hold buffer: three on the tie
   nets of two spare clusters that legalization spread over a full region, and
   one on a released net that a new cone loads.
b. Spare clusters stood only on grid points that fell on a row. With 52
   clusters the floorplan check found a row site 39.8 um from the nearest
   cluster, beyond 1.5 times the 21.6 um pitch. A grid point in a macro's halo
   now moves to the nearest row in its grid square. At 21.6 by 18.9 um that
   gave 67 clusters (1.23% of the placed cells, over the 1.2% bound); at
   21.6 by 21.6 um, 59 clusters (1.08%) with every row site within 31.4 um.
   The copier's cluster, legalized in a full region, ended 12 um from the row
   nearest to the copier's centre, so the check allows 15 um.
c. The sign-off command's frozen check failed on the 183 gates that the sweep
   removed (``fail placement: 183 changes: _50496_ (removed) ...``). They are
   now listed under ``except``, written by ``scripts/frozen_except.py`` from
   the ECO's change report, which ``make eco-checks`` compares with the
   committed list.
d. CI found two faults of the configuration: the design check allows at most
   twelve bench runs (``fail bench/runs: 13 runs (at most 12)``), and the
   ECO's bench read the 1.0 bench's parts, since the bench includes them as
   ``tb/...`` and the project's root was on the include path before the patched
   copy. The stream-free cases now follow ``eight_streams`` in one run, and the
   patched copy comes first on the include path.

The ECO's changes, from its change report and the sign-off command:

=================== ========= ==========================================================
figure              value     basis
=================== ========= ==========================================================
changed registers   9         ``u_copier.freeing`` and ``u_copier.live[0..7]``, from the
                              register-by-register equivalence run of the two netlists
cells added         648       113 cone cells, 4 repair buffers, 531 spare cells in 59
                              clusters (goal at most 656)
cells removed       183       gates of the old cones that drove nothing
cells moved         0         goal 0
cells resized       0         goal 0
nets rerouted       690       sign-off's count (goal at most 924); the ECO stage rerouted
                              the 462 nets whose pins changed, and the router moved
                              neighbours
router violations   0
=================== ========= ==========================================================

The worst setup path at SS and hold path at FF of the sign-off run are those of
release 1.0, which the ECO does not touch:

::

   Startpoint: u_copier.write_address[0]$_DFFE_PP_ (clocked by clk_core)
   Endpoint: u_copier.write_address_next[30]$_DFF_P_ (clocked by clk_core)
                                           0.1289   slack (MET)
   Startpoint: mesh_req1_hdr[2] (input port clocked by clk_core)
   Endpoint: u_lane1.l0_header[2]$_DFFE_PP_ (clocked by clk_core)
                                           0.0072   slack (MET)

A query of the ECO database on extracted wires gave the worst paths through the
new cells: setup +474.1 ps at SS (``u_copier.mode[0]`` to ``u_copier.live[6]``)
and hold +62.6 ps at FF (``u_lane0.stream_pending[3]`` to ``u_copier.live[3]``).

Sign-off
--------

``signoff run signoff/cre_eco1.toml --record`` on the ECO layout:

::

   PASS  frozen       6 of 6 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  slack        36 of 36 items passed, 230 s
   PASS  bench        16 of 16 items passed, 370 s
   PASS  ir           2 of 2 items passed, 694 s
   PASS  gatesim      24 of 24 items passed, 700 s
   PASS  rtl          6 of 6 items passed, 700 s
   PASS  mutants      2 of 2 items passed, 873 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cre_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check of the ECO layout passed (``make eco-checks``): equivalence of
the final netlist with the patched RTL, the scan flush of the 16 chains, the
four-state reset check, the floorplan and scan check with the spare cells, the
layout, view, feed-point and withdrawn-shape checks and the except list.

=============================== ================ ================
figure                          run 16 (1.0)     run 17 (ECO)
=============================== ================ ================
setup slack (func, SS)          +128.8 ps        +128.9 ps
hold slack (FF)                 +7.0 ps          +7.1 ps
placed cells                    48,626           49,091
IR drop (worst rail)            0.88%            0.88%
power (workload, TT)            76.4 mW          76.4 mW
mutants caught, default draw    28 of 30,        28 of 30,
                                20 of 20         20 of 20
coverage, lines and branches    100%, 99.0%      100%, 99.0%
free_cycles (bench)             no free under    54 (goal at most 73)
                                traffic
=============================== ================ ================

A ``--seed 2`` draw of mutants on the patched RTL left one survivor that
release 1.0's bench had caught (stream 4 taking stream 0's finished flag), and
the bench gained a case for it (:doc:`../doc/verification`); the draw then gave
27 of 30 and 19 of 20, as for release 1.0. The two default-draw survivors of the patched RTL are those of release 1.0 (the hold
queue's pending bit and ``flight[49]``), outside the patched logic, and are
argued in :doc:`../doc/verification`. The IR drop and power rest on the macro's
assumed 3 mW and are estimates, as in release 1.0.
