Model check of the ordering protocol
====================================

The ordering rules of the lanes and the copier are checked with two Murphi
models in ``model/murphi``, explored exhaustively by Rumur before the ordering
logic is written. Both models use stripe 0 cut down to four lines, the smallest
stripe in which requests collide on a location: the new location of line 3
(channel 0, address 1) holds the old copy of line 2, line 2 moves to the third
channel, and lines 0 and 1 keep their location in both maps.

======= ========= ===========================
line    old map   new map
======= ========= ===========================
0       0, 0      0, 0 (its own old copy)
1       1, 0      1, 0 (its own old copy)
2       0, 1      2, 0
3       1, 1      0, 1 (the old copy of line 2)
======= ========= ===========================

``make model`` runs ``model/murphi/run.sh``, which generates each verifier
with Rumur (Debian package ``rumur``), compiles it with ``gcc -O2 -mcx16`` and
runs it on one thread under a limit of 900 s (``MURPHI_TIME_LIMIT``). The limit
was 300 s until the pipeline model, which takes 236 s on an idle machine,
timed out at 300 s beside other runs and then took 333 s under a limit of
1,200 s (run 40). It prints the states explored and
a verdict for each model, and it fails on an error, a deadlock, an unproved
liveness property, a time-out, a missing tool or a log without a verdict. The
build folder is ``/var/cache/pudu-build/murphi`` unless ``MURPHI_BUILD`` says
otherwise. The run is not part of CI.

What both models check
----------------------

======================= =======================================================
property                check
======================= =======================================================
ownership               every line's last written value is at its old location
                        until C passes the line and at its new location after,
                        and a full buffer slot holds its line's last value
data                    a lane read returns its own line with the last value
                        written to it
order                   no lane request is performed ahead of an older request
                        of its lane to the same line
messages                a read return beat that its slot does not expect, a
                        second first beat or a last beat without a first is an
                        error, as is a hold entry written over
deadlock                from every state the migration can still end and every
                        hold entry can still leave (liveness), and no state is
                        stuck
======================= =======================================================

A line's value is a version bit that every lane write toggles, so a read that
misses one write sees the other version. Unused fields are undefined, so that
idle entries do not multiply the states.

Message model
-------------

``cre_messages.m`` has two lanes, one stream over the four lines, one hold
entry in each lane, a copier with two buffer slots, and the arbiter with the
five channel locations. Every step is atomic: a lane takes a request, decides
its route from the mode, the window (C and I) and its own table copy, parks it,
releases it or has it performed at the arbiter. The copier starts the stream,
selects a read and moves I, sends it, takes the two read return beats of each
slot in order, sends write commands and write-data beats in line order, writes
both table copies at completion and frees the stream. The arbiter performs a
request when it accepts its command, and a copier write counts as performed at
its command, with its beats free to lead or lag it.

The following were decided in writing the model.

- The write of L = 3q + r waits for C to pass M = 2q + r only when M is below
  L. Lines 0 and 1 land on their own old copy and wait for neither C nor lane
  requests to themselves (see the findings).
- A lane holds one request between L0 and L5 besides its hold entry. With one
  hold entry the reservation rule admits a request only while the lane holds
  no undecided request and the entry is free, so a larger lane would only
  repeat states.
- Requests to one line on two lanes are unordered. A read that another lane's
  write overtook while it was inside its lane is checked for its line but not
  for its version.

It leaves out the pipeline timing, which the second model covers, same-line
parking behind a hold entry (one entry and the reservation rule never allow
it), stream reuse, other stripes and the pacer.

Pipeline model
--------------

``cre_pipeline.m`` follows lane 0 and the copier one clock cycle per step,
with every input chosen freely in each cycle: the request on the west pins
(none, or a read or write of line 2 or 3), ``chan_l0_ready``,
``chan_wd_ready``, the arbiter's next read return beat and the pacer's token.
It holds the six lane registers L0 to L5 with the hit and table entry
registered into L1 and the route from L2 on, a hold queue of two entries with
passed bits, the lane's table copy of stripe 0, the stream pointers, two buffer
slots, the copier command register and the write-data beat count. It uses only
the stalls and bypasses that the specification states.

- The table row write takes a cycle in which L0 holds no request, made by
  dropping the lane's request ready.
