Release 1.2
===========

Release 1.2 is release 1.1 with ECO 1, error recovery without reset. Its layout is the ECO's database, ``build/eco1/final/eco1.odb``, which the ECO script (``eco/eco1.tcl`` and the steps that ``make eco-db`` runs after it) makes from release 1.1's final database as make rebuilds it. Its sign-off configuration is ``signoff/avs2_inverse_transform_eco1.toml``.

This record covers runs 20 to 22, three runs of ``make signoff RELEASE=1`` in one clean clone of the main line, whose ``build/`` was a link to a new, empty folder under ``/var/cache``. The first built the frozen design from that empty folder. Each later one reused the stages whose inputs were unchanged by content, and ran again the stages and checks named below.

How the runs went
-----------------

``.ci/run`` first passed 8 of 8 steps in 573 s on cores 8 to 14, with an empty home folder, on a fresh clone of commit 69e5733.

Run 20, ``make signoff RELEASE=1`` at commit 69e5733 (on cores 0 to 7, 8 threads) ran every frozen stage from the empty build folder, synthesis to the hand-off views, in 93 minutes, then applied the ECO's patches (``make eco-source``) and began the ECO's synthesis. It was stopped there by hand: at that commit ``make signoff`` built the ECO and then ran the two sign-off runs one after the other, which would have taken over three hours.

Run 21, ``make signoff RELEASE=1`` at commit 38fa9a1, whose ``make signoff`` starts the frozen sign-off run on cores 8 to 14 (7 threads) while the ECO is built on cores 0 to 7 (8 threads), found every frozen stage and the patched copy equal by content and ran nothing of them again. It ran the ECO's synthesis and every ECO stage to its GDS and views (16:55 to 18:12 UTC), the frozen sign-off run (16:55 to 17:50), the ECO's sign-off run with ``--release`` (18:12 to 19:04) and the own checks of both. Both sign-off runs gave ``SIGNOFF PASS``. Every frozen own check passed, and every ECO own check except the accumulator record, which stopped with ``no parasitics at build/eco1/final/eco1.spef``: its target did not make the ECO's SPEF, which only ``make eco-intake`` had extracted before. The last line read ``signoff: sign-off run exit 0, own checks exit 0; ECO 1 sign-off run exit 0, own checks exit 2``. The machine's memory in use peaked at 34.6 GB, at 17:05, with the frozen sign-off run and the ECO's first route side by side.

Commit dc7b497 makes the ECO's SPEF a prerequisite of ``make eco-accumulator-paths``. Run 22, ``make signoff RELEASE=1 SIGNOFF_SEQUENTIAL=1`` at that commit, found every stage of both designs equal by content, ran both sign-off runs one after the other on cores 0 to 14 with 14 threads, extracted the ECO's database for its SPEF, and ran every own check of both designs.

Stages that ran, and where:

.. list-table::
   :header-rows: 1

   * - Stages
     - Run
     - Time (sum of the stage steps)
   * - Frozen: synthesis, floorplan, scan, grid, placement, tree, global and detailed route, post-route ECO stage, final, GDS, views
     - 20
     - 6,023 s; detailed route 1,411 s at 12.6 GB
   * - ECO: patched copy (``eco-source``)
     - 20
     - under a minute
   * - ECO: synthesis, cones, edit, route, repair rounds 1 and 2, chains, final route, GDS, views, LEF check
     - 21
     - 4,737 s; each detailed route about 11 minutes at 12.4 GB
   * - ECO: extraction of ``eco1.odb`` into ``eco1.spef``
     - 22
     - see below
   * - Sign-off runs and own checks of both configurations
     - 21 and 22
     - see below

Run 20's frozen database is release 1.1's: ``build/flow/final/final.odb`` has the SHA-256 that the release 1.1 record gives (eb715191c00f0acd), ``make picture`` drew it with the bytes of ``doc/placed.png``, and sign-off's rebuilt check found its views equal to those in ``views/``. The GDS has another hash than release 1.1's, since a GDS stores the time it was written; the rest of it was not compared. The ECO's views equal those in ``views/eco1/`` (the ECO's rebuilt check), and its LEF's 151 pins and outline equal release 1.1's (``lef_check``).

The ECO's steps, as the log of run 21 gives them:

