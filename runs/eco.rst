ECO for the revised pin plan, trial on the first routed pass
============================================================

The ECO ran on the first routed pass of the second floorplan (``build/flow/final.odb``
from the commit b56a506 flow, one detailed-route iteration), with
``make eco THREADS=4`` at commit c2c720e and the repeater fix that followed. That
base is not closed, so this trial proves the script and measures its cost. It
does not sign the revision off.

Pins and repeaters
------------------

All 670 write-channel ports (``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``) moved to
the east edge at x = 265.68 um, from y = 5.2 to 94.2 um, in bus order from the
south: W in the lower 85% of the stretch, AW and B above it, on M4 and M6 by
turns. Their 670 nets lost their wires. The port buffers stay where the old
pins were, along the notch's horizontal edge, so a buffer's wire to its new pin
runs up to about 190 um (``m_axi_wdata[0]``).

The first trial left those wires to ``repair_design``. It reported the slew
misses and inserted nothing, and the placed design kept 92 outputs over the
SDC's 250 ps::

    [INFO RSZ-0034] Found 92 slew violations.
    m_axi_wdata[0]                        250.00  319.67  -69.67 (VIOLATED)

The script now puts one repeater (the port buffer cell) halfway along every
output wire longer than 120 um, on the leg that runs east at the buffer's
height, so that it lands among cells above the compare pair. That took 247
repeaters, and no slew miss was left at placement::

    eco: 247 repeaters on wires over 120 um

Repair
------

Repair may change only the cones between the transport and write-channel ports
and their first registers (3,925 cells and 5,642 nets). A trial that held every
other cell dont_touch for ``repair_design`` too stopped on a clock-gate clone
that loads a cone net::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_ingress.u_input_gate.u_icg_clone_11/ENA' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net20600

Cells outside the cones are therefore held for timing repair alone, which only
resizes. It resized 4 cells (3 up, the rest to a faster threshold) and moved one
of them by 0.4 um. The transport outputs ``req_ready`` and ``rsp_valid`` stay
short, because their paths come from the core reset synchronizer through the
reset gating, as in the base, and sizing alone does not mend them.

Placement ran with every unchanged cell locked. It moved the 251 new and
resized cells by 10.5 um at most, and fill went back in before routing, as in
the base flow.

Results
-------

The placed ECO database (``build/eco/eco_placed.odb``) was judged by the
revision's configuration with its database pointed there (``signoff run
--only frozen,goals -v``, 4 cores, 3 minutes)::

    PASS  frozen       6 of 6 items passed, 159 s
            pass logic: 0 changes
            pass clock_tree: 0 changes
            note: pins: frozen.except allows 670 changes
            pass cells_changed: 252 (at most 1500)
    figures: cells_added=247 cells_removed=0 cells_resized=4 cells_moved=1 nets_rerouted=678 cells_changed=252

The repeaters and resized cells need no entry under ``except``, because
``logic`` allows buffers and sizes and placement is not kept. The fill that is
taken out and put back does not count.

The port slacks below are the worst setup slack of each group at SS. The base
column is the sign-off run of the first routed pass (mode ``func``, extracted).
The other two are the ECO's own placement estimates, before and after repair,
and are rougher. The SDC already times the base at the revised budgets, so the
columns compare alike.

.. list-table::
   :header-rows: 1

   * - ports
     - base, sign-off (ps)
     - pins moved, repeaters in (ps)
     - after repair (ps)
   * - ``req_*`` in / out
     - -3.2 / -52.7
     - +5.4 / -53.9
     - +12.9 / -53.9
   * - ``rsp_*`` in / out
     - +67.0 / -59.7
     - +76.3 / -78.3
     - +76.3 / -78.3
   * - ``m_axi_aw*`` in / out
     - +145.7 / +18.7
     - +169.1 / -10.9
     - +169.1 / +0.9
   * - ``m_axi_w*`` in / out
     - +135.3 / +53.6
     - +136.3 / +20.3
     - +136.3 / +20.1
   * - ``m_axi_b*`` in / out
     - +162.1 / +75.0
     - +191.5 / +13.6
     - +191.5 / +13.6

The revised budgets bind in mode ``func_revised``. An early run of the
revision's configuration on the placed ECO database passes ``sdc`` in all three
modes (``signoff run --early``, 4 minutes). The same run with a copy of the SDC
at the base budgets (376 ps and 424 ps) in ``func_revised`` alone fails there,
and ``func`` still passes::

    FAIL  sdc          28 of 30 items passed, 308 s
            fail input_delay/func_revised: m_axi_awready, m_axi_bid[0], m_axi_bid[1] and 7 more: [0, 0.424] ns as written at SS (min at most 0, max at least 0.489); req_data[0], req_data[100], req_data[101] and 511 more: [0, 0.376] ns as written at SS (min at most 0, max at least 0.47)
            fail output_delay/func_revised: m_axi_awaddr[10], m_axi_awaddr[11], m_axi_awaddr[12] and 635 more: [0, 0.424] ns as written at SS (min at most 0, max at least 0.489); req_ready, rsp_data[0], rsp_data[100] and 529 more: [0, 0.376] ns as written at SS (min at most 0, max at least 0.47)

