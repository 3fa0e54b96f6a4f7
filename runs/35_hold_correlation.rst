Run 35: hold correlation between the layout tool and sign-off
=============================================================

Release 4.0's worst hold at sign-off is +4.7 ps, from ``scan_in[8]`` to
``u_lane1.l2_header[58]`` (SI) in shift mode at FF. Run 33 set this beside the
+8.6 ps of the clock-tree trial on the routed layout, but that figure is the
worst hold of the trial's fast scene, a scan hop into
``u_copier.u_buffer.chan_wd_data[84]``. On the ``scan_in[8]`` path itself the
layout tool reads +9.96 ps, so the gap to trace is 5.3 ps. This run reads the
path in both tools element by element, compares the 20 worst hold paths of
both modes at FF in releases 4.0 and 2.1, and adds a flow setting, off by
default, that takes the cause away for later releases.

Cause
-----

Every port delay of the constraints counts from a register clock pin that
``at_mean_arrival`` picks: the register nearest the mean clock arrival, at
every corner that the session holds at the time the constraints are read
(the reference manual of the sign-off command, section timing). Sign-off reads
its own extracted parasitics first and the constraints after them, one corner
a session, and picks ``u_lane0.u_hold.g_entry[1].header[38]`` at FF. Each
layout stage reads the constraints in ``open_stage``, before it extracts or
estimates its wires. The arrivals that pick the register are then those of a
tree without wires, and the pick is ``u_copier.below[101]``, whose clock pin
the clock reaches 4.3 ps later at FF once the wires are in (123.5 against
119.2 ps, early, in the layout tool's own extraction). Every port's hold check
starts that much later in the layout tool than at sign-off, and the hold
repair of the clock-tree, routing and ECO stages pads the port paths to a
figure that sign-off does not see.

The rest of the gap is extraction. Sign-off extracts the routed layout with
its own extractor. The layout tool's extraction (the flow's rules file, the
same via resistances) gives less delay on the clock nets, so the capture
clock on this path arrives 2.0 ps earlier. On the reference pin it gives
1.3 ps less, which brings the launch side of the 5.3 ps down to 3.0 ps.

Both tools time the same constraints with the same derates (0.95 early, 1.05
late, on cells and nets), the same 8 ps of hold uncertainty and propagated
clocks, with no virtual clock and no ideal latency. The shift scenes of the
flow take the FF delays. The library hold time of the capture flop is 6.68 ps
in the layout tool's ``shift_fast`` scene against 8.64 ps in ``shift_slow``,
and 6.7 ps at sign-off's FF. The flow's hold repair sees both fast scenes: the
two hold buffers on the ``scan_in[8]`` path (``hold8450``, ``hold8451``) can
only come from the shift scenes, since the functional constraints take the
scan ports off hold. Clock reconvergence pessimism is 0 in both, because a
port delay with a reference pin shares no clock path with its capture flop.

The path, element by element, in shift mode at FF (ps):

=========================================== ====================== ====================== ==========
element                                     sign-off               layout tool            difference
=========================================== ====================== ====================== ==========
input delay (``-min``)                      0                      0                      0
reference register clock pin                ``g_entry[1]``         ``u_copier``
                                            ``.header[38]``        ``.below[101]``
launch: reference pin arrival, early        120.5                  123.5                  +3.0
port to SI (port wire, three BUFx2)         36.4                   36.6                   +0.2
data arrival                                156.9                  160.1                  +3.2
capture clock at the flop, late             137.5                  135.5                  -2.0
clock uncertainty                           8.0                    8.0                    0
clock reconvergence pessimism               0                      0                      0
library hold time (SDFHx1, SI)              6.7                    6.7                    0
slew at SI                                  4.8                    4.8                    0
slack                                       +4.7                   +10.0                  +5.3
parasitics                                  sign-off's extraction  the layout tool's
                                                                   extraction
=========================================== ====================== ====================== ==========

Each element was isolated in the layout tool on release 4.0's routed
database, with the path read in the FF scene of shift mode:

