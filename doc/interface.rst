Teasel-CWE interface
====================

Teasel-CWE is the conditional write-if-match engine of the RDMA responder. An
operation arrives as four 512-bit beats on the transport request stream. The
engine reads the addressed 64-byte line from host memory over an AXI4 manager,
compares it with the compare value under the mask, merges the payload by byte
enable and writes the line back only on a match. The old image leaves on the
response stream with the status and the request tag. Registers are reached over
AHB-Lite on the fabric clock.

This note gives what is seen at the ports and registers. The top module is
``teasel_cwe`` with the parameter ``ENTRIES`` (64, allowed 48 to 64). Entry
numbers and AXI IDs stay 6 bits wide for every value of ``ENTRIES``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 8 68

   * - port
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 941 ps (1.0625 GHz). Every transport and AXI port is on it.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted and released asynchronously.
   * - ``hclk``
     - in
     - 1
     - Fabric clock, 2.5 ns (400 MHz), asynchronous to ``clk``. The AHB-Lite ports are on it.
   * - ``hreset_n``
     - in
     - 1
     - Fabric reset, active low. As AHB requires, it is released synchronously to ``hclk``.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. It also opens every clock gate. Held at 0 in functional mode.
   * - ``test_mode``
     - in
     - 1
     - Held at 1 during scan test. The reset synchronizer outputs then follow the reset pins.
   * - ``scan_in[15:0]``
     - in
     - 16
     - Scan chain inputs. Chains 0 to 14 are on ``clk`` and chain 15 is on ``hclk``.
   * - ``scan_out[15:0]``
     - out
     - 16
     - Scan chain outputs. Tied low in the RTL, driven by the chains stitched in the layout.

The two clocks are unrelated, and no port's timing depends on the other clock.

Transport request
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 66

   * - port
     - direction
     - width
     - meaning
   * - ``req_valid``
     - in
     - 1
     - A beat is offered on ``req_data``.
   * - ``req_ready``
     - out
     - 1
     - The engine takes the beat at this edge when ``req_valid`` is also high.
   * - ``req_data``
     - in
     - 512
     - Beat contents, by position in the operation (see below).

An operation is exactly four beats, one per handshake, in this order.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - beat
     - name
     - contents
   * - 0
     - header
     - Bits 47:0 byte address (bits 5:0 ignored), bits 127:64 byte enables
       (bit 64 + i enables byte i of the line), bits 143:128 tag. Bits 63:48 and
       511:144 are reserved and ignored.
   * - 1
     - compare value
     - 512 bits, byte i in bits 8i+7:8i.
   * - 2
     - compare mask
     - 512 bits. A set bit takes part in the compare.
   * - 3
     - payload
     - 512 bits, byte i in bits 8i+7:8i.

