Run 19: the 900 MHz grade
=========================

The grade's first layout, of release 1.1's RTL at 1.111 ns, with release 1.1's
outline and pins, on the 800 MHz flow unchanged (commit 8763e3a). Synthesis
met the clock by its own estimate with 1 ps to spare, at 39,788 cells and a
synthesized utilization of 51.6% of the core (design review GR-4).

Worst paths of every group at placement
---------------------------------------

``make grade-paths`` printed every path group at SS on placement wires, before
any lever was chosen (design review GR-3). The worst path is in ``clk_core``,
the lane's L1 route decision into L2:

::

   max_delay/setup group path delay
   scan_out[1] (output)                 1111.00  639.18  471.82 (MET)
   max_delay/setup group clk_core
   u_lane1.l2_old$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1043.79 1012.08   31.72 (MET)
   u_lane1.l2_match$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1026.92  982.83   44.09 (MET)
   u_copier.lowest_triple[16]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1044.91  999.23   45.69 (MET)
   max_delay/setup group clk_ring
   u_ring.resume[17]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 9923.83 4714.54 5209.29 (MET)

The plan had expected the hold queue's release path at about -44 ps. Timing
repair had swapped 1,553 cells to LVT and 333 to SLVT at placement, which
left that path off the list.

First layout: the view check's port budgets
-------------------------------------------

The trial routed at +82.8 ps at SS and +9.5 ps of hold at FF, with 0 router
violations and 1.1% SLVT cells. Every own check passed but one: the port arcs
of the timing views left the controller less than its budget at the view's
slowest clock transitions.

::

   FAIL liberty slow budgets: ... chan_output 669.5 (894.0) of 667 ps, ... mesh_output 685.7 (910.1) of 613 ps,
   ... over: chan_l0_valid 669.5 ps over 667, chan_wd_valid 668.6 ps over 667, mesh_req0_ready 685.7 ps over 613,
   mesh_req1_ready 653.9 ps over 613

The failing arcs all start at the core's reset synchronizer. Each valid and
ready output is its register gated by the synchronized reset, and repair had
buffered the synchronizer's net into one tree for all its loads, so the gate of
``mesh_req0_ready`` sat five buffers below the synchronizer (418 ps of data
path at SS). Release 1.1's views had read 518.7 ps for the mesh outputs.

Fix: ``flow/reset_gates.tcl`` runs in the grade's placement stage and gives
the gates of each edge a buffer of their own on the synchronizer's output, puts
the other loads behind a third buffer, and keeps the synchronizer's net and the
three buffers from repair. A first version lost the branches to repair, which
took the buffers back into the tree, and a second one hung them below the third
buffer (an instance handle compared with a database handle). The third version
(1cf6dde) gave:

::

   PASS liberty slow budgets: worst from the registers' clock (from the port) against the limit: chan_input 491.1 (273.9)
   of 667 ps, chan_output 622.0 (849.4) of 667 ps, mesh_input 379.6 (162.3) of 613 ps, mesh_output 565.7 (793.0) of 613 ps, ...

Sign-off
--------

``make grade-checks`` passed every own check on 1cf6dde, and ``signoff run
signoff/cre_900.toml --record`` gave SIGNOFF PASS on the same build, with the
grade's bench patches in effect. The figures went into ``runs/signoff.csv``.

::

   PASS  frozen       4 of 4 items passed, 88 s
   PASS  slack        36 of 36 items passed, 125 s
   PASS  ir           2 of 2 items passed, 580 s
   PASS  mutants      2 of 2 items passed, 653 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS cre_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================= ===================== =====================
figure                            first layout          1cf6dde
================================= ===================== =====================
setup at SS, placed (flow)        +39.0 ps              -3.6 ps
setup at SS, routed (flow)        +82.8 ps              +157.9 ps
setup at SS (sign-off)            +91.8 ps              +175.1 ps
hold, worst corner (sign-off)     +2.1 ps               +7.7 ps (FF)
view check, mesh outputs          685.7 of 613 ps       565.7 of 613 ps
view check, channel outputs       669.5 of 667 ps       622.0 of 667 ps
SLVT share (layout check)         1.1%                  2.2%
placed cells (layout check)       48,051                48,094
clock insertion, skew at SS       248.7 ps, 57.4 ps     250.3 ps, 55.7 ps
IR drop, VSS and VDD              not run               0.98%, 0.80%
power, workload at TT             not run               85.9 mW
================================= ===================== =====================

The first layout's sign-off run (at 8763e3a) was made before the bench
patches and with a synthesized netlist that a stray command had overwritten
with release 1.0's, so its bench, coverage, mutant, gate simulation,
equivalence, power and IR items failed for those reasons; its timing, routing,
DRC, LVS and frozen items passed. Its setup and hold figures are in the table.

The routed setup slack of the two layouts differs by 75 ps although the flow
differs only in the reset branches, because the worst paths after repair are
elsewhere. At placement the second layout read -3.6 ps, which the clock tree
stage repaired. The mutant check left one control mutant alive that release
1.1's bench catches at 1.25 ns (write_block's probe compare, 19 of 20), which
is listed in ``doc/verification.rst``.
