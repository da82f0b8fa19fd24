Release 2.0: surviving mutants
==============================

Sign-off's mutant check passes on release 2.0's fine-gated RTL (``rtl/`` of commit f64ae75, unchanged up to ce0d371). It was run as ``signoff run signoff/avs2_inverse_transform.toml --only mutants`` together with lock, design, bench and coverage, and its folder is ``build/signoff_merged``. Both bars are met with one more catch each than in release 1.2:

.. code-block:: text

   all      90 % (at least 85), 27 of 30 caught (4 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The check's own equivalence proof left an empty log for each of the five survivors (``mutants/proofs/proof2.log`` and so on), so it counts them as undecided. Four of release 1.2's survivors come back under new numbers, and the busy register of the pass engine has moved from line 1093 to line 1215. None of release 1.2's survivors 7, 15 and 109 is among this draw's survivors, so the proof of mutant 109 (``first_pass_round.sv`` and its three tasks) was removed from ``tests/formal/``.

.. list-table:: Survivors
   :header-rows: 1

   * - Mutant
     - Release 1.2
     - Place and change
     - Answered by
   * - 2
     - 16
     - ``rtl/pass_engine.sv:1215``, second pass: ``outstanding != 3'b000`` inverted in ``busy_state``
     - proof: ``busy``, ``busy_pdr``, ``miter``, ``miter_data0`` to ``miter_data7``
   * - 3
     - none
     - ``rtl/line_buffer.sv:172``: ``!assembly_busy`` stuck at 0 in the enable of the gate of slice 2 of assembly segment 0
     - proof: ``main_port``, ``resets``, ``clear``, ``clear_pdr``, and the clock gate test
   * - 5
     - 3
     - ``rtl/transform_pkg.sv:70``: bit 3 of the second pass's ``result_desc.shape`` stuck at 0 in the 64x64 compare of the wavelet's mode
     - argument, read again on the new RTL
   * - 92
     - 90
     - ``rtl/pass_engine.sv:1215``, second pass: six of the thirteen busy terms stuck at 0
     - proof: ``busy``, ``busy_pdr``
   * - 106
     - 104
     - ``rtl/pass_engine.sv:276``, first pass: ``next_size32`` stuck at 1
     - argument, read again on the new RTL

You can run every proof with ``make mutant-proofs``, which prints each task's result and fails unless every proof ends PASS, every cover reaches its state and every bad input ends FAIL. The Makefile puts the task folders under ``build/flow/formal``. The run recorded here put them under ``build/formal`` instead:

.. code-block:: text

   make mutant-proofs CPUS=11-14 BUILD=build

It used SBY 0.68, Yosys 0.69 with ``read_slang``, ABC and Yices 2.7.0, and took 13 min 36 s. The driver runs the tasks one after another, each on one thread.

Gated clocks in the proofs
--------------------------

The fine gates now clock most wide registers inside the engines, the line buffer, the intake, the secondary transform and the transpose memory. For a proof, ``cell_stubs.sv`` leaves the gate cell's ``GCLK`` undriven, and the SMT and AIGER models take every flop as clocked by the one global clock, whatever net drives its clock pin. Left that way, every gated register would load in every cycle. The proofs therefore read clock-enable copies of the gated units instead of ``rtl/``. ``tests/formal/enable_copies.tcl`` writes them into the task's folder in every run, so none is kept in the repository. In each copy, every ``clock_gate`` instance becomes a continuous assignment of ``enable || test_enable`` to the gated clock net, and every register block on that net is clocked by ``clk`` under the condition ``if (net)``. The script stops unless every gate has the unit's ``clk`` as its input, every gated net clocks at least one block, and every register block of the copy ends up on ``clk``. Each gated net appears in the copies only in its declaration, its assignment and its register blocks, so no logic reads a gated clock as data.

This is sound for the zero-delay cycle model that every proof here uses. ``ICGx8DC`` is a latch-based gate: its latch is transparent while ``CLK`` is low and holds ``ENA`` or ``SE``, and ``GCLK`` is ``CLK`` ANDed with the latch. Every enable is formed from registers and logic of the same clock, so it has settled at the end of the low phase, and ``GCLK`` rises at exactly those rising edges of ``CLK`` whose preceding cycle had ``ENA`` or ``SE`` high. A flop on ``GCLK`` therefore loads at exactly the edges where a flop on ``CLK`` with load enable ``ENA || SE`` loads, and holds otherwise. Whether the gated edges meet timing is left to sign-off's timing checks. Inside a pass engine, the fine gate's input clock is the engine's own gated clock, so the stepped copies of the mutant 2 miter clock each block under ``if (step) if (net)``.

Every proof holds ``scan_enable`` at 0, as the ``func`` mode does (Inverse transform partition plan, Clocks, reset and test) and as sign-off holds it. With ``scan_enable`` at 1 every gate, unit or fine, passes every edge in the original and in the mutant alike, so the mutated enable terms have no effect in that mode. A switch from shift mode back to function mode without a reset is not covered.

Mutants 2 and 92
----------------

The claims and the method are release 1.2's (run 12's record, Proofs): ``busy`` and ``busy_pdr`` prove, with free inputs on the second pass alone, that mutant 92 leaves the gate enable unchanged in every cycle and that mutant 2 never lowers it, and the miter proves that mutant 2, which adds edges while the engine is idle, changes no port of the engine. The engine's ``busy`` output drives only the second pass's unit gate (``avs2_inverse_transform.sv``, read again). The following had to change for the gated RTL.

