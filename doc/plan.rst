Plan
====

Pudu-CRE is the channel rebalance engine of one memory controller in a server
processor. The processor has twelve DDR5-6400 channels behind four controllers of
three channels each, and each controller has one engine. When a DIMM is
hot-added to the empty third channel of a controller, the engine widens the
interleave from two channels to three and migrates memory in the background
while traffic runs. It sits between the mesh stop and the channel arbiter and
rewrites the channel select and channel address of every request.

The block is implemented flat as one level, ``cre``, on ASAP7 at 800 MHz, with
twelve ``fakeram_256x64`` macros. What is seen at its ports and registers is
specified in :doc:`interface`. This page gives the structure behind it, the
memories, the clocking and the floorplan.

Units
-----

================================ ===========================================================
module                           contents
================================ ===========================================================
``cre``                          two lanes, copier, ring node, reset synchronizers
``cre_lane`` (x2)                input register, table lookup, window compare, map rewrite,
                                 hold queue, output register
``cre_table`` (x2, in a lane)    one copy of the stripe state table on four macros
``cre_window`` (in a lane)       stripe match and pointer compare against the eight streams
``cre_mod3`` (in a lane)         quotient and remainder of the line address by 3, two cycles
``cre_hold_queue`` (in a lane)   ``HOLD_DEPTH`` parked requests, in-order release
``cre_copier``                   mode control, stripe scheduler, eight stream contexts, read
                                 and write issue, ordering checks, table word builder
``cre_pacer``                    token bucket
``cre_buffer``                   write-back buffer on four macros, write-data FIFO
``cre_ring``                     ring node, ring registers, clock-domain handshakes
``cre_sram_256x64``              wrapper of the macro
``cre_clock_gate``               wrapper of the kit's clock gate
``cre_sync``, ``cre_reset_sync`` two-stage synchronizers for data and reset
================================ ===========================================================

Kit cells and macros are instantiated only inside the wrappers.

Bandwidth
---------

A lane takes one request a cycle, so the two lanes carry 2 x 64 B x 0.8 GHz =
102.4 GB/s of line traffic, what three DDR5-6400 channels sustain. The copier is
held to 16 bytes a cycle, 12.8 GB/s at 800 MHz, a quarter of one channel. A line
is read and written as two 256-bit beats each, so at that pace the single-port
buffer is busy in every cycle. A stripe of 131,072 lines takes 524,288 cycles
(0.66 ms) at full pace, and the whole 256 GiB about 17 billion cycles (21 s).

Lane pipeline
-------------

Each lane is six stages from its west input register to its east output
register. A request on the west pins in cycle 0 is on the east pins in cycle 6,
so no stage is spare and nothing inside a lane waits for the lane's own work.
Only a low command ready holds the lane.

===== ==================================================================================
stage work
===== ==================================================================================
L0    west input register, stripe and offset split, table address to the macros,
      stripe compared with the eight stream stripes
L1    macro read, entry select, offset compared with the hit stream's C and I,
      first half of the divide by 3
L2    route (old map, new map, park), second half of the divide, same-line match
      against the hold queue and the requests parking in L3 and L4
L3    channel select and address muxed, hold queue insert
L4    transport to the east, a released request fills a bubble here
L5    east output register
===== ==================================================================================

The table is read for every valid request in every mode, and outside migrate
mode the route ignores the state that it returns.

A table write or a release takes a bubble, a cycle in which the lane's input
ready is low. The table write uses the bubble's L0 cycle, when the macros are
free, and the release uses its L4 cycle. The hold queue reserves space at the
input: the ready falls while the free entries do not cover every request inside
the lane, so no request waits for space between L0 and L5. A drain (below)
holds the input ready low until the passed entries have left and the requests
already inside the lane have passed L3, and its releases use the L4 cycles
that the empty lane leaves.

Route and copy rules
--------------------

The route table and the copier's order are in :doc:`interface`. The reasons
behind three of the rules follow.

The new location of line L = 3q + r (r below 2) holds the old copy of line
M = 2q + r, about two thirds of L. A stripe s is therefore started only when
every stripe below ``min(s, ceil(2(s+1)/3))`` is complete, so that the copier
never overwrites an old copy that is still needed. M lies in L's own stripe only
in stripes 0 and 1, where the write of L also waits until C has passed M.

When the copier chooses the read of line L it moves I past L at once, so every
later write to L parks, and sends the read once no old-map write to L is left
inside a lane. Repeated writes to the line at I therefore cannot starve the
copy.

A stream is freed only after every parked entry of its stripe has latched its
passed bit, so no entry is ever compared against the pointers of the stream's
next stripe.

A passed entry can still be queued after its stream is freed, and each later
request to its line would park behind it and take a release of its own, so a
line under steady traffic would stay parked long after its copy. A request that
parks behind a same-line entry although its own route is open (the copy has
passed its line, or its stripe is no longer in flight) therefore drains the
lane: the input ready stays low until every passed entry has left and the
requests already inside the lane have passed L3, and the next request to the
line finds no entry. The migration ends, and three-way mode begins, only once
neither lane holds a parked request, so no request parks or meets a parked entry
outside migrate mode. A request keeps the route that it took in L1, so one
released just before the end can still leave on the new map after a return to
two-way mode if command ready holds it, and the return waits for idle east pins.

Copier
------

Eight streams copy eight stripes at once. Reads are sent in the order in which
they are chosen and writes in the order of their reads, across all streams, so
a read held by a lane write holds back every stream's reads, and a late return
holds back every later write and, once the buffer's slots are taken, every
read. Reads go out on the copier command port and come back on the read-return
port, and writes leave on the same command port with their data on the write-
data port. Keeping the read and the write streams apart in this way is the
arrangement that sustained full bandwidth for a streaming kernel in *Spectral
Method Characterization on FPGA and GPU Accelerators*, section IV.B, where one
memory controller reads sequentially while a second one writes.

The pacer adds the PACE setting (bytes a cycle, at most 16) to a 128-byte bucket
every cycle, and a line read takes 64 bytes. A read is sent only with a free
buffer slot, so the read-return port needs no ready. A two-beat FIFO after the
buffer keeps a low write-data ready from costing buffer cycles.

The fakeram has no write mask, so the copier never reads a table row to change
one entry. It builds the whole 256-bit row from its stripe counters and stream
contexts and writes it into both copies in one bubble each: stripes below the
resume point or completed are new map, a live stream's stripe is in flight, the
rest are old map. At the start it writes all 256 rows this way, while the lanes
still use the old map.

Hold queue sizing
-----------------

