.. ============================================================================
.. p01_first_synthesis.rst    First partition synthesis and bank count
.. ============================================================================

=========================================
P01 First synthesis of trf_part
=========================================

1. Run
======

``make part-synth`` ran Yosys 0.69 with ``read_slang`` on the files of
``designs/trf_part.json``, mapping at SS (CORNER WC in platform terms) with
LVT and RVT cells, the stock ABC speed script at 1,111 ps and no adder map.
Flops come from the LVT sequential library alone with ``DFFHQx4`` barred, so
every flop is ``DFFHQNx1_ASAP7_75t_L``. The 18 clock gates stay the kit's
``ICGx1_ASAP7_75t_R`` instances of ``trf_clock_gate``.

The statistics below were read from ``build/trf_part/synth/stat.rpt``.

.. code-block:: text

   21866 6.62E+03 cells
    4705 1.37E+03   DFFHQNx1_ASAP7_75t_L
      18    4.724   ICGx1_ASAP7_75t_R
      16 3.67E+03   fakeregfile_64x64
   Chip area for module '\trf_part': 6618.105640
     of which used for sequential elements: 1371.978000 (20.73%)

2. Bank count
=============

The plan sets four banks and accepts two to four, the count being chosen at
first synthesis nearest the estimate of 22,000 cells. With four banks the
partition has 21,850 standard cells and 16 macros, within 1% of the
estimate, so four banks are kept. Runs with two or three banks were not made:
``BANKS`` is a constant of ``trf_pkg`` shared with the top, and the count at
four already meets the estimate.

The table below splits the cell count.

.. table:: First synthesis of trf_part

   ============================  =======  =========
   Item                          Cells    Area um2
   ============================  =======  =========
   Flops (DFFHQNx1, LVT)         4,705    1,372
   ABC buffers                   3,296    about 260
   Other logic and ties          13,849   about 1,318
   Register-file macros          16       3,669
   Total                         21,866   6,618
   ============================  =======  =========

A later rerun after RTL edits gave 21,867 cells. No SLVT cell is used (0% of
the 32% allowed), and the netlist has 13,103 LVT and 8,748 RVT cells.

3. Consequences
===============

The floorplan sizes the outline from this count (section 3 of the
floorplan document). The ABC buffers are removed at the floorplan and the
nets are buffered again by location after global placement, which left
18,572 instances before taps.
