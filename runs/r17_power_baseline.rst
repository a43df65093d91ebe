r17: release 1.2's power and slack, measured before the power recovery pass
===========================================================================

r17 measures release 1.2's layouts (r16's clean build of c37a9ed, both revisions) as the start of
release 1.3: the figures that the power recovery pass's guard band and targets are judged against.
It also holds the trials of the pass's steps on r16's databases. Power is in uW unless marked; slack
in ps at the slow corner (SS), in ``func`` with scan enable at 0.

Commands (commit 5d3c92f's scripts on r16's build folders):

- ``signoff run signoff/vps-power-ss.toml --only power`` and the same for
  ``signoff/vps-eco-power-ss.toml``: the sign-off command's power check alone, with the slow corner
  as its power corner (configurations that add ``[power] corner = "SS"`` to the released ones);
- ``scripts/power_split.py`` on the power table of those runs (SS) and of r16's own sign-off runs
  (TT), by threshold flavour and by unit;
- ``scripts/slack_histogram.tcl`` on each final database and its extraction, at 937.5 and 909 ps.

The sign-off command's power figures
------------------------------------

In mW, the workload of each configuration (the base at 937.5 ps, the revision at 909 ps).

======================  =========  =========  =========  ==========
figure                  base TT    base SS    rev. TT    rev. SS
======================  =========  =========  =========  ==========
power_mw                71.524     69.407     73.067     70.867
internal_power_mw       44.374     42.710     45.740     44.026
switching_power_mw      5.713      4.561      5.889      4.701
leakage_power_mw        1.636      2.335      1.637      2.339
clock_power_mw          5.245      4.301      5.406      4.432
sequential_power_mw     5.776      4.896      5.953      5.041
combinational_power_mw  4.229      3.939      4.359      4.049
macro_power_mw          56.274     56.271     57.348     57.345
======================  =========  =========  =========  ==========

The macros' figure includes ``power.macro_mw`` of the locked limits (3.0 and 1.2 mW a macro), so
``power_mw`` is four fifths macros. ``leakage_power_mw`` includes the macros' Liberty leakage
(1.55 mW at TT).

The standard cells
------------------

From ``scripts/power_split.py`` (macros left out; the fill and tap cells draw nothing):

============  ======  ==========  ==========  =========  =========  ==========  ==========
flavour       cells   leak. SS    total SS    leak. TT   total TT   leak. SS    total SS
                      base        base        base       base       rev.        rev.
============  ======  ==========  ==========  =========  =========  ==========  ==========
LVT           49,416  661.29      12,769.0    67.47      14,979.8   660.58      13,134.1
SLVT          1,874   127.27      351.5       22.14      251.0      131.78      371.4
RVT           27      0.10        15.3        0.01       19.3       0.10        15.7
all                   788.67      13,135.8    89.62      15,250.1   792.47      13,521.2
============  ======  ==========  ==========  =========  =========  ==========  ==========

(The revision has 1,925 SLVT and 49,365 LVT cells.) Leakage at SS is 8.8 times that at TT, and 6.0%
of the cells' power at SS. The SLVT cells, 3.6% of the cells, leak 16% of it.

By unit, base at SS (a logic cell belongs to the unit of the nearest register, clock gate or macro
that it feeds; ``ports`` are cells that feed only output ports):

================  ======  ==========  ==========
unit              cells   leakage     total
================  ======  ==========  ==========
clock tree        1,797   64.22       4,301.3
list_manager      12,722  204.36      2,462.4
lanes[0]          10,842  167.10      1,685.2
lanes[1]          10,406  153.66      1,535.9
top               5,958   81.64       1,077.4
binner            3,289   45.85       998.9
input_stage       1,256   17.16       358.8
ports             1,395   7.54        258.3
configuration     2,005   35.86       55.8
others            1,647   11.28       401.9
================  ======  ==========  ==========

Slack histogram
---------------

Standard cells (clock network, clock gates, fill, taps and macros left out; 49,520 cells) by the
worst setup slack of any path through them:

==============  ==============  ==============  ===============
slack (ps)      base, 937.5 ps  base, 909 ps    revision, 909 ps
==============  ==============  ==============  ===============
under 0         0               276             0
0 to 10         0               622             34
10 to 20        0               1,460           1,756
20 to 30        335             2,054           2,156
30 to 40        716             1,988           2,103
40 to 50        1,659           2,030           1,963
50 to 100       9,480           7,013           7,363
100 to 200      7,975           6,096           6,136
200 to 400      15,246          15,400          15,428
400 and more    13,490          11,962          11,962
no path         619             619             619
==============  ==============  ==============  ===============

At 909 ps the base has 44 endpoints under +10 ps: 35 constant adders of the re-projection lanes
(``edges[n].constant_adder.first``, -7.4 ps at worst), 6 scissor bits of the functional pass's new
cone (``copy_2[248,249,276,277]``, -5.9 ps at worst), one list macro's address
(``lists[3].ram.macro/addr_in[3]``, +0.6 ps), one candidate register of the list manager (+9.4 ps)
and one seam limit (+7.4 ps). After the revision's 51 swaps one endpoint stays under +10 ps:
``lanes[0].lane_unit.copy_2[277]_reg/D`` at +1.2 ps.

The revision's worst path
-------------------------

