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
1.1      afa4be1       afa4be1         the top's repair cells taken out at their causes:
                                       placement without timing mode, planned spine
                                       repeaters, estimates from the extraction rules,
                                       routed downsizing and a slew ECO; the partition
                                       unchanged byte for byte; bank-r11 and top-r25,
                                       release build bank-r12 and top-r26, release runs
                                       bank-r9 and top-r27
1.2      e914812       07d10c9         COMMAND bit 2 clears the error counters and logs, as
                                       an ECO on the routed top of 1.1 (the flow builds 1.1
                                       and patches it), and spare cells at both levels;
                                       recorded build on 2095522 bank-r16 and top-r30,
                                       release build bank-r19 and top-r33, release runs
                                       bank-r17 and top-r31
1.3      b2bb2b3       ff0efa4         nine functional repairs at both levels, laid out
                                       again from the RTL of now with spare groups by ECO;
                                       flat timing with the SRAM derate; recorded build on
                                       389f5f7 bank-r22 and top-r37, release build bank-r23
                                       and top-r38 (run record "Release 1.3")
1.3.1    80b42ed       3e6ce05         the top laid out again: synthesis at high effort,
                                       no signal on M7 over a partition, two cells sized
                                       up for flat timing; the partition and the RTL
                                       unchanged; build bank-r27 and top-r43 (run record
                                       "Release 1.3.1")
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
bank-m1    final                  +15.7       0             +14.2     0           0         22294  86.4 x 345.6
bank-r8    sign-off               +30.1       0             +14.1     0           0         22294  86.4 x 345.6
bank-r9    sign-off, release      +30.1       0             +14.1     0           0         22294  86.4 x 345.6
bank-r10   sign-off               +30.1       0             +14.1     0           0         22294  86.4 x 345.6
bank-r11   sign-off               +30.1       0             +14.1     0           0         22294  86.4 x 345.6
bank-r12   sign-off               +30.1       0             +14.1     0           0         22294  86.4 x 345.6
bank-s1    sign-off, part         +30.1       0             +14.1     0           0         22492  86.4 x 345.6
bank-s2    sign-off               +30.1       0             +14.1     0           0         22492  86.4 x 345.6
bank-r13   sign-off, stopped      n/a         n/a           n/a       0           0         22492  86.4 x 345.6
bank-r14   sign-off               +30.1       0             +14.1     0           0         22492  86.4 x 345.6
bank-r15   sign-off, release      +30.1       0             +14.1     0           0         22492  86.4 x 345.6
bank-r16   sign-off               +30.1       0             +14.1     0           0         22492  86.4 x 345.6
bank-r17   sign-off, release      +30.1       0             +14.1     0           0         22492  86.4 x 345.6
bank-r18   sign-off               +30.1       0             +14.1     0           0         22492  86.4 x 345.6
bank-r19   sign-off               +30.1       0             +14.1     0           0         22492  86.4 x 345.6
bank-r20   sign-off               +30.1       0             +14.1     0           0         22492  86.4 x 345.6
bank-r21   sign-off, stopped      +31.2       0             +14.7     0           0         21197  86.4 x 345.6
bank-r22   sign-off               +31.2       0             +14.7     0           0         21197  86.4 x 345.6
bank-r23   sign-off               +31.2       0             +14.7     0           0         21197  86.4 x 345.6
bank-m2    final (flow)           +15.7       0             +14.2     0           0         22492  86.4 x 345.6
bank-r24   final (flow)           +10.6       0             +14.9     0           0         21197  86.4 x 345.6
bank-r25   sign-off               +31.2       0             +14.7     0           0         21197  86.4 x 345.6
bank-r26   placement              n/a         n/a           n/a       n/a         n/a       n/a    86.4 x 345.6
bank-r27   sign-off               +31.2       0             +14.7     0           0         21197  86.4 x 345.6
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
* bank-m1 is the partition of commit deb1f52 built again beside the 1.1
  runs. Its final DEF, netlist, SPEF, abstract and timing models are byte
  for byte those of bank-r8, so the partition of release 1.1 is that of
  1.0.1. The GDS differs only in the time it was written.
