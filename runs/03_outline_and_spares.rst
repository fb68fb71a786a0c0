Core outline and spare pitch at 9 knots
=======================================

The floorplan stage derives the core from the synthesized standard-cell area
with growth factors for scan, repair and spares, adds the macros and divides
by the 56% target. With the plan's factors (12% scan, 15% repair, 3.2%
spares) the 9-knot synthesis gave a core of 2115.36 x 1323.00 um, and the
placed design then missed the utilization target::

    FAIL utilization 52.6% within 56 +- 3%
    spare share          3.73%

The placed database showed the real growth. Scan replacement adds 15 um2 to
each of the 3,595 flops (10%), and placement repair added 3,748 buffers (about
3.5%). The spare grid of 95 x 82 um, chosen at 17 knots, took 3.73% of the
smaller logic area, above the 3.5% bound.

We changed the factors to 10% for scan, 7% for repair and the clock tree
(3.5% measured at placement plus 3.5% allowed for the tree and hold repair)
and 3.3% for spares, and moved the spare grid to 101 x 87 um, whose worst
distance to a group is 58.2 um against the 75 um reach (commit 83db205).

.. list-table::
   :header-rows: 1

   * - run
     - core (um)
     - placed utilization
     - spare share
     - setup WNS slow (ns)
     - hold WNS fast / slow (ns)
     - overflow
   * - plan factors
     - 2115.36 x 1323.00
     - 52.6%
     - 3.73%
     - +0.015 (banks)
     - -0.290 / -0.698
     - 0
   * - measured factors
     - 2078.40 x 1300.32
     - 56.4%
     - 3.27%
     - +0.023 (banks)
     - -0.292 / -0.703
     - 0

Hold is repaired after the clock tree. The placed misses are the node banks
A_DIN pins, whose hold requirement is about 1.0 ns at the slow corner. The
floorplan check (``make check-floorplan``) passes on the second run, with
every bank's pin edge facing at least 310 um of open band and a 499.4 um
east region free of macros.
