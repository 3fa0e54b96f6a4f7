Run 16: release 1.0
===================

Release 1.0 is 0a558ee (tag ``v1.0``). In a clean clone of it, with an empty
HOME, ``make signoff THREADS=6`` rebuilt the kit view, synthesis, every layout
stage and the hand-off views, ``make final`` then found the views up to date,
and ``signoff run signoff/cre.toml --release`` judged the same build with the
release bars. The layout equals run 15's: the sign-off figures are the same to
the last digit, and the record check compared them with ``runs/signoff.csv``.

The own checks of ``make signoff``:

::

   equivalence: passed (exit 0)
   SCAN FLUSH PASS
   RESET CHECK PASS
   PASS: 0 of the floorplan and scan checks failed
   PASS: 0 of the layout checks failed
   check_views: every view as integration expects
   check_feed_points: VDD 126, VSS 119 points agree
   PASS no fakeram7_256x256 in 2 netlists or the GDS (156 cell names)

The verdicts:

::

   make signoff:
   PASS  mutants      2 of 2 items passed, 784 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/cre.toml --release:
   PASS  gatesim      24 of 24 items passed, 623 s
   PASS  drc          3 of 3 items passed, 701 s
   PASS  mutants      2 of 2 items passed, 760 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================ ================ ================ ================
figure                           run 13 (7ccdc6f) run 15 (3687203) run 16 (0a558ee)
================================ ================ ================ ================
setup slack (func, SS)           +172.5 ps        +128.8 ps        +128.8 ps
hold slack (FF)                  +6.0 ps          +7.0 ps          +7.0 ps
placed cells                     48,382           48,626           48,626
die                              29,720 um2       29,720 um2       29,720 um2
IR drop (worst rail)             0.88%            0.88%            0.88%
power (workload, TT)             76.7 mW          76.4 mW          76.4 mW
mutants caught, default draw     28 of 30,        28 of 30,        28 of 30,
                                 18 of 20         18 of 20         20 of 20
coverage, lines and branches     100%, 99.0%      100%, 99.0%      100%, 99.0%
================================ ================ ================ ================

The two survivors of the default draw are the hold queue's pending bit and
``flight[49]``, both argued in doc/verification.rst. The testbench's workload
run printed 2.000 requests a cycle over 12,000 cycles, a worst latency of 6
cycles over 61,138 requests and 12.800 GB/s over 4,000 copied lines. Beside
the release run, on the working tree of 0a558ee, ``make unit`` passed its 13
unit bench runs and ``make model`` passed both models (cre_messages: 3,439,056
states in 72 s; cre_pipeline: 805,436 states in 230 s), as in earlier runs.
