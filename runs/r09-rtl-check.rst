Run 9: the rtl check on the scan database
=========================================

Run 7 failed the sign-off ``rtl`` check, which compares the final netlist with the RTL register by register. Run 9 looked for the cause. Each pass synthesized the design, ran the floorplan and scan stages (``make scan`` on 4 threads) and ran ``signoff run --only rtl`` on 4 threads from a scratch configuration that differs from ``signoff/avs2_inverse_transform.toml`` only in taking ``build/flow/scan/scan.odb`` as the layout. The check reads the netlist that any database holds, and the scan database already has every flop swapped for its scan twin, so it is compared as the final one would be, with ``scan_enable`` held at 0. Placement, the clock tree and repair add only buffers and sizes, which the ``equiv`` check covers.

Run 9a used the flow of commit c91f75f, which splits nets before naming the flops and leaves 14 of 11,724 flops with automatic names. The counts of differing registers and SRAM inputs did not move from run 7:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 1092 s
     fail registers: 3132 of 11449 registers' next states differ from the RTL: first_line_data[100], ...
     fail macros: 12 of 584 macro inputs differ from the RTL: u_transpose.u_bank3.u_macro/raddr_in[3], ...
     note: 558 registers of the RTL have no partner: u_line_buffer.assembly[7][62], ...
     note: 313 registers of the final netlist have no partner: _133831_, _133832_, _133833_, _133834_, _133835_ and 308 more

Cause
-----

The differences come from names, not from logic. Synthesis infers a memory for every unpacked array of the RTL, and three of the memory passes give flops names that no RTL register has, or another register's name. The check reads the RTL with ``memory_collect`` and ``memory_map`` alone, so each array word there is a register of its own.

``memory_share`` merges write ports at adjacent constant addresses into wide ports, and the memory is then widened. The 16 words of 25 bits of a pass engine's ``odd32`` became two rows of 200 bits, so the netlist numbers a word's bits from its place in the row. The netlist's ``u_first_pass.odd32[1][0]`` loads lane 8's accumulator under ``capture[1]``, which makes it the RTL's ``u_first_pass.odd32[8][0]``. The check paired it by name with the RTL's ``u_first_pass.odd32[1][0]``, which loads lane 1 under ``capture[0]``, and found their next states different:

.. code-block:: text

   differs registers u_first_pass.odd32[1][0]
   only in the final netlist: u_first_pass.odd32[0][25]
   only in the RTL: u_first_pass.odd32[8][0]

The same widening hit ``odd16``, ``quarter_input``, the butterfly's ``pair`` and the line buffer's ``assembly``, and the registers that read them (``first_line_data``, ``total``, the output FIFO) then differed or lost their partners too.

``memory_dff`` merges a register that drives a read address into the read port, and ``memory_map`` builds it again under an automatic name. ``u_transpose.half_desc`` is read at ``read_half``, so ``raddr_in[3]`` to ``[5]`` of each bank, which decode the tile count against the shape of ``half_desc[read_half]``, read the copy ``_133836_`` and not ``u_transpose.read_half``. Both have the same D net. The check cannot pair ``_133836_``, so the twelve macro inputs differ only through it:

.. code-block:: text

   unmatched macros u_transpose.u_bank0.u_macro/raddr_in[3]

Nine of the 14 automatic names were such copies (``read_half``, the output FIFO's ``fifo_read``, the 4x4 path's ``result_read``, the intake's ``skid_read`` and the wavelet's ``pair_read_pointer``). The same pass also moved the registers of shape codes behind the ROMs that decode them, so the netlist had flops named ``u_first_pass.desc_size`` and ``u_line_buffer.input_height_log``, signals that the RTL computes. FSM extraction recoded three state registers (``u_second_pass.total_width`` and ``total_check``, ``u_secondary.state``).

A script evaluated ``raddr_in[5:3]`` of the synthesis netlist for every tile count, both halves' shape codes (all 16) and ``read_half``. It matched the RTL's ``read_count ^ read_tile_last`` in all 4,096 cases, so the read address holds no real difference and no unreachable-state optimization. No counterexample was needed.

Fix
---

``flow/synth.tcl`` now runs ``proc`` and ``memory -nordff -nowiden`` right after elaboration, so that each array word becomes its own register named as in the RTL before any port is merged or widened. ``synth`` runs with ``-nordff``, so that no register moves into a ROM's read port, and with ``-nofsm``, so that state registers keep their codes and names. The netlist now has no flop with an automatic name.

Run 9b used the fixed flow (commit b18638d) and passed. Every register, output and SRAM input was proved equal except 21 butterfly registers, which the random runs then matched:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 5020 s
     note: compared only with scan_enable = 0
     note: not a full proof: 21 of 36197 compare points rest on 20000 random cycles (u_first_pass.u_butterfly.even_major[2],
           u_first_pass.u_butterfly.even_row[253], u_first_pass.u_butterfly.even_row[254] and 18 more)

The items give 11,876 of 11,897 registers' next states, 584 of 584 SRAM inputs and 48 of 48 outputs proved equal to the RTL, and 0 differences in 64 random runs of 20,000 cycles. The undecided points are ``even_major``, ``even_row`` and ``rounding`` bits of both butterflies. The RTL's ``u_secondary.partial_sum[0]`` and ``[1]`` have no flop in the netlist, and no compare point depends on them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 9a (c91f75f)
     - Run 9b (fixed flow)
   * - Cells after synthesis
     - 74,554
     - 73,955
     - 74,015
   * - Flops, of which automatically named
     - 11,724
     - 11,724, 14
     - 11,686, 0
   * - Cell area after synthesis (um2)
     -
     - 11,239.7
     - 11,227.5
   * - Registers that differ
     - 3,132 of 11,449
     - 3,132 of 11,449
     - 0 of 11,897
   * - SRAM inputs that differ
     - 12 of 584
     - 12 of 584
     - 0 of 584
   * - Registers without a partner (RTL, netlist)
     -
     - 558, 313
     - 2, 0
   * - Undecided points
     - 2
     - 2
     - 21, which 20,000 random cycles matched

State machines
--------------

Run 9c asked whether ``-nofsm`` is needed, because FSM extraction recodes state registers for speed. It synthesized with ``-nofsm`` taken out and the rest of the fix kept, and ran the same check on the scan database. The check failed on the recoded ``u_second_pass.total_width``:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 1380 s
     fail registers: 50 of 11863 registers' next states differ from the RTL: second_result_data[0], second_result_data[11], ...
     note: 3 registers of the RTL have no partner: u_second_pass.total_width[0], u_secondary.partial_sum[1], u_secondary.partial_sum[0]
     note: 4 registers of the final netlist have no partner: _134745_, _134746_, u_second_pass.total_width[2], u_second_pass.total_width[3]

So ``-nofsm`` stays. It costs placed timing: run 13, the first to place this netlist, read -251.2 ps at SS after placement against -125.8 ps in run 8, from the binary ``u_secondary.state`` decoding into the 512 ``turned_data`` enables through a buffer tree. Repair after the tree still closed it to +0.3 ps, as it did in run 8.

Not checked
-----------

The check ran on the scan database, not on a routed one, and no later stage, gate-level simulation or ``equiv`` ran on the new netlist. Timing of the new netlist is unknown, though its cell area is 0.1% smaller. The pending row stays until a whole run with this flow passes the check on the final database.
