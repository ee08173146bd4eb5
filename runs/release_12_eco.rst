Release 1.2: clear by command and spare cells, as ECOs
======================================================

Release 1.2 changes the RTL once: ``COMMAND`` bit 2 clears the event
counters, ``LAST_ERR_ADDR``, ``LAST_ERR_SYND`` and ``HARD_LOG`` (specification,
"Errors and counters"). The change is made as an ECO on the routed top of
release 1.1, and both levels get spare cells. Neither level is synthesized,
placed or routed again: the flow builds the 1.1 layouts from committed files
(the top from the 1.1 text of its three changed files, kept in
``rtl/release_1.1``), and the ECO stages run on them in flow variants of their
own::

    make -f tools/flow.mk LEVEL=ocm_bank final views
    make -f tools/partition_eco.mk spares eco-views
    make -f tools/top_eco.mk eco

The results lie in ``build/ocm_bank/eco``, ``build/ocm_bank/eco_views`` and
``build/ocm/eco``; the top's patch and its proof in ``build/ocm/eco_patch``.
The rebuilt 1.1 top's final DEF and netlist were compared with those of the
1.1 build and are the same byte for byte, so the ECO starts from the signed-off
layout.

Partition: spare cells (bank-s1)
--------------------------------

``partition_spares.tcl`` reads the routed 1.1 partition and places 22 groups
of 9 cells on a grid of 43.2 by 31.4 um (specification, "Spare cells"). Fill
and decap cells under a group give way (98 removed, 61 placed again around the
groups), every other cell is locked while the groups are legalized, and only
the 22 tie nets are routed, incrementally. The router moved 7 existing nets
aside. The stage takes about 25 s.

=========================  ==============  ==============
figure (sign-off)          release 1.1     with spares
=========================  ==============  ==============
placed cells               22,294          22,492
cell area (um2)            2,948.67        2,972.09
wire length (um)           407,204.5       407,295.2
setup at SS (ns)           0.030082        0.030083
hold at FF (ns)            0.014053        0.014053
=========================  ==============  ==============

The frozen check, started from the 1.1 DEF, keeps ports, logic, netlist,
clock tree, placement, pins, pin order and outline with the groups
(``spare_*``) excepted, and gives cells added 198, removed 0, resized 0,
moved 0 and nets rerouted 29 (22 tie nets, 7 moved aside). ``base_layers``
cannot hold, since the groups and the fill around them are the base-layer
change itself. The tied spare flops needed no entry in any other check.

The partition's views, built again from the ECO layout, against those of
1.1 (``scripts/compare_views.py``)::

    compare_views: LEF, 592 pins and 12 obstruction layers
    compare_views: fast|slow|typical, 590 pins, 1182 arcs and 3484 tables (each)
    compare_views: 0 pin, 0 outline, 0 arc, 0 obstruction and 127 value differences
    compare_views: same pins and arcs

The abstract is the same byte for byte. The 127 value differences are table
entries that moved by 0.01 ps, one ``min_period`` by 0.00012 ns and the cell
area (15,418.1 to 15,441.6 um2).

Top: the functional patch
-------------------------

``scripts/eco_patch.py`` reads the synthesis of the 1.1 RTL, the synthesis of
the RTL of now and the 1.1 top's final netlist. The registers that the change
touches are named in ``flow/ocm/eco.mk`` (the four counters, the last-error
and hard-fault logs, and the two new registers); of these, 167 have a new
next-state cone and 2 are new. Each cone is copied from the new synthesis
down to nets that the layout already has. A net of the new synthesis is paired
with a net of the final netlist when both give the same values over biased
random patterns (the same values at the same registers, ports and partition
pins), and ABC then proves every pair equal on a combinational miter; each
counterexample joins the patterns and the patch is built again. The final
patch copies 362 gates and 2 registers and reuses 445 nets of the layout, all
proved (2 rounds, 49 counterexamples).

``top_eco.tcl`` applies it to the routed 1.1 top: the new registers become
scan flops (SDFHx1), clocked from the leaf net of the nearest register of
their module and spliced into its chain just before it; the old cones' gates
that then drive nothing are removed (312 cells); the new cells are spread by a
global placement of their own at density 0.6 and legalized with every earlier
cell locked; an input of a new cell on the root of a buffer tree moves to the
tree's nearest net; the new cells are repaired (sized and buffered) on global
routes while every earlier cell keeps its size and place, with every end but
those of the patched registers set false in the session; the spare groups
are placed; and the nets without wires, with every earlier net whose pins
changed, are routed incrementally. The stage takes about 70 s on 8 threads.

