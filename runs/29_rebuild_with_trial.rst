Run 29: every release rebuilt, with the clock-tree trial
========================================================

In a clean clone of 52df3ae with an empty HOME and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` rebuilt the kit view, release 1.0 to GDS, the ECO of
release 1.1, the grade and release 2.1, and ran every own check and the
sign-off command on each, in 81 minutes::

   SIGNOFF PASS cre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900_power: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The four final DEFs equal run 27's byte for byte (SHA-256 ``a1d57d60``,
``3f17d73b``, ``da886052``, ``ebe9e0b0``), and the rows that ``--record``
wrote into ``runs/signoff.csv`` came out unchanged. Every own check passed,
for release 2.1 among them::

   reset_check: 124 ENA and SE pins of 62 clock gates at 400 core edges, 0 unknown after reset
   reset_check: 1693 of 10578 flip-flops with a synchronous reset (469 SDFF, 1224 SDFFE) at 400 core edges, 0 unknown after reset
   PASS macro clock gates: 12 macros, each behind a gate of its own
   PASS liberty slow budgets: ... chan_output 607.5 (837.2) of 667 ps, ...
   PASS buffer_gate_open: an assertion of rtl/cre_buffer.sv fires in Verilator and in the simulator
   Estimate 18.681 mW for 12 macros; the sign-off command charges 40.500 mW, each macro in every cycle.

After it, in the same clone, ``make power-cts-trial`` and ``make
grade-cts-trial``, each with ``TRIAL_STAGE`` at ``3_cts`` and at ``5_eco``,
gave run 28's figures to the last digit, reading the activity of the four
sign-off runs just made. The power table of run 28 is read from the same
sign-off runs.

Beside it, in a second clean clone of the same commit, ``THREADS=2 .ci/run``
passed in 1,204 s, 4 s over the 20 minutes that CI aims at, with ``make
signoff`` taking 8 of the machine's 15 cores at the same time. Alone on the
machine, from a clean clone of 918f0c5 with an empty HOME, CI passed in
675 s.

In the project's own folder, on layouts with the same final DEFs,
``signoff run signoff/cre_900_power.toml --release`` then passed again on
89f763c, with the lock check and the record check against the committed rows::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=38476 ... power_mw=68.594 period_ns=1.111 setup_slack_ns=0.12789 hold_slack_ns=0.009115 ...
   SIGNOFF PASS cre_900_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` is empty.
