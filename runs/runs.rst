Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first placement
     - detailed placement
     - -153
     - -4,588
     - -16 (ideal clocks)
     - not routed
     - not routed
     - 20,647 with macros
     - ``first_placement.rst``
   * - placement after the ingress fix (commit 11305ea)
     - detailed placement
     - -147
     - -8,016
     - -15 (ideal clocks)
     - not routed
     - not routed
     - 20,616 with macros
     - ``first_placement.rst``
   * - port buffers and setup repair at placement (11305ea RTL)
     - detailed placement
     - +6.0
     - 0
     - -11 (ideal clocks)
     - not routed
     - not routed
     - 20,485
     - ``placement.rst``
   * - rate changes (before the count fix)
     - detailed placement
     - -81.4
     - -1,407
     - -12.7 (ideal clocks)
     - not routed
     - not routed
     - 21,056
     - ``placement.rst``
   * - counts take frees a cycle late (e33bea9)
     - detailed placement
     - +0.4
     - 0
     - -12.6 (ideal clocks)
     - not routed
     - not routed
     - 20,903
     - ``placement.rst``
   * - tree over macros and registers, stopped
     - clock tree
     - not repaired
     - not repaired
     - not repaired
     - not routed
     - not routed
     - not recorded
     - ``clock_tree.rst`` (skew 345 ps)
   * - 102 gate clones, stopped in repair
     - clock tree repair
     - -297 at the first pass
     - -40,977
     - not reached
     - not routed
     - not routed
     - not recorded
     - ``clock_tree.rst``
   * - 294 gate clones, stopped in repair
     - clock tree repair
     - -200 at the first pass
     - -33,651
     - not reached
     - not routed
     - not routed
     - not recorded
     - ``clock_tree.rst``
   * - core L at 52%, clones and leads at placement
     - detailed placement
     - -4.4
     - -8.4
     - -64.6 (ideal clocks, macro lead)
     - not routed
     - not routed
     - 21,071
     - ``placement.rst``
   * - tree repair, hold out of buffers
     - clock tree repair, failed (RSZ-0060)
     - -20.0 after setup repair
     - not reported
     - -11.5 after 10,646 hold cells
     - not routed
     - not routed
     - not recorded
     - ``clock_tree.rst``
   * - chains ordered by gate group (893c190)
     - clock tree repair
     - -167.9
     - -34,005
     - +1.5 (3,185 hold cells)
     - not routed
     - not routed
     - 21,907
     - ``clock_tree.rst``
   * - global route of the first full pass
     - global route and repair
     - -79.4
     - -2,421
     - +1.3
     - 31,291 edges before repair
     - not routed
     - 21,955
     - ``routing.rst``
   * - floorplan trial A: column pairs stacked, corridor, compare pins west
     - global route of the placed database
     - -70.5 (placed -27.3)
     - -6,224
     - not repaired
     - 15,561
     - not routed
     - not recorded
     - ``routing.rst``
   * - floorplan trial B: A with a 20 um compare channel
     - global route of the placed database
     - -94.4 (placed -10.9)
     - -4,767
     - not repaired
     - 18,144
     - not routed
     - not recorded
     - ``routing.rst``
   * - floorplan trial C: A with the compare pair level with the mask pair
     - global route of the placed database
     - -50.7 (placed +4.4)
     - -10,057
     - not repaired
     - 23,749
     - not routed
     - not recorded
     - ``routing.rst``
   * - floorplan trial D: A with the compare pair face to face
     - global route of the placed database
     - -39.7 (placed +0.7)
     - -1,513
     - not repaired
     - 24,979
     - not routed
     - not recorded
     - ``routing.rst``
   * - floorplan trial E: column pairs facing east (committed)
     - global route of the placed database
     - -88.7 (placed -13.4)
     - -4,065
     - not repaired
     - 3,864
     - not routed
     - not recorded
     - ``routing.rst``
   * - second floorplan, placement (ec18365)
     - detailed placement
     - -20.7
     - -69
     - -51.8 (ideal clocks, macro lead)
     - not routed
     - not routed
     - 21,032
     - ``routing.rst``
   * - second floorplan, clock tree repair (ec18365)
     - clock tree repair
     - -194.6 after hold repair (-77.1 before)
     - -22,496
     - +0.1 (3,073 hold cells)
     - not routed
     - not routed
     - 21,857
     - ``clock_tree.rst``
   * - second floorplan, global route (ec18365)
     - global route and repair
     - -113.3
     - -4,831
     - -5.2
     - 0 after 3 and 4 extra iterations
     - not routed
     - 21,884
     - ``routing.rst``
   * - second floorplan, first routed pass (b56a506)
     - one detailed-route iteration, final, GDS, whole sign-off run
     - -59.7 at SS (-32.9 reg to reg; shift mode -492)
     - -2,364 (reg to reg)
     - -14.8 at FF
     - 0
     - 16,647 router markers (26,626 in the router's count), 925 judged deck markers, 1,784 shorts
     - 7,862 cells and 13,853 macros
     - ``routing.rst``, ``signoff.rst``
   * - density 0.50, reserve 0.5 on M2 and M3, placement (36e856e)
     - detailed placement
     - +8.0
     - 0
     - -23.5 (ideal clocks, macro and gate leads)
     - not routed
     - not routed
     - 21,052
     - ``routing.rst``
   * - same, clock tree from the leaf drivers and its repair (36e856e)
     - clock tree repair
     - -121.3 after hold repair (-76.7 before)
     - -4,265
     - +2.0 (2,724 hold cells)
     - not routed
     - not routed
     - 21,419
     - ``clock_tree.rst``
   * - same, global route and repair (36e856e)
     - global route and repair
     - -265.6
     - -62,368
     - -56.8
     - 0 after extra iterations on both routes
     - not routed
     - 21,660
     - ``routing.rst``
   * - ECO for the revised pin plan on the first routed pass (23c74ec)
     - placement and global route of the ECO; detailed route stopped by DRT-1231
     - -78.3 at placement (``rsp_valid``, estimate)
     - -2,736 (estimate)
     - +0.2 (estimate)
     - 0
     - not routed
     - 247 cells added, 4 resized, 1 moved
     - ``eco.rst``
   * - same, detailed route (36e856e)
     - detailed route converged; repair on the routed database stopped in its incremental route (checkConnectivity)
     - -234.6 extracted before repair, -182.9 after setup repair (estimate)
     - -41,707 before repair
     - -63.1 before repair
     - 0
     - 0 router violations after 5 iterations, 0 antenna violations
     - not recorded
     - ``routing.rst``
   * - same, repair on the routed database and a whole new route (d72c705)
     - GDS and the whole sign-off run
     - -389.0 (SS), -33.8 (TT)
     - -118,800
     - -2.4 (FF)
     - 0 after extra iterations
     - 0 router violations after 8 iterations; deck 0 judged markers; LVS 0 shorts, 0 opens
     - 7,784 (cells without macros)
     - ``routing.rst``, ``signoff.rst``
   * - pass of the commit c70c48a flow: span-bounded clock groups, route repair on the extracted route, whole reroute with clock wires kept
     - GDS and the whole sign-off run
     - -289.0 (SS), -9.6 (TT)
     - -44,300
     - -9.0 (FF)
     - 0 after extra iterations
     - 0 router violations after 7 iterations; deck 0 judged markers; LVS 0 shorts, 0 opens
     - 7,617 (cells without macros)
     - ``routing.rst``, ``signoff.rst``
   * - pass of the commit 6fcdca3 flow: resistance-aware reroute and a second repair round on its estimate
     - GDS and the whole sign-off run
     - -5.2 (SS, 1 endpoint); TT and FF pass
     - -5
     - -21.1 (FF, 96 endpoints)
     - 0 after extra iterations
     - 0 router violations after 26 iterations; deck 0 judged markers; LVS 0 shorts, 0 opens
     - 7,764 (cells without macros)
     - ``routing.rst``, ``signoff.rst``
   * - pass of the commit a0bb050 flow: the route_eco stage on the extraction of the repaired route
     - GDS and the whole sign-off run
     - -1.0 (SS, 1 endpoint)
     - -1
     - +3.7 (FF)
     - 0 (global route of the 341 rerouted nets)
     - 0 router violations after the stage's detailed route; sign-off results in ``signoff.rst``
     - 7,774 (cells without macros)
     - ``routing.rst``, ``signoff.rst``
   * - ECO for the revised pin plan on the commit a0bb050 base
     - GDS, views and the ECO's whole sign-off run (SIGNOFF OPEN)
     - -1.1 (SS, 1 endpoint, the base's cone)
     - -1
     - +2.4 (FF)
     - 0
     - 0 router violations; deck 0 judged markers; LVS 0 shorts, 0 opens
     - 250 cells added, 0 resized, 0 moved
     - ``eco.rst``
   * - route_eco trial with twin-first steps and rounds (not committed)
     - route_eco round 1 and part of round 2
     - -5.9 (SS, 1 endpoint)
     - -6
     - +3.7 (FF)
     - 0 (global route of the 324 rerouted nets)
     - 0 router violations after the round's detailed route
     - (not measured)
     - ``routing.rst``
   * - pass of the commit 264f369 flow: route_registers (SLVT twins of 4 registers) after route_eco
     - GDS, two whole sign-off runs (SIGNOFF FAIL on a stale row, then SIGNOFF OPEN) and a release run (fails on the rate goal alone)
     - +0.99 (SS)
     - 0
     - +3.7 (FF)
     - 0 (route_eco's 341 rerouted nets)
     - 0 router violations; deck 0 judged markers; LVS pass
     - 7,774 (cells without macros)
     - ``routing.rst``, ``signoff.rst``
   * - ECO for the revised pin plan on the commit 264f369 base
     - GDS, views, the ECO's whole sign-off run (SIGNOFF OPEN) and a release run (fails on the rate goal alone)
     - +1.1 (SS)
     - 0
     - +2.4 (FF)
     - 0
     - 0 router violations; deck 0 judged markers; LVS pass
     - 250 cells added, 0 resized, 0 moved
     - ``eco.rst``
   * - pass of the commit b39ea27 flow: route_clock (clock groups balanced on the route's extraction) after route_registers
     - GDS, views and a whole sign-off run (SIGNOFF OPEN, only the rate goal); own figures pass
     - +1.0 (SS)
     - 0
     - +1.7 (FF)
     - 0 (3 clock nets rerouted)
     - 0 router violations after the stage's sixth iteration; deck 0 judged markers; LVS pass
     - 7,773 (cells without macros)
     - ``clock_tree.rst``, ``signoff.rst``
   * - ECO for the revised pin plan on the commit b39ea27 base
     - GDS, views and the ECO's whole sign-off run (SIGNOFF OPEN, only the rate goal)
     - +1.09 (SS)
     - 0
     - +1.7 (FF)
     - 0
     - 0 router violations; deck 0 judged markers; LVS pass
     - 250 cells added, 0 resized, 0 moved
     - ``eco.rst``
   * - rate attempt 4, a compare start from ``m_axi_rid`` (not taken, separate checkout)
     - detailed placement
     - -356.1
     - -285,284
     - -14.9 (ideal clocks)
     - not routed
     - not routed
     - 21,979
     - ``rate.rst``
   * - first hold-margin trial: route_eco mends hold to 10 ps (not committed)
     - route_clock, stopped
     - -13.6 (SS, after route_eco's reroute of 2,228 nets)
     - -25
     - +9.2 (FF)
     - 0
     - 0 router violations in route_eco
     - 1,097 delay cells added
     - ``signoff.rst``
   * - pass of the commit 464dcf3 flow: route_hold (hold to 8 ps after the clock balance), stage by stage from the repaired route
     - GDS, views and a whole sign-off run (SIGNOFF OPEN, only the rate goal); own figures pass
     - +7.19 (SS)
     - 0
     - +7.42 (FF)
     - 0 (688 nets rerouted by route_hold)
     - 0 router violations; deck 0 judged markers; LVS pass
     - 7,793 (cells without macros)
     - ``signoff.rst``
   * - ECO for the revised pin plan on the commit 464dcf3 base
     - GDS, views and the ECO's whole sign-off run (SIGNOFF FAIL on the rate goal and on the 6 ps hold goal)
     - +5.50 (SS)
     - 0
     - +5.54 (FF)
     - 0
     - 0 router violations; deck 0 judged markers; LVS pass
     - 250 cells added, 0 resized, 0 moved
     - ``eco.rst``
   * - repaired RTL (RELEASE order, control load, snapshot), outline fixed, first placement
     - detailed placement
     - -1.5 (place stage); -37.5 on the RELEASE queue by placement parasitics
     - -1.5
     - -24.5 (ideal clocks)
     - not routed
     - not routed
     - 21,376 with macros
     - ``rtl_repairs.rst``
   * - repaired RTL, the queue written on every B completion (commit 09060d1)
     - detailed placement
     - +3.99
     - 0
     - -20.2 (ideal clocks)
     - not routed
     - not routed
     - 21,339 with macros
     - ``rtl_repairs.rst``
   * - clean ``make signoff`` of the repaired RTL (commit 64a57b0, moved to e770116), stopped in route_repair
     - detailed route and its extraction
     - -659.8 (extracted, before repair)
     - -540,074
     - -315.1
     - 12 after the first global route, 136 after the second
     - 5 router violations
     - 21,914 with macros (global route stage)
     - ``signoff.rst``
   * - control: frozen RTL, first global route of the same stage on this machine
     - global route, before repair
     - -195.4
     - -49,355
     - -100.4
     - 0 (8.5 min)
     - not routed
     - 21,492 with macros
     - ``signoff.rst``
   * - repaired RTL, central channel kept at 20% density by a placement blockage
     - global placement, stopped
     - -396.2 (placement estimate)
     - -285,094
     - not timed
     - not routed
     - not routed
     - not measured
     - ``routing.rst``
   * - repaired RTL, RELEASE queue held in the west strip during global placement
     - first global route, before repair
     - -390.0
     - -91,197
     - -112.6
     - 88 after 40 extra iterations (31.0 min)
     - not routed
     - 21,847 with macros (tree repair)
     - ``routing.rst``
   * - repaired RTL, M2 and M3 reserved at 0.40 in the global route (clean run's placement)
     - first global route, before repair
     - -519.3
     - -343,970
     - -14.5
     - 41 after 40 extra iterations (26.2 min)
     - not routed
     - as the clean run
     - ``routing.rst``
   * - repaired RTL, M2 and M3 reserved at 0.45 in the global route (clean run's placement)
     - first global route, before repair
     - -703.5
     - -857,012
     - -276.0
     - 111 after 40 extra iterations (30.6 min)
     - not routed
     - as the clean run
     - ``routing.rst``
   * - repaired RTL with a four-place RELEASE queue and B held when it fills (``rtl_repairs/small_release_queue.patch``)
     - first global route, before repair
     - -274.6
     - -106,925
     - -88.1
     - 0 after 25 extra iterations (10.4 min)
     - not routed
     - 21,537 with macros (tree repair)
     - ``routing.rst``
   * - clean ``make route_extract`` of commit 5ff2010 (four-place queue), global route stage
     - global route and repair
     - -377.7
     - -141,001
     - -41.4
     - 0 on both routes (9.9 and 9.6 min)
     - not routed
     - 21,619 with macros
     - ``rtl_repairs.rst``
   * - same run, detailed route and its extraction (commit 5ff2010)
     - detailed route, before repair
     - -315.9 (extracted)
     - -127,544
     - -46.9
     - 0
     - 0 router violations
     - 21,619 with macros
     - ``rtl_repairs.rst``
   * - commit 5ff2010 flow continued from that detailed route: ``route_repair``
     - route repair (stopped at ``route_eco``)
     - -213.7 (extracted)
     - -53,964
     - -3.9
     - 18 on the reroute after 40 extra iterations
     - 2 router violations
     - not read
     - ``routing.rst``
   * - commit d230874 flow (resistance-aware global route stage) on the commit 5ff2010 placement
     - global route and repair
     - -49.5
     - -12,009
     - -47.0
     - 0 on both routes
     - not routed
     - 21,572 with macros
     - ``routing.rst``
   * - repaired RTL (commit 5ff2010), commit d230874 flow: layout of the base to views
     - final database, sign-off
     - -18.2 (sign-off, SS)
     - -625
     - +6.76 (sign-off, FF)
     - 0
     - 0 (sign-off pass); 24 slew pins over
     - 7,805 without macros
     - ``signoff.rst``
   * - same, revision by ECO for the revised pin plan
     - ECO final database, sign-off
     - -17.8 (sign-off, SS)
     - -279
     - +7.90 (sign-off, FF)
     - 0
     - 0 (sign-off pass); 24 slew pins over
     - 7,836 without macros
     - ``eco.rst``
   * - commit 6fe8f5a flow rebuilt on a new machine; global route stage with the clock nets given the signal type
     - global route and repair
     - -49.45
     - -12,009
     - -47.04
     - 0 on both routes
     - not routed
     - not read
     - ``routing.rst``
   * - same placement; clock nets on the guides of a plain route after the stage's repair
     - detailed route, extraction
     - -112.14 (extracted)
     - -53,352
     - -119.02
     - 0 on all three routes
     - 0 router violations; 18 clock pins over 250 ps slew
     - not read
     - ``routing.rst``
   * - same placement; tree nets below the roots at double width and spacing in the detailed route
     - detailed route, stopped after 10 iterations
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 305 router violations, not converging
     - not read
     - ``routing.rst``
   * - commit e439054 flow (clock-pin slew at TT, closing rounds) on a clean build of the repaired RTL
     - final database, sign-off
     - +4.35 (sign-off, SS)
     - 0
     - +7.98 (sign-off, FF)
     - 0
     - 0 (sign-off pass); no pin over an electrical limit
     - 7,536 without macros
     - ``routing.rst``, ``signoff.rst``
   * - same, revision by ECO for the revised pin plan
     - ECO final database, sign-off
     - +2.69 (sign-off, SS)
     - 0
     - +7.42 (sign-off, FF)
     - 0
     - 0 (sign-off pass); no pin over an electrical limit
     - 7,567 without macros
     - ``eco.rst``
