Run 23: spare cells in the grade, and the second mutant draw
============================================================

Release 1.1 holds 59 clusters of spare cells for metal-only fixes, placed by
its ECO. The grade had none. Its placement stage now places the same clusters
once the logic is legal and before the clock tree (``flow/place_spares.tcl``),
from ``flow/spares.tcl``, which the ECO script now sources for the same
clusters. Release 1.0 and the ECO of release 1.1 rebuilt byte for byte with the
moved code (release 1.0's ``2_place.odb`` and final DEF, the ECO's
``6_eco1.odb`` and final DEF, same hashes as before).

First layout with spares: a view budget missed
----------------------------------------------

The floorplan check of the placed DEF counted 531 spare cells in 59 clusters,
1.20% of 44,186 placed cells, over the 1.2% bound, because the tree and repair
buffers come later. The check now reads the final DEF for the grade, as it
does for the ECO. The view check then failed on one channel output:

::

   FAIL liberty slow budgets: ... chan_output 690.4 (915.9) of 667 ps, ... over: chan_l1_valid 690.4 ps over 667

Repair had rebuffered the east reset branch (``reset_gates_east``), so the
gate of ``chan_l1_valid`` sat behind a BUFx2 and two inverters below the branch
buffer. The branch buffers were kept from repair, but their nets were not.
``flow/reset_gates.tcl`` now keeps both edge branch nets from repair too. Its
first attempt named the nets as given to ``insert_buffer``, which numbers them,
so the step only warned. It now takes each net from its buffer's output.

Second layout (2f4aa1d)
-----------------------

Every own check passed (``make grade-checks``):

::

   PASS spare cells: 531 spare cells in 59 clusters, 1.08% of 49017 placed cells
   PASS spare mix: every cluster holds NAND2, NOR2, INV, BUF, AOI21, OAI21, DFFHQN, TIELO
   PASS spare spread: every row site within 31.5 um of a cluster, at most 1.5 times the 21.6 um pitch
   PASS spares by the logic: a cluster within 15.0 um of the row site nearest to the copier's and each lane's centre of cells
   PASS liberty slow budgets: ... chan_output 662.5 (887.3) of 667 ps, ... mesh_output 561.5 (786.3) of 613 ps, ...
   PASS SLVT share: 398 of 49017 cells (0.8%), limit 32%
   PASS insertion clk_core slow: latest arrival 256.1 ps, limit 278 ps
   PASS skew clk_core slow: 62.4 ps between the earliest and latest sinks, derates included, limit 111 ps

The sign-off command passed every item but ``record``, which held the new
layout to run 19's figures (setup 0.099 ns against 0.175 recorded). The
channel outputs now have 4.5 ps of their view budget left. The worst arc is
``chan_l1_hdr[33]``, whose port buffer repair had followed with two inverters
at placement.

Second mutant draw
------------------

``signoff run ... --only mutants --seed 2`` on b7f2a92 (clean tree) gave:

================ ================================ ================================
configuration    general                          control
================ ================================ ================================
release 1.1      27 of 30 (survivors 4, 16, 23)   19 of 20 (survivor 90)
grade            26 of 30 (4, 16, 23, 24)         19 of 20 (90)
grade, 6ed6f03   27 of 30 (4, 16, 23)             19 of 20 (90)
================ ================================ ================================

Survivor 24 marks stripe 1 in flight at every row write while stream 2 copies.
Release 1.1's bench caught it at 1.25 ns only by one random read of stripe 1.
``eco/900/tb_written_rows.patch`` reads every stripe below the resume point at
the end of ``workload``, which catches it at both periods
(``doc/verification.rst``, Mutants of the grade).

Sign-off with the record (6ed6f03)
----------------------------------

``signoff run signoff/cre_900.toml --record`` on 6ed6f03 wrote the grade's rows
of ``runs/signoff.csv``:

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS cre_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path at SS is the copier's ``lowest_triple`` adder chain:

::

   u_copier.lowest[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)       0.2427
   u_copier.lowest[2]$_SDFF_PP0_/QN                             0.3659
   _58764_/Y (AO21x1_ASAP7_75t_R)                               0.4204
   _58765_/CON to _58785_/CON, eleven FAx1_ASAP7_75t_R          1.0207
   _58787_/Y (INVx1_ASAP7_75t_SL)                               1.0419
   _58788_/CON (FAx1_ASAP7_75t_R)                               1.0920
   _58794_/Y (AO33x2_ASAP7_75t_R)                               1.1480
   _58795_/Y (AND2x2_ASAP7_75t_R)                               1.1792
   u_copier.lowest_triple[16]$_SDFF_PP0_/D                      1.1793 arrival
   required (1.111 + 0.2092 tree - 0.035 + 0.0252 CRPR - 0.0321) 1.2783
   slack                                                        0.0990

The worst hold path at FF is a scan hop in the write-back buffer,
``u_copier.u_buffer.return_data[182]`` to ``return_data[49]/SI``, at +8.4 ps.

============================ ======================= =======================
figure                       run 19 (no spares)      6ed6f03
============================ ======================= =======================
setup at SS (sign-off)       +175.1 ps               +99.0 ps
hold at FF (sign-off)        +7.7 ps                 +8.4 ps
setup at SS, placed (flow)   -3.6 ps                 +91.9 ps
placed cells (layout check)  48,094                  49,017 (531 spares)
SLVT share                   2.2%                    0.8%
clock insertion, skew at SS  250.3 ps, 55.7 ps       256.1 ps, 62.4 ps
view check, channel outputs  622.0 of 667 ps         662.5 of 667 ps
IR drop, VSS and VDD         0.98%, 0.80%            0.98%, 0.80%
power, workload at TT        85.9 mW                 85.9 mW
mutants, default draw        28/30, 20/20            28/30, 20/20
mutants, seed 2              26/30, 19/20 (b7f2a92)  27/30, 19/20
============================ ======================= =======================

The placed slack and the routed slack moved in opposite directions: timing
repair reaches different paths on each run, and the routed worst path is now
an adder chain that repair left in RVT full adders. Both are well inside their
bars, so no further lever was tried.
