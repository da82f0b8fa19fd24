Run 29: release 2.2, the leaf window on extracted wires
========================================================

Run 29 builds release 2.2. Its RTL, constraints and stages up to detailed routing are release 2.1's, and its post-route stage first brings the fine clock gates into the arrival window of the flops on leaf buffers, on the extracted wires, before it repairs. The project's clock report, which failed on 25 items of 17 fine gates in run 28, passes.

What changed
------------

- The tree stage's procedures that tell tree cells, leaf cells and the leaf window, its judge of leaf-window changes and its transition bound moved unchanged into ``flow/clock_tree.tcl`` (commits 29e6c39 and 779cad9), so that the post-route stage judges with the same definitions. The tree stage's log of run 29 equals run 28's line for line, and so do the logs and reports of the repair after the tree, global routing and detailed routing.
- The post-route stage (commit ea5d31f, ``flow/eco.tcl``) takes each fine gate whose flops lie outside the window by more than a 1 ps margin and tries, one change at a time: one size step of the gate (``ICGx4DC`` or ``ICGx8DC``), one size step of the tree buffer that drives its clock pin, each first towards the gate's side and then the other way, and then that buffer's RVT twin for an early gate or SLVT twin for a late one. A change stays only where the tree stage's judge keeps it (the gate's distance outside shrinks, no sibling leaf is pushed out, transitions within 50 ps at SS), the gates' total distance outside the window shrinks, no more gates lie outside, and the spread of all flops grows by at most 0.5 ps at either corner. Sizing keeps every routed wire, so each change is timed on the extracted parasitics with only the pin loads changed.

Trials on run 28's routed database
----------------------------------

Each trial ran the post-route stage's leaf-window section, and the two with routed results also the rest of the stage, its route, the finish stage and the clock report, on a copy of run 28's build folder, whose routed database run 29 reproduced (equal stage logs and router reports). Figures are the stage's own, on extracted wires with the 1 ps margin, unless a routed result is given.

.. list-table::
   :header-rows: 1

   * - Trial
     - Outcome
   * - Size steps towards the gate's side; all changes of a step judged together by the tree stage's judge alone
     - 17 gates outside before, 3 after; the window's late edge moved out from 346.6 to 350.3 ps at SS, because larger driver inputs slowed the nets above them. Routed and extracted: 2 items of one gate in the clock report, setup +11.0 ps at SS, hold +3.4 ps at FF.
   * - The same steps one change at a time, the window held within 0.5 ps of its start
     - 11 gates outside: the one step that brings four late gates on one ``BUFx12`` in was refused.
   * - One change at a time, the spread of all flops held within 0.5 ps of its start
     - 3 gates outside, the window at 296.4 to 350.3 ps at SS and 150.5 to 187.0 ps at FF.
   * - A ``BUFx2`` ahead of an early gate, as a further step
     - Dropped: ``insert_buffer`` replaced the gate's net's extracted parasitics with an estimate, which moved that net's other loads by about 6 ps and stayed after the buffer was taken out again, so later changes were judged on wrong arrivals.
   * - The early gates' drivers stepped down, measured one by one
     - A ``BUFx24`` stepped down to ``BUFx16f`` brought its early gate 2.7 ps earlier still, since its smaller input pin speeds the net above.
   * - Size steps both ways, one change at a time, the flops' spread not to grow at any change (commit 099c36e)
     - 10 cells resized, among them two ``BUFx12`` stepped down to ``BUFx10``, which brought their late gates about 3.9 ps earlier; 7 gates within 1.3 ps of the window's edges, flops at 295.9 to 347.8 ps at SS. Routed and extracted: 6 items of 5 gates in the clock report, by up to 1.3 ps; setup +14.7 ps at SS, hold +3.4 ps at FF.
   * - A size step of the buffer one level above the driver as well
     - Resized a trunk buffer for 0.4 ps and moved the window's late edge out by 3 ps at SS: dropped.
   * - The driver's RVT or SLVT twin as a last step (commit ea5d31f)
     - 14 cells resized, one gate 0.3 ps early at SS on the stage's own extraction. This is run 29.

