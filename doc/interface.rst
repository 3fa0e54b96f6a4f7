Interface
=========

Pudu-CRE sits between the mesh stop and the channel arbiter of one memory
controller. It takes requests on two lanes from the mesh stop, rewrites their
channel select and channel address, and passes them to the arbiter. While a
migration from two channels to three runs, its copier moves memory from the
two-way map to the modulo-3 map one stripe at a time. This page states what is
seen at the ports and through the register ring, fully enough to build a
testbench from.

Ports
-----

All ports except the ring and ``rst_ring_n`` are synchronous to ``clk_core``.
The ring ports are synchronous to ``clk_ring``.

==================== ===== ======= ===========================================
port                 dir   width   meaning
==================== ===== ======= ===========================================
``clk_core``         in    1       core clock, 800 MHz
``clk_ring``         in    1       ring clock, 100 MHz, asynchronous to the core
``rst_core_n``       in    1       core reset, active low
``rst_ring_n``       in    1       ring reset, active low
``scan_en``          in    1       scan shift enable, 0 in functional mode
``scan_in``          in    16      scan chain inputs
``scan_out``         out   16      scan chain outputs
``mesh_req0_valid``  in    1       lane 0 request valid
``mesh_req0_ready``  out   1       lane 0 request ready
``mesh_req0_hdr``    in    72      lane 0 request header
``mesh_req1_*``      --    --      lane 1, as lane 0
``chan_l0_valid``    out   1       lane 0 command valid
``chan_l0_ready``    in    1       lane 0 command ready
``chan_l0_hdr``      out   73      lane 0 command header
``chan_l1_*``        --    --      lane 1, as lane 0
``chan_cp_valid``    out   1       copier command valid
``chan_cp_ready``    in    1       copier command ready
``chan_cp_hdr``      out   41      copier command
``chan_wd_valid``    out   1       write data valid
``chan_wd_ready``    in    1       write data ready
``chan_wd_last``     out   1       second beat of a line
``chan_wd_data``     out   256     write data beat
``chan_rd_valid``    in    1       read return valid (no ready)
``chan_rd_tag``      in    7       read return tag, the buffer slot
``chan_rd_last``     in    1       second beat of a line
``chan_rd_data``     in    256     read return beat
``ring_in_valid``    in    1       ring frame bit valid
``ring_in_data``     in    1       ring frame bit
``ring_out_valid``   out   1       ring frame bit valid
``ring_out_data``    out   1       ring frame bit
==================== ===== ======= ===========================================

A transfer on a valid/ready port happens on a rising clock edge at which both
are high. A valid, once raised, stays high with its payload unchanged until the
transfer, except through a reset.

Formats
-------

================ ================================================================
field layout     bits
================ ================================================================
request header   ``{tag[35:0], command[3:0], line[31:0]}``
lane command     ``{tag[35:0], command[3:0], channel[1:0], address[30:0]}``
copier command   ``{write, slot[6:0], channel[1:0], address[30:0]}``
================ ================================================================

Bit 0 of ``command`` is set for a write. The tag and command of a request are
passed unchanged into its lane command. A line is 64 bytes, so ``line`` covers
256 GiB. A data beat is 256 bits and a line is two beats, the first with
``last`` low and the second with ``last`` high.

Address maps
------------

The stripe of a line is ``line[31:17]`` and its offset is ``line[16:0]``, so
there are 32,768 stripes of 131,072 lines (8 MiB).

======= =============== ==================
map     channel         address
======= =============== ==================
old     ``line % 2``    ``line / 2``
new     ``line % 3``    ``line / 3``
======= =============== ==================

Modes
-----

The engine is in one of four modes, shown in the STATUS register.

====== ========= ==============================================================
code   mode      requests use
====== ========= ==============================================================
0      two-way   the old map
1      fill      the old map, while the copier writes every row of both tables
2      migrate   the route of the stripe state table below
3      three-way the new map
====== ========= ==============================================================

A write of CONTROL with ``three`` and ``start`` set in two-way mode starts a
migration: fill, then migrate. A write with ``three`` set and ``start`` clear in
two-way mode goes straight to three-way mode, for a system whose third channel
already holds data in the new map. A write with ``three`` clear in three-way
mode goes back to two-way mode. A write with ``three`` set in three-way mode has
no effect. Writes of CONTROL in fill and migrate modes have no effect on the
core. The migration ends in three-way mode once the last stripe's stream is
freed (T + 15 or later, see Copier) and neither lane holds a parked request in
its hold queue, its release register or L2 and L3. STATUS can show migrate mode
with stripe 32768 between the last stripe's completion and the end of the
migration.

