r08: gated branches delayed at their clock gate
===============================================

r08 is r07's RTL with the tree stage of 5ba913f: the root balance stops within half of its 24 ps
step, and a gated branch whose crossing registers arrive early gets a delay buffer ahead of its
clock gate. It was built with ``make final`` at six threads. Slack, clocks and electrical were
signed off (run folder r08t), and the skew script ran on the final layout.

The tree stage's estimates at the slow corner::

    cts: crossing registers at the slow corner, core_clk 323.5 to 354.3 ps, axi_aclk 352.0 to 361.3 ps
    cts: gate round 1, branches delayed by 25.4 to 25.4 ps
    cts: 5 root, 1 clock gate and 0 leaf delay buffers, crossing registers 349.0 to 361.3 ps at the slow corner

The one delayed gate is the active set's. On the extracted trees the crossing registers moved
apart again::

    clock_skew: slow corner, 322 axi_aclk crossing registers, arrival 335.9 to 353.9 ps
    clock_skew: slow corner, 314 core_clk crossing registers, arrival 319.8 to 332.1 ps
    clock_skew: slow corner, worst skew -30.9 ps over 331 pairs, configuration.image[9]_reg/CLK (axi_aclk) to active[303]_reg/CLK (core_clk)
    clock_skew: fast corner, worst skew -26.9 ps over 331 pairs, configuration.image[9]_reg/CLK (axi_aclk) to active[303]_reg/CLK (core_clk)

The same script on the tree stage's database read -20.1 ps (slow) and -19.6 ps (fast), and on
global-route parasitics -22.0 ps. The extracted trees therefore put the ``axi_aclk`` crossing
registers about 10 ps later against the core's than either estimate. The tree stage now adds
10 ps to the ``axi_aclk`` estimates that it balances, which on this placement stops the root at
four buffers in place of five.

==============================  ============================  ============================
item                            r07                           r08
==============================  ============================  ============================
setup, slow corner              +20.6 ps                      +29.3 ps
hold, fast corner               +5.7 ps                       +8.0 ps (both modes)
skew between the trees          -46.3 ps slow, -31.1 fast     -30.9 ps slow, -26.9 fast
clock pin slew, typical         52.8 ps                       117.9 ps at two pins
slew at SS                      32 pins over                  clean
port-register skew              32.3 ps                       31.1 ps, within 46.9 ps
utilization, final              56.16%                        56.37%
detailed route                  41 min, 8 threads             46 min, 6 threads
==============================  ============================  ============================

The clocks check failed at two pins::

    fail slew/func/TT: 117.86 ps (at most 60), lanes[1].lane_unit.region_1[3]_reg/CLK; 2 of 7260 pins over

The tree builder had hung this register on ``clknet_3_7_0_lanes[1].lane_unit.stage_1_clock``, a
level-3 branch net whose buffer stands 127 um away, with no leaf buffer near it. r07 had the same
register on the same net at 83 um, which still passed at 52.8 ps. The first clean run of the
next commit had it at 126.8 um and a second register at 80.9 um (``binner.write_index[2]_reg``)
and was stopped at global route. The tree stage now moves any register more than 30 um from its
clock driver onto the nearest leaf buffer behind the same clock gate or port (5cded92).

Not run on r08: the sign-off checks other than slack, clocks and electrical, and the project's
scan shift, four-state and SLVT scripts.
