chan-r1: first routed partition and its first full sign-off run
================================================================

Release: none; a development run before release 1.0.

The partition went from the chan-p4 placement through the new stages: clock tree with
the SRAM clock pins on the register tree's leaves, global route with repair and
antenna diodes, detailed route, fill, and GDS by KLayout from the final DEF.

::

   stage      WNS (ns)  TNS (ns)  hold WNS (ns)  notes
   5_cts       -0.009    -0.014      0.049       540 clock buffers, 190 hold buffers
   6_grt       -0.058    -0.079      0.001       overflow 0
   7_route        -                    -         DRT violations 0, 4 antenna nets
   final      -0.121    -0.121         -         OpenRCX nominal, slow corner

The four antenna nets after detailed routing led to a repair loop after the router
(diodes, then an incremental route), with fill placed after it. The full
``signoff run`` on this database passed bench, coverage, mutants, equivalence, gate
simulation, crossings, routing (0 router violations), antennas, DRC and LVS. It
failed on three items:

- ``electrical``: 41 ports met logic with no buffer (``bin_data`` and the status
  outputs are driven straight from their flops).
- ``slack``: setup at the slow corner read -0.520 ns, 7 of 5,354 endpoints, from
  ``abort_q`` to ``capture_mask[0]``. A hold delay cell of 1.09 ns sat on that path,
  put there by hold repair with setup violations allowed, and sign-off's slow
  extraction carries 12% more capacitance than the flow's estimate.
- ``structure``: ``test_mode`` is unread in the partition, which has no clock gate or
  reset synchronizer.

Fixes for chan-r2: ``buffer_ports`` after global placement at both levels, setup
repair with a 0.15 ns margin, hold repair without ``-allow_setup_violations``, and an
``[[allow]]`` entry with its reason for ``test_mode``.

Figures of the run (``signoff run signoff/ofdr_chan.toml``):

::

   setup_slack_func_slow  -0.520 ns    hold_slack_func_fast   0.006 ns
   clock_latency_ns        1.444       clock_skew_ns          0.381
   port_skew_ns            0.243       clock_slew_ps          52.8
   power_mw               25.32        ir_drop_pct            0.04
   wire_length_um      1,272,219       drc_violations         0
   cell_area_um2         422,060       utilisation_pct       68.7 (macros included)
