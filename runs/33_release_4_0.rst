Run 33: release 4.0, release 2.1 at 1 GHz
==========================================

Release 4.0 is release 2.1 with ``clk_core`` at 1.000 ns (the plan, Release
4.0). This run took release 2.1's patched sources through synthesis at the new
period, the first placement, the clock-tree trial, routing and the scripted
ECO stage to the sign-off command, then took the plan's first two levers and
signed the result off. It ran in the project's folder on the configuration of
b940e3a and its parents (the flow at 5d6f975, the tree-settings hook at
b0ea287), with four to eight threads and the tools of ``tools/README.rst``.
Layouts built at four, six and eight threads gave the same DEF byte for byte.
Release 2.1 was built again beside it after the clock-tree script changed, and
its final DEF is still ``ebe9e0b0``; release 3.0's is still ``fc7cf1b3``.

Bench at 1.000 ns
-----------------

The first bench run with the period alone failed one run of sixteen::

   FAIL  bench        15 of 16 items passed
         fail run/test=ring_resets: watchdog: ring_resets still running after 45001 cycles

``ring_resets`` is paced by the 10 ns ring clock, so at a shorter core period
it takes more core cycles: it ended at 46,543 cycles once its watchdog was
set in time (56.25 us, 45,000 cycles at 1.25 ns) in ``eco/1000/tb_period.patch``.
Every other run passed with the period alone. The bench's figures equal
release 2.1's in cycles: latency 6, 2.000 requests a cycle, stream free 54
and 53 cycles, and PACE 16 reads 16.000 GB/s. Coverage is 100% of lines and
99.0% of branches, and 27 of 30 general and 20 of 20 control mutants are
caught.

First placement
---------------

Synthesis at 1.000 ns gave 38,756 cells (release 2.1: 38,476), 1,133 of them
LVT and 405 SLVT (release 2.1: 527 and 246), and 51.3% utilization of the core.
At global placement release 4.0 read +38.1 ps of setup at SS on placement
wires (release 2.1: +139.8 ps at 1.111 ns), where the plan had expected a
start near -100 ps. Placement's timing repair found no setup violation and
changed no cell's threshold. The ten worst endpoints of each group, each read
in both placed layouts at SS (ps); *data path* is the change of the data
arrival, apart from the 111 ps of period and the capture side:

========================================== ========= ========= ========= =============
endpoint, release 4.0's ten worst          4.0       2.1       change    data path
========================================== ========= ========= ========= =============
``u_lane1.l2_old``                         +37.3     +139.7    -102.4    -1.4
``u_lane0.l2_old``                         +65.4     +214.6    -149.2    +45.3
``u_lane1.mesh_ready_q``                   +65.9     +202.9    -137.0    +25.2
``u_copier.write_ok``                      +69.5     +167.6    -98.1     -15.8
``u_lane1.l2_new``                         +70.7     +136.7    -66.0     -54.5
``u_lane1.l2_match``                       +81.3     +219.8    -138.5    +21.6
``u_lane1.u_hold.entry_passed[4]``         +82.0     +282.5    -200.5    +82.5
``u_lane0.u_hold.entry_passed[21]``        +86.3     +209.4    -123.1    +18.3
``u_lane1.u_hold.entry_passed[18]``        +87.8     +298.7    -210.9    +99.8
``u_lane0.mesh_ready_q``                   +88.0     +170.1    -82.1     -28.9
========================================== ========= ========= ========= =============

========================================== ========= ========= ========= =============
endpoint, release 2.1's ten worst          4.0       2.1       change    data path
========================================== ========= ========= ========= =============
``u_lane1.l2_new``                         +70.7     +136.7    -66.0     -54.5
``u_lane1.l2_old``                         +37.3     +139.7    -102.4    -1.4
``u_copier.write_same``                    +94.5     +150.7    -56.2     -43.7
``u_lane0.u_hold.entry_passed[10]``        +253.3    +166.4    +86.9     -187.2
``u_copier.write_ok``                      +69.5     +167.6    -98.1     -15.8
``u_lane0.mesh_ready_q``                   +88.0     +170.1    -82.1     -28.9
``u_lane0.stream_pending[6]``              +128.6    +175.4    -46.8     -63.8
``u_copier.write_rule``                    +102.1    +181.7    -79.6     -10.1
``u_lane0.stream_pending[3]``              +151.6    +184.2    -32.6     -78.2
``u_lane0.stream_pending[4]``              +153.8    +188.9    -35.1     -75.6
========================================== ========= ========= ========= =============

