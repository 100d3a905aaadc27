Teasel-CWE specification
========================

Teasel-CWE is the conditional write-if-match engine of the RDMA responder. It
takes an operation of four 512-bit beats from the transport (header, compare
value, compare mask, payload), reads the addressed 64-byte line from host memory,
compares it with the compare value under the mask and, on a match, writes back
the line with the payload merged in by byte enable. The old image returns on the
response stream with a status and the request tag, in completion order. Up to
``ENTRIES`` operations are in flight (64, allowed 48 to 64). Operations on one
line, and on one set of the pending-line table, are served in arrival order.

The block is closed flat on ASAP7 with ``clk`` at 941 ps (1.0625 GHz) and
``hclk`` at 2.5 ns, and is then revised by ECO for the top level's new pin plan.
The ports, registers, ordering rules and reset behaviour are given in the
interface note. This document gives the design behind them, its floorplan,
clocking, power, scan, timing and the verification plan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``teasel_cwe``
     - Top. Reset synchronizers, reset gating of the handshake outputs, and the
       connection of the units.
   * - ``cwe_ingress``
     - Counts beats. At a header it takes a free entry, writes the metadata and
       sends INSERT to the line table. Beats 1 to 3 go to the compare, mask and
       payload arrays at the entry's row. ENABLE and the free list are tested
       only when a header is due.
   * - ``cwe_entry_ctrl``
     - Entry state, the free list, the queue of entries ready to read and the
       completion queue.
   * - ``cwe_line_table``
     - Pending-line table: 256 valid flip-flops, the 256x64 macro holding line
       and tail entry per set, the per-entry chain (successor and tail flag) in
       flip-flops, and the INSERT and RELEASE pipeline with its bypasses.
   * - ``cwe_read_issue``
     - AR channel, in the order in which entries became ready.
   * - ``cwe_compare``
     - R channel and its skid buffer, the array ports with the hold register
       for ingress writes, array reads, masked reduce, merge, the match
       decision and the RELEASE of a mismatch or read error.
   * - ``cwe_write_issue``
     - AW and W for matched entries, and the B channel.
   * - ``cwe_response``
     - Writes the old image held by the compare, pops the completion queue,
       reads old image and tag into a two-entry buffer and drives the response
       stream.
   * - ``cwe_regs``
     - AHB-Lite registers on ``hclk``.
   * - ``cwe_cdc``
     - Control set to the core, snapshots of STATUS and counters back to the
       fabric, and the event counters on the core side.
   * - ``cwe_sram_64x256``, ``cwe_rf_64x64``, ``cwe_sram_256x64``
     - Wrappers of ``fakeram7_64x256``, ``fakeregfile_64x64`` and
       ``fakeram_256x64``.
   * - ``cwe_clock_gate``, ``cwe_sync``, ``cwe_reset_sync``
     - Clock gate (ICG with test enable), two-flip-flop synchronizer, reset
       synchronizer.

Operation
---------

An operation passes through these steps.

#. The header is taken with a free entry. Ingress writes the byte enables, the
   line address, the tag and the set index into the metadata macros at the
   entry's row, and sends INSERT with the entry and line to the line table.
#. INSERT looks up the set. A free set is taken and the entry is ready to read
   at once. A held set, by this line or another, gets the entry linked behind
   the set's last entry, and the entry waits. The line compare tells a line
   wait from a set conflict, and each is counted.
#. A ready entry is queued for the AR channel. An INSERT whose set is free goes
   straight to the AR port register when nothing else is ready. The AR can
   leave before beats 1 to 3 are in. The compare of that entry does not start
   until its three rows are written.
#. The R beat and the three rows, with the byte enables, feed the compare. The
   old image stays in the compare until the next start and is written into its
   array meanwhile. The masked difference ``(old ^ compare) & mask`` is reduced
   to one bit. The merge takes the payload byte where the byte enable is set
   and the old byte elsewhere. It does not wait for the match, so the match bit
   only steers the write valid, the status and the entry state.
#. A match goes to write issue, which sends AW and W with the byte enables as
   strobes. A mismatch or a read error completes at the compare decision and
   sends its RELEASE with the set index that the compare read with the line
   copy. While the line table decides an INSERT or an older written line, the
   RELEASE waits in the compare's decision register, and the compare waits
   behind it. A written line completes in the cycle after its B handshake, and
   its RELEASE reads the set index from the third metadata macro. Written lines
   wait for that read in a queue of four entry numbers, in B order.
   ``m_axi_bready`` is registered and a B handshake reaches the queue a cycle
   later, so ``m_axi_bready`` is loaded high only while the queue's count plus
   the registered B completion is at most 2. The count leaves out the pop, which
   keeps the compare start off the ``m_axi_bready`` path.
#. The completion is pushed on the completion queue, or passes straight to the
   response when the queue is empty. At the RELEASE a waiting successor becomes
   ready to read. Without one the set's valid bit is cleared.
#. Response pops the completion queue, reads the old image and tag, and offers
   the response. The entry returns to the free list at the edge at which both
   its row and tag have been read and its RELEASE has been decided.

The entry lifetime rule in the last step keeps the third metadata macro's row,
which the RELEASE of a written line reads for its set index, from being
overwritten by a new header that reuses the entry. It also keeps the entry's
chain flip-flops from being used again before its RELEASE has cleared them.

Line-table pipeline
-------------------

