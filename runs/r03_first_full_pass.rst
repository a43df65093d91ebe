r03: first pass to GDS and the full sign-off run
================================================

The level was taken from synthesis to GDS with eight threads, on the RTL of commit 5f84db6
(unchanged in c4acefb), with the flow scripts as they stood while the clock-tree and routing
stages were written; the stage scripts of c4acefb and the cts, route and report edits after
it are the ones that make this run again. Then ``signoff run signoff/vps.toml`` ran every
check in both modes at the slow, typical and fast corners, with six threads. It ended with
SIGNOFF FAIL: 17 checks passed and 12 failed. The project's own scripts ran on the same
database.

Flow
----

==========  =========  ===========  ==========  ==========  ==========================
stage       wall time  peak memory  setup slow  hold fast   note
==========  =========  ===========  ==========  ==========  ==========================
synthesis   38 s       0.4 GB       n/a         n/a         43,020 cells
floorplan   12 s       0.9 GB       n/a         n/a
placement   301 s      1.8 GB       +25.1 ps    -10.1 ps    ideal clocks
clock tree  170 s      2.2 GB       +23.7 ps    -3.2 ps     46,459 cells
global rt.  150 s      2.7 GB       +24.8 ps    +5.0 ps     overflow 0, usage 17.9%
detail rt.  2,183 s    19.1 GB      n/a         n/a         0 router violations
final       130 s      2.9 GB       +28.3 ps    -2.9 ps     extracted
==========  =========  ===========  ==========  ==========  ==========================

The final layout holds 46,612 cells without taps and fill (LVT 96.0%, SLVT 3.9%, RVT 0.1%),
7,031 um2 of cell area with taps, and a utilization of 54.4% of the core counted as cells, taps
and macros.

Sign-off
--------

Passed: lock, design, bench, coverage, mutants, size (43,020 synthesized cells against a
ceiling of 100,000), placement, macros, grid, routing, lvs, corners, clocks, sdc, constrained,
exceptions and goals (0.40 primitives per clock, 1.5 copies per primitive, first copy at cycle
9). Antenna, frozen, rebuilt, levels and faults had nothing to judge.

One cause stopped seven checks. The clock-tree stage balances the ``axi_aclk`` tree with
inserted buffers, and ``insert_buffer`` was given the same name for the buffer and its net, so
the written netlist declares ``axi_clock_delay3626`` twice::

    ERROR: Cannot add cell `\axi_clock_delay3626' because a signal with the same name was
    already created at .../layout/final.v:15681.7-15681.26!

gatesim (on the final netlist; the synthesized one passed all eleven runs), equiv, rtl,
structure, crossings, power and ir could not run, and parasitics failed on the two nets
concerned. The stage now names the net apart.

The other misses:

* slack: hold at the fast corner, -2.9 ps at six store data inputs, in ``func`` and ``shift``
  (``binner.write_record[8]_reg/QN`` to ``store[0].ram.macro/wd_in[8]``). Setup met in every
  mode and corner, +28.3 ps at the slow corner.
* electrical: 368 input ports reach logic with no buffer between.
* drc: 43 markers of M6.W.2 (M6 wider than 640 nm) on the grid's M6 straps and 8 of
  V7.M7.EN.1 on its M6-M8 via stacks. 13,703 markers in 18 rules that stock blocks also break
  were not judged. The deck ran on 60 of the die's 300 windows.
* record: no figures recorded yet.

Own scripts
-----------

=====================  ======================================================================
script                 result
=====================  ======================================================================
four-state             pass: no control output unknown after either reset order
SLVT share             pass: 3.9% of cells
floorplan check        pass on the final layout (utilization 54.41%, no cell, supply shape or
                       M1 to M4 wire in the keep-out, pins on their edges, macros R0 or MY,
                       ten chains within one domain each, none over 1,000 flops)
clock-tree skew        fail: -47.4 ps at the slow corner and -36.7 ps at the fast corner
                       between the two trees at the crossing registers, against 30 ps
scan shift             not run to the end: the final netlist does not compile (the name
                       clash); on the placed database every chain shifted correctly
=====================  ======================================================================

Every miss is listed in ``signoff/pending`` with its figure.
