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

Every repair buffer was traced through buffers and inverters to the cell that
drives its tree and to the cells its tree feeds, and the tree was put in a net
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

These were set against the platform's wire RC and an estimate of the best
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

With ``B`` the ``build/`` folder of the run's checkout, as the make files
define it (``BUILD_DIR`` of a level is ``$B/LEVEL``), and ``P`` the flow's
platform folder, ``$FLOW_HOME/platforms/asap7`` with ``FLOW_HOME`` as the
flow's make include sets it:

.. code-block:: sh

   # clock arrival of the request registers (FF, flow SPEF, propagated clocks)
   make -f tools/flow.mk LEVEL=ocm hold-arrival HOLD_BUILD=$B/ocm

   # classes, groups and positions, layers, spacing, hold buffers, arrivals
   python3 scripts/repair_census.py $B/ocm/final/ocm.def \
     --lef $P/lef/asap7_tech_1x_201209.lef --lef $P/lef/asap7sc7p5t_28_L_1x_220121a.lef \
     --lef $P/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $B/ocm_bank/views/ocm_bank.lef \
     --rc $P/setRC.tcl --arrivals $B/ocm/hold_arrival.tsv --output repair_census.txt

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

Changes for release 1.1
-----------------------

The census points at three causes. The timing mode of the global placement
buffered every spine wire at the optimum of an average layer, and the repair
after placement added its own buffers on top, 70 to 90 um apart with x1 to x3
cells. The client port wires run 110 to 330 um up the spine to their
registers, and their minimum input delay of 0 ps makes the hold repair pad
them. And the repairs swapped many port buffers for cells of their own, so
that the class count of port buffers hid what the ports really need.

Every idea below was judged at placement or global route first, with the
class counts and the worst paths beside it. The runs are listed in the run
table ("Runs") as top-a1 to top-a13 (placement only), top-b1 to top-b28
(taken on to global route or further) and top-r21 to top-r25 (builds of the
release flow). top-m1 is the flow of release 1.0.1 (commit deb1f52) built
again on the same machine as top-r25. It gives the same cell classes, cell
area and flow slack as top-r20, so the figures of both releases below come
from one machine and one script.

Spine wires
~~~~~~~~~~~

The first attempt gave the spine nets layers by query: every net between the
band and a partition pin, followed through its repeaters, took M6 and M7 to
the far pair and M4 and M5 to the near pair. The repair after placement did not
change (top-a1, 33,106 cells), because its estimate priced every wire at the
platform's average layer whatever the net's layers were. Pricing the wires
by the extraction rules, which follow a net's layers, gave 33,014 (top-a2).
At global route the layers overflowed: 131 edges with far M6 to M7 and near
M4 to M5 (top-b1), 67 at the near pair's pins with far M4 to M7 (top-b2), 25
with M4 to M7 for both (top-b3) and 2 with the repeaters spread over the
spine and far M5 to M7 (top-b4). Where a layer choice did route, it cost
timing: top-b18, the release flow with far M5 to M7, reached 33,057 cells,
4,804 um2 and +5.8 ps at SS against 32,883, 4,743 um2 and +33.3 ps without
it (top-b12). The layer ranges were dropped. What stays of this attempt is
the estimate: every step from the floorplan on prices wires by the
extraction rules, as extraction will.

The placement without its timing mode left the spine wires bare: 29,443
cells and no setup repair, but the slew repair then put 7,112 buffers on
them, one every 95 um (top-a3). The spine repeaters are therefore planned.
After the global placement every wire between a partition pin and its far
end gets BUFx4 repeaters at even steps of at most 150 um, in columns spread
over its half of the spine and ordered by pin height, and the wires from the
pin to the last repeater are kept from the repairs. The step follows the
census's estimate. Taken as two inverter stages, with about twice their
R C + t, a BUFx4 is best spaced about 1.4 times as far as an inverter, 100 um
on M5 and 130 um on M7. Of the three steps tried, 150 um gave the fewest
cells at placement:

