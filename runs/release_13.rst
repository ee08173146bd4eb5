Release 1.3: nine functional repairs, laid out again
====================================================

Release 1.3 repairs nine functional faults found by directed tests at the
ports of ``ocm`` and ``ocm_bank`` on release 1.2, gives flat timing the SRAM
derate of the partition's constraints, and takes the planned cell counts of
the limits (20,000 and 17,000). Six repairs are in the top (error pulses, the
clear's boundary, STATUS[2], the control port at ``rst_n``, ``contents_valid``
and the arbiter's hold rule) and three in the partition (config reads, the
repair allocator and the merge write-back's steering).

Why a new run and not an ECO
----------------------------

Both levels change, the partition by 26 flops and the top by a second reset
synchronizer, the arbiter's compares and a smaller error log. A run of the
flow takes about 2 minutes for the partition and 4 for the top on this
machine, so both levels are laid out again from the RTL of now, each with its
spare groups added as before by an ECO on its routed database
(``tools/partition_eco.mk spares``, ``tools/top_spares.mk spares``). The
frozen check of each level compares its final layout with the flow's routed
one. Release 1.2's functional ECO scripts (``tools/top_eco.mk``,
``flow/ocm/eco.mk``, ``scripts/eco_patch.py``, ``flow/scripts/top_eco.tcl``,
``rtl/release_1.1``) stay in the tree and run at commit 12075fd.

The control port at rst_n
-------------------------

The control port decides ``awready``, ``wready`` and ``arready`` one ``aclk``
cycle ahead, from ``clk_in_reset``. With ``rst_n`` first sampled low at a clk
edge P one cycle before an ``aclk`` edge, the clk domain takes its reset at
P+2 and the port still took a write at P+3, losing its command with OKAY.

Three repairs were weighed:

* Gating ready with ``clk_in_reset`` itself. Its flops switch at clk edges
  between ``aclk`` edges, and the outputs' budget (938 ps of external delay
  on a 1,876 ps ``aclk``) leaves no time after such an edge, so the path
  would miss by the clock-to-output and the gate.
* Delaying the clk domain's reset by two cycles (run bank-r21). The port then
  lowers ready in time, but every reset of the clk domain comes two cycles
  later, and four runs of the bench (scrub, regs, reset_clk, reset_axi)
  failed on the reset's documented timing. Withdrawn.
* A second synchronizer of ``rst_n`` whose first stage samples on clk and
  whose second is an ``aclk`` flop (``ocm_sync_fast``). It sees the reset at
  the ``aclk`` edge after the clk synchronizer's first stage, which is P+1 in
  the case above, and gates the ready outputs from an ``aclk`` flop, inside
  the budget. Kept.

Where P itself is an ``aclk`` edge, ready for P+2 was decided at P, before any
clk edge had seen the reset, and a transfer at P+2 (the edge at which the clk
domain takes its reset) cannot be refused. A ``COMMAND`` write taken there is
answered SLVERR and not carried out (interface, "CTRL, SCRUB_INTERVAL and
COMMAND"). The bench run ``commands`` checks both phases, from one edge
before to five after.

Runs
----

=========  ==============================================================
run        what
=========  ==============================================================
bank-r21   the partition of the RTL of now, flow and sign-off (-j 4) while
           the top still delayed the clk reset: every layout and timing
           check passed, the bench failed in scrub, regs, reset_clk and
           reset_axi on the delayed reset; stopped
top-r35    the top's flow with the delayed reset: final setup +10.5 ps,
           hold +13.9 ps on the flow's extraction
top-r36    the top's flow of commit 389f5f7's RTL: final setup +29.8 ps,
           hold +13.3 ps on the flow's extraction; flat timing with the
           flow's extraction and the SRAM derate +16.7 ps inside the copies;
           the same final netlist as top-r37
bank-r22,  ``make signoff RECORD=1`` on commit 389f5f7 from a clean
top-r37    checkout: SIGNOFF PASS at both levels, 16 own checks passed,
           5,047 s; figures recorded in commit ff0efa4
bank-r23,  ``make signoff`` on commit b2bb2b3 from a clean checkout, the
top-r38    record check comparing: the release build. SIGNOFF PASS at both
           levels with the record and lock checks, 16 own checks passed,
           4,964 s; final DEFs, netlists, SPEF and views byte for byte those
           of bank-r22 and top-r37
=========  ==============================================================

Figures
-------

From the sign-off reports of bank-r22 and top-r37 against release 1.2's
recorded build (bank-r16, top-r30). Figures at the SRAMs are estimates.

==================================  ================  ================
figure                              release 1.2       release 1.3
==================================  ================  ================
partition setup at SS / hold at FF  +30.1 / +14.1 ps  +31.2 / +14.7 ps
partition synthesized cells         17,099            16,945
partition placed cells              22,492            21,197
partition cell area                 2,972.09 um2      2,878.98 um2
top setup at SS / hold at FF        +18.4 / +10.6 ps  +39.9 / +13.1 ps
top synthesized cells               20,229            21,114
top placed cells                    33,312            36,205
top cell area                       4,719.01 um2      5,137.28 um2
top's own power                     24.75 mW          26.25 mW
IR drop, partition / top            0.365% / 1.418%   0.362% / 1.472%
clock skew, partition / top         30.0 / 25.3 ps    16.7 / 22.0 ps
flat setup, top / copies            +17.5 / +22.6 ps  +27.4 / +27.5 ps
flat hold, top / copies             +10.6 / +14.1 ps  +13.1 / +14.7 ps
==================================  ================  ================

Flat timing of 1.2 derated the SRAMs by 5%. With the partition's 10% the
copies' worst path is +27.5 ps, against +31.2 ps for the partition's own
sign-off.

The top grew by 2,893 placed cells. The class counts of its final DEF
(``scripts/cell_classes.py``) give 15,010 logic cells against 13,874, and
3,355 hold buffers against 1,475. Of the hold buffers, 1,293 drive the client
ports' request registers and 554 the arbiters. The top's port budgets count
from the register nearest the mean clock arrival, and the hold repair at the
client inputs follows that reference; the cause of the extra buffers was not
traced. The top's own power (the top's sign-off power less four partitions')
rose from 24.75 to 26.25 mW, above the 25.24 mW of release 1.0.1 that it was
to stay below, and the top's cells and cell area, already over their targets
in 1.2, rose further. These stay open.

Mutants
-------

bank-r22 left one control mutant of the partition alive: ``m_valid`` taken
as 1 in the allocator's second step, which made an idle cycle whose
operation code read OP_REPAIR count as a repair in stage M. A partition-bench
case added after it (commit 1a6798b) drives such an idle cycle ahead of a
repair; it fails two checks on that mutant, and bank-r23 catches 20 of 20
control mutants. The partition's other survivor, an inverted bit of a repair
entry's correction, stays (runs/mutants.rst). The top catches 30 of 30 and 20
of 20.

Not checked
-----------

The Murphi model's largest run (``messages_entries2``) passes only with more
than four free cores within its 300 s limit; ``make model`` was run on four.
CI (``.ci/run``) as a whole was not run on these commits; its bad copies
were (unit 13 of 13, top 16 of 16 caught).