- A release drops the request ready for one cycle and fills the bubble with the
  oldest passed entry when it reaches L4. The entry stays in the same-line match
  until then.
- The request ready also falls while the free entries are fewer than the
  requests in L0 to L3 plus one, and while L0 cannot move.
- The L1 compare uses C and I of the cycle in which the request leaves L1. The
  L2 same-line match uses the queue and the request parking in L3 as they were
  at the start of the cycle. A parking request enters the queue at the end of
  its L3 cycle, so the match in L4 that the specification also names is
  already covered by the queue.

- The copier moves I one cycle after it selects a read, and checks the lane
  probes when it loads its command register. The write check waits while a
  request to M is in L0 or L1 or has the old map in L2 to L5.
- C advances in the cycle after a write's command and both beats have been
  accepted.
- The stream is freed two cycles after the completion row write, with no
  pending entry, and only after the request that was in L1 during that write
  has left L1. The first read of a started stream waits for the same.

These are the stalls as the specification stated them before run 39. The RTL
drops request ready for a row write or a release only when the lane's first
stages hold requests, and its reservation counts L0 to L2, a parking request
in L3 and one while ready is high (:doc:`interface`, Request ready). So the
model forces a bubble for every release where the RTL may use a gap already in
the pipeline and take a request in the same cycle, and its reservation falls
in other cycles than the RTL's. Those sequences of the RTL are not explored by
the model, and the model was not changed to add them.

The following were decided in writing the model.

- The stream starts at RESUME line 2, so lines 0 and 1 count as copied. The
  copies of lines 0 and 1 only add copier cycles, and the message model covers
  them.
- A freed stream may restart at once on a stripe outside the model with C = I
  = 0, so that a stale hit shows.
- Freeing a stream clears its hit in L1, and the request there takes the table
  entry it read (see the findings).
- ``chan_cp_ready`` is always high, the read return beats come back for the
  oldest read first, and a write takes the command register ahead of a read.
- At most one release bubble is in flight.

It leaves out lane 1 (whose probes the copier checks in the same way), reads
and writes of lines 0 and 1 by the lanes, eight streams and stripe order, the
ring and reset, and the skid buffers, whose ready is taken as combinational.
With two hold entries the reservation rule never lets L1 to L5 fill, so L1 is
never held behind a stalled lane. The case that needs the L1 wait above is
therefore not reached at this size and is left to the bench
(``tests/cases/murphi_held_lookup.txt``).

Findings
--------

Four points of the plan came out of the models and need the specification's
text to change.

1. The write of line L waits for C to pass M = 2q + r, and for lines 0 and 1 of
   stripe 0 M is L itself. Taken as written, the write of line 0 waits for its
   own completion and the migration deadlocks at its first line. The wait
   applies only when M is below L. A write onto its own old copy needs no wait,
   because the read check has already ordered every old-map lane write to the
   line and later writes park.
2. The stream hit is registered in L0 and used in L1 with the pointers the
   stream holds then. A request that is in L0 in the cycle its stream is freed,
   and restarts on another stripe, compares its offset with the new stripe's
   pointers and takes the old map. Freeing a stream must clear its hit in L1,
   or L1 must confirm that the stream still holds the request's stripe.
3. Two cycles after the completion row write do not cover a request held in L1
   by a low ``chan_l*_ready`` that read the row before the write. With its hit
   cleared it takes the old map. The stream may be freed only after the request
   that was in L1 during the row write has left L1, in both lanes. The same
   wait is needed before the first read of a started stream, for a request that
   registered no hit before the stream went live. Release 1.1 meets this by
   the row write instead, as the section below describes.
4. A read held in one lane with the old map can be performed after a write to
   its line through the new map on the other lane, and returns the value from
   before that write. This is the stated freedom between lanes, but the
   sentence that every lane read finds the last value written from any lane
   holds only for requests ordered on one lane.

Release 1.1 stream free
-----------------------

The patch ``eco/model_stream_free.patch`` changes the pipeline model to the
stream free of release 1.1, and ``make eco-model`` runs the patched copy.

- The table row write takes a cycle in which L0 holds no request, made by
  dropping the lane's request ready, and in which L1 is not held. The lane's
  stages move one by one into free stages, so a held L1 stands for a lane that
  does not advance.