A start of run 29's post-route stage at commit 099c36e was stopped in the stage's detailed route, once the last trial above was ready; its log up to there equals the trial of the same commit.

How it was run
--------------

``make route`` ran in a clean clone of commit 779cad9 with an empty build folder, on cores 0 to 7 with 8 threads (01:48 to 03:33 UTC). The clone was then moved to commit ea5d31f, which changes only ``flow/eco.tcl``, and ``make signoff RECORD=1`` ran there (03:49 to 05:00 UTC): make found the stages up to detailed routing equal by content and ran the post-route stage onward, sign-off on cores 0 to 14 with 14 threads, and the own checks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 28
     - Run 29
   * - Synthesis, placement, tree, repair, global route, detailed route (s)
     - 174, 834, 2,188, 794, 1,039, 2,064
     - 112, 734, 1,724, 646, 887, 1,967
   * - Leaf window: gates outside (1 ps margin), flops at SS, flops at FF (extracted)
     - not run
     - 17 before, 1 after; 295.9-357.1 to 296.1-348.0 ps; 149.7-189.8 to 150.5-184.4 ps
   * - Leaf window changes
     - none
     - 14: one ``ICGx4DC`` to ``ICGx8DC``; six ``BUFx2`` pads to ``BUFx3``; two ``BUFx12`` to ``BUFx10``, one to ``BUFx12f``; three drivers to SLVT and one ``BUFx24`` to RVT
   * - Post-route repair: setup SS, hold FF, cells added
     - +15.0, +5.2 ps, 8
     - +15.0, +5.2 ps, 9 (76 resized or moved)
   * - Post-route stage, routed and extracted: setup SS, hold FF
     - +15.5, +5.2 ps
     - +14.4, +3.5 ps
   * - Post-route stage (s), peak memory
     - 1,142 s for its route
     - 517 s repair, 1,170 s route, 13.7 GB

Sign-off
--------

The ``RECORD=1`` run: ``SIGNOFF FAIL``, 28 passed. Its one failure was the rebuilt item, whose timing models differed from release 2.1's committed ones: the clock-to-output arcs at ``core_clk`` are about 8 ps shorter (for example 299.2 against 307.6 ps at SS), since the window's steps moved the output registers' branch (the LEF item passed). Every check of the design passed. The release run is recorded in ``release-2.2.rst``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 28 (release 2.1)
     - Run 29
   * - Power at SS, workload (mW; estimates, the SRAMs' share from their typical-only model)
     - 28.49
     - 28.51
   * - Clock network, sequential, combinational, macros (mW)
     - 4.77, 5.90, 6.18, 11.65
     - 4.79, 5.90, 6.18, 11.65
   * - Setup, func, SS / TT / FF (ps)
     - +15.5 / +104.6 / +146.7
     - +14.4 / +104.6 / +147.8
   * - Hold, func, SS / TT / FF (ps)
     - +19.0 / +11.9 / +5.2
     - +16.2 / +12.0 / +3.5
   * - Setup, shift, SS / TT / FF (ps)
     - +4,580.7 / +4,907.9 / +5,071.6
     - +4,581.5 / +4,908.0 / +5,070.9
   * - Hold, shift, SS / TT / FF (ps)
     - +19.0 / +11.9 / +5.2
     - +16.2 / +12.0 / +3.5
   * - Timed endpoints, exceptions
     - 60,520, 1
     - 60,520, 1
   * - Clock arrival at SS / TT / FF (ps)
     - 294.2 / 219.3 / 178.3
     - 294.4 / 219.5 / 178.5
   * - Clock skew, port-register spread, slew (ps)
     - 56.5, 34.7, 35.1
     - 48.0, 26.6, 35.1
   * - Static IR, worst rail (estimate)
     - 1.51% (9.5 mV)
     - 1.51% (9.5 mV)
   * - Wire (um)
     - 358,491
     - 358,495
   * - Placed cells, flops
     - 73,129, 11,645
     - 73,130, 11,645

``make port-paths`` on run 29's final database gives +25.3 ps at SS from ``residual_ready``, +292.7 ps into ``coeff_ready`` and +110.1 ps into ``residual_valid``, and::

   port: scan_enable reaches 12166 loads, the last 1283.9 ps after the port at SS (u_output.fifo_data[172]$_DFF_P_/SE)
   port: scan_enable reaches 12166 loads, the first 66.1 ps after the port at FF (u_transpose.bank_word[198]$_DFF_P_/SE)

Own checks
----------

Run by the ``RECORD=1`` run's ``make signoff``, every own check passed, with the closing line ``signoff: sign-off run exit 1, own checks exit 0``: the clock report, the floorplan check, the four-state run, the SRAM clock test, the clock gate test (12 runs), the scan shift (16 chains of 727 or 728 flops; chains 0, 5 and 10 of 727 invert; 0 wrong bits), the reset gates, the view checks (every compared port within its bound at SS and FF), the workload figures (every figure of 9 runs within its bound) and the accumulator record (worst loop 574.0 ps in the first pass's lane 12, SLVT 0.4%).

