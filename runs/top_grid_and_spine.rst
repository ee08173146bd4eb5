Top power grid and spine (top-p1 to top-p3)
===========================================

The first placements of the top used a stand-in abstract of the partition
(86.4 x 345.6 um, the partition's real pin positions, estimated timing),
because the partition had no views yet.

top-p1
------

The M8 straps over the partitions were joined to the partitions' M6 straps by
via stacks along the whole length of each M6/M8 overlap. A global route
overflowed by 27,606 tracks, with M7 only 8% used, and setup on global-route
wires was -59 ps. The congestion map showed the stacks: every stack takes M7
tracks over the partitions, which is where the far pair's spine wires were to
go.

top-p2
------

We made narrow M7 straps (0.288 um, 10.8 um pitch) carry the stacked vias
instead, so M7 over the partitions is free between them. Overflow fell to
3,754, all in the spine at y 125 to 200 um, at the height of the south pair's
pins. Setup on global-route wires was -56 ps.

top-p3
------

The remaining overflow was long straight spine wires on M5 and M7, which the
router's default capacity reduction counts against. We set the global-route
adjustment of M5 and M7 to 0.10 (flow/scripts/top_fastroute.tcl). Overflow
fell to 2 tracks and setup on global-route wires was +18.7 ps.

===========  ===========  ==================
run          overflow     WNS global route
===========  ===========  ==================
top-p1       27,606       -59
top-p2       3,754        -56
top-p3       2            +18.7
===========  ===========  ==================

Two other changes were tried and taken back: a density cap at the foot of the
spine (overflow 5,174), and regions that held the crossbar registers in the
south band (overflow 676,715).

Left open
---------

The placer puts the port, crossbar and response registers in the spine at the
height of the south pair's pins (y 100 to 260 um), not in the band, so the
375 ps port budget pays for about 200 um of wire. The clock tree, hold and the
grid's drop were not run.
