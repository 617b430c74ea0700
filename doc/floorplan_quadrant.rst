..
   ----------------------------------------------------------------------
   floorplan_quadrant.rst            Partition floorplan and port budgets
   ----------------------------------------------------------------------

==================================
Kylite-TRG partition floorplan
==================================

1 Partition trg_quadrant
========================

The partition is one square block of standard cells with no macro, hardened
once and placed four times (NW in R0, NE in MY, SW in MX, SE in R180). It
routes met1 to met4. Its supply pins are the met4 straps, which the top
joins from met5. Everything below is given for the NW placement.

1.1 Outline
-----------

The outline is sized from the first synthesis of the partition's RTL, so
that the cells fill 50% of the core at freeze. Taps, the clock tree and
timing repair add 7 to 10 points of utilisation over the synthesised cells.
A first tree and hold repair on an outline sized for 8.5 points measured
9.2 points in all (run q5 of the run records), with routing repair still to
come, so the outline takes 10. Every scan flop is larger than the flop it
replaces by 6.26 um2 (``sdfxtp_1`` against ``dfxtp_1``, and likewise for
``sdfrtp`` and ``sedfxtp``), and that growth is added before sizing. The
figures are given in the following table.

=====================================  ==================================
Item                                   Value
=====================================  ==================================
Synthesised cells                      18,590
Synthesised area                       151,235 um2
Scan flops for the 3,861 flops         +24,154 um2
Cells to place                         175,389 um2
Share of the core before taps          50% less 10 points, 40%
Rows                                   243 of 2.72 um, 660.96 um
Sites                                  1,437 of 0.46 um, 661.02 um
Core area                              436,908 um2, 40.1% for the cells
Die                                    661.02 x 666.40 um
=====================================  ==================================

The partition has no supply ring and the top's channels begin at its edge,
so the core is flush with the die on the west and east. On the south and
north it stands one row (2.72 um) inside the die. The outer rails are
0.48 um wide and centred on the core's edge, so they would otherwise lie
half outside the outline, and rows can only start on multiples of the row
height. Whole rows and sites make the core, so every row starts and ends
with a tap.

The die is 1,437 met2 pitches wide and 980 met3 pitches high. A mirrored
copy therefore keeps every pin on the top's routing tracks, provided that
its origin also lies on the met2 grid in x and on the met3 grid in y.

At placement the cells fill 40.1% of the core, the taps 1.7 points and the
port buffers 1.1 points (652 ``buf_4``), which makes 42.9%. The floorplan
check holds the placed database to 42.9% within 2 points. Placement
repair, the tree, hold repair and routing repair then have 7.1 points
before the 50% of the freeze.

The outline was sized at a candidate depth of 4. At the depth of 2 that
the first synthesis chose, the partition has 17,559 cells (145,392 um2)
and 3,818 flops, and it fills 41.9% of the core at placement and 48% when
routed. The outline is kept, because the top's floorplan and the pin
positions of all four placements rest on it.

1.2 Pins
--------

Pins are placed by a script that finds each group of ports by name and lays
it on consecutive routing tracks. Vertical pins are on met2 (pitch 0.46 um)
and horizontal pins on met3 (pitch 0.68 um). The groups, their edges and
their place along the edge, from the west end or from the south end, are
given in the following table. Every pin's track and position is listed in
the Kylite-TRG partition pin order.

===========================================  ======  =====  ===================  ========
Group                                        Edge    Pins   Place on the edge    Spacing
===========================================  ======  =====  ===================  ========
``pix_valid``, ``pix_sof``, ``pix_abort``,   north   35     from 20 um           2 tracks
``pix_data``
``cfg_*``                                    north   151    centred              2 tracks
``cand_*``                                   north   72     ending 20 um from    2 tracks
                                                            the east end
``st_wr_*``, ``st_rd_*``                     west    146    centred              2 tracks
``rst_n``, ``scan_en``, ``test_mode``,       west    11     from 20 um           2 tracks
``scan_in``, ``scan_out``
``xh_*``                                     east    40     centred              pairs
``xv_*``                                     south   112    centred              pairs
``xd_*``                                     south   24     ending 20 um from    pairs
                                                            the east end
``clk``                                      south   1      10 um from the       single
                                                            east end
===========================================  ======  =====  ===================  ========

The north edge faces the north arm, where the ingress arrives from the west
strip and the first merge lies between NW and NE. The state pins are centred
on the west edge. Under MX they keep their distance from the inner edge, so
the SW state bus leaves SW near the middle of its west edge and then passes
the channel and the height of NW before it reaches the north arm.

