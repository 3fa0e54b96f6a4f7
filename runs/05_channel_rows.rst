Run 05: a narrower die and the channels without rows (failed)
=============================================================

Two changes were tried together. ``scan_en`` is held by case analysis in both
modes, so no step had repaired its slew, and the sign-off run on run 04 failed
38 SE pins of the hold queue's clock gates at 356 ps against 320 ps (SS). The
flow now leaves ``scan_en`` free in the functional mode so that repair sees it
(a8e4c5c), and the ECO stage runs slew repair on extracted wires.

The second change was to fit a hold queue of 16 entries, whose smaller core of
186.6 um made the table rows run into the buffer block, as the macro placement
reported. The buffer block was placed first and the table rows ended a channel
west of it, with 18 um channels. Placement then read -149 ps of setup, and legalization moved
cells 44 um at most (18.8 um before).

The layout picture and the rows showed the cause. 18 um channels less two 2 um
halos left 14 um rows, which the tap step dropped as below its 14 um minimum
after snapping, so both table channels and the east channel had no rows. The
global placer, counting area only, had filled them anyway. Run 06 keeps the
rows.

======================== ========= =========
figure                   run 04    run 05
======================== ========= =========
setup at placement       +82 ps    -149 ps
largest displacement     18.8 um   44 um
total displacement       9,768 um  21,273 um
======================== ========= =========
