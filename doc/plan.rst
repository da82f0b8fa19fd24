Inverse transform partition plan
================================

The partition ``avs2_inverse_transform`` turns dequantized AVS2 coefficients into residual samples for the intra reconstruction of a 4K set-top decoder. It is one flat block on ASAP7, clocked by ``core_clk`` at 1.06 GHz (943 ps), with a synchronous active-low reset ``core_rst_n``. It contains four ``fakeregfile_128x64`` SRAMs (1R1W, 128 words of 64 bits) and, in the synthesis of commit c91f75f, 73,955 cells with 11,724 flops. The placed count is that of the closing run, given in the README's table of targets and results. What is seen at the ports is specified in the interface page. This page is the specification of everything behind them: units, rates, timing structure, clocks, reset, test, floorplan, power and the budgets with their derivations.

Data flow
---------

A block enters on the west edge and leaves on the east edge. The stages of the main path, in order, are the intake, the line buffer, the secondary transform, the first pass, the transpose memory, the second pass, the wavelet synthesis and the output. A 4x4 block leaves the intake for the 4x4 path, which joins the main path again at the output.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module and instance
     - Contents
   * - Intake
     - ``coefficient_intake`` (``u_intake``)
     - two-entry input skid register, beat parser, configuration registers, header check, block descriptors, order queue of 16 entries
   * - Line buffer
     - ``line_buffer`` (``u_line_buffer``)
     - the top-left 16-coefficient hold and two 32-coefficient columns in ping-pong
   * - Secondary transform
     - ``secondary_transform`` (``u_secondary``)
     - the standard's 4x4 directional kernel, horizontal step then vertical step, shift 7, 16-bit clip
   * - First pass
     - ``pass_engine`` (``u_first_pass``)
     - 4- to 32-point inverse DCT down the columns of the coefficient array
   * - Transpose
     - ``transpose_memory`` (``u_transpose``)
     - four ``sram_1r1w`` wrappers (``u_bank0`` to ``u_bank3``), tile addressing, ping-pong halves, one assembled row with the next row's last tile read ahead
   * - Second pass
     - ``pass_engine`` (``u_second_pass``)
     - 4- to 32-point inverse DCT along the rows
   * - Wavelet
     - ``wavelet_synthesis`` (``u_wavelet``)
     - one-level synthesis of 64x64, 64x16 and 16x64 blocks from their low band
   * - 4x4 path
     - ``transform_4x4`` (``u_transform_4x4``)
     - input register, both passes of a 4x4 block with the DCT or the secondary kernel, flop transpose with room for a waiting block, result buffer of four rows
   * - Output
     - ``residual_output`` (``u_output``)
     - in-order merge, output FIFO of 16 beats, two-entry output register pair
   * - Support
     - ``clock_gate``, ``reset_pipeline``, ``transform_pkg``
     - ICG wrapper, reset distribution, shapes, descriptors and the ``LANES`` parameter

The customer's requirements call the two engines the column and row pass engines. The standard's first pass runs down the columns, so the engines are named by their order here.

Units are joined by valid/ready streams. A receiving unit drives its ready from registered state only, so that every stall which reaches an engine comes from a registered level one cycle ahead, and no ready path crosses a unit.

Pass engines
~~~~~~~~~~~~

A pass engine takes one line at a time (a column in the first pass, a row in the second), splits it into its even and odd halves, and returns the results four at a time. The even half of an N-point line is the N/2-point transform of the even positions, as "Design of Unified Inverse Transformer for HEVC and VP9", Section II, shows for the same matrix structure. The 4- and 8-point transforms, which also form the even-even part of the 16- and 32-point lines, are shift-add butterflies shared by every size. The odd halves of the 16-point transform (8 outputs from 8 inputs) and of the 32-point transform (16 outputs from 16 inputs) run on ``LANES`` multiply-accumulate lanes.

A lane multiplies one coefficient a cycle by a constant from its own small table, registers the product, and adds it into its accumulator. The accumulator loop is one cycle. It loads the product on the first term of a vector, adds it otherwise, and holds on a stall, back into its own register, with no partial sum carried into any other cycle. The hold enable is a registered signal, copied once for each lane, to avoid a fanout tree inside the loop. A 32-point line uses 16 lanes for 16 cycles on the 32-point odd half and then 8 lanes for 8 cycles on the 16-point odd half, while the next line is loaded and the previous one drains.

