First placement
===============

The full-size design (``ENTRIES`` = 64, all 12 macros) was taken through
synthesis, floorplan, power grid, scan replacement, global placement, electrical
repair and detailed placement with ``make place`` at 8 threads, with the
functional SDC at SS and ideal clocks.

Size
----

Synthesis gave 37,890 cells with the macros, and the placed design holds 49,286
with the tap cells and 614 repair buffers. This is near the planned 46,000, so
``ENTRIES`` stays at 64 and the planned size stands. Synthesis maps to LVT only,
so the SLVT share is 0%.

From the synthesized cell area (4,969 um2) and the macro area (13,853 um2) at
52%, the flow derived an L of height 171.7 um and width 257.6 um, with the
inside corner of the notch at (154.4, 94.5) and 36,267 um2 of area. The plan's
estimate was 178 by 266 um. The polygon outline was kept.

::

    outline: H 171.72 W 257.58 notch corner (154.44, 94.50) area 36267 um2, cells 4969 um2
    utilization: 51.9% of the L, 54.7% of its core
    scan: 10311 flip-flops replaced
    Design area 20647 um^2 49% utilization.
    worst slack max -153.34
    worst slack min -16.03
    tns max -4588.37

Timing
------

Setup misses by 153 ps against the goal of -47 ps at this stage. The worst paths have not yet been read in full, and the next run
starts there. Hold at -16 ps with ideal clocks is for the clock tree stage.

After the ingress and attribute fixes (commit 11305ea), ``make flow-ci`` on a
clean clone gave 37,984 cells after synthesis and 49,127 placed, with setup WNS
-147 ps and TNS -8,016 ps, and hold -15 ps. ``signoff run --early`` on that
database passed placement, constrained, exceptions and sdc.

The first placement's worst path was a 30-deep ripple chain in the free-entry
search of the entry control. Synthesis with an ABC delay script
(``flow/abc_speed.script``) removed it, which took WNS from -677 ps to -153 ps.

Mutants
-------

At commit 11305ea the mutants check passed, with four survivors that need
better tests: ``u_cdc.fabric_reset`` stuck at 0, the AR attribute load enable
in ``cwe_read_issue`` inverted, the test-mode bypass input of the core reset
synchronizer inverted, and the CTRL address decode in ``cwe_regs`` stuck at 1.

Not checked
-----------

No clock tree, routing, extraction, IR drop or DRC was run. The floorplan check
(``make check-floorplan``) passed on this database, and refused the wrong pin plan
of ``tests/cases/transport_on_south.tcl``.
