=================
Integration Notes
=================

The viewport splitter is delivered as a hard block for the headset SoC, which places two
instances, one per eye. Each instance takes primitives from the geometry pipe on its west edge,
feeds two rasterizers from its east edge and is configured over AXI4-Lite from its north edge.
These notes list what the SoC must provide around each instance. Ports and registers are defined
in the Interface Specification, and the design in the Viewport Splitter Specification.

Revisions
=========

Two revisions are delivered, with the same function, ports, outline, pins, supply pins, grid and
clock tree. They differ only in the threshold voltage of 105 cells.

============  ============  =================================================================
revision      ``core_clk``  made by
============  ============  =================================================================
``vps``       1,066.7 MHz   the block's flow, signed off with ``signoff/vps.toml``
``vps-eco``   1,100 MHz     one timing ECO pass on the base's routed database, signed off with
                            ``signoff/vps-eco.toml``
============  ============  =================================================================

The 1,100 MHz revision exists because the LPDDR5X-8800 parts that ship with its stepping need
the faster clock. In release 1.3 its pass swapped 105 cells on the slowest paths for faster
twins of the same footprint (LVT for SLVT, or RVT for LVT), which took setup at 909 ps from -7.4 ps
to +11.0 ps at the slow corner (release 1.2: 51 cells, -7.4 to +1.2 ps), an estimate at the
memories' pins (Timing models). No cell was added, moved or resized otherwise, no wire changed,
and hold is as in the base. The record of the pass is kept with the ECO scripts and in the run
records.

Changes for the SoC in release 1.4
==================================

Release 1.4 carries spare cells for a change after tapeout on new metal masks alone (Viewport
Splitter Specification, floorplan, spare cells). Function, ports, pins, the ID and the clocks are
as in release 1.3. The placement was built again with the spares in it, and every later stage with
it, so the abstract's obstructions, the timing models and the power change; the figures below are
those of the trial build, run r19, and the release build replaces them.

=====================================  ====================================================
spare cells, each revision             r19
=====================================  ====================================================
groups                                 82, four of them in the configuration unit
cells                                  1,152: 902 logic cells, 164 ties, 86 scan flops
                                       (82 on ``core_clk``, 4 on ``axi_aclk``)
kinds                                  11 logic cells a group: INV (LVT, RVT), NAND2 (LVT,
                                       RVT), NOR2 (LVT, RVT), AO21, OA21 and BUFx4 (LVT),
                                       AO22 and XOR2 (RVT)
area                                   119.8 um2, 1.6% of the other cells' area
leakage at SS 100 C, workload          8.66 uW (0.89 uW at TT); 100.5 uW in all at SS,
                                       the flops' clock pins
=====================================  ====================================================

In r19 the standard cells other than the spares leaked 375.2 uW in the base and 379.0 uW in the
revision at SS 100 C (release 1.3: 395.4 and 401.5 uW), and drew 15.27 and 15.74 mW in all at TT.
The block's power at TT was 71.66 and 73.20 mW (release 1.3: 71.18 and 72.72 mW).

A spare flop is an ordinary member of its domain's scan chain, so each chain carries about nine
flops more than in release 1.3 (Scan, below). The spares' outputs are open and their inputs
tied, so the logic spares draw leakage only, and the spare flops the power of their clock pins as
well. The timing models and the abstract of release 1.4 have not yet been written.

Changes for the SoC in release 1.3
==================================

Function, ports, pins, the abstract and the ID (0x5650_0002) are as in release 1.2. The base's
routed layout went through a power recovery pass: 779 cells were made smaller and 26,974 took a
slower, lower-leakage threshold (RVT), on paths with slack to spare at 909 ps. The clock network
and every cell between a port and its first or last register kept their masters, so pin loads,
output drives and the port paths are as released, apart from the change below.

The functional pass now maps its cone again after balancing it for delay, and the ID read's
logic behind the AXI address inputs is part of that cone. The timing models changed there; at SS,
in ps, for both revisions:

