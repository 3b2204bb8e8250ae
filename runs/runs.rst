.. ===========================================================================
.. runs.rst
.. Layout runs of xdp_encoder
.. ===========================================================================

=======================
xdp_encoder layout runs
=======================

1 Runs
======

Each run takes one synthesized netlist, named by the first twelve digits of
its SHA-256, through the layout stages, and changes one thing against the
run it is compared with. The record of each run that decided something is
kept beside this table.

The results are listed below. Up to run 16 the slacks are at the slow
corner with ideal clocks, so hold is indicative only. From run 17 on the
clocks are propagated, setup is read at the slow corner and hold at the
fast one, and WNS and TNS leave out the 92 to 94 scan crossings into the
firmware domain, which the functional constraints do not yet set apart
(record of runs 15 to 17). "met" stands where no other endpoint misses.
TNS is in nanoseconds. Overflow is the number of tracks by which global
routing exceeds capacity, summed over all gcell edges, and from run 18 on
it is that of the route stage. DRC is the count of router violations left.
Area is the design area of cells and macros.

====  ======================  ============  ======  =========  =========  ======  ========  ====  ======
Run   Change                  Netlist       Stage   WNS (ps)   TNS (ns)   Hold    Overflow  DRC   Area
                                                                          (ps)                    (um2)
====  ======================  ============  ======  =========  =========  ======  ========  ====  ======
01    first layout            0c3e7b8677fa  place   -363.2     -51.50     --      --        --    41,668
01                                          groute  -608.3     -402.40    --      44,885    --
02    new netlist             b107eaa79538  place   -280.5     -26.11     --      --        --    42,252
02                                          groute  -521.0     -228.00    --      56,430    --
03    setup repair            b107eaa79538  place   -14.0      -0.03      +8.2    --        --    42,252
03                                          groute  -310.7     -25.98     +7.8    40,510    --
04    bank rows on edges      b107eaa79538  place   -105.5     -8.09      +8.2    --        --    42,080
04                                          groute  -171.9     -13.47     +8.0    18,575    --
05    lane register regions   b107eaa79538  place   -118.5     -9.72      +7.1    --        --    42,402
05                                          groute  -664.8     -76.23     +6.8    78,915    --
06    regions with cones      b107eaa79538  place   -1066.6    -6.95      +7.6    --        --    42,095
06                                          groute  -1242.8    -51.41     +7.3    62,354    --
07    cones without buffers   b107eaa79538  place   -311.4     -12.15     +7.6    --        --    42,197
07                                          groute  -780.4     -144.25    +7.2    101,607   --
08    pass-through region     b107eaa79538  place   +20.1      0          +9.1    --        --    42,026
08                                          groute  -27.7      -0.03      +8.7    13,965    --
09    M5 to M7 adjustment     b107eaa79538  place   +19.8      0          +8.9    --        --    42,062
09                                          groute  +19.7      0          +8.4    3,479     --
10    channel density cap     b107eaa79538  place   failed     --         --      --        --    --
11    cap before legalizing   b107eaa79538  place   -1.8       -0.003     +8.2    --        --    42,139
11                                          groute  -101.8     -0.56      +7.8    2,534     --
12    new netlist             6e6e30a8c42e  place   -282.0     -0.28      +8.2    --        --    42,140
12                                          groute  -235.5     -1.79      +7.9    2,965     --
13    second setup repair     6e6e30a8c42e  place   +20.3      0          +8.2    --        --    42,017
13                                          groute  -13.5      -0.05      +7.9    5,286     --
14    pin stretch fixed       6e6e30a8c42e  place   +20.1      0          +9.5    --        --    42,179
14                                          groute  -159.9     -0.80      +8.8    4,188     --
15    one-cut stack pads      6e6e30a8c42e  place   +19.8      0          +9.3    --        --    --
15                                          groute  -26.8      -0.03      +8.5    3,775     --
16    M5 straps               6e6e30a8c42e  place   +19.3      0          +8.9    --        --    --
16                                          groute  +19.2      0          +8.2    2,140     --
17    pads on tracks, tree    6e6e30a8c42e  groute  -2.8       -0.004     +2.1    322       --    42,885
18    routing shares          6e6e30a8c42e  groute  met        0          +10.7   22        --    42,873
18                                          route   failed     --         --      --        --    --
19    memory pins on tracks   6e6e30a8c42e  route   failed     --         --      9         16    --
20    memory gap, fill        6e6e30a8c42e  route   met        0          -42.5   110       4     43,152
21    ungated macro taps      6e6e30a8c42e  route   met        0          -23.9   66        0     42,981
21                                          eco     met        0          +7.4    --        0     --
22    tap feeds, hold ECO     cdddc64e4a7e  place   +23.9      0          +8.4    --        --    42,221
22                                          groute  -15.1      -0.015     +10.0   5         --    43,373
22                                          route   met        0          -50.2   2         0     43,373
22                                          eco     +9.1       0          +5.8    --        0     43,373
23    scan gates, held ports  cdddc64e4a7e  place   +24.5      0          +17.0   --        --    42,090
23                                          groute  -3.5       -0.007     +10.1   --        --    43,390
23                                          route   +155.8     0          -29.8   3         0     43,390
23                                          eco     -4.8       -0.005     +9.9    --        0     43,399
24    extraction timed, taps  cdddc64e4a7e  place   +24.5      0          +17.0   --        --    42,090
24                                          groute  +9.8       0          +10.3   --        --    43,399
24                                          route   +24.4      0          +4.0    5         0     43,399
24                                          eco     +24.1      0          +10.8   --        0     43,548
25    current commit          cd9d0ac507cd  place   +24.5      0          +17.1   --        --    --
25                                          route   +59.1      0          +3.5    23        0     --
25                                          eco     +59.1      0          +9.8    --        0     43,116
26    scan hold, tap trim     cd9d0ac507cd  place   +24.5      0          +17.1   --        --    41,995
26                                          groute  +27.7      0          +10.2   --        --    43,086
26                                          route   +31.8      0          +7.7    25        0     43,086
26                                          eco     +29.3      0          +9.6    --        0     43,173
27    port buffers, clock     cd9d0ac507cd  place   +24.5      0          +17.1   --        --    41,995
      slew                                                                                          
