Run 43: resets inside the recovery
==================================

Run 36 recovered from one core reset. ``eco/resets/tb_resets.patch`` adds a
second core reset and ring resets inside the recovery, written from the
specification and the integration notes by an engineer who did not read the
RTL, and ``make recovery-bench`` ran them with a script of their own,
``tb/run_resets.sh``, on both copies at 1.25 and 1.000 ns (after run 44 they
moved into ``tb/run_recovery.sh``, see run 44) (:doc:`../doc/verification`, Resets inside the
recovery). Each case resumes at stripe 32767, so the reload is one stripe.

Results
-------

All 44 runs passed, with the same figures on both copies. The six positive
cases read back 131,732 to 132,393 lines with no misroute and no lost line,
and the five expecting cases each detected their fault and ended
``BENCH FAIL`` without it.

================== ======================================= ===================
case               resets                                  lines reloaded
================== ======================================= ===================
``reload_reset``   second core reset after 125,018 lines   256,090
``resume_reset``   second core reset after RESUME          262,144
``ring_reload``    ring reset halfway through the reload   131,072
``ring_resume``    ring resets inside the RESUME frame and 393,216
                   3 and 30 ring cycles after it
``ring_start``     ring resets inside the starting frame   393,216
                   and 13 and 21 ring cycles after it
``ring_crossing``  ring resets at 1, 2, 6 and 10 ring      524,288
                   cycles after the starting frame
================== ======================================= ===================

Findings
--------

The notes were wrong or silent in five places, S1 to S5 in
:doc:`../doc/verification`, now corrected in :doc:`../doc/integration`
(Resets during the recovery). For example, ``ring_pace`` follows the notes as
they stood, with PACE written again only where the ring reads back other than
16, and after a ring reset during the reload the copy ran at 15.97 bytes a
cycle against PACE 12. A reload resumed after a second core reset left line
ffffe855 with its data only in the new map, and a RESUME that read back right
after a second core reset still had to be written. No positive case failed on
the released RTL.

Three probe runs outside the cases left out a write again where the notes now
ask for it, and each recovered without a fault: a ring reset 3 and one 30 ring
cycles after the RESUME frame with RESUME not written again (the core had
taken the write and kept it through the ring reset), and a ring reset 13 ring
cycles after the starting frame with CONTROL not written again. The
specification lets a ring reset drop a write that is still crossing, so the
notes keep the writes.

Not checked
-----------

Every case has k = 32767, so none needs the start rule's bound. In
``ring_crossing`` the RTL applied the starting write at every point, so a
write dropped in its crossing was never seen. Two checks had not failed on a
bad input in this run, STATUS after a second core reset and the registers
after a ring reset; ``eco/resets/tb_resets_checks.patch`` then added the
expecting cases ``status_moved`` and ``ring_kept``, which detect a STATUS
record one stripe off and a ring reset left out, and end ``BENCH FAIL``
without their fault. A ring reset just after the CONTROL = 0 frame or before k is read, and
CONTROL = 3 written again in three-way mode, are not run. The runs are in
Verilator only.
