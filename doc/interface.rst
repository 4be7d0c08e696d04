Ardmore-OFDR interface
======================

This document gives what is seen at the ports and registers of ``ofdr_top`` and of the
channel partition ``ofdr_chan``, fully enough to verify the design from it. The
arithmetic of the results is defined by the reference model (``model/ofdr``), and the
sweep schedule by the block plan (*Ardmore-OFDR block plan*, Normal operation).

Top ports
---------

Every input except clocks, resets, ``test_mode`` and ``scan_en`` enters a flop next to
its pin, and every output leaves a flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 7.3 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``adc_valid``
     - in
     - 1
     - ``clk``
     - a sample pair on this cycle
   * - ``adc_data0``, ``adc_data1``
     - in
     - 14
     - ``clk``
     - detector 0 and 1 samples, two's complement
   * - ``kclk_phase``
     - in
     - 16
     - ``clk``
     - k-clock phase, unsigned, wraps; sampled with ``adc_valid``
   * - ``adc_sweep``
     - in
     - 1
     - ``clk``
     - with ``adc_valid``: pair 0 of a sweep
   * - ``adc_state``
     - in
     - 1
     - ``clk``
     - with ``adc_valid``: pair 0 of state 1 (pair 1,024 of the sweep)
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result word valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - sink accepts
   * - ``res_data``
     - out
     - 32
     - ``clk``
     - [31:16] retardance, [15:0] PDL
   * - ``res_first``, ``res_last``
     - out
     - 1
     - ``clk``
     - segment 0, segment 511
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 50 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - request, write (1) or read (0)
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - ``clk``, ``reg_clk``
     - scan chains; bits 4N+3 to 4N pass to ``u_chanN``, 18 to 16 are the top's ``clk`` chains, 19 its ``reg_clk`` chain

Result format
  Retardance is unsigned with pi at code 32768, so a half-wave segment is not wrapped.
  PDL is unsigned in steps of 1/256 dB and saturates at 65535.

ADC input
---------

A pair is taken on each cycle with ``adc_valid`` high, while the engine is enabled and
``rst_n`` is released. Pairs must be at least 10 cycles apart.

- A sweep starts at a pair with ``adc_sweep`` high. It holds 2,048 pairs, numbered 0 to
  2,047; pair 1,024 carries ``adc_state``.
- A sweep is aborted, counted in ``ABORT_COUNT`` and flagged in ``ERR_FLAGS`` when
  ``adc_state`` comes on any other pair or is missing on pair 1,024, when two pairs are
  less than 10 cycles apart, on a phase jump, on a short record, on a partition overrun,
  and when ``adc_sweep`` comes before pair 2,048. In the last case the new sweep starts at
  that pair.
- A pair that comes less than 10 cycles after the previous ``adc_valid`` is discarded,
  even with ``adc_sweep``. It aborts a running sweep; outside a sweep it only sets the
  spacing flag.
- ``adc_sweep`` and ``adc_state`` on one pair set the framing flag, abort a running sweep
  and start nothing.
- Pairs taken with the engine enabled between a completed sweep's pair 2,047 and the
  next ``adc_sweep`` are ignored and set ``ERR_FLAGS``\[6]. That includes pairs after a
  re-enable and after a pair with both strobes. No other pairs set it, and the sweep is
  not aborted.
- Pairs before the first ``adc_sweep`` after reset, and pairs after an abort until the
  next ``adc_sweep``, are ignored.
- With ``CTRL.enable`` low, a sweep that is being captured goes on. An ``adc_sweep``
  during that capture aborts it with a framing error and starts nothing. With the engine
  disabled and no sweep being captured, pairs set no flag.
- A short record is found when the state's last pair (local pair 1,023) is taken. A
  framing or spacing fault on that pair is reported in its place.
- A pair that aborts a sweep by framing or spacing is not taken, so its phase is not
  checked.
- ``STEP`` is taken at pair 0 of each sweep.

Result stream
-------------

A standard valid/ready stream: a word transfers on a cycle with ``res_valid`` and
``res_ready`` both high. ``res_valid`` never falls without a transfer, except at a core
reset, and ``res_data``, ``res_first`` and ``res_last`` hold while it waits. A sweep
delivers 512 words in segment order, ``res_first`` with segment 0 and ``res_last`` with
segment 511. ``res_ready`` may be low for any time; a sweep whose Jones pass finds
results of an earlier sweep not yet transferred is dropped whole. A sweep's Jones pass,
and the decision to drop it, come only after its pair 2,047 has been taken, so no word
of an aborted sweep leaves.

Register port
-------------

A four-phase request and acknowledge on ``reg_clk``. The host raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata``, holds them until ``reg_ack`` rises, then
lowers ``reg_req``; ``reg_ack`` falls after it. ``reg_rdata`` is valid from the rise of
``reg_ack`` after a read until it falls, and is 0 after a write. The next request may
rise once ``reg_ack`` is low.

Each flag, count, ``STATUS`` bit and ``LAST_D`` follows its event within 64 ``clk``
cycles. ``SWEEP_COUNT`` counts a sweep when its Jones pass ends.

