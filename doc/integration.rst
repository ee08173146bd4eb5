Platinum-OCM integration
========================

Platinum-OCM is a 128 KiB SRAM with SEC-DED protection, spare-column repair
and a background scrubber, built in ASAP7 for 1.066 GHz. The chip carries four
copies, one beside each compute cluster. The hardened top ``ocm`` holds four
placed copies of the bank partition ``ocm_bank`` in mirrored pairs on either
side of a north-south spine, with the client ports and the crossbar in a band
at the south end. The design itself is described in the documents
"Platinum-OCM specification" and "Platinum-OCM interface".

The figures come from the layouts of release 1.1, built by the flow of commit
6f5d71d in the recorded build (``make signoff RECORD=1``), whose runs are
bank-r11 for the partition and top-r25 for the top, each with its flow and its
sign-off, except where the table of release 1.2 below gives a figure that its
ECOs moved. Every figure names its run, as the run table of the run records
("Runs") names it, and appears once, in a table. Release 1.1 changes only the
top's layout. The top is placed without the placer's timing mode, the
repeaters on the spine wires are planned after placement, the placement
density is 0.50, and the routed design is downsized where it has slack to
spare, apart from the paths into the far pair. One spine buffer
(``spine4987``) is set to a BUFx4f on the routed design, because the
sign-off's slew limit at the next repeater needs that size (run record "Top
area recovery"). The partition is byte for byte that of release 1.0.1, in its
final DEF, netlist, SPEF, abstract and timing views, and every figure read
again from bank-r11 came out as in 1.0.1, apart from the control mutants. Both
levels are signed off (see "Sign-off results"). The release build, one
``make signoff`` from a clean checkout of commit afa4be1, is bank-r12 and
top-r26, and ``signoff run --release`` on the layouts of the recorded build is
bank-r9 and top-r27.

Two kinds of figure are estimates and are marked in the tables:

* "est. (SRAM)" rests on the kit's SRAM Liberty model, which exists for the
  typical corner only. The partition times it at SS and FF with a 10% derate
  in place of the 5% OCV, and takes its power from that model plus a stated
  full-load figure.
* "est. (model)" rests on the partition's abstract or timing model, which the
  top reads in place of the partition's layout and netlist.

A worst case over a whole level counts as an estimate when such paths take
part in it.

Release 1.3.1
-------------

Release 1.3.1 lays out the top again and keeps release 1.3's RTL, partition
layout, ports, pin order, outlines, constraints and budgets. The top is
synthesized at high effort, its signal routes keep off M7 over the
partitions, and two cells on the path from ``u_bank3``'s last scan chain to
``scan_out[23]`` take the next size up. Its build is ``make signoff
RECORD=1`` on commit 80b42ed, runs bank-r27 and top-r43. The figures of
release 1.3.1, against those of 1.3 (recorded build bank-r22 and top-r37) and
1.2 (bank-r16 and top-r30):

=========================================  ==============  ==============  ==============  =================
item                                       release 1.2     release 1.3     release 1.3.1   run
=========================================  ==============  ==============  ==============  =================
top, setup at SS                           +18.4 ps        +39.9 ps        +13.7 ps        top-r43
top, hold at FF                            +10.6 ps        +13.1 ps        +12.8 ps        top-r43
top, synthesized cells                     20,229          21,114          19,899          top-r43
top, placed cells                          33,312          36,205          32,955          top-r43
top, cell area                             4,719.03 um2    5,137.28 um2    4,708.38 um2    top-r43
top, own power                             24.75 mW        26.25 mW        24.43 mW        top-r43, bank-r27
top, clock skew                            25.3 ps         22.0 ps         22.5 ps         top-r43
top, static drop                           1.418%          1.472%          1.453%          top-r43
block, total power                         386.0 mW        386.6 mW        384.8 mW        top-r43
flat timing, setup at the top / copies     +17.5 / +22.6   +27.4 / +27.5   +13.0 / +9.4    top-r43
                                           ps              ps              ps
flat timing, hold at the top / copies      +10.6 / +14.1   +13.1 / +14.7   +12.8 / +14.7   top-r43
                                           ps              ps              ps
=========================================  ==============  ==============  ==============  =================

The partition's figures are those of release 1.3: setup +31.2 ps, hold
+14.7 ps, 21,197 placed cells, 2,878.98 um2, clock skew 16.7 ps and a static
drop of 0.362% (bank-r27).

Release 1.3
-----------

Release 1.3 repairs nine functional faults at both levels (specification,
"RTL freeze") and lays both levels out again from the RTL of now, each with
its spare groups added by an ECO on its routed layout. Its recorded build is
``make signoff RECORD=1`` on commit 389f5f7, runs bank-r22 and top-r37, and
its release build is ``make signoff`` from a clean checkout of commit b2bb2b3
(bank-r23 and top-r38). The ports, pin order, outlines, constraints and
budgets do not change. The control port adds one synchronizer of ``rst_n``
whose first stage samples on ``clk`` (see "Resets"). The figures of release
1.3, against those of 1.2 (recorded build bank-r16 and top-r30):