The clock report on run 29's final database (``make clock-report``):

.. code-block:: text

   Corner slow, late: flop mean 320.1
   set                      pins      min     mean      max     skew     off mean
   flops                   11645    296.4    320.1    348.2     51.8         28.2
   port registers            196    300.9    328.4    341.7     40.8         21.6
   SRAM clock pins             8    316.0    329.3    344.7     28.7         24.7
   flops on leaf buffers    3881    296.4    319.8    348.2     51.8         28.2
   flops on fine gates      7764    296.6    320.2    347.2     50.6         27.1

   Corner fast, early: flop mean 163.6
   set                      pins      min     mean      max     skew     off mean
   flops                   11645    150.5    163.6    184.7     34.2         21.0
   port registers            196    156.7    167.7    175.1     18.4         11.5
   SRAM clock pins             8    158.6    169.3    180.5     21.9         16.9
   flops on leaf buffers    3881    150.5    163.3    184.7     34.2         21.0
   flops on fine gates      7764    151.7    163.8    182.4     30.7         18.8

   clock: every SRAM clock pin and fine gate within its limits and the flops' spread, and no port register behind a fine gate

The flops' spread is 51.8 ps at SS and 34.2 ps at FF, against 61.2 and 40.1 ps in run 28.

Weaknesses
----------

- The clock report passes with little room: the earliest fine gate's flops at SS arrive 0.2 ps after the earliest flop on a leaf buffer (296.6 against 296.4 ps). A change of routing near those branches can fail it again.
- Hold at FF fell from +5.2 to +3.5 ps. The post-route repair reached +5.2 ps on estimated wires for the nets it changed, and the routed, extracted result is 1.7 ps lower. Sign-off's worst hold path at FF runs from ``u_transform_4x4.columns[66]`` to ``u_transform_4x4.rows[18]``, both behind fine gates of the 4x4 path, whose capture branch arrives 39.7 ps after the launch branch. On that path, run 28's final database gives +7.4 ps and run 29's +3.5 ps at FF (both read in OpenROAD with each run's final SPEF): the launch branch is the same to 0.1 ps, and the capture branch's ``BUFx24`` (``clkbuf_3_7__f_transform_4x4_clk``) takes 40.9 ps where it took 36.9 ps, with the same output net, loads and wire capacitance. Its input net also feeds ``clkbuf_split_2``, the ``BUFx24`` that the window stepped to RVT, and was routed again with it, so the RVT twin's input pin or that net's new route slowed the edge at its input; the two were not told apart.
- The tree now holds three SLVT and one RVT buffer among its LVT cells. Sign-off derates every cell alike, and no check judges how differently the flavours track between corners.
- The post-route stage cannot pad an early gate (see the trials), so an early gate whose drive and driver steps fail stays outside.
- As in run 28: the 4x4 hold's limit of 12 rests on a simulated sweep, not on a proof; the ``scan_enable`` arcs at SS are longer than the functional period, so a chip must hold the pin at 0 in its functional mode; the deck's DRC samples 52 of the die's 260 windows.
