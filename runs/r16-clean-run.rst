Run 16: one make signoff from an empty build folder
===================================================

Run 16 took the frozen RTL from an empty build folder through every stage, the views and a whole sign-off run with ``--record``, as one ``make signoff RECORD=1 THREADS=8 CPUS=0-7`` in a clean checkout of commit 9c64973. It is the first run of the current flow that no earlier build folder fed. Sign-off gave ``SIGNOFF PASS`` with 29 checks passed and five not applicable, every own check of the project passed, and every figure equals run 15's.

How it ran
----------

The checkout's ``build/`` was a link to a new, empty folder, so every stage ran. Every stage up to the post-route ECO stage ran beside a flow experiment on cores 8 to 13 (run 17), which may explain why the detailed route took 61 minutes against run 14's 51. The power-source step and the views left every committed file unchanged: ``git status`` was clean once the views were written, and sign-off's rebuilt check found the LEF and both timing models equal to those in ``views/``. A first attempt at the same commit reached the sign-off run earlier and was stopped there when its machine restarted. This run repeats it from the start.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Cells
     - Worst setup at SS (ps)
   * - synthesis
     - 286
     - 74,011
     - -
   * - floorplan, scan swap, power grid
     - 155
     - 77,351 with taps
     - -
   * - global placement
     - 139
     - 71,523
     - -7,595.7 (unbuffered)
   * - placement and repair
     - 1,770
     - 74,459
     - -251.2
   * - clock tree
     - 1,928
     - 75,583
     - -291.1
   * - repair after the tree
     - 530
     - 77,706
     - +0.3
   * - global route and repair
     - 1,400
     - 78,184
     - -31.1
   * - detailed route
     - 3,661
     - 78,184
     - -48.0 (extracted)
   * - post-route ECO, extraction, repair, routing and extraction again
     - 3,254
     - 78,191
     - +4.4 (extracted)
   * - finish and views
     - 805
     - 74,855 without fill and taps
     - +4.4

Every figure in the stage reports equals the one recorded for run 15, from the synthesized cell count to the ECO stage's last line, and the netlist and the databases after global placement, placement and the tree have the same SHA-256 as the first attempt's (the first 16 hex digits compared). The databases from the repair after the tree on differ in bytes from the first attempt's, while every timing figure and count in their reports is the same. That was not traced further. The ECO stage folded the same three chains, added 7 cells and resized or moved 3, and routed its 49 nets in one attempt with 0 violations:

.. code-block:: text

   eco: routed.odb, func: setup SS -48.0 (total -371.4), hold FF 3.4 (total 0.0), hold SS 14.3 (total 0.0), slew/cap/fanout misses SS 0/0/0, FF 0/0/0
   eco: after folding buffer chains, func: setup SS 2.1 (total 0.0), hold FF 3.4 (total 0.0), hold SS 14.3 (total 0.0), slew/cap/fanout misses SS 0/0/0, FF 0/0/0
   eco: after repair, before legalizing, func: setup SS 7.2 (total 0.0), hold FF 5.0 (total 0.0), hold SS 14.4 (total 0.0), slew/cap/fanout misses SS 0/0/0, FF 0/0/0
   eco: 7 cells added, 3 resized or moved, 0 removed
   eco: 0 violations after detailed routing
   eco: eco.odb, func: setup SS 4.4 (total 0.0), hold FF 5.0 (total 0.0), hold SS 14.4 (total 0.0), slew/cap/fanout misses SS 0/0/0, FF 0/0/0
   eco: eco.odb, shift: hold FF 5.1 (total 0.0), hold SS 18.7 (total 0.0), slew/cap/fanout misses SS 0/0/0, FF 0/0/0, 3753 of 11690 registers clocked

The chain fold's port guard of commit 9c64973 ran here for the first time in the stage. No path of this database ends a chain at a port, so it changed nothing, as the equal figures show.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 536 s
   PASS  lvs          7 of 7 items passed, 742 s
   PASS  electrical   13 of 13 items passed, 836 s
   PASS  slack        36 of 36 items passed, 850 s
   PASS  clocks       10 of 10 items passed, 1282 s
   PASS  drc          3 of 3 items passed, 1814 s
   PASS  mutants      2 of 2 items passed, 1908 s
   PASS  rtl          7 of 7 items passed, 5864 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS avs2_inverse_transform: 29 passed; not applicable: frozen, antenna, levels, faults, record

The sign-off run took 108 minutes on eight threads, most of it in ``rtl``, whose items read as in run 15: 11,845 of 11,866 registers' next states proved equal to the RTL and 0 differences in 64 random runs of 20,000 cycles. The 15 recorded figures left ``runs/signoff.csv`` unchanged, byte for byte. Every other figure of the report equals run 15's as well:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
   * - Setup at SS, functional (ps)
     - +4.4, ``u_first_pass.total[1][20]``
   * - Hold at FF and at SS, both modes (ps)
     - +5.0 and +14.4
   * - Setup in shift at SS (ns)
     - +5.50
   * - Placed cells, wire, vias
     - 74,851, 375,438 um, 822,211
   * - Clock latency, skew, port register spread, slew (ps)
     - 280.6, 42.7, 24.9, 47.8
   * - Power at SS (mW), of it SRAM (estimate) and clock
     - 35.9, 11.6, 5.7
   * - Static IR drop
     - 1.70% (10.7 mV) on VSS, 1.27% on VDD
   * - DRC and router violations
     - 0, 0

The margins stay thin, and the SRAM paths, power and IR rest on the SRAM's typical-only model, as in run 15.

Own checks
----------

``make signoff`` ran the project's checks after the sign-off run, and each passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report``
     - pass: flops 273.9 to 323.4 ps at SS and 142.1 to 170.1 ps at FF, the 8 SRAM clock pins within 9.6 ps of the flop mean at SS
   * - ``make check-floorplan``
     - pass, utilization 54.02% at the start of placement
   * - ``make four-state``
     - pass
   * - ``make sram-clock``
     - pass, 9 of 9 bench runs
   * - ``make scan-shift``, ``make gate-reset``
     - pass, 16 chains of 730 or 731 flops flushed, reset from three random starts and from ones
   * - ``make check-views``
     - pass, 84 ports compared at SS and 211 at FF
   * - ``make workload-figures``
     - pass, 1.28 and 4.00 samples a cycle and 14 cycles on the RTL and both netlists
   * - ``make accumulator-paths``
     - written, the same text as ``r15-accumulator-loops.txt`` apart from its header; worst loop +591.6 ps

``make picture`` on the final database rewrote ``doc/placed.png`` with the same bytes as run 15's picture. The clock report and the loop list also equal run 15's. That this run closes exactly where run 15 did is expected, since run 15 differed only in where it took its first stages from, and the port guard changed nothing here.

``.ci/run`` passed 7 of 7 steps with an empty home folder at commit fb05f58, whose flow, constraints, RTL and tests differ from 9c64973 only by the ``mutant-proofs`` target of the Makefile, which CI does not run, on cores 8 to 13 beside this run's sign-off.