The attempts that led there:

=========  =============================================================  ===========================================
run        change                                                         result
=========  =============================================================  ===========================================
top-e1     cones copied by structure, cells at their pins' centroid, no   incremental route overflow 1,496; detailed
           repair                                                         route stopped with 6,096 violations
top-e2     cells spread by their own global placement at 0.6; repair      overflow 190, route clean; repair buffered
           with earlier nets free                                         earlier spine nets it could not mend
top-e3     the repair's cells not barred in the session                   146 barred cells (``*xp*``): stage failed
top-e4     barred list set; earlier nets held; inputs moved to the        routed; flow's final setup -100.0 ps at SS
           nearest net of their buffer tree                               on the counters (105 ends)
top-e5     RTL: the clear selects after the saturating adders             507 gates copied; final -68.8 ps
top-e6     nets reused by random values against the 1.1 synthesis         298 gates; final -64.0 ps (31 ends)
top-e7     repair timed on global routes                                  final +14.8 ps; sign-off equiv and rtl
                                                                          failed on 55 registers (top-s1)
top-e8     values matched against the final netlist, whose repair had     280 gates; equiv and rtl failed on 57
           moved some functions to other nets                             registers (top-s2)
top-e9     every pair proved by ABC, counterexamples fed back             368 gates; equiv, rtl, slack, electrical
                                                                          pass (top-s3); frozen passes with its
                                                                          list (top-s4, top-s5); the other layout
                                                                          checks, DRC and LVS pass (top-s6)
