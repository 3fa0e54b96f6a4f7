Run 30: release 3.0, release 2.1 in the narrow slot
===================================================

Release 3.0 is release 2.1 on a die of 151.20 by 196.56 um, 1.3 times as tall
as it is wide (the plan, Release 3.0). This run took it from release
2.1's synthesized netlist through the first placed floorplan, the clock-tree
trial and the routed layout to the sign-off command, in the project's folder at
b12e6a9 (flow and configuration) with the pin table and CI of a57d15e, eight
threads, the layout tool and sign-off command of ``tools/README.rst``.
Release 2.1 was rebuilt beside it from the same tree, and its final DEF equals
run 27's (``ebe9e0b0``), so every release 2.1 figure below is that layout's.

Floorplan and pins
------------------

Release 2.1's floorplan script stopped, as planned, on the narrow core::

   the core is too narrow for the table rows west of the buffer block

With the release's settings the rows start at the west core edge and pass
north and south of the buffer block, and the pins keep release 2.1's order::

   floorplan: cells 6040.0 um2, macros 8426.9 um2, core 146.88 x 192.24 um, die 151.20 x 196.56 um, utilization 0.512
   floorplan: table rows from the west core edge, 11.62 um between the buffer block and each row
   pins: 906 pins in release 2.1's order, clk_core at 75.612 um

After ``flow/floorplan.tcl`` took the settings hook, releases 1.0 and 2.1 were
floorplanned again and their ``1_floorplan.def`` compared with the files
written before the change: both equal byte for byte. The synthesized netlist
of release 3.0's copy equals release 2.1's byte for byte.

First placement
---------------

At global placement release 3.0 read +73.6 ps of setup at SS against release
2.1's +139.8 ps (the specification allows -55 ps). The ten worst endpoints of
each group, each read in both layouts with placement wires at SS (ps):

================================================= ========= ========= ========
endpoint, release 3.0's ten worst (clk_core)      3.0       2.1       change
================================================= ========= ========= ========
``u_lane1.mesh_ready_q``                          +73.5     +202.9    -129.4
``u_lane1.u_hold.entry_passed[13]``               +93.0     +273.7    -180.7
``u_lane0.mesh_ready_q``                          +93.5     +170.1    -76.7
``u_lane0.u_hold.entry_passed[15]``               +96.7     +243.7    -146.9
``u_lane1.u_hold.entry_passed[11]``               +98.2     +260.3    -162.1
``u_lane1.u_hold.entry_passed[21]``               +98.3     +271.7    -173.4
``u_lane1.u_hold.entry_passed[17]``               +98.3     +284.7    -186.4
``u_lane1.u_hold.entry_passed[5]``                +101.4    +209.5    -108.1
``u_lane0.l2_old``                                +104.4    +214.6    -110.3
``u_lane0.u_hold.entry_passed[11]``               +106.3    +310.4    -204.1
================================================= ========= ========= ========

================================================= ========= ========= ========
endpoint, release 2.1's ten worst (clk_core)      3.0       2.1       change
================================================= ========= ========= ========
``u_lane1.l2_new``                                +132.2    +136.7    -4.5
``u_lane1.l2_old``                                +132.8    +139.7    -6.9
``u_copier.write_same``                           +132.7    +150.7    -18.0
``u_lane0.u_hold.entry_passed[10]``               +214.9    +166.4    +48.5
``u_copier.write_ok``                             +166.6    +167.6    -1.1
``u_lane0.mesh_ready_q``                          +93.5     +170.1    -76.7
``u_lane0.stream_pending[6]``                     +272.7    +175.4    +97.3
``u_copier.write_rule``                           +113.7    +181.7    -68.0
``u_lane0.stream_pending[3]``                     +270.8    +184.2    +86.6
``u_lane0.stream_pending[4]``                     +281.8    +188.9    +92.9
================================================= ========= ========= ========

Every endpoint of release 3.0's list moved by more than 20 ps, all of them the
hold queues' release compares into ``entry_passed`` and the request ready, and
the L1 route decision. Seven of release 2.1's list moved by more than 20 ps,
three of them (``stream_pending``) by +87 to +97 ps. In the ``clk_ring`` group
all twenty endpoints moved, by +66 to +281 ps, with 5.2 ns or more to spare
in both layouts.

