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
     - still running when the session ended, so it has no figures

``make report`` timed the global placement with ``scan_enable`` held at 0. Before repair the worst paths are unbuffered high-fanout nets, so their slack (-23 ns) says nothing about the logic. Their structure does: the line buffer's column select and the first pass's line load enable reach 975 flops of the 512-bit presented line through two gates.

.. code-block:: text

   u_line_buffer.output_column[2]  QN        89.9
   _089399_ (AND3x1)   fanout 74            472.2
   ...
   _089425_ (NOR2x1)   fanout 526          4330.3
   _092275_ (NAND2x1)  fanout 449         23137.1
   first_line_data[383]/D                 23943.6

The accumulator loops meet their budget with margin. The worst of the 800 loops has 562.9 ps of slack at the slow corner with OCV and uncertainty, built of 5 or 6 LVT cells and no SLVT cell. ``r03-accumulator-loops.txt`` lists the 50 worst with their Vt mix. Those figures rest on estimated parasitics and ideal clocks, so they are estimates until the routed run.

The next RTL change follows from the paths above: the line buffer's column select and load enable are to be registered and copied for each quarter of the 512-bit line, so that no enable drives more than about 130 flops.

A CI rehearsal on commit ec63b37 ran the same flow through a wirelength-only global placement in 99 s, its flow and floorplan checks and ``signoff run --early`` (lock, placement, sdc, constrained and exceptions in both modes and corners, all passing), with synthesis at 69,287 cells.
