Routing, first pass
===================

Global routing runs on the repaired clock-tree database with signals on M2 to
M7 and clocks on M4 to M7 (``make global_route``, 8 threads).

Congestion
----------

With a uniform layer adjustment of 0.25 and no extra congestion iterations, the
router left 56,618 overflowed track edges, almost all on the horizontal layers::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              638677        279774           43.81%             8 /  1 / 12764
    M3              865655        321440           37.13%             0 / 29 / 2251
    M4              665241        310902           46.74%            10 /  2 / 31386
    M5              796266        164827           20.70%             1 / 18 / 2027
    M6              702923        335844           47.78%            15 /  1 / 7112
    M7              708296         28964            4.09%             1 /  8 / 1078
    Total          4377058       1441751           32.94%            35 / 59 / 56618

The macros block M1 to M4 and M8 carries the grid, so a horizontal route across
the macro region has M6 alone. The horizontal layers now keep less capacity in
reserve (0.20 on M2, 0.05 on M4 and M6, 0.25 on the vertical layers), which
halved the overflow on the repaired clock-tree database::

    M2              679642        253043           37.23%            11 /  0 / 4973
    M4              815749        307796           37.73%             7 /  2 / 15895
    M6              925481        352524           38.09%            15 /  1 / 5066
    Total          4791089       1444199           30.14%            35 / 56 / 31291

The router's congestion report, binned by 15 by 12 um, puts the horizontal
overflow in one band across the south macro row, between x = 105 and 195 um and
y = 24 to 48 um, where the mask pair meets the compare pair (overflowed
edges per bin)::

      48    .   8  18  50  48  48   . 184 407 352  94 440 412  24
      36    .   .   .   .   .   .   . 96219361728 34523222236 172
      24    .   6  12  24  24  26   . 86823402036 37423292247 164
      12    .   .   .   .   .   .   . 225 462 408  28 189 182  14
       x    0  15  30  45  60  75  90 105 120 135 150 165 180 195

The vertical overflow is in the channels of the west region, at x = 75 to 90
and 105 to 120 um between y = 36 and 84 um. The plan allows that the macro
placement is a first concept, to be moved where the map shows crowding, and
this map says that the compare pair must not sit in one row with the mask pair
on the south edge.

Extra congestion iterations did not end: with 3 or 10 allowed, the router
restarted its iteration count again and again for over 20 minutes. The first
full pass therefore takes the initial route with its overflow
(``-allow_congestion``), so that the rest of the flow and the whole sign-off
run can show every other problem.

Detailed routing
----------------

A first detailed route with 10 iterations allowed reached 40% of its first
iteration after 15 minutes, with 27,085 violations so far and 18 GB in use::

    Completing 40% with 27085 violations.
    elapsed time = 00:14:57, memory = 18106.15 (MB).

Ten iterations at that pace would not end within the session, so the pass was
restarted with the first iteration only. Its violations are the router's
figure for this floorplan, not a result of repair.

The restarted route finished its first iteration after 63 minutes, with a peak
of 23.6 GB::

    [INFO DRT-0199]   Number of violations = 135161.
    [INFO DRT-0267] cpu time = 08:16:37, elapsed time = 01:03:36, memory = 22114.68 (MB), peak = 23580.16 (MB)

``-droute_end_iter 1`` then started a second iteration (the count starts at 0),
which went at about the same pace. The violations are the overflow of the
global route made concrete, so no setting of the detailed router will clear
them.

Next floorplan
--------------

The map calls for these changes, to be judged at global route before any
detailed route:

* Move the compare pair off the south row, so that the mask pair and the
  compare pair do not share one band of horizontal tracks over M6 alone.
* Widen the west-region channels at x = 75 to 120 um, where the vertical
  overflow sits.
* Keep the compare engine within about 100 um of every array channel, as the
  timing budget in the specification requires.

Compare pair moved up (trial)
-----------------------------

A trial floorplan put the compare pair against the notch's horizontal edge
instead of the south edge, with everything else as committed, and was judged at
a global route of the placed database (no extra iterations, 4 threads). It did
not help::

    placement              committed    compare pair up
    placed WNS (ps)        +4.6         +5.1
    M4 overflow            16,254       16,918
    total overflow         30,913       35,887

The horizontal overflow moved up with the pair: it sits over the west compare
macro and the east mask macro, at the height of the compare pair, in both runs.
The pair's pins face each other across its own channel, east of the west
macro, so every net between that channel and the compare engine or the mask
and payload channels crosses the west compare macro on M6, the only horizontal
layer over a macro. The next floorplan must therefore turn the compare macros
so that their pins face west, toward the compare engine at the inside corner,
rather than move the pair. This trial is not in the committed flow.

Compare pins turned west (trial)
--------------------------------

A second trial kept the compare pair on the south edge but placed both macros in
R0, so that the west macro's pins face the compare engine and the east macro's
pins face the channel between them. Judged the same way::

    placement              committed    pins west
    placed WNS (ps)        +4.6         -16.1 (TNS -97)
    M2 overflow            4,495        936
    M4 overflow            16,254       6,618
    M6 overflow            4,768        3,344
    total overflow         30,913       14,137

The overflow halved. What is left sits over the east mask macro at y = 24 to
36 um, where the mask pair's own channel, east of the west mask macro, sends its
nets east across it. The same turn for the mask pair is the next trial. The west
compare macro's pins then face a gap of about 14 um to the mask column, less
than the 30 um channel that the floorplan check asks for, so the column and the
pair must also move apart before the change can enter the flow. This trial is
not in the committed flow.

Second floorplan
----------------