``HOLD_DEPTH`` was planned at 32 and may lie between 16 and 48. A write parks
only while its line lies between C and I of a stream, a window of at most the
lines whose reads are outstanding (the buffer's 128 slots across eight streams).
Requests parked behind a same-line entry hold entries too, and an entry is
returned only after every older one, so a released request's entry stays held
behind an older entry still in a copy window. The reservation stalls the input
when the queue is full, so the depth sets throughput under such traffic, not
correctness. The depth is set from the layouts to bring the block nearest 48,000
placed cells. Each entry costs about 730 placed cells across the two lanes. The
planned 32 entries gave about 57,900 placed cells, and 21 entries gave 47,074
with the finished flow, so the depth is 22. The README gives the count of the
current layout.

Memories
--------

The three 256x256 macros of the first plan were withdrawn. Each structure is
rebanked onto four 256x64 macros, placed side by side in width, at the same
capacity and the same cycle counts seen by the pipeline.

=================== ========= ============================== ============= ========== ============
structure           old shape new shapes and orientation     arrangement   capacity   read latency
=================== ========= ============================== ============= ========== ============
table copy 0        256x256   4 x 256x64, banks 0 and 2 MY,  width-wise,   64 Kib     1 cycle
                              1 and 3 R0, north edge         32 stripes of
                                                             a row each
table copy 1        256x256   4 x 256x64, as copy 0, south   as copy 0     64 Kib     1 cycle
                              edge
write-back buffer   256x256   4 x 256x64, west column R0,    width-wise,   64 Kib     1 cycle
                              east column MY                 64 bits of a
                                                             beat each
=================== ========= ============================== ============= ========== ============

The 64x256 shape has twice the area and 523 pins on a 46.8 um edge, and a
depth-wise split adds a 256-bit bank mux to the buffer's write-data path and a
bank mux to the table read cycle. The width-wise split instead gathers each read
from four macros that are read together, so neither adds a cycle. The buffer
holds 128 lines at rows ``{slot, beat}``. The table holds 32,768 two-bit states,
stripe s at row ``s[14:7]`` and entry ``s[6:0]``.

The floorplan check holds every layout to the shapes, orientations and
arrangement of this table, the release layout of run 16 included. The read
latency of one cycle is the testbench's, since every request that is not
parked reaches the east pins in exactly 6 cycles.

Flow setup builds the run-time macro set from the installed kit without
``fakeram7_256x256``, so an instance of the withdrawn shape fails synthesis.
The kit's simulation model of the macro ORs each write into the word. Simulation
uses the project's own model (``tb/models/fakeram_256x64.v``), which overwrites,
returns the old word on a write and gives unknown data after a cycle without
chip enable.

Clocks, resets and modes
------------------------

======== ============= ============== ============ =====================================
clock    port          func           shift        notes
======== ============= ============== ============ =====================================
core     ``clk_core``  1.25 ns        10 ns        a quarter of the 3,200 MHz DRAM clock
ring     ``clk_ring``  10 ns          10 ns        asynchronous to the core
======== ============= ============== ============ =====================================

Timing is closed at SS, 0.63 V, 100 C for setup, and at SS and FF for hold, with
35 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation. Each
reset pin is sampled, at assertion and at release, by a two-stage synchronizer
in its own domain, and every register takes a synchronous reset from its
output, because no ASAP7 scan flop has an asynchronous reset and every port
must change only at an edge of its clock. Clock gates are the kit's ICG cells behind
``cre_clock_gate``, with their test enable on ``scan_en``, and are held open
while their domain is in reset. Settings cross from the ring to the core, and
status back, through four-phase request and acknowledge handshakes with
two-stage synchronizers. The ``func`` mode times both clocks at their own
periods. The ``shift`` mode holds ``scan_en`` at 1 and times both clocks at
100 MHz.

Port budgets count from the mean clock arrival at the registers: 560 ps in and
out on ``mesh_*``, 500 ps on ``chan_*``, 4 ns on ``ring_*`` and, in shift mode,
on ``scan_*``. Ports are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

Floorplan
---------

The die is a rectangle 1.3 times as wide as it is tall. Its core area was sized
as the synthesized cell area plus the twelve macros (702.2 um2 each, 8,427 um2
in all), divided by 0.52. At the RTL freeze that gave a die of 196.56 by
151.20 um (29,720 um2) with a core of 192.24 by 146.88 um inside a 2.16 um
margin. This is the specification's outline (west-east 1.3 times north-south at 52%
utilization), fixed in the floorplan script at the RTL freeze, so a later
synthesis does not move it. The floorplan check holds the
synthesized cells and macros to 52% of that core within one point. Lane 0 runs
along the north half and lane 1 along the south half, from their west pins to
their east pins.

::

   north: ring pins
   +---------+--------------------------+--------------+-------------+
   | lane 0  | table copy 0, 4 macros   | hold queue 0 | lane 0 out  |
   | input   +--------------------------+              +------+------+
   |         | window compare, divide,  | copier,      |buffer|buffer|
   |         | stream pointer fan-out   | pacer        | R0   | MY   |
   | lane 1  +--------------------------+              +------+------+
   | input   | table copy 1, 4 macros   | hold queue 1 | lane 1 out  |
   +---------+--------------------------+--------------+-------------+
   south: clocks, resets, scan

Each table copy is a row of four macros flush with the north or south core
edge. Banks 0 and 2 are mirrored (MY) and banks 1 and 3 are not, so the pin
edges of each pair face one 16.5 um channel. The
buffer is a 2 by 2 block, 84 um tall, centred on the east edge. Its west column
faces the copier and its east column is mirrored to face the read-return and
write-data pins, which is why a single column of four (168 um) is not used. The
lane command pins sit in the strips above and below it. Macros keep a halo for
pin access, and rows beside them are at least 14 um wide or blocked, because
shorter rows get no taps.

Power and layers
----------------

Signals route on M1 to M7. The grid has M1 and M2 rails, straps on M5 and M6
over the logic and the macros, whose supply pins are on M4, and M7 straps on
their own tracks as the top layer and the block's supply pins. The controller
drops M8 vias onto the M7 pins wherever its straps cross them. Static IR drop is
held to 3% of the supply on each rail, with each macro taken at 3 mW (36 mW for
the twelve), fed only at the controller's strap pitch. The widths, pitches and
feed points are in :doc:`integration`. SLVT cells stay at or below 32% of all
cells, and LVT is unrestricted.

Scan
----

Sixteen chains are stitched by location after a first global placement, each
holding registers of one clock. Flops are swapped for the kit's scan flops
after the floorplan. The chains never end on the first stage of a synchronizer.

Figures and their basis
-----------------------

Each figure of the targets is measured once, by the check named here.

======================= ================================================ ===============================
figure                  basis                                            measured by
======================= ================================================ ===============================
placed cells            planned about 48,000; every instance of the      the layout check, on the routed
                        routed layout except fill and decap cells        DEF
cells (ceiling)         the specification's limit of 96,000, set at      the sign-off command's size
                        twice the planned size because synthesis         check
                        settings alone move the count by about half
outline                 die area 29,100 to 30,300 um2, 1.3 to 1          the sign-off command's goal on
                                                                         die area; the floorplan check
utilization             synthesized cells and macros over the core,      the floorplan check
                        52% within one point
SLVT share              SLVT cells over all logic cells, at most 32%     the layout check
setup and hold          SS for setup, SS, TT and FF for hold, extracted  the sign-off command
                        wires, 5% OCV; macro arcs from its typical view
                        with twice the derate, so an estimate
IR drop                 workload power, every macro at 3 mW, fed at the  the sign-off command
                        controller's strap crossings; an estimate
power                   workload activity at TT; the macro has no power  the sign-off command
                        model, so an estimate
