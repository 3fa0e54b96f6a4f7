Design review
=============

The plan was reviewed once before design work, by readers who had no part in it
and were given only the requirements and the plan. Each finding below was
worked as a concrete case, and the plan carries its fix. The test column names
the testbench run (``+test=NAME``), model or layout run that covers it.

===== ========= =========================================== ===================================== ==========================================
id    severity  failing case                                fix                                   test or run
===== ========= =========================================== ===================================== ==========================================
DR-1  fatal     Write A and read B to one line inside a     The L2 same-line match covers the     ``directed`` (write then read and write
                window, one cycle apart. A parks in L2, B   queue and the requests parking in L3  then write to one line, with the copy
                is matched against the queue only, takes    and L4.                               passing between them); pipeline model
                the old map and misses A's data.                                                  (:doc:`model_check`)
DR-2  fatal     At line 0 the write of line 3 lands on      The write of L = 3q + r waits until   ``start_zero`` (start at line 0, lane
                line 2's old copy while line 2's beats      C has passed M = 2q + r when M lies   reads of lines 0 to 64, write-data ready
                wait, so a later old-map read of line 2     below L in its own stripe. The        toggling); message and pipeline models
                returns line 3's data.                      ordering check covers L0 to L5.
DR-3  fatal     A stream freed while its parked entries     Entries latch a passed bit, and a     ``stripe_end`` (parked writes to the last
                wait compares them against its next         stream is freed only once every       lines, command ready low across the
                stripe's pointers and strands them for      entry of its stripe has passed.       completion, release bound checked)
                millions of cycles.
DR-4  serious   Lane writes to the line at I every 4 or 5   I moves past L when the read is       ``copy_rate`` (writes to the line at I
                cycles keep the copier's read from ever     chosen, so later writes park, and     every 4 or 5 cycles, copy rate held)
                issuing.                                    the read waits only for old-map
                                                            writes already in a lane.
DR-5  fatal     A read-modify-write table update or a       Table writes are computed rows and    every run checks the 6-cycle latency of
                release ahead of a new request pushes the   releases take bubbles made at the     every request that is not parked
                request past 6 cycles.                      lane's input.
DR-6  serious   The kit's macro model ORs writes, so every  The project's own model of the macro  macro model test in the copier unit
                lookup returns unknown after the table      (overwrite, old word on a write,      benches, seen failing on the kit model;
                fill.                                       unknown after an idle cycle).         every bench run goes through the fill
DR-7  serious   A stripe takes 524,288 cycles, so no short  A resume point in the ring            ``stripe_end``, ``eight_streams``,
                run reaches a stripe end, eight streams or  registers, written as new map by the  ``migration_end``
                the end of the migration.                   table fill below it.
DR-8  serious   A ready registered high completes a         Every valid and ready output is gated ``resets``, ``ring_resets``; the four-
                transfer as the reset asserts. A register   by its synchronized reset, and clock  state reset simulation of the placed
                behind a closed clock gate keeps its value  gates are held open in reset. A       netlist (``make reset-check``)
                through reset.                              transfer at an edge before the
                                                            synchronized reset is an ordinary
                                                            one, lost with the pipeline (SR-4).
DR-9  serious   With stock straps and supply pins on M6,    M7 straps as the top layer and the    ``ir`` check of the sign-off run, fed at
                the controller feeds the block only at its  block's supply pins, fed at the       the controller's strap crossings
                edges and the macros drop 39 to 81 mV.      controller's strap pitch.             (:doc:`integration`)
DR-10 serious   Four 42 um buffer macros in one column are  A 2 by 2 buffer block centred on the  every layout run and
                168 um tall in a 155 um die.                east edge.                            ``scripts/check_floorplan.py``
DR-11 minor     At full pace a cycle with write-data ready  A two-beat FIFO after the buffer.     ``copy_rate`` (write-data ready low one
                low and no returning beat is lost.                                                cycle in 10, in 20, and every other
                                                                                                  cycle at both alignments)
DR-12 minor     A read parked behind a same-line write      None to the design: it is contention  every run's latency check names the
                waits about 100 cycles.                     on that line. The specification says  parked requests it leaves out
                                                            so.
===== ========= =========================================== ===================================== ==========================================

The model check of the ordering protocol (:doc:`model_check`) later found two
faults in the plan's wording and one by reasoning. Each is now in the
specification and has a testbench case.

===== ========= =========================================== ===================================== ==========================================
id    severity  failing case                                fix                                   test or run
===== ========= =========================================== ===================================== ==========================================
MC-1  fatal     For lines 0 and 1, M is the line itself, so No wait where M is the line itself.   message model; ``start_zero``
                the DR-2 wait stops a new migration at
                line 0.
MC-2  fatal     A request hits a stream in L0 as the        A freed stream stays free for a       pipeline model; ``stripe_end``
                stream is freed and restarted, and L1       cycle, and a held L1 redoes its
                compares it with the new stripe's pointers. match.
MC-3  fatal     A request held in L1 reads the old table    Release 1.0: the copier frees a       ``stripe_end`` (lane 0 held with a
                row across the completion's row write and   stream only when no undecided lane    copied line in L1 across the completion)
                is still in L1 when the stream is freed.    request lies in its stripe. Release
                                                            1.1 relies on the row write taking
                                                            an advancing cycle instead (ER-1).
MC-4  minor     A read held on the old map in one lane is   The specification limits the read     message model
                performed after the other lane's new-map    guarantee to requests on one lane.
                write to its line.
===== ========= =========================================== ===================================== ==========================================

A second reading of the plan, by reading alone, gave five
more cases, and testing the fix of SR-3 gave a sixth. Each was turned into a test or a
statement of the specification here.

===== ========= =========================================== ===================================== ==========================================
id    severity  failing case                                fix                                   test or run
===== ========= =========================================== ===================================== ==========================================
SR-1  serious   A read R parks behind a queued write W to   Already handled: a request whose own  ``eight_streams`` (R sent to the line
                the same line after W's stripe completed    route is the new map is queued with   youngest parked write after the stripe
                and its stream was freed. R has no stream,  its passed bit set, and a stream is   completed with the queue held)
                so its passed bit could never latch.        freed only when no request parking
                                                            on it is unpassed.
SR-2  serious   After a core reset in a migration no        The specification states when a       ``bad_resume`` and ``narrow_reload``
                single resume point describes eight partly  resume point is valid, and that the   report lost lines (run 36); the
                copied stripes, and resuming loses writes.  stripes in flight are lost to the     recovery cases read every written line
                                                            engine after a core reset, and since  back after the reload and resume
                                                            run 36 which stripes to reload.
SR-3  serious   After a core reset the lanes accept         Fixed after the freeze: both request  ``resets`` (core reset alone in two-way
                requests in two-way mode although memory    readies stay low after a core reset   memory, in migrate mode and after a
                may be in the modulo-3 layout. A read of    until the first CONTROL write reaches completed migration, and both resets, with
                line 4 waiting at the mesh stop reaches     the core. The ring resends nothing,   reads of line 4 offered from the release);
                channel 0 address 2, which holds line 6.    so no stale start can restart a       failed on the RTL before the fix
                                                            migration. After a reset during a
                                                            migration the mesh stop must hold its
                                                            requests until migrate mode.
SR-4  minor     Valid and ready fall asynchronously with    Fixed after the freeze: each reset    output-change monitor in every run;
                the reset pin, which a running neighbour    pin is also sampled at assertion, and ``resets`` (each pin falling at five
                can see as a runt or a transfer that only   the domain is reset and its ports     offsets in a cycle, 500 ps before an edge
                one side takes.                             gated from the synchronizer's output  among them); failed on the RTL before the
                                                            alone. Minimum reset length 6 cycles  fix
                                                            of each clock.
SR-5  fatal     Lines 0 and 1 are their own M, so their     Fixed: neither wait applies to lines  ``start_zero`` (start at line 0 with
                writes wait for themselves, or for steady   0 and 1 (5f1fa67).                    line 0, then line 1, read every cycle)
                reads of the line, and the copy stalls.
SR-6  serious   Found while testing SR-3: after a core      Specification: the recovery sequence  the recovery cases of run 36 hold
                reset during a migration, two-way and fill  is stated, and the controller must    requests below, inside and above the
                modes route lines below the resume point by hold every request but the reload's   stripes in flight and release them in
                the old map, though they are in the new     from the core reset until STATUS      migrate mode with no misroute;
                map, so a request waiting at the mesh stop  shows migrate mode. No RTL change.    ``early_release`` reports the misroute
                for such a line is misrouted once CONTROL
                opens the lanes.
===== ========= =========================================== ===================================== ==========================================

The changes after the RTL freeze (SR-3 and SR-4) were read again by a reader
who had no part in them, from the requirements, the plan and the specification
alone. Its cases follow.

===== ========= =========================================== ===================================== ==========================================
id    severity  failing case                                fix                                   test or run
===== ========= =========================================== ===================================== ==========================================
RR-1  none      A CONTROL write applied just before a core  No fault: after a reset the core      ``resets`` and ``ring_resets`` (a reset in
                reset whose acknowledge the ring misses is  acknowledges without applying any     each cycle of a write's crossing)
                applied again after the reset, with RESUME  request that is already high, and
                0.                                          takes a new one only after seeing the
                                                            request low.
RR-2  fatal     After a core reset in migrate mode, STATUS  Specification: the wait is for        ``early_release`` (run 36): released on
                keeps showing migrate mode until the core's migrate (or three-way) mode in a      the stale STATUS, the held reads are
                first mode change, so a controller waiting  STATUS read whose header reaches the  misrouted; the recovery cases read
                for migrate mode releases traffic during    block at least 24 ring cycles after   STATUS exactly at the bound, with the
                the recovery.                               the starting CONTROL frame ended.     write's arrival swept across a cycle
                                                            STATUS keeps the stripe that the
                                                            recovery needs.
RR-3  serious   At power-up with each pin held only for its Specification: at power-up both pins  ``resets``, ``ring_resets`` and every
                own minimum, the core leaves reset while    are low together for at least 6       run's power-up hold both pins for 6 ring
                the ring's registers are still unknown, and ``clk_ring`` cycles with both clocks  cycles
                unknown settings can cross as the first     running.
                CONTROL write.
RR-4  minor     After a core reset the ring reads back PACE Specification and the integration     ``stale_pace`` (run 36) reports PACE
                and RESUME values that the core no longer   notes' sequences: PACE is written     16's rate against PACE 12 read back;
                uses.                                       again after a core reset.             the recovery cases copy at PACE 12
===== ========= =========================================== ===================================== ==========================================

Release 1.1 changes the stream free (interface, Copier): lane requests no
longer hold it. Before its RTL patch was written, the proposed rule was read by
a reader who had no part in it, from the requirements, the plan, the
specification and the rule alone, with the RTL of release 1.0 and a prototype
of the change in simulation. The reader ran the twelve testbench runs and 90
variants of a run of its own with traffic into the freed stripe and the next
one. The reset cases and ER-5 were reasoned only. Its cases follow.

===== ========= =========================================== ===================================== ==========================================
id    severity  failing case                                fix                                   test or run
===== ========= =========================================== ===================================== ==========================================
ER-1  none      A request held in L1 across the row write,  No fault: a lane writes its row only  ``eight_streams`` (command ready low from
                with one lane's copy written and the        in a cycle in which it advances with  the completion), ``stripe_end``
                other's not.                                L0 empty, so the request in L1 leaves
                                                            it in that cycle, while the stream is
                                                            live. A stalled lane takes no write,
                                                            so nothing is freed meanwhile.
ER-2  none      The freed stream restarts on a new stripe   No fault: the stream is not live for  ``eight_streams`` (stripe 24 starts in
                while requests to the old stripe, parked    the two cycles after its free, so no  the freed stream while stripe 16 is read
                entries and requests parking in L2 and L3   window hit outlives it, and every     every cycle)
                are still in the lanes.                     entry of a finished stream has passed
                                                            by T + 6.
ER-3  none      A core reset between the row write and the  No fault: one synchronized reset      ``resets``; not simulated in the cycle of
                free, or in the cycle of the free.          clears the copier, both lanes, their  the free itself
                                                            queues and the pending bits at one
                                                            edge, and wins over the free.
ER-4  none      Both command readies low from the           No fault: neither lane writes its     ``eight_streams`` (low-ready cases)
                completing transfer on, then high again in  row until it advances, and the free
                either order.                               follows the later write. The bound
                                                            for a low command ready is stated.
ER-5  minor     Readies low before T, while the row write   Specification: the bound needs both   ``er5`` in the copier's unit bench (run
                of a stripe completed earlier is still      readies high from T - 64 on.          37): the free came at T + 20, within
                waiting and a start is queued behind it,                                          T + 26; T + 28 was not reached
                delay the free to T + 28.
ER-6  serious   The specification, the testbench and the    Fixed: the specification states the   ``eight_streams`` on the patched RTL;
                pipeline model still state the 1.0 rule,    1.1 rule and marks the 1.0 one, and   ``make eco-model``
                and the testbench asserts that the stream   the bench and model patches in eco/
                stays held under steady traffic.            follow it.
ER-7  minor     The prototype kept the lane-request check   Fixed: eco/rtl_stream_free.patch      the ECO's equivalence run
                as dead logic.                              deletes it.
ER-8  minor     The pipeline model, with two hold entries,  Stated in :doc:`model_check`; the     ``eight_streams`` (low-ready cases)
                never holds L1, so it cannot show the case  bench covers a held L1.
                that the 1.1 rule rests on.
===== ========= =========================================== ===================================== ==========================================


The 900 MHz grade was read once, by a reader with no part in its plan, against
the requirements and the 800 MHz figures. Its cases follow.

===== ========= =========================================== ===================================== ==========================================
id    severity  failing case                                fix                                   test or run
===== ========= =========================================== ===================================== ==========================================
GR-1  serious   The sign-off command runs the bench at      ``eco/900/tb_copy_rate.patch`` states ``copy_rate``, ``workload`` and
                1.111 ns, so PACE 16 reads 14.40 GB/s. The  every copy-rate bound and the         ``eight_streams`` of the patched bench at
                workload's and the stream-free case's 12.8  ``copy_rate`` vectors in bytes a      1.25 ns (every figure and verdict equal
                GB/s bounds fail, and the ``copy_rate``     cycle (16 at PACE 16), so the bench   to release 1.1's) and at 1.111 ns (copy
                minimums pass with 12.5% to spare and no    gives the 1.1 checks at 1.25 ns. The  14.401 GB/s); a pace one step slower is
                longer catch a pacing loss.                 grade's goal is ``bench_copy_gbps``   caught by both runs (:doc:`verification`)
                                                            at most 14.41.
GR-2  serious   ``signoff run --only lock`` fails for every The locked limits of the grade are    CI's lock check from 09a1e9f on
                configuration until the grade's locked      copied into ``signoff/`` in the
                limits are in the project.                  grade's first commit (09a1e9f).
GR-3  serious   Run 11's placed WNS lies outside the        The grade's trial reports the worst   ``make grade-trial-paths`` (run 22): ten
                ``clk_core`` listing, so the worst path of  paths of every group before the       endpoints of every group; the worst
                the grade would be unnamed.                 levers are ranked.                    placed path is in ``clk_core``, at
                                                                                                  +31.7 ps, the other groups +471.8 ps
                                                                                                  (scan outputs) and +5,209 ps (ring)
GR-4  serious   A 56% utilization cap lets a 54% netlist    The grade holds 52% within one point  ``make grade-check-floorplan`` in CI:
                pass the plan while it misses the           in release 1.1's outline.             synthesized utilization 51.6% (run 19)
                specification.
===== ========= =========================================== ===================================== ==========================================


Release 2.1 (:doc:`plan`, Release 2.1) was reviewed once, before its layout,
by a reader with no part in the change. The plan was checked against the RTL
of the table, the buffer and the clock gates, the macro's Liberty view and
simulation model, the clock-tree script, and the sign-off command's bench and
power rules. The bank choice, the row write's enable of all four banks, the
buffer's enable at full pace and the expected figure of about 71.4 mW against
the 76 mW goal held. Its cases follow.

===== ========= =========================================== ===================================== ==========================================
id    severity  failing case                                fix                                   test or run
===== ========= =========================================== ===================================== ==========================================
PR-1  serious   The shared clock-tree script takes each     Release 2.1 has a clock-tree step of  the layout check with ``--gated-macros``,
                macro's clock pin off its net, now the      its own (``flow/cts_gated.tcl``) that which fails a macro clock pin not driven
                gate's output, and finds no register leaf   keeps each gate between the tree and  through its own gate, seen failing on
                on it, so it stops with                     its macro. The shared script is       release 2.0's layout; the power run's
                ``no register leaf ... found``. Pointed at  unchanged, so releases 1.0, 1.1 and   instance report, with each gated net
                the net above the gate instead, it clocks   2.0 rebuild byte for byte.            toggling less than the clock
                each macro from a buffer on the ungated
                leaf net. The gates then drive nothing, all
                twelve macros are clocked in every cycle,
                power stays at 85.9 mW, and only the late
                sign-off shows it.
PR-2  serious   An ICGx1 cannot drive the macro's 25 fF     ``cre_clock_gate`` takes a drive      sign-off slew and hold on the routed
                clock pin. At SS it gives about 186 ps of   strength, and the hold queue keeps    layout; the own clock-tree check (skew
                delay and 370 ps of slew, over the kit's    its ICGx1. Each macro gate is an      under 111 ps, insertion under 278 ps at
                320 ps and the macro's 227 ps. Behind       ``ICGx8DC_ASAP7_75t_R``, takes its    SS) with the macro pins counted; the
                release 2.0's BUFx12 the pin would arrive   clock where release 2.0's macro       clock-tree trial before routing (run 28):
                30 to 40 ps later at SS, against 21.9 ps of buffer does and sits beside the       gating setup, macro pins' arrival and
                insertion left, 50 ps of hold at every      macro. The clock-gating setup check   hold at FF into the macros
                macro input with +8.4 ps worst hold today,  is made with the gate's earlier
                and a later launch of the table data into   clock. In the layout each gate takes
                the L1 route decision.                      the LVT twin of that cell, since the
                                                            RVT gate left 2.5 ps of insertion
                                                            (run 26c).
PR-3  serious   The planned bench check cannot be written.  Immediate assertions in ``cre_table`` ``make power-assertions``: each assertion
                The bench may not reach inside the design   and ``cre_buffer``, qualified by      fired once on a copy with a
                and already has its twelve runs. A check    reset and ``scan_en``. The gating on  deliberately wrong enable, in Verilator
                that no macro is clocked without an access  the netlist is shown by the power     and the simulator; every bench run carries
                would also fail in every run, since the     run's activity, which also gives the  the assertions
                gates are held open through the roughly 54  access-weighted estimate. Mutants
                core cycles of reset at power-up.           that change only a macro's idle pins
                                                            are set aside by the sign-off
                                                            command.
PR-4  minor     Equivalence with release 1.1 cannot hold.   Each netlist is proved equal to       the equivalence proof in CI
                The patch changes the chip enables of three release 2.1's own patched RTL, and    (``make power-equivalence``); the bench
                banks on every lookup, and the equivalence  the bench's figures must equal        figures in the release record
                tool sees those as outputs of the design to release 2.0's.
                the black-boxed macros.
PR-5  minor     The plan of release 2.1 took the table as   None in this release (:doc:`plan`,    none; listed in the plan as a later change
                unread outside a migration, but every valid Not in this release). The             with its hazard
                lookup enables it in every mode. After the  specification states that the lanes
                change a lane outside a migration still     read the table in every mode and
                clocks one bank a request, about 4.8 mW at  ignore the state outside migrate
                full traffic.                               mode.
===== ========= =========================================== ===================================== ==========================================


Release 3.0, release 2.1 in the narrow slot (:doc:`plan`, Release 3.0), was
reviewed once by a reader with no part in its plan. The outline, the
floorplan, the pins, the power grid, the clock tree and the ``[frozen]`` list
were worked through by arithmetic against release 2.1's scripts and the
macro's size. The core of 146.88 by 192.24 um with 712 rows and 2,720 sites,
the row arithmetic with no row piece under 14 um, the buffer block's 11.6 um
gaps to the rows, the pin counts and their room on each edge, the spare grid of
59 clusters, the feed points (126 VDD and 117 VSS) and the keep list held. The
reader also found the copier's farthest table pin nearly unchanged (about 165
against 162 um), where the plan had quoted only the distance to the rows'
inner edges, and the plan now gives both. Its cases follow.

===== ========= =========================================== ===================================== ==========================================
id    severity  failing case                                fix                                   test or run
===== ========= =========================================== ===================================== ==========================================
NS-1  serious   The plan put the farthest sink about 260 um ``clk_core`` at the centre of the     the clock-tree trial of the first placed
                from ``clk_core``, but from any point of    south edge, inside its slot in the    floorplan (``make narrow-cts-trial``, run
                the south edge a north corner of the narrow edge's order. The clock-tree trial    30); the own clock-tree check on the
                core is at least 267.8 um away, and 270 to  runs on the first placed floorplan    routed layout (``make narrow-checks``);
                285 um with the pin at x = 58 to 74 um. At  before the pins are fixed, and the    the view check of the channel outputs'
                1.07 ps/um even 267.8 um gives about 285 ps levers are named in order: the root   Liberty budget
                of insertion, against 278 ps. The latest    and trunk placed towards the die's
                sinks are lane 0's output registers in the  centre, the trunk on M6 and M7 with
                north-east corner, inside the channel       its own wire model, and short leaves
                outputs' 59.5 ps of margin in the Liberty   for the north row's macro gates.
                view, and the plan named no lever.
NS-2  minor     The floorplan and layout checks hold every  The plan states that the slot         each check passes on its own release's DEF
                outline to 1.3 west-east, so a correct      replaces the orientation for release  and was seen failing on the other
                layout of 151.20 by 196.56 um (0.769) fails 3.0 alone. Both checks take the       release's (run 30)
                both. The plan did not say that the slot    aspect as a setting of each release,
                replaces the requirements' orientation.     and release 2.1's value is unchanged.
===== ========= =========================================== ===================================== ==========================================


Release 4.0, release 2.1 at 1 GHz (:doc:`plan`, Release 4.0), was reviewed
once by a reader with no part in its plan, who worked its budgets through
against release 2.1's records and views: the port budgets (448, 400 and
4,000 ps), the register-to-register loss (111 ps), skew (59.0 of 100 ps),
insertion at FF (153.9 of 250 ps), the gating checks (about +97 ps on the
macro gates, +86 ps on all gates), hold into the macros (about +13 ps with
faster leaves at FF), IR drop (about 0.97%), the SLVT share, utilization,
latency and the limits file's modes, periods and budgets held. Its cases
follow; run 33 is recorded under ``runs/``.

===== ========= =========================================== ===================================== ==========================================
id    severity  failing case                                fix                                   test or run
===== ========= =========================================== ===================================== ==========================================
FG-1  serious   The plan gave the channel outputs to the    The channel outputs are a lever of    the view check at 1,000 ps on each routed
                clock tree. The view check counts each      their own, closed on their paths:     layout of run 33: the first layout read
                output arc from the earliest clock arrival, each BUFx2 port buffer of a channel   646.2 ps, the faster tree alone 649.9 ps
                so release 2.1's channel outputs read 837.2 or mesh output becomes a BUFx3 at     (the tree did not help, as the case says),
                ps less 229.7 ps, 607.5 ps, against the new SLVT, whose largest load (92 fF, the  and the output lever 395.8 ps of 600,
                600 ps, and a tree that is uniformly faster view's last table point) is the same, 401.9 ps in the final layout; there the
                lowers both terms alike. Release 2.1's own  and every cell on the worst paths to  inputs read 530.7 of 600 (channel) and
                step from 668.3 to 607.5 ps came from port- each such output takes its SLVT twin  383.7 of 552 (mesh)
                path cells, with the tree unchanged. The    (flow/fast/port_paths.tcl, after
                plan's input hazard had the same mistake.   release 2.1's step). The input hazard
                                                            is restated in the plan.
FG-2  minor     16 bytes a cycle at 1.000 ns is exactly     The locked goal is at most 16.0 GB/s, the sign-off command's goals check on the
                16.000 GB/s, so a goal of 16.01 GB/s would  and the plan says so.                 bench's figure, 16.000 GB/s (run 33)
                pass a pacer 0.06% too fast.
FG-3  minor     The stream-free goals allowed 73 cycles;    signoff/cre_1000.toml holds           the goals check of run 33: 54 and 53
                release 2.1 reads 54 and 53, and a reading  bench_free_cycles at exactly 54 and   cycles, latency 6, 2.000 requests a cycle
                of 70 would pass although the function is   bench_free_low_cycles at exactly 53
                unchanged.                                  (min and max), beside the locked
                                                            latency and throughput goals.
FG-4  minor     cells = 96000 with the command's size ratio None in the lock: the ceiling is      the layout check's count in the release
                of 1.5 stops a synthesized netlist only     twice the estimate by rule. Growth is record: 48,288 placed cells against
                above 144,000 cells, 3.7 times release      held by the project's layout check    release 2.1's 48,063 (run 33); synthesis
                2.1's.                                      against the planned 48,000 cells.     38,756 against 38,476
FG-5  minor     Routed release 2.1's latest sink is a       The plan names the latest sinks       the clock-tree trial lists the latest
                register at 262.7 ps and its macro clock    correctly, and release 4.0's tree     register and the latest macro pin apart
                pins span 242.5 to 260.1 ps. SLVT clock     (flow/fast/tree.tcl) takes the SLVT   (make fast-cts-trial, run 33), then the
                buffers alone would speed the register      BUFx12 and the SLVT ICGx8DC together; layout check's 250 ps limit on the routed
                leaves 6 to 8 ps more than the macro pins   both count within the SLVT share.     layout
                behind LVT ICGx8DC gates, so the macros
                would become the latest sinks and the L1
                route decision would lose that margin.
===== ========= =========================================== ===================================== ==========================================

The recovery sequence, as run 36 first stated it in :doc:`interface` and
:doc:`integration`, was read once by a reader with no part in it, from the
requirements, the plan and the specification alone. Its cases follow.

===== ========= =========================================== ===================================== ==========================================
id    severity  failing case                                fix                                   test or run
===== ========= =========================================== ===================================== ==========================================
RV-1  serious   A second core reset in the fill of the      In fill mode k is the stripe of       ``fill_reset`` recovers with the rule;
                resumed migration leaves STATUS at fill     RESUME as the ring reads it back.     ``fill_status`` takes k = 0 and reports
                mode with stripe 0, and a recovery from                                           lost lines (run 36)
                k = 0 overwrites new-map lines.
RV-2  minor     The ban on CONTROL = 3 for memory in the    A start is allowed only from a valid  none: wording
                modulo-3 layout reads against the recovery, resume point.
                which starts with lines below k in it.
RV-3  minor     A controller that waits for migrate mode    Release in migrate or three-way mode. none: wording (the cases that complete
                alone can wait forever when the resumed                                           saw migrate mode first)
                migration completes between two reads.
RV-4  minor     That STATUS keeps k across CONTROL = 0 was  Stated: a CONTROL write with three    every recovery case reads STATUS after
                not stated.                                 clear after a reset changes no mode.  CONTROL = 0 and checks the old value
RV-5  minor     The two extra stripes hold only while 12    The condition is stated (up to        none: arithmetic (99, 111 and 123 cycles
                ring cycles and 3 synchronizer cycles stay  1 GHz).                               at 800, 900 and 1,000 MHz)
                under 128 core cycles.
RV-6  minor     The reload's cost read as a figure, and     Stated as a lower bound, with the     none: wording
                the source of its data was not said.        data from a copy outside the memory.
===== ========= =========================================== ===================================== ==========================================

Releases 1.2 to 4.1 add the drain and the held end of the migration
(:doc:`plan`, Route and copy rules, and :doc:`interface`, Request ready). The
change was read after its RTL and layouts by two readers who had no part in
it, from the requirements, the plan, the specification, the integration
notes, the RTL patch and the patched RTL of releases 1.2 and 2.2. One worked
the drain in ordinary operation on a lane-level testbench, the lane's unit
bench and the parked-request runs. The other worked the held end, mode
changes, resets and release 2.2's table banks with probe runs in the block's
testbench. Three faults in the specification that were known before the
reading (which copier transfers a route counts, when ready rises after a short
drain and how often drains come) were corrected first and are not repeated
here. No drain failed to end, and no request was lost or reordered. The
faults were in the documents and in the pipeline model, and the RTL is
unchanged. Run 47 records the cases.

===== ========= =========================================== ===================================== ==========================================
id    severity  failing case                                fix                                   test or run
===== ========= =========================================== ===================================== ==========================================
PK-1  serious   The held end releases the last parked       Specification: the end waits for the  run 47's probe runs ``skid_end`` (seeds 1
                request into the skid entry while command   hold queue, the release register and  to 4, end 3622 to 3628, request presented
                ready is low, and ``holding`` falls. The    L2 and L3; a request keeps the route  4448 on the new map) and ``skid_order``;
                migration ends, CONTROL = 0 returns the     that it took in L1, parked or not;    none in the bench, whose parked runs keep
                core to two-way mode, and the request is    the return to two channels holds the  command ready high
                presented 86 cycles later on the new map.   mesh stop until both lanes' east pins
                The plan, the specification and the         are idle and releases it on STATUS
                integration notes said no request could.    mode 0. The RTL is unchanged: any
                                                            request held in the east stages
                                                            across a mode change behaves alike.
PK-2  serious   A core reset between the last stripe's      Specification and integration notes:  run 47's probe run ``reset_end`` (STATUS
                completion and the end, which a stalled     migrate mode with stripe 32768 means  00800002 after the reset, on releases 1.2
                lane can hold, leaves STATUS at migrate     every stripe is complete; the         and 2.2); the recovery itself was not
                mode with stripe 32768. The recovery gave   recovery is CONTROL = 1 with no       simulated and no recovery case reaches
                k = 32768, an empty reload and RESUME =     reload, and k is only 0 to 32767.     k = 32768
                2^32, written as 0, so CONTROL = 3 would
                copy old-map lines over the whole memory.
PK-3  serious   A released request's entry returns only     Specification: the 2N + 8 bound is    lane-level probe ``full_after_drain``
                after every older entry, so drained         the drain's own, and the reservation  (ready low 318 cycles) and ``rounds``
                requests behind an entry still in a copy    can keep ready low after it until the (398); the lane unit bench ``migrate``
                window keep theirs. With 17 such entries    older entry's line is passed. The     seed 2 with 22 entries (47 low cycles
                held the reservation kept ready low for     integration notes and the plan's hold against 18); no block run fills a queue
                318 cycles after a drain of 5 releases,     queue sizing follow.
                where the integration notes gave
                2N + 8 = 22.
PK-4  serious   The pipeline model had neither the drain    ``eco/parking/model_parking.patch``   ``make parked-model`` (760,228 states, no
                nor the held end, though the plan states    adds both for lane 0, with three-way  error); each planted bug caught
                both, and the model-check page did not      mode after the end, and four checks.  (:doc:`model_check`, Releases 1.2 to
                say so.                                     The page states what it leaves out.   4.1)
PK-5  minor     The Drain case ended the drain only with    The Drain case states the end on L0   lane-level probe ``l3_end``; 226 drains
                L0 to L3 empty, but a request in L3 that    to L2 and a parking L3, and the       with command ready high on release 1.2
                does not park cannot meet an entry, and the ready rise as the later of the last   (run 47), every rise at the stated cycle
                RTL ends it with one there.                 release and w + 5 (w + 6).
PK-6  minor     N of the 2N + 8 bound was not defined, and  N is the parked requests the drain    lane-level probe ``pass_during`` (28 low
                entries whose copy passes during a drain    releases, timed from its first low    cycles, 14 releases)
                hold it too.                                cycle or the last passing, whichever
                                                            is later.
PK-7  minor     The plan's drain left out the wait for L0   Plan reworded as the Drain case, and  none: wording
                to L3 and the start on a stripe no longer   the hold queue sizing counts
                in flight, and its hold queue sizing        same-line parkers.
                counted only writes in a window.
PK-8  none      A write parked in the window passes in the  No fault: the older entry latches     lane-level probe ``tight`` (shifts 0 to
                cycle in which a later request to its line  passed by the cycle the younger one   30, delays -2 to 4, 1 to 3 followers):
                is routed, or the next, with the queue      is eligible, and the older is chosen. no order error, no loss
                wrapping.
PK-9  none      A stream freed and restarted while passed   No fault: requests to the old stripe  lane-level probe ``restart``
                entries of its old stripe are queued.       miss the window, park behind the
                                                            entries and drain them in order; the
                                                            new stripe's entries pass on the new
                                                            C.
PK-10 none      ``holding`` is a register, one cycle        No fault: with no entry, release or   ``parked_two`` and ``parked_three``; no
                behind the lane, so the end could come as   parker in cycle t - 1, a request in   park after the end
                a request in L1 is about to park.           L1 can match nothing, and the one
                                                            live stream is complete.
PK-11 none      Release 2.2 reads one table bank a lookup.  No fault: the drain's start, end and  ``parked_two`` and the probe runs on
                                                            ``holding`` read no table data.       release 2.2's RTL (same cycles as 1.2)
===== ========= =========================================== ===================================== ==========================================
