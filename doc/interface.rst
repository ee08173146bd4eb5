Platinum-OCM interface
======================

This document gives what is seen at the ports of the top ``ocm`` and of the
bank partition ``ocm_bank``, the control registers, and the outcome wherever
two requests meet on one address or resource. The design behind it is in the
document "Platinum-OCM specification".

Every access takes effect in the order of its response. Where this document
says that an order is free, either order may occur, and the response order
shows which one did.

Top ports
---------

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

==========  ===  =====  ========================================================
port        dir  width  description
==========  ===  =====  ========================================================
clk         in   1      core clock, 0.938 ns
aclk        in   1      control clock, 1.876 ns, rises with every other ``clk``
                        rise
rst_n       in   1      ``clk`` domain reset, active low, asynchronous
aresetn     in   1      ``aclk`` domain reset, active low, asynchronous
scan_en     in   1      shift mode, forces every SRAM enable low
scan_in     in   24     ``[6:0]`` top ``clk`` chains, ``[7]`` top ``aclk`` chain,
                        ``[8+4b+j]`` chain j of bank b
scan_out    out  24     as ``scan_in``
==========  ===  =====  ========================================================

Client ports
~~~~~~~~~~~~

There are four client ports, N = 0 to 3. All are on ``clk``.

================  ===  =====  ====================================================
port              dir  width  description
================  ===  =====  ====================================================
cN_req_valid      in   1      request valid
cN_req_ready      out  1      request ready, registered
cN_req_write      in   1      1 write, 0 read
cN_req_addr       in   12     word address, bank ``addr[1:0]``
cN_req_be         in   32     byte enables of a write, ignored for a read
cN_req_wdata      in   256    write data, byte i in ``[8i+7:8i]``
cN_rsp_valid      out  1      response valid, one cycle per request
cN_rsp_rdata      out  256    read data, zero for a write
cN_rsp_status     out  2      status, see below
================  ===  =====  ====================================================

A request is transferred at a rising ``clk`` edge where ``cN_req_valid`` and
``cN_req_ready`` are both high. The client holds the request fields stable while
valid is high and ready is low. The response channel has no ready, so the
client must take every response. It issues against credits of its own.

``cN_req_ready`` is low while the ``clk`` domain is in reset, while the memory
is closed, while a March LR test, a restore or a zero fill runs, and while the
port's two-entry buffer is full.

A request accepted at edge n is answered in the cycle after edge n+6 and
sampled by the client at edge n+7 when no other requester holds its bank. Each
cycle of waiting for the bank adds one cycle. A client's responses come back in
the order of its requests.

A read returns the corrected word. An uncorrectable codeword returns its data
bits as read. A write whose 32 byte enables are all set replaces the word. Any
other write, including one with no byte enabled, is a read-modify-write that
replaces the enabled bytes and keeps the others.

=====  =========  ========================================================
value  name       meaning
=====  =========  ========================================================
0      OK         no error. Always the status of a full write
1      CE         at least one codeword was corrected, none uncorrectable
2      UE         at least one codeword was uncorrectable
3      REFUSED    the bank has an uncorrectable repair entry. No access
                  was made, and the data are zero
=====  =========  ========================================================

For a byte-masked write the status is what the read of the old word found.
It is 2 also when the uncorrectable codeword was fully replaced by the new
bytes.

Safety outputs
~~~~~~~~~~~~~~

==========  ===  ==========================================================
port        dir  description
==========  ===  ==========================================================
err_ce      out  high for one cycle after each cycle in which at least one
                 corrected event was counted. It rises at the ``clk`` edge
                 after the one at which the counter takes the events
err_ue      out  as ``err_ce``, for uncorrectable events
err_repair  out  level: some row group is flagged unrepairable, or some
                 repair entry is uncorrectable
==========  ===  ==========================================================

All three are registered on ``clk`` and are low while ``rst_n`` holds the
``clk`` domain in reset.

Control port
~~~~~~~~~~~~

The control port is an AXI4-Lite slave on ``aclk`` with 32-bit data and a 4 KiB
address space. It has no protection or cache signals.

==============  ===  =====  ======================================
port            dir  width  description
==============  ===  =====  ======================================
s_axil_awvalid  in   1
s_axil_awready  out  1
s_axil_awaddr   in   12     byte address
s_axil_wvalid   in   1
s_axil_wready   out  1
s_axil_wdata    in   32
s_axil_wstrb    in   4
s_axil_bvalid   out  1
s_axil_bready   in   1
s_axil_bresp    out  2      0 OKAY, 2 SLVERR
s_axil_arvalid  in   1
s_axil_arready  out  1
s_axil_araddr   in   12     byte address
s_axil_rvalid   out  1
s_axil_rready   in   1
s_axil_rdata    out  32
s_axil_rresp    out  2      0 OKAY, 2 SLVERR
==============  ===  =====  ======================================