* bank-s1 and bank-s2 are the partition's spare-cell ECO of release 1.2
  (run record "Release 1.2"): bank-s1 passed the sign-off's frozen,
  structure, equivalence, placement, routing, slack, electrical and clock
  checks; bank-s2, its whole run, failed the bench, coverage, mutants and
  gate-level checks, which ran on the top's RTL and bench while their clear
  was half written, and passed all else.
* bank-r13 is the first ``make signoff RECORD=1`` of release 1.2, stopped
  during its sign-off when the bench found the counters and the last-error
  log disagreeing on an event that races the clear (the RTL was changed).
* bank-r14 is ``make signoff RECORD=1`` on commit d89d43f with the bench of
  the work tree, which gave SIGNOFF PASS; bank-r15 is ``signoff run
  --release`` on the same layout, which gave SIGNOFF PASS with the record
  check comparing. Both ran before the partition's write-back check was made
  to wait for a reset that has been seen, so neither stands for release 1.2.
* bank-r16 is ``make signoff RECORD=1`` on commit 2095522, beside top-r30.
  It gave SIGNOFF PASS, and its figures are the partition's record of
  release 1.2 in signoff.csv; its excerpt heads signoff_ocm_bank.txt.
  bank-r17 is ``signoff run --release`` on the same layout and RTL, with its
  own ``--out``, which gave SIGNOFF PASS with the record check comparing
  against bank-r16's figures.
* bank-r18 and bank-r19 are the partition of the two clean builds of release
  1.2, ``make signoff`` on commit e914812 with build/ empty, beside top-r32
  and top-r33; both gave SIGNOFF PASS with the record check comparing, and
  their final DEF, netlist, SPEF and views are byte for byte those of
  bank-r16. bank-r18's checkout lay where the lock check finds no locked
  limits, so that check was not applicable there; bank-r19, the release
  build, ran it. bank-r19's excerpt heads signoff_ocm_bank.txt.
* bank-r20 is the partition of ``make signoff`` on commit feb5c36 (release
  1.2 with later documents and flat-timing reports) with build/ empty, on a
  replacement machine of 15 cores at 2.0 GHz, beside top-r34 and a CI run.
  It gave SIGNOFF PASS with the record and lock checks among its 30 passed
  checks.
* bank-r21 to bank-r23 are release 1.3's: release_13.rst. bank-r21, on the
  same layout as bank-r22, passed every layout and timing check and failed
  the bench, which then ran a top that delayed its clk reset; it was stopped.
  bank-r22 is the partition of ``make signoff RECORD=1`` on commit 389f5f7,
  which gave SIGNOFF PASS; its checkout lay where the lock check finds no
  locked limits, so that check was not applicable there. bank-r23 is the
  partition of the release build, ``make signoff`` on commit b2bb2b3 with
  build/ empty: SIGNOFF PASS with the record and lock checks among its 30
  passed checks, and its final DEF, netlist, SPEF and views are byte for byte
  those of bank-r22. Its partition bench holds the idle-repair case, so its
  control mutants are 20 of 20 (bank-r22: 19 of 20). Its excerpt heads
  signoff_ocm_bank.txt.
* bank-m2 and bank-r24 to bank-r27 are release 1.3.1's: release_131.rst.
  bank-m2 is release 1.2's partition built again at commit 12075fd with its
  spares (22,492 cells). bank-r24 is ``make partition`` in the development
  tree and bank-r25 the partition of ``make signoff RECORD=1`` on commit
  fb79f92 (SIGNOFF PASS, 29 checks); both are bank-r22's layout byte for byte.
  bank-r26 is the partition of the CI steps run on commit cd6d347, through
  placement and views. bank-r27 is the partition of the release's build
  (see top-r43).
