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

Left out: a metastable one-cycle-late sample in the crossing (the RTL has no
delays, so the sweep moves the arrival in time but gives one outcome a phase);
a second reset during the reload and a ring reset during the recovery; completion of a migration below stripe 32766, which is too slow
to simulate. On this RTL the 24-ring-cycle wait has slack (the earliest read
after the start, at 9 cycles, already shows fill mode), so ``early_release``
catches a release on the stale STATUS from before the start, the case of
design review RR-2. The two extra stripes of the range were never needed on
this RTL and rest on the specification's 12-ring-cycle age. The shadow knows
only lines the bench touched. A probe outside the patch saw request ready stay
high through the fill with idle lanes, where the specification lists one low
cycle for each row write; no check covers it. The cases run in Verilator only.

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
``tb/run_recovery.sh`` and its expecting      each expecting case with its fault removed (no misroute, rate
cases                                          or lost line detected); a case past its time limit; an unknown
                                               case; the STATUS read placed before the start and the STATUS
                                               age set to 0 (run 36)
copier unit cases of ``eco/frees``             each bound tightened by one cycle; the free dated a cycle early
                                               or late; a pending bit held high (never freed); the low cycles
                                               left uncounted; the close case without its bucket-emptying
                                               migration or at PACE 16 throughout (run 37)
============================================== ==============================================================
