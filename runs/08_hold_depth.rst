Run 08: hold queue depth against the planned size
=================================================

Trial syntheses and layouts of the RTL of 5d4ddc4 to b7c3fdd with the hold
queue depth set from 16 to 32 entries, flow of 22:40 to 22:50, 4 threads each.
Placed cells are the layout's cells less taps, fill, decaps and the macros, as
the sign-off command counts them.

========== ============ ================= =============== ===================
depth      synthesized  placed, global    placed, routed  setup at placement
========== ============ ================= =============== ===================
16         35,965       floorplan failed  --              --
20         38,784       42,260            47,092          +140 ps
21         --           --                47,938          --
22         --           --                48,874          --
24         41,466       45,230            50,018          +120 ps
32         46,520       about 50,400      about 57,900    +43 to +82 ps
========== ============ ================= =============== ===================

Each entry costs about 730 placed cells across the two lanes. 21 entries came
nearest the planned 48,000 and was set in 5219aa7. The floorplan failure at 16
entries was fixed later (run 06), but 16 entries lie further from the plan.
