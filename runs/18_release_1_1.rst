Run 18: release 1.1
===================

Release 1.1 is b8b8787 (tag ``v1.1``). In a clean clone of it, with an empty
HOME, ``make signoff THREADS=6`` rebuilt the kit view, synthesis and every
layout stage of release 1.0, ran its own checks and the sign-off command, then
applied the patches in ``eco/``, synthesized the patched copy, ran the ECO
stage on release 1.0's routed database, ran the ECO's own checks and the
sign-off command on ``signoff/cre_eco1.toml``. ``make final`` then found the 1.1
views built and checked them, and ``signoff run signoff/cre_eco1.toml
--release`` judged the same build with the release bars. The whole took 45
minutes. Release 1.0's layout came out byte for byte as in run 16, and the ECO
layout as in run 17.

The own checks, each printed once for release 1.0 and once for the ECO layout:

::

   equivalence of the final netlist with the RTL: proved (make equivalence)
   SCAN FLUSH PASS
   RESET CHECK PASS
   PASS: 0 of the floorplan and scan checks failed
   PASS: 0 of the layout checks failed
   check_views: every view as integration expects
   PASS no fakeram7_256x256 in 2 netlists or the GDS (156 cell names, 161 for the ECO)
   frozen_except: signoff/cre_eco1.toml lists the 183 removed and resized cells

The verdicts:

::

   make signoff, release 1.0:
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   make signoff, release 1.1, and signoff run signoff/cre_eco1.toml --release:
   PASS  frozen       6 of 6 items passed, 81 s
   PASS  gatesim      24 of 24 items passed, 661 s
   PASS  drc          3 of 3 items passed, 716 s
   PASS  mutants      2 of 2 items passed, 777 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cre_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

=============================== ================ ================
figure                          run 16 (1.0)     run 18 (1.1)
=============================== ================ ================
setup slack (func, SS)          +128.8 ps        +128.9 ps
hold slack (FF)                 +7.0 ps          +7.1 ps
placed cells                    48,626           49,091 (531 spare)
IR drop (worst rail)            0.88%            0.88%
power (workload, TT)            76.4 mW          76.4 mW
mutants caught, default draw    28 of 30,        28 of 30,
                                20 of 20         20 of 20
coverage, lines and branches    100%, 99.0%      100%, 99.0%
free_cycles (bench)             no free under    54 (goal at most 73)
                                traffic
cells added, removed, moved,    --               648, 183, 0, 0
resized
nets rerouted                   --               690 (goal at most 924)
=============================== ================ ================

CI (``.ci/run``) passed on 06bb798, whose sources differ from b8b8787 only in
the copier's unit bench, in 471 s with an empty HOME. Not run on b8b8787:
``make model`` and ``make eco-model`` (run 17's figures stand), and CI itself.
CI then passed on 4d2a213, which records this run, in 438 s with an empty HOME.
