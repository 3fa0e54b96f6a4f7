Run 26: release 2.1, gated macro clocks
=======================================

Release 2.1 gives each of the twelve macros a clock gate of its own, enabled by
its chip enable, and lets a lookup enable only the table bank that holds its
entry (:doc:`../doc/plan`, Release 2.1). Five layouts were built from the
grade's sources with ``make power``, each from synthesis to the hand-off views
in about nine minutes.

First layout, LVT gate (1372de0)
--------------------------------

The first patch named ``ICGx8DC_ASAP7_75t_L`` for the macro gates. The layout
closed in the flow (setup +127.7 ps at SS, hold +6.9 ps at FF on extracted
wires), and the sign-off command's bench, coverage and mutant checks passed on
the patched copy (28 of 30, 20 of 20). The project's own bench script loads
only the kit's RVT cell models, so ``make power-bench`` and the assertion test
could not build the LVT gate. The sign-off run on this layout was stopped and
the gate changed to ``ICGx8DC_ASAP7_75t_R`` (c380b13), whose delay into the
macro's clock pin (48 ps at SS) is that of the tree's BUFx12 leaf buffer (44 ps).

Run 26a, macro gates (c380b13)
------------------------------

::

   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cre_900_power: run once with --record, and commit it
   SIGNOFF FAIL cre_900_power (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but ``record`` passed, and that one only asks for the
configuration's first row in ``runs/signoff.csv``. Power on the workload fell
from 85.9 to 70.1 mW. Setup slack at SS was +48.5 ps, on the hold queue's
release logic into ``mesh_ready_q``, where synthesis of the changed RTL built a
longer chain of ``OA332`` cells than in release 2.0. The latest clock pin at SS
is a table macro's, at 271.7 ps of the 278 ps limit (release 2.0: 256.1 ps).
The gate takes its clock where release 2.0's macro buffer did, but its own
delay and its clock pin's load on the leaf-level net put the macro pin about
15 ps later.

Logic power
-----------

The breakdown of release 2.0 (``scripts/power_breakdown.py`` on its sign-off
power run) gives 14.6 mW of logic, of which register clock pins are most.
Every register with an enable is still clocked in every cycle, and the only
clock gates were the hold queue's. The largest groups that load without a
valid beat, or share one enable, and the fix taken for each:

=============================================== =========== ======================================
registers                                       flops       load only
=============================================== =========== ======================================
lane skid entries (both lanes)                  212         when the lane stalls
buffer skid entry                               257         when the port register keeps its beat
buffer write-data port register                 257         when a beat moves into it
buffer read-return entry                        264         on a returning beat
copier table word and row                       264         in the table word state (0.8% of
                                                            cycles)
=============================================== =========== ======================================

Each group sits behind one ``cre_clock_gate`` (ICGx1, open in reset), in
``eco/900_power/rtl_register_gates.patch`` (3ec4439). Cells that timing repair
left at LVT or SLVT were also measured: every one of them has more slack than
the block's worst path, but swapping the 437 with at least 200 ps of slack to
RVT took setup to +42 ps and would save about 0.01 mW at TT, so none was
swapped. The copier's stream contexts and slot table, the hold queue's release
registers and ``done`` copies were estimated at a further 1.5 to 2.5 mW behind
gates of their own, and are left for a later release.

Run 26b, macro and register gates (3ec4439)
-------------------------------------------

::

   PASS  ir           2 of 2 items passed, 682 s
   PASS  mutants      2 of 2 items passed, 752 s
   figures: ... synth_cells=38904 ... power_mw=68.639 period_ns=1.111 setup_slack_ns=0.15336 hold_slack_ns=0.008517 ...
   SIGNOFF PASS cre_900_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

This run wrote the configuration's rows of ``runs/signoff.csv`` (``--record``).
Every own check of ``make power-checks`` passed: equivalence of the final
netlist with release 2.1's own RTL, scan flush (16 chains, 10,578 flops),
four-state reset, floorplan and scan, layout (with ``--gated-macros``), views,
feed points, withdrawn shape, frozen pins, and the assertion test::

   PASS macro clock gates: 12 macros, each behind a gate of its own
   PASS insertion clk_core slow: latest arrival 272.9 ps, limit 278 ps
   PASS skew clk_core slow: 84.1 ps between the earliest and latest sinks, derates included, limit 111 ps
   PASS lookup_two_banks: an assertion of rtl/cre_table.sv fires in Verilator and in the simulator

The same layout check fails on release 2.0's layout, whose macros hang on
buffers::

   FAIL macro clock gates: 12 of 12 macros not behind a gate of their own, first u_copier.u_buffer.u_bank0.u_macro clk on clknet_macro_0 with clkbuf_macro_0 Y (BUFx12_ASAP7_75t_L); ...

The macros' clock pins in the power run's activity (``make
power-macro-estimate``) toggle at 0.89 of ``clk_core`` in the buffer, where the
copy runs throughout the workload, and at 0.10 to 0.39 in the table banks. The
access-weighted estimate of macro power is 18.7 mW, against the command's
40.5 mW, which charges every macro in every cycle.

Run 26c, slot table reset (d421171)
-----------------------------------

The reset check was given an option (``--internal``) that also watches every
clock-gate enable and every register with a reset after reset. On run 26b's
netlist, and on release 2.0's, it failed (the six register lines are shown
here as two)::

   reset_check: 124 ENA and SE pins of 62 clock gates at 400 core edges, 0 unknown after reset
   reset_check: 1309 of 10578 flip-flops with a synchronous reset (469 SDFF, 840 SDFFE) at 400 core edges, 6 unknown after reset
   reset_check: UNKNOWN register u_copier.head_stream[0..2]$_SDFF_PP0_ from idle cycle 3
   reset_check: UNKNOWN register u_copier.retire_stream[0..2]$_SDFF_PP0_ from idle cycle 3
   RESET CHECK FAIL

