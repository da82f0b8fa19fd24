Run 28: release 2.1
===================

Run 28 builds release 2.1 from an empty build folder. It carries three repairs of release 2.0, and nothing else changed in the RTL, the constraints or the flow.

- Intra 4x4 latency after a stall (commit 7ca1638). The intake held an intra luma 4x4 block with a secondary direction only behind main-path blocks. After ``residual_ready`` had been low, the beats of earlier 4x4 blocks still waited in the 4x4 path, the output FIFO and the output pair, and the block's last residual beat left up to 26 cycles after its last coefficient beat with ``residual_ready`` high all the way. The intake now counts the 4x4 path's beats between its small stream register and the FIFO, adds the output's own count, and holds the block's first coefficient beat, at the port and in the parser, while the sum exceeds 12. The limit comes from a sweep of 495 cases (0 to 14 earlier blocks, stalls ending at edges 0 to 100, directions 1 to 3, ``tb/gen_stall_vectors.py --sweep``) on the RTL with limits of 8 to 16: the worst latency was 14 cycles at 8 and 10, 15 at 12 and 14, and 18 at 16. At 8 the secondary run took 102 cycles for 16 blocks where it took 88 before, and at 10 to 16 it took 88. The bench case ``stall_latency`` (17 of those cases, in the dr2 run) fails on commit 8a384f6's RTL with 26 cycles and passes at 15.
- ``scan_enable`` timed (commit 600c01f). Both modes held ``scan_enable`` by case analysis, so no check started there, and held at 1 in the shift mode it stopped OpenSTA's clock at every clock gate. The shift mode now leaves it free with its 4 ns budgets. The flow's hold repair already ran with the pin free, so no flow change was needed. The timing models are written with the pin free and give it setup and hold arcs, and ``make port-paths`` gives its reach and its minimum delay.
- SRAM check derate (commit 600c01f). ``-cell_delay`` derates only the macro's arcs. Both modes now also derate its setup and hold checks by 1.10 (``-late`` and ``-early`` ``-cell_check``), so its 50 ps hold checks count as 55 ps.

How it was run
--------------

``make signoff RECORD=1`` ran in a clean clone of commit 600c01f with an empty build folder, on cores 0 to 7 with 8 threads for the flow and cores 0 to 14 with 14 for sign-off (21:24 to 00:22 UTC). Commit 9d29b9d then took the run's timing models (``make copy-views``) and the figures that its ``--record`` wrote. The clone was moved to that commit, and ``make signoff RELEASE=1`` ran in it: make found every stage equal by content and ran only the bump points, the sign-off run with the release bars and the own checks. Commit 9d29b9d changes no input of any stage.