The floorplan check with the revised settings passes on the placed ECO
database, refuses the revised plan in ``tests/cases`` that leaves the B channel
on the notch, and refuses the base's LEF abstract against the revised sides
(670 misses). The base's LEF passes against the base plan.

Detailed routing did not finish. The route kept the wires of untouched nets,
but its first iteration still worked over the whole die, because the base
carries the violations of its own unfinished route. It took 22 GB and stopped
after 48 minutes on a register that the ECO did not touch::

    [ERROR DRT-1231] Pin u_entry_ctrl.row_read_q\[3\]_reg/SI does not have access point
        Completing 50% with 11919 violations.
    Error: eco_route.tcl, 30 DRT-1231

The error reaches Tcl as its code alone, so the retry in ``eco/eco_route.tcl``
found no net to free and gave up. It now captures the router's messages, takes
the net of the pin that they name, destroys its wires and routes again. The
capture and the lookup were tried on the message above, not yet in a route.

.. list-table::
   :header-rows: 1

   * - step
     - time on 4 threads
   * - ``eco_place`` (pins, repeaters, repair, placement, global route of 678 nets, fill)
     - 167 s
   * - ``eco_route`` (detailed route, stopped by DRT-1231)
     - 54 min
   * - ``signoff run --only frozen,goals``
     - 3 min
   * - ``signoff run --early``
     - 4 to 5 min

What failed or went unchecked
-----------------------------

* No routed ECO database exists yet, so the GDS, the views (``make
  eco-views``) and the revision's full sign-off run were not made. The retry
  for DRT-1231 has not run in a route. Every check that needs the routed database stands
  in ``signoff/pending`` under ``teasel_cwe_eco``.
* The port slacks after the move are placement estimates. ``req_ready``,
  ``rsp_valid`` and ``m_axi_awvalid`` miss or nearly miss on the reset gating
  from the core reset synchronizer, as in the base, and timing repair by sizing
  does not mend that path.
* ``repair_design`` did not buffer the long output wires, so the repeaters are
  placed by the script. Whether 120 um holds the slew on routed wires is
  unchecked.
* ``make views THREADS=4`` ran on the base after the change to
  ``flow/views.tcl`` (3 minutes: 98 s slow, 81 s fast, 3 s for the LEF
  comparison, which passes). The base's GDS was not streamed again.

ECO on the density-0.50 base
----------------------------

``make eco`` ran on the final database of the commit 3668448 flow (12 threads
for the detailed route). ``eco_place`` moved the 670 write-channel pins to the
east edge below the notch, added 247 repeaters on wires over 120 um, resized 7
cells (2 of them moved) and routed 930 nets globally (about 2 minutes).
``eco_route`` converged without a DRT-1231 stop::

    [INFO DRT-0199]   Number of violations = 4391.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 193.
    [INFO DRT-0199]   Number of violations = 87.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:44:24, elapsed time = 00:51:01, memory = 24105.83 (MB), peak = 30748.50 (MB)
    [INFO ANT-0002] Found 0 net violations.

The stage's own port slacks after routing (``eco: routed ...``, 78 to 238 ps)
come from ``extract_parasitics`` without ``write_spef``/``read_spef``, which
does not annotate the timer, so they are not wire-accurate; the sign-off run
below is the figure that counts, and the script is to read its parasitics as
the final stage does.

``signoff run signoff/teasel_cwe_eco.toml --out build/eco/signoff -j 8
--record`` (about 26 minutes, beside the CI rehearsal)::

    SIGNOFF FAIL teasel_cwe_eco (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, ...

Every one of those failures was a pending row with nothing left under it, and
those rows are removed. ``frozen`` passes with 0 changes to ports, logic,
clock tree, unmoved pins and outline; the goal on the cells changed reads 256
(limit 1,500) and the outline 47,057 um2. Open are slack, electrical and
clocks, which carry the base's misses (setup -349.7 ps at SS, 352 slew pins,
clock-pin slew 147.3 ps), a new hold miss at SS and TT from ``req_valid`` to
``u_ingress.input_valid_q`` (-25.2 ps at SS), one output 0.1 fF over its
capacitance limit, and the rate goal; each stands in ``signoff/pending``.
``make eco-views`` built the revision's views. The floorplan check of the
revised pin sides (``make check-floorplan-eco``) was not run on this database.

ECO on the base of the commit 6fcdca3 flow
------------------------------------------

``make eco`` ran on the final database of the commit 6fcdca3 flow (12 threads
for the detailed route). ``eco_place`` (about 3 minutes) moved the 670
write-channel pins to the east edge below the notch, added 250 repeaters on
wires over 120 um, resized none, and routed 919 nets globally (71,087 um, no
overflow, 4.49% of the resource). ``eco_route`` (3,540 s) converged::

    [INFO DRT-0199]   Number of violations = 4610.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 173.
    [INFO DRT-0199]   Number of violations = 58.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:54:20, elapsed time = 00:52:37, memory = 23932.36 (MB), peak = 30147.70 (MB)