latency, throughput,    the testbench's workload run, in windows under   the sign-off command's bench
copy rate               50,000 cycles                                    check (FIGURE lines)
======================= ================================================ ===============================

RTL freeze
----------

The RTL is frozen at commit 5f1fa67. Later RTL changes need a reason from a
report, a review or a failing test, and are recorded in the run records.

======================================================= ============================== =========
change after the freeze                                 reason                         commit
======================================================= ============================== =========
request ready held low after a core reset until the     design review SR-3, a read of  3687203
first CONTROL write reaches the core                    line 4 after a completed
                                                        migration reached line 6
reset pins sampled by their synchronizers at assertion  design review SR-4, valid and  3687203
too; ports gated from the synchronized reset alone      ready fell between clock edges
======================================================= ============================== =========

Release 1.0's RTL and testbench are locked. A later change to them is a patch
in ``eco/``, which ``make eco`` applies to a copy under ``build/``.

=============================================== ============================== =====================
change after release 1.0                        reason                         patch
=============================================== ============================== =====================
lane requests no longer hold the stream free    steady reads of a completed    rtl_stream_free,
                                                stripe held its stream for as  tb_stream_free,
                                                long as they lasted            unit_stream_free,
                                                                               model_stream_free
table bank enables and macro clock gates        release 2.1, the 900 MHz       900_power/
                                                grade's macros were clocked    rtl_macro_gates
                                                in every cycle
register groups behind gates of their own       release 2.1, registers with    900_power/
                                                a load enable were clocked in  rtl_register_gates
                                                every cycle
slot table cleared in reset                     release 2.1, the copier's      900_power/
                                                heads read unknown stream      rtl_stream_slots
                                                numbers after reset
=============================================== ============================== =====================

Functional ECO
--------------

Release 1.1 is made on the routed database of release 1.0, whose cells stay
where they are. The patched RTL is synthesized with the 1.0 settings. A
register-by-register equivalence run of the 1.0 and the patched netlist names
the registers whose next state differs (for the stream free, ``freeing`` and
the eight ``live`` bits of the copier). Their fan-in cones are copied from the
patched netlist into the database as new cells, joined to its registers,
macros and ports by name, and each changed register's data pin moves onto its
new cone. Gates that then drive nothing are removed back along the old cones.
New cells start at the centre of the pins that they connect to and are
legalized with every other cell locked. Timing repair runs only on a miss, on
new cells only. The router then reroutes the nets whose pins changed, and the
fill is placed again.

The same ECO places spare cells for later metal-only fixes, about 1% of the
placed cells. A cluster holds one each of NAND2x1, NOR2x1, BUFx2, AOI21x1,
OAI21x1 and DFFHQNx1, two INVx2 and a TIELOx1 that ties every input of the
cluster low. Its outputs are open. The mix covers an inverted or gated enable,
a repaired polarity, a mux built from AOI and OAI, a buffered long net and one
register stage, which are the usual late fixes in a control block. The flop is
a plain flop with its clock and data tied low, so it is not in a scan chain
and has no clock. Sign-off takes it as a spare (tied inputs, no load), and the
scan flush and floorplan checks leave spare cells out of the chain rules by
their ``spare_`` names.

Clusters stand on a grid of 21.6 by 21.6 um (400 sites by 80 rows) over the
core. Where the grid point falls in a macro or its halo, the cluster moves to
the nearest row inside the same grid square, and squares without rows get no
cluster. One more cluster stands at the row nearest to the centre of the
copier's cells and of each lane's, where later fixes are most likely. On the
1.0 floorplan that gives 59 clusters of 9 cells (531 cells, 1.08% of the
placed cells), and every row site lies within 32 um of a cluster, so a spare
gate is at most a few tens of um of wire from any cell. The floorplan check
holds the share to 0.8 to 1.2%, every cluster's mix, the reach to 1.5 times the
pitch, and a cluster within 15 um of the copier's and each lane's centre.


900 MHz grade
-------------

Controllers paired with DDR5-7200 run their core clock at a quarter of the
3,600 MHz DRAM clock, so a second grade of the block closes ``clk_core`` at
900 MHz (1.111 ns) at SS, with hold at SS and FF. Its function and testbench
are release 1.1's, its latency stays at 6 cycles and its throughput at two
requests a cycle, which at 900 MHz is 115 GB/s of line traffic, the same share
of three DDR5-7200 channels as at 800 MHz. PACE 16 is 16 bytes a cycle, or
14.4 GB/s, a quarter of one DDR5-7200 channel.

The grade drops into release 1.1's place in the controller. It keeps the
outline (196.56 by 151.20 um), the pins with their layers, places and order,
and the M7 supply pins at the controller's strap pitch, so its LEF is release
1.1's and only its timing views are new. The pins
are copied from ``flow/pins_release_1_1.txt``, which ``scripts/frozen_pins.py``
writes from release 1.1's final DEF, and ``make check-frozen-pins`` holds the
list to that DEF. The grade's configuration ``signoff/cre_900.toml`` has a
``[frozen]`` table on the same DEF.

================================ ============================== =====================================
figure                           800 MHz                        900 MHz
================================ ============================== =====================================
``clk_core`` period              1.25 ns                        1.111 ns
``mesh_*`` budget, in and out    560 ps                         498 ps (560/1250 of the period)
``chan_*`` budget, in and out    500 ps                         444 ps (500/1250 of the period)
``ring_*``, ``scan_*`` budgets   4 ns                           4 ns
uncertainty, setup and hold      35 ps, 8 ps                    35 ps, 8 ps
macro power for IR drop          3 mW                           3.375 mW (the same energy at 900
                                                                accesses a microsecond)
clock skew, insertion at SS      under 125 ps, under 312 ps     under 111 ps, under 278 ps
synthesized utilization          52% within one point           52% within one point
SLVT share                       at most 32%                    at most 32%
================================ ============================== =====================================

The constraints are ``constraints/cre_900_func.sdc`` and
``constraints/cre_900_shift.sdc``. They are the 800 MHz files with the period,
the two core budgets and the one-period bounds of the crossings, the reset pins
and the scan ports taken to 1.111 ns.

Timing plan
~~~~~~~~~~~

At 800 MHz release 1.0 was placed and routed almost entirely in RVT cells
(47,756 of 49,091 in release 1.1), with LVT and SLVT cells only where timing
repair had swapped them. LVT and SLVT cells are faster than RVT cells of the
same size and footprint, and LVT is unrestricted, so the threshold voltage by
slack is the first lever against the 139 ps that a register-to-register path
loses at 900 MHz. Timing
repair swaps the flavour of cells on paths that miss, LVT first and SLVT where
LVT is not enough, and leaves every path with slack in RVT, so leakage rises
only on the paths that need speed. The SLVT share is measured by the layout
check against 32%.

