Rate at the round-trip bound
============================

The goal ``bench_cycles_per_op`` is at most 4.0 cycles per operation with the
host memory's round trip at the bound of 248 cycles (``+test=workload``). The
frozen RTL reads 4.010, and the same run counts three round trips beyond the
bound.

Round trips beyond the bound
----------------------------

All three are reads of operations that do not write, and all three are engine
time. The host model presents each R beat exactly when it is due (one a cycle
later, because the single R slot was still held by an earlier beat that the
engine refused). ``cwe_compare`` holds ``m_axi_rready`` low because its R port
register and skid buffer are both full. They fill when R beats bunch up, since
the reads of writing operations return 8 to 208 cycles after AR, which the
specification leaves free. ``bready`` never fell. The host model holds the
fixed round trip as the specification asks, so it is unchanged.

Where the cycles go
-------------------

In the measured window of the frozen RTL there are 14 header-stall cycles, all
for lack of a free entry. An entry lives 254 cycles (non-writing) or 253
(writing) at the least, against the 256 that 64 entries allow at 4.0, so 3 or
4 cycles of contention after the last handshake cost a stall. 25 entries lived
257 to 258 cycles. The extra cycles come from the compare's decide stage, which
takes a new entry only when empty, array reads put off by a held ingress write,
write releases waiting for the metadata port (a compare start takes it first)
and for the line table (INSERT goes first), and response reads blocked by the
forced writes of the held old image. The shortest entry life cannot be cut
without giving up the registered ports or the two-stage compare decision, so
only the contention can come down.

Counted per operation
---------------------

``scripts/rate_probe.sv`` is bound into the design and records, for every
operation, the cycle of each step of the budget of E and the reason for every
cycle that it waits. ``scripts/rate_probe.sh`` builds the locked bench with it
(Verilator 5.046, as the sign-off run), runs ``+test=workload`` at the given
seeds, and fails when the bench fails, when an event is missing or out of
order, when an operation's steps do not add up to its life, or when the probe's
rate, operation count and round trips differ from the bench's own figures. On
``tests/cases/rate_probe_port_opens_late.patch``, which opens the request port
one cycle late, the bench still passes (4.027) and the probe fails with 13
stalled headers taken without an entry freed the cycle before. Runs, from the
checkout::

    scripts/rate_probe.sh -s 1-10
    scripts/rate_probe.sh -s 1-10 runs/rate/attempt_1.patch runs/rate/attempt_2.patch

The life is counted from the header handshake to the cycle after the entry is
freed, which is when a waiting header takes it. The window is the bench's,
operations 128 to 1599. Seed 1 is the sign-off run.

.. list-table::
   :header-rows: 1

   * - seed 1
     - frozen
     - attempt 2
   * - cycles per operation
     - 4.010
     - 4.004
   * - header-stall cycles, stalled headers
     - 14, 11
     - 6, 5
   * - lives over 256 (no write, write)
     - 25 (24, 1)
     - 11 (7, 4)
   * - lives of 255 or 256 (no write, write)
     - 121 (92, 29)
     - 88 (66, 22)
   * - life range, no write and write
     - 251 to 258, 253 to 257
     - 251 to 258, 253 to 258

Lives by operation kind at seed 1:

.. list-table::
   :header-rows: 1

   * - RTL, kind
     - 251
     - 252
     - 253
     - 254
     - 255
     - 256
     - 257
     - 258
   * - frozen, no write
     - 19
     - 67
     - 104
     - 314
     - 42
     - 50
     - 21
     - 3
   * - frozen, write
     - 0
     - 0
     - 650
     - 172
     - 17
     - 12
     - 1
     - 0
   * - attempt 2, no write
     - 6
     - 125
     - 98
     - 343
     - 10
     - 56
     - 5
     - 2
   * - attempt 2, write
     - 0
     - 0
     - 662
     - 139
     - 9
     - 13
     - 3
     - 1