Its own report, on the extracted route read back (SS and FF)::

    worst slack max -7.68
    worst slack min -20.96
    tns max -7.68

The worst setup slack of each port group at SS, by the stage's own report
(``eco: moved``, placement estimate with the pins moved and the repeaters in;
``eco: routed``, extracted):

.. list-table::
   :header-rows: 1

   * - ports
     - moved, estimate (ps)
     - routed, extracted (ps)
   * - ``req_*`` in / out
     - +31.9 / +41.5
     - +8.2 / +40.8
   * - ``rsp_*`` in / out
     - +51.9 / +29.6
     - +41.3 / +37.0
   * - ``m_axi_aw*`` in / out
     - +155.7 / +48.5
     - +157.7 / +33.5
   * - ``m_axi_w*`` in / out
     - +125.2 / +61.0
     - +128.7 / +49.2
   * - ``m_axi_b*`` in / out
     - +193.6 / +31.6
     - +184.0 / +21.4

Repair changed no cell (every port group met its budget after the move), so
the cells changed are the 250 repeaters. ``make eco-views`` built the
revision's views (176 s slow, 164 s fast); the LEF comparison passes (every
port has a pin, 0 side misses). ``make check-floorplan-eco`` passes with the
revised pin sides, and ``make check-floorplan-eco-bad`` refuses the plan that
leaves the B channel on the notch.

``signoff run signoff/teasel_cwe_eco.toml --out build/eco/signoff -j 5
--record`` (about 57 minutes, beside both release runs)::

    SIGNOFF FAIL teasel_cwe_eco (not signed off): 25 passed; failed: clocks; open: slack, electrical, goals; not applicable: antenna, rebuilt, levels, faults, record

The one failure is the pending row of the clock check, under which nothing
fails any more (``nothing fails under the pending row teasel_cwe_eco:clocks:
remove the row``); the row is removed in the same commit as this record. The
clock check's items pass: port registers within 32.1 ps, clock-pin slew
54.8 ps at TT. ``frozen`` passes (0 changes to ports, logic, clock tree,
unmoved pins and outline; the 670 moved pins are its listed exception), and
the goal on the cells changed reads 250 (250 added, 0 resized, 0 moved; limit
1,500), with 939 nets rerouted. Every mode, ``func_revised`` included, carries
the base's misses and no new one:

.. list-table::
   :header-rows: 1

   * - item
     - base (commit 6fcdca3 flow)
     - ECO
   * - setup at SS (all three functional modes)
     - -5.2 ps, 1 endpoint
     - -7.7 ps, 1 endpoint (same cone)
   * - setup at TT, FF
     - +98.0 ps, +144.2 ps
     - +98.6 ps, +145.8 ps
   * - hold at FF
     - -21.1 ps, 96 endpoints
     - -21.0 ps, 47 endpoints
   * - hold at SS, TT
     - +17.1 ps, +5.4 ps
     - +17.1 ps, +5.5 ps
   * - output setup in ``func_revised`` at SS
     - (not a mode of the base)
     - +20.7 ps (``m_axi_bready``)
   * - slew at SS
     - 9 pins, worst 284 ps
     - 9 pins, worst 284 ps
   * - IR drop, power
     - 1.21%, 126.9 mW
     - 1.21%, 127.2 mW (estimates)
   * - routing, DRC, LVS
     - pass
     - pass, 0 router violations

Why 49 fewer endpoints miss hold after the ECO was not looked into (the ECO's
incremental route rerouted 939 nets, and its own hold repair is none).

``signoff run signoff/teasel_cwe_eco.toml -j 4 --release --out
/var/cache/teasel/release_eco`` on the same database (about 80 minutes,
started before the stale clocks row was removed)::

    SIGNOFF FAIL teasel_cwe_eco (not signed off): 26 passed; failed: slack, clocks, electrical, goals; not applicable: antenna, rebuilt, levels, faults

``clocks`` failed only on that stale row (its 24 other items pass), and
``record`` passes (29 of 29 figures within 2% of ``runs/signoff.csv``).
Slack, electrical and goals are the open items above, which a release run
does not admit. The release run was not repeated after the row was removed.

ECO on the base of the commit a0bb050 flow
------------------------------------------

``make eco`` ran on the final database of the commit a0bb050 flow (the base
with the ``route_eco`` stage). ``eco_place`` (192 s) moved the 670
write-channel pins, added 250 repeaters on wires over 120 um, resized none,
and routed the touched nets globally (70,697 um, no overflow, 4.46% of the
resource). ``eco_route`` converged in 49.8 minutes of detailed route::

    [INFO DRT-0199]   Number of violations = 4621.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 157.
    [INFO DRT-0199]   Number of violations = 63.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Its own report, extracted: setup -1.06 ps, hold +2.44 ps, no slew,
