Run 39: request ready from the RTL
==================================

The interface listed the causes of a low request ready, and a probe of run 36
saw ready stay high through a whole fill with idle lanes, against the list's
one low cycle for each row write. The rule was taken again from the RTL of
release 1.1's and release 2.1's copies (the lane's ready register, the table's
write condition, the hold queue's free count and the copier's table writer),
and each claim was checked with probe benches in a scratch folder outside the
repository. A monitor bound into each lane counted the reason for every low
cycle from the lane's own terms, beside the count at the pins. Nothing in the
repository or the RTL changed for the probes.

Results
-------

Both copies gave the same counts at 1.25 and 1.000 ns. Releases 1.1 and 2.1
follow one rule; release 2.1's changes in these files are clock gates only.

=================================== ======================= ===================
probe                               row writes              low cycles, lane 0
=================================== ======================= ===================
idle lanes through a migration      265 (256 in the fill,   0
                                    9 after it)
lanes fed every cycle               265                     265
lane fed every second cycle         265                     129
lane fed every third cycle          265                     131
=================================== ======================= ===================

A lane fed every second cycle had 68 releases and no low cycle for them. The
reservation lowered ready only with 17 to 19 entries held. Ready fell with
two requests in the lane behind a held command, and a lane fed every cycle
with command ready low took seven requests. The fill took 1,792 cycles with
idle lanes (7 a row) and 2,304 with lanes fed every cycle, not about 1,500. In
every run each low cycle was explained by one of the lane's five terms.

The list in :doc:`../doc/interface` is replaced by the rule, stated on the
lane's stages and at the ports (findings R5 to R9 in
:doc:`../doc/verification`). The throughput sentence now names the
reservation, and the copy rate at PACE 16 is 16 bytes a cycle, 12.8 GB/s at
800 MHz; release 1.1's own bench holds 12.8 GB/s and fails its copy-rate
check at 1.000 ns, a limit of that bench at a period it was not written for.

Not checked
-----------

The port form of the reservation (17 parked requests not yet presented) was
derived from the RTL and checked through the held-entry count only. A start
and a completion sharing one row write was read from the RTL and never
provoked. The probes are not in the repository; the checks of run 41 stand
for them.
