Teasel-CWE integration
======================

Teasel-CWE, the conditional write-if-match engine of the RDMA responder, is
delivered as a flat hard block on ASAP7, 265.68 by 177.12 um, in the shape of an
L. The north-east corner, 106.38 um wide and 79.92 um tall, is cut out for
the host-interface DMA engine, so the inside corner of the notch is at
(159.30, 97.20) and the die area is 47,057 um². The block holds about 50,000
standard cells and 12 SRAM macros and runs its core at 941 ps. Two revisions are
delivered. They share the outline, macros, clock tree and all pins except those
of the AXI4 write channels.

The block is not signed off. The Status section of the README lists what is
open, and each figure below names the run that made it. The SRAM macros have
typical-only timing views, so the timing, power and IR figures here are
estimates.

Outline and pins
----------------

Pins sit on the die edge, 0.1 um deep, centred on a routing track of their layer.
On the upright edges they alternate between M4 and M6, and on the level edges
between M5 and M7, pin by pin. Within each group the ports are in bus order,
sorted by name with bits ascending from the west or south end of the stretch.
No pin is placed within 3 um of either end of an edge.

The base plan (``pin_groups`` in the FLOORPLAN section of ``flow/settings.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 30 26 26 8 10

   * - ports
     - edge
     - stretch (um)
     - pins
     - layers
   * - ``req_*``
     - west, x = 0
     - y 3.00 to 88.56
     - 514
     - M4, M6
   * - ``rsp_*``
     - west, x = 0
     - y 88.56 to 174.12
     - 533
     - M4, M6
   * - ``m_axi_r*``
     - notch upright, x = 159.30
     - y 100.20 to 157.14
     - 523
     - M4, M6
   * - ``m_axi_ar*``
     - notch upright, x = 159.30
     - y 157.14 to 174.12
     - 81
     - M4, M6
   * - ``m_axi_w*``
     - notch level, y = 97.20
     - x 162.30 to 249.72
     - 579
     - M5, M7
   * - ``m_axi_aw*``, ``m_axi_b*``
     - notch level, y = 97.20
     - x 249.72 to 262.68
     - 91
     - M5, M7
   * - AHB-Lite, ``clk``, ``hclk``, ``rst_n``, ``hreset_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - south, y = 0
     - x 15.94 to 159.41
     - 132
     - M5, M7

In the revised plan the 670 pins of ``m_axi_aw*``, ``m_axi_w*`` and ``m_axi_b*``
leave the notch's level edge for the east edge below the notch (x = 265.68),
between the core margin (y = 2.16) and the notch's lower edge (y = 97.20). They
go on the horizontal layers M4 and M6, in bus order, at a pitch of about
0.14 um. The other pins stay where the base plan puts them.

The revision is an ECO on the routed base database. The clock tree, the macros,
the outline and the other pins are frozen, at most 1,500 cells are added,
resized or moved, and the netlist stays equivalent to the base's RTL. The LEF of
each revision gives the exact pin shapes.

Port timing
-----------

Each transport and AXI port is registered at the pin, with a buffer (BUFx4f)
between the pin and the register. The handshake outputs listed under Resets also
pass an AND with their domain's reset. The flow sets no placement regions. The
floorplan (Teasel-CWE specification, Floorplan) is laid out so that the placer
puts the port registers in these areas:

* transport request and response registers in the west strip, x 0 to 45 um
* R registers in the strip between the array column and the notch's upright
  edge, x 139 to 159 um
* AW, W and B registers at the east end of the notch's level edge, within about
  100 um of each pin of either plan
* the AHB-Lite register block in the south, near its pins

External delays count from the mean clock arrival at the block's registers,
not from the clock pin (see Clocks), and the minimum external delay is 0. The
functional SDC carries the revised transport and AXI write delays from the
start, so one SDC serves both revisions. A larger external delay leaves the
block less time, so these figures cover the base limits as well.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 18 22

   * - ports
     - clock
     - base limit
     - revision limit
     - functional SDC
   * - transport (``req_*``, ``rsp_*``)
     - ``clk``
     - 376 ps
     - 470 ps
     - 470 ps
   * - AXI4 read (``m_axi_ar*``, ``m_axi_r*``)
     - ``clk``
     - 424 ps
     - 424 ps
     - 424 ps
   * - AXI4 write (``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``)
     - ``clk``
     - 424 ps
     - 489 ps
     - 489 ps
   * - AHB-Lite (``ahb_*``) and ``hreset_n``
     - ``hclk``
     - 1.25 ns
     - 1.25 ns
     - 1.25 ns

Each figure is both the input and the output delay. In the functional mode the
scan ports get half the period of their chain's clock, 470 ps on chains 0 to 14
and 1.25 ns on chain 15. ``rst_n`` has no clock. The SDC bounds its path to the
core reset synchronizer by ``set_max_delay`` 941 ps and checks no hold on it. In
the shift mode each port has 5 ns on a 10 ns clock.

The block was closed with each input, clocks included, driven by a
BUFx2_ASAP7_75t_L and each output loaded with 3 fF, with at most 250 ps of slew
and a fanout of 24. The top must drive each input at least as strongly and load
each output no more.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 22 50

   * - clock
     - period
     - uncertainty (setup, hold)
     - tree
   * - ``clk``
     - 941 ps
     - 30 ps, 8 ps
     - Enters at the south. One tree for the registers, with a buffer of its
       own beside each macro clock pin that aims the macros about 40 ps ahead
       of the registers' mean.
   * - ``hclk``
     - 2.5 ns
     - 75 ps, 8 ps
     - Small tree inside the register block.

The two clocks are asynchronous. All crossings are inside the block and
constrained there, so the top needs no timing relation between them, within the
periods that the Teasel-CWE interface allows (section Resets). In the shift mode
both run at 10 ns.

The insertion delays below are those of the latest runs that recorded them.
Later runs will replace them.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - clock sinks
     - insertion delay at SS
     - run
   * - ``clk`` registers (10,003 pins)
     - 337.6 to 395.0 ps, mean 364.3 ps, spread 57.4 ps
     - ``make figures DB=build/flow/final.odb`` on the repaired RTL's layout
       of the closing flow, extracted (run record Sign-off runs, section
       Layout of the closing flow (clean rebuild))
   * - ``clk`` macros (15 pins)
     - 298.4 to 353.2 ps, mean 325.7 ps (38.6 ps ahead of the registers'
       mean; the latest pin, ``u_compare.g_array[0].u_high`` ``clk``, 11.1 ps
       ahead of it)
     - as above
   * - ``clk`` port registers
     - within 27.7 ps of their mean at SS (mean 339.8 ps by the sign-off
       command's own measure), 18.8 ps at TT, 14.2 ps at FF
     - ``signoff run signoff/teasel_cwe.toml`` on the same database
   * - ``hclk`` registers (335 pins)
     - 127.0 to 155.1 ps, mean 145.8 ps
     - ``make figures DB=build/flow/final.odb``, as for ``clk``

Insertion at the fast corner is not recorded apart from the port registers'
window.

The top's tree must allow for these points.

* The port budgets count from the registers' mean arrival. A register at the
  top that talks to the block should get its edge about as late as the block's
  mean, about 364 ps after the edge at the ``clk`` pin on the run above, and
  about 146 ps after the ``hclk`` pin. The top's tree builder must be given
  these figures as the insertion delay of the two pins, or it will balance the
  pins themselves against the top's registers.
* The Liberty views are written with the tree propagated, so their arcs from
  the clock pins already contain the insertion delay.
* The specification allows the block's port registers 47 ps (5% of the period)
  around their mean. On the run above they stay within 27.7 ps at every
  corner, and all ``clk`` registers within 57.4 ps at SS, inside the
  project's own 60 ps figure.

Resets
------

Each domain has a reset synchronizer that asserts at once and releases two edges
of its clock after the pin rises. The other flip-flops reset synchronously, and
the crossings return to rest only on the far side's clock, so both clocks must
run while either reset is held. In ``test_mode`` the synchronizer outputs follow
the pins.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect of this reset alone
   * - ``rst_n`` (core)
     - Every operation in flight is dropped without a response. The line table,
       the counters and the core's copy of the control set are cleared. The
       fabric registers keep their values and are sent to the core again once
       the reset ends. ``req_ready`` stays low until they arrive. With ENABLE
       programmed, the first header is accepted within 4 ``hclk`` plus 10
       ``clk`` cycles of ``rst_n`` rising. The transport and the AXI
       subordinate must be reset with the core.
   * - ``hreset_n`` (fabric)
     - The registers return to their reset values and ENABLE is cleared in the
       core at once, so no header is accepted later than 4 ``clk`` cycles after
       ``hreset_n`` falls. Operations in flight finish with their responses, and
       the counters keep counting. Register reads return 0 until the first
       snapshot after the reset arrives.

While its domain is in reset, each of these outputs is held inactive by the
asynchronously asserted reset:

* core: ``req_ready``, ``rsp_valid``, ``m_axi_arvalid``, ``m_axi_awvalid``,
  ``m_axi_wvalid``, ``m_axi_rready`` and ``m_axi_bready`` low
* fabric: ``ahb_readyout`` low and ``ahb_resp`` 0

These outputs therefore have a path from the reset synchronizer as well as from
their flip-flop.

``rst_n`` may be asserted and released asynchronously. ``hreset_n`` may be
asserted asynchronously but must be released synchronously to ``hclk``, as AHB
requires. The AHB address-phase registers take the raw pin, so a transfer whose
address phase ends at the first ``hclk`` edge after the release is captured and
served. For this reason the pin is timed as an AHB input (1.25 ns).

The minimum length of each reset is stated in the Teasel-CWE interface, section
Resets, together with the full outcome of each reset and of an access in the
first cycle after it. The reset synchronization and the crossings rely on it.

Scan
----

The block has 16 mux-D scan chains, stitched by location after global placement.
Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``hclk``. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``, and no chain crosses a clock domain. On the
layout of the repaired RTL the chains hold 10,334 flip-flops, 333 to 667
to a chain (``make scan-flush`` on its ``final.v``). The stitch stage writes the order
of each chain to ``build/flow/scan_chains.txt``.

To shift, hold ``test_mode`` and ``scan_en`` at 1 and both resets inactive, and
clock ``clk`` and ``hclk`` at 10 ns. ``scan_en`` is the test enable of the clock
gates, so all gates are open during shift. ``test_mode`` routes the reset pins
around the synchronizers, so the tester controls the resets directly.

The shift mode is constrained by ``constraints/teasel_cwe_shift.sdc`` (both
clocks at 10 ns, ``scan_en`` and ``test_mode`` at 1, 5 ns on each port). The
functional SDC sets both to 0. No capture mode is constrained and no test
patterns are generated. The shift SDC also holds ``rst_n`` and ``hreset_n``
inactive, as the tester does for the whole of shift; without that, the path
from ``hreset_n`` through the fabric synchronizer's clear to ``ahb_readyout``
missed by 492 ps, since both ports carry 5 ns of the 10 ns period.

Power
-----

The supply nets are VDD and VSS, and their pins are the M9 stripes of the grid.
The stripes are vertical and 1.6 um wide, at a pitch of 10.8 um for each net.
VDD and VSS alternate, 3.8 um apart (half the pitch less the width). The first
VSS stripe is centred 6.16 um from the block's west edge (4.0 um from the core's
edge), and the first VDD stripe 5.4 um east of it. M8 carries horizontal
stripes of the same width and pitch below them, M1 and M2 the cell
rails, and an M5 strap set ties the rails and the macros' M4 supply pins up to
M8. Signals use M1 to M7 only. The LEF covers each layer that the block uses,
M9 included, with an obstruction over the whole L, so the top routes no signal
over the block.

Static IR drop is held to 2% per rail at SS, 0.63 V, which is 12.6 mV on each of
VDD and VSS. That is the block's share, measured from its M9 pins. The drop in
the top's grid down to those pins adds to it, so the chip's budget must hold the
top's drop in addition to the block's 12.6 mV.

On the delivered layout, the repaired RTL's layout of the closing flow (run
record Sign-off runs, section Layout of the closing flow (clean rebuild)), the
drop is 0.96% on VSS (6.05 mV, at ``route_slew_repeater_17_23662``) and 1.80%
on VDD (11.3 mV, at the clock buffer ``clkbuf_2_2_0_clk``), against the 2%. The
power is 125.7 mW at SS, about 199 mA at 0.63 V, with the workload run's
activity and the macro powers of the specification (``signoff run
signoff/teasel_cwe.toml``, an estimate). The revision drops 0.96% on VSS and
1.83% on VDD (11.5 mV at the same buffer) and takes 125.9 mW (``signoff run
signoff/teasel_cwe_eco.toml`` on its layout, an estimate).