The two trials above moved the overflow but did not remove it, so we counted
what must cross a row of the column. Every array row is written from the west
(ingress, or R for the old image from the east) and read toward the other side,
so a vertical cut through either macro of a pair is crossed by 512 nets in any
orientation: the write data of the macros east of the cut and the read data of
those west of it. Over a macro only M6 runs horizontally, about 690 tracks for
a 46.8 um row at the 0.05 adjustment. A row therefore has room for its own 512
nets and little else, and the overflow marks the traffic that crosses a row it
does not belong to. Following the overflowed nets back to their cells (the
router's congestion report, binned by 15 by 12 um) showed two such streams:

* The compare pair's write data, from the hold register in the west strip,
  crossing the mask row on its way to the south-east region.
* The old-image register ``old_q`` (512 bits), which the placer put in the
  old-image pair's channel at x = 110 um, between the R pins and the macro pins
  that face it. From there it feeds the masked compare and the merge at the
  inside corner, across the east old-image or payload macro. The merge
  multiplexers followed it into the payload channel, so the merged line crossed
  the east payload macro too.

Five floorplans were judged at a global route of the placed database (no extra
congestion iterations, 4 threads, ``placed.odb`` of each trial), with the WNS
read on the global-route parasitics. All stack the column pairs halo to halo
from the north edge, which leaves a corridor of cells about 24 um high under the
column for the compare pair's write data, and stack the metadata macros from
the north edge of the west strip:

.. list-table::
   :header-rows: 1

   * - trial
     - column pairs
     - compare pair
     - placed WNS (ps)
     - WNS at global route (ps)
     - overflow
   * - A
     - face to face, 30 um channel
     - pins west, south-east corner, 30 um channel
     - -27.3
     - -70.5
     - 15,561
   * - B
     - as A
     - as A, 20 um channel
     - -10.9
     - -94.4
     - 18,144
   * - C
     - as A
     - as A, level with the mask pair above the corridor
     - +4.4
     - -50.7
     - 23,749
   * - D
     - as A
     - face to face, south-east corner
     - +0.7
     - -39.7
     - 24,979
   * - E
     - pins east, 20 um channel, 20 um strip by the notch
     - as A
     - -13.4
     - -88.7
     - 3,864

In A to D the overflow sat over the east payload and mask macros, where the
merged line and ``old_q`` crossed. With the column pairs facing east (E), the
east macros' pins, the R registers and ``old_q`` share the strip by the notch,
and the merge moves to the inside corner. The overflow fell to an eighth of the
first floorplan's and is spread in small patches. Trial E is the committed
floorplan. Its worse estimate at global route comes from the wires that now
run from the central channel to the corner, which repair after the clock tree
has to take up.

Second floorplan, full pass
---------------------------

The committed flow (commit ec18365) took trial E through the clock tree and
global routing at 8 threads. The first global route needed 3 extra iterations
and the route after repair 4, and both ended without overflow::

    Total          4794019       1353551           28.23%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:01:37

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - cell area (um2)
   * - detailed placement
     - -20.7
     - -0.07
     - -51.8 (ideal clocks)
     - 21,032
   * - clock tree, setup repair
     - -77.1
     - -30.1
     - -108.8
     - not recorded
   * - clock tree, hold repair (3,073 cells)
     - -194.6
     - -22.5
     - +0.1
     - 21,857
   * - global route, repair
     - -113.3
     - -4.83
     - -5.2
     - 21,884

Setup repair after the tree spent 759 of its moves without changing the worst
path (-97.9 ps, from a transport capture register behind a gate clone to an AR
address register). Hold repair then put two HB4xp67 cells (136 and 140 ps) on
the stem of the line-table hash, which a later-clocked register needed, and
that stem also feeds the AR address, so the path fell to -194.6 ps. Repair on
the global-route parasitics brought it back. The worst path after global route
runs from the core reset synchronizer through the reset fan-out to the gate
that holds ``rsp_valid`` low in reset (-113.3 ps against the mean-arrival
budget). Both come from the clock spread (``clock_tree.rst``), not from the
floorplan.

Detailed routing of the second floorplan
----------------------------------------

Detailed routing with up to 64 iterations (8 threads) finished its first
iteration after 54 minutes with 26,626 violations, a fifth of the first
floorplan's 135,161, at a peak of 23.1 GB::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      2      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    460      0    260      0     13      0      8      0
    EOL                  0   1157      0    294      0    273      0     29      0     10      0      0
    Metal Spacing       44   1086      0   1251      0    636      0    157      0     64      0     38
    Recheck             26   4032      0   2754      0    876      0    139      0     19      0      1
    Short                0   2767    121    783     11    804     26    137      1     27      0      1
    eolKeepOut           0   5889      0   1005      0   1265      0    132      0     28      0      0
    [INFO DRT-0267] cpu time = 06:53:56, elapsed time = 00:54:10, memory = 21607.41 (MB), peak = 23099.08 (MB)

Most of them are on M2 and M3. Binned by 15 by 12 um from ``route_drc.rpt`` of
the rerun (whose first iteration gave the same count), they lie over the cell
areas: the west strip, the central channel, the strip by the notch, the corridor
and the compare engine's region, and few over the macros::

     168     .    .    .    .    .    .    .    .    .    .    .    .    .    .    .    .    .    .
     156    82   17    2    1    2    2   11    .    .  203   72    .    .    .    .    .    .    .
     144   248  100    2    .    .    3  153    .    .  338  510    .    .    .    .    .    .    .
     132   253   49   51  120    2   24  237    5    2  417  665    .    .    .    .    .    .    .
     120   275  179   27   15    .   12  268   14    3  270  523    .    .    .    .    .    .    .
     108   215  317   43   99    1   29  181    1    3  177  514    .    .    .    .    .    .    .
      96   197  213    8    9    .   10  268    .    1  443  566   19   12   12   12    8    8    8
      84   199  216   32   12    .   43  283    2    1  248  503  351  379  350  456  388  219  107
      72   237  116  188   64    3   79  361   10    9  362  471  396  193  261  242  207   21    .
      60   304  184    1   23    .   37  251    2    .   43  114  103  144  439  346  314    .    .
      48   290  221    .   40    .   21   68    1    .   47    4   55   43  276  270   37    .    .
      36   235  175    .   52    .   14  226    4    .  172  199    .    .   18  104    .    .    .
      24   361   78   48   80   39   59  283   77   40  399  183    .    .   24   77    .    .    .
      12    80   15  186  274  263  288  329  262  123  207  205    .    .    5   58    .    .    .
       0   104    .    5  117  199  380  200  332    8   91  185  101   71   94  237   42    .    .
       x     0   15   30   45   60   75   90  105  120  135  150  165  180  195  210  225  240  255

The second iteration
reached 20% after 16 minutes, slower than the first, so a converged route would
not have left time for the whole sign-off run in this pass. The pass was stopped
and the flow now stops after the first iteration (``route_iterations`` 0 in the
detailed-route settings), so that its result goes through to GDS and the
sign-off run, and the violations are listed with their places.

Routing reserve and cell spreading
----------------------------------

The global route of the committed flow reached zero overflow only with its
reserve cut to 0.20 on M2, 0.05 on M4 and M6 and 0.25 elsewhere, and the first
detailed iteration then found 26,626 violations, mostly on M2 and M3 over the
cells. We judged the reserve and the placement density again at global route,
with no extra iterations first (4 threads, ``global_route`` on the placed
database, clock nets routed as signals):

.. list-table::
   :header-rows: 1

   * - placement
     - reserve M2, M3 / M4, M6 / M5, M7
     - M2 demand
     - overflow, no iterations
   * - density 0.62 (committed pass)
     - 0.5 / 0.5 / 0.5
     - 207,465
     - 76,875
   * - density 0.62
     - 0.5 / 0.3 / 0.3
     - 159,680
     - 18,111
   * - density 0.62
     - 0.5 / 0.05 / 0.25
     - 139,307
     - 3,919
   * - density 0.50
     - 0.5 / 0.5 / 0.5
     - 234,311
     - 83,349
   * - density 0.50
     - 0.5 / 0.05 / 0.25
     - 159,769
     - 5,301
   * - density 0.50
     - 0.5 / 0.15 / 0.25
     - not recorded
     - 0 after 18 extra iterations

With the stock reserve on every layer the horizontal layers overflow, since M4
and M6 carry the macros' pin escapes and M6 alone crosses the macro columns;
M4 and M6 were 62% and 66% used against M7's 13%. The overflow sits in the
central channel (x = 75 to 90 um) and the strip by the notch (x = 135 to
150 um), where the west and the east macros' pins leave, both 20 um wide.
Keeping half of M2 and M3 for pin access costs almost nothing: the M2 and M3
overflow stays under 600 edges, because the wires move up to M4 to M7.

The flow now keeps 0.5 on M2 and M3, 0.15 on M4 and M6 and 0.25 on M5 and M7,
for the placer's congestion estimate and the router alike, and places at a
density of 0.50. The placer's estimate from the router itself
(``-routability_use_grt``) stopped with a floating-point exception inside its
timing-driven resizing, so the flow keeps the default estimate. At a density
of 0.50 the placed WNS was +8.2 ps (ideal clocks) against -20.7 ps at 0.62.
Wider strips at the pin edges would need the macro columns moved against the
west strip; the outline is now fixed, and that change is left for a later
floorplan.

The pass with these settings (commit 36e856e flow, 8 threads) routed without
overflow on both global routes, but the stage took 74 minutes, most of it in
the extra iterations of the second route, and setup on the global-route
estimate fell to -265.6 ps (TNS -62.4 ns, 1,093 endpoints before repair)
against -121.3 ps after the tree. The worst path runs from the compare's
``merge_difference_q`` through about 20 cells to the freed-entry count, and
its wire delays grew: several stages take 60 to 96 ps where the cells drive
long routes, which the spread placement and the reserve on M2 and M3 push up
to higher layers through more vias. Hold after repair stayed at -56.8 ps, 38
hold cells short of its margin. The detailed route of this pass was started to
see the violation count of a route with room on M2 and M3.

Detailed route of the density-0.50 pass
---------------------------------------

With half of M2 and M3 kept for pin access, the detailed route of the same pass
(commit 36e856e flow, 12 threads, stock iteration limit) converged in five
iterations::

    [INFO DRT-0199]   Number of violations = 18973.   (iteration 0, 18 min 31 s)
    [INFO DRT-0199]   Number of violations = 2255.    (iteration 1, 20 min 42 s)
    [INFO DRT-0199]   Number of violations = 1057.    (iteration 2, 9 min 32 s)
    [INFO DRT-0199]   Number of violations = 19.      (iteration 3, 4 min 14 s)
    [INFO DRT-0199]   Number of violations = 0.       (iteration 4)
    [INFO DRT-0267] cpu time = 09:36:51, elapsed time = 00:53:52, memory = 22676.98 (MB), peak = 27688.82 (MB)
    [INFO ANT-0002] Found 0 net violations.

The first iteration found 29% fewer violations than on the committed pass
(26,626) in a third of the time, and the second cut them by a factor of eight,
where the committed pass's second iteration had run slower than its first. The
stage took 56 minutes with antenna checks (no antenna repair was needed).

The repair stage on the routed database then read the extracted parasitics::

    worst slack max -234.55
    worst slack min -63.07
    tns max -41707.04

and repaired 116 slew violations (84 buffers), setup to -182.9 ps (873 cells
resized, 11 buffers) and hold on 846 endpoints (1,233 hold cells), then
rerouted the 3,163 nets that it touched. Its incremental detailed route was
first killed by the kernel for want of memory (28 GB, with the sign-off
rehearsal of CI running beside it). Run again alone, it stopped at the start of
its first iteration::

    Error: clkpad_45 2 pin not visited #guides = 6
    Error: checkConnectivity break, net _00000_
    Error: checkConnectivity break, net req_data[193]

The guides written by ``global_route -end_incremental`` do not reach the pins
of many nets, clock nets among them.

Repair stage: new global route after repair
-------------------------------------------

A trial on a copy of ``route.odb`` showed the cause. In a session that starts
from the routed database, ``global_route -start_incremental`` has no routes of
its own (its congestion report after ``-end_incremental`` shows a demand of 3
on the whole die for two rerouted nets), and in the stage itself the
incremental route printed nothing at all after repair, so the new and moved
pins kept the guides of the first global route. The stage (commit d72c705
flow) now removes every signal wire after repair and legalization and routes
the whole design again from a new global route (19 min, no overflow after the
extra iterations), at the cost of a whole detailed route. It also renames the
475 nets that the tree stage named after their drivers (``clkleaf_clk_59``):
the SPEF reader took their nodes (``clkleaf_clk_59:68``) for pins of the
instance and dropped them (STA-1652). With the tree nets read whole, setup
before repair read -242.7 ps, against -234.6 ps with those nodes lost.

The detailed route converged again (12 threads)::

    [INFO DRT-0199]   Number of violations = 16185.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 2036.
    [INFO DRT-0199]   Number of violations = 1438.
    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:41:54, elapsed time = 00:55:10, memory = 24228.41 (MB), peak = 29488.55 (MB)
    [INFO ANT-0002] Found 0 net violations.

The whole sign-off run on that database (``runs/signoff.rst``) passed routing
(0 violations, 0 opens, 0 shorts), DRC (0 judged markers on 98 windows) and
LVS (0 shorts, 0 opens), and IR drop (0.88% VSS, 1.21% VDD).

Its worst path showed a fault of the stage: the delay cells were free from the
start, so slew repair used ``HB1xp67`` as a repeater on 82 long nets, one of
them taking 277 ps on the worst path (-389 ps at SS). The delay cells are now
free for hold repair alone (commit 3668448 flow).

Pass of the commit 3298c57 flow: repair on the extracted route, touched nets rerouted
-------------------------------------------------------------------------------------

This pass rebuilt every stage from synthesis on a new machine, with the clock
groups bounded by span (``runs/clock_tree.rst``), hold repair that may not
break setup, and a route repair stage that reroutes only what it touched.

Global route stage. The first run of the stage was stopped: on the global
route's estimate 1,375 endpoints missed hold, the input ``m_axi_rdata[139]``
by 100 ps where it held by 5.5 ps on the placement estimate after the tree
repair, and the tool's hold repair, no longer allowed to break setup, had not
ended its first pass over them after 30 minutes. The stage now repairs slew
and setup only (commit 3298c57). Its second run took 53 minutes, most of it
in setup repair, and ended with no overflow (37.5% of the routing resource
used) and, on its own estimate::

    worst slack max -160.29
    worst slack min -60.54
    tns max -39100.29

The detailed route (64 iterations allowed, 12 threads, 65 min, peak about
26 GB) went from 18,549 violations after its first iteration (18 min) to 2
and stayed there until it stopped after 46 iterations, with no antenna
violation. Both markers are M2 spacing between ``net18643`` and the notch's
obstruction at (159.29, 107.30) um. Since the sign-off routing check runs the
router's checker with the obstructions, the repair stage now reroutes the nets
named in the detailed route's violation report too. (The stage's own log was
overwritten by a rerun that make started and that was stopped at once; these
figures are from the log as it was read during the run.)

