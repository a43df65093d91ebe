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
scissor is

* x_lo = ((sx_lo >> k) + o) mod 2^14
* x_hi = ((sx_hi >> k) + o + 1) mod 2^14

with y alike. The lower bounds are inclusive and the upper bounds exclusive, so x_hi and y_hi
are one past the last target sample of the copy, and a rasterizer takes the samples with
x_lo <= x < x_hi and y_lo <= y < y_hi. Where the box crosses a region boundary, the aligned
owned range makes the scissor end exactly at the boundary footprint. Elsewhere it ends at the
footprint that holds the box edge. The half-open scissor of a plain copy therefore holds
exactly the target samples that the copy owns within the box, and the rasterizer may draw every
one of them. A plain copy has x_lo < x_hi and y_lo < y_hi, and its values never wrap (Region
copy).

An end-of-draw marker copy carries the same formula, applied to its record's clamped box and to
its region's clip flags and owned ranges. Its scissor can be empty (x_hi <= x_lo or
y_hi <= y_lo). With a negative offset an upper bound can also wrap, to a value from 12289 to
16383, above that of every plain copy. When the box is invalid, a marker's scissor can even hold
samples. A rasterizer draws nothing for a marker, whatever its scissor holds.

A marker carries x_hi = x_lo exactly when (sx_hi >> k) + 1 = sx_lo >> k, which is the case in
which the inclusive x_hi of release 1.1 was x_lo - 1. Both sides of that equation lie in 0 to
8192, so they are equal modulo 2^14 only when they are equal. Every column boundary is a
multiple of 2^k for both of its columns (rule ALIGN), so for a valid box this happens when the
box lies left of the column and ends in the last footprint of 2^k samples before xs[c], or lies
right of it and starts in the first footprint after xe[c]. For example, with the reset set, an
end-of-draw primitive whose box spans x 0 to 2047 touches column 0 only, and the markers of
regions 1, 4 and 7 carry x_lo = x_hi = 2048. Rows are alike with y_lo and y_hi.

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
scissor, 4 values  unsigned 14  for source x in 0 to 8191 and o in -4096 to 4095, (x >> k) + o
                                lies in -4096 to 12286. For an owned x it is never negative
                                (rule NEGATIVE). Its top, 12286, is the last target sample of
                                source 8191 in column 2 (or row 2) at scale 1 with offset 4095,
                                because columns 0 and 1 end at or before X1, which is at most
                                8190 (rule ORDER). A plain copy's x_lo therefore lies in 0 to
                                12286 and its x_hi, one past its last owned sample, in 1 to
                                12287, so neither wraps and 12287 < 2^14. Marker values are
                                taken modulo 2^14.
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
first copy. Without contention the pipeline runs as follows, with either value of ``LANES``.

=====  ====================================================================================
cycle  stage
=====  ====================================================================================
0      handshake, the input stage's main register captures the primitive
1      binner compares the box with the owned ranges, forms the region mask and clip flags
       and takes a record index from a candidate register
2      store write granted, the record is written and every entry is appended in the same
       cycle (straight into the head buffer of an empty list)
3      drain scheduler picks the region, reserves a credit and pushes the store read into
       the port's read queue
4      store read granted
5      record on the macro outputs, captured by the lane's input register
6      lane stage 2: carry-save products, shifted coefficients and seam unit
7      lane stage 3: carry-propagate sums of the three constants
8      lane output register drives the output stage
9      output register, ``copyN_valid`` high
=====  ====================================================================================

The first copy leaves in cycle 9, four cycles inside the bound of 13. The testbench's latency
run measures it as ``first_copy_latency``, the largest latency over the run's primitives, and
reports 9. No register stands in the record bus between the store and the lanes. The lane's
input register takes the record straight from the macro outputs.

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
cycle. ``primitive_ready`` is high when the core ports are open, no commit is pending, the
skid entry is free and the free records outnumber the primitives already held in the input and
binner stages, and low otherwise. It is computed from registered state only and never depends on
``primitive_valid``, so every accepted primitive is sure to find a free record.

Binner
------

The binner clamps the box, compares it with the owned ranges and forms the nine-bit region
mask and the clip flags of every region, all in one cycle. It keeps the owned ranges of the
active set, computed when it loads its local copy. The record index comes from one of two candidate
registers, which the list manager fills ahead of time with the lowest free index, so the
acceptance selects a register and never waits for the search of the free bitmap. The
binner-stage register holds the primitive until the store arbiter grants its write, and the
list entries are appended in the cycle of that grant, never before.

A primitive that is not the end of a draw gets one plain entry in the list of each touched
region. When it touches no region it is accepted and dropped, with no store write and no copy.
An end-of-draw primitive gets an entry in all nine lists, plain in the touched regions and with
the marker flag in the others, so every region sees exactly one copy with end of draw set.

List manager
------------

The list manager holds a free bitmap of the 256 records, a four-bit reference count per record
and nine list FIFOs, one per list macro, each with a two-entry head buffer in flops.

A primitive is stored once. Its count is set in the cycle after the write grant to the number
of entries appended (1 to 9), and every store read of the record takes one off. The first read
comes two cycles after the write at the earliest, so it always finds the count set. The record
is freed by the read that takes the count to zero. A freed record returns to the bitmap at the
end of that cycle. An empty candidate register is refilled in the next cycle, so the record can
be allocated again two cycles after it was freed. A dropped primitive returns its record in
the cycle after the binner.