* bank-r8 is the partition of ``make signoff RECORD=1`` beside top-r23. It
  gave SIGNOFF PASS with the same figures as bank-r7. bank-r9 is
  ``signoff run --release`` on the same layout, with SIGNOFF PASS and the
  record check comparing.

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
top-m1     final                  +6.2        0             +12.8     0           0         37342  232.8 x 745.2
top-a1     placement              n/a         n/a           n/a       n/a         n/a       33106  232.8 x 745.2
top-a2     placement              n/a         n/a           n/a       n/a         n/a       33014  232.8 x 745.2
top-a3     placement              n/a         n/a           n/a       n/a         n/a       29443  232.8 x 745.2
top-a4     placement              n/a         n/a           n/a       n/a         n/a       33430  232.8 x 745.2
top-a5     placement              n/a         n/a           n/a       n/a         n/a       33288  232.8 x 745.2
top-a6     placement              n/a         n/a           n/a       n/a         n/a       n/a    232.8 x 745.2
top-a7     placement              -395        n/a           n/a       n/a         n/a       n/a    232.8 x 745.2
top-a8     placement              n/a         n/a           n/a       n/a         n/a       n/a    232.8 x 745.2
top-a9     placement              n/a         n/a           n/a       n/a         n/a       30263  232.8 x 745.2
top-a10    placement              n/a         n/a           n/a       n/a         n/a       30500  232.8 x 745.2
top-a11    placement              n/a         n/a           n/a       n/a         n/a       31364  232.8 x 745.2
top-a12    placement              n/a         n/a           n/a       n/a         n/a       33789  232.8 x 745.2
top-a13    placement              n/a         n/a           n/a       n/a         n/a       30997  232.8 x 745.2
top-b1     global route           n/a         n/a           n/a       131         n/a       n/a    232.8 x 745.2
top-b2     global route           n/a         n/a           n/a       67          n/a       n/a    232.8 x 745.2
top-b3     global route           n/a         n/a           n/a       25          n/a       n/a    232.8 x 745.2
top-b4     global route           n/a         n/a           n/a       2           n/a       n/a    232.8 x 745.2
top-b5     final                  +21.8       0             +12.9     0           0         32402  232.8 x 745.2
top-b6     clock tree             n/a         n/a           -17.3     n/a         n/a       n/a    232.8 x 745.2
top-b7     final                  n/a         n/a           n/a       0           n/a       33713  232.8 x 745.2
top-b8     final                  +9.0        0             +11.0     0           0         32415  232.8 x 745.2
top-b9     global route           n/a         n/a           n/a       over        n/a       n/a    232.8 x 745.2
top-b10    global route           n/a         n/a           n/a       2           n/a       n/a    232.8 x 745.2
top-b11    global route           n/a         n/a           n/a       n/a         n/a       n/a    232.8 x 745.2
top-b12    final                  +33.3       0             +10.4     0           0         32883  232.8 x 745.2
top-b13    final                  +8.5        0             +13.3     0           0         34541  232.8 x 745.2
top-b14    global route           n/a         n/a           n/a       2           n/a       n/a    232.8 x 745.2
top-b15    global route           n/a         n/a           n/a       4           n/a       n/a    232.8 x 745.2
top-b16    global route           n/a         n/a           n/a       1           n/a       n/a    232.8 x 745.2
top-b17    global route           n/a         n/a           n/a       1           n/a       n/a    232.8 x 745.2
top-b18    final                  +5.8        0             +11.7     0           0         33057  232.8 x 745.2
top-b19    global route           n/a         n/a           n/a       3           n/a       n/a    232.8 x 745.2
top-b20    final                  n/a         n/a           n/a       0           0         33116  232.8 x 745.2
top-b21    final                  +33.3       0             +10.4     0           0         32883  232.8 x 745.2
top-b22    global route           -140.9      -15553.9      n/a       3           n/a       30421  232.8 x 745.2
top-b23    global route           -43.9       -106.1        n/a       4           n/a       30369  232.8 x 745.2
top-b24    global route           -65.2       -1044.1       n/a       4           n/a       30407  232.8 x 745.2
top-b25    sign-off, part         +43.3       0             +10.4     0           0         32883  232.8 x 745.2
top-b26    sign-off, part         +18.8       0             +10.4     0           0         32883  232.8 x 745.2
top-b27    sign-off, part         +16.9       0             +10.4     0           0         32883  232.8 x 745.2
top-b28    sign-off, part         +17.9       0             +10.4     0           0         32883  232.8 x 745.2
top-r21    global route           n/a         n/a           n/a       1           n/a       n/a    232.8 x 745.2
top-r22    final                  +15.7       0             +10.4     0           0         32883  232.8 x 745.2
top-r23    final                  +15.7       0             +10.4     0           0         32883  232.8 x 745.2
top-r23    sign-off               +1.7        0             +10.4     0           0         32883  232.8 x 745.2
top-r24    final                  +14.9       0             +10.4     0           0         32883  232.8 x 745.2
top-r24    sign-off, part         n/a         n/a           n/a       0           n/a       32883  232.8 x 745.2
top-r25    final                  +14.9       0             +10.4     0           0         32883  232.8 x 745.2
top-r25    sign-off               +17.9       0             +10.4     0           0         32883  232.8 x 745.2
top-r26    sign-off               +17.9       0             +10.4     0           0         32883  232.8 x 745.2
top-r27    sign-off, release      +17.9       0             +10.4     0           0         32883  232.8 x 745.2
top-e1     ECO, detailed route    n/a         n/a           n/a       1,496       6,096     n/a    232.8 x 745.2
top-e2     ECO, route             n/a         n/a           n/a       190         0         n/a    232.8 x 745.2
top-e3     ECO                    n/a         n/a           n/a       n/a         n/a       n/a    232.8 x 745.2
top-e4     ECO, final             -100.0      -3651.6       +10.6     0           0         n/a    232.8 x 745.2
top-e5     ECO, final             -68.8       -2627.9       +10.1     0           0         n/a    232.8 x 745.2
top-e6     ECO, final             -64.0       -937.0        +10.8     0           0         n/a    232.8 x 745.2
top-e7     ECO, final             +14.8       0             +10.4     0           0         n/a    232.8 x 745.2
top-e8     ECO, final             +14.8       0             +10.6     0           0         n/a    232.8 x 745.2
top-e9     ECO, final             +14.5       0             +10.1     0           0         33265  232.8 x 745.2
top-e10    ECO, final             -3.5        -3.5          +10.7     0           0         n/a    232.8 x 745.2
top-e11    ECO, final             -23.1       -42.2         +10.8     0           0         n/a    232.8 x 745.2
top-e12    ECO, final             +14.8       0             +10.7     0           0         33312  232.8 x 745.2
top-s1     sign-off, part         n/a         n/a           n/a       0           0         n/a    232.8 x 745.2
top-s2     sign-off, part         n/a         n/a           n/a       0           0         n/a    232.8 x 745.2
top-s3     sign-off, part         +18.4       0             +10.6     0           0         33265  232.8 x 745.2
top-s6     sign-off, part         n/a         n/a           n/a       0           0         33265  232.8 x 745.2
top-s7     sign-off, part         +18.4       0             +10.6     0           0         33312  232.8 x 745.2
top-r28    sign-off, stopped      n/a         n/a           n/a       0           0         33312  232.8 x 745.2
top-r29    sign-off, release,     n/a         n/a           n/a       0           0         33312  232.8 x 745.2
           stopped
