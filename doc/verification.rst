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
in Verilator and in the four-state simulator. Together they take about 3 s in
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
                  the completion; four migrations that time the first read of stripe 4
                  from the completion of stripe 3, one with a write parked in L2 of a
                  stalled lane 1 that reaches the hold queue after stripe 5 has started
``eight_streams`` DR-7 and MC-2: eight streams, a stripe completing while its stream is
                  reused; requests in every cycle, on one lane at a time, to completed
                  stripe 16, whose stream stripe 24 may take only once they stop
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

Release 1.1 testbench
---------------------

Release 1.1 changes the bench by ``eco/tb_stream_free.patch``, which ``make
eco-src`` applies to a copy under ``build/eco1/src``. The free checks follow
the 1.1 rule: a stream's free is bounded from the completing transfer alone,
and each cycle of a low command ready moves the bound one cycle later. The
``eight_streams`` run now expects stripe 24 to start while stripe 16 is read in
every cycle, and then runs the stream-free cases, since the sign-off command
takes at most twelve runs. Each case resumes 44 lines before a stripe's end, so
that all eight streams are live when it completes and the next stripe can only
take the freed stream.

============================ ===================================================================
case                         contents
============================ ===================================================================
one stripe                   lane 0 reads stripe 16 in every cycle for 2,400 cycles from its
                             completion; stripe 24 must start within the bound
four complete stripes        lane 0 alternates stripes 17 (just completed) and 15, lane 1
                             stripes 16 and 14, each stripe read every second cycle for 2,400
                             cycles; stripe 25 must start within the bound. Four stripes that
                             complete close together are out of reach, since only the resume
                             point's stripe completes soon after a start.
low command ready            five restarts on stripe 18 with lane 0's command ready low for 1,
                             8, 40 and 200 cycles and lane 1's for 40, from the second cycle
                             after the completion, with reads of the stripe in every cycle
============================ ===================================================================

The bound is judged at the ports: the latest start is the later of T + 28 plus
the low cycles, the previous start plus 64, and the start rule, and at most ten
reads of other stripes may come between it and the stripe's first read. Each
case also holds the copy rate from the completion to 12.8 GB/s within 10% and
checks that each lane with traffic took at least 95% of its reads. The run
prints ``FIGURE free_cycles`` (54 cycles from the completing transfer to the
next stripe's first read) and ``FIGURE free_low_cycles`` (53, the same less the
low cycles). A probe of the copier's free signal in a throwaway build, not in
the patch, showed the free at T + 17 in every case with command ready high and
no later than T + 17 plus the low cycles in 464 cases of lows and toggling. The
port check is coarser than that: a free up to about 25 cycles beyond the bound
would pass it.

On the RTL of release 1.0 the patched bench fails, with the stream held for as
long as the reads last:

::

   ERROR cycle 13537: stripe 24 sent no read by cycle 13537, 11 reads of other stripes after its latest start at cycle 13495; stripe 16 completed at cycle 13182
   ERROR cycle 20166: stripe 24 did not start in the 2400 cycles in which stripe 16 was read from its completion
   ERROR cycle 26102: stripe 25 did not start in the 2400 cycles in which stripe 17 was read from its completion

The copier's unit bench held the 1.0 rule too: with an undecided lane probe of
the stripe held, it expected no free. ``eco/unit_stream_free.patch`` turns that
into a check that the stream is freed while the probe is held, which fails on
the 1.0 RTL (``stream of stripe 40 not freed while an undecided request of its
stripe is held``) and passes on the patched one (``make eco-unit``).

Not tested here: command ready low before the completing transfer (ER-5), and
lanes whose traffic leaves them partly empty during the row write. The
copier's unit bench takes the first, and close completions, at the copier's
own free signal (below).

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
it. The cause of each cycle of low request ready is bounded by the ready
monitor and checked exactly only in the directed cases of Request ready below,
not by the twelve runs.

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

The sign-off command's mutant check catches 28 of 30 general mutants and all 20
control mutants (bars 26 and 14) with its default draw, and 27 of 30 general
and 19 of 20 control mutants with ``--seed 2``. Three of the catches come from
the start and free timing of the copier in :doc:`interface`, which the
testbench checks at the first read of every stripe, and from the turns that the
streams take with their reads:

- ``start_wait`` with bit 1 set while it is idle lets a start come only in every
  third cycle. The last three ``stripe_end`` migrations end at three phases of
  that count, and the first read of stripe 4 comes 1 or 2 cycles late in two of
  them.
- The free's wait for undecided requests, lost for lane 0's L1 stage, frees the
  stream of stripe 16 while requests to the stripe come in on lane 0, and
  ``eight_streams`` sees stripe 24 start before the requests stop.
- With ``--seed 2``, stream 4 reading the finished flag of stream 0 starts while
  stream 0 holds completed stripe 16, is freed right after stream 0 with its
  own stripe partly copied, and its reads stop (``eight_streams``).

The remaining survivors were analysed. Of the default draw:

- Lane 0's hold queue pending bit. A parked request that decided before its
  stripe completed is covered by the L2 and L3 terms until it enters the hold
  queue, and passes one cycle later, because C of a finished stripe is at its
  end. Without the bit, a free that waits only for such a request comes in
  the cycle of its entry, one cycle early. That needs lane 0 stalled with the
  write in L3 past the completion's table write. The entry has passed by then,
  so no route or release changes, and a start that waits for the stream comes
  one cycle earlier, within the bounds of the specification. A copy of the RTL
  without the bit passes every run, and freed the stream one cycle early in a
  lane 0 version of the stalled lane case of ``stripe_end``.
- ``flight[49]`` of the table row builder. The in-flight code is read only on a
  window miss, and a stream is live from its start, before its row says in
  flight, until after its row says new map, so every request to the stripe hits
  the window while the code can be read. A copy of the RTL with the bit held at
  0 passes every run.

Of the draw with ``--seed 2``:

- Bit 22 of the start divider's quotient, inverted while the divider is idle.
  The 32 steps of the next division shift all 31 bits out before the quotient
  is used.
- Lane 1's pending term of a parking request in L3, for stream 3. It changes
  the ports only when stream 3 completes its stripe while lane 1 is stalled
  with a parked write of the stripe in L3, and a new stripe takes the stream
  before the write enters the hold queue. The write then waits for the new
  stripe's copy. ``stripe_end`` runs that case for stream 0, and a copy of the
  RTL with the same change for every stream fails it. Only stream 0 starts
  inside a stripe, and stream 3 is given a stripe only while streams 0 to 2 are
  in use, so stream 3 completes a stripe only after three whole stripes are
  copied side by side, about 1.6 million cycles at PACE 16.
- ``flight_hit[3]`` held at 1 for entry 110, which marks entry 110 in flight in
  every row written while stream 3's last stripe is 110 modulo 128. Once
  stream 3 completes such a stripe, its row keeps it in flight, and after the
  free its requests take the old map. The start rule lets the next stripes
  start beside it, so that completion comes after about seven whole stripes,
  3.7 million cycles. A run that copies one whole stripe (524,000 cycles)
  reaches neither this survivor nor the previous one, so none was added.
- Lane 1's ``release_soon`` held at 1. The lane then skips a release bubble
  whenever a bubble is already in L2 or L3, even with no release loading, and
  some releases leave up to 2 cycles later. In every run, and in a sweep of
  lane traffic from 50% to 100% outside the testbench, its releases stayed
  within the specification's 16 cycles, at most 14 cycles after the later of
  the two events of that bound, where the unchanged design took at most 13.

Mutants of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

On the patched RTL and bench (``signoff/cre_eco1.toml``) the default draw
catches 28 of 30 general and 20 of 20 control mutants, and ``--seed 2`` 27 of
30 and 19 of 20, as for release 1.0. The survivors are those of release 1.0,
in the hold queue, the row builder, the divider and the release bubble, outside
the patched free. Their arguments above still hold. The pending bit's is
stronger in 1.1: every parked entry of a finished stream has passed by a few
cycles after the completing transfer, and the free comes at least 15 cycles
after it, so the bit no longer moves the free at all.

The first ``--seed 2`` draw on the patched bench had one survivor that release
1.0's bench caught: stream 4 taking stream 0's finished flag. Release 1.0's
``eight_streams`` caught it only because the 1.0 rule held stream 0 while
stripe 20 started on stream 4. Under 1.1 stream 0 is freed first and takes the
next stripe itself. The bench now runs a case at the end of ``eight_streams``
in which both command readies are low from just before stripe 16 completes
until after stripe 20 starts, so the completion's row write and the free wait
while stream 4 starts beside a finished stream 0. The mutant then fails with
``stripe 20, with lines left to read from offset 00000005, sent none of 8
consecutive copier reads``. The same mutant for another stream (stream k
taking the flag of stream k xor 4) survives: only the resume point's stripe can
complete in a short run, and streams fill from 0 upward, so no other stream's
partner finishes while it is live.

900 MHz grade testbench
-----------------------

The grade runs release 1.1's bench at 1.111 ns, since the sign-off command
runs it at the design's first clock. Two patches in ``eco/900``, applied by
``make grade-src`` after release 1.1's, make it hold the same checks at that
period.

``tb_copy_rate.patch`` states every copy-rate bound in bytes a cycle: 16 at
PACE 16, which is 12.8 GB/s at 1.25 ns and 14.4 GB/s at 1.111 ns (design review
GR-1). The bounds are the workload run's 16 x 0.97 to 16 x (1 + 3/lines), the
stream-free case's 16 x 0.9 to 16 x 1.1, 16 x 0.9 with writes at the issue
pointer, and each ``copy_rate`` vector's expected rate x 0.97. The patched
model writes the vectors in thousandths of a byte a cycle to
``tests/cases/copy_rate_bytes.hex``, and ``copy_rate`` reads that file. The
printed rates and ``FIGURE copy_gbps`` stay in GB/s at the bench's period.

``tb_eight_streams.patch`` mends a stimulus fault that only the new period
showed. ``eight_streams`` sends lane 0 writes to the even lines of stripe 16's
copy window, and the driver never sends a line that the other lane holds. At
1.111 ns lane 1 still held a parked write to one of those lines, so none of
lane 0's writes entered and the case read line 0 with nothing written. The case
now leaves out the window lines that lane 1 holds.

Both patches were run in Verilator and in the simulator:

