Runs 24 to 27: fine gates sliced by location, the tree's window pass and guarded V1 cuts
=========================================================================================

These runs take release 2.0's RTL (commit f64ae75, unchanged since) through the flow again after run 23. They change the clock tree stage three times, the post-route stage twice and the two routing stages once. Every run used 8 threads. Each stage repeated exactly at that count: the placed databases of the working build folder, of run 24's clean clone and of run 26's clean clone have the same SHA-256 (e619a318eeeaa693), and run 24's clean clone gave the working folder's tree, repair and global-route figures to the tenth of a picosecond.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow commit
     - Where, and from what
     - What ran
   * - 24
     - 27b39e4: slices by location
     - the working build folder, on run 23's placement; and a clean clone with an empty build folder, on cores 8 to 14
     - tree, repair and global route in the working folder; ``make signoff`` from synthesis to the own checks in the clone
   * - 25
     - 0ddf63b without its pad step
     - the working build folder, on run 24's placement
     - tree and repair only
   * - 26
     - 0ddf63b; moved to 2392d23 during synthesis and to b199ea0 during detailed routing, both before the post-route stage read its script
     - a clean clone with an empty build folder, on cores 0 to 7
     - ``make signoff RECORD=1``, from synthesis to the own checks
   * - 27
     - 54599d2
     - a clean clone whose build folder held a copy of run 26's stages up to global route, which ``make`` found equal by content, on cores 8 to 14
     - ``make signoff RECORD=1`` from detailed routing to the own checks, then ``signoff run --release`` at commit b1a25b1

Changes and what each gained
----------------------------

- Slicing by location (27b39e4). All gates of one register group share clock, enable and test enable nets, so before the tree is built the stage cuts each group's flops in halves until every part spans at most 30 um with at most 24 flops, and gives each part a gate of the group or a copy. On run 23's placement: 502 fine gates (138 copies), 12 parts wider than 30 um against 210 of the 364 bit-order slices. Sign-off's clock slew at TT fell from 70.5 ps on 33 pins (run 23) to 45.2 ps (run 24), and the clock report's transition items went from 42 to none.
- Input-slew condition and window pass (0ddf63b). Run 24's tree had hung second fine gates on pads' ``BUFx2`` and on split nets, with up to 116 ps at the gates' clock pins at SS. A leaf-level change now stays only where the transition at the cell's input is within 45 ps too, and a last pass tries to bring each fine gate's flops into the window of the flops on leaf buffers by drive, net and pad. Flop skew on run 24's placement after the tree: 46.7 ps at SS (run 24: 56.8) and 31.1 ps at FF (26.4). Repair buffers after the tree's repair: 9,177 in run 26 against 9,933 in run 24.
- Post-route setup margin (2392d23, then b199ea0). The post-route repair judges the nets it changes on estimated wires: run 23's repair to 5 ps read +6.4 ps there and -0.4 ps at sign-off, run 24's +8.8 ps came out -2.3 ps. With a margin of 15 ps (hold repair held to 10 ps of setup), run 26 read +15.4 ps on the estimate and +6.5 ps at sign-off.
- Guarded V1 cuts (54599d2). The single V1.S.2 fault of runs 23, 24 and 26 was each time a router via 20.6 nm or less from the corner of a V1 cut inside an ``ICGx8DC`` pin (the CLK pin's cut in runs 23 and 24), where the kit's LEF allows 18 nm and the deck wants 23 nm. Both routing stages now put a V1 obstruction 5 nm larger than each fine-gate cut in place while they route, and remove them before saving. Run 27's first detailed-route iteration had 19,408 violations against run 26's 19,404, and it ended with none, as run 26 did. A probe script run outside the project counted router V1 cuts within 23 nm corner to corner of a fine-gate cut: 4 in run 26's final database (one of them the sign-off fault, the other three outside the deck's sampled windows) and 0 in run 27's routed and final databases. The probe is not a project check and is not committed.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 24
     - Run 26 (run 27 from detailed routing)
   * - Tree: flops at SS, FF after the stage (estimated wires)
     - 324.8 to 373.2, 164.4 to 189.0 ps
     - 324.3 to 370.5, 163.3 to 192.1 ps
   * - Repair after the tree: setup SS, hold FF, repair buffers
     - +0.8 ps, +2.7 ps, 9,933
     - +1.6 ps, +6.0 ps, 9,177
   * - Global route after its repair: setup SS, hold FF, overflow
     - -35.4 ps, +0.6 ps, 0
     - -12.4 ps, +0.6 ps, 0
   * - Routed, extracted: setup SS
     - -25.4 ps
     - +0.9 ps after chain folding (run 26)
   * - Post-route stage: estimate, then extracted
     - +8.8, then -2.3 ps
     - +15.4, then +6.5 ps (runs 26 and 27)
   * - Detailed route, post-route route (s, peak GB)
     - 2,150 and 1,087 s, 14.2 GB (7 cores)
     - 1,591 and 822 s, 13.4 GB (run 26, 8 cores)