Extracted, before repair (the stage's own report and a scratch script on the
same SPEF)::

    worst slack max -146.40
    worst slack min -52.94
    tns max -14382.84

734 endpoints missed setup, 644 of them in ``u_entry_ctrl``; 419 missed hold,
232 in ``u_compare`` and 159 in ``u_ingress``. The clk registers' clock
arrived from 333.1 to 451.9 ps (1% to 99%: 339.1 to 398.3 ps, mean 370.2 ps),
the leaf-buffer group means from 338.9 to 397.0 ps; no group came late as
three did on the first route of the d72c705 pass.

The worst setup path runs from ``u_compare.merge_difference_q[33]`` through
the 64-bit zero test of the merge stage (``merge_write``), the release
decision and the free-entry logic into ``u_entry_ctrl.freed_count_q[0]``:
23 cells and 1,004 ps from clock pin to D at SS against the 941 ps period,
with the capture clock 52.6 ps ahead of the launch clock (30.6 ps after the
reconvergence credit). At the tree repair's placement estimate
the same cone missed by 17.1 ps; the routed wires add the rest. Cell repair
cannot take 146 ps out of 23 levels. The cause is logic depth: the zero test
of ``merge_difference_q`` takes four levels after the register, and the
register's D side has 63.7 ps of slack at worst (through its load enable, the
data side more), so the test could move ahead of the register (one match bit
registered in place of the 64 byte differences). That is an RTL change after
freeze, with this path as its reason; it is not made in this pass.

