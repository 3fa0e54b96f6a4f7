Integration notes
=================

Pudu-CRE is handed to controller integration as a hard macro, ``cre``, of
196.56 by 151.20 um. Its behaviour at the ports and through the register ring
is specified in :doc:`interface`, and its floorplan and memories in
:doc:`plan`. This page gives what the controller needs to place, feed, time and
program the block.

Views
-----

``make base``, ``make power``, ``make narrow`` and ``make fast`` build every
view of releases 1.2, 2.2, 3.1 and 4.1 in the ``layout/final`` folder of
``build/cre_800``, ``build/cre_900_power``, ``build/cre_900_narrow`` and
``build/cre_1000``, and their ``-checks`` targets check that each holds what
integration reads from it (``scripts/check_views.py``). ``make final`` and
``make views`` do the same for releases 1.1 and 1.0, in ``build/eco1`` and
``build/cre``. The files are the same for every release.

============ ====================================== ================================================
view         file in the ``final`` folder           how it is made
============ ====================================== ================================================
layout       ``cre.gds``                            the routed DEF streamed with the kit's cell
                                                    layouts merged in
abstract     ``cre.lef``                            abstract of the routed layout, occupied layers
                                                    blocked
timing       ``cre_slow.lib``                       SS 0.63 V 100 C, written in a session of its own
             ``cre_fast.lib``                       FF 0.77 V 0 C, written in a session of its own
netlist      ``cre.v``                              after the last ECO, without taps, fill and decap
parasitics   ``cre.spef``                           extracted from the final layout
constraints  ``cre_func.sdc``, ``cre_shift.sdc``    each mode as timed, with its reference pins
                                                    written out
rebank table :doc:`plan`, section Memories          checked against the layout by the floorplan check
============ ====================================== ================================================

The kit has no layout for ``fakeram_256x64``, so the GDS holds the twelve
macros as empty cells of that name, placed and oriented as in the DEF. They are
abstract and must be replaced by the memory's own layout when the chip is
assembled. The GDS-level checks (DRC and the LVS trace of the sign-off run)
cover the block without the macros' contents.

The timing views are written from the functional SDC without
``set_driving_cell``, because a driving cell at the clock port would be counted
into every arc. Each arc counts from the clock port, so it contains the block's
own clock insertion delay (about 180 to 260 ps at SS). The shift mode has no
timing view. Timing the shift mode at the top needs the netlist, the SPEF and
``cre_shift.sdc`` together. The written SDCs keep the SS library's name in
``set_driving_cell``.

The macro has a typical timing view only, and it is read at both corners with
twice the block's derate. Paths that touch a macro are estimates for that
reason. None of the block's port arcs do: the worst SS and best FF path of
every mesh, channel and ring port starts and ends at a flip-flop.

Changes in releases 1.2, 2.2, 3.1 and 4.1
-----------------------------------------

Releases 1.2, 2.2, 3.1 and 4.1 replace releases 1.1, 2.1, 3.0 and 4.0 with
the parking patches (:doc:`interface`, Route of a request in migrate mode, and
Request ready, Drain). For integration:

- Ports, pins, pin order, outlines, supply pins and feed points are those of
  the releases replaced. Release 1.2 is a new layout that keeps release 1.1's
  pins by its committed list, and the LEF of release 4.1 equals release
  1.2's byte for byte. The timing views, netlists, SPEF and GDS are new.
- A lane holds its request ready low in a drain each time the copy passes
  lines whose parked requests later requests meet, for up to 2N + 8 cycles
  with N such requests and command ready high. The hold queue reservation can
  keep it low longer while older parked requests wait in a copy window
  (:doc:`interface`, Request ready). Requests to lines whose parked requests
  have left take six cycles again. The mesh stop needs no change, since ready
  is a register as before.
- The migration ends, and STATUS shows three-way mode, only once no lane holds
  a parked request in its hold queue or release register. A released request
  can still wait in a lane's east register or skid entry while command ready
  is low, with its new-map route, so the return to two channels waits for
  both lanes' east pins to be idle (see the sequences below).
- A core reset between the last stripe's completion and the end leaves STATUS
  at migrate mode with stripe 32768. Every stripe is then complete, and the
  recovery is CONTROL = 1 with no reload.

