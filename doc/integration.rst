Integration notes
=================

The block is handed to controller integration as a hard macro with these views,
all built by ``make final`` from the committed sources.

============ ======================================= =====================================
view         file                                    notes
============ ======================================= =====================================
layout       ``build/cre/layout/final/cre.gds``      cells and macros merged
abstract     ``build/cre/layout/final/cre.lef``      pins on M4 to M7, supply pins on M7
timing       ``build/cre/layout/final/cre_slow.lib`` SS 0.63 V 100 C, one corner a session
             ``build/cre/layout/final/cre_fast.lib`` FF, for hold at the top
netlist      ``build/cre/layout/final/cre.v``        after the last ECO
parasitics   ``build/cre/layout/final/cre.spef``     extracted from the final layout
constraints  ``build/cre/layout/final/cre.sdc``      functional mode as used by the flow
rebank table :doc:`plan`, section Memories
============ ======================================= =====================================

Clocks and resets
-----------------

``clk_core`` must be a quarter of the 3,200 MHz DRAM clock and ``clk_ring`` the
register ring's 100 MHz clock, with no phase relation to it. ``rst_core_n`` is
shared with the channel arbiter, which must drop every read return in flight
when it is asserted. Each reset must stay low for at least 4 cycles of its own
clock, as :doc:`interface` states.

Ports
-----

Requests enter on the west edge, lane 0 in the north half and lane 1 in the
south half. Channel commands, read return and write data leave on the east
edge, the register ring on the north edge, and clocks, resets and scan on the
south edge. Port budgets are stated against the mean clock arrival at the
block's registers: 560 ps on the mesh ports, 500 ps on the channel ports and
4 ns on the ring. The mesh stop must send requests to one line on one lane
where their order matters, since the two lanes are not ordered against each
other.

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
and at no other point. The layout's own estimate at that pitch, with each
macro at 3 mW and the rest of the block at an activity of 0.2, was below 0.8%
on each rail. With the pitch doubled to 43.2 um the estimate rose to 3.1% on
VSS, beyond the 3% limit, so the 21.6 um pitch is a requirement on the
controller. The block's 3% is its own share: the controller's drop down to the
M8 straps comes on top and must be budgeted at its level.

Resets and the map
------------------

The block's valid and ready outputs fall with their reset pin, with no clock.
The mesh stop must be reset with ``rst_core_n`` or synchronize
``mesh_req*_ready`` while that reset asserts, and the next ring node must do
the same for ``ring_out_valid`` and ``rst_ring_n``. After a core reset the
block routes every request by the two-way map until CONTROL is written, so the
controller's reset sequence must write CONTROL (``three`` set, ``start`` clear)
before the mesh stop sends requests to memory in the modulo-3 layout.