Transpose memory
~~~~~~~~~~~~~~~~

First-pass results are stored as 4x4 tiles. Column ``j`` of the first-pass result goes to bank ``j mod 4``, one 64-bit word for four results, at address ``{half, j[4:2], s}`` for the four rows ``4s`` to ``4s+3``. One read of all four banks at ``{half, t, i[4:2]}`` returns the tile that holds columns ``4t`` to ``4t+3`` of row ``i``, one column from each bank, so the four coefficients that the second pass needs in a cycle come from four banks in one cycle. Each half (64 words of each bank) holds one block of up to 32x32 coefficients. The first pass writes one half while the second pass reads the other. The first pass starts its next block at once and stalls only at its first write into a half that is still being read, so that the hand-over costs no cycle at the output. SRAM read data is registered before any logic.

The read side assembles one row at a time, four coefficients a read, and presents it whole to the second pass. While the row waits to be taken, the last tile of the next row is already read and waits in the read-data register, so the next row is complete a few cycles after the engine takes the current one. A single row register is enough, because the engine needs at least 27 cycles for a 32-point row and the assembly takes 8. Rows of 4 or 8 coefficients take about 5 cycles each, below one beat a cycle, which no stated rate needs.

Wavelet and output
~~~~~~~~~~~~~~~~~~

The wavelet keeps one low-band row in a shift register and streams the next one through a two-beat queue. It writes the two full-resolution rows that each low-band row completes, four samples a cycle. The even row needs only the stored row, and the odd row averages it with the streaming one, so the stored row rotates on even rows and refills from the queue on odd rows. Other shapes pass through it unchanged. The output merge takes blocks in the order that the intake recorded, from the main path or the 4x4 path, into a 16-beat FIFO. The FIFO refills a pair of output registers from registered state. ``residual_ready`` loads only the pair's read pointer and its two valid bits, and ``residual_data`` is a 2:1 selection of the pair, so the port sustains one beat a cycle while the receiver's late ready reaches only a few flops.

Rates and latency
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
     - How it is met
   * - 32x32 sustained
     - 1 residual sample a cycle
     - a 32-point line every 30 cycles at most at 16 lanes, so each engine passes a 32x32 block in at most 960 cycles, and the hand-over between halves is hidden
   * - 64x64 sustained
     - 4 residual samples a cycle
     - 1,024 output beats a block against at most 960 cycles in each engine, so the output port is busy every cycle
   * - Intra 4x4 with secondary transform
     - last residual beat at most 18 cycles after the last coefficient beat
     - the 4x4 path, and the intake's hold of such a block until the main path and any backlog of the 4x4 path have drained
   * - Bypass
     - Bypassed blocks have no rate target
     - none needed, because the targets serve decoding and bypass is a test mode

The rates are taken over the steady state of a back-to-back stream without the pipeline fill, so a single bubble at a block boundary shows (a 64x64 stream with one lost cycle a block reads 3.996). Throughput of a 32x32 stream scales with ``LANES / 16`` below 16 lanes, because the 32-point odd half then takes a second round. ``LANES`` therefore stays at 16 or more.

Blocks leave in order, so an intra luma 4x4 block behind a large block could not meet 18 cycles. The intake takes the header of a 4x4 block that selects the secondary kernel and then holds its coefficient beats until every earlier main-path block has left the residual port. It also holds the block's first coefficient beat while more than 12 residual beats of earlier 4x4 blocks wait between the 4x4 path's input and the residual port. That count leaves out beats still in the intake's two-entry skid and is registered, so the port may take up to two of the block's coefficient beats, which wait in the skid. With ``residual_ready`` high that path keeps pace with the port, so the hold is meant for a backlog that a stall of ``residual_ready`` has left: the bench's secondary and workload runs take the same number of cycles with the hold as without it, and with a limit of 10 as with 12. Over a sweep of 0 to 14 earlier 4x4 blocks, stalls ending at edges 0 to 100 and each direction (``tb/gen_stall_vectors.py --sweep``), the worst latency is 15 cycles with a limit of 12, and 18 with 16. The latency goal is the worst case over every such block of the workload, mixed streams included.

