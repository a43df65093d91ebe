r01: first synthesis and the lane count
=======================================

The whole RTL was synthesized with ``make synth`` (flat, ASAP7 SS libraries, flops on
DFFHQNx1, Kogge-Stone carry mapping, LVT with SLVT allowed) once with each lane count. The
RTL is that of commit ec97570 with the output stage's credit fix of the next commit.

=========  ===========  =====  =====================  ================
``LANES``  cells        flops  cell area (um2)        macro area (um2)
=========  ===========  =====  =====================  ================
2          43,181       6,949  5,615                  7,374
1          31,567       5,447  4,042                  7,374
=========  ===========  =====  =====================  ================

The synthesis report (``reports/synth_stat.txt``) counts macros in its cell area, which is why
its totals read 12,989 and 11,416 um2.

The estimate of 50,000 instances counts taps, the clock tree, hold buffers and repair. At
``LANES`` = 2 the placed design (r02) holds 42,617 cells and 2,831 taps and endcaps, 45,448
instances before the tree and hold repair, so two lanes land near 50,000 and one lane near
34,000. ``LANES`` stays 2.

The lanes are larger than the plan's size table expected: about 12,000 cells and 1,508 flops
each, against 7,200 cells. The carry-save form of the six products and three sums, needed to
fit two stages at 937.5 ps, and the inverters that the QN-only flops bring account for most of
the difference.