=========================================  ==============  ==============  =================
item                                       release 1.2     release 1.3     run
=========================================  ==============  ==============  =================
partition, setup at SS                     +30.1 ps        +31.2 ps        bank-r22
partition, hold at FF                      +14.1 ps        +14.7 ps        bank-r22
partition, placed cells                    22,492          21,197          bank-r22
partition, cell area                       2,972.09 um2    2,878.98 um2    bank-r22
partition, clock skew                      30.0 ps         16.7 ps         bank-r22
partition, static drop                     0.365%          0.362%          bank-r22
top, setup at SS                           +18.4 ps        +39.9 ps        top-r37
top, hold at FF                            +10.6 ps        +13.1 ps        top-r37
top, placed cells                          33,312          36,205          top-r37
top, cell area                             4,719 um2       5,137 um2       top-r37
top, own power                             24.75 mW        26.25 mW        top-r37, bank-r22
top, clock skew                            25.3 ps         22.0 ps         top-r37
top, static drop                           1.418%          1.472%          top-r37
block, total power                         386.0 mW        386.6 mW        top-r37
flat timing, setup at the top / copies     +17.5 / +22.6   +27.4 / +27.5   top-r37
                                           ps              ps
flat timing, hold at the top / copies      +10.6 / +14.1   +13.1 / +14.7   top-r37
                                           ps              ps
=========================================  ==============  ==============  =================

Flat timing of release 1.3 derates the SRAMs by 10%, as the partition's
constraints do, where 1.2's derated them by 5%. The sections below give the
figures of release 1.1's layouts, by run, where release 1.3 did not measure
them again; the spine buffer ``spine4987`` keeps its BUFx4f size in the new
layout too.

Placement
---------

The block's figures:

=====================  =========================================================  =======
item                   value                                                      run
=====================  =========================================================  =======
outline                232.8 um x 745.2 um (173,482.56 um2), coordinates in R0    top-r25
partitions             ``u_bank0`` (0, 48.576) R0, ``u_bank1`` (146.394, 48.576)  top-r25
                       MY, ``u_bank2`` (0, 399.552) R0, ``u_bank3`` (146.394,
                       399.552) MY, each 86.4 um x 345.6 um
south band             y = 0 to 48.6 um, client ports, crossbar, responses        top-r25
signal pins            2,410, all on the south edge                               top-r25
pin step               0.0958 um, layers turning M3, M5, M7, so each layer has a  top-r25
                       pin every 0.287 um, from 1 um inside each corner
pin drive and load     inputs driven by ``BUFx2_ASAP7_75t_R``, outputs loaded     top-r25
                       with 10 fF
=====================  =========================================================  =======

The compute clusters sit on the east and west edges, which carry no pins.
The partitions reach both edges, and the large SRAM macros of each partition
form its outer side, so the block has no margin of its own there.

Every signal pin enters on the south edge. From west to east the edge holds
the scan ports of ``u_bank0`` and ``u_bank2``, the data slices of bytes 0 to
15, then client valid, write, address, ready and response status, the clocks,
resets and error outputs, the control port, ``scan_en`` and the top's own scan
ports, then the data slices of bytes 16 to 31 and the scan ports of
``u_bank1`` and ``u_bank3``. A data slice holds one bit of all four clients
(write data of clients 0 to 3, then read data of clients 0 to 3), and each byte
starts with the four clients' byte enables. Every client's data bus is
therefore spread over the whole south edge, and the chip must bring all four
client buses (562 pins each) to that edge. No cell, tap or rail lies under the
pins.

Layers over the block
~~~~~~~~~~~~~~~~~~~~~

The block uses every layer over its whole outline:

=========  ================================================  ===========================
layer      use inside the block                              chip signals over the block
=========  ================================================  ===========================
M1, M2     cell rails and signals                            no
M3 to M6   signals of both levels, partition grid on M5, M6  no
M7         top signals, the spine over the partitions, and   no
           narrow grid straps
M8         grid straps, east-west                            east-west, between straps
M9         grid straps, north-south, bumps land on them      no
=========  ================================================  ===========================

A chip signal may cross the block only on M8, east-west, in the gaps between
the block's M8 straps. The kit asks 1.0 um of spacing from a 1.6 um strap along
a parallel run longer than 1.8 um, so the alternate gaps of 3.4 um and 4.2 um
leave about 1.4 um and 2.2 um of usable width. The M9 gaps are too narrow for
any parallel wire. No such crossing wire was present in any analysis of the
block (see "What was not checked"), so the chip's own crosstalk analysis must
include it. Wires between the two clusters that need more than these tracks
go round the block.

Power grid
----------

The block has one supply pair, VDD and VSS, and no ring. The top's grid
continues the partitions' M6 straps and carries them to M8 and M9, where the
chip feeds it from its bumps. The chip must not draw its own M8 or M9 grid over
the block. The layout also marks supply ports on the M8 strap ends at the west
edge, but the sign-off did not feed the grid there.

Straps of the top, in um from the block's south-west corner in R0:

=====  ===========  =====  ===========================  ===============================  =======
layer  direction    width  pitch of one net             first strap, centre line         run
=====  ===========  =====  ===========================  ===============================  =======
M6     east-west    0.288  5.4                          on the partitions' M6 straps     top-r25
M7     north-south  0.288  10.8, VDD and VSS 5.4 apart  VDD x = 2.556                    top-r25
M8     east-west    1.6    10.8                         VDD y = 5.473, VSS y = 10.489    top-r25
M9     north-south  1.6    5.4, VDD and VSS 2.7 apart   VDD x = 1.6, VSS x = 4.3         top-r25
=====  ===========  =====  ===========================  ===============================  =======

The M8 straps lie over the partitions' M6 supply straps, and the M7 straps join
them with stacked vias only where the two cross, which leaves M7 free for the
spine. The partitions' own grid (M1 and M2 rails, M5 and M6 straps at 5.4 um,
supply pins on M6) is inside their layout.

Feed points
~~~~~~~~~~~