.. code-block:: text

   eco: chain lengths 730 733 731 730 730 731 730 731 730 730 731 730 730 731 730 731, before 730 730 731 730 730 731 730 731 730 730 731 730 730 731 730 731
   eco: routed.odb, func: setup SS -124.8 (total -466.8), hold FF 5.0 (total 0.0), hold SS 14.4 (total 0.0), slew/cap/fanout misses SS 0/0/0, FF 0/0/0
   eco: round 1, after setup repair, func: setup SS 3.5 (total 0.0), hold FF 5.0 (total 0.0), hold SS 14.4 (total 0.0), slew/cap/fanout misses SS 0/0/0, FF 0/0/0
   eco: round 1, after setup repair, intake: setup SS 3.5, hold FF 6.3, hold SS 16.1
   eco: round 2, after hold repair, func: setup SS 3.5 (total 0.0), hold FF 5.0 (total 0.0), hold SS 14.4 (total 0.0), slew/cap/fanout misses SS 0/0/0, FF 0/0/0
   eco: round 2, after hold repair, intake: setup SS 3.5, hold FF 6.3, hold SS 16.0
   eco: chain lengths before 730 733 731 730 730 731 730 731 730 730 731 730 730 731 730 731 (spread 3)
   eco: chain lengths after 731 731 731 731 730 731 730 731 730 730 731 730 730 731 730 731 (spread 1)
   eco: 6 nets to route again: _007308_, _008656_, _010122_, _016250_, eco1_u_intake_skid_recovery_0__QN, eco1_u_intake_port_armed_QN
   eco: every net with two or more pins is routed
   eco: 0 nets break the antenna rule
   lef_check: 151 pins and the outline of build/eco1/views/avs2_inverse_transform.lef against build/flow/views/avs2_inverse_transform.lef: equal

The release run
---------------

Run 22 ran ``signoff run signoff/avs2_inverse_transform_eco1.toml --out build/signoff/eco1 -j 14 --release`` (through ``make eco-signoff-run RELEASE=1``) on commit dc7b497, on cores 0 to 14, after the frozen configuration's run in the same make, which gave ``SIGNOFF PASS avs2_inverse_transform: 30 passed; not applicable: frozen, antenna, levels, faults`` with the figures of release 1.1 (its ``rtl`` check took 2,686 s). The ECO's run took 49 minutes, most of it in ``rtl``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 62 s
   PASS  bench        15 of 15 items passed, 76 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  placement    4 of 4 items passed, 160 s
   PASS  coverage     4 of 4 items passed, 165 s
   PASS  crossings    2 of 2 items passed, 176 s
   PASS  grid         7 of 7 items passed, 185 s
   PASS  frozen       6 of 6 items passed, 206 s
   PASS  parasitics   3 of 3 items passed, 270 s
   PASS  electrical   13 of 13 items passed, 272 s
   PASS  slack        36 of 36 items passed, 275 s
   PASS  corners      11 of 11 items passed, 286 s
   PASS  macros       7 of 7 items passed, 315 s
   PASS  gatesim      24 of 24 items passed, 377 s
   PASS  lvs          7 of 7 items passed, 387 s
   PASS  power        3 of 3 items passed, 460 s
   PASS  exceptions   3 of 3 items passed, 486 s
   PASS  constrained  19 of 19 items passed, 487 s
   PASS  clocks       10 of 10 items passed, 487 s
   PASS  sdc          20 of 20 items passed, 487 s
   PASS  routing      6 of 6 items passed, 514 s
   PASS  drc          3 of 3 items passed, 549 s
   PASS  ir           2 of 2 items passed, 594 s
   PASS  mutants      2 of 2 items passed, 598 s
   PASS  rtl          7 of 7 items passed, 2912 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_rate_32x32=1.28 bench_rate_64x64=4 bench_latency_4x4=14 synth_cells=74052 die_area_um2=24254 core_area_um2=22582 cell_area_um2=11737 wire_length_um=3.7795e+05 power_mw=35.968 period_ns=0.943 setup_slack_ns=0.003495 hold_slack_ns=0.005016 timed_endpoints=47512 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS avs2_inverse_transform_eco1: 31 passed; not applicable: antenna, levels, faults

