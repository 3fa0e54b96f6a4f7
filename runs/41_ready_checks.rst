Run 41: request ready at the ports
==================================

``eco/ready/tb_ready.patch`` was written from the corrected text of
:doc:`../doc/interface` (Request ready) by an engineer who did not read the
RTL. ``make ready-bench`` runs its fifteen cases on copies of release 1.1's
and release 2.1's sources at 1.25 and 1.000 ns (:doc:`../doc/verification`,
Request ready). All sixty runs passed, with the same figures on both copies at
each period.

=========================== =============================================== =========
case                        figure                                          exact or
                                                                            bound
=========================== =============================================== =========
``rows``, idle lanes        no low cycle through the fill, three starts     exact
                            and a completion
``rows``, fed every cycle   256 fill lows 9 cycles apart; the completion's  exact
                            low in T + 8
``rows``, fed every 2 or 3  256 and 129 fill lows                           bound 256
fill with lanes fed every   2,319 cycles from the CONTROL frame's end to    bound
cycle                       the first read (at least 2,304)
``releases``                12 lows for 12 releases fed every cycle, none   bound,
                            fed every second cycle                          exact
``stall``                   seven requests taken; ready back the cycle      exact
                            after command ready
``workload`` at 1.25 ns     1,135 lows on lane 0: 263 row, 872 release (of  bound
                            921), none unexplained
``random`` at 1.25 ns       1,736 lows on lane 0: 1,056 stall, 469          bound
                            reservation, 141 row, 70 release
=========================== =============================================== =========

The monitor built to the old list failed on the RTL, as a bad input should:

::

   request ready missing: lane 0: 0 of 256 low cycles for the fill from the CONTROL frame ending at cycle 1206, from cycle 1206 to 3013

In ``workload`` it found 114 row writes and releases without their low cycle
at 1.25 ns. Every injected low was caught, among them ``request ready
unexplained: lane 0 low in cycle 8000`` in ``workload``.

Findings
--------

The runs corrected the text three more times (R10 to R12 in
:doc:`../doc/verification`). A row or release low can follow a stall two
cycles back, which the port form left out (``random``, lane 1, cycle 1521).
A lane fed every second cycle took a low cycle for every row write, not
about half. A migration's first start takes no row write, because its stripe
goes in flight with the fill. No low cycle in any run was unexplained, so no
listed miss arose.

Not checked
-----------

No directed case fills a hold queue to 17 entries; the reservation is held by
the monitor's bound alone. A start's low cycle is bounded to a window, since
the start is not seen at the ports. The monitor's release matching (1 to 64
cycles) and its 40 cycles of slack for rows are the bench's choice. Request
ready across a ring reset alone is not run. The injected lows change only the
ready that the checks see. The runs are in Verilator only.
