Run 12: surviving mutants
=========================

The sign-off mutant check was run on commit a35d8ac, on three CPUs, with ``signoff run signoff/avs2_inverse_transform.toml --only bench,mutants -j 3``. The bench passed its nine runs, and the check passed both of its bars with seven survivors, the same seven as the run before it.

.. code-block:: text

   PASS  bench        12 of 12 items passed, 289 s
   PASS  mutants      2 of 2 items passed, 1676 s
   all      86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
   control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Each survivor was traced through the RTL and held against the specification, and then checked by simulation as described under Method. None of the seven changes anything that the ports show, under any stimulus that the interface allows, so no test can catch them. No test was added, and the bench, the RTL and the draw are unchanged.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Why no port shows it
   * - 3
     - ``rtl/transform_pkg.sv:70``, wavelet mode decode
     - bit 3 of the second pass's result shape stuck at 0 in the 64x64 compare
     - only shape code 12 compares differently, and no accepted header carries it
   * - 7
     - ``rtl/transpose_memory.sv:318``
     - group 6 (positions 24 to 27) of the presented row is never cleared
     - only a 32-point row reads those positions, and it always writes them first
   * - 15
     - ``rtl/clock_gate.sv:10``, read gate of bank 0
     - test enable inverted, so the read clock of bank 0 runs in every cycle
     - the SRAM reads only with ``ren_in`` high, so only power changes
   * - 16
     - ``rtl/pass_engine.sv:1093``, second pass
     - the engine's clock also runs while no lane set is outstanding
     - the extra edges fall on an idle engine
   * - 90
     - ``rtl/pass_engine.sv:1093``, second pass
     - six of the thirteen busy terms stuck at 0
     - another busy term is high whenever one of the six is
   * - 104
     - ``rtl/pass_engine.sv:276``, first pass
     - ``next_size32`` stuck at 1
     - with 16 lanes, a 16-point line issues round 1 only, which does not depend on the size
   * - 109
     - ``rtl/pass_engine.sv:301``, first pass
     - ``waiting_round`` stuck at 1
     - the register is read only after it has been loaded with 1

Mutant 3 makes the wavelet treat shape code 12 as 64x64. The descriptor that reaches the second pass's result register is always one that the intake took from a legal header, and the interface (Interface of the inverse transform partition, Errors) rejects every shape code above 10. A descriptor register that holds a stray value after power-up is read only together with a valid bit, which reset clears.

Mutant 7 leaves group 6 of the presented row at its last value when a shorter row is presented. The eight-point butterfly reads positions ``i`` and ``8i+4`` of a 4-point row, ``2i`` and ``2i+1`` of an 8-point row, and ``4i`` and ``4i+2`` of a 16-point row. The lanes and the held 16-point inputs read positions below 16 for a 16-point row, and a bypassed row is read up to its own length. Only a 32-point row reads positions 24 to 27, and its assembly writes group 6 from the tail tiles before the row is presented. The groups that a 4-point row does read beyond its length (positions 4, 12, 20 and 28) are cleared as before.

Mutant 15 inverts the test enable of the read gate of bank 0. With ``scan_enable`` at 0 the gate then passes every clock edge to ``rclk``. The macro model updates ``rdata_out`` only on an edge with ``ren_in`` high, and ``ren_in`` is unchanged, so the data path is unchanged. With ``scan_enable`` at 1 the gate follows its enable, and the read clock still runs on every edge with ``ren_in`` high. The mutant breaks a promise of the plan (Inverse transform partition plan, Clocks, reset and test), which says that a bank's clock runs only when the bank is accessed. That promise is about a clock pin inside the partition, and the sign-off bench may not reach inside the design, so it cannot be checked by the bench. It shows only in the power of the workload run.

Mutants 16 and 90 change the second pass's registered busy flag, which opens its clock gate. The six terms that mutant 90 removes are each covered by one of the others. ``opened`` and ``line_pending`` hold only while the transpose memory presents the line, and ``line_valid`` opens the gate by itself. ``issue_valid``, ``round_waiting``, ``quarter_full`` and an outstanding lane set occur only for 16- and 32-point lines, from the line's opening until its last lane set is captured. The line is not released before its samples have been loaded into the butterfly. From that load until the even bank is read out, ``butterfly_active`` or ``bank_full`` is high, and the bank of a 16- or 32-point line is not read before its lane sets are full. Mutant 90 therefore leaves the gate enable unchanged in every cycle. Mutant 16 replaces ``outstanding != 0`` by ``outstanding == 0``. By the same coverage the enable is unchanged while a set is outstanding, so the mutant only adds clock edges while the engine is idle. Those edges leave the engine in the same state at the ports, as the trace comparison below shows. This is shown by simulation and not proved.