The sign-off's drop analysis feeds the grid on the two or three M9 straps under
each bump pad, with ideal supplies there. The bumps it assumes are 16 um pads
on a 50 um pitch for each rail, VSS staggered against VDD:

=====  ===============================  =======================  =====  ==============  =======
net    bump centre x (um)               bump centre y (um)       bumps  M9 feed points  run
=====  ===============================  =======================  =====  ==============  =======
VDD    16.4, 66.4, 116.4, 166.4, 216.4  22.6 + 50k, k = 0 to 14  75     210             top-r25
VSS    41.4, 91.4, 141.4, 191.4         47.6 + 50k, k = 0 to 13  56     140             top-r25
=====  ===============================  =======================  =====  ==============  =======

The chip's bump map must put bumps at these positions relative to each copy,
or the static drop must be analysed again on the real map. The pattern is
symmetric about the block's north-south centre line, but the drop was
analysed in R0 only.

Static drop
~~~~~~~~~~~

The specification's limit of 2% static drop, from the bump points to the
cells, is split as 0.5% in the partition and 1.5% at the top, because the drops
of the two levels add. At the typical corner (0.7 V, 25 C), where the drop is
analysed, that is 3.5 mV and 10.5 mV. The analysis takes the power of the
workload below. The package and the chip's network above the bumps are not
part of it, and the SS timing at 0.63 V does not include any drop, so the
chip's supply budget must cover both.

==========  ====  =====  ================  ============================  =================  ===========
level       net   limit  measured          worst at (um)                 run                basis
==========  ====  =====  ================  ============================  =================  ===========
partition   VDD   0.5%   0.365%, 2.55 mV   77.004, 170.37                bank-r11           est. (SRAM)
partition   VSS   0.5%   0.280%, 1.96 mV   77.004, 170.1                 bank-r11           est. (SRAM)
top         VDD   1.5%   1.357%, 9.50 mV   189.594, 219.573              top-r25            est. (SRAM)
top         VSS   1.5%   1.418%, 9.92 mV   189.594, 219.189              top-r25            est. (SRAM)
both        any   2%     1.783%, 12.48 mV  partition VDD plus top VSS    bank-r11, top-r25  est. (SRAM)
==========  ====  =====  ================  ============================  =================  ===========

The partition's coordinates are its own, in R0, and its worst points of both
rails lie at the clock buffer of one SRAM (``u_group3``), near its spine edge.
The top's coordinates are the block's, and its worst points of both rails lie
over ``u_bank1``, on that copy's centre line. The sum adds the worst rail of
each level, which overstates the drop at any one cell, because the worst
points of the two levels lie at different places.

Clocks
------

``clk`` (938 ps) and ``aclk`` (1,876 ps) must come from one source. ``aclk``
runs at half the rate, and its rising edge coincides with every other rising
edge of ``clk`` at the block's pins. Paths between the two are timed as
ordinary synchronous paths, with one ``clk`` period in either direction and no
synchronizer, so the chip must deliver both clocks in phase at the pins. The
block's constraints take both as ideal at the pins apart from 28 ps of setup
and 8 ps of hold uncertainty, and any phase error between the pins has to fit
inside what the chip assigns to that uncertainty.

