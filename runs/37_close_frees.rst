Run 37: stream frees at the copier's own signal
===============================================

The top-level bench judges a stream free at the ports, by the next stripe's
first read, where a free up to about 25 cycles late would pass, and it cannot
bring four stripes to complete close together. Design review ER-5 (command
ready low before the completing transfer) rested on the specification alone.
``eco/frees/unit_frees.patch`` adds three cases to the copier's unit bench,
which drives the copier's inputs directly and dates each free by the copier's
own signal, a stream's live bit. ``make frees-unit`` applies it to copies of
release 1.1's and release 2.1's sources (``build/cases``) and runs the whole
unit set on both, in the simulator and in Verilator.

The bench
---------

The copier's channel ports are the block's ports with no register between
them, read from the top level's instance wiring, so T is counted at the
copier's ports. A free is dated to the last cycle in which the live bit is
high and a start to the last in which it is low, the cycles in which the
copier decides them. So dated, the specification's example holds exactly:
stripe 4 starts 9 cycles after stripe 3 completes and sends its first read
at 14. The lanes' row-write acknowledges follow the specification's rule: a
lane takes its row only in a cycle in which it advances with L0 empty, a
busy lane within 0 to 2 cycles (drawn at random), and never in a cycle of
low command ready. Release 2.1's copier needs the clock-gate module and the
kit's sequential cell models in the unit bench's file list, which the patch
adds; before that every copier run on release 2.1's copy failed to build.

========== =====================================================================
case       contents
========== =====================================================================
``bound``  seven migrations, one completion each, both readies high from
           T - 64; four of them with readies low after T. Each free within
           [T + 15, T + 26] plus the low cycles of each lane from T
``er5``    stripes 4 and 5 copied side by side; both lanes stall from stripe
           4's last read, so its row write waits with the start of stripe 6
           queued behind it, and stripe 5 completes at T with the readies
           rising 8 cycles before T (seed 1) or at T (seed 2)
``close``  a first migration spends the bucket at PACE 0; a second starts
           stripes 8 to 11 with no read sent, then PACE 16, so the four hold
           the same lines and complete within a few cycles; seed 2 also holds
           the last lines of stripes 8 to 10 at the arbiter until stripe 11's
           last read. Every free at T + 15 or later, every stream freed, the
           spread of the four completions at most 16 cycles
========== =====================================================================

Results
-------

Both copies gave the same figures. Delays are free minus T in cycles, with
each lane's low-ready cycles from T in parentheses.

=========================== ======================================================
case                        figures
=========================== ======================================================
``bound``, seed 1           15, 17, 17 (0, 0); 26 (0, 14); 17 (6, 0); 17 (8, 5);
                            17 (2, 1)
``bound``, seed 2           15, 17, 17; 31 (18, 18); 17 (9, 0); 22 (11, 8);
                            15 (0, 1)
``bound``, Verilator        15, 16, 17; 31 (0, 22); 34 (17, 17); 18 (4, 4); 16 (4, 4)
``er5``, seed 1             stripe 5: T + 20; stripe 4: its T + 34 (24, 24)
``er5``, seed 2             stripe 5: T + 20; stripe 4: its T + 43 (33, 33)
``close``, seed 1           completions over 11 cycles; frees at T + 16, 21, 22, 24
``close``, seed 2           completions over 9 cycles; frees at T + 16, 21, 23, 25
``close``, Verilator        completions over 11 cycles; frees at T + 16, 21, 22, 24
=========================== ======================================================

Every free lies within the specification's bound wherever its conditions
hold. The ER-5 case freed stripe 5 at T + 20: the review's T + 28 was a
reasoned figure and was not reached, and the specification states no upper
bound for that case. The four close completions are outside the bound's
condition (no other completion from T - 64 to T + 26); their frees follow
one another about 5 cycles apart and the fourth came at T + 24 and T + 25,
1 to 2 cycles inside the bound that would hold for a single completion. The
specification was left as it is, since it states no bound for these cases
and the runs found no fault in what it states.

Each new check was seen to fail on a deliberately wrong copy: the upper and
lower bounds tightened to T + 16 (``freed ... 17 cycles after its
completion``, ``... 15 cycles``); the free dated one cycle early (``stripe 4
not started 9 cycles and read 14 cycles after stripe 3 completed``); a
pending bit held high (``never freed``); the free dated one cycle later than
a restart (``stripe 48 started in stream 0 at cycle 6013, freed at cycle
6012``); the low cycles not counted (``freed at cycle 12163, 31 cycles after
its completion with 0 and 0 low cycles``); and the close case without the
first migration (2 reads at PACE 0, spread 23) or at PACE 16 throughout
(spread 136). The restart check first compared the raw start cycle, one cycle
too loose, and was corrected before this run.

Left out: the ER-5 case never meets the bound's conditions, so it checks only
the lower bound and that the free comes; a restart at the shortest gap with
the lane acknowledges on is exercised only by the existing ``streams`` case;
a core reset in the cycle of the free is not simulated; Verilator runs one
seed of ``er5`` and ``close``. The unit set takes 74 s on release 1.1's copy
and 113 s on release 2.1's, most of it building the Verilator models.
