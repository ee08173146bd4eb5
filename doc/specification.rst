Platinum-OCM specification
==========================

Platinum-OCM is the 128 KiB on-chip memory that sits beside each of the four
compute clusters of the payload processor. It is built in ASAP7 and runs at
1.066 GHz (938 ps) on the 1:2 clock of the LPDDR4X-4266 controller, so refills
from DRAM need no synchronizer. Four clients reach four banks through a 4x4
crossbar. Every 256-bit word is stored as four (72,64) SEC-DED codewords, every
row group of a bank has two spare columns, a March LR test with a repair
allocator switches the spares in, and a background scrubber corrects soft
errors and tells them from hard faults.

The protection follows the combination of single-error correction and spare
columns that L. A. Shchigorev and I. I. Shagurin describe in "Combined methods
of tolerating soft errors and hard faults of static RAM in systems on chip"
(section II.A for the choice of code, section II.B for column repair and for
telling a soft error from a hard fault, section III for the March LR test and
the repair hardware).

The design has two levels. The bank partition ``ocm_bank`` is hardened once
and placed four times (``u_bank0`` to ``u_bank3``). The top ``ocm`` holds the
client ports, the crossbar, the March LR sequencer, the scrubber and the
control registers. The ports and registers are specified in the document
"Platinum-OCM interface".

Parameters
----------

The package ``ocm_pkg`` holds the sizes that the RTL, the reference model and
the testbench share.

===================  =====  ==================================================
name                 value  meaning
===================  =====  ==================================================
ADDR_BITS            12     client word address
BANK_ADDR_BITS       10     bank-local address (row group and row)
PHYS_COLS            290    physical columns of a row group
LOGICAL_COLS         288    four codewords of 72 bits
MERGE_ENTRIES        2      merge entries per bank, allowed range 1 to 4
READ_LATENCY         7      cycles from the acceptance edge to the sampling edge
SCRUB_STARVE_CYCLES  64     wait after which a scrub read takes a slot by force
TOP_SCAN_CHAINS      24     scan ports at the top
BANK_SCAN_CHAINS     4      scan chains of one partition
===================  =====  ==================================================

A client word address ``addr[11:0]`` selects bank ``addr[1:0]``. Inside the
bank, ``addr[11:10]`` is the row group and ``addr[9:2]`` the row, which the
crossbar sends as the 10-bit ``req_addr`` (row group in ``[9:8]``). Sequential
words therefore fall in sequential banks.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk`` runs at 0.938 ns and ``aclk`` at 1.876 ns. Both come from one source
and enter on the south edge, and every other rising edge of ``clk`` coincides
with a rising edge of ``aclk`` at the pins. Paths between the two are timed as
ordinary synchronous paths, which get one ``clk`` period in either direction,
so no synchronizer and no timing exception sits on them. Two rules keep the
crossing correct:

* A signal from ``clk`` to ``aclk`` is a level, or it is held for two ``clk``
  cycles, because ``aclk`` samples only every other ``clk`` edge.
* A command from ``aclk`` to ``clk`` is a pulse one ``aclk`` cycle long, and the
  ``clk`` side acts on its rising edge, because ``clk`` sees every ``aclk``
  value twice. No toggle pair crosses, because a reset of one side alone would
  make the other side see a change and repeat the last command.

The two trees are built separately, and the top's clock script balances their
insertion delays at the crossing registers in the lowest part of the spine.
The top's ``clk`` tree also drives the four partition clock pins, balanced
against each partition's insertion delay from its timing model. Inside the
partition the SRAM clock pins hang on the register tree, so the macros are not
clocked earlier than the registers that feed them. Every register group with an
enable is gated by the clock gate wrapper ``ocm_icg``, whose test enable is
``scan_en``. The ``s_axil_*`` ports are constrained against ``aclk`` itself.

Resets
~~~~~~

``rst_n`` belongs to ``clk`` and ``aresetn`` to ``aclk``. Both are active low
and asynchronous at the pins, and each passes a two-flop synchronizer
(``ocm_sync``) into its own domain. Every flop resets synchronously after that,
because the kit's scan flops have no asynchronous reset. The control port
decides its ready outputs one ``aclk`` cycle ahead, so it also takes ``rst_n``
through a synchronizer whose first stage samples on ``clk``
(``ocm_sync_fast``). Its ready outputs are then low at every ``aclk`` edge
after the one at which the ``clk`` domain takes its reset, the third ``clk``
edge that samples ``rst_n`` low. Hold each reset low
for at least two rising edges of its own clock, with that clock running. The
partitions receive the synchronized ``clk`` reset as an ordinary input. The
reset pins are the only inputs without a timing budget, because they are
asynchronous.

No port accepts a transfer while the logic behind it is in reset. A reset of
one domain alone acts as follows.

``rst_n`` alone:

* Clears the client ports, the crossbar, the bank pipelines and merge entries,
  the sequencer, the scrubber, the error counters, the last-error and hard-fault
  logs, the repair entries and the unrepairable flags.
* Requests accepted before it get no response, and the clients restore their
  credits. A write that had reached its SRAM slot may or may not have taken
  effect, and either way the row holds a whole old or a whole new word.
* Leaves the SRAM contents in place. Because the repair entries are cleared,
  the data are no longer steered as they were written, so the memory leaves
  reset closed (see below).
* A config transfer that is pending on the control port completes with SLVERR.
  The registers in the ``aclk`` domain keep their values, ``contents_valid``
  included.

``aresetn`` alone:

* Returns the control registers to their defaults, which turns scrubbing off,
  and abandons the AXI4-Lite transfer in progress.
* Clears ``contents_valid``. If the memory is open, the bit is set again as soon
  as the ``aclk`` domain leaves reset and sees the memory open.
* The ``clk`` domain keeps running. It drops a config operation that it holds
  for the control port, the scrubber stops after its current operation, and
  client traffic continues without a break.

After scan shift every flop and every SRAM word is undefined. Both resets must
follow, each held as above, and then a March LR test or a restore, which will
zero-fill because ``contents_valid`` is clear.

Open and closed memory
~~~~~~~~~~~~~~~~~~~~~~

The memory is open when a ``clk`` flop ``open`` is set. ``rst_n`` clears it.
``cN_req_ready`` is low while the ``clk`` domain is in reset, while the memory
is closed, and while a March LR test, a restore or a zero fill runs. The
scrubber and its starvation counter are held in the same conditions, so that a
scrub never rewrites retained data through cleared repair entries.

