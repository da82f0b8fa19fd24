Integration notes
=================

The chip takes ``avs2_inverse_transform`` as one hardened block on ASAP7, clocked by ``core_clk`` at 943 ps. You place it from its LEF abstract, time it from its Liberty models, and stream its GDS into the chip's. ``make views`` writes every view from the routed final database into ``build/flow/views``, and each corner's timing model comes from a session of its own, so that one corner's times never leak into the other's model.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``avs2_inverse_transform.gds``
     - the final layout, with the SRAMs as empty abstracts of ``fakeregfile_128x64``
   * - ``avs2_inverse_transform.lef``
     - the abstract: outline, pins, supply pins and obstructions
   * - ``avs2_inverse_transform_SS.lib``, ``avs2_inverse_transform_FF.lib``
     - timing models at SS (0.63 V, 100 C) and FF
   * - ``avs2_inverse_transform.v``
     - the final netlist with its scan chains, without fill and tap cells
   * - ``avs2_inverse_transform_SS.spef``, ``avs2_inverse_transform_FF.spef``
     - parasitics of the routed wires
   * - ``avs2_inverse_transform_func.sdc``, ``avs2_inverse_transform_shift.sdc``
     - the block's constraints in the functional and scan shift modes

The kit has one set of extraction rules, so both SPEF files hold the same extraction. The constraints source the sign-off's ``sdc.tcl``, because the port budgets count from the block's mean register clock arrival.

Outline, pins and layers
------------------------

The outline is the frozen die of 196.992 by 123.12 um (1.6:1, 24,253.7 um2), with the core of 190.08 by 118.80 um centred in it. Every pin is a 0.3 by 0.024 um rectangle on the die edge, on a track of its layer:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Spread and pitch
   * - west
     - ``coeff_valid``, ``coeff_data[63:0]``, ``coeff_ready`` (66)
     - M4
     - from 12.3 to 110.8 um up the edge, 1.49 to 1.54 um apart
   * - east
     - ``residual_valid``, ``residual_data[43:0]``, ``residual_ready`` (46)
     - M4
     - from 24.6 to 98.5 um up the edge, 1.63 to 1.68 um apart
   * - north
     - ``core_clk``, ``core_rst_n``, ``status_idle``, ``status_error``
     - M5
     - from 92.6 to 104.4 um along the edge, 3.94 um apart
   * - south
     - ``scan_enable`` in the middle, and ``scan_in[k]`` beside ``scan_out[k]`` under the strip of chain k
     - M5
     - each pair 3.94 um apart, the pairs 12.3 um apart from 4.2 to 192.8 um

The positions above are read from the floorplan database. The track pitch is 0.048 um on M4 and M5 and 0.064 um on M6 and M7.

The block routes signals and its clock on M2 to M7, and its supply rails on M1 and M2. One obstruction covers the whole outline on each of M1 to M7, so route no chip signal over the block. M8 and M9 are left open in the LEF, because the chip's supply mesh runs there; the block's own M8 and M9 straps are its ``VDD`` and ``VSS`` pins.

Power hook-up
-------------

The block's grid has rails on M1 and M2 along the rows, straps on M5 and M6 at a 4.32 um pitch and on M7 at 8.64 um, and straps 1.6 um wide on M8 (horizontal) and M9 (vertical) at a 10.8 um pitch, with ``VDD`` and ``VSS`` alternating, 5.4 um apart. The M8 and M9 straps run to the die edge and are the block's supply pins.

The chip must provide its M8 and M9 mesh over the block and join it to these straps, or land its bumps on them. The static IR figure of the block assumes the chip's flip-chip bumps on a 50 um grid for each rail, with the ``VSS`` grid offset from the ``VDD`` grid by half a pitch in both directions, the first ``VDD`` bump half a pitch in from the block's lower left corner, and a 16 um pad on each bump. Each bump feeds the M9 straps under its pad, at points 4 um apart along them. ``flow/bumps.tcl`` writes these points into the sign-off's power sources; a different bump pattern over the block needs the IR analysis run again with it. The block's IR drop comes on top of the drop in the chip's mesh.