top-r30    sign-off               +18.4       0             +10.6     0           0         33312  232.8 x 745.2
top-r31    sign-off, release      +18.4       0             +10.6     0           0         33312  232.8 x 745.2
top-r32    sign-off               +18.4       0             +10.6     0           0         33312  232.8 x 745.2
top-r33    sign-off               +18.4       0             +10.6     0           0         33312  232.8 x 745.2
top-r34    sign-off               +18.4       0             +10.6     0           0         33312  232.8 x 745.2
top-r35    final (flow)           +10.5       0             +13.9     0           0         n/a    232.8 x 745.2
top-r36    final (flow)           +29.8       0             +13.3     0           0         n/a    232.8 x 745.2
top-r37    sign-off               +39.9       0             +13.1     0           0         36205  232.8 x 745.2
top-r38    sign-off               +39.9       0             +13.1     0           0         36205  232.8 x 745.2
top-m2     final (flow)           +14.8       0             +10.7     0           0         33312  232.8 x 745.2
top-b29    final (flow)           +29.8       0             +13.3     0           0         35881  232.8 x 745.2
top-b30    global route, failed   -21.7 (GR)  -101.8 (GR)   +10.1     1           n/a       30659  232.8 x 745.2
top-b31    final (flow)           +9.1        0             +9.9      1           0         32340  232.8 x 745.2
top-b32    global route, failed   -21.7 (GR)  -101.8 (GR)   +10.1     1           n/a       30659  232.8 x 745.2
top-b33    global route, failed   -21.7 (GR)  -101.8 (GR)   +10.1     1           n/a       30659  232.8 x 745.2
top-b34    final (flow)           +9.3        0             +13.7     0           0         32631  232.8 x 745.2
top-r39    sign-off, part         +13.5       0             +12.8     0           0         32955  232.8 x 745.2
top-r40    sign-off               +13.5       0             +12.8     0           0         32955  232.8 x 745.2
top-r41    early sign-off         n/a         n/a           n/a       n/a         n/a       19899  232.8 x 745.2
top-r42    sign-off, part         +13.7       0             +12.8     0           0         32955  232.8 x 745.2
top-r43    sign-off               +13.7       0             +12.8     0           0         32955  232.8 x 745.2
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
* top-m1 is the flow of release 1.0.1 (commit deb1f52) built again beside
  the 1.1 runs, to measure both releases on one machine with the same
  scripts. Its cell classes, cell area and flow slack are those of top-r20.