* A write is accepted when ``awvalid`` and ``wvalid`` are both high.
  ``awready`` and ``wready`` rise together for one cycle. The response follows on
  B and is held until ``bready``.
* A read is accepted with ``arready``, and the data follow on R and are held
  until ``rready``.
* The slave handles one transfer at a time. It accepts no new transfer until
  the response of the previous one has been taken.
* Address bits ``[1:0]`` are ignored.
* Every ready output is low while either domain is in reset and while a config
  operation is pending.
* A write to a read-write register takes the bytes whose strobe is set. A
  write to a read-only register is answered OKAY and changes nothing. An
  unmapped offset is answered SLVERR, with read data 0.

Registers
---------

==============  ==================  ======  =========================================
offset          name                access  contents
==============  ==================  ======  =========================================
0x000           CTRL                RW      scrub enable
0x004           SCRUB_INTERVAL      RW      cycles between scrub reads
0x008           COMMAND             WO      BIST start, restore, clear of the error
                                            records
0x00C           STATUS              RO      state of the memory
0x010           CE_COUNT            RO      corrected events
0x014           UE_COUNT            RO      uncorrectable events
0x018           SOFT_COUNT          RO      soft errors found by the scrubber
0x01C           HARD_COUNT          RO      hard faults found by the scrubber
0x020           LAST_ERR_ADDR       RO      address and kind of the last event
0x024           LAST_ERR_SYND       RO      codeword and syndrome of the last event
0x028           HARD_LOG            RO      place of the last hard fault
0x02C           UNREPAIRABLE        RO      unrepairable row groups
0x100 to 0x13C  REPAIR_ENTRY        RW      repair entry of row group g of bank b, at
                                            ``0x100 + 4*(4b+g)``
==============  ==================  ======  =========================================

All other offsets are unmapped. Unlisted bits read as 0. CTRL and
SCRUB_INTERVAL live in the ``aclk`` domain and are reset by ``aresetn``. The
counters, logs, flags and entries live in the ``clk`` domain and are reset by
``rst_n``. ``COMMAND`` bit 2 also clears the counters and logs.

CTRL, SCRUB_INTERVAL and COMMAND
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =======  =====  =========================================================
register           bits     reset  meaning
=================  =======  =====  =========================================================
CTRL               [0]      0      scrub_enable
SCRUB_INTERVAL     [15:0]   0x400  ``clk`` cycles between scrub reads, values below 16 act
                                   as 16
COMMAND            [0]      none   write 1 to start March LR
COMMAND            [1]      none   write 1 to restore
COMMAND            [2]      none   write 1 to clear the error records
=================  =======  =====  =========================================================

COMMAND reads as 0. A write acts only when ``wstrb[0]`` is set, and at most once.
A write taken at the ``aclk`` edge at which the ``clk`` domain takes its reset is
answered SLVERR and does not act.
A March LR or restore command is ignored while a March LR test, a restore or a
zero fill runs. A restore is ignored while the memory is open. When bits 0 and
1 are both written as 1, only March LR starts.

Bit 2 clears ``CE_COUNT``, ``UE_COUNT``, ``SOFT_COUNT``, ``HARD_COUNT``,
``LAST_ERR_ADDR``, ``LAST_ERR_SYND`` and ``HARD_LOG`` to zero, valid bits
included. It leaves ``REPAIR_ENTRY``, ``UNREPAIRABLE``, ``STATUS``, ``CTRL``
and ``SCRUB_INTERVAL`` as they are. The clear acts in every state, with the
memory open or closed and while a March LR test, a restore or a zero fill
runs. Written together with bit 0 or bit 1, it acts as well, and those bits
follow their own rules. An event whose ``err_ce`` or ``err_ue`` pulse rises
after the clear's ``clk`` edge is counted and logged after the clear. An
earlier one is cleared.

The write's ``aclk`` edge raises the clear for one ``aclk`` cycle, and the
records are cleared at the ``clk`` edge one ``clk`` cycle later. ``bvalid``
rises at the same ``aclk`` edge, so the first ``aclk`` edge at which the
response can be taken comes after the clear. A read issued after the response
has been taken returns the cleared value or a later one.

STATUS
~~~~~~

=====  ======================================================================
bit    meaning
=====  ======================================================================
0      memory open
1      March LR running
2      March LR done. Set when a test completes, cleared by the next March LR
       or restore command that is acted on and by ``rst_n``