The valid bits of the 256 sets are flip-flops. The macro holds, per set, the
word ``{16'b0, tail entry[5:0], line[41:0]}`` of the set's last entry. Each
entry has a successor (6 bits) and a tail flag in flip-flops. A set is one
queue, so a chain can hold entries of different lines.

INSERT and RELEASE share one decision stage, one decision per cycle. INSERT has
priority when both wait.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - INSERT
     - RELEASE
   * - t
     - Macro read of the set. When the set's valid flip-flop is clear, the
       entry is offered to the AR port register in this cycle.
     - The set index of a written line is read from the third metadata macro.
       A mismatch or read error brings its set index from the compare and
       starts at t+1.
   * - t+1
     - Decision. The set word comes from the macro output. The valid bit comes
       from the flip-flops, or is taken as clear when a RELEASE decided in the
       previous cycle cleared it. The 42-bit line compare and the outcome close
       in this cycle, and the update is registered at its end.
     - Decision, unless an INSERT takes the stage. Successor and tail flag come
       from the flip-flops, or from the registered chain update of an INSERT
       decided in the previous cycle. With a successor, the successor is ready
       to read. Without one, the set's valid bit is cleared. The RELEASE counts
       as decided at the end of this cycle.
   * - t+2
     - Macro write of ``{entry, line}`` for the set, and the chain flip-flops
       (successor of the old tail, tail flags) at the same edge.
     - The released entry's successor and tail flag are cleared for reuse.

Notes on the pipeline:

* The early offer at t is safe because the previous INSERT set its valid bit at
  least a cycle before, and a RELEASE can only clear a valid bit, so the
  decision at t+1 finds the set free as well. The entry is then not queued
  again at t+2. When another entry is ready, or the AR port register is busy,
  the entry is queued at t+2 as before. The same holds when the set's RELEASE
  is decided at the INSERT's header handshake or in the cycle after. The valid
  flip-flop then still reads set at t, so the entry is not offered early, and
  the decision at t+1 finds the set free.
* A RELEASE never uses the macro. The macro port carries one read and one write
  for each INSERT, two cycles in four at the full rate. Headers are at least
  four cycles apart, so a read never meets a write.
* A RELEASE forwards only its valid-bit change to a following INSERT. With a
  successor it changes nothing in the set word, because the set's last entry is
  still the same.
* The case that needs the chain bypass is a RELEASE of entry X decided one cycle
  after an INSERT that linked behind X. Without the bypass the RELEASE would
  read X's old successor (none), clear the valid bit and lose the new waiter.
* A set-word bypass between two INSERTs is not built. INSERTs are at least
  four cycles apart, so the previous INSERT's word is always in the macro
  before the next read. The pipeline model shows that INSERTs three cycles
  apart still need no word bypass, and that two cycles apart the macro read
  meets the write. The line table asserts that INSERTs are at least three
  cycles apart.
* LINE_WAITS and SET_CONFLICTS compare the new line with the line of the set's
  last entry only. A line pending deeper in the chain counts as a set conflict
  (lines A, B, A on one set give no line wait and two set conflicts).
* The macro's contents are never read while the set's valid bit is clear, so
  power-up contents and a core reset (which clears the valid bits) need no
  initialization of the macro.

Arrays and their ports
----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 24 18 22 18

   * - array
     - macros
     - written by
     - read by
     - order on the port
   * - compare, mask, payload
     - 2 x ``fakeram7_64x256`` each, 64 x 512 bits
     - ingress, beats 1 to 3, through the hold register
     - compare
     - compare start first, a held write before a later start
   * - old image
     - 2 x ``fakeram7_64x256``, 64 x 512 bits
     - response, from the old image held by the compare
     - response
     - response read first, write at most one cycle later
   * - metadata 1
     - ``fakeregfile_64x64``
     - ingress (byte enables)
     - compare
     - separate read and write ports
   * - metadata 2
     - ``fakeregfile_64x64``
     - ingress (line, tag)
     - read issue, response
     - separate ports, read issue first on the read port
   * - metadata 3
     - ``fakeregfile_64x64``
     - ingress (line copy, set index)
     - compare (line copy and set index for write issue and release), release
       of a written line
     - separate ports, compare first on the read port, a RELEASE refused once
       first in the next cycle
   * - pending lines
     - ``fakeram_256x64``
     - line table
     - line table
     - one read and one write per INSERT

Each data array is written one cycle in four at the full stream rate. A compare
start reads all three arrays in its own cycle. An ingress write that meets it is
put in a 512-bit hold register and written in the next cycle. Until the header
cycle, which writes no array, the following ingress writes also pass through
the hold register, one cycle late. A start that meets a held write reads that
array one cycle later, into its capture register. This happens only when starts
come less than four cycles apart. The hold register costs 512 flip-flops and a
512-bit write multiplexer. In return the common case, one R beat every four
cycles, never waits for an array.

The old image for the compare comes from the R pipeline registers and is never
read back from its array. The compare holds it until its next start, and the
response writes it into the old-image array in a cycle in which it does not
read. The write waits at most one cycle and is forced in the cycle of the next
start. An operation completes two cycles after its start at the earliest, so
its own response read finds the image written. When R beats come faster than
the compare can start, the R skid buffer fills and ``m_axi_rready`` falls.

On the shared register-file read ports the reader on the way to the AR or the
compare goes first. The response waits a cycle. The RELEASE of a written line
yields to a compare start once and goes first in the next cycle, so a burst of
starts cannot hold it.
Every reader asks at most once per operation, so the ports are at most half used
at the full rate.

Read-to-write latency
---------------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - step
   * - 0
     - R handshake, beat into the port register.
   * - 1
     - Array reads presented. An ingress write in this cycle is held instead,
       and only an array with a held write is read one cycle later.
   * - 2
     - Masked difference, partial reduce and merge registered from the macro
       outputs.
   * - 3
     - Match registered, merged line one register closer to the write pins.
   * - 4
     - W register loaded, ``m_axi_wvalid`` high.
   * - 5
     - W handshake with ``m_axi_wready`` high.

This is 5 cycles with the stream idle or full, against the limit of 7, and 6
for a start that meets a held write, where at most two B handshakes of other
operations fall from 8 to 2 cycles before the R handshake. More B handshakes in
that span are contention at the line table: the RELEASE of a mismatch read just
before waits in the compare's decision stage for the RELEASEs of the written
lines that completed ahead of it, and the next match's W register is loaded
late, up to 9 cycles after its R handshake (Teasel-CWE interface, section
Throughput and latency). The stage boundaries may move in the RTL, but no
further register stage is allowed.

Throughput
----------

The stream delivers one beat a cycle, so one operation every four cycles is the
full rate. Every shared resource has room for it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - resource
     - use per operation
     - cycles in four
   * - each data array port
     - one write, one read
     - 2
   * - line-table macro port
     - one read, one write
     - 2
   * - line-table decision stage
     - one INSERT, one RELEASE
     - 2
   * - AR, R, AW, W, B channels
     - at most one beat each
     - 1
   * - completion queue push
     - one
     - 1 (two in one cycle allowed)

The entries are the limit. By Little's law the number of entries in use is the
rate times an entry's life. At one operation every four cycles and ``ENTRIES``
entries the life may be at most 4 x ``ENTRIES`` cycles. The life is the round
trip plus the engine's own time E, counted from the header handshake to the
handshake of the next header that can take the entry. We budget it as follows,
with the AXI and response ready signals high and no contention.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - no write
     - write
   * - header handshake to INSERT read and AR register loaded (free set)
     - 1
     - 1
   * - AR handshake
     - 1
     - 1
   * - R handshake to compare start (array reads)
     - 1
     -
   * - merge stage loaded from the array outputs
     - 1
     -
   * - match decision, RELEASE decided, old image and tag read, entry free
     - 1
     -
   * - B handshake to completion
     -
     - 1
   * - set index read in the completion cycle, then RELEASE decided, old image
       and tag read, entry free
     -
     - 1
   * - ``req_ready`` registered, next header handshake
     - 1
     - 1
   * - E
     - 6
     - 5

So the round trip may be at most 4 x 64 - 6 = 250 cycles at 64 entries (186 at
48). The requirement's bound of 4 x ``ENTRIES`` leaves E out. At a round trip of
exactly 256 cycles the rate is about (256 + 6) / 64 = 4.094 cycles per operation.

Contention adds to E for some operations: an INSERT holds the decision stage
for a cycle in four, RELEASEs are decided one a cycle in completion order (the
written lines in B order, from a queue of entry numbers),
R beats that come together wait for the compare, and the response buffer takes
at most two reads in three cycles. Near the bound a cycle lost this way is not
made up, because the stream cannot run faster than one operation in four
cycles. The round trip therefore needs a few cycles of margin below 250 to hold
the full rate exactly.

The turnaround between operations on one line runs from the completing
handshake of the first to the waiter's AR handshake. Without contention it is 5
cycles after a B handshake, or 4 when the waiter is the last header accepted,
and one cycle more after an R handshake. Because RELEASEs keep completion order,
each RELEASE still waiting ahead of the first operation's, and each INSERT
decided meanwhile, adds a cycle, however long ago the backlog began. After an
R handshake the compare's own waits add to it as well: a compare starts only
once its operation's beats are in, and a match is decided only when write issue
is free, so a held AW or W or a late beat delays every compare behind it. The
interface states the bound and its conditions in port terms under Throughput and
latency.

Floorplan
---------

The outline is an L of height H and width 1.5H, with a notch of 0.6H by 0.45H
cut from the north-east corner. Its area is (1.5 - 0.6 x 0.45) H² = 1.23 H².

We size it for 52% utilization at floorplan:

* Macros: 8 x 33.25 x 46.8 + 16.72 x 42 + 3 x 8.36 x 28 = 13,853 um².
* Standard cells: about 46,000 at about 0.137 um² each, so about 6,300 um².
* Area: (13,853 + 6,300) / 0.52 = about 38,750 um².
* H = sqrt(38,750 / 1.23) = about 178 um, width 1.5H = about 266 um.
* The notch is 106 um wide and 80 um tall, so its inside corner is at
  (160, 98).

The 52% applies to the core L, which is the die's L less a margin of 2.16 um on
every side, so the height solves

  (1.5 H - 2m)(H - 2m) - 0.27 H² = (cells + macros) / 0.52

for the margin m. The outline is a six-point polygon die, and the notch is
also closed by obstructions on every layer, because the router sees the die's
bounding box. At RTL freeze the synthesized cell area of 5,266 um² gave an
outline of 265.7 by 177.1 um with the inside corner at (159.3, 97.2), and the
outline has been fixed since then (``outline_height`` in the flow settings).
The RTL repairs after freeze raised the cell area to 5,518 um², so the core
utilization at floorplan is now 52.8% (``make floorplan``), inside the floorplan
check's band of 2 points. The specification's die goal of 47,060 um² bounds the
L's bounding box.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 24 14 12 22

   * - interface
     - edge
     - pins
     - length
     - layers
   * - transport request and response
     - west, x = 0
     - 1,047
     - 178 um
     - M4, M6
   * - AXI read (AR, R)
     - notch vertical, x = 160
     - 604
     - 80 um
     - M4, M6
   * - AXI write (AW, W, B)
     - notch horizontal, y = 98
     - 670
     - 106 um
     - M5, M7
   * - AXI write after the ECO
     - east below the notch, x = 266
     - 670
     - 98 um
     - M4, M6
   * - AHB-Lite, clocks, resets, scan
     - south, y = 0
     - 132
     - 266 um
     - M5, M7

The densest edge is the notch's vertical edge at 7.6 pins per um, a pitch of
0.13 um, which every third M4 track (0.144 um) and every second M6 track
(0.128 um) cover about twice over.

Macro placement
~~~~~~~~~~~~~~~

Each ``fakeram7_64x256`` is 33.25 by 46.8 um with all its pins on one vertical
edge on M4, and blocks M1 to M4. Over a macro only M6 runs horizontally (M8
carries the grid), which gives about 690 tracks across a row of the column.

Every array row is written from one side and read from the other, so any
vertical cut through a row of two macros is crossed by 512 nets whichever way
the macros face: the write data of the macros east of the cut and the read data
of those west of it. The orientation decides only where the rest of the traffic
goes. The three column pairs therefore face east (mirrored), toward the R pins
and the compare engine, so that the old-image register and the merge sit east
of the column and their 512-bit buses do not cross it a second time. The
central channel takes the west macros' pins and the 20 um strip by the notch the
east macros'.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - region
     - contents
   * - west strip, x 0 to 45
     - Transport port registers, ingress, response, entry control, the line
       table macro and the three metadata macros (pins facing west).
   * - column x 53 to 139, north edge
     - Old-image pair.
   * - column, middle
     - Payload pair.
   * - column, south
     - Mask pair. The pairs stand one pitch apart with their halos touching.
   * - corridor, y 2 to 26
     - Cells only, under the column. It takes the write data to the compare
       pair without crossing the mask pair.
   * - strip x 139 to 159
     - East macros' pins, R port registers and the old-image register.
   * - south-east region, south-east corner
     - Compare pair, pins facing west: the west macro toward the gap beside
       the mask pair, the east macro into a 30 um channel of its own.
   * - around the inside corner
     - Compare engine.
   * - south-east region, north-east part
     - AW, W and B port registers at the east end of the notch's horizontal
       edge, as near the revised pins on the east edge as the base pins.
   * - south
     - Register block, clock and test pins.

The nearest end of every array's pins is 20 to 100 um from the inside corner,
which the wire budget below requires. The first concept put each pair's macros
face to face across a 30 um channel with the compare pair facing the mask pair,
and overflowed global routing by 31,291 edges; ``runs/routing.rst`` records the
trials that led here. The flow finds every macro and pin group by query.

Clocking
--------

``clk`` enters at the south and is built as one tree. The macros are clocked
about 40 ps ahead of the registers, because each macro input needs 50 ps of hold
against the 8 ps hold uncertainty. The port registers are balanced within the
skew allowed at ports. ``hclk`` has a small tree inside the register block.

The tree is built from the sinks up (``flow/cts.tcl``):

* Leaf drivers. Every register hangs on a leaf driver of about the same
  strength and load. Each clock gate is cloned at placement once for each
  compact group of at most 24 flip-flops within a box of 40 um half perimeter,
  and each clone (an ICGx4) drives its group directly. A gate that drives 512
  flip-flops through a subtree of its own gets its clock about 200 ps before
  the registers, which its enable path cannot afford. The free registers are
  grouped the same way, each group under a BUFx8, and each macro clock pin gets
  a BUFx8 beside it. The span bound is there for the 60 ps clock-pin slew limit
  at TT: bounded by count alone, groups spread over up to 123 um, and their
  nets reached 152 ps (``runs/clock_tree.rst``).
* Tree. The tree builder then builds only the root nets, over the leaf drivers
  (clusters of 16 within 40 um), so the gated registers, the free registers and
  the macros sit at the same depth.
* Branches. The tree builder's level above its clusters ends on clk in four
  nets, each over a quarter of the L from a branch point near the die's centre
  (up to 130 x 68 um), whose far inputs broke the slew limit on the upper
  layers. Each is cut into groups of at most 8 cluster buffers within 80 um,
  each under a BUFx12f at its centre, and its driver moves to the centre of
  those branches. Every cluster gets one, so the depth stays the same.
* Balance. The tree leaves its sinks spread by tens of picoseconds over the L.
  A leaf driver whose registers arrive later than the target below by more than
  a step, and every macro buffer, take their clock from one tree level up. Each
  leaf driver whose registers arrive ahead of the 90th percentile of the groups
  then gets a BUFx4 on its input for each whole 20 ps of the difference, and
  each macro buffer likewise up to 40 ps ahead of that target, measured again in
  three rounds.
* Clock-pin slew on the route's extraction. A group bounded by span can still
  reach over the 60 ps limit at TT where its wire bends round the notch: on the
  clean build of the repaired RTL one gate clone of the old-image registers,
  with registers on both sides of the notch corner, read 67.7 ps. The clock
  stage times a typical corner beside the slow and fast ones, and a driver
  whose group reads over 57 ps at TT takes the first of its SLVT twin, a larger
  master (ICGx5, ICGx6p67DC or ICGx8DC for a gate clone, BUFx12f or BUFx16f for
  a buffer) and their twins that brings the group under it. A larger master is
  legalized among locked neighbours and its nets are routed again.
* Balance on the route's extraction. The balance above measures on placement
  estimates, and the routed wires move some groups by tens of picoseconds.
  After the last timing repair, ``flow/route_clock.tcl`` measures every group
  on the extraction of the finished route: the late groups' drivers and the
  delay buffers that feed them alone take their SLVT twin, the earliest groups'
  their RVT twin (same footprint, so no wire changes), each step kept only
  where setup and hold keep their floors, and a group beyond the twins' reach
  loses delay buffers next to its driver, with the paths to and from its
  registers checked with every planned move counted. The target is the
  project's own clock figure: all clk registers within 60 ps, less 3 ps.
* Useful skew on the route's extraction. The same stage then takes the
  endpoint with the worst setup slack, while it is under 5 ps, and moves a
  clock one step: an SLVT twin in the launching group's chain (earlier), an
  RVT twin in the capturing group's chain (later), or a delay buffer after the
  capturing group's driver (later, one per group, its two nets routed again).
  A macro's clock buffer moves like a group's driver. The step kept is the one
  that raises the endpoint most, by 0.5 ps at least, with the design's worst
  setup slack not lower, hold at its floor, every register inside the window
  above, every macro clock ahead of the registers' mean and the group's clock
  pins under 57 ps at TT. An RVT twin in the balance step is kept under the same
  slew bound. The balance alone
  leaves a path free to launch from one of the latest groups and end at one of
  the earliest: on the branch-level layout the worst path launched 56 ps after
  its capture and crossed the die.

The budget follows from the sinks. A leaf driver adds about 50 ps (gate clone)
or 45 ps (leaf buffer) to the root tree's arrival at its input, so a gate
clone's clock pin leads its registers by about 50 ps, which placement repair is
told (``gate_lead``), and a macro leads by 40 ps (``macro_lead``). The skew left
at the registers is about one pad step plus the spread inside a group, which
must stay within the 47 ps allowed at the port registers around their mean.

The 512-bit registers that load at most once per operation (array capture
registers, merge and W registers, response buffer) are clocked through
``cwe_clock_gate``. Its test enable is ``scan_en``, so every gate is open during
shift.

The two clocks are asynchronous. Every crossing is a ``cwe_sync`` or held data
qualified by a synchronized request and acknowledge:

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - crossing
     - direction
     - form
   * - control set (ENABLE, AXI_ATTR)
     - hclk to clk
     - held data, four-phase request and acknowledge
   * - STATUS and counter snapshot
     - clk to hclk
     - held data, four-phase request and acknowledge
   * - fabric reset state
     - hclk to clk
     - ``cwe_sync``
   * - core reset state (CORE_IN_RESET)
     - clk to hclk
     - ``cwe_sync``

Each crossing is constrained with ``set_max_delay`` of 941 ps and
``set_false_path -hold``. The reason is written in the SDC. Held data must
settle before the request that qualifies it is seen, which takes at least two
cycles of the receiving clock, and one core period is less than that in either
direction. No ``set_clock_groups`` covers the pair.

Resets
------

Each domain has a ``cwe_reset_sync`` (asynchronous assertion, two-flip-flop
synchronous release). In ``test_mode`` its output follows the pin. Every other
flip-flop resets synchronously, so every one has a scan equivalent.

The handshake flip-flops reset one edge after the synchronizer asserts. To keep
a port from taking or offering a transfer at that edge, ``req_ready``,
``rsp_valid``, ``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``,
``m_axi_rready`` and ``m_axi_bready`` are ANDed with the core synchronizer's
output, and ``ahb_readyout`` is held low (``ahb_resp`` stays 0) while the
fabric synchronizer's output is low.

The AHB address-phase capture registers reset synchronously from the raw
``hreset_n`` pin. AHB releases HRESETn synchronously to HCLK, so a transfer whose
address phase ends at the first edge after the release is captured although the
rest of the register block is still in reset for two edges. ``ahb_readyout``
stays low until that transfer is served. Without this, another subordinate
driving ``ahb_ready`` high would let the interconnect take the transfer as done
while we dropped it.

Each domain's reset state is synchronized into the other. The effects of each
reset alone are given in the interface note, Resets. The bound from the end of a
reset to the first accepted header comes from these steps after a core reset:

* core synchronizer release, 2 ``clk`` edges
* core reset state seen on ``hclk``, up to 3 ``hclk`` edges
* control set sent, 1 ``hclk`` edge, and seen on ``clk``, up to 3 ``clk`` edges
* control set applied and ``req_ready`` registered, 2 ``clk`` edges
* header handshake, 1 ``clk`` edge

The sum is 4 ``hclk`` plus 8 ``clk`` cycles, within the stated 4 ``hclk`` plus
10 ``clk``. After a fabric reset the count starts at the end of the data phase of
the write that sets ENABLE, and the same last three steps apply.

Power
-----

M1 and M2 carry the standard-cell rails. A light M5 strap set ties the rails and
the macros' M4 supply pins upward, and M8 and M9 carry the grid. The block's
supply pins are on M9. Signals use M1 to M7 only.

The static drop limit is 2% per rail at SS, 0.63 V, which is 12.6 mV on VDD and
12.6 mV on VSS. The macros take 8 x 6 + 4 + 3 x 2 = 58 mW, about 92 mA at
0.63 V. The standard-cell power comes from the workload run's activity. The
block is closed flat, so the 2% is the block's share, measured from its M9
supply pins. The drop in the chip's grid above those pins is the chip level's
share, and the two add.

Scan
----

Mux-D scan flip-flops replace the functional ones after floorplan, by an odb
script, because ``scan_replace`` does not work on ASAP7. Chains are stitched by
location after global placement, 15 on ``clk`` and 1 on ``hclk``, balanced in
length within each clock. No chain crosses a clock domain, and no chain ends on
a synchronizer's first stage. The scan ports are in the RTL, with ``scan_out``
tied low until the chains are stitched. Shift runs at 10 ns on both clocks in
the ``shift`` mode. The clock gates are open and the reset synchronizers follow
their pins in test mode.

Timing budget at SS
-------------------

Of the 941 ps period, 30 ps is setup uncertainty. The 5% derate leaves
911 / 1.05 = 868 ps, and about 25 ps of flip-flop setup leaves about 840 ps for
a path. The macros have a typical view only, so their arcs get 10% more:
240 ps clock to output and 55 ps setup.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - path
     - estimate
     - margin
   * - line-table decision (macro out, bypass mux, 42-bit compare, outcome,
       update register)
     - 600 to 620 ps with setup
     - about 220 ps
   * - macro out to compare capture (masked difference, first reduce levels,
       merge)
     - 240 + 150 ps of logic
     - about 400 ps for wire
   * - port register to pin, revised transport (470 ps)
     - 395 ps in, 375 ps out
     - at least 350 ps for wire
   * - port register to pin, revised AXI write (489 ps)
     - 377 ps in, 357 ps out
     - at least 350 ps for wire

The port figures are the period less uncertainty and the external delay,
divided by the derate, less setup (inputs) or about 45 ps of clock to output
(outputs). The specification's budgets now are 376 ps for the transport and
424 ps for AXI, and 470 ps and 489 ps for the revised pin plan. We budget the
transport and the AXI write ports against the revised figures from the start,
so that the ECO is mainly a move of pins and a reroute.

The 512-bit buses from the array channels to the compare engine are the longest
wires. About 400 ps of wire, with the detours that a bus of this width takes
around the inside corner, holds the compare engine within about 100 um of every
array channel.

Implementation flow
-------------------

The flow is one Tcl script a stage in ``flow/``, run by make. Each stage reads
the database of the stage before and writes its own, and reruns only when the
content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - work
   * - ``synth``
     - Yosys with ``read_slang``, mapped at SS with every flip-flop on
       DFFHQN, so that each has a scan twin
   * - ``floorplan``, ``pdn``
     - the L outline, macros and pins by query, taps, the core grid up to M9
       and the macro grids
   * - ``scan``, ``global_place``, ``stitch``
     - scan flip-flops swapped in by odb, global placement, and chains stitched
       by location
   * - ``place``
     - port buffers, clock-gate clones, repair on placement estimates,
       legalization
   * - ``cts``, ``cts_repair``
     - the leaf drivers, the tree over them, the balance pads (see Clocking),
       then repair with the tree in and hold repair to 5 ps
   * - ``global_route``
     - resistance-aware global route (the router's critical nets on the
       layers of lower resistance), repair on its estimate, legalization and a
       new resistance-aware global route
   * - ``detail_route``, ``route_extract``
     - fill, detailed route with antenna repair, and the SPEF in a session of
       its own
   * - ``route_slew``
     - the nets over the slew or capacitance limit on the extraction of the
       detailed route: each driver resized to the smallest member of its family
       that brings every pin of its net to 85% of the limit, a buffer beside a
       register for its far loads, and the resizer's buffering, to a 15% margin,
       for the nets that are left. Registers and macros keep their masters. Only
       the changed cells move, only their nets are routed again, and the stage
       extracts its route
   * - ``route_eco``
     - the misses mended on the extraction of the slew stage's route, which the
       timer reads as the sign-off command does: setup repaired by resizing
       alone, and a delay cell for each endpoint under 4 ps of hold where the
       setup slack through it stays at 8 ps. Only the changed cells move, and
       only their nets are routed again
   * - ``route_registers``
     - the registers at the ends of the paths under 8 ps of setup slack take
       their SLVT twin, where their pins hold by at least 10 ps. The twin has
       the same footprint, so no wire changes
   * - ``route_clock``
     - each group's driver held under the clock-pin slew limit at TT, each
       clock group balanced on the extraction, then useful skew on the worst
       setup paths (see Clocking). A step is kept only where setup keeps
       0.5 ps and hold -8 ps, which the hold stage's delay cells then mend, and
       the paths of a group that loses delay buffers must keep 5 ps with every
       planned move counted
   * - ``route_hold``
     - on the extraction of the balanced clock, the driver of each net still
       over the slew limit resized (``flow/slew_repair.tcl``) and the cells of
       the worst setup paths resized, up to 15 ps of setup slack or 40 cells,
       then a delay cell
       for each endpoint under 8 ps of hold at FF, where the setup slack through
       it stays at 15 ps. Only the changed cells move, and only their nets are
       routed again
   * - ``route_close``
     - up to three rounds, each in a session of its own, on the last route's
       extraction and router report, until setup keeps 2 ps at SS, hold 7 ps at
       both corners, no pin is over a slew or capacitance limit and the router
       left no marker: slow drivers resized, the worst setup paths resized up to
       6 ps, a delay cell for each endpoint under 8 ps of hold, and the nets of
       the changed cells and of every marker routed again. A round that finds
       nothing to mend writes nothing, and a fourth session only reports
   * - ``final``, ``gds``, ``views``
     - the final database, DEF, netlist and SPEF, the GDS, and the hand-off
       views, one session a corner

The block keeps 6 ps of hold at every corner and mode, because a level that
times the block flat reads hold inside a block on this kit a few ps worse than
the block alone. The goal is kept in both sign-off configurations. The margin is
given last, in ``route_hold``, because the clock stage before it moves groups by
up to 12 ps with its twins and by about 45 ps where it removes delay buffers.
Each delay cell goes on the pin of the endpoint's hold path with the most setup
slack, so that it delays the short path where it runs apart from the critical
ones. Its cells leave 15 ps of setup, since only the closing rounds repair
setup after it, and those only by resizing. A stage writes its database before
it extracts, because ``extract_parasitics`` drops the router's patches from the
wires in memory, and the closing rounds therefore run one session each.

The route of a stage can end with markers that its own iterations do not clear,
and every later route reports them again. On the clean build of the repaired
RTL the detailed route left one M2 spacing marker between ``net18125`` and the
notch's obstruction, where the net's via sits on the last M3 track beside the
notch edge. The closing rounds route such a net again.

Detailed routing runs up to the router's stock 64 iterations at 12 threads.
The repairs after it change cells in place or add single cells, and route only
their nets again. A stage that repaired on the extraction and then routed every
signal net again (``route_repair``, still a make target, off the way to the
final database) cost setup on both layouts of the repaired RTL: -50.48 to
-52.21 ps on one, -41.48 to -194.47 ps on the other, where its new global route
and the repair on that route's estimate left strings of rebuffers
(``runs/routing.rst``).

ECO for the revised pin plan
----------------------------

The revision moves the AXI write channels (AW, W, B, 670 pins) to the east edge
below the notch with a 489 ps budget, and tightens the transport to 470 ps. The
clock tree, the macros and every other pin stay frozen, at most 1,500 cells may
be added, resized or moved, and the netlist stays equivalent to the frozen RTL.

* The frozen RTL and scripts stay as they are, so make rebuilds the base
  database. The ECO is a script on the routed base. An RTL or test change, if
  one were needed, would be a patch in ``eco/`` applied to a copy.
* The script moves the write-channel pins by query to the east edge on M4 and
  M6, unroutes their nets, inserts repeaters where the new wires need them,
  resizes the transport port paths, and runs incremental detailed placement and
  routing. A resized cell of the base that legalization would move gets its own
  master back, since the base's placement is frozen.
* A stage ``eco_hold`` gives the revision the base's hold margin in the
  same way as ``route_hold``: a delay cell for each endpoint under 8 ps of hold,
  where the setup slack through it stays at 15 ps, with only the new cells'
  nets routed again. The ECO's new route shortens some paths that the base had
  mended. Before the delay cells it resizes the driver of any net that the
  ECO's route took over the slew limit, as ``route_hold`` does, and a cell of
  the base keeps its own master where the new one would not fit in its place.
* The base's closing rounds (``route_close``) then judge the ECO's last route in
  the same way, with every resized cell of the base held to a master that fits
  in its place, and the ECO's final database, DEF and netlist come from the last
  round.
* The write-channel port registers already sit at the east end of the notch's
  horizontal edge, within about 100 um of every new pin. At one repeater for
  each of the 670 nets, about 830 cells are left for resizing.
* The revision has its own sign-off configuration with the same limits, a
  frozen table, and the 470 ps and 489 ps budgets in a form that the base limits
  do not shadow. Its SDC carries the revised delays from the start.

Constraints of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision is timed with the base's functional SDC,
``constraints/teasel_cwe_func.sdc``, unchanged. That file was written against
the revised budgets from the start, and a port delay in the SDC meets a budget
when its maximum is at least the budget, so one file serves both pin plans.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - ports
     - SDC section
     - SDC delay
     - base budget
     - revised budget
   * - transport (``req_*``, ``rsp_*``)
     - TRANSPORT (clk)
     - 470 ps
     - 376 ps
     - 470 ps
   * - AXI write (``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``)
     - AXI WRITE (clk)
     - 489 ps
     - 424 ps
     - 489 ps
   * - AXI read (``m_axi_ar*``, ``m_axi_r*``)
     - AXI READ (clk)
     - 424 ps
     - 424 ps
     - 424 ps
   * - AHB-Lite and ``hreset_n``
     - AHB-LITE (hclk)
     - 1,250 ps
     - 1,250 ps
     - 1,250 ps

Every minimum delay is 0, and the clocks, derates, loads and exceptions are the
same for both plans. The pin move changes no constraint, because the SDC names
ports and not their places.

The revised budgets still need a check that binds. The revision's sign-off
configuration includes the locked limits, whose port entries for mode ``func``
come first and would be the ones applied to any tighter entry of that mode.
It therefore times the same SDC a second time as mode ``func_revised``, with
its own clock entries and port entries at 470 ps, 489 ps (ahead of the 424 ps
entry for the other AXI ports) and 1.25 ns. The base's ``func`` and ``shift``
modes are kept as they are.

Verification
------------

The interface note and a transaction-level reference model come before the RTL.
The self-checking testbench ``teasel_cwe_tb`` is written from the interface
note by an author other than the RTL's, and checks every response (status,
tag, data), every AXI beat and the register values against the model. Host
memory is a model that returns R and B out of order across IDs with chosen
latencies.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - run
     - stimulus
     - pass or figure
   * - ``+test=workload``
     - Stream at full rate, lines whose sets are free, round trip 248 cycles,
       a mix of matches and mismatches with a mismatch and a B response often in
       one cycle. Its activity is used for power.
     - ``FIGURE cycles_per_op`` 4.0
   * - ``+test=workload_at_bound``
     - As above at a round trip of exactly 4 x ``ENTRIES``.
     - ``FIGURE cycles_per_op_at_bound``, about 4.094 and more with contention
   * - ``+test=latency``
     - Stream full, AXI ready signals high, R beats at every phase of the
       stream.
     - ``FIGURE read_to_write_cycles`` at most 7
   * - ``+test=same_line``
     - Runs of operations on one line.
     - Arrival order, ``FIGURE same_line_interval`` at most round trip + 8
   * - ``+test=set_conflict``
     - Different lines of one set, back-to-back INSERTs to one set, RELEASE one
       cycle after an INSERT linking behind it.
     - No lost waiter, set order, counters
   * - ``+test=throttle``
     - Random ``rsp_ready``, ``m_axi_arready``, ``m_axi_awready``,
       ``m_axi_wready``, gaps in ``req_valid`` and in R and B. Then SLVERR,
       DECERR and EXOKAY on R and B (``+test=axi_errors`` alone).
     - Responses in completion order, status 2 and 3, zero data for status 2
   * - ``+test=entries_full``
     - Long round trip so that every entry is taken, then the last one freed.
     - No beat lost, every operation completes
   * - ``+test=enable_between_beats``
     - ENABLE cleared and set between beats, AXI_ATTR written in flight.
     - Operations finish, attributes as accepted
   * - ``+test=core_reset``
     - Core reset alone in mid-traffic at random phase, access in the first
       cycle after it, then operations on the same sets.
     - Nothing taken or offered in reset, header bound, no hang
   * - ``+test=fabric_reset``
     - Fabric reset alone in mid-traffic at random phase, AHB transfer whose
       address phase ends in the first cycle after it.
     - Operations finish, transfer completes, header bound after the write
   * - ``+test=reset_minimum``
     - Each reset alone in mid-traffic for exactly its minimum length (interface
       note, Resets), eight core and six fabric resets at random points of the
       crossings' handshakes.
     - As for the two runs above, counters and registers after each reset
   * - ``+test=registers``
     - Every register, unmapped and non-word accesses, counters against the
       snapshot bound.
     - Values and OKAY, reads with one wait state