The memory opens in one of two ways:

* A March LR test completes. The contents are then all zero with good check
  bits, and the repair entries are those the allocator has just written.
* Software writes the saved repair entries with config writes (allowed only
  while the memory is closed) and sends the restore command. If
  ``contents_valid`` is set, the memory opens at once with its retained data.
  If it is clear, the top first writes zeros to every row of every bank and
  then opens.

``contents_valid`` is an ``aclk`` flop. ``aresetn`` clears it, and so does a
March LR test when it starts, so ``STATUS[6]`` reads 0 while the test runs. It
is set whenever the ``aclk`` side sees the memory open. After power-up, after
scan, after ``aresetn`` while the memory is closed and after ``rst_n`` during a
March LR test it is clear, so a restore then zero-fills, and the memory never
opens on contents or check bits that were never written.

Modes
~~~~~

Mode ``func`` covers client traffic, March LR, restore and scrubbing. Mode
``shift`` runs both clock ports at 100 MHz and shifts the scan chains. While
``scan_en`` is high every SRAM enable is forced low and every clock gate is
open.

Pipeline
--------

A request accepted at rising edge n is in the client port register after edge
n. Its response is on the client port from edge n+6 and the client samples it
at edge n+7, so the read latency is 7 cycles for every bank. The bound is 8
cycles, so one stage was held in reserve. The routed design does not need it
(see "Settled by the first layout").

=====  =========  ===========  ===============================================================
stage  loaded at  place        work
=====  =========  ===========  ===============================================================
P      n          top, band    client port register (two-entry skid buffer, registered ready)
X      n+1        top, band    grant per bank, hazard hold, crossbar mux, bank request register
B      n+2        partition    spine transit, bank input register at the spine edge
M      n+3        partition    SRAM capture. Reads register the row group's failed columns.
                               Full writes encode and steer
R      n+4        partition    SRAM access, 4:1 row-group select of 290 bits, read steering
D      n+5        partition    syndromes, correction, flags, bank output register
O      n+6        top, band    spine transit, return to the client, client response register
=====  =========  ===========  ===============================================================

A merge write adds a write-back register loaded at n+6 from the D register
(merge of the new bytes and encoding) and writes the row at edge n+7.

Latency and order
~~~~~~~~~~~~~~~~~

* Every request gets exactly one response, at the fixed latency after its
  grant. Contention adds only the cycles that the request waits in P.
* A client's requests are granted in the order it issued them, because only the
  head of each port takes part in arbitration. Its responses therefore return
  in issue order.
* Two responses never meet at one client, because a client has at most one
  request granted per cycle and every bank has the same latency.
* Every access takes effect in the order of its response. All operations
  have the same latency after grant, and the hazard hold below covers the one
  operation (the merge write) whose SRAM write comes later than its grant
  slot. A checker can therefore apply operations to its model in response
  order.
* The latency bound holds when no other requester holds the bank. A scrub
  read, a scrub write-back or another client can each delay a request by the
  slots they take.

Throughput
~~~~~~~~~~

Each bank takes one access per cycle, so four clients that each keep one bank
busy move 4 x 32 bytes per cycle, which is 136.4 GB/s at 1.066 GHz. Reads and
full writes take one slot. A merge write takes two.

Crossbar
--------

The crossbar grants each bank at most one requester per cycle. The requesters
of a bank are the heads of the four client ports and the engine, which
issues the operations of the sequencer, the scrubber, the control port and the
zero fill. A write with all 32 byte enables set becomes ``OP_WRITE``, any
other write (no byte enabled included) becomes ``OP_MERGE``, and a read becomes
``OP_READ``.

Round robin
~~~~~~~~~~~

Each bank keeps its own round-robin order over the five requesters, and the
search starts after the requester granted last. A client that loses waits in
P, and its ready falls when the skid buffer fills.

Merge entries and the reserved slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A merge write granted at X-edge e reads the SRAM at e+2, is corrected at D,
and writes the whole row back at e+6. The crossbar grants nothing to that bank
at X-edge e+4, whose SRAM slot is e+6. A merge write holds one of the bank's
``MERGE_ENTRIES`` entries from its grant until its write-back has passed, so the
crossbar counts the entry and the address free again at X-edge e+5. Reads and
full writes use
the slots in between.

With these rules a stream of merge writes to distinct addresses of one bank
runs at the following rates:

=============  =================  =======================================
MERGE_ENTRIES  merge writes       pattern of X slots from the first grant
=============  =================  =======================================
1              1 per 5 cycles     grant, three waiting, one reserved
2              1 per 3 cycles     two grants, two waiting, two reserved
3              3 per 7 cycles     three grants, one waiting, three reserved
4              1 per 2 cycles     four grants, four reserved
=============  =================  =======================================

With the planned two entries a bank takes one merge write every three cycles.
Each merge still leaves one of its three slots free for a read or full write,
so a mix of merge writes and other traffic keeps the bank busy every cycle.
Merge writes to one address run at one per five cycles because of the hazard
hold.

Hazard hold
~~~~~~~~~~~

A request of any kind to a bank address that has a merge write in flight is
not granted until that write-back has passed the SRAM. The earliest grant is
X-edge e+5, whose SRAM slot follows the write-back at e+6. Read-after-write and
write-after-write on one address are therefore ordered by grant, and the bank
needs no forwarding path.

Bounded waiting
~~~~~~~~~~~~~~~

Hazard hold and round robin alone can starve a client. For example, client 0
writes bytes of address A again and again, client 1 waits to read A, and
client 3 streams reads to other addresses of the bank. Each time the
write-back of client 0 passes, the round robin stands after client 3 and grants
client 0 before client 1.

Each bank therefore serves requests that conflict with a held one in arrival
order. The crossbar records, for every pair of waiting port heads, which one
arrived first, and for every head whether it has been held since it arrived,
by the hazard rule (in the reserved slot at X-edge e+4 as well) or for lack of
a merge entry. A head is not granted while an older head on the same bank that
has been held

* targets the same address and was held by the hazard rule, or
* was held for lack of a merge entry, and the head is a merge write itself.

Heads that arrive in the same cycle are not ordered against each other. The
engine's request counts as later than every head that is already waiting, so
it never passes a held client request either, but it does not hold back client
requests. A held request is therefore passed only by requests to other
addresses of the bank, and its wait is bounded by the merge writes already in
flight ahead of it.

