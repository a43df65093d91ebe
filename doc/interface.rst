=======================
Interface Specification
=======================

The viewport splitter takes primitives on a valid/ready port on its west edge, sends region
copies on two valid/credit ports on its east edge and is configured through an AXI4-Lite slave
on its north edge. This document defines what is seen at those ports and in the registers. The
values carried in a copy, the commit rules and the reset sequence are defined in the Viewport
Splitter Specification.

Ports
=====

=====================  =====  =====  ==========  ==================================================
port                   dir    width  clock       description
=====================  =====  =====  ==========  ==================================================
``core_clk``           in     1                  core clock, 937.5 ps (909 ps in the 1,100 MHz
                                                 revision)
``core_rst_n``         in     1      core_clk    synchronous reset of the core domain, active low
``axi_aclk``           in     1                  AXI clock, twice the core period, rising edges on
                                                 rising ``core_clk`` edges
``axi_aresetn``        in     1      axi_aclk    synchronous reset of the AXI domain, active low
``scan_enable``        in     1                  0 in ``func`` mode, 1 in ``shift`` mode
``scan_in``            in     10                 scan chain inputs
``scan_out``           out    10                 scan chain outputs
``primitive_valid``    in     1      core_clk    a primitive is offered
``primitive_ready``    out    1      core_clk    the block can take a primitive
``primitive_data``     in     384    core_clk    primitive record
``copy0_valid``        out    1      core_clk    a copy is sent on port 0, one cycle per copy
``copy0_data``         out    320    core_clk    region copy
``copy0_credit``       in     1      core_clk    one slot of the port 0 queue returned per cycle
                                                 high
``copy1_valid``        out    1      core_clk    as port 0
``copy1_data``         out    320    core_clk    as port 0
``copy1_credit``       in     1      core_clk    as port 0
``axi_awvalid``        in     1      axi_aclk    write address channel
``axi_awready``        out    1      axi_aclk    write address taken
``axi_awaddr``         in     12     axi_aclk    byte address
``axi_wvalid``         in     1      axi_aclk    write data channel
``axi_wready``         out    1      axi_aclk    write data taken, high with ``axi_awready``
``axi_wdata``          in     32     axi_aclk    write data
``axi_wstrb``          in     4      axi_aclk    byte strobes
``axi_bvalid``         out    1      axi_aclk    write response channel
``axi_bready``         in     1      axi_aclk    master ready for the response
``axi_bresp``          out    2      axi_aclk    OKAY or SLVERR
``axi_arvalid``        in     1      axi_aclk    read address channel
``axi_arready``        out    1      axi_aclk    read address taken
``axi_araddr``         in     12     axi_aclk    byte address
``axi_rvalid``         out    1      axi_aclk    read data channel
``axi_rready``         in     1      axi_aclk    master ready for the read data
``axi_rdata``          out    32     axi_aclk    read data
``axi_rresp``          out    2      axi_aclk    OKAY or SLVERR
=====================  =====  =====  ==========  ==================================================

The AXI4-Lite interface has no PROT signals. In the RTL, ``scan_in`` is read by nothing and
``scan_out`` is tied to 0, and the chains are stitched in the layout.

============  =======  ===========================================================
parameter     value    meaning
============  =======  ===========================================================
``LANES``     2        re-projection lanes (1 is possible, with longer waits)
``CREDITS``   8        slots of each rasterizer's input queue
============  =======  ===========================================================

Primitive interface
===================

A primitive is transferred at a rising ``core_clk`` edge when ``primitive_valid`` and
``primitive_ready`` are both high in the cycle before it. That cycle is cycle 0 of the latency
count. ``primitive_ready`` is driven from registers and never depends on ``primitive_valid``. It
is low while the core ports are closed by a reset, while a commit is pending, and while the
input stage is full or has no record left for another primitive, and high otherwise. The block
places no other rule on the sender.

Primitive format
----------------

Signed fields are two's complement. Bits [383:304] are reserved and ignored.