Timing structure
----------------

Every input port goes straight into a register, and every output except ``residual_data`` comes straight from a register. The port budgets leave these times inside the block at the slow corner:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget outside
     - Left inside
     - Spent inside
   * - coefficient port to the skid register
     - 425 ps
     - 518 ps
     - driver, wire and setup of one flop
   * - ``coeff_ready`` from its register
     - 425 ps
     - 518 ps
     - clock-to-output and the output buffer
   * - ``residual_ready`` to the output pair
     - 613 ps
     - 330 ps
     - read pointer and two valid bits
   * - ``residual_valid``, ``residual_data`` from the pair
     - 613 ps
     - 330 ps
     - clock-to-output, a 2:1 selection and the output buffer
   * - status outputs
     - 470 ps
     - 473 ps
     - clock-to-output and the output buffer

Of the 330 ps left to ``residual_ready``, 30 ps go to setup uncertainty, about 31 ps to flop setup, about 30 ps to the specified ``BUFx4`` driver into the input buffer, up to 47 ps to the offset of a port register from the mean clock arrival, and about 15 ps to clock OCV. That leaves 177 to 224 ps for the read pointer logic, so nothing else may load that input.

A few wide or distant signals are registered and copied so that no decision crosses a unit or drives a large fanout in the cycle that forms it. The output merge keeps the order queue's next two entries in its own registers, so both paths' readies come from merge registers alone. The 4x4 path registers its input beat with one copy of the kernel select for each coefficient, because the intake lies far from it, which costs one cycle of its latency (14 cycles in the workload). The line buffer chooses the next column a cycle before it loads it, and the load and hold selects have one kept copy for each quarter of the 512-bit line. Each lane registers its own copy of the issued step, and multi-operand sums (butterfly halves, combine slots, the 4x4 outputs) are reduced by carry-save rows onto the accumulators' prefix adder, because synthesis maps them as carry chains otherwise. Synthesis merges the bits of a kept vector that share an input, so every copy is its own one-bit register.

The accumulator loop needs about 410 ps at the slow corner for a 27-bit adder, its select and the flop, which fits because the product is registered ahead of it. The butterflies, the rounding and the clip are pipelined freely, because only the accumulator loop is fixed by the requirements.

Clocks, reset and test
----------------------

There is one clock tree from ``core_clk``. An ICG behind ``clock_gate`` gates each pass engine, the 4x4 path and the wavelet, with its test enable on ``scan_enable``. Each SRAM clock pin (``wclk`` and ``rclk``, 25 fF each) has its own gate, opened by that bank's write or read strobe, so a bank's clock runs only when the bank is accessed. Those gates drive one pin each, which keeps them under the pin's 227 ps transition limit, and the SRAM clock arrival is balanced to the register tree's mean. Every gate enable is ORed with the unit's reset, so that a synchronous reset reaches registers behind a closed gate.

Below the unit gates, and on ``core_clk`` in the other units, 364 fine gates (``ICGx8DC``) each clock one slice of 6 to 25 flops of a register group that loads on one condition in fewer than about half of the workload's cycles. The groups and their duties are given in the power baseline record in ``runs/``. A fine gate opens on its group's load condition in the same cycle, ORed with the unit's reset, and its flops have no hold multiplexer. A lane's product register therefore opens on ``coefficient_valid`` and ``active``, and only the accumulator, which adds the product a cycle later, on the lane's registered hold copy. Lanes 8 to 15 take part in the 16-point odd half as well and load in 63% of the cycles, so their product and accumulator stay ungated. The port registers (the input skid entries and the output register pair) stay on free-running leaves, because a gate's delay would move them out of the port-register window. A fine gate drives a leaf of up to about 14 fF, where ``ICGx1`` would give about 106 ps of transition against the 60 ps clock slew limit and a delay that no tap balances at both SS and FF. ``ICGx8DC`` stays within about 7 ps of a ``BUFx12`` leaf at both corners, and its clock pin costs about 2.3 fJ a cycle.

