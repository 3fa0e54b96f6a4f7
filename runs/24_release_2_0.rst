Run 24: release 2.0 from a clean clone
======================================

Release 2.0 is c86ac95, tagged ``v2.0``. In a clean clone of it, with an empty
HOME and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set,
``make signoff THREADS=8`` rebuilt the kit view, release 1.0 to GDS, the ECO
of release 1.1 and the grade, and ran every own check and the sign-off command
on each. ``signoff run signoff/cre_900.toml --release`` then judged the grade's
build with the release bars. The run took 47 minutes.

The final DEFs equal run 23's for the grade (``da886052``), release 1.1's
(``3f17d73b``) and release 1.0's (``a1d57d60``), byte for byte, and the grade's
LEF equals release 1.1's. The record checks of releases 1.0 and 1.1 passed
against their rows of ``runs/signoff.csv``, so the moved spare-cell code and
the new placement hook left both releases as they were.

The own checks of the grade:

::

   equivalence: passed (exit 0)
   SCAN FLUSH PASS
   RESET CHECK PASS
   PASS: 0 of the floorplan and scan checks failed
   PASS: 0 of the layout checks failed
   check_views: every view as integration expects
   PASS no fakeram7_256x256 in 2 netlists or the GDS (198 cell names)
   frozen_pins: flow/pins_release_1_1.txt holds the 906 pins of build/eco1/layout/final/cre.def

The verdicts:

::

   SIGNOFF PASS cre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff run signoff/cre_900.toml --release:
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cre_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's own folder;
it passed in the project (run 23). ``signoff/pending`` is empty. The sign-off
command's figures of the grade: setup slack +99.0 ps at SS, hold slack +8.4 ps
at FF, 85.9 mW on the workload at TT, copy 14.401 GB/s, 2 requests a cycle, a
latency of 6 cycles, 28 of 30 general and 20 of 20 control mutants caught.

CI (``.ci/run``) passed on c86ac95 in a clean clone with an empty HOME and
``THREADS=4`` in 766 s, alongside this run.

Against release 1.1 (run 18):

============================ ===================== =====================
figure                       release 1.1 (run 18)  release 2.0 (run 24)
============================ ===================== =====================
period                       1.250 ns              1.111 ns
setup slack at SS            +128.9 ps             +99.0 ps
hold slack at FF             +7.1 ps               +8.4 ps
placed cells                 49,091                49,017
synthesized utilization      51.6%                 51.6%
SLVT share                   0.1% (65 cells)       0.8% (398 cells)
IR drop, VSS and VDD         0.88%, 0.71%          0.98%, 0.80%
power, workload at TT        76.4 mW               85.9 mW
clock skew, insertion at SS  55 ps, 239 ps         62.4 ps, 256.1 ps
mutants, default draw        28/30, 20/20          28/30, 20/20
mutants, ``--seed 2``        27/30, 19/20          27/30, 19/20
coverage, lines, branches    100%, 99.0%           100%, 99.0%
============================ ===================== =====================

The grade's placed cells, SLVT share, skew and insertion are the layout
check's of the same layout in run 23, and the ``--seed 2`` draws are run 23's.