Scrub priority
~~~~~~~~~~~~~~

A scrub read joins the round robin of its bank only when no client requests
that bank. After it has waited ``SCRUB_STARVE_CYCLES`` (64) cycles it takes the
bank's next grantable slot ahead of the clients. The hazard hold and the
arrival order of held requests
rule still apply to it.

Refused banks
~~~~~~~~~~~~~

When a bank reports an uncorrectable repair entry (``rsp_entry_error``), the
crossbar sends that bank no client or scrub operation. A client request to it
is granted as usual but not sent on, and it is answered at the same latency
with status 3 (refused) and zero data. The scrubber passes over the bank's
words. Config operations and the operations of March LR still reach the bank,
so software can rewrite the entry or run the test again.

Bank
----

Row groups
~~~~~~~~~~

A bank holds 1,024 words in four row groups. A row group is two
``fakeram_256x128`` macros and one ``fakeram7_256x34`` macro with one address
and one enable, wrapped as ``ocm_sram_256x128`` and ``ocm_sram_256x34``. Its 290
physical columns are 0 to 127 in the first 256x128 macro (``u_ram_lo``), 128 to
255 in the second (``u_ram_hi``) and 256 to 289 in bits 0 to 33 of the 256x34
macro (``u_ram_ecc``). They hold 288 logical columns and two spares. Only the three macros of the
addressed row group are enabled in a cycle. The macros have no bit mask, so
every write rewrites the whole row.

Code
~~~~

Codeword c (0 to 3) protects data bits ``64c+63`` to ``64c``, which are bytes
``8c`` to ``8c+7``. A byte mask therefore covers codeword c fully only when
``be[8c+7:8c]`` are all set.

The code is an odd-weight-column code after M. Y. Hsiao, "A Class of Optimal
Minimum Odd-Weight-Column SEC-DED Codes". Its H-matrix has 8 rows (syndrome
bits 0 to 7) and 72 columns (code bits 0 to 71) built by this rule:

* Data bits 0 to 55 take all 56 columns of weight 3, in lexicographic order of
  their row triples (0,1,2), (0,1,3) up to (5,6,7).
* Data bit ``56+i`` (i = 0 to 7) takes the weight-5 column with rows i to i+4
  modulo 8.
* Check bits 0 to 7 (code bits 64 to 71) take the unit columns.

Every row then has 21 + 5 = 26 data ones, so every check bit is the XOR of 26
data bits and every syndrome bit covers 27 code bits.

* Encoding sets check bit r to the XOR of the data bits whose column has a one
  in row r.
* Decoding forms the syndrome s. If s is zero the codeword is clean. If s equals
  the column of code bit k, bit k is flipped (also when k is a check bit) and the
  codeword is reported corrected. Any other nonzero s (even weight, weight 7, or
  one of the 48 weight-5 values not in use) marks it uncorrectable, and its
  data bits are passed on as read.
* The all-zero row is a valid word of zeros, which March LR and the zero fill
  rely on.

The full matrix follows. The table is generated by doc/gen_hmatrix.py, which
also checks the weights and the distance of the code.

.. include:: hmatrix.rst

Column interleave
~~~~~~~~~~~~~~~~~

Code bit k of codeword c sits in logical column ``4k + c``. Neighbouring
logical columns, and so neighbouring cells of a row, belong to different
codewords. An upset of up to four adjacent cells of a row therefore puts at
most one error into each codeword.

Steering
~~~~~~~~

Each row group has a repair entry with up to two failed physical columns
(``fail0`` and ``fail1``, each with a valid bit). Logical column j is stored in
the j-th physical column that is not failed, counting from 0. With the valid
indices sorted (``fail0 < fail1``) the physical column is found as:

.. code-block:: text

   p = j
   if fail0 valid and fail0 <= p: p = p + 1
   if fail1 valid and fail1 <= p: p = p + 1

So logical column j is read from physical column j, j+1 or j+2, and write
steering is the inverse. Physical columns that no logical column uses are
written with zero. The row group's two indices are registered at M, so the
selects of the read steering in R are settled while the SRAM is accessed. An
entry whose valid indices are not sorted gives undefined steering, which only
a config write can cause.

Write-back of uncorrectable codewords
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A merge write rewrites all four codewords of the row. A codeword that was read
uncorrectable and that the byte mask does not fully cover is written back as it
was read, all 72 logical bits through the same steering, so it stays
uncorrectable whatever a stuck column holds. A codeword that the mask fully
covers is encoded from the new bytes. We do not write a fixed poison pattern,
because a stuck column can move such a pattern to a distance of one from a
valid codeword, and the next read would then correct it into wrong data.

Repair entries
~~~~~~~~~~~~~~

A repair entry has 21 bits:

=======  ===========================================
bits     field
=======  ===========================================
[8:0]    fail0, physical column
[9]      fail0 valid
[18:10]  fail1, physical column
[19]     fail1 valid
[20]     row group unrepairable
=======  ===========================================

Only the repair operation and the config write change an entry, and ``rst_n``
clears it. The crossbar sends no operation to a row group while a repair or
config write to it is in flight, so the paths from the entries are timed as
ordinary paths.

Entry protection
~~~~~~~~~~~~~~~~

One upset in an entry flop would move the steering of a whole row group, so
each entry is stored with SEC-DED check bits and checked every cycle:

* A single error is corrected by rewriting the entry on the next clock edge.
  The steering always uses the corrected value.
* A double error raises ``rsp_entry_error`` (a level) until the entry is written
  again or ``rst_n`` clears it. The crossbar then refuses client and scrub
  accesses to the bank with status 3, and the top raises ``err_repair`` and
  sets ``STATUS[5]``.

Entry check code
^^^^^^^^^^^^^^^^

The entry is stored as 27 bits ``{p, c[4:0], e[20:0]}``: the 21 entry bits
``e``, five Hamming check bits ``c`` and an overall parity bit ``p``. Entry bit i
takes Hamming position P(i), the i-th number from 1 to 26 that is not a power
of two. Check bit ``c[r]`` is the XOR of the entry bits whose position has bit
r set, and ``p`` makes the parity of all 27 bits even, so an all-zero entry is
valid.

