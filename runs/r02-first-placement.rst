Run 2: first placement of the full design
=========================================

The first RTL (the engines before their rework, 110,189 cells from synthesis with 13,304 flops) was taken through the flow to detailed placement on 8 threads. The floorplan sized the core for 54% utilization after the scan swap, which gave 219.9 by 137.4 um (1.600:1), twice the plan's core. The SRAMs stand in two columns at x = 100.7 and 115.1 um in the middle band, the north pair mirrored and the south pair in R0, all pins facing west, and 16 chains of 831 or 832 flops were stitched.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 238 s
   * - Floorplan, scan swap, power grid
     - 175 s
   * - Timing-driven global placement
     - 2,278 s
   * - Repair and detailed placement
     - 1,040 s

Timing at the slow corner, with derates, uncertainty and estimated parasitics, ideal clocks: worst setup slack -909 ps, total -1,260 ns over 5,197 endpoints, worst hold -10.4 ps. No SLVT cell was used. The worst groups:

.. list-table::
   :header-rows: 1

   * - Slack
     - Endpoints
     - Where
     - Cause
   * - -909 and -861 ps
     - 1,094 and 943
     - both pass engines
     - the line-size register fans out to the 32-entry output line through about 800 ps of buffers, then 24 levels of size select, rounding and clip
   * - -683 and -478 ps
     - 209 and 596
     - 4x4 path
     - a high-fanout state bit, then 31 levels from the second-pass terms to the result
   * - -677 ps
     - 181
     - secondary transform
     - 35 levels from the step counter to the unpipelined products
   * - -394 ps
     - 521
     - transpose read side
     - the second pass's ready loads the 512-bit row through 31 levels
   * - -348 ps
     - 646
     - line buffer
     - the column select and the load enable fan out to the first pass's 512-bit working line
   * - -123 ps
     - 46
     - ``coeff_valid``
     - after its 425 ps budget, the 128-bit skid load enable goes through 10 buffers

Every group comes from the RTL: wide enables and selects drive hundreds of flops, and the combining logic sits in one stage. The engines were reworked to combine two results a cycle from stored sums, with registered size decodes and no working copy of the line, and the 4x4 path and the secondary transform were pipelined. Run 3 places that RTL.
