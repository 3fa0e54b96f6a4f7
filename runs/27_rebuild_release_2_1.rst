Run 27: every release rebuilt with release 2.1
==============================================

In a clean clone of 9ed8537 with an empty HOME and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` rebuilt the kit view, release 1.0 to GDS, the ECO of
release 1.1, the grade and release 2.1, and ran every own check and the
sign-off command on each, in 79 minutes::

   SIGNOFF PASS cre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900_power: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check has no locked copy to read in a clean clone, and ran in the
project's own folder instead, in the release run below. The final DEFs of releases 1.0, 1.1 and
2.0 equal run 25's byte for byte (SHA-256 ``a1d57d60``, ``3f17d73b``,
``da886052``), and their rows of ``runs/signoff.csv`` came out unchanged.
Release 2.1's final DEF (``ebe9e0b0``) equals run 26e's. Every own check of
``make power-checks`` passed on it::

   equivalence: passed (exit 0), the 12 macros compared at their pins alone
   SCAN FLUSH PASS
   reset_check: 124 ENA and SE pins of 62 clock gates at 400 core edges, 0 unknown after reset
   reset_check: 1693 of 10578 flip-flops with a synchronous reset (469 SDFF, 1224 SDFFE) at 400 core edges, 0 unknown after reset
   PASS macro clock gates: 12 macros, each behind a gate of its own
   PASS insertion clk_core slow: latest arrival 262.7 ps, limit 278 ps
   PASS liberty slow budgets: ... chan_output 607.5 (837.2) of 667 ps, ...
   PASS buffer_gate_open: an assertion of rtl/cre_buffer.sv fires in Verilator and in the simulator

The macro estimate after the sign-off run read 18.7 mW for the twelve macros,
against the command's fixed 40.5 mW. The sign-off figures of release 2.1:

============================== =====================
figure                         release 2.1, run 27
============================== =====================
power, workload at TT          68.6 mW
macro power (command)          55.6 mW
register power                 6.4 mW
clock network                  3.2 mW
combinational power            3.3 mW
setup at SS                    +127.9 ps
hold at FF                     +9.1 ps
shift mode setup at SS         +877.7 ps
cells after synthesis          38,476
placed cells                   48,063 (own check)
IR drop, VSS / VDD             0.83% / 0.76%
mutants                        27 of 30, 20 of 20
coverage, lines and branches   100%, 99.0%
============================== =====================

The power and IR figures rest on the macro's typical-only view and the fixed
3.375 mW a macro, so they are estimates. The one new mutant survivor (bit 2 of
the slot table's reset value) is listed in the verification page.

Beside it, in a second clean clone of the same commit, ``THREADS=2 .ci/run``
passed in 1,128 s with its three groups side by side, ``make signoff`` running
at the same time.

In the project's own folder, on a build with the same final DEF,
``signoff run signoff/cre_900_power.toml --release`` then passed, with the lock
check and the record check against the rows that run 27 wrote::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cre_900_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

After the run, 2af6bfe built release 2.1's make settings on the grade's,
gave the grade's and release 2.1's own checks one recipe, and let the
gated-macro layout check read its nets with the floorplan check's DEF reader.
No build input changed. ``make grade-checks`` and ``make power-checks`` passed
again on the same layouts, the layout check failed as before on release 2.0's
DEF and on a copy of release 2.1's with two macros on one gate, and
``THREADS=2 .ci/run`` passed on 2af6bfe from a clean clone in 1,125 s.