======  ========  =========
bit i   P(i)      P(i) bits
======  ========  =========
0       3         00011
1       5         00101
2       6         00110
3       7         00111
4       9         01001
5       10        01010
6       11        01011
7       12        01100
8       13        01101
9       14        01110
10      15        01111
11      17        10001
12      18        10010
13      19        10011
14      20        10100
15      21        10101
16      22        10110
17      23        10111
18      24        11000
19      25        11001
20      26        11010
======  ========  =========

On every cycle the check recomputes the syndrome s (five bits, the XOR of the
stored and recomputed check bits) and the overall parity q:

* s = 0 and q = 0: the entry is clean.
* q = 1 and s at most 26: a single error. The bit at position s is flipped in
  the stored word on the next edge (the parity bit when s = 0, check bit
  ``c[r]`` when s = 2^r, else the entry bit with P(i) = s).
* anything else: uncorrectable.

The repair-entry unit test checks every single and double error of this code.

BIST and repair
---------------

March LR
~~~~~~~~

The sequencer runs the March LR test of A. J. van de Goor, G. N. Gaydadjiev,
V. G. Mikitjuk and V. N. Yarmolik ("March LR: a test for realistic linked
faults") on the BIST start command. It closes the memory, holds the scrubber
and its starvation counter, and drains the pipelines. Requests already
accepted in the client ports are served and answered before the first test
operation. The test then covers one row group at a time in all four banks at
once, issuing one operation per cycle over rows 0 to 255 (down means 255 to 0):

.. code-block:: text

   any(w0); down(r0,w1); up(r1,w0,r0,r0,w1); up(r1,w0); up(r0,w1,r1,r1,w0); up(r0)

A write is ``OP_BIST_WRITE`` and a read ``OP_BIST_READ``, with the pattern bit 0
or 1 applied to all 290 physical columns, bypassing the code and the steering.
Each bank compares every BIST read and ORs its mismatches into a 290-bit fail
vector. After the last operation of a row group the sequencer waits 8 idle
cycles, so that every read has reached the fail vector, and then sends
``OP_REPAIR`` for that row group to every bank.

A row group takes 16 operations per row, 4,096 cycles, plus the idle cycles
and the repair, so the whole test takes about 16,450 cycles (15.4 us). It ends
with a read of zeros, so every word then reads as zero with good check bits.
After the fourth row group the memory opens and ``STATUS[2]`` (BIST done) is
set. The test may be started while the memory is open, and the contents are
then lost.

Repair allocator
~~~~~~~~~~~~~~~~

The repair operation reads the bank's fail vector for the row group, writes
the entry and clears the fail vector:

=====================  =====================================================
failed columns         entry written
=====================  =====================================================
none                   both indices invalid
one                    fail0 = that column, fail1 invalid
two                    fail0 = the lower, fail1 = the higher
more than two          fail0 and fail1 = the two lowest (both valid),
                       unrepairable set
=====================  =====================================================

A failed spare column counts like any other. The response reports the
unrepairable bit, and the top sets that row group's flag in ``UNREPAIRABLE``
and raises ``err_repair``. The top's flag for a row group always follows bit 20
of the entry last written to it, by a repair or by a config write, so a restore
brings the flags back with the entries. The allocator runs off the access path
and may take several cycles, and the new entry is used by every operation that
enters the bank after the repair's response.

Restore and zero fill
---------------------

Software keeps a copy of the 16 repair entries, which it reads through the
control port while the memory is open. After ``rst_n`` alone it writes them
back and sends the restore command, and the memory opens with its data in
place. When ``contents_valid`` is clear the restore first writes zeros with
``OP_BIST_WRITE`` to every row of every row group, all four banks at once
(1,024 cycles). The zero row is a valid codeword whatever the steering, so the
memory then reads as zeros.

A restore command while the memory is open is ignored. A March LR or restore
command while a March LR test, a restore or a zero fill runs is ignored. When
one write to ``COMMAND`` sets bits 0 and 1, only the March LR test starts.

Scrubber
--------

When ``CTRL.scrub_enable`` is set, the scrubber walks word addresses 0 to 4095
and issues one ``OP_SCRUB_READ`` every ``SCRUB_INTERVAL`` cycles, counted from
the previous walk read. A corrected word holds the walk until its verify read
has returned. Values below 16 act as 16. A full pass takes 4,096 x 1,024
cycles (3.9 ms) at the reset value and 61 us at the minimum. After ``rst_n``
the walk starts again at address 0, and when scrubbing is turned off and on
again it resumes at the next address.

A scrub read returns, for each codeword, its syndrome, the physical column of
a corrected bit and the corrected and uncorrectable flags. The scrubber then
applies this rule:

* If any codeword is uncorrectable, it counts one uncorrectable event, pulses
  ``err_ue``, logs the error and moves on. There is no write-back, because the
  word cannot be repaired and the client that reads it is told so.
* Else, if any codeword was corrected, it counts one corrected event, pulses
  ``err_ce`` and logs the error. It then issues ``OP_MERGE`` with no byte
  enabled, which writes the corrected word back, and a verify ``OP_SCRUB_READ``
  of the same address.
* For each codeword corrected in the first read, the fault is hard if the
  verify read corrects the same codeword at the same physical column, and soft
  otherwise. ``HARD_COUNT`` or ``SOFT_COUNT`` rises by one per codeword. A hard
  fault is also logged in ``HARD_LOG`` (bank, row group, physical column) for
  the next repair run.
* Verify reads are not counted as events. Only corrected codewords are
  classified, so a word with one corrected and one uncorrectable codeword is
  counted as an uncorrectable event and not written back.

A clean word costs one slot, and a corrected one four (read, two for the
write-back, verify read). A client write to the same word between the scrub's
first read and the write-back is not lost, because the write-back is a merge
write that reads the word again. A client write between write-back and
verify read can make a hard fault count as soft, and the next pass finds it
again.

Errors and counters
-------------------

Client reads and merge writes are counted from their bank responses. A
response with an uncorrectable codeword is one uncorrectable event, otherwise
one with a corrected codeword is one corrected event. A merge write reports
what its read found, also for a codeword that its bytes then replaced.
Refused requests are not counted. The counters saturate and count every event
also when several arrive in one cycle. Every event overwrites the last-error
registers, and ``err_ce`` or ``err_ue`` is high for one cycle after each cycle
with at least one event of its kind. The register fields are given in the
interface document.

The four counters, the last-error registers and ``HARD_LOG`` are cleared by
``rst_n`` and by a write of 1 to ``COMMAND`` bit 2. The clear sets every field
of them to zero, valid bits included, and leaves the repair entries, the
unrepairable flags, ``STATUS`` and the ``aclk`` registers alone. Software can
therefore count events per interval and tell a new hard fault from one it has
handled while the memory stays open. The clear acts in every state,
during March LR, a restore or a zero fill, with the memory open or closed,
and in the same write as a March LR or restore command.

The clear crosses as a command pulse one ``aclk`` cycle long, like the other
commands. The ``clk`` side acts on its rising edge only, so the records are
cleared at the ``clk`` edge one ``clk`` cycle after the write's ``aclk`` edge.
The edge detector's previous value resets to 1, as for the BIST and restore
commands, so that a pulse still high when ``rst_n`` ends is not taken.

No event is lost. An event whose ``err_ce`` or ``err_ue`` pulse rises after
the clear's ``clk`` edge is counted and logged after the clear. An earlier one
is cleared. ``bvalid`` rises at the write's ``aclk`` edge, so the response
cannot be taken before the clear, and a read that follows it returns the
cleared value or a later one.

Floorplan
---------

Outline
~~~~~~~

The compute clusters on the east and west set the width of the block and take
no pins, so the outline is two banks and a spine wide and about three times as
long:

* width 2 x 86 um + 60 um = 232 um,
* length 50 um (south band) + 345.6 um (south pair) + 10 um (channel) + 345.6 um
  (north pair), about 751 um, a ratio of 3.2 to 1.

The die area is fixed from the partition's placed utilization at RTL freeze.

* ``u_bank0`` sits south-west in R0, ``u_bank1`` south-east in MY, ``u_bank2``
  north-west in R0 and ``u_bank3`` north-east in MY. Every partition's pins face
  the spine. Channels between partitions are at most 10 um wide.
* The south band holds the client port registers, the crossbar and the response
  registers. Every top pin enters on its south edge. The four clients' pins are
  interleaved by bit, so the crossbar is built as bit slices and each bank's
  request mux takes its inputs from neighbouring pins. The bank request buses
  funnel into the foot of the spine, and the responses return the same way.
* The spine runs from the band to the north edge. It carries the top's vertical
  wires with their repeaters, and its lowest part holds the sequencer, the
  scrubber and the control registers.

The south edge carries about 2,410 pins (4 x 562 client pins, 106 AXI4-Lite
pins, 49 scan pins, the error outputs, clocks and resets), about 10.4 per um.
On M5 and M7 at every third track (0.144 um and 0.192 um) the 232 um edge holds
1,611 + 1,208 = 2,819 pins, which leaves about 15% spare.

Partition
~~~~~~~~~

The partition area follows from its contents at 52% utilization:

==========================  =======  ============  ===========
item                        count    size          area (um2)
==========================  =======  ============  ===========
fakeram_256x128             8        16.72 x 84    11,236
fakeram7_256x34             4        8.93 x 42     1,500
scan flops (SDFH)           3,000    0.36 um2      1,080
other cells                 17,000   0.09 um2      1,530
total                                              15,346
==========================  =======  ============  ===========

At 52% this needs 29,500 um2. The macro rows give an outline of 86 um x
345.6 um (29,720 um2), which is 51.6%:

* Across, from the outer edge inward: two 256x128 macros (2 x 16.72 um), the
  256x34 (8.93 um), three 5 um channels for pin escape on M5 and M6, and a
  logic column of about 28 um along the spine edge, 85.4 um in all.
* Along, four row-group bands of 84 um (the 256x128 height) make 336 um. The
  height is rounded up to a multiple of the partition's M6 strap pitch, which
  gives 345.6 um for a strap pitch of 5.4 um or 5.76 um.

Every macro is mirrored so that its pins (all on one edge, M4) face the spine
edge. The partition pins sit on M4 and M6 at the middle of the spine edge. With
about 590 signal pins at every third track of M4 and M6 (6.9 and 5.2 pins per
um) the pin window is about 50 um long. The farthest macro pin is then about
240 um of wire from the partition pins.

Spine
~~~~~

Each partition has about 580 signal pins (303 request, 275 response, plus
reset, error and scan pins). About 1,160 wires therefore pass the south pair to
reach the far pair, and about 2,300 run in the spine below the south pair's
pins. The spine routes vertically on M3, M5 and M7:

=====  ==========  ==============  =====================
layer  pitch (um)  tracks per um   at 60% (wires per um)
=====  ==========  ==============  =====================
M3     0.036       27.8            16.7
M5     0.048       20.8            12.5
M7     0.064       15.6            9.4
all                64.2            38.5
=====  ==========  ==============  =====================

2,300 wires at 38.5 per um need 60 um. The far pair's 1,160 wires take M5 and
M7 (21.9 per um, 53 um), which keeps their long runs on the faster layers. The
near pair's wires take M3 and the remaining M5 and M7 tracks. The partitions end
at M6, so the top can also route M7 over them, which is the relief if the first
global route overflows. The far pair is about 700 um of wire from the band.

Power grid
~~~~~~~~~~

* Partition: M1 and M2 follow-pins, M5 and M6 straps that cross the macros' M4
  rails, and supply pins on M6.
* Top: an M8 and M9 mesh that reaches the partitions' M6 pins and its own M5 and
  M6 straps through stacked vias on M7. M6 and M8 run in the same direction, so
  the stacks land only where straps coincide. The partition height and the pair
  pitch are therefore multiples of the partition's M6 strap pitch, and the M8
  straps are placed on that pitch.

M8 and M9 carry power only. The static drop limit of 2% is split as 0.5% in
the partition and 1.5% at the top, because the drops of the two levels add.
The drop is analysed at the typical corner (0.7 V, 25 C), which is the corner
of the sign-off analysis, so the budgets are 3.5 mV in the partition and
10.5 mV at the top. The macros are taken at full load, 5 mW per 256x128 and
1.5 mW per 256x34, so a partition draws 46 mW (66 mA) in its macros and the
block 184 mW (263 mA), with the cells' own power from the workload on top.
The SS timing at 0.63 V does not include the drop.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for later metal-only changes. They stand in
groups, and a group holds one of each of these cells:

=========  ==========  ===================================================
cell       threshold   use
=========  ==========  ===================================================
NAND2x1    regular
NOR2x1     regular
INVx1      regular     also the select inverter of the mux below
AOI21x1    regular
OAI21x1    regular
AO22x1     regular     2:1 mux with the inverter, because the library has
                       no mux cell
BUFx2      regular
SDFHx1     low         the level's scan flop
TIELOx1    low         ties every input of the group
=========  ==========  ===================================================

Every input of a group is tied low by its tie cell, the flop's clock, data,
scan input and scan enable included, and every output is left open. The
groups stand on a regular grid over each level's standard-cell rows, so that
every logic cell has a group within about 50 um. They add about 1% to each
level's placed cells.

==============  =================  ======  ===========  ==============  ==========
level           grid pitch (um)    groups  spare cells  share of cells  reach (um)
==============  =================  ======  ===========  ==============  ==========
``ocm_bank``    43.2 x 31.4        22      198          0.9%            26.5
``ocm``         30 x 50            36      324          1.0%            29.4
==============  =================  ======  ===========  ==============  ==========

The grid starts 10 um inside the rows. In the partition it has 2 columns and
11 lines, and the groups whose points fall on the large SRAMs move to the
nearest free row sites (at most 31.5 um). At the top it has 8 columns and 15
lines; the points on a partition are left out, which leaves 8 groups in the
south band and 2 columns of 14 in the spine. The share is of the level's
placed cells in release 1.1 (22,294 and 32,883), and the reach is the
farthest any row site lies from a group.

The spare flop is on no scan chain and no clock tree, so the chain lengths
and the tree are those of the design. Spare cells carry ``dont_touch``, so
that later repairs and ECOs keep them.

A metal-only change that uses a group cuts the tie net at each input it
uses. A spare flop gets its clock pin connected to the nearest leaf clock net
of its domain. If it must be scanned, it is spliced into the nearest segment
of a chain of that domain. The flop's only output is QN, so the splice
inverts the rest of that chain, and the polarity that the scan shift
simulation expects changes with it.

Each level's spares are inserted as an ECO on its routed layout, whose cells
and wires stay as they are. The sign-off's frozen-layout check compares the
result with that layout, and the partition's abstract and timing views are
built again and compared with those before the spares.

Timing budgets
--------------

Stages
~~~~~~

The stage budget is taken at SS (0.63 V, 100 C) with 5% derate on data and
clock paths:

=========================================  ==========  ==========
item (ps)                                  flop stage  after SRAM
=========================================  ==========  ==========
period                                     938         938
uncertainty                                -28         -28
LVT scan flop clock to Q, 78 x 1.05        -82
SRAM access, 218 x 1.10 (typical-only)                 -240
setup                                      -23         -23
left for logic and wire, derated           805         647
the same as library delay (/ 1.05)         767         616
=========================================  ==========  ==========

We plan with 0.75 ns of logic and wire in a flop stage and 0.6 ns after an
SRAM, and keep the rest for clock skew. The stages that carry risk are:

* X, with a 10-bit compare against each bank's in-flight merge addresses, the
  arrival order of held requests, a five-way round robin, the grant broadcast to 303 bit slices
  across the band and a 5:1 mux, estimated at 0.65 to 0.7 ns.
* B and O for the far pair, with about 700 um of repeated M5 or M7 wire.
* The merge write-back, with merge and encoder from D into the write-back
  register, then steering and fan-out to twelve macros over up to 240 um.
* R, with the SRAM access, the gather of 290 bits from twelve macros, a 4:1
  mux and the 3:1 steering mux, about 0.25 ns of its 0.6 ns.
* D, with a 27-input syndrome tree, decode and correction, about 0.6 ns.

These figures rest on the SRAM's typical-only model with its derate, so they
are estimates until placed timing confirms them.

Top ports
~~~~~~~~~

==================  ========  ==============================  ==============
ports               clock     external delay (max)            left inside
==================  ========  ==============================  ==============
``cN_req_*`` in     clk       375 ps                          512 ps
``cN_req_ready``    clk       375 ps                          453 ps
``cN_rsp_*``        clk       375 ps                          453 ps
``s_axil_*`` in     aclk      938 ps                          887 ps
``s_axil_*`` out    aclk      938 ps                          828 ps
``err_*``           clk       470 ps                          358 ps
==================  ========  ==============================  ==============

The inside figure is the derated time between pin and register. Hold is
checked at FF with 8 ps of uncertainty and zero external minimum delay. The
port registers sit in the band next to their pins, so these budgets are loose.

Partition ports
~~~~~~~~~~~~~~~

The partition is constrained with budgets derived from the top's spine paths:

==================================  =========  =========  =======================
ports                               delay max  delay min  partition side
==================================  =========  =========  =======================
``req_*`` and ``rst_n`` (input)     600 ps     40 ps      287 ps pin to B register
``rsp_*``, ``rsp_entry_error``      600 ps     0 ps       228 ps D register to pin
==================================  =========  =========  =======================

The 600 ps input delay covers the X register's clock to Q (82 ps) and 518 ps
of repeated spine wire to the far pair, about 74 ps per 100 um, which M5 and M7
are expected to meet and M3 is not. On the way back the top has 577 ps from the
partition pin to the O register, including the 4:1 client return mux. The B and
D registers therefore sit at the partition pins. These budgets are first
estimates and are corrected from the first placed top timing. Flat timing
across both levels, with extracted parasitics and each placed orientation, is
the final check.

Scan
----

Scan is full and uses the kit's SDFH scan flops. Their only output is QN, so
every flop inverts the chain, and the scan shift simulation expects the
pattern inverted after an odd number of flops. Each chain stays within one
clock domain and one level and holds at most about 1,000 flops:

* Top chains 0 to 6 take the top's ``clk`` flops, about 5,200 (750 per chain).
* Top chain 7 takes the ``aclk`` flops of the control port, a few hundred.
* Each partition has four chains for its about 3,000 flops (750 per chain),
  which reach the top as ``scan_in[8+4b+j]`` and ``scan_out[8+4b+j]`` for chain
  j of bank b.

The RTL ties the scan outputs low. The chains are stitched in placement order
after a first placement, and once the clock tree stands each chain is ordered
again leaf by leaf, so that neighbours in a chain mostly share a leaf buffer
and their shift paths need no hold buffers. A chain of 1,000 flops loads in
10 us at 100 MHz.

Sizes
-----

The plan is about 20,000 placed cells per partition and 17,000 at the top,
about 97,000 in all besides the 48 macros. The sign-off's limits plan the
same counts of synthesized cells, and its size check allows 1.5 times them
(30,000 in the partition and 25,500 at the top). The recorded syntheses of
16,945 cells in the partition and 19,899 at the top lie within these bars.
The partition is synthesized at medium effort and the top at high effort,
which also builds at medium and keeps the better build. The release-1.3.1
build (runs bank-r27 and top-r43, counted by scripts/cell_classes.py from the
final DEFs, without fillers, decaps, taps and macros) gives:

============================  ============  ============
class                         ``ocm_bank``  ``ocm``
============================  ============  ============
synthesized cells             16,945        19,899
logic                         13,996        13,799
flops and clock gates         2,858         6,005
spine repeaters               0             3,077
setup repair buffers          2,529         3,564
slew and wire repair buffers  11            1,790
hold buffers                  816           1,709
port buffers                  584           2,298
clock tree                    201           379
ties                          4             10
spare cells                   198           324
placed cells                  21,197        32,955
cell area (um2)               2,878.98      4,708.38
============================  ============  ============

That is 117,743 placed cells with the four copies, about 21% over the plan.
The function itself (logic, flops and clock gates) is 16,854 cells in a
partition and 19,804 at the top. What sets the rest:

* The spine carries about 2,350 wires up to 700 um to and from the far pair,
  and the client port wires run 110 to 330 um from the south edge to their
  registers. After a placement without timing mode, every wire between a
  partition pin and its far end gets BUFx4 repeaters at steps of at most
  150 um, planned in columns over the spine. The repairs buffer the rest,
  most of it on the client port wires.
* Every port that switches has one buffer, 2,392 at the top, as the
  sign-off's electrical check asks. The class count holds those that the
  buffering step made.
* Followed through buffers to the registers they feed, 1,062 of the top's
  hold buffers lead to the client ports' registers, whose input budgets allow
  a minimum delay of 0 ps from the mean clock arrival, and 178 to the
  arbiters'. The request registers get their clock at FF from 7.8 ps before
  to 7.2 ps after the mean (median 0.7 ps after), and 926 of the 2,464 have a
  hold buffer.
* Ordering the partition's scan chains by clock leaf after the tree keeps
  its shift paths free of most hold buffers.
* The router's own noise cures, which no limit asks for, are turned off. They
  had put 21,714 buffers on nets into and over the partitions at the top.

The top's targets are at most 33,312 placed cells and 4,719.03 um2 of cells,
release 1.2's figures, and an own power below the 25.24 mW of release 1.0.1;
scripts/check_targets.py holds them, and the release-1.3.1 layout meets them
(README, "Targets and results"). The targets of release 1.1, 30,000 cells
and 4,324 um2, stay missed: the flops and clock gates alone are about 2,200
um2 of the top, and the wire that the spine and the client ports must carry
sets the repeaters. The spare groups of both levels are described under
"Spare cells".

``MERGE_ENTRIES`` stays at 2. Each further entry adds about 290 flops and their
muxes to every partition, so 2 is the count nearest the partition's plan. At
most 25% of the cells may be SLVT.

Verification
------------

Reference model
~~~~~~~~~~~~~~~

A SystemVerilog package holds the reference model, which the testbench uses as
its scoreboard. It applies every operation in response order, keeps the data
and the repair entries, computes the code from the rule above, and accepts
either outcome where this document says the order is free.

Protocol models
~~~~~~~~~~~~~~~

The ordering protocol is model-checked in Murphi, and ``make model`` runs the
models outside CI. The models came before the crossbar and bank control RTL.
They then took the arrival-order rule that the RTL adopted, and now check the
rule as built:

* The message model covers two clients, a third requester, the crossbar and
  one bank with two addresses and 1-bit data, untimed. A message that a state
  does not expect is an error. It checks data in grant order, one response per
  request in request order, the entry count and deadlock.
* The pipeline model follows one bank cycle by cycle from grant to SRAM write,
  with the merge entries, the crossbar's in-flight addresses, the held flags
  and arrival order, the reserved write-back slot and scrub write-backs. It
  also checks how long a request waits as a port head.

==========================  ============  =========  =======================
run                         states        time (s)   result
==========================  ============  =========  =======================
message, 1 entry            9,110,560     34         no error
message, 2 entries          45,506,848    243        no error
pipeline, 1 entry           1,972,716     72         no error
pipeline, 2 entries         6,088,524     175        no error
wait bound, 1 entry         636,971       22         at most 14 cycles
wait bound, 2 entries       1,541,657     54         at most 17 cycles
plain round robin           136,340       2          starves a client
single waiter register      134,279       2          a held request passed
==========================  ============  =========  =======================

The wait bounds are exact at this size (each run fails one cycle lower) and
hold for two clients and the engine. What had to be decided while writing
them is stated in this document: a merge is in flight from its grant at e
through the grant decision at e+4 and frees its entry and address at e+5, the
bank takes its entry at B and releases it when the write-back register
loads, nothing at all is granted at e+4, the hazard hold covers every
requester (scrub write-backs included), and the held flags are sticky from
the first held cycle until the grant. The models leave out four clients, other
banks, scrub reads and their starvation counter, refused banks, the code and
the skid buffers. The starvation of the plain round robin is a case of the
bench run ``merge``.

Testbench
~~~~~~~~~

The top-level testbench is self-checking and written from this specification
by another engineer than the RTL's author. The project's own SRAM models
replace the kit's in every simulation, because the kit's model ORs each write
into the old word and starts at X. They take stuck-at columns and one-shot bit
flips from a package of the testbench, so the code, scrubbing, March LR and
repair are tested without reaching into the design.

============  =================================================================
run           covers
============  =================================================================
workload      conflict-free reads and full writes, client N to bank N
random        random reads and writes from every client, one-address and
              one-bank collisions
merge         merge writes, merge stream rate, the starvation case, an
              uncorrectable codeword and a stuck column under a merge write, a
              request held for a merge in its reserved slot
ecc           single and double errors and stuck columns on client reads
march         March LR with one, two and three stuck columns, scrubbing enabled
scrub         soft and hard faults, mixed and double failing words, scrub slots
regs          registers, strobes, config reads and writes, restore and fill
reset_clk     ``rst_n`` alone in mid-traffic, restore, pending config transfer
reset_axi     ``aresetn`` alone in mid-traffic, pending config transfer
error_events  ``err_ce`` and ``err_ue`` for several events in one cycle and in
              consecutive cycles, and events on both sides of a clear
commands      STATUS after ignored commands, ``rst_n`` around a COMMAND write
              or a read in both ``aclk`` phases, ``rst_n`` during March LR
              followed by a restore
============  =================================================================

The clear of the error records (COMMAND bit 2) is checked at the end of five
runs. ``ecc`` clears with no traffic and reads every record right after the
write's response, checks that writes without byte 0 or without bit 2 change
nothing, and moves a client read of a corrected and of an uncorrectable word
across the clear. ``scrub`` moves the clear across scrub reads of both kinds,
and has HARD_LOG set by a hard fault, cleared, and set again by the next one.
``march`` clears with the memory open, during March LR together with bits 0
and 1, after the test, and in the write that starts it. ``regs`` clears
together with a restore to an open memory, with the memory closed, and during
a zero fill. ``random`` sends clears among random traffic to faulty words.
The reference model predicts every counter and log exactly across the
clears, by the rule under "Errors and counters". The error log's own
unit bench (tests/unit/ocm_error_log_tb.sv) saturates a counter and clears
it, which the top's ports cannot reach.

The workload prints ``FIGURE throughput_gbps``, ``FIGURE
read_latency_max_cycles``, ``FIGURE read_latency_min_cycles`` and one latency
line for each bank. Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has
a watchdog.

The testbench cannot upset a flop inside the design, so the entry protection
is tested by its own unit test (tests/unit/ocm_entry_tb.sv), which flips one
and two bits of an entry and checks the correction and the error flag.

Other checks
~~~~~~~~~~~~

* A scan shift simulation through every chain, followed by both resets and
  March LR.
* A short four-state simulation, in which no control output is unknown after
  reset.
* Flat timing across both levels with extracted parasitics, reported by stage
  and with the read latency to each bank.

Settled by the first layout
---------------------------

The first placed, routed and signed-off runs settled the figures that this
document had left open:

* No eighth stage is needed, so ``READ_LATENCY`` stays at 7. After the first
  routing, flat timing across both levels gave +61.9 ps on the crossbar stage X,
  +107.6 ps on the worst request path from the X register to a partition and
  +48.5 ps on the worst response path into the O register (both at the far
  partition ``u_bank3``).
* The partition port budgets stay at 600 ps in and out.
* The partition's M6 strap pitch is 5.4 um. The partition is 86.4 um by
  345.6 um (64 strap pitches), the south band 48.6 um and the pair pitch
  351.0 um, all whole numbers of it.
* The chip's bumps stand 50 um apart for each rail, staggered, with 16 um
  pads (VDD from (16.4, 22.6) um, VSS from (41.4, 47.6) um). The top's grid is
  fed on the M9 straps under each pad.
* The cell counts and ``MERGE_ENTRIES`` are given under "Sizes".

Release build
-------------

The build of release 1.3.1 is one ``make signoff RECORD=1`` from a clean
checkout of commit 80b42ed (runs bank-r27 and top-r43), which writes its
figures into runs/signoff.csv. Flat timing reads both levels' final netlists
with the sign-off's parasitics, setup at SS and hold at FF, for each placed
copy, with the SRAMs derated by 10% as in the partition's own constraints (in
ps, top-r43):