==========  ==============  =========================  ===================
run         step, cell      placed cells at placement  note
==========  ==============  =========================  ===================
top-a9      150 um, BUFx4   30,263                     kept
top-a10     200 um, BUFx6   30,500
top-a11     110 um, BUFx3   31,364
==========  ==============  =========================  ===================

Fences that kept the port, crossbar and response registers in the band did
not pay. With the port, X-stage and ordering registers fenced the placement
held 33,789 cells (top-a12), and with the port and ordering registers 30,997
(top-a13), because the wires then run from the band to the partitions
instead.

The repair's own settings were tried on the timing-driven placement and
moved little: spending slack on area 33,430 cells (top-a4), a lower price of
period against area 33,288 (top-a5), no kept port buffers and a TNS share of
0 no change (top-a6, top-a8), and an aim at the sign-off's figures left the
spine 395 ps short at placement (top-a7). On the release flow a sizing-only
repair with a 15 ps aim ran before the repair after placement (top-b22). It
took WNS from -339 to -71 ps, and the repair's buffering steps then still
added 3,667 buffers and removed 1,554, for 30,421 cells at placement against
30,263 without it. Those buffers sit mostly on the client port wires, the
group "band logic above the band".

Placement density
~~~~~~~~~~~~~~~~~

The spine's lower half holds the client ports, the crossbar and the
response logic beside the near pair's pins. With the planned repeaters:

========  ===========  ======  ===========  ===============  ============
run       density      cells   area (um2)   setup SS (ps)    hold FF (ps)
========  ===========  ======  ===========  ===============  ============
top-b5    0.60         32,402  4,738        +21.8            +12.9
top-b12   0.50         32,883  4,743        +33.3            +10.4
top-b13   0.40         34,541  4,861        +8.5             +13.3
========  ===========  ======  ===========  ===============  ============

These are the flow's final figures before the downsizing. 0.50 is kept for
its setup margin, which the downsizing below turns into area. On the
release flow as it now stands, 0.60 overflowed at global route (top-b23).

Sizing on the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the routed repair, a scripted stage makes the cells on paths with more
than 15 ps of setup slack at SS smaller or of a higher threshold (LVT to RVT,
SLVT stays barred at the top) on the extracted routed design, at the flow's
fixed four threads, and routes the touched nets again.

Open to the whole top (top-r23), the stage took the cell area from 4,743 to
4,667 um2, and the flow read +15.7 ps of setup at SS. The sign-off read
+1.7 ps, and flat timing missed by 0.4 ps on ``scan_in[21]`` into
``u_bank3`` (the scan inputs are timed in ``func`` against their 100 ps
budget). The far pair's input pins time 14 to 18 ps lower on the sign-off's
extraction, which adds via resistance, than on the router's: +17.2 ps
against -0.4 ps into ``u_bank3`` and +20.1 against +5.9 ps into
``u_bank2``. A margin of 30 ps for the whole top left the stage with nothing
to do (top-b25: 4,743 um2, +43.3 ps at the sign-off). The stage therefore
keeps the 3,028 cells of the paths into ``u_bank2`` and ``u_bank3`` as they
are (top-b26, the same layout as top-r24). In top-r24 it resized 4,927
cells, 3,231 of them smaller and 1,343 to RVT, took the cell area from 4,743
to 4,672 um2, and moved the flow's worst setup from +34.2 to +15.2 ps.

The sign-off of top-r24 then failed its electrical check on one pin, with
324.2 ps of slew at ``spine4986/A`` against the library's 320 ps. The net
runs 132 um, mostly on M3, from ``spine4987``, which the repairs had made
a BUFx3. Both extractions give it the same 4.2 kohm and
29 fF, but the sign-off keeps it in 3 resistors where the router keeps 85,
and reads 324 ps where the router's timer reads 212 ps. The layout without
downsizing (top-b25) and a downsizing that kept 10% of the slew limit in
hand (top-b27) failed on the same pin, so the miss comes before the
downsizing, and the flow cannot see it. The release sets ``spine4987`` to a
BUFx4f, the size it had in top-r23, as a scripted ECO on the routed design
(flow/ocm/eco_sizes.tcl), applied in the same incremental route as the
downsizing (top-b28). That trial passed the sign-off's slack and electrical
checks with +17.9 ps of setup, and flat timing with at least +16.9 ps.
top-r25 is its recorded build, the same layout byte for byte.

