Partition placement density (bank-p1a, bank-p1b)
=================================================

The first placement of the full partition met 938 ps at SS after placement,
but a global route of bank-p1a, at the stock density target of 0.60, overflowed
by 1,133 tracks over the inner macros.

Diagnosis
---------

At 0.60 the placer packed the logic column next to the partition pins in the
middle of the east edge and left the bands of row groups 0 and 3 thin. The
wide buses to and from the twelve macros then met in a short stretch of the
column, and the tracks over the 256x128 macros next to it filled up.

Fix
---

We set the placement density to 0.35 (flow/ocm_bank/config.mk), so the cells
spread along the whole column and sit beside the macros that they serve.

=========  =======  ===========  ================  ==================
run        density  overflow     WNS placement     WNS global route
=========  =======  ===========  ================  ==================
bank-p1a   0.60     1,133        not recorded      not recorded
bank-p1b   0.35     86           +3.2              -9.2 (TNS -12.3)
=========  =======  ===========  ================  ==================

Paths of bank-p1b after placement (ps):

========== ====== ==================================================
stage      WNS    worst endpoint
========== ====== ==================================================
entries    +3.2   ``u_entries.g_entry[3].stored[26]`` (18 levels)
D          +12.8  ``rsp_rdata[75]`` from ``r_data[18]`` (19 levels)
allocator  +14.0  ``u_alloc.fail1_r[2]``
SRAM       +60.0  ``u_ram_ecc`` ``wd_in[21]`` from ``b_wdata``
R          +119.3 ``r_data[142]`` from ``m_read_group[2]``
========== ====== ==================================================

Left open
---------

The margin at the entries and in D was too thin for the clock tree, and the
global route of an earlier placement had shown -60 ps on ``r_data[201]``,
where one select register drove 290 mux selects through eleven buffers. These
led to the RTL changes of bank-p2. Hold repair, the clock tree and routing were
not run.