Views
-----

``make views`` builds the hand-off set of the base revision from
``build/flow/final.odb`` into ``build/flow/views``. It needs the whole flow to
the final database, which ``make`` builds stage by stage. The revision's set has
the same files, built from the ECO database by ``make eco-views``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``teasel_cwe.gds``
     - Layout, with the kit's cell layouts merged in. The SRAM macros are
       empty cells of their names, because the kit has no layout for them.
   * - ``teasel_cwe.lef``
     - Abstract with the L outline, the pins, and obstructions over each
       layer that the block uses.
   * - ``teasel_cwe_slow.lib``, ``teasel_cwe_fast.lib``
     - Timing models of the functional mode at SS and FF.
   * - ``teasel_cwe_slow.spef``, ``teasel_cwe_fast.spef``
     - Extracted parasitics at each corner.
   * - ``teasel_cwe.v``
     - Netlist of the final database, with the scan chains.
   * - ``teasel_cwe_func.sdc``, ``teasel_cwe_shift.sdc``
     - The constraints of each mode, as committed in ``constraints/``.
   * - ``teasel_cwe_func_undriven.sdc``
     - The functional SDC without ``set_driving_cell``, from which the Liberty
       views were written.

Each corner's Liberty and SPEF is written in a separate OpenROAD session
(``flow/views.tcl`` with ``VIEW_CORNER`` set to ``slow`` or ``fast``), so that
each model carries only its corner's delays. The Liberty views are written from
the SDC without ``set_driving_cell``, because the top drives the ports itself and
a driver in the block's SDC would be counted into each arc. The LEF and the
netlist come from the slow session.

