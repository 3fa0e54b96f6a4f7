Run 42: late synchronizer samples
=================================

In Verilator the synchronizers take every input at the first edge after it
moves, so the crossing sweep of run 36 moved the arrival in time but never the
outcome. ``eco/late/tb_late.patch`` models both wrappers so that a sample
whose input moved within 50 ps before the edge resolves one cycle late by a
seeded draw (:doc:`../doc/verification`, Late synchronizer samples).
``make late-bench`` ran the bench's ``resets``, ``ring_resets`` and ``ring``
and the recovery cases ``crossing_a``, ``crossing_b`` and ``streams`` on both
copies, at 1.25 and 1.000 ns, seeds 1 to 3, with the ring clock in edge and
drift modes and ``resets`` also in lag mode.

Results
-------

Every run on release 2.1's copy passed (78 of 78). On release 1.1's copy the
six runs of ``ring_resets`` at 1.000 ns failed on that bench's fixed
watchdog, which they also hit with no late sample:

::

   ERROR cycle 45001: watchdog: ring_resets still running after 45001 cycles

Release 1.1's period is 1.25 ns, so ``make late-bench`` runs that case on its
copy at 1.25 ns only; the other 72 runs passed.

================ ================== ================ ==============
mode             write request      STATUS request   core, ring reset
================ ================== ================ ==============
edge             2,112 of 4,188     166,244 of       28 of 48,
                                    333,486          16 of 24
drift            88 of 160          8,562 of 17,822  18 of 30,
                                                     20 of 30
lag              --                 --               22 of 36,
                                                     16 of 24
================ ================== ================ ==============

The table gives late resolutions of the window edges over both copies. Every
register write, STATUS value and reset came out as the specification states.
Three outcomes moved by one edge with the seed, each within a stated bound
(L1 to L3 in :doc:`../doc/verification`).

A model that never takes the value it drew late failed every run it was put
in, for example on the STATUS request alone:

::

   ERROR cycle 66162: STATUS shows mode 0, expected 3

Not checked
-----------

The acknowledges cross inside the window only when a core reset clears one
(6 and 36 edges over the lag runs); the reset synchronizers only in
``resets``; no move after an edge is drawn late; the STATUS word under the
handshake is not modelled. The runs are in Verilator only.
