==============
Top placement
==============

The top was placed with four copies of the partition's abstract (LEF and Liberty written from
the placed partition, one corner a session, from an SDC without driving cells). The die came
out at 526.2 x 172.3 um (3.05:1), larger than the plan's 478 x 159 um because the partition
grew to 103.68 x 124.20 um. The partitions stand against the north edge at x = 2.16, 116.2, 230.3
and 344.3 um with 10.37 um channels, the link strip runs below them, and the sixteen egress SRAMs
form a 4 x 4 array in the east column with 5 um channels between the rows. Every fourth M7 track
is blocked over the whole die.

After detailed placement the worst path ran from the core reset synchronizer to the 1,024-bit
port output register across the die (-27.0 ps, TNS -80 ps). The repair after detailed placement
closed it (WNS 0, TNS 0, hold clean). Of the top's own 29,606 placed cells 2% are SLVT, and the
utilization with the partitions is 67%::

   Design area 59606 um^2 67% utilization.

These figures rest on the partition's abstract and the typical-only SRAM views, so they are
estimates. The reset path to the port register is a candidate for a local reset stage once the
clock tree is built.