Run 25 gave, on the tree stage's database, flop skew 46.7 ps at SS and 31.1 ps at FF with the clock report failing on 19 items (run 24's tree stage: 56.8 ps, 26.4 ps and 21 items), and after its repair setup +1.4 ps at SS, hold +6.0 ps at FF and 11 clock report items. The pad step of run 26's tree kept 2 of the 88 pads that it tried in two rounds.

Sign-off
--------

Run 24: ``SIGNOFF FAIL``. Setup at SS -2.3 ps on one endpoint (``u_second_pass.coefficient[3]`` to lane 12's ``product[21]``), one V1.S.2 fault at (75.44, 71.11), and the rebuilt and record items, which compare with the committed views and figures of run 23 and release 1.1. Clock slew passed at 45.2 ps.

Run 26: ``SIGNOFF FAIL``, 25 passed. Its one miss of the design is a V1.S.2 fault at (66.96, 83.33), next to a ``u_secondary`` word gate. Setup and clock slew passed, so the pending rows for them failed as stale; rebuilt and record failed on run 23's views and release 1.1's figures.

Run 27: ``SIGNOFF FAIL``, 25 passed. Every check of the design passed, DRC among them (0 V1.S.2 faults in the sampled windows). What failed were the pending rows that nothing fails under (drc, slack, clocks, record) and the rebuilt item on run 23's timing models. Commit b1a25b1 removes those rows, and takes run 27's timing models (``make copy-views``; its LEF equals run 23's) and the figures that its ``--record`` wrote. ``signoff run signoff/avs2_inverse_transform.toml --release --out build/signoff/release -j 14`` then ran on run 27's build at commit b1a25b1; its verdict is in ``release-2.0.rst``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.2 (run 22)
     - Run 24
     - Run 26
     - Run 27 (release 2.0)
   * - Power at SS, workload (mW)
     - 35.97
     - 28.56
     - 28.40
     - 28.40
   * - Internal, switching, leakage (mW)
     - 19.25, 7.10, 1.62
     - 13.01, 6.38, 1.17
     - 12.94, 6.29, 1.17
     - 12.94, 6.29, 1.17
   * - Clock network, sequential, combinational, macros (mW)
     - 5.69, 10.93, 7.69, 11.65
     - 4.83, 5.84, 6.24, 11.65
     - 4.69, 5.84, 6.22, 11.65
     - 4.69, 5.84, 6.22, 11.65
   * - Setup, func, SS / TT / FF (ps)
     - +3.5 / +81.1 / +121.1
     - -2.3 / +90.5 / +124.2
     - +6.5 / +100.3 / +133.8
     - +6.5 / +98.3 / +134.2
   * - Hold, func, SS / TT / FF (ps)
     - +14.4 / +9.4 / +5.0
     - +14.2 / +12.3 / +5.0
     - +12.9 / +9.3 / +5.2
     - +12.9 / +9.3 / +5.0
   * - Setup, shift, SS / TT / FF (ps)
     - +5,485.5 / +5,626.6 / +5,692.9
     - +5,490.8 / +5,617.8 / +5,686.8
     - +5,500.0 / - / -
     - +5,502.6 / +5,628.6 / +5,690.7
   * - Hold, shift, SS / TT / FF (ps)
     - +14.4 / +9.4 / +5.0
     - +14.2 / +12.3 / +5.0
     - +12.9 / +9.3 / +5.2
     - +12.9 / +9.3 / +5.0
   * - Clock arrival at SS / TT / FF (ps)
     - 280.8 / - / -
     - 299.8 / 222.8 / 180.8
     - 295.5 / - / -
     - 295.6 / 219.5 / 177.9
   * - Clock skew, port-register spread, slew (ps)
     - 42.7, 25.0, 47.8
     - 54.2, 21.1, 45.2
     - 49.5, 27.7, 41.0
     - 49.5, 27.6, 41.0
   * - Static IR, worst rail
     - 1.70%
     - 1.51%
     - 1.51%
     - 1.51% (VSS, 9.5 mV; VDD 1.17%)
   * - Wire (um)
     - 377,945
     - 360,928
     - 357,053
     - 357,054
   * - Placed cells, flops, clock gates
     - 75,089, 11,689, 12
     - 74,186, 11,638, 514
     - 73,109, 11,638, 514
     - 73,109, 11,638, 514
   * - Utilization (sign-off)
     - 57.4%
     - 55.7%
     - 55.4%
     - 55.4%
   * - SLVT share of cells (accumulator record)
     - 0.4%
     - 0.4%
     - 0.3%
     - 0.3%
   * - V1.S.2 faults in the sampled windows
     - 0
     - 1
     - 1
     - 0

A dash is a figure that the record of that run does not give. The 514 clock gates are 502 fine gates, the four unit gates and the eight SRAM gates. Run 27's power by unit, from ``make unit-power`` (``tests/duty/unit_power.py``) on its sign-off run, against release 1.2's from the power baseline record (mW, flops, logic and the unit's fine gates):

.. list-table::
   :header-rows: 1

   * - Unit or class
     - Release 1.2
     - Run 27
   * - Intake
     - 0.484
     - 0.345
   * - Line buffer
     - 1.485
     - 0.595
   * - Secondary transform
     - 0.427
     - 0.172
   * - First pass
     - 5.291
     - 4.084
   * - Transpose (flops and logic)
     - 0.998
     - 0.369
   * - Second pass
     - 5.722
     - 4.543
   * - Wavelet
     - 0.806
     - 0.541
   * - 4x4 path
     - 0.199
     - 0.110
   * - Output
     - 1.249
     - 0.677
   * - Clock tree (core_clk, engine branches, SRAM pins)
     - 5.669
     - 3.791
   * - Hold buffers, repair buffers, port buffers
     - 0.080, 1.818, 0.054
     - 0.182, 1.242, 0.044
   * - SRAM macros with sign-off's 2.0 mW each
     - 11.649
     - 11.649

Own checks
----------

Run 27's own checks, run by its ``make signoff``: the floorplan check (50.95% at the start of placement), the four-state run, the SRAM clock test (12 of 12), the clock gate test (12 runs, no failure), the scan shift (16 chains of 727 or 728 flops, 0 wrong bits), the reset gates (PASS from all four starts, with every fine gate and copy passing the reset's edges), the view checks, the workload figures (1.28, 4.00 and 14 on the RTL and both netlists) and the accumulator record (worst loop 591.4 ps in the first pass's lane 13, SLVT 0.3%) pass. The closing line read ``signoff: sign-off run exit 1, own checks exit 2``: the sign-off run failed on the stale pending rows and the views as above, and the clock report failed.

The clock report fails on 31 items of 21 fine gates, whose flops lie up to 8.9 ps outside the arrival window of the flops on leaf buffers (303.6 to 346.0 ps at SS, 153.6 to 182.8 ps at FF): 22 at the early edge and 8 at the late edge. Run 24 gave 20 items (up to 8.3 ps), run 26 the same 31 as run 27, and run 23 46. No transition item fails (worst 48.2 ps at SS). Every port register is on a free-running leaf, and the port-register spread of 27.6 ps is within sign-off's 47.2 ps.

Cause and what is open
----------------------

The fine-gate window is the one item that three tree versions (runs 23, 24 and 26) missed. The tree's leaf-level balancing has two fine-gate drives (``ICGx8DC`` and ``ICGx4DC``) and a ``BUFx2`` pad of about 20 ps as its steps, and judges on placement estimates, so gates that end within a few picoseconds of the window's edges cross them once routed. Steps between those (``ICGx5p33DC``, ``ICGx6p67DC``), a balancing pass after global route on routed estimates, or a tree built with the fine gates as sinks that carry their own insertion delay are the next things to try. It stands in ``signoff/pending`` with its figure.

Run 27 is not a run from an empty build folder: its stages up to global route are run 26's, made from an empty folder at commits whose inputs to those stages equal commit 54599d2's by content. No ``make signoff`` from an empty build folder has been run at commit b1a25b1.

About 7,500 hold buffers stand in run 27's final database, against 2,314 in release 1.2's; they take 0.18 mW.
