Run 8: frozen outline, port buffers and slew margin on the frozen RTL
======================================================================

Run 8 ran ``make signoff`` with 8 threads on CPUs 0 to 7, in a clean checkout of commit a35d8ac. Against run 7 it has the frozen outline (a die of 196.992 by 123.12 um), synthesis that splits nets before naming the flops and drops ``keep`` from wires after mapping, and, for the first time on the frozen RTL, the port buffers ahead of the tree and the slew and capacitance repair with 10% to spare after global route. The synthesis stage was copied from a build of the same commit, so its time is not in the table. The project's floorplan check failed in this checkout only because its script still read the sizing settings that a35d8ac removed. The script was brought to the frozen outline afterwards, and it passed on a copy of this run's global placement.

Dropping ``keep`` after mapping removed 481 nets with a driver and no load (the kept generate and propagate nodes of the prefix adders and the lanes' ``product_load`` and ``product_hold`` copies). ABC writes every kept wire as an output of its own, and where its own logic reads another node the wire gets a driver copy, such as a buffer and an inverter behind the lane's ``product_hold`` flop. Synthesis went from 74,558 to 73,955 cells, and repair no longer warned of one-pin nets.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Floorplan, scan swap, power grid
     - 111
     -
     -
   * - Global placement, wirelength only
     - 87
     - -5,612
     -
   * - Placement and repair
     - 1,642
     - -125.8
     -
   * - Clock tree
     - 313
     - -143.9
     - -55.5
   * - Repair after the tree, legalized
     - 278
     - -1.0
     - +5.9
   * - Global route and repair
     - 1,328
     - -18.9
     - +0.3
   * - Detailed route (13.3 GB)
     - 3,528
     -
     -
   * - Finish, GDS
     - 247
     -
     -
   * - Sign-off (extracted)
     - 1,670
     - -16.4
     - +0.7

The sign-off run passed 25 checks and ended in ``SIGNOFF FAIL``:

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 614 s
     fail pending/slew/*/SS: nothing fails under the pending row avs2_inverse_transform:electrical:slew/*/SS: remove the row
     fail pending/port_buffers: nothing fails under the pending row avs2_inverse_transform:electrical:port_buffers: remove the row
   FAIL  slack        35 of 37 items passed, 627 s
     fail setup/func/SS: -0.016408 ns (at least 0), u_first_pass.coefficient[6]$_DFF_P_/QN to u_first_pass.g_lane[8].u_lane.product[20]$_DFF_P_/D; 5 of 23762 endpoints miss, by 0.03936 ns in all
     fail pending/hold/*/FF: nothing fails under the pending row avs2_inverse_transform:slack:hold/*/FF: remove the row
   SIGNOFF FAIL avs2_inverse_transform (not signed off): 25 passed; failed: slack, electrical; open: rtl, record

Slew, capacitance and the port buffers are closed, and hold is met at every corner (+0.7 ps at FF, the thinnest). Their pending rows were removed. The ``rtl`` check still failed with 3,132 registers and 12 SRAM inputs different, as run 9 had predicted for this synthesis.

Setup now misses at five endpoints, all product bits of first-pass lanes, by up to 16.4 ps. Each path starts at a first-pass ``coefficient`` flop, which fans out through three buffers of 26 to 35 loads each to all 16 lanes (200 ps), and then crosses the lane's Booth digit and product adder. The launching leaf arrives 42 ps after the capturing one inside the first pass's own branch, of which 26 ps returns as reconvergence pessimism. Global route and repair had left -18.9 ps here on estimated wires, and detailed routing did not recover it. Repair on extracted wires, as the post-route ECO stage does, is the remedy.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - Setup at SS (ps)
     - +1.9
     - -16.4
   * - Hold at FF (ps)
     - -2.3
     - +0.7
   * - Slew misses at SS
     - 12
     - 0
   * - Ports without a buffer
     - 123
     - 0
   * - Placed cells
     - 75,284
     - 74,897
   * - Wire (um)
     - 379,080
     - 377,134
   * - Power at SS (mW)
     - 36.0
     - 36.0
   * - Static IR
     - 1.89%
     - 1.70%
   * - Clock skew (ps)
     - 39.9
     - 91.5
   * - Port register spread (ps)
     -
     - 46.5 (limit 47.2)

The clock's spread grew. On the tree of this run the free-running registers arrived at 325.7 ps at SS on average, and those behind the four unit gates at 298 to 307 ps. The SRAM gates, hung on the free-running trunk within 80 um, load it and cause the difference, because the tree builder had left the branches balanced (303.4 ps against 298 to 305 ps before the gates were hung). Of the 300 worst hold endpoints at FF after repair, 97 ran from a gated branch into free-running registers, while only one of the 300 worst setup endpoints crossed branches. The flow now balances the unit branches after the SRAM gates are hung, described in the plan's clock tree section.

Not run or not judged here: the 43,205 stock DRC markers of the kit's deck, as in run 7, and the ``record`` check, which has no recorded figures yet.