27                                          groute  +74.2      0          +11.0   --        --    43,090
27                                          route   +75.2      0          +2.6    19        0     43,090
27                                          eco     +37.0      0          +9.7    --        0     43,233
28    memory table straps     cd9d0ac507cd  route   --         --         --      15        0     --
28                                          eco     +24.7      0          +10.4   --        0     43,119
29    tables lifted, wide     cd9d0ac507cd  route   +23.0      0          +7.3    32        0     43,073
      M8 and M9
29                                          eco     +21.8      0          +10.4   --        0     43,243
30    table straps 0.5 um     cd9d0ac507cd  place   +24.7      0          +17.5   --        --    42,023
30                                          groute  +11.6      0          +11.2   --        --    43,056
30                                          route   +11.7      0          +5.6    39        0     43,056
30                                          eco     +15.6      0          +10.0   --        0     43,258
31    V7 pads with the grid   cd9d0ac507cd  route   failed     --         --      62        --    --
32    V7 pads before routing  cd9d0ac507cd  route   +19.9      0          +4.9    46        0     43,056
32                                          eco     +18.1      0          +9.9    --        0     43,259
33    final RTL               2f3155d59d0e  groute  +47.3      0          +10.0   7         --    43,329
33                                          route   +47.0      0          -3.6    4         0     43,329
33                                          eco     +38.1      0          +12.1   --        0     43,856
33A   bank selects in strips  2f3155d59d0e  groute  -35.7      --         +10.2   333       --    43,736
33B   room at bank pins       2f3155d59d0e  groute  +3.1       --         +10.0   86        --    43,303
33C   channel mouth cap       2f3155d59d0e  groute  +56.9      --         +10.1   34        --    43,208
R3    release 1.2 ECO         0d4bac2f0816  eco     +2.5       0          +11.84  --        0     44,108
====  ======================  ============  ======  =========  =========  ======  ========  ====  ======

From run 23 on the 92 scan crossings are bounded by the constraints and
WNS covers every endpoint. The route and ECO rows up to run 23 were timed
on placement estimates, because the extraction never reached the timer
(record of runs 23 and 24). Their hold figures are not comparable with
those of run 24.

Run 18 stopped at pin access and run 19 at fill (record of runs 18 to
22). The ECO of run 21 repaired hold on the routed database and was routed
again. Runs 01 and 02 used the flow of the first round, without setup
repair and with the 25 um channels, and report no hold. Run 10 stopped at the
placement check, because the legalizer counts the tap cells under a
placement blockage as faults. Runs 11 and 12 start from run 09, and run 12
takes the netlist synthesized from the RTL of that time. In run 05 every
placed miss is a ``scan_en`` path into the firmware domain, and in run 04
all but seven are, which end in the spill engine's AXI4 address registers
(see the record of run 04).

Runs 13 and 14 differ only by two pins moved 0.2 um, yet their global route
WNS differs by 146 ps. A change that moves the global route WNS by less than
that in one run has not been shown to help.

