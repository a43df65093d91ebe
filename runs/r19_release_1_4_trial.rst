r19: release 1.4's trial build, spare cells in the base's placement
===================================================================

r19 is the first full build of release 1.4: spare groups inserted by the placement stage, and
every stage after placement built again on that placement (the tree, the route, the functional
pass and its threshold repair, the power recovery pass with its new slew rule, lower tiers and
clock guard, the base's final stage and the revision's pass). It is a trial: the revision's budget
constants in ``signoff/vps-eco.toml`` and the base's ``[frozen]`` ``except`` list come from it, and
release 1.4's figures come from one later build of one commit. Slack is in ps at the slow corner
(SS) for setup and at the fast corner (FF) for hold, in ``func``; power in uW for the standard
cells (macros left out); "sign-off" marks the sign-off command's figures, the others are the
stages' own OpenSTA reports on their extraction.

How it was built
----------------

One clone, eight threads for the flow, in ``build/vps`` and ``build/vps-eco``:

1. at 169b998, ``make place`` (synthesis and floorplan unchanged from release 1.3);
2. ``make route`` with the tree stage of 7c6769e, after two stopped attempts at the tree's
   balance rule (below);
3. at d0ae57f, ``make final eco-revision``: the functional pass, its threshold repair, the power
   recovery pass, the base's final stage and the revision;
4. the sign-off command on both configurations without ``--record`` and the project's own
   scripts. Both stopped on the layouts as built (below), and ran again, at debad89, on copies of
   r19's three databases (the routed base, the base's final layout and the revision's) in which the
   164 tie nets of the spares were renamed and nothing else changed.

The stage inputs at the landing commit are those that built each stage. Later commits change
documents, records and ``make power-report``.

Spares at placement
-------------------

``flow/spares.tcl`` placed 82 groups after global placement: 11 from the control units' lattice
(commit control 3, drain schedulers 1, seam units 7), 52 from the core's, 4 in the crossing box
and 15 beside registers still out of reach (in the channels between macros, mostly). That is 1,152
cells and 119.8 um2. Two first forms failed on the way:

- a nearest-place search on a 0.5 um grid found no place for a group in an 8 um channel (4 um
  between the halos, 3.6 um for the group), so it searches on 0.2 um;
- with the lattice's reach (17 um) above the reach that adds a group (16 um), 35 groups were
  added beside registers, 97 in all and 141 um2 (1.9% of the cell area); with both at 16 um and
  each added group at the middle of its unreached neighbours, 15 were added.

The placement check passed at 53.8% (release 1.3: 53.2%), and ``signoff run --early`` passed on
the placed database.

The tree
--------

The tree stage's first form took the configuration unit's eight spare flops as crossing registers
throughout. ``spare_003_flop_core`` arrived at 359.7 ps at SS on the placement's estimate, 5.5 ps
after the latest crossing register in use (354.2 ps), and set the target: the root balance added
a fifth buffer to ``axi_aclk``, and the trim then delayed 279 core crossing registers with 61 leaf
buffers, for a spread of 30.9 ps. A second form that counted the registers below the window
stopped at no root buffer, since ``axi_aclk`` was then 100 ps early with either count. The
tree stage now trims the spare flops like the others but takes the latest arrival from the
registers in use: 4 root buffers, 1 clock gate delayed, no leaf buffer, crossing registers 339.2
to 360.5 ps once legal (release 1.3: 339.2 to 356.7), as in r18 apart from the spares.

Route and functional pass
-------------------------

========================================  ==========================  ==========================
figure                                    release 1.3 (r18)           r19
========================================  ==========================  ==========================
cells after global route                  51,182                      52,562
setup, global route (own)                 +12.5                       +11.2
overflow                                  0                           0
detailed route, time                      43 min, 0 violations        44 min, 0 violations
setup, hold after the route (own)         +21.7, +6.3                 +23.6, +5.6
functional pass, added, removed           353, 158                    353, 158 (the same cells)
spares kept out of the patch                                          1,152
dont_touch restored                                                   1,066 cells
changed inputs, routed and extracted      +4.9                        +16.3
route rounds, time                        1 round, 33 min             2 rounds, 59 min
threshold repair (to 21.0 at 937.5 ps)    4 swaps, +22.1              3 swaps, +22.3
========================================  ==========================  ==========================