The RTL slices each group in bit order, and placement then spreads a slice's bits along the data flow: in run 23 one line segment's slice of 22 flops spanned 59 um, and its routed net gave 70.5 ps of transition at TT. All gates of one group take the same clock, enable and test enable nets, so any of them can clock any of the group's flops. Before the clock tree is built, the flow therefore slices each group again by location: it cuts the group's flops in halves across the longer side until each part spans at most 30 um (half perimeter) with at most 24 flops, cuts no part below 8 flops, and gives each part a gate of the group, or a copy of one where the group has more parts than gates. On run 23's placement this gives 502 fine gates (138 copies), of which 12 drive parts wider than 30 um, against 210 of the 364 bit-order slices. Sign-off's equivalence check treats each gate as its flops' enable, so the copies and the moved flops are compared as such; the RTL's own clock gate test checks the 364 gates of the RTL. The tree stage then keeps every leaf-level change only where the transitions at the cell's input and at its flops stay within 45 ps at SS on estimated wires, and a last pass tries to bring the fine gates' flops into the arrival window of the flops on leaf buffers by gate drive, by the net above the leaf and by a ``BUFx2`` pad, which is what the clock report judges. The routers keep their vias at least 23 nm from the fine gates' own V1 cuts, which the kit's technology LEF does not ask for and the sign-off deck does (V1.S.2), by V1 obstructions around those cuts while they route.

The reset is synchronous. ``reset_pipeline`` samples ``core_rst_n`` and distributes registered active-high copies to the units, so that the partition comes out of reset at a fixed edge (the interface page gives the exact cycle in which ``coeff_ready`` rises). ``coeff_ready``, ``residual_valid`` and the status outputs are also cleared straight from the port pin, so that no port takes or offers a transfer while the logic behind it is still in reset. Only control state is reset: valid bits, counters, pointers, state machines and the configuration. Datapath registers are not.

Scan is full, in 16 balanced chains from ``scan_in`` to ``scan_out`` on the south edge. Every flop is swapped to ``SDFH`` after the floorplan by an odb script, and the chains are stitched by location after global placement. ``SDFH`` has only an inverted output, so each chain inverts at every stage and the scan-shift simulation checks that. The scan ports stand in the RTL with ``scan_out`` tied low, and the flow rewires them.

In the ``func`` mode ``scan_enable`` is held at 0. In the ``shift`` mode ``core_clk`` runs at 100 MHz, and every port has 4.0 ns in and out. ``scan_enable`` is left free there, because held at 1 it would stop OpenSTA's clock at every clock gate and leave its own paths and the scan paths behind the gates untimed.

Clock tree
~~~~~~~~~~

The tree is built after detailed placement from ``core_clk`` with ``BUFx12`` buffers and a ``BUFx24`` root, in clusters of at most 20 flops within 25 um. ``BUFx12`` has the input capacitance of ``BUFx8`` with half again its drive, so the tree needs few levels and keeps its edges sharp. Clock wires use M4 to M7, and the flow estimates them as M5, whose resistance is well below the kit's average over all layers. The trunk (every tree net that drives only tree buffers) is routed at double spacing. Its wires keep the default width, because a double-width wire met a via in an L-shape that the router could not mend.

The tree builder gives macro clock pins a tree of their own, which would clock the SRAMs well before the registers. The eight SRAM gates are therefore taken off the clock before the tree is built. Each drives a ``BUFx4`` placed at its SRAM pin, because an ``ICGx1`` alone gives the 25 fF pin a transition above its 227 ps limit. After the tree, each gate is joined to the free-running tree net, within 80 um, whose arrival plus the delay through the gate comes nearest the registers' mean arrival.

The SRAM gates load the free-running trunk, which delays its registers by about 22 ps against those behind the four unit gates (run 8: 325.7 ps against 298 to 307 ps at SS). The worst hold paths at FF then ran from gated branches into free-running registers. Once the SRAM gates hang, a ``BUFx2`` goes ahead of each unit gate whose branch arrives more than 12.5 ps early, which is half the buffer's delay of about 25 ps. The SRAM gates are not moved again, because each move shifts the free-running registers by as much. On run 13's placement this leaves the unit branches between 307 and 331 ps against 319 ps free-running. In run 14 the estimate that chooses each SRAM gate's net left bank 3's write clock 58 ps after the mean and two others about 40 ps before it, outside the flops' spread. So each gate that lands more than 12.5 ps from the mean now tries the eight nets that the estimate ranks best, measured one by one, and an early pin gets up to three ``BUFx2`` ahead of its gate. On run 14's placement that puts the eight SRAM pins between 309 and 326 ps against a mean of about 322 ps. On run 15's final database, with extracted wires, they lie within 9.6 ps of the flop mean at SS and 6.3 ps at FF.