The line address is ``addr[47:6]`` (42 bits). The set index is the XOR fold of
the line address to 8 bits::

   set = line[7:0] ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ line[39:32] ^ {6'b0, line[41:40]}

``req_ready`` can be low only when a header is due. It is low for a header while
``CTRL.ENABLE`` is not applied in the core, while no entry is free, while a new
AXI_ATTR value waits to be applied, and until the control set has arrived after a
core reset. Once a header has been taken, beats 1 to 3 are taken in the cycles in
which they are offered, whatever happens to ENABLE or the free list meanwhile. A
core reset is the only exception, and it drops the operation. The engine takes
at most one header every four cycles, which is the stream's own limit.

The source must hold ``req_valid`` and ``req_data`` until the handshake. This
rule applies to every valid/ready pair on the block, in both directions.

Response
--------

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 66

   * - port
     - direction
     - width
     - meaning
   * - ``rsp_valid``
     - out
     - 1
     - A response is offered.
   * - ``rsp_ready``
     - in
     - 1
     - The sink takes the response at this edge when ``rsp_valid`` is high.
   * - ``rsp_data``
     - out
     - 512
     - Old image or zeros, by status.
   * - ``rsp_tag``
     - out
     - 16
     - The tag from the operation's header.
   * - ``rsp_status``
     - out
     - 2
     - Outcome of the operation.

.. list-table::
   :header-rows: 1
   :widths: 8 22 36 34

   * - status
     - meaning
     - host traffic
     - ``rsp_data``
   * - 0
     - mismatch
     - one read, no write
     - the old image as read
   * - 1
     - match, written
     - one read, one write with OKAY or EXOKAY in ``m_axi_bresp``
     - the old image as read
   * - 2
     - read error
     - one read with ``m_axi_rresp[1]`` set (SLVERR or DECERR), no compare, no write
     - all zeros
   * - 3
     - write error
     - one read, one write with ``m_axi_bresp[1]`` set
     - the old image as read

OKAY and EXOKAY both count as success. The match is
``((old ^ compare) & mask) == 0`` over all 512 bits. A match with every byte
enable clear still writes (every strobe clear) and reports status 1.

AXI4 manager
------------

Read channels
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 62

   * - port
     - direction
     - width
     - meaning
   * - ``m_axi_arvalid``
     - out
     - 1
     - Read address offered.
   * - ``m_axi_arready``
     - in
     - 1
     - Read address taken.
   * - ``m_axi_arid``
     - out
     - 6
     - Entry number of the operation.
   * - ``m_axi_araddr``
     - out
     - 48
     - Line address with bits 5:0 zero.
   * - ``m_axi_arlen``
     - out
     - 8
     - Always 0 (one beat).
   * - ``m_axi_arsize``
     - out
     - 3
     - Always 6 (64 bytes).
   * - ``m_axi_arburst``
     - out
     - 2
     - Always 1 (INCR).
   * - ``m_axi_arlock``
     - out
     - 1
     - Always 0.
   * - ``m_axi_arcache``
     - out
     - 4
     - ``AXI_ATTR.ARCACHE`` applied when the operation was accepted.
       Like ARPROT and ARQOS it changes only when an address is loaded, and
       holds while ``m_axi_arvalid`` is low.
   * - ``m_axi_arprot``
     - out
     - 3
     - ``AXI_ATTR.ARPROT``, as above.
   * - ``m_axi_arqos``
     - out
     - 4
     - ``AXI_ATTR.ARQOS``, as above.
   * - ``m_axi_rvalid``
     - in
     - 1
     - Read data offered.
   * - ``m_axi_rready``
     - out
     - 1
     - Read data taken. Falls when the R skid buffer is full.
   * - ``m_axi_rid``
     - in
     - 6
     - Entry number, as sent in ``m_axi_arid``.
   * - ``m_axi_rdata``
     - in
     - 512
     - The line, byte i in bits 8i+7:8i.
   * - ``m_axi_rresp``
     - in
     - 2
     - Bit 1 set means a read error.
   * - ``m_axi_rlast``
     - in
     - 1
     - Must be 1. The engine does not check it.

Write channels
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 62

   * - port
     - direction
     - width
     - meaning
   * - ``m_axi_awvalid``
     - out
     - 1
     - Write address offered.
   * - ``m_axi_awready``
     - in
     - 1
     - Write address taken.
   * - ``m_axi_awid``
     - out
     - 6
     - Entry number of the operation.
   * - ``m_axi_awaddr``
     - out
     - 48
     - Line address with bits 5:0 zero (the same as the read).
   * - ``m_axi_awlen``
     - out
     - 8
     - Always 0.
   * - ``m_axi_awsize``
     - out
     - 3
     - Always 6.
   * - ``m_axi_awburst``
     - out
     - 2
     - Always 1 (INCR).
   * - ``m_axi_awlock``
     - out
     - 1
     - Always 0.
   * - ``m_axi_awcache``
     - out
     - 4
     - ``AXI_ATTR.AWCACHE`` applied when the operation was accepted.
       Like AWPROT and AWQOS it changes only when an address is loaded, and
       holds while ``m_axi_awvalid`` is low.
   * - ``m_axi_awprot``
     - out
     - 3
     - ``AXI_ATTR.AWPROT``, as above.
   * - ``m_axi_awqos``
     - out
     - 4
     - ``AXI_ATTR.AWQOS``, as above.
   * - ``m_axi_wvalid``
     - out
     - 1
     - Write data offered.
   * - ``m_axi_wready``
     - in
     - 1
     - Write data taken.
   * - ``m_axi_wdata``
     - out
     - 512
     - The merged line.
   * - ``m_axi_wstrb``
     - out
     - 64
     - The operation's byte enables.
   * - ``m_axi_wlast``
     - out
     - 1
     - Always 1.
   * - ``m_axi_bvalid``
     - in
     - 1
     - Write response offered.
   * - ``m_axi_bready``
     - out
     - 1
     - Write response taken.
   * - ``m_axi_bid``
     - in
     - 6
     - Entry number, as sent in ``m_axi_awid``.
   * - ``m_axi_bresp``
     - in
     - 2
     - Bit 1 set means a write error.

Attribute rules
~~~~~~~~~~~~~~~

* Every host access is a single beat of 64 bytes at a line-aligned address, so
  no access crosses a 4 KB boundary.
* The ID is the entry number. An entry has at most one access outstanding, so
  no two outstanding accesses share an ID, and R and B responses may return in
  any order.
* The merged line takes the payload byte where the byte enable is set and the
  old byte elsewhere. ``m_axi_wstrb`` carries the byte enables, so bytes whose
  enable is clear are never written, even though ``m_axi_wdata`` carries the old
  value there.
* ``m_axi_bready`` is high except while at least three written lines wait for
  their RELEASE in the line table. It is then low for at most 6 consecutive
  cycles, and it is low in a cycle only if at least three B handshakes were
  taken in the 11 cycles before it. Time in which it holds a B back counts in
  the round trip, as contention.
* AW and W of one write are offered independently. The subordinate must accept
  W before AW, AW before W, or both in one cycle. Writes are offered in the
  order in which their matches were decided. The AW and W of a write are loaded
  together, and the next write only after both have been taken.
* Reads are offered in the order in which entries became ready to read. The AR
  of an operation can leave before its beats 1 to 3 have been taken, and its R
  beat is then held by ``m_axi_rready`` or waits in the engine until those beats
  are in.
* The engine issues at most ``ENTRIES`` reads and writes outstanding in all.
* The subordinate is expected to be reset with the core. An R or B beat whose
  ID has no access outstanding is outside this specification.

AHB-Lite subordinate
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 66

   * - port
     - direction
     - width
     - meaning
   * - ``ahb_sel``
     - in
     - 1
     - HSEL.
   * - ``ahb_addr``
     - in
     - 12
     - HADDR, byte address within the block.
   * - ``ahb_trans``
     - in
     - 2
     - HTRANS. NONSEQ (2) and SEQ (3) are transfers, IDLE and BUSY are not.
   * - ``ahb_write``
     - in
     - 1
     - HWRITE.
   * - ``ahb_size``
     - in
     - 3
     - HSIZE. Only 2 (word) is decoded.
   * - ``ahb_burst``
     - in
     - 3
     - HBURST, ignored.
   * - ``ahb_prot``
     - in
     - 4
     - HPROT, ignored.
   * - ``ahb_mastlock``
     - in
     - 1
     - HMASTLOCK, ignored.
   * - ``ahb_ready``
     - in
     - 1
     - HREADY from the interconnect. An address phase ends at an edge where it is high.
   * - ``ahb_wdata``
     - in
     - 32
     - HWDATA.
   * - ``ahb_rdata``
     - out
     - 32
     - HRDATA. Valid in the last cycle of a read's data phase.
   * - ``ahb_readyout``
     - out
     - 1
     - HREADYOUT.
   * - ``ahb_resp``
     - out
     - 1
     - HRESP. Always 0 (OKAY).

A transfer is captured at an ``hclk`` edge where ``ahb_sel``, ``ahb_trans[1]``
and ``ahb_ready`` are all high. A write's data phase has no wait state, and a
read's has exactly one, because the read data is registered (``ahb_readyout`` is
low in the first data-phase cycle of a read and high in the second). The only
longer data phase is that of a transfer whose address phase ends at the first
``hclk`` edge after ``hreset_n`` rises (see Resets). IDLE and BUSY transfers, and cycles with no transfer, see
``ahb_readyout`` high.