A record has at most one entry in any list, and marker entries hold their record like plain
ones. A list therefore never holds more entries than there are live records, which is 256, the
depth of its macro, so no list can overflow. The write and read pointers of each list are nine
bits wide, one more than the macro address, so a macro holding 256 entries (pointers that
differ only in the top bit) is told apart from an empty one (equal pointers).

An entry goes straight into the head buffer only when its list has no entry in the macro, no
refill is in flight and the head buffer has room. Otherwise it is written to the macro, and the
head buffer is refilled from the macro when it will have room for the returning entry. Read data
from a list or store macro is taken only in the cycle after the read, because the macro model
drives unknown data in every other cycle. A list macro is single-ported. When an append and a
wanted refill meet on one list in one cycle, the append wins and the refill waits one cycle.
The refill reads the oldest entry and the append writes behind the newest, so the order of the
list is unchanged.

Drain schedulers
----------------

Each port has a scheduler. In every cycle it picks at most one region n whose port[n] is its
own port, whose head buffer holds an entry, while its port has a free credit, in round-robin
order starting after the region picked last. The pick pops the head entry, reserves a credit
and pushes a store read of the record into its port's read queue, which holds two requests. A
scheduler picks only while that queue has room. The pick, credit check and head-buffer update form a one-cycle loop, which is kept inside one
module and placed as one cluster. The head buffers keep the macro read out of that loop.

Store arbiter
-------------

The three store macros are accessed together, once per cycle. The arbiter grants the record
write and the heads of the two ports' read queues in round-robin order, with the grant
rotating to the requester after the one just granted, so a waiting requester is served within three
cycles. A record is never read before it is written, because its entries are appended only in
the cycle of its write.

Re-projection lanes
-------------------

The parameter ``LANES`` sets the number of lanes, and the block is built with two, lane p
serving port p. With one, a single lane serves both ports and each copy carries its port with
it, which lengthens each port's wait. A lane has three register stages. The input register
takes the record and the region's scales and offsets, with the offsets already recoded into
radix-4 Booth digits. Stage 2 reduces the partial products of the six multiplies and each
edge constant to a carry-save pair per edge, and stage 3 holds the copy after the
carry-propagate sums.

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
``CREDIT_OVERFLOWn``. This holds also when a pick takes a credit in the same cycle, in which
case the counter ends at ``CREDITS`` - 1. The output stage registers the ignored pulse, and the
flag itself is kept with the status in the configuration unit (Clocking). A credit returned in
one cycle can be used by a pick from the next cycle on. Copies of one region leave in
acceptance order. Copies of different regions on one port leave in the schedulers' order.

Configuration
=============

An AXI4-Lite slave with 32-bit data holds the shadow set in the ``axi_aclk`` domain. The active
set is held in the configuration unit in the ``core_clk`` domain. The binner, the drain
schedulers and the lanes each keep a local copy of the fields they read, which they load from
the active set, never from the shadow set. Every register that launches or captures a path
between the two clocks is part of the configuration unit (Clocking). The register map is
summarized below and defined in full in the Interface Specification, Register map.

=============  =========  ==================================================================
offset         name       content
=============  =========  ==================================================================
0x000          ID         block identifier and scissor convention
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

The ranges xs and ys are computed from the shadow set as in Seam ownership. NEGATIVE checks
only the first owned sample of each range, because the target coordinate grows with the source
coordinate. Every broken rule sets its ERROR_CAUSE bit, and each rule is evaluated on its own,
also when another one fails. The first owned samples are computed in 14 bits, so a set that
breaks ORDER still gives exact ALIGN, EMPTY and NEGATIVE bits (with X1 = 8191 owned by column 1,
column 2 starts at 8192). A scale code of 3 has no meaning, so the ALIGN, EMPTY and NEGATIVE bits
are defined only when SCALE is clear.

Commit procedure
----------------

The commit is a four-phase handshake between the two synchronous domains. The request is raised
in the AXI domain, and the core answers with an acknowledge once the new set is loaded. Edges
below are ``core_clk`` edges counted from the ``axi_aclk`` edge E that takes the CONTROL write,
so E + 2, E + 4 and so on are also ``axi_aclk`` edges. I is the first core edge at which the
commit control finds the pipeline empty, with no primitive in the input and binner stages, no
live record, and no copy in a store read, a lane or an output register. A dropped primitive
counts until the end of the cycle after its binner cycle, so I is at least three core edges after
the edge that accepts it.

====  ===============================  ============================================================
step  edge                             event
====  ===============================  ============================================================
1     E                                The CONTROL write is taken while ``COMMIT_BUSY`` is 0. The
                                       previous error status is cleared and the rules are checked
                                       on the shadow set. A refused set only sets the error
                                       status. A legal set sets the request register.
2     E + 1                            The core's request register samples the request.
                                       ``primitive_ready`` is low from the cycle after E + 1.
3     I, at least E + 2                The commit control registers the empty pipeline.
4     I + 1                            The shadow set is copied into the active set.
5     I + 2                            Every unit loads its local copy from the active set, and the
                                       acknowledge is raised. ``primitive_ready`` can be high
                                       again from the cycle after I + 2.
