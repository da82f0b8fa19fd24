Run 17: buffering by gain before placement
==========================================

Run 17 tried a buffer tree at placement in place of the slew repair's chains. It added ``repair_design -pre_placement`` after ``remove_buffers`` in the global placement script (commit 6a4dfa9, on a branch of its own) and took the frozen RTL from an empty build folder through the post-route ECO stage, as ``make eco CPUS=8-13 THREADS=6``, beside run 16. It was judged against run 16, which is the same flow without the line. It ended at -7.3 ps of setup at SS on extracted wires against run 16's +4.4, with 15% more wire, so the line stays out of the flow.

Note that this run used six threads, not the production eight, and that only the stage reports were read. No sign-off run was made on it.

Results
-------

The pre-placement repair buffered 7,296 nets with 6,206 buffers before the first placement, by gain and without a location. Placement then needed far less repair (562 buffers on two nets, against 2,936 on 709 nets in run 16) and took 150 s against 1,770 s. Every stage up to global route came out better in timing, and the ECO stage started from -5.5 ps instead of -48.0 ps. The costs are cells and wire, and they stay to the end.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - Global placement, worst setup at SS (ps), total (ns)
     - -7,595.7, -8,816 (unbuffered)
     - -164.7, -5.8
   * - Global placement HPWL (um)
     - 222,327
     - 279,271
   * - Placement, worst setup (ps), total (ns), cells
     - -251.2, -40.6, 74,459
     - -163.6, -6.1, 78,291
   * - After the tree, worst setup (ps), total (ns)
     - -291.1, -54.7
     - -187.7, -8.6
   * - After repair, setup (ps), hold at FF (ps), cells
     - +0.3, +6.8, 77,706
     - -0.1, +6.8, 82,302
   * - Global route, before and after repair (ps)
     - -156.4, -31.1 (total -0.19 ns)
     - -62.0, -21.6 (total -0.30 ns)
   * - Global route wirelength (um), overflow
     - 502,696, 0
     - 566,695, 0
   * - Detailed route, time (s), wire (um), vias
     - 3,661, 375,332, 822,089
     - 4,784, 433,332, 868,469
   * - Routed, extracted setup at SS (ps), total (ns)
     - -48.0, -0.37
     - -5.5, -0.03
   * - After the ECO stage, extracted setup (ps), hold at FF (ps)
     - +4.4, +5.0
     - -7.3 (total -10.2), +5.2
   * - Cells after the ECO stage
     - 78,191
     - 82,680

Cause
-----

Buffering by gain groups the sinks of a net by their load before anything is placed, so each subtree's buffer is placed near sinks that the placer later spreads apart. Global placement's HPWL rose by 26%, and the routed wire by 15%. The worst path after the ECO stage shows the second effect. It runs through three gain buffers in series, each driving 25 to 39 loads and the next buffer, from the first pass's ``coefficient[1]`` to lane 7's ``product[21]``, and across 51 ps of clock skew (launch at 298.8 ps, capture at 247.7 ps):

.. code-block:: text

     2    3.2   34.9   61.5  360.2 v u_first_pass.coefficient[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
    25   40.9   35.5   43.6  403.8 v gain5282/Y (BUFx24_ASAP7_75t_L)
    35   52.7   29.6   55.8  459.6 v gain5281/Y (BUFx24_ASAP7_75t_SL)
    39   56.4   26.4   48.7  508.3 v gain5280/Y (BUFx24_ASAP7_75t_SL)
     1    0.5   22.8  113.0  621.4 v _076654_/Y (OA222x2_ASAP7_75t_SL)
    ...
                              -7.3   slack (VIOLATED)

The ECO stage's chain fold takes only runs of four buffers or more, so it left this one as it was. The stage's estimate after sizing was +5.7 ps, 13 ps better than the extraction after routing, against 2.8 ps in run 16. Its detailed route also needed a second attempt, because one scan enable pin in lane 14 of the second pass had no access point (DRT-1231), which the stage handles by removing that net's wires and routing again.

What was not checked
--------------------

The run was not taken to the finish, the views or sign-off, so its power, IR drop and DRC were not measured. Only one setting was tried. A gain tree built after global placement, on located sinks, was not tried, nor was a chain fold of three buffers. Judged at global route the line looked promising. Judged after routing it costs 4,500 cells and 58 mm of wire and closes worse, so it is not taken.
