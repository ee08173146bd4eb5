Runs
====

Releases
--------

A release is named by the commit whose build it rests on. The records
commit holds the figures in signoff.csv that the build's record check
compares. The run rows, records and documents of a release land after it.

=======  ============  ==============  ==================================================
version  build commit  records commit  change
=======  ============  ==============  ==================================================
1.0      571462f       a133988         first release; bank-r5 and top-r14, top-r15 repeated
                                       the top's whole run without the pending list
1.0.1    deb1f52       deb1f52         the routed repair keeps the barred cells out, the final
                                       stage fails on one, ``make signoff`` compares its
                                       record, flat timing counts the top's budgets as the
                                       sign-off does; bank-r7 and top-r20, release runs
                                       bank-r6 and top-r19
=======  ============  ==============  ==================================================

Runs
----

Every run that decided something is listed here, failed ones too. Slack is
setup at SS (0.63 V, 100 C) with 5% derates and 28 ps of uncertainty, in ps,
at the stage reached, with estimated parasitics and ideal clocks before the
clock tree. "GR" is the same analysis on global-route wires. Hold is at FF
before any hold repair unless the stage is after the clock tree. Area is the
die. A record in this folder explains each run whose name is linked.

Partition ``ocm_bank``
~~~~~~~~~~~~~~~~~~~~~~

=========  =====================  ==========  ============  ========  ==========  ========  =====  ==============
run        stage reached          WNS         TNS           hold      overflow    DRC       cells  area (um2)
=========  =====================  ==========  ============  ========  ==========  ========  =====  ==============
bank-p1a   global route           n/a         n/a           n/a       1,133       n/a       n/a    86.4 x 345.6
bank-p1b   global route           -9.2 (GR)   -12.3 (GR)    +15.2     86          n/a       23360  86.4 x 345.6
bank-p2    global route           -8.3 (GR)   n/a           n/a       2,590       n/a       22178  86.4 x 345.6
bank-p3    global route           +15.6 (GR)  0             n/a       69          n/a       20481  86.4 x 345.6
bank-c1    clock tree             -317        n/a           -431      n/a         n/a       n/a    86.4 x 345.6
bank-c3    clock tree             -59.1       -4771         +5.8      n/a         n/a       n/a    86.4 x 345.6
bank-c4    clock tree             -12.4       -51           -53.3     n/a         n/a       n/a    86.4 x 345.6
bank-g1    global route           -40.0       -374          +15.0     16          n/a       n/a    86.4 x 345.6
bank-g4    global route           -43.4       -392          +15.0     0           n/a       n/a    86.4 x 345.6
bank-r1    sign-off               +17.95      0             +13.98    0           6         n/a    86.4 x 345.6
bank-r3    sign-off               +19.7       0             +14.2     0           0         24126  86.4 x 345.6
bank-x1    global route           -26.5       n/a           +9.2      0           n/a       n/a    86.4 x 345.6
bank-x2    global route           -56.7       -555.9        +14.7     0           n/a       n/a    86.4 x 345.6
bank-x3    global route           -30.8       -370.2        +9.4      0           n/a       n/a    86.4 x 345.6
bank-x4    final                  -24.9       -112.0        +14.3     0           0         22586  86.4 x 345.6
bank-v1    sign-off, part         n/a         n/a           n/a       0           0         22586  86.4 x 345.6
bank-v2    sign-off, part         +18.6       0             +14.3     0           0         22604  86.4 x 345.6
bank-v3    global route           -16.2       -54.7         +14.5     4           n/a       n/a    86.4 x 345.6
bank-v4    sign-off               +20.2       0             +14.0     0           0         22310  86.4 x 345.6
bank-r4    final                  +15.7       0             +14.2     0           0         22294  86.4 x 345.6
bank-r4    sign-off               +30.1       0             +14.1     0           0         22294  86.4 x 345.6
bank-r5    sign-off               +30.1       0             +14.1     0           0         22294  86.4 x 345.6
bank-r6    sign-off, release      +30.1       0             +14.1     0           0         22294  86.4 x 345.6
bank-r7    sign-off               +30.1       0             +14.1     0           0         22294  86.4 x 345.6
=========  =====================  ==========  ============  ========  ==========  ========  =====  ==============

* bank-p1a and bank-p1b: bank_placement_density.rst.
* bank-p2 and bank-p3: bank_read_select.rst.
* bank-c1 to bank-r3: bank_clock_tree_and_route.rst. Slack from the clock
  tree to the global route is on the flow's constraints, where the worst
  paths start at ``scan_en``; bank-r1 and bank-r3 are sign-off figures.
