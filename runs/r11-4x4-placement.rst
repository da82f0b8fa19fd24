Run 11: placement of the 4x4 path
=================================

The 4x4 path (``u_transform_4x4`` with its clock gate) lies along the north edge in the placed layouts, while the floorplan put it in the channel between the north and south SRAM pairs. Run 11 measured why on the databases of run 8 (commit a35d8ac, the flow as on main) and tried a fence over the channel. Every figure comes from ``flow/unit_report.tcl`` (``UNIT_NAME=u_transform_4x4``), from the tools' own log lines, from ``report_checks`` at SS on the placed databases, or from a global route of each placed database with the flow's layer reserves. Run 11 ran on 2 threads on CPUs 12 and 13, beside other jobs.

The unit report takes the unit's registers by name and adds every logic cell whose fanout reaches only those registers. A register that synthesis left unnamed goes to the unit whose clock gate drives it. At run 8's placement the unit has 12,798 cells (1,830 um2), of which 1,674 are registers and the gate, and 39 more cells are shared with other units. The path is a pipe between two neighbours. Its 70 input nets come from 71 output registers of the intake, and its 222 output nets lead to the output merge, which 185 of the unit's registers feed. No port, status output or SRAM touches it. Its only other inputs are one reset copy and three ready registers of the output merge. The secondary transform unit (``u_secondary``) belongs to the main path between the line buffer and the first pass, and its registers lie in the west half (centroid 26.2, 71.4 um) as planned. The 4x4 path holds its own copy of the secondary kernel, so the unit measured here is ``u_transform_4x4`` alone.

Cause
-----

Run 8's global placement is identical, byte for byte, to the one that run 11 repeated from run 8's power-grid database. In run 8's placed database every cell of the unit but one lies above y = 87.3 um, the bottom edge of the north SRAMs, and the unit spans x = 4 to 183 um:

.. code-block:: text

   u_transform_4x4 registers and own logic  12798 cells,   1830 um2, centroid   90.0  105.8, box    4.0   86.0 to  183.4  120.0, 80% within x   22.8 to  157.8, y   97.1 to  114.9
   fed by u_intake                            71 cells,     26 um2, centroid   25.6   94.0, ...
   u_transform_4x4 registers feeding u_output    185 cells,     68 um2, centroid  168.6   99.2, ...
   unit cells by band: channel 1, north 12797, south 0, middle 0

The intake's output registers sit at the north-west and the output merge at the north-east, both at y = 80 to 95 um. The placer strings the path along the straight line between them, with each pipeline stage between its neighbours, so that the nets to the intake total 109 um and those to the output merge 352 um. The main path fills the middle and south of the core, so the 4x4 path takes the free band above it, and the north SRAM pair splits it into a west and an east half.

The other suspects do not pull it. The scan chains are stitched after global placement, so they cannot move it. The gate's clock net (1,674 pins) draws the unit's registers together and not apart. The status pins on the north edge are driven by the intake's registers, and ``core_clk`` reaches the unit only through its gate.

The plan's channel cannot hold the unit. Between the SRAM edges it measures 22.8 by 51.5 um (1,172 um2), and in run 8 it holds 675 um2 of the first pass, the transpose, the second pass and the line buffer. The unit needs 1.6 times the channel's whole area. A fence over the channel and its halos stops global placement at once:

.. code-block:: text

   fence: 12498 cells, 1769 um2, in 85.1 36.8 to 111.9 86.3 um (1325 um2)
   [ERROR GPL-0301] Utilization 146.255 % exceeds 100%.

Fence experiment
----------------

The fence was then widened about the channel to 62.0 by 49.5 um (3,074 um2), from x = 67.5 to 129.5 um between the SRAM pairs' halos, and given the 12,498 cells that the unit has after ``remove_buffers``. That count was taken before the report gave unnamed registers to their clock gate's unit, so two registers of the path and five cells of their logic stayed outside the fence. Global placement raised the target density inside it from 0.62 to 0.64 (``GPL-0302``). ``repair_design`` put 490 of its buffers inside the fence, and they were put into the fence's group ahead of legalization, so that the legalizer would treat them as members. The fence and the group were set by one-off copies of the flow's global and detailed placement scripts, which are not kept, and the rest of those scripts ran unchanged.

