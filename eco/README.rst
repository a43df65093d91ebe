ECO passes
==========

Three kinds of pass change a routed database here, each a script with its own stage database:

- the base's functional pass of release 1.2, which brings release 1.1's routed base to the changed
  RTL (exclusive scissor upper bounds, ID 0x5650_0002), and its threshold repair;
- the base's power recovery pass of release 1.3, which gives cells with slack to spare a smaller
  drive and then the RVT threshold;
- the 1,100 MHz revision's timing pass, which starts from the recovered base.

``make final`` runs the first two after the base's detailed route, and ``make eco-revision`` the
third. No pass synthesizes, places or routes the block anew.

The setup and hold figures below are estimates at the memories' pins, because the memories'
typical view serves every corner and the constraints do not derate its setup and hold checks
(Integration Notes, Timing models).

Spare cells in the passes
-------------------------

From release 1.4 the base carries spare groups, inserted at placement for later metal-only
changes (Viewport Splitter Specification, floorplan). No pass may resize, swap, buffer, move or
remove a spare or its tie cells, and a ``dont_touch`` flag alone does not hold them: a spare has no
timed path, so a pass that judges cells by slack would take it first. Each pass therefore finds the
spares from the property that the insertion wrote on every spare cell, whatever their names or
flags by then, and leaves them out:

- the functional pass's patch neither reuses a net that a spare drives (a tie net has the signature
  of a constant) nor removes a spare as an unloaded gate (``--keep``, listed from the record by
  eco/start_netlist.tcl), and the pass restores every cell's ``dont_touch`` after its repair as it
  found it, where it cleared it on every cell before release 1.4;
- the threshold repair and the revision's pass (eco/setup_vt.tcl) and both steps of the power
  recovery pass leave out every recorded spare, and report the count.

``make report-spares`` checks every spare of each final layout against the insertion record and
against the pass's start (the routed base for the base, the base's final layout for the revision).

The functional pass
-------------------

Order: base routed database (``build/vps/5_route.odb``, release 1.1's RTL through the unchanged
flow) → functional pass (``5_3_functional.odb``) → threshold repair (``5_4_setup_vt.odb``) → power
recovery pass (``5_5_power_size.odb``, ``5_6_power_vt.odb``) → the base's final stage
(``6_final.odb``) → the revision's pass on that final database.

1. The reference. ``make reference`` synthesizes the changed RTL (``flow/rtl.f``) with the
   layout's own script, flow/synth.tcl, into ``build/vps-reference/1_synth.v``. It is the target of
   the patch and, in both sign-off configurations, ``files.synth``: the command's ``equiv`` proves
   each patched netlist against it, and ``rtl`` proves it against the RTL. The base itself is
   built from release 1.1's RTL: the two modules that change are kept as they were in
   ``rtl/release_1_1`` and listed in ``flow/rtl_1_1.f``, which synthesizes byte-identical to release
   1.1's netlist.
2. Finding the cone (eco/functional_patch.py). The routed base's netlist (written from its
   database by eco/start_netlist.tcl) and the reference are read as cells of the kit's Liberty.
   Registers, clock gates, macros and input ports cut the logic and take the same random values in
   both netlists, matched by name, with ``scan_enable`` held at 0; every net then has a signature
   over 16,384 vectors. A compare point is an input of a register, clock gate or macro (clock and
   scan pins aside) or an output port (scan outputs aside). The points whose signatures differ have
   changed. The patch is the reference's fan-in cone of those points, traced back until a net whose
   signature some net of the base also has, which is reused as it is, or its complement, which gets
   an inverter. The signatures find the cone and prove nothing; the sign-off command's ``equiv``
   does.
3. Mapping the cone for the layout. The reference was mapped for the whole block's period with no
   wires, and its cone carries ripple carry chains: copied as it was, the patch missed setup by up
   to 256 ps on the placement's wire estimate. ABC maps the cone again on its own for delay (target
   150 ps, the synthesis's cells and exclusions). Since release 1.3 it first balances the cone's
   logic for delay (``&b -d``, ``&syn2``, ``&b -d``, ``&dch -f``, then ``map``;
   ``FUNCTIONAL_REMAP_SCRIPT``), which shortens the carry chains: ABC's own estimate of the cone
   fell from 343 to 265 ps, for 298 cells in place of 238 and 32.1 um2 in place of 27.7. At the
   changed register inputs, on the placement's estimate at 937.5 ps, the legalized patch went from
   -13.8 ps (release 1.2) to +12.7 ps.
