Run 21: the 900 MHz grade for hand-off
======================================

The grade is 0392b7f. In a clean clone of it, with an empty HOME, ``make
signoff THREADS=8`` rebuilt the kit view, release 1.0 to GDS, the ECO of
release 1.1 and the grade, and ran the own checks and the sign-off command on
each. ``signoff run signoff/cre_900.toml --release`` then judged the grade's
build with the release bars. The grade's final DEF equals run 19's byte for
byte.

The own checks of the grade:

::

   equivalence: passed (exit 0)
   SCAN FLUSH PASS
   RESET CHECK PASS
   PASS: 0 of the floorplan and scan checks failed
   PASS: 0 of the layout checks failed
   check_views: every view as integration expects
   PASS no fakeram7_256x256 in 2 netlists or the GDS (230 cell names)
   frozen_pins: flow/pins_release_1_1.txt holds the 906 pins of build/eco1/layout/final/cre.def

The verdicts:

::

   SIGNOFF PASS cre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff run signoff/cre_900.toml --release:
   SIGNOFF PASS cre_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's own folder;
it passed in the project (runs 19 and 20). Setup slack at SS is +175.1 ps and
hold slack at FF +7.7 ps, with 28 of 30 general and 20 of 20 control mutants
caught.
