chan-p4: partition without overflow, within the placed budget
=============================================================

Release: none; a development run before release 1.0.

chan-p3 overflowed by 1,216 over bank 0 and read -1.80 ns. The diagnosis of its
congestion map:

- 1,008 of the 1,216 overflow units lay on gcells of capacity 0. About 45 nets ran
  straight over bank 0: the capture buffer's read data (its read register had been
  pulled into the FFT band), FFT nets that had spilled into the band under the capture
  buffer, and a few nets on Metal5 across the macros.
- The scan chains were ordered on unlegalized positions with a row pitch in the wrong
  unit, so nearly every flop was a row of its own and the chains crossed the block at
  every flop, about half of the 2.58 m of wire.
- Padding of one site each side raised the placer's utilization to 78.6%, so every
  band filled to the same density and the FFT spilled over.

Experiments on the chan-p3 netlist, each through global route:

::

   run   change                                              overflow  WNS
   base  as chan-p3                                             1216   -1.80
   e1    read register fixed under DOUT, its loads beside bank 0 3146  -1.62
   e3    e1, band under capture 45 um, SRAM control drivers
         beside bank 0, scan bands of 8 rows                    1140   -0.75
   e6    e3, band 22.7 um, write register under DIN/BM            342   -0.53
   e8    band 3 rows, no padding, density 0.70                     19   -0.59
   e9    band 4 rows, Metal3 adjustment 0.3                         0   -0.41

Fixing cells without removing the space above bank 0 made it worse (e1), because the
placer pulled more FFT logic towards them. The band height under the capture buffer was
the lever. The last overflow sat at the band's east mouth, where a Metal3 adjustment of
0.3 instead of 0.5 cleared it.

chan-p4 is the e9 settings on the netlist with the pipelined butterfly and window
multiply:

::

   [INFO GPL-0019] Utilization:                    59.467 %
   Metal2           60943         38701           63.50%             0 /  0 /  0
   Metal3          158882         72722           45.77%             0 /  0 /  0
   Metal4          149782         40751           27.21%             0 /  0 /  0
   Metal5          197280         12729            6.45%             0 /  0 /  0
   Total           566887        164903           29.09%             0 /  0 /  0
   wns_ns -0.046  tns_ns -0.047

.. list-table::
   :header-rows: 1

   * - figure
     - chan-p3
     - chan-p4
   * - overflow
     - 1,216
     - 0
   * - wire length
     - 2.58 m
     - 1.68 m
   * - placed WNS / TNS (ns)
     - -1.80 / -149
     - -0.046 / -0.047
   * - start utilization
     - 54.2%
     - 54.0%

The worst path is now inside the interpolator (``coef_1`` to ``lower_2``), within the
placed budget of -0.37 ns. The floorplan check passes on chan-p4 (54.0%, macros,
keep-outs, pins, 4 chains of 639 flops). Not checked: detailed routing, and pin access
of the capture buffer's Metal2 pins, of which only 11 of 344 lie on the track grid
(MPL-0002).