Only word accesses (``ahb_size`` = 2, ``ahb_addr[1:0]`` = 0) to the addresses in
the register map are decoded. Every other access reads 0, ignores the write and
completes with OKAY and the same wait states. A write to a read-only register
is ignored. A write takes effect at the end of its data phase, so a read that
follows it returns the new value of a read-write register.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 45 20

   * - offset
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ID
     - RO
     - [31:16] 0x4357, [15:8] version, [7:0] ``ENTRIES``
     - 0x43570140 at 64 entries
   * - 0x004
     - CTRL
     - RW
     - [0] ENABLE
     - 0
   * - 0x008
     - AXI_ATTR
     - RW
     - [3:0] ARCACHE, [6:4] ARPROT, [11:8] ARQOS, [19:16] AWCACHE,
       [22:20] AWPROT, [27:24] AWQOS
     - 0
   * - 0x00C
     - STATUS
     - RO
     - [0] ENABLED, [1] BUSY, [2] CORE_IN_RESET, [14:8] IN_FLIGHT
     - see below
   * - 0x010
     - OPS_ACCEPTED
     - RO
     - headers accepted
     - 0
   * - 0x014
     - OPS_MATCHED
     - RO
     - responses with status 1
     - 0
   * - 0x018
     - OPS_MISMATCHED
     - RO
     - responses with status 0
     - 0
   * - 0x01C
     - READ_ERRORS
     - RO
     - responses with status 2
     - 0
   * - 0x020
     - WRITE_ERRORS
     - RO
     - responses with status 3
     - 0
   * - 0x024
     - LINE_WAITS
     - RO
     - INSERTs that found their line pending
     - 0
   * - 0x028
     - SET_CONFLICTS
     - RO
     - INSERTs that found their set held by another line
     - 0