The flow's own power recovery step stopped on the design's several analysis
corners (top-b11), and the routed repair's recovery options changed nothing
(top-b21).

Input hold padding
~~~~~~~~~~~~~~~~~~

Keeping the client input wires as built, with a BUFx4 port buffer and the
wire kept from the repairs, left hold at FF at -17.3 ps on about 100 paths
from the inputs to the skid registers, which no repair could pad (top-b6).
The minimum input delay of 0 ps counts from the mean clock arrival, and with
5% derates on a clock latency of 360 to 400 ps and no reconvergence credit
across the port, these paths need about 54 ps of data delay. Freed again at
the clock tree, the wires took 3,486 hold buffers and 33,713 cells (top-b7).
Other margins of the repairs gave 32,415 cells, 4,676 um2 and +9.0 ps of
setup with 5 ps (top-b8), and overflowed with 10 and 8 ps (top-b9).

The clock structure of the request registers stays. Their clock arrives
within 9 ps of the mean in both releases, and their input paths have only
16.5 ps of setup at SS in the worst case, so an earlier clock at these
registers would trade the hold padding for setup misses on the same paths.
The budgets' maximum input delay leaves these paths far less than 500 ps:
604 of the 3,296 register pins that the inputs reach have under 50 ps.

In release 1.1 the hold buffers fell from 3,469 to 1,475, and those on the
request paths from 1,895 to 426, with the clock and the budgets unchanged.
The release flow places without timing mode, so its request registers stand
as far from their pins as before (111 to 327 um, median 218), and its wires
carry other repeaters. The share of each cause was not separated. On the
request registers (flow SPEF, propagated clocks, from the clock-arrival
measurement at each corner):

=====================================  ========  ========
request registers (2,464)              top-m1    top-r25
=====================================  ========  ========
mean clock arrival at FF (ps)          337.9     323.5
arrival less the mean at FF (ps)       -8.5 to   -8.6 to
                                       +6.4      +5.8
worst setup at SS, input paths (ps)    +21.2     +16.5
worst hold at FF, input paths (ps)     +24.9     +16.9
registers behind a hold buffer         1,572     552
hold buffers on request-input paths    1,895     426
=====================================  ========  ========

The sign-off's clocks check, which holds the registers on port paths within
its window of the mean, passed on the release layout (top-r25), with a skew
of 25.3 ps (1.0.1: 21.4 ps) and 15.6 ps between the port registers and the
mean at FF (11.3 ps), within its limit of 46.9 ps.

Port buffers
~~~~~~~~~~~~

The sign-off's electrical check asks for a buffer or pad at each port that
switches. The top has 2,410 signal ports. 16 inputs of the control port's address
and data are unused and the two clocks feed their trees. Each of the other
2,392 meets exactly one cell, a buffer, in both releases, but for two
constant outputs that met a tie cell in 1.0.1. They are all needed. What
changed is which step made them:

=================================  ========  ========
cell on the port's net             top-m1    top-r25
=================================  ========  ========
port buffer (buffering step)       1,915     2,373
slew and wire repair buffer        405       16
setup repair buffer                34        0
other buffer                       36        3
tie                                2         0
=================================  ========  ========

In 1.0.1, 475 ports met a buffer that a repair had named, so the count of
1,946 port buffers (which also holds 31 buffers of that name behind the
ports) was short of the ports' need. In 1.1 the planned repeaters take the
long wires, the repairs touch the ports' buffers less, and the class count
of 2,378 is the ports' own. No port buffer can go
without failing the sign-off.

Classes, area and power
~~~~~~~~~~~~~~~~~~~~~~~

=============================  ======  =======  ===========  ============
class                          cells,  cells,   area (um2),  area (um2),
                               top-m1  top-r25  top-m1       top-r25
