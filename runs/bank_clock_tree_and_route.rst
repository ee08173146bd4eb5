Partition clock tree and route (bank-c1 to bank-r3)
=====================================================

These runs took the partition of bank-p3 through the clock tree, global and
detailed routing and the GDS. Figures use the flow's constraints, in which
``scan_en`` is free, so every negative slack below the global route is a path
from ``scan_en`` (to an SRAM ``ce_in`` or a clock gate's test enable) that
neither sign-off mode times. The sign-off figures are in the last table.

SRAM clock pins (bank-c1 to bank-c4)
------------------------------------

The tree builder puts the twelve SRAMs on a macro tree of their own. We take
their clock pins off the clock before the tree and hang them on the register
tree after it.

* bank-c1 hung each macro on its nearest ungated leaf. Leaves up to 180 um
  away gave up to 907 ps of latency against a register mean of 777 ps, and
  setup fell to -317 ps with -431 ps of hold. Hold repair hit its buffer limit
  (4,776).
* bank-c3 gave each macro its own BUFx4 next to its pin. The SRAMs were then
  clocked 60 to 190 ps late (setup -59.1 ps).
* bank-c4 put a BUFx12f for each macro beside the driver of the chosen tree
  net and chose the net in two measured rounds. Arrivals came within -83 to
  +70 ps of the mean (setup -12.4 ps, only on ``scan_en`` paths). A third
  round, which fits each macro's wire share, brought them to -6 to +62 ps in
  the final run.

Global route (bank-g1 to bank-g4)
---------------------------------

The router's incremental reroutes after repair left edges over capacity
(GRT-9010) without failing, so the stage now routes the whole design again
after repair and fails on any overflow in its log.

======== ======================================== ======== ===========
run      layer adjustment                         overflow setup
======== ======================================== ======== ===========
bank-g1  M2 to M4 0.25, M5 and M6 0.10            16       -40.0
bank-g2  M3 0.15                                  3        -45.8
bank-g3  M3 0.15, M5 0.05                         1        -43.5
bank-g4  M3 0.10, M5 0.05                         0        -43.4
======== ======================================== ======== ===========

The remaining edges were on M3 and in the channel east of the 256x128
macros. With ``scan_en`` held at 0 the worst setup of bank-g4 was -16.5 ps
(``rst_n`` to ``rsp_status``).

Detailed route and sign-off (bank-r1 to bank-r3)
------------------------------------------------

bank-r1 routed in 13 s with six M4 spacing faults. The first sign-off run on
it failed two layout checks:

.. code-block:: text

   FAIL  routing  rules/Metal_Spacing/M4: 6 ... _02961_ and inst:u_group1.u_ram_hi.u_fakeram
   FAIL  ir       drop/VDD: 0.83257 % (at most 0.5), 5.83 mV at rebuffer16333 (41.661, 237.33)

* The bands of row groups abutted, so the lowest pin of each upper 256x128
  macro lay 0.048 um from the obstruction of the macro below. The bands now
  stand 0.192 um apart (flow/scripts/macro_gap.tcl), and the router leaves no
  fault.
* The drop sat in the hold and repair buffers east of the large macros, fed
  only by M5 straps at full pitch. Two half-pitch M5 straps over that strip
  (flow/scripts/pdn_inner.tcl) brought it to 0.327%.

=========================  ===========  ===========
figure                     bank-r1      bank-r3
=========================  ===========  ===========
router violations          6            0
static drop, VDD           0.833%       0.327%
setup, func, SS            +17.95       +19.7
hold, func, FF             +13.98       +14.2
clock insertion delay      n/a          250 ps
clock skew                 n/a          23.3 ps
cell area                  3,192 um2    3,082 um2
utilization                53.7%        53.3%
=========================  ===========  ===========

The first sign-off run also failed gate-level simulation: the testbench read
``rsp_valid`` before reset had acted, while the netlist's registers were still
random. The testbench now judges nothing until both resets have been low for
four edges, and gate-level simulation passes from every start.

Left open
---------

About 5,100 hold buffers went in, mostly on scan shift paths and SRAM inputs.
The partition's timing models come from the flow's constraints, so they keep
the scan arcs in func.