=============================================================== ============================ ==========
loading                                                         reference register           slack
=============================================================== ============================ ==========
the flow's (both corners, four scenes), own extraction          ``below[101]``               +9.96
the flow's, sign-off's parasitics read in                       ``below[101]``               +9.30
FF alone, constraints, then sign-off's parasitics               ``below[101]``               +9.30
FF alone, constraints, then own extraction                      ``below[101]``               +9.96
FF alone, sign-off's parasitics, then constraints               ``g_entry[1].header[38]``    +4.59
the flow's, own extraction, constraints read again              ``g_entry[9].header[44]``    +5.76
the flow's, sign-off's parasitics, constraints read again       ``g_entry[20].header[25]``   +4.77
sign-off                                                        ``g_entry[1].header[38]``    +4.68
=============================================================== ============================ ==========

The order of constraints and parasitics is worth 4.5 to 4.7 ps, extraction
0.7 to 1.0 ps. The corners held together move the pick to another register
0.2 ps from sign-off's at FF (4.77 against 4.59 ps), since one register must
serve both corners. Sign-off's FF loading alone, in the layout tool, reads
4.59 ps against sign-off's 4.68 ps.

Two traps of a session with several corners were seen and do not touch this
path. Scenes defined after the wires were extracted get no wires: with the
parasitics loaded before the constraints, the shift scenes read -21.2 ps at
FF. The FF library of the RVT simple cells has an extra non-unate arc on
``XOR2``, ``XNOR2`` (x1, x2), which the layout tool drops because the SS cell,
read first, has none; the conditional arcs stay at FF.

The twenty worst paths
----------------------

Each table holds sign-off's 20 worst hold endpoints of one release and mode
at FF, with the layout tool's slack on the same endpoint in the flow's
loading (*layout*) and with the setting below (*setting*), sorted by the
difference. Every start in the layout tool is the start that sign-off reports.

Release 4.0, functional mode at FF (ps):

========================================== ========================================== ========= ========= ======= ========= ========
endpoint                                   start                                      sign-off  layout    diff    setting   its diff
========================================== ========================================== ========= ========= ======= ========= ========
``u_lane0.l0_header[14]/D``                ``mesh_req0_hdr[14]``                      +9.12     +17.58    +8.46   +13.38    +4.27
``u_lane0.l0_header[20]/D``                ``mesh_req0_hdr[20]``                      +9.08     +15.61    +6.53   +11.41    +2.33
``u_lane0.l0_header[27]/D``                ``mesh_req0_hdr[27]``                      +8.88     +15.25    +6.37   +11.06    +2.18
``u_copier.u_buffer.return_data[94]/D``    ``chan_rd_data[94]``                       +7.92     +12.81    +4.89   +8.61     +0.69
``u_copier.write_quotient[1][23]/SI``      ``u_copier.command[15]/QN``                +8.10     +8.88     +0.78   +8.88     +0.78
``u_copier.u_buffer.chan_wd_data[246]/SI`` ``u_copier.u_buffer.chan_wd_data[249]/QN`` +8.51     +9.01     +0.50   +9.01     +0.50
``u_lane1.l5_command[32]/SI``              ``u_lane1.l5_command[24]/QN``              +8.96     +9.41     +0.45   +9.41     +0.45
``u_copier.u_buffer.chan_wd_data[84]/SI``  ``u_copier.command[38]/QN``                +8.34     +8.60     +0.26   +8.60     +0.26
``u_lane1.l5_command[50]/SI``              ``u_lane1.l5_command[57]/QN``              +9.11     +9.34     +0.23   +9.34     +0.23
``u_lane1.l5_command[61]/SI``              ``u_lane1.l5_command[50]/QN``              +9.01     +9.22     +0.21   +9.22     +0.21
``u_lane1.l5_command[58]/SI``              ``u_lane1.l5_command[46]/QN``              +9.07     +9.23     +0.16   +9.23     +0.16
``u_lane1.l5_command[3]/SI``               ``u_lane1.l5_command[1]/QN``               +9.00     +9.12     +0.12   +9.12     +0.12
``u_lane1.l5_command[37]/SI``              ``u_lane1.l5_command[49]/QN``              +9.07     +9.18     +0.11   +9.18     +0.11
``u_lane1.l5_command[71]/SI``              ``u_lane1.l5_command[66]/QN``              +8.99     +9.09     +0.10   +9.09     +0.10
``u_lane1.l5_command[9]/SI``               ``u_lane1.l5_command[27]/QN``              +8.87     +8.96     +0.09   +8.96     +0.09
``u_copier.u_buffer.chan_wd_data[178]/SI`` ``u_copier.u_buffer.chan_wd_data[55]/QN``  +8.86     +8.94     +0.08   +8.94     +0.08
``u_lane1.l5_command[69]/SI``              ``u_lane1.l5_command[71]/QN``              +9.05     +9.13     +0.08   +9.13     +0.08
``u_copier.command[38]/SI``                ``u_copier.command[39]/QN``                +8.97     +9.04     +0.06   +9.04     +0.06
``u_lane1.l5_command[66]/SI``              ``u_lane1.l5_command[60]/QN``              +8.84     +8.90     +0.06   +8.90     +0.06
``u_lane0.l5_command[12]/SI``              ``u_lane0.l5_command[17]/QN``              +9.03     +9.06     +0.03   +9.06     +0.03
========================================== ========================================== ========= ========= ======= ========= ========

