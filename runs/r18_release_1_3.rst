r18: release 1.3, the power recovery pass and the revision's margin
===================================================================

r18 builds release 1.3: the functional pass with its cone mapped again after delay-oriented
balancing and sized for 909 ps, the power recovery pass (size step, its route, Vt step) on the
base's routed database, and the revision's pass on the recovered base. Slack is in ps at the slow
corner (SS) for setup and at the fast corner (FF) for hold, in ``func``; power in uW for the
standard cells (macros left out) unless marked; "sign-off" marks the sign-off command's figures, the
others are the passes' own OpenSTA reports on their extraction.

How it was built
----------------

One clone of the repository (eight threads for the flow):

1. at commit 8fc724d, ``make route reference`` built the routed base (release 1.1's RTL through the
   unchanged flow) and the reference. A first attempt was stopped by the kernel for memory in the
   detailed route, beside two other routes; the second ran beside one;
2. at commit 8e14014, ``make final eco-revision`` built the functional pass and its threshold
   repair, and was stopped in the size step to change the pass's electrical check;
3. at commit b5c89b8, the same command built the threshold repair again (its script had changed)
   and every later stage: the power recovery pass, the base's final stage and the revision. The
   stamps of the routed base and of the functional pass were unchanged, so make did not build them
   again;
4. at commit 10b6879, ``make eco-revision`` built the revision again with its setup target at
   11 ps (the pass at 10 ps had stopped at +10.0 ps on its own timing);
