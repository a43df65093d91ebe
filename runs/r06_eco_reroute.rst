r06: the ECO stage on r05's routed database, every net routed again
====================================================================

The ECO stage of r05 stopped at DRT-1231 on ``lanes[0].lane_unit.x_offset[7]_reg/SE``. The
placement after its repair, written out for a look, showed no new cell beside that flip-flop:
the only new cell within a row was a crossing delay buffer one row below, and every other
neighbour was as routed. Keeping a site clear beside each new or resized cell did not help
either (the same pin failed). The stage now routes every net again from new guides once the
repair is placed, as an ECO on this kit has done before, and it was run so on r05's routed
database with eight threads.

============================  =========================  ======================================
item                          r05 (ECO off)              r06 (ECO on)
============================  =========================  ======================================
ECO changes                   none                       551 cells: 303 hold buffers, 247 delay
                                                         buffers on crossing registers, one
                                                         buffer at a clock pin
detailed route                n/a                        0 violations after 4 iterations, 29 min
setup, slow corner            +30.7 ps                   +28.0 ps (flow's extraction)
hold, fast corner             +2.0 ps                    -5.6 ps at 15 endpoints (sign-off)
clock pin slew, typical       64.4 ps at one pin         within 60 ps
port-register skew, SS        within 46.9 ps             60.5 ps at 14 of 1,292 registers
skew between the trees        -42.8 ps slow, -37.7 fast  -33.9 ps slow, -23.8 ps fast
utilization                   55.01%                     55.22%
============================  =========================  ======================================

The route is now clean, and the buffered clock pin passes. The crossing trim brought the skew
between the trees from -42.8 to -33.9 ps at the slow corner, short of 30 ps, and it broke two
things. Some registers that it delayed are also port registers (``input_stage.spare_records``),
which must stay within 5% of the period of the mean arrival. And the hold buffers were sized
on the routed extraction before the trim's new clock wires existed and before every net was
routed again, so 15 crossing paths into ``x_offset`` registers miss hold at the fast corner
(``binner.shadow[203]_reg/QN`` to ``lanes[0].lane_unit.x_offset[86]_reg/D``, -5.6 ps).

The flow therefore keeps ``ECO=off`` as its default, which rebuilds r05, and the stage's misses
are listed in ``signoff/pending``. The next attempt leaves port registers out of the trim and
repairs hold once more after the new route.

Sign-off ran in full on this layout (run folder r06), with the same checks passing as in r05
but slack and clocks, which failed as above. Its figures were not kept as the record. Of the
project's own scripts, scan shift, four-state and SLVT share pass; the floorplan check fails
its own utilization band (55.22%) and the skew script fails as above.
