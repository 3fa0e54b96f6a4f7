Run 02: first netlist of the design
===================================

Synthesis of the RTL at 37d2b4e (hold queue of 32 entries), flow of
a7c23a6. The die came out at 205.20 x 157.68 um (1.301 to 1), with the
synthesized cells and macros at 0.513 of the core. 12,580 flops were swapped
for scan flops and stitched into 16 chains (15 of 822 to 842 flops on
``clk_core``, 218 on ``clk_ring``). The route ended with 0 violations, and the
ECO stage read +84.9 ps of setup and +4.4 ps of hold on extracted wires.

The sign-off command, run with ``--only slack,electrical,clocks`` on this
layout, failed three items:

::

   hold_slack_shift_SS  -62.6 ps  scan_in[9] -> u_lane1.u_hold.g_entry[11].header[70]/SI  (15 endpoints)
   electrical port_buffers  388 ports meet logic with no buffer
   clocks slew/func/TT  68.6 ps against 60 ps on 25 register clock pins

The functional constraints cut hold on the scan inputs, so the flow never saw
the shift paths. Runs 03 and 04 fixed all three.