A request takes its route in L1 under the mode of that cycle and keeps it. A
request routed before a mode change, parked or not, therefore leaves with that
route, however long command ready holds it in the east register or the skid
entry, and so can a request released just before the end of a migration.

Route of a request in migrate mode
----------------------------------

Each stripe is in one of three states: old map, in flight or new map. A stripe
below the resume point's stripe is new map at the start, the stripe that holds
the resume point is the first to go in flight, and all others are old map. A
stripe in flight is copied by one of eight streams, which has a completion
pointer C and an issue pointer I (offsets, C at most I). Lines below C have been
copied. Lines from C up to I have been or are being read and are not yet
written. Every line of the resume point's stripe below the resume offset counts
as copied. A request is routed against C as moved by every copier transfer at
least two cycles before its own west transfer. A transfer in the cycle before
it or later counts only if the lane stalls while the request is in L1.

=========== ================= ========== ==========
stripe      offset            read       write
=========== ================= ========== ==========
old map                       old map    old map
in flight   below C           new map    new map
in flight   from C to below I old map    parked
in flight   I or above        old map    old map
new map                       new map    new map
=========== ================= ========== ==========

A request to a line that has a parked entry in its own lane is parked behind
it, read or write. A parked request leaves the queue once the copy has passed
its line (C above its offset) and every older parked request of its lane that
is ready to leave has left. It then goes to the new map. Requests leave the
queue in the order in which they were parked, among those whose lines the copy
has passed. A parked request counts as passed 5 cycles after the last transfer
of the write that copies its line. The queue keeps a release it has chosen, so
a younger request chosen before an older one had passed leaves first.

A request that is parked behind a same-line entry while its own line is outside
every copy window, with C counted as for its route above (the copy has passed
it, or its stripe is no longer in flight), starts a drain of its lane. The lane
then takes no request until every parked request whose line the copy has passed
has left (see Request ready), so later requests to the line find no entry and
are not parked. Parked requests therefore hold their lines only until the copy
window has passed. Outside migrate mode no request parks, because a migration
ends only once no parked request is left in either lane.

Each lane looks up the stripe state of every valid request in its copy of the
table, in every mode, and outside migrate mode the route ignores the state.
From release 2.1 a lookup reads only the one of the copy's four macros that
holds the stripe's entry. Nothing at the ports changes.

Latency and throughput
----------------------

A request transferred on the west pins in cycle 0 that is not parked is valid on
its lane's east pins in cycle 6, if the lane's command ready is high in cycles
0 to 5. With command ready held high, no table row write, release or drain
under way and fewer than 17 of its hold queue entries held, a lane accepts a
request every cycle, so the block carries two requests a cycle. Releases and
drains follow only copy windows in which writes were parked, so once a
window's parked requests have left, requests to its lines take six cycles
again.

Request ready
~~~~~~~~~~~~~

The request ready of a lane is a register. Its value in a cycle is decided
from the state of the lane in the cycle before, so each case below lowers
ready in the cycle that follows the one in which its condition holds. Ready is
high in every cycle in which none of the cases holds. Releases 1.2 and 2.2
(and so 3.1 and 4.1) follow the same rule.

The rule is stated on the lane's pipeline. A request transferred on the west
pins in cycle c is in stage L0 in cycle c + 1 and moves one stage each cycle
through L1, L2, L3 and L4 into the east register, whose command is the one
presented on ``chan_lN_valid`` and ``chan_lN_hdr``. Behind the east register
is one skid entry. The lane advances in every cycle that does not follow a
stall cycle (see below), and in a cycle in which it does not advance every
stage keeps its request. Outside migrate mode no request parks, so a
testbench can follow each stage exactly from the west and east transfers. In
migrate mode a parked request leaves the pipeline after L3, in cycle c + 4 for
a west transfer in cycle c when the lane advances, and a released request is
loaded into the east register in a cycle in which L4 is empty.

The cases are:

Core reset
  Ready falls at a core reset as stated in Resets. It then stays low until the
  second cycle after the first CONTROL write that reaches the core after the
  reset, whatever the value written.

