E2 and E3: trial runs of ECO 2
==============================

ECO 1's run was E1 (``runs/e1-eco1.rst``), so ECO 2's trial runs are E2 and
E3. The commit messages up to c3662b4 call them E1 and E2.

Both runs applied the ECO stage (``make eco-route eco-final``,
``flow/eco_timing.tcl``) to release 4.0's routed database as make rebuilds
it, with the kit's Liberty at the slow and fast corners and the parasitics
that sign-off extracted from 4.0's layout. The stage repairs hold in
``shift`` first and then setup and hold in ``func``, with a setup aim of
+0.05 ns and a hold aim of +0.03 ns. Sign-off then timed each result on
the kit's Liberty (``signoff run signoff/puw_eco2.toml --only
timing,power``, E3 also ``frozen``). The edit itself takes about 2 minutes
and the final stage half a minute.

E2: hold repair pads too much
-----------------------------

In ``shift`` hold repair started from -0.006 ns and ended at +0.063 ns with
65 hold buffers. It had padded every end below about +0.06 ns, far more than
the six ends under the aim. In ``func`` sizing raised setup from -0.078 to
+0.053 ns with 13 cells resized and no buffer, and hold repair then added 18
more buffers where no end was below the aim. All 83 are ``buf_1``. About 35
stand on the second-frequency stream's inputs into ``u_f2_in``'s head and
second registers by the west edge, about 20 in chains of up to three before
the register file's synchronizers, 3 on ``rst_n``, 10 on scan data inputs,
3 on depth outputs and the rest on the AHB write data and controls
(``runs/eco2-e2-cells.png``, drawn by ``make eco-picture`` on the rebuilt
E2 below).

.. code-block:: text

   worst slack min -0.006
       final |       0 |      65 |            0 |    +0.0% |   0.063 |   0.000 | u_regs.res_thresh_q\[15\]$_DFFE_PN0P_/D
   [INFO RSZ-0032] Inserted 65 hold buffers.
   ...
   [INFO RSZ-0051] Resized 13 instances: 12 up, 0 up match, 1 down, 0 VT
   ECO: 83 cells added, 13 resized, 0 removed, 177 nets rerouted

Sign-off passed every slack item (setup +0.053 ns, hold +0.068 ns, power
66.94 mW), but 83 new cells and 177 rerouted nets (202 by sign-off's count)
were out of proportion to two small misses. Trials of the hold repair alone on 4.0's database in
``shift`` gave 65, 36 and 22 buffers at aims of 0.03, 0.01 and 0 ns, and 5 at
0.03 ns once it was told to pad only the ends that miss the aim (the layout
tool's option, kept in ``tools/tools.mk``).

E3: only the ends that miss
---------------------------

With that option, ``shift`` took 5 hold buffers and ended at +0.035 ns, and
``func`` hold needed none after sizing.

.. code-block:: text

   worst slack min -0.006
       final |       0 |       5 |            0 |    +0.0% |   0.035 |   0.000 | u_f1_store.g_ram\[1\].u_ram.b_rdata_q\[0\]$_DFF_P_/SCD
   [INFO RSZ-0032] Inserted 5 hold buffers.
   worst slack max -0.078
       final |       0 |      13 |        0 |      0 |     0 |    +0.0% |    0.053 |        0.0 |      0 | ...
   ECO: 5 cells added, 13 resized, 0 removed, 41 nets rerouted

The 13 resized cells lie on the lane-run fan-out (``fanout14711`` and
``fanout14748`` from ``buf_1`` to ``buf_2``, ``remap13064`` and
``remap13734`` from ``a21oi_1`` to ``a21oi_2``, ``_44297_`` from ``a21o_1``
to ``a21o_2``, ``_40014_`` from ``nand2_1`` to ``nand2_2``, one more
``buf_1`` to ``buf_2``, five inverters one size up and one a size down).
The hold buffers (``hold14806`` to ``hold14810``, all ``buf_1``) are one on
``rst_n``'s net into both stages of the reset synchronizer, one before each
of the three event synchronizers' first stages, and one behind
``scan_in[5]``'s port buffer into window macro 2's pin register. Three resized cells no longer fit their sites, and the
detailed placer moved each one row (3.78 um) up or down and at most 1.44 um
along it, with every other cell locked.
Sign-off's frozen check found exactly these three and nothing else:

.. code-block:: text

   pass ports, pins, pin_order, outline, logic: 0 changes
   fail placement: 3 changes: fanout14748 (was 602.4 876.96 R0, is 603.84 873.18 MX),
        rebuffer4767 (was 592.8 805.14 R180, is 592.32 808.92 MY),
        remap13734 (was 580.32 854.28 R0, is 578.88 858.06 MX)
   pass clock_tree, layer/TopMetal1: 0 changes
   figures: cells_added 5, cells_removed 0, cells_resized 13, cells_moved 3, nets_rerouted 45

They are listed under ``[frozen] except`` in ``signoff/puw_eco2.toml``.
Sign-off counts 45 rerouted nets where the stage counts 41, since the router
also moved a few wires next to the new ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - G6 (4.0)
     - E2
     - E3
   * - setup, func, slow (ns)
     - -0.077
     - +0.053
     - +0.053
   * - hold, func, fast (ns)
     - +0.023
     - +0.068
     - +0.033
   * - hold, shift, fast (ns)
     - -0.007
     - +0.068
     - +0.033
   * - cells added, resized, moved
     - 
     - 83, 13, 3
     - 5, 13, 3
   * - nets rerouted (stage's count)
     - 
     - 177
     - 41
   * - power (mW)
     - 66.93
     - 66.94
     - 66.93

Both modes at both corners, from sign-off on the kit's revision:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - G6 setup / hold (ns)
     - E2 setup / hold (ns)
     - E3 setup / hold (ns)
   * - func, slow
     - -0.077 / +0.236
     - +0.053 / +0.256
     - +0.053 / +0.237
   * - func, fast
     - +1.624 / +0.023
     - +1.622 / +0.068
     - +1.624 / +0.033
   * - shift, slow
     - +16.584 / +0.075
     - +16.612 / +0.256
     - +16.612 / +0.172
   * - shift, fast
     - +20.313 / -0.007
     - +20.323 / +0.068
     - +20.325 / +0.033

The cells resized by kind are the same in both runs: 5 inverters one size
up and 1 one size down, 3 ``buf_1`` to ``buf_2``, 2 ``a21oi_1`` to
``a21oi_2``, 1 ``a21o_1`` to ``a21o_2`` and 1 ``nand2_1`` to ``nand2_2``.
The worst path by class before (G6, ``runs/g6-classes.rst``) and after
(E3, whose layout SO12 rebuilt, ``runs/so12-classes.rst``) is compared in
``runs/so12-release-4.1.rst``. In E2 setup by class is the same as in E3,
since the sizing is the same, and only hold differs.

E2's database was later rebuilt at commit 3c20729 with the router's hold
option left out (``make eco-final eco-picture PNR_ECO_HOLD_ARGS=``). It gave
the same counts (83 added, 13 resized, 177 nets) and the same sign-off
slacks in both modes at both corners, and its frozen check passed with the
same three moved cells. The picture and the buffers' places above come from
that rebuild.

A fresh clone of commit ab683ef built E3's database again byte for byte
(``5_route.odb``, ``6_final.def``, ``6_final.v`` and the stage's report),
so the listed cells are the ones that every build of this commit changes.
E3 became the release's ECO; its full sign-off and own checks are in the
release record.