The compares did not lose their slack to wire. The path into
``u_lane1.u_hold.entry_passed[13]`` runs through the same cells in both
layouts, within about 15 um of its start, and each of its eight AND-OR stages
is about 13 ps slower in release 3.0. The cells are RVT there and LVT in
release 2.1. Release 2.1's timing repair at placement started from +8.6 ps,
inside the margin that it keeps in hand, and resized 4,095 cells (2,473 of
them to a faster threshold) on the way to +150.5 ps. Release 3.0's placement
started from +24.7 ps and the repair changed no cell::

   release 2.1:  0 | ... |    8.609 | ... | u_copier.write_same$_SDFFE_PP0P_/D
                 repair: 4,095 cells resized, 1,094 up, 528 down, 2,473 to a faster threshold
   release 3.0:  0 | ... |   24.715 | ... | u_lane0.l2_old$_DFFE_PP_/D
               30f |       0 |       0 | ... |   69.102 | ... | u_lane1.mesh_ready_q$_SDFF_PP0_/D

So the slot cost nothing that the placement could see, and release 3.0 keeps
fewer fast cells (SLVT 0.8% against 1.7% at placement). No setting was changed
for it, since every figure of the specification was met.

The copier's paths into both lanes, which the plan listed as a hazard, stayed
out of the lists. The named paths of ``flow/paths.tcl``: the write-address
incrementer +222.3 ps (2.1: +257.3 ps), the command valids +275.4 ps (2.1:
+224.5 ps).

Clock-tree trial
----------------

``make narrow-cts-trial`` ran on the first placed floorplan, with the pins as
above, and again on the routed layout (``TRIAL_STAGE=5_eco``), each with the
workload activity of release 3.0's own sign-off run below (99% and 100% of the
pins found). The first trial, before any sign-off run of release 3.0, took
release 2.1's activity and gave the same timing figures.

=========================================== ============ ============ ============ ============
figure                                      2.1, tree    3.0, tree    2.1, routed  3.0, routed
=========================================== ============ ============ ============ ============
setup at SS, worst path                     +96.5 ps     +33.1 ps     +112.9 ps    +52.5 ps
hold at FF, worst path                      +7.0 ps      +7.0 ps      +9.3 ps      +8.9 ps
clock-gating setup at SS, every gate        +177.5 ps    +117.4 ps    +196.7 ps    +150.4 ps
clock-gating setup at SS, macro gates       +206.2 ps    +157.0 ps    +207.8 ps    +181.3 ps
``clk_core`` insertion at SS                268.0 ps     266.5 ps     262.7 ps     267.0 ps
``clk_core`` skew at SS                     63.1 ps      69.3 ps      59.0 ps      72.3 ps
``clk_core`` insertion and skew at FF       158.9, 42.8  159.7, 47.7  153.9, 38.7  160.2, 50.0
macro clock pins at SS, earliest to latest  245.3-266.0  243.7-266.5  242.5-260.1  240.9-267.0
hold at FF into the macros                  +14.5 ps     +13.0 ps     +16.0 ps     +17.4 ps
setup at SS into the macros                 +347.7 ps    +275.4 ps    +342.7 ps    +297.0 ps
logic power at TT, workload                 13.07 mW     12.77 mW     13.12 mW     12.83 mW
=========================================== ============ ============ ============ ============

Release 2.1's columns are run 28's. With ``clk_core`` at the south edge's
centre the tree reached 266.5 ps before routing and 267.0 ps after, 11 ps
inside the 278 ps limit and 4 ps later than release 2.1, where the plan's
estimate by distance gave about 285 ps. The latest sinks are the north row's
macro clock pins (``u_lane0.u_table``, 265.0 to 266.5 ps on the tree), not
lane 0's output registers, and each macro gate takes its clock 38 to 45 ps
ahead of its pin, as in release 2.1. The trial met every limit, so none of
the plan's further levers (root and trunk placement, an M6 and M7 trunk,
shorter leaves for the north row's macro gates) was taken.

Routing
-------