6     A, the first ``axi_aclk`` edge   The AXI domain samples the acknowledge and clears the
      after I + 2 (I + 3 or I + 4)     request.
7     A + 1                            The core sees the request drop and clears the acknowledge.
8     A + 2                            ``COMMIT_BUSY`` reads 0 in a read taken at this
                                       ``axi_aclk`` edge or later.
====  ===============================  ============================================================

``COMMIT_BUSY`` is the request or the acknowledge, so a read taken at an ``axi_aclk`` edge from
E + 2 to A returns 1. While it is 1, the shadow set is frozen. Writes to the shadow registers and
to CONTROL taken at the ``axi_aclk`` edges from E + 2 to A are discarded and answered with
SLVERR, and such writes are taken again from A + 2.

Primitives accepted at or before E + 1 are processed with the old set, none is accepted from
E + 2 to I + 2, and every primitive accepted after I + 2 uses the new one. The local copies
change only while the pipeline is empty, so no copy can see a mixed configuration. With an empty
pipeline, I is E + 2, the active set is loaded at E + 3, the local copies at E + 4, A is E + 6,
and the first read that returns ``COMMIT_BUSY`` as 0 is taken at E + 8, the fourth ``axi_aclk``
edge after E.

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
reset at every edge that sees the logic register low, except the core's register of the commit
request, which keeps sampling the AXI domain (see below). Datapath registers and macro contents are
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
ports open. The AXI domain behaves the same way in ``axi_aclk`` edges, except that a write
offered then is taken one ``axi_aclk`` cycle later, at the end of the second open cycle, because
the write's ready register is reset at Er + 1 and rises only after the next edge has seen both
valid signals.

The minimum length is one rising edge of the domain's own clock. ``core_rst_n`` must be low at
one ``core_clk`` edge and ``axi_aresetn`` low at one ``axi_aclk`` edge. One edge is enough.
Every control flop but the core's register of the commit request is reset at a single edge
(E2), and the ports stay closed from E0 until that edge, so nothing enters the domain in
between. Each handshake between the domains recovers from
a reset of either side, as described below. Once both domains have been reset after power-up,
the resets may be applied alone or together, in either order and with any overlap.

A core reset alone clears the core's pipeline, lists, records and credit counters, returns the
active set and every local copy to the reset value and clears both ``CREDIT_OVERFLOWn`` bits.
The shadow set and the rest of STATUS are kept. The core logic runs until E2, so the copy into
the active set or the load of the local copies can still happen between E0 and E2, and at E2
the reset takes precedence over both. The core's register of the commit request has no reset and
keeps sampling the AXI domain's request, so what happens to a commit depends on whether an
``axi_aclk`` edge at or before E2 has sampled the acknowledge. The acknowledge is raised at the
core edge L that loads the local copies (step 5 of the commit procedure).

* When no ``axi_aclk`` edge at or before E2 has sampled the acknowledge, the request is still
  pending after E2. This is the case when L is not before E2, or when E2 is L + 1 and is not an
  ``axi_aclk`` edge. The core then makes the commit again with an empty pipeline. It registers
  the empty pipeline at E2 + 1, loads the active set at E2 + 2 and the local copies at E2 + 3,
  and ``primitive_ready`` stays low until then. The commit completes with the committed set
  active, even if the local copies had been loaded before the reset.
* When an ``axi_aclk`` edge at or before E2 has sampled the acknowledge, the request is dropped.
  The commit counts as done, ``COMMIT_BUSY`` falls, and the active set and the local copies stay
  at their reset value. When that edge is E2 itself, the core's request register still holds the
  request in the cycle after E2, so ``primitive_ready`` is low in that first open cycle and can
  rise from the next one.

Software therefore cannot tell from the timing alone which set is active after a core reset,
and must commit again once ``COMMIT_BUSY`` is 0 unless the reset set is the one it wants.

An AXI reset alone returns the shadow set and the commit status to their reset values. The
core reads the commit request only while the AXI ports are open, so it stops seeing the request
after the first ``axi_aclk`` edge that samples the reset low (E0 in ``axi_aclk`` edges), and the
request register itself is cleared at E2. A copy into the active set made at a core edge up to
and including E0 stands, and the local copies are loaded from it at the next core edge. A copy
not made by then is cancelled and never happens. In either case the active set is one whole set,
and the shadow set no longer matches it. The core's request register drops at the core edge
after E0, so a ``primitive_ready`` held low by the commit can rise from the cycle after that
edge. The core keeps its active set and its traffic.

At power-up every register is random, including the commit request. The core cannot tell a
random request from a real one until the AXI domain has been reset, so ``axi_aresetn`` must be
sampled low no later than the ``core_rst_n`` release is sampled (both together, the AXI reset
first, or the core reset held until the AXI reset has been sampled). The core's request register
reads 0 from the core edge after that sample. From then on either reset can be applied alone at
any time.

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
or multicycle path is used.

Every register that launches or captures a path between the two clocks is part of the
configuration unit (instance ``configuration``), so the crossing paths stay short and the two
clock trees meet at one spot. No ``axi_aclk`` register lies outside that unit, and no
``core_clk`` register outside it launches into or captures from an ``axi_aclk`` register. The
``axi_aclk`` reset stage (instance ``configuration/axi_reset``) belongs to the unit too.

