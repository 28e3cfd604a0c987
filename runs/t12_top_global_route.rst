.. ============================================================================
.. t12_top_global_route.rst    Global route of the top and the routing decision
.. ============================================================================

==================================
T12 Global route of trf_top
==================================

1. Run
======

``make top-groute`` reads the T11 database at SS and FF and routes it
globally on M2 to M7 with a quarter of every layer held back. M1 carries
only the cells' pins. The floorplan's routing obstructions stand on every
layer of the notch and on M1 to M5 over the sensor:

.. code-block:: text

   groute: routing obstructions by layer: M1 2 M2 2 M3 2 M4 2 M5 2 M6 1 M7 1

2. Results
==========

Routing closed without overflow after five extra iterations. Timing was
read on the global route's parasitics, with the partition views of T11.

.. table:: Congestion after global route (T12)

   =====  ===========  ==========  ========
   Layer  Resource     Demand      Usage
   =====  ===========  ==========  ========
   M2     1,481,122    507,886     34.29%
   M3     1,580,888    358,263     22.66%
   M4     1,418,840    220,306     15.53%
   M5     1,180,538    66,972      5.67%
   M6     975,862      5,483       0.56%
   M7     768,409      59          0.01%
   Total  7,405,659    1,158,969   15.65%
   =====  ===========  ==========  ========

The table below gives timing at each step from the tree to the global
route, as the worst over SS and FF in the functional mode.

.. table:: trf_top slack after the tree and after global route

   ==========================  ==============  ==============
   Figure                      T11 tree        T12 route
   ==========================  ==============  ==============
   Worst setup slack           -351.3 ps       -413.0 ps
   Setup TNS                   -8,385.6 ps     -28,376.5 ps
   Worst hold slack            -9.5 ps         -11.4 ps
   Overflow                    --              0
   Wire length                 --              753,285 um
   ==========================  ==============  ==============

.. code-block:: text

   groute: before repair setup -413.0 ps, tns -28376.5 ps, hold -11.4 ps
   groute: setup miss too large for repair on the guides

3. Decision
===========

Detailed routing was not started. The setup miss comes from the tree (the
clock-gate enables of T11), and a route of about 35 minutes on these
figures would give a database that cannot close. No final database, GDS or
routed picture exists for the top yet. ``flow/trf_top/droute.tcl``,
``flow/trf_top/final_report.tcl`` and the picture target have not been
run. ``flow/trf_top/gds.py`` was run once on a DEF of this global route,
with the four partitions (two mirrored) and the sensor as empty cells,
because the partition's own GDS did not yet exist.