The runs together take less than 40 s. The same bench runs on the synthesized
and routed netlists, with memories starting at all ones. Project scripts add a
scan shift simulation through every chain and a four-state simulation in which
no control output is unknown after reset.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models are checked with ``make model`` before the line table's RTL
is written.

* ``model/cwe_messages.m`` models the messages, with operations, AXI reads and
  writes that return in any order, and completions. A message that the
  receiving state does not expect is an error.
* ``model/cwe_line_table.m`` models the line-table pipeline cycle by cycle, with
  the valid flip-flops, the macro, the chain flip-flops and only the bypasses and
  stalls given above.

Both run at the smallest size at which requests collide, which is three entries
and three lines, two of which share a set. They check that at most one entry of a
set is between its read and its completion (ownership), that each operation sees
the line as the previous operation on it left it (data), that a set is served in
arrival order (order), and that every entry is freed (deadlock). They leave out
the data width (a line holds a small value), the byte enables, the register
block, the AXI attributes and the resets. A model that runs past five minutes is
cut down further and the cut is recorded here. Each counterexample becomes a
case in a bench run.

Results of ``make model`` on the committed models:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - ``cwe_messages.m``, 3 entries
     - 407,728
     - 11 s
     - no error, every operation completes
   * - ``cwe_line_table.m``, 3 entries, 2 sets
     - 670
     - under 1 s
     - no error, every inserted entry becomes ready