Changes in release 1.1
----------------------

Release 1.1 changes the copier's stream free (:doc:`interface`, Copier) by a
functional ECO on the routed layout of release 1.0. For integration:

- Ports, pins, pin order, the outline and the supply pins are unchanged. The
  sign-off command's frozen check holds them to release 1.0's layout, and the
  pin table below is valid for both.
- The LEF is unchanged: the one built from the ECO layout equals release
  1.0's, byte for byte.
- The timing views, the SPEF, the netlist and the GDS are rebuilt and must be
  taken again. The netlist has the new cells of the change and the spare cells.
- The block holds 59 clusters of spare cells (names ``spare_N_KIND``), inputs
  tied low and outputs open, for later metal-only fixes. Their outputs drive
  nothing, and their flops are not in a scan chain.
- Clocks, resets, the power feed, the register ring and the software sequences
  are unchanged. A stream is now freed within a bound whatever traffic the mesh
  stop sends into a completed stripe, so the controller needs no rule for it.

The 900 MHz grade
-----------------

The 900 MHz grade, release 2.0 (``clk_core`` at 1.111 ns, :doc:`plan`, 900 MHz
grade), is a new layout of release 1.1's RTL for controllers paired with
DDR5-7200. It drops into release 1.1's place:

- Ports, pins with their layers and places, pin order, the outline and the M7
  supply pins are release 1.1's. The sign-off command's frozen check holds them
  to release 1.1's final DEF, and the pin table below is valid for both.
- The LEF equals release 1.1's, byte for byte (run 19). The timing views, the
  SPEF, the netlist and the GDS are the grade's own (``make grade``, in
  ``build/cre_900/layout/final``).
- The neighbours' budgets keep their share of the period: 498 ps on ``mesh_*``
  and 444 ps on ``chan_*``, in and out, and 4 ns on ``ring_*``. The functional
  SDC is ``cre_900_func.sdc``.
- The feed is the same: M8 straps of each net every 21.6 um over the M7 pins.
  The drop figures take each macro at 3.375 mW.
- The block holds release 1.1's spare cells: 59 clusters of the same mix on
  the same grid (names ``spare_N_KIND``), placed by the grade's own flow, so
  their places are the grade's. Their outputs drive nothing, and their flops
  are not in a scan chain.
- Clocks, resets, the register ring and the software sequences are release
  1.1's. PACE 16 is 16 bytes a cycle, 14.4 GB/s at 900 MHz.

What the top must take again:

- The timing views. Each corner's Liberty view is written in a run of its own,
  from the SDC without its driving cells, so the fast view carries the fast
  clock-to-output. The channel outputs use 662.5 ps of their 667 ps budget at
  the slow corner (``chan_l1_hdr[33]``), the mesh outputs 561.5 of 613 ps.
- The clock insertion. ``clk_core`` reaches the block's registers 256.1 ps
  after the pin at SS and 152.5 ps at FF (release 1.1: 239 ps at SS), with
  62.4 ps of skew. The top's tree must balance the block's registers against
  its own by these figures, which the views' arcs include.
- The power. The workload at TT draws 85.9 mW (76.4 mW in release 1.1), 71.3 mW
  of it in the macros, and static drop reads 0.98% on VSS and 0.80% on VDD with
  the macros at 3.375 mW, both estimates.

Release 2.1
-----------

Release 2.1 (:doc:`plan`, Release 2.1) is the 900 MHz grade with one clock
gate a macro, one table bank a lookup and five register groups behind gates of
their own. Its function, cycle counts, ports, pins, pin order, outline, supply
pins and feed are release 2.0's, and its LEF equals release 1.1's byte for
byte (run 27). It replaces release 2.0 in the same place.

What the top must take again:

- The timing views, the netlist, the SPEF and the GDS (``make power``, in
  ``build/cre_900_power/layout/final``). The channel outputs use 607.5 ps of
  their 667 ps budget at the slow corner, and the mesh outputs 439.1 of 613 ps.
