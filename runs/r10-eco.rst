Run 10: post-route ECO stage
============================

Run 10 is the first run of the post-route ECO stage (``make eco``, commit cf92e4f) that now sits between detailed routing and the finish. It started from the routed database of a whole run of the frozen netlist that was still going on at the time. That run's inputs to detailed routing (``flow/config.tcl``, ``flow/setup.tcl``, ``constraints/func.sdc``, ``flow/detail_route.tcl``) hash the same as at this commit. The database was copied into the build folder, and the stage ran with ``make -o build/flow/route/routed.odb eco THREADS=4 CPUS=11-14``.

The stage takes these steps, with each extraction and each detailed route in an OpenROAD session of its own:

1. Extract the routed wires with the kit's rules (``rcx_patterns.rules``, the one set that sign-off uses on ASAP7) and report the functional mode, then read the same SPEF under the shift constraints.
2. Read the SPEF at SS and FF, and repair slew, capacitance and fanout with 5% to spare, setup at SS to +5 ps by sizing, pin swaps and Vt alone, and hold with a 5 ps margin and ``scan_enable`` free, without taking setup below +5 ps. Figures are reported before each step.
3. Legalize with every unchanged cell locked, remove the wires of every net whose pins changed or moved, and route those nets globally in incremental mode.
4. Route them in detail, in a new session for each stop on a pin without access point.
5. Extract again and report both modes on the result.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed database
     - After the stage
     - Sign-off on the result
   * - Setup at SS, functional (ps)
     - -16.4 (total -39.4)
     - +5.8 (total 0)
     - +5.8
   * - Hold at FF, functional (ps)
     - +0.7
     - +5.1
     - +5.1
   * - Hold at SS, functional (ps)
     - +15.1
     - +17.1
     - +16.9
   * - Hold at FF and SS, ``scan_enable`` free (ps)
     - +0.7, +15.1
     - +5.1, +17.1
     -
   * - Hold at FF and SS, shift constraints (ps)
     - +5.2, +23.6
     - +5.2, +23.6
     - +5.1, +16.9
   * - Slew and capacitance misses, both modes, SS and FF
     - 0, 0
     - 0, 0
     - 0, 0 (worst slew 292.2 ps at SS)
   * - Cells in the database
     - 78,237
     - 78,241
     -
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
     -

The sign-off column is ``signoff run --only slack,electrical`` on the finish stage's database of this result. Every slack and electrical item passed. Both checks still failed, because the pending rows for hold at FF, slew at SS and port buffers had nothing left under them. Sign-off reads the SRAM paths from its typical-only view, so they are estimates.