The committed SDCs measure the mean clock arrival with the sign-off command's
helper, which they source from ``/opt/signoff/sdc.tcl``. They are meant for
timing the block on its database. The top reads the Liberty views instead.

Estimates and open figures
--------------------------

The macros have typical-only timing views, and the same view is read at both
corners. The following rest on them and are estimates:

* all slack figures, and the Liberty views at both corners, whose arcs through a
  macro rest on its typical view
* the insertion delay to the macro clock pins
* the power and the IR drop

These are not measured yet:

* the insertion delays at the fast corner, apart from the port registers'
  window
* a capture mode: no capture SDC and no test patterns exist

The layout figures in these notes are those of the repaired RTL's layout of
the closing flow (run record Sign-off runs, section Layout of the closing flow
(clean rebuild)), and the base's views are the ones to integrate. Its
sign-off is OPEN on one item, listed in ``signoff/pending`` with its figure:
the rate at the round-trip bound, 4.009 cycles per operation against 4.0.
Setup holds +4.35 ps at SS (an estimate on the macros' typical-only views),
no pin is over a slew, capacitance or fanout limit, and the clock-pin slew is
53.1 ps at TT.

The revision (run record ECO for the revised pin plan, section Revision on the
layout of the closing flow) is OPEN on the same item; setup holds +2.69 ps at
SS in modes func and func_revised, its moved ports meet their budgets and its
base is kept.

Hold keeps at least 6 ps at every corner and mode, a goal of both sign-off
configurations, because flat timing at a top has read the hold inside an ASAP7
block 4 to 6 ps worse than the block timed alone (the sign-off command's notes
on closing, ASAP7). The base holds +7.98 ps at FF, +12.05 ps at TT and
+16.55 ps at SS (``signoff run signoff/teasel_cwe.toml`` on the layout of
the closing flow). The ``route_hold`` stage gives the margin after the clock
balance, with a delay cell on each endpoint under 8 ps at FF, and the ECO's
``eco_hold`` stage gives the revision the same target after its route.
The revision holds +7.42 ps at FF after it (its sign-off on the same layout).
The top should still time the block flat at FF, and the Liberty views carry the
paths as they are.

The revision's sign-off configuration is ``signoff/teasel_cwe_eco.toml``; its
mode ``func_revised`` holds the 470 ps and 489 ps budgets, which the moved
ports meet. The chain order in
``build/flow/scan_chains.txt`` is not part of the views.
