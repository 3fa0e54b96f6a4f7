Run 28: power table and clock-tree trial of releases 2.0 and 2.1
================================================================

The plan of release 2.1 asks for its clock tree to be judged before routing:
clock-gating setup at SS with each gate's earlier clock, insertion and skew
with the macro clock pins counted, hold at FF into the macros, and the power
of the placed design. During the release (run 26) the tree was judged only
after routing, from the flow's reports and the project's clock check on the
routed layout. This run makes the judgement at the clock-tree stage, with a
script of its own (``flow/cts_trial.tcl``), and sets release 2.0's tree beside
it. It decided nothing in release 2.1, whose layout was already closed, and
stays as ``make power-cts-trial`` and ``make grade-cts-trial`` for later
releases. The power table of both releases by unit and by class, on which the
logic changes of release 2.1 rest, comes first.

Power table
-----------

``scripts/power_breakdown.py`` sorts the sign-off command's power report of
each instance by unit and by class, and checks its sums against the report's
figures. Run 26 quoted only its logic rows. Both tables here are from the
sign-off runs of run 29 (clean clone of 52df3ae; the layouts equal run 27's),
read with the script of a6ebeab, in mW at TT on the workload. *Macro access*
is the command's fixed 3.375 mW a macro; *macro pins* is the macro view's
energy at each clock edge, which follows the clock at the pin. The gates of
release 2.1 count as clock network in their units' rows.

Release 2.0::

   ============================  =============  =========  =============  ==========  ============  =======  ======
   unit                          clock network  registers  combinational  macro pins  macro access  leakage   total
   ============================  =============  =========  =============  ==========  ============  =======  ======
   u_lane0.u_table macros                0.000      0.000          0.000       9.695        13.500    0.516  23.711
   u_lane0.u_hold                        0.025      0.635          0.000       0.000         0.000    0.003   0.663
   u_lane0, other                        0.000      1.133          0.000       0.000         0.000    0.000   1.133
   u_lane1.u_table macros                0.000      0.000          0.000       9.693        13.500    0.516  23.709
   u_lane1.u_hold                        0.024      0.636          0.000       0.000         0.000    0.002   0.662
   u_lane1, other                        0.000      1.141          0.000       0.000         0.000    0.000   1.142
   u_copier.u_buffer macros              0.000      0.000          0.000       9.822        13.500    0.516  23.838
   u_copier.u_buffer, other              0.000      1.080          0.000       0.000         0.000    0.000   1.080
   u_copier, other                       0.000      2.789          0.000       0.000         0.000    0.001   2.790
   u_ring                                0.000      0.110          0.000       0.000         0.000    0.000   0.110
   reset synchronizers                   0.000      0.003          0.000       0.000         0.000    0.000   0.003
   clock tree buffers and gates          3.537      0.000          0.000       0.000         0.000    0.007   3.544
   spare cells                           0.000      0.000          0.000       0.000         0.000    0.000   0.000
   everything else                       0.000      0.000          3.501       0.000         0.000    0.008   3.509
   total                                 3.586      7.527          3.501      29.211        40.500    1.569  85.894
   ============================  =============  =========  =============  ==========  ============  =======  ======

Release 2.1::

   ============================  =============  =========  =============  ==========  ============  =======  ======
   unit                          clock network  registers  combinational  macro pins  macro access  leakage   total
   ============================  =============  =========  =============  ==========  ============  =======  ======
   u_lane0.u_table macros                0.000      0.000          0.000       2.401        13.500    0.516  16.416
   u_lane0.u_hold                        0.025      0.635          0.000       0.000         0.000    0.003   0.664
   u_lane0, other                        0.021      0.988          0.000       0.000         0.000    0.000   1.009
   u_lane1.u_table macros                0.000      0.000          0.000       2.398        13.500    0.516  16.413
   u_lane1.u_hold                        0.017      0.637          0.000       0.000         0.000    0.001   0.655
   u_lane1, other                        0.021      0.991          0.000       0.000         0.000    0.000   1.013
   u_copier.u_buffer macros              0.000      0.000          0.000       8.772        13.500    0.516  22.787
   u_copier.u_buffer, other              0.071      0.554          0.000       0.000         0.000    0.001   0.626
   u_copier, other                       0.001      2.512          0.000       0.000         0.000    0.001   2.514
   u_ring                                0.000      0.110          0.000       0.000         0.000    0.000   0.110
   reset synchronizers                   0.000      0.003          0.000       0.000         0.000    0.000   0.003
   clock tree buffers and gates          3.070      0.000          0.000       0.000         0.000    0.008   3.078
   spare cells                           0.000      0.000          0.000       0.000         0.000    0.000   0.000
   everything else                       0.000      0.000          3.297       0.000         0.000    0.009   3.305
   total                                 3.226      6.432          3.297      13.570        40.500    1.570  68.594
   ============================  =============  =========  =============  ==========  ============  =======  ======

By class, from release 2.0 to release 2.1:

=============================== ============ ============ =========================================
class                           release 2.0  release 2.1  rows that moved it
=============================== ============ ============ =========================================
macro access (fixed)            40.500       40.500       none: the command charges every macro
macro pins                      29.211       13.570       bank enables, macro gates
registers                       7.527        6.432        register gates (lane, buffer, copier)
clock network                   3.586        3.226        register gates: their leaf buffers idle
combinational                   3.501        3.297        38,476 cells after synthesis, not 39,776
leakage                         1.569        1.570        --
total                           85.894       68.594
=============================== ============ ============ =========================================

What was run
------------

In the project's folder at 52df3ae, on the layouts of run 27 (release 2.1's
final DEF ``ebe9e0b0``, release 2.0's ``da886052``), and again in run 29's
clean clone of the same commit after its ``make signoff``, with the same
figures::

   make power-cts-trial                      # release 2.1, clock-tree stage, placement wires
   make grade-cts-trial                      # release 2.0, the same
   make power-cts-trial TRIAL_STAGE=5_eco    # each routed layout, extracted wires
   make grade-cts-trial TRIAL_STAGE=5_eco

The timing figures are the layout tool's at SS and FF with the grade's
constraints, OCV and uncertainty. The power figure is the layout tool's at TT,
on the pin activity of the workload that each release's sign-off run wrote
(99% of its pins found on the tree and all of them once routed; the tree's and repair's cells
take the activity that timing propagates). That activity comes from the
sign-off run of the finished layout, so in a later release the trial can use
only an earlier run's. The macros' timing view carries a flat energy for each
clock edge and no model of an access, so the macro row shows how the gates cut
clock edges, not the memories' power.

Figures
-------

=========================================== ============ ============ ============ ============
figure                                      2.0, tree    2.1, tree    2.0, routed  2.1, routed
=========================================== ============ ============ ============ ============
setup at SS, worst path                     +67.4 ps     +96.5 ps     +86.4 ps     +112.9 ps
hold at FF, worst path                      +7.6 ps      +7.0 ps      +9.3 ps      +9.3 ps
clock-gating setup at SS, every gate        +123.1 ps    +177.5 ps    +157.5 ps    +196.7 ps
clock-gating setup at SS, macro gates       none         +206.2 ps    none         +207.8 ps
``clk_core`` insertion at SS                259.9 ps     268.0 ps     256.1 ps     262.7 ps
``clk_core`` skew at SS                     63.4 ps      63.1 ps      62.4 ps      59.0 ps
``clk_core`` insertion and skew at FF       155.0, 41.3  158.9, 42.8  152.5, 40.9  153.9, 38.7
macro clock pins at SS, earliest to latest  237.7-259.9  245.3-266.0  233.8-256.1  242.5-260.1
hold at FF into the macros                  +15.3 ps     +14.5 ps     +15.8 ps     +16.0 ps
setup at SS into the macros                 +412.0 ps    +347.7 ps    +407.1 ps    +342.7 ps
logic power at TT, workload                 14.73 mW     13.07 mW     14.80 mW     13.12 mW
  registers                                 7.54 mW      6.44 mW      7.54 mW      6.45 mW
  combinational                             3.53 mW      3.33 mW      3.58 mW      3.37 mW
  clock network                             3.66 mW      3.30 mW      3.68 mW      3.30 mW
macros, the view's energy a clock edge      30.78 mW     15.10 mW     30.79 mW     15.12 mW
=========================================== ============ ============ ============ ============

Insertion and skew count every sink, the macro clock pins among them, with the
derates, as the project's clock check does; the routed columns equal that
check's figures in runs 24 and 27. The flow's stage report at the end of the
clock-tree step read +69.2 ps (2.0) and +103.8 ps (2.1) of setup, where the
trial estimates the wires again from the saved placement.

Reading
-------

- Each of the twelve macro gates takes its clock 41 to 45 ps before its macro
  pin (204.0 to 222.9 ps at SS on the tree), at the level of release 2.0's
  macro buffers, so the clock-gating check has at least 206 ps. The worst
  gate is a register group's (the lane 0 skid entry), at +177.5 ps.
- The earliest and latest macro pins arrive 6 to 8 ps later than behind
  release 2.0's buffers (single macros 2 to 20 ps, on trees built over
  different placements). The latest is 266.0 ps on the tree, 12 ps inside
  the 278 ps limit, and a register is the latest sink once routed
  (262.7 ps). Skew stays at release 2.0's.
