Run 04: the macros' clock pins on buffers of their own
======================================================

Flow of b7c3fdd. The worst register clock pins of runs 02 and 03 all hung on
leaves that also drove a macro clock pin, which loads 25 fF. One leaf had 17
flops and 61 fF, with 77.8 ps of slew at SS. Each macro now has a BUFx12 fed
from the input net of its nearest register leaf, so it is clocked at the
leaves' level without loading them, and leaf clusters stay within 20 um.

======================== ========= =========
figure                   run 03    run 04
======================== ========= =========
worst clock slew (SS)    77.8 ps   31.5 ps
setup (SS)               +89.2 ps  +71.6 ps
hold (FF)                +6.4 ps   +6.4 ps
hold buffers (tree)      --        3,352
hold buffers (route)     --        1,295
======================== ========= =========