Mutants 104 and 109 sit in the first pass's issue sequencer. With 16 lanes, a 16-point line issues only round 1 (the 16-point odd half, read from the held inputs), and round 0 is issued only for 32-point lines, whose size bit is already 1. For round 1, ``last_step``, ``fills`` and ``overwrites`` give the same result for either size, the main bus position is masked because round 1 reads the held inputs, ``quarter_hot`` drives nothing with one shared bus, and each lane's constant and active flag in round 1 do not depend on the size. So mutant 104 changes no register that is read. ``waiting_round`` is loaded with ``want_round`` whenever ``round_waiting`` is set. That round is 1 when it continues a line and the held value when the wait goes on, so ``waiting_round`` is 1 whenever ``round_waiting`` is high, and mutant 109 changes nothing at any lane count. The argument for mutant 104 rests on ``LANES`` being 16. At 12 or 24 lanes the round schedule differs, and it would need to be made again.

Method
------

Every check below was run from scratch files in the build folder, which are not kept in the repository.

The mutant check writes one netlist that holds every drawn mutant, selected by a plusarg. A copy of the testbench that prints every port in every cycle was built against that netlist. It ran the nine bench runs and fourteen random mixes of every shape, configuration and bypass, with random receiver ready, sender gaps and idle waits. Six of the mixes also apply resets at random points in the traffic, 15 in all. Each run was repeated with each of the seven mutants and with none. All 23 port traces of every mutant match the unmutated trace cycle for cycle, over 1,418,932 cycles in each case. Two of the mixes with resets reached the testbench's 200,000-cycle limit, because their receiver takes a beat in about 4 cycles of 256, and were compared up to that limit.

Monitors were bound into both pass engines and the wavelet of a scratch build of the unmodified RTL, and ran the same 23 runs. They counted the states that the arguments above exclude. Those are a busy term of mutant 90 with none of the other terms high, an outstanding set with no other term high, ``round_waiting`` with ``waiting_round`` at 0, an issued step of a 16-point line in round 0, ``opened`` without ``line_valid``, and a valid result in the second pass with a shape code above 10. Each count was 0 after reset. In the shapes, backpressure and workload runs the monitors also counted the cycles with a busy term of mutant 90 high, with ``round_waiting`` high and with a step of a 16-point line issued. Each engine saw between 160 and 26,525 such cycles of each kind in each of those runs, so the monitored states were well exercised. The only hit was a shape code above 10 at time 0, before the first reset, from the random start values.

Results
-------

.. list-table:: Mutants caught by the bench, sign-off mutant check
   :header-rows: 1

   * - Draw
     - Bar
     - Before
     - After
   * - all modules
     - 85%
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - control logic
     - 70%
     - 17 of 20 (85%)
     - 17 of 20 (85%)

The before column gives the figures that run 4 recorded on 1bbd8df, and the after column this run on a35d8ac. They are the same because neither the bench nor the RTL has changed since.

Open points
-----------

The seven survivors stay. Mutants 3, 7, 104 and 109 are equivalent by the arguments above. Mutants 15 and 16 change only power, and mutant 90 changes nothing that the ports show. None of this was proved formally in run 12 (see Proofs for what was proved later). The check's own proofs left empty logs for six of them, which it counts as undecided. For mutant 15 its proof ends SATISFIABLE, that is, it finds a difference, which is expected because the SRAM's read clock pin does change.

The clock-gating promises of the plan (each SRAM clock runs only when its bank is accessed, and each engine has a gate of its own) are not checked by any simulation. An assertion on the gated clocks would need to reach inside the design, which the sign-off bench does not allow. The power figure of the workload run is the only place where a gate that stays open would show.

Coverage was not run again, because neither the bench nor the RTL changed.

Proofs
------

