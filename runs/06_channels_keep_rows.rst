Run 06: channels that keep their rows
=====================================

Flow of 5d993fc. Channels of 16.5 um with 1 um halos keep rows of 14.5 um, and
every stretch of core with no row gets a placement blockage, so the global
placer sees the real room. ``scripts/check_floorplan.py`` now also asks for
rows in every channel, and on the run 05 layout it fails:

::

   FAIL channel rows: ... none in ['table 0 channel 0-1', 'table 0 channel 2-3',
   'table 1 channel 0-1', 'table 1 channel 2-3', 'buffer east channel']

========================= ========= =========
figure                    run 05    run 06
========================= ========= =========
setup at placement        -149 ps   +115.9 ps
largest displacement      44 um     17.2 um
setup, routed, extracted  --        +59.6 ps
hold, routed, extracted   --        +9.4 ps
router violations         --        0
========================= ========= =========

The sign-off command on this layout (``--only placement,macros,grid,routing,ir,
drc,lvs,slack,electrical,clocks``) passed every item of those checks: setup
+73 ps and hold +8.8 ps in both modes at SS, TT and FF, 0 router violations,
DRC with only the rule classes that stock blocks break (68 of 336 windows
read), LVS traced to every cell pin. Its IR run was still fed over the whole M7
pins, which run 07 corrected.
