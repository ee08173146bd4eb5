Flat timing: port budgets from the top's own registers
======================================================

The run here is the release-1.0 build of commit 571462f, with sign-off runs
bank-r5 and top-r15 (runs/README.rst). The flat timing gave the top +25.5 ps of setup where the
sign-off gives +9.2 ps. The SDC counts its port budgets from the mean clock
arrival at the registers (``at_mean_arrival`` in /opt/signoff/sdc.tcl). In the
flat session that mean covered the top's registers and the copies' registers.
The sign-off reads the copies as macros, so its mean covers the top's 5,910
``clk`` and 93 ``aclk`` registers only.

What we changed
---------------

flow/scripts/flat_timing.tcl now reads the copies from the top's DEF and the
parasitics before the constraints. It then reads the SDC from a copy
(``flat_<corner>.sdc`` beside the report) that has one added line after
``source /opt/signoff/sdc.tcl``. That line wraps the helper's register list so
that it leaves out every register under a copy, and it records the reference
pin that ``at_mean_arrival`` picks. The report header names that pin and the
mean for each clock. The parasitics are read first so that the mean counts the
wires, as it does in the sign-off. In a trial run that picked the pin before
the SPEF, the ``clk`` mean at SS was 331.5 ps rather than 604.3 ps, the pin was
a different one, and the top came out at +12.5 ps. The session fails in these
cases:

* the SDC sources the helper other than exactly once;
* the helper lacks ``::clock_arrival::sinks``, ``::clock_arrival::mean`` or
  ``at_mean_arrival``;
* a clock has no register outside the copies;
* ``at_mean_arrival`` returns no reference pin, or is never called.

tools/flow.mk gains ``FLAT_SDC`` (default ``SDC_FILE``), and the case
tests/cases/flat_top_mean_bad.sh checks the first two failures.

Files read
----------

The scratch tree was a copy of the project. Its ``build`` held links to the
release build's files, and it wrote only its own output.

* Netlists: ``ocm/final/ocm.v`` (sha256 41e11c2e…) and
  ``ocm_bank/final/ocm_bank.v`` (1c629131…). The copies come from
  ``ocm/final/ocm.def``.
* Parasitics: ``signoff/ocm/parasitics/{SS,FF}.spef`` from top-r15
  (f779342d…) and ``signoff/ocm_bank/parasitics/{SS,FF}.spef`` from bank-r5
  (60d22db4…).
* Constraints: constraints/ocm_func.sdc (0bec94dc…), the file that the
  sign-off read.
* Sign-off: ``signoff/ocm/timing/func/SS`` (setup.rpt, sta.tsv) and
  ``func/FF`` (hold.rpt, sta.tsv). Also ``shift/SS/setup.rpt``, the only
  report that shows an output port's reference pin.

The release's own flat table used top-r14's extraction (889d1dc9…). The
script before the change gives the same figures on top-r15's extraction.

Flat figures before and after
-----------------------------

Slack in ps: setup at SS and hold at FF, with the worst copy for each group.
Each copy's "inside" group gives the same figures as the others.

========================  ==================  ==================
group                     setup before/after  hold before/after
========================  ==================  ==================
top                       +25.5 / +9.7        +12.6 / +12.6
each copy, inside         +33.6 / +33.6       +14.1 / +14.1
worst request             +102.8 / +102.8     +36.9 / +36.9
worst response            +85.8 / +103.0      +46.0 / +46.0
========================  ==================  ==================