* top-a1 to top-a13 ran to the repair after placement, and top-b1 to top-b28
  on to global route or further, on the way to release 1.1
  ("Top area recovery"). Their cell count is the one at the stage reached,
  at placement for the runs that stopped at global route. top-a1 to top-a8
  kept the timing-driven placement of 1.0.1: spine nets on set layers with
  the platform's estimate (top-a1) and with estimates from the extraction
  rules (top-a2), the repair's slack spending (top-a4), a lower price of
  period (top-a5), no kept port buffers (top-a6, no change), an aim at the
  sign-off's figures (top-a7, the spine 395 ps short) and a TNS share of 0
  (top-a8, no change). top-a3 placed without timing mode, top-a9 to top-a11
  added planned spine repeaters (150, 200 and 110 um), and top-a12 and top-a13
  fenced the band's registers.
* top-b1 to top-b4 gave the spine nets layer ranges and overflowed. top-b5
  routed the planned repeaters at density 0.60. top-b6 kept the client input
  wires from the repairs and missed hold at FF by 17.3 ps after the clock
  tree, and top-b7 freed them there. top-b8 and top-b9 tried other repair
  margins, top-b10 a step of 200 um, and top-b11 the flow's own power
  recovery, which stopped with an error on the design's several corners.
  top-b12 and top-b13 placed at density 0.50 and 0.40, top-b14 placed with
  timing mode and added the repeaters after it, top-b15 to top-b17 tried a
  step of 200 um and a sizing-only repair before the buffering at density
  0.50, top-b18 set far M5 to M7 again, top-b19 and top-b20 kept the
  repeater columns 4 um from the partitions' edges, and top-b21 the routed
  repair's recovery options, which changed nothing. top-b22 to top-b24 ran
  on the release flow as committed: a sizing-only repair with a 15 ps aim
  before the buffering, density 0.60 and a step of 200 um. Every overflow
  of 1 to 4 tracks among them lies on a partition's edge or corner.
* top-b25 to top-b28 were checked by parts of the sign-off (``--only``) and
  by flat timing. top-b25 set a downsizing margin of 30 ps, which left the
  stage nothing to do. Its slack check passed, and its electrical check
  failed on 324.2 ps of slew at ``spine4986/A``. top-b26 kept the far pair's
  input paths from the downsizing (slack check only). top-b27 kept 10% of
  the slew limit in hand during the downsizing and failed on the same pin.
  top-b28 set the driver ``spine4987`` to a BUFx4f on the routed design and
  passed the slack and electrical checks and flat timing.
* top-r21 is the first build of the release flow, with the extraction rules
  read after the port buffers. It left one track over at a gcell on the
  east partitions' pin edge.
* top-r22 is the build of commit 946cbe4, whose sign-off passed the slack and
  electrical checks (``--only slack,electrical,clocks``) before its machine
  was shut down with the clocks check still running. A first
  ``make signoff RECORD=1`` of the same commit was cut off by the same
  shutdown and left nothing.
