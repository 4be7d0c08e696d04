chan-r3: ECO on the routed partition, sign-off passes
=====================================================

Release: none; a development run before release 1.0.

chan-r2's last misses were repaired by the ECO stage on its routed database. The stage
extracts the slow and fast corners in a session of its own (extraction drops the
router's patches, so that session writes no database), then repairs on those
parasitics with margins of 0.05 ns and routes only the nets of new or resized cells.

::

   cells 57839 wns_ns -0.141 tns_ns -0.141 hold_wns_ns -0.069    (before, own extraction)
   [INFO RSZ-0051] Resized 2 instances: 2 up
   [INFO RSZ-0032] Inserted 27 hold buffers.
   ECO: 27 cells added, 386 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The first detailed route of the ECO left 6 antenna nets; the repair loop cleared them
in one round. The full ``signoff run signoff/ofdr_chan.toml --record`` on the result:

::

   SIGNOFF PASS ofdr_chan: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - chan-r2
     - chan-r3
   * - setup WNS, slow (ns)
     - -0.141
     - 0.045
   * - hold WNS, fast (ns)
     - -0.044
     - 0.052
   * - clock latency / skew (ns)
     - 1.446 / 0.420
     - 1.452 / 0.415
   * - port skew (ns)
     - 0.275
     - 0.270
   * - cells placed / cell area (um2)
     - 28,537 / 423,976
     - 28,585 / 424,537
   * - power (mW), ir drop (%)
     - 25.34, 0.04
     - 25.34, 0.04
   * - lines / branches covered (%)
     - 98.6 / 98.4
     - 98.6 / 98.4

The ir figure feeds the partition's grid over its own TopMetal1 pins, as sign-off does
for a block; the drop through the top's grid is the top's share. The picture
``images/chan_route_r2.png`` shows the routed partition before the ECO, which added 27
cells. ``runs/signoff.csv`` holds the figures of this run; the sign-off command wrote
it.