``lanes[0].lane_unit.row_1[1]_reg`` to ``copy_2[277]_reg`` at 909 ps, r16's revision: 23 cells, all
SLVT after the revision's swaps but the two registers (LVT). The launch register's QN takes 85.1 ps
into 4.3 fF; nine unchanged base cells take the path to 706.5 ps; the functional pass's new cone then
takes 424 ps in 13 cells, six of them a ripple chain of ``MAJx2`` cells (32 to 35 ps each). Cause:
the depth of the new cone, which ABC mapped for a uniform arrival with its carry chains as they
were; the router's detours of unchanged nets cost the patched paths about 14 ps more (r16 record).

Guard band
----------

The pass judges every change at 909 ps with a band of +25 ps: the revision's +10 ps, the 14 ps that
r16's route took from paths near the patch, and 1 ps to spare. From the histogram, 2,358 cells of the
base (4.8%) have less than +20 ps at 909 ps and 4,412 (8.9%) less than +30 ps; the cells under the
band keep their masters. 39,552 cells are candidates once the clock network and the port cones
(6,962 cells) are kept out. A band of +25 ps at 909 ps
leaves at least +53 ps at 937.5 ps on every changed path, so the base's limit of +20 ps there
follows.

Trials of the pass on release 1.2's databases
---------------------------------------------

The steps ran by hand with four threads on r16's ``5_4_setup_vt.odb`` (the base after the
functional pass's threshold repair) and its extraction, while the release build's routed base was
being made; their power figures are the sign-off command's power check at SS on the trial
databases (``--only power``), split by ``scripts/power_split.py``. They decided the pass's form; the
release build (r18) ran the committed pass.

================================  ===========  ===========  ===========  ===========
trial                             changes      leakage SS   total SS     setup, 909
================================  ===========  ===========  ===========  ===========
release 1.2 base (r16)            none         788.7        13,135.8     -7.4
size step, band 25 ps             934 resized  750.7        13,085.9     -9.3
Vt step alone, tiers, every       25,664       420.6        12,405.2     -6.7
change on a failing path undone
Vt step alone, tiers, every       26,751       406.6        12,374.9     -6.6
other change undone
size step and its route, then     934, then    397.4        12,353.5     -7.8
the Vt step at a band of 15 ps    26,480
================================  ===========  ===========  ===========  ===========

The last trial ran the size step's route (1,341 nets, one round, 0 router violations, 60 minutes
on four threads) and then the Vt step on its extraction, with the band that the pass now uses for
that step.

- One cell at a time, each change timed before the next, had not finished the size step's 1,095
  candidates after four minutes (the slack of a cell deep in the logic needs most of the graph
  timed again), so the Vt step's 39,552 candidates would have taken hours. The pass changes cells in tiers of slack instead (400, 300,
  200, 150, 100, 75, 60, 50, 40, 35, 30, 25 and 20 ps down to the band): each tier changes every
  cell with the tier's slack, times the block once, and gives back changes on each path that fell
  under the band.
- Undoing every change of a tier on a failing path kept few changes in the lower tiers, since the
  cells of one critical path share its slack and land in one tier (at 40 ps, 1,506 of 1,867
  undone). Undoing every other one and timing again kept 1,087 more changes.
- The size step's first form undid changes on a failing path's own cells only, and the worst
  endpoint at 909 ps lost 1.9 ps: OpenSTA carries the slowest input transition of a cell to its
  output, so a smaller driver of a side input slows the path. The pass now counts the changed
  drivers of every input of a path's cells as changes on the path.
- The size step found 1,095 cells with a smaller drive of the same family no wider than the cell
  (XNOR2x2 and XOR2x2, 5,941 cells, are narrower than their x1 forms and stay).
- No change in any trial was undone for hold: an RVT cell is slower at the fast corner too, and
  4,354 registers took RVT without an endpoint falling under +5.3 ps.

The pin without an access point
-------------------------------

Every ECO route of this block stopped once with DRT-1231 on ``list_manager.head_first[11]_reg/SE``
(r04, r05, r15, r16). On r16's placed database (``eco/5_3_placed.odb``) and its routed base:

- the instance (SDFHx1, R0, row 354) has the same neighbours, fillers and taps in both databases,
  no new cell within 4.6 um, and no strap over it (the nearest, an M5 VDD stripe, 0.23 um to the
  west); the 45 nets with wires within 1 um of the pin are the same in both;
- ``pin_access`` gives the instance the same 31 access points in both, all at x 59,841 nm or less;
- the base route reaches SE on M2 in two pieces that meet at x = 59,850 nm, which is 15 x 7 gcells
  of 570 nm: the edge of one of the detailed router's first-iteration boxes;
- of the 50,785 routed nets, only ``net529`` has a wire point on such an edge inside its own
  standard-cell pin; 38 other segments cross such edges over their own pins with no point on them,
  and round 2 routed with them in place;
- with the two pieces merged into one and nothing else changed, the first iteration of a fresh
  route ran past the point where round 1 had stopped (the run was ended at 70% of the iteration,
  for memory).

The router's source is not installed here, so the box size is its documented default and the way
it attaches a pin to a box is read from the logs. The fix, in eco/route_incremental.tcl, routes
every such net again from its guides in round 1; in r18 round 1 of the functional pass selected
``net529`` and routed past the point where r16's round 1 had stopped.