===================  ===================================  ===========================================
crossing             launched by                          captured by
===================  ===================================  ===========================================
shadow set           shadow registers (``axi_aclk``)      active set (``core_clk``)
commit request       request register and the             the core's request register, the
                     ``axi_aclk`` reset stage, whose      registers that load the local copies and
                     open ports qualify the request       hold the acknowledge, and the clock gate of
                                                          the active set (``core_clk``)
status clear         clear pulse register (``axi_aclk``)  clear edge registers and the
                                                          ``CREDIT_OVERFLOWn`` flags (``core_clk``)
acknowledge          acknowledge register (``core_clk``)  request register, error status, write
                                                          response, read data and the clock gates
                                                          of the shadow registers (``axi_aclk``)
overflow flags       ``CREDIT_OVERFLOWn`` flags           read data register (``axi_aclk``)
                     (``core_clk``)
===================  ===================================  ===========================================

The output stage registers an ignored credit pulse, and the ``CREDIT_OVERFLOWn`` flag, which
sits in the configuration unit, is set at the next core edge. For the timing below, an ignored
credit at core edge t is a pulse on ``copyN_credit`` in the cycle that ends at t while the
counter holds ``CREDITS`` and the core ports are open. The flag is set at t + 1, and a STATUS
read taken at an ``axi_aclk`` edge R returns the flag as it stood after R - 1, which holds the
credits ignored up to R - 2.

A W1C clear of ``CREDIT_OVERFLOWn`` taken at an ``axi_aclk`` edge W crosses as a pulse one
``axi_aclk`` cycle long. The core sees it in the two cycles that end at W + 1 and W + 2, and the
configuration unit acts on the first of them only, so the flag is cleared at W + 1. A set and a
clear at the same edge leave the flag set.

=======================================  ==================================================
ignored credit at core edge t            flag after the clear written at W
=======================================  ==================================================
W - 1 or earlier                         cleared at W + 1
W, the cycle ending at the write's edge  set at W + 1 despite the clear
W + 1, the first cycle of the pulse      cleared at W + 1 and set again at W + 2
W + 2, the second cycle of the pulse     cleared at W + 1 and set again at W + 3
=======================================  ==================================================

A read taken at W returns the flag as it was before the clear. A read taken at W + 2 returns 0
unless a credit was ignored at W, and a read taken at W + 4 or later also reports the credits
ignored at W + 1 and W + 2.

Setup uncertainty is 3% of each clock's period and hold uncertainty 8 ps. The SoC keeps the skew
between the two clock pins within 20 ps, and the constraints add 20 ps of inter-clock
uncertainty to the capturing clock's values on crossing paths, for setup and hold, so that the
crossings are signed off for that skew. Inside the block the two trees are balanced at the
crossing registers, as described under Clock tree.

The 1,100 MHz revision is made by timing ECO passes on the routed base database, with the RTL,
netlist logic, macros, pins, power grid and clock tree frozen. The passes may touch at most 5%
of the standard-cell instances and add at most 2% cell area. Its constraints keep the base's
setup uncertainty of 28.125 ps, which is stricter than 3% of 909 ps (27.27 ps). One pass of
threshold-voltage swaps meets 909 ps, as the ECO Passes of the 1,100 MHz Revision describe.

Scan and clock gating
=====================

The block has two modes. In ``func`` mode ``scan_enable`` is 0 and the clocks run at speed. In
``shift`` mode ``scan_enable`` is 1 and both clocks run at 10 ns. Full scan uses mux-D scan
flops (SDFHx1), which the flow swaps in after floorplanning and stitches by location after
global placement. In the RTL, ``scan_in`` is read by nothing and ``scan_out`` is tied to 0.

=====  ============  ==================
chain  clock         flops
=====  ============  ==================
0-8    ``core_clk``  about 768 each
9      ``axi_aclk``  about 350
=====  ============  ==================

Each chain runs from ``scan_in[n]`` to ``scan_out[n]`` within one clock domain, and no chain
exceeds 1,000 flops. SDFHx1 has only an inverted output (QN), which feeds the next flop's scan
input, so the data is inverted at every flop along a chain and the patterns must allow for it.
``scan_out[n]`` is driven from the last flop of its chain through the buffer that already drives
the port in the netlist.

Wide registers that load only with valid data, and the configuration registers, are clock gated
through the wrapper ``vps_clock_gate``, which holds an ICGx1_ASAP7_75t_R cell. Its test enable
is ``scan_enable``, so every gated register shifts in ``shift`` mode.

==============  =========  =========================================================  =====
unit            instances  gated registers                                            gates
==============  =========  =========================================================  =====
input stage     1          main register, skid entry                                  2
binner          1          binner-stage register                                      1
lane            2          local copy of the active set, input register, stages 2     8
                           and 3
output stage    2          output register                                            2
configuration   1          SPLIT_X, SPLIT_Y, SCALE, PORT_MAP, the nine OFFSET_n and   14
                           the active set
==============  =========  =========================================================  =====

The configuration's 13 shadow register gates are on ``axi_aclk``, and its active-set gate and
the others are on ``core_clk``, 14 in that domain. The active set loads at a commit's copy or a
core reset, a lane's local copy one core cycle after that copy or at a core reset, and a shadow
register at a write to it or at an AXI reset.