The ``record`` check compared the run's main figures with the ECO's rows of ``runs/signoff.csv`` (run 19's) and found all 17 within 2%. Every item of every check reads as in run 21's ECO run at commit 38fa9a1; of the figures only the RTL simulation time differs. The report names these inputs, among others (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/eco1/final/eco1.odb``
     - b1f40db1e91b14b9
   * - ``build/eco1/final/eco1.gds``
     - 29b14d8e72d3e25e
   * - ``build/eco1/synth/netlist.v``
     - dd8c8764c35f007c
   * - ``eco/design.json``
     - 704ea71d2eb77ba0
   * - ``views/eco1/avs2_inverse_transform.lef``
     - d1fa2a28a1c17dc9
   * - ``views/eco1/avs2_inverse_transform_SS.lib``
     - 822ff83b63184937
   * - ``views/eco1/avs2_inverse_transform_FF.lib``
     - 916758af6156c5eb

Run 21's ECO run with ``--release`` at commit 38fa9a1 gave the same ``SIGNOFF PASS avs2_inverse_transform_eco1: 31 passed; not applicable: antenna, levels, faults`` on the same database; its ``rtl`` check took 3,088 s on 8 threads.

Against release 1.1
-------------------

Sign-off's figures; the release 1.1 column is the frozen sign-off run of run 21, whose figures equal those of the release 1.1 record. Setup and hold in ps, on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Cells added, removed, moved (fill not counted; goals at most 264, 28, 0)
     - -
     - 262, 24, 0
   * - Nets rerouted (goal at most 620)
     - -
     - 610
   * - Setup, func, SS / TT / FF
     - +4.4 / +82.4 / +120.8
     - +3.5 / +81.1 / +121.1
   * - Hold, func, SS / TT / FF
     - +14.4 / +9.4 / +5.0
     - +14.4 / +9.4 / +5.0
   * - Setup, shift, SS / TT / FF
     - +5,497.7 / +5,626.7 / +5,694.4
     - +5,485.5 / +5,626.6 / +5,692.9
   * - Hold, shift, SS / TT / FF
     - +14.4 / +9.4 / +5.0
     - +14.4 / +9.4 / +5.0
   * - Worst setup through the intake, func, SS
     - -
     - +3.5 (``coeff_data[26]`` to ``u_intake.port_armed``), the block's worst path
   * - Power at SS, workload (mW; estimates, the SRAMs' share from their typical-only model)
     - 35.93
     - 35.97
   * - Static IR, VDD / VSS (estimates, the SRAM currents from their typical-only model)
     - 1.27% / 1.70% (10.7 mV)
     - 1.27% / 1.70% (10.7 mV)
   * - Wire length (um)
     - 375,438
     - 377,945
   * - Placed cells, registers
     - 74,851, 11,686
     - 75,089, 11,689
   * - Clock: mean arrival at SS, port-register spread, slew
     - 280.6 ps, 24.9 ps, 47.8 ps
     - 280.8 ps, 25.0 ps, 47.8 ps
   * - Scan chains
     - 16 of 730 or 731 flops
     - 16 of 730 or 731 flops

In the functional mode at SS the worst path of release 1.2 runs from ``coeff_data[26]`` into the new ``u_intake.port_armed`` register, so the block's worst setup slack is also the worst through the intake. The ECO's own log reads the intake's hold at +6.3 ps at FF and +16.0 ps at SS on the flow's extraction (second round). The release figures equal run 19's (``r19-eco1-chains.rst``), which the record check compared within 2%.

The own checks
--------------

Run 22 ran every own check of both designs after the two sign-off runs. The closing line:

.. code-block:: text

   signoff: sign-off run exit 0, own checks exit 0; ECO 1 sign-off run exit 0, own checks exit 0

The frozen design's checks read as in run 16. The ECO's, on ``eco1.odb``, ``eco1.v``, the ECO's views and ``build/signoff/eco1``:

- Clock report: every SRAM clock pin within its limits and the flops' spread; flop insertion 273.9 to 323.4 ps at SS and 142.1 to 170.4 ps at FF, 11,689 flops.
- Floorplan and scan: every item passes, ``balance`` among them (chain lengths differ by 1: chains 0, 1, 2, 3, 5, 7, 10, 13 and 15 hold 731 flops, the others 730).
- Four-state on the patched RTL: 1 passed, 0 failed. SRAM clock on the patched RTL: 12 passed, 0 failed.
- Scan shift on ``eco1.v``: all 16 chains shift with 0 wrong bits, 11,689 of 11,689 scan flops on the chains, ``balance PASS lengths 730 to 731``. Reset gates: PASS from all four starts.
- Views: the LEF and both timing models read in OpenROAD and Yosys with 149 port bits, and every compared port (85 at SS, 211 at FF) within its bound of sign-off or worse.
- Workload figures: 1.28 and 4.00 samples a cycle and 14 cycles on the patched RTL and on both netlists from all four starts, with the run's sources named as commit dc7b497's ``rtl/``, ``tb/`` and ``model/`` after its three patches.
- Accumulator record: worst loop +591.6 ps at SS, as in release 1.1; SLVT 304 of 75,093 cells (0.4%).

The extraction that the accumulator record needed read, with the flow's own extraction, setup +0.7 ps at SS and hold +5.0 ps at FF in the functional mode, and hold +5.1 ps at FF in shift, as in run 19. Sign-off's extraction reads +3.5 ps of setup on the same database; the flow's reading is the lower one, as in runs 18 and 19.

The ECO's workload figures check, ``make eco-workload-figures``, failed in the make signoff at commit fccd10f, since its copy of the sources held ``rtl/`` and ``tb/`` but not ``model/``, which ``eco/model.patch`` changes. Commit 69e5733 copies ``model/`` too. On a clone whose ``eco/model.patch`` had one context line changed, the rebuilt copy fails with ``HEAD's eco/model.patch does not apply to HEAD's rtl/, tb/ and model/``.

What the release leaves open
----------------------------

Release 1.2 is closed: both configurations give ``SIGNOFF PASS`` and every own check passes in run 22, from stages that runs 20 and 21 built in the same clean clone, whose content run 22 found unchanged. Release 1.2 is commit dc7b497, tagged ``v1.2``.

- No single ``make signoff`` has gone from an entirely empty build folder to the closing line at commit dc7b497: run 21 went from the frozen stages to the closing line with one own check stopped on a make prerequisite, and run 22, with that prerequisite fixed, reused runs 20 and 21's stages.
- Setup at SS is +3.5 ps, against release 1.1's +4.4 ps, on the path into the new ``u_intake.port_armed``. Hold stays at +5.0 ps at FF.
- The picture ``doc/placed_eco1.png`` was drawn by ``make eco-picture`` from a copy of run 21's ``eco1.odb``.