Command stall
  A cycle is a stall cycle when ``chan_lN_valid`` is high, ``chan_lN_ready`` is
  low and a second command waits behind the east register, in the skid entry,
  in L4 or as a release. Ready is low in every cycle that follows a stall
  cycle. The skid entry is full in every cycle that follows a stall cycle, so
  once a stall has begun it lasts for as long as command ready stays low, and
  this case ends in the cycle after the first cycle with command ready high.
  Two requests in the lane are enough for a stall, and the lane need not be
  full. With command ready held low from the start, a lane fed every cycle
  takes seven requests before ready falls.

Table row write
  Every row write of the copier is written into both lanes, and the copier
  presents the next row only when both lanes have taken the current one. A lane
  takes a pending row write in the first cycle in which it advances with L0
  empty, that is, when the last cycle in which the lane advanced had no west
  transfer. If a row write is pending in cycle t while L0 holds a request,
  ready is low in cycle t + 1, unless ready is already low in cycle t with the
  lane advancing. The lane then takes the write in cycle t + 1 if it
  transferred nothing in cycle t, and in cycle t + 2 otherwise. A row write
  therefore lowers ready for at most one cycle in each lane, and only in a
  cycle t + 1 for which L0 holds a request in cycle t and either ready was high
  in cycle t or cycle t followed a stall cycle. L0 holds a request in cycle t
  when the lane transferred one in the last cycle before t in which it
  advanced, which is cycle t - 1 unless cycle t - 1 followed a stall cycle. The
  low cycle is taken whether or not a request is offered in cycle t + 1. A lane
  that is idle takes every row write with ready high, and a lane fed every
  cycle shows exactly one low cycle for each row write. Whether a row write
  finds L0 empty depends on its timing, so in a lane fed every second or third
  cycle anything from none to every row write can take a low cycle.

Release from the hold queue
  A release is loaded into the east register in a cycle in which L4 is empty.
  Ready is lowered for a release only in a cycle t + 1 for which L0 and L1 both
  hold requests in cycle t and ready was high in cycle t, or cycle t followed a
  stall cycle, because any earlier gap in the pipeline reaches L4 in time. In a
  lane that is not stalled, L0 and L1 hold requests when the lane transferred
  requests in both cycles t - 2 and t - 1. A lane fed every second cycle
  therefore takes no low cycle for its releases, and in every lane the low
  cycles taken for releases are no more than the releases.

Drain
  Ready is low in cycle t + 1 when a request in L3 in cycle t parks behind a
  same-line entry while its own line is outside every copy window, with C
  counted as for its route (see Route of a request in migrate mode). The
  same-line match is made in L1 and L2, so the entry can have left by cycle t.
  Ready is high again in cycle u + 1, where u is the first cycle from t on in
  which every parked request of the lane whose line the copy has passed, that
  request included, has left the release register (the last of them in cycle u
  at the latest), L0 to L2 hold no request and L3 holds no request that parks.
  The requests that the lane took in cycles t - 3 to t are still in L0 to L2
  when the drain starts, so they can hold it after its last release. With the
  lane advancing, ready is high again in the later of two cycles: the cycle in
  which the last of those parked requests is first presented on the east pins,
  and cycle w + 5, where w is the last cycle before the drain in which the
  lane transferred a request on its west pins (w + 6 if that request parks).
  Parked requests whose lines are still inside a copy window do not hold the
  drain. With command ready high a drain releases one request every two
  cycles, so it ends within 2N + 8 cycles of its first low cycle or of the
  cycle in which the last of its lines counts as passed, whichever is later,
  where N is the number of parked requests it releases. Ready can stay low
  after that for another case. In particular, a released request's entry is
  returned only after every entry parked before it, so behind an older entry
  whose line is still inside a copy window the entries of drained requests
  stay held, and the hold queue reservation can keep ready low until that line
  is passed.

Hold queue reservation
  Each lane has a hold queue of 22 entries. Ready is low in cycle t + 1 when
  the free entries in cycle t are no more than the requests in L0, L1 and L2,
  plus one for a request in L3 that parks, plus one if ready is high in cycle
  t. The sum is at most five, so this case can lower ready only while at least
  17 entries are held. An entry is held from the cycle after its request parks
  (in L3, four cycles after its west transfer when the lane advances) until its
  request has been released and every entry parked before it has been returned,
  and entries return in the order in which they were parked, at most one a
  cycle. A released request's entry is returned no later than the cycle in
  which the request is first presented on the east pins, if every earlier entry
  has been returned. So while the lane's parked requests leave in the order in
  which they were parked, this case lowers ready only while at least 17 parked
  requests of the lane have not yet been presented on the east pins.