The tree builder can also leave a register on a net that drives tree buffers. ``status_idle``'s flop hung on such a net in run 14 and arrived 50 ps before the mean. Before the SRAM gates are hung, every register on an inner tree net moves to the nearest leaf net behind the same gate. The builder's own balancing loads stay where they are.

After the tree the constraints are read again, so that the port budgets count from the mean arrival. Setup is then repaired at the slow corner with ``scan_enable`` held at 0, and hold at both corners with ``scan_enable`` free, so that the shift paths into the scan inputs get hold buffers too. Hold repair keeps a margin of 10 ps for the step from estimated to extracted wires. SLVT cells are allowed only in these repairs and in the post-route stage.

After detailed routing, the post-route stage extracts the wires and repairs on them. The slew repair of the placement stage lays a long net with many loads as a chain of buffers, each driving a cluster of loads and the next buffer, and in run 15 such a chain of nine buffers held the select of the secondary transform's output word 48 ps past the limit, where no sizing could help. The stage therefore first folds every chain of four or more buffers on a path within 20 ps of the limit at SS: the buffers keep their places and loads, and each group of about the square root of the chain's length is fed from the head of the group before. Sizing, pin swaps and Vt swaps then repair setup, and hold buffers go in last. Before any of this, the stage brings the fine gates into the arrival window of the flops on leaf buffers on the extracted wires, where the tree stage could judge only on estimates: a gate outside the window by more than a 1 ps margin tries one size step of its own drive, one size step of the tree buffer that drives its clock pin either way, and that buffer's RVT or SLVT twin, one change at a time, and a change stays only where the gates' total distance outside shrinks, no more gates lie outside and the spread of all flops grows by at most 0.5 ps at either corner. The gates keep their LVT masters. The nets of the resized cells are then routed again with the repair's. In run 29 this resized 14 cells, and every fine gate's flops lie within the window after routing.

Floorplan
---------

The outline is a rectangle of 1.6:1, its long side from west to east, sized for 54% utilization at the start of placement and frozen with the RTL. Utilization counts standard cells, after the scan flops are swapped in, and the macros, over the core area. The die is 196.992 by 123.12 um (1.6:1), with margins of 64 sites at the west and east sides and 8 rows at the top and bottom around the core of 190.08 by 118.80 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Sites or rows
     - Size
   * - Core width
     - 3,520 sites of 0.054 um
     - 190.08 um
   * - Core height
     - 440 rows of 0.27 um
     - 118.80 um
   * - West and east margins
     - 64 sites each
     - 3.456 um each
   * - North and south margins
     - 8 rows each
     - 2.16 um each
   * - Die
     - 3,648 sites by 456 rows
     - 196.992 by 123.12 um

Both the core and the die are 1.6:1, so the margins keep the ratio. The core holds 22,581.5 um2. The netlist of commit c91f75f fills 53.7% of it before the taps are inserted (10,993.7 um2 of cells counted as their scan twins and 1,123.6 um2 of SRAM, from the floorplan log), and 54.1% with the taps at the start of placement, as the floorplan check measures it on the power grid stage's database. A later netlist change moves the utilization and not the outline, and the floorplan check holds it between 50% and 58%.

Data flows from west to east. The intake, line buffer, secondary transform and first pass sit in the west half, the four SRAMs in the middle band, the second pass east of them, and the wavelet and output against the east edge.

Each SRAM is 8.36 um wide and 33.6 um tall, with every pin on its west edge in M4. Two SRAMs stand against the north core edge and two against the south edge, all in the same orientation so that their pins face the first pass, with halos for pin access. The channel between the north and south pairs holds cells of the first pass, the transpose, the second pass and the line buffer, about 58% of its area in the placement that run 11 measured.

