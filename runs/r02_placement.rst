r02: placed design at 937.5 ps
==============================

``make ci`` on a clean clone of commit c4acefb ran the flow through detailed placement with
eight threads. Synthesis took 50 s, the floorplan 23 s and placement 274 s (1.8 GB). A second
clean run at commit 01ce419, whose flow changes lie after placement, gave the same figures, and
the whole CI run took 16 minutes.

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

.. image:: r02_place.png
   :alt: placed layout of r02

The crossings from the commit acknowledge (``core_clk``) to the AXI-domain commit registers
carry the 20 ps pin-to-pin allowance on top of the AXI uncertainty and keep 180 ps of slack.
The worst core path at the slow corner, from the placed database (placement parasitics, ideal
clocks), is the seam unit's scissor sum in lane 0, a ripple of majority gates that synthesis
made of the 14-bit offset add::

    Startpoint: lanes[0].lane_unit.column_1[1]_reg (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: lanes[0].lane_unit.copy_2[235]_reg (rising edge-triggered flip-flop clocked by core_clk)
         4   78.2   78.2 v lanes[0].lane_unit.column_1[1]_reg/QN (SDFHx1_ASAP7_75t_L)
         7   49.3  162.3 v _57367_/Y (NAND2x1_ASAP7_75t_L)
       ...
         2   41.1  418.2 v _57457_/Y (MAJx2_ASAP7_75t_L)
       ...  (nine majority gates in all)
         3   44.7  814.1 v _57477_/Y (MAJx2_ASAP7_75t_L)
       ...
              0.0  855.6 ^ lanes[0].lane_unit.copy_2[235]_reg/D (SDFHx1_ASAP7_75t_L)
                   880.8   data required time
                    25.1   slack (MET)

Placed timing is inside the 47 ps bound by a margin of 72 ps, so no RTL path needed a change at
this stage. The same path is the first that the 909 ps revision will have to repair. The hold misses at the fast corner lie at the memories' data inputs and are left to
the clock-tree stage, which repairs hold at both corners.

The same run's checks passed: the early sign-off run (sdc, constrained, exceptions, taps), the
floorplan check, and the stage checks with their bad inputs (a constraint that matches nothing,
an unconstrained endpoint, a macro outside the core, overlapping, off grid or turned, a supply
pin off its net and a broken grid), each of which failed as it should.
