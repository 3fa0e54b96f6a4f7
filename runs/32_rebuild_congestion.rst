Run 32: every release rebuilt with release 3.0's assertion test, and the congestion maps
======================================================================================

Rebuild
-------

In a clean clone of 970e76f, on a machine whose build folders started empty,
with an empty HOME and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` set, ``make signoff THREADS=7 LAYOUT_THREADS=7
SIGNOFF_FLAGS=--record`` rebuilt the kit view, release 1.0 to GDS, the ECO of
release 1.1, the grade, release 2.1 and release 3.0, and ran every own check
and the sign-off command on each, in 110 minutes (14:00 to 15:50 UTC)::

   SIGNOFF PASS cre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900_power: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900_narrow: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

970e76f is the first commit in which ``make narrow-checks`` runs the assertion
test on release 3.0's own copy of the sources (``make narrow-assertions``), as
``make power-checks`` does on release 2.1's. It passed there with every case
of ``tests/cases/wrong_enables.txt``::

   PASS reference: the unmodified copy passes its workload run in both simulators
   PASS lookup_two_banks: an assertion of rtl/cre_table.sv fires in Verilator and in the simulator
   PASS write_three_banks: an assertion of rtl/cre_table.sv fires in Verilator and in the simulator
   PASS table_gate_open: an assertion of rtl/cre_table.sv fires in Verilator and in the simulator
   PASS buffer_gate_open: an assertion of rtl/cre_buffer.sv fires in Verilator and in the simulator

The final DEFs equal runs 27, 30 and 31 byte for byte (SHA-256 ``a1d57d60``,
``3f17d73b``, ``da886052``, ``ebe9e0b0`` for releases 1.0 to 2.1, and
``fc7cf1b3`` for release 3.0), and with ``--record`` the sign-off rows came out
as ``runs/signoff.csv`` holds them, so the figures of runs 27 and 30 stand. The
other own checks of release 3.0 gave run 31's lines: equivalence passed (exit
0), the scan flush passed, the reset check read 0 unknown values at every
output, gate enable and reset flip-flop, insertion 266.9 ps and skew 72.3 ps at
SS, 531 spare cells (1.12% of 47,409 placed cells), and the floorplan check
passed with the aspect 0.769. ``make narrow-macro-estimate`` read 68.286 mW in
all and 18.681 mW for the twelve macros by the access-weighted estimate.

CI
--

In a second clean clone, of d46ec03, with an empty HOME, ``THREADS=2
.ci/run`` passed in 980 s beside the rebuild. Release 3.0's group took 392 s
(bench 40 s, placement 73 s, equivalence 15 s, early sign-off 260 s, floorplan
check 4 s). After the last change to the Makefile (b4d1ecc), ``THREADS=3
.ci/run`` passed alone in 804 s from a clean clone of 6dcaf07.

Release check
-------------

In the project's folder, on b96fde2, release 3.0's layout was rebuilt at seven
threads to the same final DEF (``fc7cf1b3``). The first ``signoff run
signoff/cre_900_narrow.toml --release`` stopped at the frozen check, since that
folder had not yet built release 2.1's final DEF, which the ``[frozen]`` table
names as its start::

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/cre_900_power/layout/final/cre.def

Since b4d1ecc ``make narrow-checks`` builds that DEF first. Here, after
``make power`` had built it (``ebe9e0b0``, as above), the same command
ran again with ``signoff/pending`` empty and passed, 16 minutes from 15:48
UTC::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 144 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cre_900_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

Congestion maps
---------------

The trial of release 3.0 (run 30) read its congestion by hand from the
router's global route on the placed database. ``make narrow-congestion`` and
``make power-congestion`` now draw it for both placed layouts: OpenROAD's
global router on the flow's layers (signals M2 to M7, clocks M4 to M7) and its
routing heat map, written as a table of gcells and as the pictures below, with
``scripts/congestion.py`` summing up the gcells whose centres lie outside the
macros. Over the macros the map shows the macros' own routing blockages, in
red, and these gcells are left out of the figures. A gcell across a macro's
edge counts when its centre lies outside: release 3.0's worst gcell is one,
0.07 um of its 0.57 um width over buffer bank 1. This is a second reading of
the same placed DEFs, by another global router; the router's own reading stays
run 30's. Both ran in the project's folder on d46ec03, first on placements made at four
threads and then on those made at seven, which equal this run's byte for byte;
the figures and pictures came out the same.

============================= ==================== ====================
placed layout                 release 3.0          release 2.1
============================= ==================== ====================
tracks used, all layers       12.76%               13.57%
overflow (H / V / total)      0 / 0 / 0            0 / 0 / 0
global-route wire length      452,649 um           478,485 um
M2, M3, M4 used               26.7%, 24.0%, 10.8%  29.2%, 23.6%, 13.1%
M5, M6, M7 used               7.1%, 3.7%, 1.1%     5.2%, 5.8%, 2.2%
gcells outside the macros     65,229 of 91,160     65,200 of 91,160
their mean usage              29.4%                30.1%
worst gcell                   93.9%, at the west   94.4%, at the south-
                              edge of buffer       west corner of lane
                              bank 1, (98.6,       0's table bank 1,
                              107.7) um            (61.0, 106.6) um
gcells above 80%, 90%, 100%   316, 18, 0           383, 15, 0
============================= ==================== ====================

.. image:: congestion_900_narrow.png
   :alt: routing heat map of release 3.0's placed layout: the band between the table rows green to yellow, the macros red from their own blockages

.. image:: congestion_900_power.png
   :alt: routing heat map of release 2.1's placed layout, for comparison

The narrow layout needs 5.4% less wire. Its hottest gcell lies at the west
edge of the buffer block, beside the west column's macro pins, where the plan
puts the copier; release 2.1's lies in the pin channel of lane 0's table bank
1. Neither map shows a gcell over its capacity. The router's own reading in
run 30 put its tightest spot elsewhere, at (52.4, 61.6) um in the band's south
half, asking 103% of what detailed routing can fill, with no overflow after
rip-up. The two readings were not matched gcell by gcell; both find no
overflow, and release 3.0 less loaded than release 2.1.

Not run in this run: the model checks (their models are release 1.1's, which
``make eco-model`` checks), and the clock-tree trials, which run 30 made on the
same layout.