- At 1.25 ns every one of the twelve runs passes, and every log equals release
  1.1's apart from the wall-time lines, copy figures included
  (``copy rate: 4000 lines, 12.800 GB/s at PACE 16, 1541 requests parked``).
- At 1.111 ns every run passes, with ``FIGURE copy_gbps 14.401``,
  ``FIGURE requests_per_cycle 2.000`` and ``FIGURE latency_cycles 6``.
- Release 1.1's bench at 1.111 ns fails ``workload`` (``copy rate 14.401 GB/s
  at PACE 16, expected 12.8``) and ``eight_streams``.
- With the pace limited at 15 in a copy of the RTL, the patched bench fails
  ``workload`` (``copy rate 15.000 bytes a cycle at PACE 16, expected 16``) and
  six ``copy_rate`` cases, where release 1.1's bench passes ``copy_rate``.
- With the pace register and its limit raised to 17 in a copy of the RTL and
  the bench, ``copy_rate`` fails (``copy rate 15.151 bytes a cycle, expected
  16.000 within 3%``) and ``workload`` fails its request-ready bound. The copier
  did not copy faster than 16 bytes a cycle, which is the buffer port's limit,
  so the upper bounds were not reached by this change.

Mutants of the grade
~~~~~~~~~~~~~~~~~~~~

On the grade (``signoff/cre_900.toml``, run 19) the default draw caught 28 of
30 general and 19 of 20 control mutants. The two general survivors are release
1.0's (the hold queue's pending bit and ``flight[49]``, above). The control
survivor inverted bit 392 of ``probes`` where the copier's write hold reads it:
the old-map flag of lane 1's request in L2. An old-map read of line M in that
place then no longer holds the copier's write onto M's old copy, and the read
returns the written line's data. Release 1.1's bench caught it at 1.25 ns only
by chance, in ``start_zero``'s random lane 1 reads. At 1.111 ns the ring writes
that start the migration take 9 core cycles each in place of 8, the copy starts
later against the same traffic, and no read met the window.

``start_zero`` has a directed case for this rule, which holds an old-map read
at each of the lane's places in turn, but it held both lanes at once, so lane
0's held line stopped the copier's writes in line order before lane 1's turn,
and it printed its outcome without judging it. ``eco/900/tb_write_block.patch``
holds lane 1's line first and releases lane 1 before lane 0's line is due, and
fails when a line is copied while a read of its old copy is held in L0 to L4
(the places nearer the west pins have not taken a route yet). The mutant then
fails ``start_zero`` at 1.111 ns (``line 511 was copied while lane 1 held an
old-map read of line 341 4 places from the east port``), and so does the same
inversion for lane 0. The unmutated RTL passes every run at 1.111 ns and at
1.25 ns, and ``start_zero`` passed on it and failed on the mutant at eight
periods from 1.0 to 1.4 ns. With the patch the mutant check gives 28 of 30 and
20 of 20 (run 20).

The draw with ``--seed 2`` on b7f2a92 caught 27 of 30 general and 19 of 20
control mutants of release 1.1 at 1.25 ns, with the survivors listed above for
that draw. On the grade it caught 26 of 30: one more survivor, which release
1.1's bench caught. It inverts one unrolled copy of the compare in the copier's
in-flight code, ``flight_entry[2] == 1``, so every table row written while
stream 2 copies a stripe of that row, at any entry other than 1, marks entry 1
in flight. A request that misses the copy window is routed by the table alone,
and in flight then means the old map, so every request to stripe 1 takes the
old map once stream 2 has started. ``workload`` resumes at stripe 100 and
reaches stripe 1 only through its far random traffic, which gives each of the
32,768 stripes less than one request. At 1.25 ns one read fell in stripe 1
after it had been written on the new map. At 1.111 ns the draws fall
differently against the ring clock, and none did.

``eco/900/tb_written_rows.patch`` ends ``workload`` with one read from each
lane in every stripe below the resume point, after row 0 has been rewritten at
every start with stripes 100 to 107 in flight. Each read must take the new map,
and the route and data checks judge them. The mutant then fails ``workload`` at
1.111 ns (``lane 0 read of line 00020100 (stripe 1 offset 00000100) took the
old map``) and at 1.25 ns. The same inversion for any single stream at entry 1,
for stream 2 at every entry, and for the whole compare is caught too. Entries
of the stripes being copied (100 to 107) and above them are not, since the
copy window routes the first and both codes give the old map for the second.
Every run passes on the unmutated RTL at both periods with the same figures,
and ``workload`` runs 107 cycles longer. With the patch the grade's draws give
28 of 30 and 20 of 20 (default) and 27 of 30 and 19 of 20 (``--seed 2``), the
survivors of both being release 1.1's (run 23). ``flight_hit[3]`` held at 1
still survives, since it shows only after stream 3 completes a stripe.

Release 2.1
-----------

Release 2.1 changes only which macros and registers are clocked (:doc:`plan`,
Release 2.1), so its testbench is release 2.0's, unchanged. ``make power-src``
applies release 1.1's patches, the grade's bench patches in ``eco/900`` and the
RTL patches ``eco/900_power/rtl_macro_gates.patch`` and
``rtl_register_gates.patch`` to a copy in
``build/cre_900_power/src``, and ``make power-bench`` runs the twelve runs on
it at 1.111 ns in Verilator and the simulator. The function and the cycle
counts are unchanged, so every figure must equal release 2.0's (runs 23 and
24). Every run passed in both simulators on 3ec4439, and the sign-off command's
bench and netlist runs passed in run 26b.

================================ ================== ==================
figure                           release 2.0        release 2.1
================================ ================== ==================
``FIGURE latency_cycles``        6                  6
``FIGURE requests_per_cycle``    2.000              2.000
``FIGURE copy_gbps``             14.401             14.401
``FIGURE free_cycles``           54                 54
``FIGURE free_low_cycles``       53                 53
================================ ================== ==================

Assertions
~~~~~~~~~~

The bench sees only the ports, so a bank enable or a macro clock is out of its
reach. ``cre_table`` and ``cre_buffer`` carry immediate assertions, checked at
every rising edge of ``clk_core`` while the domain is out of reset and
``scan_en`` is low, since the gates are held open in reset and in shift. They
are part of the RTL, so every bench run carries them.

============== ==============================================================
module         assertion
============== ==============================================================
``cre_table``  a read (a lookup, or a re-read of a held L1) enables exactly
               one bank, the bank of its entry
``cre_table``  a row write enables all four banks
``cre_table``  no bank is enabled without a read or a write
``cre_table``  no gate is open for a bank that is not enabled
``cre_buffer`` the four gates are open exactly when the buffer is accessed
============== ==============================================================

``make power-assertions`` runs ``tests/assertions/run.sh`` on the cases in
``tests/cases/wrong_enables.txt``. Each case is a scratch copy of release 2.1's
sources with one deliberately wrong enable, and the assertion that covers it
must fire in Verilator and in the simulator. All four fired on 3ec4439, after
the unchanged copy had passed:

===================== ============================= ==============
case                  wrong enable                  fired in
===================== ============================= ==============
``lookup_two_banks``  a lookup also enables bank 0  ``cre_table``
``write_three_banks`` a row write leaves bank 3 off ``cre_table``
``table_gate_open``   a table gate always open      ``cre_table``
``buffer_gate_open``  a buffer gate always open     ``cre_buffer``
===================== ============================= ==============

The five register-group gates carry no assertion, since the bench sees their
effect. A trial with each enable made wrong (the skid entries loading only
with the skid already full or never, the port register without its skid beat,
the table word in the wrong state, the read-return entry on the last beat
only) failed between four and eleven of the twelve runs in Verilator.

Netlist
~~~~~~~

Every netlist of release 2.1 is proved equal to release 2.1's own patched RTL
by the equivalence tool (``make power-equivalence`` in CI for the placed
netlist, ``make power-checks`` for the final one). Release 1.1's RTL cannot
serve, because the patch changes the chip enables of three banks on every
lookup (design review PR-4). The final netlist of run 26b was proved equal with
the twelve macros compared at their pins.

In simulation the banks that were not read hold unknown data, which reaches
the read select (:doc:`plan`, Release 2.1, Hazards). The sign-off command's
netlist runs of the bench and the four-state reset check (``scripts/reset_check`` on
the final netlist) must show no unknown value reaching a port, a state
register or a clock-gate enable. For release 2.1 the reset check runs with
``--internal``, which also watches the enable and test-enable pins of every
clock gate and the output of every register with a reset, at each of the 400
core edges after reset. Its first run found six unknown registers and no
unknown enable, in release 2.0's netlist as in release 2.1's: the copier's write
and retire heads load their stream number from the slot table in every cycle,
and the table had no reset, so the heads went unknown from the third idle cycle.
Their values are used only behind ``head_full`` and ``retire_valid``, which stay
low, so no port showed it. Release 2.1 clears the slot table in reset
(``eco/900_power/rtl_stream_slots.patch``). Releases 1.0 to 2.0 keep the
behaviour, which their own reset check (ports only) does not see.

The gating itself is shown on the netlist by the sign-off command's power run,
which takes the workload's activity at TT. Its instance report must show every
gated macro clock net toggling less than ``clk_core`` (design review PR-1).
``make power-macro-estimate`` (``scripts/macro_power.py``) takes each macro's
clocked cycles from the same report and gives the access-weighted estimate of
macro power, 3.375 mW times the share of cycles clocked. In run 26b the buffer's macros were clocked in 0.89
of the workload's 33,434 cycles and the table's in 0.10 to 0.39, which gives
18.7 mW by the estimate, against the command's fixed 40.5 mW.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

``make ci-power-bench`` runs the sign-off command's lock, design, bench, mutant
and coverage checks on ``signoff/cre_900_power.toml``, the grade's checks on
release 2.1's copy. The bars are the specification's: 26 of 30 general and 14
of 20 control mutants, and 90% of lines and branches. A mutant that changes
only a macro's pins while it is idle is set aside by the sign-off command, as
in earlier releases. In run 27, 27 of 30 general and 20 of 20 control mutants were
caught, and the runs reached 100% of lines and 99.0% of branches. Two
survivors are release 2.0's: a stuck term of the hold queue's pending vector
and one bit of the copier's flight vector. The third sets bit 2 of the slot
table's reset value. A slot's stream number is read into a head before the
slot is written, but it is used only once the slot is full, so no port can
show the reset value and no test can catch the mutant. Run 26b, before the
slot table had a reset, caught 28 of 30.

Release 3.0
-----------

