ECO 1 on release 1.1's layout
==============================

ECO 1 lets the coefficient intake leave its error state without a reset (the patch in ``eco/coefficient_intake.patch``). It was made as an all-layer change of release 1.1's final database, ``build/flow/final/final.odb``, which no stage of the frozen flow built again. Every step ran through the make targets below with ``THREADS=6 CPUS=0-5``, in a build folder that held a copy of release 1.1's build, and each OpenROAD session ran in ``build/eco1/run``, whose ``build/flow`` is the ECO's build folder.

.. list-table::
   :header-rows: 1

   * - Target
     - Step
     - Time (s)
   * - ``eco-synth``
     - the frozen synthesis script on the patched RTL
     - 262
   * - ``eco-cones``
     - ``eco/cones.py``: comparison of both syntheses and the cones of the changed registers
     - 108
   * - ``eco-edit``
     - ``eco/eco1.tcl``: cone copy, sweep, new scan flops, placement in fill, incremental global route
     - 87
   * - ``eco-route``
     - ``eco/eco1_route.tcl``: detailed route of the changed nets and the antenna check
     - 1,983
   * - ``eco-db``
     - extraction in each mode, two rounds of ``eco/eco1_repair.tcl``, each routed again
     - 5,850
   * - ``eco-gds``
     - DEF, netlist and SPEF of ``eco1.odb``, and ``flow/stream.py``
     - 580
   * - ``eco-views``
     - ``flow/views.tcl`` at SS and at FF, and the LEF check against release 1.1's abstract
     - 294

Changed logic
-------------

``eco/cones.py`` cuts both synthesis netlists at their registers, macros, clock gates and ports, and compares every cone end. Random simulation over 1,024 patterns showed four ends to differ, and ABC's ``cec`` gave a counterexample for a fifth and proved the other 24,051 equal. Synthesis restructured much of the design (the patched netlist has 435 fewer AO21 cells, for one), but no other register changed in function. The intake's ``error`` register is called ``status_error`` in both netlists, because yosys names it after the output port that it drives.

.. list-table::
   :header-rows: 1

   * - Register
     - Change
     - Patched cone (gates)
   * - ``status_error`` (``u_intake.error``)
     - next state
     - 193
   * - ``u_intake.config_bit_depth_10``
     - next state
     - 181
   * - ``u_intake.config_bypass``
     - next state
     - 177
   * - ``u_intake.config_clip``
     - next state
     - 176
   * - ``u_intake.port_error``
     - next state
     - 42
   * - ``u_intake.port_armed``
     - added
     - 28
   * - ``u_intake.skid_recovery[0]``
     - added
     - 32
   * - ``u_intake.skid_recovery[1]``
     - added
     - 33

The union of the cones is 261 gates, most of them a copy of the head multiplexer and the zero test of the configuration packet. They were copied with the three new registers, which became ``SDFHx1`` scan flops. Of the 353 cells in the old cones, 24 drove nothing afterwards and were removed, and 329 still feed other registers.

Each new flop is clocked from the leaf net of the nearest intake register (``clknet_leaf_59``, ``61`` and ``62``) and takes its SE from the same register's net on the ``scan_enable`` buffer tree. All three were stitched into chain 1, ahead of the chain flop nearest to each:

.. code-block:: text

   chain lengths 730 733 731 730 730 731 730 731 730 730 731 730 730 731 730 731, before 730 730 731 730 730 731 730 731 730 730 731 730 730 731 730 731

Every new cell was placed in the run of fill nearest its target, and only the fillers under it were removed. ``detailed_placement`` with every start cell locked then reported no displacement. Over the edit and both repair rounds, 1,404 fillers were removed and 644 put back with the finish stage's masters.

Routing and repair
------------------

The edit rerouted 520 nets, and the first repair round 71 and the second 8. Each detailed route ended with no violation (698, 104 and 19 after the first iteration) and ``check_antennas`` found no violation on any of them.

The routed edit missed setup at SS by 124.8 ps, on the paths from ``coeff_data`` into the new registers. The copied zero test is a chain of six OR4 and OR5 gates, because ABC sized the cone without the 425 ps input budget. Both repair rounds hold every start cell and every unchanged net with dont-touch flags, so the resizer can only size, swap pins and change the threshold voltage of new cells. The first round reached +3.5 ps on Steiner estimates of the nets it changed, which read -6.1 ps once routed and extracted. The second round removed the two synthesis buffers in front of the ``skid_recovery`` D pins and repaired to 15 ps. Hold needed no repair in either round.

Worst slack in ps, from ``flow/extract.tcl`` in a session per mode (total negative slack in parentheses where not 0):