With the chain bypass switched off, the pipeline model fails in seven cycles.
An entry is taken on a free set, a second INSERT links behind it, and the first
entry's RELEASE is decided in the next cycle, still reads itself as the tail,
clears the set and loses the waiter. With an entry freed before its RELEASE is
decided, the message model reports a RELEASE for a freed entry. The messages
model at four entries did not finish within five minutes, so it runs at three.

The pipeline model rests on these decisions, which the RTL follows.

* INSERT goes first at the decision stage.
* A RELEASE forwards only its valid-bit change.
* The registered chain update is bypassed into a RELEASE in the following cycle.
* An entry is freed only after both its response read and its RELEASE decision.
* The RELEASE of any completed entry may be offered in any cycle in which no
  other RELEASE waits. The RTL's completion order only narrows that choice.

RTL freeze
----------

The RTL is frozen at commit 893c190, which is the RTL that the first full pass
to GDS implemented. After freeze an RTL change needs a reason from a report, a
review finding or a failing test, and the change names it. One candidate is
already known: the enable of the transport capture gate in ``cwe_ingress`` is
``req_valid`` and the ready flip-flop, so the port's 376 ps budget runs into a
clock gate whose clock comes early, and the global-route repair left it at
-46 ps. The ready flip-flop alone would serve as that enable, because the
capture register is read only in the cycle after a transfer.

The RTL has changed twice since freeze: at commit 09060d1 for three testbench
cases that failed on the frozen RTL (``release_order``, ``control_reload`` and
``snapshot_after_fabric_reset``), and then to cut the written-line RELEASE
queue to four places, because the 64-place queue did not route. The run record
"RTL repairs after freeze" gives the causes and the runs.