- The clock insertion. ``clk_core`` reaches the last sink 262.7 ps after the
  pin at SS and 153.9 ps at FF, with 59.0 ps between the earliest and latest
  sinks at SS, derates included (release 2.0: 256.1 ps and 62.4 ps). Each
  macro's clock pin sits behind its own gate, which is open only for an
  access.
- The power. The workload at TT draws 68.6 mW (release 2.0: 85.9 mW), 55.6 mW
  of it in the macros as the sign-off command counts them, with every macro
  charged 3.375 mW whatever its accesses. Static drop reads 0.83% on VSS and
  0.76% on VDD. Both are estimates. Outside a migration and a copy the
  buffer's four macros are not clocked, and the table's banks are clocked only
  for lookups.

Release 3.0
-----------

Release 3.0 (:doc:`plan`, Release 3.0) is release 2.1 placed in the narrow
slot of a derivative die, whose controllers sit in narrower columns. It is a
hard macro of 151.20 by 196.56 um, 1.3 times as tall (north-south) as it is
wide (west-east), at release 2.1's area. The mesh stop is to the west, the
channel arbiter to the east and the register ring to the north, as before. Its
function, cycle counts, ports, constraints, clocks, resets, register ring and
software sequences are release 2.1's. It does not replace release 2.1, which
stays the block of the wider slot.

Every signal pin keeps release 2.1's edge, layer, shape and order along its
edge and takes a new place along that edge, and ``clk_core`` enters at the
centre of the south edge. The table has the same form as the one under Pins.

.. include:: pins_900_narrow.rst

What the top must take again (figures from runs 30 and 31):

- The LEF, with the new outline and pin places. The sign-off command's frozen
  check holds the ports and their order along each edge to release 2.1's final
  DEF.
- The timing views, the netlist, the SPEF and the GDS (``make narrow``, in
  ``build/cre_900_narrow/layout/final``). The neighbours' budgets are release
  2.1's: 498 ps on ``mesh_*`` and 444 ps on ``chan_*``, in and out, and 4 ns
  on ``ring_*``. The channel outputs use 572.9 ps of their 667 ps budget at
  the slow corner, and the mesh outputs 468.6 of 613 ps.
- The clock insertion. ``clk_core`` reaches the last sink 266.9 ps after the
  pin at SS and 160.1 ps at FF, with 72.3 ps between the earliest and latest
  sinks at SS (release 2.1: 262.7 ps and 59.0 ps). The top's tree must balance
  the block's registers against its own by these figures.
- The feed. The controller's M8 straps keep their pitch and tracks (Power,
  below), and on this outline they cross the block's M7 pins at 126 VDD and
  117 VSS points, each of which needs its vias. The sign-off IR check is fed
  at exactly those crossings.
- The power. The workload at TT draws 68.3 mW (release 2.1: 68.6 mW), and
  static drop reads 0.90% on VSS and 0.69% on VDD with the macros at 3.375 mW.
  Both are estimates.

Release 4.0
-----------

Release 4.0 (:doc:`plan`, Release 4.0) is release 2.1 at 1 GHz, for
controllers paired with DDR5-8000, whose core clock is a quarter of the
4,000 MHz DRAM clock. Its function, cycle counts, ports, pins, pin order,
outline, M7 supply pins, feed points, resets, register ring and software
sequences are release 2.1's, and its LEF equals release 1.1's byte for byte
(``make check-fast-lef``, run 33). It drops into the same place as releases
1.1, 2.0 and 2.1. PACE 16 copies at 16.0 GB/s.

What the top must take again (figures from run 33):

- The timing views, the netlist, the SPEF and the GDS (``make fast``, in
  ``build/cre_1000/layout/final``). ``clk_core`` is 1.000 ns. The neighbours'
  budgets keep their share of the period: 448 ps on ``mesh_*`` and 400 ps on
  ``chan_*``, in and out, and 4 ns on ``ring_*`` and, in shift mode,
  ``scan_*``. In the slow Liberty view the channel outputs use 401.9 ps of
  their 600 ps, the mesh outputs 366.4 of 552 ps, the channel inputs 530.7 of
  600 ps and the mesh inputs 383.7 of 552 ps. Each channel and mesh output is
  driven by an SLVT BUFx3.