Bits not listed read 0 and ignore writes. CTRL and AXI_ATTR read back the value
last written on the fabric side, which the core may not have applied yet.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - STATUS field
     - meaning
   * - ENABLED
     - ENABLE as applied in the core.
   * - BUSY
     - An operation is in the engine, from its header handshake until its entry
       is free. BUSY can read 1 with IN_FLIGHT 0 in a snapshot taken at a
       header handshake or in the cycle after.
   * - CORE_IN_RESET
     - The core domain is in reset, as seen through a synchronizer on ``hclk``.
       It rises within 4 ``hclk`` cycles of ``rst_n`` falling, or of the fabric
       leaving reset if that is later. The other fields and the counters then
       hold the last snapshot taken before the core reset, or 0 if a fabric
       reset has cleared the copy since.
   * - IN_FLIGHT
     - Entries taken (0 to ``ENTRIES``). An entry enters the count two cycles
       after its header handshake and leaves it one cycle after it is free, so
       the count and BUSY may read one entry high for a cycle.

Counters
~~~~~~~~

The seven counters are 32 bits wide, wrap, and live in the core domain. A core
reset clears them, a fabric reset does not. Each counts at its event:
OPS_ACCEPTED at the header handshake, the four status counters when the response
enters the response stream's buffer (before the ``rsp_valid`` handshake), and
LINE_WAITS and SET_CONFLICTS at the INSERT decision.

An INSERT whose set is held compares its line with the line of the set's last
entry. It counts as a line wait when they are equal and as a set conflict
otherwise. Note that an operation can wait behind its own line and still count
as a set conflict, when another line entered the set after it.

Snapshot staleness
~~~~~~~~~~~~~~~~~~

STATUS (apart from CORE_IN_RESET) and the counters are copied to ``hclk`` by a
request/acknowledge snapshot that repeats without pause. The core captures every
field in one cycle, so the fields of one snapshot are consistent with each other.
A register read returns a snapshot that the core captured at most 18 ``hclk``
cycles plus 16 ``clk`` cycles (about 60 ns) before the end of the read's data
phase. A counter event is therefore visible to every read whose data phase ends
that long or longer after it, apart from the reads after a fabric reset below.
Counters never appear to step back, except to 0 after a core reset or a fabric
reset. A fabric reset clears the fabric's copy, so reads after it return 0 until
the first snapshot taken after the reset has arrived. A read whose data phase
ends at least 15 ``hclk`` cycles plus 8 ``clk`` cycles (about 45 ns) after
``hreset_n`` rises returns such a snapshot.

The bound follows from the loop, which is a four-phase handshake. Each of the
four edges (request up, acknowledge up, request down, acknowledge down) crosses
a synchronizer in at most 3 cycles of the receiving clock and is answered at the
next edge, so a loop takes at most 8 ``clk`` plus 8 ``hclk`` cycles. The copy can
be two loops old when it is read, and the read data register adds one ``hclk``
cycle, which leaves one ``hclk`` cycle to spare.

Control transfer
----------------

The fabric side sends the whole control set (ENABLE and AXI_ATTR) to the core by
a request/acknowledge handshake after every register write and after either
reset ends. A write that lands while a control set is in transit is sent once
that transfer has been acknowledged.

* The core applies a new ENABLE at once.
* The core applies a new AXI_ATTR value only when no operation is in flight.
  While the change waits, no header is accepted, so every operation is issued
  with the attributes under which it was accepted. A header taken at the edge at
  which the new value arrives is in flight under the old value.
