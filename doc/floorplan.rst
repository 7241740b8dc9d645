ddc_top floorplan
=================

The top of Houting-DDC is a rectangle 1.5 times as wide as it is high. The four
tuners fill its quadrants, and a horizontal spine of top logic runs across the
die at mid-height between them. Every tuner is turned so that its pin cluster
faces the spine at the die's center, where the hub sits. The sample bus enters
on the west edge beside the process monitor's keep-out, and the output stream
and the configuration link leave on the east edge.

The floorplan stage (``flow/top/1_floorplan.tcl``) computes every figure below
from the tuner's abstract, so the floorplan follows the tuner when its outline
changes. You build it with ``make floorplan-top`` and the placed design with
``make place-top``. The figures in this guide are those of the tuner outline
of 1332.96 x 710.64 um.

Die size
--------

The tuner's width must be a multiple of the 0.48 um site and its height a
multiple of the 3.78 um row, so that every copy, mirrored or not, keeps its
pins on the top's tracks. The stage stops on an outline that breaks this rule.
The top reads the tuner's own abstract (``build/ddc_tuner/ddc_tuner.lef``) and,
where it exists, its slow Liberty view. Without that abstract, the top writes
one from the tuner's placed or floorplanned database, and before the tuner has
either, it uses the planned 1380 x 725 um outline rounded up to 1380.00 x 725.76
um, with the pins in a 400 um cluster at the east end of the south edge.

The height holds two tuners, the 400 um spine and a 10 um margin at the north
and south edges, and is rounded up to whole rows. The width is 1.5 times the
height, rounded down to whole sites. It must still hold two tuners, the 20 um
channel between them and the side margins, or the height grows to fit. The
channel is then set as close to 20 um as the site grid allows, and the west and
east margins take what the width leaves over.

======================  ========================================  ================
Figure                  Rule                                      Value (um)
======================  ========================================  ================
tuner outline           from the abstract                         1332.96 x 710.64
die height              2 x 710.64 + 400 + 2 x 10, in whole rows  1844.64
die width               1.5 x height, in whole sites              2766.72
width needed            2 x 1332.96 + 20 + 2 x 10                 2705.92
north and south margin  in whole rows                             11.34
spine height            height less two tuner rows and margins    400.68
west and east margin    in whole sites                            40.32
channel between tuners  width less two tuners and margins         20.16
======================  ========================================  ================

Positions and orientations
--------------------------

Positions are the lower-left corners of the placed outlines. The tuners stand
on the row and site grids, the FIFO macros on the site grid, and every macro is
fixed.

=============================  ===================================  ======  =======  =======
Instance                       Macro                                Orient  x (um)   y (um)
=============================  ===================================  ======  =======  =======
``u_tuner0`` (north-west)      ``ddc_tuner``                        R0      40.32    1122.66
``u_tuner1`` (north-east)      ``ddc_tuner``                        MY      1393.44  1122.66
``u_tuner2`` (south-west)      ``ddc_tuner``                        MX      40.32    11.34
``u_tuner3`` (south-east)      ``ddc_tuner``                        R180    1393.44  11.34
``u_fifo0/u_fifo_ram/u_sram``  ``RM_IHPSG13_2P_256x32_c2_bm_bist``  R0      290.40   963.90
``u_fifo1/u_fifo_ram/u_sram``  ``RM_IHPSG13_2P_256x32_c2_bm_bist``  MX      290.40   746.93
``u_fifo2/u_fifo_ram/u_sram``  ``RM_IHPSG13_2P_256x32_c2_bm_bist``  R0      1773.12  963.90
``u_fifo3/u_fifo_ram/u_sram``  ``RM_IHPSG13_2P_256x32_c2_bm_bist``  MX      1773.12  746.93
=============================  ===================================  ======  =======  =======

In its own frame a tuner has its ports on the south edge, in a cluster about
400 um wide at the east end. MY moves the cluster of ``u_tuner1`` to its west
end, MX moves that of ``u_tuner2`` to its north edge, and R180 does both for
``u_tuner3``. All four clusters therefore end at the die's center.

The spine holds, from west to east, the keep-out with the sample pins and their
registers, FIFO pair A (``u_fifo0`` above ``u_fifo1``), the hub, FIFO pair B
(``u_fifo2`` above ``u_fifo3``), and the framer and decoder beside the east
pins. A FIFO macro has every signal pin on its lower edge, so the upper macro of
a pair is R0 and the lower one MX. Their pin edges face an 80 um band that holds
the FIFO controllers. The upper macro stands on a row line, and pair A starts
40 um east of the keep-out. Pair B is its mirror image about the die's vertical
center line, so the hub between the pairs (x = 993.2 to 1773.1 um) is centered
on the die.