.. list-table::
   :header-rows: 1

   * - Database
     - Setup SS, func
     - Hold FF, func
     - Hold SS, func
     - Hold FF, shift
     - Hold SS, shift
   * - Release 1.1 (``eco.odb``)
     - +4.4
     - +5.0
     - +14.4
     - +5.1
     - +18.7
   * - Edit, routed
     - -124.8 (-466.8)
     - +5.0
     - +14.4
     - +5.1
     - +15.7
   * - First round, routed
     - -6.1 (-14.8)
     - +5.0
     - +14.4
     - +5.1
     - +15.7
   * - ``eco1.odb``
     - +0.8
     - +5.0
     - +14.4
     - +5.1
     - +15.6

On ``eco1.odb``, ``make eco-intake`` reads the intake's worst setup at SS as +0.8 ps (``coeff_data[26]`` to ``u_intake.port_armed``), and its worst hold as +6.2 ps at FF and +15.9 ps at SS in the functional mode, and +6.2 and +15.6 ps in shift mode. No slew, capacitance or fanout limit is missed at either corner.

Sign-off
--------

``signoff run signoff/avs2_inverse_transform_eco1.toml --only frozen,placement,routing,timing --out build/signoff/eco_phys -j 6`` on ``eco1.odb``, once the ``[frozen]`` table listed the three new registers under ``except``:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 97 s
   PASS  electrical   13 of 13 items passed, 378 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 387 s
   PASS  corners      11 of 11 items passed, 401 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        36 of 36 items passed, 401 s
           note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  frozen       6 of 6 items passed, 442 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  exceptions   3 of 3 items passed, 742 s
   PASS  constrained  19 of 19 items passed, 743 s
   PASS  clocks       10 of 10 items passed, 743 s
   PASS  sdc          20 of 20 items passed, 743 s
   PASS  routing      6 of 6 items passed, 965 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: die_area_um2=24254 core_area_um2=22582 cell_area_um2=11737 wire_length_um=3.7789e+05 period_ns=0.943 setup_slack_ns=0.003341 hold_slack_ns=0.005016 timed_endpoints=47512 exceptions=2 excepted_endpoints=0
   SIGNOFF PARTIAL avs2_inverse_transform_eco1 (not signed off): 11 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, macros, grid, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The same run without ``except`` failed ``frozen`` on ``clock_tree`` alone, with the three names as they stand in the list. Its frozen figures were cells_added 262, cells_removed 24, cells_resized 0, cells_moved 0 and nets_rerouted 592, and the goals bound them a little above those counts. Sign-off reads setup at SS as +3.3 ps, at ``u_intake.main_in_flight[4]`` from ``u_intake.skid_read``, whose output now also drives the copied head multiplexer, and +3.8 ps at ``u_intake.port_armed``. Hold is +5.0 ps at FF, and setup in shift mode +5,486 ps.

``signoff run signoff/avs2_inverse_transform_eco1.toml --only frozen,goals --out build/signoff/eco_goals -j 6`` judged the four ECO goals as passed (cells_moved 0 of at most 0, cells_added 262 of 275, cells_removed 24 of 28, nets_rerouted 592 of 620). The same check gave errors for the four goals that the limits file includes (both bench rates, the 4x4 latency and the die area), since a run of two checks measures none of those figures, so its verdict was ``SIGNOFF FAIL``.

Not done
--------

- Sign-off ran only the groups above, and ``goals`` alone beside ``frozen``. The ``equiv``, ``rtl``, ``gatesim``, ``structure``, ``crossings``, ``antenna``, ``drc`` and ``lvs`` checks have not run on ``eco1.odb``, so the ECO's netlist is not yet proved equal to the patched synthesis. ``eco/cones.py`` compared the two synthesis netlists only.
- ``make scan-shift`` has not run on ``eco1.v``, so chain 1 with its three new flops has not been flushed in simulation.
- The setup margin at SS is thinner than release 1.1's: +0.8 ps by the flow's extraction and +3.3 ps by sign-off, against +4.4 ps.
- The copied cones duplicate the head multiplexer and the zero test that the database already holds, which costs most of the 262 cells. Reusing the database's own nets where their function is equal would keep the cones shallower, and has not been tried.
- The repair script and ``eco/eco1_intake.tcl`` each define the intake's slack search, because moving it into the shared helpers would change the inputs of every ECO stage.

Run 18's sign-off run, made afterwards on the same ``eco1.odb``, ran ``equiv``, ``gatesim``, ``structure``, ``crossings``, ``drc`` and ``lvs`` there, all passing, and the scan shift flushed all 16 chains of ``eco1.v`` with 0 wrong bits (run 18's record).