Clock
-----

``core_clk`` enters on the north edge and drives one tree built by the flow: a trunk on M4 to M7 with double spacing, a branch behind each unit's clock gate, and the SRAM clock gates hung on the free-running trunk, each on the tree net that brings its SRAM pin nearest the register mean, with up to three buffers ahead of a gate that would be early. Balance the chip's tree against the insertion delays below, measured from the ``core_clk`` pin with extracted wires and the 5% derates, by ``make clock-report`` on the final database of run 29, the layout of release 2.2 (commit bcfaa25):

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Late at SS, min / mean / max (ps)
     - Early at FF, min / mean / max (ps)
   * - every flop
     - 11,645
     - 296.4 / 320.1 / 348.2
     - 150.5 / 163.6 / 184.7
   * - flops at the ports
     - 196
     - 300.9 / 328.4 / 341.7
     - 156.7 / 167.7 / 175.1
   * - SRAM clock pins
     - 8
     - 316.0 / 329.3 / 344.7
     - 158.6 / 169.3 / 180.5

The flops' skew is 51.8 ps at SS and 34.2 ps at FF, and every SRAM clock pin lies within 24.7 ps of the flop mean at SS and 16.9 ps at FF, inside the flops' spread, which the clock report checks. Sign-off's own clock check, which holds the flops at the ports within 5% of the period of the mean, passed on the same database.

Sign-off counts the port budgets from the register clock pin nearest the mean arrival, so the chip's tree should deliver ``core_clk`` to the pin with the same latency as to the neighbours' registers, and the block's mean arrival is the figure to balance.

The scan shift mode runs ``core_clk`` at 100 MHz (10 ns), with every port budgeted at 4 ns against the clock.

Reset
-----

``core_rst_n`` is synchronous and active low. The block takes it into a three-stage pipeline with one registered copy for each unit, which spreads its fanout but is no synchronizer: the chip must deliver it synchronous to ``core_clk``, within its input budget below. A pulse of one cycle resets the whole block. Count as edge 0 the first rising edge of ``core_clk`` that samples ``core_rst_n`` high after it was low. ``coeff_ready`` and ``status_idle`` rise after edge 4, so the first beat can be transferred at edge 5; ``residual_valid`` and ``status_error`` stay low until a block or an illegal beat raises them. Every output is low after each edge that samples the reset low.

