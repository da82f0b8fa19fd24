Run 23: fine clock gates to sign-off
====================================

Run 23 is the first layout of release 2.0's RTL: ECO 1 folded in and 364 fine clock gates (commit f64ae75), built by the flow of commit 3726a8c and the finish stage of commit 81aa3b0 on cores 0 to 7 with 8 threads, in the working build folder. It took every stage from synthesis to GDS, the views, a whole sign-off run (``signoff run signoff/avs2_inverse_transform.toml --out build/signoff/full -j 12`` on cores 0 to 14) and the project's own checks. Sign-off gives ``SIGNOFF FAIL`` with 26 checks passed, and four failed: slack, clocks, drc and record. The workload's power at SS is 27.71 mW against release 1.2's 35.97 mW and the goal of at most 32.3 mW, which sign-off's goals check passes.

What was run
------------

The tree stage ran four times on the same placement while its script changed, and the run used the fourth. The finish stage stopped once on DPL-0050 (no RVT filler) and ran again with commit 81aa3b0. Between the two, a make started for the finish stage rebuilt the tree stage's input stamp from an edited working copy of ``flow/cts.tcl`` and was stopped within a minute, before it wrote any database. The stamp was then written again from commit 3726a8c's ``flow/cts.tcl``, with its old date, so that only the finish stage ran. The tree stage's log of the run was overwritten by that start, so its figures below come from the session's output. The later makes of this run (views, power sources, copy-views, own checks) were given ``-o build/flow/cts/cts.odb -o build/flow/cts/repaired.odb`` for the same reason.

The stages:

- Synthesis: 66,890 cells with 11,638 flops and 364 ``ICGx8DC`` gates (release 1.2: 74,011 and 11,689). The floorplan check measures 50.95% utilization at the start of placement (range 50% to 58%).
- Tree: each fine gate takes the place of the leaf buffer that held most of its flops, 254 emptied leaf buffers go, 82 copies of overloaded drivers above the leaves are added, the leaves are sized down to the smallest buffer that meets 45 ps at SS, and a balancing pass moves, resizes and pads leaves and gates. The flops then arrive at SS between 307.4 and 373.4 ps (mean 342.7) and at FF between 156.1 and 196.5 ps (mean 172.9), with a worst clock pin transition of 70.9 ps at SS.
- Repair after the tree: setup met at SS, hold met at both corners, then 52,133 of 58,973 LVT logic cells moved to RVT where they kept 30 ps of setup slack, and repaired again. Hold repair added about 8,900 buffers (11,002 repair buffers against 2,095 after the tree).
- Global route: no overflow, setup -20.2 ps at SS on estimated wires. Detailed route: 0 violations after 1,625 s. Post-route stage: setup +6.4 ps at SS on its estimate for the changed nets, -0.4 ps after routing them.

Sign-off
--------

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.000433 ns (at least 0), u_second_pass.coefficient[7]$_DFF_P_/QN to u_second_pass.g_lane[4].u_lane.product[21]$_DFF_P_/D; 1 of 23954 endpoints miss
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 70.531 ps (at most 60), first_line_data[138]$_DFF_P_/CLK; 33 of 11638 pins over
   FAIL  drc          3 of 4 items passed
         fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances' at (48.12, 84.07)
   FAIL  record       13 of 17 items passed (figures differ from release 1.1's recorded ones)
   PASS  goals        5 of 5 items passed (power_mw at most 32.3)
   SIGNOFF FAIL avs2_inverse_transform (not signed off): 26 passed; failed: drc, slack, clocks, record

Every other check passed: bench and gate-level runs (12 runs on the RTL, and on both netlists from random and all-ones starts), coverage, mutants, equivalence and the RTL check, electrical, power, IR, routing, LVS and the rest.

=================================  ===============  ===============
Figure                             Release 1.2      Run 23
=================================  ===============  ===============
Power at SS, workload (mW)         35.97            27.71
Sequential (mW)                    10.93            5.92
Clock network (mW)                 5.69             3.93
Combinational (mW)                 7.69             6.21
Macros, with 2.0 mW each (mW)      11.65            11.65
Leakage (mW)                       1.62             1.17
Setup at SS, func (ps)             +3.5             -0.4
Hold at FF (ps)                    +5.0             +5.3
Clock latency at SS (ps)           280.8            291.8
Clock skew (ps)                    42.7             59.7
Port skew (ps)                     25.0             24.3
Static IR (%)                      1.70             1.49
Wire (um)                          377,945          363,169
Placed cells                       75,089           74,030
Flops                              11,689           11,638
Clock gates                        12               376
Utilization, sign-off (%)          57.4             55.3
SLVT share of cells (%)            0.4              0.7
=================================  ===============  ===============

Release 1.2's figures are run 22's (``release-1.2.rst``). By unit, the flops' and unit cells' power at SS in sign-off's ``power/instances.tsv`` fell from 2.95 to 1.95 mW in the first pass, 3.13 to 2.12 mW in the second, 0.91 to 0.34 mW in the output, 0.62 to 0.28 mW in the line buffer and 0.57 to 0.34 mW in the wavelet, and the clock tree's buffers from 5.40 to 3.14 mW. The 364 fine gates take 0.76 mW. These unit sums are read by instance name, as in the power baseline record.

Own checks
----------

The floorplan check, the scan shift (16 chains of 727 or 728 flops, every flop on a chain), the reset gates (every gate passes the reset's edges), the view checks (86 ports at SS and 208 at FF within their bounds) and the workload figures (1.28, 4.00 and 14 on the RTL and both netlists) pass. The accumulator record gives a worst loop of 593.6 ps of slack in ``u_second_pass`` lane 10. The clock report fails on 88 items: 46 fine gates whose flops lie outside the spread of the flops on leaf buffers (by up to 13.2 ps, 23 at the late side at SS and 23 at the early side at FF) and 42 fine gates and leaves with transitions above 60 ps at SS (up to 83.9 ps, mostly in the line buffer's assembly). The RTL checks (four-state, SRAM clock and clock gate test) passed on this RTL in CI at commit f8bcb90, and were not run again here.

Cause and next steps
--------------------

The tree sizes each leaf and gate against 45 ps at SS on estimated wires, and the routed wires of the line buffer's wide assembly gates give more, so sign-off sees up to 70.5 ps at TT. The gates' drivers and the leaf bound need a margin for routed wires, or a tighter bound on the fine gates with the widest flop spread. The setup miss of 0.43 ps is on a lane product register behind a fine gate, where the post-route stage's estimate was 6.8 ps better than the routed extraction. The V1 spacing fault is a single router result. Each stands in the pending list with its figure. The LVT to RVT move and the leaf sizing took most of the power beyond the gates, and about 8,900 hold buffers were added, which costs area and some of the saving.

Found after the run
-------------------

The move to RVT in run 23's repair stage (commit 3726a8c) measured each batch's slack before the wires of the changed cells were estimated again, so the repair log's figures after the move were wrong: setup at SS read +22.2 ps there and -150.2 ps after legalizing, and -199.0 ps after global route, before the repair at global route took it to -20.2 ps. Sign-off's figures above are measured on the routed database and are not affected. The next commit estimates the wires again after every batch. With it, the tree and repair stages were run again to global route in the working build folder (setup -22.2 ps at SS after repair, hold +6.4 ps at FF, no overflow, 10,276 repair buffers), so that folder no longer holds run 23's tree stages. That version has not been routed in detail or signed off.
