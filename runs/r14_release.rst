r14: release 1.1, both revisions and their views from one clean clone
=====================================================================

r14 is one ``make signoff THREADS=8`` from a clean clone of commit 81bed6d, with the lock folder
beside it, and ``make views THREADS=6`` in the same clone, started once the revision's GDS was
written and run beside the sign-off command. It rebuilt the base from synthesis to GDS, ran the
ECO pass on the base's routed database, ran the project's own scripts on both layouts and the
sign-off command with ``--record`` on both configurations, and then wrote, read back and checked
the hand-off views of both revisions. The flow no longer has the ECO stage, so the final stage
read the routed database itself.

Both final netlists and DEFs are identical to r13's, and so are the SPEF but for its date, the
SDC views and the clock insertion report. ``--record`` wrote figures equal to those of r13, so
``runs/signoff.csv`` did not change. The ECO pass swapped the same 42 cells::

    eco: round 1, 41 endpoints under 10.0 ps, 42 cells swapped
    eco: after 42 swaps, setup 10.4 ps slow, 200.0 ps fast, 0 failing endpoints, hold 19.4 ps slow, 6.3 ps fast

=======================  ============  =============
stage                    wall time     peak memory
=======================  ============  =============
synthesis                45 s          0.4 GB
floorplan                13 s          0.9 GB
placement                287 s         1.8 GB
clock tree               249 s         2.4 GB
global route             305 s         2.8 GB
detailed route           2,426 s       21.7 GB
final and GDS            156 s         2.9 GB
revision, pass 1         123 s         2.0 GB
revision, final and GDS  153 s         2.8 GB
views, base              441 s         1.9 GB
=======================  ============  =============

Detailed routing took 8 minutes longer than in r13, because the CI run of the same commit shared
the machine with it for its first 15 minutes.

The sign-off command's verdicts::

    SIGNOFF PASS vps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vps-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock passed in both runs, since the clone had the lock folder beside it. The record check was
not applicable while ``--record`` wrote the figures.

The project's own scripts gave the same lines as in r13 on both layouts (scan shift 1,544
cycles, SLVT 3.5% and 3.6%, skew, floorplan, and ``eco_unchanged: PASS 12 macros and 46856 grid
shapes of VDD and VSS unchanged``).

``make views`` on both revisions::

    soc_route: 1161 of 1161 signal nets routed in one piece from the top port to the block pin
    soc_route: 0 signal nets with wire within the clearance of an obstruction of the block
    soc_route: VDD, 126 vias from Pad onto its 7 M9 straps, 0 within the clearance of an M9 obstruction
    soc_route: VSS, 126 vias from Pad onto its 7 M9 straps, 0 within the clearance of an M9 obstruction
    views_check: lef 0 pin shapes within the clearance of an obstruction, 0 overlapping obstructions
    views_check: slow early liberty, 1384 clock-to-output arcs, 0 later than in the late model
    model compare: PASS vps slow          (and typical, fast, and the same for vps-eco)

The model comparison of the base at SS, the same in the revision::

    kind          arcs   difference  port                 clock     edge       netlist        model
    setup          375  -0.00056 ps  axi_awaddr[3]        axi_aclk  rise     123.69339    123.69283
    hold           375  -0.00008 ps  axi_wdata[24]        axi_aclk  fall     174.36673    174.36665
    max            692  -1.83959 ps  axi_rdata[30]        axi_aclk  rise     490.19261    488.35302
    min            692  -1.83786 ps  axi_rdata[30]        axi_aclk  rise     474.77855    472.94069

Against the release 1.0 models of r13 the same comparison gave +22.96 ps on the latest and
+193.9 ps on the earliest clock-to-output at SS, from the parasitics read before the output
loads and from the single table of each output. The earliest output change of the netlist is
183.4 ps before its latest at SS (``primitive_ready``), 128.3 ps at TT and 97.5 ps at FF.

``signoff run --release`` was then run on each configuration in the clone, on r14's build
folder, into folders of their own::

    SIGNOFF PASS vps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vps-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both passed the lock and the record checks, and nothing was open.

In the clone, ``make views-check-bad``, ``make soc-route-bad`` and ``make models-compare-bad`` then
passed on the views of both revisions, every faulty view failing with the expected message. The
test die's route on release 1.0's abstract (r13) failed as it should::

    soc_route: 1161 of 1161 signal nets routed in one piece from the top port to the block pin
    soc_route: FAIL 1161 signal nets with wire over or next to an obstruction of the block
    soc_route: FAIL VDD: 126 vias onto its M9 straps, 0 onto the other supply's, 126 next to an obstruction
    soc_route: FAIL VSS: 126 vias onto its M9 straps, 0 onto the other supply's, 126 next to an obstruction

``make test-own-checks`` passed on the base's layout in the clone. ``make test-bench`` was not run
in r14. It was run on the commit that brought the probe bench, where each of its eight faulty
copies of the RTL failed as it should.
