Building
========

The flow needs the sign-off command ``signoff``, the synthesis,
place-and-route, simulation and equivalence tools named in
``tools/README.rst``, OpenROAD (pictures and congestion maps), KLayout (the
GDS merge), Verilator, Yosys, Python 3 and the ASAP7 kit of the installed flow
scripts. ``make kit`` builds the run-time view of the kit without the withdrawn
macro. ``build/`` should be a link to a folder outside the checkout, for
example ``ln -s /var/cache/pudu-build build``. A layout stage redoes when the
content of what it reads changes, its thread count included; layouts built at
four, six and eight threads came out byte for byte alike (run 33).

Releases
--------

The offered releases build from this tree. Each earlier release builds from
its own tag, and releases 1.0, 1.1 and 2.0 also from this tree, outside
``make signoff`` and CI:

.. list-table::
   :header-rows: 1
   :widths: 12 8 20 60

   * - release
     - clock
     - build
     - checks and sign-off
   * - 1.2
     - 800 MHz
     - ``make base``
     - ``make base-checks``, ``signoff run signoff/cre_800.toml``, ``make base-macro-estimate``
   * - 2.2
     - 900 MHz
     - ``make power``
     - ``make power-checks``, ``signoff run signoff/cre_900_power.toml``, ``make power-macro-estimate``
   * - 3.1
     - 900 MHz
     - ``make narrow``
     - ``make narrow-checks``, ``signoff run signoff/cre_900_narrow.toml``, ``make narrow-macro-estimate``
   * - 4.1
     - 1 GHz
     - ``make fast``
     - ``make fast-checks``, ``signoff run signoff/cre_1000.toml``, ``make fast-macro-estimate``
   * - 1.0 (``v1.0``)
     - 800 MHz
     - ``make views``
     - the own checks of ``SIGNOFF_CHECKS`` in the Makefile (for example ``make check-views``), ``signoff run signoff/cre.toml``
   * - 1.1 (``v1.1``)
     - 800 MHz
     - ``make eco``, then ``make final`` for the views
     - ``make eco-checks``, ``signoff run signoff/cre_eco1.toml``
   * - 2.0 (``v2.0``)
     - 900 MHz
     - ``make grade``
     - ``make grade-checks``, ``signoff run signoff/cre_900.toml``