- The stream is freed two cycles after the completion row write once no entry
  is pending, whatever requests L0 and L1 hold. Because the row write takes a
  cycle in which L0 holds no request and the request in L1 moves on, every
  request in L1 after the write has read the new row. The invariant "no open
  route holds a table entry older than the completion row" checks this from
  the free on. Setting ``FREE_WAITS_FOR_LANE`` gives the release 1.0 rule,
  under which the free also waits until L0 and L1 hold no request.
- The wait for the request that was in L1 during the row write, before the
  free and before a started stream's first read, is gone. With the new write
  condition it never held anything back.

Neither rule gives a counterexample. The 1.1 model explores exactly the states
of the 1.0 model, because at this size L1 is never held, so the new write
condition never delays a write. The case that the 1.1 rule rests on, a held L1
across the row write, is therefore left to the bench (``eight_streams`` with a
low command ready). Steady traffic that holds the 1.0 free for ever is not seen
either, since the liveness properties only ask that the migration can end. A
run with three hold entries and no liveness properties passed 3.5 million
states in about 8 minutes without an error and was stopped unfinished.

Resets
------

Neither model has resets, and the changes after the RTL freeze add none to
them. Holding request ready low after a core reset until CONTROL is written is
a rule of the core alone: the ring's handshakes and frames are unchanged, and
the ring resends nothing. The rule is in the reference model
(``model/cre_model.py``, class ``Core``), whose self-test also shows that a
start over memory that is already in the modulo-3 layout copies stale lines.

Planted bugs
------------

Each check was seen to fail on a copy of a model with one rule removed. The
copies are not kept.

================ ====================================== ============================= ==========
model            rule removed                           first failure                 states
================ ====================================== ============================= ==========
messages         write of line 3 waits for C past 2     current data at the mapped    1,340,101
                 (DR-2)                                 location (line 2 overwritten)
messages         read waits for old-map lane writes     buffer holds the current line 11,148
messages         free waits for both table copies       current data at the mapped    2,503,856
                                                        location (old-map write of 3)
messages         M = L exempt from the wait (plan text) deadlock at the write of 0    303,900
pipeline         L2 match of the request parking in L3  lane overtakes an older       44,332
                 (DR-1)                                 request to the same line
pipeline         write of line 3 waits for C past 2     current data at the mapped    69,879
                 (DR-2)                                 location
pipeline         freeing clears the hit in L1           read returns another line     591,055
pipeline         free waits for the L1 request          none (not reached)            805,436
pipeline, 1.1    row write waits for an empty L0, and   no open route holds a table   147,337
                 the free waits two cycles              entry older than the
                                                        completion row
================ ====================================== ============================= ==========

Each failure is written up as a bench case in ``tests/cases/murphi_*.txt``.

Run figures
-----------

Models at commit cb63a42, one thread, on the 15-core build machine.

=============== ========== ============== ========= ===========
model           states     rules fired    time (s)  verdict
=============== ========== ============== ========= ===========
cre_messages    3,439,056  14,757,440     75        no error
cre_pipeline    805,436    13,236,272     236       no error
=============== ========== ============== ========= ===========

The release 1.1 model (``make eco-model``), one thread, same machine:

=============================== ========== ============== ========= ===========
model                           states     rules fired    time (s)  verdict
=============================== ========== ============== ========= ===========
cre_pipeline                    805,436    13,236,272     239       no error
cre_pipeline, 1.0 free rule     814,428    13,320,976     240       no error
=============================== ========== ============== ========= ===========

About half of each time is spent proving the liveness properties. A larger
queue, a second lane or more lane lines would need the limit raised again or
another cut.

Release 2.1
-----------

Releases 2.1, 3.0 and 4.0 have one RTL: release 1.1's with
``eco/900_power/rtl_macro_gates.patch``, ``rtl_register_gates.patch`` and
``rtl_stream_slots.patch``. The 1 GHz grade (``eco/1000``) changes the bench's
period, the watchdog of ``ring_resets``, ``design.json`` and the constraints,
and no RTL. The models in release 2.1's copy are release 1.1's. The files
``cre_messages.m``, ``cre_pipeline.m`` (with ``eco/model_stream_free.patch``)
and ``run.sh`` are the same in the copies of releases 1.1 and 2.1, byte for
byte. A run of ``model/murphi/run.sh`` on release 2.1's copy therefore
checks the models again and says nothing about release 2.1's RTL by itself.
Whether the models still stand for that RTL follows from what each change can
reach, which this section states.

