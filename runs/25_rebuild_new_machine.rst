Run 25: every release rebuilt on a new machine
==============================================

On a machine of the same kind, set up afresh with an empty build folder,
``make signoff THREADS=8`` on 10c13d6 (release 2.0's tree plus documents)
rebuilt the kit view, release 1.0 to GDS, the ECO of release 1.1 and the
grade, and ran every own check and the sign-off command on each, in 50
minutes. ``signoff run signoff/cre_900.toml --release`` then passed on the
grade's build.

The final DEFs equal run 24's byte for byte (SHA-256 ``a1d57d60`` for release
1.0, ``3f17d73b`` for release 1.1, ``da886052`` for the grade), so the figures
of runs 16, 18 and 24 stand unchanged.

::

   SIGNOFF PASS cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/cre_900.toml --release:
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cre_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check ran here, in the project's own folder, and passed for all three
configurations. Every own check passed on each layout (equivalence of the
final netlist, scan flush of the 16 chains, four-state reset, floorplan and
scan, layout, views, feed points, withdrawn shape, and for the grade the
frozen pin list). The grade's figures are run 24's: setup +99.0 ps at SS, hold
+8.4 ps at FF, 85.9 mW, copy 14.401 GB/s.

Timing views a corner a session
-------------------------------

With both corners loaded in one session, a block's fast Liberty view can take
the slow corner's clock-to-output and hide hold misses at the top. The flow
writes each corner's view in a session of its own (``flow/final.tcl``, parts
``slow`` and ``fast``), from the mode's constraints without
``set_driving_cell``. The view check holds every clock-to-output arc of the
fast view below the slow view's; in this run the fast view's arcs were at most
0.53 (release 1.0), 0.53 (release 1.1) and 0.52 (grade) of the slow view's:

::

   PASS liberty fast below slow: clock to output at most 0.52 of the slow view's

Clean clone after the make clean-up (02910d3)
---------------------------------------------

The grade's patched copy of the sources and both patched benches then moved
onto one make template each (8c1b531, 02910d3). The copies were unchanged
byte for byte. In a clean clone of 02910d3 with an empty HOME and only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set, ``make signoff
THREADS=8`` took 64 minutes, with CI running beside it. It rebuilt the same
three final DEFs (``a1d57d60``, ``3f17d73b``, ``da886052``), passed every own
check, and gave:

::

   SIGNOFF PASS cre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record checks of all three passed. Beside it, in a second clean clone
with ``THREADS=4``, ``.ci/run`` passed in 1,089 s. Its longest steps were the
three bench-and-mutant runs, at 191 to 229 s each.