5. at commit 132b5a4 (the revision's budget constants), ``make signoff-update`` built nothing and
   ran the project's own scripts and ``signoff run --record`` on both configurations;
   ``make views``, ``make views-diff`` against release 1.2's views, ``make test-bench``,
   ``make power-report``, ``make slack-histograms`` and ``signoff run --release`` on both
   configurations ran beside it;
6. the own scripts stopped at the scan shift on both layouts (its cell wrappers could not take an
   RVT register); at 24a223c, which changes only that script, ``make own-checks`` and
   ``make own-checks-eco`` ran again and passed.

The stage inputs at 24a223c are those of b5c89b8 and 10b6879; later commits change documents,
records, the scan shift script and tests.

The functional pass
-------------------

========================================  ==========================  ==========================
figure                                    release 1.2 (r16)           release 1.3 (r18)
========================================  ==========================  ==========================
cone, new map                             238 cells, ABC 343 ps       298 cells, ABC 265 ps
cells added, removed                      293, 158                    353, 158
changed inputs, estimate, legalized       -13.8                       +12.7
changed inputs, estimate, after sizing    -8.1 (for 937.5 ps)         +19.9 (for 909 ps)
changed inputs, routed and extracted      -6.5                        +4.9
threshold repair (to 21.0 at 937.5 ps)    8 swaps                     4 swaps, +22.1
route rounds, time                        2 rounds, 41 min            1 round, 33 min
========================================  ==========================  ==========================

Round 1 routed ``net529`` again from its guides, as the new selection in eco/route_incremental.tcl
found it (a wire point on a first-iteration box edge inside ``list_manager.head_first[11]_reg/SE``),
and ended with 0 router violations: no DRT-1231 (r17 record).

The revision's margin
---------------------

Paths under +10 ps at 909 ps on the recovered base before the revision's pass (36 endpoints,
``make slack-histograms``; paths read with ``report_checks`` on the base's extraction):

==============================  =========  ==================================  ==================================
class                           endpoints  cause                               fix
==============================  =========  ==================================  ==================================
constant adders and one carry   32         wire and depth: a shift register    Vt swaps on the path in the
of the lanes (``edges[n]``,                drives 38 to 50 adder inputs        revision's pass, as since release
-7.4 ps at worst)                          through one BUFx10 and about 90 ps  1.1
                                           of wire, then 18 to 21 cells of
                                           the adder
scissor upper bounds            2          depth of the functional pass's new  cone mapped again after balancing
(``copy_2``, -4.6 ps)                      cone (a ripple chain of MAJ         and sized for 909 ps in the
                                           cells), and the route's detours     functional pass; then Vt swaps in
                                           (the routed patch lost 15 ps        the revision's pass
                                           against its estimate)
list macro address              1          three hold delay cells (HB4xp67,    Vt swaps of the path's logic cells
(``lists[3]``, ``addr_in[3]``,             300 ps) that the macro's hold       in the revision's pass
+3.2 ps)                                   needs
seam limit (``x_limits[64]``,   1          a weak driver: the launch register  Vt swaps of the path's logic cells
+10.0 ps)                                  (SDFHx1) drives 16 fF with 165 ps   in the revision's pass
                                           of slew, 132 ps to its output
==============================  =========  ==================================  ==================================

What each step gave the scissor's paths (the worst changed register input of the functional pass,
slow corner; the estimates use the placement's wires):

==========================================  =========  =========
step                                        r16        r18
==========================================  =========  =========
legalized patch, estimate, 937.5 ps         -13.8      +12.7
after sizing the new cells, estimate        -8.1       +19.9
routed and extracted, 937.5 ps              -6.5       +4.9
after the threshold repair, 937.5 ps        +21.1      +22.1
base at 909 ps, worst ``copy_2``            -5.9       -4.6
revision at 909 ps (sign-off, whole block)  +1.2       +11.0
==========================================  =========  =========

The new map gave 26.5 ps, the sizing for 909 ps 7.2 ps (5.7 ps in r16 for 937.5 ps). The revision's
pass then took every endpoint to +11 ps on its own timing, +11.0 ps in sign-off, with 105 swaps; the first attempt of this release met the target, so no second one
(``SETUP_VT_REGISTERS``) ran.

The power recovery pass
-----------------------

Size step, at 909 ps with a band of +25 ps (6 min to choose, 32 min to route, 1.5 min to fill and
extract; a full detailed route of the block takes 40 min, r14):

- 39,604 candidates, 6,970 cells kept out (1,797 clock network, 5,173 port cones); 1,255 with a
  smaller drive, 779 resized: 751 buffers (261 BUFx16f, 189 BUFx3, 143 BUFx5, 125 BUFx6f,
  23 BUFx12f, 7 BUFx24, 3 BUFx10, 2 BUFx12), 16 inverters, 8 AO21x2, one NAND2x2 and one AND2x4;
  33 changes undone for slew;
- 1,130 nets routed again in one round with 0 router violations;
- logic cell area 7,369.78 to 7,280.87 um2 (-88.9 um2).

Vt step, at 909 ps with a band of +15 ps, on the size step's extraction (7.5 min):

- 26,974 cells changed: 25,763 LVT to RVT, 1,026 SLVT to RVT, 185 SLVT to LVT; 4,478 of them
  registers;
- tiers: 6,211 cells changed at 400 ps (29 undone), 3,647 at 100 ps (715 undone), 2,343 at
  15 ps (2,306 undone);
- checks: 508 changes undone for slew (RVT drivers of large loads), none for hold, none for
  setup, none at 937.5 ps.

================================  ==========  ==========  ==========  ==========
own timing, SS                    start       size, old   size,       after Vt
                                              extraction  routed
================================  ==========  ==========  ==========  ==========
setup at 909 ps                   -6.4        -6.5        -8.4        -7.4
setup at 937.5 ps                             +22.0                   +21.1
hold at FF                        +6.0        +6.0        +8.1        +10.6
slew violations at 909 ps         0           0           12          0
================================  ==========  ==========  ==========  ==========

The worst endpoints at 909 ps before and after the pass are the constant adders of the
re-projection lanes, which the revision's pass takes above +11 ps. The size step's route cost the
worst one 1.9 ps on its new extraction, and the pass's own timing found 12 slew violations at
909 ps on the routed size step; its report after the Vt step shows none, and the sign-off
command's electrical check passes on both revisions. Why the 12 went was not examined.

Power
-----

From ``make power-report`` (the sign-off command's power check, alone, with the slow corner as
its power corner, split by ``scripts/power_split.py``) and the sign-off runs' own power tables at
TT; the stages before the final one by the same check run on their databases (``--only power``,
``-D build=`` a folder whose ``6_final.odb`` is the stage's database).

============  ==========  ==========  ==========  ==========  ==========  ==========
base          release     start of    after the   after the   size step   Vt step
              1.2 (r16)   the pass    size step   Vt step
============  ==========  ==========  ==========  ==========  ==========  ==========
leakage, SS   788.67      788.75      755.21      395.38      -33.54      -359.83
total, SS     13,135.8    13,135.8    13,090.6    12,346.4    -45.2       -744.2 
leakage, TT   89.62       89.57       86.51       42.41       -3.06       -44.10 
total, TT     15,250.1    15,251.1    15,228.5    14,911.5    -22.6       -317.0 
============  ==========  ==========  ==========  ==========  ==========  ==========

"Start of the pass" is the base after the functional pass and its threshold repair
(``5_4_setup_vt.odb``), "after the size step" ``5_5_power_size.odb``, each measured by the same
check as the final layout.

====================  ==========  ==========  ==========
revision              release     release     change
                      1.2 (r16)   1.3 (r18)
====================  ==========  ==========  ==========
leakage, SS           792.47      401.46      -49.3%
total, SS             13,521.2    12,723.0    -5.90%
leakage, TT           90.30       43.48       -51.8%
total, TT             15,718.4    15,371.9    -2.20%
====================  ==========  ==========  ==========

Targets: leakage at SS at most half of release 1.2's (394.34 and 396.24) and total power at SS at
least 3% lower. Total power: met, -6.01% and -5.90%. Leakage: missed by 1.04 uW in the base
(50.13%) and by 5.22 uW in the revision (50.66%, whose pass swapped 105 cells to faster ones).

What limits the leakage (base, SS, ``scripts/kept_out_list.tcl`` and ``power_split.py --kept``):

===============================  ======  ==========  ==========
cells, base after the pass       cells   leakage SS  total SS
===============================  ======  ==========  ==========
clock network (kept out)         1,797   64.22       4,287.8
port cones (kept out)            5,173   75.83       1,402.6
candidates left LVT              17,155  173.61      2,645.2
candidates left SLVT             463     31.78       104.7
candidates now RVT               26,789  49.93       3,906.0
===============================  ======  ==========  ==========

The cells that the pass must keep out leak 140.1 uW, 35% of what is left. The candidates left LVT
or SLVT lie on paths that the band holds: the histogram below puts 6,023 cells under +20 ps at
909 ps in the base (the revision's paths), and 508 RVT swaps went back for slew. Reaching half would
need about 130 more LVT candidates on RVT (about 0.008 uW each), or the kept-out cells.

The sign-off command's figures, in mW:

======================  =========  =========  =========  =========
figure                  base TT    base SS    rev. TT    rev. SS
======================  =========  =========  =========  =========
power_mw                71.185     68.617     72.720     70.068  
leakage_power_mw        1.589      1.942      1.590      1.948   
internal_power_mw       44.131     42.350     45.490     43.655  
switching_power_mw      5.665      4.525      5.839      4.665   
clock_power_mw          5.227      4.288      5.388      4.418   
sequential_power_mw     5.657      4.601      5.831      4.740   
combinational_power_mw  4.027      3.458      4.153      3.566   
macro_power_mw          56.273     56.271     57.348     57.345  
======================  =========  =========  =========  =========

Sign-off
--------

========================================  ==========================  ==========================
figure (sign-off)                         base, 937.5 ps              revision, 909 ps
========================================  ==========================  ==========================
verdict (``--record``)                    SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks
verdict (``--release``)                   SIGNOFF PASS, 30 checks     SIGNOFF PASS, 30 checks
setup, SS                                 +21.1 (release 1.2: +21.1)  +11.0 (release 1.2: +1.2)
hold, FF                                  +10.6 (release 1.2: +5.8)   +10.6
frozen against its start                  353 added, 158 removed,     105 resized (Vt), 0.20% of
                                          27,087 resized, 0 moved     51,377; area +0.0%
cell area                                 7,293.51 um2 (-84.48)       7,293.51 um2
IR drop                                   1.45%                       1.49%
utilization                               56.1%                       56.1%
wire length, vias                         389,738 um, 538,745         the same
========================================  ==========================  ==========================

The revision's pass swapped 105 cells (release 1.2: 51) to reach +11.0 ps on its own timing:
setup at 909 ps went from -7.4 to +11.0 ps, no cell was restored for hold.

Own scripts (``make own-checks``, ``make own-checks-eco``, at 24a223c): four-state, scan shift
(1,544 cycles, both layouts), SLVT share 1.3% and 1.4% (RVT 52.2% and 52.1%), floorplan,
``check-functional-unchanged``, ``check-eco-unchanged`` pass. The skew between the trees at the
crossing registers is 28.1 ps at SS and 17.0 ps at FF against 30 ps (release 1.2: 26.0 and
15.8 ps): the tree's cells are unchanged (the sign-off command's frozen clock tree), but the
arrivals at two crossing registers moved by about 1 ps, one of them now an RVT register with a
smaller clock pin, and the size step's route may move clock wires.

Views
-----

``make views`` built and checked both revisions' views. ``make views-diff`` against release 1.2's
views (r16) found both abstracts equal (1,163 pins, 1,175 pin rectangles). The models changed most
on the AXI address inputs, whose read path goes through the functional pass's cone that was mapped
again; at SS, in ps:

=====================================  ===========  ===========  ==========
arc                                    release 1.2  release 1.3  change
=====================================  ===========  ===========  ==========
setup, ``axi_araddr[3]`` fall          323.5        300.2        -23.3 (the worst setup arc)
setup, ``axi_araddr[2]`` rise          295.6        271.3        -24.3
hold, ``axi_araddr[4]`` fall           159.1        186.5        +27.4
hold, worst arc (``axi_aresetn``)      290.2        289.3        -0.9
=====================================  ===========  ===========  ==========

Every other group moved by 5.6 ps at most (the credit inputs' hold arcs), clock-to-output of the
AXI outputs by 8.2 ps, the copy data outputs by 2.8 ps, the primitive inputs by 1.8 ps. The
figures are the same for both revisions.

Slack histogram after the pass
------------------------------

Standard cells by the worst setup slack through them (``make slack-histograms``, 49,580 cells):

==============  ==============  ==============  ===============
slack (ps)      base, 937.5 ps  base, 909 ps    revision, 909 ps
==============  ==============  ==============  ===============
under 0         0               145             0
0 to 10         0               1,140           0
10 to 20        0               4,738           4,926
20 to 30        320             4,677           5,119
30 to 40        1,285           3,201           3,514
40 to 50        5,268           2,203           2,263
50 to 100       12,128          5,698           5,946
100 to 200      8,838           8,036           8,062
200 to 400      10,859          9,588           9,596
400 and more    10,263          9,535           9,535
no path         619             619             619
==============  ==============  ==============  ===============

The pass moved cells from the upper bins into 10 to 50 ps at 909 ps, as its band allows.

Bench
-----

``make test-bench`` in the same clone: all 11 faulty copies of the RTL fail as required.