* bank-x1 to bank-x4 ran from bank-r3's placement to compare ways of cutting
  hold buffers: placed_cells.rst. bank-x4 (chains ordered by clock leaf, with
  the repair on the routed design) is the one kept; its final slack is the
  flow's, on the flow's constraints.
* bank-v1 to bank-v3 are builds from a clean start on the way to the release:
  bank-v1 failed the sign-off's electrical check on one port without a
  buffer, bank-v2 passed the sign-off's timing checks with the port buffer
  hook, bank-v3 left four edges over the routing reserve, and bank-v4 failed
  its whole sign-off on equivalence, the RTL comparison and gate simulation,
  because the chain reorder had moved a shared inverter (placed_cells.rst).
* bank-r4 is the first build of ``make signoff`` on commit 9dfcee6 from a
  clean checkout. Its whole sign-off run gave SIGNOFF PASS, and its figures
  are the partition's record in signoff.csv.
* bank-r5 is the release build of ``make signoff`` on commit 571462f from a
  clean checkout, whose script only differs in the order of the two sign-off
  runs. Its layout is the same as bank-r4's.
* bank-r6 is ``signoff run --release`` on the partition of the build of
  commit 875d3bb, whose routed repair reads the barred-cell list. Its final
  DEF and views are the same, byte for byte, as bank-r5's, and it gave
  SIGNOFF PASS with the record check comparing (barred_cells.rst).
* bank-r7 is the partition of the release-1.0.1 build, ``make signoff`` on
  commit deb1f52 from a clean checkout, with the record check comparing.

Top ``ocm``
~~~~~~~~~~~

=========  =====================  ==========  ============  ========  ==========  ========  =====  ==============
run        stage reached          WNS         TNS           hold      overflow    DRC       cells  area (um2)
=========  =====================  ==========  ============  ========  ==========  ========  =====  ==============
top-p1     global route           -59 (GR)    n/a           n/a       27,606      n/a       n/a    232.8 x 745.2
top-p2     global route           -56 (GR)    n/a           n/a       3,754       n/a       n/a    232.8 x 745.2
top-p3     global route           +18.7 (GR)  0             n/a       2           n/a       32355  232.8 x 745.2
top-p4     global route           -41.4 (GR)  n/a           n/a       n/a         n/a       n/a    232.8 x 745.2
top-p5     global route           -13.2 (GR)  n/a           +4.4      n/a         n/a       36211  232.8 x 745.2
top-r2     global route           -11.8       -34.0         +5.3      10          n/a       n/a    232.8 x 745.2
top-r3     global route           -118.9      -40326        +8.3      519         n/a       n/a    232.8 x 745.2
top-r5     final                  -11.1       -56.1         +8.3      2           0         n/a    232.8 x 745.2
top-r10    final                  -10.2       -40.8         +7.9      1           0         n/a    232.8 x 745.2
top-r11    sign-off, part         +16.5       0             +8.5      0           0         n/a    232.8 x 745.2
top-r12    final                  -4.5        -5.0          +8.3      0           0         n/a    232.8 x 745.2
top-r12    sign-off               +11.9       0             +7.4      0           0         59670  232.8 x 745.2
top-x1     final                  +1.2        0             +0.7      0           0         43083  232.8 x 745.2
top-x2     final                  -27.8       -160.8        +7.4      0           0         41735  232.8 x 745.2
top-x3     final                  +10.1       0             +13.7     0           0         42254  232.8 x 745.2
top-v1     global route           +18.6       0             +10.8     2           n/a       n/a    232.8 x 745.2
top-v2     global route           +13.4       0             +10.6     1           n/a       n/a    232.8 x 745.2
top-v3     global route           -7.2        -7.2          +10.6     515         n/a       n/a    232.8 x 745.2
top-v4     final                  +33.3       0             +12.8     0           0         36424  232.8 x 745.2
top-v5     global route           n/a         n/a           n/a       15          n/a       n/a    232.8 x 745.2
top-v6     final                  +8.2        0             +8.9      0           0         35462  232.8 x 745.2
top-v7     global route           n/a         n/a           n/a       21          n/a       n/a    232.8 x 745.2
top-v8     final                  +9.8        0             +12.2     0 (1)       0         38970  232.8 x 745.2
top-r13    final                  +6.1        0             +12.8     0 (4)       0         37309  232.8 x 745.2
top-r13    sign-off, part         +9.2        0             +12.6     0           n/a       37309  232.8 x 745.2
top-r14    sign-off               +9.2        0             +12.6     0           0         37309  232.8 x 745.2
top-r15    sign-off               +9.2        0             +12.6     0           0         37309  232.8 x 745.2
top-r16    final                  +6.2        0             +12.8     0 (4)       0         37342  232.8 x 745.2
top-r16    sign-off               +20.2       0             +12.6     0           0         37342  232.8 x 745.2
top-r17    sign-off, release      n/a         n/a           n/a       0           n/a       37342  232.8 x 745.2
top-r18    sign-off               +20.2       0             +12.6     0           0         37342  232.8 x 745.2
top-r19    sign-off, release      +20.2       0             +12.6     0           0         37342  232.8 x 745.2
top-r20    sign-off               +20.2       0             +12.6     0           0         37342  232.8 x 745.2
=========  =====================  ==========  ============  ========  ==========  ========  =====  ==============

