Integration notes
=================

The block is handed to controller integration as a hard macro with these views,
all built by ``make views`` from the committed sources.

=============== ====================================== =====================================
view            file                                   notes
=============== ====================================== =====================================
layout          ``build/cre/layout/final/cre.gds``     cells and macros merged
abstract        ``build/cre/layout/final/cre.lef``     pins on M4 to M7, supply pins on M7
timing          ``build/cre/layout/final/cre_slow.lib`` SS 0.63 V 100 C, one corner a session
                ``build/cre/layout/final/cre_fast.lib`` FF, for hold at the top
netlist         ``build/cre/layout/final/cre.v``       after the last ECO
parasitics      ``build/cre/layout/final/cre_*.spef``  one file a corner
constraints     ``build/cre/layout/final/cre.sdc``     functional mode as used by the flow
rebank table    :doc:`plan`, section Memories
=============== ====================================== =====================================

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