- The clock insertion. ``clk_core`` reaches the last sink 233.4 ps after the
  pin at SS and 157.6 ps at FF, with 58.0 ps between the earliest and latest
  sinks at SS, derates included (release 2.1: 262.7 ps and 59.0 ps). The
  macro clock pins arrive at 215.1 to 227.7 ps at SS, inside the registers'
  spread. The top's tree must balance the block's registers against its own
  by these figures.
- Hold. The block keeps +7.9 ps of hold at FF in the functional mode and
  +4.7 ps in shift mode, the latter from ``scan_in[8]`` to the first flop of
  its chain. A top that reads the block flat may read hold inside it a few
  picoseconds worse than the block alone, so the scan-in paths from the top's
  chain logic need that margin on the top's side.
- The power. The workload at TT draws 76.6 mW (release 2.1: 68.6 mW at
  900 MHz), 61.6 mW of it in the macros as the sign-off command counts them,
  with every macro charged 3.75 mW whatever its accesses; the access-weighted
  estimate of the macros is 20.7 mW. Static drop reads 0.91% on VSS and 0.86%
  on VDD. All are estimates.

Pins
----

Requests enter on the west edge, lane 0 in the north half and lane 1 in the
south half. Channel commands, read return and write data leave on the east
edge, the register ring on the north edge, and clocks, resets and scan on the
south edge. Each budget is the neighbour's share of the period, against the
mean clock arrival at the block's registers, so the top must balance the
block's clock pin to its own tree by the block's insertion delay. Positions are
from the pin's centre, measured from the die's south-west corner.

.. include:: pins.rst

The mesh stop must send requests to one line on one lane where their order
matters, since the two lanes are not ordered against each other.

Clocks
------

``clk_core`` is 800 MHz, a quarter of the 3,200 MHz DRAM clock, and clocks
every port but the ring. The block needs no phase relation between
``clk_core`` and the DRAM clock, since all its neighbours on the core side are
on ``clk_core``. ``clk_ring`` is the register ring's 100 MHz clock, with no
phase relation to ``clk_core``. Both clocks run at 100 MHz in scan shift.

Resets
------

Each reset pin is sampled by a two-stage synchronizer in its own domain, at
assertion and at release. Every valid and ready output therefore changes only
at a rising edge of its own clock, and the neighbours need no asynchronous
path from either pin.

=============== ================== ===============================================
reset           minimum length     a reset of this domain alone
=============== ================== ===============================================
``rst_core_n``  6 ``clk_core``     the core returns to two-way mode with PACE 16
                cycles             and RESUME 0, any migration ends, and both
                                   request readies stay low until software writes
                                   CONTROL; the ring keeps its registers
``rst_ring_n``  6 ``clk_ring``     the ring's registers return to their reset
                cycles             values and frames in transit are dropped; the
                                   core keeps its settings, its mode, a running
                                   migration and its request ready
=============== ================== ===============================================

The outputs of a domain fall at the second, or with a metastable first sample
the third, rising edge of its clock after the pin falls. A request taken at an
edge before that is an ordinary transfer that is lost with the pipeline. The
channel arbiter shares ``rst_core_n`` and must drop every read return in flight
when it is asserted.

After a core reset the controller's reset sequence must write CONTROL before the
mesh stop's requests are taken: ``three`` clear for memory in the two-way
layout, ``three`` set and ``start`` clear for memory in the modulo-3 layout.
Until that write the block holds both request readies low, so a request that
waits at the mesh stop across the reset is taken only under the map that
software states. A core reset during a migration loses the stripes in flight,
and no mode describes memory until the resumed migration leaves its fill, so
the mesh stop must hold its requests, other than the reload, until then, as
:doc:`interface` states under Resets.

Power
-----

The block's supply pins are its M7 straps: 0.544 um wide, one of each net every
10.8 um, running north to south. Below them the grid has M6 straps of 0.288 um
and M5 straps of 0.12 um, one of each net every 5.4 um, and M1 and M2 rails.
The macros' M4 supply pins are joined by the M5 straps that cross them.

