exceptions: what the top's timing exceptions cover (top-r6, chan-r3)
====================================================================

The top is timed in two modes, ``func`` and ``shift``. Its constraints hold eight path
exceptions and four case settings. The four exceptions of the port constraints (the
register-port crossings) are read in both modes, and each mode adds a bound and a hold
false path from the two reset pins. Sign-off's exceptions check on top-r6 counts them
as 12 exceptions over 13,028 excepted endpoints:

::

   exceptions  pass   0 of 12 exceptions have no reason (a comment of three words or more
                      right above or after it, or -comment)
                      0 of 12 exceptions match no path in any mode
                      blanket: none
   figures            exceptions 12, excepted_endpoints 13028, max_delays_ns 22.3

The count is taken per mode, so an endpoint is counted once for every exception and
mode that covers it. The case settings cover no endpoint, as at the partition, where
chan-r3's sign-off gives 4 exceptions (its case settings) and 0 excepted endpoints.
Sign-off's audit of top-r6 at the slow corner gives the figure per exception (line
numbers as they stood before the comments below were added):

::

   covers  set_max_delay   constraints/ofdr_top_ports.sdc:47  42    (func and shift alike)
   covers  set_max_delay   constraints/ofdr_top_ports.sdc:48  33
   covers  set_false_path  constraints/ofdr_top_ports.sdc:49  42
   covers  set_false_path  constraints/ofdr_top_ports.sdc:50  33
   covers  set_max_delay   constraints/ofdr_top_func.sdc:16   10
   covers  set_false_path  constraints/ofdr_top_func.sdc:17   10
   covers  set_max_delay   constraints/ofdr_top_shift.sdc:17  6354
   covers  set_false_path  constraints/ofdr_top_shift.sdc:18  6354

That is 170 in ``func`` and 12,858 in ``shift``, 13,028 in all.

How we grouped the endpoints
----------------------------

We read the top-r6 database (the one sign-off exported) in OpenROAD's timer, one thread
and one session per mode, with sign-off's slow extraction of top-r6, the slow views of
the kit's cells and SRAMs as the flow loads them and chan-r3's slow partition Liberty.
Each mode's constraints were sourced as sign-off sources them, with propagated clocks
and recovery checks. For every exception we listed one path per endpoint from its own
``-from`` and ``-to`` objects:

::

   find_timing_paths -path_delay max -from [get_ports {rst_n reg_rst_n}] \
       -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint
   find_timing_paths -path_delay max -from [get_clocks reg_clk] -to [get_clocks clk] ...

Each hold false path was then lifted with ``unset_path_exceptions -hold`` and the same
search was made with ``-path_delay min``, to see what it hides. Our counts equal
sign-off's for every path exception, in both modes. The session was repeated after the
comment edit and gave the same endpoint lists.

The edit adds a comment above each path exception, naming its endpoint group, and
changes no command. ``signoff run signoff/ofdr_top.toml --only exceptions`` on the
edited constraints (same top-r6 and chan-r3 views) gave:

::

   PASS  exceptions   3 of 3 items passed, 378 s
   figures: exceptions=12 excepted_endpoints=13028 max_delays_ns=22.3

Exceptions and endpoint groups
------------------------------

