ECO 1: model, bench, coverage and mutants
=========================================

ECO 1 (error recovery without reset) adds ``clear_error`` to the configuration packet and ends the error window with a recovery packet. The frozen RTL, testbench and model stay as released in 1.1. The ECO's changes to them are unified diffs in ``eco/``, which ``make eco-source`` applies to a copy in ``build/eco1/source`` before it writes that copy's vectors. The model and bench patches were written from Interface of the inverse transform partition (Errors, Recovery (ECO 1), Ordering and shared resources, Reset) alone. The intake patch was only run through the bench, and its source was not read.

Every run below was made on commit 3998466 with the patched RTL, pinned to five CPUs:

.. code-block:: text

   make eco-source
   cd build/eco1/source && python3 -m pytest -q model
   signoff run signoff/avs2_inverse_transform_eco1.toml --only lock,design,bench --out build/signoff/eco_bench -j 5
   signoff run signoff/avs2_inverse_transform_eco1.toml --only coverage,mutants --out build/signoff/eco_mutants -j 5
   signoff run signoff/avs2_inverse_transform.toml --only lock,design,bench --out build/signoff/frozen_bench -j 5

Model
-----

``eco/model.patch`` makes the patched model the ECO model. Bit 59 is legal on a configuration packet. Each beat of an error window is placed by its transfer edge counted from edge e, and a beat offered at once goes at the edge after the window's previous beat, so the first beat after the illegal one lands on e itself. Only a legal configuration packet with ``clear_error`` at e+2 or later ends the window, and its bit depth, ``clip`` and ``bypass`` then apply. A coefficient beat with a recovery packet's bits is taken the same way, and the beat after it is read as a leading beat. A reset clears the error and the configuration. The frozen tests need no frozen behaviour, so none was kept. The self-test also finds the hand-worked cases from the working folder, because the copy in the build folder has none of its own. It passed 99 tests on the copy.

Bench
-----

Sign-off allows twelve bench runs, and the frozen bench already has nine. The patched bench therefore takes a list in ``+test`` and runs each test in turn from a reset of its own, with its own vectors and summary, and one failing test fails the run. The nine recovery tests make three runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Test
     - Checks
     - Windows
     - Recoveries
     - Blocks
   * - 10
     - ``recovery``
     - each kind of illegal beat (unknown kind, reserved bit on either leading beat, bit 59 of a header, bad bit depth, shape above 10, intra mode above 32, direction off intra luma), idle or with blocks in flight, near misses at e+2 or later, and the recovery's configuration on the blocks after it
     - 18
     - 18
     - 90
   * -
     - ``recovery_clear``
     - ``clear_error`` with no error, idle and between blocks, a ``clear_error`` packet with bit depth 9 as an illegal beat, and one at edge r+1
     - 2
     - 2
     - 26
   * -
     - ``recovery_again``
     - an illegal beat at edge r+1 after each recovery, and three windows back to back
     - 15
     - 15
     - 27
   * - 11
     - ``recovery_edge``
     - recovery packets at exactly e+2, at e+1 (discarded, the window goes on), at e, e+1 and e+2 back to back, at later edges, and behind a stalled beat with ``residual_ready`` low
     - 22
     - 22
     - 29
   * -
     - ``recovery_dr16``
     - {8, 0, 0, 6144} and {3, 0, 0, 8192} at e and e+1, discarded untested, and a sender that breaks the rule with a coefficient beat taken as the recovery packet
     - 22
     - 22
     - 48
   * -
     - ``recovery_dr17``
     - an illegal configuration packet followed at once by an 8x8 header and its beats, and by a recovery packet sent again after ``status_error`` is high
     - 8
     - 8
     - 24
   * - 12
     - ``recovery_flight``
     - a recovery with blocks in flight on both paths and ``residual_ready`` held low or mostly low, and an intra luma 4x4 block with a direction behind them
     - 6
     - 6
     - 63
   * -
     - ``recovery_reset``
     - a reset in the error state with blocks in flight and while idle, and a reset at the recovery packet's edge, at e+2 after two window beats, at e+2 as the first window beat and at e+6
     - 5
     - 0
     - 15
   * -
     - ``recovery_latency``
     - 32x32 and 64x64 streams right after a recovery (1.28 and 4.00 samples a cycle), and intra luma 4x4 blocks with a direction at edge r+1 behind draining main-path blocks (worst 14 cycles, limit 18)
     - 10
     - 10
     - 41