* A control set equal to the one applied changes nothing.

After a write to CTRL that sets ENABLE, with no other control set in transit and
no AXI_ATTR change waiting, the first header offered is accepted within 4 ``hclk``
cycles plus 10 ``clk`` cycles of the end of the write's data phase. A control
set still in transit when the write lands adds at most 4 ``hclk`` plus 4 ``clk``
cycles. A write that clears ENABLE stops header acceptance within the same
bounds.

Throughput and latency
----------------------

The round trip of an operation is its host exchange. It runs from the AR
handshake to the R handshake for an operation that does not write, and to the B
handshake for one that does.

Each entry also spends some of its life in the engine, outside the round trip:
from the header handshake to the AR handshake, and from its completion until a
new header can take the entry. With ``m_axi_arready`` and ``rsp_ready`` high and
no other operation in the way, this time E is 6 cycles for an operation that
does not write and 5 for one that writes. Operations that complete within a few
cycles of each other share the line table's decision stage, the array ports and
the response buffer, and some of them then spend one or two cycles more.

An entry's whole life is the round trip plus E. By Little's law ``ENTRIES``
entries sustain one operation every four cycles while that life stays within
4 x ``ENTRIES`` cycles, so without contention the engine holds the stream's full
rate while

   round trip <= 4 x ``ENTRIES`` - 6 cycles (250 cycles at 64 entries, 186 at 48).

The requirement's bound of 4 x ``ENTRIES`` cycles leaves out the engine's own
time, so 64 entries cannot hold the full rate at a round trip of exactly 256
cycles. Above the bound the rate is about ``(round trip + 6) / ENTRIES`` cycles
per operation, which is 4.094 at 256 cycles and 64 entries, and contention adds
to it. Near the bound the cycles lost to contention are not made up, so a round
trip a few cycles below the bound is needed to hold the full rate. The rate
holds for operations whose sets are free. An operation whose set is held waits
by rule.

Operations on one line complete one round trip apart, plus a turnaround from the
handshake that completes the first (its B handshake when it writes, its R
handshake otherwise) to the AR handshake of the operation waiting behind it.
With ``m_axi_arready`` high and no read of another operation leaving between
them, the turnaround is at most 8 cycles plus a backlog term. For each span that
starts k cycles before that handshake (k at least 7), count the R and B
handshakes of other operations from the span's start to 2 cycles after the
handshake, and the header handshakes from the span's start to the handshake,
and subtract k - 7. The backlog term is the largest of these counts, and never
less than 0. It exists because the line table decides RELEASEs one a cycle in
completion order, and an INSERT before them. Without contention the turnaround
is 5 cycles after a B handshake, or 4 when the waiting operation is the last
header accepted, and one cycle more after an R handshake.

After an R handshake the bound holds only under two more conditions. No AW or W
may be held (valid high with ``m_axi_awready`` or ``m_axi_wready`` low) from 24
cycles before the R handshake to the waiter's AR handshake. The R beats of the
completing operation and of the 12 operations read before it must each have
been taken at least 2 cycles after that operation's beat 3. A compare waits for
its operation's beats and for write issue, and those waits add to the
turnaround.

The read-to-write latency runs from the R handshake edge to the W handshake
edge of the same operation, with ``m_axi_wready`` high. It is 5 cycles with the
request stream idle or full, against the limit of 7, under two conditions: the R
beats are spaced as the stream delivers operations, one every four cycles or
more, and at most two B handshakes of other operations fall from 8 to 2 cycles
before the R handshake. Outside them the operation meets contention, which is
not held to the limit:

* R beats closer together than four cycles contend for the compare and the
  write port. Each waits for the beats ahead of it, so the latency grows with
  the length of the burst (8 cycles in the sign-off bench's run with bunched
  reads, ``bench_read_to_write_bunched_cycles`` in ``runs/signoff.csv``).
* B handshakes contend at the line table. It decides RELEASEs one a cycle in
  completion order, and an INSERT before them, so the RELEASE of a mismatch (or
  read error) whose R handshake came just before waits for the RELEASEs of the
  written lines that completed ahead of it. The compare's decision stage holds
  that RELEASE and takes no later operation until it leaves, so the next
  match's W register is loaded late. With three to five B handshakes in the
  span the write comes at most 6 cycles after the R handshake, with six at most
  7, and with seven, one in each cycle of the span, at most 9. The 8 and 9 occur
  only where the R handshake falls in the cycle of a header handshake or the one
  after it. The window and these bounds come from a sweep of one to seven
  bunched B handshakes over each phase of the R beats, and from random runs on
  64 and 48 entries, made outside the committed testbench, whose runs do not
  aim B handshakes at this span.