On the three exchange groups, input bit k and output bit k sit on adjacent
tracks of the same layer, and one free track follows every pair. A mirror
keeps positions along its axis, so each output then faces its partner's
input one track away and crosses the channel with a one-pitch jog, as the
design review requires (R12). The free track holds the vias of the two
jogs that cross. ``clk`` sits 10 um from the south-east corner, so that the
four clock pins meet at the centre of the cluster under the four
orientations.

1.3 Power grid
--------------

The grid has met1 rails of 0.48 um on every row and met4 straps of 1.6 um,
with VSS and VDD alternating every 27.14 um (54.28 um between straps of one
net). The straps are the block's only supply pins. pdngen also makes pins
of the met1 rail ends at the die edge, and the flow removes those.

The straps are spaced for routing rather than for drop, and they take about
10% of the met4 tracks. With 32.8 mW at the slow corner (the flow's
estimate at the first placement, with default switching activity), each of
the 12 VDD straps carries 1.7 mA. The drop is estimated in the following
table, for a segment fed at both ends of its span.

=====================================  ============  ===========
Segment                                Span          Drop
=====================================  ============  ===========
met1 rail between VDD straps           54.28 um      12 uV
met4 strap between met5 crossings      50 um         24 uV
met4 strap fed only at its two ends    661 um        4.2 mV
=====================================  ============  ===========

Even the last case is 0.26% of 1.60 V, within the partition's 1.0% share of
the static drop.

The top joins the straps from its met5 straps, which run east with 27.2 um
between straps of one net, through a macro grid with a via stack at every
crossing. The sign-off configuration feeds each strap at those crossings,
24 on each strap, with the phase of the NW placement. Under the other
placements the crossings shift by at most 13.6 um along the straps. The
drop along the top's met5 belongs to the top's 2.0%.

1.4 Clock tree
--------------