After a reset the configuration is ``bit_depth`` 8, ``clip`` 1 (the standard's clipping) and ``bypass`` 0. Send a configuration packet before the first header for other values.

Port budgets
------------

Each budget is the delay outside the block, from the neighbour's register clock to the block's pin for an input and from the pin to the neighbour's register for an output. It counts from the block's mean register clock arrival, so the chip's tree decides where it stands. The minimum is 0 at every port. Every input goes straight into a register, and every output except ``residual_data`` comes straight from a register; ``residual_data`` is a 2:1 selection of the output pair.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block (ps)
     - Left inside the block (ps)
     - Spent inside
   * - ``coeff_valid``, ``coeff_data[*]`` in
     - 425
     - 518
     - driver, wire and setup of the skid register
   * - ``coeff_ready`` out
     - 425
     - 518
     - clock-to-output and the output buffer
   * - ``residual_ready`` in, late
     - 613
     - 330
     - the output pair's read pointer and its two valid bits, which are all that it loads
   * - ``residual_valid``, ``residual_data[*]`` out
     - 613
     - 330
     - clock-to-output, the 2:1 selection and the output buffer
   * - ``status_idle``, ``status_error`` out
     - 470
     - 473
     - clock-to-output and the output buffer
   * - ``core_rst_n``, ``scan_in[*]`` in
     - 425
     - 518
     - wire and setup of the first register
   * - ``scan_out[*]`` out
     - 470
     - 473
     - clock-to-output of the last flop of the chain

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every output to see 5 fF. The clock carries 30 ps of setup uncertainty and 8 ps of hold uncertainty. On the final database of run 29 (``make port-paths``), the worst setup slack at SS is +25.3 ps from ``residual_ready``, +292.7 ps into ``coeff_ready`` and +110.1 ps into ``residual_valid``.

Scan
----

The block has 16 scan chains of 727 or 728 flops (11,645 in all), each climbing the west half of its vertical strip of the core and returning down the east half, between ``scan_in[k]`` and ``scan_out[k]`` on the south edge. The scan flop ``SDFHx1`` has only an inverted output, and every link goes from ``QN`` to the next ``SI``, so each flop inverts what it shifts on: a chain of an odd length delivers its ``scan_in`` pattern inverted at ``scan_out``. ``make scan-shift`` prints each chain's length and inversion as simulated on the final netlist (run 29: the three chains of 727 flops, 0, 5 and 10, invert, and the thirteen of 728 do not).

``scan_enable`` must stay at 0 in operation and at 1 during a shift. The functional mode holds it at 0 by case analysis. The shift mode leaves it free with its 4 ns budgets, so sign-off times its paths and the scan paths behind every clock gate, setup and hold. It drives every scan flop's ``SE`` pin and every clock gate's test enable, which also opens every gate, so every register shifts. Through its buffer tree it reaches the last of these pins 1,284 ps after the port at SS and the first 66 ps after the port at FF, on the final database of run 29 (``make port-paths``). No capture at speed is constrained: change ``scan_enable`` only between shift cycles, at least 1,284 ps before the next ``core_clk`` edge.

Figures that are estimates
--------------------------

The SRAM ``fakeregfile_128x64`` comes with a typical-only Liberty model and an abstract. Every figure that rests on them is an estimate: the SRAM's timing at SS and FF (its model's typical figures with twice the derate of the kit cells, on its delays and on its setup and hold checks), the block's power (the SRAM's share comes from the typical model), and the static IR drop (the SRAM currents come from the same model). The SRAM cell in the GDS is empty, so DRC and LVS see only its abstract.

Timing models
-------------

Each model was written from the functional constraints with the ``set_driving_cell`` lines dropped, because ``write_timing_model`` counts the clock port's driving cell into every arc. The ``set_case_analysis`` line of ``scan_enable`` is dropped too, so every input has a setup and a hold arc against the rising edge of ``core_clk``. The arcs of ``scan_enable`` serve the shift mode: its setup arc at SS, about 1 ns, is longer than the functional period, so hold the pin at 0 by case analysis in the chip's functional mode, as the block's own constraints do. Every output has a clock-to-output arc, and the clock pin carries the block's insertion delay as clock-tree arcs. ``VDD`` and ``VSS`` are supply pins.

You must take three limits of the models into account:

- The models carry no on-chip variation, because ``write_timing_model`` leaves the derates out. Apply the chip's own 5% derates to the block's cell.
- A model gives only the late clock-to-output time, at both corners. Hold at the block's outputs therefore reads better from the FF model than it is, by the spread between the short and long paths to each output. Take output hold from the block's sign-off.
- Time the block with ``core_clk`` propagated. With an ideal clock, OpenSTA also subtracts the model's insertion delay from the required time at the inputs, which the setup and hold arcs already hold.

Checks
------

``make check-views`` reads the views back in three steps, and fails if any of them finds a fault:

- OpenROAD reads the LEF over the kit's technology LEF and checks the outline, that every RTL port has a pin on its planned edge and layer, that there is no other signal pin, that ``VDD`` and ``VSS`` reach M9, and that M1 to M7 are obstructed. It then reads both models and checks each port's direction and arcs.
- Yosys reads both models and writes the cell back as a stub, whose ports must equal the RTL's.
- OpenSTA times each model inside a wrapper and compares each port's slack with the slack that sign-off gives there (its ``sta.tsv`` under ``timing/func/SS`` and ``timing/func/FF``): setup at SS, and hold and output setup at FF. Sign-off counts the port budgets from the register clock pin nearest the mean clock arrival. ``make views`` finds the same pin in each corner's session and records its late and early arrival, and the comparison fails if sign-off names another pin or gives it another mean arrival. The tables go to ``port_comparison_SS.txt`` and ``port_comparison_FF.txt`` beside the views.