Responses can run ahead of the stream's consumer. With ``rsp_ready`` low, up to
``ENTRIES`` + 2 operations can be accepted without a response: every entry and
the two response buffer slots.

Ordering
--------

Responses leave in completion order. An operation completes at its compare
decision for a mismatch or a read error, and in the cycle after its B handshake
for a match. Compares start in the order of the R handshakes.
At most two operations complete in one cycle, one compare decision and one B
handshake, and the B completion is then queued first.

Operations meet on a line, on a set, on an entry, on an array port or on a
resource shared by the two clock domains. The outcome in each case follows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - Two operations on one line
     - They are served in arrival order (header order). The second reads the
       line only after the first has completed, after its B handshake when it
       wrote, so it sees the first one's write. The second counts as a line
       wait.
   * - Two operations on different lines of one set
     - The second waits behind the first exactly as on one line and counts as a
       set conflict. Every set is one queue, whatever the lines in it.
   * - Operations on different sets
     - Free. Their reads, writes and completions may interleave in any order
       the host responses allow.
   * - Back-to-back INSERTs to one set
     - The second sees the first (bypass of the previous decision), links behind
       it and waits. Neither is lost and neither reads early.
   * - A RELEASE one cycle after an INSERT that links behind the releasing entry
     - The RELEASE sees the new link (bypass of the chain update) and sends the
       new waiter to read. The waiter is not lost.
   * - A RELEASE followed by an INSERT to the set it frees
     - The INSERT sees the set free and does not wait. When the RELEASE is
       decided at the INSERT's header handshake or in the cycle after, its read
       leaves 2 cycles later than from an idle set.
   * - An INSERT and a RELEASE waiting for the decision stage in one cycle
     - The INSERT is decided first, and the RELEASE one cycle later.
   * - A mismatch (or read error) and a B handshake completing in one cycle
     - The B completion is queued first and its response leaves first. Both
       RELEASEs are decided, one per cycle.
   * - An old-image write and a response read on the old-image array in one
       cycle
     - The response read goes first, and the compare holds the old image and
       writes it in the next cycle, before any later start replaces it and
       before the operation's own response reads it. When a compare start
       replaces the held image in that cycle, the write goes first instead.
       Compare starts in consecutive cycles therefore hold the responses until
       they pause.
   * - An ingress write and a compare start on one array in one cycle
     - The compare reads first. The ingress write is held for a cycle, and the
       ingress writes that follow are held too until the header cycle. A start
       that meets a held write reads that array one cycle later, which adds one
       cycle to its read-to-write latency.
   * - Entry reuse
     - An entry is free at the edge at which the later of two events happens:
       its response reads its old image and tag, or its RELEASE is decided in
       the line table. Until then its number is not given to a new header.
   * - All entries taken
     - ``req_ready`` stays low for the next header until an entry is free.
       Beats 1 to 3 of an accepted operation are never held.
   * - ENABLE cleared between beats of an operation
     - The operation receives its remaining beats and completes. The next header
       is held.
   * - AXI_ATTR written while operations are in flight
     - The new value is applied once none is in flight. Headers are held
       meanwhile, so operations in flight keep the attributes they were
       accepted with.
   * - AHB access to core-side state during a core reset
     - Reads return the last snapshot (0 after a fabric reset) with
       CORE_IN_RESET set. Writes are kept in
       the fabric registers and sent to the core after the core reset ends.

Resets
------

No port accepts or offers a transfer while its domain is in reset. These
outputs are gated by the asynchronously asserted reset of their domain:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - domain
     - outputs held inactive during reset
   * - core (``rst_n``)
     - ``req_ready``, ``rsp_valid``, ``m_axi_arvalid``, ``m_axi_awvalid``,
       ``m_axi_wvalid``, ``m_axi_rready``, ``m_axi_bready``, all low
   * - fabric (``hreset_n``)
     - ``ahb_readyout`` low, ``ahb_resp`` 0

Each domain's reset synchronizer asserts at once and releases two edges of its
clock after the pin rises. Until then the domain counts as in reset.