- Hold into the macros at FF is +14.5 ps on the tree and +16.0 ps routed,
  against +15.3 and +15.8 ps in release 2.0: the later macro clock did not
  cost the macro inputs their margin. The block's worst hold lies elsewhere
  (sign-off +8.4 ps in release 2.0, +9.1 ps in release 2.1).
- Setup into the macros fell by 64 ps, to +347.7 ps. Its worst endpoint moved
  from a buffer macro's chip enable to a table bank's, which now decodes the
  entry's bank (the path itself was not read). It is far from the block's
  worst path.
- The layout tool's logic power at TT on the workload fell from 14.73 to
  13.07 mW on the tree and changed by under 0.1 mW through routing; the
  sign-off command read 14.6 and 12.9 mW for the same groups (runs 24
  and 27). By the view's clock-edge energy the macros' share halved, as the
  gated clock toggles of the sign-off run show (run 26b).

The trial stops on input it cannot read. Given release 2.0's activity on
release 2.1's tree, and ``tests/cases/activity_unread.tcl`` (a line without
its duty), it ended with::

   Error: cts_trial.tcl, 193 trial: 133348 of 216823 activity pins found in the layout
   Error: cts_trial.tcl, 193 trial: unread activity line: set "::so::activity(u_lane0.skid_valid$_SDFF_PP0_.CLK)" {1.8e+09}