The copier's write and retire heads load their stream number from the slot
table in every cycle, and the table had no reset. No macro's unknown read data
reached a register or an enable. ``eco/900_power/rtl_stream_slots.patch`` clears
the slot table in reset, and the check then passed with 1,693 reset registers
and 0 unknown. The new layout met timing in the flow (+83.7 ps), but its latest
macro clock pin arrived 275.5 ps after the clock pin at SS, 2.5 ps inside the
limit. Its sign-off run was stopped.

Run 26d, LVT macro gates in the layout (8c10e9a)
------------------------------------------------

The macro pins arrive late because each gate (48 ps at SS) and its clock pin's
load stand where release 2.0's leaf-level buffer stood, about 20 ps after the
registers' leaves. The RTL keeps the RVT gate, whose simulation model every
bench loads, and the clock-tree step now swaps each placed macro gate to its
LVT twin (36 ps), as timing repair already does with the hold queue's gates.
The latest sink at SS is then a register again:

::

   PASS insertion clk_core slow: latest arrival 262.7 ps, limit 278 ps
   PASS skew clk_core slow: 59.0 ps between the earliest and latest sinks, derates included, limit 111 ps
   PASS macro clock gates: 12 macros, each behind a gate of its own

The sign-off command passed (68.6 mW, setup +128.8 ps, hold +9.1 ps), but the
own view check failed on one output arc of the slow timing view::

   FAIL liberty slow budgets: ... chan_output 668.3 (898.0) of 667 ps, ...; over: chan_l0_valid 668.3 ps over 667

The view counts the arc from the port register's own clock pin, while the SDC
counts the budget from the mean arrival, so the flow saw 214.7 ps of slack on
the same path. ``u_lane0.l5_valid`` drives 16.7 fF, and the path to the pin
ran through an INVx1 at 100 ps of slew before the reset gate and the port
buffer. Release 2.0 had read 662.5 ps on the channel outputs.

Run 26e, LVT output paths (9ed8537)
-----------------------------------

The repair stage of release 2.1 now swaps the cells on the worst paths into
the valid and ready outputs to their LVT twins (``flow/port_paths.tcl``), 20
cells in all, leaving the reset branch buffers that an earlier step keeps from
repair, and repairs hold again. Setup in the flow stayed at +112.9 ps and hold
at +9.3 ps, and the view check passed::

   port_paths: 20 cells on the valid and ready output paths swapped to LVT
   PASS liberty slow budgets: ... chan_output 607.5 (837.2) of 667 ps, ... mesh_output 439.1 (668.8) of 613 ps, ...

Run 27 rebuilt every release from a clean clone of this tree and signed it
off; its figures stand in the table below.

Figures
-------

============================== =============== =============== =============== ===============
figure                         release 2.0     26a             26b             26d
============================== =============== =============== =============== ===============
power, workload at TT          85.9 mW         70.1 mW         68.6 mW         68.6 mW
macro power (command)          71.3 mW         55.6 mW         55.6 mW         55.6 mW
register power                 7.5 mW          7.5 mW          6.5 mW          6.4 mW
clock network                  3.6 mW          3.5 mW          3.2 mW          3.2 mW
setup at SS                    +99.0 ps        +48.5 ps        +153.4 ps       +128.8 ps
hold at FF                     +8.4 ps         +6.7 ps         +8.5 ps         +9.1 ps
cells after synthesis          39,776          39,777          38,904          38,476
placed cells (own check)       49,017          49,376          48,199          48,055
insertion, SS (own check)      256.1 ps        271.7 ps        272.9 ps        262.7 ps
skew, SS (own check)           62.4 ps         73.0 ps         84.1 ps         59.0 ps
IR drop, VSS / VDD             0.98% / 0.80%   0.83% / 0.76%   0.83% / 0.76%   0.83% / 0.76%
SLVT share                     0.8%            0.1%            0.7%            1.2%
============================== =============== =============== =============== ===============

The macro figures rest on the macro's typical-only timing view and the
command's fixed charge of 3.375 mW a macro, so they and the IR drop are
estimates. The table's and the buffer's ``macro_mw`` term does not follow the
accesses, so the command's figure keeps 40.5 mW of it.