- The removed hold copies went out of the lemmas and the miter's lists: ``quarter_keep``, ``capture_keep``, ``take_keep``, ``back_keep``, ``keep_stage``, and ``keep_entry``, which became ``keep_last_entry``. Lemma 24 now ties ``keep_last_entry`` to ``write_entry[2]``. The held odd sums, the even bank and the result elements are now ``g_odd32[j].entry`` and so on, and the lemmas and the miter read them through the arrays (``odd32``, ``bank_even``, ``element``) that the RTL still assigns from them.
- A fine gate opens on reset, so a reset now loads the butterfly's staging entries from the partial sums and the even bank from the staging. Release 1.2 held them in reset. The partial sums are equal between the two engines only while a stage is written, because the mutant's idle edges reload them. The first run of ``miter_data5``, the group of the staging and the bank, failed its induction step. Two lemmas were added. Lemma 46 states that the staging is written in the order 0, 1, 3, 2 after a reset before it is taken, and lemma 47 that the bank is full only after a take of a staging written since the reset. They track this with flags (``staged_written``, ``bank_written``) that a reset clears. Data group 5 now claims a staging entry or the bank equal once it has been loaded since the last reset, and the power-up assumption of the data tasks names the staging and the bank, which the weaker group no longer covers.
- ``busy`` then failed its induction step on the new lemmas, because a butterfly that stays in phase 1, 2 or 3 without advancing is a loop that no reset reaches. It passed once lemma 46 also stated that those phases always advance with the samples held.

Mutant 3
--------

The gate of each assembly slice opens for the segment's write and, through ``!assembly_busy``, for the clear while the assembly holds nothing. The mutant removes the clear's opening from slice 2 of segment 0 (bits 44 to 63). That slice then keeps its last value instead of returning to zero. The line reads segment 0 of the assembly only through ``line_next`` while ``fill_base`` is high, that is, in the cycle after a base column (column 4 or higher) is chosen. A base column's first beat writes segment 0, and the assembly stays busy from that beat until the column is taken, so the mutant's slice equals the original's whenever it is read, provided that the output side and the input side agree on which column is a base column. Under free inputs they need not agree. If the turned corner port is free, or the main stream changes its descriptor within a block, the output side can reach column 4 while the input side assembles a corner column, which never writes segment 0. The proof therefore takes the intake and the secondary transform as they are:

- ``main_port`` proves on the intake alone, with free inputs, that its main stream delivers whole blocks: a block's first beat has ``main_first`` and a legal shape other than 4x4, every later beat of the block carries the same descriptor, and the block has exactly as many beats as its shape gives. The rule sits in ``main_blocks.sv``, which asserts it here.
- ``resets`` now also proves that the intake, the line buffer and the secondary transform leave reset on the same edge.
- ``clear`` takes the line buffer and the secondary transform on one reset, with the main stream constrained by the same ``main_blocks.sv`` as an assumption, the first pass's ``line_ready`` free, and ``scan_enable`` at 0. A register beside the line buffer loads the slice as the mutant does (on the segment's write or reset only), and a flag records whether the two slices have loaded alike since the last edge on which only the original's gate opened. The claim is that the flag is set whenever ``fill_base`` is high, and that the two slices are equal whenever the flag is set. It is proved by k-induction with 25 lemmas, which relate the input position to the source's beat count, the assembly to its column and descriptor, the output column to the assembly, and the turned corner to the block that the output works on. ``clear_pdr`` proves the same claim and lemmas as one property with PDR.

