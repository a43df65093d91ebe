ECO passes of the 1,100 MHz revision
====================================

The 1,100 MHz revision ``vps-eco`` is made from the base's routed database (``build/vps/6_final.odb``)
by the passes below, in this order, each written as a stage database of ``build/vps-eco``.
``make eco-revision`` runs them and writes the revision's final database, netlist, parasitics
and GDS with the base's final stage. RTL, netlist logic, macros, pins, the power grid and the
clock tree are frozen. ``signoff/vps-eco.toml`` compares the result with the base's database and
holds it to the change budget of 5% of the base's 51,182 standard cells and 2% of its
7,367.7 um2 of cell area. ``make check-eco-unchanged`` compares the macros and the grid below M8,
which the frozen table does not name.

Pass 1, ``setup_vt``
--------------------

Timed at 909 ps on its own extracted parasitics, the base misses setup by up to 6.8 ps on 8
endpoints, and 41 endpoints are within 10 ps. They are all one path class, the constant adders
of the re-projection lanes (``lanes[n].lane_unit.edges[n].constant_adder.first``). Each path
starts at a shift register (``x_shifts_1`` or ``y_shifts_1``) that drives 38 to 50 adder inputs
through one buffer and about 90 ps of wire, and then runs through some 20 cells of the adder.

The pass swaps LVT cells on those paths for their SLVT twins, slowest cell first, until every
endpoint has 10 ps of setup slack at the slow corner. A twin is taken only if its footprint and
pin shapes equal the old master's, so no net or wire changes and the base's extraction stays
valid during the pass. Registers, clock cells and delay cells keep their masters. After each
round, an endpoint whose hold slack falls below 15 ps and below its own value in the base gets
the swapped cells of its hold path back. No cell was moved, resized or added, so the pass has no
placement or routing step, and the base's wiring stands unchanged.

================================  ==================  ==================
figure (sign-off, 909 ps)         base                after pass 1
================================  ==================  ==================
setup, func, SS                   -6.8 ps, 8 ends     +10.4 ps
setup, func, TT                   +140.0 ps           +140.0 ps
setup, func, FF                   +202.3 ps           +202.3 ps
hold, func, SS / TT / FF          +13.8 / +13.9 /     unchanged
                                  +6.3 ps
setup, shift, SS                  +4,991.6 ps         unchanged
hold, shift, SS / TT / FF         +23.6 / +13.9 /     unchanged
                                  +6.3 ps
Vt swaps (LVT to SLVT)                                42
sizes, buffers, moves                                 0
cells touched                                         42 of 51,182 (0.08%)
cell area added                                       0 um2
SLVT share                        3.5%                3.6%
================================  ==================  ==================

The figures come from the sign-off command in run r11 (r11 record), which ran the pass on r09's
routed database. Release run r13, which rebuilt the base from a clean clone, gave the same swaps
and figures (r13 record). The swap list is written to
``build/vps-eco/reports/1_setup_vt.swaps``.
