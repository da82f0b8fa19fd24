Run 1: first synthesis of the full design
=========================================

The first complete RTL (``LANES`` = 16) was synthesized flat by the flow at the slow corner, LVT, with Kogge-Stone adders and ABC mapping for a 943 ps delay target. A second synthesis with the hierarchy kept and ABC mapping for area gave the share of each unit.

.. code-block:: text

   Cell type report (flow, after tapcells):   Count       Area
     Macro                                        4    1123.58
     Tap cell                                  4450     129.76
     Buffer                                    9152     671.80
     Inverter                                  7824     342.29
     Clock gate cell                             12       3.15
     Sequential cell                          13029    3799.26
     Multi-Input combinational cell          101935   11646.08
     Total                                   136408   17716.02

.. list-table:: Cells by unit (hierarchy kept, ABC for area)
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - ``u_first_pass`` (own logic, butterfly, 16 lanes)
     - 16,045 + 6,637 + 11,400
     - 15,000
   * - ``u_second_pass``
     - 14,813 + 6,669 + 11,400
     - 15,000
   * - ``u_transform_4x4``
     - 16,725
     - 13,000 for all other units
   * - ``u_line_buffer``
     - 6,422
     -
   * - ``u_wavelet``
     - 6,083
     -
   * - ``u_secondary``
     - 5,968
     -
   * - ``u_transpose``
     - 5,167
     -
   * - ``u_output``
     - 3,754
     -
   * - ``u_intake``
     - 1,492
     -
   * - Total
     - 112,713
     - 43,000 before repair and hold

The design is 2.6 times the plan's estimate. ``LANES`` cannot go below 16, because a 32x32 stream then falls below one sample a cycle, so the lane count is not the lever. The causes are in the micro-architecture. Each pass engine rounds, shifts and clips all 32 results of a line at once, although they leave four a cycle, and its 8-point butterfly computes a whole line every cycle, although a 32-point line needs it once in 27 cycles. The 4x4 path and the secondary transform multiply with both kernels in parallel on every column. The delay-mapped netlist is a further 21% larger than the area-mapped one.

The next step reworks the engines, the 4x4 path and the secondary transform to combine four results a cycle and to time-share the shift-add butterflies, with ``LANES`` kept at 16.
