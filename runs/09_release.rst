Run 09: release run
===================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of ed2dcb9,
with the hold queue at 22 entries. The table compares it with the same target
run at bc856f5, with 21 entries, whose only failures were open rows left from
before. The target rebuilt the kit view, synthesis
and every layout stage, ran the own checks (equivalence of the placed netlist,
scan flush, reset simulation, floorplan, layout and feed point checks), all of
which passed, and then the sign-off command.

Every check of the sign-off command passed but ``record``, which failed only
because the open row ``cre:record`` was still listed while the run wrote
``runs/signoff.csv``. That row was removed in the next commit.

::

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row cre:record: remove the row
   SIGNOFF FAIL cre (not signed off): 28 passed; failed: record

========================= ================ ================
figure                    21 at bc856f5    22 at ed2dcb9
========================= ================ ================
placed cells              47,074           48,316
synthesized cells         39,133           40,154
setup slack (func, SS)    +120.7 ps        +166.7 ps
hold slack (FF)           +8.4 ps          +8.9 ps
IR drop (worst rail)      0.87%            0.88%
power (workload, TT)      76.6 mW          76.6 mW
router violations         0                0
========================= ================ ================

Eight mutants survived of the 50 drawn (26 of 30 and 16 of 20 caught, bars 26
and 14). Their list is in the sign-off report, and the testbench gains a test
for each in the following commits.
