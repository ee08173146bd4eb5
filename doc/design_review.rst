Design review
=============

The plan was reviewed twice, each time by reviewers who had no part in it and
worked from the requirements and the plan alone. They worked concrete cases
through it and reported only faults they could show. Every row below changed
the plan as stated, and the specification holds the result. The last column
names the testbench run or flow step that covers the case. Changes made after
the RTL freeze follow the two reviews, each with its reason.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A column of a row group is repaired and written. ``rst_n`` alone clears the
       repair entries while the SRAM keeps its data, and a read right after the
       reset takes every logical column from the unshifted physical one. About
       28% of fill-pattern words come back wrong with status OK or CE.
     - serious
     - The memory leaves ``rst_n`` closed, with ready low until March LR
       completes or software restores the entries and sends the restore
       command.
     - bench run reset_clk
   * - R2
     - A BIST start that crosses as a toggle stays at 1. A reset of one domain
       alone clears the other side's copy, and the first cycle after it reruns
       March LR, which zeroes the memory.
     - serious
     - Every ``aclk`` to ``clk`` command is a one-cycle pulse detected by its
       rising edge. No toggle pair crosses.
     - bench runs reset_clk and reset_axi
   * - R3
     - ``rst_n`` alone drops a pending config read, so RVALID never rises. Or
       ``aresetn`` abandons the transfer but not the operation, and the next read
       gets the stale result.
     - serious
     - A pending config transfer completes with SLVERR when the ``clk`` domain
       enters reset. The ``clk`` side drops its config operation on ``aresetn``.
       AXI ready stays low while one is pending.
     - bench runs reset_clk and reset_axi
   * - R4
     - A fixed poison pattern over an uncorrectable codeword lies two bits from
       a valid codeword, so a stuck column turns it into a corrected word with
       wrong data. A scrub of a word with one corrected and one uncorrectable
       codeword either re-encodes the bad one silently or misclassifies the
       good one.
     - serious
     - Every write-back rewrites the row. An uncorrectable codeword not fully
       overwritten is written back as read, through the same steering. No
       poison. Only corrected codewords are classified, and a scrubbed word
       with an uncorrectable codeword is counted and logged but neither
       written back nor classified.
     - bench runs merge and scrub
   * - R5
     - A merge entry is held from grant to write-back, so back-to-back merge
       writes to one bank cannot run at the rate first assumed.
     - serious
     - A merge write holds the bank for two slots. The specification states
       the rate for each ``MERGE_ENTRIES`` (one per three cycles with two).
     - bench run merge
   * - R6
     - The stage budget left out clock to Q and setup. With LVT scan flops a
       stage has about 0.75 ns, so X and the merge write-back, not the read,
       are the tight paths.
     - serious
     - Read steering moved into R with registered selects, syndrome and
       correction merged into D, a write-back register after the encoder, the
       eighth stage held in reserve, SRAM clocks on the register tree.
     - placed timing by stage
   * - R7
     - A scrub on an idle bank reserved a write-back slot, so a lone client
       read accepted three cycles later returned in 9 cycles.
     - minor
     - The scrubber reads like a client and writes back only after a corrected
       error. The latency bound is stated for a bank with no other requester.
     - bench runs workload and scrub
   * - R8
     - The bank status held only per-codeword flags, so the syndrome of a
       client-read error could not reach the registers.
     - minor
     - ``rsp_status`` carries the first failing codeword and its syndrome.
     - bench run ecc
   * - R9
     - The top's own registers (about 4,700), port buffers and spine repeaters
       exceed its cell estimate.
     - minor
     - None to the design. The counts of the first synthesis and placement
       correct the plan.
     - cell counts by level at the first synthesis and placement
   * - R10
     - The farthest macro pin is about 240 um from the partition pins, and the
       far pair about 700 um of wire from the band. On M3 the far return
       stage takes about 0.75 ns.
     - minor
     - Figures corrected. The far pair's wires run on M5 and M7, the near
       pair's on M3.
     - placed timing by stage, global-route overflow
   * - R11
     - M6 and M8 run in the same direction, so at an arbitrary pair pitch the
       M8 straps cannot stack onto both pairs' M6 pins.
     - minor
     - Partition height and pair pitch are multiples of the M6 strap pitch.
     - power grid check at the top
   * - R12
     - During March LR the scrub starvation counter expires, and a scrub of an
       all-ones word reports an uncorrectable error on a healthy memory.
     - minor
     - The sequencer holds the scrubber and its counter.
     - bench run march
   * - R13
     - The kit's SRAM model ORs each write into the old word and starts at X,
       so a write of 0 over a 1 fails.
     - minor
     - The project's own SRAM models replace it in every simulation.
     - every bench run, on RTL and netlists
   * - R14
     - The first functional edge after scan shift can enable an SRAM with
       shifted-in request registers before reset acts.
     - minor
     - Contents are undefined after shift. Resets and March LR or a restore
       follow.
     - scan shift simulation, then reset and March LR

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - After ``rst_n`` alone the scrubber runs while the memory is closed, reads
       retained data through cleared repair entries and writes it back
       wrongly.
     - serious
     - The scrubber and its starvation counter are held while the memory is
       closed and while a restore runs.
     - bench run reset_clk
   * - S2
     - Client 0 writes bytes of address A again and again, client 1 waits to
       read A, and client 3 streams other reads of the bank. Hazard hold with
       plain round robin grants client 0 first every time, so client 1 waits
       forever.
     - serious
     - Bounded waiting. Held requests are served in arrival order: no later
       request to a held request's address, or for the merge entries it waits
       for, is granted before it. A single waiter register per bank was
       tried first and failed with three clients on one address.
     - Murphi message and pipeline models, bench run merge
   * - S3
     - A restore after power-up or scan opens the memory on undefined contents
       and check bits.
     - serious
     - ``contents_valid`` in the ``aclk`` domain. A restore zero-fills the memory
       when it is clear.
     - bench runs regs and reset_axi
   * - S4
     - One upset in a repair-entry flop moves the steering of a whole row
       group.
     - serious
     - SEC-DED on every entry, corrected every cycle. An uncorrectable entry
       makes the crossbar refuse client and scrub accesses to the bank
       (status 3) and raises ``err_repair``.
     - repair-entry unit test (tests/unit/ocm_entry_tb.sv) and refusal unit
       test (tests/unit/ocm_refuse_tb.sv, the real top over a partition stub),
       since the top-level testbench cannot upset a flop inside the design
   * - S5
     - The bank returned one syndrome, so when two codewords of a word failed
       the scrubber could not classify the second.
     - minor
     - ``OP_SCRUB_READ`` returns all four syndromes and corrected columns on
       ``rsp_rdata``.
     - bench run scrub

