chan-p3: partition bands sized from flop area
=============================================

Release: none; a development run before release 1.0.

chan-p2 gave the interpolator band 0.4 of the logic area and overflowed by 2,158 at
global route. chan-p3 sized the bands from flop area instead (interpolator and packer
against FFT and bin port, about 1 to 2), which cut the overflow to 1,216:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           53673         38780           72.25%             0 /  2 / 335
   Metal3          102760         78416           76.31%             2 /  1 / 130
   Metal4          131696         58111           44.13%             1 /  2 / 491
   Metal5          175072         92493           52.83%             5 /  0 / 260
   Total           463201        267800           57.82%             8 /  5 / 1216

The remaining overflow sits over bank 0. About 45 nets, ``capture_rdata`` from the
capture buffer at the north edge to the FFT between the banks among them, cross the
macro, where Metal4 and Metal5 are the only free vertical and horizontal layers, and the
router does not detour through the east column. More router iterations made it worse.

Timing got worse (-1.09 to -1.80 ns) with the same netlist, and the spread comes from
the bounded repair, not from the floorplan. The worst path is in the RTL:

::

   Startpoint: u_fft.twiddle_sine[6]$_DFF_PN0_
   Endpoint: u_fft.u_butterfly.imag_sum_2[18]$_DFF_PN0_
      0.317 ^ u_fft.twiddle_sine[6]$_DFF_PN0_/Q (sg13g2_sdfrbp_1)
      1.632 ^ fanout1197/X (sg13g2_buf_1)
      8.357 v u_fft.u_butterfly.imag_sum_2[18]$_DFF_PN0_/D (sg13g2_sdfrbp_1)
     -1.803   slack (VIOLATED)

The twiddle register feeds the Booth partial products of four multipliers through
1.3 ns of buffers, then about 30 levels of carry-save logic. The window multiply after
the interpolator reads -1.42 ns the same way.

Next: pipeline the butterfly's first multiplier stage and the window multiply in the
RTL, and move the capture buffer's read registers to the east column so that its data
does not cross bank 0.