The remaining step was read from the RTL and not checked by a tool: the slice reaches other registers only through ``line_next``, ANDed with ``fill_base``, so every other register of the line buffer, and each of its outputs, is the same under the mutant in every cycle, and so is the rest of the partition.

Without lemmas, PDR did not finish. On the intake, the line buffer and the secondary transform together it had reached frame 23 when it was stopped after 30 min, and on the line buffer and the secondary transform with the stream assumed it stopped at the 1,800 s time-out in frame 22. Both runs were before the lemmas were written, and neither is a task.

The project's clock gate test (``tests/clock_gates``, commit ce0d371) checks each gated clock against its group's load condition, which for the assembly includes the idle clear, and it catches the mutant. A copy of ``rtl/`` with the mutation applied is in ``build/formal/mutant3/rtl``, with the gate's enable written as ``segment_write || ((segment == 0 && k == 2) ? 1'b0 : !assembly_busy) || reset``. The shapes run of the test was run on that copy and on ``rtl/``:

.. code-block:: text

   THREADS=1 taskset -c 12 tests/clock_gates/run.sh --rtl build/formal/mutant3/rtl --build build/formal/clock_gates_mutant3 --run shapes
   clock-gates: VIOLATION run shapes cycle 13: u_line_buffer.g_assembly_segment[0].g_slice[2].u_gate_assembly stayed closed in a load cycle (load 1, reset 0, scan_enable 0, enable pin 0)
   BENCH PASS
   clock-gates: count u_line_buffer.g_assembly_segment[0].g_slice[2].u_gate_assembly edges 28654 load 1440 reset 11 violations 1673
   CLOCK-GATES FAIL

   THREADS=1 taskset -c 11 tests/clock_gates/run.sh --rtl rtl --build build/formal/clock_gates_rtl --run shapes
   BENCH PASS
   CLOCK-GATES PASS

All 1,673 violations are on that one gate, and the port-level bench passes on the copy, which is why sign-off's check sees a survivor. Sign-off's bench may not reach inside the design, so the clock gate test does not count for the check, and mutant 3 stays a survivor there.

Mutants 5 and 106
-----------------

Both arguments of run 12's record still hold on the new RTL. They were read again and were not simulated.

Mutant 5 makes the wavelet's ``result_mode`` treat shape code 12 as 64x64. The mode goes only into the wavelet's two queue entries. An entry's mode is read through ``head_pass`` and ``head_interpolate``, which need ``queue_valid[0]``, and through ``emit_last``, whose value reaches ``pair_last`` only with ``pair_write``, that is, after an emit that needed a valid entry. ``main_residual_last`` is read by the output unit only with ``main_residual_valid``. A valid entry is loaded together with a taken result, whose descriptor comes down the engines from a header that the intake accepted, and the intake rejects every shape code above 10. The fine gates now load ``result_desc``, ``sample_info`` and ``bank_info`` during reset from registers that reset does not clear, so these can hold stray codes after a reset, but only beside a valid bit that reset clears, as before.

Mutant 106 sets ``next_size32`` to 1 on every issue. With 16 lanes a 16-point line issues round 1 only, and round 0 only for 32-point lines, whose size bit is already 1. In round 1, ``last_step``, ``fills``, ``issue_line_end``, ``quarter_last_read_next`` and the line's release in ``lanes_left_next`` give the same result for either size. ``position_hot`` is masked in round 1 because round 1 reads the held inputs, and ``quarter_hot`` drives nothing with one shared bus. In ``mac_lane``, ``on_odd16``, ``lane_constant`` and ``lane_active`` do not depend on the size in round 1, so the lane digits, ``active`` and the product gate's enable are unchanged. The argument rests on ``LANES`` being 16.

Results
-------

.. list-table:: Mutant check, before and after the gating rework
   :header-rows: 1

   * - Draw
     - Bar
     - Release 1.2 (run 12)
     - Release 2.0 (``build/signoff_merged``)
   * - all modules
     - 85%
     - 26 of 30, 3 proved equivalent
     - 27 of 30, 4 proved equivalent
   * - control logic
     - 70%
     - 17 of 20
     - 18 of 20
   * - survivors
     -
     - 7 (3, 7, 15, 16, 90, 104, 109)
     - 5 (2, 3, 5, 92, 106)

