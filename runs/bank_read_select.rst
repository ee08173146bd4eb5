Partition read select and scrub column (bank-p2, bank-p3)
==========================================================

bank-p2 took the RTL changes that the paths of bank-p1b asked for: the repair
entries correct a single error by flipping the stored bit instead of encoding
again, the syndromes are computed in R and held in 32 flops, the row-group and
steering selects are copied once per 32 logical columns, and ``rst_n`` is
registered inside the partition. Every stage then had +41 ps or more after
placement, but the global route overflowed by 2,590 tracks and showed -8.3 ps
(``wd_in[44]`` of group 0).

Diagnosis
---------

We read the congestion by direction and by region and traced the nets that
cross the worst row of the logic column (y = 145 um) back to their registers.

* 2,181 of the tracks were vertical, 1,910 of them in the logic column at y 120
  to 160 um. 409 were horizontal, over the 256x128 macros at y 140 to 200 um.
* Of about 1,100 nets across y = 145 um, the read buses were only about 200.
  The largest share (about 280) was the scrub-read column logic: a 20-bit
  steering register fanned out to 576 comparators over all columns, although
  each codeword needs one 9-bit column.
* Synthesis had regrouped the OR of the 4:1 row-group select (group 0 with 2,
  1 with 3), so every bit's select was one cluster of cells beside the 256x34
  macros, and all four groups' read wires met there.

Fix
---

* The scrub result takes the physical column from the position of the
  corrected bit, with two comparators per codeword. At most one bit of a
  codeword is corrected, so the result is exact.
* The row-group select is a tree: groups 0 and 1 are combined, 2 and 3, then a
  final OR. The pair outputs are kept through synthesis, which otherwise
  flattens the tree back into the old clusters. The 0+1 cells now sit at y 94
  to 108 um and the 2+3 cells at y 185 to 197 um.

The ports behave as before, cycle for cycle: the equivalence check proved the
new netlist equal to the old RTL, and a lockstep bench compared both over
random traffic with injected faults and resets.

========================  ==================  ==================
                          bank-p2             bank-p3
========================  ==================  ==================
overflow                  2,590               69
horizontal / vertical     409 / 2,181         26 / 43
nets across y = 145 um    M3 1,141, M5 556    M3 864, M5 404
cells                     22,178              20,481
WNS placement             +39.8               +43.3
WNS global route          -8.3                +15.6
========================  ==================  ==================

WNS by stage, placement and global route (ps):

==========  ===============  ===============
stage       bank-p2          bank-p3
==========  ===============  ===============
B           41.4 / 28.2      31.3 / 35.2
SRAM        42.5 / -8.3      37.7 / 15.6
R           63.4 / 24.2      41.8 / 22.2
D           74.7 / 6.4       51.9 / 36.6
writeback   83.9 / 63.7      103.4 / 88.4
entries     104.8 / 82.9     102.2 / 85.6
allocator   52.4 / 46.7      50.5 / 37.8
==========  ===============  ===============

Left open
---------

69 tracks of overflow remain, mostly group 3's read wires across the band-2
256x128 macro and write-data buffers in the channel between the 256x128 and
256x34 macros. Density targets of 0.30 and 0.40 gave 94 and 112 tracks, so the
remainder is left to global-route layer adjustments. The lockstep bench did
not catch a planted fault in the scrub column, which the directed bank test
and the equivalence check did.
