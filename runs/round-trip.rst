==============
DEF round trip
==============

1 Runs
======

The routing stage works on a copy of the technology without the Pad layer,
and the routed design reaches the final database by DEF: the ECO stage
writes ``6_eco.def``, the final stage reads it with the platform's own
technology, and ``flow/scripts/gds.py`` streams ``7_final.def`` into the GDS.
Sign-off run S3 found 344 wires, vias or pins of the final database missing
from the GDS, and its router check counted 19,616 markers where the routing
stage's own check (routing run R7) had left 188. The following table gives
the runs of this record. All of them ran on two threads, and D1 to D3 used
the routed database of R7 (commit 34deb04).

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - D1
     - The project's round-trip check (``tests/check_round_trip.py``) on
       the routed database of R7 and the final database and GDS of S3
     - 109,693 shapes differ between the databases, among them all 61,085
       router patches; 344 shapes of the final database missing from the GDS
   * - D2
     - ECO, final and GDS stages again on R7's routed database, with the ECO
       stage writing its outputs ahead of extraction (commit 12ba27b); then
       the round-trip check and its planted case
     - No shape lost or added on any layer; both checks pass
   * - D3
     - ``signoff run --only routing,drc,lvs`` on the final database and GDS
       of D2
     - 188 router markers; drc and lvs find no shape missing from the GDS
   * - D4
     - The kit's test design ``gcd`` routed on the derived platform with Pad
       kept
     - Detailed routing stops in track assignment once a guide lies on M7

2 Lost shapes
=============

Each step of the round trip was checked on its own. A DEF written from R7's
routed database equals, byte for byte, the ``6_eco.def`` that D2 wrote, and
the final database read from it with the platform's technology holds the
same shapes as the routed one (D2). Fill is placed before the routed
database is written, and sign-off's cell comparison passed in S3 and D3.
``gds.py`` gives KLayout every LEF file by its absolute path and stops on a
via that the DEF places but the LEFs lack, and in S3 already every cut
layer of the GDS held as many cuts as the database.

The loss came from the ECO stage. Since commit d16d958 it ran
``extract_parasitics`` before writing ``6_eco.odb`` and ``6_eco.def``.
Extraction orders every wire again, which removed all 61,085 patches that
the router had added for minimum area and via enclosure, and split or joined
the wire segments differently (5,956 segments on M2 were replaced by 12,064
others, for example). The final database of S3 therefore lacked the patches,
and sign-off compares the GDS with that database, so drc and lvs did not see
them.

The reordered wires also end in a short segment with no extension, as in
this net of S3's ``7_final.def``:

.. code-block:: text

   ( * 135660 ) VIA34 ( 82650 * ) ( 82644 * 0 )

KLayout's DEF reader joins such a segment into the one before it, and the
joined path ends at the short segment's end, 6 nm short of the earlier
segment's own extension. Its log of S3 held 343 such warnings on M4 and one
on M2, one for each shape that sign-off listed:

.. code-block:: text

   Warning: Joining path (or parts of it) because of short-edged begin or end segments
   (layer M4 (40/0), first point 330948,542640) (line=735805, cell=, file=7_final.def)

3 Fix
=====

The ECO stage now writes its database and DEF ahead of extraction, as the
final stage already did. The router's own wire order reaches the DEF, where
each segment is a path of its own, and KLayout has nothing to join. The
extracted timing of the ECO stage is unchanged (setup -500.9 ps, hold
-107.4 ps), and the final stage's figures moved by less than 1 ps.

The following table gives the wire segments and patches of each layer in
R7's routed database, in the final databases of S3 and D2, and the shapes of
the final database that the GDS lacks.