No other case lowers ready. In particular, a parked request in a copy window, a
lane command waiting with command ready low but without a second command behind
it, a copier read or write, and the other lane's traffic leave ready high,
except that the other lane can delay a row write that both lanes must take.

The pending time of a row write cannot be seen at the ports. A testbench can
check the following bounds.

============================ ==================================================
row writes                   number and timing
============================ ==================================================
fill                         256 rows, all between the end of the CONTROL frame
                             that starts the migration and the migration's first
                             read command. The first is pending 4 cycles after
                             the write reaches the core, and each next one 7
                             cycles after the later of the two lanes took the
                             previous one. The fill lasts at least 1,792 cycles
                             (7 a row), and 2,304 cycles (9 a row) with a lane
                             fed every cycle.
stream start                 One row, the row that holds the stripe (stripe /
                             128), pending 4 cycles after the start when no
                             other row write is under way, and otherwise 7
                             cycles after the later of the two lanes took that
                             write, as in the fill, so its low cycle can come
                             after the stripe's first read command. The start
                             precedes the stripe's first read command by at
                             least 5 cycles, so with no other row write under
                             way and the lane advancing, the low cycle of a
                             start, if any, is no later than the cycle of that
                             read command. The first stripe of a migration goes
                             in flight with the fill, whose rows show it, and
                             takes no row write of its own.
stripe completion            One row, pending 7 cycles after T (the last
                             transfer of the write that completes the stripe,
                             see Copier) when no other row write is under way.
                             With the lane advancing, it is taken in T + 7 when
                             the lane transferred nothing in T + 6. Otherwise
                             the low cycle is T + 8 and the write is taken in
                             T + 8 or T + 9, as stated for row writes above.
============================ ==================================================

A start and a completion whose stripes share a row and whose writes are
both pending when the first of them begins are written as one row, so in
migrate mode the row writes are no more than the starts plus the completions.
A write that becomes pending while another row write is under way waits for
it, as the stream start row states. No row is written in two-way or
three-way mode. The low cycles of a lane that no other case explains are
therefore no more than its row writes plus its releases, apart from drains.

Parked requests
~~~~~~~~~~~~~~~

A parked request is outside the six-cycle bound, and so is a request parked
behind a same-line entry. With its command ready high, a parked request is
valid on the east pins at most 16 cycles after the later of two events: the
last transfer (command or data beat) of the copier write that completes the
copy of its line, and the previous release from its lane.

Copier
------

The copier starts stripes in ascending order from the resume point's stripe,
one in each free stream. It starts stripe s only after every stripe below
``min(s, ceil(2(s+1)/3))`` is complete, because the new locations of stripe s
hold the old copies of lower lines. Within a stream, lines are read in
ascending order and written in ascending order. Streams that have lines left to
read take turns, so each of them sends at least one of any eight consecutive
read commands. Reads are sent in the order in which they are chosen and writes
in the order of their reads, across all streams, so a read held by a lane write
holds back every stream's reads, and a late return holds back every later write
and, once the buffer's slots are taken, every read. Beyond that, the order
between streams is free.

A read takes a free buffer slot and sends ``{0, slot, old channel, old
address}``. The arbiter returns the line as two beats with ``chan_rd_tag`` equal
to the slot, the first beat before the second. Beats of different slots may
interleave. Once both beats are in, the copier sends ``{1, slot, new channel,
new address}`` and the two beats on the write-data port, unchanged. Write-data
beats follow the order of the write commands, and may lead or lag their
command. A write of line L = 3q + r with r below 2 waits until C has passed
line M = 2q + r when M lies below L in the same stripe, since the write lands
on M's old copy. C moves past a line once its write command and both beats
have been transferred. A stripe is complete when C reaches its end. A stream is
freed once its stripe is complete, the rows of both table copies say new map
and every parked entry of the stripe has passed. Lane requests do not hold the
free. A lane writes its table row only in a cycle in which it advances with L0
empty, so the request then in L1 decides in that cycle, while the stream is
still live, and every request that enters the lane later reads the new row.
Release 1.0 also held the free while a lane request whose route was still open
lay in the stripe, so requests to the stripe in every cycle held the stream
for as long as they lasted.