=============================  ======  =======  ===========  ============
logic                          13,547  13,874   1,378.8      1,366.6
flops and clock gates          6,019   6,019    2,214.1      2,204.7
setup repair buffers           10,929  3,983    896.1        280.2
spine repeaters                0       2,983    0            258.4
port buffers                   1,946   2,378    145.5        180.8
slew and wire repair buffers   1,128   1,693    97.5         147.4
hold buffers                   3,469   1,475    280.0        118.3
clock tree                     294     468      74.6         115.1
ties                           10      10       0.4          0.4
placed cells                   37,342  32,883   5,087.0      4,672.1
=============================  ======  =======  ===========  ============

The repeaters (spine, setup and slew repair) fell from 12,057 to 8,659. In
1.1 the far pair's chains carry 2.9 repeaters on requests and 4.1 on
responses (4.2 and 6.3 in 1.0.1), spaced 82 and 114 um at the median. The
clock tree has 174 more buffers. The registers stand wider apart in 1.1, and
464 of the port and response registers are in the south band, where 1.0.1
had none.

Power by class, from the sign-off's power per instance of each layout
(typical corner, simulated activity), split by scripts/power_classes.py as
for 1.0.1 above:

=====================  ===============  ===============  ========
class                  top-r20 (mW)     top-r25 (mW)     change
=====================  ===============  ===============  ========
repeaters              9.866            8.065            -1.801
flops and clock gates  8.412            8.406            -0.006
clock tree             2.981            3.829            +0.848
logic                  2.191            2.446            +0.255
port buffers           1.274            1.794            +0.520
hold buffers           0.514            0.183            -0.331
ties                   0.000            0.000            0
top own                25.238           24.723           -0.515
=====================  ===============  ===============  ========

The top's own power, the sign-off's power less the four partitions' 361.277
mW, is 2.0% lower. The repeaters and hold buffers give up 2.13 mW, and the
larger clock tree takes 0.85 mW of it back. The port buffers' share grew
with the cells that are now counted as theirs (see "Port buffers"). The
1.0.1 figures are the sign-off's of top-r20, whose flow top-m1 repeats with
the same cell classes, cell area and slack. The partitions' figure is the
same in both.

Timing of the release layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =============  =============  =================
stage (flow's timer)   setup SS (ps)  hold FF (ps)   overflow or DRC
=====================  =============  =============  =================
clock tree             +21.8          +10.6          n/a
global route           -15.9          +11.1          0
                       (2 ends)
final                  +14.9          +10.4          0 violations
=====================  =============  =============  =================

The two ends that miss at global route are closed on the routed design,
and the downsizing takes the setup slack from +34.2 to +15.1 ps on the
router's extraction. The sign-off's figures are in the run table and the
README.

Pictures
~~~~~~~~

The repeaters of release 1.1 by net group, drawn as for 1.0.1 above. The
planned repeaters stand in slanted columns, one column a wire, ordered by
pin height:

.. image:: ../doc/images/top_repeaters_11.png
   :alt: Top outline with the repeaters of release 1.1 by net group

Guide usage at global route of top-m1 (1.0.1) and top-r25 (1.1), from
scripts/congestion_map.py: for each gcell and layer the nets whose guides run
through it along the layer's direction, over the layer's tracks. Guides are
wider than their wires, so this is an upper bound of the router's own usage;
the router's mean usage per layer (M3 32.7%, M5 32.5% in top-r25) matches the
map's within five points. Neither route left an overflow.

.. image:: ../doc/images/top_congestion_101.png
   :alt: Guide usage of release 1.0.1 at global route

.. image:: ../doc/images/top_congestion_11.png
   :alt: Guide usage of release 1.1 at global route

The load sits in the spine's lower half in both, where the client port
wires, the crossbar and the response logic meet the near pair's pins. The
release flow packs that area more: 1,114 gcells over 100% on M3 and 778 on
M5, against 418 and 193.

About half of the variants of the release flow failed at global route with
1 to 4 tracks over, always at gcells on a partition's edge or corner, most
where the partition's obstructions leave no capacity on the layer (top-b10,
top-b14 to top-b17, top-b19, top-b22 to top-b24). The markers of top-b24 (step 200 um):