The trial at the grade's period (runs 19 and 22) reported the worst placed
paths of every group before any other lever was chosen (design review GR-3),
ten endpoints of each and the paths that this plan named. With the
1.0 flow unchanged, placement ended at +31.7 ps in ``clk_core`` (the lane's L1
route decision into L2), +471.8 ps in the bounded scan and crossing paths and
+5.2 ns on ``clk_ring``, and routing ended at +82.8 ps at SS with 1.1% SLVT
cells. The other levers of the plan (placement of each hold queue against its
lane's ready register, RTL timing patches and a new hold queue depth) were not
needed, so the grade has no RTL change and keeps 22 entries a lane.

The routed trial missed one own check: the port arcs of the timing views left
the controller less than its budget at the view's slowest clock transitions
(``mesh_req0_ready`` 685.7 ps against 613, ``chan_l0_valid`` 669.5 against
667). Each valid and ready output is gated by the core's synchronized reset,
whose net also resets registers all over the block, and repair had buffered it
into one tree, so the west gates sat five buffers below the synchronizer. The
placement stage of the grade (``flow/reset_gates.tcl``) now gives the gates of
each edge a buffer of their own on the synchronizer's output, puts the other
loads behind a third buffer, and keeps the synchronizer's net and the three
buffers from repair. The mesh outputs then read 565.7 ps and the channel
outputs 622.0 ps.

The grade places release 1.1's spare cells in its own placement stage, once
the logic is legal and before the clock tree (``flow/place_spares.tcl``, with
the clusters of ``flow/spares.tcl`` that the ECO also uses). The mix, the grid
and the clusters beside the copier and the lanes are release 1.1's, and the
detailed placer puts them on free sites with every other cell locked. The
grade's final layout holds 59 clusters (531 cells, 1.08% of 49,017 placed
cells), judged by the floorplan check on the final DEF, since the share counts
the tree and repair buffers.

With the spares in the rows, repair rebuffered the east reset branch into a
chain of three, and ``chan_l1_valid`` read 690.4 ps against 667 in the view
check. The two edge branch nets are now kept from repair as well. The channel
outputs then read 662.5 ps and the mesh outputs 561.5 ps, and sign-off setup
slack at SS fell from +175.1 to +99.0 ps, on the copier's ``lowest_triple``
adder chain (run 23).


Release 2.1
-----------

Release 2.0 draws 85.9 mW on the bench's workload at TT (run 24), 71.3 mW of
it in the twelve macros. Every macro is clocked in every cycle, and each lane's
lookup enables all four banks of its table copy although the stripe's entry
lies in one of them. Release 2.1 recovers this power in the 900 MHz grade. A
lookup enables only the bank that holds its entry, and each macro is clocked
through a gate of its own that opens only for an access. The function, the
cycle counts, the constraints, the outline, the pins and the spare-cell mix are
release 2.0's.

The sign-off command charges each macro three terms:

====================== ========================================== ===============
term                   basis                                      twelve macros
====================== ========================================== ===============
``macro_mw``           3.375 mW in every cycle, accessed or not   40.5 mW
clock pin              1.345 pJ at each clock edge in the         29.1 mW
                       Liberty view, whatever the chip enable,
                       so 2.42 mW a macro at 900 MHz
leakage                0.13 mW                                    1.5 mW
====================== ========================================== ===============

Only the clock-pin term follows activity, and it follows the clock at the pin
rather than the chip enable. Gating the macro clocks is therefore what moves
the command's figure, and the bank enables decide how many gates open.

Table bank enables
~~~~~~~~~~~~~~~~~~

A table row holds 128 two-bit entries, 32 in each bank, so bits 6:5 of the
entry name the bank, as they already do for the read select. From release 2.1
a read enables only that bank. A row write from the copier still enables all
four banks, because it writes the whole 256-bit row.

===================== =============================== =======================
access                banks enabled                   row address
===================== =============================== =======================
lookup, lane advances bank ``l0_header[23:22]``       ``l0_header[31:24]``
re-read, lane held    bank ``held_entry[6:5]``        held row
row write             all four                        ``tbl_row``
none                  none                            --
===================== =============================== =======================

The read select is unchanged. It picks the bank of the held entry, which is
always the bank that was read.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each of the twelve macros is clocked through a ``cre_clock_gate`` of its own,
with the test enable on ``scan_en`` and held open in reset, as the hold queue's
gates are. A table macro's gate is enabled by that macro's chip enable. The
buffer's four gates are enabled by the buffer's access, which stays independent
of ``chan_wd_ready``, so at PACE 16 they are open in every cycle of a copy.

``cre_clock_gate`` takes a drive strength. The hold queue keeps its ICGx1,
which cannot drive a macro's 25 fF clock pin within the kit's 320 ps slew
limit or the macro's own 227 ps. The RTL names ``ICGx8DC_ASAP7_75t_R`` for the
macro gates, whose delay and slew are close to those of the BUFx12 that clocks
each macro in release 2.0, the tree's own buffer cell, and whose simulation
model every bench loads. The clock-tree step swaps each placed gate to its LVT
twin. The figures below are for a rising output at SS, from a 40 ps input slew
into 25 fF, by the kit's Liberty tables.

========================= ========= ========= ======================================
cell                      delay     slew      used for
========================= ========= ========= ======================================
``ICGx1_ASAP7_75t_R``     186 ps    370 ps    the hold queue's gates
``ICGx8DC_ASAP7_75t_R``   48 ps     50 ps     the twelve macro gates in the RTL
``ICGx8DC_ASAP7_75t_L``   36 ps     41 ps     the twelve macro gates in the layout
``BUFx12_ASAP7_75t_L``    44 ps     35 ps     release 2.0's macro buffers, the tree
========================= ========= ========= ======================================

With the RVT gate the latest macro pin arrived 275.5 ps after the clock pin at
SS in run 26c, against the 278 ps limit, about 19 ps later than behind release
2.0's buffer (256.1 ps in run 24), because the gate's clock pin also loads the
leaf-level net. The LVT gate takes 12 ps of that back, and the latest sink is
then a register (262.7 ps in run 26d).

Clock tree
~~~~~~~~~~

The shared clock-tree step (``flow/cts.tcl``) takes each macro's clock pin off
its net, builds the tree for the registers, and then gives each macro a buffer
of its own, fed from the input net of the nearest register leaf buffer and
placed beside the macro. With the gates in the RTL the macro's net is the
gate's output, which has no register leaf, so that script cannot place them
(design review PR-1). It is left as it is, so releases 1.0, 1.1 and 2.0 still
rebuild byte for byte.

Release 2.1's step (``flow/cts_gated.tcl``) takes each macro gate's clock pin
off its net instead and builds the tree. It then connects the gate's clock pin
to the input net of the register leaf buffer nearest the macro, the level at
which release 2.0's macro buffer takes its clock, and places the gate beside
the macro's clock pin, so the gated net carries the pin's 25 fF and a short
wire. The step stops if a macro's clock pin is not driven by a gate of its own,
and the layout check (``scripts/check_layout.py --gated-macros``) holds every
macro clock pin to its own gate in the final DEF.

The tree thus has twelve gated sub-trees, one gate deep. The macros' clock
pins stay balanced with the registers of the lanes and the copier, because the
table's read data launches into L1 and the buffer's into the write-data queue.
The clock-tree check counts the macro pins, and its limits are release 2.0's:
skew under 111 ps and insertion under 278 ps at SS.