3      restore or zero fill running
4      some row group is flagged unrepairable
5      some repair entry is uncorrectable
6      ``contents_valid``
7      ``clk`` domain in reset
=====  ======================================================================

Counters and logs
~~~~~~~~~~~~~~~~~

The four counters are 32 bits wide and saturate at 0xFFFFFFFF.

==============  =======  ==================================================
register        bits     meaning
==============  =======  ==================================================
LAST_ERR_ADDR   [11:0]   word address
LAST_ERR_ADDR   [12]     source: 0 client, 1 scrubber
LAST_ERR_ADDR   [13]     1 uncorrectable event, 0 corrected event
LAST_ERR_ADDR   [31]     valid, set by the first event after ``rst_n`` or a
                         clear
LAST_ERR_SYND   [1:0]    first failing codeword
LAST_ERR_SYND   [15:8]   syndrome of that codeword
HARD_LOG        [1:0]    bank
HARD_LOG        [3:2]    row group
HARD_LOG        [12:4]   physical column (0 to 289), with several at once,
                         the lowest codeword's
HARD_LOG        [31]     valid, set by the first hard fault after ``rst_n``
                         or a clear
UNREPAIRABLE    [4b+g]   row group g of bank b is flagged unrepairable
==============  =======  ==================================================

The first failing codeword is the lowest-numbered codeword that was corrected
or uncorrectable. ``UNREPAIRABLE`` bit ``4b+g`` follows bit 20 of the entry last
written to that row group, by a repair or by a config write.

REPAIR_ENTRY
~~~~~~~~~~~~

=======  ======  ====================================================
bits     access  meaning
=======  ======  ====================================================
[8:0]    RW      fail0, physical column
[9]      RW      fail0 valid
[18:10]  RW      fail1, physical column
[19]     RW      fail1 valid
[20]     RW      row group unrepairable
[21]     RO      the stored entry has an uncorrectable error
=======  ======  ====================================================

A read is carried out as a config read through the bank's arbiter, so the
slave inserts wait states until it returns. It returns the corrected entry.

A write is allowed only while the memory is closed and no March LR test,
restore or zero fill runs. Otherwise it is answered SLVERR and changes nothing.
It takes the entry bytes whose strobe is set (``[7:0]``, ``[15:8]``,
``[20:16]``) and keeps the others. The response is sent after the bank has
taken the entry, so a following read returns the new value. Valid indices must
be sorted (fail0 lower than fail1, and fail0 used when only one is valid). An
entry that breaks this gives undefined steering in its row group.

Bank partition ports
--------------------

================  ===  =====  ================================================
port              dir  width  description
================  ===  =====  ================================================
clk               in   1      core clock
rst_n             in   1      synchronous reset, active low, from the top's
                              synchronizer
req_valid         in   1      operation valid
req_op            in   4      operation code
req_addr          in   10     ``[9:8]`` row group, ``[7:0]`` row
req_be            in   32     byte enables, used by ``OP_MERGE`` only
req_wdata         in   256    write data. ``[0]`` is the BIST pattern bit and
                              ``[20:0]`` the entry of a config write
rsp_valid         out  1      response valid
rsp_rdata         out  256    read data or operation result
rsp_status        out  18     code flags, see below
rsp_entry_error   out  1      level: some repair entry of the bank is
                              uncorrectable
scan_en           in   1      shift mode
scan_in           in   4      chains 0 to 3
scan_out          out  4      chains 0 to 3
================  ===  =====  ================================================

Every output comes straight from a flop. The response outputs come from the D
register.

Timing of an operation
~~~~~~~~~~~~~~~~~~~~~~

An operation presented in the cycle before edge t is loaded into the input
register at t. Operations that use the SRAM access it at edge t+1. The response
is driven from edge t+3 and sampled by the top at edge t+4. Every operation
code answers, at the same latency, with ``rsp_valid`` high for one cycle. A merge
write also writes its row at edge t+5.

Operations
~~~~~~~~~~

====  ==============  =====  ===============================================
code  name            slots  work
====  ==============  =====  ===============================================
0     OP_READ         1      read and correct
1     OP_WRITE        1      encode, steer and write ``req_wdata``
2     OP_MERGE        2      read, correct, merge the enabled bytes, encode,
                             write the row back at t+5
3     OP_SCRUB_READ   1      read and correct, return the scrub result
4     OP_BIST_WRITE   1      write ``req_wdata[0]`` to all 290 physical columns
5     OP_BIST_READ    1      compare all 290 physical columns with
                             ``req_wdata[0]``, OR mismatches into the fail
                             vector