Repair on the extracted route (6 minutes): 134 slew violations (92
buffers), setup repair on 20% of 829 endpoints (727 cells resized, 506 of
them to a faster threshold, 10 buffers), then 837 delay cells on the pins of
the hold endpoints in two rounds, with two endpoints left for want of setup
slack::

    worst slack max -121.37
    worst slack min 2.87
    tns max -2642.60

1,542 cells were added or resized, and their 3,423 nets (with ``net18643``)
lost their wires and were routed again globally (20 s, 58,577 um, no
overflow).

That detailed route failed. Its first iteration (about 20 minutes, 33 GB)
ended with 9,926 "pin not visited" errors and "checkConnectivity break" on
1,841 nets, most of them nets that repair had not touched
(``req_data[436]``, ``_00000_``), and the process then stopped with a
segmentation fault. The stage had extracted its parasitics from the same
database in memory, and ``extract_parasitics`` drops the router's patches
from the wires (the sign-off command's notes on the routing check); the old
stage removed every wire after repair, so it never met this. Extraction now
runs in a stage of its own (``route_extract``, commit after 3298c57), which
writes ``route.spef`` from ``route.odb``, and the repair stage reads that
file and keeps the wires as the router left them.

With the extraction moved out, the same repair (identical figures, 1,542 cells,
3,423 nets) and detailed route ran again. No pin was left unvisited, but the
route did not converge::

    [INFO DRT-0199]   Number of violations = 14893.   (iteration 0, 10 min)
    [INFO DRT-0199]   Number of violations = 5941.
    [INFO DRT-0199]   Number of violations = 5712.
    [INFO DRT-0199]   Number of violations = 5515.
    [INFO DRT-0199]   Number of violations = 5512.    (iterations 4 to 64, under 10 s each)

The 5,512 markers are 3,143 shorts (many between a signal net and VDD, such
as ``net19124``), 1,616 end-of-line keep-outs, 303 metal spacings, 196
end-of-line spacings, 196 cut spacings and 58 cut shorts; from the fifth
iteration on the router spent no time on them. The final database of that run
read -197.45 ps of setup and -1.91 ps of hold (final stage, extracted, SS and
FF), and was not signed off. Why the router leaves those markers (the fill
and decap placed after repair under kept wires, or kept wires it will not
rip up) was not found. The repair stage goes back to the whole new route
after repair that gave clean routes on the commit 3668448 pass, and keeps the
separate extraction and the load-pin hold repair.

Pass of the commit 733c699 flow: whole reroute after repair
-----------------------------------------------------------

The same routed database (``route.odb`` and ``route.spef`` of the pass above)
went through the repair stage with the whole new route after repair. Repair
gave the figures above again (1,542 cells, setup -121.37 ps, hold +2.87 ps).
The new global route had no overflow (38.17% of the routing resource,
1,008,221 um), and the detailed route (12 threads) converged::

    [INFO DRT-0199]   Number of violations = 16608.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 2013.
    [INFO DRT-0199]   Number of violations = 1007.
    ...
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:06:45, elapsed time = 00:52:54, memory = 25696.86 (MB), peak = 29904.13 (MB)

The final stage, extracted, read::

    worst slack max -423.73
    worst slack min -63.54
    tns max -42468.38

far worse than the extraction that repair had worked from. A scratch script
on ``final.odb`` and ``final.spef`` found two causes (the stage log of the
repair was overwritten when the next run started; these figures are from the
log as read before, and from ``final.log``, which was kept).

Delay cells far from their pins. The load-pin delay cells were aimed at the
location of the endpoint's instance. For a flip-flop that is its pin; for a
macro it is the macro's corner. 45 of the 837 delay cells, on the ``wd_in``
and ``addr_in`` pins of ``u_compare.g_array[1].u_low`` and
``u_response.u_old_low``, were legalized 50 to 75 um from their pins (792
were within 10 um). Driving that wire, one ``HB2xp67`` took 537 ps on the
worst path (``u_compare.hold_write_q[2]`` to ``wd_in[245]``, -423.7 ps); 22
failing paths pass through such cells.

Clock moved by the reroute. The clock nets were rerouted with the rest. Their
capacitance changed by a few fF at most, but the mean clock arrival of the
registers under some leaf buffers moved by up to 66 ps at SS against
``route.spef`` (``clkbuf_leaf_38_clk`` 376.3 to 441.8 ps,
``clkbuf_leaf_39_clk`` 381.9 to 412.3, ``clkbuf_leaf_0_clk`` 386.3 to 413.1,
``clkbuf_leaf_1_clk`` 385.1 to 410.1, ``clkbuf_leaf_3_clk`` 369.6 to 390.1;
most leaves within 10 ps). On ``clkbuf_leaf_38_clk`` the stage from
``clkbuf_2_0_0_clk`` took 146.9 ps where it took 91.2 ps before, with a lower
input slew and the same load: the new route of ``clknet_2_0_0_clk`` (15 loads,
about 64 fF of wire) reaches that leaf through a longer resistive branch. The
repair had been made against the old arrivals, so 434 endpoints missed hold
again (256 in ``u_ingress``, 76 in ``u_cdc``, 55 in ``u_line_table``, most of
them scan inputs between leaves), and the setup cone of ``merge_error_q`` into
``u_ingress.ready_q`` and ``u_entry_ctrl.freed_count_q`` read -229 ps. 777
endpoints missed setup (700 in ``u_entry_ctrl``). This database was not signed
off.

Fixes (commit c70c48a): the delay cells are aimed at the pin itself
(``getAvgXY`` of the pin), and the stage reports how far legalization took
each of them; the clock nets (signal type CLOCK, the clock-gate outputs among
them) keep their wires through the reroute, since repair does not touch them,
so the clock that repair timed is the clock that is routed.

Pass of the commit c70c48a flow: clock wires kept through the reroute
---------------------------------------------------------------------

Same ``route.odb`` and ``route.spef``; the repair gave the same figures
(1,542 cells, setup -121.37 ps, hold +2.87 ps before the reroute). No delay
cell was legalized more than 10 um from its pin (farthest 5.0 um). 51,563
nets lost their wires; the clock nets kept theirs. The new global route had
no overflow (37.42% of the resource, 973,130 um), and the detailed route
converged (the stage took 5,775 s in all)::

    [INFO DRT-0199]   Number of violations = 16441.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 1512.    (iteration 1, about 27 min)
    [INFO DRT-0199]   Number of violations = 848.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The final stage (147 s), extracted, SS and FF::

    Design area 21639 um^2 48% utilization.
    worst slack max -288.98
    worst slack min -9.02
    tns max -44286.02

Hold is now within 9 ps, and the clock of the worst path agrees with the
extraction that repair used (``clkbuf_leaf_38_clk`` stage 88.7 ps, 91.2 ps in
``route.spef``, 146.9 ps after the clock's reroute). Setup is 168 ps worse
than before the reroute. The worst path is the same cone as before repair
(``_62719_`` through the release and free-entry logic into
``u_entry_ctrl.freed_count_q[0]``, 1,151 ps from clock pin to D), now with
several gates at 114 to 131 ps on the new signal wires (``_49905_``
``OR3x1``, ``_49944_`` ``OA33x2``, ``_49948_`` ``AOI21x1``). Why the
new route of the signal nets is so much slower than the first one on nearly
the same placement was not found in this pass: both come from a plain
``global_route`` with the same reserves and iteration settings
(``flow/global_route.tcl`` after its repair, ``flow/route_repair.tcl``), and
the per-net wire comparison of the two routes was not made. The setup cone is the logic-depth path named
above, which the register-ahead-of-the-zero-test change would shorten.

Global-route trials on the repaired placement of the commit c70c48a pass
-----------------------------------------------------------------------

A scratch script read ``route_repaired.odb`` with ``route_repaired.spef``
(worst slack -288.98 ps, hold -9.02 ps, as in the final stage), removed the
fill and every signal wire off the clock tree (52,502 nets), and ran the
repair stage's global route again with three option sets, 4 threads each,
then timed the design on the global route's own estimate
(``estimate_parasitics -global_routing``):

.. list-table::
   :header-rows: 1

   * - options
     - runtime
     - wirelength
     - setup (worst, TNS, endpoints)
     - hold
     - slew report lines
   * - none (as in the stage)
     - 22.6 min
     - 969,852 um
     - -220.79 ps, -16.50 ns, 576
     - -16.96 ps
     - 224
   * - ``-critical_nets_percentage 10``
     - 21.4 min
     - 969,852 um
     - -220.79 ps, -16.50 ns, 576
     - -16.96 ps
     - 224
   * - ``-critical_nets_percentage 10 -resistance_aware``
     - 28.4 min
     - 949,915 um
     - -29.29 ps, -0.09 ns, 6
     - -16.96 ps
     - 141

The first two are identical to the last digit: this router's stock
percentage of critical nets is already 10 (the router orders those nets last
when it rips up and reroutes), so that option alone is what the stage already
had. With ``-resistance_aware`` the router puts those critical nets on the
layers of lower resistance, and the estimate of the same placement went from
-220.79 to -29.29 ps with 2% less wire and still no overflow (36.58% of the
resource, M7 13.7%). The fanout-1 net ``_24579_`` (driver at x = 97 um, load
at x = 49 um) read 10.8 fF of wire on the plain route's estimate and 8.7 fF
on the resistance-aware one. That is a global-route estimate, not an
extraction: the detailed route decides the figure.

What the trial does show is the difference between the timers. The repair
stage repaired on ``route.spef`` and read -121.37 ps and +2.87 ps hold
afterwards; the same cells and placement read -220.79 ps on their own new
global route and -288.98 ps extracted. The SPEF of the old route has no
parasitics for the nets that repair made or split (1,542 cells: buffers,
resized drivers and the 837 load-pin delay cells), so the timer saw those
nets without wires, and repair stopped on figures that the wires then undid;
slew that repair passed (the new buffers' and the delay cells' driver nets)
came back on the new route. This explanation is reasoned from how the timer
takes parasitics from a SPEF; it was not measured net by net. The remaining
gap, -220.79 ps on the estimate against -288.98 ps extracted on the same
route, is the estimate's own error against the extraction.

Fix (the commit that follows this record): the repair stage's new global
route is resistance-aware, and after it the
repair stage repairs a second time on the global route's estimate, which the
resizer keeps up to date as it changes nets: slew and capacitance with a 15%
margin, setup as in the first round, and load-pin delay cells with a 10 ps
hold margin, in an incremental global route with only the new and resized
cells legalized. The margins are what the estimate still missed against the
extraction of the same route (setup 68 ps, slew 58 report lines, hold 8 ps
the other way). The globally routed state is written to
``route_repair_global.odb``, so that the detailed route can be tried again
without the repair.

Pass of the commit 6fcdca3 flow: resistance-aware reroute, second repair round
------------------------------------------------------------------------------

Same ``route.odb`` and ``route.spef``. The first round gave the figures above
again (1,542 cells, -121.37 ps, +2.87 ps hold on the old route's SPEF). The
resistance-aware global route had no overflow (36.66% of the resource,
952,515 um, 28.1 min), and its own estimate read -29.37 ps setup (TNS
-93.1 ps) and -16.96 ps hold. The second round on that estimate added or
resized 1,186 cells (643 of them load-pin delay cells, in two rounds, none
more than 5.0 um from its pin) and read::

    route_repair: 1186 cells added or resized on the new global route
    worst slack max 11.43
    worst slack min 2.73
    tns max 0.00

with no slew, capacitance or fanout violator on the estimate. The detailed
route (12 threads, 68.6 min, peak 29.0 GB) converged in 26 iterations::

    violations by iteration: 16297, 1347, 784, 37, 12, 12, 2 (18 iterations), 1, 0

The stage took 7,115 s, the final stage 230 s. Final, extracted, SS and FF::

    Design area 21787 um^2 48% utilization.
    worst slack max -5.23
    worst slack min -21.08
    tns max -5.23

Setup moved from -288.98 ps (724 endpoints) to -5.23 ps (1 endpoint,
``u_compare.merge_error_q`` to ``u_entry_ctrl.freed_count_q[0]``, the cone
named above), and slew from 282 pins to 9 (worst 284 ps at
``place13961/A``). Hold got worse: -21.08 ps at FF on 96 endpoints (256 ps
in all), the worst on the address pins of ``u_response.u_old_low``
(``u_response.old_entry_q[5]`` to ``addr_in[5]``, no delay cell on it). The
second round judged hold on the global route's estimate, which put hold at
+2.73 ps after its delay cells: for these endpoints that estimate was about
24 ps more hopeful than the extraction. Which nets the estimate misjudged
(the new data routes, or the clock nets, which keep their real wires but are
timed on their global routes in the estimate) was not measured. Next: time
the clock nets on their extracted wires in the second round, or a hold round
on the extraction after the detailed route, with an incremental route of the
few delay cells that it adds.

Last repair on the extraction (route_eco stage)
-----------------------------------------------

The route repair stage's own last report, on the extraction of its route,
read what the sign-off run of the commit 6fcdca3 flow read: setup -5.23 ps,
hold -21.08 ps, the same 9 slew pins. A scratch session on
``route_repaired.odb`` with ``route_repaired.spef`` (one SPEF read for each
corner, scan enable free) counted 63 hold endpoints under 0 ps, 199 under
5 ps and 1,084 under 10 ps, and 1 setup endpoint under 5 ps (4 under 8 ps).
The slow nets were five: ``net24247`` (a BUFx2 driving 36.0 fF to two
buffers 100 um away), three nets of an AO21x1 driving about 20 fF to an
XNOR2x2 57 um away, and ``u_cdc.snapshot_q[133]_reg/QN`` driving 18.1 fF to
a scan input 78 um away. The worst hold path runs from
``u_response.old_entry_q[5]`` through ``_42653_`` and ``_42654_`` to
``place12097`` and the old-image macro's ``addr_in[5]``, whose setup slack
there is only 73.7 ps at SS, so the endpoint's own pin has no room for the
delay cell that a 25 ps deficit asks; ``_42653_/A`` has 608.5 ps.

In the same session, replace_cell on ``wire24276`` (BUFx2 to BUFx4) took the
slew at ``place13961/A`` from 284.3 to 191.4 ps, and the net kept its
36.03 fF of extracted wire: a resized cell keeps its nets' extracted wires in
the timer. The new stage ``route_eco`` (``flow/route_eco.tcl``) therefore
works on ``route_repaired.odb`` and its extraction: the drivers of the slow
nets are resized to the smallest member of their family that brings every pin
of the net to 85% of the limit (a register's far loads get a buffer beside
it instead), setup is repaired by resizing, each hold endpoint under a 4 ps
margin gets a delay cell, only the changed cells are legalized, their nets
lose their wires and are routed again (global route of the nets without
wires, then detailed route), and the result is extracted again.

Three trials were run, each from the same ``route_repaired.odb``; the third
is the committed stage:

1. Setup by the resizer's ``repair_timing -sequence sizeup`` (sizing only),
   delay cells chosen from the step table and kept where the setup slack of
   their pin covered the table's SS delay. The resizer warned EST-0027 ("no
   estimated parasitics") and read +4.17 ps after 20 resizes. A first run
   found no setup room for the worst hold endpoint (``addr_in[5]``) on its own
   pin and was stopped before routing; with the cell then allowed on the
   nearest input pin of the worst hold path that has the room, 150 delay
   cells went in (``addr_in[5]`` mended at ``_42653_/A``), 168 cells changed,
   353 nets were routed again (detailed route 32.4 min, 1,389 violations at
   the first iteration, 0 at the end). Extraction of the new route: setup
   -41.01 ps (TNS -147.69 ps), hold +2.21 ps, no slew violator. A HB2xp67 on
   ``addr_in[1]`` took 126.7 ps at SS against the table's 45 ps, and
   ``freed_count_q[0]`` read -5.64 ps through a path from
   ``u_compare.merge_difference_q[53]`` that the resizer had not judged on
   wires.
2. Setup by replace_cell steps on the worst path (the change that raises the
   design's worst slack most, kept one at a time), with the delay cells judged
   by the timer with the cell in (the worst setup slack through the cell kept
   at 8 ps, or a smaller cell or the next pin tried). Before the route:
   ``_50068_`` XOR2x2 to XOR2x1 took setup from -5.23 to +6.28 ps; 151 delay
   cells (3 ahead of their endpoint) took hold to +4.01 ps. 157 cells changed,
   320 nets routed again, detailed route 27.5 min (1,336 violations at the
   first iteration, 0 after the sixth). Extraction of the new route::

       worst slack max -12.58
       worst slack min 2.37
       tns max -51.19

   Hold and slew were met; setup missed on six endpoints: five address pins of
   ``u_response.u_old_low`` (-12.58 ps at ``addr_in[1]``) and
   ``u_entry_ctrl.freed_count_q[0]`` (-11.16 ps). At ``addr_in[1]`` a
   HB1xp67 drove the macro pin (5.0 fF) and took 98.6 ps at SS on its route;
   the same cell put in by a scratch session on the old extraction read
   71.7 ps with no wire on its new net, and 5.4 ps more with 0.7 fF of wire
   set on it: the weak delay cells are too load-sensitive to judge before
   their route at a macro pin. At ``freed_count_q[0]`` the XOR2x1, which the
   family's area order counted as larger than the XOR2x2, was 60.9 ps on the
   falling edge of its route.

3. As the second, with two changes: setup candidates are the members of
   higher drive (by the name's drive strength, not by area) and the SLVT
   twin, and a delay cell never drives a macro pin, so that at a macro it
   goes one pin ahead, where it drives a buffer's input. Before the route:
   nine resizing steps (``_46287_`` OA211x2 to its SLVT twin, -5.23 to
   -0.53 ps; ``place13542`` BUFx6f to BUFx12f, +1.43 ps; then seven smaller
   steps to +6.28 ps); 151 delay cells, 61 of them ahead of their endpoint
   (every macro pin among them); hold +4.01 ps. 165 cells changed, 341 nets
   routed again, detailed route 28.7 min (1,038 violations at the first
   iteration, 0 at the end), peak 29.7 GB. Extraction of the new route::

       worst slack max -1.04
       worst slack min 3.69
       tns max -1.04

   with no slew, capacitance or fanout violator. Against the route repair
   stage's database: setup -5.23 to -1.04 ps (one endpoint), hold -21.08 to
   +3.69 ps, slew 9 pins to 0. The resizing read 7.3 ps more on the
   extraction before the route than after it, which the 8 ps setup margin
   did not quite cover.

A fourth trial of the route_eco stage, not committed, tried to close the
last 1.04 ps there. Its changes against the committed stage: setup steps that
prefer a cell's SLVT twin on the same footprint (the same size, pins and
routing-layer obstructions), which keeps its nets' wires and is not routed
again; registers on the worst path allowed their twin; the worst slack read
from the path search; and further rounds, each in a session of its own on the
extraction of the round before, while that extraction misses. Findings:

- With registers allowed, the timer's own worst-slack figure
  (``sta::worst_slack -max``) read -807.10 ps (12 threads) and -1037.03 ps
  (3 threads) after a register's trial twin, where the path search and
  ``report_checks`` read -5.23 ps and +0.20 ps, and it stayed there, so the
  steps went downhill on a false start figure. With the path search as the
  judge, the next run stopped on an assertion in the timer's path search
  (``sta::Path::prevArc``) after registers had changed master by
  ``replace_cell`` and back. Registers were then left out of the steps
  (a third run stopped on a script error of this trial: a path end read after
  the next path search had freed it).
- Round 1 without register steps: six twins (``_46287_``, ``_46617_``,
  ``rebuffer24199``, ``place12922``, ``_37931_``, ``rebuffer24168``) and three
  resizings (``place13542`` and ``place12940`` to BUFx12f, ``_50069_`` to
  AND2x4) took setup from -5.23 to +6.28 ps before the route; 151 delay cells
  took hold to +4.01 ps; 159 cells moved, 6 twins stayed, 324 nets routed
  again (903 violations at the first iteration, 0 after the sixth), 1,965 s.
  Its extraction read setup -5.92 ps at ``freed_count_q[0]`` (hold +3.69 ps):
  on the path from ``u_compare.merge_difference_q[53]`` the net of the
  resized ``place12940`` to ``wire23905`` took 5.6 ps more on its new route
  than on the old extraction. Round 2 on that extraction found no change on
  the worst path that raised it (every cell there SLVT and at its family's top
  drive, or not raising the worst slack) and was stopped.

So a resized cell's figure is known only after its route, and the cells on
this path are at the end of their families. The committed stage stays as it
was (its result, -1.04 ps, is reproduced by the same stage at the same thread
count), and a new stage follows it.

Registers' SLVT twins on the extraction (route_registers stage)
----------------------------------------------------------------

In ASAP7 the flip-flop's SLVT master (``SDFHx1_ASAP7_75t_SL``) differs from
its LVT master in its threshold layers alone: the LEF macros have the same
size, pins and obstructions (a line-by-line comparison of the two macros in
the platform LEF showed only the ``LVTN``/``LVTP`` to ``SLVTN``/``SLVTP``
lines differing). A register that takes its twin therefore keeps its place and
every wire, its clock wire too, and the extraction of the route times the
result exactly. In a scratch session on the commit a0bb050 flow's
``route_eco.odb`` and its extraction, the twin of the capturing register
``u_entry_ctrl.freed_count_q[0]`` moved that endpoint from -1.04 to +2.23 ps
(library setup time 22.33 to 16.96 ps) and the twin of the launching register
``u_compare.merge_difference_q[53]`` by +2.0 ps; hold did not move.

The new stage ``route_registers`` (``flow/route_registers.tcl``, between
``route_eco`` and ``final``) reads ``route_eco.odb`` and ``route_eco.spef``,
takes the endpoints under 8 ps of setup slack from the path search, and gives
their capturing register and the launching register of their worst path the
SLVT twin where the hold slack at each of its data pins is at least 10 ps at
every corner. Every register is chosen before the first change (the timer's
path search is not used after a register has changed master in the session);
the database is written, the SPEF is read again, which times every net anew,
and the result is reported. No cell moves and no net is routed.

Tried on the fourth trial's round-1 database (setup -5.92 ps), the stage gave
4 of 6 candidate registers their twin (``freed_count_q[0]``,
``merge_difference_q[53]``, ``u_cdc.applied_attributes[15]`` and ``[13]``;
``_62715_`` kept at 9.64 ps hold and ``applied_attributes[21]`` at 6.59 ps)
and read setup +1.21 ps (the old-image macro's ``addr_in[5]``) and hold
+3.69 ps, unchanged.

In the committed flow (commit 264f369) the route_eco stage ran again and
read what it read before (setup -1.04 ps, hold +3.69 ps on its extraction,
1,038 violations at the first iteration of its detailed route, 0 at the end;
1,759 s). ``route_registers`` (180 s) then gave the same 4 registers their
twin and kept ``_62715_`` (hold 9.64 ps) and
``u_cdc.applied_attributes[21]`` (6.58 ps)::

    route_registers: extraction of the route_eco stage: setup -1.04 ps, hold 3.69 ps
    route_registers: 4 of 6 registers at endpoints under 8 ps took their twin
    route_registers: the changed database on the route_eco stage's extraction: setup 0.99 ps, hold 3.69 ps

The final stage's own extraction read the same (``worst slack max 0.99``,
``worst slack min 3.69``, TNS 0), and so did the sign-off run
(``runs/signoff.rst``). The worst setup endpoint is now the old-image
macro's ``addr_in[5]`` (+0.99 ps, from ``_62715_``), the endpoint whose hold
the route_eco stage mended with a delay cell one pin ahead
(``place12097/A``); whether that cell lies on this setup path was not
read.