4. Editing the database (eco/functional.tcl). The new cells and nets are created, each changed
   register input moves to its new net, and every base cell that then drives nothing is removed,
   back through the old cone. Each new cell starts at the mean position of the cells that share its
   nets and is legalized with every other cell locked; fillers leave for the legalization and come
   back, with their names and places, wherever no new cell lands. ``repair_timing`` then sizes the
   new cells alone (every base cell is ``dont_touch``; buffering, pin swaps and cloning are off,
   since they would rewire base cells). Since release 1.3 it sizes them for the revision's period
   (``FUNCTIONAL_SIZING_PS``, 909 ps), which runs on the same cells: its margin at 937.5 ps is the
   old 40 ps plus the 28.5 ps between the periods. The sizing took the changed inputs from +12.7 to
   +19.9 ps on the estimate (release 1.2: -13.8 to -8.1 ps).
5. Routing the touched nets (eco/route_rounds.sh, eco/route_incremental.tcl). The global router
   follows the edits from ``global_route -start_incremental``, after the fillers leave, to
   ``-end_incremental``, once the touched nets (nets of new or removed cells, the changed inputs and
   the reused nets) have lost their wires; it gives them new guides, and every other net keeps its
   wires and guides (``eco/5_3_placed.odb``). The detailed router then routes the nets without wires
   and checks every net against every other, moving unchanged nets where it must. In this kit's
   router that route stopped with DRT-1231, a pin without an access point, on a net that the patch
   did not touch (runs r04, r05, r15 and r16: ``list_manager.head_first[11]_reg/SE`` on
   ``net529``). The cause, as far as the router's logs and one edited database show it (run r17;
   the router's source is not installed, so the box size is its documented default): the base
   route left a point of that net's own wire exactly on the edge of one of the detailed router's
   first-iteration boxes (seven gcells from the grid's origin), inside the SE pin. The box beyond the edge then takes the pin as one of its own, finds
   none of the pin's access points inside, and stops; a full route never meets this, since its
   first iteration starts with no wires. The pin keeps its 31 access points in the ECO database,
   and fillers, neighbours, new cells and other nets' wires are the same around it as in the base
   route. With that one wire point moved and nothing else changed, the first iteration ran past the point
   where round 1 had stopped (that run was ended at 70% of the iteration, for memory). Each
   round now routes again from its guides every unchanged net with a wire point on such a box edge
   inside one of its own standard-cell pins (``net529`` alone on this patch), and a round that still
   stops with DRT-1231 names the pin's net and ends; the next round, in a fresh session from the
   placed database, routes that net again too. eco/route_rounds.sh runs up to four rounds
   (``FUNCTIONAL_ROUTE_ROUNDS``), and a round that leaves a router violation fails.
   eco/functional_finish.tcl fills the gaps with ``FUNC_FILLER_`` cells, checks and extracts.
6. Threshold repair (eco/setup_vt.tcl with ``SETUP_TARGET_PS=21.0``). The endpoints that the patch
   took below 21.0 ps of setup slack at the slow corner, 0.7 ps under release 1.1's worst, get LVT
   cells of their paths swapped for SLVT twins of the same footprint, as in the revision's pass.

``signoff/vps.toml`` holds the patched base to release 1.1's routed base in ``[frozen]``: ports,
pins, pin order, outline, clock tree, M8 and M9, and the placement of every start cell, with the
removed logic cells named under ``except``. Fillers are not start cells of that item.
``make check-functional-unchanged`` compares the macros and the grid below M8.

Figures of the pass, from release 1.2's clean build (run r16; its trial on release 1.1's routed
base gave the same figures):

