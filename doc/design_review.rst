=============
Design Review
=============

The architecture of the viewport splitter was checked against its targets and function before
any design work. Concrete cases were worked through it step by step, and its budgets, area and pin
counts, clock and power plans and its own hazards were recomputed. Each finding below is a fault
shown with a failing case. The architecture was changed for every finding except where the table
gives the reason for none, and each row names the testbench run or the flow check that covers
it. The outcome of each run is recorded with the runs.

High severity marks wrong output, lost data or a broken port protocol in normal use. Medium marks
a fault that needs a particular configuration or budget edge, or a check that could pass a wrong
design.

Architecture review
===================

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The commit waited only until no record was live. The last record is freed by its store
       read in cycle 4, so the switch in cycle 5 reached its copy in the lane (cycles 6 and 7), and
       a primitive accepted in the commit's own cycle was binned with the old split lines and
       re-projected with the new ones.
     - high
     - The commit waits for an empty pipeline, counted from acceptance to the last copy or the
       drop. It then copies the shadow set into the active set, and loads every local copy from
       the active set in the next core cycle, before any primitive is accepted (item 12).
     - commit, commit_resets
   * - 2
     - Split lines off the coarser side's sample grid leave seam samples with no owner or two.
       X0 = 4098 with column scales 1/4 and 1/2 leaves source samples 4096 and 4097 to nobody,
       and X1 = 5000 with 1 and 1/4 leaves 5001 to 5003 to nobody.
     - high
     - The first sample on the right of or below each line must be a multiple of 2^k for the
       larger k of its two sides, and the commit refuses a set that breaks it.
     - ownership, commit
   * - 3
     - An entry placed straight into an empty head buffer overtook an older one. With E3 still in
       the macro and its refill in flight, E4 took the empty buffer and left before E3.
     - high
     - An entry bypasses the macro only when its whole list is empty and no refill is in flight.
     - busy_region
   * - 4
     - Gating the ports with the reset pin leaves 18.8 ps for the path from ``core_rst_n`` to
       ``copy0_valid`` (937.5 x (1 - 0.45 - 0.50) - 28.1 ps). Registered ports take a transfer at
       the edge that first samples the reset while the logic behind them is cleared, and driving
       every control flop from the pin makes each one a port register.
     - high
     - Each reset is registered at its pin. That register closes the ports from the next edge, the
       logic is reset from a second register, as given edge by edge in the Viewport Splitter
       Specification, Resets.
     - resets, commit_resets
   * - 5
     - A core reset alone over-commits a rasterizer. With six copies queued, the counter restarts
       at 8 while two slots are free, and the six later returns take it to 14, or wrap a narrow
       counter.
     - high
     - The rasterizers' queues are reset with ``core_rst_n`` and never alone. Credits during the
       reset are ignored, and a credit above ``CREDITS`` is ignored and flagged.
     - credits, resets
   * - 6
     - Equal split lines were allowed. With X0 = X1 and column scales 1, 1/2 and 1/2, sample 4096
       belongs to column 0 by the first line and to column 2 by the second.
     - medium
     - The commit requires 0 < X0 < X1 < 8191 and 0 < Y0 < Y1 < 8191.
     - commit, ownership
   * - 7
     - The throughput goal did not fix the workload. An arbiter that wastes 25% of the store slots
       gives 0.375 primitives per clock at 1.0 copy per primitive and passes, but 0.30 at 1.5.
     - medium
     - The workload run also reports copies per primitive, which must be 1.5 or more.
     - workload
   * - 8
     - A plain register slice could not take primitives back to back. With a registered ready, the
       next capture came in cycle 3, which is 0.333 per clock with an idle store.
     - medium
     - The input stage has a skid entry and a binner-stage register and takes one primitive every
       cycle, for about 750 more flops.
     - back_to_back
   * - 9
     - The keep-out's placement and routing blockages left its rows in place. Taps and the M1 and
       M2 rails landed inside the 16 x 16 um square, and grid vias added M3 and M4 shapes.
     - medium
     - The rows are cut over the square before tapcells and the grid, and no grid via stands in it.
     - floorplan check in CI
   * - 10
     - The 1,100 MHz targets were in no sign-off limit, and a correct constraint file for that
       revision, with 3% of 909 ps (27.27 ps), fails the limit of 28.125 ps.
     - medium
     - None in the limits. The revision's targets stand in its own sign-off configuration, and its
       constraints keep 28.125 ps, 0.85 ps stricter than required.
     - the 1,100 MHz revision's sign-off run
   * - 11
     - A cell limit of 100,000 lets 150,000 synthesized cells pass the size check.
     - medium
     - None. The count is an estimate that synthesis settings move by half, so the limit is a
       ceiling at twice it. The first synthesis set ``LANES`` to 2, the count nearest 50,000
       instances, and every run reports the count.
     - run r01