The controller must feed the block from M8 straps that cross the M7 pins, one
of each net every 21.6 um or closer (VDD at y = 5.4 + 21.6k um and VSS at
y = 16.2 + 21.6k um from the die's south edge), with vias at every crossing of
a pin of the same net. The sign-off IR check is fed at exactly those crossings
and at no other point. With the pitch doubled to 43.2 um the layout's own
estimate rose to 3.1% on VSS, beyond the limit, so the 21.6 um pitch is a
requirement on the controller. The block's 3% of static drop is its own share:
the controller's drop down to the M8 straps comes on top and must be budgeted
at its level. The drop and power figures take each macro at 3 mW, since the
macro has no power model, and are estimates.

Register ring
-------------

The block is one node of the controller's register ring, between the previous
node's output and the next node's input. A frame is 40 bits sent least
significant field and bit first: ``hop[3:0]``, ``write``, ``register[2:0]``,
``data[31:0]``. The node takes a frame whose hop is 0, and passes every frame on
8 ``clk_ring`` cycles later. The registers are CONTROL (0), PACE (1), RESUME (2)
and STATUS (3), as :doc:`interface` gives them.

================================ ==========================================================
task                             sequence
================================ ==========================================================
power-up, two channels           both resets low together for at least 6 ``clk_ring``
                                 cycles with both clocks running, then CONTROL = 0
                                 (``three`` clear) before traffic
third channel added, migrate     PACE if other than 16, RESUME = 0, then CONTROL = 3
                                 (``three`` and ``start``); read STATUS until its mode is 3
                                 and its lowest incomplete stripe is 32768
third channel already in the     CONTROL = 1 (``three`` set, ``start`` clear)
new map, or after a core reset
once every stripe is complete
(STATUS mode 3, or mode 2 with
stripe 32768)
back to two channels             the mesh stop holds its requests until neither lane
                                 presents a command (``chan_l0_valid`` and
                                 ``chan_l1_valid`` low); CONTROL = 0 in three-way mode;
                                 release the requests once STATUS shows mode 0
resume after a core reset in a   the mesh stop holds every request but the reload's from
migration                        the reset; CONTROL = 0; k from STATUS (below), kept by
                                 software to the release; reload stripes k to
                                 min(32767, max(k, floor(3k/2) - 1) + 2) through the
                                 block; PACE again if the value software last wrote is
                                 not 16; RESUME = k x 131,072; CONTROL = 3; release the
                                 held requests once STATUS shows mode 2 or 3 in a read
                                 frame whose header reaches the block 24 ring cycles or
                                 more after the last CONTROL = 3 frame's last bit (a
                                 frame that starts 17 or more ring cycles after it); a
                                 reset inside this sequence is handled as in Resets
                                 during the recovery, below
copy rate                        PACE at any time, in bytes a cycle, at most 16 (12.8 GB/s at
                                 800 MHz)
================================ ==========================================================

A write reaches the core within 12 ring cycles after its frame ends. After a
core reset the core runs at PACE 16 and RESUME 0 while the ring reads back
the values last written, and after a ring reset the ring reads back PACE 16
and RESUME 0 while the core keeps the values last written. Software
therefore keeps the PACE it last wrote and writes it again from that record
where it is not 16, whatever the ring reads back. Software must start a
migration only from a valid resume point (every line below RESUME in the new
map and every line at or above it in the old map): started otherwise, for
memory already in the modulo-3 layout for example, the copier would copy
old-map lines over newer data.

After a core reset in a migration, software takes k from STATUS while it shows
migrate mode. CONTROL = 0 changes no mode after a core reset, so STATUS keeps
its value until the start. If STATUS shows fill mode, the reset came during the
fill of a migration, no stripe has been copied since its start, and k is the
stripe of RESUME as the ring reads it back (RESUME[31:17]). With mode 0 (no
migration running), mode 3 (the migration completed) or mode 2 with stripe 32768
(every stripe complete, the end not yet reached), the power-up row or the
modulo-3 row of the table applies instead, so k is only ever 0 to 32767. There
are two exceptions: a ring reset after the core reset and before k is read, and
both resets together during a migration (a warm reset of the controller, for
example). STATUS and RESUME then read 0 and k is lost. Stripes below k are
already in the modulo-3 layout, so the power-up row and CONTROL = 0 would route
them by the wrong map. Software must therefore keep the RESUME that started the
migration. Lines below it were never touched by the copier, so it is a valid
resume point again after the reload, as the last row of the next table gives.