The tree is judged before routing by the clock-tree trial (``flow/cts_trial.tcl``,
``make power-cts-trial``, release 2.0's beside it with ``make grade-cts-trial``):
clock-gating setup of every gate at SS, insertion and skew with the macro pins
at SS and FF, hold at FF into the macros, and the layout's logic power at TT on
the workload's activity of the last sign-off run. Run 28 gives its figures.

Logic power
~~~~~~~~~~~

The breakdown of release 2.0's power by unit and by kind is made by
``scripts/power_breakdown.py`` from the sign-off command's power report. Of
its 85.9 mW, 14.6 mW is logic, and most of that is the clock pins of
registers. A register with a load enable is still clocked in every cycle, and
before this release only the hold queue's entries sat behind gates. The groups
that load without a valid beat, or whose registers share one enable, are put
behind one ``cre_clock_gate`` (ICGx1, open in reset) each, enabled only when
the group's value is used:

=============================== ======= ==================================================
group                           flops   gate enable
=============================== ======= ==================================================
lane skid entry (each lane)     106     the lane advances into a stall
buffer read-return entry        264     ``chan_rd_valid``
buffer write-data port register 257     a beat moves into the port register
buffer skid entry               257     a beat arrives while the port register keeps its
                                        own, or while the skid hands its beat over
copier table word and row       264     the table word state
=============================== ======= ==================================================

Each group is read only while it holds a valid beat (the skid entries, the
port register and the read-return entry) or while the row write that it was
built for is in progress (the table word), so a value that a closed gate keeps
from an earlier load is never used. The change is ``eco/900_power/rtl_register_gates.patch``.

Cells that timing repair left at LVT or SLVT all have more slack than the
block's worst path, but their internal power and leakage at TT come to
0.17 mW, and swapping the 437 of them with 200 ps or more to RVT would save
about 0.01 mW while taking setup slack to about +42 ps. None is swapped.
The copier's stream contexts and slot table, the hold queue's release registers
and its copies of the completion pointers could take further gates (1.5 to
2.5 mW by the same breakdown). They are left for a later release, because each
needs the copier's stream events carried to its gate.

Expected power
~~~~~~~~~~~~~~

At full traffic each lane reads one bank of its copy a cycle, so at most two
table macros are clocked in a cycle in place of eight, apart from the row
writes, which take a bubble. Six fewer clocked macros at 2.42 mW each take
14.5 mW off the command's figure. The buffer is accessed in every cycle at
PACE 16 (see Bandwidth), and the workload copies throughout, so the buffer's
gates save little on it. Its four clocks stop whenever no copy runs, which is
worth 9.7 mW outside a migration.

=============================== ===================== ===========================
figure                          release 2.0           release 2.1, expected
=============================== ===================== ===========================
clocked table macros a cycle    8                     at most 2
clocked buffer macros a cycle   4                     4 while copying at PACE 16
macro clock pins                29.1 mW               14.5 mW
power, workload at TT           85.9 mW               about 71.4 mW
=============================== ===================== ===========================

The goal, locked in ``signoff/cre_900_power.limits.toml``, is ``power_mw`` at
most 76 mW at 1.111 ns. The twelve gates take the place of release 2.0's
twelve macro buffers in the tree.

The command's ``macro_mw`` term charges 3.375 mW a macro whether it is
accessed or not, so it stays at 40.5 mW. Beside the command's figure the
project reports its own access-weighted estimate of macro power, which charges
each macro 3.375 mW times its clocked cycles over the workload's cycles
(``scripts/macro_power.py``, ``make power-macro-estimate``). It is labelled as
an estimate wherever it is quoted.

Hazards
~~~~~~~

Unknown read data. The macro's simulation model (``tb/models/fakeram_256x64.v``)
gives unknown data after a clocked cycle with the chip enable low and holds its
output while its clock is stopped. The outputs of the banks that were not read
still reach the read select, which uses only the bank that was read. The sign-off command's netlist runs of the bench and the four-state reset check
must show no unknown value reaching a port, a state register or a clock-gate
enable.

Unknown stream numbers. The copier's write and retire heads load the stream
number of their slot from the slot table in every cycle, full or not, and the
table had no reset, so after reset both heads held unknown values until every
slot had been used. Only the head's valid flags guard them. Release 2.1 clears
the slot table in reset, so the reset check can hold every register with a
reset to a known value.

Gate enable timing. The bank enable comes from the lane's L0 header registers
through a 2-to-4 decode to the gates beside the table macros at the north and
south edges. A gate takes its clock one leaf level above the registers, so its
clock edge comes about one leaf buffer's delay (44 ps at SS) before theirs. The clock-gating
setup check must be met at SS with the uncertainty and OCV.

Macro hold. Every macro input needs 50 ps of hold, and the worst hold slack of
release 2.0 is +8.4 ps at FF. The gate takes its clock where release 2.0's
buffer did and sits beside the macro, so the pin stays near its release 2.0
arrival (Macro clock gates, above). The address and enable paths to the macros
must keep their hold margin at FF.

Port arcs. The timing views count each output's arc from its own register's
clock pin, while the SDC's budget counts from the mean arrival, so a port
register that is clocked late uses budget that the flow's repair does not see.
In run 26d the arc of ``chan_l0_valid`` read 668.3 ps against 667 ps. The
repair stage of release 2.1 therefore puts the cells on the valid and ready
outputs' paths (the register, the reset gate and the port buffer) on LVT
(``flow/port_paths.tcl``), and the arcs then read 607.5 ps on the channel
outputs and 439.1 ps on the mesh outputs.

Visibility to the bench. The bench sees only the ports, so it cannot see a
bank enable or a macro clock, and it already has its twelve runs. A check that
no macro is clocked without an access would also fail in every run, because
the gates are open in reset. ``cre_table`` and ``cre_buffer`` therefore carry
immediate assertions, qualified by reset and ``scan_en``, that a lookup enables
exactly the bank of its entry, a row write all four, no bank is enabled without
a read or a write, and a macro gate opens only for an access. Every bench run
checks them on the RTL, and ``make power-assertions`` shows each one firing on
a copy with a deliberately wrong enable. On the netlist the gating is shown by
the power run's activity.

Mutants. A mutant that changes only a macro's pins while it is idle is set
aside by the sign-off command, as in earlier releases.

Equivalence. The patch changes the chip enables of three banks on every
lookup, which the equivalence tool sees as outputs of the design to the
macros, so release 2.1's RTL cannot be proved equal to release 1.1's. Its
netlists are proved equal to its own patched RTL. The function is unchanged,
so the bench's figures (latency, throughput, copy rate and stream-free cycles)
must equal release 2.0's exactly.

Not in this release
~~~~~~~~~~~~~~~~~~~

Outside migrate mode the lanes still read the table and ignore the state.
Stopping those reads would save about 4.8 mW at full traffic in ordinary
operation (two clocked banks). The workload runs a migration throughout, so
its figure would not show the saving. A request looked up in the cycle before
a fill starts would then be routed at L1 from a bank that was not read. The
change needs the mode carried with each request from L0, and a review of its
own.

Configuration and build
~~~~~~~~~~~~~~~~~~~~~~~

The RTL change is ``eco/900_power/rtl_macro_gates.patch``,
``rtl_register_gates.patch`` and ``rtl_stream_slots.patch`` on release 1.1's
sources.
``make power-src`` applies them after release 1.1's patches (``eco/*.patch``)
and the grade's bench patches (``eco/900/*.patch``) to a
copy in ``build/cre_900_power/src``, so the bench is release 2.0's unchanged
and releases 1.0, 1.1 and 2.0 still rebuild byte for byte. The constraints,
pin list, reset-gate buffers and spare-cell placement are the grade's, and the
clock tree is built by ``flow/cts_gated.tcl``. The configuration
``signoff/cre_900_power.toml`` includes the locked
``signoff/cre_900_power.limits.toml`` (release 2.0's limits and the power goal)
and has a ``[frozen]`` table that keeps the ports, pins, pin order and outline
of release 1.1's final layout. The 800 MHz grade is not rebuilt with this
change.

=============================== ============================================================
command                         what it does
=============================== ============================================================
``make power``                  release 2.1 from its synthesis to its hand-off views, in
                                ``build/cre_900_power/layout/final``
``make power-checks``           the own checks of its layout, as the grade's, with the
                                layout check's ``--gated-macros`` and the frozen pins
``make power-bench``            the grade's testbench on release 2.1's copy at 1.111 ns, in
                                Verilator and the simulator
``make power-assertions``       each bank-enable and gate assertion on a copy with a wrong
                                enable (``tests/assertions/run.sh``, cases in
                                ``tests/cases/wrong_enables.txt``)
``make ci-power-bench``         the sign-off command's lock, design, bench, mutant and
                                coverage checks on release 2.1's copy
``make power-macro-estimate``   the access-weighted macro power from the sign-off run's
                                power report
``signoff run``                 sign-off of ``signoff/cre_900_power.toml``
=============================== ============================================================


Release 3.0
-----------

A derivative die places each memory controller in a narrower column, so the
engine's slot there is 1.3 times as tall (north-south) as it is wide
(west-east), at the same area. The mesh stop is still to the west, the channel
arbiter to the east and the register ring to the north. Release 3.0 is release
2.1 placed in that slot. Its function, RTL, testbench, constraints, clocks,
modes, port budgets, power goal (at most 76 mW on the workload) and spare-cell
mix are release 2.1's. The outline, the floorplan, the pin positions, the power
grid's feed points, the clock tree and the LEF are new.

The RTL is release 1.1's sources with release 2.1's patches. The bench's
figures (latency, throughput, copy rate and stream-free cycles) must therefore
equal release 2.1's exactly, and the sign-off command's equivalence checks
prove release 3.0's netlists equal to release 2.1's patched RTL.

Slot and outline
~~~~~~~~~~~~~~~~

The slot replaces the requirements' orientation of the outline (west-east 1.3
times north-south) for release 3.0 alone. Releases 1.0 to 2.1 keep theirs.

The area is release 2.1's, so the synthesized utilization stays at 51.2%.
Turning release 2.1's outline through 90 degrees gives a die of 151.20 by
196.56 um (29,720 um2, 196.56 / 151.20 = 1.3). Inside the 2.16 um core margin
the core is 146.88 by 192.24 um, which is 2,720 sites of 0.054 um by 712 rows
of 0.27 um and the same core area as release 2.1. The sign-off goal on die area
stays at 29,100 to 30,300 um2.

The floorplan check and the layout check (``scripts/check_floorplan.py``,
``scripts/check_layout.py``) take the outline's aspect, west-east over
north-south, as a setting of each release (``OUTLINE_ASPECT``). It is 1.3 for
releases 1.0 to 2.1 and 0.769 for release 3.0. The floorplan check also reads
release 3.0's own settings (``flow/narrow/settings.tcl``) over the flow's. Each
check passes on its own release's DEF and was seen to fail on the other
release's (design review NS-2).

Floorplan
~~~~~~~~~

The macro is 16.72 um wide and 42.0 um tall. A table row is release 2.1's:
four macros with two 16.5 um pin channels, 4 x 16.72 + 2 x 16.5 = 99.88 um
wide. Banks 0 and 2 are mirrored with their pins east and banks 1 and 3 are
not, so each pair faces one channel. The buffer is release 2.1's 2 by 2 block,
west column R0 and east column mirrored, with a 16.5 um channel east of it to
the core edge. It is 2 x 16.72 + 16.5 = 49.94 um wide and 2 x 42 + 0.96 =
84.96 um tall.

Release 2.1 places the rows west of the buffer block with a channel between
them, which takes 99.88 + 16.5 + 49.94 = 166.3 um of core width. The narrow
core is 146.88 um wide, so that arrangement does not fit. The floorplan script
stops on it unless the release's settings let the rows pass the block
(``rows_over_buffer``).

In release 3.0 both rows start at the west core edge (x = 2.16 to 102.04 um).
Lane 0's table copy is flush with the north core edge (y = 152.40 to
194.40 um) and lane 1's with the south core edge (y = 2.16 to 44.16 um). The
buffer block is centred on the east side between the rows, at x = 99.10 to
132.54 um and y = 55.82 to 140.78 um. It overlaps the rows' east ends by about
2.9 um in x and leaves 11.62 um of channel to each row, and the script stops if
that channel is under 10 um (``buffer_clearance``).