.. list-table::
   :header-rows: 1

   * - Layer
     - Segments, R7
     - Segments, S3
     - Segments, D2
     - Patches, R7
     - Patches, S3
     - Patches, D2
     - Missing in GDS, S3
     - Missing in GDS, D2
   * - M2
     - 172,185
     - 178,293
     - 172,185
     - 41,894
     - 0
     - 41,894
     - 1
     - 0
   * - M3
     - 195,257
     - 203,583
     - 195,257
     - 11,318
     - 0
     - 11,318
     - 0
     - 0
   * - M4
     - 58,515
     - 60,116
     - 58,515
     - 5,349
     - 0
     - 5,349
     - 343
     - 0
   * - M5
     - 28,737
     - 29,172
     - 28,737
     - 2,316
     - 0
     - 2,316
     - 0
     - 0
   * - M6
     - 14,732
     - 14,766
     - 14,732
     - 182
     - 0
     - 182
     - 0
     - 0
   * - M7
     - 2,997
     - 3,023
     - 2,997
     - 26
     - 0
     - 26
     - 0
     - 0

Vias, grid wires and block pins were kept in S3 as well. The following table
gives their counts, which are equal in R7's routed database, in both final
databases and in both GDS files.

.. list-table::
   :header-rows: 1

   * - Layer
     - Signal cuts
     - Grid cuts
     - Grid wires
     - Block pins
   * - M1
     - -
     - -
     - 2,007
     - -
   * - V1
     - 112,582
     - 261,509
     - -
     - -
   * - V2
     - 303,215
     - 261,509
     - -
     - -
   * - V3
     - 76,779
     - 261,509
     - -
     - -
   * - M4
     - -
     - -
     - -
     - 420
   * - V4
     - 34,253
     - 442,151
     - -
     - -
   * - M5
     - -
     - -
     - 40,596
     - 151
   * - V5
     - 23,042
     - 63,643
     - -
     - -
   * - M6
     - -
     - -
     - 41,752
     - 419
   * - V6
     - 6,010
     - 543,040
     - -
     - -
   * - M7
     - -
     - -
     - 162
     - 56

The round-trip check and its planted case now run as own checks of ``make
signoff``. The planted case drops the 27,911 plain M5 segments from a copy
of ``7_final.def``. The database read from that copy lost exactly those
27,911 segments against R7, and the GDS streamed from it missed 25,591 of the
final database's M5 segments (the rest lie under other M5 shapes), with no
other layer changed. Both comparisons failed, and the case passed.

4 Sign-off router markers
=========================

Sign-off's router check reads the final database with the platform's
technology and runs the router's checker on it. The following table gives
its markers by rule in S3 and D3, against the routing stage's own report of
R7, which was taken before fill and with the technology copy.

.. list-table::
   :header-rows: 1

   * - Rule
     - S3
     - D3
     - R7 routing stage
     - Layers in S3
   * - Min Area
     - 19,320
     - 0
     - 0
     - M2 15,620, M3 1,156, M4 1,666, M5 820, M6 58
   * - Corner Spacing
     - 117
     - 8
     - 8
     - M2 14, M3 17, M4 50, M5 34, M6 2
   * - Metal Spacing
     - 71
     - 72
     - 72
     - M3 34, M4 1, M5 11, M6 25
   * - Short
     - 82
     - 82
     - 82
     - M2 3, M3 63, M4 3, M5 4, M6 9
   * - Lef58EolKeepOut
     - 16
     - 16
     - 16
     - M2 3, M3 4, M5 3, M6 6
   * - Lef58CutSpacingTable
     - 7
     - 7
     - 7
     - V3 2, V5 5
   * - Lef58SpacingEndOfLine
     - 3
     - 3
     - 3
     - M5 1, M6 2
   * - Total
     - 19,616
     - 188
     - 188
     -

In D3 each of the 188 markers has its counterpart in the routing stage's
report with the same rule and layer, 184 of them at the same place and the
other four (Lef58EolKeepOut) 9 to 16 nm away along the same edge. The
following table gives the classes of the 19,616 markers of S3. A marker lies
at an SRAM pin edge when it is within 3 µm of the vertical edge that holds a
macro's pins, and beside a supply wire when VDD or VSS is one of its nets.

