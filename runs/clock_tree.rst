Clock tree
==========

The tree is built by ``make cts`` (``flow/cts.tcl``) and repaired by
``make cts_repair`` (``flow/cts_repair.tcl``), both at 8 threads. Clock wires are
estimated on M5 (``set_wire_rc -clock -layer M5``). The runs below were made on
the placed database of the current RTL at each point, and the figures are at SS
with the late derate, from ``get_property arrival_max_rise`` on the clock pins.

Stock tree with the macros on it
--------------------------------

The first run built one tree over registers, clock gates and macros, and then
joined each macro to the nearest tree net. Several of those nets were leaf nets,
and a 25 fF macro clock pin at up to 49 um from its driver slowed them::

    Clock clk
     500.64 source latency u_compare.skid_id_q[2]_reg/CLK ^
    -164.41 target latency u_compare.g_array[2].u_low.u_macro/clk ^
     344.50 setup skew

The macros arrived between 417 and 466 ps, after the registers' mean, so their
50 ps input hold was not helped. The run was stopped before repair.

Registers alone
---------------

With the 15 macro clock pins held off the tree, the registers of ``clk`` arrived
between 368 and 452 ps (mean about 400), and those of ``hclk`` between 250 and
301 ps. Every gated group had its own subtree under its clock gate, and the gate
sat at the top of it.

Macro branch
------------

