r05: grid for IR drop, full sign-off and the first recorded figures
===================================================================

The level was built from a clean folder with eight threads at commit 04763ff, which adds to
r04's flow the macro straps stacked to M8, M8 straps at a 10.8 um pitch, and an ECO stage that
repairs slew, hold and clock-pin slew and trims the crossing registers on the extracted trees.
Synthesis, floorplan, placement and the tree came out as in r04, since the grid change leaves
M1 to M4 alone. The ECO stage stopped in its detailed route with DRT-1231 on
``lanes[0].lane_unit.x_offset[7]_reg/SE``, an unchanged flip-flop. Its retry routed the nets of
that cell again and ended after 64 iterations with 649 violations (323 shorts, mostly on M2 and
M4 near the west pins), so the layout was instead taken through the final stage from the routed
database unchanged, which ``make final ECO=off`` now does. ``signoff run --record`` judged
that layout with eight threads, and its figures are in ``runs/signoff.csv``.

Flow
----

==========  =========  ===========  ==========  ==========  ==================================
stage       wall time  peak memory  setup slow  hold fast   note
==========  =========  ===========  ==========  ==========  ==================================
placement   295 s      1.8 GB       +6.7 ps     -10.1 ps    ideal clocks, 52.76%
clock tree  231 s      2.3 GB       +18.5 ps    -27.3 ps    48,070 cells
global rt.  211 s      2.8 GB       +9.7 ps     +7.7 ps     overflow 0, usage 17.9%
detail rt.  2,026 s    19.3 GB      +30.7 ps    +2.0 ps     extracted, 0 router violations
ECO         n/a        n/a          n/a         n/a         649 router violations, not used
==========  =========  ===========  ==========  ==========  ==================================

The final layout holds 48,466 cells without taps and fill (LVT 96.2%, SLVT 3.7%, RVT 0.1%) and
2,831 taps and endcaps, 7,190 um2 of cell area with them (7,006 um2 in the sign-off command's
figure), and a utilization of 55.0%.

Sign-off
--------

The command ended with SIGNOFF OPEN: clocks is open on its pending rows, record wrote its 18
figures without a comparison, and 27 checks passed: lock, design, bench, coverage, mutants,
size, gatesim (eleven runs on both netlists from four starts), equiv and rtl, structure,
crossings, placement, macros, grid, routing, power (71.4 mW at the typical corner), ir, drc (60
of 300 windows), lvs, corners, parasitics, slack, electrical, sdc, constrained, exceptions and
goals.

.. code-block:: text

   ir pass drop/VDD 1.664 % (at most 2.5), 11.6 mV at clkbuf_5_4_0_core_clk_regs (13.662, 99.09)
   ir pass drop/VSS 1.6571 % (at most 2.5), 11.6 mV at clkload3 (13.824, 96.12)
   fail slew/func/TT: 64.4 ps (at most 60), axi_reset.port_reset_n_reg/CLK; 1 of 6949 pins over

IR drop fell from 10.77% (r04) to 1.66%, as the solver had predicted for this grid on r04's
layout. Setup is +30.7 ps at the slow corner and hold +2.0 ps, both in ``func`` and ``shift``.
The one clock pin over 60 ps is the register that the ECO stage buffers.

Own scripts
-----------

=====================  ======================================================================
script                 result
=====================  ======================================================================
four-state             pass: no control output unknown after either reset order
scan shift             pass: every chain shifted, 1,474 cycles on the final netlist
SLVT share             pass: 3.7% of cells
floorplan check        fail: utilization 55.01%, outside the check's own band of 51% to 55%;
                       keep-out, pins, macros, layers and chains pass
clock-tree skew        fail: -42.8 ps slow, -37.7 ps fast, against 30 ps
=====================  ======================================================================

Before its route, the ECO stage had taken the crossing registers from 308.1 to 355.5 ps to
335.4 to 362.2 ps at the slow corner with 247 delay buffers, on the extracted trees without
the new wires. Whether that holds 30 ps on the layout is not known, since the route failed.

What was not done
-----------------

The ECO stage's failure is open. A second attempt on r05's routed database kept a site clear
beside every new or resized cell, and stopped at DRT-1231 on the same pin
(``x_offset[7]_reg/SE``), so the padding is not the cure; it was stopped there. The deck ran on
60 of the die's 300 windows, the command's default.