The shortest lives are 254 without a write and 253 with one, as the budget of E
gives. Lives under 254 are reads that the host returned 1 to 3 cycles early. A
late operation stalls a header only when no later operation freed its entry
early, so 188 of the 319 lives over 256 in seeds 1 to 10 of the frozen RTL cost
nothing. The causes of the extra cycles in the lives over 256, seeds 1 to 10
(operations and cycles):

.. list-table::
   :header-rows: 1

   * - cause
     - frozen
     - attempt 2
   * - decide stage loads only when empty
     - 291, 358
     - 8, 8
   * - decide stage holds a match waiting for the write port
     - none
     - 52, 76
   * - start meets a held array write
     - 266, 278
     - 41, 41
   * - line table not ready (INSERT in its read stage)
     - 167, 167
     - 49, 49
   * - row read behind an earlier completion
     - 136, 136
     - 33, 36
   * - R beat behind another in the port
     - 87, 87
     - 12, 12
   * - forced old-image write
     - 37, 42
     - 20, 35
   * - ``m_axi_rready`` low
     - 38, 38
     - 19, 19
   * - set-index read refused by compare starts (write)
     - 25, 51
     - 43, 88
   * - RELEASE behind another RELEASE (write)
     - 25, 25
     - 43, 43

Over seeds 1 to 10 the mean rate is 4.0112 (frozen) and 4.0047 (attempt 2), and
no seed reaches 4.0. Every late operation carries three or more of these
one-cycle waits, and no single cause accounts for them. Attempt 2 moves the loss
to the write release: its starts come closer together, so a written line's
set-index read is refused for 2 or 3 cycles running and its RELEASE then loses
to an INSERT or a compare RELEASE. With starts in consecutive cycles the forced
old-image writes can hold a response read for several cycles, which the plan's
bound of one cycle on the old-image write does not cover.

The bench draws its traffic from one random stream in processes on both clocks.
Debian's Verilator 5.032 orders those draws differently and reads 4.013 at seed
1 for the same RTL, so the figures compare only between runs of one release.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - RTL
     - cycles per operation
     - stall cycles
     - beyond the bound
     - stall cycles, mean of seeds 1 to 10
     - at a round trip of 4 x ENTRIES
   * - frozen (893c190)
     - 4.010
     - 14
     - 3
     - 16.3
     - 4.114
   * - 1: the decide stage also loads in the cycle a match leaves it
     - 4.007
     - 10
     - 5
     - 10.7
     - 4.113
   * - 2: and each data array gets its own 512-bit write multiplexer, so a held
       write drains beside the next beat
     - 4.004
     - 6
     - 1
     - 7.1
     - 4.101
   * - 3: and a refused write release gets the metadata port next cycle
     - 4.004
     - not recorded
     - not recorded
     - 6.1
     - not recorded
   * - 4a: attempt 2, and a written line's set index kept in flip-flops, so
       its RELEASE is offered in its B completion cycle without a metadata read
     - 4.003
     - 4
     - 0
     - 4.6
     - 4.106
   * - 4: and the compare starts in the R handshake cycle, addressed from
       ``m_axi_rid``
     - 4.000
     - 0
     - 0
     - 1.3
     - 4.091

The 4.010 and 4.004 rows come from ``signoff run --only
design,bench,coverage,mutants`` (every bench run passes, coverage 100% of lines
and branches, mutants 100% and 100%). The figures of attempts 1 to 3 came from a
diagnostic copy of the bench with stall counters, which is not committed, and
those of attempt 4 from ``scripts/rate_probe.sh`` on the locked bench. Attempts 1 and 2 are
kept as ``rate/attempt_1.patch`` and ``rate/attempt_2.patch`` (against the
frozen RTL, attempt 2 on top of 1). Attempt 3 was not kept.

None reaches 4.0, so the frozen RTL stays and the goal stays listed in
``signoff/pending`` with its best figure. Attempt 2 also adds two 512-bit
multiplexers in the compare region, where the compare pair's write data
already crossed the mask row on the first floorplan, and neither change has
been through synthesis, equivalence, gate-level simulation or timing. Taking
them would restart the physical flow from synthesis for 0.006 cycles per
operation.