=====================================  ===========  ===========  ==========================
arc                                    release 1.2  release 1.3  change
=====================================  ===========  ===========  ==========================
setup, ``axi_araddr[3]`` fall          323.5        300.2        -23.3, the worst setup arc
setup, ``axi_araddr[2]`` rise          295.6        271.3        -24.3
hold, ``axi_araddr[4]`` fall           159.1        186.5        +27.4
hold, the worst arc (``axi_aresetn``)  290.2        289.3        -0.9
every other port group                                           within 5.6 (setup, hold),
                                                                 8.2 (AXI outputs' c2o)
=====================================  ===========  ===========  ==========================

The setup arcs give back most of what release 1.2 added. The hold requirement of
``axi_araddr[4]`` grew by 27.4 ps; it stays below the block's worst hold requirement
(``axi_aresetn``, 289.3 ps), so the largest hold that the AXI interface needs at the block's pins
is unchanged. The input budgets under Port timing are
unchanged, and the block meets them.

The block's power changed as under Power below. Hold inside the block rose from +5.8 to +10.6 ps at
the fast corner, an estimate at the memories' pins (Timing models).

Changes for the SoC in release 1.2
==================================

Release 1.2 makes the upper bounds of the copy's scissor exclusive. x_hi and y_hi are one past
the last target sample of the copy, and x_lo and y_lo are unchanged. The scissor test of each
rasterizer therefore becomes half-open on the upper bounds and takes the samples with
x_lo <= x < x_hi and y_lo <= y < y_hi (Interface Specification, Copy format). A rasterizer that
keeps the inclusive test draws one column and one row more than each copy owns.

The driver reads the ID register to tell which convention a block follows, and sets up the
rasterizers' test to match.

=============  =============================================================
ID             x_hi and y_hi
=============  =============================================================
0x5650_0002    exclusive, one past the last sample (release 1.2)
0x5650_0001    inclusive, the last sample (releases 1.0 and 1.1)
=============  =============================================================

Ports, pins, the kinds of timing arc and the bit positions of the copy format are unchanged. The
change is made by a functional ECO pass on the routed layout of release 1.1 (Viewport Splitter
Specification, RTL freeze). In run r16, ``make views-diff`` found each revision's abstract equal
to release 1.1's (1,163 pins, 1,175 pin rectangles). The timing models changed most on the AXI
ports, whose read path now carries the new ID; at SS, in ps:

=================================  =========  ===========  ===========  =========================
arcs                               arcs       release 1.1  release 1.2  change
=================================  =========  ===========  ===========  =========================
setup, ``axi_araddr[2]``           rise       267.0        295.6        +28.6
setup, ``axi_araddr[3]``           fall       295.8        323.5        +27.7, the worst setup arc
hold, ``axi_araddr[3]``            fall       192.1        171.7        -20.4
clock-to-output, ``axi_*``         82 arcs                              within 8.8 (``axi_rdata[1]``)
every other port group             setup,                               within 4.2
                                   hold, c2o
=================================  =========  ===========  ===========  =========================

The figures are those of both revisions. The input budgets under Port timing are unchanged, and
the block meets them.

Clocks
======

==============  ==================  ==================  ==================
clock           base revision       1,100 MHz revision  ``shift`` mode
==============  ==================  ==================  ==================
``core_clk``    937.5 ps            909 ps              10 ns
``axi_aclk``    1,875 ps            1,818 ps            10 ns
==============  ==================  ==================  ==================

Both clocks must come from one PLL, with ``axi_aclk`` at half the frequency of ``core_clk`` and
every rising edge of ``axi_aclk`` on a rising edge of ``core_clk``. The block has no
synchronizer, and the paths between the two clocks are timed as synchronous. The skew between
the ``core_clk`` and ``axi_aclk`` pins of an instance must stay within 20 ps, for setup and for
hold, which is the allowance that the block's sign-off carries. The SoC's constraints must keep
the two clocks related and never declare them asynchronous.

Both revisions have the same trees. The table gives the latest arrival of the rising edge at the
clock pins, from the block's clock pin, without derates or a driver on the pin, as ``make views``
reports it for the base in release 1.3 (run r18; within 1.2 ps of release 1.2's, whose trees have
the same cells: 4,478 registers now have the RVT twin, with a slightly smaller clock pin).

=========  =========================  =========================  =========================
corner     ``core_clk``, 6,908        ``axi_aclk``, 352          ``core_clk``, 12 macros
           registers                  registers
=========  =========================  =========================  =========================
SS         224 to 313 ps, mean 279    312 to 334 ps, mean 323    287 to 330 ps, mean 306
TT         168 to 245 ps, mean 212    237 to 250 ps, mean 242    218 to 256 ps, mean 234
FF         136 to 205 ps, mean 173    194 to 203 ps, mean 197    178 to 214 ps, mean 193
=========  =========================  =========================  =========================

The ``core_clk`` pin drives two BUFx12f cells and the ``axi_aclk`` pin one BUFx4 cell.

Resets
======

Both resets are synchronous and active low. Each must be low at one rising edge of its own clock
at least, within the input budget given under Port timing. At power-up ``axi_aresetn`` must be
sampled low no later than the release of ``core_rst_n``, because the core cannot tell a random
commit request from a real one until the AXI domain has been reset. After that the resets may be
applied alone or together, in either order.

================  ======================================  ==============================================
reset             minimum length                          alone
================  ======================================  ==============================================
``core_rst_n``    low at one ``core_clk`` rising edge     Clears the core pipeline, lists and credit
                                                          counters, returns the active configuration to
                                                          its reset value and clears the credit
                                                          overflow flags. The programmed shadow
                                                          registers are kept.
``axi_aresetn``   low at one ``axi_aclk`` rising edge     Returns the shadow registers and commit status
                                                          to their reset values and cancels a commit not
                                                          yet made. Traffic and the active configuration
                                                          are unaffected.
================  ======================================  ==============================================

Each instance closes its ports from the cycle after the first edge that samples a reset low and
opens them in the cycle after the second edge that samples it high. An access taken in the cycle
before the reset is sampled completes and is discarded, so an AXI access taken then gets no
response. The AXI master must therefore be reset with ``axi_aresetn``, as the AXI protocol
expects of the two ends of an interface.

After an AXI reset alone, the shadow registers may no longer match the active configuration,
so software rewrites them before its next commit. After a core reset the active configuration
is the reset one, unless a commit was in flight, in which case it can be either the reset or
the committed one (Viewport Splitter Specification, Resets). Software must therefore commit
again after every core reset, once ``COMMIT_BUSY`` is 0, unless the reset configuration is the
one it wants.

Rasterizer queues
-----------------

Each output port starts with ``CREDITS`` (8) credits after a core reset. The input queue of each
rasterizer must therefore be reset with ``core_rst_n`` and never alone.

Suppose the block is reset alone while a rasterizer still holds six copies in its eight-slot
queue. The block restarts its counter at 8 while only 2 slots are free, so it can send eight
copies into two slots and overflow the queue. The credits for the six copies queued before the
reset arrive on top, and those that would take the counter above 8 are ignored and flagged in
STATUS. If instead the queue is reset alone, the slots held by the discarded copies are never
returned, and the port can stop for good.

A commit waits until every queued copy has left the block. It completes only while the
rasterizers return credits, and ``primitive_ready`` stays low until it does.

Port timing
===========

The block is signed off with the following shares of each path outside it, and the copy ports'
share includes the credit inputs. An input share is the latest arrival at the block's pin after
the launching clock edge, and an output share is the time that the SoC needs from the pin to its
capturing register. Inputs must also stay stable for 5% of the period after each edge, and
outputs may change from the clock edge on.

===================================  =============  ===========  ===============
interface                            share          base         1,100 MHz
===================================  =============  ===========  ===============
``primitive_*``, ``core_rst_n``      45% of core    421.9 ps     409.1 ps
``copy0_*``, ``copy1_*``             50% of core    468.8 ps     454.5 ps
``axi_*``                            40% of AXI     750 ps       727.2 ps
every port, ``shift`` mode           40% of 10 ns   4 ns         4 ns
===================================  =============  ===========  ===============

The sign-off assumes that each input is driven by the equivalent of a BUFx4_ASAP7_75t_R cell and
that each output drives 4 fF, or 8 fF on the copy ports. A larger load needs a buffer in the
SoC.

Scan
====

================  ================  ===========================  ==========================
mode              ``scan_enable``   clocks                       use
================  ================  ===========================  ==========================
``func``          0                 at speed                     normal operation
``shift``         1                 both at 10 ns (100 MHz)      loading and unloading the
                                                                 scan chains
================  ================  ===========================  ==========================

The block has ten scan chains, each from ``scan_in[n]`` to ``scan_out[n]``.

=====  ============  ==================
chain  clock         flops
=====  ============  ==================
0-8    ``core_clk``  about 777 each
9      ``axi_aclk``  356
=====  ============  ==================

From release 1.4 the chains include the spare flops (82 on ``core_clk``, 4 on ``axi_aclk``), whose
data inputs are tied low, so a spare flop shifts like every other flop and captures 0.

The scan flops have an inverted output only, so the data is inverted at every flop along a
chain, and the test patterns must allow for it. The clock gates are enabled by ``scan_enable``,
so every flop shifts in ``shift`` mode.

Power
=====

The block's power in the sign-off workload (the sustained run of the testbench at each revision's
period), from the sign-off command's power check on the final netlist with extracted parasitics,
run r18. The macros' figure is their Liberty power plus the specification's 3 mW for each store
macro and 1.2 mW for each list macro, which double-counts part of it; the standard cells' figures
leave the macros out. In mW:

