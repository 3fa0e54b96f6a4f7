Run 36: the recovery after a core reset in a migration
======================================================

The integration notes give controller software a sequence to resume a
migration after a core reset, and design review rows SR-2, SR-6, RR-2 and
RR-4 rested on the specification alone. ``eco/recovery/tb_recovery.patch``
adds twelve cases to the top-level bench, written from the specification and the
integration notes (:doc:`../doc/verification`, Recovery after a core reset).
``make recovery-bench`` ran them on copies of release 1.1's and release 2.1's
sources at 1.25 ns and at 1.000 ns, in Verilator, eight at a time
(``RECOVERY_JOBS=8``), in 7 min 40 s with both builds for the first ten
cases; run 38 ran all twelve again in the clean rebuild.

Results
-------

All 48 runs passed. The figures are the same on both copies at one period;
the STATUS read at the bound came 24 ring cycles after the starting frame in
every recovery and showed fill mode, and the first copier read came 1,808
(1.25 ns) or 1,810 (1.000 ns) core cycles after that frame at every crossing
point.

================= ======== ============ ================== ================ ===========
case              k        highest read reload (lines)     read back        mode
================= ======== ============ ================== ================ ===========
``streams``       16       23           16-25 (1,310,720)  1,312,822        migrate
``last_write``    32766    32767        32766-32767        320,061          three-way
                                        (262,144)
``last_done``     32766    32767        32766-32767        262,417          three-way
                                        (262,144)
``queue_full``    32767    32767        32767 (131,072)    160,336          three-way
``crossing_a``    32767    32767        five times 32767   132,588          migrate
``crossing_b``    32767    32767        five times 32767   132,579          migrate
``fill_reset``    32767,   32767        three times 32767  160,186          three-way
                  three                 (393,216)
                  times
================= ======== ============ ================== ================ ===========

The read-back counts are at 1.25 ns; at 1.000 ns they differ by a few hundred
lines of traffic. The copy after each restart ran at 11.97 bytes a cycle
against PACE 12. Each expecting case reported its failure (from the 2.1 copy at
1.000 ns):

::

   early_release   DETECTED cycle 7160: misroute: lane 0 read of line 0444b5ce (stripe 546 offset 0000b5ce) from west cycle 7154 went to channel 0 address 02225ae7, the old map, while the line is in the new map
   stale_pace      the copier reads at 15.97 bytes a cycle, the rate of PACE 16, while PACE reads back 12, and 204 reads overran its bucket
   bad_resume      DETECTED cycle 80426: lost: lane 0 read of line fffe09ba ... went to channel 2 address 5554ade8, the new map, and found 1e000000fffe09ba, last written c500000000001042
   fill_status     38 lost lines at 1.25 ns and 44 at 1.000 ns, the first line 00c161ed (stripe 96), read through the old map with its initial value
   narrow_reload   DETECTED cycle 75438: lost: the copier moved line 000a0000 (stripe 5 offset 00000000) to the new map with 1e000000000a0000, last written c5000000000009f2

Findings
--------

``last_done`` showed STATUS at stripe 32766 after the reset, while 32767 was
the lowest incomplete stripe: the core's last report before the reset was
older than the completion. That is within the specification's 12-ring-cycle
age of STATUS, but its Resets section said that STATUS shows the lowest
incomplete stripe at the reset. The section now states the age, and the
reload range takes the two stripes that can start within it. The integration
notes asked for a reload of every stripe at and above k, which runs to the end
of memory; they now give the range from the start rule and its cost, and count
the 24 ring cycles to the read's header, as the specification does. A STATUS
read just after the start (header 9 ring cycles after the frame) showed fill
mode with stripe 0, so the notes take k before the start.

A reader with no part in the cases then found that a second reset in the fill
of the resumed migration leaves no k in STATUS. ``fill_reset`` and
``fill_status`` were added: a reset 4 ring cycles after the starting frame
left STATUS at fill mode with stripe 0 (``00000001``), from 8 ring cycles on
at fill mode with the resume stripe (``007fff01``), and at 0 the old migrate
value (``007fff02``). A recovery from k = 0 lost lines. The specification and
the notes now take k from RESUME as the ring reads it back when STATUS shows
fill mode, and ``fill_reset`` recovers three times with that rule and reads
every written line back.

No positive case failed on the released RTL, so no listed miss arose.

Not checked
-----------

The crossing sweep moves the write's arrival across a core cycle, but with no
delays in the RTL each point has one outcome and a metastable late sample is
not simulated. The two extra stripes of the reload range were never needed on
this RTL. A reset during the reload or with a ring reset, and a completed
migration below stripe 32766, were not run; reset points 1, 3, 5 and 7 ring
cycles after the starting frame were not tried. The cases ran in
Verilator only, not in the four-state simulator.
