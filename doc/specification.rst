===============================
Viewport Splitter Specification
===============================

The viewport splitter (claystone-vps) sits in the raster front end of a headset GPU, between the
geometry pipe and two rasterizers. It accepts setup triangles, each given by three edge
equations, a bounding box and a primitive ID, and sorts them into the nine regions of a 3x3
foveated grid. Each column and each row has its own power-of-two scale, and each region its own
target offset. For each region that a primitive touches, the block sends a copy whose edge
equations are re-projected into that region's resolution and position, together with a scissor
holding exactly the samples of the box that the region owns. Copies leave on one of two
credit-controlled output ports, each feeding one rasterizer. The SoC carries two instances, one
per eye, so the block is hardened once, as the level ``vps`` with the top module
``viewport_splitter``, and placed twice. It is built in ASAP7 for 1,066.7 MHz at the SS corner
(0.63 V, 100 C), and a second revision runs at 1,100 MHz.

Ports, bit positions and registers are defined in the Interface Specification. What the
SoC must provide is collected in the Integration Notes.

Block diagram
=============

::

                                  axi_* (north)
                                       |
                               +---------------+
                               | configuration |---> active set to every unit
                               +---------------+

   primitive  +-------+  +--------+ write +-----------+ record   +---------+  +---------+
   ---------->| input |->| binner |------>| store     |---bus--+>| lane 0, |->| output  |--> copy0_*
    (west)    | stage |  |        |       | arbiter,  |        | | seam 0  |  | stage 0 |<-- copy0_credit
              +-------+  +--------+       | primitive |        | +---------+  +---------+
                             |            | store     |        | +---------+  +---------+
                             | entries    +-----------+        +>| lane 1, |->| output  |--> copy1_*
                             v               ^      ^            | seam 1  |  | stage 1 |<-- copy1_credit
                  +-----------------+        | read | read       +---------+  +---------+
                  | list manager,   |        |      |                              (east)
                  | nine lists,     |        |      |
                  | head buffers    |        |      |
                  | scheduler 0 ----+--------+      |
                  | scheduler 1 ----+---------------+
                  +-----------------+

A primitive is written once into the primitive store. The binner appends a short entry
pointing at the record to the list of every region that the primitive touches. Each port's
drain scheduler picks one of its regions, pops the entry and has the record read from the
store into the port's re-projection lane. The lane and its seam unit form the copy, which the
output stage sends when the rasterizer has a free slot.

Regions and re-projection
=========================

The source screen holds 8,192 x 8,192 samples at integer coordinates 0 to 8191, with y
increasing downward. Two vertical split lines X0 < X1 and two horizontal split lines Y0 < Y1
cut it into three columns and three rows. Region n = 3r + c lies in row r and column c.

Scales are held per column and per row. Column c has the scale code kx[c] and row r the code
ky[r], each 0, 1 or 2 for a scale of 1, 1/2 or 1/4. A split line therefore has one scale on
each side over its whole length, which keeps the corner where four regions meet expressible
in a four-bit ownership mask. Each region has a signed 13-bit target offset (ox[n], oy[n]) and
a port bit port[n].

With k = kx[c], l = ky[r], o = ox[n] and p = oy[n], source sample x of region n lands on target
sample x' = (x >> k) + o, and y on y' = (y >> l) + p. Target sample t therefore stands for
the 2^k source samples starting at (t - o) << k. The lane forms, for each edge e,

* Ae' = Ae << k
* Be' = Be << l
* Ce' = Ce - ((Ae * o) << k) - ((Be * p) << l)

exactly, without rounding. The copy's edge function at target (t, u) then equals the source
edge function at ((t - o) << k, (u - p) << l), the first source sample of each footprint.
Each copy costs six 17x13 multiplies.

Seam ownership
--------------

Every source sample belongs to exactly one region. A sample on a vertical split line goes to
the column with the finer x scale, and to the right column when the scales are equal (the
top-left rule). A horizontal line goes to the finer row, and to the lower row when the scales
are equal. The owned range of each column follows.

======  ===========================  ===========================================
column  first owned sample xs[c]     last owned sample xe[c]
======  ===========================  ===========================================
0       0                            X0 when kx[0] < kx[1], otherwise X0 - 1
1       xe[0] + 1                    X1 when kx[1] < kx[2], otherwise X1 - 1
2       xe[1] + 1                    8191
======  ===========================  ===========================================

