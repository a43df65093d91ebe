r16: the functional pass routed in the database, and release 1.2
================================================================

r16 routes the functional pass's touched nets in the patched database itself, in place of r15's
special-wiring splice, and builds release 1.2 with it. Slack is in ps at the slow corner (SS) for
setup and at the fast corner (FF) for hold, in ``func``; "sign-off" marks the sign-off command's
figures, the others are the pass's own OpenSTA reports on its extraction.

The route step
--------------

r15 showed that routing the touched nets against special copies of the held nets leaves
corner-spacing faults, which the router checks only among ordinary wires, and that an incremental
detailed route of the patched database stops with DRT-1231 (a pin without an access point) on
``list_manager.head_first[11]_reg/SE``, a flip-flop that the patch does not touch. In r04 and r05
a retry in the same session, after the nets of the failing cell lost their wires, ended with 649
violations. The pass now:

1. runs ``global_route -start_incremental`` once the fillers are out, applies the patch, places
   the new cells, takes the wires off the touched nets and ends with ``global_route
   -end_incremental``, which gives those nets new guides; every other net keeps its wires and
   guides (``eco/5_3_placed.odb``);
2. runs ``detailed_route`` on that database in a session of its own (eco/route_incremental.tcl).
   If it stops with DRT-1231, the failing pin's net is written to a list and the session ends;
   the next round starts again from the placed database, takes the wires off the listed nets too,
   and the router routes them from their guides (eco/route_rounds.sh, four rounds at most). A
   round that ends with a router violation fails.

Trial on release 1.1's routed base
----------------------------------

The trial ran by hand at commit c37a9ed's scripts, eight threads, on release 1.1's routed database
(r14's clean build) with the patch of r15, while a clean clone built its base on another eight
threads.

==========================================  ==================================================
figure                                      trial
==========================================  ==================================================
place step                                  190 s; 293 cells added, 158 removed, 585 nets
                                            without wires, largest legalization move 10.96 um
route, round 1                              DRT-1231 on ``list_manager.head_first[11]_reg/SE``
                                            at 70% of the first iteration (about 7.5 min); its
                                            net ``net529`` goes to the list
route, round 2                              1,768 violations after the first iteration, 236,
                                            231, then 0 after the fourth; 32 min, 21.2 GB
                                            peak; 48 min for both rounds
changed inputs, routed                      -6.5 setup, +47.9 hold
threshold repair                            8 swaps, setup +21.1, hold +5.8
sign-off on the base (``--only``)           equiv, frozen, electrical, slack, corners, clocks,
                                            routing and drc pass; routing and drc failed only
                                            on their pending rows, which nothing fails any more
figures of that run                         setup +21.1, hold +5.8, 922 nets rerouted (585
                                            touched, ``net529``, and 336 that the router moved),
                                            0 router violations, 0 DRC markers in judged rules
==========================================  ==================================================

The router's moves of unchanged nets cost setup at the changed inputs, -6.5 ps against r15's
+7.4 with held nets, and the threshold repair took them back with 8 swaps in place of 6. Hold
at FF fell from r15's +7.1 to +5.8 ps. M8 and M9, the placement of every start cell and the clock
tree are unchanged (``frozen``).

Release 1.2
-----------

A clean clone of c37a9ed, whose flow and RTL files are this trial's, built release 1.2 with eight
threads (``build`` a link to an empty folder): ``make route reference`` from 07:57, which ran
beside the trial, then ``make signoff-update`` from 09:10. The base's routed database equals
release 1.1's (its extraction differs only in the date line), and the functional pass's DEF
equals the trial's byte for byte. ``make signoff-update`` was first called with ``RECORD="--record
--release"``, which the sign-off command refuses (a record is written in a run of its own), so
both configurations were then judged by the same commands as the target's, with ``--record`` and
seven cores each, and then again with ``--release``. ``make views`` ran beside the sign-off runs
with six threads.

==========================================  ==========================  ==========================
figure (sign-off command)                   base, 937.5 ps              revision, 909 ps
==========================================  ==========================  ==========================
verdict                                     SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks
setup, SS                                   +21.1 ps                    +1.2 ps
hold, FF                                    +5.8 ps                     +5.8 ps
cells added, removed, resized, moved        293, 158, 8, 0 (against     0, 0, 51, 0 (against the
                                            release 1.1's route)        patched base)
nets rerouted                               922                         0
cell area                                   7,377.99 um2                7,377.99 um2
change budget                               n/a                         0.10% of cells, 0% area
utilization                                 56.4%                       56.4%
static IR drop                              1.45%                       1.49%
power (with the macros counted twice)       71.5 mW                     73.1 mW
router violations, DRC markers judged       0, 0                        0, 0
synthesis cells (reference)                 43,578                      43,578
==========================================  ==========================  ==========================

The revision's pass started at -7.4 ps on 12 endpoints and swapped 51 LVT cells. Its worst
endpoint, ``lanes[0].lane_unit.copy_2[277]_reg/D``, stayed at +1.2 ps with no LVT cell left on
its path, short of the pass's 10 ps target; release 1.1's revision had +10.4 ps with 42 swaps.

Own scripts, both layouts: four-state, scan shift (1,544 cycles), SLVT share (3.7% base, 3.8%
revision), skew between the trees (26.0 ps slow, -15.8 ps fast), floorplan and the two
unchanged-layout checks passed. ``make views`` passed for both revisions (load check, test-die
route with 1,161 nets and 126 vias onto each supply's straps, model comparison at three
corners). ``make views-diff`` against release 1.1's views (r14's clean build) found both
abstracts equal; the models' largest changes are on the AXI address inputs' setup (+28.6 ps at
SS, ``axi_araddr[2]``), whose read path holds the new ID.

``signoff run --release`` then gave SIGNOFF PASS on both configurations, 30 checks each with the
record check comparing against the figures just written; nothing was open. Wall time of the
release: 19 min from synthesis to global route and 50 min of detailed route (beside the trial's
route), 41 min for the functional pass's two route rounds,
about 20 min for the rest of the pass, the final stages and the revision, 15 min for the two
recorded sign-off runs side by side and 17 min for the two release runs.

In the same clone at c37a9ed, ``make test-bench`` ran after the release runs: all 11 faulty
copies of the RTL failed, as required (``y_hi_inclusive`` and ``old_id`` among them).
