Run 3: placement of the reworked RTL
====================================

The RTL of commit ff30b71, with the reworked pass engines, transpose memory and wavelet, went through the flow on 8 threads. Synthesis gave 68,973 cells with 11,355 flops, against 110,189 and 13,304 in run 2. The floorplan sized the core at 185.3 by 115.8 um (21,467 um2, 1.600:1) for 54.3% utilization after the scan swap.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 143 s
   * - Floorplan, scan swap, power grid
     - about 115 s
   * - Timing-driven global placement with chain stitching
     - about 2,700 s
   * - Repair and detailed placement
     - about 1,680 s

After repair and detailed placement the block has 69,791 cells (2,972 repair buffers) at 56% utilization. ``make report`` timed it with ``scan_enable`` held at 0: worst setup slack -493.4 ps, total -373 ns, worst hold -9.7 ps, no SLVT cell. The flow's own report read -788.7 ps, because it counts the false paths from the freed ``scan_enable``. The 20 worst paths all run from the intake's order-queue head through the output merge's select into the load enable of the 4x4 path's result rows, so a ready decision crosses three units in one cycle.

.. code-block:: text

   Startpoint: u_intake.order_head[0]
   Endpoint:   u_transform_4x4.rows[2][49]
   slack (VIOLATED)   -493.4

The timing of the global placement, before repair, showed the other structural fault: the line buffer's column select and the first pass's line load enable reach 975 flops of the 512-bit presented line through two gates.

The accumulator loops meet their budget with margin. After placement the worst of the 800 loops has 561.1 ps of slack at the slow corner with OCV and uncertainty, built of 5 or 6 LVT cells and no SLVT cell. ``r03-accumulator-loops.txt`` lists the 50 worst with their Vt mix. Those figures rest on estimated parasitics and ideal clocks, so they are estimates until the routed run.

The next RTL changes follow from these paths: the output merge must take the 4x4 path's beats from registered state, so that the order queue's head does not reach the 4x4 result buffer in the same cycle, and the line buffer's column select and load enable are to be registered and copied for each quarter of the 512-bit line, so that no enable drives more than about 130 flops. The secondary transform, 4x4 path and line buffer were reworked after this run (commit 0cf6dfd) and are not placed yet.

A CI rehearsal on commit ec63b37 ran the same flow through a wirelength-only global placement in 99 s, its flow and floorplan checks and ``signoff run --early`` (lock, placement, sdc, constrained and exceptions in both modes and corners, all passing), with synthesis at 69,287 cells.