.. list-table:: Registers (word addresses, 32-bit data)
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x4F464452
     - identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [0] enable
   * - 0x02
     - ``STATUS``
     - RO
     - 0x8
     - [0] a sweep is being captured, [1] Jones pass running, [2] results in the result buffer, [3] window access allowed
   * - 0x03
     - ``STEP``
     - RW
     - 0x0040
     - [15:0] grid step in phase units; 0 acts as 1
   * - 0x04
     - ``ERR_FLAGS``
     - RW1C
     - 0
     - [0] framing (``adc_state`` misplaced or missing, or ``adc_sweep`` before pair 2,048 or with ``adc_state``), [1] short record, [2] phase jump, [3] pair spacing, [4] overrun, [5] window access refused, [6] extra pairs
   * - 0x05
     - ``SWEEP_COUNT``
     - RO
     - 0
     - [15:0] sweeps whose results were written, wraps
   * - 0x06
     - ``ABORT_COUNT``
     - RO
     - 0
     - [15:0] sweeps aborted, wraps
   * - 0x07
     - ``DROP_COUNT``
     - RO
     - 0
     - [15:0] sweeps dropped, wraps
   * - 0x08
     - ``WIN_ADDR``
     - RW
     - 0
     - [7:0] window table word address; increments after each ``WIN_DATA`` access
   * - 0x09
     - ``WIN_DATA``
     - RW
     - none
     - window word {w[2j+1], w[2j]} at ``WIN_ADDR`` = j
   * - 0x0A
     - ``LAST_D``
     - RO
     - 0
     - [9:0] grid steps between the record starts, mod 1,024, of the last sweep that completed without an abort, dropped sweeps included
   * - other
     -
     -
     -
     - reads 0, writes ignored

Unused bits read 0. ``STEP`` and the window table are read by a sweep at its start and
during capture; change them only while window access is allowed.

Shared resources
----------------

Window table
  The host may access the table only while window access is allowed (``STATUS``\[3]):
  the engine is disabled and no sweep is being captured. A sweep that is being captured
  when ``CTRL.enable`` falls finishes normally. Any ``WIN_DATA`` access at another time
  is refused: a write changes nothing, a read returns 0, ``ERR_FLAGS``\[5] is set and
  ``WIN_ADDR`` still increments. The table is therefore never written while the engine
  reads it.

Result buffer
  A result write and a stream read may meet in one cycle. The write always wins, and the
  read retries in the next cycle; the stream only slows down.

Bin reads during an FFT
  The Jones stage reads bins only while all four partitions hold their spectra. A bin
  read into a partition that holds no spectrum returns 0 and does not disturb an FFT.

Register access during a reset
  While ``rst_n`` is low, ``reg_ack`` stays low and no request completes. A request that
  is pending when ``rst_n`` rises completes afterwards. While ``reg_rst_n`` is low the
  request flag is clear and ``reg_ack`` is low; a request that reached the core's
  synchronizer before the reset completes there with its own address and data, and its
  acknowledge is discarded. The host lowers ``reg_req`` while ``reg_rst_n`` is low. A
  request still high after it is taken as a new one.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - keeps
   * - ``rst_n``
     - 100 ns
     - sweep, pipelines, partitions, stream (``res_valid`` low), core side of the register port, the register file (reset values), the ``reg_clk``-side acknowledge synchronizer, ``reg_ack`` and ``reg_rdata``
     - SRAM contents (a spectrum or window table is trusted only after it is written again), the ``reg_clk``-side request flag and payload
   * - ``reg_rst_n``
     - 100 ns
     - the ``reg_clk``-side request flag and ``reg_ack``
     - everything else, including the payload registers and ``reg_rdata``

Both resets assert at once and release through two-flop synchronizers. The partitions'
core reset passes a second two-flop stage next to the clock root, so the partitions
leave reset two ``clk`` cycles after the top's core logic, long before the first sweep
can reach them. 100 ns is two
``reg_clk`` periods and covers both synchronizers and the register-port handshake. While
either reset is low, ``reg_ack`` is low; while ``rst_n`` is low, ``res_valid`` is low and
``adc_valid`` is ignored. After ``rst_n`` a sweep is taken only from the first
``adc_sweep`` after release with the engine enabled, and the first delivered word of the
stream carries ``res_first``.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - gated partition clock, released core reset
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 4, 4
     - scan
   * - ``smp_valid``, ``smp_data``
     - in
     - 1, 14
     - a new sample of the partition's detector
   * - ``pos_valid``, ``pos_frac``, ``pos_coef``
     - in
     - 1, 6, 16
     - a resample position, its fraction and its window coefficient
   * - ``ctl_arm``
     - in
     - 1
     - start a new record at point 0
   * - ``ctl_release``
     - in
     - 1
     - release the held spectrum; ignored while no spectrum is held
   * - ``ctl_abort``
     - in
     - 1
     - cancel the latest armed record, its FFT and its spectrum; with ``ctl_arm`` in one cycle, the older record is cancelled and the new one starts
   * - ``bin_rd``, ``bin_addr``
     - in
     - 1, 9
     - read bin 0 to 511
   * - ``bin_data``
     - out
     - 32
     - [31:16] real, [15:0] imaginary
   * - ``sts_done``
     - out
     - 1
     - a complete record waits for or is being loaded by the FFT
   * - ``sts_ready``
     - out
     - 1
     - a spectrum is held
   * - ``sts_error``
     - out
     - 1
     - an arm was refused, which happens while ``sts_done`` is high (a complete record waits for or is being loaded by the FFT), also in the cycle of a ``ctl_release`` that starts the load, unless ``ctl_abort`` comes in the same cycle; cleared by ``ctl_abort``

The sample window holds the last ``TAPS`` samples. A position interpolates between
window taps ``TAPS/2-1`` and ``TAPS/2`` and uses the window as it stands after every
earlier ``smp_valid``; the top never sends both in one cycle, and sends at most two
positions per 10 cycles. A bin read whose request is taken by the pin flops at edge e
gives the bin on ``bin_data`` from edge e+3.