6     OP_REPAIR       0      allocate spares of row group ``req_addr[9:8]``
                             from the fail vector, write the entry, clear the
                             fail vector
7     OP_CFG_WRITE    0      entry of row group ``req_addr[9:8]`` =
                             ``req_wdata[20:0]``, with new check bits
8     OP_CFG_READ     0      read the entry of row group ``req_addr[9:8]``
9-15  reserved        0      no state change
====  ==============  =====  ===============================================

``OP_BIST_WRITE`` and ``OP_BIST_READ`` bypass the code and the steering. The
bank ignores ``req_be`` for every operation but ``OP_MERGE``, and ignores
``req_addr[7:0]`` for operations that use no slot.

Responses
~~~~~~~~~

==============  ========================================  =======================
operation       rsp_rdata                                 rsp_status
==============  ========================================  =======================
OP_READ         corrected word                            code flags
OP_WRITE        0                                         0
OP_MERGE        0                                         code flags of its read
OP_SCRUB_READ   scrub result                              code flags
OP_BIST_WRITE   0                                         0
OP_BIST_READ    0                                         ``[0]`` this read
                                                          mismatched
OP_REPAIR       0                                         ``[0]`` unrepairable
OP_CFG_WRITE    0                                         0
OP_CFG_READ     ``[20:0]`` corrected entry, ``[21]``      0
                uncorrectable
reserved        0                                         0
==============  ========================================  =======================

The code flags in ``rsp_status``:

=========  ============================================================
bits       meaning
=========  ============================================================
[3:0]      codeword c corrected (bit c)
[7:4]      codeword c uncorrectable (bit 4+c)
[9:8]      first failing codeword, the lowest one corrected or
           uncorrectable
[17:10]    syndrome of the first failing codeword
=========  ============================================================

All 18 bits are zero when no codeword failed. The scrub result holds one field
of 32 bits per codeword c, at ``rsp_rdata[32c+31:32c]``:

=======  ==============================================================
bits     meaning
=======  ==============================================================
[7:0]    syndrome
[16:8]   physical column of the corrected bit, valid only with [17]
[17]     corrected
[18]     uncorrectable
[31:19]  0
=======  ==============================================================

The physical column is found from the syndrome (code bit k), the interleave
(logical column ``4k+c``) and the row group's steering.

Rules for the caller
~~~~~~~~~~~~~~~~~~~~

The bank never stalls and checks none of the following, which the crossbar
keeps:

* An ``OP_MERGE`` loaded at t owns the SRAM slot of an operation loaded at t+4.
  No operation that uses a slot is loaded at t+4.
* At most ``MERGE_ENTRIES`` merge writes are loaded in any five consecutive
  edges.
* After an ``OP_MERGE`` loaded at t, no operation that uses a slot is loaded to
  its address at t+1 to t+4.
* After an ``OP_REPAIR`` or ``OP_CFG_WRITE`` loaded at t, no operation to that row
  group is loaded at t+1 to t+4. Operations loaded from t+5 on use the new
  entry.
* An ``OP_REPAIR`` is loaded at least 8 edges after the last ``OP_BIST_READ`` of
  its row group, so that the fail vector holds all of them.

Reset
~~~~~

While ``rst_n`` is low the bank enables no SRAM and drives ``rsp_valid`` and
``rsp_entry_error`` low. It clears the pipeline, the merge entries, the repair
entries and the fail vector. A merge write whose write-back has not yet
happened is dropped, so its row keeps the old word. The SRAM contents are kept.
Operations may be loaded from the second edge that samples ``rst_n`` high.

Requests that meet
------------------

Client traffic
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Two or more clients request one bank in one cycle
     - The bank's round robin grants one. The others wait in their ports and
       their ready falls when the buffer fills. Which one goes first is
       decided by the round-robin position, which the testbench need not
       predict. The accesses take effect in response order.
   * - Two clients read and write one address in one cycle
     - Order free. The read returns the new data exactly when its response
       comes after the write's.
   * - Two clients write one address in one cycle (full or byte-masked)
     - Order free. The word ends as the writes applied in response order,
       byte by byte for byte-masked writes.
   * - Any request to an address with a byte-masked write in flight
     - Held until the write-back has passed. It takes effect after the
       byte-masked write and is answered after it.
   * - A request held for its address or for a merge entry
     - Served in arrival order. No later request to its address, and no later
       merge write to the bank if it waits for an entry, is granted before
       it. Requests that reach the port heads in the same cycle are not
       ordered.
   * - One client issues a write and then a read of one address
     - The read returns the written data, because one port's requests are
       granted in order.