Rows are alike, with Y0, Y1 and ky giving ys[r] and ye[r].

A coarse region reaches source samples only in whole footprints of 2^k samples, and each
footprint starts at a multiple of 2^k. Take the boundary b = xs[c + 1] between columns c and
c + 1. If b is not a multiple of 2^k for the scale k of one of the two columns, a footprint of
that column straddles b. Inside the column's scissor, that footprint covers samples that the
neighbour also covers. Left out of the scissor, it leaves samples that nobody covers. The
footprints of the left column must therefore end just before b and those of the right column
start at b, so the first sample on the right of each
vertical line (and below each horizontal line) must be a multiple of 2^k for the larger k of
the two sides. The screen edges 0 and 8192 are multiples of 4, so only the inner boundaries
need the check. For example, X0 = 4098 with kx[0] = 2 and kx[1] = 1 gives b = 4098, and
column 0's last footprint (4096 to 4099) crosses the line. The commit refuses such a set (rule
ALIGN below).

The split lines must also be ordered, with no line on the screen edge (rule ORDER), and the
middle column and row must own at least one sample (rule EMPTY). Ordered lines alone are not
enough. With X1 = X0 + 1, column 0 owning X0 and column 2 owning X1, the middle column is
empty.

The ownership mask of region (r, c) reports which of its four sides the copy owns. A side on
the screen edge is always owned.

======  ==========================================
side    set when
======  ==========================================
left    c = 0, or kx[c] <= kx[c - 1]
right   c = 2, or kx[c] < kx[c + 1]
top     r = 0, or ky[r] <= ky[r - 1]
bottom  r = 2, or ky[r] < ky[r + 1]
======  ==========================================

The mask is information for the rasterizer and never removes samples. The scissor alone
decides which samples a copy may draw.

Box, clamping and scissor
-------------------------

The box is valid when x_min <= x_max, y_min <= y_max, x_max >= 0, y_max >= 0, x_min <= 8191
and y_min <= 8191, compared as signed 16-bit values. Each coordinate is then clamped on its
own to 0 to 8191, giving cx_lo, cy_lo, cx_hi and cy_hi. Column c is touched when the box is
valid, cx_lo <= xe[c] and cx_hi >= xs[c]. Rows are alike, and region (r, c) is touched when
both its row and its column are.

The clip flags of region (r, c) are computed for every region, whether touched or not.

======  =====================
flag    set when
======  =====================
left    cx_lo < xs[c]
right   cx_hi > xe[c]
top     cy_lo < ys[r]
bottom  cy_hi > ye[r]
======  =====================

The scissor limits in source samples are sx_lo = xs[c] when the left flag is set and cx_lo
otherwise, and sx_hi = xe[c] when the right flag is set and cx_hi otherwise. The target
scissor is x_lo = (sx_lo >> k) + o and x_hi = (sx_hi >> k) + o, both inclusive, with y alike,
each taken modulo 2^14. Where the box crosses a region boundary, the aligned owned range makes
the scissor end exactly at the boundary footprint. Elsewhere it ends at the footprint that
holds the box edge. The inclusive scissor of a plain copy therefore holds exactly the target
samples that the copy owns within the box, and the rasterizer may draw every one of them.
Only marker copies can have x_hi < x_lo or a wrapped value, and a rasterizer draws nothing for
a marker.

Formats
=======

The bit positions of the primitive record and of the region copy are given in the Interface
Specification, Primitive format and Copy format. Their field widths follow from the ranges
below.

Primitive record
----------------

================  ==========  =============================  ======================================
field             type        range                          note
================  ==========  =============================  ======================================
Ae, Be            signed 17   -2^16 to 2^16 - 1              edge coefficients
Ce                signed 35   -2^34 to 2^34 - 1              edge constant
box               signed 16   -32768 to 32767, four values   may leave the screen
primitive ID      32          any                            copied to every copy
end of draw       1                                          marks the last primitive of a draw
reserved          80                                         ignored and not stored
================  ==========  =============================  ======================================

The fields add up to 207 + 64 + 32 + 1 + 80 = 384 bits.