Releases 2.1 (``v2.1``), 3.0 (``v3.0``) and 4.0 (``v4.0``) build from their
tags. Releases 1.2 to 4.1 carry the parking patches (``eco/parking``), which
releases 1.1 to 4.0 lack. ``make signoff`` builds the four offered releases
from a clean tree in the order of the table and runs every own check and the
sign-off command on each. The ECO of release 1.1 on release 1.0's layout
(``make eco``, ``flow/functional_eco.tcl``, ``tools/eco.mk``) and the builds of
releases 1.0 and 2.0 last ran in ``make signoff`` at c6d016d.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it does
   * - ``.ci/run``
     - the test command: bench and lock checks of every offered release, mutants of releases 1.2, 2.2 and 4.1, coverage of releases 1.2, 2.2 and 4.1, the parked-request runs of releases 1.2 and 4.1, synthesis, placement, equivalence, early sign-off and floorplan check of releases 1.2, 2.2, 3.1 and 4.1, the copier's unit cases, the recovery runs with resets inside them and the request ready cases, and the late-sample runs, eight groups side by side
   * - ``make signoff``
     - everything from a clean tree: releases 1.2, 2.2, 3.1 and 4.1 to GDS, each with its own checks and sign-off, then the parked-request runs, the copier's unit cases, the recovery runs, the request ready cases, the late-sample runs and the lockstep runs
   * - ``make base``, ``make base-checks``
     - release 1.2 from its synthesis to its hand-off views, and its own checks (those of the grade, with its pins held to release 1.1's list by ``make check-frozen-pins``)
   * - ``make base-bench``, ``make ci-base-bench``, ``make base-picture``, ``make base-do TARGET=...``
     - the testbench on release 1.2's copy at 1.25 ns; the sign-off command's lock, design, bench, mutant and coverage checks on it; its layout picture (``runs/layout_800.png``); any target of the layout include in its build
   * - ``make parked-bench``
     - the parked-request runs of ``eco/parking`` (``parked_three``, ``parked_two``, ``parked_stripe``, with seeds and stripes) on release 1.2's copy at 1.25 ns (``make base-parked``) and release 4.1's at 1.000 ns (``make fast-parked``), in Verilator and the simulator
   * - ``make recovery-bench``
     - the recovery cases after a core reset (``eco/recovery``), and those with a second core reset or a ring reset inside the recovery (``eco/resets``), on copies of release 1.2's and release 2.2's sources (``build/cases``), at 1.25 and 1.000 ns, ``RECOVERY_JOBS`` at a time (``THREADS`` unless set); one copy, period or case by hand: ``BUILD=DIR PERIOD_NS=P JOBS=N tb/run_recovery.sh [CASE ...]`` in the copy
   * - ``make frees-unit``
     - the copier's and ring's unit benches with the stream-free cases of ``eco/frees`` on the same two copies, in the simulator and Verilator
   * - ``make ready-bench``
     - the request ready cases, the monitored ``workload`` and ``random`` runs and their bad inputs (``eco/ready``) on the same two copies at both periods, in the recovery runs' build; by hand: ``BUILD=DIR PERIOD_NS=P JOBS=N sh tb/run_ready.sh [CASE ...]``
   * - ``make late-bench``
     - the reset and crossing cases with the late-sampling synchronizer models (``eco/late``) on copies of their own (``build/ports``), seeds 1 to 3, both periods, edge and drift ring modes and ``resets`` in lag mode; by hand: ``BUILD=DIR SEEDS=... PERIOD_NS=... RING=... sh tb/run_late.sh [CASE ...]``, and ``SYNC_FAULT=drop_late`` for the faulty model
   * - ``make lockstep``
     - release 1.2's RTL beside release 2.2's in the bench at 1.000 ns, compared every cycle (``tests/lockstep``)
   * - ``make model``
     - the two Murphi models, one thread each, 900 s a model (``MURPHI_TIME_LIMIT``); needs Rumur
   * - ``PORT_REFERENCE_ON_WIRES=1``
     - a make setting for a later release: every layout stage reads its constraints again once its wires are in, so that port delays take the same reference register as sign-off (run 35); no release sets it
   * - ``make fast``, ``make fast-checks``
     - release 4.1 from its synthesis to its hand-off views, and its own checks (those of release 2.2, the assertion test on its own copy, and its LEF against release 1.2's, ``make check-fast-lef``)
   * - ``make fast-cts-trial``, ``make fast-paths``, ``make fast-picture``, ``make fast-congestion``
     - release 4.1's clock-tree trial (latest register and latest macro clock pin apart; ``TRIAL_STAGE=5_eco`` for the routed layout), its worst placed paths (``PATH_ENDPOINTS`` names a file of endpoints to read as well), the layout picture (``runs/layout_1000.png``) and the congestion map (``runs/congestion_1000.png``)
   * - ``make fast-bench``, ``make ci-fast-bench``, ``make fast-assertions``
     - the testbench on release 4.1's copy at 1.0 ns; the sign-off command's lock, design, bench, mutant and coverage checks on it; the assertion test on its copy
   * - ``make fast-macro-estimate``
     - release 4.1's power by unit and class and the access-weighted macro estimate at 3.75 mW a macro, from its sign-off run
   * - ``make fast FAST_DIR=build/cre_1000_first FAST_TREE_SETTINGS= FAST_REPAIR_STEPS=port_paths.tcl``
     - release 4.0's first layout of run 33, with release 2.1's tree and steps, in a folder of its own
   * - ``make fast-do TARGET=...``
     - any target of the layout include in release 4.1's build, with its settings
   * - ``make narrow``, ``make narrow-checks``
     - release 3.1 from its synthesis to its hand-off views, and its own checks (those of release 2.2, the assertion test on its own copy included, with its own aspect and settings); ``make narrow-checks`` also builds release 2.2's final DEF, which the sign-off command's frozen check of release 3.1 reads
   * - ``make narrow-cts-trial``, ``make narrow-paths``, ``make narrow-picture``, ``make narrow-pin-table``
     - release 3.1's clock-tree trial, its worst placed paths, the layout picture above and the pin table of the integration notes
   * - ``make narrow-assertions``
     - each bank-enable and gate assertion firing on a wrong enable, on release 3.1's copy
   * - ``make narrow-congestion``, ``make power-congestion``
     - the congestion map of release 3.1's and of release 2.2's placed layout (``runs/congestion_900_narrow.png``, ``runs/congestion_900_power.png``): OpenROAD's global router on the flow's layers and its routing heat map, with the router's table and a summary outside the macros
   * - ``make narrow-feed-points``
     - copies release 3.1's feed points from its layout into its sign-off configuration
   * - ``make power``, ``make power-checks``
     - release 2.2 from its synthesis to its hand-off views, and its own checks (those of the grade, the gated-macro layout check and the assertion test)
   * - ``make power-bench``, ``make power-assertions``, ``make power-picture``
     - the testbench on release 2.2's copy at 1.111 ns, each bank-enable and gate assertion firing on a wrong enable, and the layout picture above
   * - ``make power-macro-estimate``
     - release 2.2's power by unit and kind, and the access-weighted macro estimate, from its sign-off run
   * - ``make power-cts-trial``, ``make grade-cts-trial``
     - the clock-tree trial of release 2.2 and of release 2.0 before routing (``TRIAL_STAGE=5_eco`` for the routed layout): gating setup, insertion and skew with the macros, hold into the macros, logic power on the workload (run 28)
   * - ``make power-do TARGET=...``
     - any target of the layout include in release 2.2's build, with its settings
   * - ``make grade``, ``make grade-checks``
     - release 2.0, the 900 MHz grade, from its synthesis to its hand-off views, and its own checks
   * - ``make grade-bench``, ``make grade-paths``, ``make grade-picture``
     - the grade's testbench at 1.111 ns, its worst placed paths of every group, and its layout picture (``runs/layout_900.png``)
   * - ``make grade-trial-paths``
     - the trial: the grade's netlist placed without the grade's own placement steps, and its worst placed paths
   * - ``make grade-do TARGET=...``
     - any target of the layout include in the grade's build, with the grade's settings
   * - ``make final``
     - the hand-off views of release 1.1 (GDS, LEF, Liberty per corner, netlist, SPEF, SDC of each mode) and their own check
   * - ``make views``, ``make check-views``
     - the same for release 1.0
   * - ``make eco``
     - the ECO of release 1.1 on release 1.0's routed layout: patched copy of the sources, synthesis, changed registers, layout stage, views
   * - ``make eco-checks``
     - the own checks of the ECO layout
   * - ``make bench``, ``make eco-bench``
     - the testbench of release 1.0, and of release 1.1 on the patched copy, in Verilator and the simulator
   * - ``make unit``, ``make eco-unit``
     - the unit benches of the lane and the copier side, of release 1.0 and 1.1
   * - ``make model``, ``make eco-model``, ``make parked-model``
     - the model check of the ordering protocol, of releases 1.0, 1.1 and 1.2 (outside CI, about 5 minutes each)
   * - ``make eco-picture``
     - the layout picture of release 1.1 (``runs/layout.png``)

Continuous integration
----------------------

``.ci/run`` installs the system packages it uses, checks that the tools are
on the path, builds the kit view and runs eight groups side by side, each at
``THREADS`` (the machine's cores over eight, at least 2): release 1.2 (with
its parked-request runs), release 2.2 (with the grade's model test), release
3.1, release 4.1 (with its parked-request runs), the bench cases (``make
frees-unit``, ``make recovery-bench`` and ``make ready-bench``) on release
1.2's copy and on release 2.2's, and the late-sample runs (``make
late-bench``) on each copy. ``COPIES=1_1`` or ``COPIES=2_1``
narrows those targets to one copy.
Each group runs the sign-off command's lock, design and bench checks (with
mutants and coverage where the group's sources or bench are its own), the
flow through global placement, the equivalence check of the placed netlist,
``signoff run --early`` on the placed DEF and the floorplan check. Release
3.1's mutants and coverage are release 2.2's group's, on the same sources.

Repository
----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - folder
     - contents
   * - ``rtl/``
     - the RTL, one module a file
   * - ``tb/``
     - the self-checking testbench and the macro's simulation model
   * - ``model/``
     - the Python reference model and the ordering model check
   * - ``constraints/``
     - functional and shift-mode constraints of 800 MHz, of the 900 MHz grade and of the 1 GHz grade
   * - ``flow/``
     - floorplan, power grid, scan, placement, clock tree (and release 2.1's, with gated macros), routing, repair, functional ECO and view scripts; the grade's reset branches and release 1.1's pin list; in ``flow/narrow``, release 3.0's outline settings and pin script; in ``flow/fast``, release 4.0's tree settings and output-path step; ``flow/port_reference.tcl``, the port-reference setting of later releases
   * - ``scripts/``
     - kit view, own checks (scan flush, reset, floorplan, layout, views, feed points, withdrawn shape, frozen pins), pin table and list, power breakdown and macro estimate, congestion summary
   * - ``tools/``
     - everything that names the tools, their make includes and notes
   * - ``signoff/``
     - sign-off configurations of releases 1.2, 2.2, 3.1 and 4.1 (``cre_800``, ``cre_900_power``, ``cre_900_narrow``, ``cre_1000``) and of releases 1.0, 1.1 and 2.0, the specification's locked limits, open items
   * - ``eco/``
     - release 1.1's patches of the RTL, testbench and model, and its design description; in ``eco/900``, the grade's bench patches and design description; in ``eco/900_power``, release 2.1's RTL patches and design description; in ``eco/900_narrow``, release 3.0's design description; in ``eco/1000``, release 4.0's bench patch and design description; in ``eco/recovery`` and ``eco/frees``, the bench patches of the recovery cases and of the copier's unit cases; in ``eco/parking``, the parking patches of the RTL, testbench, copier unit bench and pipeline model; in ``eco/800``, release 1.2's design description
   * - ``doc/``
     - the plan, interface, integration notes, release notes, this build page, design review, verification and model check
   * - ``runs/``
     - run records, the sign-off figures, the layout pictures and the congestion maps
   * - ``tests/``
     - unit benches, testbench vectors, model cases and the assertion test with its wrong enables