The functional pass's first route round stopped with DRT-1231 at
``lanes[1].lane_unit.copy_2[171]_reg/SI``, a pin of an unchanged scan net (``net8593``) that the
selection of eco/route_incremental.tcl did not find; the second round routed it again from its
guides and ended with 0 router violations. Why the selection missed it was not examined; the rounds
remain the backstop.

The power recovery pass
-----------------------

The pass's own figures, at 909 ps unless marked, leakage at SS 100 C with spares included (the
pass's estimate, not the sign-off command's):

========================================  ==========================  ==========================
figure                                    release 1.3 (r18)           r19
========================================  ==========================  ==========================
candidates; kept out                      39,604; 6,970               39,596; 7,060 and 1,152
                                                                      spares
size step: kept out by the clock guard                                17,581 more cells
size step: cells resized, nets routed     779, 1,130                  280, 392
size step: route                          1 round, 32 min             1 round, 26 min
Vt step: cells to slower twins            26,974                      29,371
Vt step: undone for slew                  508                         6 drivers (146 changed
                                                                      loads kept)
Vt step: given back in tiers, retaken     10,615, none                10,740, 1,942
setup at 909 ps, before; after            -6.4; -7.4                  -6.2; -3.5
setup at 937.5 ps, after                  +21.1 (sign-off)            +25.0
hold at FF, before; after                 +6.0; +10.6 (sign-off)      +5.4; +9.6
leakage (own), start; after size; after   649.0; 632.9; 338.3         660.3; 652.1; 331.2
Vt step run time                          7.5 min                     13 min
========================================  ==========================  ==========================

The revision's pass then swapped 85 cells (r18: 105) and reached +11.1 ps at 909 ps on its own
timing.

Skew between the trees at the crossing registers, from ``scripts/clock_skew.tcl`` at each stage
(in ps, worst pair; the configuration unit's spare flops are paired with every crossing register
of the other clock, and every worst pair below is such a pair):

=====================================  =============  =============
stage                                  SS             FF
=====================================  =============  =============
tree (4_cts, placement estimate)       31.2           21.8
routed base (5_route)                  -28.6          19.7
after the functional pass (5_4)        -28.4          19.6
after the size step's route (5_5)      -28.6          19.6
after the Vt step (5_6)                -28.5          19.6
final (6_final)                        -28.5          19.6
=====================================  =============  =============

The tree stage's estimate is over 30 ps; the limit is judged on the final layout's extraction. The
size step moved the worst pair by 0.2 ps and the whole pass by 0.1 ps, against 1.0 ps in r18.

Sign-off
--------