Inside the block ``clk`` first reaches the four partition clock pins and then
the top's registers, so that the top's registers meet the partitions'
registers once the partition's own insertion delay is added. ``aclk`` has a
short tree of its own, and a chain of buffers at its root brings it level with
``clk`` at the crossing registers in the lowest part of the spine. We compared
this balanced tree with a short tree without the chain and with a ``clk`` copy
of the quasi-static control registers (run record "The aclk tree and the clock
crossings", section "Conclusion"). The short tree fails setup from ``clk`` to
``aclk`` and hold the other way, and the copy would change the frozen RTL, so
the balanced tree is kept. The chain balances the two trees for one
extraction only, so the crossing must be timed on the sign-off's extraction.

=========================================  ========  ======  ========  ==========================
figure                                     value     corner  run       basis
=========================================  ========  ======  ========  ==========================
``clk``, pin to the partition clock pins   312.2 ps  SS      top-r25   flow, tree, est. (model)
partition, clock pin to registers (mean)   229.7 ps  SS      bank-r11  sign-off
partition, clock pin to registers (mean)   164.9 ps  TT      bank-r11  sign-off
partition, clock pin to registers (mean)   128.5 ps  FF      bank-r11  sign-off
partition, clock skew                      30.0 ps   worst   bank-r11  sign-off
``clk``, pin to the latest top register    596.4 ps  SS      top-r25   flow, routed, est. (model)
``clk`` at the crossing registers (mean)   585.1 ps  SS      top-r25   flow, tree
``aclk`` at the crossing registers (mean)  592.7 ps  SS      top-r25   flow, tree
``aclk`` tree before the balance chain     187.1 to  SS      top-r25   flow, tree
                                           189.0 ps
``aclk`` balance chain                     23        SS      top-r25   flow, tree
                                           buffers
skew of the top's ``clk`` tree             6.1 ps    SS      top-r25   flow, tree
skew of the top's ``aclk`` tree            1.9 ps    SS      top-r25   flow, tree
``clk`` at the top's registers (mean)      569.0 ps  SS      top-r25   sign-off, est. (model)
``clk`` at the top's registers (mean)      426.7 ps  TT      top-r25   sign-off, est. (model)
``clk`` at the top's registers (mean)      341.8 ps  FF      top-r25   sign-off, est. (model)
``aclk`` at the top's registers (mean)     558.1 ps  SS      top-r25   sign-off
``aclk`` at the top's registers (mean)     409.7 ps  TT      top-r25   sign-off
``aclk`` at the top's registers (mean)     321.9 ps  FF      top-r25   sign-off
skew at the top's registers                25.3 ps   worst   top-r25   sign-off, est. (model)
port registers, furthest from the mean     15.6 ps   FF      top-r25   sign-off, est. (model)
=========================================  ========  ======  ========  ==========================

The sign-off's clock figures of each level count that level's own registers
only, not the partitions' registers or clock pins. Its mean arrivals are the
insertion delays to which the port budgets count. The skew is the widest
spread of arrivals of one clock, over the level's clocks, both modes and every
corner, and the port register figure is the largest distance of a register at
a port from the mean of its clock (``clk`` at FF). The flow's figures describe
the tree as built. The latest register's arrival is the late one, with the 5%
derate, and the other flow figures are the tree builder's own.

Port budgets
~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's own
registers. After the tree is built, every external delay is referenced to the
register whose clock arrival lies nearest the mean, at every corner. The
partition instances are not counted in that mean. A client port budget
therefore holds when the chip's tree clocks the client's registers at the same
moment as the block's registers, which means that the chip's tree reaches the
block's ``clk`` pin earlier than those client registers by the block's mean
insertion delay (see "Clocks"). The same holds for ``aclk`` and the control
port's master, and for the receivers of the error outputs. A client whose
registers are clocked later than the block's takes the difference from its
request budget and gains it on its responses, and hold moves the other way.

==================================  =========  ==================  ===========  ==================
ports                               clock      external delay max  min          left inside
==================================  =========  ==================  ===========  ==================
``cN_req_*`` inputs                 clk        375 ps              0            512 ps
``cN_req_ready``                    clk        375 ps              0            453 ps
``cN_rsp_*``                        clk        375 ps              0            453 ps
``s_axil_*`` inputs                 aclk       938 ps              0            887 ps
``s_axil_*`` outputs                aclk       938 ps              0            828 ps
``err_*``                           clk        470 ps              0            358 ps
``scan_in``, ``scan_out`` in func   clk        100 ps              0            not used
every port in shift                 10 ns      2,500 ps            0
==================================  =========  ==================  ===========  ==================

These are the specification's budgets. The "left inside" column is the derated
time between pin and register that the specification planned. ``rst_n`` and
``aresetn`` have no budget. Only the wire to the first synchronizer stage is
bounded, to one period of its clock, and no hold check applies.

Every switching port has a buffer of its own, placed at its pin, and the
repairs leave the port nets alone. The inputs therefore reach their first
registers early, and their paths carry hold buffers for the minimum delay of
0 ps. The block's timing at sign-off and by the flow's timer:

.. list-table::
   :header-rows: 1
   :widths: 30 11 31 14 14

   * - check
     - slack
     - worst path
     - run
     - basis
   * - top, setup, SS, flow's timer
     - +14.9 ps
     - not named in the flow's report
     - top-r25
     - flow, est. (model)
   * - top, hold, FF, flow's timer
     - +10.4 ps
     - not named in the flow's report
     - top-r25
     - flow, est. (model)
   * - top, setup, func, SS
     - +17.9 ps
     - ``c3_req_be[31]`` to ``g_port[3].u_port.head_merge``
     - top-r25
     - sign-off, est. (model)
   * - top, setup, func, TT
     - +157.6 ps
     - ``c0_req_be[1]`` to ``g_port[0].u_port.head_merge``
     - top-r25
     - sign-off, est. (model)
   * - top, setup, func, FF
     - +229.8 ps
     - ``c0_req_be[1]`` to ``g_port[0].u_port.head_merge``
     - top-r25
     - sign-off, est. (model)
   * - top, hold, func, SS
     - +27.8 ps
     - ``g_port[1].u_port.skid_wdata[152]`` to ``head_be[17]``, a scan
       shift path
     - top-r25
     - sign-off, est. (model)
   * - top, hold, func, TT
     - +18.3 ps
     - ``g_arbiter[2].u_arbiter.stage_addr[5]`` to ``stage_addr[15]``, a
       scan shift path
     - top-r25
     - sign-off, est. (model)
   * - top, hold, func, FF
     - +10.4 ps
     - ``u_regs.cfg_wdata[6]`` to ``u_regs.cfg_wstrb[1]``, a scan shift
       path on ``aclk``
     - top-r25
     - sign-off, est. (model)
   * - top, setup, shift, SS
     - +6,662.6 ps
     - ``s_axil_araddr[4]`` to ``u_regs.s_axil_rdata[0]``
     - top-r25
     - sign-off, est. (model)
   * - top, setup, shift, TT
     - +6,849.9 ps
     - ``scan_in[23]`` to the ``scan_in[3]`` pin of ``u_bank3``
     - top-r25
     - sign-off, est. (model)
   * - top, setup, shift, FF
     - +6,937.5 ps
     - ``scan_in[23]`` to the ``scan_in[3]`` pin of ``u_bank3``
     - top-r25
     - sign-off, est. (model)
   * - top, hold, shift, every corner
     - as in func
     - The same paths as in func.
     - top-r25
     - sign-off, est. (model)
   * - partition, setup, func, SS
     - +30.1 ps
     - SRAM read data to ``r_syndrome[30]``
     - bank-r11
     - sign-off, est. (SRAM)
   * - partition, hold, func, FF
     - +14.1 ps
     - ``u_merge.g_entry[0].wdata[214]`` to ``wdata[221]``, a scan shift
       path
     - bank-r11
     - sign-off, est. (SRAM)

The flow's timer reads the flow's own extraction and the partition's timing
model, so its slack is no substitute for the sign-off's. At SS in mode
``func`` the sign-off's worst setup paths lie in the south band. They run from
the client request inputs and between the client ports into the ports' head
registers (+17.9 ps and up), and from the read data of ``u_bank2`` to the
response registers (+23.2 ps). The paths into the far pair keep at least
+42.4 ps (``scan_in[23]`` to the ``scan_in[3]`` pin of ``u_bank3``). Mode
``func`` does not use the scan inputs, but it times them with the 100 ps
budget of the port table.

Flat timing reads the routed netlists of both levels with the sign-off's
extraction of each, so it also times the paths between the top and the four
copies, which each level's sign-off sees only through budgets or the
partition's model. Setup is timed at SS and hold at FF, and no endpoint fails
at either corner. Each copy's paths are grouped as paths into the copy from
the top, paths inside it and paths out of it to the top, and the table gives
the worst copy of each group. Flat timing applies the
constraints' 5% derate to the SRAMs as well, where the partition's sign-off
uses 10%. The port budgets in flat timing count from the mean clock arrival
at the top's own registers, as they do in the sign-off, and the copies'
registers are left out of that mean.

.. list-table::
   :header-rows: 1
   :widths: 30 11 31 14 14

   * - check
     - slack
     - worst path
     - run
     - basis
   * - flat, setup, SS, top
     - +16.9 ps
     - ``c3_req_be[31]`` to ``g_port[3].u_port.head_merge``
     - top-r25, bank-r11
     - flat
   * - flat, setup, SS, into a copy
     - +39.2 ps
     - ``scan_in[23]`` to the scan input of ``d_merge_data[157]`` in
       ``u_bank3``
     - top-r25, bank-r11
     - flat
   * - flat, setup, SS, inside a copy
     - +33.6 ps
     - ``m_read_group[11]`` to ``r_syndrome[10]``, in every copy
     - top-r25, bank-r11
     - flat, est. (SRAM)
   * - flat, setup, SS, out of a copy
     - +24.2 ps
     - ``wb_valid`` of ``u_bank3`` to ``scan_out[20]``
     - top-r25, bank-r11
     - flat
   * - flat, hold, FF, top
     - +10.4 ps
     - ``u_regs.cfg_wdata[6]`` to ``u_regs.cfg_wstrb[1]``
     - top-r25, bank-r11
     - flat
   * - flat, hold, FF, into a copy
     - +39.1 ps
     - ``g_arbiter[0].u_arbiter.bank_req_wdata[95]`` to
       ``b_wdata[95]`` of ``u_bank0``
     - top-r25, bank-r11
     - flat
   * - flat, hold, FF, inside a copy
     - +14.1 ps
     - ``u_merge.g_entry[0].wdata[214]`` to ``wdata[221]``, in every
       copy
     - top-r25, bank-r11
     - flat, est. (SRAM)
   * - flat, hold, FF, out of a copy
     - +34.7 ps
     - ``rsp_rdata[50]`` of ``u_bank0`` to
       ``u_response.g_client[0].rdata_held[50]``
     - top-r25, bank-r11
     - flat

On the top's worst setup path, from ``c3_req_be[31]``, the flat figure is
1.0 ps below the sign-off's. The far pair has the least setup margin between
the top and the copies. Into ``u_bank3`` the worst path is +39.2 ps, from
``scan_in[23]``, and into ``u_bank2`` +72.9 ps, from the reset synchronizer.
Out of ``u_bank2`` and ``u_bank3`` it is +29.0 and +24.2 ps. The near pair
keeps 100 ps or more into and out of each copy.

An earlier build of this flow (top-r23) downsized the whole top and missed
flat timing by 0.4 ps on ``scan_in[21]`` into ``u_bank3``, so the release
keeps the 3,028 cells of the paths into the far pair out of the downsizing.

The chip should not count on more than the port budgets above at the pins.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a
two-flop synchronizer into its own domain, and every flop resets
synchronously after that, because the kit's scan flops have no asynchronous
reset. Hold each reset low for at least two rising edges of its own clock,
with that clock running. The partitions receive the synchronized ``clk``
reset and register it once more for their state, which leaves reset one
``clk`` cycle after the top's.

.. list-table::
   :header-rows: 1
   :widths: 12 10 44 34

   * - reset
     - domain
     - clears
     - keeps
   * - ``rst_n``
     - clk
     - Client ports, crossbar, bank pipelines and merge entries, the March LR
       sequencer, the scrubber, error counters, last-error and hard-fault
       logs, repair entries, unrepairable flags. The memory is closed.
     - The SRAM contents, and the ``aclk`` registers (``CTRL``,
       ``SCRUB_INTERVAL``, ``contents_valid``).
   * - ``aresetn``
     - aclk
     - The control registers return to their defaults, which turns
       scrubbing off. The AXI4-Lite transfer in progress is abandoned.
       ``contents_valid`` is cleared.
     - Everything in the ``clk`` domain. Client traffic continues.

What the ports do during each reset alone and right after it:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - ports
     - during ``rst_n``
     - after ``rst_n``
     - during ``aresetn``
     - after ``aresetn``
   * - ``cN_req_ready``
     - Low.
     - Low while the memory is closed. It rises when March LR completes or a
       restore opens the memory, and the first request is then served
       normally.
     - Unchanged.
     - Unchanged.
   * - ``cN_rsp_*``
     - Responses stop. Requests accepted before the reset get no response,
       and the clients restore their credits. A write that had reached its
       SRAM slot leaves the whole old or the whole new word.
     - Responses only to requests accepted after ready rises.
     - Unchanged.
     - Unchanged.
   * - ``err_*``
     - Low.
     - ``err_repair`` follows the entries that are written back or repaired.
     - Unchanged.
     - Unchanged.
   * - ``s_axil_*``
     - Every ready output is low. A pending config transfer completes with
       SLVERR.
     - Transfers are accepted once the ready outputs rise. No earlier
       command is carried out again.
     - Every ready output is low. The transfer in progress is abandoned, and
       a config operation that it started is dropped. An entry that such a
       write targeted holds its old or its new value.
     - Transfers are accepted once the ready outputs rise. No earlier
       command is carried out again.

Bring-up
~~~~~~~~

At power-up and after scan the memory is closed and ``contents_valid`` is
clear. The sequence is:

1. Start ``clk`` and ``aclk``, hold ``rst_n`` and ``aresetn`` low as given
   under "Resets", then release them.
2. Software starts March LR (``COMMAND`` bit 0) and waits until ``STATUS``
   shows the memory open (bit 0) and the test done (bit 2). The test takes
   about 16,450 ``clk`` cycles. A restore (``COMMAND`` bit 1) instead writes
   zeros to every row (1,024 cycles), because ``contents_valid`` is clear.
3. Software reads and keeps the 16 repair entries (``REPAIR_ENTRY`` at
   0x100 to 0x13C). After a later ``rst_n`` alone it writes them back and
   sends the restore command, and the memory opens with its data in place.

Scan
----

Scan is full, with the kit's SDFH scan flops, in 24 chains. Chain N runs from
``scan_in[N]`` to ``scan_out[N]``, and ``scan_en`` is shared. Each chain stays
within one clock domain and one level, and the RTL ties the scan outputs low.
The chains are stitched in placement order after the first placement, and once
the clock tree is built each chain is ordered again leaf by leaf, so that
neighbours in a chain mostly share a leaf buffer. Each chain keeps its flops
and its scan ports in the reorder.

=============  ===========================  ======  ========  =========  ================
chains         level                        clock   flops     out vs in  run
=============  ===========================  ======  ========  =========  ================
0, 1, 2, 4, 5  top                          clk     844 each  true       top-r25
3, 6           top                          clk     845 each  inverted   top-r25
7              top                          aclk    93        inverted   top-r25
8 to 23        chain j of ``u_bankb`` is    clk     706 each  true       bank-r11
               chain 8+4b+j
all                                                 17,299               top-r25, bank-r11
=============  ===========================  ======  ========  =========  ================

The scan flops have only an inverting output, so every flop inverts the
pattern. The column "out vs in" gives the polarity that the scan shift
simulation traced through the routed netlists of both levels, where the
partitions' chains also pass inverters. That simulation ran in the recorded
build (top-r25 and bank-r11) and traced the same polarity as in 1.0.1, and the
run column above names where the flop counts come from.

Mode ``shift`` holds ``scan_en`` high and runs both clock ports at 100 MHz
from the tester. While ``scan_en`` is high every SRAM enable is forced low and
every clock gate is open (``scan_en`` is the test enable of the clock gate
wrapper), so every flop shifts and no SRAM is accessed. ``scan_en`` is a
constant in both modes, so no path from it is signed off. It must change only
while both clocks are stopped.

After shift every flop and every SRAM word is undefined. The first
functional edge can even enable an SRAM with the request registers that were
shifted in. Both resets must follow, held as given under "Resets", and then
March LR or a restore, which zero-fills because ``contents_valid`` is clear.
The scan shift simulation did exactly this on the routed netlists of both
levels of the recorded build:

=================================================  ==============  ================
figure                                             value           run
=================================================  ==============  ================
load time of the longest chain at 100 MHz          8.45 us         top-r25
chains flushed in the scan shift simulation        24 of 24        top-r25, bank-r11
March LR after shift and both resets, to open      16,128 cycles   top-r25, bank-r11
=================================================  ==============  ================

Error outputs
-------------

The three error outputs are registered on ``clk`` and are low while ``rst_n``
holds the ``clk`` domain in reset. Their budget is in the port table above.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - port
     - kind
     - meaning
   * - ``err_ce``
     - pulse
     - High for one ``clk`` cycle after each cycle in which at least one
       corrected event was counted (``CE_COUNT``). It rises at the ``clk``
       edge after the one at which the counter takes the events.
   * - ``err_ue``
     - pulse
     - As ``err_ce``, for uncorrectable events (``UE_COUNT``).
   * - ``err_repair``
     - level
     - Some row group is flagged unrepairable (``STATUS`` bit 4), or some
       repair entry is uncorrectable (``STATUS`` bit 5). It stays high until
       the entries are written again or ``rst_n`` clears them.

Events come from client reads, from the read of a byte-masked write and from
scrub reads. Refused requests are not counted. Several events in one cycle
give one cycle of ``err_ce`` or ``err_ue``, and events in consecutive cycles
keep the output high, so the pulses do not count events. Software reads the
counters and the last-error registers for that. A receiver on another clock
must capture the one-cycle pulses on ``clk`` or stretch them before it
synchronizes them. ``err_repair`` is a level and can be synchronized directly.
While a bank has an uncorrectable repair entry, client requests to it are
answered with status 3 (refused) and zero data.

Error records
~~~~~~~~~~~~~

From release 1.2 software can clear the error records without a reset. A
write of 0x4 to ``COMMAND`` (0x008) with ``wstrb[0]`` set zeroes
``CE_COUNT``, ``UE_COUNT``, ``SOFT_COUNT``, ``HARD_COUNT``,
``LAST_ERR_ADDR``, ``LAST_ERR_SYND`` and ``HARD_LOG``, valid bits included.
The repair entries, ``UNREPAIRABLE``, ``STATUS``, ``CTRL`` and
``SCRUB_INTERVAL`` keep their values. The clear acts in every state, with the
memory open or closed and during March LR, a restore or a zero fill. It can
be combined with the other commands: 0x5 clears and starts March LR, and 0x6
clears and restores. Bits 0 and 1 then follow their usual rules, so a restore
while the memory is open is still ignored while the clear acts.

The clear has taken effect before the write response can be taken, so a read
issued after the response returns the cleared value or a later one. No event
is lost in the clear itself. An event whose ``err_ce`` or ``err_ue`` pulse
rises after the clear's ``clk`` edge is counted and logged after the clear. An
earlier one is cleared. Events counted between a read of the records and a
following clear are cleared unread, however, because no register is read and
cleared in one access.

To count events per interval:

1. Write 0x4 to ``COMMAND`` and wait for the write response.
2. At the end of the interval read ``CE_COUNT``, ``UE_COUNT``,
   ``SOFT_COUNT`` and ``HARD_COUNT``. They hold the events since the clear.
3. Write 0x4 again to start the next interval.

Where no event may be missed, software can instead leave the counters running
and take differences between successive reads, as long as no counter reaches
its saturation value of 0xFFFFFFFF.

To handle hard faults:

1. Read ``HARD_LOG``. When bit 31 is set, it gives the bank, row group and
   physical column of the last hard fault. Read the counters and the
   last-error registers too if they are needed, because the clear also
   zeroes them.
2. Act on the fault, for example by recording it for the next March LR run.
3. Write 0x4 to ``COMMAND`` and wait for the write response.
4. From then on ``HARD_LOG[31]`` set means a new hard fault, found after the
   clear. A fault found between steps 1 and 3 is cleared unread, and if it
   persists the next scrub pass finds it again.

Power
-----

The power was computed at the typical corner (0.7 V, 25 C) in mode ``func``,
with the activity of the testbench's workload run: conflict-free reads and full
writes from every client, client N to bank N, so that every bank takes an
access in every cycle. The activity comes from a simulation without cell
delays, so glitch power is left out. The top's sign-off counts each copy with
the total of the partition's own run.

==========================================================  ==========  =================  =============
item                                                        value       run                basis
==========================================================  ==========  =================  =============
workload length                                             3,097 ns    bank-r11, top-r25  sign-off
block, total                                                386.0 mW    top-r25            est. (SRAM)
four partitions, each counted with its own run              361.3 mW    top-r25, bank-r11  est. (SRAM)
top's own cells (clock, sequential, combinational)          24.72 mW    top-r25            sign-off
top's own clock                                             3.89 mW     top-r25            sign-off
one partition, total                                        90.32 mW    bank-r11           est. (SRAM)
one partition, 12 SRAM macros                               82.33 mW    bank-r11           est. (SRAM)
one partition, SRAM full-load figure within it              46.0 mW     bank-r11           est. (SRAM)
one partition, cells (clock, sequential, combinational)     7.98 mW     bank-r11           sign-off
one partition, clock                                        1.20 mW     bank-r11           sign-off
==========================================================  ==========  =================  =============

The SRAM power is what the kit's Liberty states plus the specification's
full-load figure (5 mW for each 256x128 macro and 1.5 mW for each 256x34
macro), and it dominates the total.

Hand-off views
--------------

``make handoff`` builds the views below under build/handoff/. The timing views
carry the estimates of the levels they come from.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - view
     - levels
     - notes
   * - GDS
     - ``ocm`` with the four ``ocm_bank`` merged
     - The kit's SRAM macros (``fakeram_256x128`` and ``fakeram7_256x34``)
       have no layout, so their 48 instances are empty in the GDS. The GDS
       cannot be taped out until real SRAM layout replaces them.
   * - LEF
     - ``ocm_bank``, ``ocm``
     - Abstracts of the partition and of the top.
   * - Liberty
     - ``ocm_bank``, ``ocm``
     - SS and FF, one file for each mode (``func``, ``shift``). The ``func``
       views have no scan arcs. Paths through the SRAMs are est. (SRAM), and
       the top's views est. (model).
   * - netlists
     - ``ocm_bank``, ``ocm``, flat
     - The netlist of each level with its scan chains stitched, and a flat
       netlist of both levels together.
   * - SPEF
     - ``ocm_bank``, ``ocm``
     - Slow and fast.
   * - SDC
     - ``ocm``
     - One for each mode, with the port budgets counted from the mean clock
       arrival.
   * - pin lists
     - ``ocm_bank``, ``ocm``
     - Built into build/handoff/pins/ by scripts/pin_list.py.
   * - port budgets
     - ``ocm_bank``, ``ocm``
     - The document "Platinum-OCM budgets" (doc/budgets.rst), generated by
       scripts/budgets.py.

Sign-off results
----------------

Each level was signed off on its own layout, the top with the partition's
abstract and timing model in place of each copy.

=========  ========  =======  ======  ======================================  =====================================================
level      run       verdict  passed  failed                                  not applicable
=========  ========  =======  ======  ======================================  =====================================================
partition  bank-r11  PASS     28      none                                    frozen, antenna, rebuilt, levels, faults, record
top        top-r25   PASS     29      none                                    frozen, antenna, rebuilt, faults, record
partition  bank-r9   PASS     29      none                                    frozen, antenna, rebuilt, levels, faults
top        top-r27   PASS     30      none                                    frozen, antenna, rebuilt, faults
partition  bank-r12  PASS     29      none                                    frozen, antenna, rebuilt, levels, faults
top        top-r26   PASS     30      none                                    frozen, antenna, rebuilt, faults
=========  ========  =======  ======  ======================================  =====================================================

bank-r11 and top-r25 are the recorded build. They wrote their figures into the
record (``make signoff RECORD=1``), so their record check did not compare, and
top-r25 read the partition's report of bank-r11. bank-r9 and top-r27 are the
runs under the release bars (``signoff run --release``) on the same layouts,
and they compared their figures with the record. bank-r12 and top-r26 are the
whole runs of the release build. The figures below come from bank-r11 and
top-r25.

The remaining sign-off figures of both levels:

=============================================  ============  ====================  ====================
item                                           limit         partition, bank-r11   top, top-r25
=============================================  ============  ====================  ====================
DRC violations                                 0             0                     0
DRC windows checked                            none          63 of 315             360 of 1,800
markers in rules that stock blocks break too   not judged    33,053 in 10 rules    191,828 in 14 rules
mutants caught, all                            at least 85%  96.7% (29 of 30)      100% (30 of 30)
mutants caught, control                        at least 70%  100% (20 of 20)       95.0% (19 of 20)
line coverage                                  at least 90%  100% (192 of 192)     98.9% (986 of 997)
branch coverage                                at least 90%  98.6% (69 of 70)      95.0% (384 of 404)
=============================================  ============  ====================  ====================

The top's coverage counts the partition's RTL as well. A release run counts
only the design's testbench, not the partition bench, so the partition's
control mutants in bank-r6 are 19 of 20 where bank-r5 caught all 20. bank-r7
also has 19 of 20, counting the partition bench: it caught that mutant, and
another, which changes only the clock power of the read-data register and
which bank-r6 had set aside, survived (see "What was not checked").

bank-r11 catches all 20 control mutants with the partition bench, because the
sign-off's rule set the clock-gate mutant aside again, as in bank-r5 and
bank-r6. By the design's testbench alone it catches 19 of 20 (95%). The
reset of ``rsp_valid`` is caught only by the partition bench, so the release
run bank-r9 misses it too and also counts 19 of 20.

What was not checked
--------------------

Several checks do not exist at either level, and others cover only part of
the design. The open items:

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - item
     - state
     - run
   * - SRAM timing and power
     - The kit's SRAM Liberty is typical only, so every path through an
       SRAM at SS and FF, and the power and drop built on the SRAM power,
       are estimates.
     - top-r25, bank-r11
   * - SRAM layout
     - None. DRC and LVS took the SRAMs as black boxes made of their LEF
       pins.
     - bank-r11
   * - top timing
     - Against the partition's Liberty model, not flat. Flat timing is the
       project's own check and is not part of the sign-off's verdict.
     - top-r25
   * - crosstalk
     - Not analysed at either level, and the router's own noise repairs are
       turned off, because no limit asks for them. The sign-off's extraction
       uses one set of RC rules for the slow and the fast corner, so its two
       corners see the same wire capacitance. Chip wires over the block were
       never present.
     - top-r25, bank-r11
   * - electromigration
     - Not checked, on signal nets or on the grid. The grid analysis
       prints the largest current in a grid segment with no limit applied:
       0.40 mA on VDD and on VSS in the partition, 4.46 mA on VDD and
       8.35 mA on VSS at the top.
     - top-r25, bank-r11
   * - antenna
     - Not checked anywhere, including the SRAM pins and the block's pins,
       because the kit has no antenna rules.
     - top-r25, bank-r11
   * - DRC
     - The deck ran on a fifth of the windows at each level, and markers in
       rules that stock blocks break too were not judged (see "Sign-off
       results").
     - top-r25, bank-r11
   * - LVS
     - ASAP7 has no LVS deck. Metal and vias were traced to the cells' pins,
       no device was extracted, and at the top each partition was traced to
       its pins.
     - top-r25, bank-r11
   * - static drop
     - Static only, with ideal supplies at the bump points and the bump map
       above. No dynamic drop, no package, R0 only.
     - top-r25, bank-r11
   * - power
     - One workload, no glitch power.
     - top-r25, bank-r11
   * - equivalence
     - Proved with ``scan_en`` at 0 only, and the scan outputs are not
       compared. In the partition 32 of 10,040 compare points rest on 20,000
       random cycles instead of a proof.
     - top-r25, bank-r11
   * - scan
     - Shift only. No capture mode is constrained, and no test patterns or
       fault coverage exist. ``scan_en`` is not timed.
     - top-r25, bank-r11
   * - routing rules
     - Nets with a non-default rule were held to the LEF's spacing, not to
       that rule's. Fanout is not limited.
     - top-r25, bank-r11
   * - mutants
     - The partition's survivor among all mutants, within the bars, is an
       inverted bit of the repair-entry correction that only a second upset
       shows. The reset of ``rsp_valid``, which the top does not use, is
       caught only by the partition bench, so it survives as a control
       mutant in the release run, within the bars. The top's one survivor,
       a control mutant within the bars, holds ``u_rst_sync.q`` at 1 in the
       reset of ``bank_req_valid`` in arbiter 1, and the top's bench does
       not see it. In bank-r7 a control mutant that holds the enable of the
       read-data register's clock gate on survived. It changes only clock
       power, and bank-r5, bank-r6, bank-r9 and bank-r11 set it aside by
       rule.
     - top-r25, bank-r11, bank-r9, bank-r7
   * - protocol models
     - The Murphi models leave out four clients, scrub reads and refused
       banks, and their wait bound holds for two clients and the engine
       only.
     - none
