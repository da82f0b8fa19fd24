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

Abstract
--------

The outline is the frozen die of 196.992 by 123.12 um. The coefficient port is on the west edge, the residual port on the east edge, the clock, reset and status pins on the north edge and the scan pins on the south edge, all on M4 and M5. One obstruction covers the whole outline on each of M1 to M7. M8 and M9 are left open, because the chip's supply mesh runs there, and the block's M8 and M9 straps are its ``VDD`` and ``VSS`` pins. Connect the mesh to them and route no signal over the block.

Timing models
-------------

Each model was written from the functional constraints with the ``set_driving_cell`` lines dropped, because ``write_timing_model`` counts the clock port's driving cell into every arc. Every input has a setup and a hold arc against the rising edge of ``core_clk``, except ``scan_enable``, which the functional mode holds at 0. Every output has a clock-to-output arc, and the clock pin carries the block's insertion delay as clock-tree arcs. ``VDD`` and ``VSS`` are supply pins.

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