Reach of the changes
~~~~~~~~~~~~~~~~~~~~

A change reaches modelled state if it can alter, in some cycle out of reset,
the order of lane requests and copier reads and writes, a route, a park or a
release, a table row write or lookup, a stream free, a buffer slot or its
reuse, or a stall that the models hold (the drops of request ready, the lane's
advance, the cycle of a row write). Every hunk of ``diff -r`` between the
``rtl/`` folders of the two copies is listed below, grouped by patch. Every new
gate is held open in reset and while ``scan_en`` is high, and the models have
neither, so the reasons are given for functional cycles out of reset.

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 38 18

   * - change
     - hunks
     - reaches modelled state
     - reason
     - established by
   * - macro gates
     - ``scan_en`` carried to the copier, the buffer and the table, and
       ``lookup_bank`` (``l0_header[23:22]``) to the table, in ``cre.sv``,
       ``cre_copier.sv`` and ``cre_lane.sv``
     - no
     - Connections only.
     - reading
   * - macro gates
     - a ``DRIVE`` parameter of ``cre_clock_gate`` that selects
       ``ICGx8DC_ASAP7_75t_R`` for the macro gates
     - no
     - Both cells have the same function in the cell library's simulation
       model, a latch that is open while the clock is low and takes the enable
       or the test enable, and an AND with the clock. Only the drive differs.
     - reading of the cell models
   * - macro gates
     - in ``cre_table.sv``, a read enables only the bank of its entry and a
       row write all four
     - no
     - A lookup still happens exactly when the lane advances with L0 valid, a
       re-read exactly when the lane is held with L1 valid, and a row write
       exactly when a waiting write finds the lane advancing with L0 empty,
       each at the same row address as before. The acknowledge,
       ``write_waiting`` and the request ready's drop for the row write are
       unchanged. The bank read is ``l0_header[23:22]`` at a lookup and
       ``held_entry[6:5]`` (``l1_header[23:22]``) at a re-read. Because
       ``l1_header`` loads ``l0_header`` under the same ``advance`` that makes
       the lookup, the bank read in a cycle is the bank that the entry select
       takes in the next cycle. The three banks that are no longer read were
       never selected.
     - reading, the ``cre_table`` assertions and the wrong-enable cases
       (:doc:`verification`, Release 2.1), lockstep simulation
   * - macro gates
     - one clock gate a table macro, in ``cre_table.sv``
     - no
     - Each gate is enabled by its macro's chip enable, so a macro receives a
       clock edge in exactly the cycles in which release 1.1 enabled it. In
       release 1.1 a clocked cycle with the chip enable low left the output
       unknown, and in release 2.1 a stopped clock holds it. Neither output
       is selected, since the select uses only a bank read in the cycle
       before.
     - reading, the assertion that no gate opens for a bank that is not
       enabled, lockstep simulation
   * - macro gates
     - one clock gate a buffer macro, enabled by ``access``, in
       ``cre_buffer.sv``
     - no
     - The chip enable (``access``) is unchanged and covers both the beat
       writes (``return_valid``) and the reads. Read data is taken only in the
       cycle after a read (``in_flight``), when the macros were clocked.
     - reading, the ``cre_buffer`` assertion, lockstep simulation
   * - register gates
     - the buffer's read-return entry behind a gate enabled by
       ``chan_rd_valid``
     - no
     - The enable is release 1.1's load enable.
     - reading, lockstep simulation
   * - register gates
     - the buffer's write-data port register behind a gate
     - no
     - The enable is release 1.1's load enable.
     - reading, lockstep simulation
   * - register gates
     - the buffer's skid entry behind a gate enabled by
       ``in_flight & (skid_valid | ~out_load)``
     - no
     - Release 1.1 loads the entry whenever a beat is in flight. With a beat
       in flight, ``skid_valid`` is high in the next cycle exactly when
       ``skid_valid | ~out_load`` holds, so the loads left out are those after
       which the entry is empty. The entry is read only while ``skid_valid`` is
       high, so every value read is release 1.1's.
     - reading, lockstep simulation
   * - register gates
     - the lane's skid entry behind a gate enabled by
       ``advance & stall_next``
     - no
     - Release 1.1 loads the entry whenever the lane advances, and
       ``skid_valid`` takes ``stall_next``, so the loads left out are those
       after which the entry is empty. The entry is read only behind
       ``skid_valid``, by L5 and by the copier through probe 6, and the
       copier qualifies every use of a probe by its valid.
     - reading, lockstep simulation
   * - register gates
     - the copier's table word and row behind a gate enabled in
       ``TABLE_WORD``
     - no
     - The enable is release 1.1's load enable. The word loads at the edge at
       which ``tbl_req`` rises, so every row write takes it.
     - reading, lockstep simulation
   * - slot table reset
     - ``slot_stream`` in ``cre_copier.sv`` cleared while the core reset is
       low, ahead of a select
     - no
     - The write and retire heads read the slot table in every cycle, but take
       a stream number only for a full slot (``head_full`` while the write
       head waits) or a retiring one (``retire_valid``). ``slot_full`` and
       ``alloc_pointer`` are reset, and a slot is filled only after its select
       has written its stream number, so no value that is taken changes. The
       models have no reset and one stream, and hold each slot's line and
       state but not its stream number. Slot reuse is unchanged.
     - reading, the reset check with ``--internal`` (run 26c), the surviving
       mutant of the reset value (:doc:`verification`, Release 2.1), lockstep
       simulation
   * - 1 GHz grade
     - none
     - no
     - ``eco/1000`` changes only the bench, ``design.json`` and the
       constraints. The models count cycles, not time.
     - the patches of ``eco/1000``, which touch no RTL file, and ``diff -r``
       of the copies' ``rtl/`` folders