.. code-block:: text

   budgets    aclk     mean arrival 588.2 over 93 of 93 registers (the top's own), reference u_regs.cfg_wdata[4]$_DFFE_PP_/CLK
   budgets    clk      mean arrival 604.3 over 5910 of 17254 registers (the top's own), reference u_error_log.ce_count[1]$_SDFF_PP0_/CLK
   top          -      all           12043      9.7        0.0        0

The groups that moved are scan ports to or from a copy. Those are u_bank0 and
u_bank1 ``request`` at SS (218.6 to 202.8 and 242.6 to 226.8), u_bank0,
u_bank1 and u_bank3 ``response`` at SS (up by 7 to 17 ps), and u_bank2 and
u_bank3 ``request`` at FF (up by 1.6 ps). The worst u_bank3 response path
before the change was ``wdata[241]`` to ``scan_out[23]``. Each of these paths
runs between a scan port and a copy, and its port budget counts from the
reference pin that moved. The README says that paths into and out of the
copies are not affected, which is wrong for these.

Sign-off figures for the same paths
-----------------------------------

These are the worst paths in top-r15 whose start and end both lie outside
every partition, taken from sta.tsv:

* Setup at SS: +9.2 ps, ``c2_req_be[19]`` to
  ``g_port[2].u_port.head_op[1]$_DFF_P_/D``. This is an input port, counted
  from the reference ``g_port[3].u_port.skid_wdata[72]$_DFF_P_/CLK`` (late
  arrival 649.7 ps, mean 604.1 ps). The flat "top" path is the same one:
  +9.7 ps.
* Hold at FF: +12.6 ps, ``g_port[0].u_port.head_wdata[104]$_DFF_P_`` to
  ``head_wdata[99]`` (SI). This path runs from register to register, and the
  flat run gives the same path at +12.6 ps.

Neither path touches a partition. For the paths that do, the worst SS path
is ``u_bank3/rsp_rdata[243]`` to ``rdata_held[243]``: +98.9 ps in the
sign-off and +103.0 ps flat. The worst FF path is ``bank_req_wdata[63]`` into
``u_bank0``: +37.0 ps in the sign-off and +36.9 ps flat. Those differences
come from the bank's Liberty view against its netlist.

Remaining difference and its cause
----------------------------------

Setup differs by 0.5 ps and hold by 0.0 ps. The data path is the same to
0.1 ps (421.0 ps in both). Two things make up the 0.5 ps:

* A different reference pin. The mean arrival is 604.3 ps in the flat run
  and 604.1 ps in the sign-off. In the flat session the midpoint arrivals of
  ``u_error_log.ce_count[1]`` and ``skid_wdata[72]`` are 0.005 ps apart
  (604.311 and 604.316 ps), so a 0.16 ps shift of the mean changes which pin
  is nearest. The flat run picks ``ce_count[1]``, whose late arrival is
  649.4 ps. ``skid_wdata[72]`` arrives at 650.0 ps in the flat session, and
  with that pin the flat run would give about +9.1 ps.
* Clock arrivals about 0.2 ps later along the shared ``clk`` tree (capture
  at ``head_op[1]`` 1496.8 vs 1496.6 ps). In the flat run the tree drives the
  copies' netlists and their SPEF. In the sign-off it drives the bank
  Liberty view's clock pin, and the timer is a different one (the router's
  against OpenROAD's).
  We did not split this 0.2 ps further.

At FF the ``clk`` reference is a different near-tie pin as well
(``bank_req_wdata[186]`` vs ``[154]``, mean 361.9 vs 361.8 ps). The ``aclk``
pins are the same at both corners. An input-port hold path agrees
(``s_axil_arvalid`` to ``u_regs.ar_ready``: +20.61 vs +20.6 ps).

Paths that end at an output port do not agree, and this change does not
address it. The flat run is more pessimistic there:

.. code-block:: text

   c1_rsp_rdata[37]  setup  flat +90.9   sign-off +123.0
   c3_req_ready      setup  flat +102.4  sign-off +139.0
   c1_rsp_rdata[37]  hold   flat +153.8  sign-off +174.5

The data arrival is the same (1061.9 ps). The gap is in how the two tools time
an output's reference pin:

* The router's timer, which runs the flat timing, uses its capture-side arrival (early, 559.2 + 938 ps) and adds a
  CRPR credit of 58.5 ps.
* The sign-off uses the pin's late arrival without CRPR. Its
  ``shift/SS/setup.rpt`` shows ``skid_wdata[72]`` at 10 ns + 649.7 ps on the
  capture side of ``scan_out[23]``, which is its late arrival.

The difference is about late minus early minus CRPR: 649.4 − 559.2 − 58.5 =
31.7 ps, against 32.1 ps measured. At hold the flat run is also lower, by 18
to 21 ps. That would fit the mirror case, a late arrival less CRPR against the
sign-off's early one, but we did not trace it.
None of these paths is the worst of its group today. If an output port path
ever becomes the worst, though, the flat "top" figure will read below the
sign-off's.

On the release-1.0.1 build
--------------------------

The same comparison on the build of commit deb1f52 (sign-off runs bank-r6
and top-r18, whose parasitics the flat timing read):

===========  ================  ===============  ==========================================
check        flat timing       sign-off         worst path of the top
===========  ================  ===============  ==========================================
setup at SS  +17.5             +20.2            ``c3_req_be[31]`` to
                                                ``g_port[3].u_port.head_op[0]``, in both
hold at FF   +12.6             +12.6            ``g_port[0].u_port.head_wdata[104]`` to
                                                ``head_wdata[99]``, in both
===========  ================  ===============  ==========================================

The flat run is 2.7 ps below the sign-off on the setup path. Its reference
pin (``g_arbiter[3].u_arbiter.merge_addr[3]``, late arrival 649.3 ps) lies
0.7 ps earlier than the sign-off's (``g_port[2].u_port.head_wdata[3]``,
650.0 ps), which reads in the flat run's favour. The data path is 3.6 ps
longer flat (406.0 against 402.4 ps). Every stage agrees within 0.1 ps
except the last, the wire into ``_30359_/A2`` and the AO32x1 itself:
34.1 ps flat (1.6 ps of it wire) against 30.4 ps in the sign-off, at the same
output slew and load. Both read the same SPEF, so the difference comes from
the two timers' delay calculation of that stage, which we did not split
further. Capture clock and setup time agree to 0.2 ps.
