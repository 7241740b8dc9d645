Layout pictures
===============

The pictures in this folder are written by ``flow/common/picture.tcl`` from the
DEF of the named stage (``make route-tuner`` writes ``build/ddc_tuner/route.png``,
``make route-top`` writes ``build/ddc_top/route.png``, ``make eco-pictures``
writes ``build/ddc_top_eco/route.png``) and copied here by hand after a run
that the run records name. The map of the ECO's cells is written by
``scripts/eco_picture.py`` (``make eco-pictures``) from the DEFs of the 1.0 and
the changed top: dark red marks a cell that the 1.0 layout lacks, light blue the
others, and grey the tuners and FIFO SRAMs.

==========================  =====================================  ==================
Picture                     Stage                                  Run
==========================  =====================================  ==================
``ddc_top_route.png``       routed top, final DEF                  ``release_2``
``ddc_tuner_route.png``     routed tuner, final DEF                ``release_2``
``ddc_top_eco_route.png``   routed changed top, final DEF          ``release_3``
``ddc_top_eco_cells.png``   the ECO's 655 new cells                ``release_3``
==========================  =====================================  ==================
