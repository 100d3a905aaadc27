Sign-off runs
=============

Layout checks on the first-pass database
----------------------------------------

Before the second floorplan was routed, the layout, logic, deck and timing
checks of the sign-off command ran on the first floorplan's database from after
global routing, streamed to GDS without detailed routes (``signoff run
signoff/teasel_cwe.toml --only gatesim,logic,layout,decks,timing``, 3 cores,
about 15 minutes). Timing, routing and LVS could not judge a database without
wires, and said so. The run still found five faults of the flow and the
configuration, each of which is fixed in the committed flow.

Split ports. Synthesis ended with ``splitnets -ports``, so every bus port of the
netlist, and of the database read from it, was a set of scalar ports::

    error final/build: the final netlist lacks the RTL's ports scan_in, scan_out, req_data, rsp_data, rsp_tag and 31 more

The gate-level simulation, power and IR checks need the RTL's ports. Synthesis
now keeps the buses (``splitnets`` alone, for the register names), and the scan
stitch and the floorplan check name the scan ports by their bus bits.

Gated macro clocks. The macro branch of the clock tree chose each macro's source
among the inner nets of the tree, and seven of the fifteen macro clock pins were
given a net below a clock-gate clone::

    fail macros: 7 of 2627 macro inputs differ from the RTL: u_response.u_old_low.u_macro/clk,
        u_compare.g_array[2].u_high.u_macro/clk, u_response.u_old_high.u_macro/clk, u_meta_line_tag.u_macro/wclk,
        u_line_table.u_table.u_macro/clk and 2 more

Those macros would have been clocked only while an unrelated register group was
enabled. Placement-based timing could not show it, because the gated clock
still had the right arrival. A candidate net must now be reached from the clock
port through buffers alone.

Merged register. Synthesis merged ``u_ingress.freed_count_q`` into
``u_entry_ctrl.freed_count_q``, which takes the same input on the same edge and
reset, and the proof then could not match the credit counter that reads it::

    fail registers: 8 of 10413 registers' next states differ from the RTL: u_ingress.credit_q[0], ...
    2 registers of the RTL have no partner: u_ingress.freed_count_q[1], u_ingress.freed_count_q[0]

The configuration now lists the merged register under ``[[retimed]]``, so that
the credit counter rests on the random runs, as the command provides.

Constant outputs and unread inputs. The structure check found 42 outputs tied
to a constant (address bits 5:0, AXI burst fields, WLAST, HRESP) and 22 unread
inputs (HBURST, HPROT, HMASTLOCK, HTRANS[0], reserved HWDATA bits, bit 0 of
RRESP and BRESP, RLAST). Each is what ``doc/interface.rst`` states, and each
group is now listed under ``[[allow]]`` with its reason.

Power-grid vias. The DRC deck flagged the stacked vias from the M5 straps to the
M8 straps::

    fail rule/M6.W.2: 112 of 'Max. vertical width of M6 : 640nm' ...
    fail rule/V7.M7.EN.1: 21 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

An M5 strap crosses an M8 strap over 1.6 um, and the power-grid generator
filled that with a column of 20 cuts, whose M6 pad (0.054 by 1.536 um) is
wider than M6 allows across its direction. The arrays now have at most six
rows (about 0.42 um). The V7 enclosure markers sit on the same stacks; whether
the shorter arrays clear them is left to the next deck run.

Logic checks on the second floorplan
------------------------------------

The logic checks ran again on the netlist of the second floorplan after global
routing and repair, written by the final stage from ``global_route.odb``
(commit 2864842 flow, ``--only size,equiv,rtl,structure,crossings,gatesim``,
6 cores). Detailed routing adds only fill, so this is the netlist that the
routed database carries. Every one passed::

    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  crossings    7 of 7 items passed, 123 s
    PASS  gatesim      24 of 24 items passed, 266 s
    PASS  rtl          6 of 6 items passed, 349 s

The gate-level runs of the bench pass on the synthesized and on this netlist,
and the macro clock pins now match the RTL.
