Release 2.0
===========

Release 2.0 is release 2.0's RTL (commit f64ae75: ECO 1 folded in and 364 fine clock gates) built by the flow of commit 54599d2, as run 27 (``r24-location-slices.rst``). Its sign-off configuration is ``signoff/avs2_inverse_transform.toml``, and its views, figures and pending list are those of commit b1a25b1, which the tag ``v2.0`` marks.

How it was made
---------------

- Run 26: ``make signoff RECORD=1`` in a clean clone with an empty build folder, started at commit 0ddf63b on cores 0 to 7 with 8 threads. The clone was moved to commit 2392d23 during synthesis and to b199ea0 during detailed routing; both changed only the post-route stage's script and documents, before that stage read them.
- Run 27: a clean clone at commit 54599d2, whose build folder took a copy of run 26's stages up to global route. ``make signoff RECORD=1`` (cores 8 to 14, 8 threads, sign-off with 7) found those stages equal by content and ran detailed routing, the post-route stage, the final stage, the views, a whole sign-off run and the own checks.
- Commit b1a25b1 took run 27's timing models (``make copy-views``) and the figures that its ``--record`` wrote, and removed the pending rows under which nothing failed. The clone was moved to it, and ``taskset -c 0-14 signoff run signoff/avs2_inverse_transform.toml --release --out build/signoff/release -j 14`` ran on run 27's build (09:45 to 10:15 UTC).

Release 2.0 was therefore not made by one ``make signoff`` from an empty build folder at its release commit: its stages up to global route come from run 26's empty-folder run at commits whose inputs to those stages are equal by content, and its later stages from run 27. A ``make signoff RELEASE=1`` from an empty build folder at commit b1a25b1 is still to be run.

Sign-off with the release bars
------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 28 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  bench        15 of 15 items passed, 53 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  coverage     4 of 4 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  crossings    2 of 2 items passed, 176 s
   PASS  macros       7 of 7 items passed, 182 s
   PASS  lvs          7 of 7 items passed, 198 s
   PASS  parasitics   3 of 3 items passed, 255 s
   PASS  electrical   13 of 13 items passed, 255 s
   PASS  corners      11 of 11 items passed, 256 s
   PASS  slack        36 of 36 items passed, 257 s
   PASS  gatesim      24 of 24 items passed, 387 s
   PASS  exceptions   3 of 3 items passed, 411 s
   PASS  constrained  19 of 19 items passed, 411 s
   PASS  clocks       10 of 10 items passed, 411 s
   PASS  sdc          20 of 20 items passed, 411 s
   PASS  power        3 of 3 items passed, 443 s
   PASS  drc          3 of 3 items passed, 450 s
   PASS  routing      6 of 6 items passed, 509 s
   PASS  rtl          6 of 6 items passed, 517 s
   PASS  mutants      2 of 2 items passed, 520 s
   PASS  ir           2 of 2 items passed, 546 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS avs2_inverse_transform: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed: setup and hold are not negative in ``func`` and ``shift`` at SS, TT and FF on extracted wires (setup +6.5 ps at SS, hold +5.0 ps at FF), and the workload takes 28.40 mW at SS against the goal of at most 32.3 mW and release 1.2's 35.97 mW (21.0% less). The figures and the comparison with release 1.2 are in ``r24-location-slices.rst``.

Not signed off
--------------

The project's clock report fails on run 27's final database: 31 items of 21 fine gates, whose flops lie up to 8.9 ps outside the arrival window of the flops on leaf buffers. Three versions of the tree (runs 23, 24 and 26) missed it, with 46, 20 and 31 items, and it stands in ``signoff/pending`` with its cause. Every other own check passes on run 27. Release 2.0 is thus not signed off by the project's bar: ``signoff`` gives ``SIGNOFF PASS`` with the release bars, and one own check fails.

Weaknesses
----------

- Clock skew is 49.5 ps at SS, against release 1.2's 42.7 ps, and hold at FF keeps +5.0 ps with about 7,500 hold buffers, against 2,314 in release 1.2.
- The 138 gate copies that slicing by location adds, and the leaves it needs, raise the clock network's power from run 23's 3.93 mW to 4.69 mW; the total stays 3.9 mW under the goal.
- The deck's DRC runs on 52 of the die's 260 windows. The V1 guards are judged by that sample and by a probe script outside the project that found no router V1 cut within 23 nm of a fine-gate cut in run 27's routed and final databases (and four in run 26's final database, one of them the sign-off fault). The probe is not a project check and is not committed.
- The post-route stage's estimate for the nets it changes read 8.9 ps better than the extraction in run 26 (+15.4 against +6.5 ps), so its 15 ps margin leaves about 6 ps.
