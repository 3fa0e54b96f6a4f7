Run 46: the offered releases rebuilt with the parking patches
==============================================================

In a clean clone of 33ec1a6, with a build folder that started empty, an empty
HOME and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set,
``make signoff THREADS=8 LAYOUT_THREADS=8 SIGNOFF_FLAGS=--record`` built the
kit view and releases 1.2, 2.2, 3.1 and 4.1 to GDS, ran every own check and
the sign-off command on each, then the parked-request runs, the copier's unit
cases, the recovery cases, the request ready cases, the late-sample runs and
the lockstep, in 175 minutes (18:57 to 21:52 UTC). CI ran beside it
for its first 35 minutes at one thread a group::

   SIGNOFF PASS cre_800: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900_power: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900_narrow: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_1000: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Release 1.2 is a new configuration, so its first run records its row of
``runs/signoff.csv``; the rows of the other three are renewed with their new
layouts.

============ ========== ================== ============== ============
release      final DEF  setup, hold at SS  placed cells   power (TT)
                        and FF
============ ========== ================== ============== ============
1.2          4ce78b90   +155.0, +9.3 ps    48,424         76.5 mW
2.2          c3408848   +70.9, +6.3 ps     48,361         68.4 mW
3.1          2ef0baa1   +98.4, +8.1 ps     47,760         68.3 mW
4.1          d983ab77   +59.0, +7.8 ps     49,714         77.1 mW
============ ========== ================== ============== ============

Against the releases replaced, setup slack fell by 57.0 ps in release 2.2 and
19.6 ps in release 4.1 and rose by 43.5 ps in release 3.1, and every figure stays
within its limit. Release 4.1's hold rose from +4.7 to +7.8 ps. Release 3.1's
clock insertion at SS is 276.6 ps against its 278 ps limit, the thinnest own
margin of the four, and release 4.1's channel input arc in the slow view
593.9 ps against 600 ps. The mutant draws each left release 1.1's and 2.1's
known survivors (:doc:`../doc/verification`, Mutants) and one in the drain,
lane 1's ``~drain_done`` inverted, which the parked-request runs catch
(:doc:`../doc/verification`, Parked requests after the copy window).

The runs after the four sign-offs all passed: the parked-request runs 28 of
28 (14 on each copy, Verilator and the simulator), the copier's unit cases 66
of 66, the recovery cases 100 of 100, the request ready cases 64 of 64 (the
drain monitor and ``random_drain_long`` included), the late-sample runs 150
of 150, and the lockstep 12 runs with no difference. The clone's tree held
only the renewed ``runs/signoff.csv`` afterwards, and the layout pictures that
``make base-picture``, ``power-picture``, ``narrow-picture`` and
``fast-picture`` then made from its layouts.

The release 1.2 trial of run 45 at four threads gave the same setup, hold,
power and cell figures as this run at eight.
