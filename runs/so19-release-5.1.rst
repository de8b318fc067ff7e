SO18 and SO19: the event repair and release build of 5.1
==========================================================

Release 5.1 repairs the register file's event handshake and runs the
four-state reset check on each level's final routed netlist again, in one
new layout of each level. SO18 was the first whole sign-off of the repair,
in the working tree. It found an antenna fault at ``puw_vga`` that led to
the move of the input port buffers, and SO19 is the release build from a
fresh clone.

The event repair
----------------

The bench's new ``events`` run (``tb/README.rst``) steps a W1C of F2_FRAMING
or F1_FRAMING, with no read before it, across the arrival of a first framing
event and takes a second framing event just after each clear, in 96 cases.
The bench was built with Verilator from the project's ``tb/puw_tb.f``, once
with the RTL of 9d69731 and once with the repair (aaddfd2):

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 9d69731
     - Repair
   * - ``puw``, ``+test=events +period_ns=6.944``
     - BENCH FAIL with 6 errors (6 events lost)
     - BENCH PASS
   * - ``puw``, ``+test=events +period_ns=8.333``
     - BENCH FAIL with 8 errors (8 events lost)
     - BENCH PASS
   * - ``puw_vga`` (``+define+PUW_VGA``), ``+test=events +period_ns=8.333``
     - BENCH FAIL with 8 errors (8 events lost)
     - BENCH PASS

A failing case at 6.944 ns on 9d69731::

   BENCH FAIL cycle 1075: F2_FRAMING: pixel taken 14.6 ns after a W1C of the bit (data phase ended 68.7 ns after the first pixel), bit still 0 after 200 ns

With the repair, 72 of the 96 cases at 6.944 ns (84 at 8.333 ns) took the
second pixel after the clear, at the first to fourth clk edge after it 30,
23, 18 and 1 times (36, 12, 36 and 0 at 8.333 ns), and the bit read 1
again in every one, at most 102.4 ns after the pixel's transfer. In both
sign-off runs the bench runs ``events`` at both levels.

The RTL with the repair is not equal to release 4.1's netlist: the
equivalence run of ``make equiv-release`` ended NOT-EQUIVALENT (exit 1),
with the difference at ``irq`` through the next state of
``u_regs.event_req_q`` and the three ``event_more_q`` registers without a
partner. ``make equiv-release`` now takes 9d69731's register file into its
reference and stops unless every other RTL file equals that commit's; that
reference is EQUIVALENT to 4.1's netlist (exit 0).

SO18: trial in the working tree
-------------------------------

``make signoff`` at 33fa8df in the working tree, 05:49 UTC on:

.. code-block:: text

   SIGNOFF PASS puw: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: f1_valid on Metal5 at input3246/A (ratio 685.13, at most 200.00)
   OPEN  mutants      1 of 2 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The second and third lines are ``puw_vga``'s, whose run was stopped after
its LVS check, since its layout had to change; its DRC and our own checks
did not run. All of ``puw``'s own checks passed, the four-state run on
its routed netlist among them. ``puw_vga``'s mutant draw and its seven
survivors are those of 5.0.