A read of line L is sent only when no lane write to L that took the old map is
still inside a lane, and I is moved past L when the read is chosen. A copier
write whose new location holds the old copy of line M waits while a lane
request to M that took the old map is inside a lane. Lines 0 and 1 are their
own M, since both maps place them alike, and their writes wait for neither
rule: such a write puts back the data just read at the same place.

The copy rate is paced by a token bucket. Each cycle it gains PACE bytes (at
most 16), up to 128 bytes, and a line read takes 64 bytes. Over any window of n
cycles the copier sends at most ``(16n + 128) / 64`` reads, and at PACE 16 it
copies 16 bytes a cycle (12.8 GB/s at 800 MHz) when the arbiter accepts every
command and returns data without gaps.

Starts and frees are timed in ``clk_core`` cycles from transfers at the ports.
Let T be the cycle of the last transfer of the write that completes a stripe.
The stream is freed no sooner than T + 15. With both lanes' command ready high
from T - 64 until the free, and no other stripe completing from T - 64 to
T + 26, it is freed no later than T + 26, whatever requests go into the stripe.
A low command ready stalls its lane once the east register and the skid entry
are full, and a stalled lane cannot take its row write. With both command
readies high from T - 64 to T, each cycle from T to the free in which a lane's
command ready is low moves that bound one cycle later, counted for each lane
(two cycles for a cycle in which both are low). A freed stream can take a start from the second
cycle after its free.

In release 1.0 a request's route was open during its first two cycles in the
lane, and a stream was freed only in a cycle that followed two cycles in which
no request to its stripe was transferred on the west pins. Under the conditions
above it was freed by the first such cycle at or after T + 26.

The copier starts a stripe in the first cycle of migrate mode in which the start
rule holds for it, a stream is free and the previous start lies 64 or more
cycles back. The start rule for stripe s holds from 9 cycles after the last
transfer of the write that completes the last stripe it waits for when every
stripe below s is then complete, and from 10 cycles after that transfer
otherwise. The first read command of a stripe is presented at least 5 cycles
after its start, with at most ten read commands of other stripes presented
between the two. It is presented exactly 5 cycles after the start when the
copier has no other line to read or write, the bucket holds at least 64 bytes
and no lane write holds the read back. For example, stripe 4 waits for stripe 3
alone and, with the copier otherwise idle, sends its first read 14 cycles after
the transfer that completes stripe 3. A stripe that waits for a stream to be
freed sends its first read no sooner than 22 cycles after the transfer that
completes the freed stream's stripe.

Ordering at the arbiter
-----------------------

The arbiter performs requests to one channel address in the order in which it
accepts their commands across its three command ports, and in the order lane 0,
lane 1, copier within one cycle. A copier write counts as performed when its
command is accepted, even when its data comes later. With that order, while a
migration runs, every lane read finds the value of the last write to its line
that was sent on the same lane before it, or a later one, and never a value
older than the copy. Requests to one line on different lanes are unordered: a
read held on the old map in one lane can be performed after a write to the same
line on the other lane has gone to the new map, and then returns the earlier
value. The mesh stop must send requests to one line on one lane where their
order matters.

Register ring
-------------

The ring is a daisy chain of nodes clocked by ``clk_ring``. A frame is 40
consecutive bits with ``ring_in_valid`` high, sent least significant field and
bit first: ``hop[3:0]``, ``write``, ``register[2:0]``, ``data[31:0]``. Frames are
separated by at least one cycle with ``ring_in_valid`` low.

The node passes every frame to ``ring_out`` exactly 8 cycles later. A frame
with hop 0 is for this node: a write takes its data into the register at the
frame's end, and a read leaves with the register's value in its data field.
Both leave with hop 15. A hop from 1 to 14 leaves decremented, and hop 15
passes unchanged. A frame that ends early (fewer than 40 bits) writes no
register. It leaves with the same length and timing. If it had fewer than 8
bits it leaves unchanged, and otherwise its hop and, for a read with hop 0, the
data bits it still has are changed as for a whole frame, because the hop leaves
before the frame's length is known.

========= ======== ====== ========================================= =========
register  name     access fields                                    reset
========= ======== ====== ========================================= =========
0         CONTROL  rw     [0] three, [1] start (reads 0)            0
1         PACE     rw     [4:0] bytes per cycle, above 16 taken as  16
                          16