Each macro now gets a BUFx8 of its own beside its clock pin, fed from an inner
tree net (one that drives only tree buffers). The script picks the net from the
measured delay behind it, repeats the pick up to four times and keeps the best
pick for each macro. On the last run the target was 380.5 ps (40 ps ahead of the
registers' mean of 420.5 ps), and 13 of the 15 pins arrived between 370 and
388 ps. ``u_meta_line_tag`` arrived at 405 ps and one compare macro at 429 ps,
because no inner net lies at the arrival that they need.

Clock-gate enables
------------------

Flat synthesis gives one clock gate for each 512-bit register group. With 102
clones of 64 flip-flops, a clone's clock still arrived at about 207 ps against
the registers' 416 ps, and the enables missed::

    0* | ... | -297.387 | -40976.5 | -21227.1 | 1012 | u_compare.u_hold_gate.u_icg/ENA

With 294 clones of 24 flip-flops, each an ICGx4 that drives its group directly,
the clones' clocks arrive between 326 and 360 ps. The worst enable then missed
by 353 ps, because the enable net of the R skid register reached 22 clones
through one AND3 (60 fF, 755 ps slew). ``repair_design`` before timing repair
buffered those nets, which left -200 ps::

    0* | ... | -200.083 | -33651.2 | -40053.3 | 937 | u_compare.u_old_gate.u_icg_clone_14/ENA

That path runs from ``skid_valid_q`` through the head select (fanout 27), a
64-to-1 lookup of ``rows_ready`` and the start decision, and then over three
buffer levels to the clones. Two RTL changes follow from it: the lookup is done
for both head candidates at once, so the select comes last, and the decide
stage of the compare takes a new entry only when it is empty, so the line
table's ready no longer reaches back through three stages to the enables. The
bench rate moved from 4.009 to 4.010 cycles per operation with the second
change.

Repair after the tree
---------------------

With the gates cloned at placement and repair told their leads, the tree stage
starts from -117 ps. The first setup repair after the tree made no progress in
over 20 minutes, at its first pass. Without gate cloning and pin swapping, and
over the worst 20% of the endpoints, it took WNS from -113 ps to -20 ps in
about 8 minutes.

Hold repair then ran out of buffers::

    final |       0 |   10646 |            0 |    +3.6% | -11.499 | -933.566 | u_read_issue.fetch_entry_q[3]_reg/SI
    [ERROR RSZ-0060] Max buffer count reached.

The misses were on scan inputs, because the chains were walked by location
alone and each link between two tree branches needs its own delay. The chains
are now walked one clock-gate group after another within each stripe, and hold
repair may use the kit's delay cells (HB1xp67 to HB4xp67). Hold repair then
needed 3,185 cells and ended at +1.5 ps::

    final |       2 |    3185 |            0 |    +1.5% |   5.007 |   0.000 | u_compare.merge_data_q[363]_reg/SI

Setup after hold repair read -167.9 ps (TNS -34.0 ns). The worst path runs from
``req_valid`` through a 125 ps HB4xp67 that hold repair put on the port's net
(for registers clocked later than the mean) into the enable of a transport
capture gate clone, whose clock arrives 243 ps after the edge. Global-route
repair brought it to -79.4 ps (see ``routing.rst``).

Clock figures at the end of the tree stage of the committed flow, with at most
two macro buffers on one tree net (``make figures DB=build/flow/cts.odb``,
placement estimate with clock wires on M5)::

    FAIL clk registers: insertion min 378.4 max 514.4 mean 445.9 ps over 10025 clock pins, skew 136.0 ps, limit 60 ps
    FAIL clk macros: insertion min 383.5 max 467.5 mean 424.5 ps over 15 clock pins, offset from the register mean -21.4 ps (mean) and +21.6 ps (latest, u_meta_line_set.u_macro/rclk), must be below 0
    PASS hclk registers: insertion min 182.0 max 200.3 mean 187.5 ps over 332 clock pins, skew 18.3 ps, limit 60 ps

Before the limit on macro buffers per net, the registers spread from 378 to
545 ps (skew 167 ps).
The gate clones still take a
buffered subtree of their own from the tree builder, which puts their clocks
well ahead of the registers. Building the tree with ``-clk_nets`` so that the
clone nets get no subtree is the next step.

Second floorplan, ungated macro sources
---------------------------------------

With the macro branch limited to nets of the ungated tree (``runs/signoff.rst``
tells why), fewer inner nets lie near the arrival that a macro needs. On the
second floorplan the target was 351.8 ps (40 ps ahead of the registers' mean
of 391.8 ps), and the picks ranged from 309 ps (``u_meta_line_tag`` write
clock) to 465 ps (``u_response.u_old_high``). Four metadata clocks and one
old-image macro arrive after the register mean, so their inputs need hold cells
instead of the early edge.

The registers themselves spread further than on the first floorplan
(``make figures DB=build/flow/cts.odb``, placement estimate)::

    FAIL clk registers: insertion min 343.4 max 524.7 mean 405.5 ps over 10025 clock pins, skew 181.3 ps, limit 60 ps
    FAIL clk macros: insertion min 309.4 max 465.1 mean 385.1 ps over 15 clock pins, offset from the register mean -20.4 ps (mean) and +59.7 ps (latest, u_response.u_old_high.u_macro/clk), must be below 0

The worst setup path after the tree shows what the spread costs. It runs from
a transport capture register behind a gate clone, whose clock arrives at
398.6 ps, through the line-table hash and lookup to an AR address register on
the free tree, whose clock arrives at 355.6 ps, so 43 ps of the -97.9 ps is
skew. The port registers spread from 360 to 473 ps around a mean of 391 ps.
Balancing the clone subtrees against the free tree is the next clock step.

Leaf sources chosen by arrival (trial)
--------------------------------------

A trial script, not in the flow, took the clock-tree database of the second
floorplan and moved each movable clock unit to another source net of the
ungated tree, chosen by measured arrival as the macro branch does: the clock
pin of every gate clone, and the input of every leaf buffer of the free
registers (those only onto inner nets, so that no loop forms). A unit moved
when its registers' mean arrival lay more than 15 ps from the mean of all clk
registers, and the picks were measured again in each of four rounds
(placement estimate, clock wires on M5)::

    registers          before        after four rounds
    mean (ps)          405.4         425.7
    1% to 99% (ps)     360 to 519    377 to 457
    min to max (ps)    343 to 525    347 to 550

227, 219, 177 and 160 units moved in the four rounds. The bulk of the spread
halved, but with no limit on the pins that one net may take, a few nets took
too many and their registers arrived later than before. A limit per source net
and a buffer for each moved unit, as the macro branch has, are what the flow
stage needs. This is the next clock step.

Tree from the leaf drivers
--------------------------

The tree above gave each gate clone a subtree of the tree builder's own and
then corrected the free registers and the macros with own scripts, and the
registers kept spreading by 148 to 181 ps. The tree is now built from the
sinks up (``doc/plan.rst``, Clocking): every register hangs on a leaf driver
(a gate clone or a new BUFx8 over a compact group of free registers, at most
24 each, grouped by halving the longer side), every macro clock pin on a BUFx8
of its own, and the tree builder builds only the root nets over those drivers
(``-clk_nets``, clusters of 16 within 40 um).

The first trials ran on the placed database of the committed pass, with clock
wires on M5 and the placement estimate, and read the register arrivals of
``clk`` (ps):

.. list-table::
   :header-rows: 1

   * - tree
     - 1% to 99%
     - min to max
     - clock-pin slew, worst at SS
   * - committed pass (gate subtrees, own corrections)
     - 360 to 519
     - 343 to 525
     - not recorded
   * - leaf drivers, BUFx4 leaves, clusters of 24 within 60 um
     - 303 to 444
     - 300 to 455
     - 150
   * - leaf drivers, BUFx8 leaves, clusters of 10 within 40 um
     - 290 to 415
     - 268 to 434
     - 150
   * - leaf drivers, BUFx8 leaves, clusters of 16 within 40 um
     - 305 to 385
     - 262 to 396
     - 150

The leaf drivers themselves then arrived at their inputs over about 70 ps,
since the tree builder does not balance the branches of an L with macros in
it. A balance step now follows the tree: the macro buffers, and any leaf
driver whose registers arrive more than a pad step late, take their clock from
one tree level up, and every leaf driver whose registers arrive ahead of the
90th percentile of the groups gets a BUFx4 on its input for each whole 20 ps
of the difference, in up to three rounds. An earlier version that rounded to
the nearest step and moved its target each round chased its own target
upward (398 to 461 ps in three rounds, 2,168 pads), so the target is fixed in
the first round and the count rounds down.

On the placed database of the density-0.50 trial::

    cts: 16 macro buffers and late leaf drivers fed from one tree level up
    cts: round 0, target 373.7 ps, 334 delay buffers added
    cts: round 1, target 373.7 ps, 72 delay buffers added
    cts: round 2, target 373.7 ps, 2 delay buffers added
    cts: clk registers from 352.6 to 416.2 ps, 1% to 99% from 355.5 to 411.9 ps, mean 372.9 ps, target 373.7 ps

and in the committed flow's pass (``make cts``, commit 36e856e)::

    cts: clk registers from 345.4 to 413.6 ps, 1% to 99% from 353.5 to 405.5 ps, mean 370.6 ps, target 373.4 ps

The macros arrived between 324 and 351 ps in the trial, 22 to 49 ps ahead of
the registers' mean. The register spread is 68 ps at placement estimates,
against 181 ps before, and above the own figures' 60 ps. Hold repair after the
tree still needed 2,724 cells (3,073 before), and the worst setup path after
it ran from ``req_valid`` through a 111 ps HB4xp67 that hold repair put on the
port's net, into the ingress credit count (-121.3 ps).

After routing
-------------

The routed database of the same pass (``route.odb``, commit d72c705 flow, before the repair stage),
read with its extracted parasitics at SS, clocks the clk registers from about
270 to 490 ps, with a median of 360 ps (a scratch script reading each
register's clock arrival and the tree buffers above it; not a committed
check). The spread is not spread evenly: grouped by the tree builder's leaf
buffer, 32 of the 35 groups have means between 338 and 393 ps, and the three
that serve the registers north of the central channel and below the notch
(``clkbuf_leaf_14_clk`` to ``clkbuf_leaf_16_clk``, x = 95 to 156 um, y = 99 to
169 um) have means of 444 to 456 ps. The level-2 buffer that feeds them
(``clkbuf_2_3_0_clk``) drives eight sinks over a net of 132 um half-perimeter,
and at FF the leaf buffer alone takes 140 ps, against about 65 ps for the
others. The balance step measures on placement estimates (straight wires with
the M5 clock resistance), which underrate that net; the whole sign-off run of
that pass still passed the port-register window (44.2 ps against 47.05 ps at
SS).

The same run failed the clock-pin slew at TT: 152 ps on 262 of 10,357 pins
against 60 ps. Each clock-gate clone drives 23 or 24 registers, grouped by
count alone, and the groups of some gates spread wide: the worst clone nets
span 60 to 123 um of half-perimeter (``u_compare.input_clk_clone_11``, 23
registers over 84 um, gives the 152 ps). Two changes follow for the next tree
and are not yet in the flow: clone groups bounded by diameter as well as by
count, and a balance step measured after a global route of the clock nets.

The repair stage then routes every net again, the clock nets included. On the
final database of the commit 3668448 flow the project's figures read::

    FAIL clk registers: insertion min 334.6 max 405.6 mean 364.9 ps over 10025 clock pins, skew 71.1 ps, limit 60 ps (slow corner, extracted; earliest u_compare.old_q[401]_reg/CLK, latest u_compare.skid_data_q[464]_reg/CLK)
    PASS clk macros: insertion min 301.4 max 342.5 mean 327.6 ps over 15 clock pins, offset from the register mean -37.2 ps (mean) and -22.4 ps (latest, u_meta_enables.u_macro/wclk), must be below 0

so the late leaves of the first route did not recur in the second, and the
spread (71.1 ps) is close to the 68 ps of the placement estimate. Whether the
first route's late leaves came from its routing of ``clkbuf_2_3_0_clk`` alone
was not examined further.

Groups bounded by span (commit 8bcffb0 flow)
--------------------------------------------

Each clock-gate clone and each leaf buffer now takes at most 24 registers
within a box of 40 um half perimeter (``gate_group_span``, the tree builder's
own cluster diameter); ``bisect_groups`` halves a group that is over either
bound. The tree stage also names its drivers' nets ``NAME_net``, so the
route repair stage found no net to rename. From the stage logs of this pass:

* placement: 361 clock-gate clones (294 with the count bound alone);
* tree: 162 leaf buffers over 3,034 free clk registers, 5 over 99 hclk
  registers, 15 macro clock buffers; clk registers from 365.2 to 416.3 ps on
  the placement estimate, 1% to 99% from 371.0 to 411.5 ps, mean 387.2 ps,
  balance target 390.5 ps. (The rest of that stage's log was overwritten by a
  rerun that was stopped at its start; only these lines, as make printed them,
  are kept.)
* tree repair: setup -17.1 ps (TNS -207.9 ps), hold +3.2 ps, 2,523 hold cells
  on 2,432 endpoints, hold repair no longer allowed to break setup.

A scratch script (not a committed check) read each clk register's clock
arrival at SS, grouped by the tree builder's leaf buffer above it:

.. list-table::
   :header-rows: 1

   * - database and parasitics
     - registers, min to max (1% to 99%)
     - mean
     - leaf-buffer group means
   * - ``cts_repaired.odb``, placement estimate
     - 363.2 to 414.1 (369.9 to 410.0) ps
     - 386.3 ps
     - 375.4 to 408.8 ps
   * - ``global_route.odb``, global-route estimate
     - 369.8 to 499.7 (376.4 to 422.4) ps
     - 400.3 ps
     - 376.6 to 436.0 ps (``clkbuf_leaf_6_clk``, 24 registers, up to 499.7)

Balance on the route's extraction (``route_clock`` stage)
---------------------------------------------------------

On the final database of the commit 264f369 flow the own figures read a clk
register spread of 118.4 ps and the latest macro 2.1 ps after the register
mean. A scratch script (not a committed check) read every clk register's
arrival at SS on that database's extraction and grouped the registers by the
cell that drives their clock pin:

* 10,009 of the 10,025 registers arrive between 337.9 and 405.3 ps; the rest
  are eight registers behind three leaf buffers (``clkleaf_clk_72`` to
  ``clkleaf_clk_74``, 435 to 456 ps). Their delay buffers sit at x = 49 um,
  40 um west of their tree buffer (``clkbuf_leaf_6_clk``, x = 88 um), which
  drives seven sinks; the first buffer of each chain takes 54 ps against about
  27 ps for the others, so the placement estimate that the balance step used
  had these groups early and gave them three and four buffers.
* The upper end, 396 to 405 ps, is about 30 clock-gate clones of the compare
  array (input, skid, old, hold, merge and decide gates); the lower end, 338
  to 345 ps, leaf buffers west of the array and a few clones.
* The compare macro ``u_compare.g_array[1].u_low`` arrives at 371.5 ps,
  behind its clock buffer and four delay buffers.
* Each register's worst hold slack over its output paths is 4 to 15 ps on
  those clones, so moving a clone 28 ps earlier (one delay buffer) breaks
  hold downstream; the SLVT twins of a clone and its two buffers move it
  about 12 to 17 ps, and the hold loss is then within reach.

The new stage ``flow/route_clock.tcl`` runs after ``route_registers`` on its
database and the ``route_eco`` extraction (``doc/plan.rst``, Clocking). Its
lines from ``make views`` (2,076 s, 12 threads), abridged::

    route_clock: clk registers from 337.9 to 456.3 ps, mean 369.5 ps; window end 394.9 ps; setup 0.99 ps, hold 3.69 ps
    route_clock: clkleaf_clk_73 456.3 -> 429.3 ps with 5 SL twins, target 394.9 ps
    route_clock: clkleaf_clk_74 456.0 -> 429.0 ps with 5 SL twins, target 394.9 ps
    route_clock: clkleaf_clk_72 435.4 -> 411.5 ps with 4 SL twins, target 394.9 ps
    route_clock: u_compare.u_input_gate.u_icg_clone_22 405.3 -> 393.8 ps with 2 SL twins, target 394.9 ps
    route_clock: u_compare.u_input_gate.u_icg_clone_23: clkpad_876 given back, setup 0.99 ps, hold 0.68 ps with it
    route_clock: u_compare.u_input_gate.u_icg_clone_23 403.2 -> 396.1 ps with 1 SL twins, target 394.9 ps
    ... (29 more clones, 1 or 2 SL twins each)
    route_clock: clkmacro_clk_11 371.5 -> 364.8 ps with 1 SL twins, target 365.5 ps
    route_clock: clkleaf_clk_52 337.9 -> 345.9 ps with 1 R twins, target 339.1 ps
    route_clock: 51 cells took another threshold flavour; clk registers from 341.4 to 429.3 ps, mean 369.0 ps; window end 398.4 ps; setup 0.99 ps, hold 1.70 ps
    route_clock: clkleaf_clk_73: a path to clkleaf_clk_72 would keep -1.74 ps; clkleaf_clk_72 moves 46.8 ps instead
    route_clock: clkleaf_clk_72: 2 delay buffers removed, 46.8 ps earlier (measured): clkpad_465 clkpad_464
    route_clock: clkleaf_clk_74: 2 delay buffers removed, 44.1 ps earlier (measured): clkpad_661 clkpad_660
    route_clock: clkleaf_clk_73: 2 delay buffers removed, 44.2 ps earlier (measured): clkpad_669 clkpad_668
    route_clock: 6 delay buffers removed, 3 clock nets routed again
    [INFO DRT-0199]   Number of violations = 0.     (sixth iteration of the stage's detailed route)
    route_clock: extraction of the changed route: clk registers from 341.4 to 396.1 ps (54.7 ps), mean 368.9 ps, latest macro 364.8 ps; setup 1.00 ps, hold 1.70 ps

The hold path that held ``clkleaf_clk_73`` back runs from
``u_entry_ctrl.row_read_q[22]`` (behind ``clkleaf_clk_73``) to the scan input
of ``u_entry_ctrl.busy_q[21]`` (behind ``clkleaf_clk_72``), 19.5 ps on the
old tree with the launch 21 ps after the capture; the stage therefore moved
both groups by about the same amount. The worst hold slack of the flow's
extraction fell from +3.69 ps to +1.70 ps (the floor is 1.0 ps): the moved
clones' registers launch paths whose hold repair had counted on their late
clock. Of the 51 cells that changed flavour, six delay buffers were then
removed; on the final database the own figures read 2,889 SLVT cells (2,845
before) and 51,996 standard cells (52,002 before).

``make figures DB=build/flow/final.odb`` on the final database of this flow
(the final stage reads ``route_clock.odb``)::

    PASS SLVT share 5.6% (2889 of 51996 standard cells, taps and fill not counted), limit 28%
    PASS utilization of the L core 59.0%, limit 70% (7773 um2 of cells and 13853 um2 of macros over a core of 36661 um2, 56.1% of the die, taps and fill not counted)
    PASS cell count 51996 against the planned 46000, +13.0%, limit +-25% (taps and fill not counted)
    PASS clk registers: insertion min 341.4 max 396.1 mean 368.9 ps over 10025 clock pins, skew 54.7 ps, limit 60 ps (slow corner, extracted; earliest u_compare.g_array[1].capture_q[125]_reg/CLK, latest u_compare.input_data_q[307]_reg/CLK)
    PASS clk macros: insertion min 303.5 max 364.8 mean 329.4 ps over 15 clock pins, offset from the register mean -39.5 ps (mean) and -4.2 ps (latest, u_compare.g_array[1].u_low.u_macro/clk), must be below 0
    PASS hclk registers: insertion min 133.0 max 146.7 mean 141.0 ps over 332 clock pins, skew 13.7 ps, limit 60 ps (slow corner, extracted; earliest u_regs.rdata_q[30]_reg/CLK, latest u_cdc.snapshot_q[134]_reg/CLK)
    design_figures: passed

The final stage's own report on the same extraction: setup +1.00 ps, hold
+1.70 ps (flow corners SS and FF); the sign-off results are in
``signoff.rst``.

What was not done: the clone that gave one twin back (``u_input_gate``
clone 23) and the early groups other than ``clkleaf_clk_52`` were not
examined path by path, and no hold cell was added to let a clone move further.

Tool weakness seen while writing the stage: in one trial session
``sta::find_pin`` returned NULL for the clock pin of a clock-gate clone whose
SLVT twin had been taken and given back by ``replace_cell``, while the
instance's own pin list (``get_pins -of_objects``) still held the pin, and a
fresh session found it by name. The stage's ``timer_pin`` therefore searches
the pin list when the name is not found. A first trial with a 6 ps window
guard, an 8 ps macro guard and no RVT step left five clones and
``clkleaf_clk_73`` outside the window (their hold paths refused every move),
and its detailed route was stopped by a time limit; it was not kept.

``flow/route_clock.tcl`` repeats ``routed_shapes`` from
``flow/route_registers.tcl`` and the reroute steps of ``flow/route_eco.tcl``:
the shared file ``flow/route_common.tcl`` is an input of every routing stage,
so moving them there rebuilds the design from its detailed route, which was
left for a later rebuild.

Branch level below the tree's second level (commit 0740757 flow)
----------------------------------------------------------------

On the layout of the repaired RTL with the resistance-aware global route, the
tree builder's four second-level nets of clk each served a quarter of the L
from an H-tree branch point near the die's centre: ``clknet_2_0_0_clk`` drove
16 sinks from x = 12.4 to 141.3 um and y = 11.9 to 79.7 um, its driver at
(88.1, 71.8). Their far inputs read up to 297.6 ps of slew at sign-off, and 464
ps on one trial route (``runs/routing.rst``, section "Clock nets below the
root on the resistance-aware route"). A step BRANCHES in ``flow/cts.tcl`` now
follows the tree builder: each net that feeds the cluster buffers is cut by
``bisect_groups`` into groups of at most 8 within 80 um of half perimeter, each
group gets a BUFx12f at its centre, and the net's driver moves to the centre of
its branches. Every cluster buffer gets a branch, so the depth stays equal. The
macro buffers and late leaf drivers that the EARLY SOURCES step raises one
level then hang on the branch nets. From ``make cts``::

    cts: clknet_2_0_0_clk cut into 5 branches over 13 cluster buffers
    cts: clknet_2_1_0_clk cut into 3 branches over 10 cluster buffers
    cts: clknet_2_3_0_clk cut into 2 branches over 8 cluster buffers
    cts: clknet_2_2_0_clk cut into 4 branches over 10 cluster buffers
    cts: 15 macro buffers and late leaf drivers fed from one tree level up
    cts: round 0, target 393.9 ps, 428 delay buffers added
    cts: round 1, target 393.9 ps, 131 delay buffers added
    cts: round 2, target 393.9 ps, 3 delay buffers added
    cts: clk registers from 373.0 to 406.2 ps, 1% to 99% from 374.3 to 402.7 ps, mean 389.9 ps, target 393.9 ps

The macros' buffers drive their clocks from 334.2 to 368.3 ps on this estimate
(the latest 21.6 ps ahead of the register mean). The second-level drivers now
stand 60 to 80 um from their branches' far ends, and the level-one nets reach
about 90 um to their two sinks. A first version without the driver move read
360.0 to 401.4 ps for the registers and put the latest macro 17.7 ps ahead of
the mean; it was not routed.

On the extraction of this layout's detailed route (scratch session, SS) no
clock input pin is over 250 ps; the branch buffers' inputs read at most
86.5 ps, and the clk registers arrive from 336.8 to 397.2 ps.
