Runs
====

Every run that decided something is listed here, failed ones too. Slack is
setup at SS (0.63 V, 100 C) with 5% derates and 28 ps of uncertainty, in ps,
at the stage reached, with estimated parasitics and ideal clocks before the
clock tree. "GR" is the same analysis on global-route wires. Hold is at FF
before any hold repair unless the stage is after the clock tree. Area is the
die. A record in this folder explains each run whose name is linked.

Partition ``ocm_bank``
----------------------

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
bank-r3    sign-off               +19.7       0             +14.2     0           0         n/a    86.4 x 345.6
=========  =====================  ==========  ============  ========  ==========  ========  =====  ==============

* bank-p1a and bank-p1b: bank_placement_density.rst.
* bank-p2 and bank-p3: bank_read_select.rst.
* bank-c1 to bank-r3: bank_clock_tree_and_route.rst. Slack from the clock
  tree to the global route is on the flow's constraints, where the worst
  paths start at ``scan_en``; bank-r1 and bank-r3 are sign-off figures.

Top ``ocm``
-----------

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
=========  =====================  ==========  ============  ========  ==========  ========  =====  ==============

* top-p1 to top-p3 ran on a stand-in abstract of the partition (its real pin
  positions, estimated timing): top_grid_and_spine.rst.
* top-p4 and top-p5 ran on the partition's own views: top_real_views.rst.
* top-r2 to top-r12: top_clock_tree_and_route.rst. Final slack of top-r5,
  top-r10 and top-r12 is the flow's timer; top-r11 is sign-off's. The overflow
  of top-r5 and top-r10 was left by a global route whose detailed route was
  run past the stage's gate by hand. The whole sign-off run of top-r12 is in
  signoff_ocm.txt and that of bank-r3 in signoff_ocm_bank.txt.