==========  ============  ===========
bits        field         type
==========  ============  ===========
[16:0]      A0            signed 17
[33:17]     B0            signed 17
[68:34]     C0            signed 35
[85:69]     A1            signed 17
[102:86]    B1            signed 17
[137:103]   C1            signed 35
[154:138]   A2            signed 17
[171:155]   B2            signed 17
[206:172]   C2            signed 35
[222:207]   box x_min     signed 16
[238:223]   box y_min     signed 16
[254:239]   box x_max     signed 16
[270:255]   box y_max     signed 16
[302:271]   primitive ID  32
[303]       end of draw   1
[383:304]   reserved
==========  ============  ===========

Copy interfaces
===============

Each copy port has a valid and a credit signal and no ready. ``copyN_valid`` is high for one
cycle per copy, with the copy on ``copyN_data`` in the same cycle, and copies may follow in
consecutive cycles. The receiver must take every copy. ``copyN_data`` carries no meaning while
``copyN_valid`` is low.

After a core reset the block holds ``CREDITS`` slots for each port, so each receiver must have
room for ``CREDITS`` copies. The block sends a copy only against a slot that it holds, and the
receiver returns one slot for each cycle in which ``copyN_credit`` is high. A credit pulse is
ignored while the core ports are closed. A pulse that arrives while all ``CREDITS`` slots are
already free is ignored and sets ``CREDIT_OVERFLOWn`` in STATUS, also when a pick takes a slot
in the same cycle.

Copies of one region leave in the order in which their primitives were accepted. The order of
copies of different regions on one port is free, and the two ports are independent. For every
end-of-draw primitive, each region receives exactly one copy with the end-of-draw bit set. In a
region that the primitive's box does not touch, that copy has the marker bit set, and the
rasterizer draws nothing for it.

Copy format
-----------

Signed fields are two's complement. Scissor coordinates are target samples. The lower bounds
x_lo and y_lo are the first column and row of the copy, and the upper bounds x_hi and y_hi are
one past the last. The receiver's test is therefore half-open, and a plain copy covers exactly
the samples (x, y) with x_lo <= x < x_hi and y_lo <= y < y_hi. A marker's scissor can be empty
or wrapped, and nothing is drawn for a marker. The values are defined in the Viewport Splitter
Specification, Box, clamping and scissor.

==========  ==================  ===========================================================
bits        field               type
==========  ==================  ===========================================================
[18:0]      A0'                 signed 19
[37:19]     B0'                 signed 19
[73:38]     C0'                 signed 36
[92:74]     A1'                 signed 19
[111:93]    B1'                 signed 19
[147:112]   C1'                 signed 36
[166:148]   A2'                 signed 19
[185:167]   B2'                 signed 19
[221:186]   C2'                 signed 36
[235:222]   scissor x_lo        unsigned 14, first column, inclusive
[249:236]   scissor y_lo        unsigned 14, first row, inclusive
[263:250]   scissor x_hi        unsigned 14, one past the last column, exclusive
[277:264]   scissor y_hi        unsigned 14, one past the last row, exclusive
[278]       mask, left          1 when the copy owns the region's left side
[279]       mask, right         1 when the copy owns the right side
[280]       mask, top           1 when the copy owns the top side
[281]       mask, bottom        1 when the copy owns the bottom side
[285:282]   region index        n = 3 x row + column, 0 to 8
[317:286]   primitive ID        from the primitive
[318]       end of draw         from the primitive
[319]       marker              1 for an end-of-draw marker in a region the box does not touch
==========  ==================  ===========================================================

AXI4-Lite
=========

The registers are 32-bit words at byte offsets that are multiples of 4, and address bits [1:0]
are ignored. The slave behaves as follows.

* ``axi_awready`` and ``axi_wready`` come from one register and rise together, for one cycle,
  in the cycle after an edge that sees ``axi_awvalid`` and ``axi_wvalid`` both high while
  ``axi_bvalid`` is low. The write is taken at the next edge, so the address and the data
  are always taken together, and the master must hold both valid signals until then, as AXI
  requires.
