Run 10: sign-off
================

``make signoff THREADS=8`` in a clean clone of 568a804, with ``build/``
linked to an empty folder. The target rebuilt the kit view, synthesis and every
layout stage, and the project's own checks passed: equivalence of the placed
netlist with the RTL, the scan shift through all 16 chains, the four-state
reset simulation, and the floorplan, layout and feed point checks. The sign-off
command then passed every check, with the figures of run 09 recorded in
``runs/signoff.csv`` within their 2%.

::

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed
   SIGNOFF PASS cre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The notes of that run that bear on its figures:

::

   slack   paths that touch fakeram_256x64 are estimates: the timing views are typical only
   power   the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything,
           so power and IR drop are estimates
   drc     the deck ran on 64 of the die's 320 windows; --seed draws others
   drc     32691 markers lie in 12 rules that stock blocks break too, and are not judged
   lvs     asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
           and no device was extracted
   equiv   compared only with scan_en = 0

Against run 09 the layout is the same, since no RTL or flow file changed, and
the testbench gained the tests of 0f62c51 and 723c710: the mutant check rose
from 26 of 30 and 16 of 20 caught to 28 of 30 and 18 of 20.
