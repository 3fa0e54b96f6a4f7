Runs
====

One row for each layout run that decided something, failed ones too. Setup is
at SS and hold at FF, on extracted wires at the ECO stage unless the row says
otherwise, in ps. Overflow is global routing's, DRC the router's markers after
detailed routing, and area the die's. Each record beside this file gives the
cause, the fix and the figures before and after.

=== ====================== ================= ========== ===== ========== ======== ===== =============
run commit                 stage reached     setup      TNS   hold       overflow DRC   area (um2)
=== ====================== ================= ========== ===== ========== ======== ===== =============
01  a7c23a6                ECO               +17        0     +3.9       0        0     trial netlist
02  a7c23a6 (RTL 37d2b4e)  views, sign-off   +84.9      0     -62.6 (1)  0        0     32,356
03  0178589                views             +89.2      0     +6.4       0        0     32,356
04  b7c3fdd                views, sign-off   +71.6      0     +6.4       0        0     32,356
05  a8e4c5c (16 entries)   placement         -149 (2)   --    --         --       --    28,000 (3)
06  5d993fc                views, sign-off   +59.6      0     +9.4       0        0     32,356
07  d1f0444                views, sign-off   +82 (4)    0     +8 (4)     0        0     32,356
08  5d4ddc4 to b7c3fdd     routed, per depth +120 (2)   --    --         0        0     per depth
09  ed2dcb9 (22 entries)   release sign-off  +166.7 (4) 0     +8.9 (4)   0        0     29,720
10  568a804                sign-off, PASS    +166.7 (4) 0     +8.9 (4)   0        0     29,720
11  9c6fcec                placement         +86.5 (2)  0     -3.9 (2)   --       --    29,720
12  9c6fcec                sign-off, own     +172.5 (4) 0     +6.0 (4)   0        0     29,720
    (RTL 5f1fa67)          check failed
13  7ccdc6f                sign-off, PASS    +172.5 (4) 0     +6.0 (4)   0        0     29,720
14a 3687203 (tree)         sign-off, own     +99.7 (2)  0     -4.3 (2)   0        0     29,720
                           check failed
14b 3687203 (tree)         partial sign-off  +128.8 (4) 0     +7.0 (4)   0        0     29,720
15  3687203                sign-off, PASS    +128.8 (4) 0     +7.0 (4)   0        0     29,720
16  0a558ee (v1.0)         release, PASS     +128.8 (4) 0     +7.0 (4)   0        0     29,720
17  45a3055 (tree), ECO    sign-off, PASS    +128.9 (4) 0     +7.1 (4)   0        0     29,720
18  b8b8787 (v1.1), ECO    release, PASS     +128.9 (4) 0     +7.1 (4)   0        0     29,720
19a 8763e3a (900 MHz)      sign-off, own     +91.8 (4)  0     +2.1 (4)   0        0     29,720
                           check failed
19b 1cf6dde (900 MHz)      sign-off, PASS    +175.1 (4) 0     +7.7 (4)   0        0     29,720
20  066e090, 25e59bf       sign-off, PASS    +175.1 (4) 0     +7.7 (4)   0        0     29,720
    (900 MHz)
21  0392b7f (900 MHz)      release, PASS     +175.1 (4) 0     +7.7 (4)   0        0     29,720
22  2f4aa1d (900 MHz)      trial placement   +31.7 (2)  0     --         --       --    29,720
23a 2f4aa1d (tree, 900     views, own check  +67.7 (5)  0     +6.9 (5)   0        0     29,720
    MHz, spares)           failed
23b 6ed6f03 (900 MHz,      sign-off, PASS    +99.0 (4)  0     +8.4 (4)   0        0     29,720
    spares)
24  c86ac95 (v2.0)         release, PASS     +99.0 (4)  0     +8.4 (4)   0        0     29,720
25a 10c13d6 (all three)    rebuild, PASS     +99.0 (4)  0     +8.4 (4)   0        0     29,720
25b 02910d3 (all three)    rebuild, PASS     +99.0 (4)  0     +8.4 (4)   0        0     29,720
26  1372de0 (2.1, LVT      views, sign-off   +127.7 (5) 0     +6.9 (5)   0        0     29,720
    gates)                 stopped
