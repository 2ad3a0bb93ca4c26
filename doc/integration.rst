===============================
Simeulue-SRP integration notes
===============================

1 Block
=======

Simeulue-SRP (top module ``srp``) is the SRv6 segment-list processor of one
ingress pipeline, and the chip places one instance in each of its eight
pipelines. It is a hard block on the seven-metal ASAP7 stack (M1 to M7), with
its ports, registers and behaviour given in the Simeulue-SRP interface
specification and its structure in the Simeulue-SRP design plan. The parser
stream enters on the west edge, the rewrite result and the recirculation
request leave on the east edge, the AXI4-Lite slave sits on the east half of
the south edge, and clocks, resets and scan are on the north edge. The block
uses M1 to M7 over its whole area, with the power grid on M6 and M7, so the
chip routes no wire across it.

2 Obligations of the chip
=========================

The block is signed off on the assumptions below. The following table gives
each obligation of the chip and the reason for it.

.. list-table::
   :header-rows: 1

   * - Subject
     - Obligation
     - Reason
   * - Clocks
     - ``axi_clk`` is ``clk`` divided by two. Its rising edges reach the
       block's pin within 25 ps of those of ``clk``, at every corner
     - The two clocks are timed as one synchronous pair, and the block's
       constraints cover only 25 ps between them. The timing model gives
       both insertion delays for the balance
   * - Core reset
     - ``rst_n`` is synchronous to ``clk``, active low, and asserted for at
       least two ``clk`` cycles
     - An ``axi_clk`` edge must fall inside every core reset, so that the
       AXI4-Lite slave sees it
   * - AXI reset
     - ``axi_rst_n`` is synchronous to ``axi_clk``, active low, and asserted
       for at least one ``axi_clk`` cycle
     - The slave's registers take it at an ``axi_clk`` edge
   * - Partners of the core reset
     - The parser, the recirculation arbiter and the rewrite stage are reset
       with ``rst_n``
     - A core reset loses every packet, result and request in flight. A
       surviving beat or descriptor would be taken as a new packet or run on
       a context that has been given to another packet
   * - Recirculation arbiter
     - Waiting descriptors are served ahead of new packets, and up to 64
       requests are held
     - Contexts are freed only by descriptors. Without that priority a
       saturated stream of long packets exhausts the 64 contexts
   * - Descriptors
     - Each request word from ``rc_data`` is returned once and unchanged, in
       ``in_data[511:448]`` with ``in_last`` = 1, and only for a request sent
       since the last core reset
     - The block checks each descriptor against the saved context state. A
       descriptor that fails is forwarded with code 5, and a copy that passes
       would be processed twice
   * - Parser
     - The number of beats of a packet matches its segment count: one beat
       for up to 2 segments, two for 3 to 6, three for 7 to 10. Reserved
       bits are 0
     - A packet whose beat count disagrees with its segment count gives an
       undefined result
   * - Start-up
     - Software fills every way (TABLE_CMD fill), then writes the entries in
       use, before it sets CONTROL.ADMIT
     - After power-up the ways hold words with arbitrary check bits
   * - After a core reset
     - Software restores KEY_BITS and sets CONTROL.ADMIT again
     - A core reset keeps the tables but sets KEY_BITS to 64 and clears
       CONTROL. ``in_ready`` stays 0 until ADMIT is set
   * - Scan
     - ``scan_en`` is 0 in functional mode. In shift mode it is 1 and both
       clock pins run at 10 ns from the tester clock. The 16 chains are
       reached through ``scan_in[15:0]`` and ``scan_out[15:0]``
     - Each chain lies in one clock domain, and every clock gate opens
       when ``scan_en`` is 1
   * - Power
     - VDD and VSS bumps on a 40 µm pitch, alternating, at the positions
       used for the block's drop sign-off
     - The block's 3% static drop is counted from those bumps. The drop of
       the package and the chip's own grid up to the bumps comes on top and
       must be budgeted by the chip

3 Views
=======