Stored record
-------------

The primitive store keeps what the copies need, with the box already clamped. Clamped
coordinates lie in 0 to 8191 and need 13 unsigned bits. The record uses 292 bits, more than the
256 bits of two macros, so it spans all three 256x128 macros, and macro i holds bits
[128i + 127 : 128i].

=========  ===================  ================================
bits       field                width reason
=========  ===================  ================================
[206:0]    three edges          as received
[219:207]  cx_lo                0 to 8191, unsigned 13
[232:220]  cy_lo                unsigned 13
[245:233]  cx_hi                unsigned 13
[258:246]  cy_hi                unsigned 13
[290:259]  primitive ID         32
[291]      end of draw          1
[383:292]  written as 0
=========  ===================  ================================

List entry
----------

Each list macro (256 x 32) holds one entry per word.

========  =================================  =====================================
bits      field                              width reason
========  =================================  =====================================
[7:0]     record index                       256 records
[11:8]    clip flags {bottom, top, right,    one per side
          left}
[12]      marker                             1
[31:13]   0
========  =================================  =====================================

Region copy
-----------

=================  ===========  ==================================================================
field              type         width proof
=================  ===========  ==================================================================
Ae', Be'           signed 19    A << k with k <= 2 lies in -2^18 to 2^18 - 4
Ce'                signed 36    abs(A * o) <= 2^16 * 2^12 = 2^28, shifted at most 2^30, so
                                abs(C') <= 2^34 + 2 * 2^30 < 2^35
scissor, 4 values  unsigned 14  (x >> k) + o lies in -4096 to 12286, owned samples are never
                                negative (rule NEGATIVE), and 12286 < 2^14
ownership mask     4            one bit per side
region index       4            n = 0 to 8
primitive ID       32           from the record
end of draw        1            from the record
marker             1            from the list entry
=================  ===========  ==================================================================

The fields add up to 3 x 74 + 56 + 4 + 4 + 32 + 1 + 1 = 320 bits.

Pipeline and latency
====================

Cycle 0 is the core cycle in which ``primitive_valid`` and ``primitive_ready`` are both high.
The latency of a primitive is the number of the cycle in which ``copyN_valid`` is high for its
first copy. Without contention the schedule is as follows.

=====  ====================================================================================
cycle  stage
=====  ====================================================================================
0      input register captures the primitive
1      binner forms the region mask and clip flags, a record index is allocated
2      record written to the store, entries appended (or placed in an empty list's head
       buffer)
3      drain scheduler picks the region and reserves a credit
4      store read issued
5      record captured at the lane input
6, 7   multiplies, constant sums and seam unit
8      output register, ``copyN_valid`` high
=====  ====================================================================================

The schedule gives 8 cycles against the allowed 13. A register may be added in the record bus
between the store and the lanes, on the east side of the keep-out, which gives 9 cycles, and a
third lane stage would add one more. The count is confirmed by the testbench's
``first_copy_latency`` figure, the largest latency over the latency run's primitives.

The store serves one write or one read per cycle. Each primitive costs one write and, at the
workload's average of 1.5 copies, 1.5 reads, so the required 0.34 primitives per clock keeps
the store busy 85% of the time. The input stage must therefore never be the limit, and
arbitration may lose less than 15% of the store slots. The testbench's workload run reports
``primitives_per_clock`` and ``copies_per_primitive``, which must be at least 0.34 and 1.5.

Units
=====

Input stage
-----------

The input stage is a register slice with a skid entry and can accept one primitive every
cycle. ``primitive_ready`` is high only when the core ports are open, no commit is pending, the
skid entry is free and the free records outnumber the primitives already held in the input and
binner stages. It is computed from registered state only and never depends on
``primitive_valid``, so every accepted primitive is sure to find a free record.

Binner
------

The binner clamps the box, compares it with the owned ranges and forms the nine-bit region
mask and the clip flags of every region, all in one cycle. It allocates the lowest free record
index. The binner-stage register holds the primitive until the store arbiter grants its write,
and the list entries are appended in the cycle of that grant, never before.

A primitive that is not the end of a draw gets one plain entry in the list of each touched
region. When it touches no region it is accepted and dropped, with no store write and no copy.
An end-of-draw primitive gets an entry in all nine lists, plain in the touched regions and with
the marker flag in the others, so every region sees exactly one copy with end of draw set.

List manager
------------

The list manager holds a free bitmap of the 256 records, a four-bit reference count per record
and nine list FIFOs, one per list macro, each with a two-entry head buffer in flops.

A primitive is stored once. Its count is set, at the write grant, to the number of entries
appended (1 to 9), and every store read of the record takes one off. The record is freed when
the count reaches zero. The allocation sees the bitmap as it stood at the start of the cycle, so
a record freed in one cycle can be allocated from the next cycle on.

A record has at most one entry in any list, and marker entries hold their record like plain
ones. A list therefore never holds more entries than there are live records, which is 256, the
depth of its macro, so no list can overflow. Because a list can hold all 256, the FIFO state
tells a full macro from an empty one.

An entry goes straight into the head buffer only when its list has no entry in the macro and no
refill is in flight. Otherwise it is written to the macro, and the head buffer is refilled from
the macro when it will have room for the returning entry. Read data from a list or store macro
is taken only in the cycle after the read, because the macro model drives unknown data in every
other cycle. A list macro is single-ported. When an append and a
wanted refill meet on one list in one cycle, the append wins and the refill waits one cycle.
The refill reads the oldest entry and the append writes behind the newest, so the order of the
list is unchanged.

Drain schedulers
----------------

Each port has a scheduler. In every cycle it picks at most one region n whose port[n] is its
own port, whose head buffer holds an entry, while its port has a free credit, in round-robin
order starting after the region picked last. The pick pops the head entry, reserves a credit
and queues a store read of the record. A scheduler picks only while its read queue has room.
The pick, credit check and head-buffer update form a one-cycle loop, which is kept inside one
module and placed as one cluster. The head buffers keep the macro read out of that loop.

Store arbiter
-------------

The three store macros are accessed together, once per cycle. The arbiter grants the record
write and the two ports' reads in round-robin order, with the grant rotating to the requester
after the one just granted, so a waiting requester is served within three cycles. A record is
never read before it is written, because its entries are appended only in the cycle of its
write.

Re-projection lanes
-------------------

The parameter ``LANES`` sets the number of lanes. With two lanes, lane p serves port p. With
one, a single lane serves both ports and each copy carries its port with it, which lengthens
each port's wait. A lane computes the six products, shifts and sums of the re-projection in two
or three pipeline stages.

Seam units
----------

Each lane has a seam unit, which forms the target scissor and the ownership mask from the
clamped box, the clip flags of the entry and the owned ranges. It also sets the region index
and passes the primitive ID, end-of-draw flag and marker flag.

Output stages
-------------

Each port has a 320-bit output register, which drives ``copyN_valid`` high for one cycle per
copy, and a credit counter. The counter starts at ``CREDITS`` (parameter, 8) after a core
reset, is decremented by a pick and is incremented by a credit pulse. A pulse that arrives
while the counter holds ``CREDITS`` is ignored and sets the sticky status bit
``CREDIT_OVERFLOWn``, even when a pick takes a credit in the same cycle. A credit returned in
one cycle can be used by a pick from the next cycle on. Copies of one region leave in
acceptance order. Copies of different regions on one port leave in the schedulers' order.

Configuration
=============

An AXI4-Lite slave with 32-bit data holds the shadow set in the ``axi_aclk`` domain. The active
set and every unit's local copy of the fields it reads are in the ``core_clk`` domain. The
register map is summarized below and defined in full in the Interface Specification, Register
map.

=============  =========  ==================================================================
offset         name       content
=============  =========  ==================================================================
0x000          ID         block identifier
0x004          CONTROL    commit request
0x008          STATUS     commit busy and error, error cause, credit overflows
0x010          SPLIT_X    X0 and X1
0x014          SPLIT_Y    Y0 and Y1
0x018          SCALE      kx[0..2] and ky[0..2]
0x01C          PORT_MAP   port of each region
0x020 + 4n     OFFSET_n   ox[n] and oy[n], for n = 0 to 8
=============  =========  ==================================================================

Both sets reset to X0 = Y0 = 2048, X1 = Y1 = 6144, every scale 1, every offset 0, regions 0 to
4 on port 0 and regions 5 to 8 on port 1. This set passes every commit rule.

Commit rules
------------

Software writes the shadow set and then requests a commit. The request is checked on the shadow
set at the AXI edge that takes the CONTROL write. A set that breaks any rule is refused. The
active set stays as it was, and the STATUS register reports every broken rule.

========  ========================================================================================
rule      refused when
========  ========================================================================================
ORDER     not (0 < X0 < X1 < 8191 and 0 < Y0 < Y1 < 8191)
SCALE     any scale code is 3
ALIGN     xs[1] is not a multiple of 2^max(kx[0], kx[1]), or xs[2] of 2^max(kx[1], kx[2]), or
          ys[1], ys[2] alike
EMPTY     xs[2] <= xs[1] or ys[2] <= ys[1] (empty middle column or row)
NEGATIVE  for some region (r, c), (xs[c] >> kx[c]) + ox[n] < 0 or (ys[r] >> ky[r]) + oy[n] < 0
========  ========================================================================================

The ranges xs and ys are computed from the shadow set as in Seam ownership. ALIGN, EMPTY and
NEGATIVE are evaluated with any code of 3 taken as given, and their result does not matter when
SCALE also fails. NEGATIVE checks only the first owned sample of each range, because the target
coordinate grows with the source coordinate.

Commit procedure
----------------

1. The CONTROL write requesting a commit is taken at an ``axi_aclk`` edge E while
   ``COMMIT_BUSY`` is 0. At E the previous error status is cleared and the rules are checked.
   A refused set only sets the error status. A legal set raises the commit request, and
   ``COMMIT_BUSY`` reads 1.
2. While ``COMMIT_BUSY`` is 1, from E until step 5, the shadow set is frozen. Writes to the shadow
   registers and to CONTROL are discarded and answered with SLVERR.
3. From the core cycle after E, ``primitive_ready`` is low. Primitives accepted at or before E
   are processed with the old set, and every primitive accepted after E uses the new one.
4. The core waits until the pipeline is empty, with no primitive in the input and binner stages,
   no live record, and no copy in a store read, a lane or an output register. It then copies the
   shadow set into the active set and every local copy in one core cycle and resumes accepting.
   No copy can see a mixed configuration.
5. ``COMMIT_BUSY`` returns to 0 after the AXI domain has seen the copy and the core has seen the
   request drop. The request and its acknowledge form a four-phase handshake between the two
   synchronous domains.

A commit waits for every queued copy to leave, so it completes only while the rasterizers
return credits. The outcome of a reset during a commit is given under Resets.

Resets
======

Each domain has one synchronous, active-low reset, ``core_rst_n`` for ``core_clk`` and
``axi_aresetn`` for ``axi_aclk``. No flop in the block has an asynchronous reset, because ASAP7
has no scan flop with one. In each domain the reset pin is sampled by a port register, and a
logic register samples the port register. The domain's ports are open only when both registers
are high. While they are closed, ``primitive_ready`` and both ``copyN_valid`` are low and credit
pulses are ignored in the core domain, and ``axi_awready``, ``axi_wready``, ``axi_arready``,
``axi_bvalid`` and ``axi_rvalid`` are low in the AXI domain. All control state of the domain is
reset at every edge that sees the logic register low. Datapath registers and macro contents are
not reset, because valid bits qualify them. The port register keeps the reset's fan-out off the
port paths.

The core domain is shown edge by edge below for a reset that is low at one edge only. E0 is the
first edge that samples ``core_rst_n`` low.

====  ==============  =============  ==============  ======================================
edge  pin sampled     port register  logic register  effect after the edge
====  ==============  =============  ==============  ======================================
E0    low             0              1               ports closed, and a transfer taken at
                                                     E0 is discarded at E2
E1    high            1              0               ports closed
E2    high            1              1               control state reset at E2, then
                                                     ports open and logic running
====  ==============  =============  ==============  ======================================

A longer reset keeps the port register low for as many edges as the pin is sampled low, and the
logic register follows one edge later. In general the ports close after E0 and open after
Er + 1, where Er is the first edge that samples the pin high and Er + 1 is the last edge at
which the logic is reset. A transfer offered in the first cycle after release is taken once the
ports open. The AXI domain behaves the same way in ``axi_aclk`` edges.

The minimum length is one rising edge of the domain's own clock. ``core_rst_n`` must be low at
one ``core_clk`` edge and ``axi_aresetn`` low at one ``axi_aclk`` edge. One edge is enough.
Every control flop is reset at a single edge (E2), and the ports stay closed from E0 until that
edge, so nothing enters the domain in between. Each handshake between the domains recovers from
a reset of either side, as described below. The resets may be applied alone or together, in
either order and with any overlap.

A core reset alone clears the core's pipeline, lists, records and credit counters, returns the
active set to its reset value and clears both ``CREDIT_OVERFLOWn`` bits. The shadow set and the
rest of STATUS are kept. A commit that was pending stays requested, and after the reset the core
completes it with an empty pipeline, so ``primitive_ready`` stays low until the copy.

An AXI reset alone returns the shadow set and the commit status to their reset values and drops
the commit request. The core keeps its active set and its traffic. If the core has not yet made
the copy when the AXI logic is reset (E2 in ``axi_aclk`` edges), the commit is cancelled and
never happens, otherwise it stands. In either case the active set is one whole set.

The credit counters restart at ``CREDITS`` after a core reset, so the rasterizers' input queues
are reset with ``core_rst_n`` and never alone, as the Integration Notes require.

Clocking
========

=============  ==========  ========================  ==================================
clock          port        period                    domain
=============  ==========  ========================  ==================================
``core_clk``   core_clk    937.5 ps (909 ps in the   datapath, macros, active set
                           1,100 MHz revision)
``axi_aclk``   axi_aclk    twice the core period     AXI4-Lite slave, shadow set
=============  ==========  ========================  ==================================

Both clocks come from one PLL in the SoC, and every rising edge of ``axi_aclk`` coincides with a
rising edge of ``core_clk``. The constraints create both clocks on their ports with a common
origin, so the crossings are timed as synchronous paths of one core period, and no synchronizer
or multicycle path is used. The shadow set, the commit request and the status clear pulses
cross from the AXI domain to the core, and the commit acknowledge and the credit overflow flags
cross back.

A W1C clear of ``CREDIT_OVERFLOWn`` acts at the first ``core_clk`` edge after the AXI edge that
takes the write. An overflow at that same edge wins, and the flag stays set.

Setup uncertainty is 3% of each clock's period and hold uncertainty 8 ps. The SoC keeps the skew
between the two clock pins within 20 ps, and the constraints add 20 ps of inter-clock
uncertainty to the capturing clock's values on crossing paths, for setup and hold, so that the
crossings are signed off for that skew. Inside the block the two trees are balanced at the
crossing registers, as described under Clock tree.

The 1,100 MHz revision is made by timing ECO passes on the routed base database, with the RTL,
netlist logic, macros, pins, power grid and clock tree frozen. The passes may touch at most 5%
of the standard-cell instances and add at most 2% cell area. Its constraints keep the base's
setup uncertainty of 28.125 ps, which is stricter than 3% of 909 ps (27.27 ps).

Scan and clock gating
=====================

The block has two modes. In ``func`` mode ``scan_enable`` is 0 and the clocks run at speed. In
``shift`` mode ``scan_enable`` is 1 and both clocks run at 10 ns. Full scan uses mux-D scan
flops (SDFH), which the flow swaps in after floorplanning and stitches by location after global
placement into ten chains (``scan_in[9:0]``, ``scan_out[9:0]``). Each chain holds flops of one
clock domain only and at most 1,000 flops. In the RTL, ``scan_in`` is read by nothing and
``scan_out`` is tied to 0.

Wide registers that load only with valid data are clock gated through the wrapper
``vps_clock_gate``, which holds an ICGx1_ASAP7_75t_R cell. Its test enable is ``scan_enable``,
so every gated register shifts in ``shift`` mode.

Size
====

The block is estimated at about 7,000 flops and 32,000 cells after synthesis, and the clock tree,
hold buffers and repair bring it to about 50,000 instances, plus the 12 macros. Two lanes with
their seam units are the largest part, about 14,400 cells. The first synthesis gives the real
count, and ``LANES`` is then set to 1 or 2, whichever comes nearest 50,000 instances. Every run
reports the count against that estimate. SLVT cells may make up at most 35% of the cells, and
the base revision stays near 20% to leave room for the ECO.

Floorplan
=========

Data flows from west to east, from the primitive pins through the store to the lanes and the
copy pins. The figures below are derived from the cell-area estimate. The outline is fixed at
RTL freeze from the placed netlist.

Sizes
-----

=======================  ===================  ================================================
item                     figure               derivation
=======================  ===================  ================================================
macro area               7,374 um2            3 x 16.72 x 84 + 9 x 8.36 x 42 = 4,213 + 3,160
cell area                about 6,500 um2      estimate for about 50,000 instances
core area                near 26,000 um2      (7,374 + 6,500) / 0.53 = 26,180, at 53%
                                              utilization of cells and macros over the core
core width x height      about 136 x 190 um   height = 1.4 x width, long edges west and east
keep-out centre          x 54.4, y 85.5 um    40% of the width from the west edge, 45% of
                                              the height from the south edge
keep-out                 x 48.4 to 60.4,      12 x 12 um for the SoC's process and thermal
                         y 79.5 to 91.5 um    monitor
rows cut                 x 46.4 to 62.4,      keep-out plus 2 um on each side (16 x 16 um)
                         y 77.5 to 93.5 um
store column             168 of 190 um        two 84 um macros fit in one column, three do not
west of the cut rows     46.4 um              two store columns take 33.4 um, leaving 13 um
                                              for the input stage and two pin channels
=======================  ===================  ================================================

Keep-out
--------

The rows are cut over the 16 x 16 um square before tapcells and the power grid are made, so no
tap, filler or M1 and M2 rail lands in it. A placement blockage and an M1 to M4 routing blockage
cover the same square, and no grid via stands in it. The square lies on the path from the store
to the lanes, so the record bus crosses it on M5 to M7 and is registered on its east side when
timing asks for it.

Pins
----

=========================  =====================================================  =====
edge                       ports                                                  pins
=========================  =====================================================  =====
west                       ``primitive_valid``, ``primitive_ready``,              386
                           ``primitive_data``
east, north half           ``copy0_*``                                            322
east, south half           ``copy1_*``                                            322
north                      ``axi_*`` except the clock and reset                   106
south                      clocks, resets, ``scan_enable``, ``scan_in``,          25
                           ``scan_out``
=========================  =====================================================  =====

The densest edge carries 322 pins on 95 um, about 0.3 um per pin, which leaves several routing
tracks per pin.

Macros
------

The fakeram macros have all their pins on one vertical edge on M4 (the west edge in R0) and
block M1 to M4. They are placed in R0 or MY only, with the pin edge facing logic and never the
die edge, and with a channel of logic in front of every pin edge.

The input stage and binner sit at the west edge behind the primitive pins. The three store
macros stand west of the keep-out with their pins facing east toward the lanes, two in one
column and the third in a second column. The space west of the cut rows only just holds both
columns, so the single macro stands north of the cut rows (from y = 93.5 um, ending 12.5 um
below the north edge), where its pin channel can reach further east. The list manager and the
schedulers' loops sit at the centre of the die, between two banks of list macros, five to the
north and four to the south. Within a bank, neighbouring macros are mirrored (R0 and MY) so that
their pins face outward into channels of logic. Lane 0 and output stage 0 take the north-east
quadrant next to the ``copy0`` pins, lane 1 and output stage 1 the south-east quadrant next to
``copy1``, and the configuration registers sit under the north edge.

Power grid
----------

======  ======================================================================
layer   use
======  ======================================================================
M1, M2  standard-cell rails
M5, M6  sparse straps, which also cross the macros' M4 supply pins
M7      grid vias only
M8, M9  main straps, which are the block's supply pins
======  ======================================================================

Signals route on M1 to M7. The static drop limit is 2.5% of the supply on each rail. The
analysis takes 3 mW for each store macro and 1.2 mW for each list macro, all active every
cycle, which is 19.8 mW for the macros, and the cells at the workload run's activity.

Clock tree
----------

The ``core_clk`` tree starts at its pin on the south edge, with clock wires estimated on M5,
and the macros' clock pins are part of the register tree. The ``axi_aclk`` tree is balanced to
the core tree within 30 ps at the crossing registers. Clock slew is at most 60 ps at the
typical corner.