Scrubber and engine
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Scrub read and a client request for one bank
     - The client goes first. A scrub read that has waited 64 cycles takes the
       next grantable slot ahead of the clients.
   * - Scrub write-back and a client request to the same address
     - The write-back is a merge write with no byte enabled, so the client
       request is held as for any merge write. A client write is never lost.
   * - Client write between a scrub read and its write-back
     - The write-back reads the word again, so the client's data stay. The
       classification may then count a soft error.
   * - Client write between a scrub write-back and the verify read
     - A hard fault may be counted as soft. The next pass finds it again.
   * - Scrubbing while the memory is closed, or during March LR, restore or
       zero fill
     - Not possible. The scrubber and its starvation counter are held.
   * - Bank with an uncorrectable repair entry
     - Client requests granted after the crossbar sees ``rsp_entry_error`` are
       answered with status 3 and zero data. The scrubber passes over the
       bank's words without counting them. Requests granted before keep their
       normal outcome.
   * - Corrected or uncorrectable events from several banks in one cycle
     - Every event is counted. ``err_ce`` or ``err_ue`` is high for one cycle.
       One of the events, not specified which, is in ``LAST_ERR_ADDR`` and
       ``LAST_ERR_SYND``.

Commands and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - March LR started while clients are active
     - Ready is low from the second ``clk`` edge after the command's
       ``aclk`` edge. Every request accepted before, the one at the first
       such edge included, is answered normally before the first test
       operation. After the test every word reads as zero.
   * - Restore or zero fill against client traffic
     - Cannot meet, because the memory is closed while they run.
   * - Restore while the memory is open
     - Ignored.
   * - A March LR or restore command while March LR, a restore or a zero
       fill runs
     - Ignored. The running operation completes.
   * - One write sets bits 0 and 1
     - March LR starts and the restore is ignored.
   * - Clear (bit 2) while March LR, a restore or a zero fill runs, or with
       the memory closed
     - The records are cleared. The running operation is not affected.
   * - One write sets bit 2 with bit 0 or bit 1
     - The records are cleared, and bits 0 and 1 act or are ignored by their
       own rules.
   * - Clear and an event near the clear's ``clk`` edge
     - The event is counted and logged after the clear if its ``err_ce`` or
       ``err_ue`` pulse rises after that edge, and cleared otherwise.
   * - REPAIR_ENTRY write while the memory is open or a command runs
     - SLVERR. The entry does not change.
   * - REPAIR_ENTRY read while the memory is open
     - Returns the current entry. The config read takes one grant of that
       bank and no SRAM slot, so it can delay one client request by a
       cycle.
   * - REPAIR_ENTRY read during March LR
     - Order free. It returns the entry as before or as after that row
       group's repair, and may wait until the test ends.
   * - AXI write and read of one register presented in one cycle
     - The slave takes one and then the other. The order is free. The read
       returns the value before the write if it was taken first and the new
       value otherwise.
   * - Read of a counter or log while an event is counted
     - Returns the value before or after that event.
   * - Read of a counter or log after the response of a clear has been taken
     - Returns the cleared value or a later one.
   * - COMMAND write while the ``clk`` domain is in reset
     - Cannot happen. The ready outputs are low.
   * - COMMAND write taken at the ``aclk`` edge at which the ``clk`` domain
       takes its reset
     - Answered SLVERR. The command is not carried out.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - event
     - ports
   * - ``rst_n`` alone in mid-traffic
     - Responses stop. Requests accepted before get no response, and each
       address they wrote holds either its old or its new word.
       ``cN_req_ready`` stays low until March LR completes or a restore
       opens the memory. A pending config transfer is answered SLVERR. The
       ``aclk`` registers keep their values.
   * - First cycle after ``rst_n`` ends
     - The memory is closed, so clients see ready low. The first client
       access is possible in the cycle in which ready rises after the restore
       or March LR, and it is served normally.
   * - ``rst_n`` after a command
     - The command is not carried out again.
   * - ``aresetn`` alone in mid-traffic
     - Client traffic continues. The control registers return to their
       defaults and scrubbing stops after its current operation. The AXI
       transfer in progress is abandoned, and a config operation that it
       started is dropped. An entry that such a config write targeted holds
       either its old or its new value. ``contents_valid`` is cleared, and set again once
       the ``aclk`` domain sees the memory open.
   * - First cycle after ``aresetn`` ends
     - A transfer is accepted as soon as the ready outputs rise and is
       served normally. No earlier command is repeated.
   * - Restore after ``aresetn`` while the memory is closed
     - ``contents_valid`` is clear, so the memory is zero-filled and then opens.