=========================================  ============  ============  ============  ============
figure                                     ``vps`` TT    ``vps`` SS    ``vps-eco``   ``vps-eco``
                                                                       TT            SS
=========================================  ============  ============  ============  ============
block (``power_mw``)                       71.18         68.62         72.72         70.07
macros                                     56.27         56.27         57.35         57.35
standard cells, total                      14.91         12.35         15.37         12.72
standard cells, leakage                    0.042         0.395         0.043         0.401
of it clock network                        5.23          4.29          5.39          4.42
=========================================  ============  ============  ============  ============

TT is 0.7 V and 25 C, SS 0.63 V and 100 C. The standard cells' leakage at SS 100 C is 0.395 mW in
the base and 0.401 mW in the revision (release 1.2: 0.789 and 0.792 mW). The static drop at the TT
power is 1.45% (base) and 1.49% (revision) of the 0.7 V rail.

Physical
========

Both revisions have the same outline, pins, supply pins and keep-out. The block is a rectangle of
141.264 x 197.640 um (1.4:1), with its long edges west and east. Its size is fixed at RTL freeze.
Coordinates below are in um from the south-west corner of the die.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and south edges. Each
bus is placed in bit order, with bit 0 at the south end of a west or east edge and at the west end
of a north or south edge.

===================================  =====  =====  ============  ==============================
pins                                 edge   layer  span          order
===================================  =====  =====  ============  ==============================
``primitive_data[383:0]``            west   M4     80.4-117.1    bit 0 south, then
                                                                 ``primitive_ready``,
                                                                 ``primitive_valid``
