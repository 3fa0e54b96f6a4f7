Run 03: both modes timed in the flow, a buffer at every port
============================================================

Flow of 0178589. Every layout stage now reads the functional and the shift
constraints as two modes, the shift mode at both corners, so timing repair
pads the scan-in to SI paths. Every port gets a buffer, ``scan_en`` too, and
its tree gets slew repair.

================= ========= =========
figure            run 02    run 03
================= ========= =========
setup (SS)        +84.9 ps  +89.2 ps
hold (FF)         +4.4 ps   +6.4 ps
shift hold (SS)   -62.6 ps  +6.4 ps
unbuffered ports  388       0
================= ========= =========
