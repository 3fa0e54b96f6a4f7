Run 13: sign-off of the frozen RTL
==================================

``make signoff THREADS=8`` in a clean clone of 7ccdc6f, RTL frozen at 5f1fa67.
The target rebuilt the kit view, synthesis and every layout stage. All the
project's own checks passed:

::

   equivalence of the placed netlist with the RTL: proved (make equivalence)
   scan_flush: 10573 scan flops in 16 chains, 13411 bits checked, 0 wrong
   RESET CHECK PASS
   PASS chains traced: 16 chains from scan_in[i] to scan_out[i]
   PASS SLVT share: 70 of 48382 cells (0.1%), limit 32%
   PASS skew clk_core slow: 62.2 ps between the earliest and latest sinks, derates included, limit 125 ps
   PASS insertion clk_core slow: latest arrival 254.3 ps, limit 312 ps
   check_feed_points: VDD 126, VSS 119 points agree
   PASS no fakeram7_256x256 in 2 netlists or the GDS (183 cell names)

The sign-off command then passed every check, its figures within 2% of those
recorded by run 12:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  crossings    5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed
   SIGNOFF PASS cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================ ==========
figure                           run 13
================================ ==========
setup slack (func, SS)           +172.5 ps
hold slack (FF, both modes)      +6.0 ps
setup slack (shift, SS)          +1,016 ps
placed cells                     48,382
IR drop (worst rail)             0.88%
power (workload, TT)             76.7 mW
router violations                0
mutants caught                   28 of 30, 18 of 20
================================ ==========

The DRC deck read 64 of the die's 320 windows and found 33,772 markers, all in
the rule classes that stock blocks break. Paths that touch the macro, and the
power and IR figures, rest on its typical-only timing view and stated power,
so they are estimates.