========  ======  =================  ================  =================
copy      orient  request (to copy)  inside the copy   response (from)
========  ======  =================  ================  =================
u_bank0   R0      +131.0 / +24.1     +27.5 / +14.7     +128.3 / +39.8
u_bank1   MY      +113.9 / +33.1     +30.6 / +14.7     +111.0 / +48.8
u_bank2   R0      +53.8 / +153.5     +30.6 / +14.7     +9.4 / +145.5
u_bank3   MY      +55.2 / +143.5     +27.5 / +14.7     +13.4 / +172.8
========  ======  =================  ================  =================

Paths of the top alone meet with +13.0 ps of setup and +12.8 ps of hold,
with the port budgets counted from the top's own registers as in the
sign-off. The sign-off gives +31.2 ps of setup and +14.7 ps of hold in the
partition and +13.7 ps and +12.8 ps at the top. The read latency is 7 cycles
to every bank. The workload draws 384.8 mW in the block at the typical
corner, 90.1 mW of it in each partition and 82.3 mW of that in its SRAMs (an
estimate, which adds the kit's Liberty power of the SRAMs to their full-load
figure), and 24.43 mW in the top's own cells. The static drop is 0.362% in
the partition and 1.453% at the top, 1.815% together. The figures that rest
on the SRAMs' typical-only model are estimates.