``copy1_credit``, ``copy1_data``,    east   M4     35.9-66.7     credit, data bit 0 to 319,
``copy1_valid``                                                  valid, south to north
``copy0_credit``, ``copy0_data``,    east   M4     130.8-161.6   credit, data bit 0 to 319,
``copy0_valid``                                                  valid, south to north
``axi_*``, ``axi_aresetn``           north  M5     69.4-79.6     alphabetical by port name,
                                                                 west to east
``core_clk``, ``core_rst_n``,        south  M5     70.9-73.1     ``core_clk``, ``core_rst_n``,
``axi_aclk``, ``scan_*``                                         ``axi_aclk``, ``scan_enable``,
                                                                 then ``scan_in[n]`` and
                                                                 ``scan_out[n]`` in pairs
===================================  =====  =====  ============  ==============================

Supplies
--------

``VDD`` and ``VSS`` are block pins on the M9 straps of the block's grid, which are 1.6 um wide.
The M9 straps run north to south over the full height of the core, at a pitch of 21.6 um for
each net, the first ``VDD`` strap at x 7.76 and the first ``VSS`` strap at x 5.36. The M8 straps
run east to west over the full width, at a pitch of 10.8 um for each net, the first ``VDD`` strap
at y 7.76 and the first ``VSS`` strap at y 5.36. The SoC grid connects to the M9 straps with vias
from Pad. The M8 straps are not pins, because the SoC can reach the grid only through M9. The block keeps its static drop within 2.5% of the supply on each rail, and the drop of
the SoC grid adds to it.

Keep-out
--------

