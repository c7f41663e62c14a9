Top, first layout
=================

The top (487.7 x 219.8 um, 35 um west head, 12 um spine, 4.32 um channels, south row mirrored) was placed
with the partition's abstract and timing views.

A fence that held only the head's registers pushed the rest of the top's logic into the spine (WNS -1.76 ns).
The fence now holds every top cell except the 3,517 that sit between partition pins, found by tracing the
partitions' ports. The head then placed at 50 to 53% density.

After the clock tree the worst setup slack was -132 ps (TNS -148 ns), almost all on ``scan_en`` in the
functional mode: its 500 ps budget, about 450 um of spine and the partition's own ``scan_en`` tree. The
constraints now hold ``scan_en`` and ``test_mode`` low in the functional mode and time them in shift. Apart
from that, 42 return-loop endpoints in ``u_return`` missed by up to 35 ps and ``u_bank0/take0`` by 4 ps.

Global route ended with no overflow but warned that 5.3% of the die was above what detailed routing can
fill. Detailed routing went from 122,000 to 51,700 violations in nine passes (seven minutes), mostly shorts on
M6, M2 and M4 between y = 100 and 120 um, which is the spine. The run was stopped. About 6,000 partition
pins on M3 and M5 face a 12 um spine that also holds the lane and return buses and 3,500 cells.
