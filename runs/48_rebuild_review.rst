Run 48: the offered releases rebuilt after the review
=====================================================

After the review of run 47 one comment of the parking RTL patch changed, and
the pipeline model gained a patch in ``eco/parking``, so every source copy of
the offered releases changed in content. In a clean clone of 11f6269, with a
build folder that started empty, an empty HOME and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set, ``make signoff THREADS=8
LAYOUT_THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt releases 1.2, 2.2, 3.1 and
4.1 to GDS, ran every own check and the sign-off command on each, then the
parked-request runs, the copier's unit cases, the recovery, request ready and
late-sample runs and the lockstep, in 177 minutes (00:25 to 03:22 UTC)::

   SIGNOFF PASS cre_800: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900_power: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_900_narrow: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cre_1000: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every final DEF came out byte for byte as in run 46 (1.2 4ce78b90, 2.2
c3408848, 3.1 2ef0baa1, 4.1 d983ab77), so every figure of run 46 stands and
``runs/signoff.csv`` is unchanged. The 408 bench-case runs passed, and the
12 lockstep runs found release 1.1's and release 2.1's RTL the same.

CI (``.ci/run``, eight groups) passed from a second clean clone of 11f6269 in
2,030 s at one thread a group, beside this run. ``make parked-model``, which is
outside both, passed in the working tree at 9a94bd8 (pipeline 760,228 states
in 284 s, messages 3,439,056 in 101 s).