The partition has one clock. ``clk`` enters 10 um from the south-east
corner, where a ``clkbuf_16`` is placed against the pin after the tree is
built, so that the top's driver sees one input and the 470 um wire to the
tree's root has a sharp edge. The tree builder then makes one tree for
the 47 clock gates (``sdlclkp_4``) and one for the free registers, and
balances the registers behind each gate against the free ones. Its
branches are estimated on met4 and buffered every 100 um, so that the
estimate holds once the router has put them on met3 and met4. The
registers behind one gate can lie at three edges of the block (the line
buffer's input and exchange registers), so after the tree every leaf net
whose registers spread over 250 um or more gets a second ``clkbuf_16``
under the same parent, beside its far half. The clock pin slew must stay
within 150 ps at the typical corner.

Port budgets count from the mean clock arrival at the registers, so
every register on a port path must lie near that mean at every corner.
The limit is 0.3 ns, the larger of 2% of the period and 300 ps. A gate's
clock pin arrives before its registers by the gate and its two buffer
levels (about 1.2 ns at the slow corner). The enable paths into the gates
start at registers inside the partition and absorb that early edge.

1.5 Scan
--------

Every flop is replaced by its scan twin when the floorplan is made, so that
the first placement sees the scan area and the ``scan_en`` net. After global
placement the flops are stitched into the four chains of ``scan_in[3:0]``
and ``scan_out[3:0]``, in serpentine order over bands of 30 um, and the
chains differ in length by one flop at most (955, 955, 955 and 953 flops
at a candidate depth of 2). The flow buffers the ports before the chains
exist, so the stitcher places a ``buf_4`` beside each scan input and
output pin. The partition holds one clock,
so every chain stays in one domain, and it holds no synchroniser, so no
chain can end on a first stage.

1.6 Port budgets
----------------

Every data port of the partition is registered inside it, so each port path
has one register inside and one at the top. One set of budgets serves all
four placements. The top owns ``D_in`` before every input pin and ``D_out``
after every output pin, counted from the mean clock arrival at the
partition's registers. With the period ``T`` of 12.5 ns and the setup
uncertainty ``U`` of 0.375 ns, the partition keeps ``T - U - D`` for its own
part of each path.

The longest run is the SW state bus, about 3.0 mm from the SW partition up
the west strip to its SRAM pair in the north arm. A register beside the
pair, a short stub and six ``buf_16`` repeaters 500 um apart bring a bit
to the far end in 3.00 ns at the slow corner, with 5% derates and the
flow's wire resistance and capacitance raised by 10%. With 0.3 ns for the
skew between that register and the partition's mean arrival, the run needs
3.3 ns outside the pin. The write direction needs about the same.

The exchange between two partitions joins an output budget and an input
budget in one cycle. The sending partition may use ``T - U - D_out``, the
receiving one ``T - U - D_in``, and the channel between them adds ``w`` of
about 0.05 ns, so the two budgets must satisfy
``D_in + D_out >= T - U + w``, which is 12.18 ns. This bound, and not the
long run, sets the budgets. The values are given in the following table.

=====================================  ==========  ==========================
Quantity                               Value       Basis
=====================================  ==========  ==========================
``D_in``, ``D_out``, maximum           6.25 ns     ``T`` / 2, above 6.09 ns
``D_in``, ``D_out``, minimum           0.00 ns     no credit for the outside
Partition share of a port path         5.875 ns    ``T - U - D``
Margin on the SW state bus             2.95 ns     6.25 ns less 3.3 ns
Margin on the exchange bound           0.32 ns     12.50 ns less 12.18 ns
Driver of every input                  ``buf_4``
Load on every output                   20 fF
=====================================  ==========  ==========================

Every pin faces a ``buf_4``, either a repeater of the top in the channel or
the port buffer of the neighbouring partition, which the flow makes a
``buf_4``. The 20 fF load is that buffer's input and up to 80 um of channel
wire, so the top places its first repeater within 80 um of each partition
pin. The minimum delays of zero make each partition meet hold on its own
side of every port. The same budgets hold in the shift and capture modes at
50 ns.

At the first placement the longest port paths inside the partition took
2.73 ns to an output (``xh_out_pix[3]``) and 3.27 ns from an input to its
registers (``scan_en`` to the 3,861 scan enables), both within the
5.875 ns share.

1.7 Results
-----------

The partition was built at a candidate depth of 2 from synthesis to GDS
and signed off on its routed database (run q10 of the run records), where
every check that applies passed. The figures are given in the following
table. Timing is from the sign-off's
own extraction with 5% derates, setup at the slow corner with 375 ps of
uncertainty and hold at the fast corner.

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
Utilisation placed, target 42.9%       41.9%
Utilisation routed                     47.8% (201,422 um2 of cells)
Setup WNS, func                        +0.675 ns
Setup WNS, shift and capture           +38.18 ns
Hold WNS                               +0.084 ns
Mean clock arrival, slow and fast      2.576 ns and 0.967 ns
Port register offset, limit 0.3 ns     0.254 ns
Clock pin slew at typical, limit 150   123 ps
Global route overflow                  0
Router violations and DRC markers      0 and 0
Static drop, limit 1.0%                0.015% (0.28 mV)
Power, workload at typical             15.9 mW
=====================================  ===============================

The drop is that of the partition alone, fed at the crossings of its
straps with the top's met5. The worst setup and hold paths are port paths
(``pix_abort`` into the state write enable, and ``pix_valid`` into the
line buffer), so they are set by the budgets of section 1.6.

1.8 Views for the top
---------------------

The top is built with views written from the routed partition, the same
database that the GDS is streamed from. The files are given in the
following table.

=====================================  ==========================================
File                                   Content
=====================================  ==========================================
``trg_quadrant.lef``                   Abstract with pins, met1 to met4
                                       obstructions and the met4 supply straps
``trg_quadrant_slow.lib``              Timing model, ss, 1.60 V, 100 C
``trg_quadrant_typ.lib``               Timing model, tt, 1.80 V, 25 C
``trg_quadrant_fast.lib``              Timing model, ff, 1.95 V, -40 C
``trg_quadrant.v``                     Routed netlist, without fill and taps
``6_final.gds``                        Layout with metal fill up to met4
=====================================  ==========================================

Each timing model is written in a session with its corner alone, because
with several corners loaded every model takes the slow corner's
clock-to-output. The models are written from the functional constraints
without the input driving cell, which the model would otherwise count
into every arc, and with the insertion delay of the partition's own tree
inside the arcs. The parasitics are the flow's extraction of the routed
database at nominal RC for all three corners. The abstract's pins carry
antenna figures that stay true with the partition's own metal, which
the top's antenna check does not see. Each port's one cell, buffer or
hold cell, is placed beside its pin before global routing, so that the
port net is a short stub. An input pin states the gate area of that
cell less the stub's largest side area on one layer at or above the
pin's, divided by 400, the rule's lowest ratio, and 0.06 um2 where it
drives no gate. A pin states the diffusion of its driver and diodes only
where the stub stays at or below the pin's layer, so that the diffusion
joins at the pin. The figure is then lowered by the diffusion that
would raise the limit by the stub's side area over a gate of 0.06 um2,
the smallest gate area at the top. The limit rises by 400 for each um2
of diffusion. A port whose net is routed above its pin's layer, or
whose own metal is more than its gate area covers, cannot be stated in
full by these figures, and only the check of the top's GDS with the
partition's metal and gates (``make antenna-gds-top``) measures it.