==========================================  =====================================================
figure                                      value
==========================================  =====================================================
compare points, changed                     8,763, 58 (56 scissor bits of two lanes, ID bits 0, 1)
reference cone, new map                     170 cells, 238 cells (ABC: 343 ps, 27.7 um2)
cells added                                 293 (238 of the new map, 55 inverters of base nets)
cells removed                               158 (the old cones, listed in the frozen table)
cells resized                               8 (threshold swaps of the repair step)
start cells moved                           0
cell area added                             +10.28 um2 (+0.14%): 7,377.99 um2 from 7,367.71
nets routed                                 585 touched nets, and in the second round one
                                            unchanged net (``net529``, after DRT-1231 on
                                            ``list_manager.head_first[11]_reg/SE``); the router
                                            moved 336 more, 922 in all (sign-off's count)
setup at the changed inputs, SS             +36.6 before; -6.5 routed; +21.1 after the repair
worst setup, SS, base                       +21.7 before; +21.1 after the repair (sign-off)
worst hold, FF, base                        +6.3 before; +5.8 after (sign-off)
run time, eight threads                     about 3 min to find and map the patch, 3 to place,
                                            8 for the first route round and 25 to 32 for the
                                            second, 3 to fill and extract, 2 to repair; a full
                                            detailed route of the block takes 40 min (r14)
==========================================  =====================================================

The paths through the changed cone, before and after, are in
``build/vps/reports/5_3_functional_before.rpt`` and ``5_3_functional_after.rpt`` (each changed
register input with its setup slack at SS and hold slack at FF, and the worst path of each), and
the threshold repair's swaps in ``5_4_setup_vt.swaps``. Each added cell and the changed inputs
that it serves are listed in ``5_3_functional_patch.txt``.

r15 routed the touched nets alone, every other net held as special wiring, and spliced the result
into the DEF. The sign-off command then found 255 to 407 corner-spacing (and end-of-line) faults
between routed and held nets, since the router applies those rules only among ordinary wires
(r15 record). Routing in the database, as above, leaves none (r16).


The power recovery pass
-----------------------

Release 1.3 gives back power on the base's routed database, after the functional pass and its
threshold repair and before the base's final stage, in two steps of eco/power_recovery.tcl, each a
session with its own stage database. The revision's pass then runs on the recovered base.

1. Which cells. The clock network (traced from each clock's source port through buffers,
   inverters, delay cells and clock gates), clock gates, delay cells, ties and macros keep their
   masters, and so do the cells between each port and its first or last register, those registers
   included, traced through the netlist from the ports (clock ports and ``scan_enable``, whose
   first registers are every register of the block, aside). The port cones stay as released so
   that pin loads, output drives, the abstracts and the timing models stay too; the scan outputs
   keep their port buffers. The queries are in eco/power_common.tcl; no cell is named.
2. How a change is judged. Every query runs with the revision's constraints, 909 ps, since the
   revision's pass can only swap cells back within its budget. A change stands only if every path
   through the cell keeps the band at the slow corner with scan enable at 0. The size step's band
   is +25 ps: the revision's +10 ps, the 14 ps that release 1.2's route took from paths near the
   patch, and 1 ps to spare. The Vt step's is +15 ps: no route follows it, and the final stage only
   extracts the same wires again; 5 ps stay to spare. The histogram of run r17 puts 2,358 cells of
   release 1.2's base under +20 ps at 909 ps and 4,412 under +30 ps; those keep their masters.
3. Tiers. Timing the block again after each change is slow here (a first form, one change at a
   time, had not finished 1,095 candidates after four minutes), so the pass changes cells in
   tiers of slack (400, 300, 200, 150, 100, 75, 60, 50, 40, 35, 30, 25 and 20 ps,
   down to the band): a tier changes every cell whose worst path has the tier's slack, times the
   block once, and each path now under the band gives back every other change of that tier on it,
   until no path is under it. The changes on a path are the path's own cells and the drivers of
   their other inputs, since OpenSTA carries the slowest input transition of a cell to its output.
   A cell whose change went back may take its next option at a lower tier.
4. Checks after the tiers, repeated until nothing more is undone:

   - hold at the fast corner with scan enable free, which covers the shift mode's paths: a
     change goes back if an endpoint that it reaches falls below +5.3 ps (release 1.2's +5.8 ps
     less 1 ps, and 0.5 ps to spare) and below its own start; the changes that a hold path reaches
     include the changed loads of its nets, whose smaller input capacitance speeds the path up;
   - slew, capacitance and fanout: the change of a violating net's driver goes back;
   - setup: a path under the band gives back every change on it.

   Then the base's own period, 937.5 ps: a change on a path under +21 ps there goes back.
5. Size step (``5_5_power_size``). Smaller drives of the same family and threshold that the flow
   may use (no ``*xp*`` or ``*x1p*`` cell), no wider than the old cell, at the old origin; smallest
   first. XNOR2x2 and XOR2x2 stay, since their x1 forms are wider. The fillers leave before
   ``global_route -start_incremental``; the resized cells' nets lose their wires and get new guides
   at ``-end_incremental`` (``eco/5_5_power_size_placed.odb``); eco/route_rounds.sh routes them
   as in the functional pass, and eco/route_finish.tcl fills the gaps with ``POWER_FILLER_`` cells,
   checks and extracts.
6. Vt step (``5_6_power_vt``), on the size step's extraction. Each LVT cell may take its RVT twin,
   and each SLVT cell its RVT or else its LVT twin, registers included; a twin must have the same
   footprint and pin shapes, so no net or wire changes.

Release 1.4 changes the pass in three places, each measured on release 1.3's databases (the Vt
step run again from r18's size step, and the revision's pass on each result) before the build.

