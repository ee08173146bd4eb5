The aclk tree and the clock crossings (top-r12)
===============================================

``clk`` and ``aclk`` enter on separate ports and share no clock path, so every
path between them carries the full 5% early and late derate of both trees.
The ``aclk`` tree has three levels of its own, about 150 ps at SS, and a chain
of 27 buffers at its root (``aclk_balance_*``, BUFx4f) that brings it level
with ``clk`` at the crossing registers. We compared three ways to time the
crossing:

* (a) The balanced tree of top-r12 as routed.
* (b) A short tree, with the chain taken out.
* (c) A ``clk`` copy of the quasi-static control registers, an RTL change that
  was estimated and not made.

Method
------

Every figure comes from top-r12's final database (build/ocm/final/ocm.odb)
with the partitions as their timing models and the sign-off's extraction of
top-r12 (build/signoff/ocm/parasitics), read by flow/scripts/aclk_tree.tcl
with one corner a session: setup at SS from SS.spef, hold at FF from FF.spef.

For (b) the script removes the chain with ``remove_buffers`` in a scratch copy
of the database, so that the ``aclk`` port drives the tree's first buffer
(``clkbuf_0_aclk``). The new port net is estimated from the placement, and
every other net keeps its extracted parasitics. The tree below the chain is
neither rebuilt nor routed again.

For (c) each present path from a quasi-static register is launched instead by
a copy on the endpoint's own leaf of the ``clk`` tree. Launch and capture then
share the tree, and no derate applies to the shared part. The estimated setup
slack is the present slack plus the late ``aclk`` arrival at the launching
register minus the early ``clk`` arrival at the endpoint, and hold is
estimated the other way round. The quasi-static registers are ``scrub_enable``,
``scrub_interval``, ``cfg_write``, ``cfg_bank``, ``cfg_group``, ``cfg_wdata``
and ``cfg_wstrb``, 46 flops in all. The ``cfg_*`` fields are held while a
config operation runs.

Results
-------

The "quasi-static" rows cover the paths from the registers above, and "other"
covers the pulses and status bits (``bist_command``, ``restore_command``,
``cfg_go``, ``contents_valid`` and the synchronized ``aresetn``).

===========================================  ============  ==============  ===============
figure (ps)                                  (a) balanced  (b) short       (c) ``clk`` copy
===========================================  ============  ==============  ===============
``aclk`` at crossing registers, SS late      645.9         172.6           645.9
``clk`` at crossing registers, SS late       663.0         663.0           663.0
setup at SS, ``aclk`` to ``clk``, quasi      +22.6         +495.9          +96.7
setup at SS, ``aclk`` to ``clk``, other      +101.9        +575.2          +101.9
setup at SS, ``clk`` to ``aclk``             +160.8        -252.7          +160.8
hold at FF, ``aclk`` to ``clk``, quasi       +40.7         -197.1          +109.2
hold at FF, ``aclk`` to ``clk``, other       +78.0         -159.8          +78.0
hold at FF, ``clk`` to ``aclk``              +29.6         +299.6          +29.6
hold at FF, new copy registers                                             about -55
``aclk`` to ``clk`` endpoints                182           182             34 and 46 new
endpoints to repair for hold at FF           0             182             46
hold delay to add at FF (ns)                 0             7.6 to 24.9     about 2.5
hold buffers at FF                           0             546 to 1,790    140 to 190
RTL change                                   no            no              yes
===========================================  ============  ==============  ===============

In (b) 36 of the 44 ``clk`` to ``aclk`` endpoints fail setup (-4,192.8 ps in
all), and every ``aclk`` to ``clk`` endpoint fails hold (-24,885.6 ps in all).
The buffer counts use the mean FF delay of the 5,633 hold buffers already
placed, 14.7 ps. The lower figure places the delay after each of the 51
launching registers that fail, the upper one before each failing endpoint.

.. code-block:: text

   ACLK TREE balanced, SETUP AT SS (ps), SS.spef
   aclk root chain: 27 buffers, 493.2 late, 430.5 early
   crossing registers: clk 194 at 663.0 late 572.2 early, aclk 53 at 645.9 late 563.5 early
   clk   aclk  all                44    160.8       0.0      0
   aclk  clk   all               182     22.6       0.0      0

   ACLK TREE short, SETUP AT SS (ps), SS.spef
   crossing registers: clk 194 at 663.0 late 572.2 early, aclk 53 at 172.6 late 150.1 early
   clk   aclk  all                44   -252.7   -4192.8     36
   aclk  clk   all               182    495.9       0.0      0

   ACLK TREE short, HOLD AT FF (ps), FF.spef
   aclk  clk   all               182   -197.1  -24885.6    182
   margin   ends     delay  buffers starts     delay  buffers
   0         182   24885.6     1790     51    7558.3      546

