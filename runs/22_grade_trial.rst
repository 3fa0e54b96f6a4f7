Run 22: the grade's trial at 900 MHz, every path group
======================================================

``make grade-trial-paths`` on 2f4aa1d placed the grade's synthesized netlist
(release 1.1's RTL at 1.111 ns, 39,776 cells, 51.6% synthesized utilization)
on release 1.1's floorplan and pins with release 1.1's placement script, none
of the grade's own steps, in ``build/cre_900_trial``. Scan flops, clock gates,
5% OCV and 35 ps of setup uncertainty were in; clocks ideal, wires estimated
from placement, SS corner, functional mode. The placement equals run 19's first
layout (+39.0 ps in the flow's stage report, 48,135 cells, 0.7% SLVT). Run 19
recorded only the worst endpoint of each group; this run lists ten.

Ten endpoints of every group
----------------------------

::

   max_delay/setup group path delay
   scan_out[1] (output)                 1111.00  639.18  471.82 (MET)
   scan_out[15] (output)                1111.00  472.58  638.42 (MET)
   scan_out[3] (output)                 1111.00  334.18  776.82 (MET)
   scan_out[4] (output)                 1111.00  301.07  809.93 (MET)
   u_ring.status_copy[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1049.84  181.36  868.48 (MET)
   ... five more scan outputs and ring settings, 869 to 906 ps

   max_delay/setup group clk_core
   u_lane1.l2_old$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1043.79 1012.08   31.72 (MET)
   u_lane1.l2_match$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1026.92  982.83   44.09 (MET)
   u_copier.lowest_triple[16]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1044.91  999.23   45.69 (MET)
   u_copier.lowest_triple[15]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1042.41  961.79   80.62 (MET)
   u_lane1.u_mod3.block_total_held[2][2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1043.49  961.43   82.07 (MET)
   u_lane0.mesh_ready_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1032.03  949.43   82.60 (MET)
   u_lane1.u_mod3.block_total_held[2][0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1043.53  960.89   82.64 (MET)
   u_lane1.u_mod3.block_total_held[2][1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1043.46  959.67   83.79 (MET)
   u_copier.lowest_triple[14]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1045.13  945.26   99.86 (MET)
   u_copier.done[3][17]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1033.73  933.28  100.46 (MET)

   max_delay/setup group clk_ring
   u_ring.resume[17]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 9923.83 4714.54 5209.29 (MET)
   ... nine more bits of resume, 5209.6 to 5211.8 ps

The worst path of all is the lane's L1 route decision into L2:

::

   Startpoint: u_lane1.l1_header[23]$_DFF_P_
   Endpoint: u_lane1.l2_old$_DFFE_PP_
   Fanout  Delay   Time   Description
             0.0    0.0 ^ u_lane1.l1_header[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        3  177.4  177.4 v u_lane1.l1_header[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        2   96.7  274.1 ^ _46168_/Y (INVx1_ASAP7_75t_L)
       21   75.6  349.7 ^ rebuffer1577/Y (BUFx3_ASAP7_75t_L)
        4   54.0  403.7 v rebuffer1578/Y (INVx1_ASAP7_75t_R)
       20   86.2  489.9 v rebuffer4213/Y (BUFx2_ASAP7_75t_R)
        1   75.9  565.8 v _68801_/Y (AO221x1_ASAP7_75t_R)
        1   79.9  645.7 v _68804_/Y (OR5x1_ASAP7_75t_R)
        1   26.4  672.0 ^ _68805_/Y (INVx1_ASAP7_75t_R)
        1   72.5  744.5 ^ _68806_/Y (AND3x1_ASAP7_75t_R)
        1   25.4  769.9 v _68912_/Y (NAND2x1_ASAP7_75t_R)
        1   88.7  858.6 v _68913_/Y (OR4x1_ASAP7_75t_R)
        1   27.8  886.4 v _68915_/Y (AND3x1_ASAP7_75t_L)
        2   63.6  949.9 v _68990_/Y (AND4x1_ASAP7_75t_L)
        1   34.0  983.9 v _69095_/Y (AND4x1_ASAP7_75t_SL)
        1   28.1 1012.0 v _69096_/Y (AO21x1_ASAP7_75t_L)
             0.1 1012.1 v u_lane1.l2_old$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
          1111.0 1111.0   clock clk_core (rise edge)
           -35.0 1076.0   clock uncertainty
           -32.2 1043.8   library setup time
                   31.7   slack (MET)

The worst paths of the other groups, in full in the report, are the scan
output of chain 1 (a lane header flop through eight repair buffers, 639 ps of
its 1,111 ps bound) and the ring's resume bits from ``ring_in_valid``.

The paths the plan named
------------------------

================================ ================= =============== ===============
path                             plan, at 900 MHz  trial, placed   grade, placed
================================ ================= =============== ===============
hold queue release into the      about -44 ps      +82.6 ps        +89.5 ps
lane's request ready                               (lane 0)        (lane 0)
L1 route decision into L2        about -25 ps      +31.7 ps        +114.2 ps
copier write-address incrementer about -10 ps,     +327.0 ps       +350.5 ps
                                 routed
lane command valids (444 ps)     about +14 ps      +205.7 ps       +167.5 ps
run 11's worst path outside      about -52 ps      +471.8 ps       +506.0 ps
``clk_core`` (scan output)                         (``scan_out[1]``)
================================ ================= =============== ===============

The grade's column is ``make grade-paths`` on 2f4aa1d, with the grade's reset
branches and spare cells (run 23). The plan took the 800 MHz slacks less the
period's difference. Synthesis at 1.111 ns and timing repair at placement work
to the new period, so they restructure and swap these paths, and the placed
netlist is not release 1.1's. The placed WNS at SS of +31.7 ps is within the
-55 ps bar with no lever used: no Vt plan beyond repair's swaps by slack (0.7%
SLVT at placement), no hold queue placement, no RTL timing patch and no new
``HOLD_DEPTH``.

Not done in this run: the trial was not routed. Run 19's first layout is the
same placement routed (+91.8 ps at sign-off).
