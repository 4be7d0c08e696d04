top-p1: first placement of the top
==================================

Release: none; a development run before release 1.0.

The top was placed with the four partition abstracts from chan-p3 (R0, MY, MX, R180
around the centre), 39.84 um channels and an arm sized from the top's synthesized cell
area at 60%. The top's own logic is 44,782 cells after synthesis, about three times the
plan's 16,000, mostly in the eigen unit and the Jones stage, so the arm came out 658 um
high instead of 320 um, and the die 2,148 x 2,480 um.

Global routing failed by a wide margin:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          110260        113746          103.16%             1 /  8 / 23922
   Metal3          209154        328560          157.09%            10 /  1 / 139877
   Metal4          267886        167069           62.37%             2 /  8 / 11109
   Metal5          360469        342496           95.01%            14 /  2 / 46837
   TopMetal1        49853         10509           21.08%             1 /  4 / 3254
   Total           997622        962380           96.47%            28 / 23 / 224999

Only Metal3 and Metal5 run horizontally along the 2.1 mm arm, and the data flows west to
east along it, so horizontal demand, not cell area, sizes the arm. A trial at 45%
(top-p2, arm 851 um) still overflowed by 77,619 and lost 0.4 ns of WNS to longer wires.

Placed WNS was -3.12 ns. The worst groups are the Jones multipliers, which an area
change had just made single-cycle (``trace_im_product``, ``rotate_product``), the
k-clock tracker's fraction divider and grid compare, and the CORDIC iterations.

Next: restore two-stage multipliers in the Jones stage and pipeline the tracker and
CORDIC paths in the RTL; size the arm from horizontal net demand.