.. code-block:: text

   [INFO GPL-1016] Region 'transform_4x4' placement finished at iteration 384
   fence: 490 repair cells joined the group
   [INFO DPL-0022] HPWL after           295536.9 u

The fence moves the other units: the line buffer and the secondary transform go to the north-west corner, the wavelet to the north-east, and the first and second pass spread round the fence to reach the SRAM pins. The nets inside the unit shorten by 14%, and its nets to the intake and the output merge grow from 461 to 1,399 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 8
     - Fence
   * - 4x4 cells in the channel, beside it, in the north band
     - 1, 0, 12,797
     - 4,588, 8,174, 0
   * - 4x4 centroid (um)
     - 90.0, 105.8
     - 98.2, 60.8
   * - 80% of the 4x4 cells within (um)
     - x 22.8 to 157.8, y 97.1 to 114.9
     - x 73.8 to 123.1, y 41.7 to 80.6
   * - 4x4 nets, inside the unit and to its neighbours (um)
     - 44,447 and 461
     - 38,382 and 1,399
   * - HPWL after global placement (um)
     - 226,684
     - 229,141 (+1.1%)
   * - HPWL after detailed placement (um)
     - 294,966
     - 295,537 (+0.2%)
   * - Repair buffers
     - 2,948
     - 2,898
   * - Worst setup slack at SS into and out of the 4x4 registers (ps)
     - -125.8, 134 of 1,674 endpoints failing
     - -69.5, 83 failing
   * - Worst setup slack at SS, whole design (ps)
     - -125.8, total -10.79 ns
     - -110.9, total -8.82 ns
   * - Power at SS, default activity (mW)
     - 59.2
     - 55.0
   * - Global route: wire length, vias, overflow
     - 492,008 um, 666,053, 0
     - 492,537 um (+0.1%), 666,709, 0
   * - Worst setup slack at SS on global-route wires (ps)
     - -184.6, total -22.87 ns
     - -168.6, total -22.23 ns

Timing is from ``estimate_parasitics`` at SS with an ideal clock and ``scan_enable`` held at 0, counting data inputs only (the scan inputs are left out). Run 8's worst path is inside the 4x4 path, from ``second_sum_shift[2]`` through the second pass's variable shift, round and clip into ``result_data[2][0]``, 20 cells deep with three buffers in the shift select's fanout tree. Its wire delays are a few ps each. In the fence the same path reads -65.6 ps, and 56 ps of the 60 ps gained come from the shift select's fanout, which repair drives there with one buffer fewer. The fenced design's worst paths move into the secondary transform (``turned_data[49]``, -110.9 ps), which the fence pushed into the north-west corner.

The global routes ran ``pin_access`` and ``global_route -congestion_iterations 50 -allow_congestion`` with the layer reserves of the flow's global route stage, on each placed database without a clock tree. Both needed one extra iteration and ended without overflow. The fence leaves M2 48% used against 50%, and M3 33% against 30%.

Decision
--------

The fence gains 15 ps of setup slack at placement and 16 ps at global route, and 56 ps on the 4x4 path itself, but the wire is 0.1 to 1.1% longer at every stage. It also holds only while every later legalization puts its new cells into the fence's group, which the clock tree and repair stages do not do. The flow therefore keeps the wirelength-driven placement without a fence, and the plan now gives the 4x4 path the north band between the intake and the output merge, where that placement puts it, and leaves the channel to the transpose and the pass engines.

Not checked
-----------

Nothing after detailed placement was run on the fenced database: no clock tree, timing repair, hold repair or detailed route, and no sign-off group. The clock tree and every later repair add cells that join no group, and each of those stages would have to put them into the fence's group as placement did. The power figures use OpenSTA's default activity with an ideal clock, not the testbench's workload, so they compare the two placements and are no estimate of the block's power. The global routes ran without the clock tree, so clock nets were routed as plain nets.
