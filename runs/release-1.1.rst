Release 1.1
===========

Release 1.1 is commit e5f3ec1, tagged ``v1.1``. Its database and views are run 15's (``r15-tree-and-chains.rst``). Run 15 was built by the flow of commit b5af531 in a build folder that took its synthesis to placement stages from run 14's, whose inputs are unchanged by content. The release commit's flow differs from b5af531's in one stage input, ``flow/chains.tcl``, which since commit 9c64973 skips a path's top-level port in the chain search. By reading, that change alters the post-route stage only where the old search would have stopped it with an error, and run 15's stage ran without one. Its pending list is empty.

The release run
---------------

``signoff run signoff/avs2_inverse_transform.toml --release --out build/signoff/release-1.1 -j 7`` ran on commit e5f3ec1, on cores 8 to 14, against run 15's build folder, while run 16's flow ran on the other cores. It took 104 minutes, and the ``rtl`` check, the last to end, took 6,167 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 650 s
   PASS  clocks       10 of 10 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 1872 s
   PASS  mutants      2 of 2 items passed, 2108 s
   PASS  rtl          7 of 7 items passed, 6167 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_rate_32x32=1.28 bench_rate_64x64=4 bench_latency_4x4=14 synth_cells=74011 die_area_um2=24254 core_area_um2=22582 cell_area_um2=11713 wire_length_um=3.7544e+05 power_mw=35.931 period_ns=0.943 setup_slack_ns=0.0044 hold_slack_ns=0.005017 timed_endpoints=47500 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS avs2_inverse_transform: 30 passed; not applicable: frozen, antenna, levels, faults

The ``record`` check compared the run's main figures with ``runs/signoff.csv`` of run 15's recording run and found all 17 within 2%. The report names these inputs, among others (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/flow/final/final.gds``
     - 06287ac426a51601
   * - ``build/flow/final/final.odb``
     - eb715191c00f0acd
   * - ``build/flow/synth/netlist.v``
     - b664747f313d41ab
   * - ``views/avs2_inverse_transform.lef``
     - d1fa2a28a1c17dc9
   * - ``views/avs2_inverse_transform_SS.lib``
     - 742e953418193c2c
   * - ``views/avs2_inverse_transform_FF.lib``
     - 32851e6b331fe529

What the release leaves open
----------------------------

Sign-off and the project's own checks pass on run 15, so the block is closed in this release. The margins are +4.4 ps of setup at SS and +5.0 ps of hold at FF. When the release run was made, no single run of the flow had yet gone from an empty build folder to sign-off; run 16 does that on the main line.
