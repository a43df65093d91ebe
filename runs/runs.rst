Runs
====

Every run that decided something, newest last. Slack is in ps; setup at the slow corner and hold
at the fast corner, both in ``func``. Placement and clock-tree figures are the flow's own
estimates; r03's sign-off figures are the sign-off command's, on extracted parasitics. Cell area
leaves out fill and macros (7,374 um2 of macros in every run).

====  =========  ========================  =====  =====  ======  ========  =====  ==============
run   commit     stage reached             WNS    TNS    hold    overflow  DRC    cell area um2
====  =========  ========================  =====  =====  ======  ========  =====  ==============
r01   ec97570    synthesis                 n/a    n/a    n/a     n/a       n/a    5,615
r02   c4acefb    placement (CI)            +25.1  0      -10.1   n/a       n/a    6,516
r03   c4acefb    GDS and full sign-off     +28.3  0      -2.9    0         0      7,031
r04   b8bd6df    RTL freeze, sign-off      +29.2  0      +0.0    0         0      7,007
r05   04763ff    GDS, recorded sign-off    +30.7  0      +2.0    0         0      7,006
r06   04763ff+   ECO on r05, sign-off      +28.0  0      -5.6    0         0      7,246
r07   b1993ce    GDS, full sign-off        +20.6  0      +5.7    0         0      7,310
r08   5ba913f    GDS, timing sign-off      +29.3  0      +8.0    0         0      n/a
r09   5cded92    GDS, recorded sign-off    +21.7  0      +6.3    0         0      7,368
r10   d276cf5    ECO on r08, flow only     +19.2  0      -1.9    0         0      n/a
r11   2fe97cb    ECO pass on r09, 909 ps   +10.4  0      +6.3    0         0      7,368
r12   164a558    both revisions, sign-off  +21.7  0      +6.3    0         0      7,368
r13   d832c9e    release 1.0, both revs.   +21.7  0      +6.3    0         0      7,368
r14   81bed6d    release 1.1, both revs.   +21.7  0      +6.3    0         0      7,368
r15   ead7f37    functional pass, trials   +21.6  0      +7.1    0         255    7,378
r16   c37a9ed    release 1.2, both revs.   +21.1  0      +5.8    0         0      7,378
r17   5d3c92f    r16 measured, trials      +21.1  0      +5.8    0         0      7,378
r18   b5c89b8    release 1.3, both revs.   +21.1  0      +10.6   0         0      7,294
r19   d0ae57f    release 1.4 trial, both   +25.0  0      +9.6    0         0      7,488
====  =========  ========================  =====  =====  ======  ========  =====  ==============

Every setup and hold figure in the table and the records is an estimate at the memories' pins,
whose typical view's setup and hold checks the constraints do not derate (Integration Notes,
Timing models).
r02's hold figure is with ideal clocks, before the tree; the tree stage repairs it. r03's DRC
column is the router's count; the sign-off deck found 51 markers in two rules (r03 record).
r04's figures are the sign-off command's on the layout that the final stage wrote from the
routed database, without the ECO stage (r04 record).
r05's layout was taken through the final stage without the ECO stage, whose route failed
(r05 record).
r06 ran the ECO stage of the commit after its record on r05's routed database; its setup and
cell area are the flow's figures, its hold the sign-off command's (r06 record).
r07 is the first layout of the active set in the configuration unit (r07 record), and r08 the
same RTL with the gated branches delayed at their clock gates; r08 ran only the slack, clocks and
electrical checks of the sign-off command (r08 record).
r09 is one ``make signoff`` from a clean clone, SIGNOFF PASS (r09 record). ``layout.png`` held r09's
final layout, drawn by the flow's layout picture script, until r16.
r10 ran the ECO stage with ``ECO=on`` on r08's routed database; its figures are the flow's own
(r10 record). The ECO stage has since been removed from the flow, and r06 and r10 are kept as
history.
r11 is the 1,100 MHz revision, one pass of Vt swaps on r09's routed database, with the sign-off
command's figures at 909 ps (r11 record).
r12 and r13 are each one ``make signoff`` from a clean clone, which builds the base and then the
revision on its routed database. Their figures are the base's; the revision's setup at 909 ps is
+10.4 ps in both, with the same hold and cell area (r13 record). r13 also ran ``make views`` and
is release 1.0; r12 and r13 rebuilt r09's netlist.
r14 is release 1.1, the same procedure without the ECO stage and with the new views and their
checks. Its netlists, DEFs and recorded figures equal r13's (r14 record).
r15 is the set of trials of release 1.2's functional pass on release 1.1's routed base (r15
record, with ``r15_patch.png``, the patched base of its second trial, new cells in orange). Its
sign-off figures are those of the first trial's patched base: setup +21.6 ps, hold +7.1 ps, cell
area 7,377.99 um2, with routing and drc failing. No release run of 1.2 has finished.
r16 is release 1.2: the functional pass routed in the database, first as a trial on release
1.1's routed base and then in one clean clone, with both configurations at SIGNOFF PASS and
``signoff run --release`` on both (r16 record). The revision's setup at 909 ps is +1.2 ps.
r17 measures release 1.2's power and slack before the power recovery pass, and holds the pass's
trials on r16's databases and the cause of the ECO route's DRT-1231 (r17 record); its figures in
the table are r16's.
r18 is release 1.3: the functional pass with its cone mapped again and sized for 909 ps, the
power recovery pass and the revision's pass, with both configurations at SIGNOFF PASS and
``signoff run --release`` on both (r18 record, which gives the commits of each step; b5c89b8
built the passes). The revision's setup at 909 ps is +11.0 ps. ``layout.png`` is r18's final
base layout.
r19 is release 1.4's trial build, with spare groups in the base's placement and every stage after
placement built again (r19 record, with ``r19_spares.png``, the final base with the spare groups in
orange). Its layouts had tie nets named as their tie cells, which stopped the frozen check and the
scan shift; its figures are the sign-off command's on copies with those nets renamed, where both
configurations passed every check but ``record`` (and the revision's area goal, counted against
release 1.3's base). Its cell area includes the spares' 119.8 um2.