RTL freeze
==========

The RTL is frozen at commit 13a095d, whose RTL files are those of 5f84db6. After freeze an RTL
change needs a reason from a report, a review or a failing test, which its commit gives. The
skew report of run r06, whose crossing registers lay all over the die, led to one such change,
in which the commit copies the shadow set into a core-domain active set in the configuration
unit and the units load their local copies from it one core cycle later (commit be7c9ad). The
outline below was fixed at freeze, and the change added 311 registers inside it.

A change of the specification led to a second change after freeze, in release 1.2. The
rasterizers test the copy's scissor half-open, so its upper bounds x_hi and y_hi became
exclusive (Box, clamping and scissor). The ID register reads 0x5650_0002 in place of
0x5650_0001, so that software can tell which convention a block follows. Two modules changed in
commit 7bf0dae: ``vps_seam_unit``, whose x_hi and y_hi adders take a carry in, and
``vps_config``, which holds the ID value. No other RTL changed. The change is made by a
functional ECO pass, a script on the routed database of release 1.1 kept with the ECO scripts,
and not by a new implementation (run r15). Release 1.1's versions of the two modules stay
in ``rtl/release_1_1`` for the build of the base layout that the pass starts from.

Verification
============

The testbench ``vps_tb`` drives every port of the block, with an AXI4-Lite master and the two
rasterizers' credit returns, and a reference model predicts every copy, STATUS read, write
response and commit outcome. Its twelve runs cover the workload and its throughput, latency,
credits, boxes and clamping, resets, AXI accesses, commits under traffic, seam ownership, a busy
region, back-to-back input, record reuse and resets during a commit. Directed rounds place events
on exact edges. These include STATUS clears with extra credits from W - 3 to W + 3, a clear taken
at the first edge of an AXI reset, a credit in the cycle of a pick, and resets at each step of the
commit, among them an AXI reset between the release of a core reset and the commit that the core
makes again. The sign-off command runs the bench on the RTL, on the synthesized and the final
netlists, for line and branch coverage and against its mutants of the RTL.

The sign-off bench sees only the ports, since it also runs on the netlists. The probe bench
(``vps_probe_tb``, ``make bench-probe``, part of CI) runs the same twelve tests around it and checks
the design's registers at every core edge: both ``CREDIT_OVERFLOWn`` flags against the bench's
prediction, the commit request and acknowledge against the commit procedure, and every load of
the active set and the local copies, its edge and its contents. ``make test-bench`` shows each
directed round and each register check failing on a copy of the RTL with one fault.

The ownership run opens with the seam rounds for the scissor's exclusive upper bounds. For each
of the nine pairs of scales on the two sides of each split line, boxes end on the last sample of
the lower side (b - 1) or on the first sample of the upper side (b), coming from below and from
above, and one box holds exactly the two footprints that meet at b. The lower copy's x_hi (y_hi
for a horizontal line) and the upper copy's x_lo (y_lo) must both map back to source sample b,
and a side that the box reaches only within the footprint at b must be one target sample wide.
Each box is sent in two rows (two columns for a horizontal line) whose regions sit on opposite
ports. The next round puts column 2 and row 2 at scale 1 with offset 4095 and a box on sample
8191. That gives x_hi = y_hi = 8191 + 4095 + 1 = 12287, the largest target coordinate, which
still fits the 14-bit field (at most 16383). Region 8 is on port 0 and then on port 1. ID is read
after these rounds and must return 0x5650_0002.

==========================================  ==========================================================
case                                        how it is checked
==========================================  ==========================================================
STATUS clear taken at the first edge that   ``resets``: the clear's handshake ends at that edge, with
samples ``axi_aresetn`` low                 a credit ignored at none, E0, E0 + 1 or E0 + 2. No
                                            response comes, COMMIT_ERROR falls at E0, and the flags
                                            follow the table of Clocking, in the registers edge by
                                            edge and in STATUS after the reset.
credit ignored in the cycle of a pick       ``credits``: with the counter at ``CREDITS``, the port
                                            then sends ``CREDITS`` - 1 copies with credits withheld
                                            and the flag reads 1. The probe checks the counter and
                                            the flag edge by edge.
load edge of a commit                       The probe checks every load in the registers at the
                                            predicted edge, one edge after the copy into the active
                                            set, and fails on a load where none is predicted.
commits that a reset ends                   The same check covers the loads that a reset leaves
                                            standing, so a commit ended without a load is checked
                                            too.
AXI reset after a core reset, before the    ``commit_resets``: AXI reset E0 from E2 - 1 to E2 + 3 of
commit is made again                        the core reset. The reset set is active up to E2 + 1 and
                                            the committed set from E2 + 2.
flag state that no read returns             A read at AXI edge R returns the flag after R - 1, and
                                            R - 1 is never an AXI edge. A flag set at W by a credit
                                            at W - 1 and cleared at W + 1 is therefore never read.
                                            The probe checks the flag register at every core edge.
acknowledge held without ``request_open``   Changes the acknowledge only between E0 + 1 and E2 of an
                                            AXI reset, where the closed AXI ports and the masked
                                            request hide it from every output. The probe catches
                                            it, the port-level bench can't.
