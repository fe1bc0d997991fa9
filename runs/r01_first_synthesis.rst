=====================================
First synthesis and the subtractors
=====================================

The partition was synthesized at full size with the flow's settings (SS libraries, LVT first
with RVT and SLVT allowed, no adder map, DFFHQx4 barred) for each legal number of subtractors
between 2 and 4. The plan asks for the value that comes nearest the 25,000-cell estimate.

============  =======  ===========================  ===================================
SUBTRACTORS   Cells    Coarse / fine cycles         Locked goal (coarse 12, fine 16)
============  =======  ===========================  ===================================
2             26,036   16 / 32                      missed
3             29,787   16 / 24                      missed
4             33,175   12 / 16                      met
============  =======  ===========================  ===================================

Two subtractors come nearest the estimate, but they miss the specification's rate goals, which
are locked. We keep 4 and correct the estimate to about 33,000 cells a partition. Nothing was
padded or cut. The cells ceiling of the limits (50,000) is not at risk.

The top's own logic came to 24,105 cells in the flow's synthesis (partitions and SRAMs as
black boxes), against the 15,000 estimate and the 30,000 ceiling. Most of it is flops: two
register stages on each of the four 322-bit links (about 2,600), the 1,123-bit port output
register, and the header FIFOs.

Synthesis report, partition with 4 subtractors::

   Chip area for module '\qdp_part': 5451.613540
     of which used for sequential elements: 1618.671600 (29.69%)
       33213 5.45E+03 cells

The later timing work (run 3) moved the count to 32,926.
