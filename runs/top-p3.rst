top-p3: top arm sized from routing demand
=========================================

Release: none; a development run before release 1.0.

top-p1 overflowed by 224,999. Two causes were found in its congestion map:

- The scan chains were ordered on unlegalized positions with a row pitch in the wrong
  unit, so the three ``clk`` chains of 6,000 flops crossed the 2.1 mm arm at nearly
  every flop. The overflow then pushed about 480 nets over the partitions.
- The partitions' east-edge pins faced the 40 um south channel next to the top's south
  pins.

Runs on the top-p1 netlists:

::

   run   arm      change                                  overflow  wirelength  WNS
   base  657.7    as top-p1                                224999    8.68 m      -3.12
   t1    759.8    arm from route demand, Metal3 0.3,          212    3.32 m      -3.17
                  scan bands of 8 rows
   t2w   657.7    t1 without the taller arm                   209    3.21 m      -2.98

t1 and t2w differ only in the arm and overflow alike, so the arm height was not the
cause. At 657.7 um the horizontal demand is 48% of the Metal3 supply and 9% of Metal5.
The floorplan now takes the larger of the arm height by area at 60% and by horizontal
route demand (cell area times 1.7 um of route per um2, over the arm width, the tracks
per um of Metal3 and Metal5 at their adjustments, and 80% usable): 643 um by area
against 195 um by routing. All partition pins moved to the south edge of the R0 copy,
which faces the arm in every copy.

top-p3 with these changes and the two-stage Jones multipliers:

::

   Metal2          113362         70700           62.37%             1 /  1 /  6
   Metal3          297871        137402           46.13%             1 /  0 /  8
   Metal4          276897         69399           25.06%             1 /  0 /  1
   Metal5          375619         37146            9.89%             6 /  0 / 51
   TopMetal1        50917           514            1.01%             0 /  1 /  2
   Total          1114666        315161           28.27%             9 /  2 / 68
   wns_ns -1.078  tns_ns -25.656

.. list-table::
   :header-rows: 1

   * - figure
     - top-p1
     - top-p3
   * - overflow
     - 224,999
     - 68
   * - wire length
     - 8.68 m
     - not recorded by this run
   * - placed WNS / TNS (ns)
     - -3.12 / -860
     - -1.08 / -25.7
   * - die (um)
     - 2,148 x 2,480
     - 2,242 x 2,552

The die is larger than the plan's 2,100 x 2,100 um because the top's own logic is about
44,000 cells against the plan's 16,000. The next RTL round (operands registered early
in the Jones stage and eigen, selects after the adders in the CORDIC and square root)
read -0.52 ns in the trial top-t4; the remaining paths are the Jones operand select
from the phase counter, the determinant product and eigen's normalized inputs. The
remaining 68 overflow units are not yet diagnosed.

top-p4 moved each top SRAM away from the centre until it clears the pin row of the
partition above it, since u_chan1's longer pin row reached over the result buffer; the
overflow went to 0. On the same RTL as top-t4 but with the chan-p4 partition and this
floorplan, WNS read -1.132 ns (TNS -50.5 ns) with the worst path in the eigen CORDIC
(``stage[4]`` to ``stage[5].x_next[18]``), so the -0.52 ns of top-t4 did not hold; the
spread between the two placements is not yet explained.
