Run 20: the grade from a clean clone, and its mutant survivor
=============================================================

``make signoff THREADS=8`` in a clean clone of 066e090 with an empty HOME
rebuilt release 1.0, the ECO of release 1.1 and the 900 MHz grade, ran the own
checks of each layout and the sign-off command on each configuration. It took
40 minutes. Every own check passed on all three layouts (equivalence of the
final netlist, scan flush, reset simulation, floorplan, layout, views, feed
points, withdrawn shape, and the ECO's frozen list and the grade's frozen pins),
and the verdicts were:

::

   SIGNOFF PASS cre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS cre_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   frozen_pins: flow/pins_release_1_1.txt holds the 906 pins of build/eco1/layout/final/cre.def

The lock check is not applicable in a clone outside the project's own folder.
The grade's final DEF equals run 19's byte for byte: setup +175.1 ps at SS and
hold +7.7 ps at FF.

Mutant survivor
---------------

Run 19's mutant check on the grade caught 19 of 20 control mutants, where
release 1.1's bench at 1.25 ns catches 20:

::

   109,control,survived,,"...rtl/cre_copier.sv:471: u_copier.probes[392] inverted in 'if (probes[p].valid &&
   probes[p].line == write_match', in the logic of u_copier.write_block"

Bit 392 is the old-map flag of lane 1's request in L2, where the copier's write
hold reads it. Release 1.1's bench caught the mutant only in ``start_zero``'s
random lane 1 reads at 1.25 ns:

::

   ERROR cycle 3927: lane 1 request 800000058 to line 00000006 took the old map after the copier wrote line 00000009 onto that location

At 1.111 ns the two ring writes that start the migration take 9 core cycles
each in place of 8, so the copy starts 162 cycles later against the same
traffic and no read meets the window. ``start_zero``'s directed case for the
rule held both lanes at once, so lane 0's held line stopped the copier's
writes before lane 1's turn, and it printed its outcome without judging it.
``eco/900/tb_write_block.patch`` (25e59bf) holds lane 1's line first, releases
lane 1 before lane 0's line is due, and fails on a copy past a held read in L0
to L4. The mutant then fails ``start_zero`` at 1.111 ns:

::

   ERROR cycle 18649: line 511 was copied while lane 1 held an old-map read of line 341 4 places from the east port

``signoff run signoff/cre_900.toml`` on 25e59bf, the same layout with the
patched bench, gave SIGNOFF PASS with the record check against run 19's
figures:

::

   PASS  mutants      2 of 2 items passed, 897 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cre_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

with 28 of 30 general and 20 of 20 control mutants caught. The two general
survivors are release 1.0's, analysed in ``doc/verification.rst``.