- Slew undos per net. r18's Vt step gave back 508 changes for slew, but they were 17 drivers and
  the loads on their nets, given back because the driver had already gone back for another pin of
  the same net. A load can't mend a slew, since an RVT load has the smaller input capacitance. A
  violating net now gives back its changed driver first, then the changed drivers of that driver's
  inputs, and its loads only when nothing else is left. On r18's start this alone took the base's
  leakage from 395.38 to 388.82 uW at SS, with 19 changes undone for slew.
- Lower tiers in the Vt step. An LVT cell given back in a tier tries its RVT twin again at the lower
  tiers (r18 gave back 10,615 changes in its tiers). The size step keeps one try per option, since
  every extra change there adds nets to its route. A path under the band that has no change on it
  and has lost slack since the start gives back the changes one cell further back. With both, the
  base leaked 376.66 uW (47.8% of release 1.2's) and the revision 383.60 uW (48.4%), against
  targets of 394.34 and 396.24 uW, and the revision's pass took 131 swaps in place of 105. The bands
  are release 1.3's.
- Cells near the crossing registers' clock nets. In r18 the skew between the trees rose from 27.1
  to 28.1 ps at SS through the size step (the release's 26.0 ps was release 1.2's figure). Its
  route remade the pin connections of 36 clock nets above the crossing registers' leaves (22 in the
  ``axi_aclk`` tree, worth 0.63 ps) and changed the coupling of 92 others (0.38 ps); only four of
  the 59 leaf nets were routed again, and the RVT crossing registers of the Vt step moved their
  arrivals by 0.03 to 0.23 ps, toward the other clock. The size step now keeps out every cell on a
  net within 1 um of a clock net between a crossing register and its clock port
  (eco/power_clock_guard.tcl, found on the routed wires): every net that r18's route moved lay
  within 1 um of a rerouted one. On r18's start this kept 17,194 cells and 471 of the 779 resizes
  out of the step, about 7.5 uW of its leakage gain.

In release 1.4's trial build (r19 record) the size step kept 17,581 more cells out for the clock
guard and resized 280, its route took one round, the Vt step moved 29,371 cells to slower twins
with 6 drivers given back for slew and 1,942 cells retaken at lower tiers, and the skew between the
trees moved by 0.1 ps through the pass. The standard cells other than the spares then leaked
375.2 uW (base) and 379.0 uW (revision) at SS, and the revision's pass took 85 swaps.

The 12 slew violations that the pass's own timing found after r18's size step and not after its
Vt step were all inputs on one net, ``net3705``, on which ``place3706`` drives 43 NOR2x1 inputs
(49.5 fF) and which the size step had taken from BUFx6f to BUFx2. The size step judged that change
on the old extraction, where the worst input read 316.2 ps against the kit's limit of 320 ps. Its
route changed the net's wiring (7.75 fF of wire in place of 7.67 fF), and the worst input then read
321.9 ps. The Vt step gave 40 of the 43 loads their RVT twins, whose input capacitance is 0.03 fF
lower each (1.2 fF in all), which took the worst input to 311.1 ps on the same extraction and on the
final one. No change was undone for them, and the BUFx2 stayed. The size step's electrical check
keeps no margin for its own route, which is listed as open.

Buffers are made smaller but none is taken out: OpenROAD's ``remove_buffers`` joins two nets, and
the pass can neither judge a removal before it is made nor undo one in its timing loop.

Figures of the pass in release 1.3's build (run r18; slack in ps at SS, power in uW at SS 100 C
with the sign-off workload, from ``make power-report`` and the same check on the size step's
database):

==========================================  =====================================================
figure                                      value
==========================================  =====================================================
candidates, kept out                        39,604; 6,970 (1,797 clock network, 5,173 port cones)
size step                                   779 cells resized (751 buffers, 16 inverters, 10
                                            others), 33 undone for slew; cell area 7,369.78 to
                                            7,280.87 um2