Run 25 takes the flow of run 24 unchanged to the current commit, with the
reset bypass cells, the gated scan outputs and the later constraints. Its
global route left 23 tracks of overflow, which the route stage accepts up to
120, and detailed routing closed with no violation.

Run 26 adds hold repair in the scan mode after the tree and in the ECO, and
trims the memory clock taps on estimated and on extracted wires (record of
run 26). Its whole sign-off run found 50 ports on logic gates with no
buffer (electrical) before it was stopped. Run 27 gives each such port a
buffer in the ECO, repairs setup once more after them, and upsizes clock
buffers above the slew target after the tree and on the routed wires, which
brought the port registers of clk from 47.1 to 29.8 ps of the mean at the
slow corner. The route rows from run 24 on are timed on extracted wires.
Overflow before routing is against the adjusted capacity; no edge of runs
25 to 32 was short of tracks.

Run 31 stopped at the overflow check of the route stage, then set at 40
tracks. Run 32 has the placement, tree and global-route stage of run 30
(same DEF) and adds M7 pads under the grid's V7 arrays before routing
(record of runs 28 to 32, section 4). Its whole sign-off run ended SIGNOFF
PASS (same record, section 5; runs/signoff-run32.txt).

Runs 28 to 30 change the power grid and the code tables' position for the
IR target (record of runs 28 to 32); the netlist and the rest of the flow
are those of run 27. Sign-off's IR check alone read 18.4 and 36.2 mV (VDD,
VSS) on run 28, 11.7 and 13.9 mV on run 29 and 11.1 and 11.8 mV on run 30,
against 12.6 mV. DRC in this table is the layout tool's own count; the
open router's checker, which sign-off's routing check runs, counts markers
that this tool does not (same record, section 3).

2 Records
==========

The records of the runs that decided something are listed below.

====  ===============================================  ===============================================
Run   Record                                           Decision
====  ===============================================  ===============================================
03    Setup repair at placement                        setup repair with a 20 ps margin is kept
04    Bank rows on the core edges                      rows on the core edges, 40 um vertical channels
05    Lane registers held in the horizontal channel    a region needs the unit's logic as well
06    Regions with the input cones of their registers  buffers and inverters stay out of a region
07    Lane regions judged and dropped                  no region for the lanes
08    Pass-through stage held at the east edge         region for the pass-through east stage is kept
09    Less capacity held back on M5 to M7              adjustment 0.15 on M5 to M7 is kept
11    Density cap in the vertical channels             no density cap in the channels
13    Setup repaired again after legalization          second setup repair is kept
14    Pass-through pins clear of the readout buffers   pin stretch taken from the placed buffers
15    Rail stacks taken off M6 and M7                  M5 straps, stack pads on the tracks
18    First detailed routes                            memory pins on tracks, 0.08 um between
                                                       memories, ungated macro taps
23    Extraction read by the timer, taps on own clock  routed timing from extracted wires,
                                                       memory taps fed from their own clock
26    Scan-mode hold, lockup crossing, memory taps     scan-mode hold repair, tap trim; the
                                                       overflow before routing stays open
28    Power grid for the IR target, router markers,    own M5 straps over the code tables, tables
      V7 enclosure, whole sign-off of run 32           between the bump rows, wider M8 and M9, M7
                                                       pads under V7 arrays; run 32 signed off
                                                       (SIGNOFF PASS)
33    Layout of the final RTL, overflow before         flow's placement kept (4 tracks against 34 to
      detailed routing                                 333 for three changes at the channel mouth)
--    Release 1.0 from a clean checkout of             run 33's flow released as 1.0; make signoff
      ``008ef77``                                      SIGNOFF PASS, --release SIGNOFF PASS
--    Revision 2 ECO on release 1.0's database         ECO at ``317f708``: 0 start cells moved, 1,759
      (rev2-eco.rst)                                   added, 307 removed, 2,357 nets rerouted,
                                                       setup +43.5 ps, hold +11.0 ps; whole run
                                                       SIGNOFF PASS, --release SIGNOFF PASS
R3    Release 1.2 ECO on release 1.1's database        repair of five faults (rev3-eco.rst): 1,236
      (rev3-eco.rst)                                   added, 228 removed, 0 moved, 2,223 nets
                                                       rerouted, setup +14.8 ps, hold +10.4 ps;
                                                       whole run SIGNOFF PASS at ``aedb099``,
                                                       --release SIGNOFF PASS from a fresh clone
                                                       of ``4110501``
====  ===============================================  ===============================================