box edge on a split line                    ``ownership``: the seam rounds, nine sets of 40 boxes, one
                                            check for each line of each set. The sample sweep also
                                            checks that each source sample of every box has one
                                            owner.
largest target coordinate                   ``ownership``: x_hi = y_hi = 12287 in every copy of
                                            region 8, x_hi = 12287 in column 2 and y_hi = 12287 in
                                            row 2, on both ports.
copy one target sample wide                 ``ownership``: x_hi = x_lo + 1 or y_hi = y_lo + 1 at
                                            each scale on each port, counted over the seam rounds.
seam copies through both lanes              The probe counts the seam copies out of each lane and
                                            sums their primitive IDs. Both must equal those of the
                                            lane's own port.
release 1.1 (inclusive upper bounds, ID     ``make bench-release-1-1`` runs ``ownership`` on a gate
0x5650_0001)                                netlist with the kit's cell models and behavioural flops
                                            and clock gates. It must fail, first on a copy whose
                                            scissor upper bounds alone differ. On release 1.1's final
                                            netlist and on its RTL (``flow/rtl_1_1.f``) the first
                                            failure is region 0's first copy, with x_hi and y_hi one
                                            lower. The same run passes on the current RTL.
y_hi without the +1                         ``make test-bench``: the carry into the y_hi adder is
                                            cleared, which gives release 1.1's y_hi, and
                                            ``ownership`` fails on the first copy in y_hi alone.
ID of release 1.1                           ``make test-bench``: ID_VALUE 0x5650_0001, and
                                            ``ownership`` fails at the ID read after the seam rounds.
lanes swapped between the ports             ``make test-bench``: each port's copies go through the
                                            other lane. The ports can't show it, and the probe's lane
                                            check fails.
==========================================  ==========================================================

Gaps that remain:

* Two faults of the acknowledge's hold term (the hold on the request without ``request_open``,
  and the load gated by the request) can't be seen at the ports. Only the probe bench catches
  them, and it is outside sign-off, so it adds nothing to the mutant score.
* The reset rounds apply resets of one edge. The clear at E0 and the commit made again after a
  core reset are not repeated with longer resets.
* The credit at a pick is placed once per port, on one primitive without contention.
* The probe's prediction of the load edge uses the bench's own formula for the empty pipeline,
  so a fault in that formula would reach both the port and the register checks.
* Only the probe, outside sign-off, sees that the seam copies leave both lanes. With one lane,
  ``make bench-lanes1`` runs only the workload, and the seam rounds run with the shared lane
  only when it is called with ``BENCH_LANES1_TEST=ownership``, which is not in CI.
* ``make bench-release-1-1`` needs release 1.1's netlist, which CI does not build, and models
  the flops and clock gates behaviourally, without delay.
* The seam rounds draw their offsets from one seed. The largest coordinate is placed only with
  scale 1 and offset 4095. The wrap modulo 2^14 that a marker copy's upper bound can reach is
  checked only against the model.
* The sample sweep leaves out the two large boxes of the largest-coordinate round, which only the
  scoreboard checks.

Size
====

The block is estimated at about 50,000 instances plus the 12 macros, a count that includes
taps, the clock tree and hold buffers. The first synthesis (run r01) was made with each lane
count.

=========  ======  =====  ===============
``LANES``  cells   flops  cell area (um2)
=========  ======  =====  ===============
2          43,181  6,949  5,615
1          31,567  5,447  4,042
=========  ======  =====  ===============

Each lane with its seam unit takes about 12,000 cells, most of them in the carry-save products
that let the multiplies fit two stages at 937.5 ps. The first placed layout (run r02) holds
42,617 cells and 2,831 taps and endcaps with two lanes, 45,448 instances before the clock tree
and hold repair, which lands near 50,000. One lane would land near 34,000, so ``LANES`` is 2.
Every run reports the count against the estimate. SLVT cells may make up at most 35% of the
cells. The plan kept the base near 20% to leave room for the ECO, and the base closed with 3.5%,
which leaves more.

Floorplan
=========

Data flows from west to east, from the primitive pins through the store to the lanes and the
copy pins. The figures below are those of the placed layout at RTL freeze (run r04), and the
outline is fixed from them. Coordinates are in um from the south-west corner of the die.

Sizes
-----

=======================  ======================  =============================================
item                     figure                  derivation
=======================  ======================  =============================================
die                      141.264 x 197.640 um    1.4:1, long edges west and east
core                     26,474 um2              die less a 2.16 um margin on each side
macro area               7,374 um2               3 x 16.72 x 84 + 9 x 8.36 x 42
standard cells           43,614                  placed, taps aside
taps and endcaps         2,831                   inserted after the rows are cut
cell area                6,593 um2               standard cells, taps and endcaps
utilization              52.8%                   (6,593 + 7,374) / 26,474, cells, taps and
                                                 macros over the core
keep-out centre          x 56.5, y 88.9          40% of the width from the west edge, 45% of
                                                 the height from the south edge
keep-out                 x 50.5 to 62.5,         12 x 12 um for the SoC's process and thermal
                         y 82.9 to 94.9          monitor
rows cut                 x 48.5 to 64.5,         keep-out plus 2 um on each side (16 x 16 um)
                         y 80.9 to 96.9
=======================  ======================  =============================================

