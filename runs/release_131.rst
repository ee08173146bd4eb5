Release 1.3.1: the top's cells, area and power back under their targets
=========================================================================

Release 1.3 laid the top out again from its new RTL and came out with 36,205
placed cells, 5,137.28 um2 of cells and 26.25 mW of its own power, against
release 1.2's 33,312 cells and 4,719.03 um2 and the 25.24 mW of release 1.0.1
that the top's power is to stay below. This record traces the cause and gives
the layout that mends it. The partition is unchanged: its flow builds the
same layout byte for byte as in release 1.3.

The cause
---------

At medium effort, synthesis of the top drew its crossbar mux with an
inverter behind each of the 1,102 write-data and byte-enable registers of the
client ports (``head_wdata``, ``head_be``). The registers are DFFHQN flops
whose output is inverted, and the build of release 1.2 folded that inversion
into the mux (OA332 and OAI21 gates); the build of 1.3 gave each register an
inverter and used non-inverting AO32 and AO221 gates. The placement is not
timing driven, and the extra cell between each port register and the four
arbiters pulled the port, arbiter and response registers about 26 um up the
spine: the band logic kept 57 registers in the south band against 464. From
there the repairs did the rest. The hold repair padded the port registers'
inputs, where a request input and the skid register meet, and the paths from
the port registers into the arbiters' request registers (1,183 and 688
buffers against 178 and 234), and the repair buffers came out larger: 407 um2
of setup repair buffers against 283, and 213 um2 of port buffers against 181.

This is a draw of the synthesis, not the text of 1.3. The same script on the
text of release 1.2 draws the inverters too, once it reads the partition
views of release 1.3, and the text of 1.3 draws them on the views of 1.2.
Only the text and views of 1.2 together gave the folded mux. The RTL changes
of 1.3 by module are small: a smaller error log (57 cells fewer), the
arbiters' address compares, one synchronizer.

Release 1.3's downsizing on the routed design was also taken back by the
router (RSZ-9930: "WNS 12.548, TNS -5.1, area -3.4%"), so the top kept the
cell sizes of the routed repair. In the new layout it is applied: it takes
87.8 um2 off the cells (124,456.0 to 124,368.2 um2, the partitions'
outline included).

Where this was measured
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's layout was built again at commit 12075fd on this machine (runs
bank-m2 and top-m2): the flow of release 1.1 and its functional ECO. It holds
33,312 placed cells and 4,719.03 um2, as top-r30 did. Release 1.3's layout is
that of its recorded build (top-r37), and the flow of 1.3 run again in a work
tree (top-b29) gave the same final DEF byte for byte. "Now" is the
development run top-r39, whose final DEF is that of top-r40; the release's
layout, top-r43, differs from it by the sizes of two cells (see "Flat timing
of the scan outputs").

Synthesized cells by module
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's synthesis script with each module kept as a group of its cells
(``flow.mk synth-modules``, logic still optimised over the borders, so the
totals are those of the flat builds), counted by scripts/synth_modules.py.
Logic and inverters, at medium effort unless named:

===================  ==========  ==========  ==========  ==========  ==========
module               1.2 text,   1.2 text,   1.3 text,   1.3 text,   1.3 text,
                     1.2 views   1.3 views   1.2 views   1.3 views   1.3 views,
                                                                     high
===================  ==========  ==========  ==========  ==========  ==========
top module (ocm)     4,036       5,088       5,134       5,156       3,980
arbiters (4)         3,267       2,995       2,918       2,918       2,956
client ports (4)     2,577       2,576       2,579       2,572       2,564
response             2,321       2,322       2,334       2,333       2,325
error log            655         646         599         598         546
control port         358         368         355         353         370
order                75          79          253         257         261
others               908         904         908         911         881
all cells, flops in  20,229      21,010      21,096      21,114      19,899
===================  ==========  ==========  ==========  ==========  ==========

Flops, clock gates and buffers are the same in every column but for the
error log (197 flops in 1.2, 179 in 1.3) and the new synchronizer (2).
The cells in the top module are those that synthesis put between modules,
where the inverters stand. Inverters whose input is a register's output, in
the flat netlists of the flow:

============================  ==========  ==========  ==========
register group                1.2 (1.2    1.3         now
                              views)
============================  ==========  ==========  ==========
client ports' ``head_wdata``  4           974         0
client ports' ``head_be``     0           128         0
every register                4,427       5,538       4,362
============================  ==========  ==========  ==========

Placement of the receiving registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

y of the register cells in the final layouts (um, median and quartiles; the
south band ends at 48.6 um, the near pair's pins face the spine from 48.6 to
394.2 um):

==================================  ============  =============  =============
registers                           1.2 (top-m2)  1.3 (top-r37)  now (top-r40)
==================================  ============  =============  =============
client ports' ``head_wdata``        171 (146 to   197 (172 to    177 (156 to
                                    204)          227)           205)
