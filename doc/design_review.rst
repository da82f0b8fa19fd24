Design review findings
======================

The plan was reviewed before design work by readers who had only the requirements and the plan, and again later from the same two documents. Each finding below has the case that failed, its severity, the change made to the plan or the reason for none, and the test or run that covers it. A later review repeats this for any change of the architecture.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Back-to-back 32x32 blocks with both engines at 1,024 cycles a block: the second pass frees a half about 7 cycles after the last write, so the first pass waits and a block takes about 1,028 cycles (rate 0.996, and 3.98 for 64x64).
     - high
     - A 32-point line takes at most 30 cycles at 16 lanes (960 a block). The first pass starts its next block at once and stalls only at its first write into a half still being read.
     - bench runs ``workload`` (rates 1.28 and 4.0) and ``dr1`` (32x32 and 64x64 back to back), both passing on the RTL and, in sign-off ``gatesim`` of run 7, on the synthesis and final netlists
   * - DR2
     - An 8x8 or 32x32 block followed by an intra luma 4x4 block with the secondary transform: blocks leave in order, so the 4x4 block's last residual leaves 60 to over 1,000 cycles after its last coefficient.
     - high
     - The intake holds such a block's coefficient beats until every earlier main-path block has left. The latency goal is the worst over every such block of a mixed workload.
     - bench runs ``workload`` (mixed stream, worst latency 13 cycles) and ``dr2``, both passing; the bench fails if a coefficient beat of such a block is taken before the main path has drained
   * - DR3
     - An intra luma block larger than 8x8 with a secondary direction: the standard applies the directional kernel to every intra luma block other than 4x4, and a two-column buffer would wait for columns 1 to 3.
     - high
     - Directions are legal on every intra luma block. The first four beats carry the top-left 4x4, which is held in a 16-coefficient register.
     - model self-test and bench run ``secondary``, passing
   * - DR4
     - A first engine that runs along the rows: the standard's first pass runs down the columns (shift 5, 16-bit clip), so a 32x8 block is not bit-exact.
     - medium
     - The first pass runs down the columns, beats carry columns, and the second pass emits rows in raster order.
     - bench run ``shapes`` on every shape against the direct-matrix model, passing
   * - DR5
     - A reset in mid-traffic with ``residual_ready`` low: ready and valid cleared through the reset pipeline stay high for its depth, beats are lost, and the next coefficient beat is parsed as a header.
     - high
     - ``coeff_ready`` and ``residual_valid`` are cleared by the first edge that samples the reset, straight from the pin, and rise only after the pipeline. Kind codes 0000 and 1111 are unused.
     - bench run ``reset``, passing
   * - DR6
     - A clock gate closed while the reset is asserted: its registers never see the reset, so the first block after power-up ends short.
     - high
     - Every gate enable is ORed with the reset.
     - sign-off ``gatesim`` of run 7, every run passing on both netlists from three random starts and all ones; the gate-level reset check (``make gate-reset``), passing on the final netlist of run 7 from three random starts and all ones, and failing when a gate loses its reset term; bench run ``reset``, passing
   * - DR7
     - ``cells = 100000`` lets synthesis reach 150,000 cells, three times the estimate.
     - medium
     - None. The limit stays a ceiling of twice the estimate, and the estimate is tracked by the project's own cell count and the choice of ``LANES``.
     - cell count in every run record (69,000 cells synthesized in run 3)
   * - DR8
     - One gate for all SRAM write clocks and one for all read clocks: each SRAM counts 3 to 8 mW on top of the 2.0 mW added by sign-off, and static IR reaches about 4%.
     - high
     - Each SRAM clock pin has its own gate, opened by that bank's strobe.
     - sign-off ``power`` and ``ir`` of run 7 with the bumps as sources: 36.0 mW, of which the SRAMs 11.6 mW, and 1.89% static drop, both passing
   * - DR9
     - An ICGx1 driving four SRAM clock pins (100 fF) is over its 46 fF limit, and even one pin gives a 357 ps slew against 227 ps.
     - high
     - Each SRAM clock pin has its own gate, sized or buffered for 25 fF and 227 ps and balanced to the register tree's mean.
     - ``flow/clock_report.tcl`` on the final database of run 7, each SRAM clock pin behind its own buffered gate, and sign-off ``clocks`` (passing) and ``electrical`` (no SRAM clock pin among its misses) of run 7
   * - DR10
     - ``residual_ready`` has 330 ps inside, which leaves 177 to 224 ps for logic once uncertainty, setup, the driver, the port-register offset and OCV are counted.
     - medium
     - It loads only the read pointer and valid bits of a two-entry output register pair.
     - ``make port-paths`` on the final database and SPEF of run 15 at SS with a propagated clock: worst setup slack +45.8 ps on the paths from ``residual_ready`` (4 endpoints, the worst into the ``residual_valid`` register), +313.4 ps into ``coeff_ready`` and +97.3 ps into ``residual_valid`` (run 14: +48.0, +313.6 and +92.4 ps). Sign-off passed every slack item on the same database
   * - DR11
     - An outline sized from synthesis before scan: the swap to SDFH adds about 11% of area, so placement starts at 58 to 60%.
     - medium
     - Utilization is measured after the scan swap at the start of placement. About 7,000 cells are budgeted for repair and hold.
     - the project's floorplan check in CI, passing at 54.3% in the CI rehearsal
   * - DR12
     - A 10-bit stream is reset in mid-traffic and the sender restarts at a header without a configuration packet: with no stated reset values, one side assumes 10 bits and the other 8.
     - high
     - The configuration resets to 8 bits, clip on and bypass off, and a sender must resend any other setting after a reset.
     - bench run ``reset``, passing
   * - DR13
     - A bypassed 64x64 block: 256 coefficient beats in, the receiver counts 1,024 out, and the order and the 16-to-11-bit conversion are open.
     - high
     - A bypassed block leaves with its shape's full beat count in raster order, saturated to 11 bits, with zeros outside the low band.
     - bench run ``config``, passing
   * - DR14
     - An intra luma 4x4 block with the direction vertical: the code could select the kernel in one pass, both, or be illegal.
     - medium
     - Every direction other than none selects the secondary kernel in both passes of a 4x4 block, and the sender sends none exactly when the standard applies the DCT.
     - bench run ``secondary`` (all four codes), passing
   * - DR15
     - ECO 1 starts from release 1.1's final database, where fill holds every free site. The first new gate fits only where a filler is removed, and the replaced cones remove gates, so a frozen check that no start cell moves or is removed fails, and a legalizer that locks every unchanged cell, fill included, finds no site.
     - high
     - Placement is not kept. The ECO script removes fill next to the intake, places the new cells, and refills with the finish stage's fillers. Own goals hold the cells moved at 0 and bound the cells removed and added, with fill counted apart. Pins, pin order, the outline and the clock tree (the new registers excepted) are kept.
     - the ECO's sign-off run 22 (release 1.2), whose frozen check and goals passed
   * - DR16
     - An illegal header is taken at edge k and beats follow back to back. The beats at k+1 and k+2 were offered before a registered sender could see ``status_error``. If the first is the coefficient beat {8, 0, 0, 6144} it reads as a recovery packet, and the second, {3, 0, 0, 8192}, as a legal 32x32 header, so the partition invents a block and emits 256 residual beats that the receiver does not expect.
     - medium
     - A beat is tested as a recovery packet only from the second edge after ``status_error`` rises, and earlier beats are discarded untested. The port side marks the recovery packet in the skid, so the parser takes the same beat. The new registers are scan flops with the synchronous reset.
     - bench tests ``recovery_dr16`` and ``recovery_edge``, passing on the patched RTL (ECO 1 bench record) and at gate level in sign-off run 22, and on the RTL with ECO 1 folded in
   * - DR17
     - The error window keyed to the level of ``status_error``, which lags the illegal beat: an illegal configuration packet at edge k and a legal 8x8 header at k+1 would be taken by that reading (``status_error`` still low), and a model would expect 16 residual beats that the intake never emits.
     - medium
     - The window is counted in beats. Every beat after the illegal one is discarded up to and including the recovery packet. The specification gives the edges at which ``status_error`` rises and falls, and the ordering table has rows for an illegal beat followed at once by a header and by a recovery packet.
     - bench test ``recovery_dr17``, passing on the patched RTL (ECO 1 bench record) and at gate level in sign-off run 22, and on the RTL with ECO 1 folded in
   * - DR18
     - A lane's product register gated by the lane's registered hold copy, which holds the valid term of the cycle before. After an idle spell, a 16x16 block whose first column has only c1 = 1 finds the product gate closed at step 0, so the product keeps a stale 0, the accumulator loads it and lane 8 returns 0 instead of 45. Every stall bubble repeats the slip.
     - high
     - Each gate is opened by its group's load condition in the same cycle. The product register is gated by ``coefficient_valid`` and ``active``, and only the accumulator, which adds the product a cycle later, by the registered hold copy.
     - bench runs on the gated RTL and gate-level runs in sign-off; the clock gate test, which checks that every gated clock pulses exactly at its group's loads. The 12 bench runs pass on the gated RTL in CI, the clock gate test passes on all 12 runs and fails on nine broken copies of the RTL, among them the DR18 slip, and sign-off's gatesim passed on run 23's synthesized and final netlists
   * - DR19
     - ``clock_gate`` built only ``ICGx1``. On a 20-flop leaf of about 14 fF it gives about 106 ps of transition against the 60 ps clock slew limit, and it is about 52 ps slower than a ``BUFx12`` leaf at SS and 20 ps at FF, so no tap balances both corners. Balanced at SS, gated flops arrive about 12 ps early at FF and hold from gated into free-running flops falls from +5.0 to about -7 ps. Gated port registers would leave the 47.2 ps port-register window.
     - high
     - ``clock_gate`` takes a drive choice, and the fine gates use ``ICGx8DC``, within about 7 ps of a ``BUFx12`` leaf at both corners. Their clock pins (about 0.5 mW for 250 gates) are counted against the saving. The port registers stay on free-running leaves.
     - sign-off's clocks, electrical and timing checks, and the clock report of the fine gates' branches and the port registers. On release 2.0's layout (run 27) the clocks check passes (41.0 ps of slew at TT, port registers within 27.6 ps), as do the electrical and timing checks, with hold +5.0 ps at FF. The clock report passes on the port registers and on every transition (at most 48.2 ps at SS) and fails on 31 fine-gate branch items, up to 8.9 ps outside the leaf flops' window, which stand in the pending list
   * - DR20
     - The reset ORed only into gates whose group holds reset state. Output FIFO entry 0 (44 data bits and a last flag, no reset) starts from all ones with ``fifo_push`` at 0, so its gate passes none of the reset's 2nd to 8th edges and the reset-gate check, which needs every gate to pass them, fails.
     - medium
     - The internal reset is ORed into the enable of every gate.
     - the reset-gate check on the final netlist and sign-off's gate-level starts from random and all-ones states. Both passed on run 23's final netlist, where every fine gate, closed at the start, passed 7 of the reset's 7 edges to its registers

The accumulator loop meets its budget of about 410 ps at the slow corner only with the product registered ahead of it, and the plan requires that.