At 53%, the placed cells, taps and macros at RTL freeze (13,967 um2) need a core of 26,352 um2.
At 1.4:1 with the 2.16 um margin, that is a die 140.90 um wide. The width is rounded up to a
multiple of 0.432 um, which holds whole sites and M5 tracks, and the height to whole pairs of
rows, which gives 141.264 x 197.640 um and 52.8%. The floorplan script still derives the core
from the synthesized area, with room for the scan flops and 6% for repair, and reports that
figure beside the fixed outline.

Keep-out
--------

The rows are cut over the 16 x 16 um square before tapcells and the power grid are made, so no
tap, filler or M1 and M2 rail lands in it. A placement blockage and an M1 to M4 routing blockage
cover the same square, and every grid via in it is removed, with every grid shape that lies
wholly inside it. Straps on M5 and above still cross it. The square lies on the path from the
store to the lanes, so the record bus crosses it on M5 to M7.

Pins
----

=========================  =====================================================  =====
edge                       ports                                                  pins
=========================  =====================================================  =====
west                       ``primitive_valid``, ``primitive_ready``,              386
                           ``primitive_data``
east, north half           ``copy0_*``                                            322
east, south half           ``copy1_*``                                            322
north                      ``axi_*`` except the clock                             107
south                      ``core_clk``, ``axi_aclk``, ``core_rst_n``,            24
                           ``scan_enable``, ``scan_in``, ``scan_out``
=========================  =====================================================  =====

The densest edge carries 322 pins on 99 um, about 0.3 um per pin, which leaves several routing
tracks per pin.

Macros
------

The fakeram macros have all their pins on one vertical edge on M4 (the west edge in R0) and
block M1 to M4. They are placed in R0 or MY only, with the pin edge facing logic and never the
die edge, and with a channel of 8 um in front of every pin edge.

The input stage and binner sit at the west edge behind the primitive pins. The three store
macros are placed in MY, with their pins facing east toward the lanes. The first two are stacked
in one column 14 um east of the core's west edge (x 16.3 to 33.0, y 4.2 to 88.2 and 96.2 to
180.2). A second column 8 um further east would run into the cut rows, so the third macro stands
north of them (x 41.0 to 57.7, y 105.0 to 189.0), where its pin channel reaches further east.

The list manager and the schedulers' loops sit at the centre of the die, between two banks of
list macros, four in a north bank (from x 65.7, y 106.8) and five in a south bank (from x 41.0,
y 31.0). Each bank alternates MY and R0 from the west. An MY macro and the R0 macro east of it
face each other with their pins across one 8 um channel, and each pair stands back to back
with the next. The fifth macro of the south bank faces an open channel of logic.

Power grid
----------

=======  ================================================================================
layer    use
=======  ================================================================================
M1, M2   standard-cell rails along the rows
M5       straps 0.12 um wide at a 10.8 um pitch, and over each macro at a 2.16 um pitch,
         which reach the macros' M4 supply pins
M6       straps 0.288 um wide at a 10.8 um pitch
M7       grid vias only
M8       straps 1.6 um wide at a 10.8 um pitch
M9       straps 1.6 um wide at a 21.6 um pitch, which are the block's supply pins
=======  ================================================================================

The M5 straps reach M8 through via stacks whose M6 and M7 pads are only as tall as four cuts,
because M6 shapes may not exceed 640 nm across the layer's direction and a full stack under the
1.6 um M8 strap would be 1.5 um tall. The straps over the macros have such stacks too. The
macros draw about four fifths of the block's power, and without them their current ran out over
M6 to the nearest core strap, which dropped 10.8% (run r04).

Signals route on M1 to M7. The static drop limit is 2.5% of the supply on each rail. The
analysis takes 3 mW for each store macro and 1.2 mW for each list macro, all active every
cycle, which is 19.8 mW for the macros, and the cells at the workload run's activity. The
sign-off command adds these figures to the power that the macros' Liberty views already give, so
its power figure overstates the macros (a list macro counts 4.2 mW in place of 1.2 mW), and its
drop figure is pessimistic.

Clock tree
----------

The ``core_clk`` tree starts at its pin on the south edge, with clock wires estimated on M5, and
the macros' clock pins are part of the register tree. The ``axi_aclk`` tree is balanced to the
core tree within 30 ps at the crossing registers, the registers of either clock that launch into
or capture from the other. Clock slew is at most 60 ps at the typical corner.

Every crossing register sits in the configuration unit, and the flow keeps them in one box of
48 x 16 um under the north edge, centred on the AXI pins. The box is a placement region that the
placer and legalizer keep, and its members are found by a timing query before placement, not by
name. Both trees therefore reach the crossing registers through a few leaves in one spot, and the
balance between them is a local one.

The tree builder balances each tree on its own, so the two are joined in two steps. Buffers at
the ``axi_aclk`` root delay that tree until its latest crossing register is no earlier than the
core tree's. Crossing registers of either clock that still arrive more than 15 ps before the
latest one are then moved behind a delay buffer on their leaf net, at most six registers to a
buffer, in up to four rounds. The latest arrival is held fixed, and a register that its buffer
would push more than 3 ps past it stays on its leaf. Registers on port paths are never moved,
because their port budgets count from the mean arrival of their clock. The project's skew script
measures the result on the final layout, pair by pair.

Spare cells
-----------