The band between the rows is about 108 um tall (y = 44.16 to 152.40 um). Lane
0's logic is placed in its north half and lane 1's in its south half, with the
copier and the pacer beside the buffer's west column. The region east of the
north row, above the block, holds lane 0's command outputs, and the one east
of the south row holds lane 1's.

::

   north: ring pins
   +--------------------------------------+------------+
   | table copy 0, 4 macros               | lane 0 out |
   +--------------------------------------+            |
   | lane 0 input, window compare,        +------------+
   | divide, hold queue 0                 |            |
   |                              copier, | buffer     |
   |                              pacer   | 2 x 2      |
   | lane 1 input, window compare,        |            |
   | divide, hold queue 1                 +------------+
   +--------------------------------------+            |
   | table copy 1, 4 macros               | lane 1 out |
   +--------------------------------------+------------+
   south: clocks, resets, scan

Rows beside the macros follow release 2.1's rule, at least 14 um wide or
blocked, and the row arithmetic of this floorplan leaves no piece under 14 um.
The table copies stay on the north and south edges and the buffer keeps its 2
by 2 block and orientations, so the rebank table under Memories holds
unchanged. The spare cells keep release 2.1's grid and mix, which gives 59
clusters on this core as well.

Pins
~~~~

Every signal port keeps release 2.1's edge, layer, pin shape and order along
its edge, as ``flow/pins_release_1_1.txt`` lists them. ``make
check-frozen-pins`` holds that list equal to release 1.1's final layout, and
release 2.1 copies it exactly. Release 3.0's pin script
(``flow/narrow/pins.tcl``) moves the pins of each edge along the edge by whole
tracks, in multiples of 192 nm. That step is four M4 and M5 pitches (48 nm) and
three M6 pitches (64 nm), so every pin stays on its layer's track.

====== =========== ==============================================================
edge   signal pins place along the edge
====== =========== ==============================================================
west   148         each lane's 74 request pins centred in its half of the band,
                   lane 0's about 125.3 um and lane 1's about 71.2 um from the
                   south edge
