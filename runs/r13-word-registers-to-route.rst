Run 13: arrays as word registers, through global route
=======================================================

Run 13 ran ``make signoff`` with 8 threads on a checkout of commit d1080af, the first to synthesize arrays as one register a word and to keep state machines as written (run 9), with the tree stage's balance buffers ahead of the unit gates. Synthesis and global placement ran on CPUs 8 to 14 beside other work. The run was then stopped and resumed on CPUs 0 to 7 from its placement stage, which was redone whole. Detailed routing was still running when this record was written, so the run gives no extracted figure.

.. list-table::
   :header-rows: 1

   * - Point
     - Run 8 setup at SS (ps)
     - Run 13 setup at SS (ps)
     - Run 8 hold at FF (ps)
     - Run 13 hold at FF (ps)
   * - Placement and repair
     - -125.8
     - -251.2
     -
     -
   * - Clock tree
     - -143.9
     - -295.6
     - -55.5
     -
   * - Repair after the tree, legalized
     - -1.0
     - +0.3
     - +5.9
     - +8.1
   * - Global route
     - -42.8
     - -127.4
     - +1.3
     - -0.3
   * - Global route and repair
     - -18.9
     - -14.0
     - +0.3
     - +4.8

Placement is worse with the state machines left binary. The worst placed path starts at ``u_secondary.state[0]`` and drives the enables of the 512 ``turned_data`` flops through ten buffers of 30 to 42 loads each. Repair after the tree closes it all the same, and after global route the run ends 4.9 ps better than run 8 on estimated wires. Synthesis gave 74,015 cells with 11,686 flops, and repair left 78,491 cells with 0.4% SLVT.

The tree stage put one ``BUFx2`` ahead of each of the four unit gates. After the SRAM gates had moved once more to the new mean, the free-running registers arrived at 310.5 ps and the unit branches at 325.4 to 332.2 ps, so the order of the branches was turned round rather than closed. The stage was changed after this run to leave the SRAM gates where they hang and to add a buffer only while a gap is above half its delay. A run of that stage alone on run 13's placement gave 307.1 to 330.8 ps for the unit branches against 319.0 ps free-running.

Not run: detailed routing to its end, the finish, sign-off and the project's own checks.