nets routed                                 1,130, one round, 0 router violations, 32 min on
                                            eight threads (a full detailed route: 40 min, r14)
Vt step                                     26,974 cells to slower twins (25,763 LVT to RVT,
                                            1,026 SLVT to RVT, 185 SLVT to LVT; 4,478 registers);
                                            508 undone for slew, none for hold or setup
setup at 909 ps (own)                       -6.4 before; -8.4 after the size step's route;
                                            -7.4 after the Vt step
setup at 937.5 ps                           +21.1 (sign-off, base); release 1.2: +21.1
hold at FF                                  +6.0 before; +10.6 after (sign-off, both modes)
standard cells' leakage, SS                 788.67 (release 1.2); 755.21 after the size step;
                                            395.38 after the Vt step (50.1%)
standard cells' total power, SS             13,135.8 (release 1.2); 13,090.6 after the size step;
                                            12,346.4 after the Vt step (-6.0%)
the same at TT, leakage and total           89.62 and 15,250.1; 86.51 and 15,228.5; 42.41 and
                                            14,911.5
run time, eight threads                     6 min to choose and 32 to route the size step, 1.5
                                            to fill and extract, 7.5 for the Vt step
==========================================  =====================================================

By unit, the base's standard-cell leakage at SS fell from 204.4 to 45.3 uW in the list manager,
from 167.1 and 153.7 to 89.5 and 92.2 uW in the two lanes, and from 81.6 to 35.9 uW in the top
level's registers; the clock tree (64.2 uW) and the port cells (7.5 uW) kept theirs. The slack
histogram after the pass is in the r18 record. The pass's lists of changes are written to
``build/vps/reports/5_5_power_size.changes`` and ``5_6_power_vt.changes``, its figures to
``5_5_power_size.rpt`` and ``5_6_power_vt.rpt``.

The revision's pass, ``setup_vt``
---------------------------------

Timed at 909 ps on its own extracted parasitics, release 1.3's recovered base misses setup by up
to 7.4 ps on 6 endpoints, and 40 endpoints are under 11 ps. Of the 36 under 10 ps, 31 are the
constant adders of the re-projection lanes (``lanes[n].lane_unit.edges[n].constant_adder.first``),
whose paths start at a shift register (``x_shifts_1`` or ``y_shifts_1``) that drives 38 to 50
adder inputs through one buffer and about 90 ps of wire and then run through some 20 cells of the
adder; two are the scissor's upper bounds (``copy_2``) behind the functional pass's cone (-4.6 ps
at worst, against -5.9 ps in release 1.2); one each is a list macro's address, a seam limit and a
carry register (``make slack-histograms``). The power recovery pass left their paths as they
were, since their slack is under its band.

The pass swaps cells on those paths for their next faster twin, SLVT for LVT and LVT for RVT,
slowest cell first, until every endpoint has 11 ps of setup slack at the slow corner
(``ECO_SETUP_TARGET_PS``: the specification's 10 ps and 1 ps for the difference between the pass's
timing and the sign-off command's). A twin is taken only if its footprint and pin shapes equal the
old master's, so no net or wire changes and the base's extraction stays valid during the pass.
Registers, clock cells and delay cells keep their masters (``SETUP_VT_REGISTERS=1`` would let a
path's launch register swap once no logic cell is left; release 1.3 does not set it). After each
round, an endpoint whose hold slack falls below 15 ps and below its own value in the base gets
the swapped cells of its hold path back. No cell was moved, resized or added, so the pass has no
placement or routing step, and the base's wiring stands unchanged.

================================  ==================  ==================
figure (909 ps)                   recovered base      after the pass
================================  ==================  ==================
setup, func, SS (own)             -7.4 ps, 6 ends     +11.0 ps
setup, func, SS (sign-off)                            +11.0 ps
hold, FF (sign-off)               +10.6 ps            +10.6 ps
swaps                                                 105 (release 1.2: 51)
sizes, buffers, moves                                 0
cells touched                                         105 of 51,377 (0.20%)
cell area added                                       0 um2
SLVT share                        1.3%                1.4%
================================  ==================  ==================

The figures come from run r18 (r18 record). In release 1.2 (r16) the pass stopped at +1.2 ps,
with no LVT cell left on the scissor's path; release 1.1 (r11, r13) reached +10.4 ps with 42
swaps. The swap list is written to ``build/vps-eco/reports/1_setup_vt.swaps``.
