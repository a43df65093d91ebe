r10: the ECO stage on r08's routed database
===========================================

The ECO stage of d276cf5 (unchanged since) was run with ``ECO=on`` on r08's routed database at
six threads, to see whether its route of every net and its second hold repair work on the
new layout. The base does not need the stage: r09 signs off with ``ECO=off``.

The stage's own lines::

    eco: routed database, worst setup 29.3 ps, worst hold 8.0 ps, 0 slew and capacitance misses, 3 clock pins over 55 ps
    eco: store[1].ram.macro/clk at 59.8 ps of clock slew gets a buffer
    eco: crossing registers 329.8 to 357.0 ps at the slow corner, the new clock wires unextracted
    eco: 77 cells changed
    eco: worst hold -86.1 ps after the new route
    eco: 340 cells changed by the second hold repair

Both routes of every net ended with 0 violations, and the stage took 119 minutes (22 GB). The
first route left hold at -86.1 ps on its extraction: its buffers at three clock pins (one of
them a store macro's) and its crossing trim moved clock arrivals after the hold repair had
sized its buffers. The second repair inserted 207 hold buffers at 141 endpoints, and after the
second route the flow's final report read::

    worst setup slack, slow corner: 19.2 ps
    worst hold slack, fast corner: -1.9 ps

so hold still misses by 1.9 ps. The sign-off command was not run on this layout. The routing
method works on the routed database, which the 1,100 MHz revision needs, but the stage's clock
edits come before its hold repair and are not extracted when it runs, so a revision by ECO
should edit no clock pin or tree.
