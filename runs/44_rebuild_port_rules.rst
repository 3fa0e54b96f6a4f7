Run 44: every release rebuilt with the port rule checks
=======================================================

In a clean clone of 4c8b9be, with a build folder that started empty, an empty
HOME and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set,
``make signoff THREADS=8 LAYOUT_THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt the
kit view, release 1.0 to GDS, the ECO of release 1.1, the grade (release 2.0),
release 2.1, release 3.0 and release 4.0, ran every own check and the sign-off
command on each, then the copier's unit cases, the recovery cases with the
resets inside them, the request ready cases, the late-sample runs and the
lockstep, in 138 minutes (06:33 to 08:51 UTC), with nothing else running on
the machine. A first attempt in another clone was stopped after a few
minutes, and its killed runs wrote into the folder of a second one, whose
sign-off then refused a folder holding files it had not written; both were
discarded, and this run started in a folder of its own::

   SIGNOFF PASS cre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900_power: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900_narrow: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_1000: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The final DEFs equal run 38's byte for byte:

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
them, and the clone's tree was unchanged after the run. Release 4.0's LEF
equals release 1.1's, and its macro estimate read 76.565 mW.

=================== ====== ==================================================
target              runs   result
=================== ====== ==================================================
``frees-unit``      66     all pass
``recovery-bench``  48     all pass, the figures of run 36
                    52     the resets inside the recovery, all pass, with
                           ``status_moved`` and ``ring_kept`` detecting their
                           bad inputs
``ready-bench``     60     all pass, the figures of run 41
``late-bench``      150    all pass (72 on release 1.1's copy, 78 on release
                           2.1's)
``lockstep``        12     ``BENCH PASS`` and ``LOCKSTEP SAME`` in each
=================== ====== ==================================================

The make target ended with status 0, so no check failed and
``signoff/pending`` stays empty.

After the run, ``tb/run_resets.sh``, a copy of ``tb/run_recovery.sh`` with
another case table, was dropped: ``eco/resets`` now adds its thirteen cases to
``tb/run_recovery.sh``, whose build they already shared. ``make
recovery-bench`` then passed 100 of 100 runs on both copies (25 cases at two
periods), as before.

Not run here: ``--release`` (the releases are unchanged), ``make model``
(run 40), and CI beside the rebuild. CI ran alone on b5f1723 in 1,033 s; the
two expecting cases added after it run in its bench case groups.