A model may read better than sign-off by at most 15 ps (``PORT_TOLERANCE_PS``), and at an input also by 5% of the path's delay inside the block and of the clock latency, which sign-off derates and the model does not. The inner delay follows from sign-off's slack, the period, the uncertainty and the port budget. At an output, where no derate is missing, the model may read no more than 15 ps worse either, so that a fast model with the slow clock-to-output times fails its output setup at FF. Hold at the outputs is listed but not held to a bound, because the model gives only the late clock-to-output time.

Sign-off lists the worst path of each endpoint, so an input counts only where it starts that path. An input that starts none is listed as not reported, and a reported input's figure can lie above its own worst slack, which can only make the model read worse. The check fails if no port at all could be compared.

``make check-views-bad-inputs`` shows each check failing on a model cut in half, on a LEF without the ``coeff_valid`` pin, on an FF model that holds the SS model's times, and on a bound that no model can meet.

Committed views
---------------

The LEF and both models are also kept in ``views/``, and sign-off's rebuilt check compares them with the ones that ``make signoff`` builds. Each file begins with a line that names its generator and no date or path, so that a rebuild from the same database gives the same file. ``make copy-views`` copies the built files to ``views/``. Copy and commit them only from the database of a closing run.

Changes from release 1.2
------------------------

Release 2.0 is built by the flow from its own RTL, in which error recovery (bit 59 of a configuration packet, ``clear_error``, the specification's section Errors) is part of the design and no longer an ECO. A sender that never sets the bit sees release 1.1's behaviour. The outline and the pin positions are laid out by the same floorplan script from the same fixed figures as release 1.2's, but no check of release 2.0 compares its abstract with release 1.2's, so compare the two LEF files before you reuse a chip floorplan made for release 1.2. The timing models, the insertion delays and the port figures above are the ones of the release whose views you take: use the views of the same build, and balance the chip's tree against that build's clock report.

The fine clock gates of release 2.0 remove 51 flops, and the intake's count of waiting 4x4 beats in release 2.1 adds 7, so the block has 11,645 scan flops in its 16 chains. The chain lengths and the chains that invert follow from the stitch of each build, and ``make scan-shift`` prints them. A chip's test program written for release 1.2 needs the new lengths.

The RTL has 364 fine gates. The clock tree stage of the flow slices each register group's flops among its gates again by location and adds copies of a group's gate where the group needs more parts, so the final netlist has more fine gates than the RTL, each copy named after its gate with a ``_location_`` suffix and wired to the same clock, enable and test enable nets. A chip-level power or test script that counts or names the gates should read them from the final netlist.

Changes from release 2.0
------------------------

Release 2.1 changes no port, pin or outline. The intake takes the header and at most two coefficient beats of an intra luma 4x4 block with a secondary direction while more than 12 residual beats of earlier 4x4 blocks wait in the partition, so the block's 18-cycle bound also holds after a stall of ``residual_ready`` (the interface page, Ordering and shared resources). The shift mode leaves ``scan_enable`` free, and the timing models give it setup and hold arcs, as described under Scan and Timing models. The SRAM's doubled derate applies to its setup and hold checks as well as to its delays.

Changes from release 2.1
------------------------

Release 2.2 changes no port, pin, outline or function. After routing, the flow resizes 14 cells of the clock tree, among them three buffers in SLVT and one in RVT, so that every fine gate's flops arrive within the spread of the flops on leaf buffers; the flops' skew falls from 61.2 to 51.8 ps at SS. The timing models' clock-to-output arcs at ``core_clk`` are about 8 ps shorter than release 2.1's, and hold inside the block at FF has +3.5 ps where release 2.1 had +5.2 ps, so balance the chip's tree against the insertion delays above and take release 2.2's views, not release 2.1's.