The first sign-off run on the base stopped in ``frozen``:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 83 s
           error run: yosys exited with 1: .../frozen/start.v:531054: ERROR: Cannot add cell
           `\spare_000_tie_high' because a signal with the same name was already created

and the scan shift's netlist did not compile, for the same cause. The insertion named each group's
tie nets after its tie cells (``spare_000_tie_high``), which Verilog does not allow. From debad89 the
nets are ``spare_000_high`` and ``spare_000_low``. That change reaches the placement stage, so every
stage from placement on must be built again; the renamed copies were judged meanwhile, and a
rebuild from placement at debad89 in a build folder of its own gave the same placement, tree,
global route and routed base reports as r19's and the same functional patch (353 cells added, the
same 158 removed); it had reached the functional pass's route when this record was written.

On the renamed copies, with the configurations of debad89 (the revision's change budget still
counted against release 1.3's base):

================================  ==============================  ==============================
figure                            base (937.5 ps)                 revision (909 ps)
================================  ==============================  ==============================
result                            29 checks pass; ``record``      28 checks pass; ``goals`` and
                                  fails                           ``record`` fail
setup, SS (sign-off)              +25.0                           +11.1
hold, FF (sign-off)               +9.6                            +9.1
cell area (sign-off)              7,487.6 um2, 52,757 cells       7,487.6 um2
static IR drop, VDD and VSS       1.99%, 1.33%                    2.05%, 1.37%
block power at TT (power_mw)      71.66 mW                        73.20 mW
================================  ==============================  ==============================

``record`` compares the run with ``runs/signoff.csv``, which holds release 1.3's figures: the cell
area is 7,487.6 um2 against 7,293.5 um2 recorded, 2.7% more, with the spares' 119.8 um2 and a size
step that resized 280 cells in place of 779. The revision's ``goals`` failed on its area budget
(2.66% against 2%) only because ``signoff/vps-eco.toml`` still counted against release 1.3's base;
its constants now hold r19's base, 52,757 cells and 7,487.6465 um2 from the placement check's survey
(standard cells and ties, without fillers and taps), and the revision's pass touches 85 of them
(0.16%) and adds no area. The base's ``[frozen]`` ``except`` list is unchanged: the functional pass
removed the same 158 cells.

The static drop on VDD rose from 1.45% to 1.99% of the supply at the same spot as in r18 (x 60.2,
y 178.5 um, at ``macro_clock_buffer_11`` under the crossing box), for 0.5 mW more block power. Why
that spot takes 3.7 mV more was not examined.

The project's own scripts on the renamed copies passed on both layouts: four-state, scan shift
(1,562 cycles), SLVT share (1.3% and 1.4%), the skew between the trees (-28.5 ps SS, 19.6 ps FF),
floorplan, macros and grid unchanged, and ``make report-spares``:

.. code-block:: text

   report_spares: build/vps/6_final.odb, 82 groups, 1152 of 1152 recorded cells present
   report_spares: spare area 119.82 um2, 1.63% of the other standard cells' 7367.8 um2 (limit 2%)
   report_spares: core_clk registers, farthest list_manager.lists\[0\].read_pointer\[7\]_reg at
     16.2 um from a complete group with a flop on its clock (limit 20 um)
   report_spares: axi_aclk registers, farthest axi_rdata\[26\]_reg at 11.8 um from a complete
     group with a flop on its clock (limit 20 um)
   report_spares: 1152 spares compared with build/vps/5_route.odb

Power
-----

``make power-report`` on the renamed copies, standard cells other than the spares, in uW, with
the sign-off workload's activity:

=====================================  ============  ============  ============  ============
figure                                 release 1.2   r18           r19           target
=====================================  ============  ============  ============  ============
base, leakage at SS 100 C              788.67        395.38        375.24        394.34
base, total at SS                      13,135.8      12,346.4      12,593.3      12,741.7
revision, leakage at SS 100 C          792.48        401.46        378.98        396.24
revision, total at SS                  13,521        12,723.0      12,975.2      13,115.4
base, leakage and total at TT          89.62,        42.41,        40.32,
                                       15,250.1      14,911.5      15,267.6
revision, leakage and total at TT                                  40.95,
                                                                   15,738.3
=====================================  ============  ============  ============  ============

Both leakage targets are met in the trial, at 47.6% and 47.8% of release 1.2's, and the total
power stays 4.1% and 4.0% under it. The spares leak 8.66 uW at SS (8.20 uW of it in the LVT cells)
and draw 100.5 uW in all, almost all of it the two flops' clock pins, and 0.89 and 113.1 uW at
TT.

Views
-----

``make views`` ran on the renamed copies, with their netlists written again from the databases and
their parasitics extracted again (the final stage's netlist and extraction carry the old names).
Both revisions' views were read back, their abstracts routed in the test die and their models
compared with the netlists (``views_check: PASS``, ``soc_route: PASS``, ``model compare: PASS``
at the slow, typical and fast corners). ``make views-diff`` against release 1.3's views found both abstracts equal
(1,163 pins, 1,175 pin rectangles). The timing models moved, since every stage
after placement changed; at SS, late models, in ps:

=========================  =====  =============  ============  ==========================
port group and arc         arcs   largest        mean change   port of the largest
                                  change
=========================  =====  =============  ============  ==========================
``primitive_*`` setup      610    87.4           -1.6          ``primitive_data[192]``
``primitive_*`` hold       610    83.5           +0.6          ``primitive_data[192]``
``primitive_ready`` c2o    2      51.4           -50.7
``axi_*`` c2o              82     49.0           -1.2          ``axi_arready``
``scan_*`` setup, hold,    20     42.0, 48.3,    -4.6, +3.0,
c2o                               48.4           -4.7
``copy0_data`` c2o         640    33.8           +9.2          ``copy0_data[97]``
``core_rst_n`` setup,      2      25.2, 25.7     +24.4, -23.7
hold
every other group                 25.3 at most
=========================  =====  =============  ============  ==========================

Open after r19
--------------

- The release build: one clean build of one commit, which must give the trial's base cell count
  (52,757), cell area (7,487.6465 um2) and removed cells (158, as listed in ``signoff/vps.toml``).
- The functional route's DRT-1231 at a pin that the selection did not find (above).
- The static drop's rise at the crossing box's south edge.
- The timing models' changes against release 1.3 (above) are to be given again for the release
  build's views, with what they mean for the SoC's budgets.
