chan-r2: port buffers and setup margin
======================================

Release: none; a development run before release 1.0.

chan-r1's three failures were fixed in the flow: ``buffer_ports`` after global
placement, setup repair with a margin of 0.15 ns after the clock tree and at global
route, hold repair without ``-allow_setup_violations``, and an ``[[allow]]`` entry for
the unread ``test_mode``.

The full ``signoff run`` then passed 27 checks, among them electrical, structure,
routing, antenna, DRC, LVS, equivalence, gate simulation, crossings, power and ir. Two
failed:

::

   fail setup/func/slow_1p08V_125C: -0.14074 ns, abort_q$_DFF_PN0_/Q to capture_mask[0]$_DFFE_PN0P_/D;
        1 of 5354 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.044383 ns, bank1_wr_data[7]$_DFFE_PN0N_/Q to u_bank1.u_macro/B_DIN[7];
        5 of 5354 endpoints miss

and ``record``, which needs a run with ``--record``. Both misses are within what the
flow's parasitic estimates can resolve, so they go to an ECO stage on the routed
database (chan-r3). The ECO's own extraction, the kit's nominal rules with capacitance
scaled by 1.12 for slow and 0.88 for fast as sign-off does, read WNS -0.141 ns on this
database, which matches sign-off's -0.1407 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - chan-r1
     - chan-r2
   * - setup WNS, slow (ns)
     - -0.520
     - -0.141
   * - hold WNS, fast (ns)
     - 0.006
     - -0.044
   * - electrical
     - 41 ports unbuffered
     - pass
   * - clock latency / skew (ns)
     - 1.444 / 0.381
     - 1.446 / 0.420
   * - power (mW)
     - 25.32
     - 25.34
   * - DRC, router violations
     - 0, 0
     - 0, 0
