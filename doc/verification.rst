Verification
============

The block is verified at three levels: unit benches of the lane and the copier
side, a self-checking top-level testbench written from :doc:`interface` by an
engineer who did not write the RTL, and a model check of the ordering protocol
(:doc:`model_check`). A Python reference model (``model/cre_model.py``) gives
the maps, routes, start order, pacing and expected copy rates, and writes the
vectors in ``tests/cases`` that the testbench reads.

Testbench
---------

The testbench (``tb/cre_tb.sv``) models the channel arbiter and the contents of
the three channels. It performs accepted commands in the arbiter's order, lane
0, lane 1, copier within a cycle, with a copier write performed at its command.
Lane writes carry no data, so each one stores a unique value at the location it
is performed at. Every lane read must find the last value written to its line
on its lane, copier reads must carry the line's value and copier writes must
carry what was read. Every lane command's channel and address are checked
against the route that the ports determine, and every request that is not
parked must reach the east pins exactly 6 cycles after its west transfer.

The sign-off command runs the twelve runs in Verilator. ``make bench`` runs them
in Verilator and in the four-state simulator. Together they take about 2.5 s in
Verilator.

================= ==========================================================================
run               contents
================= ==========================================================================
``workload``      resume at stripe 100 with eight streams; throughput window of 12,000
                  cycles, copy rate window with lane writes in open copy windows; power
``random``        random ready on all ports, read returns with gaps and interleaving, PACE
                  change, the end of stripe 1 with its in-stripe overlap
``random`` seed 2 the same with other stimulus
``directed``      the model's map vectors in every mode, DR-1 same-line pairs, full hold
                  queues, copier write commands held after their data, reads below the
                  resume point
``start_zero``    DR-2 and MC-1: start at line 0, write-data ready toggling, reads of lines
                  0 to 64, old-map reads held in each lane stage
``stripe_end``    DR-3 and MC-3: parked writes to the last lines, lane 0 held full across
                  the completion
``eight_streams`` DR-7 and MC-2: eight streams, a stripe completing while its stream is
                  reused
``migration_end`` end of the migration, CONTROL written in fill and migrate, command
                  ready low 20% of the time
``resets``        DR-8: resets in four phases of a cycle, alone and together, at minimum
                  length, in traffic and during a migration, and in each cycle of a
                  CONTROL write's crossing, with the CONTROL write for the memory layout
                  after every core reset; SR-3: reads of line 4 and a second line offered
                  from a core reset's release in two-way memory, in migrate mode, after
                  a completed migration and with both resets; SR-4: each reset pin
                  falling at five offsets in a cycle, 500 ps and 20 ps before an edge
                  among them, with both lanes taking a request every cycle and a frame
                  passing the ring
``ring_resets``   a ring reset in each cycle of a RESUME write's crossing; a bit offered
                  before the ring input takes bits after a reset; CONTROL written after
                  each core reset
``ring``          every register, hops, short frames, back-to-back frames, pass-through
``copy_rate``     DR-4 and DR-11: eight pace and write-data ready cases at both alignments,
                  writes to the line at I every 4 or 5 cycles
================= ==========================================================================

The workload run prints the three figures that the specification's goals bound:
``latency_cycles`` 6 over 61,037 requests (it names the 1,556 parked in a copy
window and 368 parked behind a same-line request that it leaves out),
``requests_per_cycle`` 2.000 from 24,000 requests in 12,000 cycles, and
``copy_gbps`` 12.800 from 4,000 lines.

Resets are checked against a model of each two-stage synchronizer. Every valid
and ready output must work normally at the first two edges after its reset pin
falls and be low from the third, or from the fourth when the pin moved within
50 ps before the first edge. After a core reset, including power-up, request
ready must stay low until the first CONTROL write whose frame ends after the
core has left reset, must not rise before the second cycle after that frame's
end, and must rise within 12 ring cycles and 4 core cycles of it. A CONTROL
frame that ends while the core reset pin is low may count or not. The
testbench models software reloading the stripes that were in flight at a core
reset, and does not check what the lanes did with them.

The reset checks were each seen to fail on the RTL before the reset
synchronizer sampled the pin in both directions and request ready waited for
CONTROL (c12e56d), or on a copy of the current RTL with one change.

========================================== ==================================================
check                                      seen failing on
========================================== ==================================================
outputs move only at an edge of own clock  c12e56d: ``mesh_req0_ready changed at 653.313 ns,
                                           between rising edges of its clock``, and
                                           ``ring_out_valid`` likewise