.. code-block:: text

   eco: routed.odb, func: setup SS -16.4 (total -39.4), hold FF 0.7 (total 0.0), hold SS 15.1 (total 0.0), slew/cap/fanout misses SS 0/0/0, FF 0/0/0
   [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
   [INFO RSZ-0043] Swapped pins on 2 instances.
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   eco: 4 cells added, 6 resized or moved, 0 removed
   eco: 33 nets to route again, 0 of them unrouted here
   [ERROR DRT-1231] Pin u_transform_4x4.columns\[2\]\[43\]$_DFFE_PP_/SE does not have access point
   eco: u_transform_4x4.columns\[2\]\[43\]$_DFFE_PP_/SE has no access point, removed the wires of net2465
   eco: 0 violations after detailed routing
   eco: eco.odb, func: setup SS 5.8 (total 0.0), hold FF 5.1 (total 0.0), hold SS 17.1 (total 0.0), slew/cap/fanout misses SS 0/0/0, FF 0/0/0
   slack  hold/func/FF: 0.005122 ns, u_transform_4x4.input_mode[3]$_DFF_P_/QN to main_block_done$_SDFF_PP0_/SI

The routed database had no slew miss and met hold by 0.7 ps, because its flow already carried the slew margin and port buffers that run 7 lacked. Its setup miss of 16.4 ps at SS on five endpoints was closed by six swaps to SLVT and two pin swaps. Four hold buffers then lifted hold at FF from +0.7 to +5.1 ps, one of them on ``core_rst_n`` and one on ``coeff_data[0]``. repair_design had no pin within its 5% margin. SLVT stayed at 0.3% of cells. The second detailed route took iterations of 294, 8, 11 and 0 violations and left 377,135 um of wire and 823,368 vias, against 377,133 um and 823,368 in the routed database.

.. list-table::
   :header-rows: 1

   * - Session
     - Time (s)
     - Peak memory (GB)
   * - Extraction and functional report, routed database
     - 398
     - 2.95
   * - Shift report, routed database
     - 278
     - 2.49
   * - Repair, legalizing, incremental global route
     - 740
     - 3.91
   * - Detailed route, stopped on DRT-1231
     - 1,405
     - 12.25
   * - Detailed route, new session
     - 2,548
     - 12.75
   * - Extraction and functional report, result
     - 241
     - 2.96
   * - Shift report, result
     - 158
     - 2.49
   * - Whole stage, 4 threads
     - 5,768
     - 12.75

Pin access is most of each detailed route (14 minutes on 4 threads), because the router computes it again for every cell.

Problems found
--------------

Before the stage ran on this design, its steps were tried on the stock ``gcd`` block of the kit, routed by the installed flow scripts into the build folder. repair_design on a routed database stopped with ``RSZ-0074 Failed to build tree from global routes ... found route to 1 pins, expected 2`` on nets whose pins share one gcell, whether the global routes came from the database's guides or from a fresh global route. On the globally routed database of the same block it stopped the same way with routes read from the guides, and passed only after pin access and a fresh global route. The stage therefore estimates the nets that repair_design changes by Steiner trees. repair_timing switches itself back to incremental global routes while every net is routed, and sizing and hold buffers worked that way.

The resizer removes the wires of every net that it changes, so the stage's own unrouting found nothing left to remove. It remains for the nets of cells that legalizing moves.

A first pass of run 10 ran an earlier version of the stage on 3 threads, which retried in the same session. The router stopped with DRT-1231 at the ``SE`` pin of a scan flop far from any change, on the scan enable net ``net2465``. The retry removed that net's wires and routed again in the same session, and the second route stayed at 104 violations from iteration 3 to iteration 64, with no time spent on them. 104 was also the count at which the first route had stopped. The retry now writes the database and leaves the new route to a new session, and that session converged in four iterations. The failing route did stop the stage with a nonzero status, as it should.

Under the shift constraints, ``scan_enable`` at 1 holds the test enable of every clock gate, and OpenSTA then passes no clock edge through the gates. Only 3,769 of the 11,728 registers were clocked in the shift report, and its hold at SS (+23.6 ps) read 6.7 ps better than sign-off's +16.9 ps, which times the gated registers too. The stage therefore also reports hold with ``scan_enable`` free under the functional constraints, as hold repair sees it. That figure matched sign-off's shift hold at FF (+5.1 ps) and came within 0.2 ps of it at SS.

Not checked
-----------

- Only the slack and electrical checks of sign-off ran on the result. Routing, DRC, LVS, antennas, the clock checks and the rest have not run on a database that has been through the stage, and no whole ``make signoff`` has run with it.
- The stage ran on a copied database from another build, with ``make -o`` on ``routed.odb``, and not from a clean checkout.
- The checks for unrouted nets and for an unparsed line of the violation report have not been seen to fail. The check on router violations failed the stage once, in the first pass.
- The stage's slew and capacitance repair had nothing to do on this database, so its 5% margin was not tried on extracted wires.
- The retry after DRT-1231 has run once, on one pin.
- The pending rows for hold at FF, slew at SS and port buffers have no failure under them on this result. They stay until a whole sign-off run confirms it.