Changes after RTL freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - case
     - release
     - change, and how it is made
     - covered by
   * - C1
     - The error counters, ``LAST_ERR_ADDR``, ``LAST_ERR_SYND`` and
       ``HARD_LOG`` were cleared only by ``rst_n``, which also clears the
       repair entries and the unrepairable flags and leaves the memory
       closed. Software that had handled a hard fault could not tell a new
       one from it (``HARD_LOG[31]`` stayed set), nor count events per
       interval, without taking the memory down and restoring it.
     - 1.2
     - ``COMMAND`` bit 2 clears the four counters and the three logs, valid
       bits included, in every state. An event whose ``err_ce`` or
       ``err_ue`` pulse rises after the clear's edge is counted and logged
       after it. The partition's function and the ports do not change.
       Made at the top as an ECO on the 1.1 layout, with its own sign-off
       configuration.
     - directed cases of the runs ecc, scrub, march and regs, random
       clears, and the error log's unit bench (specification, "Testbench")
   * - C2
     - Directed tests at the ports of release 1.2 found nine faults: error
       pulses that counted events, a clear that dropped the events it took,
       ``STATUS[2]`` cleared by an ignored restore, a request in a merge's
       reserved slot passed by a later one to its address, a control
       transfer taken after the ``clk`` domain had entered reset,
       ``contents_valid`` kept through a March LR cut by ``rst_n``, and in
       the partition a config read, a repair and a merge write-back that
       used an entry or fail vector changed after their load.
     - 1.3
     - Each cause is repaired in the RTL (interface and specification as
       they read now). The control port takes ``rst_n`` through a second
       synchronizer whose first stage samples on ``clk``. Both levels are
       laid out again, with spare groups by ECO.
     - runs error_events, commands and merge, the partition bench, the
       error log's unit bench, and the pipeline model's arrival-order check
