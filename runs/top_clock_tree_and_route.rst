Top clock trees and route (top-r1 to top-r12)
==============================================

These runs took the top from its placement through the clock trees, global
and detailed routing and the GDS, first on the partition's views from its
placement (top-r1, top-r2) and then on the views from its routed database.

Clock trees
-----------

``clk`` reaches the partition clock pins first (349 to 359 ps at SS) and the
top's registers at about 621 to 656 ps, so that the top's registers meet the
partitions' registers once the partition's own insertion delay (250 to 325 ps
from its model) is added. ``aclk`` has a tree of its own of 157 ps, and a chain
of 27 buffers at its root brings it level with ``clk`` at the crossing
registers (645.3 against 641.7 ps at SS). A run with ``aclk`` 30 ps ahead of
``clk`` gave no gain after routing and was dropped.

Global route
------------

With the placement's track reserves, every full route after the repairs left
1 to 10 edges one track over capacity, all at the inner lower corner of
``u_bank0`` and in the spine at y 140 to 150 um (top-r1, top-r2, top-r4).
Soft blockages at the south pair's inner corners made it far worse (top-r3,
519 tracks). Lower reserves on every layer (flow/scripts/top_grt.tcl) and a
final full route of 100 rounds (flow/scripts/top_post_grt.tcl) brought the
overflow to 0. The result still moved from run to run by one edge, so the
stage's overflow gate decides.

Sign-off of top-r11
-------------------

A run of the timing and layout groups on top-r11 passed placement, grid,
macros, parasitics, electrical, corners, slack and routing, with +16.5 ps of
setup at SS and +8.5 ps of hold at FF. An earlier run on top-r10 had failed
electrical on the scan-enable tree (109 pins at 328.7 ps against 320 ps),
because repair leaves ``scan_en`` alone under case analysis; its 14 buffers are
now sized by the global-route hook. The static drop failed:

.. code-block:: text

   ir  VDD 1.36 % (limit 1.5 %), VSS 39.5 %: 721 nodes over the limit,
       all on the lowest follow-pin rail (y = 0)

The ground rail of the lowest row runs under the 2,410 south pins, where the
grid has no room for vias, and joins it only at the die's two ends. top-r12
removes that row, so no cell, tap or rail lies under the pins.

==============================  ===========  ===========
figure                          top-r11      top-r12
==============================  ===========  ===========
setup at SS, flow's timer       -6.6         -4.5
hold at FF, flow's timer        +8.6         +8.3
global-route overflow           0            0
router violations               0            0
cell area (um2)                 7,380        7,487
==============================  ===========  ===========

The flow's remaining misses are ``aclk`` to ``clk`` paths into
``u_scrubber.due`` and ``u_config.entry``. Sign-off's own extraction passed
them on top-r11.

Flat timing
-----------

Flat timing across both levels on top-r11 (flow/scripts/flat_timing.tcl,
each partition's netlist and parasitics read under its instance):

==========  ===========================  ===========================
copy        setup at SS: request /       hold at FF: request /
            inside / response            inside / response
==========  ===========================  ===========================
u_bank0 R0  +252.4 / +27.9 / +104.7      +40.2 / +14.7 / +59.3
u_bank1 MY  +259.1 / +25.8 / +161.3      +51.2 / +14.7 / +75.3
u_bank2 R0  +114.8 / +25.8 / +67.8       +157.0 / +14.7 / +196.1
u_bank3 MY  +107.6 / +25.8 / +48.5       +173.6 / +14.7 / +213.6
==========  ===========================  ===========================

The crossbar stage X keeps +61.9 ps on extracted wires and the far response
path +48.5 ps, so neither X nor the spine needs the reserve stage, and the
read latency stays at 7 cycles for every bank.

Whole sign-off of top-r12
-------------------------

The whole run on top-r12 (signoff_ocm.txt) passed 24 checks, among them slack
(+11.9 ps setup at SS, +7.4 ps hold at FF), routing, DRC, LVS, the static drop
(1.47% on VSS, 1.36% on VDD, within the top's 1.5%), gate simulation,
coverage, mutants and levels. It failed structure, because the control port's
constant and unread bits were not listed. They are now listed with their
reasons in signoff/ocm.toml, and a run of that check alone passes. The timing
audit behind the checks sdc, clocks, constrained and exceptions had not
finished after 60 minutes, so those four did not run. They stand in
signoff/pending, and the configuration now allows three times the time-out.

Mutants left after the new tests, all within the bars: ``older_than_engine``
of one port in ``ocm_order``, the partition's ``response_rst_n`` stuck at 1,
``restore_previous`` in the sequencer, ``scrub_accept`` in the scrubber's
``due``, and the reset of one arbiter's ``bank_req_valid``.
