.. ============================================================================
.. p03_scan_en_repair.rst    Placement runs and the scan_en repair
.. ============================================================================

=======================================
P03 and P04 Placement of trf_part
=======================================

1. Crash in repair_design
=========================

The first placement split the scan tie-low net after global placement and
deleted the shared tie cell in the same session. ``repair_design`` then
crashed:

.. code-block:: text

   Signal 11 received
    2# odb::dbModITerm::getParent() const
    3# sta::Network::isTopLevelPort(sta::Pin const*) const
    5# rsz::RepairDesign::repairDriver(...)

The timer kept a pointer to a pin of the deleted cell. The split now keeps
the old tie cell for the first group and deletes nothing, and the run
completed (P03).

2. scan_en left unbuffered
==========================

P03 met timing at SS with placement parasitics, but its electrical report
listed 4,724 violations, all on ``scan_en``:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   res_stage1_q[1]_reg/SE                320.00 39545.38 -39225.38 (VIOLATED)

``repair_design`` leaves nets under case analysis alone, and the functional
SDC holds ``scan_en`` at 0. The placement script now lifts that case
analysis for ``repair_design`` and sets it again afterwards. The repair then
built a tree of 159 buffers on ``scan_en`` (RSZ-0038, 159 buffers in 1 net),
and no violation is left (P04).

.. table:: Placement before and after the scan_en repair

   ============================  ================  ================
   Figure                        P03               P04
   ============================  ================  ================
   Worst setup slack at SS       +217.0 ps         +207.7 ps
   TNS                           0.0 ps            0.0 ps
   Worst hold slack (ideal)      -8.1 ps           -8.1 ps
   Slew, cap, fanout violations  4,724             0
   Design area                   6,930 um2 (53%)   6,992 um2 (54%)
   ============================  ================  ================

The goal of placement was a worst slack no worse than -56 ps. P04 has
+207.7 ps, so no RTL path is reported as long. Its worst path runs from
``st_pop`` (611 ps outside) through the store pointer logic, and the
register-file write data has 312 ps to spare.

3. Where the registers landed
=============================

No placement region or blockage was set. The table below gives where the
register groups of P04 landed, read from the database. The macros span
y = 9.45 to 65.45 um, the south band lies below them and the north band
above them.

.. table:: Register groups in P04

   ==========================  =====  ======================  ===================
   Group                       Flops  y min, mean, max (um)   x against bit order
   ==========================  =====  ======================  ===================
   ``opnd_a_data``             256    1.6, 8.1, 17.6          correlation 1.00
   ``opnd_b_data``             256    1.9, 8.0, 18.4          correlation 1.00
   ``res_stage1_q``            256    1.1, 1.9, 19.2          correlation 1.00
   ``res_stage2_q``            256    3.2, 22.6, 29.4         correlation 0.99
   ``res_stage3_q``            256    21.3, 27.1, 51.8        correlation 0.99
   load entries (4)            1,024  48.9, 59.2, 67.2        correlation 0.98
   store entries (5)           1,280  68.0, 73.0, 79.1        correlation 1.00
   store head (``st_data``)    256    69.7, 82.6, 86.7        correlation 1.00
   ==========================  =====  ======================  ===================

The operand registers and the first result stage sit in the south band,
and the store buffer in the north band, each in column order. The later
result stages and the load entries moved into the channels next to the
macros' write-data pins, which they feed. Since the worst slack has
200 ps to spare, no guidance was added.

4. Open
=======

The hold figure is with ideal clocks, on ``res_data`` inputs whose minimum
is 0 ps. Hold repair belongs to the clock tree stage. A global route probe
on the P04 database (adjustment 0.25 on M2 to M6) had no overflow:

.. code-block:: text

   Total          1346950        323568           24.02%             0 /  0 /  0

No detailed route, DRC or IR drop analysis has been run.
