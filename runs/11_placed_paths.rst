Run 11: worst placed paths
==========================

``make place`` and ``make placed-paths`` on 9c6fcec, RTL
frozen at 5f1fa67: the placed database after timing repair, with scan flops,
clock gates, ideal clocks, wires estimated from placement, 5% OCV and 35 ps of
setup uncertainty at SS. Setup WNS +86.5 ps and TNS 0 in the functional mode;
hold at FF reads -3.9 ps (TNS -315 ps) before the clock tree, which the tree
stage repairs (+5.7 ps after it).

::

   max_delay/setup group clk_core
   Endpoint                               Required  Actual   Slack
   u_lane1.mesh_ready_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1186.80 1092.23   94.57 (MET)
   chan_l0_valid (output)                  715.00  618.16   96.84 (MET)
   u_lane1.l2_old$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)        1166.90 1053.24  113.66 (MET)
   u_lane0.mesh_ready_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1186.89 1069.81  117.08 (MET)
   chan_l1_valid (output)                  715.00  595.27  119.73 (MET)

The worst path runs from a hold queue entry's stream number, through the
queue's passed and release logic, to the lane's request ready register:

::

   Startpoint: u_lane1.u_hold.g_entry[0].stream[1]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Fanout  Delay   Time   Description
   -------------------------------------------------------------
             0.0    0.0   clock clk_core (rise edge)
             0.0    0.0   clock network delay (ideal)
             0.0    0.0 ^ u_lane1.u_hold.g_entry[0].stream[1]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
       11  119.4  119.4 v u_lane1.u_hold.g_entry[0].stream[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
        7   60.6  180.0 ^ _45774_/Y (INVx1_ASAP7_75t_R)
        6   63.2  243.2 ^ _45779_/Y (OR3x1_ASAP7_75t_R)
       13   72.0  315.2 v _45780_/Y (INVx1_ASAP7_75t_R)
        1   72.4  387.6 v _45937_/Y (AO32x1_ASAP7_75t_R)
        2   52.5  440.2 v _45938_/Y (OR3x1_ASAP7_75t_R)
        3   57.8  497.9 v _45939_/Y (AO32x1_ASAP7_75t_R)
        1   77.5  575.4 v _45951_/Y (OA332x1_ASAP7_75t_R)
        1   16.2  591.6 ^ _45952_/Y (INVx1_ASAP7_75t_R)
        1   31.6  623.2 ^ _45953_/Y (AO221x1_ASAP7_75t_R)
        1   43.8  667.1 ^ _45955_/Y (AO331x1_ASAP7_75t_R)
        1   14.5  681.5 v _45956_/Y (INVx1_ASAP7_75t_R)
        1   44.0  725.5 v _45957_/Y (OA332x1_ASAP7_75t_R)
        1   44.8  770.3 v _45958_/Y (OA332x1_ASAP7_75t_R)
        1   46.0  816.4 v _45959_/Y (OA332x1_ASAP7_75t_R)
        1   41.1  857.4 v _45986_/Y (OA21x2_ASAP7_75t_R)
        2   62.3  919.7 v _46001_/Y (OA211x2_ASAP7_75t_R)
        2   21.7  941.4 ^ _46002_/Y (INVx2_ASAP7_75t_R)
        1   35.5  976.9 ^ _69728_/Y (AND4x1_ASAP7_75t_L)
        1   35.3 1012.2 ^ _69729_/Y (AND5x1_ASAP7_75t_SL)
        1    9.8 1022.0 v _69730_/Y (INVx1_ASAP7_75t_L)
        1   31.6 1053.6 v _69736_/Y (OA331x1_ASAP7_75t_SL)
        1   29.0 1082.6 v _69744_/Y (AO221x1_ASAP7_75t_SL)
        1    9.6 1092.2 ^ _69745_/Y (INVx1_ASAP7_75t_SL)
             0.1 1092.2 ^ u_lane1.mesh_ready_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                 1092.2   data arrival time

This is the path that grows with the hold queue's depth: with 48 entries a lane
it missed in trial synthesis. At 22 entries it has about 95 ps to spare. The
next worst are the lane command valids, which carry the reset gating of the
output, and the L1 route decision.
