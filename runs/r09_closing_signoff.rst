r09: closing run at 1,066.7 MHz, SIGNOFF PASS
=============================================

r09 is one ``make signoff THREADS=8`` from a clean clone of commit 5cded92, with an empty build
folder and ``ECO=off`` (the default). It rebuilt the level from synthesis to GDS, ran the
project's own scripts and then ``signoff run`` with ``--record``, which wrote the figures in
``runs/signoff.csv``. The run took 53 minutes to GDS (36 of them in detailed routing) and 14
minutes of sign-off, and ended::

    SIGNOFF PASS vps: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    exit 0

The project's own scripts, from the same run::

    four_state: PASS together
    four_state: PASS core_first
    four_state: PASS axi_first
    scan_shift: PASS 1544 cycles
    vt_share: PASS SLVT 3.5% of cells, limit 35%
    clock_skew: slow corner, worst skew 27.3 ps over 331 pairs, configuration.overflow_clear[0]_reg/CLK (axi_aclk) to configuration.credit_overflow[0]_reg/CLK (core_clk)
    clock_skew: fast corner, worst skew 16.5 ps over 331 pairs, configuration.overflow_clear[0]_reg/CLK (axi_aclk) to configuration.credit_overflow[0]_reg/CLK (core_clk)
    clock_skew: PASS
    check_floorplan: 666 crossing registers, 0 outside their box
    check_floorplan: utilization 56.38%, 12 macros, 51235 routed nets, 7260 scan flops
    check_floorplan: PASS

The tree stage's own lines::

    cts: binner.write_index\[2\]_reg moved to clkbuf_leaf_33_binner.stage_clock, 3.7 um away
    cts: lanes\[1\].lane_unit.copy_2\[279\]_reg moved to clkbuf_leaf_12_lanes\[1\].lane_unit.stage_2_clock, 10.0 um away
    cts: lanes\[1\].lane_unit.region_1\[3\]_reg moved to clkbuf_leaf_12_lanes\[1\].lane_unit.stage_1_clock, 28.7 um away
    cts: 4 root, 1 clock gate and 0 leaf delay buffers, crossing registers 337.9 to 354.5 ps at the slow corner

What closed each class of r05's misses:

* Clock slew at the AXI reset's port register. ``axi_aresetn`` is on the north edge, and the
  worst clock pin reads 26.2 ps at the typical corner. The port register report (below) finds
  no register of either clock far from the rest of its clock's registers.
* Skew between the trees. The commit now copies the shadow set into an active set in the
  configuration unit, every crossing register sits in a 48 x 16 um region under the north edge,
  the active set's branch is delayed at its clock gate, and the ``axi_aclk`` estimates are
  corrected by the offset that r08 measured. The skew script reads 27.3 ps (slow) and 16.5 ps
  (fast) against 30 ps, with 2.7 ps left at the slow corner.
* Utilization band. The floorplan check holds the placed database to 51% to 55% (53.38% here,
  with the 311 registers that the change added) and reports the final figure, 56.38%.
* Hold margin. The flow repairs hold with 15 ps of margin after the tree and after global
  routing, and sign-off reads +6.25 ps at the fast corner in both modes.
* ECO stage. Not needed: the base passes with ``ECO=off``.

==============================  ===========================  ===========================
item                            r05                          r09
==============================  ===========================  ===========================
verdict                         SIGNOFF OPEN, 27 passed      SIGNOFF PASS, 27 passed
setup, slow corner              +30.7 ps                     +21.7 ps
hold, fast corner               +2.0 ps                      +6.3 ps (func and shift)
clock pin slew, typical         64.4 ps, open                26.2 ps
port-register skew              38.5 ps                      34.9 ps, within 46.9 ps
skew between the trees          -42.8 ps slow, -37.7 fast    27.3 ps slow, 16.5 ps fast
registers                       6,949                        7,260
cells after synthesis           43,020                       43,602
placed cells                    48,466                       51,182
cell area                       7,006 um2                    7,368 um2
utilization, placed / final     52.76% (r04) / 55.01%        53.38% / 56.38%
static IR drop                  1.66%                        1.45%
power                           71.4 mW                      71.5 mW
DRC, LVS                        clean                        clean
detailed route                  34 min                       36 min, 0 violations
==============================  ===========================  ===========================

Port registers at the final layout, from ``make report-port-registers`` on this run's database:
of 1,630 port registers, the farthest from its leaf buffer is the core's logic reset copy
(``binner.reset_n_reg``, 25.1 um), then a primitive skid register (23.7 um) and the AXI read
data registers (18.5 to 20.1 um). Every port register has another register of its clock within
1.7 um, where r05's AXI reset port register stood 94 um from its leaf buffer.

Not checked or not applicable in this run:

* lock was not applicable, since the clean clone has no lock folder beside it. ``signoff lock``
  in the working checkout passed on the same files.
* The DRC deck ran on the command's sample of 60 of the die's 300 windows.
* The power check adds the specification's macro power to the macros' Liberty power, so the
  power and drop figures overstate the macros (Viewport Splitter Specification, Power grid).
* The crossing query leaves out clock-gating checks, so the enables of the 13 shadow clock gates
  and the active set's gate are neither kept in the region nor measured by the skew script.
  Sign-off timed them with the rest (slack passes).
* Crossing registers that are also port registers (the AXI reset stage, the read data and the
  commit flags that drive ``primitive_ready``) are balanced only by the root delay, since no trim
  may move a port register.
* The 1,100 MHz revision and the hand-off views were not built. Setup at the slow corner is
  +21.7 ps, and the faster clock removes 28.5 ps, so that revision must find about 7 ps by ECO.
