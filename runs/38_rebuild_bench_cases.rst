Run 38: every release rebuilt with the bench cases
==================================================

In a clean clone of fa29e55, with a build folder that started empty, an empty
HOME and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set,
``make signoff THREADS=8 LAYOUT_THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt the
kit view, release 1.0 to GDS, the ECO of release 1.1, the grade (release 2.0),
release 2.1, release 3.0 and release 4.0, ran every own check and the sign-off
command on each, then the copier's unit cases and the recovery cases on both
copies, in 158 minutes (00:51 to 03:29 UTC), with nothing else running on the
machine. The clone holds ``flow/port_reference.tcl`` and the hook in
``flow/setup.tcl``, with ``PORT_REFERENCE_ON_WIRES`` unset::

   SIGNOFF PASS cre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900_power: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900_narrow: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_1000: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The final DEFs equal run 34's byte for byte:

============ ==========
release      SHA-256
============ ==========
1.0          a1d57d60
1.1          3f17d73b
2.0          da886052
2.1          ebe9e0b0
3.0          fc7cf1b3
4.0          212e9874
============ ==========

With ``--record`` the sign-off rows came out as ``runs/signoff.csv`` holds
them, and the clone's tree was unchanged after the run. Release 4.0's own
checks gave run 33's lines: its LEF equals release 1.1's, and ``make
fast-macro-estimate`` read 76.565 mW in all and 20.697 mW for the twelve
macros by the access-weighted estimate. ``make frees-unit`` passed all 66
unit runs (33 on each copy). ``make recovery-bench`` passed all 48 recovery
runs, each set of twelve in 43 to 51 s at eight at a time, with the figures
of run 36; ``fill_reset`` read STATUS as ``007fff02``, ``00000001`` and
``007fff01`` at its three resets and took k = 32767 each time, and
``fill_status`` took k = 0 and lost lines, as it expects. The make target
ended with status 0, so no check failed and ``signoff/pending`` stays empty.

Not run here: ``--release`` (the releases are unchanged), and CI beside the
rebuild. CI ran alone on f71dc01 in 905 s (run 36's bench then had ten cases).