26a c380b13 (2.1, macro    sign-off, record  +48.5 (4)  0     +6.7 (4)   0        0     29,720
    gates)                 row missing
26b 3ec4439 (2.1, macro    sign-off, PASS    +153.4 (4) 0     +8.5 (4)   0        0     29,720
    and register gates)
26c d421171 (2.1, slot     views, sign-off   +83.7 (5)  0     +9.9 (5)   0        0     29,720
    reset)                 stopped
26d 8c10e9a (2.1, LVT      sign-off, PASS;   +128.8 (4) 0     +9.1 (4)   0        0     29,720
    macro gates)           own check failed
26e 9ed8537 (2.1, LVT      views, own        +112.9 (5) 0     +9.3 (5)   0        0     29,720
    output paths)          checks
27  9ed8537 (all four)     rebuild, PASS     +127.9 (4) 0     +9.1 (4)   0        0     29,720
28  52df3ae (2.1 and 2.0   clock-tree trial  +96.5 (6)  0     +7.0 (6)   --       --    29,720
    on run 27's layouts)
29  52df3ae (all four)     rebuild, PASS     +127.9 (4) 0     +9.1 (4)   0        0     29,720
30a b12e6a9 (3.0)          trial placement   +73.6 (2)  0     -5.3 (2)   0 (7)    --    29,720
30b b12e6a9 (3.0)          sign-off, record  +54.9 (4)  0     +8.8 (4)   0        0     29,720
                           row missing
31  71be2c2 (all five)     rebuild, PASS     +54.9 (4)  0     +8.8 (4)   0        0     29,720
32  970e76f (all five)     rebuild, PASS     +54.9 (4)  0     +8.8 (4)   0        0     29,720
33a b940e3a (4.0, first    sign-off PASS;    +69.7 (4)  0     +8.6 (4)   0        0     29,720
    layout, (8))           own checks failed
33b b940e3a (4.0, tree     views, own check  +63.6 (5)  0     +9.5 (5)   0        0     29,720
    lever, (9))            failed
33c b940e3a (4.0, output   sign-off PASS;    +78.6 (4)  0     +4.3 (4)   0        0     29,720
    lever, (10))           hold margin thin
33d b940e3a (4.0)          sign-off, PASS,   +78.6 (4)  0     +4.7 (4)   0        0     29,720
                           recorded
34  4b63661 (all six)      rebuild, PASS     +78.6 (4)  0     +4.7 (4)   0        0     29,720
35  eb4e8c2 (4.0, trial    sign-off timing   +72.0 (4)  0     +7.4 (4)   --       --    29,720
    with the port setting) checks pass
36  e8eb2a9, fa29e55       recovery bench,   --         --    --         --       --    --
    (1.1 and 2.1 sources)  48 of 48 pass
37  8582ecb (1.1 and 2.1   copier unit       --         --    --         --       --    --
    sources)               bench, all pass
38  fa29e55 (all six)      rebuild, PASS     +78.6 (4)  0     +4.7 (4)   0        0     29,720
39  69f284f (1.1 and 2.1   request ready     --         --    --         --       --    --
    sources, probes)       rule from the RTL
40  d9937b7 (2.1 against   model checks,     --         --    --         --       --    --
    1.1)                   lockstep, no
                           difference
41  d9937b7 (1.1 and 2.1   request ready     --         --    --         --       --    --
    sources)               checks, 60 of 60
42  d9937b7 (1.1 and 2.1   late synchronizer --         --    --         --       --    --
    sources)               samples, all pass
                           (11)
43  d9937b7 (1.1 and 2.1   resets in the     --         --    --         --       --    --
    sources)               recovery, 44 of
                           44
44  4c8b9be (all six)      rebuild, PASS     +78.6 (4)  0     +4.7 (4)   0        0     29,720
45  5c3d9b9 to 33ec1a6     trial layouts of  +155.0 (4) 0     +9.3 (4)   0        0     29,720
    (1.2 to 4.1, trials)   the parked-
                           request fix, four
                           flow faults (12)
46  33ec1a6 (1.2 to 4.1)   rebuild, PASS     +59.0 (4)  0     +7.8 (4)   0        0     29,720
47  e782a79 (1.2 and 2.2   review of the     --         --    --         --       --    --
    sources)               drain and the
                           held end, model
                           passes
48  11f6269 (1.2 to 4.1)   rebuild, PASS,    +59.0 (4)  0     +7.8 (4)   0        0     29,720
                           DEFs as run 46
=== ====================== ================= ========== ===== ========== ======== ===== =============

(1) shift mode, read by the sign-off command. (2) at global placement.
(3) about, from the 186.6 um core. (4) the sign-off command's figure.
(5) the flow's, after routing. (6) release 2.1's, on the clock tree before
routing, with placement wires.
ECO: the functional ECO of release 1.1 on run 16's layout.
900 MHz: the grade at 1.111 ns, a new layout of release 1.1's RTL; its setup
slack is against the 1.111 ns period.
(tree) the working tree that became that commit.
(all three) releases 1.0 and 1.1 and the grade rebuilt and signed off; the
figures are the grade's.
2.1: release 2.1, the grade with gated macro clocks, at 1.111 ns.
(all four) releases 1.0, 1.1, 2.0 and 2.1 rebuilt and signed off; the figures
are release 2.1's.
3.0: release 3.0, release 2.1 in the narrow slot (151.20 x 196.56 um), at
1.111 ns. (7) global routing of the clock-tree database.
(all five) the four releases above and release 3.0 rebuilt and signed off;
the figures are release 3.0's.
4.0: release 4.0, release 2.1 at 1.000 ns. (8) ``FAST_TREE_SETTINGS=
FAST_REPAIR_STEPS=port_paths.tcl``, release 2.1's tree and steps. (9)
``FAST_REPAIR_STEPS=port_paths.tcl``, the SLVT tree without the output step.
(10) the output step's hold repair without the flow's 4 ps margin, as in the
working tree before 5d6f975.
(all six) the five releases above and release 4.0 rebuilt and signed off; the
figures are release 4.0's.
(11) release 1.1's ``ring_resets`` at 1.000 ns excepted, which that bench's
watchdog stops with or without late samples.
(12) the figures are release 1.2's trial, which run 46 repeated; the trials
of releases 2.2, 3.1 and 4.1 failed the view, slew, placement and parasitics
checks that run 45 names.
1.2 to 4.1: the four offered releases with the parking patches; run 46's
figures are release 4.1's.

``runs/signoff.csv`` is written by the sign-off command (``make signoff
SIGNOFF_FLAGS=--record``), and its ``record`` check holds later runs within 2%
of it. ``runs/layout.png`` is made by ``make runs-picture`` from release 1.1's
layout, ``runs/layout_900.png`` by ``make grade-picture`` from the grade's,
``runs/layout_900_power.png`` by ``make power-picture`` from release 2.1's,
and ``runs/layout_900_narrow.png`` by ``make narrow-picture`` from release
3.0's. The congestion maps of the placed layouts, ``runs/congestion_900_narrow.png``
and ``runs/congestion_900_power.png``, are made by ``make narrow-congestion``
and ``make power-congestion`` (run 32). Release 4.0's picture and map,
``runs/layout_1000.png`` and ``runs/congestion_1000.png``, are made by
``make fast-picture`` and ``make fast-congestion`` (run 33). From run 46 the
pictures of the offered releases are ``runs/layout_800.png`` (``make
base-picture``, release 1.2), ``runs/layout_900_power.png`` (release 2.2),
``runs/layout_900_narrow.png`` (release 3.1) and ``runs/layout_1000.png``
(release 4.1); ``runs/layout.png`` and ``runs/layout_900.png`` stay those of
releases 1.1 and 2.0, and the congestion maps those of releases 2.1, 3.0 and
4.0.