A 12 x 12 um square, centred 40% of the width from the west edge and 45% of the height from the
south edge (x 50.5 to 62.5, y 82.9 to 94.9), is left for the SoC's process and thermal monitor.
The block keeps a 16 x 16 um square around it (x 48.5 to 64.5, y 80.9 to 96.9) free of cells,
taps, fillers, M1 and M2 rails, grid vias and wiring on M1 to M4, and the abstract leaves M1 to
M4 open over it. The block's signal wiring on M5 to M7 and its grid straps on M5, M6, M8 and M9 cross
the square, so the monitor must connect on M1 to M4 within it.

Deliverables
============

Each revision is delivered as the files below. ``make views`` writes them into ``views/`` of the
revision's build folder and reads each one back. The base revision is named ``vps`` and the
1,100 MHz revision ``vps-eco``. In the table NAME stands for that name, and CORNER for ``slow``,
``typical`` or ``fast``, which use the SS, TT and FF cell views. The cell is ``viewport_splitter``
in every view.

===============================  ==============================================================
file                             content
===============================  ==============================================================
``NAME.gds``                     layout
``NAME.v``                       gate-level netlist, without taps and fillers
``NAME.lef``                     abstract with the signal pins on M4 and M5, the supply pins
                                 ``VDD`` and ``VSS`` on M9, and obstructions
``NAME_func.sdc``                constraints of the ``func`` mode at the revision's period
``NAME_shift.sdc``               constraints of the ``shift`` mode
``NAME_CORNER.lib``              timing model at the corner, for the late analysis
``NAME_CORNER_early.lib``        timing model at the corner, for the early analysis
``NAME.spef``                    parasitics of the routed layout, for every corner
``clock_insertion.txt``          least, mean and greatest arrival of each clock at the register
                                 and macro clock pins, for each corner
===============================  ==============================================================

The constraints need no other file. Times are in ps and loads in fF. Port delays are referenced
to the clock pin of a register near the mean arrival of its clock (``-reference_pin``), so the
constraints apply to the block's own netlist with its parasitics and propagated clocks.

Abstract
--------

The abstract is obstructed on M1 to M9 and on the implant layers, except where the SoC needs
access. The keep-out's 16 x 16 um square is open on M1 to M4 and the implants for the monitor.
Each signal pin is open on its own layer from the die edge to 72 nm beyond its inner end and
sides. The 72 nm is the layer's spacing to a wide shape, which applies because the kit's
technology LEF counts obstructions at their drawn width (``USEMINSPACING OBS OFF``). The pins sit
at a 0.096 um pitch, so each row of pins is open as one strip 0.156 um deep. M9 is open 1 um
around each ``VDD`` and ``VSS`` strap, which is the spacing of M9 to a wide shape, so that the
SoC grid can drop vias from Pad onto the straps. The obstructions are written as rectangles that
do not overlap, and ``make views`` fails if a pin shape lies within the clearance of an
obstruction on its layer.

The abstract carries no antenna data. The kit's LEF files, its technology LEF included, have
neither antenna rules nor antenna areas on the cells' pins, so there is nothing to derive the
block's pin figures from or to check them against.

``make views`` also places each revision's abstract as a macro in a test die 25.92 um larger on
every side, connects every signal pin to a port on the die edge and routes those nets alone
with the OpenROAD global and detailed routers, together with a Pad grid that connects to the M9
straps. The test requires no violation from the router, every net routed in one piece from its
port onto the block's pin, no wire within the clearance of a block obstruction, and Pad vias onto
both supplies' straps. In run r18 (release 1.3) both revisions passed: all 1,161 signal nets routed in one
piece with no violation and clear of every obstruction, with 126 vias from Pad onto the seven M9
straps of each supply. The abstract of release 1.0, whose obstructions covered its pins and
straps, fails the test on every net and every via, although the router itself accepts those
wires, so the test's own clearance check is what finds it. ``make soc-route-bad`` shows the test
failing on abstracts with one pin covered.

Timing models
-------------

Each corner has two models. ``NAME_CORNER.lib`` holds the block's ports with their pin
capacitance, setup and hold arcs from every input to its clock, the latest clock-to-output from
the clock to every output, and the clock pins' insertion. ``NAME_CORNER_early.lib`` is the same
model with the earliest clock-to-output, because the model writer gives each output only its
latest one, which is up to 183 ps later than the earliest change at SS. The SoC reads the first
for the late and the second for the early analysis of the corner (``read_liberty -max`` and
``read_liberty -min`` in OpenSTA). The slow models use the SS cell views at 0.63 V and 100 C, the
typical ones TT and the fast ones FF.