Later cases
===========

Later changes to the architecture were checked the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The shadow registers could change between the commit check and the copy, so a set that
       never passed the check could become active.
     - high
     - The shadow set is frozen from the check until the copy, and writes to it are discarded with
       SLVERR.
     - commit
   * - 2
     - The mask described the region's sides while the scissor was clipped to the box, so a
       rasterizer applying both could drop or double owned samples.
     - high
     - The inclusive scissor holds exactly the samples that the copy owns, and the mask never
       removes samples.
     - ownership, boxes
   * - 3
     - The ports reopened one cycle before the logic left reset, so a transfer taken in that cycle
       was cleared.
     - high
     - The ports open only when both reset registers are high, in both domains.
     - resets
   * - 4
     - The crossings between the two clock pins had no allowance for the skew between them, so a
       crossing could sign off with less hold margin than 20 ps of pin skew takes away.
     - high
     - The Integration Notes limit the pin-to-pin skew to 20 ps, and the constraints add it as
       inter-clock uncertainty for setup and hold.
     - sign-off timing in ``func``
   * - 5
     - Offsets giving negative target coordinates were accepted, and the 14-bit scissor wrapped.
     - medium
     - The commit refuses them.
     - commit
   * - 6
     - The split-line rules allowed an empty middle column or row. With X1 = X0 + 1, column 0
       owning X0 and column 2 owning X1, the middle column owns no sample.
     - medium
     - The commit refuses them.
     - commit, ownership

Changes after the first full pass
=================================

