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

Run 22's frozen sign-off run gave ``SIGNOFF PASS avs2_inverse_transform: 30 passed; not applicable: frozen, antenna, levels, faults`` with the figures of release 1.1 (its ``rtl`` check took 2,686 s on 14 threads). Its ECO sign-off run with ``--release`` and its own checks were still running when this version of the record was written. Run 21's ECO run with ``--release`` at commit 38fa9a1 gave:

.. code-block:: text

   SIGNOFF PASS avs2_inverse_transform_eco1: 31 passed; not applicable: antenna, levels, faults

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
   * - Power at SS, workload (mW)
     - 35.93
     - 35.97
   * - Static IR, VDD / VSS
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

In run 21 every own check of the frozen design passed, and every own check of the ECO except the accumulator record (see above). Run 22's own checks had not run when this version was written.

What the release leaves open
----------------------------

Release 1.2 is not made yet: it waits for run 22's ECO sign-off run and own checks.