Release 3.0 has release 2.1's RTL, testbench and model, copied again into
``build/cre_900_narrow/src`` from the same patches, so every test above applies
to it unchanged. Synthesis of the copy gives release 2.1's netlist byte for
byte. The sign-off command's bench, coverage and mutant checks ran on
``signoff/cre_900_narrow.toml`` in run 30 with release 2.1's results: the
bench's figures (6 cycles, 2.000 requests a cycle, 14.401 GB/s, 54 and 53
stream-free cycles), 100% of lines and 99.0% of branches, 27 of 30 general
and 20 of 20 control mutants, with release 2.1's three survivors. Its
equivalence and gate-level checks ran on release 3.0's own netlists. CI runs
only the lock, design and bench checks on release 3.0 (``make
ci-narrow-bench``) and leaves its mutants and coverage to release 2.1's group,
whose sources are the same. The assertion test runs on release 3.0's own copy
in ``make narrow-checks`` since 970e76f, and passed there in run 32 with every
case of ``tests/cases/wrong_enables.txt``. The model checks were not run again:
the copy's models are release 1.1's, which ``make eco-model`` checks.

Release 4.0
-----------

Release 4.0 has release 2.1's RTL and model, copied again into
``build/cre_1000/src`` from the same patches, and release 2.1's testbench
with one patch of its own, ``eco/1000/tb_period.patch``. The patch sets the
bench's default period to 1.0 ns (the sign-off command passes the period
anyway) and gives the ``ring_resets`` run a watchdog in time rather than in
core cycles: that run is paced by the 10 ns ring clock, and with the period
alone it was stopped by its 45,000-cycle watchdog at 1.0 ns (run 33); it
takes 46,543 cycles there. The sign-off command's bench, coverage and mutant
checks ran on ``signoff/cre_1000.toml`` in run 33: latency 6 cycles, 2.000
requests a cycle, 16.000 GB/s at PACE 16, stream free 54 and 53 cycles (held
exactly by the configuration, design review FG-3), 100% of lines and 99.0% of
branches, 27 of 30 general and 20 of 20 control mutants. CI runs all five
checks on release 4.0 (``make ci-fast-bench``), since its bench runs at a
period of its own. The assertion test runs on its own copy in ``make
fast-checks``. No RTL patch was written, so the netlist's equivalence to the
copy's RTL is equivalence to release 2.1's RTL. The model checks were not run
again; the copy's models are release 1.1's.

Recovery after a core reset
---------------------------

``eco/recovery/tb_recovery.patch`` adds the recovery sequence of
:doc:`integration` to the top-level bench as twelve cases of their own
(``tb/cre_tb_recovery.sv``, run by ``tb/run_recovery.sh``), written from the
specification and the integration notes. ``make recovery-bench`` applies it to
copies of release 1.1's and release 2.1's sources and runs every case on both
at 1.25 ns and at 1.000 ns, since the ring-to-core ratio sets the 24-ring-cycle
wait. The twelve runs of the bench are untouched.

In each case the bench acts as controller software. The mesh stop holds every
request from the fall of the reset pin, requests to lines below, inside and
above the stripes in flight among them. The bench writes CONTROL = 0, takes k
from STATUS, reloads stripes k to min(32767, max(k, floor(3k/2) - 1) + 2)
through the lanes in two-way mode, writes PACE again (12 before the reset),
RESUME at stripe k's first line and CONTROL = 3, and sends a STATUS read whose
header reaches the block exactly 24 ring cycles after the CONTROL frame's end,
then polls until migrate mode and releases the held requests with traffic on.

A shadow of the channels' contents holds the layout of every line the bench
touches. Unlike the arbiter model, which lays memory out again at a core
reset, the shadow keeps what the copier and the lanes left. A lane write that lands off the line's
layout is a misroute, except the reload's writes, which make the old map the
layout. A read must go to the layout, or to the old copy if it entered before
the copy passed its line. A copier move that carries a value other than the
line's last written one is a lost line. At the end every written line is read
back through the block against its last written value. Lane writes still
inside the block at the reset are lost with the pipeline, as the
specification states, and the scoreboard keeps the line's previous value. The
copier's reads are held to the bucket of the PACE that the ring reads back.

================= ===============================================================
case              contents
================= ===============================================================
``streams``       eight streams (stripes 16 to 23) with write data held so that
                  copy windows stay open, writes parked on both lanes and landing;
                  k = 16 at the start rule's bound; reload of stripes 16 to 25,
                  1,310,720 lines; read back in migrate mode
``last_write``    the last line of stripe 32766 with its write command taken and
                  no data; completed and read back in three-way mode
``last_done``     the reset pin falling 1.5 cycles after that line's last beat
``queue_full``    lane 0's hold queue full (22 parked) with its command ready low
``crossing_a``,   five recoveries each, the ring clock's phase moved before each
``crossing_b``    starting CONTROL write so that it arrives at ten points across
                  one core cycle; read back in migrate mode
``fill_reset``    a recovery at k = 32767, then two more core resets in the fill
                  of the resumed migration, 4 ring cycles after the starting
                  frame (STATUS then shows fill mode with stripe 0) and after the
                  STATUS read at the bound; k from RESUME as read back each time;
                  completed and read back in three-way mode
``early_release`` expects a misroute: the held requests released at the first
                  STATUS that shows migrate mode, the stale one (design review
                  RR-2)
``stale_pace``    expects PACE 16's rate: PACE not written again (RR-4)
``bad_resume``    expects lost lines: RESUME at the old resume point (SR-2)
``narrow_reload`` expects lost lines: the reload stops one stripe short of the
                  start rule's bound
``fill_status``   expects lost lines: after the reset in fill mode, k taken from
                  STATUS's stripe 0
================= ===============================================================

A case that expects a failure passes only when the bench reports that failure,
and with the fault removed each one ended ``BENCH FAIL``. In such a case the
errors that the fault causes in the bench's other checks are counted and
printed but do not fail the run; the bench's own faults and the watchdog
still do. In run 36 all 48
runs passed, with the same figures on both copies at each period. No positive
case failed on the released RTL. The runs showed these statements of the
documents to be wrong or missing, now corrected:

===== ============================================= ==============================
id    finding                                       outcome
===== ============================================= ==============================
R1    ``last_done``: after the reset STATUS showed  :doc:`interface`, Resets: the
      stripe 32766 while 32767 was the lowest       value can be up to 12 ring
      incomplete stripe; the specification said     cycles old, and the reload
      STATUS shows the lowest incomplete stripe at  range takes two more stripes
      the reset
R2    the integration notes asked for a reload of   the range is stated from the
      the stripes at and above k, every stripe to   start rule, with its cost
      32767, and counted the 24 ring cycles from
      the CONTROL write rather than to the read's
      header
R3    a STATUS read just after the start showed     software takes k before the
      fill mode with stripe 0                       start
R4    ``fill_status``: after a core reset 2 to 6    in fill mode k is the stripe
      ring cycles after the starting frame, STATUS  of RESUME as the ring reads it
      showed fill mode with stripe 0, and a         back; the notes say so
      recovery from k = 0 lost lines
===== ============================================= ==============================

Left out: completion of a migration below stripe 32766, which is too slow
to simulate. On this RTL the 24-ring-cycle wait has slack (the earliest read
after the start, at 9 cycles, already shows fill mode), so ``early_release``
catches a release on the stale STATUS from before the start, the case of
design review RR-2. The two extra stripes of the range were never needed on
this RTL and rest on the specification's 12-ring-cycle age. The shadow knows
only lines the bench touched. The cases run in Verilator only. The crossing
cases with late synchronizer samples are in Late synchronizer samples below,
and the request ready that a probe saw high through a fill with idle lanes is
now stated and checked (Request ready below).

Resets inside the recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/resets/tb_resets.patch`` adds cases with a second core reset or a ring
reset inside the recovery, written from the specification and the
integration notes by an engineer who did not read the RTL, and run by
``tb/run_recovery.sh`` with the other recovery cases. Each case resumes a
migration at line ffffe890 with PACE 12 and lane traffic, resets the core
2,000 cycles later with the mesh stop holding, and then follows the notes: k
= 32767, so the reload is stripe 32767 alone (131,072 lines). The shadow of
run 36 judges every case, and every written line is read back in migrate
mode.

================== ===============================================================
case               resets inside the recovery
================== ===============================================================
``reload_reset``   a second core reset after 125,018 of the reload's 131,072 lines,
                   with the reload write of a line whose data was only in the new
                   map held inside lane 1
``resume_reset``   a second core reset 1 ring cycle after the RESUME frame
``ring_reload``    a ring reset halfway through the reload
``ring_resume``    three recoveries, a ring reset inside the RESUME frame and 3 and
                   30 ring cycles after it
``ring_start``     three recoveries, a ring reset inside the starting CONTROL frame
                   and 13 and 21 ring cycles after it
``ring_crossing``  four recoveries, a ring reset 1, 2, 6 and 10 ring cycles after the
                   starting CONTROL frame
``reload_resumed`` expects lost lines: after the second core reset the reload goes
                   on from the first line not taken on each lane
``resume_kept``    expects lost lines: after the second core reset RESUME is not
                   written again because it reads back right
``ring_pace``      expects PACE 16's rate: PACE written again only where the ring
                   reads back other than 16, as the notes said before
``resume_dropped`` expects lost lines: a ring reset inside the RESUME frame, RESUME
                   not written again
``start_dropped``  expects no start: a ring reset inside the starting CONTROL frame,
                   CONTROL not written again
``status_moved``   expects a STATUS fault: the kept record of STATUS one stripe off,
                   so the read after the second core reset differs from it
``ring_kept``      expects a register fault: the ring reset pulse left out, so the
                   ring reads back PACE 12 and the old RESUME
================== ===============================================================

In run 43 every case passed on both copies at both periods, with the same
figures on both; ``status_moved`` and ``ring_kept`` were added after it and
ran in run 44. Each positive case read back 131,732 to 132,393 lines with no
misroute and no lost line. Every expecting case ended ``BENCH FAIL`` with its
fault removed. The runs showed the notes to be wrong or silent in five places,
now corrected in :doc:`integration` (Resets during the recovery):

===== ============================================= ==============================
id    finding                                       outcome
===== ============================================= ==============================
S1    ``ring_pace``: after a ring reset PACE reads  software writes PACE from its
      back 16, and the resumed copy ran at 15.97    own record of the last write
      bytes a cycle against PACE 12