* The write response follows with ``axi_bvalid`` in the cycle after the write is taken and is
  held until ``axi_bready``. No write is taken while ``axi_bvalid`` is high.
* ``axi_arready`` is high whenever the ports are open and ``axi_rvalid`` is low. A read is taken
  at the edge at which ``axi_arvalid`` and ``axi_arready`` are both high. The data follows with
  ``axi_rvalid`` in the next cycle and is held until ``axi_rready``.
* No output of the block depends combinationally on an input. Every ready, valid, response and
  data output is driven from registers, gated only by the registered state of the domain's
  reset.
* A read returns the register as it stood before the edge that takes the read.
* ``axi_wstrb`` applies byte by byte to the RW registers. A commit is requested only when
  ``axi_wstrb[0]`` and ``axi_wdata[0]`` are both 1. A W1C bit is cleared only when
  ``axi_wstrb[0]`` and its data bit are both 1.
* The response is OKAY (0) or SLVERR (2), and ``axi_rdata`` is 0 with SLVERR.

The following accesses are answered with SLVERR. Every other access is answered with OKAY.

=====================================================  ========================================
access                                                 effect
=====================================================  ========================================
read of an unmapped offset (0x00C, 0x044 to 0xFFC)     returns 0
write to an unmapped offset                            discarded
write to ID                                            discarded
write to CONTROL while ``COMMIT_BUSY`` is 1            discarded
write to the shadow set while ``COMMIT_BUSY`` is 1      discarded, the shadow set is frozen
=====================================================  ========================================

Bits not listed in the register tables read 0 and ignore writes.

Register map
============

==========  ==========  =========  ===============  ===============
offset      name        access     reset value      reset by
==========  ==========  =========  ===============  ===============
0x000       ID          RO         0x5650_0002      constant
0x004       CONTROL     WO         0x0000_0000      reads 0
0x008       STATUS      RO, W1C    0x0000_0000      see fields
0x010       SPLIT_X     RW         0x1800_0800      ``axi_aresetn``
0x014       SPLIT_Y     RW         0x1800_0800      ``axi_aresetn``
0x018       SCALE       RW         0x0000_0000      ``axi_aresetn``
0x01C       PORT_MAP    RW         0x0000_01E0      ``axi_aresetn``
0x020 + 4n  OFFSET_n    RW         0x0000_0000      ``axi_aresetn``
==========  ==========  =========  ===============  ===============

OFFSET_n exists for n = 0 to 8, at offsets 0x020 to 0x040. SPLIT_X, SPLIT_Y, SCALE, PORT_MAP
and OFFSET_n form the shadow set, which a commit copies into the active set. A core reset sets
the active set to the same reset values.

ID
--

ID reads 0x5650_0002, which tells software that the copy's scissor has exclusive upper bounds.
Blocks of releases 1.0 and 1.1 read 0x5650_0001, and their x_hi and y_hi are the last column
and row of the copy, inclusive.

CONTROL
-------

=====  ======  ======  ===================================================================
bits   field   access  description
=====  ======  ======  ===================================================================
[0]    COMMIT  WO      writing 1 requests a commit of the shadow set, reads 0
=====  ======  ======  ===================================================================

STATUS
------

=====  ================  ======  ==============  ==================================================
bits   field             access  reset           description
=====  ================  ======  ==============  ==================================================
[0]    COMMIT_BUSY       RO      0, AXI reset    1 while a commit is in progress
[1]    COMMIT_ERROR      W1C     0, AXI reset    the last commit request was refused
[2]    CREDIT_OVERFLOW0  W1C     0, core reset   an extra credit on ``copy0_credit`` was ignored
[3]    CREDIT_OVERFLOW1  W1C     0, core reset   an extra credit on ``copy1_credit`` was ignored
[8:4]  ERROR_CAUSE       RO      0, AXI reset    the rules that refused the last commit request
=====  ================  ======  ==============  ==================================================

``CREDIT_OVERFLOWn`` is set at the ``core_clk`` edge after the edge at which the credit is
ignored, so a read taken at an ``axi_aclk`` edge R reports the credits ignored up to two
``core_clk`` edges before R.