The reload range follows from the copier's start rule and from the age of
STATUS, which can show the core up to 12 ring cycles before the reset
(:doc:`interface`, Resets). The reload data must come from a copy outside this
memory: two-way mode cannot reach the stripes of the range that had been
copied. The reload writes 131,072 lines a stripe at two a cycle at best,
65,536 ``clk_core`` cycles a stripe, so it takes at least 0.8 ms at 800 MHz
for k = 16 (10 stripes) and at least 0.9 s at 800 MHz (0.8 s at 900 MHz,
0.72 s at 1 GHz) for the largest range, 10,924 stripes (85 GiB) at k =
21,844. The resumed migration then copies the reloaded stripes again at the
PACE rate.

Resets during the recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~

Software takes k once, from the first STATUS read after the core reset (or
from RESUME as the ring reads it back, in fill mode), and keeps it until the
starting CONTROL = 3 frame has been sent. It cannot read k again after a ring
reset, which returns STATUS and RESUME to 0. STATUS then stays 0 until the
resumed migration starts, because the core does not report between a core
reset and its next mode change. After a second core reset before the start,
STATUS still shows the value read after the first, which can serve as a check
of the kept k. A core reset after the starting frame begins a new recovery,
with k read again.

============================================ =================================================
reset inside the recovery                    next step of software
============================================ =================================================
core reset before the CONTROL = 3 frame,     the sequence again from CONTROL = 0, with the
during the reload or after PACE or RESUME    kept k, the whole reload from stripe k's first
                                             line, PACE where not 16, RESUME and CONTROL = 3
core reset after the CONTROL = 3 frame       the sequence from its start, with k from STATUS
                                             or, in fill mode, from RESUME as read back
ring reset during the reload, before PACE    none, the sequence goes on
and RESUME are written
ring reset after the first PACE or RESUME    PACE where not 16 and RESUME again, then
write and before the CONTROL = 3 frame       CONTROL = 3
ring reset from the start of the CONTROL = 3 CONTROL = 3 again, with the 24 ring cycles of
frame until the release                      the release counted from that frame's last bit
ring reset before k is read, or both resets  k is lost: the controller holds the mesh stop's
together, in a migration                     requests, writes CONTROL = 0, reloads every line
                                             from the RESUME that started the migration up to
                                             the top of memory through the block in the old
                                             map, writes PACE if not 16, RESUME to that value
                                             and CONTROL = 3, and releases the requests as
                                             after any recovery
============================================ =================================================

A reload write that is inside the block at a core reset is lost with the
pipeline, and software cannot tell which writes those were, so the reload is
repeated from its first line rather than resumed. A RESUME that reads back
right after a core reset must still be written, because the core holds
RESUME 0 until it is, and a start from RESUME 0 copies old-map lines over the
new map below k. A ring reset drops the frames in transit and applies or
drops as a whole a write that is crossing to the core, so software cannot
tell whether a write just before the ring reset took effect. Writing it again
is safe. The core takes RESUME only at a start, and CONTROL with ``three``
set has no effect in fill, migrate and three-way mode. A ring reset in the
12 ring cycles after the CONTROL = 0 frame can drop that write too, and
software then writes CONTROL = 0 again, since request ready stays low
without it.

This sequence was run at 1.25 and 1.000 ns on releases 1.1 and 2.1, with the
reset in each of the stated start states and the starting write's arrival
swept across a core cycle (:doc:`verification`, Recovery after a core reset),
and with a second core reset during the reload and just after the RESUME
frame, and ring resets during the reload, around the RESUME frame and around
the starting CONTROL frame (run 43). The recovery's crossing cases also ran
with synchronizer samples resolved a cycle late (run 42). Not run: a late
sample at these resets, a case that needs the two stripes that the range adds
for the age of STATUS,
a write dropped while it crosses to the core at a ring reset, a ring reset
just after the CONTROL = 0 frame, and a ring reset before k is read.