.. image:: ../doc/images/top_congestion_b24.png
   :alt: Guide usage of top-b24 with its overflow markers on u_bank3's west edge

Targets
~~~~~~~

=========================  ============  ===================  ======================
target                     limit         1.1 (top-r25)        result
=========================  ============  ===================  ======================
placed cells               at most       32,883               missed (best 32,402,
                           30,000                             top-b5)
cell area                  at most       4,672 um2 (-8.2%)    missed
                           4,324 um2
top's own power            below 1.0.1   24.723 mW (1.0.1:    met (-2.0%)
                           (25.238 mW)   25.238 mW)
=========================  ============  ===================  ======================

Three different attempts missed the cell target: layers for the spine nets
with estimates told the same layers (top-a1, top-a2, top-b1 to top-b4,
top-b18), planned
spine repeaters with a placement without timing mode (top-a3, top-a9 to
top-a11, the release flow), and fences for the band logic (top-a12,
top-a13), with a sizing-only repair before the buffering as a fourth
(top-b22). The best routed count is 32,402 (top-b5), and the release keeps
32,883 for its timing margin. What limits it is the wire that must be
repeated. The logic, flops, port buffers, clock tree and ties alone take
22,749 cells, which leaves 7,251 under the target for every repeater and
hold buffer, and the release uses 10,134: 2,983 planned repeaters on 1,526
spine wires, 5,676 repair buffers, most of them on the 2,250 client port
wires of 110 to 330 um, and 1,475 hold buffers. The repair after placement
buffers those port wires for WNS of about -70 ps that sizing leaves.

The cell area target missed in the same three attempts and with the routed
downsizing as a fourth. The best figure is 4,667 um2 (top-r23), which failed
flat timing, and the release keeps 4,672 um2. It is limited by what no flow
setting moves. The flops and clock gates take 2,205 um2, half of the top,
and with the logic, clock tree, ties and port buffers 3,868 um2. That leaves
456 um2 under the target for the repeaters and hold buffers, which take
804 um2 in the release (1,274 in 1.0.1).

Not checked
~~~~~~~~~~~

* The guide-usage maps are an upper bound from the guides, not the router's
  own edge usage, which stays in the router's database, and the picture tool
  cannot read that database.
* The reason for the fall of the hold buffers on the request paths was not
  isolated.
* The experiment builds were scratch folders. Their class counts and slack
  are those their logs printed; pictures were drawn for top-m1, top-r25 and
  top-b24 only.
* The overflow at the partitions' edges was not cured. Its cause lies in
  how the router reaches pins on a gcell whose tracks the partition's
  obstructions take, and it decides by the placement whether a variant
  routes.

Commands
~~~~~~~~

As for 1.0.1 above, with ``B`` the build of each run, and in addition:

.. code-block:: sh

   # request registers at SS (setup) beside the FF table (hold)
   make -f tools/flow.mk LEVEL=ocm hold-arrival HOLD_BUILD=$B/ocm HOLD_CORNER=slow

   # guide usage at global route, with the router's overflow markers if any
   python3 scripts/congestion_map.py $B/ocm/pnr/results/asap7/ocm/base/route.guide \
     --def $B/ocm/final/ocm.def --lef $P/lef/asap7_tech_1x_201209.lef \
     --lef $B/ocm_bank/views/ocm_bank.lef --title "ocm top-r25, global route" \
     --height 1400 --output doc/images/top_congestion_11.png

   # cell area by class, and the cell on each port's net
   python3 scripts/cell_classes.py ocm=$B/ocm/final/ocm.def \
     --lef $P/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $P/lef/asap7sc7p5t_28_R_1x_220121a.lef \
     --lef $P/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $B/ocm_bank/views/ocm_bank.lef
   python3 scripts/port_cells.py $B/ocm/final/ocm.def
