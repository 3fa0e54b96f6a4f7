Run 45: parked requests that outlived their copy window
=======================================================

A lane matched the line of every request against its hold queue and the
request parking in L3, in every mode, and a match parked the request even when
its own route was open. A stream was freed once its parked entries had passed,
not once they had left, and the copier ended the migration once the last
stream was freed. Passed entries could therefore still be queued after a
stripe's completion and after the migration, and under steady traffic to a
line each new request parked behind the last one and needed a release of its
own. A queued entry also kept the new-map channel and address computed when it
parked, so after a return to two-way mode it left by the new map.

Fix
---

``eco/parking/rtl_parking.patch`` applies to release 1.1's sources and to
release 2.1's alike (releases 1.2 and 2.2):

- ``cre_lane``: a request that parks behind a same-line entry while its own
  route is open starts a drain. Request ready stays low until no passed entry
  is left and L0 to L3 are empty, so the next request to the line finds no
  entry. The lane reports whether it holds a parked request.
- ``cre_copier``: the migration ends only once neither lane holds one.

The stream free is unchanged (54 and 53 cycles in ``eight_streams``), and so is
the order within a lane: a request that meets a queued entry of its line still
parks behind it. Dropping the match outside migrate mode was not taken, because
a later request could then overtake an older parked one to the same line.

Checks
------

``eco/parking/tb_parking.patch`` adds three runs to the testbench, written from
the interface by an engineer who did not read the RTL (:doc:`../doc/verification`,
Parked requests after the copy window). Verilator, a request every cycle on
both lanes:

============== ============================== ================== =================
run            release 2.1 at 1.000 ns,       release 2.2        release 1.2
               before the fix                 at 1.000 ns        at 1.25 ns
============== ============================== ================== =================
parked_three   FAIL, 1.105 a cycle, 3,196     2.000, ready back  2.000, ready back
               requests late                  43 cycles after T  47
parked_two     FAIL, a read of line fffffffe  2.000 in three-way 2.000
               took the new map in two-way    and two-way mode
               mode
parked_stripe  FAIL, 1.052 a cycle, 2,999     1.998, ready back  1.998, ready back
               requests late                  43                 58
============== ============================== ================== =================

Release 1.1 before the fix failed the same way (1.549 and 1.554 requests a
cycle, and 1.05 to 1.98 in ``parked_stripe`` by stripe). The 1.998 of
``parked_stripe`` is the row write of each stream start that the migration
makes inside the window, one low cycle a lane each. The first failing line of
release 2.1's ``parked_three``::

   ERROR cycle 4128: lane 1 write of line fffffffd transferred in cycle 4085 was on
   the east pins in cycle 4128, 43 cycles later; none may park here

The sign-off command takes at most twelve bench runs (``bench/runs: 16 runs (at
most 12)`` in a trial with the runs added to a configuration), so ``make
parked-bench`` runs them, with seeds and the stripes 2 and 32748, on release
1.2's copy at 1.25 ns and release 4.1's at 1.000 ns, in Verilator and the
simulator: 14 of 14 and 14 of 14 passed.

The copier's unit case ``end`` now holds the end with a lane holding a parked
request. With the copier's old end condition it fails (``copier_end_1``,
``copier_end_2`` and the Verilator run). The request ready monitor of
``eco/ready`` left the drains unexplained on the fixed RTL (``random`` and
``random_2`` at 1.25 ns, eight lows in ``random``). It now gives them a cause
of their own, and a new bad input that holds ready four cycles past a drain's
end is caught (``request ready drain: lane 0 low in cycle 7986``). With the
fix, on both copies: the twelve bench runs in Verilator, ``make frees-unit``
(66 of 66), ``make recovery-bench`` (100 of 100), the request ready cases (16
of 16 on each copy), ``make late-bench`` (150 of 150) and ``make lockstep`` (12
runs, no difference) passed.

Layouts
-------

Each release was laid out again from the fixed RTL in a trial at four or six
threads, release 1.2 at 800 MHz as a layout of its own (release 1.1 had been an
ECO of release 1.0's layout). The trials found four faults of the flow, each
fixed before run 46:

======== ================================================= =====================================
release  trial result                                      fix
======== ================================================= =====================================
1.2      every own check, SIGNOFF FAIL on record alone     none (a first run of a configuration
         (setup +155 ps, hold +9.3 ps, 48,424 placed        is recorded)
         cells)
2.2      view check: ``chan_l1_hdr[54]`` 684.6 ps against  the output step takes the lane
         667 ps; a lane command bit had gained repair      commands' paths to LVT (588.9 ps)
         buffers
4.1      placement stopped: ``0 reset gates found on the   reset gates found through
         west edge for 2 outputs``; synthesis fed the port synthesis's inverters, with an
         gates from two inverters on the reset net         inverter of their own where needed
4.1      parasitics: ``reset_inverter__39488_`` has no     that inverter's net named apart
         parasitics; the new inverter and its net had one  from the instance; the check passed
         name
3.1      electrical: slew 327 ps against 320 ps on a hold  slew repaired with a tenth of
         buffer of a table row-write net                   margin in the ECO stage; the check
                                                           passed
======== ================================================= =====================================

Not checked
-----------

The Murphi models have no drain and no held end; they check the order rules,
which the fix leaves as they were. The 2N + 8 bound of a drain was met in the
one drain of the ready cases that had command ready high throughout; in the
parked runs only the T + 84 bound is timed. No run fills a lane's 22 entries on
purpose.