arbiters' ``bank_req_wdata``        224           239            228
response's ``rdata_held``           57            83             62
band logic in the south band        464           57             409
band logic, median                  180.5         198.0          178.6
==================================  ============  =============  =============

Hold repair and the clock of the receiving registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold buffers added by each repair of the flow:

==============================  ============  ============  ============
repair                          1.2 top-m2    1.3 top-b29   now top-r39
==============================  ============  ============  ============
after the clock tree            686           1,140         394
at global route                 789           1,511         821
on the routed design            447, round    704           494
                                taken back
final DEF with the spares       1,473         3,355         1,709
==============================  ============  ============  ============

Release 1.2's layout is 1.1's, whose routed repair round was taken back
(RCX-0912) with its 447 hold buffers; 1.2's ECO then removed two.

Most of each repair's buffers go to ends that already meet the hold margin:
the ends that miss it were 441, 648 and 248 after the tree and 13, 8 and 8 at
global route. The router pads ends that meet hold narrowly as well, for
coupling and variation (RSZ-9495 in top-m2's routed repair).

The registers behind the client request inputs, with their clock arrival at
FF against the mean arrival over the top's registers, from which the input
budgets count (``flow.mk hold-arrival`` and scripts/repair_census.py on each
final DEF with its spares; flow SPEF, propagated clocks):

==============================  ==================  ==================  ==================
request registers (2,464)       1.2 (top-m2)        1.3 (top-r37)       now (top-r39)
==============================  ==================  ==================  ==================
mean arrival at FF              323.7 ps            321.4 ps            326.5 ps
arrival less the mean, all      -8.6, -1.9, +5.7    -6.3, -0.1, +6.8    -7.8, +0.7, +7.2
(min, median, max)
behind a hold buffer            552                 1,187               926
their arrival less the mean     -8.1, -1.6, +5.2    -6.0, +1.2, +6.8    -5.4, +1.4, +7.2
distance from the port's pin    188 um              235 um              224 um
(median, behind a buffer)
==============================  ==================  ==================  ==================

The hold buffers by the cells they feed and the starts behind them
(repair_census.py):

=================================  ============  ============  ============
from, feeds                        1.2           1.3           now
=================================  ============  ============  ============
register and request input, flop   178           1,183         718
D
register, scan input               502           789           406
register, flop D                   234           688           216
register, other logic              57            430           54
request input, flop D              234           29            111
all                                1,473         3,355         1,709
=================================  ============  ============  ============

The receiving registers of 1.3 and of the new layout get their clock about
3 ps later against the mean than those of 1.2, at the same spread. With the
input budgets' minimum delay of 0 ps from the mean, such a register needs that
much more delay on its input, and the router pads it. This part of the
difference stays (926 padded request registers against 552); the clock tree
balances all of the top's registers to one target and cannot set a group
earlier (see "Open").

The mend
--------

Synthesis of the top at high effort
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

High effort also builds at medium and keeps the better build. For the top it
keeps its own (FLOW-047: the medium build rates 0.1% worse), 19,899 cells
without a single inverter behind ``head_wdata`` or ``head_be``; the partition
stays at medium. Synthesis takes 12 s instead of 8. The top's equivalence
proof passes on the new netlist. Every register keeps its name and polarity,
so the scan, equivalence and register checks pair them as before.

The top's flow on that netlist (top-b30) placed 30,659 cells against 31,896,
and the band logic went back down the spine. Its global route, however,
ended one M6 track over on a gcell at u_bank1's west edge, at (145.92, 196.08)
um, whose M6 capacity is 0. With 200 rounds of the final full route (top-b32)
and with a smaller M6 reserve (top-b33) the same edge stayed over. Routed
past the overflow for a look (top-b31), the layout had 32,340 cells, 4,638
um2 and 1,258 hold buffers, and met setup by 9.1 ps on the flow's extraction.

No signal on M7 over a partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's abstract blocks M1 to M6 over its whole area and leaves M7
free, so a top route that climbs to M7 over a partition must step into the
gcells on the partition's edge, where the partition's obstruction leaves M6
no capacity. The top's signals used M7 over the partitions for two nets and
279 um of wire in top-b31 (one net, 155 um, in release 1.3). M7 is now blocked
for signals over each partition before the first global route
(flow/scripts/top_grt.tcl); the supply straps there are special wiring and
stay. The global route then ended with no edge over its tracks and 3 edges a
track over the reserve with free tracks (top-b34), and setup at global route
was -11.8 ps on two ends, against -21.7 ps on nine. This may also be why
about half of the earlier variants failed at partition edges; only this one
layout shows it.

Result
~~~~~~

Cell classes of the final DEFs with their spares (scripts/cell_classes.py),
cell area in um2:

=============================  ======  ======  ======  ========  ========  ========
class                          cells,  cells,  cells,  area,     area,     area,
                               1.2     1.3     now     1.2       1.3       now
=============================  ======  ======  ======  ========  ========  ========
logic                          13,579  15,010  13,799  1,333.87  1,434.18  1,371.57
flops and clock gates          6,021   6,005   6,005   2,205.46  2,204.06  2,200.28
setup repair buffers           4,019   4,089   3,564   283.45    407.02    272.70
spine repeaters                2,983   2,879   3,077   258.36    267.73    265.50
port buffers                   2,378   2,373   2,298   180.81    213.10    173.85
slew and wire repair buffers   1,695   1,726   1,790   147.68    185.28    159.64
hold buffers                   1,473   3,355   1,709   118.20    273.35    131.50
clock tree                     468     434     379     115.14    113.81    94.55
ECO patch gates                362     0       0       37.30     0         0
spare cells                    324     324     324     38.32     38.32     38.32
ties                           10      10      10      0.44      0.44      0.44
placed cells                   33,312  36,205  32,955  4,719.03  5,137.29  4,708.35
=============================  ======  ======  ======  ========  ========  ========

The top's own power by class, from the sign-off's power per instance
(typical corner, simulated activity; scripts/power_classes.py), in mW. The
development run's power check (top-r39, ``--only``) read no partition report,
so its total is the top's alone:

=====================  ===============  ===============  ========
class                  1.3 (top-r37)    now (top-r39)    change
=====================  ===============  ===============  ========
repeaters              8.846            8.341            -0.505
flops and clock gates  7.993            8.355            +0.362
clock tree             3.803            3.395            -0.408
logic                  2.979            2.383            -0.596
port buffers           2.083            1.732            -0.351
hold buffers           0.551            0.227            -0.324
top's own              26.254           24.432           -1.822
=====================  ===============  ===============  ========

The flops' power rose by their switching power (1.294 to 1.692 mW) and the
logic's fell by as much (2.089 to 1.678 mW): without the inverters, each port
register drives the arbiters' mux gates itself, so the load of those nets
counts to the flops. This was not measured further.

Runs
----

=========  =============================================================
run        what
=========  =============================================================
bank-m2,   release 1.2's build at commit 12075fd: the flow of 1.1, its
top-m2     functional ECO and the spares (THREADS=4). The top's final
           DEF holds 33,312 cells and 4,719.03 um2, as top-r30; flow
           slack +14.8 ps setup, +10.7 ps hold
top-b29    release 1.3's top flow again in a work tree on the partition of
           top-r37: the final DEF is top-r37's byte for byte
top-b30    the same with the top synthesized at high effort: 30,659 cells
           at placement; global route -21.7 ps on nine ends and one M6
           track over at u_bank1's west edge, so the stage failed
top-b31    top-b30 routed past the overflow, for its figures only: 32,340
           cells, 4,638 um2, 1,258 hold buffers, setup +9.1 ps and hold
           +9.9 ps on the flow's extraction, no router violation
top-b32    top-b30's global route with 200 rounds of the final full route:
           the same edge over
top-b33    top-b30's global route with an M6 reserve of 0.05: the same
           edge over
top-b34    top-b30 with M7 blocked for signals over the partitions: global
           route -11.8 ps on two ends, no edge over its tracks; final
           setup +9.3 ps, hold +13.7 ps on the flow's extraction, 32,631
           cells before the spares
bank-r24,  ``make`` in the development tree with the changes of commits
top-r39    4e1e47c and 10521f9 (the partition the same as bank-r22 byte for
           byte, the top the same as top-b34), the spares, and the top's
           sign-off checks placement, power, slack and electrical, then
           size, structure, crossings, equiv, rtl, frozen and gatesim
           (``--only``, two runs): all passed; 32,955 cells, 4,708.35 um2,
           setup +13.5 ps, hold +12.8 ps, own power 24.432 mW

bank-r25,  ``make signoff RECORD=1`` on commit fb79f92 from a clean checkout:
top-r40    SIGNOFF PASS at both levels (partition 29 checks, top 30),
           every own check passed but flat timing, which read -3.0 ps on
           one path (below); 5,003 s
bank-r26,  the changed steps of CI on commit cd6d347 (two threads): the
top-r41    partition through placement and views, the top's synthesis on
           those views (19,899 cells), its equivalence proof (exit 0) and
           the top's early sign-off (PASS; lock not applicable in that
           checkout)