S2    ``reload_resumed``: a reload resumed after a  the reload is repeated from
      second core reset left line ffffe855 with     its first line
      its data only in the new map, since reload
      writes inside the block were lost
S3    ``resume_kept``: the core takes RESUME 0      RESUME is written again after
      while the ring reads back k's line, and the   every core reset
      copier started at line 0
S4    ``resume_dropped``: a RESUME frame cut by a   PACE and RESUME are written
      ring reset never reached the core             again after a ring reset
                                                    before the start
S5    ``start_dropped``: a CONTROL frame cut by a   CONTROL = 3 again, and the 24
      ring reset never reached the core             ring cycles counted from it
===== ============================================= ==============================

Software must keep k from its first STATUS read, because a ring reset returns
STATUS and RESUME to 0 and STATUS stays 0 until the start. The rewrite of
CONTROL = 3 rests on such a write having no effect in three-way mode, which
:doc:`interface` now states and no case reaches. In ``ring_crossing`` the RTL
applied the starting write at every point, so a write dropped in its crossing
was never seen, and the bench accepts it only once STATUS shows that the core
took it. The checks of STATUS after a second core reset and of the registers after a
ring reset fail on the bad inputs of ``status_moved`` and ``ring_kept``
(``STATUS 007fff02 after the core reset in the recovery, 007ffe02 after the
reset in the migration``, ``PACE reads 0000000c after a ring reset``).
Every case has k = 32767, so none needs the start rule's bound or the two
extra stripes. Not run: a ring reset just after the CONTROL = 0 frame or
before k is read, and a late synchronizer sample at these resets. Runs that
expect lost lines stop at their first detection, since the arbiter model's
own errors from a copy of the wrong line would end them at 200 errors.

Stream frees in the copier's unit bench
---------------------------------------

``eco/frees/unit_frees.patch`` adds three cases to the copier's unit bench,
which drives the copier's inputs directly and so judges each free at the
copier's own signal, where the top-level bench can judge it only at the ports.
``make frees-unit`` runs the unit set with the patch on copies of release
1.1's and release 2.1's sources. The copier's channel ports are the block's,
so T is counted there. The lanes' row-write acknowledges are modelled from the
specification: a lane takes its row only in a cycle in which it advances with
L0 empty, and never in a cycle of low command ready.

========== =====================================================================
case       contents
========== =====================================================================
``bound``  single completions with both readies high from T - 64, some with
           readies low after T: every free within [T + 15, T + 26] plus the
           low cycles of each lane, and the start rule's example (a start 9
           cycles and a first read 14 cycles after the completion)
``er5``    readies low before T while the row write of a stripe completed
           earlier waits and a start is queued behind it (design review ER-5)
``close``  four stripes completing within 9 to 11 cycles of each other, their
           last reads sent in one turn after a start at PACE 0
========== =====================================================================

In run 37 every free lay within the bound where its conditions hold, on both
copies. The ER-5 case freed its stream at T + 20, and the four close
completions at T + 16 to T + 25. The ER-5 case meets no condition of the upper
bound, so it checks only the lower bound and that the free comes. A core reset
in the cycle of the free is not simulated.

Request ready
-------------

``eco/ready/tb_ready.patch`` holds both lanes' request ready to the rule of
:doc:`interface`, Request ready, at the ports only. It was written from that
text by an engineer who did not read the RTL, after the rule had been taken
from the RTL of both copies (run 39). ``make ready-bench`` applies it to copies
of release 1.1's and release 2.1's sources and runs ``tb/run_ready.sh`` on both
at 1.25 ns and at 1.000 ns. The patch adds three directed cases and a passive
monitor (``+ready_monitor``) that gives each low cycle of an open lane a cause,
in the order reset, stall, reservation, row write, release, drain. With the monitor
off, the twelve runs of the bench give the same logs as without the patch.

================= ==============================================================
case              contents
================= ==============================================================
``rows``          seven migrations from 300 lines before the end of stripe 3,
                  with each lane idle or fed every 1, 2 or 3 cycles: an idle
                  lane has no low cycle through the fill, three starts and a
                  completion; a lane fed every cycle has exactly 256 low cycles
                  in the fill, 9 cycles apart, and the completion's in T + 8
``releases``      twelve writes parked on lane 0 and released with the lane fed
                  every cycle (one low cycle for each release) and every second
                  cycle (none)
``stall``         command ready low with the lane fed every cycle (exactly seven
                  requests taken, ready high in the cycle after the first with
                  command ready high), and with one, two and three requests
``workload``,     the locked runs with the monitor on, judged by the monitor's
``random``,       own verdict: no low cycle that no case of the rule explains
``random`` seed 2
================= ==============================================================

In run 41 all fifteen cases passed on both copies at both periods, with the
same figures on both copies at each period. Release 1.1's own ``workload``
run fails at 1.000 ns on its copy rate bound in GB/s, with or without the
patch, so the monitored runs are judged by the monitor's line.

================== ==================== ========= ============ ====== ==========================
run                period (ns)          low       stall        row    release (of releases)
                                        cycles    and queue
================== ==================== ========= ============ ====== ==========================
``workload``       1.25                 1,135     0            263    872 of 921
``workload``       1.000                1,162     0            263    899 of 955
``random``         1.25                 1,736     1,525        141    70 of 1,300
``random`` seed 2  1.000                1,949     1,752        153    44 of 1,303
================== ==================== ========= ============ ====== ==========================

The figures are lane 0's, and no run had an unexplained low cycle. The
workload's 263 row lows are the fill's 256 and seven of its eight starts,
since the first stripe goes in flight with the fill.

The fill count, the idle lanes, the completion's cycle, the stall and the
releases on a lane fed every second cycle are checked exactly. The rest are
bounds: a start is not seen at the ports, so its low cycle is held to a
window from its first read; the fill's first low is bounded by the CONTROL
write's crossing; release lows on a busy lane are bounded by the releases,
matched 1 to 64 cycles ahead of a release; and the monitor's stall and
reservation causes take the widest reading of what the ports leave inside a
lane. No directed case fills a hold queue to 17 entries, so the reservation is
held only by the monitor's bound, which ``random`` reaches 387 to 1,256 times a
lane.

Each check was seen to fail on a bad input: the old list of low cycles
(``rows_old``, ``workload_old``, ``random_old``: 114 row writes and releases
without their low cycle in ``workload`` at 1.25 ns), a low cycle injected into
the ready that the checks see in an idle lane, in a busy fill, in a release
round fed every second cycle, beside a single held request and at cycle 8,000
of ``workload``, and ready held low for 20 cycles in ``random``. ``tb/run_ready.sh`` runs these as cases that
pass only when the expected report comes.

The runs corrected the rule (findings R5 to R12 below).

With the parking patches the lanes drain (run 45), and the monitor gives the
drain's low cycles a cause of its own, tried after row writes and releases so
that the figures above stay as they were. On release 1.2's copy at 1.25 ns
``random`` has 8 drain lows in 3 drains and ``random`` seed 2 has 18 in 3; on
release 2.2's at 1.000 ns ``workload`` has 16 in 3 on lane 0 and 4 in 1 on
lane 1, and ``random`` 4 in 1. Every other case has none. The sixteenth case,
``random_drain_long``, holds ready four cycles past a drain's end and must be
reported (``request ready drain``).

The rule of request ready was taken from the RTL of both copies in run 39,
with probe benches outside the repository that counted each low cycle's cause
inside the lanes, and the checks of run 41 corrected it further. The list in
:doc:`interface` that these replace was wrong in both directions:

===== ============================================= ==============================
id    finding                                       outcome
===== ============================================= ==============================
R5    run 39: idle lanes kept ready high through    a row write takes a low cycle
      265 row writes, where the list gave one low   only when L0 holds a request;
      cycle each in both lanes; a lane fed every    the fill lasts at least 1,792
      cycle had exactly 265; the fill took 1,792    cycles
      cycles, not about 1,500
R6    run 39: a lane fed every second cycle had 68  a release takes a low cycle
      releases and no low cycle for them            only when L0 and L1 hold
                                                    requests
R7    run 39: the reservation counts L0 to L2, a    stated as such, so it acts only
      parking request in L3 and one while ready is  while at least 17 entries are
      high, not every request in the lane           held
R8    run 39: ready fell with two requests in the   ready is low in every cycle
      lane behind a held command, not only with     after a stall cycle
      the lane full
R9    run 39: the throughput sentence left out the  both stated; the rate is 16
      reservation, and 12.8 GB/s at PACE 16 holds   bytes a cycle
      at 800 MHz only
R10   run 41 (``random``): a row or release low     the port form counts the last
      followed a stall two cycles back, which the   cycle in which the lane
      port form of the rule left out                advanced
R11   run 41 (``rows``): a lane fed every second    the text no longer gives a
      cycle took a low cycle for 256 of 256 row     share
      writes, where the rule said about half
R12   run 41 (``workload``): eight starts gave      the first stripe goes in flight
      seven row lows                                with the fill and takes no row
                                                    write
===== ============================================= ==============================

Late synchronizer samples
-------------------------

The RTL has no delays, so in Verilator every synchronizer takes its input at
the first edge after it moves. ``eco/late/tb_late.patch`` adds simulation
models of both wrappers in ``tb/models`` (``cre_sync.sv``,
``cre_reset_sync.sv``), which ``tb/run_late.sh`` puts in place of the RTL's in
its own file list; the RTL and synthesis keep the wrappers. When a first
stage's input moved less than 50 ps before a destination edge (the window of
the bench's reset checks), a seeded draw decides whether the stage takes the
old value at that edge and the new one at the next. Each instance has its own
stream of draws, prints its seed at time 0 and prints at the end how many
edges fell inside the window and how many of them resolved late. A run in
which a crossing that the case must exercise never resolved late fails, since
it shows nothing. In edge mode the write and STATUS requests must each resolve
late at least once, in drift mode the STATUS request, and in ``resets`` also
both reset synchronizers.

``make late-bench`` runs the bench's ``resets``, ``ring_resets`` and ``ring``
and the recovery cases ``crossing_a``, ``crossing_b`` and ``streams`` on both
copies, at 1.25 ns and 1.000 ns, for seeds 1 to 3, in two ring clock modes:
edge (every ring edge 25 ps before a core edge, so every request from the
ring crosses inside the window) and drift (a 10.002 ns ring period, which
moves the ring through every phase of a core cycle). ``resets`` also runs in a
lag mode, with ring edges 25 ps after core edges, which puts the acknowledges
that a core reset clears inside the ring's window. Release 1.1's bench gives
``ring_resets`` 45,000 cycles, and at 1.000 ns the case needs about 46,550, so
that case runs on release 1.1's copy at 1.25 ns only.

