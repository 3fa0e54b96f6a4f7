Run 14: layout of the reset changes
===================================

Two RTL changes after the freeze (3687203, design review SR-3 and SR-4) and the
fixed outline (2694254) were taken through the flow in the working tree of
3687203, at the flow's default 6 threads, and judged at global placement
before routing. Synthesis gave 39,905 cells (40,029 in run 13), 51.7% of the
fixed core.

The first layout (run 14a) ended with two failures, both from one cause. The
reset synchronizers no longer have an asynchronous reset, so they became scan
flops, and the stitcher ended the ring chain on the first stage of the ring's
reset synchronizer:

::

   FAIL  crossings    4 of 5 items passed
         fail reset/rst_core_n: rst_ring_n to u_ring_reset.stage1: stage 1 of 2
         (u_ring_reset.stage1) must feed one flip-flop of its own clock and nothing
         else, and feeds scan_out[15], u_ring_reset.rst_n
   FAIL chain ends: no chain ends on a synchronizer's first stage; ['u_ring_reset.stage1$_DFF_P_']

The stitcher found synchronizer first stages only among receivers of the other
clock's flops. It now also takes the flops that the reset pins feed, so each
reset synchronizer's second stage follows its first, and no chain ends on
either. Run 14b, from the floorplan with that fix, passed the crossing and
chain checks.

Run 14a was made at 8 threads, and rerunning its first stages at 4 threads for
an own check redid them, because each stage's stamp holds its thread count.
Every later run uses the default.

================================ ============= ============= =============
figure                           run 13        run 14a       run 14b
================================ ============= ============= =============
setup at global placement (SS)   +86.5 (run    +99.7 ps      +123.8 ps
                                 11)
setup after the ECO, flow        --            +129.6 ps     +119.6 ps
setup, sign-off (func, SS)       +172.5 ps     --            +128.8 ps
hold, sign-off (FF)              +6.0 ps       --            +7.0 ps
placed cells                     48,382        --            48,626
die                              29,720 um2    29,720 um2    29,720 um2
================================ ============= ============= =============

The sign-off figures of run 14b are from a partial run of the sign-off command
(``--only`` without the bench, gate simulation, mutants, power and IR, which
waited for the testbench), in which every check run passed except the goals on
the bench's figures, which that run did not measure. The project's own checks
(equivalence, scan flush, four-state reset, floorplan, layout, views,
withdrawn shape, feed points) all passed on it.

Setup is 44 ps below run 13, though still 129 ps positive. The worst path at
SS is the copier's write address incrementer, from
``u_copier.write_address[0]`` to ``u_copier.write_address_next[30]``, through
a chain of 22 OR, NOR and AND gates (1.27 ns arrival). The RTL changes do not
touch that logic, so the difference comes from the placement and repair of a
slightly different netlist. The worst hold path at FF is from
``mesh_req1_hdr[2]`` to ``u_lane1.l0_header[2]``, +7.0 ps, with one hold
buffer.