* top-r23 is ``make signoff RECORD=1`` of commit 946cbe4 with the
  downsizing open to the whole top, beside bank-r8. The sign-off gave SIGNOFF
  PASS at +1.7 ps of setup, and flat timing failed by 0.4 ps on
  ``scan_in[21]`` into ``u_bank3``, so ``make signoff`` failed and its
  figures were not kept ("Top area recovery"). bank-r9 is
  ``signoff run --release`` on its partition, the same layout as bank-r7 byte
  for byte, which gave SIGNOFF PASS with the record check comparing.
* top-r24 is ``make signoff RECORD=1`` of commit b7d768f, whose downsizing
  keeps the cells of the paths into the far pair, beside bank-r10. Its
  sign-off failed the electrical check on ``spine4986/A`` (324.2 ps of slew,
  at most 320 ps) and was stopped after it. The partition's sign-off,
  bank-r10, gave SIGNOFF PASS.
* top-r25 is ``make signoff RECORD=1`` of commit 6f5d71d, with the slew ECO
  on ``spine4987``, beside bank-r11. Both gave SIGNOFF PASS, every own check
  passed, and their figures are the record of release 1.1 in signoff.csv
  since commit afa4be1. Their excerpts follow those of the release build in
  signoff_ocm.txt and signoff_ocm_bank.txt, with the release runs top-r27
  and bank-r9.
* bank-r12 and top-r26 are the release build of 1.1, ``make signoff`` on
  commit afa4be1 from a clean checkout. Its final DEFs, netlists and the
  partition's views are byte for byte those of bank-r11 and top-r25.
  Both gave SIGNOFF PASS with the record check comparing, and every own
  check of the build passed. Their excerpts head signoff_ocm.txt and
  signoff_ocm_bank.txt.
* top-r27 is ``signoff run --release`` on top-r25's layout, beside top-r25
  and top-r26. It gave SIGNOFF PASS with the record check comparing. Its
  excerpt follows top-r25's in signoff_ocm.txt.
* top-e1 to top-e12 are the top's ECO of release 1.2 and top-s1 to top-s7
  the sign-off's checks run on them (``--only``); the run record "Release
  1.2" gives each. Slack of the ECO runs is the flow's final report on its
  own extraction; overflow in top-e1 and top-e2 is the incremental global
  route's over the adjusted capacity, and top-e1's DRC is the detailed
  router's count when it stopped. top-s1 and top-s2 failed the equivalence
  and RTL checks on 55 and 57 registers; top-s3 passed equiv, rtl, slack and
  electrical; top-s4 and top-s5 (frozen alone) found first the removed cells
  and then the spare flops unlisted; top-s6 passed every layout check, DRC
  and LVS among them, on top-e9's layout; top-s7 passed equiv, rtl, frozen,
  slack, electrical and structure on top-e12's.
* top-r28 is the top of ``make signoff RECORD=1`` beside bank-r14. Its
  gate-level check failed on the synthesis of the RTL of now from seed 1 in
  all nine runs: the partition's write-back check fired at the first edge,
  from a random start with its reset copy at 1. Every other check that ended
  passed; the run was stopped with the timing audit still running. top-r29,
  ``signoff run --release`` on the same layout, was stopped with it.
* top-r30 is ``make signoff RECORD=1`` on commit 2095522, beside bank-r16,
  after the partition's check waits for a reset that has been seen. Its
  sign-off gave SIGNOFF PASS, and its figures are the top's record of release
  1.2 in signoff.csv since commit 07d10c9; its excerpt heads signoff_ocm.txt.
  Two own checks of that build failed: flat timing and the bad-SPEF case
  stopped on the spare cells' open outputs, which the annotation check took
  for drivers without a net. Commit 8f5b3f7 leaves them out with the other
  drivers without a load; both checks were then run again on the same
  layouts and passed (flat setup +17.5 ps at the top, +22.6 ps or more in the
  copies; hold +10.6 ps and +14.1 ps).