top-r42    the size ECO below, in the development tree: the route stage
           on, the spares, the sign-off's parasitics, placement, slack and
           electrical checks (pass: +13.7 ps setup, +12.8 ps hold) and flat
           timing (pass)
bank-r27,  ``make signoff RECORD=1`` on commit 80b42ed from a clean checkout:
top-r43    the release's build: SIGNOFF PASS at both levels, all 17 own
           checks passed; top 32,955 cells, 4,708.38 um2, own power
           24.43 mW, setup +13.7 ps, hold +12.8 ps; flat timing +9.4 ps
           or more; records in commit 3e6ce05
=========  =============================================================

Flat timing of the scan outputs
-------------------------------

top-r40's flat timing failed on one path, from u_bank3's last scan chain to
``scan_out[23]``, which the functional mode times against the port's 100 ps
output budget: -3.0 ps. The top reads +25.9 ps on it with the partition's
timing model; flat timing adds the partition's own clock tree under the 5%
OCV and the sign-off's extraction of the top. The path runs about 700 um down
the spine, and the downsizing had left an INVx2 (``rebuffer11207``) and a BUFx2
(``load_slew14979``) on it each driving over 20 fF at about 160 ps of slew.
The routed design's size ECO (flow/ocm/eco_sizes.tcl, applied with the
downsizing) now gives them the next size up and keeps them from the
downsizing. top-r42 then read +13.4 ps on u_bank3's responses and at least
+9.4 ps on every copy.