Each ERROR_CAUSE bit stands for one commit rule, as defined in the Viewport Splitter
Specification, Commit rules.

==========  ========
STATUS bit  rule
==========  ========
[4]         ORDER
[5]         SCALE
[6]         ALIGN
[7]         EMPTY
[8]         NEGATIVE
==========  ========

ERROR_CAUSE is cleared together with COMMIT_ERROR, by a W1C write of bit 1 or by the next commit
request. Every broken rule sets its bit, also when another rule fails. Bits [6], [7] and [8]
are defined only when bit [5] (SCALE) is 0, and may read either value when it is 1.

SPLIT_X and SPLIT_Y
-------------------

=======  =====  ======  =====  =====================================
bits     field  access  reset  description
=======  =====  ======  =====  =====================================
[12:0]   X0     RW      2048   first vertical split line
[28:16]  X1     RW      6144   second vertical split line
=======  =====  ======  =====  =====================================

SPLIT_Y holds Y0 and Y1 in the same positions, with the same reset values.

SCALE
-----

=======  =====  ======  =====  ===================================
bits     field  access  reset  description
=======  =====  ======  =====  ===================================
[1:0]    KX0    RW      0      x scale code of column 0
[3:2]    KX1    RW      0      x scale code of column 1
[5:4]    KX2    RW      0      x scale code of column 2
[9:8]    KY0    RW      0      y scale code of row 0
[11:10]  KY1    RW      0      y scale code of row 1
[13:12]  KY2    RW      0      y scale code of row 2
=======  =====  ======  =====  ===================================

Code 0 is a scale of 1, code 1 a scale of 1/2 and code 2 a scale of 1/4. Code 3 can be written
and is refused at the commit.

PORT_MAP
--------

======  ======  ======  =====  ===================================================
bits    field   access  reset  description
======  ======  ======  =====  ===================================================
[8:0]   PORT    RW      0x1E0  bit n is the output port of region n
======  ======  ======  =====  ===================================================

After reset, regions 0 to 4 are on port 0 and regions 5 to 8 on port 1.

OFFSET_n
--------

=======  =====  ======  =====  ======================================================
bits     field  access  reset  description
=======  =====  ======  =====  ======================================================
[12:0]   OX     RW      0      target x offset of region n, signed 13
[28:16]  OY     RW      0      target y offset of region n, signed 13
=======  =====  ======  =====  ======================================================

Commit
======

The CONTROL write that requests a commit is taken at an ``axi_aclk`` edge E. At E the previous
COMMIT_ERROR and ERROR_CAUSE are cleared. When the shadow set breaks a rule, COMMIT_ERROR and the
bits of the failing rules are set at E instead, and nothing else changes. Otherwise
``COMMIT_BUSY`` is set at E. In the core cycle after E, ``primitive_ready`` is still unaffected
by the commit, and it is low from the second core cycle after E until every unit has loaded the
new set. Primitives accepted at or before the first ``core_clk`` edge after E are processed with
the old set and all later ones with the new set. With an empty pipeline the units load the new
set at the fourth ``core_clk`` edge after E, ``primitive_ready`` can rise in the cycle after it,
and the first read that returns ``COMMIT_BUSY`` as 0 is taken at the fourth ``axi_aclk`` edge
after E. The full procedure, edge by edge, is given in the Viewport Splitter Specification,
Commit procedure.

Resets
======

Each reset closes its domain's ports from the cycle after the first edge that samples it low.
The ports open again in the cycle after the second edge that samples it high, and a transfer
offered earlier is taken then, except an AXI write, which is taken one ``axi_aclk`` cycle later,
at the end of the second open cycle. While the core ports are closed, ``primitive_ready``,
``copy0_valid`` and ``copy1_valid`` are low and credit pulses are ignored. While the AXI ports
are closed, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid``
are low. The minimum length of each reset is one rising edge of its own clock. The sequence
edge by edge, and what each reset does alone, are given in the Viewport Splitter
Specification, Resets.

Where requests meet
===================