Every endpoint moved by more than 20 ps, since every path lost the 111 ps of
period. Past that, the data paths moved by more than 20 ps at twelve of the
sixteen endpoints. ``make fast-paths`` and ``make power-paths`` with
``PATH_ENDPOINTS=runs/33_endpoints.txt`` give each worst path's start
register, cell stages and thresholds in both layouts, and they name two
causes:

- The same path, with other thresholds. ``entry_passed[18]`` of lane 1 starts
  at the same hold-queue entry in both layouts, through 19 and 20 stages, and
  is 99.8 ps slower in release 4.0, whose path holds 1 SLVT cell against 5.
  Release 2.1's placement repair started inside its margin and swapped 2,473
  cells to a faster threshold (run 30); release 4.0's found no setup
  violation and swapped none. ``entry_passed[10]`` of lane 0 is the reverse:
  the same start, 7 SLVT cells against 4, and 187.2 ps faster, as synthesis
  at the shorter period mapped it.
- Another worst path. At ``entry_passed[4]``, the request readies of both
  lanes, ``l2_old`` of lane 0, ``l2_match``, ``l2_new``, ``write_same`` and
  ``stream_pending``, the worst path starts at another register in each
  layout (for example ``l1_header[16]`` through 14 stages against the
  copier's ``live[4]`` through 20 for lane 0's ``l2_old``, and ``l3_header``
  against ``l3_valid`` for ``stream_pending``). Synthesis at 1.000 ns and a new
  placement rebuilt these cones, so the two figures compare different paths
  into one register, and the change is not one path's.

In the ``clk_ring`` group every endpoint keeps over 5 ns. The named paths of
``flow/paths.tcl``: the write-address incrementer +127.5 ps, the command
valids +178.8 ps.

Congestion, on the placed layout (``make fast-congestion``): 13.35% of the
tracks used, no overflow, 471,220 um of global-route wire (release 2.1:
478,485 um), the worst gcell outside the macros at 94.3% (release 2.1: 94.4%)
and 324 gcells above 80% (release 2.1: 383). The router's global route on the
clock-tree database wrote no congestion report, which it writes only for
overflow, and detailed routing ended with no violation.

Clock-tree trial and levers
---------------------------

``make fast-cts-trial`` ran on the clock-tree database and on the routed
layout (``TRIAL_STAGE=5_eco``) of the first layout (release 2.1's tree and
steps, run 33a) and of the final one (both levers, 33d), each with the
workload activity of release 4.0's sign-off run (98 to 100% of
its pins found in each layout). Release 2.1's columns are run 28's, at 1.111 ns.

=========================================== ============ ============ ================= ================== ============ ============
figure                                      2.1, tree    2.1, routed  4.0 first, tree   4.0 first, routed  4.0, tree    4.0, routed
=========================================== ============ ============ ================= ================== ============ ============
setup at SS, worst path (layout tool)       +96.5 ps     +112.9 ps    +33.3 ps          +58.9 ps           +36.5 ps     +62.5 ps
hold at FF, worst path (layout tool)        +7.0 ps      +9.3 ps      +7.0 ps           +10.1 ps           +6.1 ps      +8.6 ps
clock-gating setup at SS, every gate        +177.5 ps    +196.7 ps    +100.0 ps         +122.1 ps          +96.4 ps     +103.3 ps
clock-gating setup at SS, macro gates       +206.2 ps    +207.8 ps    +165.7 ps         +227.0 ps          +203.5 ps    +217.7 ps
clk_core insertion at SS                    268.0 ps     262.7 ps     270.2 ps          265.7 ps           236.5 ps     233.4 ps
clk_core skew at SS                         63.1 ps      59.0 ps      71.3 ps           70.6 ps            60.6 ps      58.2 ps
clk_core insertion and skew at FF           158.9, 42.8  153.9, 38.7  161.2, 47.8       157.8, 46.8        161.5, 49.2  157.6, 45.5
latest register clock pin at SS             --           262.7 ps     270.2 ps          265.7 ps           236.5 ps     233.4 ps
macro clock pins at SS, earliest to latest  245.3-266.0  242.5-260.1  247.0-264.4       244.6-259.3        216.8-230.0  215.1-227.7
hold at FF into the macros                  +14.5 ps     +16.0 ps     +15.9 ps          +17.8 ps           +15.9 ps     +15.7 ps
setup at SS into the macros                 +347.7 ps    +342.7 ps    +253.5 ps         +254.3 ps          +254.9 ps    +238.8 ps
logic power at TT, workload                 13.07 mW     13.12 mW     14.48 mW          14.53 mW           14.88 mW     15.10 mW
=========================================== ============ ============ ================= ================== ============ ============