Fourth attempt
--------------

The first three attempts each trimmed one source of contention. The fourth
targets the two steps that the counts above show as the largest: the write
release's metadata read and the non-writing operation's shortest life. It is
kept as ``rate/attempt_4a.patch`` (step A, on top of attempt 2) and
``rate/attempt_4.patch`` (attempts 1 and 2 with both steps, against the frozen
RTL).

* Step A. The compare writes a matching operation's set index into a 64 x 8
  flip-flop array in ``cwe_entry_ctrl`` as the match leaves the decide stage,
  so the RELEASE of a written line is offered in the cycle of its B completion
  and the metadata-3 read port serves the compare alone. No written line is
  late any more (writing lives 252 to 255 over seeds 1 to 10), but 56
  non-writing lives over 256 remain: 4.003 at seed 1, 4.0033 on the mean.
* Step B. When the R port register and skid are empty, the compare starts in
  the R handshake cycle, with the arrays addressed from ``m_axi_rid`` and the
  start qualified by ``rows_ready[m_axi_rid]``. As first written it broke the
  order of completions (a B handshake and a compare decision in one cycle
  complete the B first), and 10 of the 12 bench runs failed. A mismatch that
  decides two cycles after its R handshake is therefore queued a cycle late,
  which keeps the shortest non-writing life at 254 but absorbs one cycle of
  contention between the R handshake and the decision. The bench reads 4.000 at
  seed 1, and every one of its 12 runs passes (also in a build with assertions
  on). Over seeds 1 to 10 the mean is 4.0010, with stalls at seven seeds (1 to
  3 cycles) from 15 non-writing lives over 256.

Step B does not fit the input budget. Synthesis and placement of
``rate/attempt_4.patch`` on the committed flow (a separate checkout, ``make
place``) read a placed worst setup slack of -356.1 ps at SS, with 1,144
endpoints failing, against +6.1 ps for the frozen RTL. The paths that got worse
all start at ``m_axi_rid``, whose 424 ps input delay leaves about 460 ps inside
the block, and run through the 64-to-1 ``rows_ready`` lookup and the start:

.. list-table::
   :header-rows: 1

   * - endpoints from ``m_axi_rid``
     - worst placed slack (ps)
   * - completion queue (``u_entry_ctrl.completion_memory``), 512 bits
     - -343.9
   * - entry state (``busy_q``, ``row_read_q``, ``released_q``)
     - -334.8
   * - compare, mask and payload macro addresses
     - -302.3
   * - old-image macro addresses
     - -296.5
   * - macro enables
     - -286.0
   * - metadata macros
     - -180.6

The macro address leg alone misses by 300 ps, so cutting the start's reach into
the response and the entry state would not save it. Synthesis also grew from
40,528 to 48,456 cells and its outline from 265.7 x 177.1 um to 270.5 x
180.4 um, over the die-area goal of 47,060 um². Step A adds 511 flip-flops and
step B 11, with a 512-bit multiplexer for the held image.

Two other ideas were weighed against the counts and not built:

* A header that takes an entry in the cycle in which its release is decided.
  ``req_ready`` is registered, so the release would have to be known a cycle
  earlier, while the match is only known at the end of the read stage's 512-bit
  reduce. Taking the header on a guess is not possible either, because beats 1
  to 3 must be taken once a header is (``doc/interface.rst``).
* A compare pipeline that takes an entry every cycle. Attempt 1 already lets
  the decide stage load as a match leaves it. The rest would bring the line
  table's ready and the match itself into the start, which drives the array
  enables and the clock-gate enables, the path that the placement above shows
  to have no room. After steps A and B the decide stage still causes 13 late
  lives in ten seeds, so this alone would not reach 4.0 at every seed.

The fourth attempt reaches 4.0 at the sign-off seed and two other seeds of ten,
and only with a start that misses timing by 356 ps and a die over its limit.
The frozen RTL stays, and the goal stays listed in ``signoff/pending`` with the
frozen figure and this cause.