The router had reported at ``puw_vga``: "Unable to repair antennas on 1
net(s), f1_valid among them", because the flow holds each port's net with
its buffer, and a held net takes no diode. Global placement had pulled the
buffer ``input3246`` 1,335 um from the pin at (802.08, 2124.00) um to
(1562.88, 1549.80) um, toward its loads, and the pin net ran that far on
Metal5. Other input buffers at ``puw_vga`` were as far from their pins
(``scan_in[7]``'s 1,380 um). ``flow/place_finish.tcl`` now moves each input
port's held cell to the row site nearest its pin before detailed placement
(99a7222), so the long wire is the buffer's output net. After that change,
at both levels 97 input buffers moved, the router reported 0 antenna
violations after its repair, the ECO stage changed no cell, and sign-off's
antenna, electrical and slack checks passed (``--only`` runs in their own
folders).

SO19: release build
-------------------

SO19 built e2a9cfb from a fresh clone with an empty build folder, beside a
copy of the lock, in the order of finding R41-2:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--record        # 06:33 to 07:17 UTC
   # runs/signoff.csv committed as 30db95c, the clone fast-forwarded to it
   make handoff HANDOFF_RUN=SO19              # both levels
   make handoff-readback handoff-readback-bad                 # both levels
   signoff run signoff/puw.toml -D variant=eco --release --out build/signoff/puw.release
   signoff run signoff/puw_vga.toml -D variant=eco --release --out build/signoff/puw_vga.release
   make extra-drc EXTRA_DRC_THREADS=4         # both levels, side by side

Commit 30db95c adds only the recorded figures, which no stage reads, and in
the clone at 30db95c the hand-off rebuilt no stage.

.. code-block:: text

   SIGNOFF PASS puw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN puw_vga (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   N/A   record       18 figures were written to runs/signoff.csv, not compared

The only open item at ``puw_vga`` is the mutant bar, the listed miss:

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The release runs at 30db95c apply sign-off's release bars:

.. code-block:: text

   SIGNOFF PASS puw: 30 passed; not applicable: frozen, rebuilt, levels, faults     (07:20 to 07:37 UTC)
   SIGNOFF FAIL puw_vga (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults     (07:37 to 07:58 UTC)

``puw`` passes every check of its release run, the record check included,
which compares the figures with those just committed. ``puw_vga`` is not
signed off, and release 5.1 hands off its views from the ECO stage's routed
database of this build, the best that we have.

.. list-table:: Timing by mode and corner, setup / hold (ns), TNS 0 everywhere
   :header-rows: 1

   * - Level, mode
     - Slow
     - Typical
     - Fast
   * - ``puw``, ``func`` (6.944 ns)
     - +0.306 / +0.291
     - +1.114 / +0.156
     - +1.579 / +0.057
   * - ``puw``, ``shift`` (40 ns)
     - +17.097 / +0.291
     - +19.265 / +0.141
     - +20.521 / +0.053
   * - ``puw_vga``, ``func`` (8.333 ns)
     - +0.628 / +0.287
     - +2.155 / +0.122
     - +2.719 / +0.039
   * - ``puw_vga``, ``shift`` (40 ns)
     - +16.499 / +0.287
     - +18.883 / +0.122
     - +20.277 / +0.039

The worst setup path at both levels starts at the core's reset synchronizer
(the reset is bounded to one clk period), into ``u_min_tree.runner_store``
at ``puw`` and ``u_unwrap.sample_pixel_q`` at ``puw_vga``. The worst hold
path is ``rst_n`` into the reset synchronizer at ``puw`` (shift) and
``hresetn`` into ``u_regs.frame_count_q`` at ``puw_vga``.

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - ``puw``
     - ``puw_vga``
   * - synthesized cells, registers
     - 29,155, 5,448
     - 30,945, 5,981
   * - placed cell area (sign-off)
     - 650,916 um2
     - 707,357 um2
   * - power on the workload (typical corner): total, SRAMs, clock,
       registers, logic
     - 65.6, 34.7, 8.1, 16.0, 6.8 mW
     - 65.9, 38.1, 8.5, 13.6, 5.7 mW
   * - static IR drop
     - 0.099%
     - 0.079%
   * - coverage, lines and branches
     - 99.8%, 99.1%
     - 99.8%, 99.1%
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 23 of 30 (bar 26), 17 of 20
   * - bench runs together (``rtl_simulation_s``)
     - 51.0 s
     - 51.6 s
   * - wire length
     - 2,433,523 um
     - 2,685,138 um
   * - mean register arrival, slow and fast (flow report): ``clk``,
       ``hclk``
     - 2.320, 1.012 ns; 2.509, 1.066 ns
     - 2.209, 0.975 ns; 2.444, 1.042 ns
   * - macro clock lead, slow and fast (window 0.90 to 1.50 ns slow)
     - 1.175 to 1.213 ns, 0.476 to 0.492 ns
     - 1.149 to 1.185 ns, 0.473 to 0.491 ns
   * - clock gates, register bits gated (``make gating``)
     - 150, 4,041
     - 150, 4,544

The bench runs exceed sign-off's advice of 40 s at both levels. The ten runs
of ``puw``, run one after the other from sign-off's bench build on this
machine with nothing beside them, took 35.9 s; inside sign-off they run
beside its other checks. Later, with the extra DRC of ``puw_vga`` running
beside them, the ten runs of ``puw`` took 45.1 s and the eight of
``puw_vga`` 45.5 s. SO17 measured 33.2 s and 25.8 s on an earlier machine.
The ``events`` run takes 0.5 s.

Our own checks
--------------

``make signoff`` wrote each level's own checks with what they ran on
(``build/signoff/LEVEL.own-checks.txt``), here ``puw_vga``'s:

.. code-block:: text

   check                  result input
   cell-list              PASS build/puw_vga/flow/results/ihp-sg13g2/puw_vga/eco/6_final.v
   floorplan              PASS build/puw_vga/flow/results/ihp-sg13g2/puw_vga/eco/5_route.def
   clock-lead-bad         PASS bad case on build/puw_vga/flow/results/ihp-sg13g2/puw_vga/base/6_final.odb
   xprop                  PASS RTL rtl/*.sv
   xprop-netlist          PASS build/puw_vga/flow/results/ihp-sg13g2/puw_vga/eco/6_final.v
   scan-shift             PASS build/puw_vga/flow/results/ihp-sg13g2/puw_vga/eco/6_final.v
   hold-buffers           PASS build/puw_vga/flow/results/ihp-sg13g2/puw_vga/eco/6_final.def
   retry-path             PASS build/puw_vga/flow/results/ihp-sg13g2/puw_vga/eco/6_final.def build/puw_vga/flow/results/ihp-sg13g2/puw_vga/eco/6_final.spef

``puw``'s has the same rows, on ``build/flow/results/ihp-sg13g2/puw/eco``,
all PASS. The four-state runs on the two final routed netlists, the ECO
stage's ``6_final.v``, with the kit's cell models:

.. code-block:: text

   puw:      6000 clk cycles of traffic: 3001 second-frequency and 2683 first-frequency pixels taken, 1045 depth words
             XPROP PASS
   puw_vga:  12000 clk cycles of traffic: 6001 second-frequency and 5363 first-frequency pixels taken, 2125 depth words
             XPROP PASS

The same run on ``puw``'s routed netlist of SO18 with every ``RESET_B`` tied
off ended ``XPROP FAIL: 9067 faults``, as it must.

The shift run passes through all eight chains (764 or 765 flops at ``puw``
and 840 or 841 at ``puw_vga``, 99 in the last chain). Hold buffers are 356
(2,642 um2, 0.41% of the cell area) at ``puw`` and 404 (2,974 um2, 0.42%) at
``puw_vga``. The retry decision closes in one cycle with +1.182 ns of
6.944 ns and +1.910 ns of 8.333 ns at the slow corner.

``make path-classes-120`` on ``puw``'s layout with SO19's parasitics, against
release 3.0's 120 MHz constraints: ``func`` setup +1.654 ns at the slow
corner and hold +0.057 ns at the fast corner, ``shift`` setup +17.097 ns
and hold +0.053 ns. ``make equiv-release`` in the working tree at a203c40
ended EQUIVALENT (exit 0).

Hand-off views
--------------

Both manifests name commit ``30db95c`` (``git describe --dirty`` shows no
local changes). The hand-off GDS of each level has the checksum that
sign-off read (``puw`` ed02ed87..., ``puw_vga`` 008efb9f...). ``make
handoff-readback`` passes at both levels:

.. code-block:: text

   LEF read-back passed
   Liberty read-back (slow) passed
   Liberty read-back (fast) passed
   GDS read-back passed
   Netlist read-back passed
   PASS sdc_func: the hand-off constraints read as ours do with ideal clocks
   PASS sdc_shift: the hand-off constraints read as ours do with ideal clocks

``make handoff-readback-bad`` sees the broken abstract fail at both levels
(``FAIL pin_clk`` and ``FAIL keepout``).

The kit's extra DRC rules
-------------------------

``make extra-drc EXTRA_DRC_THREADS=4`` (``scripts/extra_drc.sh``, the kit's
maximal deck, deep mode) started on both hand-off GDS files side by side at
07:19 UTC, while the release runs and CI ran beside it.

.. list-table::
   :header-rows: 1

   * - Run
     - Exit
     - Found
   * - ``puw``, 07:19 to 09:06 UTC (GDS ed02ed87...)
     - 0
     - M2.c1: 4
   * - ``puw_vga``, 07:19 to 10:08 UTC (GDS 008efb9f...)
     - 0
     - M2.c1: 6

``scripts/drc_markers.py`` places every marker of ``puw`` in the kit's SRAM
layout, as in SO17: in the row-decoder cell ``RM_IHPSG13_2P_ROWDEC7`` at
(9.51, 5.14) and (9.99, 5.14) um in that cell, 40 places over the ten
macros. Nothing is found in our own logic or wiring. No waiver is written,
and the markers stay open.
At ``puw_vga`` the six markers lie in the 1024x32 macro's
``RM_IHPSG13_2P_ROWDEC8`` at the same two places in the cell, also 40
places over the ten macros.

CI
--

``.ci/run`` in a fresh clone at 30db95c, with an empty ``HOME`` and an empty
build folder, while the release runs and the extra DRC ran beside it: 19
passed, 0 failed, in 25 min 55 s. Its own checks now include the four-state
run on the placed netlist of ``puw``.

Not run or not checked
----------------------

- Sign-off's extra DRC rules are off at both levels, as before, and the kit's
  density deck was not run.
- SO18's ``puw_vga`` run was stopped before its DRC and our own checks.
- The release runs repeat sign-off's checks on the same build. They were not
  run from a second clone.
