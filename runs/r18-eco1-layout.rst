Run 18: ECO 1 on release 1.1's final database
=============================================

ECO 1 (error recovery without reset) was made as a script on release 1.1's final database, rebuilt by make from the flow of commit 9c64973 (run 16's build, whose stages match release 1.1's by content). The patched RTL was synthesized by the frozen synthesis script, and ``eco/cones.py`` compared it with the frozen synthesis: five registers change their next state (``u_intake.port_error``, ``status_error``, and the three configuration registers) and three are new (``u_intake.port_armed`` and ``u_intake.skid_recovery[0]`` and ``[1]``). Every other register's cone was found equal by random simulation and then by an ABC equivalence check. The scripts ran at commit c0c6451 on six cores. The sign-off runs below ran at commit 6fdda10, whose ECO scripts are the same.

Steps
-----

The record "ECO 1 on release 1.1's layout" gives each step's counts and times in full. In short:

``eco/eco1.tcl`` copies the patched cones of the eight registers into the database (261 gates and three scan flops of the flow's kind), connects their inputs to the nets of the same registers and ports, and removes the 24 old cone cells that drive nothing once the registers are reconnected. The new flops take the clock leaf of the nearest intake register, ``scan_enable`` and the synchronous reset as synthesized. They are stitched into chain 1, the chain nearest the intake, which is then 733 flops long against 730 and 731 for the others. Fill next to the intake is removed (987 fillers), the new cells are placed with every start cell locked, and 230 fillers go back. The 520 changed nets are routed in detail with 0 violations and 0 antenna violations.

Setup at SS was then -124.8 ps on the new registers' input paths, from ``coeff_data`` through six levels of OR gates that the synthesis had mapped in LVT at the smallest size. The first repair round resized and swapped the threshold voltage of the new cells alone (start cells and unchanged nets held by dont-touch flags), which read +3.5 ps on Steiner estimates, and -6.1 ps once routed and extracted. The second round removed the two synthesis buffers in front of the ``skid_recovery`` D pins (-6.1 to -3.2 ps) and repaired setup to 15 ps on estimates. Hold needed nothing in either round.

.. code-block:: text

   eco: cones: 264 cells added (3 flops, 261 gates), 24 old cone cells removed, 329 kept
   eco: chain lengths 730 733 731 730 730 731 730 731 730 730 731 730 730 731 730 731, before 730 730 731 730 730 731 730 731 730 730 731 730 730 731 730 731
   eco: round 1, before repair, intake: setup SS -124.8, hold FF 6.3, hold SS 16.1
   eco: round 2, after buffer removal, func: setup SS -3.2 (total -3.2), hold FF 5.0 (total 0.0), hold SS 14.4 (total 0.0)
   eco: eco1.odb, func: setup SS 0.8 (total 0.0), hold FF 5.0 (total 0.0), hold SS 14.4 (total 0.0)
   eco1.odb, func: intake setup at SS 0.8 ps, coeff_data[26] to u_intake.port_armed$_SDFF_PP0_/D

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - cones, edit and placement
     - about 60
   * - detailed route of the changed nets
     - 1,980
   * - extraction, each mode
     - 300 and 190
   * - repair, round 1 and round 2
     - 680 and 715
   * - detailed route of each round's repairs
     - 1,584 and 2,060

Each detailed route takes 25 to 35 minutes however small the change, because the router works over the whole database.

Sign-off
--------

``signoff run signoff/avs2_inverse_transform_eco1.toml`` ran on ``eco1.odb`` with every check but coverage, mutants, rtl, rebuilt, levels, faults and record, on five cores: 26 passed, antenna not applicable (``SIGNOFF PARTIAL``). A run on the first routed database, before any repair, gave ``rtl`` PASS (7 of 7 items, 5,746 s): the final netlist's logic differs from it only by sizes and the two removed buffers, which ``equiv`` covers on ``eco1.odb``. Coverage and mutants ran on the same patched RTL and bench in the ECO 1 bench record. The frozen check passes with the three new registers excepted from the kept clock tree.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 327 s
   PASS  frozen       6 of 6 items passed, 429 s
   PASS  slack        36 of 36 items passed, 775 s
   PASS  gatesim      24 of 24 items passed, 1955 s
   PASS  drc          3 of 3 items passed, 2208 s
   SIGNOFF PARTIAL avs2_inverse_transform_eco1 (not signed off): 26 passed; not applicable: antenna; not run: coverage, mutants, rtl, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 16)
     - ECO 1 (run 18)
   * - cells added, removed, moved (fill not counted), resized
     - -
     - 262, 24, 0, 0
   * - nets rerouted
     - -
     - 592
   * - placed cells
     - 74,851
     - 75,089
   * - registers
     - 11,686
     - 11,689
   * - setup at SS, func and shift (ps)
     - +4.4, +5,498
     - +3.3, +5,486
   * - setup at FF, func (ps)
     - not recorded
     - +121.2
   * - hold at FF, func and shift (ps)
     - +5.0, +5.0
     - +5.0, +5.0
   * - hold at SS, func and shift (ps)
     - +14.4, +14.4
     - +14.4, +14.4
   * - worst setup through the intake at SS, the flow's extraction (ps)
     - +79 on ``port_error`` (read from the frozen database)
     - +0.8 on ``port_armed``
   * - power at SS, workload (mW)
     - 35.9
     - 36.0
   * - static IR drop
     - 1.70%
     - 1.70% (10.7 mV)
   * - wire length (um)
     - 375,438
     - 377,893
   * - router and DRC violations
     - 0, 0
     - 0, 0

