Run 01: flow bring-up
=====================

Flow scripts of a7c23a6, run to the ECO stage on a scratch netlist with the
block's ports, macros and about 45,000 cells, written only to try the scripts
and never committed. Two settings came out of it.

The tree stage added 7,038 hold buffers with a hold margin of 12 ps, most of
them in front of scan inputs: a chain link at the fast corner has 0 to 15 ps of
slack (clock-to-QN about 45 ps against the tree's non-common derate, 8 ps of
uncertainty and the margin). With 4 ps the count fell to 5,683, so the margin
was set to 4 ps.

Macros placed back to back and snapped to the site grid left a 20 nm sliver
between their M4 obstructions. The router ended with 10 M4 spacing markers at
those seams. Macros in a row now abut exactly, and the stacked buffer macros
keep a 0.96 um gap.

============== ========== ==========
figure         before     after
============== ========== ==========
hold buffers   7,038      5,683
router markers 10         0
============== ========== ==========