The first layout missed two of the project's own checks, as the plan and
design review FG-1 and FG-5 expected: ``clk_core`` insertion 265.6 ps against
250 ps, and the channel outputs' 646.2 ps against 600 ps in the slow Liberty
view. Its latest sinks were a copier register (265.7 ps) and the buffer's
macro pins (259.3 ps). Sign-off passed on it (+69.7 ps, hold +8.6 ps), since
the command judges neither figure.

Lever 1, the tree (``flow/fast/tree.tcl``, 33b): the tree's buffers and the
twelve macro gates at SLVT together. Insertion fell to 233.4 ps and skew to
58.2 ps, and the macro pins moved with the registers (215 to 228 ps, latest
register 233.4 ps), so the registers stay the latest sinks and the macros 6 ps
inside them. The channel outputs read 649.9 ps, 3.7 ps worse, which is FG-1's
case: the tree lowers both the arc and the earliest arrival.

Lever 2, the output paths (``flow/fast/port_paths.tcl``, 33c): the view
counts each output arc up to the port buffer's largest load, 92 fF for a BUFx2.
Placement put a BUFx3 at SLVT on each port; its repair then sized 450 of the
output buffers down to an RVT BUFx2, which the SDC's 10 fF load allows. At
92 fF at SS the RVT BUFx2 takes 318 ps and the SLVT BUFx3, with the same
largest load, 147 ps. The step puts those 450 buffers back to BUFx3 at SLVT
and swaps the 902 cells on the worst paths to each output to SLVT. The channel
outputs fell to 395.8 ps of 600 (401.9 ps after the hold repair below), the
mesh outputs to 366.4 of 552.

The faster output registers took hold margin from their other loads: sign-off
read +4.3 ps at FF on a scan hop between two of them (33c). The step's hold
repair now keeps the flow's own 4 ps margin, which added 1,238 hold buffers
(33d): functional hold at FF rose to +7.9 ps, and the worst hold of both modes
is +4.7 ps, from ``scan_in[8]`` to the first flop of its chain in shift mode,
a path whose hold the layout tool reads at +8.6 ps. Levers 3 and 4 (a Vt plan
by slack, RTL patches) were not needed.

Layout
------

The final layout at each stage, as the layout tool reads it:

====================== ============== ============== ==============
stage (layout tool)    setup at SS    hold at FF     cells
====================== ============== ============== ==============
2_place                +38.1 ps       -5.9 ps        47,434
3_cts                  +35.9 ps       +6.3 ps        50,458
4_route                +29.8 ps       +9.6 ps        51,470
5_eco                  +63.0 ps       +8.6 ps        52,733
====================== ============== ============== ==============

Global routing left no overflow and detailed routing no violation. The ECO
stage's repair, release 2.1's output step and release 4.0's rerouted the nets
that they touched.

The own checks at each step:

================================== ============== ============== ============== ==============
view check, slow Liberty (own)     limit          first layout   tree lever     both levers
================================== ============== ============== ============== ==============
channel outputs                    600 ps         646.2 ps       649.9 ps       401.9 ps
channel outputs, arc from the port --             867.0 ps       859.6 ps       611.6 ps
mesh outputs                       552 ps         482.2 ps       484.3 ps       366.4 ps
channel inputs                     600 ps         566.6 ps       544.8 ps       530.7 ps
mesh inputs                        552 ps         415.4 ps       383.6 ps       383.7 ps
clk_core insertion at SS (own)     250 ps         265.6 ps       233.4 ps       233.4 ps
clk_core skew at SS (own)          100 ps         70.5 ps        58.2 ps        58.0 ps
SLVT share (own)                   32%            1.7%           4.4%           6.9%
placed cells (own)                 about 48,000   48,147         47,050         48,288
================================== ============== ============== ============== ==============

Sign-off
--------

``signoff run signoff/cre_1000.toml --record`` on the final layout (33d):
SIGNOFF PASS, 29 checks passed, the rest not applicable (antenna: the kit has
no rules; rebuilt, levels, faults: nothing listed; record: written).

======================================== ============================== ==============================
figure (sign-off command, run 33d)       target                         release 4.0
======================================== ============================== ==============================
setup at SS, functional mode             0 or more at 1.000 ns          +78.6 ps (u_lane0.l2_old)
hold, worst of both modes                0 or more                      +4.7 ps (shift mode, FF,
                                                                        scan_in[8] to the first flop
                                                                        of its chain)
