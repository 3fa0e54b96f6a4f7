Run 31: every release rebuilt with release 3.0
==============================================

In a clean clone of 71be2c2 with an empty HOME and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set, ``make signoff THREADS=7
LAYOUT_THREADS=7 SIGNOFF_FLAGS=--record`` rebuilt the kit view, release 1.0 to
GDS, the ECO of release 1.1, the grade, release 2.1 and release 3.0, and ran
every own check and the sign-off command on each, in 97 minutes::

   SIGNOFF PASS cre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900_power: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900_narrow: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check has no locked copy to read in a clean clone, and ran in the
project's own folder instead, in the release run below. With ``--record`` the
record check writes rows instead of comparing them: release 3.0's rows are new
in ``runs/signoff.csv``, and those of releases 1.0 to 2.1 came out unchanged.

The final DEFs of releases 1.0, 1.1, 2.0 and 2.1 equal run 27's byte for byte
(SHA-256 ``a1d57d60``, ``3f17d73b``, ``da886052``, ``ebe9e0b0``), so the
change to the floorplan script and the checks left them as they were. Release
3.0's final DEF (``fc7cf1b3``) equals run 30's, whose figures therefore stand.
Every own check of ``make narrow-checks`` passed on it::

   equivalence: passed (exit 0), the 12 macros compared at their pins alone
   SCAN FLUSH PASS
   reset_check: 124 ENA and SE pins of 62 clock gates at 400 core edges, 0 unknown after reset
   reset_check: 1693 of 10578 flip-flops with a synchronous reset (469 SDFF, 1224 SDFFE) at 400 core edges, 0 unknown after reset
   PASS insertion clk_core slow: latest arrival 266.9 ps, limit 278 ps
   PASS liberty slow budgets: ... chan_output 572.9 (792.7) of 667 ps, ...
   check_feed_points: VDD 126, VSS 117 points agree
   frozen_pins: flow/pins_release_1_1.txt holds the 906 pins of build/eco1/layout/final/cre.def

``make narrow-macro-estimate`` read 68.286 mW in all, matching the report, and
18.7 mW for the twelve macros by the access-weighted estimate, against the
command's fixed 40.5 mW.

Beside it, in a second clean clone of the same commit, ``THREADS=2 .ci/run``
passed in 1,051 s with its four groups side by side; release 3.0's group took
459 s (bench 49 s, placement 96 s, equivalence 17 s, early sign-off 294 s,
floorplan check 3 s).

In the project's own folder, on a build with the same final DEF,
``signoff run signoff/cre_900_narrow.toml --release`` then ran with the
recorded rows (d4e07dc) and ``signoff/pending`` empty, and passed with the lock
and record checks::

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS cre_900_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run in this run: the assertion test and the model checks (their RTL and
models are release 2.1's unchanged), and the clock-tree trials, which run 30
made on the same layout.
