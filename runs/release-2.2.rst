Release 2.2
===========

Release 2.2 is release 2.1's RTL (commit 7ca1638) built by the flow of commit ea5d31f, as run 29 (``r29-leaf-window.rst``). The flow differs from release 2.1's only in its post-route stage, which brings the fine clock gates into the leaf flops' window on extracted wires. Its sign-off configuration is ``signoff/avs2_inverse_transform.toml``, and its views and figures are those of commit bcfaa25, which the tag ``v2.2`` marks. It has no pending row.

How it was made
---------------

- Run 29: ``make route`` in a clean clone of commit 779cad9 with an empty build folder, then ``make signoff RECORD=1`` in the same clone at commit ea5d31f, which changes only ``flow/eco.tcl``, so that make ran the post-route stage onward. Its sign-off run failed only on the rebuilt item (release 2.1's timing models), and every own check passed.
- Commit bcfaa25 took run 29's timing models (``make copy-views``) and the figures that its ``--record`` wrote, and removed ``signoff/pending``, whose one row, the clock report, no longer fails. It changes no input of any stage.
- The clone was moved to commit bcfaa25, and ``make signoff RELEASE=1`` ran in it (05:01 to 05:20 UTC). make found every stage equal by content, wrote the bump points again, and ran ``signoff run signoff/avs2_inverse_transform.toml --release`` on cores 0 to 14 with 14 threads, then the own checks on cores 0 to 7.

Sign-off with the release bars
------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  bench        15 of 15 items passed, 58 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  crossings    4 of 4 items passed, 106 s
   PASS  coverage     4 of 4 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  macros       7 of 7 items passed, 166 s
   PASS  parasitics   3 of 3 items passed, 298 s
   PASS  electrical   13 of 13 items passed, 298 s
   PASS  corners      11 of 11 items passed, 300 s
   PASS  slack        36 of 36 items passed, 302 s
   PASS  lvs          7 of 7 items passed, 360 s
   PASS  power        3 of 3 items passed, 510 s
   PASS  gatesim      24 of 24 items passed, 564 s
   PASS  exceptions   3 of 3 items passed, 575 s
   PASS  constrained  19 of 19 items passed, 576 s
   PASS  clocks       10 of 10 items passed, 576 s
   PASS  sdc          20 of 20 items passed, 576 s
   PASS  routing      6 of 6 items passed, 657 s
   PASS  drc          3 of 3 items passed, 658 s
   PASS  rtl          6 of 6 items passed, 707 s
   PASS  ir           2 of 2 items passed, 707 s
   PASS  mutants      2 of 2 items passed, 720 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS avs2_inverse_transform: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed: setup and hold are not negative in ``func`` and ``shift`` at SS, TT and FF on extracted wires (setup +14.4 ps at SS, hold +3.5 ps at FF), and the workload takes 28.51 mW at SS (an estimate, since the four SRAMs' 11.65 mW come from their typical-only model) against the goal of at most 32.3 mW. The figures are in ``r29-leaf-window.rst``.

Own checks
----------

The same ``make signoff RELEASE=1`` ran the own checks, and every one passed: the clock report, the floorplan check, the four-state run, the SRAM clock test, the clock gate test, the scan shift, the reset gates, the view checks, the workload figures and the accumulator record. The closing line read ``signoff: sign-off run exit 0, own checks exit 0``. Release 2.2 is the first release since 1.2 that both ``signoff`` and the project's own checks pass.

Open
----

The weaknesses of run 29 stand: the clock report passes by 0.2 ps at the early edge at SS, hold at FF is +3.5 ps, the tree mixes three SLVT and one RVT buffer into its LVT cells, the 4x4 hold's limit rests on a sweep, the ``scan_enable`` arcs at SS exceed the functional period, and DRC samples 52 of the die's 260 windows.