Not checked
-----------

* The mechanism by which the M7 blockage removed the overflow was not
  proved: only top-b30's layout was routed with and without it.
* Why the hold repair pads ends that meet the margin more in one layout than
  in another was not separated from the registers' clock arrival; the tables
  above give both.
* The request registers of the new layout still get their clock later
  against the mean than those of 1.2, and 926 of them have a hold buffer
  against 552.

Commands
--------

.. code-block:: sh

   # release 1.2's layout, in a clone at 12075fd
   make -f tools/flow.mk LEVEL=ocm_bank THREADS=4 final views
   make -f tools/partition_eco.mk THREADS=4 spares eco-views
   make -f tools/top_eco.mk THREADS=4 eco

   # cells by module, for a text and views (R: an RTL tree, V: partition views)
   make -f tools/flow.mk LEVEL=ocm synth-modules MODULES_DIR=build/modules_R \
     BANK_VIEWS=V VERILOG_FILES="R/rtl/ocm_pkg.sv R/rtl/common/*.sv R/rtl/top/*.sv"
   python3 scripts/synth_modules.py 1.2=build/modules_12/ocm.v 1.3=build/modules_13/ocm.v

   # request registers and hold buffers of a final DEF with its spares (B: a build
   # folder whose ocm/final holds that layout)
   make -f tools/flow.mk LEVEL=ocm hold-arrival HOLD_BUILD=B/ocm
   python3 scripts/repair_census.py B/ocm/final/ocm.def --lef ... --arrivals B/ocm/hold_arrival.tsv

   # classes and power by class
   python3 scripts/cell_classes.py --lef ... 1.2=DEF 1.3=DEF now=DEF
   python3 scripts/power_classes.py POWER/instances.tsv DEF REPORT.json

The LEF arguments are those of the census of release 1.1 (run record "Top
area recovery").
