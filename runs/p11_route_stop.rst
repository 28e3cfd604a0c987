.. ============================================================================
.. p11_route_stop.rst    Detailed route stopped at the macro pin edges
.. ============================================================================

==========================================
P11 Detailed route of trf_part stopped
==========================================

1. Symptom
==========

The first detailed route of the partition, on a global route with no
overflow (28.0% usage on M2 to M6), stopped two minutes into its first
iteration:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net wmask_tie_net_11 in worker
                    of routeBox ( 119700 55860 ) ( 123690 59850 ).

The floorplan gives each macro one tie cell for its 64 ``wmask_in`` pins.
That net was split so that every four neighbouring pins have a tie of their
own (256 ties in all, placed at the middle of their pins before the tree).
The next run stopped in the same way on a data net and on one of the new
tie nets, both at the pin edge of ``g_bank[2].g_group[0]``:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net _11908_ in worker of
                    routeBox ( 7980 47880 ) ( 11970 51870 ).
   [ERROR DRT-0255] Maze Route cannot find path of net wmask_bit_tie_net_139 in
                    worker of routeBox ( 7980 55860 ) ( 11970 59850 ).

2. Cause
========

The router had warned on every macro pin before it started:

.. code-block:: text

   [WARNING DRT-0419] No routing tracks pass through the center of Term
                      g_bank\[1\].g_group\[0\].u_ram.u_macro/wmask_in[9]

The macros' pins are 0.024 um squares on M4, 0.096 um apart, starting
18.144 um above the macro's origin. M4 tracks run every 0.048 um from
0.012 um. A pin is on a track only if the macro's origin lies on a multiple
of 0.048 um in y. The floorplan placed the macros at y = 9.45 um and
37.45 um, both off that grid, so no pin had a track through it.

3. Fix
======

The floorplan now rounds each macro's y up to the next multiple of
0.048 um (9.456 and 37.488 um), which leaves 0.032 um between the stacked
macros. The macros move by at most 38 nm. Placement on the new floorplan
gave a worst slack of +192.0 ps at SS (P08: +199.1 ps) and the same hold
of +6.9 ps. The tie split of
section 1 was kept, since it shortens the tie nets from 6 um of pin edge
to 0.4 um.

The table below compares the runs.

.. table:: Detailed route at the macro pin edges

   ===============================  ================  ================  ================
   Figure                           One tie a macro   Ties of four      Pins on tracks
   ===============================  ================  ================  ================
   DRT-0419 warnings                over 1,000        over 1,000        0
   DRT-0255 errors                  1, stopped        2, stopped        0
   Write-mask tie cells             16                256               256
   ===============================  ================  ================  ================

The routed result is recorded in P12.