Each reset pin must stay low for at least the time below. The figures hold for
``clk`` at 941 ps and ``hclk`` at 2.5 ns. Either clock may run slower if the
``hclk`` period stays at least 1.5 times the ``clk`` period. ``rst_n`` must then
stay low for at least 8 ``clk`` cycles and 3 ``hclk`` cycles, and ``hreset_n``
for at least 1 ``hclk`` cycle and 5 ``clk`` cycles less 1 ``hclk`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - pin
     - minimum low time
     - reason
   * - ``rst_n``
     - 8 ``clk`` cycles (7.53 ns)
     - The core lowers its snapshot request at the first ``clk`` edge of the
       reset and raises the next one two ``clk`` edges after ``rst_n`` rises.
       In between, the fabric must see the request fall and lower its
       acknowledge, which takes up to three ``hclk`` edges. In the worst phase
       this needs 3 x 2.5 - 0.941 = 6.56 ns of ``rst_n`` low, and the eighth
       cycle covers the flip-flop delays and setup. A shorter reset can raise
       the request while the acknowledge is still high, which loses a snapshot.
       Below 5 cycles the fabric can also load a snapshot while the core is
       changing it.
   * - ``hreset_n``
     - 1 ``hclk`` cycle
     - The AHB address-phase registers reset from the pin, so it must be low at
       one rising ``hclk`` edge. The core sees the fabric's control request and
       snapshot acknowledge fall within four ``clk`` edges, long before the
       fabric leaves reset two ``hclk`` edges after ``hreset_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - event
     - outcome
   * - Both resets (power-up)
     - Registers at their reset values, ENABLE 0, line table empty, counters 0.
       No header is accepted until software sets ENABLE.
   * - Core reset alone
     - Every operation in flight is dropped without a response, the line table
       is cleared, the counters are cleared and the core's copy of the control
       set is cleared. The transport and the AXI subordinate must be reset with
       the core. The fabric registers keep their values.
   * - End of a core reset
     - In the first cycle after ``rst_n`` rises every gated output is still low.
       ``req_ready`` stays low until the fabric has resent the control set. With
       the fabric running and ENABLE programmed, the first header offered is
       accepted within 4 ``hclk`` cycles plus 10 ``clk`` cycles of ``rst_n``
       rising. CORE_IN_RESET reads 0 within the snapshot bound after that.
   * - Fabric reset alone
     - The registers return to their reset values. ENABLE is cleared in the core
       at once, from the synchronized fabric reset, so no header is accepted
       later than 4 ``clk`` cycles after ``hreset_n`` falls. The core keeps its
       AXI attributes until no operation is in flight, and every operation in
       flight finishes with its response. The counters keep counting.
   * - End of a fabric reset
     - ENABLE stays 0 until software writes it. The first header offered is
       accepted within 4 ``hclk`` cycles plus 10 ``clk`` cycles of the end of
       that write's data phase (control transfer above). When the core's AXI
       attributes differ from AXI_ATTR's reset value, the set resent after the
       reset changes them, so headers also wait until no operation from before
       the reset is in flight.
   * - AHB transfer in the first cycle after ``hreset_n`` rises
     - A transfer whose address phase ends at the first ``hclk`` edge after
       ``hreset_n`` rises is captured. ``ahb_readyout`` stays low until the
       register block has left reset and served it, and rises within 4 ``hclk``
       cycles of the end of the address phase. A write takes effect and a read
       returns the register's reset-state value.
   * - Transport or AXI transfer offered in the first cycle after ``rst_n`` rises
     - Not taken. ``req_valid`` waits for ``req_ready`` as at any header.

Port timing
-----------

External delays are given as a share of the port's clock period, at SS, 0.63 V
and 100 C.

.. list-table::
   :header-rows: 1
   :widths: 30 12 29 29

   * - interface
     - clock
     - input and output delay
     - revised pin plan
   * - transport request and response
     - ``clk``
     - 376 ps (40%)
     - 470 ps (50%)
   * - AXI4 read channels
     - ``clk``
     - 424 ps (45%)
     - 424 ps (45%)
   * - AXI4 write channels
     - ``clk``
     - 424 ps (45%)
     - 489 ps (52%)
   * - AHB-Lite
     - ``hclk``
     - 1.25 ns (50%)
     - 1.25 ns (50%)

Every transport and AXI port is registered at the pin, and every ready output
comes from a flip-flop.