The base carries spare cells, so that a change found after tapeout can be made on new metal masks
alone, with every base layer as taped out. Spares come in groups of a fixed mix, and each group
stands as one cluster with its own two tie cells. They are inserted by the placement stage
(``flow/spares.tcl``) after global placement and before the scan chains are stitched, so that
the spare flops join the chains by location, the tree builder clocks them as ordinary sinks, and
detailed placement legalizes them with the rest.

The mix follows the logic of the units that a late change most often touches: the configuration
unit, the commit control, the drain schedulers and the seam units. Their registers' fan-in holds
3,051 logic cells in the synthesized netlist (``scripts/control_functions.py``), of which AO21 is
17%, NOR2 14%, OA21 13%, buffers 12%, inverters 6%, AND2 and OR2 4% each, NAND2 3.5% and XNOR2
3.4%.

===================  ==========================  =====  ================================================
kind                 cell                        tie    reason
===================  ==========================  =====  ================================================
``inverter_fast``    INVx2_ASAP7_75t_L           low    a polarity fix, and with a NAND or NOR any
``inverter``         INVx2_ASAP7_75t_R           low    function of two inputs
``nand_fast``        NAND2x1_ASAP7_75t_L         high   AND2 with an inverter, and any gate
``nand``             NAND2xp5_ASAP7_75t_R        high
``nor_fast``         NOR2x1_ASAP7_75t_L          low    the second most common function, OR2 with an
``nor``              NOR2xp67_ASAP7_75t_R        low    inverter
``and_or_fast``      AO21x1_ASAP7_75t_L          low    the most common function, an enable or a set
                                                        term added to a next-state equation
``or_and_fast``      OA21x2_ASAP7_75t_L          low    the third most common, a clear term added
``and_or_wide``      AO22x1_ASAP7_75t_R          low    a two-way select, such as a new field's source
``exclusive_or``     XOR2xp5_ASAP7_75t_R         low    a compare or a toggle, XNOR2 with an inverter
``buffer_fast``      BUFx4_ASAP7_75t_L           low    a long new wire, or a hold delay
``flop_core``        SDFHx1_ASAP7_75t_L          low    a new ``core_clk`` register bit
``flop_axi``         SDFHx1_ASAP7_75t_L          low    a new ``axi_aclk`` register bit, in the
                                                        configuration unit's groups only
===================  ==========================  =====  ================================================

A metal-only change can't alter a spare's threshold or drive, so both are chosen for the change
that the spare will serve. A fix on a path of the 1,100 MHz revision needs the design's own speed,
so one cell of each of the common functions (inverter, NAND2, NOR2, AO21, OA21), the buffer and the
flops are LVT, the flavour that synthesis maps the logic to. A change of function rather than of
timing more often falls on a path with margin, and a spare that is never used only leaks, so the
second inverter, NAND2 and NOR2, the AO22 and the exclusive OR are RVT, as are the tie cells, which
never switch. The flop is the design's own register type, a scan flop.

Every input of a logic spare is tied, to the group's TIEHI for the NAND2 gates and to its TIELO
for the rest, and every output is open. A spare flop has its data input on the TIELO, its scan
input and scan enable in its domain's chain, and its clock on an ungated leaf of its domain's
tree. Logic spares, tie cells and tie nets are ``dont_touch``. Spare flops are not, since the
tree builder must connect their clock pins, but no repair of the flow resizes them, because every
scan flop is ``dont_use`` there. Each spare cell carries a property in the database that records
its group, kind, master and role, and every later stage finds the spares from it. Repair buffers
may still go on a spare flop's scan and scan-enable nets, which belong to the chain.

Groups stand on a lattice of diamonds, which reaches every point within 16 um (Manhattan) of a
group with half the groups that a square grid needs. The lattice is denser over the control units
(11 um), whose boxes are found from their registers after global placement. A group may not stand
on a macro or its 2 um halo, in the keep-out with its 2 um margin, or within 4 um of either end of
a channel between macros, so that it adds no cells where the routes crowd. Channels themselves
may hold groups, because their registers would otherwise be out of reach. A register that is
still more than 16 um from a group with a flop of its own clock gets a group beside it, at the
middle of its unreached neighbours. The 4 um between that reach and the target of 20 um allow for
legalization, the tree and the passes.

The configuration unit's groups stand in one row across the crossing registers' box and carry
one flop of each clock, and these flops are members of the box's placement region. The likeliest
late change there is a new configuration field, which makes a spare flop a crossing register, and
a metal-only change can't add a delay cell to its clock leaf. The tree's balance and trim and the
skew script therefore take these eight flops as crossing registers. They are trimmed like the
others, but the latest arrival that the rest are balanced to is taken from the registers in use.
Every other ``axi_aclk`` register sits in the same box under the north edge, so no spare flop of
that clock stands elsewhere, and the ``axi_aclk`` tree does not grow.

A metal-only change disconnects the spare's inputs from the tie net, connects them and its output
to the logic, and routes those nets again. It is judged by the sign-off command's ``[frozen]``
table with ``base_layers`` kept, so every cell, filler included, must stay where it is.

=====================================  ==============================
figure, placed base (run r19)          value
=====================================  ==============================
groups                                 82, 4 of them in the crossing box
cells                                  1,152, of which 86 flops and 164 ties
area                                   119.8 um2
=====================================  ==============================