The Makefile builds the hand-off views (``make views``) from the routed
database. Each Liberty view is written in a session with only its own corner
loaded and from constraints without driving cells, so that its arcs carry
neither another corner's clock-to-output nor a port driver. The following
table gives the views and their state.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - State
   * - GDS
     - Routed layout of ``srp`` with the macros, no shape above M7
     - Written by the first full pass (run S1); the project's layer check
       finds no shape above M7. Not signed off
   * - LEF abstract
     - Size, pins with their layers and edges, obstructions on M1 to M7, on
       the seven-layer technology
     - Written by run S1; every port is a pin on M4 to M7. Not signed off
   * - Liberty timing model
     - One file for each corner (SS, TT and FF), with the insertion delays of
       ``clk`` and ``axi_clk``
     - Written by run S1, one session a corner; the block misses setup and
       hold, so the arcs are not final
   * - Netlist
     - Final Verilog with scan flops, chains, clock tree and macros
     - Written by run S1; the scan shift simulation passes on it
   * - SPEF
     - Extracted parasitics for each corner
     - Written by run S1, one extraction for every corner (the kit has one
       rule set)
   * - SDC
     - One file for each mode (``func`` and ``shift``), arranged by clock and
       interface
     - Read by every sign-off run; the final stage writes the functional
       constraints as applied
   * - Set-up script
     - Derives the seven-layer platform from a clean install
     - Not yet checked from a clean install

4 Rebuilding the seven-layer set-up
===================================

The product's stack has no M8 and M9. The set-up script derives the
seven-layer platform from the installed ASAP7 platform of
OpenROAD-flow-scripts (``$FLOW_HOME/platforms/asap7``) by deleting only M8,
M9, V7, V8 and the vias that use them from the technology LEF, the RC
settings and the layer lists (routing tracks and the KLayout technology and
layer properties). Nothing else changes, so the kit's DRC and LVS decks
apply as they are. M7 becomes the top layer, and the grid shares M6 and M7
with signals. The result is written outside the repository, under
``build/platform/asap7_m7``, and is byte-identical from run to run and from a
clean install.

The set-up is rebuilt from a clean install in these steps:

1. Install OpenROAD-flow-scripts with its asap7 platform and set
   ``FLOW_HOME``.
2. From a clean checkout of the block's repository, run ``make setup``. It
   writes the derived platform.
3. Run ``make check-setup``. It derives the platform a second time into
   another folder, compares every file of the two, and fails on any
   reference to M8, M9, V7 or V8 left in the derived technology files.
4. The derived files must equal, byte for byte, those on which the block was
   built.

Every later stage of the flow uses the derived platform and never the
installed one. The derived technology keeps the kit's Pad layer, which now
lies directly above M7 with no cut layer, since V9 went with M9. The
detailed router stops on such a stack, so the block's routing stage reads a
run-time copy without Pad; no wire of the block is on Pad. The final stage
reads the routed design back as DEF with the derived technology, so the
final database and its views carry the platform's layers, Pad included.

5 Routing-stage technology
==========================

With M8, M9 and V9 gone, the kit's Pad layer is the next layer above M7, and
no cut layer lies between them. In the router's published source, track
assignment takes, for a route guide on a layer with right-way-only routing
such as M7, the default via of the next layer up, which it expects to be a
cut layer. Above M7 that layer is Pad, which has no via, and the installed
router stops with a segmentation fault as soon as one guide lies on M7. A guide below M7 never
reaches that code, so a design that stays off M7 routes cleanly on the
derived platform. The following table gives the smallest case that shows
the fault (run D4 of the run table).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Input
     - The kit's own small test design ``gcd`` after its clock tree, built
       by OpenROAD-flow-scripts on the derived platform, then globally
       routed on M2 to M7 with M2 to M5 derated by 0.65, which puts three
       guides on M7
   * - Message
     - ``Signal 11 received`` after ``[INFO DRT-0181] Start track
       assignment.``
   * - Stack frame
     - ``drt::FlexTAWorker::assignIroute_availTracks(drt::taPin*, int&,
       int&, int&)``, called from ``FlexTAWorker::assignIroute``
   * - Without the fault
     - The same design at the stock derating (no guide on M7), and the same
       derating with Pad left out of the technology (eight guides on M7), pass
       track assignment

The block's routing stage therefore routes on a run-time copy of the
technology without Pad (``route_tech.lef`` in the results folder). It writes
the clock-tree database as DEF without Pad's tracks and reads it with that
copy. A non-default rule that names Pad would also stop the DEF reader, and
the block's clock tree uses none. The ECO stage writes its database and DEF
before extraction, which reorders every wire and drops the router's patches,
and the final stage reads that DEF with the platform's own technology, so
the final database, the GDS and the views carry Pad as the platform does. No
wire of the block is on Pad.

The DEF round trip is held by a check of the project's own in ``make
signoff``, which compares every wire segment, patch, via and block pin of
each layer between the routed database, the final database and the GDS.
The final database and GDS of run D2, made from the routed database of
routing run R7, pass it with no shape lost.