hold, functional mode at FF              0 or more                      +7.9 ps (chan_rd_data[94] into
                                                                        the buffer's return data)
shift mode setup at SS                   0 or more at 10 ns             +753 ps
power, workload at TT                    at most 84 mW                  76.6 mW (45.0 mW of it the
                                                                        fixed macro charge)
static IR drop                           within 3% a rail               0.91% on VSS, 0.86% on VDD
bench                                    6 cycles, 2 a cycle, at most   6, 2.000, 16.000 GB/s, 54 and
                                         16.0 GB/s, 54 and 53 cycles    53
coverage                                 90% lines and branches         100% lines, 99.0% branches
mutants                                  as the limits                  27 of 30, 20 of 20 control
frozen (release 1.1's final DEF)         no change                      ports, pins, pin order and
                                                                        outline unchanged
routing, DRC, LVS                        no error beyond a stock        0 router violations; the
                                         block's                        checks pass
port skew at the port registers          50 ps                          18.8 ps
======================================== ============================== ==============================

``make fast-checks`` passed every own check: equivalence of the final
netlist, the scan flush (10,578 flops in 16 chains, 13,406 bits), the
internal reset check, the floorplan and scan check on the final DEF (531 spare
cells in 59 clusters, 1.10% of 48,288), the layout check (insertion 233.4 ps,
skew 58.0 ps, SLVT 6.9%, 12 macros each behind its own gate), the view check
(above), the feed points (126 VDD and 119 VSS), no withdrawn macro, the frozen
pin list against release 1.1's final DEF, the assertion test on release 4.0's
copy, and the LEF equal to release 1.1's byte for byte.

Placed cells: 48,288 against release 2.1's 48,063 (design review FG-4);
synthesis 38,756 against 38,476.

Power
-----

From ``make fast-macro-estimate`` on the sign-off run (estimates: the macro's
timing view has a flat energy a clock edge and no model of an access), beside
release 2.1's table of run 28:

================================== ============ ============ ============
class, mW at TT on the workload    release 2.1  release 4.0  change
================================== ============ ============ ============
macro access (fixed charge)        40.500       45.000       +4.500
macro pins                         13.570       15.041       +1.471
registers                          6.432        7.215        +0.783
clock network                      3.226        3.978        +0.752
combinational                      3.297        3.666        +0.369
leakage                            1.570        1.665        +0.095
total                              68.594       76.565       +7.971
access-weighted macro estimate     18.7         20.697       +2.0
================================== ============ ============ ============

By unit (release 2.1's from run 28; the gates count as clock network in their units' rows):

============================== ============ ============ ==========
unit, mW at TT on the workload release 2.1  release 4.0  ratio
============================== ============ ============ ==========
u_lane0.u_table macros         16.416       18.183       1.11
u_lane0.u_hold                 0.664        0.737        1.11
u_lane0, other                 1.009        1.140        1.13
u_lane1.u_table macros         16.413       18.183       1.11
u_lane1.u_hold                 0.655        0.739        1.13
u_lane1, other                 1.013        1.146        1.13
u_copier.u_buffer macros       22.787       25.221       1.11
u_copier.u_buffer, other       0.626        0.738        1.18
u_copier, other                2.514        2.807        1.12
u_ring                         0.110        0.122        1.11
reset synchronizers            0.003        0.004        1.33
clock tree buffers and gates   3.078        3.860        1.25
spare cells                    0.000        0.000        --
everything else                3.305        3.685        1.11
total                          68.594       76.565       1.12
============================== ============ ============ ==========

Of the rows above 0.1 mW, the clock tree's grows most (1.25 times the power at
1.11 times the clock), with its SLVT buffers. The fixed charge grows with the
3.75 mW a macro, and the macro pins, registers and clock network with the
clock. The plan's scaling of release 2.1 to 1 GHz gave about 76 mW; release
4.0 reads 76.6 mW. Leakage rose by 0.1 mW with 3,349 SLVT cells against 558.

Not done in this run
--------------------

The model checks were not run on release 4.0's copy, whose models are release
1.1's. No RTL patch was written, so nothing was proved equal to release 2.1's
RTL beyond the netlist's equivalence to the copy's RTL, which is release
2.1's. The gap between the layout tool's hold on the scan input path (+8.6 ps)
and the sign-off command's (+4.7 ps) was not traced.