Release 4.0, shift mode at FF (ps):

========================================== ========================================== ========= ========= ======= ========= ========
endpoint                                   start                                      sign-off  layout    diff    setting   its diff
========================================== ========================================== ========= ========= ======= ========= ========
``u_lane0.l0_header[20]/D``                ``mesh_req0_hdr[20]``                      +9.08     +15.61    +6.53   +11.41    +2.33
``u_lane0.l0_header[27]/D``                ``mesh_req0_hdr[27]``                      +8.88     +15.25    +6.37   +11.06    +2.18
``u_lane1.l2_header[58]/SI``               ``scan_in[8]``                             +4.68     +9.96     +5.28   +5.76     +1.08
``u_copier.u_buffer.return_data[94]/D``    ``chan_rd_data[94]``                       +7.92     +12.81    +4.89   +8.61     +0.69
``u_lane1.l1_header[35]/SI``               ``scan_in[9]``                             +8.46     +13.07    +4.61   +8.87     +0.41
``u_copier.write_quotient[1][23]/SI``      ``u_copier.command[15]/QN``                +8.10     +8.88     +0.78   +8.88     +0.78
``u_copier.u_buffer.chan_wd_data[246]/SI`` ``u_copier.u_buffer.chan_wd_data[249]/QN`` +8.51     +9.01     +0.50   +9.01     +0.50
``u_lane1.l5_command[32]/SI``              ``u_lane1.l5_command[24]/QN``              +8.96     +9.41     +0.45   +9.41     +0.45
``u_copier.u_buffer.chan_wd_data[84]/SI``  ``u_copier.command[38]/QN``                +8.34     +8.60     +0.26   +8.60     +0.26
``u_lane1.l5_command[61]/SI``              ``u_lane1.l5_command[50]/QN``              +9.01     +9.22     +0.21   +9.22     +0.21
``u_lane1.l5_command[58]/SI``              ``u_lane1.l5_command[46]/QN``              +9.07     +9.23     +0.16   +9.23     +0.16
``u_lane1.l5_command[3]/SI``               ``u_lane1.l5_command[1]/QN``               +9.00     +9.12     +0.12   +9.12     +0.12
``u_lane1.l5_command[37]/SI``              ``u_lane1.l5_command[49]/QN``              +9.07     +9.18     +0.11   +9.18     +0.11
``u_lane1.l5_command[71]/SI``              ``u_lane1.l5_command[66]/QN``              +8.99     +9.09     +0.10   +9.09     +0.10
``u_lane1.l5_command[9]/SI``               ``u_lane1.l5_command[27]/QN``              +8.87     +8.96     +0.09   +8.96     +0.09
``u_copier.u_buffer.chan_wd_data[178]/SI`` ``u_copier.u_buffer.chan_wd_data[55]/QN``  +8.86     +8.94     +0.08   +8.94     +0.08
``u_lane1.l5_command[69]/SI``              ``u_lane1.l5_command[71]/QN``              +9.05     +9.13     +0.08   +9.13     +0.08
``u_copier.command[38]/SI``                ``u_copier.command[39]/QN``                +8.97     +9.04     +0.06   +9.04     +0.06
``u_lane1.l5_command[66]/SI``              ``u_lane1.l5_command[60]/QN``              +8.84     +8.90     +0.06   +8.90     +0.06
``u_lane0.l5_command[12]/SI``              ``u_lane0.l5_command[17]/QN``              +9.03     +9.06     +0.03   +9.06     +0.03
========================================== ========================================== ========= ========= ======= ========= ========