* top-p1 to top-p3 ran on a stand-in abstract of the partition (its real pin
  positions, estimated timing): top_grid_and_spine.rst.
* top-p4 and top-p5 ran on the partition's own views: top_real_views.rst.
* top-r2 to top-r12: top_clock_tree_and_route.rst. Final slack of top-r5,
  top-r10 and top-r12 is the flow's timer; top-r11 is sign-off's. The overflow
  of top-r5 and top-r10 was left by a global route whose detailed route was
  run past the stage's gate by hand. The whole sign-off run of top-r12 is in
  signoff_ocm.txt and that of bank-r3 in signoff_ocm_bank.txt.
* top-x1 to top-x3 ran from top-r12's tree with the router's noise cures off:
  placed_cells.rst.
* top-v1 to top-v8 are builds from a clean start on the way to the release
  (placed_cells.rst): top-v1 left two edges over the routing reserve, top-v2
  one with a smaller reserve on M3 and M7, top-v3 tried no reserve over the
  spine and overflowed at the south pins, and top-v4 routed with 5% on M3.
  top-v5 to top-v8 added the port buffer hook: its first buffers stood where
  the router put them (top-v5, over a partition), at their pins (top-v6),
  and among buffers that the placer had left far from their pins (top-v7,
  ``scan_out[11]`` routed through ``u_bank0``), until every port buffer was
  moved to its pin (top-v8). An overflow in brackets counts edges over the
  reserve that still have free tracks, which the stage's gate prints apart.
* top-r13 is the top of the same build of commit 9dfcee6. Its sign-off ran
  beside the partition's, and its power and IR checks found no partition
  report and could not run, so the run was stopped after the timing checks
  had passed.
* top-r14 is the release build of ``make signoff`` on commit 571462f, where
  the top's sign-off waits for the partition's. Its timing audit finished,
  and every item of every check passed, but the checks sdc, clocks,
  constrained and exceptions failed on their own rows of signoff/pending,
  which the audit's time-out in top-r12 had left and nothing now failed
  under. The run gave SIGNOFF FAIL for that reason alone.
* top-r15 is the top's whole sign-off run again on the same layout, with the
  pending list removed (commit ff0daa0). It gave SIGNOFF PASS. The whole
  sign-off runs of top-r15 and bank-r5 are in signoff_ocm.txt and
  signoff_ocm_bank.txt.
* top-r16 is the top of the build of commit 875d3bb, whose routed repair
  reads the barred-cell list: no barred cell, 37,342 placed cells
  (barred_cells.rst). Its whole sign-off run read a copy of bank-r5's report
  as the partition's. The partition's DEF is the same, but its GDS holds the
  time it was written, so the check ``levels`` failed (no run of the
  partition had judged this GDS), and the power and IR checks ran without
  the partition's figures (25.2 mW, 0.889%). The run gave SIGNOFF FAIL, and
  the figures that it recorded were not kept.
* top-r17 is ``signoff run --release`` on the same layout beside top-r16,
  with the same copied report. It was stopped after 75 minutes, before its
  audit had finished, once top-r16 had shown the fault.
* top-r18 is the whole sign-off run of the same layout with bank-r6's report
  as the partition's, with ``--record``. It gave SIGNOFF PASS, and its
  figures are the top's record in signoff.csv since commit deb1f52.
* top-r19 is ``signoff run --release`` on the same layout beside top-r18. It
  gave SIGNOFF PASS, with its record check comparing.
* top-r20 is the top of the release-1.0.1 build, ``make signoff`` on commit
  deb1f52 from a clean checkout, with the record check comparing. The whole
  sign-off runs of top-r20 and bank-r7 and the release runs top-r19 and
  bank-r6 are in signoff_ocm.txt and signoff_ocm_bank.txt.