No change of release 2.1 reaches a state, a transition or a stall that the
models hold, so the models need no change to cover it. The lookup that reads
one bank is still the model's lookup, which latches stripe 0's table entry
into L1 as the request leaves L0. The models have stripe 0 alone, whose entry
lies in bank 0, so the number of banks enabled cannot show in them. Carrying
the bank choice into the pipeline model would take a second stripe whose entry
lies in another bank of the same row, lane requests to it, and an output
register for each bank of the lane's table copy that holds its value while the
bank is not read. That model was not written. The bank read is a function of
the entry alone, which the argument above and the lockstep simulation settle,
and the pipeline model already takes 333 s on this machine.

Lockstep simulation
~~~~~~~~~~~~~~~~~~~

``make lockstep`` (``tests/lockstep``) runs release 1.1's RTL, with its modules
renamed, beside release 2.1's in the top-level bench, both on the same input
pins, in Verilator at 1.000 ns. In run 40 the same bench also ran at 1.111 and
1.25 ns (``PERIOD_NS``) and with the recovery cases at 1.25 ns. The bench's arbiter and ring model answer
release 2.1's outputs, so while the two agree at every output each takes
exactly the inputs it would take alone. At every falling edge of ``clk_core``
the bench compares every valid and ready output and every payload while its
valid is high, ``ring_out`` at every falling edge of ``clk_ring``, and the state
that the models hold: the valid bits of L0 to L5 and the lane skid,
``mesh_ready_q``, the route bits of a valid L2 or L3, the stream pending bits,
the copier's slot pointers and full bits, its table and write-head states,
``tbl_req``, ``retire_valid``, the buffer's valid bits, the table entry that
each lane's L1 takes, each skid entry while it is valid, the heads' stream
numbers where they are used and the row word while it is requested. Payload
bits while their valid is low are counted apart and do not fail the run.

=============== ======== =========== =========== ==============================
period          runs     core cycles bench       cycles with a compared port or
                                                 register differing
=============== ======== =========== =========== ==============================
1.111 ns        12       385,608     12 passed   0
1.000 ns        12       401,944     12 passed   0
1.250 ns        12       369,280     12 passed   0
1.250 ns        recovery 8,003,852   12 passed   0
=============== ======== =========== =========== ==============================