Release 2.1, functional mode at FF (ps):

============================================= ============================================= ========= ========= ======= ========= ========
endpoint                                      start                                         sign-off  layout    diff    setting   its diff
============================================= ============================================= ========= ========= ======= ========= ========
``u_lane0.u_hold.g_entry[13].header[64]/SI``  ``u_lane0.u_hold.g_entry[5].header[64]/QN``   +9.51     +11.35    +1.84   +11.35    +1.84
``u_lane1.u_hold.g_entry[2].address[13]/SI``  ``u_lane1.u_hold.g_entry[1].address[13]/QN``  +9.83     +11.41    +1.58   +11.41    +1.58
``u_lane1.u_hold.g_entry[5].header[45]/SI``   ``u_lane1.u_hold.g_entry[7].header[54]/QN``   +9.87     +10.97    +1.10   +10.97    +1.10
``u_lane0.u_hold.g_entry[21].header[21]/SI``  ``u_lane0.u_hold.g_entry[19].header[32]/QN``  +10.06    +11.15    +1.09   +11.15    +1.09
``u_lane1.u_hold.g_entry[2].address[17]/SI``  ``u_lane1.u_hold.g_entry[1].address[17]/QN``  +9.22     +10.30    +1.08   +10.30    +1.08
``u_lane0.u_hold.g_entry[11].header[55]/SI``  ``u_lane0.u_hold.g_entry[13].header[55]/QN``  +10.29    +11.24    +0.95   +11.24    +0.95
``u_lane1.u_hold.g_entry[16].address[29]/SI`` ``u_lane1.u_hold.g_entry[11].address[29]/QN`` +9.87     +10.75    +0.88   +10.75    +0.88
``u_lane1.u_hold.g_entry[1].header[59]/SI``   ``u_lane1.u_hold.g_entry[15].header[59]/QN``  +10.20    +11.06    +0.86   +11.06    +0.86
``u_lane1.u_hold.g_entry[2].address[14]/SI``  ``u_lane1.u_hold.g_entry[1].address[14]/QN``  +9.12     +9.85     +0.73   +9.85     +0.73
``u_lane1.u_hold.g_entry[6].address[18]/SI``  ``u_lane1.u_hold.g_entry[7].address[18]/QN``  +10.17    +10.90    +0.73   +10.90    +0.73
``u_lane0.l3_header[62]/SI``                  ``u_lane0.u_hold.g_entry[5].address[11]/QN``  +10.28    +11.01    +0.73   +11.01    +0.73
``u_lane1.u_hold.g_entry[15].header[65]/SI``  ``u_lane1.u_hold.g_entry[7].header[51]/QN``   +10.14    +10.77    +0.63   +10.77    +0.63
``u_lane1.u_hold.g_entry[14].header[52]/SI``  ``u_lane1.u_hold.g_entry[15].header[52]/QN``  +10.11    +10.70    +0.59   +10.70    +0.59
``u_lane0.u_hold.g_entry[9].address[14]/SI``  ``u_lane0.u_hold.g_entry[11].address[14]/QN`` +9.17     +9.68     +0.51   +9.68     +0.51
``u_lane0.u_hold.g_entry[7].header[51]/SI``   ``u_lane0.u_hold.g_entry[5].header[63]/QN``   +9.51     +9.98     +0.47   +9.98     +0.47
``u_lane1.u_hold.g_entry[14].address[5]/SI``  ``u_lane1.u_hold.g_entry[15].address[5]/QN``  +9.16     +9.55     +0.39   +9.55     +0.39
``u_lane1.skid_command[13]/SI``               ``u_lane1.l2_header[71]/QN``                  +9.96     +10.34    +0.38   +10.34    +0.38
``u_lane1.u_hold.g_entry[14].header[55]/SI``  ``u_lane1.u_hold.g_entry[15].header[55]/QN``  +10.09    +10.40    +0.31   +10.40    +0.31
``u_lane1.u_hold.g_entry[12].header[56]/SI``  ``u_lane1.u_hold.g_entry[13].header[56]/QN``  +10.26    +10.27    +0.01   +10.27    +0.01
``u_lane0.u_hold.tail[0]/SI``                 ``u_copier.tbl_row[5]/QN``                    +9.48     +9.31     -0.17   +9.31     -0.17
============================================= ============================================= ========= ========= ======= ========= ========