After run 12, the arguments for mutants 90 and 109 were proved with SymbiYosys (SBY 0.68, Yosys 0.69 with ``read_slang``, ABC and Yices 2.7.0). Mutant 16 was proved in two steps, first that its gate enable is high wherever the original's is, and then that it shows the same ports as the original, ``result_data`` included. The RTL is the same as in run 12 (no file in ``rtl/`` has changed since a35d8ac). The proofs and their bad inputs are in ``tests/formal/``, and you can run them all with ``make mutant-proofs``, which prints each result and fails unless every proof ends PASS, every cover reaches its state and every bad input ends FAIL. The run recorded here, with ``make mutant-proofs CPUS=14``, took 22 min 40 s on one CPU, of which the mutant 16 miter took 18 min 13 s.

Each pass engine runs on a clock of its own, which its gate passes only while ``busy``, ``line_valid`` or the unit reset is high, and its registers hold between two edges of that clock. Every proof on an engine therefore counts one step per edge of the engine's clock, with the inputs that the engine samples at that edge. With free inputs this covers every sequence that the gated engine can see in the partition. Mutants 90 and 16 change only the register that drives ``busy``, and ``busy`` drives only the gate (``avs2_inverse_transform.sv``, read). Where the enable of a mutant equals the original's in every reachable state, both engines take the same edges with the same inputs and stay in the same state, so the ports see no difference. With ``scan_enable`` high the gate passes every edge whatever its enable, so neither mutant changes anything in that mode.

The second pass was proved alone, with every input free, reset in the first step and free afterwards. The descriptors are free as well, so the proof also covers shape codes and orders of lines that the partition never presents. One assumption constrains the inputs: a line that is offered and not taken at an edge outside reset is still offered at the next edge. The gate is open while a line is offered, so the next edge is the next clock edge, and the assumption is the transpose memory's own behaviour. That was proved on the transpose memory alone, with free inputs and free SRAM read data (``line_port``), and the reset copies of the transpose memory and the second pass were proved to be the same on the whole partition, with the clock-gate cells and SRAM macros left as free outputs (``resets``).

The data path drops out of the engine models, because no assertion reads it. The proof script removes the ``keep`` attributes that the RTL sets for synthesis before it cleans the design, since those would otherwise hold copies of registers and their data path in the model. The model of the second pass holds 147 register bits, those beside the engine included, which ABC reduces to 97 flip-flops.

For mutant 90, a register beside the engine is loaded with the seven terms that the mutant keeps, under the same reset. The claim compares ``busy`` with and without the mutation, that is, ``kept_state || line_valid`` with ``busy_state || line_valid``, in every step after the first. For mutant 16, a second register is loaded with the twelve other terms and ``outstanding == 0``, and the claim is that its enable is high whenever the original's is. The two claims are not inductive on their own. Without help, PDR reached frame 26 in 30 minutes without a result, and k-induction failed on unreachable states. The claims were therefore proved together with 46 lemmas, which are assertions as well and assume nothing. Most of them tie registers of the engine to one another (the port flags to the line, the issue sequencer to its round, the markers to the sets, the butterfly phases to its writes). Some track each line from the port through the samples, the staging and the even bank, with flags that record whether its sets have been captured, and count the results of each set still on their way. Three of them state the argument of this record: work of the six removed terms belongs to a line that is still offered, or to a line whose samples are in the butterfly or in an even bank that is not yet read. Another states that an engine whose gate is closed has all thirteen terms low.

For mutant 109, the first pass was proved alone with free inputs. The claim is that ``waiting_round`` is 1 whenever ``round_waiting`` is high. ``waiting_round`` is read only when ``round_waiting`` is high, so the stuck-at-1 mutant computes the same next state in every reachable state.

