Release 1.0
===========

Release 1.0 is commit 997532a, tagged ``v1.0``. Its database is run 14's (``r14-closing-run.rst``), built by the flow of commit 1bdffce in a clean checkout from an empty build folder. The release commit's flow equals 1bdffce's in every stage input; it adds the SRAM clock test, the layout picture and port report targets, the views of run 14, the recorded figures and the documents. Its pending list holds one project row, the clock report's SRAM miss, and nothing that sign-off judges.

The release run
---------------

``signoff run signoff/avs2_inverse_transform.toml --release --out build/signoff/release-1.0 -j 7`` ran on commit 997532a, on cores 8 to 14, against run 14's build folder, while run 15's post-route stage ran on the other cores. It took 107 minutes; the ``rtl`` check, the last to end, ended 100 minutes in.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 650 s
   PASS  clocks       10 of 10 items passed, 1061 s
   PASS  drc          3 of 3 items passed, 1740 s
   PASS  rtl          7 of 7 items passed, 5971 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_rate_32x32=1.28 bench_rate_64x64=4 bench_latency_4x4=14 synth_cells=74011 die_area_um2=24254 core_area_um2=22582 cell_area_um2=11740 wire_length_um=3.7696e+05 power_mw=35.964 period_ns=0.943 setup_slack_ns=0.002213 hold_slack_ns=0.005026 timed_endpoints=47500 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS avs2_inverse_transform: 30 passed; not applicable: frozen, antenna, levels, faults

The ``record`` check compared the run's main figures with ``runs/signoff.csv`` of run 14's recording run and found all 17 within 2%. The report names these inputs, among others (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/flow/final/final.gds``
     - 8bcddb4d5a1af64a
   * - ``build/flow/final/final.odb``
     - b3d4aec3808d3ba3
   * - ``build/flow/synth/netlist.v``
     - b664747f313d41ab
   * - ``views/avs2_inverse_transform.lef``
     - d1fa2a28a1c17dc9
   * - ``views/avs2_inverse_transform_SS.lib``
     - 1a21f676215a1849
   * - ``views/avs2_inverse_transform_FF.lib``
     - a48348e25d2bd0db

An earlier ``--release`` run on commit bbde690 of the main line, whose sign-off inputs equal the release commit's (the two differ in the tree stage script and in documents, which sign-off does not read), gave the same verdict with 30 checks passed. It served as a trial, since that commit's flow no longer builds run 14's database.

What the release leaves open
----------------------------

The project's clock report fails on release 1.0: bank 3's SRAM write clock arrives 31.9 ps after the last flop at SS and 10.3 ps after it at FF, and bank 2's 4.2 ps before the first flop at FF, where the plan balances the SRAM clocks to the registers' mean. Sign-off's clock and slack checks pass, so the SRAM paths meet timing with these arrivals, and the integration notes of the release give them in their clock table. The margins are +2.2 ps of setup at SS and +5.0 ps of hold at FF. Run 15 on the main line, after the release, closes the clock report (``r15-tree-and-chains.rst``); it has not been released.