The bench finds edge e itself as the first edge after the illegal beat that samples ``coeff_ready`` high, and it checks ``status_error`` after every edge: low up to e, high from e to the recovery edge r, and low again after r+1. A reset clears it. The vectors give each window beat as untested (due at e+1 or earlier), tested, or the recovery packet (both due at e+2 or later), and the bench fails when a beat is taken at the wrong side of e+2. A header or coefficient beat inside a window, a window beat outside one, a residual beat for a discarded block and a recovery that the model does not expect all fail too. An alignment command holds a window beat until a given edge after e, and an illegal beat can require a rise at k+1 or a later one. At the end of each test the bench compares its count of windows and recoveries with the model's, and a test that checks no block fails. In ``recovery_edge`` the late rise comes from the last coefficient beat of an 8x8, 16x4 or 32x8 block, which waits 3 to 10 cycles in the intake of this design (e was k+4 to k+11). No stream was found in which a beat ahead of the illegal beat waits for ``residual_ready`` itself.

The ``errors`` run used bit 59 as an illegal reserved bit of a configuration packet. It now uses bit 58, and its random reserved bit is drawn from bits 6 to 58. The patched bench reads its vectors from ``build/eco1/source/tb/vectors``, or from ``+vectors=``.

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        15 of 15 items passed, 26 s
   figures: bench_rate_32x32=1.28 bench_rate_64x64=4 bench_latency_4x4=14

The frozen bench on the frozen RTL passed 12 of 12 items with the same figures.

Bad inputs
----------

Each new check was seen to fail once, with the bench built in a scratch folder with the Verilator options of sign-off's bench build. The wrong models and generators were scratch copies and are not kept.

.. list-table::
   :header-rows: 1

   * - Bad input
     - First failure
   * - the three recovery runs on the frozen RTL
     - ``status_error 1 after the edge at cycle 447, expected 0 (last recovery packet at cycle 446)``, and the same failure at the first recovery of each run
   * - a model that tests from e+1
     - ``window beat 1800000000000038 expected at edge e+2 or later, taken at e+1``, then ``status_error 1 ... expected 0``
   * - a model that never recovers
     - ``status_error 0 after the edge at cycle 197, expected 1 (illegal beat at cycle 193, e = k+1)``
   * - a model that takes {8, 0, 0, 6144} at edge e as the recovery packet
     - ``window beat 1800000000000008 expected at edge e+2 or later, taken at e+0``
   * - a model that ignores the recovery's configuration
     - ``block 2 (8x8) beat 0 (row 0, columns 0 to 3): expected 1023 -1006 1023 -574, seen 406 -251 590 -143``
   * - a model whose recovery outlives a reset at its edge
     - ``block 3 (16x4) beat 0 (row 0, columns 0 to 3): expected 1023 1023 1023 1023, seen 255 -256 248 -256``
   * - a generator that sends the 8x8 header after an illegal beat as a block
     - ``header 20000000000006f1 of entry 85 taken inside the error window as a block``
   * - rise flags swapped (late for prompt, and the other way round)
     - ``coeff_ready high at edge k+1 after the illegal beat at cycle 443, expected a stalled beat ahead``
   * - a bench that expects the rise one edge later
     - ``status_error 1 after the edge at cycle 435, expected 0 (illegal beat at cycle 434, e = k+1)``
   * - a bench that expects the fall one edge later
     - ``status_error 0 after the edge at cycle 438, expected 1 (last recovery packet at cycle 437)``
   * - a latency limit of 10 cycles
     - ``block 19 (4x4): last residual beat 14 cycles after its last coefficient beat, limit 10``
   * - one recovery fewer in the model's count
     - ``15 error windows and 15 recoveries seen, the model expects 15 and 14``
   * - a test with no block
     - ``test recovery_clear checked no block``

Coverage and mutants
--------------------

.. code-block:: text

   PASS  coverage     4 of 4 items passed
   lines     99.878 % (at least 90), 1637 of 1639 covered
   branches  99.493 % (at least 90), 589 of 592 covered
   PASS  mutants      2 of 2 items passed
   all      86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
   control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (frozen bench and RTL)
     - ECO 1
   * - Lines
     - 1623 of 1625 (99.877%)
     - 1637 of 1639 (99.878%)
   * - Branches
     - 583 of 586 (99.488%)
     - 589 of 592 (99.493%)
   * - Mutants, all
     - 26 of 30
     - 26 of 30
   * - Mutants, control
     - 17 of 20
     - 17 of 20