Two faults of the architecture were found by reading the sign-off reports of runs r03 to r06.
Both were fixed in the architecture after the RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - The commit loaded every unit's local copy straight from the shadow set, so the crossing
       registers lay all over the die (r06's worst hold path ran from a shadow register into
       lane 0's offset registers). Their skew followed the spread of the whole core tree:
       -42.8 ps against 30 ps after a root balance, a trim before routing and a trim on the
       routed trees, and 15 crossing paths missed hold after the last of these.
     - medium
     - The commit copies the shadow set into one active set in the configuration unit, and the
       units load their local copies from it one core cycle later. Every register that launches
       or captures between the two clocks sits in the configuration unit, and the flow places
       them in one region under the north edge.
     - commit, commit_resets; the skew script and the floorplan check on the final layout
   * - 13
     - ``axi_aresetn`` entered on the south edge while every other ``axi_aclk`` register sits under
       the north edge, so its port register was placed 94 um from its leaf buffer and its clock
       pin read 64.4 ps of slew at the typical corner against 60 ps (r05).
     - medium
     - ``axi_aresetn`` enters on the north edge with the rest of the AXI interface.
     - the sign-off clocks check and the floorplan check's pin sides

Review of the configuration unit change
---------------------------------------

The change of item 12 was checked against the requirements and the specification apart from
its design. The cases were simulated at ``LANES`` = 2 and 1: a one-edge core reset and an
AXI reset at every edge of a commit, from before the request reaches the core to after the
acknowledge, with an empty pipeline and with the commit held by traffic, 1,248 placements of
both resets together, a W1C clear of ``CREDIT_OVERFLOWn`` with an ignored credit in each cycle
from three before to three after the write, the same clear during a commit, and power-up from
random register contents in each allowed reset order. All gave the outcome that the
specification states. A synthesized netlist showed every crossing register and clock gate inside
the configuration unit. The findings were these.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - The frozen testbench fails on the changed RTL (``commit``, ``resets``, ``credits`` and
       ``axi``), chiefly on ``primitive_ready`` high in the cycle after the edge that takes the
       commit, which the new commit procedure allows.
     - medium
     - The reference model and the testbench follow the new commit procedure edge by edge, and
       land with the RTL change.
     - every bench run
   * - 15
     - The Resets section said that every control flop is reset at E2, while the core's register
       of the commit request has no reset. With a one-edge core reset whose E2 is the
       ``axi_aclk`` edge that samples the acknowledge, a reader would expect ``primitive_ready``
       high in the first open cycle, and the block keeps it low.
     - low
     - The section names the exception.
     - commit_resets
   * - 16
     - Item 1's fix still said that the active set and every local copy load in one cycle.
     - low
     - Item 1 now gives the two-step load.
     - none needed

Review of the release 1.0 views
-------------------------------

The hand-off views of release 1.0 were read as an SoC team would use them, and each finding was
shown on the release's own files. None needed a change of RTL, netlist or layout.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - The abstract's obstructions covered every signal pin on its own layer and both supplies'
       M8 and M9 straps. Routed in a test die, every one of the 1,161 signal wires and every Pad
       via onto the straps lay within the clearance of a block obstruction.
     - high
     - Each signal pin is open on its layer to the die edge, M9 is open around the straps, and
       the supply pins are on M9 only (Integration Notes, Abstract).
     - the views' load check and the test die's route in ``make views``
   * - 18
     - The timing models read the parasitics before the constraints set the output loads, which
       OpenSTA then did not see, so every clock-to-output arc was late, by up to 23 ps at SS. Each
       output had only its latest clock-to-output, up to 183 ps after its earliest change at SS,
       which a top-level hold check would take as the earliest too.
     - high
     - The parasitics are read after the constraints, and each corner has an early model.
     - the model comparison in ``make views``
   * - 19
     - The Interface Specification gave no outcome for a STATUS clear taken at the edge that
       first samples ``axi_aresetn`` low.
     - low
     - The outcome is given, and it is what the RTL does.
     - resets
   * - 20
     - The flow's ECO stage with ``ECO=on`` missed hold by 1.9 ps (r10), and no revision used it.
     - low
     - The stage is removed. A later repair of a routed database is a pass in ``eco/``.
     - none needed

Review of the release 1.2 change
--------------------------------

The change of release 1.2 (exclusive scissor upper bounds and ID 0x5650_0002, Viewport Splitter
Specification, RTL freeze) and the functional pass that brings it into the routed layout were
checked for their risks. Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 21
     - A rasterizer that keeps the inclusive test on a release 1.2 block draws one more column and
       row of samples per copy, so samples on a seam are drawn twice, once at each scale.
     - high
     - The ID reads 0x5650_0002, and the Integration Notes tell the driver to set the
       rasterizers' test from it.
     - the ID read in ``ownership``; Integration Notes
   * - 22
     - The largest exclusive bound does not fit the 14-bit field.
     - medium
     - None needed: column 2 or row 2 at scale 1 with offset 4095 gives 12287, below 2^14.
     - ``ownership`` (x_hi = y_hi = 12287 on both ports)
   * - 23
     - An off-by-one at a split line leaves a sample to no region or to two, for one pair of
       scales.
     - high
     - None needed: the bound is one past the owned range's last target sample for every scale.
     - ``ownership``, box edges at b - 1 and b of every split line for all nine scale pairs, on
       both ports and both lanes
   * - 24
     - The functional pass misses a changed register input, or changes logic outside the cone.
     - high
     - The pass compares 8,763 points of the routed netlist with the resynthesized RTL and
       patches the 58 that differ; the sign-off command proves the patched netlist against the
       reference and the RTL.
     - ``equiv`` and ``rtl`` in r15 and r16; ``make bench-release-1-1``
   * - 25
     - The reference's adders are ripple chains, and the copied cone missed setup by up to 256 ps
       on the placed patch.
     - high
     - The cone is mapped again for delay, its cells sized, and the slowed paths repaired by
       threshold swaps to 21.0 ps.
     - slack in r16 (+21.1 ps at SS, an estimate at the memories' pins)
   * - 26
     - The route of the touched nets, with every other net held, broke corner and end-of-line
       spacing against the held nets' routing patches, which the held copy left out (407 faults
       at sign-off in r15).
     - high
     - The touched nets are routed in the patched database itself, every other net as ordinary
       wiring that the router checks and may move; a round that stops at a pin without an access
       point (DRT-1231) on an unchanged net routes that net again in the next (r16).
     - ``routing`` and ``drc`` in r16
   * - 27
     - A marker copy's upper bound takes the +1 too, so it can equal x_lo or wrap, and a receiver
       that draws from a marker's scissor draws a column.
     - low
     - The Interface Specification says that a rasterizer draws nothing for a marker.
     - every run compares marker copies with the model

Review of the release 1.3 plan
------------------------------

The plan of release 1.3 is a power recovery pass on the routed base and the 1,100 MHz revision's
setup margin restored. Rows 28 to 32 are faults of its first form, each shown with a failing case,
and the plan was changed for each; rows 33 to 37 are further risks of the job. Each row names the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - Recovery judged at the base's period spends the revision's margin: a path restored to
       +10 ps at 909 ps has +38.5 ps at 937.5 ps, and a recovery floor of +20 ps there takes it
       to -8.5 ps at 909 ps, which the revision's pass, swaps only, cannot take back within its
       budget.
     - high
     - The pass's slack queries use the revision's constraints at 909 ps, with a band of +25 ps
       for the size step (the revision's 10 ps, 14 ps for the route's effect, 1 ps to spare) and
       +15 ps for the Vt step, which no route follows; a last timing at 937.5 ps undoes any
       change on a path under +21 ps there.
     - the revision's sign-off run on the recovered base, with its swap count beside release
       1.2's (r18)
   * - 29
     - Swaps and buffer removals chosen by setup alone break hold: release 1.2 has +5.8 ps at FF
       against a floor of +4.8 ps, and the RVT scan flop's hold requirement on its scan and
       scan-enable inputs is up to about 5 ps larger than the LVT one's at the same slews.
     - high
     - Every change is undone if a hold endpoint at FF that it reaches, scan enable free, falls
       below +5.3 ps and below its own start; the endpoints that a change reaches include those
       whose nets it loads.
     - hold at FF in both modes from the sign-off run; the pass's count of undone changes (r18)
   * - 30
     - Vt recovery judged on the old extraction, followed by the size step's route, loses slack
       after the checks: r16's route moved 336 unchanged nets and cost nearby paths about 14 ps.
     - medium
     - Size recovery and its route first, extraction again, then Vt recovery on the new
       extraction, then a last timing at both periods that undoes what fell under the band.
     - the pass's stage reports before and after each step (r18)
   * - 31
     - Buffer removal takes the port buffers (one load each, no slew or capacitance need), which
       changes pin loads and output drives that the model comparison does not read, and the scan
       outputs are specified to leave through their port buffers.
     - medium
     - The cells between a port and its first or last register, those registers included, are
       kept out of the pass, found by tracing the netlist from the ports.
     - ``make views-diff`` against release 1.2: abstracts equal, model changes by port group
       (r18)
   * - 32
     - A target on leakage at TT or on the block's power figure is decided by noise: the standard
       cells leak some tens of microwatts at TT against 71.5 mW, four fifths of it macros.
     - medium
     - The targets are the standard cells' leakage and total power at SS 100 C with the sign-off
       workload's activity; the block's power figure is reported only.
     - ``make power-report`` on both final layouts, before (r17) and after (r18) the pass
   * - 33
     - Hold: an RVT register or a smaller load speeds no path up, but a smaller cell lowers the
       load of its driver, so a hold path through that driver gets faster.
     - high
     - As item 29: the changed loads of a hold path's nets count as changes on the path.
     - hold at FF in both modes, sign-off run (r18)
   * - 34
     - The revision's change budget counts against the base: a recovered base whose paths lost
       margin would need more swaps, and the budget's constants were release 1.2's.
     - medium
     - The band keeps every changed path above +15 ps at 909 ps; ``signoff/vps-eco.toml`` counts
       against the recovered base's own cell count and area.
     - the revision's ``goals`` and its swap count beside release 1.2's 51 (r18)
   * - 35
     - IR drop: the pass changes no grid, but a resized cell could sit over a weaker part of it.
     - low
     - None needed: the pass lowers every cell's current; the drop is measured again.
     - ``ir`` in both sign-off runs (r18)
   * - 36
     - Models that change at the ports: a pass that touched a port's first or last register, or
       the logic between, would change the timing models and the SoC's budgets.
     - medium
     - Item 31's query keeps those cells out.
     - ``make views-diff`` against release 1.2 (r18)
   * - 37
     - A slower cell on a path that a later ECO will need: an RVT cell on a path that a later
       period takes under its target leaves the revision's pass one faster flavour short.
     - medium
     - The revision's pass swaps an RVT cell to LVT as well as an LVT cell to SLVT.
     - the revision's swap list (r18)

Review of the release 1.4 plan
------------------------------

The plan of release 1.4 puts spare cells into the base's placement, rebuilds both revisions from
placement and takes a second attempt at the leakage target. Rows 38 to 42 are faults of its first
form, each shown with a failing case, and the plan was changed for each; rows 43 to 50 are further
risks of the job. Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 38
     - A ``dont_touch`` flag does not keep spares as inserted: the functional pass sets it on every
       cell for its repair and then clears it on every cell, and a spare has no timed path, so the
       power recovery pass takes it in its first tier (400 ps), resizing x2 spares and swapping
       every LVT spare, flops included, to RVT. The fault shows only at the end of a full build.
     - high
     - The functional pass restores each cell's ``dont_touch`` as it found it; every pass leaves
       out the spares recorded at insertion, found by query from the record in the database; the
       spare report checks ``dont_touch`` on logic spares and tie cells.
     - ``make report-spares`` on both final layouts, and its bad case of a logic spare without
       ``dont_touch``
   * - 39
     - One clean build of one commit can't be had if the revision's budget constants and the base's
       frozen ``except`` list come from the build itself: they exist only once the base is built,
       and changing them afterwards changes a configuration, not a document.
     - high
     - The first full build is a trial (r19); the release commit takes the constants and the
       ``except`` list from it, and the release build must give the trial's cell count, cell area
       and removed cells exactly, checked before its sign-off runs, or start again.
     - the release build's record beside the trial's figures
   * - 40
     - Keeping the crossing registers out of the Vt step does not hold the skew: the scan flop's
       clock pin differs by 0.014 fF between LVT and RVT, about 0.01 ps of arrival, against the
       1 ps seen; the size step's route moves unchanged clock wires and their coupling, which no
       ``dont_touch`` or FIXED flag prevents.
     - medium
     - The cause was found from r18's arrivals: the route remade the pin connections of 36 clock
       nets above the leaves (+0.63 ps) and changed the coupling of others (+0.38 ps). The size
       step keeps out every cell on a net within 1 um of the clock nets from the crossing
       registers to the clock ports, found by query on the routed wires.
     - the skew script after the tree, the route, each pass step and the final stage
   * - 41
     - Spare flops are never crossing registers (tied data input), so the tree's balance and trim
       and the skew script skip them; a new configuration field in a later metal-only change makes
       one a crossing register with an untrimmed leaf (an untrimmed branch was 33 ps early in r07,
       against a 30 ps limit), and a metal-only change can't add a clock delay cell.
     - medium
     - The configuration unit's groups carry one flop of each clock inside the crossing registers'
       box; the balance, the trim and the skew script take them as crossing registers from the
       record.
     - the skew script's report, with the spare flops listed among the crossing registers
   * - 42
     - The 20 um target can be met by a group whose flop is on the other clock: the configuration
       unit's core-domain registers stand beside ``axi_aclk`` spare flops, so a change to the
       commit control that needs a core flop finds none within 20 um.
     - medium
     - Every register lies within 20 um of a complete group whose flop is on the register's own
       clock; the configuration unit's groups carry a flop of each clock.
     - ``make report-spares``, per clock, with its bad case of a register near only other-clock
       flops
   * - 43
     - A repair of the flow changes a spare flop, which is not ``dont_touch`` so that the tree
       builder can connect it: a resize, or a buffer on its tie net.
     - medium
     - Every scan flop is ``dont_use`` in the flow's repairs, so none can be resized; tie nets are
       ``dont_touch``. The spare report compares every spare's master, place and orientation on
       the final layout with the routed start, and the revision's with the base.
     - ``make report-spares`` on both final layouts, with its bad case of a changed master
   * - 44
     - A spare flop on a late leaf sets the crossing registers' target: on the first placement
       with spares, one arrived 5.5 ps after the latest register in use, which added a root buffer
       to ``axi_aclk`` and 61 leaf delay buffers to the core tree.
     - medium
     - The spare flops are trimmed like crossing registers, but the latest arrival that the rest
       are balanced to is taken from the registers in use.
     - the tree stage's log (r19: 4 root buffers, no leaf buffer, as in r18) and the skew script
   * - 45
     - Spare flops lengthen the scan chains and sit between functional flops in them; a chain
       that breaks at a spare would pass the functional bench.
     - medium
     - The spare flops join the chains by location like every other flop, their scan input and
       enable wired by the stitch.
     - ``make check-scan-shift`` on both final layouts, which shifts every chain end to end
   * - 46
     - A spare too far from the logic that a change needs: groups may not stand on macros, their
       halos, the keep-out or the channel mouths, and registers in the channels between macros were
       up to 29 um from the nearest place left outside the channels.
     - medium
     - Groups may stand inside channels, away from their mouths; a denser lattice covers the
       control units; a register still out of reach after global placement gets a group beside it.
     - ``make report-spares``, distance target, on both final layouts
   * - 47
     - The functional pass's patch finds start nets by simulated value, so a spare's tie net could
       serve as a constant of the new cone, or a spare could be swept as a dead gate.
     - high
     - The patch neither reuses nor removes the recorded spares or the nets they drive.
     - the patch report's count of spares kept out, and ``make report-spares``
   * - 48
     - Spare flops are registers that the RTL lacks, and their outputs are open: the equivalence
       and structure checks could fail or count them.
     - low
     - None needed beyond the record: both revisions' sign-off runs judge them.
     - ``equiv`` and ``structure`` in both sign-off runs
   * - 49
     - Spares leak, and the leakage target would hide or be spoiled by them.
     - medium
     - The spares' leakage and power are reported apart; the target counts the other cells.
     - ``make power-report`` on both final layouts
   * - 50
     - Spares take area that the revision's change budget counts against.
     - low
     - The spares take at most 2% of the base's cell area, and the revision's budget constants
       are the new base's own.
     - ``make report-spares``, and the revision's ``goals``