Stage by stage, with run 26 (release 2.0's stages to global route) for comparison:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 26 / 27
     - Run 28
   * - Synthesis cells
     - 66,890
     - 67,214
   * - Tree: flops at SS, FF after the stage (estimated wires)
     - 324.3 to 370.5, 163.3 to 192.1 ps
     - 326.0 to 387.9, 164.3 to 197.4 ps
   * - Repair after the tree: setup SS, hold FF
     - +1.6 ps, +6.0 ps
     - +1.8 ps, +7.1 ps
   * - Global route after its repair: setup SS, hold FF, overflow
     - -12.4 ps, +0.6 ps, 0
     - -6.8 ps, +5.0 ps, 0
   * - Routed, extracted: setup SS, hold FF
     - +0.9 ps after chain folding (run 26)
     - +2.5 ps, +0.3 ps
   * - Post-route stage, extracted: setup SS, hold FF
     - +6.5 ps, +5.0 ps (run 27)
     - +15.5 ps, +5.2 ps, 8 cells added, 256 nets routed again
   * - Tree, detailed route, post-route route (s)
     - 1,591 s detailed route (run 26)
     - 2,188, 2,064 and 1,142 s, peak 13.5 GB

The flow's own extraction after the post-route stage reads the shift constraints with all 11,649 register clock pins clocked, against 3,769 of 11,728 in run 10, when the shift mode held ``scan_enable`` at 1.

Sign-off
--------

The ``RECORD=1`` run: ``SIGNOFF FAIL``, 28 passed. Its one failure was the rebuilt item, whose timing models differed from release 2.0's committed ones, since the new models carry ``scan_enable``'s arcs (the LEF item passed). Every check of the design passed. The release run at commit 9d29b9d is recorded in ``release-2.1.rst``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 27 (release 2.0)
     - Run 28 (release 2.1)
   * - Power at SS, workload (mW)
     - 28.40
     - 28.49
   * - Internal, switching, leakage (mW)
     - 12.94, 6.29, 1.17
     - 13.00, 6.32, 1.17
   * - Clock network, sequential, combinational, macros (mW)
     - 4.69, 5.84, 6.22, 11.65
     - 4.77, 5.90, 6.18, 11.65
   * - Setup, func, SS / TT / FF (ps)
     - +6.5 / +98.3 / +134.2
     - +15.5 / +104.6 / +146.7
   * - Hold, func, SS / TT / FF (ps)
     - +12.9 / +9.3 / +5.0
     - +19.0 / +11.9 / +5.2
   * - Setup, shift, SS / TT / FF (ps)
     - +5,502.6 / +5,628.6 / +5,690.7
     - +4,580.7 / +4,907.9 / +5,071.6
   * - Hold, shift, SS / TT / FF (ps)
     - +12.9 / +9.3 / +5.0
     - +19.0 / +11.9 / +5.2
   * - Timed endpoints, exceptions
     - 48,312, 2
     - 60,520, 1
   * - Clock arrival at SS / TT / FF (ps)
     - 295.6 / 219.5 / 177.9
     - 294.2 / 219.3 / 178.3
   * - Clock skew, port-register spread, slew (ps)
     - 49.5, 27.6, 41.0
     - 56.5, 34.7, 35.1
   * - Static IR, worst rail
     - 1.51%
     - 1.51% (9.5 mV)
   * - Wire (um)
     - 357,054
     - 358,491
   * - Placed cells, flops, clock gates
     - 73,109, 11,638, 514
     - 73,129, 11,645, 521 (509 fine gates, 145 of them copies)

Shift-mode setup fell by about 920 ps at SS because the paths from ``scan_enable`` are now timed: with its 4 ns input budget and its reach of 1,284 ps at SS, they are the shift mode's worst. The extra endpoints are those behind clock gates and the ``SE`` and test-enable pins, which the shift mode now times.

``make port-paths`` on run 28's final database::

   port: scan_enable reaches 12166 loads, the last 1283.9 ps after the port at SS (u_output.fifo_data[172]$_DFF_P_/SE)
   port: scan_enable reaches 12166 loads, the first 66.2 ps after the port at FF (u_transpose.bank_word[198]$_DFF_P_/SE)

In the first entries of their tables, the SS model gives ``scan_enable`` setup arcs of about 960 to 1,020 ps and hold arcs of about 155 ps, and the FF model about 610 to 665 ps and 110 to 120 ps.

Own checks
----------

Run by the ``RECORD=1`` run's ``make signoff``: the floorplan check, the four-state run, the SRAM clock test (12 of 12), the clock gate test (12 runs, no failure), the scan shift (16 chains of 727 or 728 flops, 0 wrong bits), the reset gates (PASS from all four starts), the view checks (both models with setup and hold arcs at every input, ``scan_enable`` among them, and every compared port within its bound), the workload figures (1.28, 4.00 and 14 on the RTL and both netlists) and the accumulator record (worst loop 574.0 ps in the first pass's lane 12, SLVT 0.4%) pass.

The clock report fails, as in every run since fine gates came in: 25 items of 17 fine gates, whose flops lie up to 10.5 ps outside the window of the flops on leaf buffers (16 at the late edge at SS, 9 at the early edge at FF), against 31 items of 21 gates in run 27. On the tree stage's repaired database it gave 37. The cause is the one recorded for runs 23 to 27: leaf balancing has two gate drives and a pad of about 20 ps as its steps, and judges on placement estimates. It stands in ``signoff/pending``.

The model test's comparison of the committed vectors with a fresh write of both generators was seen to fail on a copy of ``stall_latency_out.hex`` with one character changed, and to pass again on the committed file.

``.ci/run`` passed 8 of 8 steps in a fresh clone of commit 1760076 (the RTL, constraints and flow of run 28) with an empty home folder, on cores 8 to 14 with 7 threads, in the same hours as run 28.

Weaknesses
----------

- The flops' skew rose from 49.5 to 56.5 ps at SS (sign-off's figure), and the tree stage's flop window from 46 to 62 ps at SS. The run repaired and closed with it, but no cause was looked for, since the RTL change adds only 7 flops to the intake.
- The 4x4 hold's limit rests on the sweep above, on the RTL. No proof shows that 12 waiting beats suffice for every input, and the bench case checks 17 points of the sweep.
- The ``scan_enable`` arcs of the timing models are longer than the functional period at SS, so a chip must hold the pin at 0 in its functional mode, as the integration notes say.
- The deck's DRC samples 52 of the die's 260 windows, as in release 2.0.