capacitance or fanout violator; worst port-group setup slack at SS after the
route: ``req_*`` out +40.6 ps, ``rsp_*`` in +41.9 / out +36.7 ps,
``m_axi_aw*`` in +158.7 / out +34.3 ps, ``m_axi_w*`` in +128.0 / out
+50.7 ps, ``m_axi_b*`` in +182.7 / out +17.8 ps. ``make eco-views`` (151 s
slow, 126 s fast) passes its LEF comparison; ``make check-floorplan-eco``
passes and ``make check-floorplan-eco-bad`` refuses the wrong plan.

Before this run the pending row ``teasel_cwe_eco:electrical`` was removed,
since the base it rests on has no slew violator and the stage's own report
showed none. ``signoff run signoff/teasel_cwe_eco.toml --out
build/eco/signoff -j 12 --record`` (about 37 minutes, alone on the machine)::

    SIGNOFF OPEN teasel_cwe_eco (not signed off): 27 passed; open: slack, goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - base (commit a0bb050 flow)
     - ECO
   * - setup at SS (func, func_revised)
     - -1.0 ps, 1 endpoint
     - -1.1 ps, 1 endpoint (same cone)
   * - setup at TT, FF
     - +99.0 ps, +145.8 ps
     - +98.8 ps, +145.8 ps
   * - hold at FF, SS, TT
     - +3.7 ps, +17.6 ps, +10.3 ps
     - +2.4 ps, +17.6 ps, +9.0 ps
   * - output setup in ``func_revised`` at SS
     - (not a mode of the base)
     - +18.2 ps (``m_axi_bready``)
   * - slew at SS
     - no pin over (worst 248.2 ps)
     - no pin over (worst 248.2 ps)
   * - frozen; cells changed
     - (not checked on the base)
     - 0 changes outside the listed exceptions; 250 (250 added, 0 resized,
       0 moved; limit 1,500)
   * - clocks
     - port registers within 33.5 ps, clock-pin slew 54.8 ps
     - 31.6 ps, 54.8 ps
   * - IR drop, power
     - 1.21%, 126.9 mW
     - 1.21%, 127.2 mW (estimates)
   * - routing, DRC, LVS
     - pass
     - pass

No release run was made on this revision's database.

ECO on the base of the commit 264f369 flow
------------------------------------------