Release 2.1, shift mode at FF (ps):

============================================= ============================================= ========= ========= ======= ========= ========
endpoint                                      start                                         sign-off  layout    diff    setting   its diff
============================================= ============================================= ========= ========= ======= ========= ========
``u_lane0.u_hold.g_entry[13].header[64]/SI``  ``u_lane0.u_hold.g_entry[5].header[64]/QN``   +9.51     +11.35    +1.84   +11.35    +1.84
``u_lane1.u_hold.g_entry[2].address[13]/SI``  ``u_lane1.u_hold.g_entry[1].address[13]/QN``  +9.83     +11.41    +1.58   +11.41    +1.58
``u_lane1.u_hold.g_entry[5].header[45]/SI``   ``u_lane1.u_hold.g_entry[7].header[54]/QN``   +9.87     +10.97    +1.10   +10.97    +1.10
``u_lane0.u_hold.g_entry[21].header[21]/SI``  ``u_lane0.u_hold.g_entry[19].header[32]/QN``  +10.06    +11.15    +1.09   +11.15    +1.09
``u_lane1.u_hold.g_entry[2].address[17]/SI``  ``u_lane1.u_hold.g_entry[1].address[17]/QN``  +9.22     +10.30    +1.08   +10.30    +1.08
``u_lane0.u_hold.g_entry[11].header[55]/SI``  ``u_lane0.u_hold.g_entry[13].header[55]/QN``  +10.29    +11.24    +0.95   +11.24    +0.95
``u_lane1.u_hold.g_entry[16].address[29]/SI`` ``u_lane1.u_hold.g_entry[11].address[29]/QN`` +9.87     +10.75    +0.88   +10.75    +0.88
``u_lane1.u_hold.g_entry[1].header[59]/SI``   ``u_lane1.u_hold.g_entry[15].header[59]/QN``  +10.20    +11.06    +0.86   +11.06    +0.86
``u_lane1.u_hold.g_entry[2].address[14]/SI``  ``u_lane1.u_hold.g_entry[1].address[14]/QN``  +9.12     +9.85     +0.73   +9.85     +0.73
``u_lane1.u_hold.g_entry[6].address[18]/SI``  ``u_lane1.u_hold.g_entry[7].address[18]/QN``  +10.17    +10.90    +0.73   +10.90    +0.73
``u_lane0.l3_header[62]/SI``                  ``u_lane0.u_hold.g_entry[5].address[11]/QN``  +10.28    +11.01    +0.73   +11.01    +0.73
``u_lane1.u_hold.g_entry[15].header[65]/SI``  ``u_lane1.u_hold.g_entry[7].header[51]/QN``   +10.14    +10.77    +0.63   +10.77    +0.63
``u_lane1.u_hold.g_entry[14].header[52]/SI``  ``u_lane1.u_hold.g_entry[15].header[52]/QN``  +10.11    +10.70    +0.59   +10.70    +0.59
``u_lane0.u_hold.g_entry[9].address[14]/SI``  ``u_lane0.u_hold.g_entry[11].address[14]/QN`` +9.17     +9.68     +0.51   +9.68     +0.51
``u_lane0.u_hold.g_entry[7].header[51]/SI``   ``u_lane0.u_hold.g_entry[5].header[63]/QN``   +9.51     +9.98     +0.47   +9.98     +0.47
``u_lane1.u_hold.g_entry[14].address[5]/SI``  ``u_lane1.u_hold.g_entry[15].address[5]/QN``  +9.16     +9.55     +0.39   +9.55     +0.39
``u_lane1.skid_command[13]/SI``               ``u_lane1.l2_header[71]/QN``                  +9.96     +10.34    +0.38   +10.34    +0.38
``u_lane1.u_hold.g_entry[14].header[55]/SI``  ``u_lane1.u_hold.g_entry[15].header[55]/QN``  +10.09    +10.40    +0.31   +10.40    +0.31
``u_lane1.u_hold.g_entry[12].header[56]/SI``  ``u_lane1.u_hold.g_entry[13].header[56]/QN``  +10.26    +10.27    +0.01   +10.27    +0.01
``u_lane0.u_hold.tail[0]/SI``                 ``u_copier.tbl_row[5]/QN``                    +9.48     +9.31     -0.17   +9.31     -0.17
============================================= ============================================= ========= ========= ======= ========= ========

