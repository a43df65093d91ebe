r13: release 1.0, both revisions from one make signoff
=======================================================

r13 is one ``make signoff THREADS=8`` from a clean clone of commit d832c9e, followed by
``make views THREADS=8`` in the same clone. It rebuilt the base from synthesis to GDS, ran the
ECO pass on the base's routed database, ran the project's own scripts on both layouts and the
sign-off command with ``--record`` on ``signoff/vps.toml`` and ``signoff/vps-eco.toml``, and then
wrote and read back the hand-off views of both revisions. An earlier clean run of the same flow
at commit 164a558 (r12) gave the same figures, and r13's final netlists are identical to those
of r09 (base) and r12 (revision).

=======================  ============  =============================================
stage                    wall time     peak memory
=======================  ============  =============================================
synthesis                37 s          0.4 GB
floorplan                12 s          0.9 GB
placement                330 s         1.8 GB
clock tree               242 s         2.4 GB
global route             237 s         2.8 GB
detailed route           1,948 s       20.6 GB
ECO stage (off)          54 s          2.2 GB
final and GDS            95 s          2.9 GB
revision, pass 1         73 s          2.0 GB
revision, final and GDS  94 s          2.9 GB
=======================  ============  =============================================

The sign-off command's verdicts::

    SIGNOFF PASS vps: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vps-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock was not applicable in the clean clone, which has no lock folder beside it, and the
record check was not applicable while ``--record`` wrote the figures. The revision's row of
``runs/signoff.csv`` was then committed, and ``signoff run --release`` was run on each
configuration in the working checkout, with the build variables pointing at r13's build folder::

    SIGNOFF PASS vps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vps-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both release runs passed the lock and the record checks, and nothing was open.

The ECO pass on the rebuilt base::

    eco: start at 909.0 ps, setup -6.8 ps slow, 200.0 ps fast, 8 failing endpoints, hold 19.4 ps slow, 6.3 ps fast
    eco: round 1, 41 endpoints under 10.0 ps, 42 cells swapped
    eco: after 42 swaps, setup 10.4 ps slow, 200.0 ps fast, 0 failing endpoints, hold 19.4 ps slow, 6.3 ps fast

The project's own scripts, the same on both layouts but for the SLVT share::

    four_state: PASS together, core_first and axi_first (RTL, once)
    scan_shift: PASS 1544 cycles
    vt_share: PASS SLVT 3.5% of cells, limit 35%          (revision: 3.6%)
    clock_skew: slow corner, worst skew 27.3 ps over 331 pairs
    clock_skew: fast corner, worst skew 16.5 ps over 331 pairs
    check_floorplan: PASS
    eco_unchanged: PASS 12 macros and 46856 grid shapes of VDD and VSS unchanged

``make views`` then took 6 minutes for both revisions, and its load check ended with
``views_check: PASS vps`` and ``views_check: PASS vps-eco``. Its lines for the revision::

    views_check: gds viewport_splitter 141.264 x 197.640 um, 524954 shapes, 931339 instances, 155 cells
    views_check: netlist 51194 cells, 1161 ports
    views_check: func sdc, worst setup slack 140.7 ps with typical cells and parasitics
    views_check: lef 1161 signal pins, supplies VSS {GROUND M8 M9} VDD {POWER M8 M9}, obstructions on LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8 M9
    views_check: slow liberty, 1384 clock-to-output arcs 385.9 to 703.1 ps at 1.44000 fF, 750 setup arcs -255.7 to 295.8 ps
    views_check: typical liberty, 1384 clock-to-output arcs 283.9 to 508.1 ps at 1.44000 fF, 750 setup arcs -199.4 to 199.0 ps
    views_check: fast liberty, 1384 clock-to-output arcs 225.1 to 401.8 ps at 1.44000 fF, 750 setup arcs -165.1 to 142.1 ps
    views_check: 1384 clock-to-output arcs compared, 0 not faster at the fast corner

The two revisions' timing models hold the same figures, since the swapped cells lie on paths
between registers and no port path changed.

==========================  ==================  ==================
figure, sign-off            vps (937.5 ps)      vps-eco (909 ps)
==========================  ==================  ==================
setup, func, SS             +21.7 ps            +10.4 ps
hold, FF, func and shift    +6.3 ps             +6.3 ps
clock pin slew, TT          26.2 ps             26.2 ps
port-register skew          34.9 ps             34.9 ps
power                       71.5 mW             73.0 mW
static IR drop              1.45%               1.49%
cells touched, area added                       42 (0.08%), 0 um2
DRC, LVS                    clean               clean
==========================  ==================  ==================

After the release runs, ``make test-own-checks views-check-bad`` on r13's base build saw every
own check and the views' load check fail on each faulty copy and pass on the clean ones (4
minutes). CI (``.ci/run`` with an empty HOME, from its own clone of d832c9e) passed.
