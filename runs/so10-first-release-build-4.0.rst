SO10: first release build of 4.0, not released
===============================================

SO10 built commit 976f96b (G3's flow, the window store's port-B assertions
and the second ``ahb`` run at 8.333 ns) from a fresh clone with an empty
build folder, beside a copy of the lock, and ran the release commands:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--record    # 23.6 minutes
   make handoff HANDOFF_RUN=SO10          # 1.1 minutes
   make handoff-readback
   make handoff-readback-bad
   signoff run signoff/puw.toml --release --out build/signoff/puw.release

Everything passed. ``make signoff`` ended ``SIGNOFF PASS puw: 29 passed;
not applicable: frozen, rebuilt, levels, faults, record``, every own check
on the routed layout passed, the hand-off views read back, and the release
run ended ``SIGNOFF PASS puw: 30 passed``. Its figures equal G3's: setup
+0.266 ns and hold +0.032 ns, 66.281 mW, 29,690 cells and 657,310 um2.
``strmcmp`` finds SO10's GDS equal to G3's.

The hand-off LEF then showed that the pin placer had moved 127 of the 191
signal pins along their edges against 3.0's LEF, by 15 um at the median and
78 um at most (``hwdata`` 24, ``hrdata`` 21, ``depth_dist`` 16, ``f2_phase``
12, ``haddr`` 12 and others). The edges, the order of the buses and the
outline were 3.0's, but the specification asks for 3.0's positions unless a
port path needs a move, and none does: the worst port path had +0.489 ns. The
placer chooses positions from the cells that it has just placed, and those
moved with the pin registers and the new netlist. SO10 was therefore not
released, and G4 and G5 (``runs/g4-g5-pins-4.0.rst``) fix the pins.

The kit's extra DRC rules had started on G3's GDS. That run was stopped when
the layout changed and started again on G5's.