.. list-table:: Proofs and covers, ``make mutant-proofs`` on the working tree at ce0d371
   :header-rows: 1

   * - Task
     - Property
     - Engine
     - Result
     - Time
   * - ``line_port``
     - transpose memory holds an offered line until it is taken
     - ``abc pdr``
     - PASS, frame 1
     - 1 s
   * - ``resets``
     - reset copies of the transpose memory and the second pass, and of the intake, line buffer and secondary transform, are equal
     - ``abc pdr``
     - PASS, frame 1
     - 17 s
   * - ``busy``
     - mutant 92 enable equal, mutant 2 enable never lower, 48 lemmas
     - ``smtbmc yices``, k-induction
     - PASS, depth 6
     - 8 s
   * - ``busy_pdr``
     - the same, as one assertion
     - ``abc pdr``
     - PASS, frame 18
     - 20 s
   * - ``busy_reached``
     - work of a released line while only the even bank holds it
     - ``smtbmc yices``, cover
     - reached at step 9
     - 8 s
   * - ``miter``
     - mutant 2 miter, control
     - ``smtbmc yices``, k-induction
     - PASS, depth 8
     - 32 s
   * - ``miter_data0`` to ``miter_data7``
     - mutant 2 miter, data, one group each
     - ``smtbmc yices``, k-induction
     - PASS, depth 1
     - 420 s (34 s to 133 s each)
   * - ``miter_reached``
     - the mutant takes an edge that the original does not
     - ``smtbmc yices``, cover
     - reached at step 10
     - 34 s
   * - ``main_port``
     - the intake's main stream delivers whole blocks
     - ``abc pdr``
     - PASS, frame 2
     - 49 s
   * - ``clear``
     - mutant 3 slice equal whenever read, 25 lemmas
     - ``smtbmc yices``, k-induction
     - PASS, depth 4
     - 1 s
   * - ``clear_pdr``
     - the same, as one assertion
     - ``abc pdr``
     - PASS, frame 96
     - 66 s
   * - ``clear_reached``
     - a base column is read after the two slices have differed
     - ``smtbmc yices``, cover
     - reached at step 16
     - 2 s

Release 1.2's run of the same proofs took 22 min 40 s, 18 min 13 s of it in the mutant 2 miter's tasks. Those tasks now take 9 min 33 s.

In ``clear_reached`` a beat taken during reset loads both slices, and the original clears its slice on the first idle edge while the mutant keeps it. A 16x4 block then writes segment 0 in column 4, and the line reads column 4 after the output has passed the four top-only corner columns.

.. list-table:: Bad inputs, each seen failing in the recorded run
   :header-rows: 1

   * - Task
     - Change
     - Result
   * - ``line_port_taken``
     - the line must stay offered even after it is taken
     - FAIL at step 6
   * - ``resets_pin``
     - the transpose memory's reset compared with the reset pin
     - FAIL at step 1
   * - ``busy_no_line_valid``
     - ``line_valid`` left out of both enables
     - FAIL at step 3
   * - ``busy_no_butterfly``
     - ``butterfly_active`` left out of the kept terms
     - FAIL at step 4
   * - ``busy_extra``
     - mutant 2 must add no opening of the gate
     - FAIL at step 2
   * - ``miter_select``
     - mutant 2 that also loads the output selects on each edge of an idle engine
     - FAIL at step 10
   * - ``main_port_short``
     - the block rule counts one beat fewer than the shape gives
     - FAIL at step 20
   * - ``clear_unguarded``
     - the two slices must be equal in every cycle, read or not
     - FAIL at step 2
   * - ``clear_free_corner``
     - the secondary transform replaced by free inputs on the turned corner port
     - FAIL at step 10

``clear_unguarded`` shows that the mutant does change the register: a beat taken during reset loads both slices, and the original clears its slice on the first idle edge while the mutant keeps it. In ``clear_free_corner`` the turned descriptor powers up as a top-only 16x4 shape, the free port offers a turned corner at once, the output passes columns 0 to 3, and it then reads column 4 from the assembly of the 32x8 block's column 0, which has no segment 0.

Open points
-----------

- Mutant 3 stays a survivor of sign-off's check. It is proved to change no output of the line buffer, given the intake, the reset pipeline and the secondary transform as they are, and the clock gate test fails on it.
- The step from the mutant 3 claim to the line buffer's outputs, the fact that the engine's ``busy`` output drives only the unit gate, and the arguments for mutants 5 and 106 were checked by reading only.
- Every proof holds ``scan_enable`` at 0 and starts in reset, and the mutant 2 miter starts both engines from one power-up state. Its data half still rests on the slot sum fact of run 12's record, which no tool checks.
- The lemmas of ``busy`` and the mutant 2 miter spell out the lane schedule of 16 lanes, and the argument for mutant 106 assumes 16 lanes too.
- Neither the bench nor sign-off was run for this record. The figures above are those of the sign-off run in ``build/signoff_merged``.
