r07: the active set in the configuration unit, crossing registers in one region
===============================================================================

r07 is the first layout of the RTL change after freeze (commit be7c9ad): the commit copies the
shadow set into one core-domain active set in the configuration unit, and every register that
crosses between the two clocks sits in that unit. The flow of b1993ce put those registers in a
48 x 16 um placement region under the north edge, moved ``axi_aresetn`` to the north edge and
raised the hold margin from 8 to 15 ps. It was built with ``make final`` at eight threads and
signed off in full (run folder r07).

The region held. The placer put 929 register pins, 670 registers, in the box, and the floorplan
check found none outside. Four of them were core registers that only feed crossing endpoints (the
binner's reset copy, both extra-credit flags and the copy-ready flag); the query now counts a start
point only when its own clock launches (2f9cf07), which leaves 666.

The tree stage did not. Before any trim the core's crossing registers read::

    probe: core_clk configuration.active_gate.gate    307 regs 331.6 .. 335.1
    probe: core_clk free                                7 regs 365.1 .. 368.8
    probe: axi_aclk free                               45 regs 240.8 .. 241.4

so the 307 registers of the active set, behind their clock gate, arrive 33 ps before the other
core crossing registers. The root balance stopped at 376.0 to 386.5 ps, 17.7 ps past the core's
latest, and the leaf trim then moved early registers in steps of 24 to 33 ps and left::

    cts: 6 root and 113 leaf delay buffers, crossing registers 364.5 to 425.2 ps at the slow corner

On the extracted trees the skew script read -46.3 ps at the slow corner and -31.1 ps at the fast
corner. The fix (5ba913f) delays a gated branch at its clock gate, which moves all of its registers
at once, and stops the root balance within half a step.

==============================  =========================  ===============================
item                            r05                        r07
==============================  =========================  ===============================
setup, slow corner              +30.7 ps                   +20.6 ps
hold, fast corner               +2.0 ps                    +5.7 ps
clock pin slew, typical         64.4 ps at one pin         52.8 ps, passes
skew between the trees          -42.8 ps slow, -37.7 fast  -46.3 ps slow, -31.1 ps fast
slew at SS                      clean                      32 pins at 362 ps against 320
utilization, final              55.01%                     56.16%
placed cells                    48,466                     51,218
IR drop                         1.66%                      2.06%
detailed route                  34 min                     41 min, 0 violations
==============================  =========================  ===============================

The clock pin slew of the AXI reset's port register is gone with the pin on the north edge, so
both pending rows for it failed as stale. The electrical check found 32 inputs at up to 362 ps.
The one net that was traced (``_15035_``) is a NAND2x1 of the shadow registers' byte-write logic
with 13 loads spread over the region. The repair at global route had passed these nets on its
estimates, and it now keeps 20% of each limit free.
Hold at the fast corner rose from +2.0 to +5.7 ps with the 15 ps margin, although the repair at
global route stopped at +2.7 ps (RSZ-0064).

Sign-off: 26 checks passed, and clocks (the two stale pending rows), electrical and record failed.
The record check failed on cell area, timed endpoints and wire length, which the RTL change
moves. Not run on r07: the project's scan shift, four-state and SLVT scripts.
