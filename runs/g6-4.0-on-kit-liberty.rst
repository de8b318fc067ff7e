G6: release 4.0 timed on the kit's Liberty
==========================================

Run G6 timed release 4.0's routed database with the kit's own standard-cell
Liberty (revision 0.1.4) in place of the flow platform's copy (revision
0.1.3), which 4.0 was signed off on. We rebuilt the database from main with
an empty build folder (``make final``, 2 min 40 s). Its ``5_route.def``,
``6_final.def`` and ``6_final.v`` are byte for byte those of SO11, so G6
judges the layout that was released. Sign-off's timing and power groups ran
on it through ``signoff/puw_kit.toml``, whose ``[[corner]]`` entries
(``signoff/kit_corners.toml``) give the kit's files at the slow, typical and
fast corners. The SRAM views are the kit's in both cases.

.. code-block:: text

   signoff run signoff/puw_kit.toml --only timing,power --out build/signoff/g6
   PASS  electrical   19 of 19 items passed
   FAIL  slack        40 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.077002 ns (at least 0),
         u_match.lane_run[3]$_DFFE_PP0P_/Q to
         u_match.g_row[3].g_column[0].u_lane.sum[11]$_DFF_PP0_/D;
         6 of 11842 endpoints miss, by 0.3231 ns in all
         fail removal/shift/fast_1p32V_m40C: -0.007276 ns (at least 0),
         rst_n to u_rst_sync.u_sync.stage2_q$_DFF_PN0_/RESET_B;
         2 of 5019 endpoints miss, by 0.0139 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  power        1 of 1 items passed
   figures: power_mw=66.932 setup_slack_ns=-0.077002 hold_slack_ns=-0.007276

``make path-classes CLASS_LIBRARY=kit CLASS_RUN=build/signoff/g6`` read the
same DEF and sign-off's parasitics with the kit's Liberty and gives the same
figures (all tables: ``runs/g6-classes.rst``).

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, SO11 (ns)
     - Setup, G6 (ns)
     - Hold, SO11 (ns)
     - Hold, G6 (ns)
   * - func, slow
     - +0.241
     - -0.077 (6 endpoints, TNS -0.323)
     - +0.299
     - +0.236
   * - func, fast
     - +1.700
     - +1.624
     - +0.060
     - +0.023
   * - shift, slow
     - +16.683
     - +16.584
     - +0.135
     - +0.075
   * - shift, fast
     - +20.376
     - +20.313
     - +0.030
     - -0.007 (2 endpoints, TNS -0.014)

Two classes fail. In ``func`` at the slow corner the matcher's lane-run
register fans out to the lanes (``u_match.lane_run[3]`` to
``u_match.g_row[3].g_column[0].u_lane.sum[11]`` and five more sum
registers). In ``shift`` at the fast corner the reset pin misses its removal
check into both stages of the reset synchronizer. The next classes in
``func`` at the slow corner are the lanes into the tree (+0.108 ns), the
minimum tree (+0.227 ns), the macro reads (+0.325 ns) and the retry decision
(+0.346 ns, from ``u_unwrap.residual_thresh_q[3]`` to window macro 2's
``B_MEN``). Below 0.05 ns of setup slack lie 20 endpoints, all
sum and bank registers of seven lanes behind ``u_match.lane_run[3]`` and
``lane_run[0]``. Below 0.03 ns of hold slack at the fast corner lie 6: the
two synchronizer stages behind ``rst_n`` and the three event
synchronizers' first stages in ``shift``, and ``scan_in[5]`` into a macro
pin register in both modes.

Slew, capacitance and fanout pass at every corner: the worst slew is
0.339 ns at window macro 0's ``A_DIN[29]`` (limit 0.595 ns), the worst load
37.2 fF at macro 1's ``B_DOUT[10]`` (limit 64 fF), and the largest fanout 8.
Power on the workload is 66.93 mW against 66.47 mW in SO11 (macros 34.73,
clock 9.09, registers 16.37, logic 6.74).

The 120 MHz grade on the same library and parasitics
(``make path-classes-120 CLASS_LIBRARY=kit CLASS_RUN=build/signoff/g6``,
3.0's constraints) has setup +1.271 ns at the slow corner and +2.972 ns at
the fast corner, hold +0.236 ns and +0.023 ns in ``func``, and in ``shift``
the same -0.007 ns removal miss at the fast corner, since the shift
constraints did not change between 3.0 and 4.0.

What moved
----------

The delay tables of the cells on these paths are the same in both
revisions. Where they differ at all, it is by less than 10 ps anywhere in a
table. What changed is the input capacitance. Revision 0.1.3 gives each pin
one value, and 0.1.4 gives a range around the same nominal value, about 12%
below and 6 to 20% above it. The timer takes the top of the range for late
paths and the bottom for early ones. So each stage of a setup path drives
about 10% more pin load and each stage of a hold path about 12% less.
``scripts/liberty_arcs.py`` prints both for chosen cells. At the slow
corner, with 0.1 ns of input slew and 10 fF of load:

.. list-table::
   :header-rows: 1

   * - Cell (pin)
     - Input capacitance, 0.1.3 (fF)
     - Input capacitance, 0.1.4 (fF)
     - Delay change (ps)
   * - ``sg13g2_a21oi_1`` (A1)
     - 2.81 to 2.83
     - 2.47 to 3.19
     - 0.0 (largest in the table -3.1)
   * - ``sg13g2_nor2_1`` (A)
     - 2.83 to 2.85
     - 2.48 to 3.21
     - 0.0
   * - ``sg13g2_nand2_2`` (B)
     - 5.14 to 5.53
     - 4.72 to 6.22
     - 0.0
   * - ``sg13g2_inv_2`` (A)
     - 5.23 to 5.45
     - 4.60 to 6.08
     - 0.0
   * - ``sg13g2_xnor2_1`` (A)
     - 5.15 to 5.25
     - 4.55 to 6.33
     - 0.0
   * - ``sg13g2_buf_1`` (A)
     - 2.08 to 2.15
     - 1.92 to 2.29
     - 0.0
   * - ``sg13g2_sdfrbpq_1`` (D)
     - 2.56 to 2.63
     - 2.27 to 2.85
     - 0.0 (clock to Q)

On the worst path the arrival at ``sum[11]`` grows from 8.597 ns to
8.912 ns over 37 stages, about 8.5 ps a stage, while the required time
moves by 3 ps. The clock trees see the same loads, so the launch edge comes
0.03 ns later and the capture edge 0.03 ns earlier, and clock
reconvergence pessimism takes back most of that. Run G0 called the later
revision's arcs slower; the arcs are unchanged, and it is the larger pin
loads that make the paths slower.

What follows
------------

Both misses are small and lie on paths that sizing and hold buffers in place
can reach, so release 4.1 is an ECO on 4.0's routed database (plan:
``doc/spec.rst``, Release 4.1).
