r15: the functional pass, worked out on release 1.1's routed base
==================================================================

r15 is the set of trial runs that shaped the functional pass of release 1.2, each from release 1.1's
routed database (``5_route.odb`` of run r14's clean build; ``flow/rtl_1_1.f`` synthesizes
byte-identical to release 1.1's netlist) and the synthesis of the changed RTL with flow/synth.tcl.
They ran by hand, stage by stage, with six to twelve threads, on the scripts of the commits that
followed them. Slack is in ps at the slow corner (SS) for setup and at the fast corner (FF) for
hold, in ``func``; "sign-off" marks the sign-off command's figures, the others are the pass's own
OpenSTA reports on its extraction.

Finding the cone
----------------

eco/functional_patch.py compared 8,763 points (register, clock-gate and macro inputs, output
ports) of the routed base's netlist and of the reference over 16,384 random vectors, with
``scan_enable`` at 0 and the scan outputs left out. 58 points changed, as the RTL change predicts
and no other: the 56 scissor upper-bound bits of the two lanes' stage-2 copy registers
(``lanes[n].lane_unit.copy_2[250..277]``) and bits 0 and 1 of ``axi_rdata``, which hold the ID on a
read of offset 0. The first run matched the routed scan outputs against the reference's tied ones
and stopped; scan outputs are now left out (``--inserted``), as the sign-off command's
``[[inserted]]`` does.

The reference's cone, copied as it was
--------------------------------------

=====================================  ===========  ===============  =================================
variant                                cells        worst setup at   note
                                       added /      the changed
                                       removed      inputs
=====================================  ===========  ===============  =================================
routed base, its extraction            n/a          +36.6            placement estimate +44.2
carry in below the LSB (RTL as         225 / 158    -256.3 placed,   an 8-stage MAJ ripple in the
released), reference cone copied                    -134.2 routed    reference's adder
offset + 1 into the old adder form     404 / 248    -290.4 placed    rejected, RTL left as released
carry in, cone mapped again by ABC     293 / 158    -13.8 placed     taken
for delay (150 ps target)
=====================================  ===========  ===============  =================================

The reference maps the whole block for its period with no wires, so ABC left the x_hi and y_hi
adders as ripple chains; on the placed patch they cost 300 ps. Synthesizing the reference for
600 ps instead gave the same cone (same cell counts), since ABC still saw the path within its
target. Mapping the cone again on its own for delay gave a 343 ps cone in ABC's estimate, and
ABC's balancing scripts (``&sopb``, ``&dsdb``, ``balance``) brought it to 305 ps at most, so the
default script stays. ``repair_timing`` restricted to the new cells (every base cell
``dont_touch``) then took the placement estimate from -13.8 to -8.1 ps with 7 resizes; its
buffering and pin swaps stopped on base cells (RSZ-3006, ODB-0370) and are off.

Routing the touched nets
------------------------

- An incremental ``detailed_route`` on the patched database stopped after 16 minutes with
  DRT-1231 on ``list_manager.head_first[11]_reg/SE``, an unchanged flip-flop away from the patch,
  with 806 violations open at 70% of its first iteration (22.8 GB): the same failure as r04 and r05.
- With every other net held as special wiring, the router reached 39 violations and stayed there in
  its stubborn-tile iterations: held M2 and M3 wires lay over the new cells' pins.
- Releasing also the nets whose M1 to M3 wiring crosses a new cell (776 to 928 nets, 1,293 to 1,513
  routed in all) routed with 0 violations in 17 minutes and 14 GB.
- Counting the wires of the written database then showed only the routed nets with wires: the
  session had dropped the held nets' ordinary wires, and the timing read on it (+79.3 ps setup,
  -47.8 ps hold) was that of a block without wires. The route step now splices: the placed DEF keeps
  every held net's wiring, and the touched nets' entries and the via definitions come from the
  router's session.

The layout of the pass and the sign-off command
-----------------------------------------------

=================================  ==========================  ==========================  ==========================
figure                             trial A: held nets without  trial B: with patches,       trial C: with patches,
                                   patches                     two routing rounds           held shapes grown by 2 nm
=================================  ==========================  ==========================  ==========================
cells added, removed, resized      293, 158, 6 (sign-off)      293, 158, 6                  
start cells moved                  0 (sign-off)                0                            
nets routed                        1,513 in 17 min             1,513, then 1,516 with 3     
                                                               held nets, 51 min in all
changed inputs after the route     -0.6                        +7.4                         
setup SS after the repair, base    +21.6 (sign-off), 6 swaps   +21.8, 6 swaps               
hold FF, base                      +7.1 (sign-off)             +7.2                         
revision setup SS at 909 ps        +10.0, 58 swaps             not run                      not run
sign-off on the base               28 checks pass; routing     equiv, slack, electrical,   
                                   and drc fail                corners, frozen, clocks
                                                               pass; routing fails
routing check                      407 faults (corner, end     255 corner-spacing faults,   
                                   of line, 1 spacing)         none of end of line
=================================  ==========================  ==========================  ==========================

In trial A the sign-off command passed lock, size, structure, design, equiv (the patched netlist
against the reference), parasitics, placement, electrical, slack, corners, crossings, grid,
frozen (158 removed cells under ``except``), lvs, coverage, exceptions, constrained, clocks, sdc,
macros, bench, power, ir, gatesim, mutants, rtl, goals and record, and failed routing and drc:
the deck's corner-to-corner spacing on M2 and M3 (25 and 51 markers in its 60 sampled windows)
and spacing on M4 and M5 (12 and 6). Every routing fault lay between a routed net and a held one,
never between two routed nets.

Trial B's router ended its first round with 11 violations, all against 3 held nets, which its
second round routed too and ended with none. The sign-off command's routing check still found 255
corner-spacing faults against held nets: the router holds routed nets to corner spacing only
among ordinary wires. Its drc check did not finish before the run was stopped for trial C.

Trial C grew every held metal shape, vias' metal included, by 2 nm on each side, so that the
router's spacing from the grown shape would keep the diagonal distance to the real one above the
20 nm corner rule. The grown shapes crowded the cells' pins: the router stood at 17,220
violations after its first iteration and 10,976 after its third, about four minutes each, and was
stopped. The option stays in eco/route_touched.py (``ROUTE_INFLATE_DBU``), off.

A clean ``make signoff`` of release 1.2 was started from a clone of commit d575554 and moved to
ead7f37 (the route step with the patches and its rounds) while its base was still routing. It
was stopped in the functional pass's route once trial B's sign-off showed the corner faults, so it
left no record. In the same clone ``make test-bench`` passed: all 11 faulty copies of the RTL
failed as required.

Outcome: the functional pass finds and patches the change, holds placement, clock tree, pins and
M8/M9, and meets timing, but its route of the touched nets is not clean. Three ways were tried:
an incremental detailed route of the whole database (DRT-1231 on an unchanged flip-flop, as in r04
and r05), a window of ordinary routed nets around the touched ones (DRT-1231 on the same pin),
and the touched nets alone against special copies of the held nets (trials A to C). The last
leaves faults against rules that the router does not apply to special wiring. These stay open in
``signoff/pending``.