The 4x4 path is placed along the north edge, above the main path. It connects only to the intake's output registers at the north-west and to the output merge at the north-east, so a wirelength-driven placement strings it between the two, with each pipeline stage between its neighbours. It does not fit the channel. In run 11 it had about 12,800 cells (1,830 um2) at placement, and the channel measures 1,172 um2 between the SRAMs. A fence of 2.6 times that area around the channel gave 15 ps more setup slack at placement in run 11, but 0.1 to 1.1% more wire, and it would hold only if every later stage put its new cells into the fence, so the flow sets no fence.

Signals route on M1 to M7. The power grid has M1 and M2 rails, straps on M5 to M7, and the chip's M8 and M9 mesh over the block. Power and static IR are judged at the slow corner, with the chip's bumps as sources. The bumps stand on a 50 um grid for each rail, VDD and VSS offset by half a pitch, and each bump feeds the M9 strap points under its 16 um pad. Each SRAM is counted at 2.0 mW, which is added to the power that its Liberty view states, so the figure is conservative.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - Synthesized cells
     - 73,955 (synthesis of commit c91f75f)
     - 150,000 (1.5 times the cell ceiling)
   * - Placed cells
     - from the closing run (placed count: see the README's table)
     - 100,000 as a ceiling
   * - Registers
     - 11,724 flops (synthesis of commit c91f75f)
     -
   * - Core
     - 22,581.5 um2 at 54.1% at the start of placement (190.08 by 118.80 um)
     - 1.6:1, frozen with the RTL
   * - Power at the slow corner
     - 30 to 45 mW, of which the SRAMs about 12 mW
     -
   * - Static IR
     - about 2%
     - 3% for each rail
   * - SLVT share
     - under 20% of cells
     - 25% of cells

The cell ceiling is twice the first estimate of 50,000 cells, which was made before any synthesis, because synthesis settings alone move the count by about half. The measured netlist is about half again that estimate and stays well inside the ceiling. Every run record gives its own cell count, and ``LANES`` was chosen from the first synthesis.

RTL freeze
----------

The RTL is frozen at commit 1bbd8df with ``LANES`` = 16, the least value that keeps the 32x32 rate. With the flow of commit c91f75f it synthesizes to 73,955 cells with 11,724 flops (run 7's flow gave 74,554, before synthesis dropped the drivers of kept wires that load nothing). The placed count comes from the closing run and stands in the README's table of targets and results. The outline was sized from the netlist at the freeze and is now fixed: a core of 190.08 by 118.80 um inside a die of 196.992 by 123.12 um, as the floorplan section derives. From the freeze on, an RTL change needs a reason from a report, a review or a failing test.

Release 2.0 starts from a new RTL baseline, the frozen RTL with these changes:

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Reason
   * - Error recovery without reset (``clear_error``), made as ECO 1 in release 1.2 and folded into the RTL and the model
     - 2f143db
     - the specification's section Errors, and review findings DR16 and DR17
   * - Every unit takes ``scan_enable`` as the test enable of its fine gates
     - 73ba4ae
     - the fine gates' test pins
   * - Fine clock gates on 124 register groups (an entry or lane with its own load condition counted as a group), and the hold multiplexers and hold copies that they replace
     - f64ae75
     - the chip's power review asks for a tenth less power on the workload, and release 1.2's power baseline shows the flops' clock pins near 10.9 mW with most groups loading in under half the cycles (DR18 to DR20)

The gated RTL keeps 11,638 flops in synthesis, 51 fewer than release 1.2, because the hold copies that fed only the removed multiplexers went.

Measured by the project
-----------------------

The sign-off command does not measure utilization, the outline's ratio, the SLVT share, pin sides, macro orientation, chain count and balance, clock skew or insertion delay at the port registers, and the rate and latency goals need the testbench's figures. The project's own short scripts measure each of these. The floorplan check holds the die and core to their frozen sizes, the die to 1.6:1 and the starting utilization to 50% to 58%. The workload run of the testbench fails when a rate or the 4x4 latency misses its target, so the bench check in CI catches a slower block without a layout. The 50 worst accumulator register-to-itself paths at the slow corner with OCV are recorded in the run records with their slack and Vt mix.
