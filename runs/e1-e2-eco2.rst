E1 and E2: trial runs of ECO 2
==============================

Both runs applied the ECO stage (``make eco-route eco-final``,
``flow/eco_timing.tcl``) to release 4.0's routed database as make rebuilds
it, with the kit's Liberty at the slow and fast corners and the parasitics
that sign-off extracted from 4.0's layout. The stage repairs hold in
``shift`` first and then setup and hold in ``func``, with a setup aim of
+0.05 ns and a hold aim of +0.03 ns. Sign-off then timed each result on
the kit's Liberty (``signoff run signoff/puw_eco2.toml --only
timing,power``, E2 also ``frozen``). The edit itself takes about 2 minutes
and the final stage half a minute.

E1: hold repair pads too much
-----------------------------

In ``shift`` hold repair started from -0.006 ns and ended at +0.063 ns with
65 hold buffers. It had padded every end below about +0.06 ns, far more than
the six ends under the aim, and most of the buffers stood in chains of three
or four on the AHB write data into the register file (``hwdata`` into
``u_regs.word_q``, ``res_thresh_q`` and ``amp_min_q``). In ``func`` sizing
raised setup from -0.078 to +0.053 ns with 13 cells resized and no buffer,
and hold repair then added 18 more buffers where no end was below the aim.

.. code-block:: text

   worst slack min -0.006
       final |       0 |      65 |            0 |    +0.0% |   0.063 |   0.000 | u_regs.res_thresh_q\[15\]$_DFFE_PN0P_/D
   [INFO RSZ-0032] Inserted 65 hold buffers.
   ...
   [INFO RSZ-0051] Resized 13 instances: 12 up, 0 up match, 1 down, 0 VT
   ECO: 83 cells added, 13 resized, 0 removed, 177 nets rerouted

Sign-off passed every slack item (setup +0.053 ns, hold +0.068 ns, power
66.94 mW), but 83 new cells and 177 rerouted nets were out of proportion to
two small misses. Trials of the hold repair alone on 4.0's database in
``shift`` gave 65, 36 and 22 buffers at aims of 0.03, 0.01 and 0 ns, and 5 at
0.03 ns once it was told to pad only the ends that miss the aim (the layout
tool's option, kept in ``tools/tools.mk``).

E2: only the ends that miss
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
     - E1
     - E2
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
     - not read
     - +0.033
   * - cells added, resized, moved
     - 
     - 83, 13, not read
     - 5, 13, 3
   * - nets rerouted (stage's count)
     - 
     - 177
     - 41
   * - power (mW)
     - 66.93
     - 66.94
     - 66.93

A fresh clone of commit ab683ef built E2's database again byte for byte
(``5_route.odb``, ``6_final.def``, ``6_final.v`` and the stage's report),
so the listed cells are the ones that every build of this commit changes.
E2 became the release's ECO; its full sign-off and own checks are in the
release record.
