r04: fixes from r03, RTL freeze and the first sign-off of a readable layout
===========================================================================

The level was built from synthesis to detailed routing with eight threads at commit b8bd6df,
whose RTL is that of 5f84db6. The stage scripts carried the fixes that r03 called for: a buffer
at every switching port, via stacks to M8 four cuts tall, hold repaired with 8 ps of margin and
25 ps at the macros' clock pins, and the crossing registers of both clock trees balanced at the
tree stage. The ECO stage, new in the flow between routing and the final stage, stopped in its
detailed route with DRT-1231 (a pin of an unchanged flip-flop, ``x_offset[30]_reg/D``, without
an access point). The final stage was then run on the routed database as it stood, which is
the stage's path when nothing needs repair, and ``signoff run`` judged that layout in full
with six threads (run folder r04x).

Placement at RTL freeze
-----------------------

==============================  =====================  ======================================
item                            figure                 note
==============================  =====================  ======================================
standard cells                  43,614                 placed, taps aside, with port buffers
taps and endcaps                2,831
cell area                       6,593.3 um2            cells, taps and endcaps
macro area                      7,373.5 um2            3 x 16.72 x 84 + 9 x 8.36 x 42
cells and macros                13,966.8 um2
core at 53%                     26,352 um2             13,966.8 / 0.53
die at 1.4:1                    140.90 x 197.26 um     with the 2.16 um core margin
outline                         141.264 x 197.640 um   width up to 0.432 um, height to two rows
core of that outline            26,474 um2             utilization 52.76%
==============================  =====================  ======================================

The outline equals the one that the floorplan script had derived from the synthesized area,
so the floorplan is unchanged by the freeze. It is now fixed in the flow settings.

Flow
----

==========  =========  ===========  ==========  ==========  ==================================
stage       wall time  peak memory  setup slow  hold fast   note
==========  =========  ===========  ==========  ==========  ==================================
synthesis   47 s       0.4 GB       n/a         n/a         43,020 cells
floorplan   13 s       0.9 GB       n/a         n/a
placement   328 s      1.8 GB       +6.7 ps     -10.1 ps    ideal clocks, 52.76%
clock tree  202 s      2.2 GB       +18.5 ps    -27.3 ps    48,070 cells; hold after the trim
global rt.  222 s      2.8 GB       +9.6 ps     +7.8 ps     overflow 0, usage 18.0%
detail rt.  2,052 s    19.2 GB      +29.2 ps    0.0 ps      extracted, 0 router violations
==========  =========  ===========  ==========  ==========  ==================================

Placement's worst path is ``axi_reset.port_reset_n_reg`` to ``primitive_ready``, which now
passes a port buffer. The tree stage reads hold after the crossing trim, which moves some
capture clocks later; global routing repairs it. The worst setup path at global routing runs
into a list macro's ``addr_in`` through three hold buffers that the macros' hold margin asked
for.

Sign-off
--------

The command passed 16 checks: lock, design, bench, coverage, mutants, size, placement, macros,
grid, routing, lvs, corners, sdc, constrained, exceptions and goals. gatesim (all eleven runs
on both netlists from four starts), equiv (6,949 registers), rtl (three compare points rest on
random runs), power (71.4 mW), parasitics and slack (setup +29.2 ps, hold 0.0 ps) passed every
item but the stale pending rows of r03, and the deck found neither grid rule of r03.

The misses that were new:

* ir: 10.77% on VDD and 9.81% on VSS against 2.5%, at ``list_manager.lists[6].ram.macro``.
  The macros draw 56.5 of the 71.4 mW. Their straps reached only M6, so their current ran out
  over M6 to the nearest core strap and up a stack of four cuts. With the sign-off resistances,
  the solver on this layout gave 2.61% with the macro straps stacked to M8, 2.18% with M5 straps
  0.312 um wide as well, and 1.66% with the macro stacks and M8 at a 10.8 um pitch. The last was
  taken (commit 04763ff).
* electrical: 17 pins over the 320 ps slew limit on one port-buffered net (350 ps), which
  passed at global routing. The ECO stage now runs repair_design on the extracted wires.
* clocks: 63.8 ps of slew at the typical corner on ``axi_reset.port_reset_n_reg/CLK``, against
  60 ps. The register stands 94 um from its leaf buffer. The ECO stage now buffers a clock pin
  over 55 ps at the slow corner.
* structure: the constant bit 0 of both AXI responses and 89 unread inputs (byte address bits,
  five data bits that no register has, the 80 reserved primitive bits), now listed with their
  reasons; crossings: 4,457 paths between the two clocks, now declared related, since
  ``axi_aclk`` is the core clock divided by two at a fixed phase.

Own scripts
-----------

The skew script on this layout:

.. code-block:: text

   clock_skew: slow corner, 322 axi_aclk crossing registers, arrival 320.6 to 353.2 ps
   clock_skew: slow corner, 856 core_clk crossing registers, arrival 308.6 to 344.6 ps
   clock_skew: FAIL slow corner skew -40.2 ps between the trees, over 30 ps
   clock_skew: FAIL fast corner skew -34.7 ps between the trees, over 30 ps

The same script on the tree stage's database, with placement estimates, had read -28.3 ps and
-25.4 ps (pass). The estimates before routing, from placement or from global routing, are 10 to
35 ps off the extracted arrivals, and unevenly between the trees, so a trim at the tree stage
cannot hold 30 ps. The ECO stage now trims on the extracted trees: on this layout it takes the
crossing registers from 309.0 to 353.6 ps to 332.3 to 356.5 ps at the slow corner (192.3 to
218.5 ps at the fast corner), with the new clock wires not yet extracted.

The scan shift, four-state, SLVT share and floorplan scripts were not run on this layout.
