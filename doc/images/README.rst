Layout pictures
===============

The pictures in this folder are written by ``flow/common/picture.tcl`` from the
DEF of the named stage (``make route-tuner`` writes ``build/ddc_tuner/route.png``,
``make route-top`` writes ``build/ddc_top/route.png``) and copied here by hand
after a run that the run records name.

==========================  =====================================  ==================
Picture                     Stage                                  Run
==========================  =====================================  ==================
``ddc_top_route.png``       routed top, final DEF                  ``release_2``
``ddc_tuner_route.png``     routed tuner, final DEF                ``release_2``
==========================  =====================================  ==================
