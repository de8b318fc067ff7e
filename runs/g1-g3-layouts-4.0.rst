G1 to G3: first layouts at 144 MHz
==================================

Three layouts of the same netlist decided release 4.0's flow. Each was
built to GDS with ``make final`` (about three minutes) and timed by
sign-off's timing groups (``signoff run signoff/puw.toml --only
slack,clocks,electrical``), and ``make path-classes`` sorted the endpoints
of that run's extraction by class. Synthesis of 3.0's RTL against 6.944 ns
gave 29,690 cells and 504,142 um2 (3.0: 28,888 and 497,884), with the same
159 clock gates, so the outline starts at 52.15%.

.. list-table:: Sign-off's timing
   :header-rows: 1

   * - Run
     - Flow
     - Setup, func slow (ns)
     - Hold, worst (ns)
     - Lead, slow (ns)
   * - G0
     - 3.0's layout (SO9), for comparison
     - -0.220, 84 endpoints
     - +0.075
     - 0.918 to 0.968
   * - G1
     - 3.0's flow, commit 8f9ed88
     - -0.018, 3 endpoints
     - +0.026
     - 0.884 to 0.930
   * - G2
     - pin registers at their pins, lead aimed at 0.85 ns
     - +0.080
     - +0.050
     - 0.895 to 0.952
   * - G3
     - pin registers and lead aimed at 1.15 ns, commit dfd2f22
     - +0.266
     - +0.032
     - 1.200 to 1.260

The worst hold path is the same in all three: ``rst_n`` into the reset
synchronizer's second stage in ``shift`` at the fast corner, a removal check.
Setup at the fast corner has more than 1.7 ns in every run, and setup in
``shift`` more than 16 ns.

.. list-table:: Worst setup slack by class, func, slow corner (ns)
   :header-rows: 1

   * - Class
     - G0
     - G1
     - G2
     - G3
   * - lanes into the tree
     - -0.220
     - +0.440
     - +0.751
     - +0.465
   * - matcher and lanes
     - -0.173
     - +0.103
     - +0.215
     - +0.332
   * - macro read into the pin registers
     - -0.130
     - -0.018
     - +0.080
     - +0.339
   * - minimum tree
     - -0.044
     - +0.453
     - +0.781
     - +0.811
   * - retry decision into port B
     - +0.087
     - +0.638
     - +0.750
     - +0.444
   * - other macro address, enable and data
     - +0.109
     - +0.765
     - +0.727
     - +0.266
   * - warp
     - +0.110
     - +0.656
     - +0.730
     - +0.746
   * - ports
     - +0.116
     - +0.446
     - +0.269
     - +0.489
   * - clock-gate enables
     - +0.233
     - +1.241
     - +1.748
     - +1.626
   * - residual test
     - +0.481
     - +1.078
     - +0.924
     - +0.824
   * - reset recovery
     - +1.171
     - +1.652
     - +1.223
     - +1.076

G1
--

Synthesis and repair against the new clock closed every class but the macro
reads. The fan-out of ``u_match.block_col`` and ``u_match.lane_run`` got
buffer trees, and the comparators of the retry decision were built for
speed (+0.087 to +0.638 ns). The three misses are reads of window macro 5
(``u_win_store.g_ram[5].u_ram.u_macro/B_DOUT[17]`` to ``b_rdata_q[17]``,
-0.018 ns). Of 19 pin registers that we sampled in four macros, most lay 50
to 650 um from their pins. The address side into the macros had +0.638 ns,
so at leads of about 0.9 ns the window between the two sides was about 0.92
to 1.54 ns, and the lead sat below it. The next run moves the pin registers
to their pins.

G2
--

``flow/pin_registers.tcl`` holds each of the 396 read-data registers in the
first free row in front of its macro pin (40 um out, past the macro's halo)
while global placement runs, and frees them before legalization. The worst
read rose from -0.018 to +0.080 ns, and it is now
``u_win_store.g_ram[1].u_ram.u_macro/A_DOUT[26]`` into ``a_rdata_q[26]``
(+0.080 ns). The address side still has +0.727 ns
(``u_ctrl.slot_b_q`` into window macro 0). So the lead of 0.90 to 0.95 ns
sits near the window's lower edge (0.83 ns), and the next run moves it to
the middle.

G3
--

The tree now aims at a lead of 1.15 ns before routing, which came out at
1.200 to 1.260 ns. Reads and address paths share the margin: the worst path
is ``u_ctrl.pos_q[1][14]`` into ``u_win_store.g_ram[0].u_ram.u_macro/A_MEN``
(+0.266 ns), then the lanes (``u_match.lane_run[0]`` into
``u_match.g_row[4].g_column[0].u_lane.sum[12]``, +0.332 ns) and the reads
(``u_win_store.g_ram[1].u_ram.u_macro/A_DOUT[29]`` into ``a_rdata_q[29]``,
+0.339 ns). The retry decision keeps +0.444 ns
(``u_unwrap.residual_thresh_q[1]`` into window macro 4's ``B_MEN``).

The window derived from G3 at the slow corner is 1.203 - 0.339 = 0.864 ns
(read side, macro 1) to 1.260 + 0.266 = 1.526 ns (address side, macro 0).
Hold sets a lower edge of about 0.72 ns: the macro inputs keep 0.188 ns of
hold at a fast lead of 0.47 ns, about 0.39 of the slow one. The flow's lead
check now stops outside 0.90 to 1.50 ns. The root of the ``clk`` register
trees has eight delay buffers (0.840 ns) where G1 had five, and hold repair
added 24 buffers at the floorplan, 149 after the tree and 30 after global
routing. The standard-cell area after
routing is 657,310 um2 in the flow's report.

G3's layout picture was drawn by ``scripts/layout_picture.tcl`` as
``final-4.0.png``, which now shows SO11's layout. A second build of commit dfd2f22 gave a GDS
that KLayout's ``strmcmp`` finds equal to G3's, so the flow repeats. The
kit's extra DRC rules started on that GDS, and were stopped when the pins
changed (``runs/so10-first-release-build-4.0.rst``).
G2's class tables were made before the crossing bounds had a class of their
own, which moves only paths with more than 4 ns of slack.