In run 42 every run passed except release 1.1's six ``ring_resets`` runs at
1.000 ns, which that bench's fixed watchdog stops with or without late
samples, and every register write, STATUS value and reset came out as :doc:`interface` states, whether early or late. Summed over both
copies in edge mode, 2,112 of 4,188 window edges of the write request
resolved late, 166,244 of 333,486 of the STATUS request, 28 of 48 of the core
reset and 16 of 24 of the ring reset. Three outcomes moved by one edge with
the draw, each within a rule of the specification:

===== ========================================= ===================================
id    what moved with the seed                  rule that covers it
===== ========================================= ===================================
L1    ``resets``: with a reset pin 20 ps before Resets: the third edge when the
      an edge, the outputs fell at the second   first samples inside the setup
      or the third edge                         window
L2    request ready after the CONTROL write     Register ring: a write reaches the
      that follows a core reset rose 13 or 14   core within 12 ring cycles
      core cycles after the frame (15 or 16 at
      1.000 ns)
L3    ``crossing_a``, ``streams``: the first    the same; no document states the
      copier read came 1,808 or 1,809 edges     first read's edge count, and the
      after the starting frame                  figure is not fixed
===== ========================================= ===================================

A model that never takes the value it drew late (``SYNC_FAULT=drop_late``)
made every run it was applied to end ``BENCH FAIL``: on every instance,
``lane 0 request ready still low 100 cycles after the CONTROL write's frame
ended`` in ``resets``; on the STATUS request alone, ``STATUS shows mode 0,
expected 3``; on the ring reset alone, ``ring output valid while the ring is
in reset or before the fourth edge after it``.

Not covered: the acknowledges, which the core raises 2 or 3 core cycles after
the ring edge of their request, so they cross inside the window only when a
core reset clears one (6 and 36 window edges over the lag runs, counted and
not required); the reset synchronizers outside ``resets``; a move just after
an edge; windows wider than 50 ps, which the bench's own 50 ps reset margin
would fail; and the STATUS word, which crosses under the handshake without a
synchronizer and is not modelled. In drift mode no starting write of the
recovery cases landed inside the window. The runs are in Verilator only.

Parked requests after the copy window
-------------------------------------

