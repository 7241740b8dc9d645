Layout pictures
===============

The pictures in this folder are written by ``flow/common/picture.tcl`` from the
DEF of the named stage (``make route-tuner`` writes ``build/ddc_tuner/route.png``,
``make route-top`` writes ``build/ddc_top/route.png``) and copied here by hand
after a run that the run records name. The two pictures of release 1.1's ECO
were written at its commit (``d67ea7e``) by targets that left main with the ECO:
dark red marks a cell that the 1.0 layout lacks, light blue the others, and grey
the tuners and FIFO SRAMs. ``make eco-picture`` writes
``build/eco-top/pairs.png`` with ``flow/eco/picture.tcl``, which highlights in
yellow every net that the edit list touches, over the area of the decoder and
spare group 11.

==========================  ========================================  ==================
Picture                     Stage                                     Run
==========================  ========================================  ==================
``ddc_top_route.png``       routed top of 3.0, final DEF              ``spares_1``
``ddc_tuner_route.png``     routed tuner of 3.0, final DEF            ``spares_1``
``ddc_top_eco_route.png``   routed changed top of 1.1, final DEF      ``release_3``
``ddc_top_eco_cells.png``   the 1.1 ECO's 655 new cells               ``release_3``
``ddc_top_eco_pairs.png``   the 3.1 ECO's 14 nets, (2,490, 920) to    ``pairs_eco_1``
                            (2,700, 1,050) um of the routed 3.1 top
==========================  ========================================  ==================