Only ``chan_wd_data`` and ``chan_wd_last`` differed while ``chan_wd_valid`` was
low, in the runs with core resets, because release 2.1 clocks the port register
in every reset cycle and release 1.1 keeps the beat from before the reset. After
a core reset release 1.1's slot table keeps its stream numbers, so the heads of
empty slots differed in ``stripe_end`` and ``eight_streams``, where no head uses
them.

The comparison was seen to fail on release 2.1's RTL with a lookup that enables
the bank of the entry in L1 (``tests/cases/lockstep_planted_bank.patch``): the
entry taken into L1 differs from cycle 1,379 of ``random`` at 1.111 ns (1,533
at 1.000 ns), before the bench's first error at cycle 6,526. The skid gate without its
``skid_valid`` term (``tests/cases/lockstep_planted_skid.patch``) gave no
difference, because a beat in flight never meets a full skid entry, so that
term is never needed. The assertions of ``cre_table`` compare the bank enables
with the table's own ``read_bank``, so they do not see the first change either.

Verilator is a two-state simulator, so the unknown values of release 1.1 (the
outputs of unread banks, the slot table before its first use) are seen as fixed
values. The comparison covers the bench's runs only and is not a proof. The
equivalence tool cannot compare release 2.1's RTL with release 1.1's, because
the banks' chip enables are outputs of the design to the macros (design review
PR-4).

Runs on release 2.1's copy
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both models were run on release 2.1's copy and on release 1.1's, each with a
build folder of its own, one thread a model, while other runs used the
machine (run 40).

=============== ======== ========= ========== ============== ========= ===========================
model           copy     limit (s) states     rules fired    time (s)  verdict
=============== ======== ========= ========== ============== ========= ===========================
cre_messages    2.1      300       3,439,056  14,757,440     110       no error
cre_messages    1.1      300       3,439,056  14,757,440     112       no error
cre_pipeline    2.1      300       not shown  not shown      300       time-out, liveness unproved
cre_pipeline    1.1      300       not shown  not shown      300       time-out, liveness unproved
cre_pipeline    2.1      1,200     805,436    13,236,272     333       no error
cre_pipeline    1.1      1,200     805,436    13,236,272     334       no error
=============== ======== ========= ========== ============== ========= ===========================

The time-outs are the reason for the limit of 900 s. Since the models are the
same files in both copies, these runs check the models and not release 2.1's
RTL. That the models still stand for release 2.1 rests on the statement above,
change by change, backed by the assertion, reset check and mutant results
already recorded and by the lockstep runs. No model was changed. Releases 3.0
and 4.0 have the same RTL and models, so the statement holds for them.

Releases 1.2 to 4.1
-------------------

Releases 1.2 and 2.2, and so 3.1 and 4.1, add the lane drain and the held end of
the migration to the RTL (``eco/parking/rtl_parking.patch``). The patch
``eco/parking/model_parking.patch`` adds both to the pipeline model of release
1.1, and ``make parked-model`` runs both models on release 1.2's copy. The
message model is unchanged. Its one hold entry and the reservation rule never
let a request park behind an entry, so it can reach neither a drain nor a park
after the end.

Drain
~~~~~

A request in L3 that parks behind a same-line entry while its own route is the
new map starts a drain (``chain_park``). The model keeps the drain as a
register, as the RTL does, and the request ready is low in every cycle in
which the register is set. The lane can therefore still take a request in the
cycle in which the parking request is in L3. The drain ends in the first cycle
in which no passed entry is queued, no unpassed entry is latching its passed
bit, L0 to L2 hold no request and L3 holds no request that parks
(``drain_done``).

The following were decided in writing the model.

- The model has no pick or release register. An entry stays queued until its
  release bubble loads it into L4, so a queued passed entry stands for every
  term of ``release_demand`` except the latching one.
- The model also sets the passed bit of a request in L3 when C passes its line,
  which the RTL does only in the queue. The start therefore uses a bit of its
  own (``chain``), set as the request moves into L3 when it parks on a
  same-line match with the new map. At this size a request without a hit
  reaches L2 only before the start or with the new table row, so the new map
  stands for the RTL's ``l2_new | ~l2_hit``.
- The release bubble is unchanged. A drain releases at most one entry every
  four cycles, where the RTL releases one every two.