``eco/parking/tb_parking.patch`` adds three runs to the testbench, written from
:doc:`interface` by an engineer who did not read the RTL, and ``make
parked-bench`` runs them on release 1.2's copy at 1.25 ns and release 4.1's at
1.000 ns, in Verilator and the simulator. The sign-off command takes at most
twelve bench runs, so they are not in the configurations' run lists. Both
lanes are offered a request in every cycle with command ready high and read
returns 4 to 40 cycles after each read. A watcher follows every request taken
in a window that starts at T + 200 (T, the copy's last transfer of the stripe)
and fails one that is not on its lane's east pins exactly 6 cycles after its
west transfer, or that takes the wrong map, and a lane that does not take a
request in every cycle. Request ready low later than T + 84 (a drain of 22
entries, 2 x 22 + 40) fails too. The bench's data, order and release checks
stay on.

================= =================================================================
run               contents
================= =================================================================
``parked_three``  RESUME 0xFFFFFFFC, 90% of the requests to the last four lines,
                  half of them writes, the rest to lines no window holds; from
                  T + 200 to T + 3,400 every request in 6 cycles on the new map,
                  two a cycle, and STATUS 3 with stripe 32768
``parked_two``    the same, then CONTROL = 0 100 to 600 cycles (by seed) after the
                  migration's end; either map around the write's arrival, then the
                  old map, 6 cycles and two a cycle for 3,000 cycles
``parked_stripe`` RESUME 2 to 4 lines before the end of stripe s (by seed, or
                  ``+stripe=N``), 95% of the requests to those lines; 3,000 cycles
                  from T + 200 in 6 cycles, each lane low only for the row write of
                  a stream start
================= =================================================================

Before the parking patches every run failed on both releases, with 1.05 to
1.55 requests a cycle and most requests late (``none may park here``), and in
``parked_two`` with reads on the new map in two-way mode. With them, every run
passes: two requests a cycle in ``parked_three`` and ``parked_two``, 1.998 in
``parked_stripe`` (the start row writes), and request ready back 43 to 79
cycles after T. The run records are runs 45 and 46.

The copier's unit case ``end`` holds the end of the migration with a lane
holding a parked request, and fails with the copier's old end condition. The
request ready monitor gives drains a cause of their own (Request ready above): a
low cycle is a drain's from the cycle after a request classified as parked
behind a same-line entry reaches L3 with its line copied, until every passed
parked request of the lane has been presented and every request taken before the
drain has passed L3, and a low cycle past that end or a drain longer than 2N + 8
cycles with command ready high fails. Its bad input ``random_drain_long`` holds
ready four cycles past a real drain's end and is caught.

In run 46 the sign-off command's control draw of mutants left one survivor in
the drain on each configuration: lane 1's ``~drain_done`` inverted, which ends
a drain in its first cycle. The twelve bench runs that the command takes do
not hold a lane's drain long enough to tell. The same change made in the RTL
of release 1.2's copy fails all three parked-request runs (``lane 1 read of
line fffffffd transferred in cycle 3782 was on the east pins in cycle 3815, 33
cycles later; none may park here``; ``request ready low in cycle 3683, 85
cycles after the copy's last transfer``).

Not covered: the 2N + 8 bound was met in the one drain of the ready cases with
command ready high throughout, and the parked runs time only T + 84; no run
fills a lane's 22 entries on purpose; the end of the migration is not seen at
the ports, so ``parked_two`` takes it as the first cycle from T + 26 in which no
request has been in the block for more than 6 cycles; lane 1's drains in the
random runs could not be told at the ports; no run holds command ready low
across the end of the migration or resets the core between the last stripe's
completion and the end (run 47 did both with probe runs outside the bench).
The pipeline model has the drain and the held end of lane 0 only, without the
return to two-way mode (:doc:`model_check`, Releases 1.2 to 4.1).

Port rules
----------

The table holds the rules of :doc:`interface` that can be seen at the ports or
through the register ring, one rule a row, with the check that covers each rule
and the runs in which that check acts. Requirements on the neighbours and on
software (the arbiter's order, the mesh stop's choice of lane, the length and
order of the reset pins, the CONTROL write after a core reset) are
conditions of the runs rather than rules of the block, so they have no rows, and
neither have the freedoms that the specification grants.

A rule is checked where the code compares the block's behaviour with the whole
rule. It is bounded where the code holds the block only to a bound, to some of
the rule's cases or to a part of it, which the check column names. A rule that
the runs drive but that no code compares is exercised. The route checks accept either map for 3 cycles after C
passes a line and for 2 cycles after the read of a line, since the pointers are
seen at the ports a little before the lanes act on them. The Murphi models
check the protocol and not the RTL, so a model check is named beside a check
but does not make a rule checked.

Bench files are named without ``tb/cre_tb_`` and ``.sv`` (``channels`` stands
for ``tb/cre_tb_channels.sv``), and a message is quoted by a fixed part of its
text. In the runs column, all twelve means the twelve runs above, whose
monitors also act in the recovery cases, and all but ring means the eleven runs
that start a migration. The unit benches are the lane unit
(``tests/unit/lane``) and, in ``tests/unit/copier``, the copier unit
(``copier_tb``, named with its cases), the ring unit (``ring_tb``) and the top
unit (``top_tb``). The reset check and the scan flush are
``scripts/reset_check`` and ``scripts/scan_flush`` on the placed netlist, and
assertions stands for ``make power-assertions``.

===== ============================== ======================================== =====================
id    rule                           check                                    runs
===== ============================== ======================================== =====================
PT-1  Ring ports are synchronous to  bounded to the valid and ready outputs,  all twelve, resets
      clk_ring, all others to        channels output_moved (``between rising
      clk_core                       edges``)
PT-2  A transfer takes place at a    checked by the scoreboard, channels      all twelve
      rising edge with valid and     east_present (``no request carries``),
      ready high                     tests quiesce (``did not leave the
                                     block``)
PT-3  A raised valid stays high      checked, channels core_edge (``valid     all twelve, lane unit
      until its transfer, except     before the transfer``, ``valid dropped
      through a reset                before``), lane unit (``changed before
                                     its transfer``)
PT-4  The payload stays unchanged    checked, channels core_edge (``while     all twelve
      while its valid waits          held``)
PT-5  Port names, directions and     exercised, cre_tb binds the ports by     each build
      widths follow the port table   name, so a missing port stops the build,
                                     and widths are not compared
FM-1  A request header is tag,       checked through the tag and route checks all twelve
      command and line               of channels east_present and east_accept
FM-2  A lane command is tag,         checked, channels east_accept (``neither all twelve, lane unit
      command, channel and address   map``, ``took the``), lane unit route
                                     compare
FM-3  A copier command is write,     checked, channels copier_present (``new  all but ring
      slot, channel and address      map is``, ``copier read of channel``)
FM-4  Bit 0 of the command marks a   checked through the route and data       all twelve
      write                          checks of channels east_accept, which
                                     take bit 0 as the write
FM-5  Tag and command pass unchanged checked, channels east_accept (``carried all twelve, lane unit
      into the lane command          command``), east_present (``no request
                                     carries``, ``left on lane``)
FM-6  A line is two 256-bit beats,   checked for write data, channels         all but ring, copier
      last low and then high         check_beat (``has last``), copier unit   unit
                                     (``beat order``)
AM-1  A line's stripe is line[31:17] checked through the route checks and     all but ring
      and its offset line[16:0]      copier_present (``started stripe``,
                                     ``expected offset``)
AM-2  The old map gives channel line checked, channels east_accept (``neither all twelve
      % 2 and address line / 2       map``, ``took the``), copier_accept
                                     (``copier read of line``)
AM-3  The new map gives channel line checked, channels east_accept,           all twelve, lane unit
      % 3 and address line / 3       copier_present (``new map is``), tb_mod3
                                     (``mod3 mismatch``)
MD-1  STATUS shows the mode the      checked, ring status_check (``STATUS     random, directed,
      engine is in                   shows mode``), tests expect_mode         eight_streams,
                                                                              migration_end,
                                                                              resets, ring,
                                                                              ring_resets
MD-2  Two-way mode routes all        checked, channels east_accept with       all twelve,
      requests by the old map        old_possible (``took the``), parking     parked_two
                                     after a migration (``took the``)
MD-3  Fill mode routes all requests  checked as MD-2, with the mode history   all but ring
      by the old map                 admitting the old map until migrate mode
MD-4  The fill writes all rows of    checked at the copier's table port,      copier unit end,
      both table copies              copier unit check_fill (``fill left      streams, zero
                                     stripe``)
MD-5  Three-way mode routes all      checked, channels east_accept with       directed,
      requests by the new map        new_possible (``took the``)              migration_end,
                                                                              resets, ring
MD-6  CONTROL with three and start   checked, tests wait_first_read (``sent   all but ring, copier
      in two-way mode starts fill,   no read after the start``) and           unit
      then migrate                   expect_mode, copier unit (``not
                                     reached``)
MD-7  CONTROL with three alone in    checked, tests expect_mode and the       directed, ring,
      two-way mode enters three-way  routes, copier unit (``not in three-way  copier unit end
      mode                           mode``)
MD-8  CONTROL with three clear in    checked, tests expect_mode and the       directed,
      three-way mode returns to      routes, copier unit (``not back in       migration_end, ring,
      two-way                        two-way``)                               copier unit end
MD-9  CONTROL writes in fill and     checked, tests expect_mode after the     random, migration_end
      migrate modes leave the core   writes, channels core_edge (``completed
      unchanged                      no line``)
MD-10 The migration ends in          checked, tests ring_expect of STATUS     migration_end,
      three-way mode once the last   (``reads``), ring status_check (``after  recovery cases,
      stream is freed and no lane    the migration ended``), copier unit      copier unit end, top
      holds a parked request         (``at the end``, ``while a lane held``), unit, parked_three
                                     top unit; the held end is seen at the
                                     ports only through RT-15
MD-11 A request keeps the route it   bounded to command ready high around the parked_two
      took in L1 across a mode       change, parked_two (``took the``):
      change                         either map for 12 ring and 2 core cycles
                                     after the CONTROL frame, then the old
                                     map
RT-1  At a start, lower stripes are  checked, channels east_accept for reads  directed, workload,
      new map, the resume stripe in  below the resume point (``took the``),   copier unit
      flight                         copier_present (``started stripe``),
                                     copier unit check_fill
RT-2  At most eight stripes are in   checked, channels copier_present         all but ring, copier
      flight, one in each stream     (``already live``), tests (``stripes     unit streams
                                     were live``), copier unit (``live
                                     streams``)
RT-3  Resume stripe lines below the  checked, channels east_accept with the   all but ring
      resume offset count as copied  resume point in new_possible (``took
                                     the``)
RT-4  Old-map stripes route reads    checked, channels east_accept (``took    all but ring
      and writes by the old map      the``)
RT-5  In a stripe in flight, lines   checked, channels east_accept (``took    all but ring
      below C take the new map       the``), with either map accepted within
                                     3 cycles of C's move
RT-6  Reads from C to below I take   checked, channels east_accept (``took    all but ring
      the old map                    the``)
RT-7  Writes from C to below I are   checked, channels east_accept and        workload, random,
      parked                         east_present (``took the``, ``it was not directed,
                                     parked``), tests (``was not parked``),   eight_streams
                                     with 2 cycles' allowance after the read
RT-8  Lines at I or above take the   checked, channels east_accept (``took    all but ring
      old map                        the``)
RT-9  New-map stripes route reads    checked, channels east_accept, with a    all but ring
      and writes by the new map      read of each stripe below the resume
                                     point in workload
RT-10 A request parks behind a       checked, channels east_accept (``left    directed,
      parked entry to its line in    before request``), tests (``right after  eight_streams, lane
      its lane                       write``), lane unit (``out of line       unit, model check
                                     order``)
RT-11 A parked request leaves once   checked, channels east_accept and        workload, random,
      the copy passed its line, on   east_present (``took the``, ``it was not directed,
      the new map                    parked``)                                eight_streams
RT-12 Parked requests leave in       bounded to requests of one line and one  directed,
      parked order among those       directed case, channels east_accept      eight_streams
      passed                         (``left before request``), tests
                                     (``right after write``)
RT-13 Outside migrate mode the route checked, channels east_accept in         directed,
      ignores the table state        two-way, fill and three-way modes, also  migration_end, resets
                                     after a migration
RT-14 From release 2.1 a lookup      checked by the immediate assertions of   all twelve,
      reads only the macro of its    cre_table, shown to fire by              assertions
      entry                          tests/assertions/run.sh
RT-15 Outside migrate mode no        checked, parking watcher (``none may     parked_three,
      request parks                  park here``) from T + 200                parked_two
LT-1  A request not parked leaves    checked where command ready stayed high, all twelve, lane unit
      east 6 cycles after its west   channels east_present (``before the
      transfer                       6-cycle bound``, ``it was not parked``),
                                     lane unit (``latency``)
LT-2  With command ready high, no    checked, tests run_workload (``requests  workload, parked
      row write, release or drain    a cycle, expected 2``), parking runs     runs
      and fewer than 17 entries      (``requests a cycle``)
      held, each lane takes a
      request a cycle
LT-3  Request ready is low from a    checked by the reset checks (``request   resets, ring_resets,
      core reset until the second    ready high after the core reset``); the  recovery cases, late
      cycle after CONTROL            ready monitor takes it as its first      cases
                                     cause
LT-4  Request ready is low in every  bounded to the directed case, ready      ready stall, ready
      cycle after a command stall    stall (``request ready timing``): seven  monitor
      cycle                          requests taken, ready back a cycle after
                                     command ready; the monitor only explains
                                     lows
LT-5  A row write takes at most one  bounded, ready rows (``request ready     ready rows, ready
      low cycle, only with L0        idle``, ``count``): exact for idle       monitor
      holding a request              lanes, the 256 fill lows and the
                                     completion in T + 8; starts to a window;
                                     monitor windows
LT-6  A release takes at most one    bounded, ready releases (``request ready ready releases, ready
      low cycle, only with L0 and L1 count``): exact for a lane fed every     monitor
      holding requests               second cycle, a count bound otherwise;
                                     monitor windows
LT-7  The reservation can lower      bounded, ready monitor only (``request   ready monitor on
      request ready only while 17 or ready unexplained``)                     random
      more entries are held
LT-8  A parked request leaves within checked, channels east_present           workload, random,
      16 cycles of its copy and the  (``released parked request``), tests     directed, stripe_end,
      previous release               stripe_end (``still waits``), lane unit  eight_streams, lane
                                     (``after the copy passed it``)           unit
LT-9  No other cause lowers request  bounded, ready monitor (``request ready  workload, random,
      ready                          unexplained``): every low cycle needs a  random seed 2, ready
                                     cause within its window                  cases
LT-10 A drain lowers ready from a    bounded, ready monitor (``request ready  ready monitor,
      request parked behind a        drain``: its interval, 2N + 8 with       parked runs
      passed same-line entry until   command ready high), parking runs (low
      the passed entries have left   after T + 84)
LT-11 After a drain, ready is high   bounded, ready monitor (``request ready  ready monitor, parked
      in the cycle after the first   drain``): a low cycle after the last     runs
      with no passed parked request  passed parked request is presented and
      left to release, L0 to L2      the requests taken before the drain have
      empty and no parker in L3      passed L3 fails; the exact cycle was
                                     seen only by a probe (run 47)
CP-1  Stripes start in ascending     bounded to no stripe being skipped,      all but ring
      order from the resume stripe   channels core_edge (``sent no read in
                                     2000 cycles``), since first reads may
                                     come in any order
CP-2  Stripe s waits until all       checked at the first read, channels      all but ring, copier
      stripes below min(s,           copier_present (``was incomplete``),     unit
      ceil(2(s+1)/3)) are complete   bounds stripe_started, copier unit
                                     (``started before stripe``)
CP-3  A stream reads its lines in    checked, channels copier_present         all but ring, copier
      ascending order                (``copier read line``), copier unit      unit
                                     (``read of line``)
CP-4  A stream writes its lines in   checked, channels copier_present         all but ring, copier
      ascending order                (``copier wrote line``), copier unit     unit
                                     (``write of line``)
CP-5  Each stream with lines left    checked, bounds copier_read_turn         all but ring
      sends one of any eight reads   (``consecutive copier reads``)
CP-6  A read takes a free slot and   checked, channels copier_present         all but ring, copier
      goes to the old channel and    (``still holds line``, ``copier read of  unit
      address                        channel``), copier_accept (``copier read
                                     of line``), copier unit (``busy slot``)
CP-7  Read returns, without ready,   checked through the write data, channels random, start_zero,
      are taken by slot and may      check_beat (``write data beat``)         stripe_end,
      interleave                                                              eight_streams, resets
CP-8  A write leaves only once both  checked, channels copier_present         all but ring
      beats of its slot are in       (``before both beats``)
CP-9  The write command carries the  checked, channels copier_present (``new  all but ring
      new channel and address        map is``)
CP-10 The write data beats are the   checked, channels check_beat (``write    all but ring, copier
      read beats unchanged           data beat``), copier unit (``data of     unit
                                     line``)
CP-11 Write data beats follow the    checked, channels match_data and         all but ring
      write commands and may lead or check_beat (``write data beat``)
      lag
CP-12 The write of L = 3q+r waits    checked, channels copier_present         all but ring, copier
      for C past M = 2q+r below L    (``lands on the old copy``), copier unit unit, model check
                                     (``before line``)
CP-13 C passes a line after its      checked through the route check (3       all but ring
      command and beats, completing  cycles' allowance), ring status_check
      the stripe at its end          and bounds stripe_started
CP-14 A stream is freed once         checked at the copier's streams, copier  copier unit, model
      complete, both rows new and no unit (``before it is complete``,         check
      entry parked                   ``before its row says new``, ``with
                                     parked entries``)
CP-15 Lane requests to a stripe do   checked, tests wait_start (``sent no     eight_streams, copier
      not hold its free              read by cycle``), free_case (``did not   unit probes
                                     start in the``), copier unit (``while an
                                     undecided request``)
CP-16 A lane writes its row only as  bounded to the routes around the row     eight_streams,
      it advances with L0 empty      write, which channels east_accept        stripe_end, model
                                     judges, and not the cycle of the write   check
CP-17 A read of L waits while an     checked through the data, channels       all but ring, copier
      old-map lane write to L is     copier_accept (``after the copy read``), unit probes, model
      inside                         copier unit (``over a lane write``)      check
CP-18 I passes L when the read of L  bounded, with I taken at the read        all but ring
      is chosen                      command plus 2 cycles, and the choice of
                                     the read ahead of it not judged
CP-19 A write onto M's old copy      checked, tests start_zero (``held an     start_zero, copier
      waits while an old-map request old-map read``), channels east_accept    unit probes
      to M is inside                 (``after the copier wrote line``),
                                     copier unit (``over a lane request``)
CP-20 Writes of lines 0 and 1 wait   checked, tests start_zero (``was not     start_zero, copier
      for neither rule               sent while lane 0 read it``, ``line 64   unit zero
                                     was not copied``), copier unit (``onto
                                     its own old copy``)
CP-21 The bucket allows at most      checked, channels copier_present         all but ring, copier
      (16n+128)/64 reads in any n    (``exceeds the pace``) at the highest    unit
      cycles                         recent PACE, copier unit (``beyond the
                                     pace``)
CP-22 At PACE 16 with a full-rate    checked, tests run_workload (``at PACE   workload, copy_rate,
      arbiter the copy reaches 16    16, expected``), run_copy_rate (``within copier unit pace
      bytes a cycle (12.8 GB/s at    3%``), copier unit (``at pace 16``)
      800 MHz)
CP-23 A stream is freed no sooner    checked, copier unit judge_frees         copier unit bound,
      than T+15                      (``cycles after its completion``),       er5, close,
                                     bounds stripe_started for the next first eight_streams
                                     read
CP-24 Under quiet readies and no     bounded, exact in copier unit            copier unit bound,
      close completion, a stream is  judge_frees with modelled lanes, at the  close, eight_streams
      freed by T+26                  ports only through the next first read
                                     (``sent no read by cycle``)
CP-25 Each low command ready cycle   bounded as CP-24, copier unit            copier unit bound,
      after T moves that bound, per  judge_frees (``low cycles``), tests      eight_streams
      lane                           free_case
CP-26 A freed stream takes a start   bounded to the earliest start, copier    copier unit
      from the second cycle after    unit (``freed at cycle``)
      its free
CP-27 A stripe starts in the first   bounded, bounds first_read_due allowing  stripe_end,
      cycle the rule, a stream and   ten reads after the latest start (``its  eight_streams
      spacing allow                  latest start``), exact only with the
                                     copier idle
CP-28 Starts lie 64 or more cycles   none, the spacing enters only the latest none
      apart                          start
CP-29 The start rule holds 9 cycles  bounded, bounds stripe_started holding   stripe_end, copier
      after the completing transfer, both lower bounds (``that let it         unit bound
      or 10                          start``) and the exact time only for 9
CP-30 A first read comes 5 or more   bounded as the start is not seen at the  all but ring
      cycles after its start, within ports, by bounds stripe_started and
      ten reads                      first_read_due
CP-31 With the copier idle the first checked, bounds stripe_started (``with   stripe_end, copier
      read comes exactly 5 cycles    nothing else to copy``), tests (``was    unit bound
      after the start                not timed``), copier unit (``read 14
                                     cycles``)
CP-32 A stripe waiting for a freed   checked, bounds stripe_started (``before eight_streams
      stream reads no sooner than    a stream could be freed``)
      T+22
CP-33 Reads go in the order chosen   none                                     none
      and writes in read order,
      across all streams
OR-1  A lane read finds its line's   checked, channels east_accept (``last    all twelve, recovery
      last same-lane write or a      written``), recovery (``lost``), and the cases, model check
      later one                      model check