2         RESUME   rw     [31:0] first line to copy                 0
3         STATUS   ro     [1:0] mode, [23:8] lowest incomplete      0
                          stripe (32768 once done)
4 to 7    --       ro     read 0                                    --
========= ======== ====== ========================================= =========

Bits outside the fields read 0. PACE reads back the value that the core takes,
so 16 after a write of 17 to 31. STATUS's stripe field reads 0 in two-way mode
and 32768 in three-way mode, however that mode was entered, and it follows a
change of the mode field by up to 4 ``clk_core`` cycles, so a read just after a
start can show fill mode with stripe 0, and a read just after CONTROL = 1 can
show three-way mode with the stripe of the mode before.

A write reaches the core within 12 ring cycles after its frame ends. The core
takes RESUME at the start of a migration and PACE at any time. While the core
reports (see Resets), STATUS shows the core as it was at most 12 ring cycles
before the read frame's header was received.

Resets
------

Each reset pin is sampled by a two-stage synchronizer in its own clock domain,
in both directions, and every register of the domain is reset, and every valid
and ready output of the domain is gated, from the synchronizer's output. So
every valid and ready output changes only at a rising edge of its own clock,
and a neighbour on the same clock needs no asynchronous path.

=============== ============== ====================================================
reset           minimum length what it needs
=============== ============== ====================================================
``rst_core_n``  6 ``clk_core`` up to three edges of synchronizer and at least
                cycles         three edges of reset inside the core, clock running
``rst_ring_n``  6 ``clk_ring`` up to three edges of synchronizer and at least
                cycles         three edges of reset inside the ring, clock running
=============== ============== ====================================================

After a reset pin falls, the domain's valid and ready outputs fall at the
second rising edge of its clock that follows the fall, or at the third when
the first of those edges samples the pin inside its setup window. Ports keep
working normally until then. A request or frame bit transferred at an edge
before the fall of its ready is an ordinary transfer, and it is lost with the
rest of the pipeline. No port completes a transfer at an edge at which its
domain's logic is in reset. The channel arbiter shares ``rst_core_n`` and must
drop every read return in flight when it is asserted.

At power-up the registers hold unknown values, and the outputs are unknown
until the second rising edge of their clock with the pin low. Both pins must
then be low together for at least 6 ``clk_ring`` cycles with both clocks
running, so that the ring is in reset before the core leaves it and no unknown
settings can cross to the core.

After the reset pin rises, the synchronizer takes two edges (three when the
first samples inside the setup window), and the domain leaves reset at the
last of them. The ring input takes bits from the next rising edge of
``clk_ring``, the third after ``rst_ring_n`` rises (the fourth after a
metastable first sample), and bits offered before it are dropped. The ring's output valid is low until frames pass through it.

A core reset returns the core to two-way mode with PACE 16 and RESUME 0, and
ends any migration. Both request ready outputs then stay low until software
writes CONTROL. The first CONTROL write that reaches the core after the
reset's release sets the mode as stated in Modes, and request ready rises at
the second rising edge of ``clk_core`` after it, unless one of the other cases
of Latency and throughput holds it low. A CONTROL write whose frame ends at
least 2 ``clk_ring`` cycles after ``rst_core_n`` rises reaches the core. One
whose frame ends while ``rst_core_n`` is low, or less than 2 ``clk_ring``
cycles after it rises, is either dropped or applied after the reset, and if
applied it is the first write. A write that reaches the core while it is in
reset, or whose transfer to the core was under way when the reset started, is
dropped or applied before the reset, and never counts as that first write. A
write's transfer to the core begins one ``clk_ring`` cycle after its frame
ends, or when the previous write's transfer has ended. So a write whose frame
ends less than a ring cycle before a core reset starts can also be dropped or
applied after the reset. So a request that waits at the mesh stop across a core reset
is taken only under the map that software has stated:

================================ ====================================
memory layout after the reset    CONTROL write
================================ ====================================
two-way (no migration yet)       ``three`` clear
modulo-3 (migration completed)   ``three`` set, ``start`` clear
================================ ====================================