Each model is written in a session of its own with only its corner's cell views loaded. The
memories have a typical view only, which serves all three corners. The block's constraints
derate the memories' delay arcs by 10% but not their flat 50 ps setup and hold checks, so the
block's own setup and hold figures are estimates at the memories' pins. The early model shifts
each output's table by the netlist's earliest less latest arrival at the load of the
constraints. Both arrivals end in the port's one driver, so the shift holds at other loads up to
that driver's dependence on its input slew. The models are written without the input driving
cell of the constraints, so that the SoC's own driver is not counted twice.

The models carry no derates, and the SoC applies its own OCV to their arcs. The table gives what
the block's own 5% on cells and nets makes of its worst port arcs at SS in the base, in ps.

===========================  ===================  =========  ========  =======
arc                          port                 no derate  5%        change
===========================  ===================  =========  ========  =======
setup                        ``axi_araddr[3]``    323.5      368.5     +45.0
hold                         ``axi_aresetn``      290.2      307.3     +17.0
latest clock-to-output       ``primitive_ready``  701.4      736.5     +35.1
earliest clock-to-output     ``copy1_data[36]``   361.5      343.4     -18.1
===========================  ===================  =========  ========  =======

A clock-to-output arc holds the whole path, so 5% on the arc gives the block's own figure. A setup
or hold arc is the difference between the data path and the clock insertion, and 5% on each of
them adds 5% of their sum, more than 5% of the arc. The memories' extra 10% is not in the models,
and it changes no port arc, because no path from or to a port passes through a memory.

``make views`` compares each pair of models with the block's own timing at its corner. One
session times the netlist of the final layout with the corner's cell views and the parasitics,
and a second times the two models in a top level of the model's ports. Both use the clocks, case
analysis and output loads of the ``func`` constraints, propagated clocks, a zero input delay at
every input against each clock, and no driving cell, derate or clock uncertainty. For every port
and both transitions, each session reports the setup and hold requirement at each input against
the clock edge at the clock pin, and the latest and earliest clock-to-output at each output. A
port or arc on one side only, or a difference over the tolerance, fails. The tolerance is 0.01 ps
on setup and hold, which are single values in the models, and 2 ps on clock-to-output, since the
model writer takes each output driver's load as lumped, which is up to 1.84 ps off the netlist
with its parasitics at SS. In run r18 (release 1.3) the models of both revisions passed at every
corner; the base's largest differences, model less netlist, in ps:

=======  ========  ========  ======================  ========================
corner   setup     hold      latest clock-to-output  earliest clock-to-output
=======  ========  ========  ======================  ========================
SS       -0.0007   +0.0001   -1.84                   -1.84
TT       +0.0009   -0.0001   -1.65                   -1.64
FF       +0.0011   +0.0001   -1.60                   -1.56
=======  ========  ========  ======================  ========================

Each corner compared 375 setup and 375 hold arcs and 692 outputs, both transitions. The largest
changes by the derates among all port arcs are +44.1 ps of setup (``axi_araddr[3]``), +25.2 ps
of hold (``axi_awaddr[9]``) and -32.7 ps of earliest clock-to-output (``scan_out[9]``) at SS, and
+32.2 ps of setup and +18.7 ps of hold at TT, +25.6 and +15.0 ps at FF. ``make models-compare-bad`` shows the comparison failing on
models with one arc changed or left out.

For hold inside the block with the SoC's clock tree, flat timing with the netlist and its
parasitics is the reference, because the block's sign-off leaves 10.6 ps of hold at FF, an
estimate at the memories' pins.

Parasitics
----------

The parasitics are one file, because the kit has a single extraction rule set, and the SoC reads
it for each corner (``read_spef -corner`` in OpenSTA). Three files with corner names would hold
the same extraction and suggest three.

The clock insertion is the late arrival of the rising edge from the clock pin, without derates
and without a driver on the pin.

The 1,100 MHz revision also comes with the record of its ECO pass.