The release builds of 1.1 (commit afa4be1, runs bank-r12 and top-r26), 1.2
(commit e914812, runs bank-r19 and top-r33) and 1.3 (commit b2bb2b3, runs
bank-r23 and top-r38) are listed in the run table.

RTL freeze
----------

The RTL is frozen from this point. The outline follows from the partition's
52% starting utilization:

==============  ===================  ==============
level           outline (um)         area (um2)
==============  ===================  ==============
``ocm_bank``    86.4 x 345.6         29,859.84
``ocm``         232.8 x 745.2        173,482.56
==============  ===================  ==============

A later change to the RTL needs a reason from a report, a review or a failing
test, and is made as an ECO with its own sign-off configuration.

Release 1.2 makes the first change under this rule. ``COMMAND`` bit 2 clears
the error counters and logs (see "Errors and counters"), because until then
only ``rst_n`` cleared them, and ``rst_n`` also clears the repair entries and
the unrepairable flags and leaves the memory closed. The reason is recorded in
the document "Design review", section "Changes after RTL freeze". The
partition's function does not change and no port is added. The change is made
at the top as an ECO on the 1.1 layout, with its own sign-off configuration,
and both levels take spare cells (see "Spare cells").

Release 1.3 repairs nine functional faults that directed tests at the ports
of both levels found in release 1.2 (document "Design review", section
"Changes after RTL freeze"). Both levels change, so both are laid out again
from the RTL of now with the same sign-off configurations and limits, and
each takes its spare groups by an ECO on its routed layout.

Release 1.3.1 changes no RTL. The top is laid out again with the same
sign-off configuration and limits, and the partition's layout is release
1.3's.
