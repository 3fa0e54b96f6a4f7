Run 15: sign-off of the reset changes
=====================================

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` in a clean clone of 3687203,
with an empty HOME. The target rebuilt the kit view, synthesis, every layout
stage and the views, and reproduced run 14b's layout exactly (the same slack
to the picosecond). All the project's own checks passed:

::

   equivalence of the placed netlist with the RTL: proved (make equivalence)
   SCAN FLUSH PASS
   RESET CHECK PASS
   PASS: 0 of the floorplan and scan checks failed
   PASS: 0 of the layout checks failed
   check_views: every view as integration expects
   check_feed_points: VDD 126, VSS 119 points agree
   PASS no fakeram7_256x256 in 2 netlists or the GDS (156 cell names)

The sign-off command passed every check and wrote its figures to
``runs/signoff.csv``, so its record check was not compared in this run:

::

   PASS  crossings    5 of 5 items passed, 250 s
   PASS  power        4 of 4 items passed, 342 s
   PASS  bench        16 of 16 items passed, 352 s
   PASS  coverage     3 of 3 items passed, 352 s
   PASS  slack        36 of 36 items passed, 450 s
   PASS  ir           2 of 2 items passed, 558 s
   PASS  gatesim      24 of 24 items passed, 619 s
   PASS  rtl          6 of 6 items passed, 714 s
   PASS  drc          3 of 3 items passed, 714 s
   PASS  mutants      2 of 2 items passed, 828 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS in the functional mode, from the sign-off command's
report:

::

   Startpoint: u_copier.write_address[0]$_DFFE_PP_ (clocked by clk_core)
   Endpoint: u_copier.write_address_next[30]$_DFF_P_ (clocked by clk_core)
      0.2248 ^ u_copier.write_address[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      0.3338 v u_copier.write_address[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      ...    22 OR, NOR, AND and inverter stages
      1.2730 v u_copier.write_address_next[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
             0.1288   slack (MET)

The worst hold path at FF:

::

   Startpoint: mesh_req1_hdr[2] (input port clocked by clk_core)
   Endpoint: u_lane1.l0_header[2]$_DFFE_PP_ (clocked by clk_core)
      0.1147 v mesh_req1_hdr[2] (in)
      0.1275 v input365/Y (BUFx2_ASAP7_75t_R)
      0.1401 v _47456_/Y (AO32x1_ASAP7_75t_R)
      0.1520 v hold6598/Y (BUFx2_ASAP7_75t_R)
      0.1450   data required time
      0.0070   slack (MET)

=============================== ================ ================
figure                          run 13 (7ccdc6f) run 15 (3687203)
=============================== ================ ================
setup slack (func, SS)          +172.5 ps        +128.8 ps
hold slack (FF)                 +6.0 ps          +7.0 ps
setup slack (shift, SS)         +1,016 ps        +1,016 ps
placed cells                    48,382           48,626
synthesized cells               40,029           39,905
die                             29,720 um2       29,720 um2
IR drop (worst rail)            0.88%            0.88% (VSS)
power (workload, TT)            76.7 mW          76.4 mW
mutants caught                  28 of 30,        28 of 30,
                                18 of 20         18 of 20
coverage, lines and branches    100%, 99.0%      100%, 99.0%
router violations               0                0
=============================== ================ ================

Setup lost 44 ps against run 13 on a path that the RTL changes do not touch
(run 14), and stays positive with TNS 0. The DRC deck read 64 of the die's 320
windows and found 32,624 markers, all in the rule classes that stock blocks
break. Paths that touch the macro, and the power and IR figures, rest on its
typical-only timing view and stated power, so they are estimates. The mutant
survivors of this run were the hold queue's pending bit, ``flight[49]``, one
bit of ``start_wait`` and the stream free's wait for undecided probes, as in
run 13.