east   717         all shifted 22.656 um north with the buffer block
north  4           shifted 22.656 um west, still in the east half
south  37          mapped piecewise-linearly so that ``clk_core`` lands at the
                   edge's centre (x = 75.612 um, the M5 track nearest 75.6 um)
all    906
====== =========== ==============================================================

The middle of the band is at y = 98.28 um, so the west pins of lane 0 are
centred at (98.28 + 152.40) / 2 = 125.34 um and those of lane 1 at
(44.16 + 98.28) / 2 = 71.22 um. The buffer block's centre moves from
y = 75.60 um in release 2.1 to 98.28 um, and the east pins move with it by
22.68 um rounded to the step (22.656 um). The read-return and write-data pins
therefore keep their place against the buffer macros' bit slices, and the
lanes' commands stay above and below the block. The die is 45.36 um
narrower, and the ring pins move west by half of that, rounded in the same way.
The south edge holds the clocks, the resets, ``scan_en`` and 16 scan-in and
scan-out pairs. Its pins are mapped so that ``clk_core`` is at the edge's
centre (Clock tree, below), while pins within a micron of each other keep
their exact spacing. The script stops if a pin would leave its order or come
within a track pitch of its neighbour on the same layer.

Power grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid script (``flow/pdn.tcl``) is release 2.1's, unchanged: M1 and M2
follow-pin rails, M5 and M6 straps, and M7 straps that are the block's supply
pins and run to the die's edges. The controller's M8 straps, one of each net
every 21.6 um, cross the M7 pins, and the feed points are the crossings. A die
196.56 um tall takes nine straps of each net (VDD at y = 5.4 to 178.2 um, VSS
at y = 16.2 to 189.0 um), and a width of 151.20 um holds 14 VDD and 13 VSS M7
pins, which gives 126 VDD and 117 VSS feed points. They move with the outline,
so ``make narrow-feed-points`` copies them into the sign-off configuration from
the layout's own list, and the feed-point check
(``scripts/check_feed_points.py``) holds the two equal. Each rail must stay
within 3% static IR drop with each macro at 3.375 mW.

Clock tree
~~~~~~~~~~

The tree is built by release 2.1's step (``flow/cts_gated.tcl``) unchanged.
Each macro sits behind a clock gate of its own, which takes its clock beside
the nearest register leaf and is placed beside the macro's clock pin. The gate
is the LVT cell, the clock wires are modelled on M5 and a leaf spans at most
20 um. Insertion must stay under 278 ps and skew under 111 ps at SS, with the
macro pins counted.

The narrow core puts the north corners further from the clock pin. In release
2.1 ``clk_core`` is at x = 96.40 um and its farthest reach is 246.6 um, for
262.7 ps of insertion at SS, about 1.07 ps a micron. Where release 2.1's evenly
spaced scan stretches would put the pin (x = 58 to 74 um), a north corner of
the narrow core is 270 to 285 um away. From any point of the south edge a north
corner is at least 267.8 um away, which is 73.4 um across and 194.4 um up from
the edge's centre. At 1.07 ps a micron that is about 285 ps or more, against
the 278 ps limit. The latest sinks would be lane 0's output registers in the
north-east corner, and a late clock there is taken from the channel outputs'
59.5 ps of margin in the Liberty view. Scaling by distance is only a rough
estimate, so a trial decides:

- ``clk_core`` is placed at the centre of the south edge (x = 75.612 um),
  inside its slot in the edge's order, so that both north corners are equally
  far from it.
- The clock-tree trial (``make narrow-cts-trial``) runs on the first placed
  floorplan, before the pins are fixed. It reports the clock-gating setup of
  every gate at SS, insertion and skew with the macro pins counted, hold into
  the macros at FF, and the logic power at TT on release 2.1's workload
  activity.
- If the trial misses, the levers are taken in this order: the tree's root and
  trunk placed from the pin towards the die's centre, the trunk on M6 and M7
  with a wire model of its own, and leaf clustering that keeps the north row's
  macro gates on short leaves.

Run 30 gives the trial's figures.

Hazards
~~~~~~~

Clock reach. The north corners lie further from ``clk_core`` than any sink of
release 2.1 (Clock tree, above).

Long vertical paths. The copier's stream pointers fan out to both lanes'
window compares, and its row writes reach both table copies. The copier sits
beside the middle of the east side, about 52 um from each row's inner edge
against about 32 um in release 2.1, and about 165 um from its farthest table
pin against 162 um. Lane 0's input registers are about 13 um further from the
farthest address pin of the north row (147 against 134 um). The worst placed
paths of each group are reported (``make narrow-paths``) before routing.

Port paths. Release 2.1's channel outputs use 607.5 ps of their 667 ps in the
Liberty view. The output registers must stay beside their pins, and the view
check runs on release 3.0's own Liberty views.

Routing. The lanes' wires run about 150 um from west to east through a band
108 um tall, which is about 97 um wide west of the buffer block. Detailed
routing starts only when global routing leaves no overflow and timing is
nearly met.

IR drop. The feed points move with the outline, so the IR check must be fed at
release 3.0's own crossings (Power grid and feed points, above).

Configuration and build
~~~~~~~~~~~~~~~~~~~~~~~

The RTL and the testbench are release 2.1's patched copy, made again from the
same patches in ``build/cre_900_narrow/src``. Release 3.0's settings are in
``flow/narrow/settings.tcl``: the outline, ``rows_over_buffer``,
``buffer_clearance`` and the pin script. ``flow/floorplan.tcl`` reads them when
the build names the file (``LAYOUT_SETTINGS``), and after that change releases
1.0 and 2.1 gave the same floorplan DEF byte for byte. The constraints and
every other stage of the flow are release 2.1's. The configuration
``signoff/cre_900_narrow.toml`` includes the locked
``signoff/cre_900_narrow.limits.toml`` (release 2.1's limits, with the area
goal of 29,100 to 30,300 um2 and the power goal of 76 mW). Its ``[frozen]``
table on release 2.1's final DEF keeps the ports and the pin order (edge and
order), since the outline and the pins' places are new.

=============================== ============================================================
command                         what it does
=============================== ============================================================
``make narrow``                 release 3.0 from its synthesis to its hand-off views, in
                                ``build/cre_900_narrow/layout/final``
``make narrow-checks``          the own checks of its layout, as release 2.1's, with the
                                frozen pin list
``make narrow-cts-trial``       the clock-tree trial on the first placed floorplan
``make narrow-paths``           the worst placed paths of each group
``make narrow-bench``           release 2.1's testbench on release 3.0's copy at 1.111 ns
``make ci-narrow-bench``        the sign-off command's lock, design and bench checks on
                                release 3.0's copy (mutants and coverage are release 2.1's,
                                on the same sources)
``make narrow-feed-points``     copies the layout's feed points into the configuration
``make narrow-picture``         the layout picture, ``runs/layout_900_narrow.png``
``make narrow-pin-table``       the pin table of :doc:`integration`,
                                ``doc/pins_900_narrow.rst``, from the final DEF
