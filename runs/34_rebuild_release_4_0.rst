Run 34: every release rebuilt with release 4.0
==============================================

Rebuild
-------

In a clean clone of 4b63661, with a build folder that started empty, an empty
HOME and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set,
``make signoff THREADS=6 LAYOUT_THREADS=6 SIGNOFF_FLAGS=--record`` rebuilt the
kit view, release 1.0 to GDS, the ECO of release 1.1, the grade (release 2.0),
release 2.1, release 3.0 and release 4.0, and ran every own check and the
sign-off command on each, in 170 minutes (18:55 to 21:44 UTC). For its first
20 minutes CI ran beside it at two threads a group, and the sign-off command's
``--release`` run of release 4.0 (six threads) overlapped it for another 20::

   SIGNOFF PASS cre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900_power: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900_narrow: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_1000: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The final DEFs equal the earlier runs' byte for byte (SHA-256 ``a1d57d60``,
``3f17d73b``, ``da886052``, ``ebe9e0b0`` and ``fc7cf1b3`` for releases 1.0 to
3.0), and release 4.0's equals run 33's (``212e9874``). With ``--record`` the
sign-off rows came out as ``runs/signoff.csv`` holds them; the clone's tree
was unchanged after the run. Release 4.0's own checks gave run 33's lines:
equivalence passed, the scan flush and the reset check passed, 531 spare
cells (1.10% of 48,288 placed cells), insertion 233.4 ps, the channel outputs
401.9 of 600 ps in the slow view, the assertion test with every case, and its
LEF equal to release 1.1's. ``make fast-macro-estimate`` read 76.565 mW in all
and 20.697 mW for the twelve macros by the access-weighted estimate.

Release sign-off
----------------

``signoff run signoff/cre_1000.toml --release`` passed in the project's folder
on the layout of run 33 (which run 34 rebuilt byte for byte), with
``signoff/pending`` empty: 30 checks passed, lock 3 of 3 and record 20 of 20
among them, and antenna, rebuilt, levels and faults not applicable.

CI
--

In a second clean clone, of 4b63661, with an empty HOME, ``THREADS=2
.ci/run`` passed in 1,193 s beside the rebuild. Release 4.0's group took
886 s: bench, mutants and coverage 445 s, placement 99 s, equivalence 17 s,
early sign-off 321 s, floorplan check 4 s.

Alone, after the last change to the Makefile's rules (a later commit changed
only its comments), ``.ci/run`` (three threads a
group, the default on 15 cores) passed from a clean clone of 480efbf with an
empty HOME in 963 s. Release 4.0's group took 716 s: bench, mutants and
coverage 363 s, placement 73 s, equivalence 15 s, early sign-off 261 s,
floorplan check 4 s. Nothing left CI for release 4.0's group.