A write with ``three`` and ``start`` set starts a new migration from RESUME.
Software must write it only when RESUME is a valid resume point (below), and
so never for memory that is already wholly in the modulo-3 layout, because the
copier would then copy lines in the old map over newer data. The
ring does not resend its registers after a core reset, so no start can reach
the core without a write from software. The ring keeps its registers, so PACE
and RESUME then read the values last written while the core runs at PACE 16
and RESUME 0 until they are written again. STATUS keeps the last value that
the core reported until the core reports again. That value shows the core as
it was up to 12 ring cycles before the reset, so its stripe can be lower than
the lowest incomplete stripe at the reset. A CONTROL write with ``three``
clear after a core reset changes no mode, so STATUS keeps that value until a
start. Its stripe counts a stripe complete once C reaches the stripe's end, as
the start rule does. Every core reset, power-up with both pins included, is
followed by this CONTROL write before traffic.

A ring reset alone returns the ring registers to their reset values and drops
frames in transit. The core keeps its settings, its mode, a running migration
and its request ready. STATUS reads its reset value until the core next
reports. The core reports again before the first read frame that the ring
takes after the reset, so every STATUS read after a ring reset alone shows the
core, unless the core has not reported since a core reset. The core reports STATUS continuously, except from a core reset until
its first mode change after that reset, so a ring reset in that time leaves
STATUS at 0 until the core's next mode change. A register write whose transfer to the core
is under way when the ring reset starts is either applied or dropped as a
whole, and a write whose frame the reset cut short is dropped.

RESUME is valid only when every line below it is in the new map and every line
at or above it is in the old map. That holds for a new migration (RESUME 0). A
core reset during a migration with stripes in flight leaves no such point:
lines of those stripes that were copied and then written through the new map,
and lines not yet copied, both exist. The memory contents of the stripes that
had started and were incomplete at the reset are then lost to the engine, and
software must reload them and start again from a valid resume point. Before a
start, requests to lines below the resume point use the old map, so software
must not send any.

Software knows only the stripe k that STATUS shows in migrate mode. Every
stripe below k is complete. If STATUS shows fill mode, the reset came during a
migration's fill, no stripe has been copied since its start, and k is the
stripe of the RESUME that the ring reads back (a read just after the start can
show fill mode with stripe 0). Stripe s starts only after every stripe below
min(s, ceil(2(s+1)/3)) is complete, so with stripe k incomplete no stripe
above max(k, floor(3k/2) - 1) has started. STATUS can show the core as it was
up to 12 ring cycles before the reset, and starts lie 64 or more ``clk_core``
cycles apart, so at most two more stripes can have started in that time (12
ring cycles and the reset's 3 synchronizer cycles are under 128 ``clk_core``
cycles up to 1 GHz). The stripes to reload are therefore k to min(32767,
max(k, floor(3k/2) - 1) + 2), and every stripe above them is untouched in the
old map. The range is largest at k = 21,844, with 10,924 stripes (85 GiB).

No mode describes memory between such a core reset and the end of the resumed
migration's fill: the lines below stripe k are in the new map, while two-way and
fill modes route every line by the old map. The recovery is therefore CONTROL
with ``three`` clear, the reload of that range through the block in the old map,
RESUME at stripe k's first line, and CONTROL with ``three`` and ``start`` set,
with PACE written again if the value software last wrote is not 16. Software
takes k from a STATUS read before the start. STATUS in migrate mode with stripe
32768 shows every stripe complete, so memory is in the modulo-3 layout and the
recovery is CONTROL with ``three`` set and ``start`` clear, with no reload.
STATUS shows the mode before the reset until the core's first mode change, so
the controller must hold every other request at the mesh stop from the core
reset until STATUS shows migrate or three-way mode in a read frame whose header
reaches the block at least 24 ring cycles after the starting CONTROL frame
ended. A migration that resumes at the last stripe can reach three-way mode
before such a read. A core reset before the starting CONTROL frame starts the
recovery again with the same k. Its reload is repeated from the first line,
because reload writes inside the block at the reset are lost with the pipeline,
and RESUME and PACE are written again, because the core returns to RESUME 0 and
PACE 16. A ring reset during the recovery can drop a write in transit or
crossing to the core, so after a ring reset before the start software writes
PACE and RESUME again, after one from the starting frame on it writes CONTROL
again, and it counts the 24 ring cycles from the last CONTROL frame.

Scan
----

``scan_en`` high shifts the 16 chains from ``scan_in`` to ``scan_out``, with
both clocks at 100 MHz. Each chain holds registers of one clock only. The chains
are inserted after synthesis, so the RTL ties ``scan_out`` low and leaves
``scan_in`` unread.