* top-r31 is ``signoff run --release`` on top-r30's layout, with its own
  ``--out``, beside top-r30 and bank-r17. It gave SIGNOFF PASS with the
  record check comparing against the figures of commit 07d10c9; its excerpt
  heads signoff_ocm.txt.
* top-r32 and top-r33 are the top of the two clean builds of release 1.2,
  ``make signoff`` on commit e914812 with build/ empty, beside bank-r18 and
  bank-r19. Both gave SIGNOFF PASS with the record check comparing, every
  own check passed (flat timing +17.5 ps setup at the top, +22.6 ps or more
  in the copies, hold +10.6 ps and +14.1 ps), and the final DEF, netlist and
  SPEF are byte for byte those of top-r30. top-r32's lock check was not
  applicable, as bank-r18's; top-r33 is the release build, whose excerpt
  heads signoff_ocm.txt.
* top-r34 is the top of the same build as bank-r20 (commit feb5c36, build/
  empty). It gave SIGNOFF PASS with the record and lock checks among its 31
  passed checks, and all 17 own checks of ``make signoff`` passed, the flat
  timing of the ECO's cells among them. The whole build took 12,904 s. The
  sign-off's timing audit ended 8,712 s into the top's run, against 2,968 s
  in top-r33, on the slower machine with CI running beside it; it still ended
  within the configured time-out.
* top-r35 to top-r38 are release 1.3's: release_13.rst. top-r35 and top-r36
  are the flow alone, with the flow's extraction; top-r36's final netlist is
  top-r37's. top-r37 is the top of ``make signoff RECORD=1`` on commit
  389f5f7 beside bank-r22: SIGNOFF PASS, every own check passed, and its
  figures are release 1.3's record in signoff.csv since commit ff0efa4. The
  lock check was not applicable in its checkout, as in bank-r22's. The whole
  build took 5,047 s.
* top-r38 is the top of the release build of 1.3, beside bank-r23: SIGNOFF
  PASS with the record and lock checks among its 31 passed checks, all 16
  own checks of ``make signoff`` passed, and its final DEF, netlist and SPEF
  are byte for byte those of top-r37; the GDS differs in the dates it holds.
  The build took 4,964 s, beside a run of the bad copies on four cores. Its
  excerpt heads signoff_ocm.txt.
* top-m2, top-b29 to top-b34 and top-r39 to top-r43 are release 1.3.1's:
  release_131.rst. top-m2 is release 1.2's top built again at commit 12075fd
  (flow of 1.1, its functional ECO and spares), with the cell count and cell
  area of top-r30. top-b29 is release 1.3's top flow again (top-r37's final
  DEF byte for byte); top-b30 to top-b34 ran it with the top synthesized at
  high effort: top-b30, top-b32 and top-b33 failed the global-route stage on
  one M6 track over at u_bank1's west edge (with the stock rounds, 200 rounds
  and a smaller M6 reserve), top-b31 is top-b30 routed past that overflow for
  its figures only, and top-b34 blocks M7 for signals over the partitions.
  Their slack and cells are the flow's. top-r39 is the development tree's
  flow (top-b34's layout) with spares and the sign-off's placement, power,
  slack, electrical, size, structure, crossings, equiv, rtl, frozen and
  gatesim checks (``--only``, all passed). top-r40 is the top of ``make
  signoff RECORD=1`` on commit fb79f92: SIGNOFF PASS with 30 checks, and every
  own check passed but flat timing, which read -3.0 ps from u_bank3's last
  scan chain to ``scan_out[23]``. top-r41 is the top's synthesis, equivalence
  proof and early sign-off of the CI steps on commit cd6d347, on bank-r26's
  views. top-r42 is the development tree with the size ECO of commit 80b42ed:
  the sign-off's parasitics, placement, slack and electrical checks and flat
  timing passed. top-r43 is the top of the release's build, ``make signoff
  RECORD=1`` on commit 80b42ed from a clean checkout, beside bank-r27.
  Both levels gave SIGNOFF PASS (partition 29 checks, top 30; the record
  check not applicable, since the build wrote the figures, recorded in
  commit 3e6ce05), all 17 own checks passed, flat timing among them, and the
  build took 4,880 s. Its partition is bank-r22's layout byte for byte and
  its top is top-r42's.
