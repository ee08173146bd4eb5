Top area recovery
=================

Where the repair cells stand in 1.0.1
-------------------------------------

The layout is release 1.0.1, run top-r20, build commit deb1f52: the routed
top DEF, its netlist, the flow's SPEF (slow corner) and the router's database,
with the sign-off's power per instance of the same run. The top holds 37,342
placed cells.

=============================  ======
class                          cells
=============================  ======
logic                          13,547
setup repair buffers           10,929
flops and clock gates          6,019
hold buffers                   3,469
port buffers                   1,946
slew and wire repair buffers   1,128
clock tree                     294
ties                           10
placed cells                   37,342
=============================  ======

We traced every repair buffer through buffers and inverters to the cell that
drives its tree and to the cells its tree feeds, and put the tree in a net
group:

* far-pair requests: the tree ends on a request pin (``req_*``) of u_bank2
  or u_bank3;
* far-pair responses: a response pin (``rsp_*``) of u_bank2 or u_bank3
  drives it;
* near pair: the same for u_bank0 and u_bank1, both directions;
* south band: every end is client-port, crossbar or response logic
  (``g_port``, ``g_arbiter``, ``u_response``, ``u_order``, client ports) and
  stands below the band top (y 48.6 um);
* band logic above the band: the same logic, with an end above the band;
* control: engine, sequencer, scrubber, configuration, registers, error log,
  resets, the control port and scan (``scan_*`` ports and the partitions'
  scan and reset pins).

Most logic cells have no hierarchical name. A tree whose ends are all such
cells takes the modules of the nearest named registers within six cells, and
counts as band logic when both kinds are found. No buffer was left without a
group. The spine is x 86.4 to 146.4 um above the band.

Setup repair buffers:

==========================  ======  ==========  ======
group                       spine   south band  all
==========================  ======  ==========  ======
far-pair requests           2,442   1           2,443
far-pair responses          3,003   0           3,003
near pair                   659     0           659
south band                  0       0           0
band logic above the band   2,951   1,207       4,158
control                     553     113         666
all                         9,608   1,321       10,929
==========================  ======  ==========  ======

Slew and wire repair buffers:

==========================  ======  ==========  ======
group                       spine   south band  all
==========================  ======  ==========  ======
far-pair requests           100     0           100
far-pair responses          290     0           290
near pair                   167     0           167
south band                  0       0           0
band logic above the band   67      474         541
control                     22      8           30
all                         646     482         1,128
==========================  ======  ==========  ======

No repair buffer stands anywhere else (channel, beside or over a partition).
The picture shows the repeaters (both tables) by group, with the band's top as
a dotted line.

.. image:: ../doc/images/top_repeaters_101.png
   :alt: Top outline with the four partitions and the repeaters by net group

The main cause is where the top's own registers stand. Every one of the 5,461
flops of the client ports, arbiters, response path and ordering logic is in
the spine, at y 66 to 255 um (median 166 um), and none is in the band. The
X-stage and response registers therefore sit between the near pair's pins and
the far pair's pins, and every client port wire runs 110 to 290 um up the
spine to its port register or down from its response register. That is the
group "band logic above the band": 4,699 repeaters, 39% of all, and the south
band group is empty. The far pair's wires take 5,836 repeaters (48%) and the
near pair's 826.

Layers
~~~~~~

Routed length in um on the repeated trees, from the DEF's wiring:

==========================  =====  ======  =======  ======  =======  ======  ======  =======
group                       trees  M2      M3       M4      M5       M6      M7      all
==========================  =====  ======  =======  ======  =======  ======  ======  =======
far-pair requests           606    2,465   74,071   8,419   108,162  4,783   37,515  235,416
far-pair responses          536    2,051   88,818   9,801   107,569  9,892   57,862  275,993
near pair                   517    1,838   26,399   8,935   25,997   8,311   14,963  86,442
band logic above the band   2,177  18,648  105,504  56,757  110,114  32,960  61,285  385,268
control                     142    2,605   9,243    4,142   11,543   2,545   6,712   36,790
==========================  =====  ======  =======  ======  =======  ======  ======  =======

The far pair's spine wires run 32% on M3, 39 to 46% on M5 and only 16 to 21%
on M7, although M7 has the lowest RC of the vertical layers.

Spacing on the spine chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chain is the path from a tree's head to one partition pin, or from a
partition pin to one leaf. Length and spacing are Manhattan distances between
cell centres and pins. A response tree feeds several response registers, so
its common part is counted in each of its chains.

==================  ======  ===============  ================  =====================  ============================
group               chains  repeaters, mean  repeaters, max    length, median (um)    spacing, median (q1 to q3)
==================  ======  ===============  ================  =====================  ============================
far-pair requests   606     4.2              7                 387                    88 um (68 to 90)
far-pair responses  2,947   6.3              11                512                    73 um (68 to 89)
near pair           2,515   1.5              3                 157                    86 um (80 to 90)
==================  ======  ===============  ================  =====================  ============================

Of the 5,836 far-pair repeaters, 4,686 are x1 to x3 cells (INVx2 999,
BUFx3 872, BUFx2 765, INVx3 681), 3,281 are inverters, and 68% are LVT.
The hops between successive repeaters on the far chains have this
distribution:

===========  ====
spacing, um  hops
===========  ====
0 to 50      1,756
50 to 70     3,008
70 to 90     9,096
90 to 100    1,899
100 and up   2,037
===========  ====

