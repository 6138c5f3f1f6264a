Runs
====

One row per layout run that decided something. Setup figures are at the slow corner (ss, 1.60 V,
100 C) in the functional mode, hold at the fast corner; before the clock tree the clocks are ideal.
Area is the standard-cell area without taps, macros or fill; instances count taps and spares, and
cells are the instances less the 45,618 taps and the 8 macros.
Overflow is from global routing and DRC is the router's count, except where the kit's deck is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Instances
     - Cells
   * - 1
     - fc44e2e
     - detailed placement
     - +0.587
     - 0
     - not checked
     - 0 (trial route)
     - not run
     - 381,970
     - 80,358
     - 34,732
   * - 2
     - fa59aac
     - filled GDS
     - +1.249
     - 0
     - +0.094
     - 0
     - 0 router, 8 deck (npc.2)
     - 436,145
     - 87,693
     - 42,067
   * - 3
     - 7ab2333
     - filled GDS, sign-off of timing, layout and decks
     - +1.464 (sign-off)
     - 0
     - +0.108 (sign-off)
     - 0
     - 0 router, 0 deck
     - 436,250
     - 87,237
     - 41,611

Records: ``r01_first_placement.rst``, ``r02_first_route.rst``, ``r03_routed_signoff.rst``.
``signoff.csv`` holds the main figures of the last whole sign-off run, written by the sign-off
command with ``--record``.
