Release 2.1
===========

Release 2.1 is the RTL of commit 7ca1638 built by the flow of commit 600c01f, as run 28 (``r28-release-2.1.rst``). Its sign-off configuration is ``signoff/avs2_inverse_transform.toml``, and its views, figures and pending list are those of commit 9d29b9d, which the tag ``v2.1`` marks.

How it was made
---------------

- Run 28: ``make signoff RECORD=1 CPUS=0-7 THREADS=8`` in a clean clone of commit 600c01f with an empty build folder (21:24 to 00:22 UTC). Its sign-off run failed only on the rebuilt item (release 2.0's timing models), and its own checks failed only on the clock report.
- Commit 9d29b9d took run 28's timing models (``make copy-views``) and the figures that its ``--record`` wrote, and gave the pending row run 28's figure. It changes no input of any stage.
- The clone was moved to commit 9d29b9d, and ``make signoff RELEASE=1 CPUS=0-7 THREADS=8`` ran in it. make found every stage equal by content, wrote the bump points again, and ran ``signoff run signoff/avs2_inverse_transform.toml --release`` on cores 0 to 14 with 14 threads, then the own checks.

Release 2.1 was thus built by one ``make signoff`` from an empty build folder, and signed off by ``make signoff RELEASE=1`` at its release commit on that build.

Sign-off with the release bars
------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  bench        15 of 15 items passed, 52 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  coverage     4 of 4 items passed, 91 s
   PASS  macros       7 of 7 items passed, 121 s
   PASS  crossings    4 of 4 items passed, 191 s
   PASS  electrical   13 of 13 items passed, 244 s
   PASS  parasitics   3 of 3 items passed, 245 s
   PASS  corners      11 of 11 items passed, 254 s
   PASS  slack        36 of 36 items passed, 254 s
   PASS  lvs          7 of 7 items passed, 255 s
   PASS  gatesim      24 of 24 items passed, 462 s
   PASS  drc          3 of 3 items passed, 523 s
   PASS  exceptions   3 of 3 items passed, 525 s
   PASS  constrained  19 of 19 items passed, 525 s
   PASS  clocks       10 of 10 items passed, 526 s
   PASS  sdc          20 of 20 items passed, 526 s
   PASS  power        3 of 3 items passed, 551 s
   PASS  rtl          6 of 6 items passed, 582 s
   PASS  mutants      2 of 2 items passed, 597 s
   PASS  routing      6 of 6 items passed, 626 s
   PASS  ir           2 of 2 items passed, 666 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS avs2_inverse_transform: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed: setup and hold are not negative in ``func`` and ``shift`` at SS, TT and FF on extracted wires (setup +15.5 ps at SS, hold +5.2 ps at FF), with ``scan_enable`` free in ``shift`` and the SRAM's checks derated, and the workload takes 28.49 mW at SS (an estimate, since the four SRAMs' 11.65 mW come from their typical-only model) against the goal of at most 32.3 mW. The figures are in ``r28-release-2.1.rst``.

Not signed off
--------------

The same ``make signoff RELEASE=1`` ran the own checks. The project's clock report fails on 25 items of 17 fine gates, whose flops lie up to 10.5 ps outside the arrival window of the flops on leaf buffers, and it stands in ``signoff/pending`` with its cause. Every other own check passes: the floorplan check, the four-state run, the SRAM clock test, the clock gate test, the scan shift, the reset gates, the view checks, the workload figures and the accumulator record. The closing line read ``signoff: sign-off run exit 0, own checks exit 2``. Release 2.1 is thus not signed off by the project's bar: ``signoff`` gives ``SIGNOFF PASS`` with the release bars, and one own check fails.