We set these against the platform's wire RC and an estimate of the best
spacing. For a repeater of drive resistance R and input capacitance C, with
intrinsic delay t, the Elmore delay per um of a repeated wire is least at
L = sqrt(2 (R C + t) / (r c)). For the LVT inverters at SS the library gives
R C + t of about 8 ps for every size (INVx4: 1.28 kohm, 2.25 fF, 5.3 ps).

==================  ========  =======  ==========  ================
wire                r ohm/um  c fF/um  rc fs/um2   best spacing um
==================  ========  =======  ==========  ================
M3                  36.3      0.154    5.59        54
M5                  19.3      0.172    3.31        70
M7                  12.5      0.147    1.84        94
repair's estimate   32.3      0.173    5.60        54
==================  ========  =======  ==========  ================

This is an estimate, not a timed result. The repair plans with 54 um, yet the
routed hops are mostly 70 to 90 um, which is what M5 and M7 call for, so the
spacing wastes little. The same estimate puts the least delay at about x8 to
x10 inverters on M5 and M7 (where R c equals r C), so the x2 and x3 cells are
a trade of delay for area, not a fault of spacing. The number of repeaters is
set by the chain lengths, 390 to 510 um, and by the fan-out of each response
pin to the response registers of several clients.

Hold buffers
~~~~~~~~~~~~

Each hold buffer was followed down to the first cells that are not buffers
and up to the timing starts behind its tree (through logic).

=================================  ===========================  =====
from                               feeds                        count
=================================  ===========================  =====
request input and register         flop D                       1,017
request input                      flop D                       666
register                           other logic                  565
register                           scan input                   373
register                           flop D                       363
request input                      flop D and other logic       172
other input and register           flop D                       112
partition output                   flop D                       66
register                           flop D and other logic       35
register                           other logic and scan input   28
register and request input         other logic                  25
other input                        scan input                   21
request input                      other logic                  15
register                           port                         9
partition output and register      flop D                       2
all                                                             3,469
=================================  ===========================  =====

1,895 of them (55%) sit on paths from the client request inputs. Their
registers' clock arrival at FF against the mean over the top's 5,910
registers, which the input budgets count from (337.9 ps):

=====================  =====  ==============================  ===============================
registers              count  arrival less mean, ps           distance from port pin, um
                              (min, median, max)              (min, median, max)
=====================  =====  ==============================  ===============================
all request registers  2,464  -8.5, +0.2, +6.4                110, 208, 292
behind a hold buffer   1,572  -6.1, +1.3, +6.4                110, 203, 292
without one            892    -8.5, -1.6, +5.7                116, 218, 289
=====================  =====  ==============================  ===============================

The request registers get their clock within 9 ps of the mean, so skew is not
what the padding pays for. With a minimum input delay of 0 ps from the mean
arrival, the path from the pin must cover the register's hold time and the
8 ps hold uncertainty alone. A repeated wire is fast at FF, so the chains up
the spine still need padding. The padded registers lean to a later clock
(median +1.3 ps against -1.6 ps for the others).

Power by class
~~~~~~~~~~~~~~

From the sign-off's power per instance (typical corner, simulated activity).
The partitions' figure is the report's macro power. The top's own sum,
25.238 mW, equals the report's total less the partitions.

=====================  ======  ========  =======
class                  cells   mW        % top
=====================  ======  ========  =======
repeaters              12,057  9.866     39.1
flops and clock gates  6,019   8.412     33.3
clock tree             294     2.981     11.8
logic                  13,547  2.191     8.7
port buffers           1,946   1.274     5.0
hold buffers           3,469   0.514     2.0
ties                   10      0.000     0.0
top own                        25.238    100
partitions             4       361.277
design                         386.516
=====================  ======  ========  =======

The repeaters draw more than the top's flops, and 86% of their power is
switching, that is the spine wires they drive.

Commands
~~~~~~~~

With ``B=/var/cache/platinum-ocm/rel101-build`` and
``P=/opt/orfs/flow/platforms/asap7``:

.. code-block:: sh

   # clock arrival of the request registers (FF, flow SPEF, propagated clocks)
   make -f tools/flow.mk LEVEL=ocm hold-arrival

   # classes, groups and positions, layers, spacing, hold buffers, arrivals
   python3 scripts/repair_census.py $B/ocm/final/ocm.def \
     --lef $P/lef/asap7_tech_1x_201209.lef --lef $P/lef/asap7sc7p5t_28_L_1x_220121a.lef \
     --lef $P/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $B/ocm_bank/views/ocm_bank.lef \
     --rc $P/setRC.tcl --arrivals hold_arrival.tsv --output repair_census.txt

   # power by class
   python3 scripts/power_classes.py $B/signoff/ocm/power/instances.tsv \
     $B/ocm/final/ocm.def $B/signoff/ocm/report.json

   # picture
   python3 scripts/repair_picture.py $B/ocm/final/ocm.def \
     --lef $P/lef/asap7_tech_1x_201209.lef --lef $P/lef/asap7sc7p5t_28_L_1x_220121a.lef \
     --lef $P/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $B/ocm_bank/views/ocm_bank.lef \
     --output doc/images/top_repeaters_101.png

``hold_arrival.tsv`` is the table that the clock-arrival measurement writes.

Not checked
~~~~~~~~~~~

* The arrivals use the flow's SPEF, which is extracted at the slow corner,
  with the fast libraries. The sign-off's own FF extraction was not used.
* The spacing and sizing figures are an Elmore estimate from the library's
  delay slopes at one input slew. No chain was timed with other spacings.
* The group of a tree whose ends are all unnamed logic rests on the search of
  six cells around them.