outputs normal at two edges after a fall   c12e56d: ``core reset pin at 0.600 of a cycle:
                                           request ready and command valid 0000 at edge 1``
                                           and ``ring reset pin at 0.950 of a cycle: output
                                           valid 0 at edge 1 in a frame``
outputs low from the third edge            a three-stage synchronizer, and request ready
                                           not gated by the synchronizer's output
ready low until CONTROL after a core reset c12e56d: ``lane 0 request ready high after the
                                           core reset with no CONTROL write since``, also
                                           after each reset in a CONTROL write's crossing
no read taken before CONTROL (SR-3)        c12e56d: ``core reset in two-way memory: 12
                                           requests taken in 16 ring cycles``
new map for lines 4 and 5 (SR-3)           c12e56d: ``lane 0 read of line 4 went to channel
                                           0 address 2, expected channel 1 address 1``, and
                                           the read found line 6's value
ready not before the frame's end plus 2    the testbench with that bound moved 18 cycles
                                           later
ready risen 12 ring cycles after CONTROL   ready opened only by a CONTROL write with
                                           ``three`` set
STATUS after a core reset in migrate mode  the core reporting STATUS in every cycle
========================================== ==================================================

Not checked by the testbench: ``scan_out``; the STATUS stripe field outside
fill and migrate modes; how far ahead the copier chooses a read before sending
it; the exact cause of each cycle of low request ready (only a bound on their
count).

Findings
--------

The testbench found three faults in the RTL and one in the specification, all
settled before the release run.

===== ============================================= ==============================
id    failing case                                  outcome
===== ============================================= ==============================
B1    ``start_zero``: with RESUME 2 and lane 0      the copier's checks wait only
      reading line 2 every cycle, the write of      for lane requests that took
      line 3 never went out                         the old map (e91a6a9)
B2    parked requests reached the east pins 12 to   the specification states 16
      13 cycles after the completing write, beyond  cycles at the pins (eb1698b)
      an 8-cycle wording counted from C
B3    ``copy_rate``: with write-data ready high     a beat leaving the port counts
      every other cycle, 9.5 GB/s at one alignment  as room (4e78b46)
===== ============================================= ==============================

Mutants
-------

The sign-off command's mutant check, with its default draw, catches 28 of 30
general mutants and 18 of 20 control mutants (bars 26 and 14) with the
testbench of 0f62c51. Four survivors were analysed and change nothing at the
ports within the specification:

- the hold queue's pending bit (an unpassed entry exists only while its stream
  is unfinished, and the free already waits for that);
- ``flight[49]`` of the table row builder (the in-flight code is read only on a
  window miss, which does not occur while the stream is live);
- one bit of ``start_wait`` (a stream start 2 cycles later, with no bound
  stated);
- the free's wait for undecided lane requests (an earlier free, with no bound
  stated).

Copies of the first two mutants gave port traces equal to the unchanged design
in all twelve runs. With ``--seed 2`` the check catches 26 of 30 general and
19 of 20 control mutants with the testbench of 723c710, which added a ring bit
offered one edge before the ring input takes bits, to catch the ring reset
synchronizer's first stage left unreset. Of the remaining survivors, one
quotient bit of the start divider is shifted out before it is used, and two
need a stream to finish a whole stripe, about 500,000 cycles, beyond the
50,000-cycle runs. Two more in lane 1's hold queue control were not
analysed.

Own checks
----------

Each was seen to fail once on a bad input.

============================================== ==============================================================
check                                          seen failing on
============================================== ==============================================================
equivalence of the placed netlist (``tools/``) a netlist with one AND gate swapped for an OR
``scripts/scan_flush``                         a netlist with two SI connections swapped
``scripts/reset_check``                        a netlist whose ``chan_cp_valid`` buffer reads an undriven net
``scripts/check_floorplan.py``                 a mirrored table bank, channels without rows, a missing DEF
``scripts/check_layout.py``                    a DEF with its die stretched to 300 um (outline 1.984)
``scripts/check_feed_points.py``               a configuration with one VDD feed point moved
``model/murphi/run.sh``                        planted ordering bugs, a missing model, a time-out
``scripts/check_withdrawn.py``                 a netlist and a GDS holding ``fakeram7_256x256``, a missing GDS
============================================== ==============================================================
