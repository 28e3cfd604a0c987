.. ============================================================================
.. p04_ir_estimate.rst    Static drop estimate and the denser M5 straps
.. ============================================================================

=======================================
P06 and P07 Static drop of trf_part
=======================================

1. Run
======

``make part-ir`` estimates the static drop of the placed partition at TT
(0.70 V) with OpenROAD's ``analyze_power_grid``, fed over the whole M6
layer, which holds the partition's supply pins. Each macro counts 1.5 mW.
No workload activity exists at placement, so every input and register
output is taken to toggle in 20% of the cycles. The figures are estimates:
the macros have a typical view only, the clocks are ideal, and each clock
gate still drives its 256 flops alone.

2. Cause
========

On the P05 grid (M5 straps of 0.12 um every 5.4 um, passing over the
macros) both nets were over the partition's share of 1.0%:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 8.90e-03 V
   Percentage drop  : 1.27 %

The worst nodes were the odd-bank macros, fed by one or two straps across
their 8.36 um width. Each macro got M5 straps of its own at 2.16 um pitch,
tied down to its M4 bars and up to M6 (P06). That halved the macro drop, and
the worst node moved to the clock gates of the load buffer, which sit
together near the north-east corner and switch the whole clock load of
their flops. The core M5 pitch was then halved to 2.7 um (P07).

3. Result
=========

The table below gives the worst drop of each net, and of three kinds of
node, in the three runs.

.. table:: Static drop estimates at TT

   ==========================  ==============  ==============  ==============
   Figure                      P05 grid        P06 macro M5    P07 core M5
   ==========================  ==============  ==============  ==============
   Core M5 pitch               5.4 um          5.4 um          2.7 um
   Macro M5 pitch              (core)          2.16 um         2.16 um
   VDD worst drop              8.90 mV, 1.27%  8.12 mV, 1.16%  4.33 mV, 0.62%
   VSS worst drop              9.35 mV, 1.34%  6.83 mV, 0.98%  5.54 mV, 0.79%
   VDD at macros               8.90 mV         4.33 mV         4.33 mV
   VDD at clock gates          8.32 mV         8.12 mV         4.22 mV
   Worst setup slack at SS     +207.7 ps       +207.8 ps       +209.2 ps
   ==========================  ==============  ==============  ==============

A global route probe on P07 still had no overflow, with M5 at 22.9% usage.
The measured drop of sign-off, with the workload's activity and extracted
parasitics, has not been run. The clock tree will spread the clock gates'
load over its buffers, which should lower the gates' share.