RG-1  A frame is 40 bits, hop,       checked, ring frame_out_done (``ring     all twelve, ring
      write, register and data, low  frame left as``)
      bits first
RG-2  Frames one idle cycle apart    checked, tests run_ring (``reads``),     ring, ring unit
      are both taken                 ring unit (``back to back frames``)
RG-3  Every frame leaves on ring_out checked, ring ring_edge (``eight cycles  all twelve, ring unit
      exactly 8 cycles later         before``), ring unit (``bit took``)
RG-4  A hop 0 write takes its data   checked, ring frame check of the read    ring, ring_resets,
      into the register at the       that follows, tests ring_expect          ring unit
      frame's end                    (``reads``)
RG-5  A hop 0 read leaves with the   checked, ring frame_out_done (``ring     all twelve, ring unit
      register's value as its data   frame left as``)
RG-6  A hop 0 frame leaves with hop  checked as RG-5                          ring, ring unit
      15
RG-7  Hops 1 to 14 leave decremented checked, ring frame check, tests         ring, ring unit
      and hop 15 unchanged, with no  run_ring reads PACE after them, ring
      effect                         unit (``for another node``)
RG-8  A frame shorter than 40 bits   checked, tests run_ring reads PACE and   ring, ring unit
      writes no register             RESUME after them, ring unit (``a short
                                     write``)
RG-9  A short frame keeps length and checked, ring frame_out_done (``left     ring, ring unit
      timing, with hop changed from  with``, ``left as``) for lengths 1 to 39
      8 bits
RG-10 CONTROL keeps three in bit 0,  checked, tests run_ring ring_expect      ring, resets, ring
      start reads 0, reset 0         (``reads``), ring unit (``start reads    unit
                                     0``)
RG-11 PACE keeps bits 4:0, above 16  checked, tests run_ring ring_expect,     ring, copy_rate, ring
      taken as 16, reset 16          run_copy_rate at PACE 20, ring unit      unit
                                     (``pace above 16``)
RG-12 RESUME keeps 32 bits, reset 0  checked, tests run_ring ring_expect      ring, ring_resets,
                                     (``reads``)                              ring unit
RG-13 STATUS is read-only, its other checked, ring status_check (``outside    directed, ring, ring
      bits 0, reset 0                mode and stripe``), tests ring_expect,   unit
                                     ring unit (``read-only write``)
RG-14 In fill and migrate STATUS     checked within the window of RG-20, ring random,
      shows the lowest incomplete    status_check (``lowest incomplete        eight_streams,
      stripe                         stripe``)                                migration_end, resets
RG-15 STATUS shows stripe 32768 once checked, tests ring_expect, ring         migration_end,
      the migration is done          status_check (``after the migration      recovery cases,
                                     ended``), recovery (``resumed migration  copier unit end
                                     completed``), copier unit (``at the
                                     end``)
RG-16 STATUS shows stripe 0 in       none                                     none
      two-way and 32768 in three-way
      mode, up to 4 core cycles
      behind the mode field
RG-17 Registers 4 to 7 are read-only checked, tests run_ring ring_expect      ring, ring unit
      and read 0                     (``reads``), ring unit (``register 6``)
RG-18 A write reaches the core       checked, ring unit expect_cfg (``to      ring unit, all twelve
      within 12 ring cycles of its   reach the core``), with the top bench
      frame's end                    allowing 15 ring cycles
RG-19 The core takes RESUME at a     checked, channels copier_present         all but ring, random,
      start and PACE at any time     (``started stripe``, ``below the resume  copy_rate
                                     point``), bucket and rate checks after
                                     PACE writes
RG-20 STATUS shows the core at most  bounded, ring status_check allows 14     random, directed,
      12 ring cycles before the      ring cycles and 4 core cycles            eight_streams,
      read's header                                                           migration_end,
                                                                              resets, ring,
                                                                              ring_resets, recovery
                                                                              cases
RS-1  Every valid and ready output   checked, channels output_moved           all twelve, resets
      moves only at a rising edge of (``between rising edges``)
      its clock
RS-2  A reset of 6 cycles of its     checked through the checks after         resets, ring_resets
      clock resets its domain        minimum-length resets (RS-11, RS-21)
RS-3  Outputs fall at the second     checked, tests core_fall_at and          resets
      edge after the pin falls,      ring_fall_at (``at edge``), channels
      third if metastable            core_edge (``while the core is in
                                     reset``)
RS-4  Until then ports work and      checked, tests core_fall_at (``requests  resets
      their transfers are ordinary   taken``), ring_fall_at (``in a frame``)
RS-5  Requests and frames inside a   checked, channels east_present (``no     resets, ring_resets,
      domain are lost at its reset   request carries``), copier_present       start_zero,
                                     (``outside a migration``), ring (``no    stripe_end,
                                     frame came in for``)                     eight_streams
RS-6  No port transfers at an edge   checked, channels core_edge (``while the all twelve, resets
      at which its domain is in      core is in reset``), ring ring_edge
      reset                          (``while the ring is in reset``)
RS-7  At power-up outputs are        bounded, reset check judges the seven    reset check, all
      unknown only until the second  valid and ready outputs from 20 ns into  twelve
      edge in reset                  the reset, the bench from the third
                                     reset edge
RS-8  After the pin rises the domain bounded, channels core_edge and ring     resets, ring_resets
      leaves reset at the second or  ring_edge hold outputs low to the fourth
      third edge                     edge (``before the fourth edge``), the
                                     exit seen only at the ring input
RS-9  The ring input takes bits from bounded, tests run_ring_resets offering  ring_resets
      the third edge after the rise  a bit at the second edge and a frame
                                     from the fourth (``reads``)
RS-10 The ring output valid stays    checked, ring ring_edge (``eight cycles  all twelve
      low until a frame passes       before``)
RS-11 A core reset returns two-way   checked, channels east_accept routes,    resets, start_zero,
      mode and ends any migration    copier_present (``outside a              stripe_end,
                                     migration``), copier unit (``left a      eight_streams,
                                     migration``)                             recovery cases
RS-12 After a core reset the core    bounded, recovery stale_pace shows the   recovery stale_pace
      copies at PACE 16 until PACE   core reading faster than the PACE read
      is written                     back (``the rate of PACE``)
RS-13 After a core reset the core    none                                     none
      starts at RESUME 0 until
      RESUME is written
RS-14 The first CONTROL write after  checked, tests expect_routes (``expected resets
      a core reset sets the mode as  channel``) with channels east_accept
      in Modes
RS-15 A CONTROL frame ending 2 ring  checked through request ready, channels  all twelve, resets,
      cycles or more after the rise  check_map_ready (``still low``), tests   ring_resets
      reaches the core               wait_ready_open
RS-16 A write in reset or crossing   bounded, a frame ending before the fall  resets
      at the reset does not count as must not count (``with no CONTROL write
      first                          since``), one ending in reset may
RS-17 The ring resends nothing after checked, channels copier_present         resets, start_zero,
      a core reset, so nothing       (``outside a migration``)                recovery cases
      starts unasked
RS-18 The ring keeps PACE and RESUME checked, ring frame check of the PACE    recovery cases
      across a core reset            read, recovery recover (``RESUME reads
                                     back``)
RS-19 After a core reset STATUS      checked, recovery check_status (``in     resets, recovery
      keeps the last report, up to   migrate mode``, ``ring cycles before``), cases, ring unit
      12 ring cycles old             tests run_resets, ring unit (``kept
                                     across a core reset``)
RS-20 CONTROL with three clear after checked, recovery recover and            recovery cases
      a core reset changes no mode   check_status (``in migrate mode``)
RS-21 A ring reset alone resets the  checked, tests ring_expect (``reads``),  resets, ring_resets,
      ring registers and drops       ring frame checks, ring unit (``after a  ring unit
      frames in transit              ring reset``)
RS-22 A ring reset alone leaves the  checked, tests run_resets (``stopped     resets
      core's mode and running        after a ring reset``), expect_mode
      migration
RS-23 A ring reset alone leaves the  none, the crossing case cannot tell a    none
      core's PACE and RESUME         lost RESUME from RESUME 0
RS-24 A ring reset alone leaves the  none, the ready checks run no ring reset  none
      request ready
RS-25 After a ring reset STATUS      exercised, ring status_check accepts 0   resets, ring_resets
      reads 0 until the core reports for a while after the reset but does not
      again                          require it
RS-26 A write crossing at a ring     checked, channels copier_present         ring_resets, ring
      reset is applied or dropped    (``started stripe``, ``below the resume  unit
      whole                          point``), ring unit (``across a ring
                                     reset``)
RS-27 With STATUS at k no stripe     checked, recovery recover (``above the   recovery cases
      above the stated reload range  reload's last stripe``)
      has started
RS-28 A STATUS read 24 ring cycles   checked, recovery recover (``during the  recovery cases
      after the start no longer      fill``), expecting case early_release
      shows the old mode
RS-29 The stated recovery leaves     checked, recovery east_watch and         recovery cases
      each line with its last        copy_passed (``misroute``, ``lost``),
      written value                  read_back, the expecting cases
RS-30 A CONTROL frame ending while   none                                     none
      rst_core_n is low or within 2
      ring cycles of its rise is
      dropped or applied as the
      first write
RS-31 A write's transfer to the core none                                     none
      begins a ring cycle after its
      frame ends or after the
      previous transfer
RS-32 After a core reset, STATUS in  none, no recovery case resets the core   none
      migrate mode with stripe 32768 after the last stripe's completion
      means every stripe is complete
SC-1  With scan_en high the 16       checked on the placed netlist,           scan flush
      chains shift from scan_in to   scripts/scan_flush (``scan_out is``)
      scan_out
SC-2  Each chain holds registers of  none, scan_flush names the clock of      none
      one clock only                 chain 15 without checking it
SC-3  The RTL ties scan_out low      bounded, top unit compares scan_out with top unit
                                     0 once, with scan_en and scan_in low,
                                     and prints no message
SC-4  The RTL leaves scan_in unread  none                                     none
===== ============================== ======================================== =====================

Of the 141 rules, 102 are checked, 26 are bounded and 2 are exercised only,
and eleven are covered by no check.

Not covered by any check
~~~~~~~~~~~~~~~~~~~~~~~~

- CP-28, starts 64 or more cycles apart. The spacing only sets the latest start
  that the bench allows, so a start closer to the previous one would pass.
- RG-16, the STATUS stripe field in two-way mode and in three-way mode entered
  straight from two-way mode. Only the 32768 after a completed migration is
  checked (RG-15).
- RS-13, RESUME 0 in the core after a core reset. The runs write RESUME before
  each start.
- RS-23, the core's PACE and RESUME across a ring reset alone. In
  ``ring_resets`` a dropped RESUME write and a RESUME lost to the reset both
  start the copy at line 0, and PACE is not tried. A probe of run 43 outside
  the cases, a ring reset 30 ring cycles after the RESUME frame with RESUME not
  written again, started the copy at the RESUME written.
- RS-24, request ready across a ring reset alone. The ready checks do not run
  a ring reset.
- SC-2, registers of one clock in each chain. ``scripts/scan_flush`` names the
  clock of each chain without looking at its flip-flops.
- SC-4, ``scan_in`` unread in the RTL. The benches hold it at 0.
- RS-30 and RS-31, a CONTROL frame near a core reset's release and the start
  of a write's transfer to the core. The reset cases put their writes well
  clear of both.
- RS-32, STATUS at migrate mode with stripe 32768 after a core reset. The
  recovery cases reset the core at k = 32767 and below; a probe of run 47 read
  00800002 after a reset in the held end.
- CP-33, the copier's order across streams. No run holds one stream's read
  or return to see the others wait.

Own checks
----------

Each was seen to fail once on a bad input.

============================================== ==============================================================
check                                          seen failing on
============================================== ==============================================================
equivalence of the placed netlist (``tools/``) a netlist with one AND gate swapped for an OR
``scripts/scan_flush``                         a netlist with two SI connections swapped
``scripts/reset_check``                        a netlist whose ``chan_cp_valid`` buffer reads an undriven net
``scripts/reset_check --internal``             release 2.1's netlist with one macro gate's enable undriven,
                                               and with one register's reset term tied off; release 2.0's
                                               and 2.1's first netlists (six unknown head registers)
``scripts/check_floorplan.py``                 a mirrored table bank, channels without rows, a missing DEF;
                                               synthesis figures with the cell area cut by a tenth (49.5% of
                                               the core) or missing; a floorplan setting of a 200 um wide die
``scripts/check_layout.py``                    a DEF with its die stretched to 300 um (outline 1.984); a DEF
                                               with a quarter of its cells removed (36,287 placed cells)
``scripts/check_views.py``                     edited copies of the views: a LEF pin dropped, a ring pin moved
                                               west, a setup arc removed and one raised over its budget, a
                                               Liberty time unit changed, the slow view copied as the fast
                                               one, a netlist naming ``fakeram7_256x256``, the shift SDC
                                               missing or holding ``scan_en`` at 0, a GDS with one macro
                                               deleted, a truncated Liberty, an empty LEF, Python without
                                               klayout, a LEF 9 um taller, a LEF with VDD on M6, a LEF
                                               without obstructions
``scripts/check_feed_points.py``               a configuration with one VDD feed point moved
``scripts/congestion.py``                      a heat map with a row of three values, an empty macro list,
                                               a missing heat map
``model/murphi/run.sh``                        planted ordering bugs, a missing model, a time-out
``scripts/check_withdrawn.py``                 a netlist and a GDS holding ``fakeram7_256x256``, a missing GDS
``scripts/check_floorplan.py`` spare cells     the ECO layout with one cluster's NOR2 removed (spare mix), and
                                               with every spare removed (share, mix, spread, by the logic)
``scripts/scan_flush`` with spares             the ECO netlist without ``--spares``: 59 plain flip-flops
``scripts/frozen_except.py``                   the ECO configuration with one removed cell left out of its list
``scripts/eco_cones.py``                       a changed point naming a register that the netlist lacks
``scripts/frozen_pins.py``                     a pin list with one pin's layer changed from M6 to M4
``scripts/check_views.py`` at 1.111 ns         the grade's first layout: four valid and ready arcs over
                                               their budgets
``scripts/check_layout.py`` at another period  the grade's layout held to 800 ps: insertion 250.3 ps over
                                               200 ps
``scripts/check_floorplan.py`` spares before   the grade's placed DEF without ``--spares``: 59 flip-flops
the tree (``--before-tree``)                   without scan; with it, two cells of cluster 3 removed (spare
                                               mix). The share is not judged before the tree, and the line
                                               says so; ``make grade-checks`` judges it on the final DEF
changed points of the ECO (``tools/``)         the patched netlist against itself: nothing to patch
``scripts/check_layout.py --gated-macros``     release 2.0's layout (12 of 12 macros on buffers); copies of
                                               release 2.1's DEF with a second pin on a macro clock net, two
                                               macros on one gate, a gate clock net with no buffer
``tests/assertions/run.sh``                    a case whose text is missing, and a case whose change the
                                               workload run does not see
``scripts/power_breakdown.py``                 a power report with a short line, a word for a number, a
                                               missing column, a deleted row, no clock listing
``scripts/macro_power.py``                     an activity file without one macro's clock pin
``scripts/check_views.py`` at 1,000 ps         release 4.0's first layout (run 33a): three channel outputs
                                               over 600 ps, the worst 646.2 ps
``scripts/check_layout.py`` at 1,000 ps        release 4.0's first layout (run 33a): insertion 265.6 ps over
                                               250 ps
``make check-fast-lef``                        release 3.0's LEF against release 1.1's: they differ at byte
                                               201, line 12
``tb/run_recovery.sh`` and its expecting       each expecting case with its fault removed (no misroute, rate
cases                                          or lost line detected); a case past its time limit; an unknown
                                               case; the STATUS read placed before the start and the STATUS
                                               age set to 0 (run 36)
copier unit cases of ``eco/frees``             each bound tightened by one cycle; the free dated a cycle early
                                               or late; a pending bit held high (never freed); the low cycles
                                               left uncounted; the close case without its bucket-emptying
                                               migration or at PACE 16 throughout (run 37)
request ready cases of ``eco/ready``           the old list of low cycles; a low cycle injected in an idle
                                               lane, a busy fill, a release round fed every second cycle,
                                               beside one held request and in ``workload``; ready held low for 20 cycles in
                                               ``random``; a case past its time limit; an unknown case (run 41)
synchronizer models of ``eco/late``            a model that never takes a value drawn late, on every instance
                                               and on each of four alone; a run with no late sample in a
                                               crossing it must exercise (run 42)
expecting cases of ``eco/resets``              each expecting case with its fault removed (run 43); a STATUS record
                                               one stripe off and a ring reset left out (``status_moved``,
                                               ``ring_kept``)
``make lockstep``                              release 2.1's RTL with a lookup enabling the bank of the entry
                                               in L1 (run 40)
============================================== ==============================================================