top-e10    RTL: the clear keeps the same events in counters and logs      362 gates; final -3.5 ps at SS on
           (the bench's race sweep found CE_COUNT 2 with no valid log)    ``hard_count[28]`` (1 end)
top-e11    repair of the patched ends alone (other ends set false in the  final -18.8 and -23.1 ps: the set-aside
           session), margins of 20 and 30 ps                              list held the patched registers whose
                                                                          names have brackets
top-e12    names taken from the database; margins 30 and 10 ps            patched ends -211.2 to +62.6 ps on global
                                                                          routes; final +14.8 / +10.7 ps; equiv,
                                                                          rtl, frozen, slack, electrical and
                                                                          structure pass (top-s7)
=========  =============================================================  ===========================================

top-e1's cells sat on the error log's registers in the spine, where the
tracks were already full; spreading them cut the overflow to edges that all
had free tracks. In top-e4 the copied adders' carry chain took the late
``aclk`` command (its clock arrives 83 ps after ``clk``'s) at its start; the
RTL then selected the cleared value after the adders, which is the same
function. top-e6 and top-e7 reused the 1.1 adders for the counters but
matched some nets only by random values: a counterexample with few ones set,
which no biased block had drawn, told them apart, and the sign-off's
equivalence check failed. top-e8 also showed that the 1.1 repair had moved
the function of some named nets behind inverter pairs, so the pairs are taken
from the final netlist itself. In top-e9 and top-e10 the repair of the new
cells did nothing: it goes by the worst end, which was an end of the earlier
layout that it may not change; the margins were also read in ps as 0.02 ps.
From top-e12 on, the other ends are set false in the ECO's session while the
new cells are repaired (the written constraints are the level's own).

Disturbance of the top's ECO, from the sign-off's frozen check against the
1.1 DEF (top-s7): cells added 741 (362 gates and 2 registers of the patch, 53
buffers of its repair, 324 spare cells), cells removed 312, resized 0, moved
0, nets rerouted 1,715 (the router moves neighbours of the changed nets too).
The pin lists of both levels (``make pins``) are the same as 1.1's.

Worst paths through the new logic on the flow's extraction (top-e12): setup
at SS +49.8 ps into ``u_error_log.last_addr[9]``, hold at FF +17.4 ps into
the scan input of ``u_regs.clear_command``; the new ``aclk`` command reaches
its register with 362.3 ps of setup at SS. The whole top, on the sign-off's
extraction (top-s7), has +18.4 ps of setup at SS and +10.6 ps of hold at FF.

The same paths on the sign-off's extraction, from flat timing of the release
build's layouts and parasitics (top-r33), which reports the worst path
through the ECO's 364 cells (its 362 gates and 2 registers) in each clock
group, one corner a session:

=====  =====  =========  ===================================  ===================================
check  group  slack      from                                 to
=====  =====  =========  ===================================  ===================================
setup  clk    +82.8 ps   ``u_regs.clear_command``             ``u_error_log.last_addr[9]``
setup  aclk   +374.9 ps  ``s_axil_awaddr[2]`` (input)         ``u_regs.clear_command``
hold   clk    +20.2 ps   ``u_error_log.clear_previous``       ``u_error_log.hard_count[3]``
hold   aclk   +17.0 ps   ``u_regs.write_error``               ``u_regs.clear_command`` (scan in)
=====  =====  =========  ===================================  ===================================

Setup is at SS and hold at FF. The flow's extraction gave the setup path
33 ps less. The figures come from ``make -f tools/flow.mk LEVEL=ocm
flat-timing`` run on the release build's layouts and sign-off parasitics with
the report of these paths, which was added after e914812 and changes nothing
else in the check (``make signoff`` runs it from then on);
tests/cases/flat_eco_cells_bad.sh shows that a name pattern that matches no
cell fails it.

Wire length of the top, from the sign-off's routing figures: 1,269,690 um in
release 1.1 (the record of commit afa4be1, to six figures) and 1,274,015 um
in release 1.2 (top-r30, top-r33), 4,325 um or 0.34% more for the patch, its
repair buffers, the spare groups' tie nets and the nets that the router moved
aside.

Top: spare cells
----------------

36 groups on a grid of 30 by 50 um, the points on a partition left out: 8 in
the south band and 2 columns of 14 in the spine, 324 cells, every row site
within 29.4 um of a group. The scan simulation counts 17,301 scan flops on
the chains and 124 spare flops on none (36 at the top, 22 in each partition
copy).

Sign-off
--------

The first recorded builds of release 1.2 ran into two faults, and the
release's recorded build is the third (run table, bank-r13 to top-r30):

* bank-r13 was stopped when the bench's sweep of client events across the
  clear found ``CE_COUNT`` at 2 with ``LAST_ERR_ADDR`` not valid: the counters
  took an event a cycle after the log had taken and cleared it. Commit
  d89d43f gives counters and logs one boundary.
* top-r28's gate-level check failed on the synthesis of the RTL of now from
  seed 1 in all nine runs: the partition's write-back check fired at the
  first edge, from a random start with its reset copy at 1. Release 1.1's
  synthesis had passed the same seed only by its different order of state.
  Commit fd6aeda makes the check wait for a reset that has been seen; the
  partition's netlist is unchanged.

``make signoff RECORD=1`` on commit 2095522 then gave SIGNOFF PASS at both
levels (bank-r16 29 checks, top-r30 30 checks), with the top at +18.4 ps of
setup at SS and +10.6 ps of hold at FF, 1.418% of static drop and 25.3 ps of
clock skew; its figures are in signoff.csv since commit 07d10c9. Of the
build's own checks, flat timing and its bad-SPEF case stopped on the spare
cells' open outputs (the annotation check took them for drivers without a
net); after commit 8f5b3f7 both passed on the same layouts, flat setup
+17.5 ps at the top and +22.6 ps or more in the copies. ``signoff run
--release`` on both levels (bank-r17, top-r31), each with its own ``--out``,
gave SIGNOFF PASS with the record check comparing.

The release build is one ``make signoff`` from a clean checkout of commit
e914812, which differs from 2095522 in that fix and in documents and records,
with build/ empty and the record check comparing (bank-r19, top-r33). It gave
SIGNOFF PASS at both levels, the lock check among the checks that passed; its
16 own checks passed, and its final DEFs, netlists, SPEF files and partition
views are byte for byte those of bank-r16 and top-r30 (the GDS files differ
only in the dates they hold). An earlier clean build of the same commit
(bank-r18, top-r32) passed as well, from a checkout that lay where the lock
check finds no locked limits, so that check was not applicable there.