.. list-table:: Proofs and covers, ``make mutant-proofs`` on 94694b3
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
     - the reset of the transpose memory equals that of the second pass
     - ``abc pdr``
     - PASS, frame 1
     - 34 s
   * - ``busy``
     - mutant 90 enable equal, mutant 16 enable never lower, 46 lemmas
     - ``smtbmc yices``, k-induction
     - PASS, depth 6
     - 15 s
   * - ``busy_pdr``
     - the same, as one assertion
     - ``abc pdr``
     - PASS, frame 17
     - 37 s
   * - ``busy_reached``
     - work of a released line while only the even bank holds it
     - ``smtbmc yices``, cover
     - reached at step 9
     - 21 s
   * - ``round``
     - first pass ``waiting_round`` is 1 while ``round_waiting``
     - ``abc pdr``
     - PASS, frame 2
     - 18 s
   * - ``round_reached``
     - first pass ``round_waiting`` high
     - ``smtbmc yices``, cover
     - reached at step 42
     - 36 s
   * - ``miter``
     - mutant 16 miter, control: ports other than ``result_data``, control registers, idle pipelines, edges
     - ``smtbmc yices``, k-induction
     - PASS, depth 8
     - 107 s
   * - ``miter_data0`` to ``miter_data7``
     - mutant 16 miter, data: each group of data words, given the control claim
     - ``smtbmc yices``, k-induction
     - PASS, depth 1
     - 769 s (71 s to 148 s each)
   * - ``miter_reached``
     - the mutant takes an edge that the original does not
     - ``smtbmc yices``, cover
     - reached at step 10
     - 68 s

Most of the time of ``resets`` goes into reading the whole partition. The two covers show that the claims are not empty. In ``busy_reached`` a 16-point line is released while its round is still issued, and its samples reach the even bank before the round ends, so the bank is the only stage of the engine that still holds the line. The logs of ``busy`` and ``busy_pdr`` end as follows.

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   Proved output 0 in frame 17.
   Property proved.  Time =    28.15 sec

Each property was also run on a bad input, which must end FAIL with a counterexample. The driver counts any other result as a failure.

.. list-table:: Bad inputs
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
     - mutant 16 must add no opening of the gate
     - FAIL at step 2
   * - ``round_unguarded``
     - ``waiting_round`` must be 1 in every step
     - FAIL at step 1
   * - ``miter_select``
     - mutant 16 that also loads the output selects on each edge of an idle engine
     - FAIL at step 10

In ``busy_no_line_valid`` a 4-point line is opened, and in the next cycle ``opened`` is the only term that is high. In ``busy_no_butterfly`` a 16-point line is taken while its round is issued, and the butterfly is the only kept term that is high. ``busy_extra`` shows that mutant 16 does open the gate of an idle engine, in the second cycle after reset.

Mutant 16 was then proved to leave every port of the second pass unchanged, ``result_data`` included, in every state that the two engines reach from a common power-up state at 16 lanes (tasks ``miter`` and ``miter_data0`` to ``miter_data7``). The miter runs an engine with the RTL and an engine with mutant 16 side by side on the same inputs, and each takes an edge only in a cycle in which its own gate would pass the clock, that is, while its own ``busy`` or the reset is high. For this, ``tests/formal/stepped_copies.tcl`` writes copies of ``pass_engine``, ``butterfly_8`` and ``mac_lane`` in which every register block holds while an input ``step`` is low, and whose parameter ``MUTATION`` selects the busy register. SymbiYosys runs the script in the task's folder in the build tree, so the copies are made from ``rtl/`` again in every run and none is kept in the repository. Both engines power up in the same state, which is assumed for every register pair in the first step. The inputs follow the rule of ``busy``, with the line held until the original engine takes it, which the mutant sees as well while ``line_ready`` agrees. The lemmas of ``busy`` are assumed for the original engine in every cycle, and for no other purpose. ``busy`` proves them at every edge of the engine with free inputs, and between two edges the engine holds the state of its last edge with no line offered, a step that ``busy`` covers too. The lemmas now sit in ``second_pass_lemmas.svh``, which both models include.

The claim has a control half and a data half, and the data half rests on the control half.

- Control (``miter``). ``line_ready`` and ``result_valid`` are equal in every cycle, and ``result_desc``, ``result_first`` and ``result_last`` while a result is valid. So are 75 registers of the engine, 15 of the butterfly and the load, add and hold flags of each lane. The issue fields, the bus selects, and the step copies, table digits and first flags of the lanes are equal while they are read. Four new lemmas, proved here, state that an idle original engine has an empty coefficient pipeline and lanes that hold, and the mutant takes every edge that the original takes. No claim reads a data word, so the data path drops out of this model.
- Data (``miter_data0`` to ``miter_data7``). The data words are equal while they are read, in eight groups along the data path: the held inputs with ``main_held`` and the coefficient pipeline, the lane products, the accumulators, the held odd sums, the butterfly samples with their partial sums, the staging with the even bank, the totals, and the result elements with ``result_data`` while ``result_valid`` is high. Each task assumes the control claim, which ``miter`` proves, and every group in the cycle before, through a register that holds the group flags for one cycle, and checks its own group in the next cycle. No task assumes a group in the cycle that it checks, so the eight tasks together are one induction step for all groups.

