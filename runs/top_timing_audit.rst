The top's timing audit (top-r12)
================================

In the whole sign-off run of top-r12 the sessions that time the top took
about 12 minutes, but the audit behind the checks sdc, clocks, constrained and
exceptions had not finished after 60 minutes, so none of the four ran. We read
the audit's script and its partial output before running it again.

What it does
------------

The audit is one OpenROAD session a mode. After reading the layout, the
parasitics and the constraints it lists every constraint as the timer holds
it, runs ``check_timing``, and then takes a census of what each port times,
once before and once after the path exceptions are applied. For each port it
asks the timer for every path from or to that port alone
(``find_timing_paths -path_delay min_max -from`` or ``-to`` the port). A
search from or to one pin makes the timer propagate arrivals afresh, so each
query costs about as much as timing the whole design. Only an early run groups
the bits of a bus that the constraints treat alike; a whole run asks for every
bit.

What it met
-----------

The partial output (timing/func/SS/audit.tsv) had 2,387 "before" rows of each
kind, one for every signal port, and 1,672 "after" rows when the time-out
came, all the way to ``c2_rsp_rdata[89]``:

.. code-block:: text

   12006 data_pin
    7231 sdc
    2387 before-port
    2387 before-hold
    1672 after-port
    1671 after-hold

That is about 0.8 s a query on the 59,670 placed cells of top-r12, or about
65 minutes for the two censuses of one mode. The constraints hold two delay
limits and one false path (the resets), so no exception or port group makes
the audit walk more than it must: the cost is the number of ports times the
size of the timing graph.

What we changed
---------------

Nothing in the constraints needed to change. The configuration already
allowed three times the time-out (``patience = 3``), which gave the 60 minutes
of top-r12. The count of placed cells at the top fell from 59,670 to about
37,000 once the router's noise cures were turned off (placed_cells.rst),
which shortened the timing sessions from 9 to 3 minutes. The audit itself
did not speed up as much: in a first whole run of the new layout, beside the
partition's sign-off and the top's other checks, it covered about 1,125 ports
of one mode in 18 minutes, again close to one search a second. The
configuration now allows six times the time-out (``patience = 6``, two hours
for the audit). The audit of the release run is timed in the sign-off report
excerpt (signoff_ocm.txt).