Line numbers are those after the comment edit. Counts are per mode, from top-r6's
sign-off audit and our own session alike. Slack is our session's, slow corner.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - endpoint group
     - endpoints
     - reason and proof
   * - ``set_max_delay 7.3`` reg_clk to clk (ports, line 48)
     - func, shift
     - D of ``u_req_sync`` first stage (1), ``core_wdata`` (32), ``core_addr`` (8),
       ``core_write`` (1). Worst slack +4.656 ns.
     - 42
     - Crossing. The request fields are held while the flag is in flight, and the core
       takes them only after the flag has passed both synchronizer stages.
   * - ``set_max_delay 7.3`` clk to reg_clk (ports, line 50)
     - func, shift
     - D of ``u_ack_sync`` first stage (1), ``reg_rdata`` (32). Worst slack +6.038 ns.
     - 33
     - Crossing. ``core_rdata_hold`` is held while the acknowledge is in flight.
   * - ``set_false_path -hold`` reg_clk to clk (ports, line 52)
     - func, shift
     - Same 42. Hold slack with it lifted: -4.108 ns.
     - 42
     - Crossing. No phase relation between the clocks, so the handshake stands in.
   * - ``set_false_path -hold`` clk to reg_clk (ports, line 54)
     - func, shift
     - Same 33. Hold slack with it lifted: +4.610 ns.
     - 33
     - Crossing, as above.
   * - ``set_max_delay 5.0`` from ``rst_n``, ``reg_rst_n`` (func, line 17)
     - func
     - Clear pins of ``u_core_reset``, ``u_reg_port.u_ack_reset`` and
       ``u_reg_port.u_request_reset`` (6), the two bypass gate inputs that
       ``test_mode`` holds off (2), two antenna diodes on ``rst_n`` (2). Worst slack
       +3.707 ns.
     - 10
     - Asynchronous assertion. The second synchronizer stage takes the release.
   * - ``set_false_path -hold`` from the reset pins (func, line 19)
     - func
     - Same 10. No hold or removal path is timed with it lifted.
     - 10
     - As above.
   * - ``set_max_delay 10.0`` from ``rst_n``, ``reg_rst_n`` (shift, line 18)
     - shift
     - Clear pins of 6,303 flops on ``clk``, 37 on ``reg_clk`` from ``rst_n`` (the
       acknowledge side), 4 on ``reg_clk`` from ``reg_rst_n`` (the request side), the
       reset inputs of ``u_chan0`` to ``u_chan3`` (4), six antenna diodes (6). Worst
       slack +2.920 ns.
     - 6,354
     - Synchronizers bypassed in ``test_mode``. The spread is bounded to a quarter of
       the shift period.
   * - ``set_false_path -hold`` from the reset pins (shift, line 20)
     - shift
     - Same 6,354. No hold or removal path is timed with it lifted.
     - 6,354
     - Left to the tester.
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en`` (func lines 8 and 9,
       shift lines 9 and 10)
     - one each
     - None. They set the mode.
     - 0
     - Mode settings.

The reset pins carry no input delay, so once a hold false path from them is lifted
nothing starts a timed hold or removal path there. In top-r6 those two exceptions
remove no check, and they stand because sign-off asks for the pair on every
asynchronous input.

Paths inside one clock
----------------------

No exception covers a functional path inside one clock, and the constraints hold no
multicycle path. Every endpoint above is either launched on the other clock of the
register port or reached from a reset pin, which has no clock. The reset bound in
``shift`` is the largest group, and it reaches only clear pins, the partitions' reset
inputs and diodes, never a D or scan input. The two crossings reach only the 75 D pins
of the handshake registers and their first synchronizer stages, and no scan path
crosses them. A false or multicycle path inside one clock would need a proof or a
testbench assertion, so none is needed here. The repository holds no formal scripts.

The crossings rest on the four-phase handshake (*Ardmore-OFDR interface*, Register
port). Sign-off's crossings check passed on top-r6. In the top-level testbench the
register-port monitor flags ``reg_rdata`` changing while ``reg_ack`` is high, and the
register tests compare every read with its expected value. This covers the protocol in
RTL simulation, not the timing of the crossing.

Not checked
-----------

- Only the slow corner was run in our own session. The fast and typical corners were
  not recounted.
- The hold false path from the reset pins in ``shift`` leaves removal to the tester.
  Nothing in the repository checks that the resets stay steady through shift and
  capture, and the scan testbench ties both resets high, so these paths are never
  exercised in simulation.
- Sign-off's slow audit of ``shift`` lists ``u_chan0/rst_n`` to ``u_chan3/rst_n`` as
  unconstrained endpoints, while our session times them under the 10 ns bound (setup
  only). We did not resolve the difference.
- chan-r3's four case settings were not recounted. Its own sign-off gives them no
  excepted endpoint.
- The endpoint counts above are those of top-r6 and chan-r3. A later database will
  give other figures.
