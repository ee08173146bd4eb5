Barred cells in the routed repair
=================================

Release 1.0 placed 310 cells at the top that the level's own list of barred
cells names: 302 HB1xp67 and HB2xp67 delay cells as hold padding, two HB1xp67
port buffers, two HB1xp67 setup rebuffers, and four cells resized to xp
widths (two INVxp33, one INVxp67, one OAI21xp5). The sign-off accepts them,
but a hand-off netlist should not hold a cell that the level bars.

Cause
-----

The detailed-route stage loads its database afresh, and a database keeps no
barred-cell marks. The repair on the routed design ran from
``route_report.tcl`` without setting the list again, so it sized and padded
with every cell of the libraries. The partition's routed repair happened to
choose none of them.

Fix
---

``route_report.tcl`` sets ``DONT_USE_CELLS`` before the routed repair.
``scripts/barred_cells.py`` reads the final DEF in the ``final`` stage and
fails on any placed cell that the list names, with the fill cells that the
flow places by name left out (``*xp*`` matches FILLERxp5). We saw it fail on
the 1.0 top (310 cells listed by master) and pass on the 1.0 partition.
tests/cases/barred_cells_bad.sh keeps two damaged copies of the partition's
final DEF (one buffer turned into HB1xp67, one component line removed) that
the check must refuse. It runs in CI and in ``make signoff``.

Result
------

The build of commit 875d3bb (the flow of release 1.0.1) was compared with the
release-1.0 build of commit 571462f. The partition's final DEF and views came
out byte for byte the same as 1.0's, so only the top changed.

At the top the routed repair now pads hold with buffers:

=============================  ==========================  ==========================
cells                          1.0 (top-r15)               1.0.1 (top-r18)
=============================  ==========================  ==========================
hold buffers                   3,436: 2,248 BUFx2,         3,469: 2,540 BUFx2,
                               886 BUFx4, 302 HB           929 BUFx4
port buffers input193, 638     HB1xp67                     BUFx2
rebuffers 2899, 2916           HB1xp67                     BUFx4
four resized cells             INVxp33, INVxp67, OAI21xp5  INVx1, OAI21x1
barred cells                   310                         0
placed cells                   37,309                      37,342
cell area                      5,079.6 um2                 5,087.0 um2
=============================  ==========================  ==========================

So 302 delay cells gave way to 335 buffers (33 more), and the cell area grew
by 7.5 um2.

Slack in ps at the top, from the sign-off and from the flow's final report:

====================  ===============  ===============  ==============  ==============
check                 sign-off 1.0     sign-off 1.0.1   flow 1.0        flow 1.0.1
====================  ===============  ===============  ==============  ==============
setup at SS           +9.2             +20.2            +6.1            +6.2
hold at SS            +35.9            +33.9            +36.2           +33.9
setup at FF           +254.0           +254.7           +254.4          +254.4
hold at FF            +12.6            +12.6            +12.8           +12.8
====================  ===============  ===============  ==============  ==============

Hold at FF is unchanged, on the same register-to-register scan path
(``g_port[0].u_port.head_wdata[104]`` to ``head_wdata[99]``). The worst setup
path of 1.0 (``c2_req_be[19]`` to ``g_port[2].u_port.head_op[1]``, +9.2 ps)
ran through its port buffer ``input638``, which the routed repair had made an
HB1xp67 delay cell. With a BUFx2 there, that endpoint has +54.3 ps, and the
worst setup path is now ``c3_req_be[31]`` to ``g_port[3].u_port.head_op[0]``
at +20.2 ps. The input budgets count from the register nearest the mean clock
arrival, which moved from ``g_port[3].u_port.skid_wdata[72]`` to
``g_port[2].u_port.head_wdata[3]`` with a mean 0.01 ps later. Both lie at
about 650 ps of late arrival, so that change moves the budgets by well under
a picosecond.

Runs
----

* bank-r6: ``signoff run --release`` on the partition of this build, SIGNOFF
  PASS.
* top-r16: the whole sign-off of this build's top with ``--record``. It read
  the partition report of bank-r5, whose DEF is the same, but the GDS holds
  its write time, so the check ``levels`` failed (no run of the partition had
  judged this GDS) and the power and IR checks ran without the partition's
  figures (25.2 mW and 0.889% for the top alone). Its timing figures are the
  ones above. Its record was thrown away.
* top-r17: ``signoff run --release`` beside top-r16 on the same report,
  stopped when top-r16 showed the fault.
* top-r18: the whole sign-off with ``--record``, with bank-r6's report as the
  partition's, SIGNOFF PASS. Its figures are the top's record.
* top-r19: ``signoff run --release`` beside top-r18, SIGNOFF PASS.
* bank-r7 and top-r20: ``make signoff`` on commit deb1f52 from a clean
  checkout, with the record checks comparing, SIGNOFF PASS at both levels.
  Its final DEFs and netlists are byte for byte those of this build, and
  both final stages found no barred cell.

``make handoff`` on the release build took 90 seconds, and none of its three
netlists (partition, top, flat) names an HB delay cell or any of the four xp
cells that 1.0 held.