The workload figures are unchanged (1.28 and 4.00 samples a cycle, 14 cycles for the intra 4x4 block), and the LEF's 151 pins and outline equal release 1.1's (``eco/lef_check.py``).

Own checks
----------

On ``eco1.v`` the scan shift passes on every one of the 16 chains with 0 wrong bits, every one of the 11,689 scan flops is on a chain, and the reset reaches every gated register from all four starts. The scan shift check and the floorplan check both fail their balance rules (lengths 730 to 733, where they allow a spread of one), because the three new flops all went into chain 1 as the ECO's plan asks. This stands in the pending list. Every other item of the floorplan check passes on ``eco1.odb``. The clock report passes (every SRAM clock pin within its limits and the flops' spread, flop insertion 273.9 to 323.4 ps at SS and 142.1 to 170.4 ps at FF), and the accumulator record gives the same worst loop as release 1.1 (+591.6 ps at SS). Four-state and the SRAM clock test pass on the patched RTL. The view checks and the workload figures need the ECO's views and a whole sign-off run, and have not run.

.. code-block:: text

   scan_shift: balance FAIL lengths 730 to 733
   scan_shift: coverage PASS 11689 of 11689 scan flops on the chains, 0 on none []
   floorplan: FAIL balance      chain lengths differ by 3
   clock: every SRAM clock pin within its limits and the flops' spread
   paths: worst loop 591.6 ps in u_second_pass g_lane[11], SLVT 0.4% of the block

Not done
--------

No whole sign-off run of the ECO's configuration has run yet, so the ECO is not signed off. A sign-off run of the frozen configuration on this tree (commit 6dc3fc3, release 1.1's build) passed the 27 checks that it finished, and was killed by the kernel's out-of-memory handler during rtl (the sign-off process held 14 GB), when four sign-off runs and the ECO's route shared the machine. The frozen configuration's last whole run is therefore still run 16, and at most two sign-off runs should share this machine. The goals on the cells moved, added and removed and the nets rerouted were added to the configuration after this run started, and were compared by hand with its figures (0, 262, 24 and 592 against 0, 264, 28 and 620). The ECO's views are not yet committed under ``views/``, so the configuration has no ``[[rebuilt]]`` entry. The setup margin at SS is 3.3 ps against release 1.1's 4.4 ps.
