G4 and G5: release 3.0's pin places
===================================

``scripts/pin_places.tcl`` (``make pin-places``) reads a routed DEF and
writes each signal pin's layer and centre. We ran it on SO9's routed DEF, so
``flow/pin_places.txt`` holds 3.0's 191 pins, and ``flow/pins.tcl`` places
each pin there before the pin placer runs, which then leaves placed pins
alone (it reported 0 pins to place). Both runs were timed by sign-off's
timing groups.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, func slow (ns)
     - Hold (ns)
     - Electrical
     - Lead, slow (ns)
   * - G3 (SO10)
     - pins by the placer
     - +0.266
     - +0.032
     - pass
     - 1.200 to 1.260
   * - G4
     - pins from the table
     - +0.169
     - +0.023
     - fail: ``f1_valid`` meets logic with no buffer
     - 1.255 to 1.327
   * - G5
     - pins from the table, port buffers held
     - +0.241
     - +0.030
     - pass
     - 1.255 to 1.321

G4 kept every pin at 3.0's place, but sign-off's electrical check failed:
``port_buffers: 1 ports meet logic with no buffer or pad between:
f1_valid``. The placer's timing repair had already put an inverter in place
of ``f1_valid``'s port buffer, and repair after the tree then hung two
NAND gates and an AND gate on the port's net beside a new buffer. G3 had
come through with an inverter there by chance. ``flow/place_finish.tcl``
now marks each port net that has a single buffer or inverter, and that cell,
as not to be touched once global placement ends: 159 ports. The other 30
ports are the unread inputs and constant outputs that ``signoff/puw_block.toml``
allows, which switch nothing.

G5 meets every timing check, and its pins equal 3.0's in the table written
from its own DEF. Its worst setup paths by class at the slow corner are the
lanes (``u_match.lane_run[3]`` into ``u_match.g_row[3].g_column[0].u_lane.sum[11]``,
+0.241 ns), the reads (``u_win_store.g_ram[0].u_ram.u_macro/B_DOUT[25]``
into ``b_rdata_q[25]``, +0.371 ns), the lanes into the tree (+0.394 ns), the
tree (+0.477 ns), the ports (``f1_valid`` into ``u_f1_in.ready_q``,
+0.512 ns), the retry decision (``u_unwrap.residual_thresh_q[3]`` into
window macro 2's ``B_MEN``, +0.528 ns) and the other macro inputs
(+0.647 ns). The worst hold path is still the reset synchronizer's removal
check in ``shift`` at the fast corner (+0.030 ns). With the lead at 1.26 to
1.32 ns the window derived from G5 runs from about 0.92 to 1.8 ns, inside
which the flow's check of 0.90 to 1.50 ns stays. The release build SO11 is
G5's flow from a fresh clone.