In release 4.0 every port path among the 20 worst reads 4.6 to 8.5 ps more in
the layout tool (``mesh_req0_hdr[14]``, ``[20]``, ``[27]``,
``chan_rd_data[94]``, ``scan_in[8]`` and ``scan_in[9]``), and every
register-to-register path within 0.8 ps. With the setting the port paths come
to within 0.4 to 2.3 ps, apart from ``mesh_req0_hdr[14]`` at +4.3 ps. That
path keeps the extraction's share: its capture clock arrives 3.1 ps earlier
in the layout tool's extraction (140.7 against 143.8 ps), and the slower slew
at D (20.4 against 17.7 ps) takes 0.75 ps off the library hold time. In
release 2.1 the 20 worst are scan hops between registers, within -0.2 and
+1.8 ps, and the setting changes none of them. The layout tool's own 20 worst
hold six endpoints in release 4.0 and eight in release 2.1 that are not among
sign-off's 20, all scan hops (at most +9.3 ps and +10.9 ps).

Fix
---

``flow/port_reference.tcl`` reads the constraints again each time a stage has
loaded its wires, once the clock tree is built, so that the reference register
is picked on the same wires that the repair times. ``flow/setup.tcl`` sources
it when the environment variable ``PORT_REFERENCE_ON_WIRES`` is 1, and the
make setting of the same name passes it to every layout stage and counts the
file into their stamps. A later release sets ``PORT_REFERENCE_ON_WIRES=1`` in
its make settings. No released configuration sets it. The extraction's share
stays: the layout tool has its own extractor, and sign-off's parasitics exist
only after the layout is signed off.

With the variable unset, ``make fast
FAST_DIR=build/hold_corr/cre_1000 LAYOUT_THREADS=4 THREADS=4`` rebuilt release
4.0 from its sources with the hook line in place (every layout stage ran
again, since ``flow/setup.tcl`` is counted into every stamp), and its final
DEF equals the released one byte for byte::

   212e98744d1547d844ac0824b0b9b6cb84f7cb92f891f0651d53841f92163afb  build/hold_corr/cre_1000/layout/final/cre.def
   212e98744d1547d844ac0824b0b9b6cb84f7cb92f891f0651d53841f92163afb  build/cre_1000/layout/final/cre.def

The ECO stage's figures are the released ones: hold +8.6 ps in ``fast`` and
``shift_fast``, setup +63.0 ps at SS, and 52,733 cells.

