Placed cells by class (bank-x1 to bank-x4, top-x1 to top-x3)
=============================================================

The requirements give about 98,000 placed cells. The whole sign-off runs of
bank-r3 and top-r12 counted 24,126 placed cells in each partition and 59,670
at the top, about 156,000 in all. We counted the final DEFs by class with
scripts/cell_classes.py (fillers, decaps, taps and macros are not placed
cells, as in the sign-off's count) and looked for the cause of each large
class.

============================  ========  ========
class                         bank-r3   top-r12
============================  ========  ========
logic                         14,139    14,366
flops and clock gates         2,832     6,019
setup repair buffers          3,345     9,801
slew and wire repair buffers  20        22,060
hold buffers                  2,955     5,633
port buffers                  588       1,359
clock tree                    243       422
ties                          4         10
placed cells                  24,126    59,670
============================  ========  ========

Top: noise cures
----------------

At the top, 21,714 of the slew and wire repair buffers (``load_slew*``) came
from one repair at global route:

.. code-block:: text

   [INFO RSZ-0037] Found 5636 long wires.
   [INFO RSZ-9972] Found 18420 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 25641 buffers in 21883 nets.

These are the router's own cures against crosstalk on nets into and over the
partitions, which no limit of this design asks for, since the sign-off times
without coupling. They also cost setup: the global route of top-r12 read
-47.6 ps. We turned them off (tools/hooks/router_setup.tcl) and ran the top
again from the tree of top-r12.

=======  =======================================  =========  =========  ===========  =======
run      change                                   GR setup   final      final hold   placed
=======  =======================================  =========  =========  ===========  =======
top-r12  none                                     -47.6      -4.5       +8.3         59,670
top-x1   noise cures off from global route        +11.6      +1.2       +0.7         43,083
top-x2   also from the tree, hold margin 15       +16.8      -27.8      +7.4         41,735
top-x3   top-x2 and a repair on the routed design +16.8      +10.1      +13.7        42,254
=======  =======================================  =========  =========  ===========  =======

Slack is the flow's own (SS setup, FF hold, flow extraction). The worst path
of top-x2 was ``u_regs.scrub_interval[10]`` to ``u_scrubber.due`` (aclk to
clk). It carried four hold buffers, about 120 ps at SS, which a session of the
fast corner alone showed to be unneeded (hold slack +114 ps at ``due``).
The repair on the routed design (tools/hooks/routed_repair.tcl, margins 5 ps
setup and 8 ps hold) mends such paths on extracted parasitics and routes them
again, so it became the last step of the route stage at both levels.

Partition: hold buffers
-----------------------

The post-tree repair of bank-r3 inserted 4,220 hold buffers and the repair at
global route 893 more. Of the 2,955 left in the final database, we followed
each to the first cell that is not a buffer:

==================  =====
end                 count
==================  =====
flop scan input     1,739
flop data input     347
other logic         639
SRAM inputs         282
ports               8
==================  =====

The chains were stitched by location after the first placement, before any
tree existed, so most neighbours in a chain hang on different leaf buffers.
Such a shift path sees the skew and the unshared part of both clock paths,
while two flops on one leaf share their whole clock path and meet hold from
the flop's own clock-to-output (about 29 ps at FF against a scan-input hold of
about -4 ps). We compared three changes, each run from the placement of
bank-r3 through the tree and global route:

=======  ===================================  ==================  =========
run      change                               hold buffers added  GR setup
=======  ===================================  ==================  =========
bank-r3  none                                 5,113               -21.3
bank-x1  hold margin 5 ps, not 15             4,936               -26.5
bank-x2  SRAM clock 20 ps before the mean     4,536               -56.7
bank-x3  bank-x2 and hold margin 8 ps         4,301               -30.8
bank-x4  chains ordered by clock leaf         3,557               -58.4
=======  ===================================  ==================  =========

The margin is not the cause: most hold buffers repair real misses. An
earlier SRAM clock saves few buffers and takes the same time from the SRAM
input paths, whose worst setup was +47.7 ps. Ordering each chain leaf by leaf
after the tree (flow/scripts/scan_restitch.tcl) keeps each chain's flops and
its ends, and shortened the chains' wire from 8,392 um to 7,705 um. With the
repair on the routed design, bank-x4 ended with 1,622 hold buffers and
22,586 placed cells, +13.1 ps of setup at SS and +14.3 ps of hold at FF in a
session of the sign-off's constraints on the flow's extraction.

Port buffers
------------

A first build with these changes failed the partition's electrical check:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: req_addr[9]

The repair after placement had replaced the port's buffer by one of its own,
and the repair at global route then removed that one. A hook before the
repair after placement (flow/scripts/port_buffers.tcl) now puts a buffer on
every switching port that has none (1 at the partition, 40 to 67 at the top),
moves each port buffer that stands more than 10 um from its pin to the pin,
and marks every port net dont-touch for the later repairs. Without the move,
the output buffer of ``scan_out[11]`` stood beside the partition's pin, 245 um
from the port, and its kept net was routed through ``u_bank0`` on M6 (21
gcells over at the first global route). With the buffers at the pins the
top's inputs meet their first flops sooner, and the repairs added about 2,300
hold buffers there for the input budgets' minimum of 0 ps (38,970 placed
cells against 35,462 with the buffers where the placer had put them).

Global route gate
-----------------

With the new chain order and port buffers, each new layout ended its last
global route with one to four edges a track over the adjusted capacity, all
with free tracks (GRT-9010 "all have free tracks"): in the top's spine, at
``u_bank0``'s inner corner and at the west edge of the partition's logic
column. A final route of 100 rounds did not clear the partition's. We first
lowered the M3 reserve to 5% at both levels, as M5 already had, but the next
layout put one such edge on M5 instead. Detailed routing has routed every such
layout without a violation, so the stage now fails only on edges over their
physical tracks and prints the others apart:

.. code-block:: text

   global route overflow: 0 tracks; 1 more over the reserve on edges with free tracks

The gate was seen to fail on a copy of that log with the message changed to
edges without free tracks, and on a log without a final congestion report.

A broken reorder
----------------

The first whole sign-off of the partition with these changes (bank-v4) failed
three checks that had passed before:

.. code-block:: text

   FAIL  rtl      fail registers: 72 of 2824 registers' next states differ from the RTL: wb_logical[103], ...
                  error macros: 132 of 1292 macro inputs are undecided, with differences elsewhere: ...wd_in[1], ...
   FAIL  gatesim  fail final/test=merge: ... client 2 read of 0x885 accepted at edge 1095 data differs from the reference
   FAIL  equiv

The reorder had moved, to the new last flop of a chain, the first cell after
the old last flop on the way to the scan output. Where that cell was an
inverter that also drove logic, the logic took its input from another flop.
The scan shift simulation passed, because the chains themselves were right.
Now only the input of the scan output port's own buffer moves, which drives
nothing else, and the cells between stay. The partition's and the top's
equiv and rtl checks then passed on a rebuilt layout.