The worst paths are the same in (a) and (b): ``u_regs.scrub_interval[9]`` to
``u_scrubber.due`` for ``aclk`` to ``clk`` setup, ``u_regs.cfg_bank[0]`` to
``u_config.result[16]`` for its hold, and the status read-back from
``g_arbiter[2].u_arbiter.entry_error`` into ``u_regs.s_axil_rdata[5]`` for
``clk`` to ``aclk`` setup.

Short tree
----------

Taking the chain out moves ``aclk`` 473 ps earlier at the crossing registers.
That is the mismatch that the chain cancels, and it lands on both directions
at once. The read-back paths from the status and counters into
``s_axil_rdata`` lose it from their one ``clk`` period and fail by up to
252.7 ps. The specification ("Clocks") puts no timing exception on the
crossing, so only a pipeline stage in the RTL would mend them. Hold fails on
all 182 ``aclk`` to ``clk`` endpoints. A trial hold repair in the same
session inserted 24 buffers and found no room for more in the routed rows. The padding would also cost
about twice its FF delay at SS, which leaves about 100 ps of the 495.9 ps of
``aclk`` to ``clk`` setup.

``clk`` copy
------------

With the copies, 148 of the 182 ``aclk`` to ``clk`` endpoints see only
``clk``, among them ``u_scrubber.due`` and the ``u_config`` paths that carry the
present worst slack. Their setup rises by about 74 ps and their hold by about
69 ps, which is the derate and the mismatch of the two separate trees at the
crossing registers. A copy that branches one level of the tree above the
endpoint's leaf gives about 5 ps less. The 34 other endpoints keep their
present slack.

The copies add 46 new crossing endpoints of their own. They are register to
register, with about +690 ps of setup, but hold misses by about 55 ps at FF
(``aclk`` early at 320.2 ps, ``clk`` late at 388.6 ps, 28.0 ps clock to
output, 8 ps uncertainty, 6.3 ps hold time), and an enable mux in front of a
copy takes only part of that. The new logic is:

* A load pulse of one ``aclk`` cycle after a write of ``CTRL`` or
  ``SCRUB_INTERVAL``, detected on its rising edge in the ``clk`` domain.
* A load of the ``cfg_*`` copies on the present ``cfg_go`` edge (``start``).
* A reload after ``rst_n`` alone, because the ``aclk`` registers keep their
  values.
* The scrub copies held at their defaults while ``aclk`` is in reset, because
  ``aresetn`` alone returns the registers to their defaults.

The RTL is frozen, so this would be an ECO with its own sign-off
configuration.

Extraction
----------

The same database timed with the flow's own SPEF (build/ocm/final/ocm.spef)
puts ``clk`` at the crossing registers at 638.8 ps and ``aclk`` at 644.6 ps
(SS late), against 663.0 and 645.9 ps with the sign-off's extraction. The
``aclk`` to ``clk`` setup moves from -4.5 to +22.6 ps and the ``clk`` to
``aclk`` hold from +14.5 to +29.6 ps. The two trees share no wire and differ
in depth, so a change of extraction moves one more than the other, and the
chain balances them for one extraction only.

Conclusion
----------

Option (c) leaves the most margin, about 74 ps more on the paths that now set
the worst crossing slack, because those paths no longer depend on two separate
trees. Option (b) removes the chain's own derate (62.7 ps between late and
early at SS) but exposes the 473 ps that the chain was built to cancel, and it
fails setup in one direction and hold in the other. We keep (a) for top-r12,
which passes at the sign-off's extraction with +22.6 ps. Option (c) is the
change to make if the crossing needs more margin. Option (b) is dropped.

Not checked
-----------

* The TT corner.
* A rebuilt or rerouted ``aclk`` tree for (b), and hold repair with room for
  its buffers.
* Option (c) in RTL or layout. Its figures are estimates from the present
  paths.
* The sign-off writes one extraction for all corners (SS.spef and FF.spef are
  the same file), so the FF figures use the same wires as SS.