.. list-table::
   :header-rows: 1

   * - Class
     - Markers in S3
     - Where
     - Evidence
   * - Round trip, dropped patches
     - 19,320
     - 18,704 in the cell rows, 590 at SRAM pin edges, 26 over SRAMs
     - Every Min Area marker lies on (16,543) or within 50 nm of (2,777) a
       patch of R7's routed database on its layer, which S3's final database
       lacked; none is left in D3
   * - Round trip, reordered wires
     - 109
     - 103 in the cell rows, 5 at SRAM pin edges, 1 over an SRAM
     - Corner Spacing markers of S3 that are not in D3
   * - Real routing
     - 187
     - 81 at SRAM pin edges (76 at the pin edge of
       ``u_context.g_segment[1]``), 101 beside supply wires, 4 in the cell
       rows, 1 over an SRAM
     - The routing stage's own markers. D3 shows all 188; the reordered
       wires of S3 hid one Metal Spacing marker on M4 at an SRAM pin edge
   * - Fill
     - 0
     - -
     - D3 checks the filled database and finds only markers that the
       routing stage found before fill
   * - Technology copy
     - 0
     - -
     - D3 checks the database on the platform's technology, with Pad, and
       finds only the routing stage's markers

5 Deck items
============

The fix also changed the deck items of drc and lvs. The following table
gives the items that failed in S3, with D3's figures on the same 85 of the
die's 425 windows.

.. list-table::
   :header-rows: 1

   * - Item
     - S3
     - D3
   * - gds/wires (drc and lvs)
     - 344 missing
     - 0
   * - V1.M2.EN.2, enclosure of V1 by M2
     - 14,115
     - 0
   * - M2.S.6, corner spacing on M2
     - 7
     - 0
   * - M3.S.6, corner spacing on M3
     - 7
     - 2
   * - M5.AUX.3, M5 may not bend
     - 10,742
     - 10,742
   * - M6.AUX.3, M6 may not bend
     - 27
     - 27
   * - M5.W.3, M5 width
     - 20
     - 20
   * - M5.S.1, M5 spacing
     - 4
     - 4
   * - V1.S.3, V1 corner spacing
     - 106
     - 106
   * - All rule markers
     - 25,028
     - 10,901
   * - lvs shorts
     - 6
     - 6

Most of the 41,894 M2 patches extend M2 past a V1 cut, and the V1.M2.EN.2
markers went with their return. The markers left in D3 come from the routed
wires themselves.

6 Pad crash
===========

Run D4 reproduced the crash that made the routing stage drop Pad. The kit's
``gcd`` was built by OpenROAD-flow-scripts on the derived platform up to
routing (``make route`` with ``PLATFORM_DIR`` at the derived platform), and
routed cleanly, because none of its guides reached M7. Its clock-tree
database was then globally routed again with M2 to M5 derated, so that
guides reached M7, and detailed routing followed:

.. code-block:: text

   [INFO DRT-0181] Start track assignment.
   Signal 11 received
    2# drt::FlexTAWorker::assignIroute_availTracks(drt::taPin*, int&, int&, int&)
    3# drt::FlexTAWorker::assignIroute(drt::taPin*)

A derating of 0.5 put no guide on M7 and passed. A derating of 0.65 put three
guides on M7 and crashed. With the technology copy without Pad (read through
DEF, with Pad's tracks and the clock tree's Pad rule left out), the same
design passed track assignment at 0.65 and 0.95, with up to 210 guides on
M7. The mechanism and the way round it are described in the Simeulue-SRP
integration notes, section 5.

7 Not run
=========

- ``make signoff`` was not run. Sign-off ran only the routing, drc and lvs
  checks on D2 (run D3), and the pending rows for those checks still give the
  figures of S3. The views, the timing checks and the other own checks were
  not run again on D2.
- The routing stage itself was not run again. D2 starts from R7's routed
  database, so its wires and the 188 markers are R7's.
- The drc deck ran on 85 of the die's 425 windows, as in S3.
- Adding Pad back to the routed database's technology in place, or reading
  the routed wires into the clock-tree database, was not tried. The DEF round
  trip keeps every shape, and it gives the final database exactly the
  platform's technology.
- The ECO repair of routing run R6 also ran extraction before the detailed
  router, which then routed every net again. Whether the dropped patches
  caused that was not tested.
- The round-trip check compares wires, patches, vias, grid wires and block
  pins. Labels and cell placements are left to sign-off's own items.
