Rows in the bank channels
=========================

The first layout trials ran on the top with its macros and ports and units that were still
empty, with the utilization lowered to 33% in a copy of the settings so that the banks fitted.
Each pair channel was then 16.2 um wide between the banks, which leaves 14.04 um of row once the
1.08 um row halo is taken off each side.

The picture of the placed trial showed the channels without rows, and the DEF had no row
between the banks of a pair. The macro stage asks for row pieces of at least 14 um, and with the
end caps at both ends these pieces fell short and were dropped. The channels are where each
pair's port logic and hold buffers must go, so this was not acceptable.

The channel and the clock gap were widened to 17.28 um (16 rows of row height, 320 sites). The
rerun had rows in every channel:

.. list-table::
   :header-rows: 1

   * - pair channel
     - row pieces starting in the first channel
     - end caps
     - taps
   * - 16.2 um
     - 0
     - 2,882
     - 794
   * - 17.28 um
     - 632
     - 6,790
     - 1,333

The banks now end 148.7 um from the west core edge, so the core must be at least 162.7 um wide
for a 14 um east column. The floorplan stage stops with an error when it is not.