Held end
~~~~~~~~

When the stream is freed, a rule "end" is offered beside "reuse". It puts the
lane in three-way mode, in which every route is the new map. It is enabled
only while the lane holds no parked request, that is while the queue is
empty, L3 holds no request that parks and L2 holds none that parks by its
route or by a same-line match. The same-line match is not gated by the mode,
as in the RTL, so a request in three-way mode would still park behind an entry
held over from migrate mode.

The model reads these terms in the cycle of the end and changes the mode at
once. The RTL registers them in ``holding`` and changes the mode in the cycle
after ``migration_done``. Once the stream is freed and the terms are clear,
nothing can start to park, so the model allows the end in every cycle in which
the RTL does and up to two cycles sooner. A released request in L4 does not
hold the end in the model, while the RTL's release register holds it. This
matters only after a return to two-way mode, which the model does not have.

Checks
~~~~~~

========================================== ========== ==========================================
check                                      kind       property
========================================== ========== ==========================================
no request parks outside migrate mode      invariant  in three-way mode the queue is empty and no
                                                      request parks in L2 or L3
hold entry inserted outside migrate mode   assertion  no insert in three-way mode
lane takes a request before the passed     assertion  after a chain park no request is taken
entries of a drain leave                              until no passed entry is queued or latching
drain can end                              liveness   from every state a state without a drain
                                                      can be reached
========================================== ========== ==========================================

The third check uses a flag of its own (``chain_held``), set by a chain park
and cleared once no passed entry is queued or latching. It restates the
specification's rule for the end of a drain, so it catches a model whose drain
ends too soon but cannot show that the rule itself is enough. Ownership, data
and order do not depend on the drain, since the release 1.1 model, which has
none, passes them.

Two further invariants, run once and not kept, confirmed that the new states
are reached. A drain is first reached after 145,927 states and the end after
334,615.

Runs
~~~~

One thread a model. The two pipeline runs marked alone ran with no other model
run.

================================== ========== ============== ========= ===========
model                              states     rules fired    time (s)  verdict
================================== ========== ============== ========= ===========
cre_messages                       3,439,056  14,757,440     98        no error
cre_pipeline, release 1.1          805,436    13,236,272     295 alone no error
cre_pipeline, releases 1.2 to 4.1  760,228    12,436,908     282 alone no error
cre_pipeline, drain only           735,380    12,175,780     282       no error
================================== ========== ============== ========= ===========

The drain lowers the count because the lane takes no request behind a chain
park. The end then adds 24,848 states in three-way mode. The release 1.1 model
took 236 s when first recorded and 295 s here, so the machine was slower, and
the new model stays under 300 s by 18 s. It was not cut down.

Planted bugs
~~~~~~~~~~~~

=========================================== ======================================== ==========
rule removed                                first failure                            states
=========================================== ======================================== ==========
drain ends with passed entries queued       lane takes a request before the passed   331,011
(no ``release_demand`` term)                entries of a drain leave
end waits for no held request               no request parks outside migrate mode    335,306
same, without that invariant                hold entry inserted outside migrate mode 437,020
=========================================== ======================================== ==========

In the first, a write of line 2 parks in the copy window and C passes the line
while it is in L3. A read of line 2 parks behind it with the new map and starts
a drain, which ends in the next cycle because L0 to L3 are empty. The lane then
takes another read of line 2 while both entries are still queued. In the
third, the stream is freed while a passed write of line 3 is queued and a read
of line 3 parks behind it in L3. The migration ends, and in the next cycle the
read is inserted in three-way mode. The copies with the rules removed are not
kept.

Left out
~~~~~~~~

- Lane 1. The RTL ends the migration only when neither lane holds a request.
- The return to two-way mode, so the release register's term of ``holding``
  goes unchecked.
- Steady traffic. The liveness properties ask only that a state can be
  reached, so the chain of parks behind a passed line that the drain breaks,
  and the bound of 2N + 8 cycles on a drain, are left to the bench
  (``parked_three``, ``parked_two`` and ``parked_stripe``).
- The RTL's release bubble and its terms for a chain park, since the model
  keeps its own bubble.
- The other terms of ``migration_done`` (later stripes, the table write state
  and the dirty search).
