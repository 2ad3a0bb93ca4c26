=========
Placement
=========

1 Runs
======

Each run went from the synthesized netlist through ``make place`` (floorplan,
power grid, placement with repair and a trial global route) at eight
threads. Setup is at SS with ideal clocks, hold at FF before any hold
repair. The trial global route runs three rounds of overflow repair and is
not saved.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Cells
     - Utilization (%)
   * - P0, routability-driven
     - f68c8b5
     - +10.3
     - -
     - 1,289
     - -
     - -
   * - P0, timing-driven
     - f68c8b5
     - +1.1
     - -
     - 966
     - -
     - -
   * - P1
     - f68c8b5
     - +0.1
     - -35.7
     - 626
     - -
     - 49.53
   * - P2
     - 639a7d6
     - +1.3
     - -31.3
     - 1,002
     - 36,758
     - 49.29
   * - P3
     - registered core reset
     - +1.8
     - -31.5
     - 817
     - 36,767
     - 49.31
   * - P4
     - 30b1171
     - +1.7
     - -35.7
     - stopped
     - 37,227
     - 49.48
   * - P5
     - 6116f47
     - +1.7
     - -35.7
     - 36
     - 37,227
     - 49.48

2 Findings
==========

Routability-driven placement took five times as long and left more
overflow than timing-driven placement at a density of 0.55, so the flow
places for timing. Placed setup slack at SS stays within a few picoseconds
of zero, which meets the requirement that placed timing be within 47 ps
(5% of the period) of the target. Repair added about 8,800 cells to the
27,948 of synthesis, most of them port and fanout buffers.

The overflow sits in short hot spots (at most 16 tracks at one place)
beside the context-segment macros in the west and at the pin edges of the
way macros, while the layers are 26% used on average. The excerpt is from
run P3, at the platform's derating of 0.25:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              801108        208293           26.00%             5 /  2 / 78
   M3              708442        254251           35.89%             1 /  4 / 336
   M6              460745        103004           22.36%             4 /  1 / 349
   Total          3707050        955345           25.77%            13 / 14 / 817

In run P4 the trial route stopped in its second round of overflow repair,
and again with the routing stage's settings (50 rounds, no congestion
allowed), each time at the same place:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (158, 220) usage=65535 limit=3400

The usage of 65535 is a counter that has gone below zero, a fault of the
router rather than of the design. The routes before any repair round showed
16,737 tracks of overflow at the platform's derating of 0.25, most of it in
the channel between the context-segment macros and the way row, where the
parser stream, the segment read data and the way macros' pins meet. At a
derating of 0.15 the same placement routes with 36 tracks of overflow after
ten rounds (run P5), and the full route of the routing stage completes, so
both the trial and the routing stage use 0.15. Whether the detailed router
then closes the remaining hot spots is judged in the routing run.

3 Picture
=========

The picture shows run P3: the context-segment macros at the west edge
beside the parser stream pins, the four way macros and the behavior table
in a row across the middle, and the cells above and below them.

.. image:: placement.png

4 Run P6: way channels open to logic
====================================

In the placement picture of run P5 the channel between two facing ways is
taken by their two 12 um soft keep-outs, so the correction and compare
logic of the pair sits beyond the ends of the macros. Run P6 (placement of
the RTL of commit 3144274, three threads) kept only a hard strip of 2 um at
each way's pin edge and left the rest of the channel open. A variant that
gave the rest of the keep-out a density limit of 50% stopped in the drop
estimate's legalization with DPL-0036 (1,063 cells not placed), because the
detailed placer takes such a region as blocked.

The following table compares P6 with the placement of run S4, whose way
keep-outs are the soft 12 um of the script. The slacks are those of the
paths that start at the four way macros, on placement parasitics after the
stage's repair.

.. list-table::
   :header-rows: 1

   * - Placement
     - Worst way path (ps)
     - 10th (ps)
     - 50th (ps)
     - Trial global-route overflow
   * - S4, soft keep-outs of 12 um
     - +125.5
     - +134.9
     - +147.0
     - 8,028
   * - P6, hard strip of 2 um
     - +95.6
     - +112.8
     - +128.5
     - 17,173

The read paths from the ways are not among the critical ones in either, and
opening the channels made them slower and doubled the overflow, since the
logic then crowds the pin escapes. The keep-outs stay as they are.