``signoff run``                 sign-off of ``signoff/cre_900_narrow.toml``
=============================== ============================================================


Release 4.0
-----------

Controllers paired with DDR5-8000 run their core clock at a quarter of the
4,000 MHz DRAM clock, so a third grade of the block closes ``clk_core`` at
1 GHz (1.000 ns) at SS, with hold at FF. Release 4.0 is release 2.1 at that
clock: the same function and RTL (release 1.1's sources with release 2.1's
patches), the same testbench (with a patch of its own for the period), and
release 1.1's outline, pins, pin order, M7 supply pins and spare-cell mix, so
that it drops into the same place in the controller and its LEF differs only in
its timing views. Latency stays at 6 cycles (6 ns) and throughput at 2
requests a cycle. PACE 16 is 16 bytes a cycle, exactly 16.0 GB/s at 1.000 ns,
and the goal is at most 16.0 GB/s. The bench's figures in cycles (latency 6,
2.000 requests a cycle, stream free 54 and 53 cycles) must equal release
2.1's, and the release's configuration holds the stream-free figures at those
values. Release 3.0 stays at 900 MHz.

Budgets
~~~~~~~

The ports keep their share of the period: ``mesh_*`` 448 ps (560/1250 of
1.000 ns), ``chan_*`` 400 ps (500/1250), ``ring_*`` 4 ns, ``scan_*`` 4 ns in
shift mode, with 35 ps of setup and 8 ps of hold uncertainty and 5% OCV. Each
macro is taken at 3.75 mW (3 mW x 1000/800) for IR drop and power. The power
goal is at most 84 mW on the workload at TT, release 2.1's 76 mW goal at the
same energy a cycle. The clock-tree check scales with the period: insertion
under 250 ps and skew under 100 ps at SS. SLVT stays at or below 32% of the
cells and the synthesized utilization at 52% within one point.

Where release 2.1 stands
~~~~~~~~~~~~~~~~~~~~~~~~

Every register-to-register path loses 111 ps. The paths that start worst are
the hold queues' release compares into ``entry_passed`` and the lanes' request
ready, the L1 route decision into ``l2_old`` and ``l2_new``, the copier's
write checks into the buffer (``write_same``, ``write_ok``, ``write_rule``) and
``chan_wd_ready`` into the buffer's read pointer. Release 2.1's routed tree
reaches its latest register at 262.7 ps, 12.7 ps over the new insertion limit,
and its macro clock pins at 242.5 to 260.1 ps (run 28). The view check counts
each output arc from the earliest clock arrival, so the channel outputs read
607.5 ps in the slow Liberty view (837.2 ps of arc less 229.7 ps of earliest
arrival) against 600 ps (1,000 - 400), and a uniformly faster tree leaves that
figure unchanged (design review FG-1). The check adds the latest arrival back
onto each input's setup arc, so a faster tree does not move the inputs'
figures either; release 2.0's inputs read 491.1 ps of 600 (channel) and 379.6
ps of 552 (mesh).

Levers
~~~~~~

In this order, each taken only where a trial shows it is needed:

1. The clock tree, for the insertion limit: the tree's buffers at SLVT and the
   macro gates at SLVT with them (``ICGx8DC`` has an SLVT twin), since faster
   leaf buffers alone would make the macro clock pins the latest sinks and take
   margin from the L1 route decision (design review FG-5); then the root and
   trunk placed from the pin towards the die's centre, the trunk's wire model
   on the layers it is routed on, and leaves that keep each macro gate beside
   its macro. The macro clock pins stay balanced with the registers, since
   their read data launches into L1 and the buffer's write-data queue.
2. The channel outputs, on their own paths: each output register, its reset
   gate and its port buffer beside the pin, the port-path repair allowed to
   take SLVT cells, and the output registers clocked no later than the tree's
   earliest sinks where the paths into them allow.
3. A Vt plan by slack within the SLVT share, and placement that keeps each hold
   queue beside its lane's ready and output registers and the copier beside the
   buffer.
4. RTL timing patches on release 2.1's patched sources that keep every cycle
   count and register, each proved equal to release 2.1's RTL. One that moves
   logic between pipeline stages, changes a cycle count that the ports can see
   or re-chooses the hold queue's depth is reviewed before it is written.

Hazards: hold, since a faster tree is faster at FF too (release 2.1 keeps
+9.1 ps and needs 50 ps at each macro input); the port paths, read in the view
check after every change to the tree; the gating check of each gate at SS; the
power of SLVT cells and upsizing, read on the same workload; and IR drop with
the macros at 3.75 mW. If three different, well-founded attempts miss a
target, the best figure stands in ``signoff/pending`` with its cause.

Run 33 took the first two levers: the tree's alone brought insertion to 233.4
ps and left the channel outputs at 649.9 ps, and the output paths' lever
brought them to 395.8 ps (401.9 ps after the hold repair that followed).
Levers 3 and 4 were not needed.

Configuration and build
~~~~~~~~~~~~~~~~~~~~~~~

The sources are release 2.1's patched copy with ``eco/1000/tb_period.patch``,
made in ``build/cre_1000/src``. The patch sets the bench's default period to
1.0 ns and gives the ``ring_resets`` run, which the 10 ns ring clock paces, a
watchdog of the same 56.25 us at any period (45,000 cycles at 1.25 ns; at
1.0 ns the run takes 46,543 cycles). The constraints are
``constraints/cre_1000_func.sdc`` and ``constraints/cre_1000_shift.sdc``, with
the period and budgets above. The flow is release 2.1's with two settings of
its own: ``flow/fast/tree.tcl`` (the tree's cells, read by
``flow/cts_gated.tcl``) and ``flow/fast/port_paths.tcl`` (a repair step after
release 2.1's). The configuration ``signoff/cre_1000.toml`` includes the
locked ``signoff/cre_1000.limits.toml``, holds the stream-free figures at 54
and 53 cycles, and has a ``[frozen]`` table that keeps the ports, pins, pin
order and outline of release 1.1's final layout.

=============================== ============================================================
command                         what it does
=============================== ============================================================
``make fast``                   release 4.0 from its synthesis to its hand-off views, in
                                ``build/cre_1000/layout/final``
``make fast-checks``            the own checks of its layout, as release 2.1's, with the
                                frozen pin list, the assertion test on its own copy and its
                                LEF against release 1.1's
``make fast-cts-trial``         the clock-tree trial, with the latest register and the
                                latest macro clock pin apart
``make fast-paths``             the worst placed paths of each group (``PATH_ENDPOINTS``
                                names a file of endpoints to read as well)
``make fast-bench``             the testbench on release 4.0's copy at 1.0 ns
``make ci-fast-bench``          the sign-off command's lock, design, bench, mutant and
                                coverage checks on release 4.0's copy
``make fast-congestion``        the congestion map of the placed layout,
                                ``runs/congestion_1000.png``
``make fast-picture``           the layout picture, ``runs/layout_1000.png``
``make fast-macro-estimate``    the power by unit and class and the access-weighted macro
                                estimate, from the sign-off run, at 3.75 mW a macro
``signoff run``                 sign-off of ``signoff/cre_1000.toml``
=============================== ============================================================