``make eco`` ran again on the final database of the commit 264f369 flow (the
base with the ``route_registers`` stage). ``eco_place`` (120 s) moved the
same 670 write-channel pins, added the same 250 repeaters and resized none;
``eco_route`` (2,634 s beside the base's sign-off run) converged as before
(4,621 violations at the first iteration, 0 after the sixth; detailed route
38.7 minutes). Its own report, extracted: setup +1.11 ps, hold +2.44 ps;
worst port-group setup slack after the route as in the commit a0bb050 round
(``m_axi_b*`` out +17.8 ps the lowest). ``make eco-views`` (148 s slow,
118 s fast) passes its LEF comparison and ``make check-floorplan-eco``
passes.

The pending row ``teasel_cwe_eco:slack`` was removed before the run, since
the ECO's own extraction read setup +1.11 ps and hold +2.44 ps.
``signoff run signoff/teasel_cwe_eco.toml --out build/eco/signoff -j 8
--record`` (about 38 minutes, beside the base's second run)::

    SIGNOFF OPEN teasel_cwe_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - base (commit 264f369 flow)
     - ECO
   * - setup at SS (func, func_revised)
     - +0.99 ps (``_62715_`` to ``u_response.u_old_low`` ``addr_in[5]``)
     - +1.11 ps (same path)
   * - setup at TT, FF
     - +99.2 ps, +146.0 ps
     - +99.0 ps, +146.0 ps
   * - hold at FF, SS, TT
     - +3.7 ps, +17.6 ps, +10.3 ps
     - +2.4 ps, +17.6 ps, +9.0 ps
   * - output setup in ``func_revised`` at SS
     - (not a mode of the base)
     - +18.2 ps (``m_axi_bready``)
   * - slew at SS
     - no pin over (worst 248.2 ps)
     - no pin over (worst 248.2 ps)
   * - frozen; cells changed
     - (not checked on the base)
     - ports, logic, clock tree, pins and outline: 0 changes outside the
       listed 670 pins; 250 (250 added, 0 resized, 0 moved; limit 1,500);
       939 nets rerouted
   * - clocks
     - port registers within 33.5 ps, clock-pin slew 54.8 ps
     - 31.6 ps, 54.8 ps
   * - IR drop, power
     - 1.21%, 126.9 mW
     - 1.21%, 127.2 mW (estimates)
   * - routing, DRC, LVS
     - pass
     - pass (0 of 55,686 nets open)

Only the rate goal stays open on the revision, as on the base. After the
records were committed (commit e6d12e8), ``signoff run
signoff/teasel_cwe_eco.toml -j 8 --release --out build/eco/release`` (about
43 minutes) ended::

    SIGNOFF FAIL teasel_cwe_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

with ``bench_cycles_per_op`` (4.010 against 4.0) the only failing item and
``record`` passing (29 of 29 figures).

ECO on the base of the commit b39ea27 flow
------------------------------------------

``make eco-views`` ran on the final database of the commit b39ea27 flow (the
base with the ``route_clock`` stage), beside the base's sign-off run.
``eco_place`` (151 s) moved the same 670 write-channel pins, added the same
250 repeaters and resized none; ``eco_route`` (3,476 s) converged::

    [INFO DRT-0199]   Number of violations = 4614.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 141.
    [INFO DRT-0199]   Number of violations = 65.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Its own report read setup -3.34 ps and hold -6.26 ps, and ``m_axi_b*`` out
-3.3 ps. That report reads the SDC before the SPEF, so the port budgets,
which follow the registers' mean clock arrival, were set on a timer without
wire parasitics. A scratch session on the same database and SPEF with the SDC
read after the SPEF (as the final stage does) read +1.09 ps setup and
+1.70 ps hold, with no port path among the worst; the sign-off run below
agrees. The stage's order is a weakness of ``eco/eco_route.tcl`` and is not
fixed, since the change would rebuild the ECO. ``make eco-views`` (154 s
slow, 142 s fast) passes its LEF comparison, and ``make check-floorplan-eco``
passes.

``signoff run signoff/teasel_cwe_eco.toml --out build/eco/signoff -j 6
--record`` (50.4 minutes, beside the base's release run and a CI rehearsal)::

    SIGNOFF OPEN teasel_cwe_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - base (commit b39ea27 flow)
     - ECO
   * - setup at SS (func, func_revised)
     - +1.0 ps (``_62715_`` to ``u_response.u_old_low`` ``addr_in[5]``)
     - +1.09 ps (same path)
   * - setup at TT, FF
     - +98.3 ps, +146.0 ps
     - +100.0 ps, +146.3 ps
   * - hold at FF, SS, TT
     - +1.7 ps, +15.1 ps, +7.8 ps
     - +1.7 ps, +15.1 ps, +7.8 ps
   * - output setup in ``func_revised`` at SS
     - (not a mode of the base)
     - +16.9 ps (``m_axi_bready``)
   * - slew at SS
     - no pin over (worst 248.2 ps)
     - no pin over (worst 248.2 ps)
   * - frozen; cells changed
     - (not checked on the base)
     - ports, logic, clock tree, pins and outline: 0 changes outside the
       listed 670 pins; 250 (limit 1,500)
   * - clocks
     - port registers within 25.6 ps, clock-pin slew 54.8 ps
     - 23.7 ps, 54.8 ps
   * - IR drop, power
     - 1.21%, 127.0 mW
     - 1.21%, 127.2 mW (estimates)
   * - routing, DRC, LVS
     - pass
     - pass (0 of 55,680 nets open)

Only the rate goal stays open on the revision, as on the base. The timing,
power and IR figures rest on the macros' typical-only views and are
estimates.

After these records were committed, ``signoff run signoff/teasel_cwe_eco.toml
-j 10 --release --out build/eco/release`` (21.3 minutes) ended::

    SIGNOFF FAIL teasel_cwe_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

with ``bench_cycles_per_op`` (4.010 against 4.0) the only failing item and
``record`` passing.

ECO on the base of the commit 464dcf3 flow
------------------------------------------

The base now holds +7.42 ps at FF after its ``route_hold`` stage, and the
revision's configuration keeps the 6 ps hold goal and ``placement`` under
``[frozen]``. ``eco/eco_route.tcl`` now reads the SDC after the SPEF, so its own
report agrees with the sign-off run. ``make eco-views`` (54.1 minutes, beside
the base's sign-off run) moved the 670 pins, added 250 repeaters, resized and
moved none, and routed with 0 violations; its own report read setup +7.47 ps
and hold +5.54 ps, and ``make check-floorplan-eco`` passed. ``signoff run
signoff/teasel_cwe_eco.toml -j 6 --record`` (39.4 minutes) ended::

    SIGNOFF FAIL teasel_cwe_eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
        fail hold_slack_ns: 0.005542 (at least 0.006)
        fail bench_cycles_per_op: 4.01 (at most 4) [open: ...]

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision
   * - setup at SS, TT, FF (ps)
     - +7.19, +98.40, +146.61
     - +5.50 (``req_valid`` to ``u_cdc.applied_attributes[21]``), +98.76,
       +146.16
   * - hold at FF, TT, SS (ps)
     - +7.42, +13.77, +22.69
     - +5.54, +13.60, +22.69
   * - output setup in ``func_revised`` at SS
     - (not a mode of the base)
     - +25.6 ps (``m_axi_bready``)
   * - frozen; cells changed
     - (not checked on the base)
     - ports, logic, clock tree, pins, outline and placement: 0 changes
       outside the listed 670 pins; 250 added, 0 resized, 0 moved, 0 removed
       (limit 1,500); 944 nets routed again
   * - clocks
     - port registers within 24.9 ps, clock-pin slew 54.9 ps
     - 23.6 ps, 54.9 ps
   * - IR drop, power (estimates)
     - 1.21%, 127.0 mW
     - 1.21%, 127.2 mW
   * - routing, DRC, LVS
     - pass
     - pass (0 of 56,024 nets open)

The hold goal fails on the revision: the ECO's route took the scan path from
``u_entry_ctrl.completion_memory[3][6]`` to the scan input of
``completion_memory[35][6]`` to +5.54 ps at FF, where the base holds at least
+7.42 ps. The ECO mends setup on its port cones but has no hold step, so the
item is listed in ``signoff/pending`` until it gets one (a delay cell on each
endpoint under the base's 8 ps target, after its route, as the base's
``route_hold`` does). The rate goal stays open as on the base. No release run
was made.

Revision on the repaired RTL
----------------------------

The ECO ran on the final database of the repaired RTL's layout (run record
Sign-off runs, section Layout of the repaired RTL), from the same build folder
and beside the base's sign-off, as ``make eco-signoff``:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - result
   * - ``eco_place``
     - 70
     - 670 pins moved to the east edge below the notch; 250 repeaters on wires
       over 120 um; repair cones of 4,256 cells; cells added 250, resized 2,
       of them moved 1
   * - ``eco_route``
     - 2,729
     - one DRT-1231 (no access point at ``u_compare.merge_data_q[500]_reg/SI``,
       a net that the ECO did not touch): its wires destroyed and the route run
       again, as the shared procedure does; extracted -17.84 ps setup, +3.91 ps
       hold; routed ports: ``m_axi_aw*`` outputs -2.9 ps, ``req_*`` inputs
       -5.9 ps
   * - ``eco_hold`` (first run of the stage)
     - 974
     - 33 delay cells, 66 nets routed again; -17.85 ps setup, +7.90 ps hold
   * - views, GDS
     - 77 + 70, 8
     - LEF check of the revised sides passes; ``make check-floorplan-eco``
       passes

``signoff run signoff/teasel_cwe_eco.toml`` ended::

    SIGNOFF FAIL teasel_cwe_eco (not signed off): 23 passed; failed: frozen; open: slack, clocks, electrical, goals, record

* frozen: one cell of the base moved, ``place13089`` (129.924, 13.23 MX to
  129.924, 13.5 R0), one of the two repeaters that the port repair resized and
  legalization then moved. ``eco_place`` counts it (moved 1) but keeps the
  resize. The flow does not yet undo a resize whose cell does not stay.
* slack: setup -17.85 ps at SS in modes func and func_revised (56 endpoints),
  the base's loop; output setup -3.0 ps at SS on ``m_axi_awvalid`` from the
  core reset synchronizer (+2.9 ps on the base). Hold +7.90 ps at FF (goal
  passes).
* clocks and electrical: the base's tree, with the same slew misses.
* cells changed 286 (limit 1,500); record: figures moved from the frozen
  RTL's revision.

With the revision's rows in ``signoff/pending`` (the commit after the run)
the run was repeated on the same database and ended::

    SIGNOFF OPEN teasel_cwe_eco (not signed off): 23 passed; open: frozen, slack, clocks, electrical, goals, record; not applicable: lock, antenna, rebuilt, levels, faults

IR drop passes; power 127.0 mW at SS; wire length 904,340 um (estimates).

Revision on the branch-level layout
-----------------------------------

The ECO ran on the final database of the layout with the branch-level tree (run
record Sign-off runs, section Layout with the branch-level tree), from the same
build folder and beside the base's sign-off, as ``make eco-signoff`` (flow of
commit 4a21dcd):

* ``eco_place``: 670 pins moved to the east edge below the notch, 250
  repeaters on wires over 120 um, repair cones of 3,937 cells. The port repair
  resized three cells of the base; legalization moved two of them
  (``_34219_``, NOR2x1, and ``place13089``, BUFx6f, both on the
  ``m_axi_awvalid`` path), and the stage gave both their own master and place
  back (``eco: 2 resizes undone``), so the placement estimate of the
  ``m_axi_aw*`` outputs stayed at +5.7 ps, under the 10 ps margin.

The two new guards of ``eco/eco_hold.tcl`` were each run once on a bad input in
a scratch session on an ECO-placed database of an earlier layout: the in-place
filter refused BUFx24 for a BUFx2 (``place17580``) whose right neighbour abuts
it and allowed its own master, and the moved-cell guard stopped with
``eco_hold: 1 cells of the base moved`` after ``place13089`` was shifted by one
site.

Stages and sign-off (flow of commit 4a21dcd, ``make eco-signoff``, 6,164 s in
all):

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
     - result
   * - ``eco_route``
     - 3,572
     - one DRT-1231 (no access point at ``u_compare.merge_line_q[16]_reg/D``,
       a net that the ECO did not touch): its wires destroyed and the route run
       again; that route then stayed at 89 violations from its 4th iteration
       to its 64th, in the east below the notch (shorts and spacing on M2 to
       M6, cut spacing on V5 at the new pins). Extracted -28.87 ps setup,
       +6.10 ps hold; routed ports: ``m_axi_aw*`` outputs -0.5 ps
   * - ``eco_hold``
     - 1,327
     - port setup on the extraction: ``_34218_`` AND2x2 to AND2x4 (-0.53 to
       +14.53 ps) and ``fanout20018`` BUFx3 to BUFx4f (+22.89 ps), both in
       place; 30 delay cells; 65 nets routed again, and that route cleared
       the 89 violations (81, 4, 3, 1, 1, 0). Extracted -28.62 ps setup,
       +7.85 ps hold; ``m_axi_aw*`` outputs +23.5 ps
   * - views, GDS
     - 90 + 82, about 8 minutes
     - LEF check of the revised sides passes; ``make check-floorplan-eco``
       passes

The stage's own report after its delay cells and before their route read
-1130.85 ps of setup, where the extraction after the route read -28.62 ps;
that figure was not traced.

``signoff run signoff/teasel_cwe_eco.toml`` ended::

    SIGNOFF FAIL teasel_cwe_eco (not signed off): 24 passed; failed: frozen, clocks, electrical; open: slack, goals, record

* frozen and clocks failed only on their pending rows, which nothing fails
  under any more (both rows removed): the base's placement is kept, and the
  clock checks pass.
* slack: setup -28.63 ps at SS in modes func and func_revised, 15 endpoints,
  on the base's path; every port path meets its budget. Hold +7.85 ps at FF.
* electrical: the base's data nets (159 pins over the slew limit at SS) and
  its capacitance pin ``_38388_/Y``; the capacitance row was added.
* cells changed 283 (limit 1,500); routing, DRC and LVS pass; power 126.1 mW
  at SS, wire length 907,240 um (estimates).

Revision on the layout with the slew stage and useful skew
----------------------------------------------------------

The ECO ran on the final database of the layout with the slew stage and useful
skew (run record Sign-off runs, section of that name), from the same build
folder and beside the base's sign-off (flow of commit aa1e11a):

* ``eco_place`` (68 s): 670 pins moved, 250 repeaters, repair cones of 3,937
  cells; one resize of the base (``place13089``) undone because legalization
  moved it. Placement estimate of the ``m_axi_aw*`` outputs +27.7 ps.
* ``eco_route`` (2,629 s): one DRT-1231 restart on a net that the ECO did not
  touch; the route then stayed at 137 violations to its last iteration. Routed
  ports on the extraction: ``m_axi_aw*`` outputs +30.3 ps, ``req_*`` inputs
  +15.3 ps, every other group above that.
* ``eco_hold`` (864 s): no port path under the 15 ps margin, so no resizing;
  25 delay cells; 50 nets routed again, which cleared the 137 violations.
  Extracted +3.48 ps setup, +8.00 ps hold.

``signoff run signoff/teasel_cwe_eco.toml --record`` then ended::

    SIGNOFF FAIL teasel_cwe_eco (not signed off): 26 passed; failed: slack, electrical, record; open: goals; not applicable: antenna, rebuilt, levels, faults

Slack, record and the capacitance row failed only because nothing failed under
their pending rows: setup +3.48 ps at SS in modes func and func_revised, hold
+8.01 ps at FF, every frozen item unchanged, the clock figures met. The
electrical check failed on one pin over the slew limit at SS in every mode,
``u_compare.merge_data_q[365]_reg/D`` at 253.5 ps, on a net of the base that
the ECO's route had taken over the limit (the base reads no pin over).

``eco/eco_hold.tcl`` therefore resizes, after its port repair, the driver of
each net over the slew limit as the base's ``route_hold`` does
(``flow/slew_repair.tcl``, to 90% of the limit), and gives a cell of the base
whose new master would not fit in its place its own master back. On the same
route it resized ``wire23507``, a BUFx2 of the base's slew stage, to BUFx3 in
place; 25 delay cells; 52 nets routed again.
The route went 63, 5, 5, 1, 1, 0 violations. Extracted +3.47 ps setup, +8.00 ps
hold, TNS 0; ``m_axi_aw*`` outputs +30.4 ps (``eco_hold`` 839 s, views 56 + 51
s). ``make check-floorplan-eco`` and the views' LEF check pass.

``signoff run signoff/teasel_cwe_eco.toml --record`` on that database ended::

    SIGNOFF FAIL teasel_cwe_eco (not signed off): 26 passed; failed: slack, electrical, record; open: goals; not applicable: antenna, rebuilt, levels, faults

Slack, electrical and record failed only on their pending rows, which nothing
failed under (the four rows were removed): no pin over a slew, capacitance or
fanout limit; setup +3.47 ps at SS in modes func and func_revised, on the
base's path from ``u_compare.merge_error_q_reg``; hold +7.47 ps at FF,
+12.06 ps at TT, +18.40 ps at SS; clock-pin slew 57.7 ps at TT, clk port
registers within 28.2 ps of their mean at SS; every frozen item unchanged;
cells changed 277 (limit 1,500); routing, DRC and LVS pass; power 126.0 mW at
SS, wire length 893,881 um (estimates). The run wrote the revision's 38
figures to ``runs/signoff.csv``.

A second run without those rows (``--out build/eco/signoff_confirm``) ended::

    SIGNOFF OPEN teasel_cwe_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults


Revision on the layout of the closing flow
------------------------------------------

The ECO ran on the final database of the base's clean rebuild with the
closing flow (run record Sign-off runs, section Layout of the closing flow
(clean rebuild)), by ``make eco-views`` alone in the build folder, beside the
base's sign-off runs (flow of commit e439054, 8 threads, route stages 12):

.. list-table::
   :header-rows: 1

   * - stage (wall time)
     - result
   * - ``eco_place`` (109 s)
     - 670 pins moved, 250 repeaters, repair cones of 3,939 cells; one resize
       of the base (``_34219_``) undone because legalization moved it.
       Placement estimate of the ``m_axi_aw*`` outputs +1.9 ps (+27.7 ps on
       the earlier base; the difference was not traced)
   * - ``eco_route`` (3,373 s)
     - one DRT-1231 restart on 2 nets that the ECO did not touch; the route
       then stayed at 113 violations to its last iteration. Routed ports on
       the extraction: ``req_*`` inputs +14.5 ps, ``m_axi_aw*`` outputs
       +16.5 ps, every other group above that
   * - ``eco_hold`` (1,558 s)
     - port setup: ``fanout20018`` BUFx3 to BUFx4 in place (worst port path
       +14.55 to +16.51 ps); slew: ``wire23435`` BUFx2 to BUFx3 in place; 33
       delay cells; 70 nets routed again, which cleared the 113 violations
       (98, 3, 2, 1, 1, 0)
   * - ``route_close`` round 1 (1,480 s)
     - read setup -8.53 ps, hold +8.00 ps, no slew or capacitance pin, no
       marker. The worst path, ``u_compare.read_valid_q_reg`` to
       ``u_compare.merge_strobe_q[44]_reg``, is the base's (+11.0 ps on the
       base's final database); ``_34169_`` INVx3 to
       INVx4 in place on it (+2.76 ps in the session); 2 nets routed again,
       0 violations
   * - ``route_close`` round 2 (78 s)
     - setup +2.69 ps, hold +8.00 ps, no slew or capacitance pin, no marker:
       closed, no change
   * - ``final``, views, GDS (95 s, 68 + 75 s, 10 s)
     - setup +2.69 ps, hold +8.00 ps; the views' LEF check passes; ``make
       check-floorplan-eco`` passes

On that path the ECO's extraction loads the BUFx2 drivers ``fanout19995`` and
``fanout19994`` with 35.1 and 30.8 fF, against 31.1 and 27.7 fF on the base's
final database (the session of ``flow/final.tcl``'s extraction read with the
base's SDC), and ``place14391`` with 17.1 against 16.1 fF: 19.5 ps of the
path's slack. Whether the ECO's route moved those nets or ran its new wires
beside them was not traced.

``signoff run signoff/teasel_cwe_eco.toml -j 8 --out build/eco/signoff
--record`` (about 20 minutes, beside the base's second run) ended::

    SIGNOFF OPEN teasel_cwe_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen
     - ports, logic, clock tree, pins, outline and placement of the base
       unchanged
   * - slack
     - setup +2.69 ps at SS in modes func and func_revised (the base's path
       from ``u_compare.merge_error_q_reg`` to
       ``u_line_table.update_target[0]_reg``); ``m_axi_awvalid`` +16.4 ps in
       mode func_revised; hold +7.42 ps at FF (``m_axi_rdata[121]`` to
       ``u_compare.input_data_q[121]_reg``), +11.98 ps at TT, +16.22 ps at
       SS; estimates on the macros' typical views
   * - electrical
     - no pin over a slew, capacitance or fanout limit
   * - clocks
     - clock-pin slew 53.1 ps at TT; clk port registers within 27.1 ps of
       their mean at SS (19.1 ps TT, 14.7 ps FF)
   * - routing, drc, lvs
     - 0 violations, 0 shorts, 0 opens; pass
   * - goals
     - cells changed 286 (limit 1,500: 250 repeaters, 33 delay cells and 3
       resizes in place by the ECO's logs); hold goal passes; rate 4.009
       open
   * - power, IR drop
     - 125.9 mW at SS; static drop 1.83% on VDD (11.5 mV at
       ``clkbuf_2_2_0_clk``), 0.96% on VSS (6.05 mV at
       ``route_slew_repeater_17_23662``), limit 2% (estimates)

The run wrote the revision's 38 figures to ``runs/signoff.csv``, the cell count
286 in place of 277.

A second run, ``signoff run signoff/teasel_cwe_eco.toml -j 8 --out
build/eco/signoff_confirm`` (about 22 minutes), compared them (record 40 of
40 items)::

    SIGNOFF OPEN teasel_cwe_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