==========================================================  =================================================
case                                                        outcome
==========================================================  =================================================
list append and head-buffer refill on one list macro in     The append wins and the refill waits one cycle.
one cycle                                                   The list's order is unchanged.
record write and the two ports' reads on the store          Round robin, one access per cycle. A record is
                                                            never read before it is written, because its
                                                            entries are appended only with the write.
up to nine appends in one cycle                             All are served, one in each list macro.
record freed and a new record allocated in one cycle        The allocation takes a record from a candidate
                                                            register filled earlier. The freed record can be
                                                            allocated from the second cycle after it.
AXI read and write taken at the same edge                   Both are served. On the same register the read
                                                            returns the value before the write.
commit request against live primitive traffic               Primitives accepted at or before the first
                                                            ``core_clk`` edge after the CONTROL write's edge
                                                            use the old set, later ones the new set.
                                                            ``primitive_ready`` is low in between.
shadow set or CONTROL written while a commit is busy        Discarded and answered with SLVERR.
STATUS W1C write or any read while ``COMMIT_BUSY`` is 1     Served normally.
credit pulse and a pick on one port in the same cycle       The counter is unchanged, unless it holds
                                                            ``CREDITS`` (next row).
credit pulse while all ``CREDITS`` slots are free           Ignored, and ``CREDIT_OVERFLOWn`` is set. With a
                                                            pick in the same cycle the counter ends at
                                                            ``CREDITS`` - 1 and the flag is set.
credit pulse while the core ports are closed                Ignored.
W1C clear of ``CREDIT_OVERFLOWn`` and a new overflow        The clear acts at the first ``core_clk`` edge
                                                            after the AXI edge W that takes the write. A
                                                            credit ignored at W, in the cycle ending at the
                                                            write's edge, wins, and the flag stays set. A
                                                            credit ignored in either of the next two core
                                                            cycles sets it again one core edge later.
transfer in the cycle before a reset is first sampled low   It completes at that edge and is then discarded
                                                            with the domain's state. An AXI access taken
                                                            then gets no response.
STATUS W1C write taken at the ``axi_aclk`` edge that first  The write completes at that edge and gets no
samples ``axi_aresetn`` low                                 response. Its ``CREDIT_OVERFLOWn`` clear acts as
                                                            at any other edge W, with the same outcome for
                                                            a credit ignored at W or in the next two core
                                                            cycles, because the flags belong to the core
                                                            domain. Its ``COMMIT_ERROR`` clear acts at that
                                                            edge too, and two ``axi_aclk`` edges later the
                                                            reset returns the rest of STATUS to its reset
                                                            value.
transfer offered in the first cycle after a reset ends      Taken when the ports open, in the cycle after
                                                            the second edge that samples the reset high.
                                                            An AXI write is taken one ``axi_aclk`` cycle
                                                            later, at the end of the second open cycle.
core reset during a commit, before an AXI edge has seen     The active set returns to its reset value, and
the acknowledge at or before the edge that resets the core  the core makes the commit again after the reset,
logic                                                       with ``primitive_ready`` low until then. This
                                                            holds also when the units had loaded the new set
                                                            before the reset.
core reset after an AXI edge has seen the acknowledge       The commit counts as done, ``COMMIT_BUSY``
                                                            falls, and the reset set stays active. When that
                                                            AXI edge is the one that resets the core logic,
                                                            ``primitive_ready`` stays low in the first cycle
                                                            after it.
AXI reset during a commit                                   The request is cleared and ``COMMIT_BUSY`` reads
                                                            0. A copy into the active set made at a core
                                                            edge up to and including the first ``axi_aclk``
                                                            edge that samples the reset low stands, and the
                                                            units load it at the next core edge. A later
                                                            copy never happens. A ``primitive_ready`` held
                                                            low by the commit can rise from the second core
                                                            cycle after that ``axi_aclk`` edge.
both resets together, in either order                       Each domain behaves as under its own reset.
copies of different regions on one port                     Order free.
copies of one region                                        Acceptance order.
==========================================================  =================================================
