chan-p1: first placement of the partition
=========================================

Release: none; a development run before release 1.0.

The first scan-inserted netlist (25,808 cells after synthesis) was placed at 54% of the
core less macros and halos, on a 1,056 x 911 um die. Placed timing read:

::

   cells 28463
   wns_ns -5.846
   tns_ns -1687.190

The worst endpoints were recovery checks from ``rst_n`` and data paths behind
unbuffered nets: the scan enable (held at 0 in ``func``) reached every scan flop through
one net, and ``repair_design`` leaves a net under case analysis alone.

::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_interp.g_multiply[1].sample_lower[3]$_DFFE_PN0P_
             (recovery check against rising-edge clock clk)

Fix: the placement stage releases ``scan_en`` from case analysis around
``repair_design`` so its fanout is buffered, and runs a bounded ``repair_timing`` after
it, because synthesis maps to the smallest drives. chan-p2 read -1.09 ns with the same
RTL paths left.
