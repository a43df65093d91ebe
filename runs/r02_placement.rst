r02: placed design at 937.5 ps
==============================

``make ci`` on a clean clone of commit c4acefb ran the flow through detailed placement with
eight threads. Synthesis took 50 s, the floorplan 23 s and placement 274 s (1.8 GB).

=====================================  ==================
figure                                 value
=====================================  ==================
die                                    141.264 x 197.640 um (1.4:1)
core area                              26,474 um2
cells, taps aside                      42,550
cell area with taps                    6,516 um2
utilization (cells, taps, macros)      52.46%
setup, slow corner                     +25.1 ps, TNS 0
hold, fast corner (ideal clocks)       -10.1 ps
setup, fast corner                     +208.5 ps
Vt                                     LVT 96.3%, SLVT 3.6%, RVT 0.1%
scan chains                            nine of 733 flops on core_clk, one of 352 on axi_aclk
=====================================  ==================

The worst setup paths at the slow corner run from the commit acknowledge (``core_clk``) to the
AXI-domain commit registers, which carry the 20 ps pin-to-pin allowance on top of the AXI
uncertainty, and inside the core from the free-record search and the lanes' constant adders.
Placed timing is inside the 47 ps bound by a margin of 72 ps, so no RTL path needed a change at
this stage. The hold misses at the fast corner lie at the memories' data inputs and are left to
the clock-tree stage, which repairs hold at both corners.

The same run's checks passed: the early sign-off run (sdc, constrained, exceptions, taps), the
floorplan check, and the stage checks with their bad inputs (a constraint that matches nothing,
an unconstrained endpoint, a macro outside the core, overlapping, off grid or turned, a supply
pin off its net and a broken grid), each of which failed as it should.