The placement stage (``flow/top/4_place.tcl``) holds the cells of
``u_sample_input`` in a region beside the keep-out, between it and pair A, and
those of ``u_framer`` and ``u_decoder`` in a region east of pair B. Only these
units' own cells are bound, and the placer puts the hub, the requantizer and
the AGC loops between the pairs by their connections.

Keep-out
--------

The process monitor occupies a 250 x 250 um square on the west edge, centered
on the die's mid-height (x = 0 to 250 um, y = 797.32 to 1047.32 um). The stage
puts a placement blockage over it and a routing blockage on every layer from
Metal1 to TopMetal2, and it cuts the rows that cross it back to 4 um east of
its edge. The grid honors the routing blockage, so the top's straps stop at the
keep-out's edge. Every placed macro is checked against it.

Channels and rows
-----------------

The channel between the two tuners of a row is 20.16 um wide, under the 40 um
limit. It carries signal routes and one VDD and VSS pair of TopMetal1 straps,
and no rows. Rows are cut 4 um clear of every macro, and row pieces narrower
than 60 um are dropped. This removes the strips between the tuners and the
west and east edges, which no TopMetal1 strap could reach. The rows that remain
cover 576,493 um2, mostly in the spine and along the north and south
edges. The top's utilization is the area of its standard cells over the area of
these rows.

Pins
----

The pins are on Metal3 and lie within the spine's height on both edges.

======================================================  ====  ==================
Ports                                                   Edge  y (um)
======================================================  ====  ==================
``adc_data[23:12]``, ``adc_valid``, ``clk``, ``rst_n``  west  1049.32 to 1120.66
``adc_data[11:0]``                                      west  723.98 to 795.32
``out_*``, ``cfg_*``, ``scan_*``, ``test_mode``         east  723.98 to 1120.66
======================================================  ====  ==================

Power grid
----------

The grid stage (``flow/top/3_pdn.tcl``) ties every cell's VDD and VSS, and the
FIFO macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!``, to the nets VDD and VSS.

=========  ==========  ==========  ==========  ========================================
Layer      Direction   Width (um)  Pitch (um)  Extent
=========  ==========  ==========  ==========  ========================================
Metal1     horizontal  0.44        3.78        followpins in the top's own rows
Metal5     horizontal  2.0         20.0        over each FIFO macro
TopMetal1  vertical    2.2         75.6        the top's own area and the tuner channel
TopMetal2  horizontal  5.0         75.6        the whole die but the keep-out
=========  ==========  ==========  ==========  ========================================

The tuners' supply pins are TopMetal1 straps, and the TopMetal2 straps join
them through vias. The chip feeds the grid at the strap ends: each TopMetal2
strap ends in a 4 um supply pin on the west and east edges, and the channel's
TopMetal1 pair on the south and north edges. The plan derives the widths.
Each tuner row meets the spine's TopMetal1 only through the pair of straps in
the channel, because the tuners block TopMetal1 elsewhere. The regular TopMetal1
straps are therefore set a quarter pitch (18.9 um) either side of the die's
center line, so that none of them crowds the pair.

The FIFO's supply pins are upright Metal4 stripes (VDD in the lowest 47 um,
VDDARRAY above it, VSS over the full height), which upright TopMetal1 can't
cross. A macro grid of Metal5 straps, alternately VDD and VSS at 10 um spacing,
crosses them instead, so each FIFO gets VDD straps in both supply regions. Those
straps join the TopMetal1 straps above. The stage fails when any supply pin
lacks a net, when either net has a part cut off from the rest, or when a macro
is not where the floorplan put it.

The Metal5 straps also take tracks from the spine's buses, which cross the FIFO
pairs on Metal5. The stage counts the Metal5 tracks over each pair's two macros
and those that a strap, with its spacing, covers.

=========  =================  ===============  ====
FIFO pair  Tracks at 0.42 um  Taken by straps  Free
=========  =================  ===============  ====
A          649                174 (27%)        475
B          649                174 (27%)        475
=========  =================  ===============  ====

About 135 spine wires cross each pair, so the free tracks leave ample room.

Routing layers
--------------

Top signals route on Metal2 to TopMetal1. The tuners and FIFOs block Metal1 to
Metal4 under their outlines, and the tuner abstract also blocks Metal5 and
TopMetal1 apart from its supply pins.

Picture
-------

``make place-top`` draws the placed design as ``build/ddc_top/place.png``. It
shows the four tuners, the FIFO pairs, the keep-out at the west edge, the two
placement regions and the cells of the spine.
