Run 40: the model checks and release 2.1
========================================

Releases 3.0 and 4.0 use release 2.1's RTL, while the Murphi models are
release 1.1's. Every RTL difference between the two copies was read against
what the models hold (:doc:`../doc/model_check`, Release 2.1). No change
reaches a state, a transition or a stall of the models: the bank enables keep
each lookup, re-read and row write in the same cycle at the same row, the
clock gates are enabled by the old load enables or leave out only loads after
which the entry is empty, and the slot-table reset touches stream numbers
that no head uses before a slot is filled.

Both models were run on both copies (Rumur 2025.02.02, one thread, other runs
on the machine). The model files are the same in both copies, so these runs
check the models, not release 2.1's RTL.

=============== ======== ========= ========== ========= ===========================
model           copy     limit (s) states     time (s)  verdict
=============== ======== ========= ========== ========= ===========================
cre_messages    2.1, 1.1 300       3,439,056  110, 112  no error
cre_pipeline    2.1, 1.1 300       --         300       time-out, liveness unproved
cre_pipeline    2.1, 1.1 1,200     805,436    333, 334  no error
=============== ======== ========= ========== ========= ===========================

The pipeline model took 236 s on an idle machine in earlier runs, so the time
limit of ``model/murphi/run.sh`` is now 900 s.

``make lockstep`` then ran release 1.1's RTL beside release 2.1's in the
bench at 1.000 ns. All twelve runs passed with no compared port or register
differing in 401,944 core cycles (``LOCKSTEP SAME``), as at 1.111 and 1.25 ns
and in the twelve recovery cases. With ``tests/cases/lockstep_planted_bank.patch``
applied to release 2.1's copy, ``random`` ended ``LOCKSTEP DIFFERENT``:

::

   LOCKSTEP MISMATCH table cycle 1533: the table entry read for L1 differs

Verilator is two-state, the comparison covers the bench's runs only, and it
is no proof. The second planted change, the buffer skid gate without its
``skid_valid`` term, gave no difference, because that term is never needed.