The release figures for coverage come from ``signoff run signoff/avs2_inverse_transform.toml --only coverage`` in the same worktree, whose frozen files ECO 1 leaves unchanged, and those for mutants from run 12. The three branches left uncovered are the same in both: the intake's ``if (!order_full)`` else arm, ``mac_lane.sv`` line 100 and ``pass_engine.sv`` line 110. The seven survivors are the seven of run 12 (3, 7, 15, 16, 90, 104 and 109), none in the intake, with the reasons given there. Two mutants of the draw fall in the intake: 91 is caught and 10 is proved equivalent.

Because the draw holds so few intake mutants, six more draws were run as a probe (``--seed`` 2 to 7, same commands otherwise). Seeds 2 to 4 ran on the bench of commit 61b3792 and seeds 5 to 7 on that of 37bcc81, which differ from 3998466 only in the rate streams of ``recovery_latency`` and the wrapping of two messages. They held 17 more intake mutants: 16 caught and one proved equivalent, and no survivor. Each caught intake mutant of the seven draws was then run on each of the three recovery runs alone, and every one of the three failed on every one of them. Mutant 99 of seed 7 (``skid_recovery[1]`` stuck at 0) is caught only by the recovery runs. The probe draws have survivors outside the intake, which were not analysed.

.. list-table::
   :header-rows: 1

   * - Seed
     - All
     - Control
     - Survivors
   * - 2
     - 28 of 30
     - 18 of 20
     - 14 (``sram_1r1w.sv``), 15 (``clock_gate.sv``), 93 (``transform_4x4.sv``), 99 (``pass_engine.sv``)
   * - 3
     - 28 of 30
     - 16 of 20
     - 0 (``wavelet_synthesis.sv``), 12, 97 (``sram_1r1w.sv``), 90 (``secondary_transform.sv``), 96 (``pass_engine.sv``), 105 (``butterfly_8.sv``)
   * - 4
     - 28 of 30
     - 18 of 20
     - 2 (``transpose_memory.sv``), 15 (``avs2_inverse_transform.sv``), 90, 92 (``wavelet_synthesis.sv``)
   * - 5
     - 28 of 30
     - 18 of 20
     - 14 (``clock_gate.sv``), 17, 91 (``pass_engine.sv``), 97 (``butterfly_8.sv``)
   * - 6
     - 26 of 30
     - 19 of 20
     - 6 (``transpose_memory.sv``), 13 (``sram_1r1w.sv``), 19 (``mac_lane.sv``), 32 (``mac_adder.sv``), 91 (``pass_engine.sv``)
   * - 7
     - 29 of 30
     - 19 of 20
     - 15 (``avs2_inverse_transform.sv``), 95 (``pass_engine.sv``)

Questions on the specification
------------------------------

- An illegal beat at edge r+1 is allowed, since that beat is a leading beat. ``status_error`` is then high after r, low after r+1 and high again after e' = r+2. The bench expects this one-cycle dip, and the patched RTL shows it.
- The beat after the recovery packet "can be transferred at edge r+1". This is read as ``coeff_ready`` high at r+1, which the bench checks because ``status_error`` is still high then.
- A ``clear_error`` packet outside an error window is an ordinary configuration packet, so one with a bit depth other than 8 or 10 is read as an illegal beat, and a header with bit 59 set stays illegal.
- The specification does not say whether an illegal beat at the edge that first samples reset opens a window. The bench reads it as discarded with the reset, like any beat at that edge, and no test sends one.
- "Rates, latencies and the 18-cycle bound are the same after a recovery as after a reset" is checked for the 32x32 and 64x64 stream rates and the 4x4 latency only.

Not done
--------

The patched RTL was not synthesized and ``gatesim`` was not run on it, so the bench has not been run on an ECO netlist. Sign-off was run only with ``--only``, so no run here is a sign-off. The late rise in ``recovery_edge`` rests on a stall of this design's intake, and it must be found again if the intake changes. Intake mutants were judged only as the seven draws found them, and no mutant was written by hand, because the patched intake was not read.
