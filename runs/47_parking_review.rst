Run 47: review of the drain and the held end
============================================

Releases 1.2 to 4.1 added two things to the architecture, a drain in each lane
and a new end condition for the migration, without the review that every
earlier change had. Three sentences of the specification about them were also
wrong: a request was said to count copier transfers up to the cycle before its
west transfer (it counts those at least two cycles before), ready was said to
rise after a drain in the cycle of the last release or the one before (it can
rise later, because the requests taken before the drain must pass L3 first),
and the integration and release notes said a lane drains once per copy window
(it drains each time the copy passes lines whose parked requests later
requests meet).

Those three were corrected first. The change was then read by two readers who
had no part in it, from the requirements, the plan, the specification, the
integration notes, the RTL patch and the patched RTL. Their cases are rows
PK-1 to PK-11 of :doc:`../doc/design_review`. No RTL, testbench or layout
changed. The documents were corrected, one comment of the RTL patch was
reworded, and the pipeline model gained the drain and the held end.

Runs
----

All simulation was in Verilator on copies of release 1.2's sources (release
2.2's RTL for PK-1, PK-2 and PK-11), with probe benches kept outside the
repository.

========================= ============================================ ==============================
run                       what                                         result
========================= ============================================ ==============================
drain end, own probe      a monitor bound into each lane computes the  226 drains with command ready
                          rise as the later of the last release's      high, every rise at the
                          first presentation and w + 5 (w + 6 if that  predicted cycle; 21 decided by
                          request parks), on ``parked_three``,         w, the rest by the release
                          ``parked_two``, ``parked_stripe`` (two       
                          seeds), ``random`` (two seeds),
                          ``workload`` and three runs of
                          ``parked_stripe`` with traffic inside and
                          below the copy window, 60% writes
lane-level probe          ``cre_lane`` alone, 22 entries, scripted     PK-3, PK-5, PK-6, PK-8, PK-9
                          pointers and requests (``l3_end``,
                          ``full_after_drain``, ``rounds``,
                          ``pass_during``, ``tight``, ``restart``)
lane unit bench           ``migrate`` and ``migrate_stall``, seeds 1   pass; 364 drains, every one
                          to 8, 22 entries, with a drain monitor       ended; one drain held 47
                                                                       cycles by the reservation
block probe runs          ``skid_end`` (seeds 1 to 4), ``skid_order``  PK-1: end at 3622 to 3628, the
                          (seeds 1 and 4), ``reset_end``               released request presented
                                                                       at 4448 on the new map after
                                                                       CONTROL = 0; PK-2: STATUS
                                                                       00800002 after the reset
``make parked-model``     pipeline model with the drain and the held   760,228 states, no error;
                          end, and the message model                   3,439,056 states, no error
planted model bugs        drain without its release term; end without  each caught (lane takes a
                          the held term                                request before the passed
                                                                       entries of a drain leave; no
                                                                       request parks outside
                                                                       migrate mode)
========================= ============================================ ==============================

Two lines from the probe of PK-1 (seed 4)::

   PROBE cycle 3622: migration_done, holding 0 0, lane 0 skid 0 l5 0, lane 1 skid 1 l5 1
   PROBE cycle 4448: released request 1000001611e55555555 first presented on lane 1, core mode 0

Decisions
---------

PK-1 was left to the specification. A request takes its route in L1 and keeps
it, parked or not, and a request that was never parked and waits in the east
register across CONTROL = 0 leaves on the new map in the same way. A change to
``holding`` would not cover that request, so the return to two channels now
holds the mesh stop until both lanes' east pins are idle. PK-2 is a gap in the
recovery rule that existed before the change (the window from the last
completion to the free); the held end only lengthens it.

Not run
-------

No bench case holds command ready low across the end of the migration, resets
the core in the held end or follows the recovery from stripe 32768; the probe
runs that showed PK-1 and PK-2 are not in the repository. Releases 3.1 and 4.1
and the 1.000 ns period were not probed, and nothing ran in the simulator. The
model has one lane and no return to two-way mode.