A trial layout of release 4.0 was built with ``PORT_REFERENCE_ON_WIRES=1``
in ``build/hold_corr/cre_1000_on``. Its placement equals the released one
(``2_place.def`` ``d56fb94b``), and it departs from the released layout at
the clock-tree stage, the first to read the constraints once the tree is
built. The first build stopped at the timing views: their one-corner session
extracts too, and reading the flow's constraints there asked for FF libraries
that the session had not loaded. The file now leaves sessions without the
flow's scenes alone, and the views were made again from the same ECO
database. Sign-off's timing checks ran on the trial (``--only slack``) and
passed. The layout
tool's worst hold now reads as sign-off's, on the same scan hop, and the port
paths left the top of both lists:

================================================ ================ ================ ================
figure (ps)                                      released layout  trial, layout    trial, sign-off
                                                                  tool
================================================ ================ ================ ================
worst hold at FF, layout tool                    +8.60            +7.44
worst hold at FF, sign-off                       +4.68                             +7.37
``scan_in[8]`` path, layout tool                 +9.96            +19.05
``scan_in[8]`` path, sign-off                    +4.68                             +18.79
worst port path hold at FF, sign-off             +4.68                             +13.87
setup at SS, layout tool                         +63.0            +60.1
setup at SS, sign-off                            +78.6                             +72.0
cells after the ECO stage                        52,733           53,285
================================================ ================ ================ ================

The worst hold of the trial is a scan hop into ``u_lane0.l5_command[58]``
(SI) in both tools, and sign-off's worst port path there starts at
``mesh_req0_hdr[29]``.

Without the setting, the layout tool reads the trial's ``scan_in[8]`` path at
+24.57 ps, 5.8 ps above sign-off, as on the released layout. On the trial
layout sign-off's 20 worst hold paths at FF are scan hops in both modes, and
the layout tool reads each within -0.12 and +0.55 ps of sign-off. The clock-tree
trial on the trial's routed layout, with the setting, gives::

   trial setup_slow 60.1 hold_fast 7.4

The trial holds 552 more cells than the released layout after the ECO stage
(469 more after the clock-tree stage), with 4,523 hold buffers against 4,027,
and 6.6 ps less of sign-off's setup slack at SS (+72.0 against +78.6 ps).
Where the added buffers sit was not traced.

Commands
--------

On commit 210dd17 with the new file and the hook line (the working tree's
other change, to the Makefile's bench-case targets, reaches no layout stage),
in ``build/hold_corr``, at four threads (synthesis keeps its own six threads,
held to four cores):

- the path and its variants: the layout tool on release 4.0's ``5_eco.odb``
  (the final DEF's database, ``212e9874``), with ``flow/setup.tcl``'s
  ``open_stage``, ``set_propagated_clock`` and the extraction of the trial,
  then ``report_checks -path_delay min -scene shift_fast -from scan_in[8]
  -format full_clock_expanded``, and the loadings of the table above;
- the 20 worst paths: ``find_timing_paths -path_delay min`` in the scenes
  ``fast`` and ``shift_fast`` on the ``5_eco.odb`` of release 4.0 and of
  release 2.1 (run 34's rebuild, final DEF ``ebe9e0b0``), against the hold
  slacks of sign-off's FF runs of the same layouts (the released layout's
  sign-off run for release 4.0, run 34's for release 2.1);
- ``make fast FAST_DIR=build/hold_corr/cre_1000 LAYOUT_THREADS=4
  THREADS=4`` without the variable, the same with ``PORT_REFERENCE_ON_WIRES=1``
  and ``FAST_DIR=build/hold_corr/cre_1000_on`` (its stamps from the first
  build, the clock-tree stage's removed, so that every stage from the clock
  tree on ran with the setting), and ``make fast-cts-trial TRIAL_STAGE=5_eco``
  on the trial with the setting;
- ``signoff run`` on a copy of ``signoff/cre_1000.toml`` whose files name the
  trial layout, ``--only slack -j 4``, with its output in
  ``build/hold_corr/signoff_on`` (316 s).

Not checked
-----------

SS and TT were not compared path by path. Releases 1.0 to 3.0 were not rebuilt
with the hook line, although it changes the stamp of every layout stage.
Port paths of release 2.1 beyond its 20 worst were not compared, so whether
the same cause moves them is not known. The extraction difference was measured
on the paths above and not over the whole layout.
