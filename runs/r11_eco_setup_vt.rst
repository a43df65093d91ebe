r11: the 1,100 MHz revision by one Vt-swap pass on r09
======================================================

r11 ran ``make eco-revision`` at commit 2fe97cb, with four threads, on a copy of r09's routed
database (r09 was built from 5cded92, and the base stages have not changed in effect since), and
then ``signoff run signoff/vps-eco.toml`` on the result. It decided the form of the revision:
one pass of Vt swaps, with no placement or routing step.

The base at 909 ps, timed by the sign-off command with the revision's constraints::

    FAIL  slack        35 of 36 items passed, 193 s
            fail setup/func/SS: -0.006756 ns (at least 0), lanes[1].lane_unit.x_shifts_1[8]_reg/QN to lanes[1].lane_unit.edges[2].constant_adder.first[16]_reg/D; 8 of 15062 endpoints miss, by 0.03232 ns in all

All 8 misses, and all 41 endpoints within 10 ps, end in the lanes' constant adders and start at
the lanes' shift registers, which drive 38 to 50 adder inputs through one placement buffer and
90 to 98 ps of wire. The clock also reaches the shift register 66 ps later than the adder's
register, 46 ps after the credit for the common part of the tree. The tree is frozen, so the pass speeds the adder
cells instead. Hold at those endpoints had more than 15 ps, and no other path class was within
10 ps, so a Vt swap alone was tried first.

The pass's own lines::

    eco: start at 909.0 ps, setup -6.8 ps slow, 200.0 ps fast, 8 failing endpoints, hold 19.4 ps slow, 6.3 ps fast
    eco: round 1, 41 endpoints under 10.0 ps, 42 cells swapped
    eco: round 1, 0 cells restored for hold
    eco: after 42 swaps, setup 10.4 ps slow, 200.0 ps fast, 0 failing endpoints, hold 19.4 ps slow, 6.3 ps fast

It took 2 minutes 45 seconds, and the final stage and the GDS another 2 minutes. The sign-off
command then passed every check but three::

    PASS  frozen       8 of 8 items passed, 192 s
    PASS  goals        8 of 8 items passed, 0 s
    FAIL  power        3 of 4 items passed, 497 s
            fail period/core_clk: the workload test=workload,seed=1 runs core_clk at 0.938 ns, and the mode func signs it off at 0.909 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 497 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vps-eco: run once with --record, and commit it

The configuration now runs the workload at 909 ps (``power.workload``), and the record row is
written by the release run. The frozen figures were 42 cells resized and none added, removed or
moved, 0 nets rerouted, and the same 7,367.7 um2 of cell area, which is 0.08% of the base's
cells against the budget of 5%. The project's own scripts passed on the revision's layout::

    scan_shift: PASS 1544 cycles
    vt_share: PASS SLVT 3.6% of cells, limit 35%
    clock_skew: slow corner, worst skew 27.3 ps over 331 pairs
    clock_skew: fast corner, worst skew 16.5 ps over 331 pairs
    check_floorplan: PASS
    eco_unchanged: PASS 12 macros and 46856 grid shapes of VDD and VSS unchanged

==========================  ==================  ==================
figure, sign-off            r09 at 909 ps       r11
==========================  ==================  ==================
setup, func, SS / TT / FF   -6.8 / +140.0 /     +10.4 / +140.0 /
                            +202.3 ps           +202.3 ps
hold, func, SS / TT / FF    +13.8 / +13.9 /     same
                            +6.3 ps
hold, shift, SS / TT / FF   +23.6 / +13.9 /     same
                            +6.3 ps
failing endpoints           8 (TNS -32.3 ps)    0
cells resized (Vt)                              42
cell area                   7,367.7 um2         7,367.7 um2
==========================  ==================  ==================

With the workload at 909 ps, ``--only power,ir`` then passed both checks: 73.0 mW (71.5 mW in the
base at 937.5 ps) and 1.49% of static drop. Not run in r11: the record check, and ``make views``.
