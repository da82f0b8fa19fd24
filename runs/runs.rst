Runs
====

Every run at full size, with the stage it reached and its main figures. Setup timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty. A dash marks a figure the run did not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Cells
     - Flops
     - Core (um)
     - Utilization
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - SLVT
   * - 1
     - a5d2c23
     - synthesis
     - 136,408
     - 13,029
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 0%
   * - 2
     - working tree of 00:05, between a5d2c23 and 852a6ba
     - detailed placement
     - 110,816
     - 13,304
     - 219.9 x 137.4
     - 54.3% (56% after repair)
     - -909
     - -1,260
     - -10.4
     - -
     - -
     - 0%
   * - 3
     - ff30b71
     - detailed placement
     - 69,791
     - 11,355
     - 185.3 x 115.8
     - 54.3% (56% after repair)
     - -493.4
     - -373
     - -9.7
     - -
     - -
     - 0%
   * - 4
     - 60e6bf9 to 1bbd8df
     - global placement and repair_design, scratch
     - 74,558 synthesized
     - 11,724
     - -
     - -
     - -115.4 (estimated, before timing repair)
     - -8.5
     - -
     - -
     - -
     - 0%
   * - 5
     - ff30b71 (placed database of run 3)
     - GDS, sign-off timing and layout groups
     - 69,958 placed
     - 11,355
     - 185.3 x 115.8
     - 57.5%
     - +7.2 (extracted)
     - 0
     - +1.1 at FF
     - 0
     - 0 router violations
     - 2.0%
   * - 6
     - 4f46745
     - global route (detailed route stopped on a flow error)
     - 75,386
     - 11,504
     - 187.1 x 116.9
     - 57%
     - -10.0 (estimated)
     - -0.1
     - +3.5 at FF
     - 0
     - -
     - 1.0%
   * - 7
     - 1bbd8df (RTL freeze), flow of 165104f
     - whole sign-off run
     - 75,284 placed
     - 11,724
     - 190.1 x 118.8
     - 53.8% (57% after repair)
     - +1.9 (extracted)
     - 0
     - -2.3 at FF
     - 0
     - 0 router, 0 DRC, LVS clean
     - 0.3%
   * - 8
     - 1bbd8df (RTL freeze), flow of a35d8ac
     - whole sign-off run
     - 74,897 placed
     - 11,724
     - 190.1 x 118.8
     - 53.7% (57.3% after repair)
     - -16.4 (extracted)
     - -0.04
     - +0.7 at FF
     - 0
     - 0 router, 0 DRC, LVS clean
     - 0.3%
   * - 11
     - a35d8ac (databases of run 8)
     - detailed placement and global route, without and with a fence on the 4x4 path
     - 74,428 placed, 74,378 with the fence
     - 11,724
     - 190.1 x 118.8
     - 55% after repair
     - -125.8, -110.9 with the fence
     - -10.8, -8.8
     - -
     - 0 (without a clock tree)
     - -
     - 0%
   * - 10
     - 1bbd8df (RTL freeze), flow of cf92e4f
     - post-route ECO stage on a routed database, sign-off slack and electrical
     - 78,241 in the database (4 added)
     - 11,724
     - 190.1 x 118.8
     - -
     - +5.8 (extracted)
     - 0
     - +5.1 at FF
     - -
     - 0 router violations (sign-off DRC not run)
     - 0.3%
   * - CI rehearsal
     - ec63b37
     - global placement, wirelength only
     - 63,765 placed, 72,563 with taps and buffers
     - 11,355
     - 185.3 x 115.8
     - 54.3%
     - -
     - -
     - -
     - -
     - -
     - 0%
   * - 9
     - 1bbd8df (RTL freeze), flow of b18638d
     - scan swap, ``rtl`` check only
     - 74,015
     - 11,686
     - 190.1 x 118.8
     - 53.6% at the floorplan
     - -
     - -
     - -
     - -
     - -
     - 0%
   * - 13
     - 1bbd8df (RTL freeze), flow of d1080af
     - global route and repair
     - 78,491 after repair
     - 11,686
     - 190.1 x 118.8
     - 53.6% at the floorplan
     - -14.0 (estimated)
     - -0.19
     - +4.8 at FF
     - 0
     - -
     - 0.4%
   * - 14
     - 1bbd8df (RTL freeze), flow of 1bdffce, sign-off at ab3ed06
     - whole sign-off run, ``SIGNOFF PASS``
     - 75,217 placed
     - 11,686
     - 190.1 x 118.8
     - 54.0% (57.4% after repair)
     - +2.2 (extracted)
     - 0
     - +5.0 at FF
     - 0
     - 0 router, 0 DRC, LVS clean
     - 0.4%
   * - 15
     - 1bbd8df (RTL freeze), run 14's placement, flow of b5af531
     - whole sign-off run, ``SIGNOFF PASS``
     - 74,851 placed
     - 11,686
     - 190.1 x 118.8
     - 54.0% (57.3% after repair)
     - +4.4 (extracted)
     - 0
     - +5.0 at FF
     - 0
     - 0 router, 0 DRC, LVS clean
     - 0.4%

   * - 16
     - 1bbd8df (RTL freeze), flow of 9c64973, from an empty build folder
     - whole sign-off run, ``SIGNOFF PASS``
     - 74,851 placed
     - 11,686
     - 190.1 x 118.8
     - 54.0% (57.3% after repair)
     - +4.4 (extracted)
     - 0
     - +5.0 at FF
     - 0
     - 0 router, 0 DRC, LVS clean
     - 0.4%
   * - 17
     - 1bbd8df (RTL freeze), flow of 9c64973 with gain buffering before placement (6a4dfa9)
     - post-route ECO stage, an experiment at 6 threads
     - 82,680 after the ECO stage
     - 11,686
     - 190.1 x 118.8
     - 54.0% at the start of placement
     - -7.3 (extracted by the flow)
     - -0.01
     - +5.2 at FF
     - 0
     - 0 router
     - 0.7%
   * - 18
     - 1bbd8df with ECO 1's patches, layout by the ECO scripts of c0c6451 on release 1.1's final database
     - ECO 1 database, sign-off run without coverage, mutants, rtl, rebuilt and record
     - 75,089 placed
     - 11,689
     - 190.1 x 118.8
     - 57.4%
     - +3.3 (extracted)
     - 0
     - +5.0 at FF
     - 0
     - 0 router, 0 DRC, LVS clean
     - 0.4%
   * - 19
     - 1bbd8df with ECO 1's patches, run 18's stages and the chain step of 020a95f
     - ECO 1 database with balanced chains, sign-off run of the 12 checks that give the recorded figures
     - 75,089 placed
     - 11,689
     - 190.1 x 118.8
     - 57.4%
     - +3.5 (extracted)
     - 0
     - +5.0 at FF
     - 0
     - 0 router, DRC not run
     - 0.4%
   * - 20
     - 1bbd8df (frozen design), at commit 69e5733
     - frozen design from an empty build folder to its views; stopped by hand at the ECO's synthesis
     - 74,851 placed
     - 11,686
     - 190.1 x 118.8
     - 57.3%
     - - (database equal to release 1.1's)
     - -
     - -
     - 0
     - -
     - 0.4%
   * - 21
     - 1bbd8df with ECO 1's patches, at commit 38fa9a1
     - ECO 1 from release 1.1's rebuilt database to its views, both sign-off runs and both sets of own checks
     - 75,089 placed
     - 11,689
     - 190.1 x 118.8
     - 57.4%
     - +3.5 (extracted)
     - 0
     - +5.0 at FF
     - 0
     - 0
     - 0.4%
   * - 22
     - 1bbd8df with ECO 1's patches, at commit dc7b497
     - both sign-off runs (the ECO's with ``--release``) and every own check, on runs 20 and 21's stages
     - 75,089 placed
     - 11,689
     - 190.1 x 118.8
     - 57.4%
     - +3.5 (extracted)
     - 0
     - +5.0 at FF
     - 0
     - 0
     - 0.4%
   * - 23
     - f64ae75 (release 2.0's RTL), flow of commits 3726a8c and 81aa3b0
     - every stage to GDS with the fine gates, the views, a whole sign-off run (``SIGNOFF FAIL``: slack, clocks, drc, record) and the own checks (clock report fails)
     - 74,030 placed
     - 11,638
     - 190.1 x 118.8
     - 55.3%
     - -0.4 (extracted)
     - -0.0004
     - +5.3 at FF
     - 0
     - 1 (V1.S.2 in sign-off)
     - 0.7%
   * - 24
     - f64ae75 (release 2.0's RTL), flow of commit 27b39e4
     - fine gates sliced by location; every stage to GDS, the views, a whole sign-off run (``SIGNOFF FAIL``: slack, drc, rebuilt, record) and the own checks (clock report fails), in a clean clone from an empty build folder
     - 74,186 placed
     - 11,638
     - 190.1 x 118.8
     - 55.7%
     - -2.3 (extracted)
     - -0.0023
     - +5.0 at FF
     - 0
     - 1 (V1.S.2 in sign-off)
     - 0.4%
   * - 25
     - f64ae75, flow of commit 0ddf63b without its pad step
     - tree and repair on run 24's placement
     - 75,791
     - 11,638
     - 190.1 x 118.8
     - -
     - +1.4 (estimated)
     - 0
     - +6.0 at FF
     - -
     - -
     - 0.2%
   * - 26
     - f64ae75, flow of commits 0ddf63b to b199ea0
     - ``make signoff RECORD=1`` from an empty build folder: every stage, the views, a whole sign-off run (``SIGNOFF FAIL``: one V1.S.2 fault, stale pending rows, rebuilt) and the own checks (clock report fails)
     - 73,109 placed
     - 11,638
     - 190.1 x 118.8
     - 55.4%
     - +6.5 (extracted)
     - 0
     - +5.2 at FF
     - 0
     - 1 (V1.S.2 in sign-off)
     - 0.3%
   * - 27
     - f64ae75, flow of commit 54599d2
     - run 26's stages to global route, then detailed route with guarded V1 cuts to the own checks; ``signoff run --release`` at commit b1a25b1 gives ``SIGNOFF PASS``; clock report fails (release 2.0)
     - 73,109 placed
     - 11,638
     - 190.1 x 118.8
     - 55.4%
     - +6.5 (extracted)
     - 0
     - +5.0 at FF
     - 0
     - 0
     - 0.3%
   * - 28
     - 7ca1638, flow of commit 600c01f
     - every stage from an empty build folder, sign-off and own checks; ``make signoff RELEASE=1`` at commit 9d29b9d on the same build (release 2.1); clock report fails
     - 73,129 placed
     - 11,645
     - 190.1 x 118.8
     - 55.4%
     - +15.5 (extracted)
     - 0
     - +5.2 at FF
     - 0
     - 0
     - 0.4%
   * - 29
     - 7ca1638, flow of commit ea5d31f
     - every stage to detailed routing from an empty build folder at commit 779cad9, the post-route stage onward, sign-off and own checks at commit ea5d31f; ``make signoff RELEASE=1`` at commit bcfaa25 on the same build (release 2.2); every own check passes
     - 73,130 placed
     - 11,645
     - 190.1 x 118.8
     - 55.4%
     - +14.4 (extracted)
     - 0
     - +3.5 at FF
     - 0
     - 0
     - 0.4%

Runs 1 to 4, run 11 and the CI rehearsal give timing on estimated parasitics with ideal clocks. Runs 5 to 8 and 13 to 29 give it after the clock tree, and the figure marked extracted is the sign-off's, except in run 17, which the flow's own extraction judged. Releases 1.0 and 1.1 are no runs of the flow: each is a ``--release`` sign-off run, on run 14's and run 15's build (``release-1.0.rst``, ``release-1.1.rst``). Runs 20 to 22 made release 1.2 and are recorded in ``release-1.2.rst``. The records: `r01-first-synthesis.rst`, `r02-first-placement.rst`, `r03-reworked-rtl.rst`, `r04-rtl-paths.rst`, `r05-first-route.rst`, `r06-reworked-rtl-to-route.rst`, `r07-first-signoff.rst`, `r08-outline-and-buffers.rst`, `r09-rtl-check.rst`, `r10-eco.rst`, `r11-4x4-placement.rst`, `r12-mutants.rst`, `r13-word-registers-to-route.rst`, `r14-closing-run.rst`, `r15-tree-and-chains.rst`, `r16-clean-run.rst`, `r17-gain-buffering.rst`, `r18-eco1-layout.rst` (with the ECO script's steps in `eco1-layout.rst`), `r19-eco1-chains.rst`, `eco1-bench.rst`, `release-1.0.rst`, `release-1.1.rst`, `release-1.2.rst`, `power-baseline.rst`, `mutants-2.0.rst`, `r23-fine-gates.rst`, `r24-location-slices.rst` (runs 24 to 27), `release-2.0.rst`, `r28-release-2.1.rst`, `release-2.1.rst`, `r29-leaf-window.rst`, `release-2.2.rst`.