The data tasks also assume one fact that no tool checked. Two copies of the slot sum of the output stage, the combinational path from the even bank, the held odd sums and the output selects to ``slot_sum``, give the same sum when every signal that the path reads is the same. This holds for any combinational logic, and the signals are listed from the ``always_comb`` block that forms the sum. Without it the totals group did not finish in 4 min.

``miter_reached`` shows that the claims are not empty, because the mutant takes an edge that the original does not at step 10, after its first line. The bad input ``miter_select`` is mutant 16 with the output selects (``part_hot``, the hot selects of the held odd sums, ``read_reversed`` and the three negate flags) also loaded on each edge of an idle engine. The next line would then read the wrong elements in its first beat, which would change ``result_data`` alone. It fails at step 10, after the first line, because the hot selects of the two engines differ in the control claim. Those selects feed only ``result_data``, but no run shows this bad input at the ``result_data`` port itself.

Before the claim was split, the whole miter was run as one k-induction with Yices on one CPU. Its base case took 5 min for step 1 and had not finished step 5 after 9 min, and the data claim as one task at depth 1 did not finish in 10 min. Both runs were stopped. The mutant 16 tasks of the run recorded here end as follows.

.. code-block:: text

   mutant-proofs: miter PASS in 107 s, as expected
   mutant-proofs: miter_data0 PASS in 96 s, as expected
   mutant-proofs: miter_data1 PASS in 148 s, as expected
   mutant-proofs: miter_data2 PASS in 83 s, as expected
   mutant-proofs: miter_data3 PASS in 79 s, as expected
   mutant-proofs: miter_data4 PASS in 106 s, as expected
   mutant-proofs: miter_data5 PASS in 71 s, as expected
   mutant-proofs: miter_data6 PASS in 94 s, as expected
   mutant-proofs: miter_data7 PASS in 92 s, as expected
   mutant-proofs: miter_select, expecting FAIL
     Elapsed clock time [H:MM:SS (secs)]: 0:02:29 (149)
     engine_0 (smtbmc yices) returned FAIL
     failed assertion second_pass_miter._witness_.check_44715 at second_pass_miter.sv:320.7-320.31 step 10
     failed assertion second_pass_miter._witness_.check_44833 at second_pass_miter.sv:341.9-341.37 step 10
     failed assertion second_pass_miter._witness_.check_44837 at second_pass_miter.sv:341.9-341.37 step 10
     failed assertion second_pass_miter._witness_.check_44841 at second_pass_miter.sv:341.9-341.37 step 10
     failed assertion second_pass_miter._witness_.check_44845 at second_pass_miter.sv:341.9-341.37 step 10
   mutant-proofs: miter_select FAIL in 149 s, as expected
   mutant-proofs: miter_reached, expecting PASS
     Elapsed clock time [H:MM:SS (secs)]: 0:01:06 (66)
     engine_0 (smtbmc yices) returned pass
     reached cover statement second_pass_miter._witness_.check_44718 at second_pass_miter.sv:334.7-334.43 step 10
   mutant-proofs: miter_reached PASS in 68 s, as expected
   mutant-proofs: 24 passed, 0 failed

The following still rests on simulation or reading only.

- The mutant 16 miter starts both engines from one power-up state, and its data half rests on the slot sum fact above.
- That each engine can be proved in the time of its own clock, and that ``busy`` drives only the gate, is argued above from the RTL and was not checked by a tool.
- The lemmas of ``busy`` spell out the lane schedule of 16 lanes, and the proof stops with an error at any other ``LANES``. The proof of mutant 109 and the mutant 16 miter were run at 16 lanes only.
- Mutants 3, 7, 15 and 104 rest on the arguments and simulations above, as before.