The congestion map was read on the placed database before the tree (a global
route in a session of its own): 12.7% of the tracks used, no overflow after
rip-up, the tightest spot at (52.4, 61.6) um asking 103% of what detailed
routing can fill, and none of the die above 100%. Release 2.1's placed
database read 13.5%, 115% at (61.6, 108.3) um and 0.5% of the die.

Global routing on the clock-tree database left no overflow on any layer, with
13.4% of the tracks used (release 2.1: 14.5%) and a wire length of 477,403 um
against 511,753 um. Its tightest spot, (53.6, 61.6) um in the band's south
half, asks 105% of what detailed routing can fill, and no part of the die is
above 100% (release 2.1: 116%, 0.6% of the die). Detailed routing ended with
no violation. The flow's stage reports, setup and hold in ps:

======= =================== ================ ====================
stage   setup at SS         hold at FF       cells
======= =================== ================ ====================
2_place +73.6 (2.1: +139.8) -5.3 (2.1: -6.7) 46,738 (2.1: 47,175)
3_cts   +37.3 (2.1: +103.8) +6.2 (2.1: +7.2) 50,245 (2.1: 51,149)
4_route +35.8 (2.1: +79.8)  +8.6 (2.1: +8.0) 51,366 (2.1: 52,342)
5_eco   +52.8 (2.1: +112.9) +8.9 (2.1: +9.3) 51,586 (2.1: 52,508)
======= =================== ================ ====================

Sign-off
--------

``signoff run signoff/cre_900_narrow.toml -j 8`` passed 29 checks and failed
only ``record``, which has no row for a new configuration until a run with
``--record``::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cre_900_narrow: run once with --record, and commit it
   SIGNOFF FAIL cre_900_narrow (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

=================================== ================== ==================
figure                              release 3.0        release 2.1 (27)
=================================== ================== ==================
setup at SS                         +54.9 ps           +127.9 ps
hold at FF                          +8.8 ps            +9.1 ps
shift mode setup at SS              +906.4 ps          +877.7 ps
power, workload at TT               68.3 mW            68.6 mW
IR drop, VSS / VDD                  0.90% / 0.69%      0.83% / 0.76%
frozen ports and pin order          0 changes          (release 1.1's)
bench: latency, requests a cycle    6, 2.000           6, 2.000
bench: copy rate, stream free       14.401 GB/s, 54    14.401 GB/s, 54
mutants, coverage                   27 of 30, 20 of    27 of 30, 20 of
                                    20; 100%, 99.0%    20; 100%, 99.0%
=================================== ================== ==================

The worst setup path is ``chan_wd_ready`` into the buffer's read pointer, whose
register takes its clock 44 ps before the port's reference register; the hold
queues' compares follow at +67 to +78 ps. The worst hold is between two hold
queue entries on a scan path at FF. The mutant survivors are release 2.1's
three. The power and IR figures rest on the macro's typical view and the fixed
3.375 mW a macro, so they are estimates; the access-weighted estimate of the
macros reads 18.7 mW, as for release 2.1.

Own checks
----------

``make narrow-checks`` passed every check: equivalence of the final netlist
with the RTL, scan flush, the reset check with ``--internal``, the floorplan
check on the final DEF, the layout check (insertion 266.9 ps and skew 72.3 ps
at SS, twelve gated macros), the view check (channel outputs 572.9 of 667 ps,
mesh outputs 468.6 of 613 ps in the slow Liberty view), the feed points (126
VDD, 117 VSS) and the withdrawn macro. ``check-frozen-pins`` held the pin list
to release 1.1's final layout.

Each aspect check was seen to fail on the other release's outline. On release
3.0's placed DEF with release 2.1's settings the floorplan check gave::

   FAIL outline: die 151.20 x 196.56 um, west-east 0.769 times north-south, target 1.3
   FAIL fixed outline: setting 196.56 x 151.20 um, DEF 151.20 x 196.56 um

and on release 2.1's with release 3.0's the same two lines the other way
round. The layout check on the routed DEFs::

   FAIL outline: 151.20 x 196.56 um, west-east 0.769 times north-south, target 1.3
   FAIL outline: 196.56 x 151.20 um, west-east 1.300 times north-south, target 0.769

Not run here: the assertion test, whose RTL is release 2.1's unchanged, and the
model checks.
