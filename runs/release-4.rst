===========
Release 4.0
===========

1 Table write answered SLVERR after it was performed
=====================================================

A table write of way w, entry i, with the core idle, and ``rst_n`` sampled
low at the eighth and ninth ``clk`` edges after the AW and W handshake: the
macro took the write at the seventh edge (the grant), ``table_done`` rose
after it and ``reply_valid`` one edge later. The core reset cleared
``reply_valid`` at the ninth edge, before the slave sampled it at the tenth,
and the slave answered SLVERR for every core reset that it saw in state
CORE before the reply. A table read then returned the new word, and fills
cut near their end behaved alike. Software that is told SLVERR believes
that the old entry is still in the table (interface specification,
sections 8.1 and 8.4).

2 Fix
=====

The table engine gives the edge at which the macro takes the last write
of an access (``table_last_write``: the grant of a write, or of a fill's
entry 255). The core registers keep it in a flag without reset
(``reply_written``) until the slave drops the request, and the slave
answers a cancelled access OKAY when the flag is set or when the write
falls on the same edge (``reply_writing``). A first version without the
same-edge term still answered SLVERR for a fill whose entry 255 fell on the
first edge of the reset, at which the slave sees the cancel. The table-error
change of release 2.0 (result code 3) is now part of the RTL, and the ID
reads revision 3. Both speed grades are built from this RTL.

The specification now states what a response and TABLE_CMD mean in that
window: a table write or fill whose last entry was written ends with OKAY,
every other cancelled access with SLVERR, and TABLE_CMD is cleared by the
reset (interface specification, sections 8.1, 8.2, 8.4 and 9.1).

3 Bench
=======

Run ``core_reset`` of the bench first sweeps a core reset of two and three
cycles over the twelve ``clk`` edges after a table write's handshake,
rotating over the four ways and the behavior table, and over the last 13
edges of a fill of way 3 and of the behavior table, and reads each entry
back. OKAY must leave the new word, SLVERR the old one (for a fill,
entry 255), and each sweep must see both answers. The sweep runs inside
``core_reset`` because the bench holds twelve runs at most.

.. code-block:: text

   table writes cut by a core reset: 20 OKAY, 4 SLVERR
   table fills cut by a core reset: 14 OKAY, 14 SLVERR
   BENCH PASS

The same bench was run on the RTL before the fix and on the first version
of the fix (``signoff run --only bench``), and failed on both:

.. code-block:: text

   before the fix:  table 0 entry 68 write cut at offset 6 (2 edges) answered SLVERR,
                    reads 000127fdbb251ba496eb6b0e2b86ec47, old 0001b302882d1384286830da526f8377
   first version:   table 3 fill cut at offset 261 (2 edges) answered SLVERR,
                    every entry reads the new word 0000a1c46199c86cbce308c6948d5ae2

With the fix, ``signoff run signoff/srp.toml --only
lock,design,bench,mutants,coverage`` passed: lines 97.4% and branches
97.3% covered, 30 of 30 mutants caught (one proved equivalent) and 19 of 20
in control logic. The surviving mutant is the one listed in the README.
The four-state run and its planted case passed, as did the bench of
``srp_1120`` at 0.893 ns.

4 Run S24
=========

Run S24 built both designs with ``make layouts THREADS=8`` (``srp`` at
eight threads, ``srp_1120`` at six) from a clean clone of commit 7d24d61
with an empty build folder, through routing. Synthesis gave the same
netlist for both grades (30,352 cells, 7,041 flops, 80 clock gates), since
the RTL is now one. The ECO stage was then run three more times on the same
routed databases as its scripts changed (sections 5 and 6), and the final
stage once more; the stages before the ECO were not run again. The
following table gives each stage's figures (setup at SS, hold at FF; the
routed and ECO figures on the flow's own extraction).

.. list-table::
   :header-rows: 1

   * - Stage
     - ``srp`` (943 ps)
     - ``srp_1120`` (893 ps)
   * - Placement
     - +2.0 ps, hold -35.5 ps, 49.77% utilization
     - +23.5 ps, hold -36.4 ps, 49.86%
   * - Grid-stage drop estimate
     - within the limit (VSS 20.4 mV at a west row end)
     - over the limit on both rails (VSS 21.1 mV); sign-off's ir judges
   * - Clock tree
     - -11.1 ps, hold +7.2 ps
     - -15.0 ps, hold -2.9 ps
   * - Global route, after repair
     - +6.5 ps, hold -2.4 ps, no overflow
     - +4.7 ps, hold +11.6 ps, no overflow
   * - Routed, extracted
     - -48.9 ps, hold -0.9 ps, 2 router violations
     - -14.8 ps, hold -5.9 ps, no router violation
   * - ECO routed (last run), extracted
     - -13.4 ps, hold +5.9 ps, 2 router violations, 3 restarts for lost pin access
     - -58.5 ps, hold +4.7 ps, no router violation, 1 restart, hold round 3 buffers
   * - Threshold pass
     - -10.2 ps (54 cells swapped)
     - -44.0 ps (147 cells swapped)

5 ECO stage: hold buffers on the in_valid paths
===============================================

The worst path of both grades after the ECO runs from the ``in_valid``
port into ``u_context.pending_data``, about 450 ps of logic across the
block, into registers whose clock reaches them 53 ps (``srp_1120``) and
68 ps (``srp``) ahead of the port budget's reference arrival once 5% OCV
is applied to both. The ECO's first round put hold buffers on
it that it timed without their wires.

- ``srp_1120``, first ECO run: setup fell from -14.8 ps (routed) to
  -61.7 ps after the ECO's routing; the threshold pass ended at -58.4 ps.
  Repair had put ``hold869``, a BUFx2, at the side of the port buffer
  ``input15932``, and it drove the 12.9 fF wire to ``_29903_`` in 81.6 ps.
  Commit 1d2d207 made the first round repair hold within an 8 ps setup
  margin where the hold round follows; the second run put the same buffer
  there and read -58.4 ps again. Commit 937cd67 places each new hold
  buffer with one load on that load: the port buffer now drives the long
  wire (29.7 fF) and ``hold869`` 2.1 fF, but the path through it still read
  -58.5 ps after the ECO's routing and -44.0 ps after the threshold pass.

  .. code-block:: text

     29.7   18.0   19.0  894.6 ^ input15932/Y (BUFx12f_ASAP7_75t_SL)
      2.1   22.3   93.5  988.1 ^ hold869/Y (BUFx2_ASAP7_75t_L)
      ...
                          -58.5   slack (VIOLATED)

- ``srp``: the routed database read -48.9 ps, the ECO's routing -13.0 ps,
  and the threshold pass -9.8 ps, all cells of the path being SLVT
  already. The path carries ``hold904`` on the port's own net, 18 ps at
  SS, which the routing stage's hold repair put there, and every hold path
  through it reads 29 ps or more on the final database. Commit 937cd67
  keeps the ECO's hold repair off input ports' nets, which leaves
  ``hold904`` in place since it predates the ECO; the last run read
  -13.4 ps after the ECO's routing and -10.2 ps after the threshold pass.

Timed by ``remove_buffers hold904`` in a session on ``srp``'s final
database with its extraction, the path reads +5.0 ps of setup at SS, the
worst hold stays at +5.9 ps at FF, and hold through the port buffer reads
+20.5 ps (the joined net carries the two old wires, not a new route). A
trial ECO run that took out every hold buffer on an input port's net (599
on S24's routed database, most of them on ``in_data``) was stopped before
its routing, since the hold repair that follows would have to rebuild the
rest. Not tried: taking out only the port-net buffers on failing setup
paths whose hold allows it, keeping the routing stage's hold repair off
input ports' nets, and delaying the capture clock of
``u_context.pending_data``, whose hold slack is 32.9 ps at FF.

6 Pin edge of u_context.g_segment[1]
=====================================

``srp``'s routing left two M6 markers at the pin edge of
``u_context.g_segment[1]``, each between a read-data jog and the west end
of a VSS M6 core strap that stops 0.07 um from the macro edge under the
overhanging M7 strap:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VSS net:net100
       bbox = (82.6910, 124.1600) - (82.7320, 124.1920) on Layer M6
   violation type: Metal Spacing
       srcs: net:VSS net:u_context.g_segment\[1\].u_ram.rdata\[231\]
       bbox = (82.7320, 126.1760) - (82.8350, 126.2160) on Layer M6

The ECO's routing restarted three times for lost pin access (a scan
enable, then ``rd_out[11]`` and ``rd_out[21]`` of the same macro) and left
both. Since commit 1d2d207 the ECO's routing cuts such a strap end back to
its next V6 array, 2 um further east. In the last ECO run the routing
changed, and the markers it left were on the M6 pads of two VSS stacks
0.13 um inside the edge, one of them a short:

.. code-block:: text

   violation type: Short
       srcs: net:VSS net:net423
       bbox = (82.3990, 125.2050) - (82.5330, 125.2160) on Layer M6
   violation type: Metal Spacing
       srcs: net:VSS net:net100
       bbox = (82.3990, 126.0270) - (82.5330, 126.0800) on Layer M6

Since commit 84cb340 the final stage takes out such a stack (five shapes,
from the M7 strap's via down to the macro's M4 stripe) and counts any other
marker as left:

.. code-block:: text

   Final: VSS stack at (82.399, 125.205) um taken out, 5 shapes, for the Short marker with net:VSS net:net423
   Final: VSS stack at (82.399, 125.973) um taken out, 5 shapes, for the Metal Spacing marker with net:VSS net:net100
   Final: 2 supply stacks taken out at router markers, 0 markers left

Sign-off's routing, drc and ir checks judge the result (section 7).

7 Sign-off
==========

``make signoff RECORD=1 THREADS=8`` at commit 9a0232a (the views of S24
committed) ran in S24's build folder. No stage ran again, since every
stage's inputs were unchanged, and the bump-source steps left both
configurations as they were. The sign-off command gave:

.. code-block:: text

   SIGNOFF FAIL srp (not signed off): 27 passed; failed: ir, slack; not applicable: frozen, antenna, levels, faults, record
       fail setup/func/SS: -0.010265 ns (at least 0), in_valid to u_context.pending_data[56]$_DFFE_PP_/D; 13 of 15990 endpoints miss
       fail drop/VSS: 4.8489 % (at most 3), 33.9 mV at clkbuf_1_1__f_g_way[0].u_way.region_clk (113.94, 48.06)
   SIGNOFF FAIL srp_1120 (not signed off): 26 passed; failed: routing, ir, slack, record; not applicable: frozen, antenna, levels, faults
       fail setup/func/SS: -0.044872 ns (at least 0), in_valid to u_context.pending_data[77]$_DFFE_PP_/D; 102 of 15990 endpoints miss
       fail drop/VDD: 3.2111 % (at most 3), 22.5 mV at clkbuf_1_0__f_output_clk (194.076, 52.11)
       fail drop/VSS: 3.1261 % (at most 3), 21.9 mV at hold18132 (2.403, 95.04)

``srp_1120``'s routing, slack and record checks also failed on the pending
rows of G4 (hold at ``in_data[464]``, the M6 marker at
``u_context.g_segment[3]``, no recorded row), under which nothing fails
now; those rows are removed, and ``runs/signoff.csv`` holds the grade's
rows from this run. Hold passes on both designs in both modes (+5.9 and
+4.7 ps at FF), as do routing, DRC and LVS on ``srp`` after the final
stage took out the two VSS stacks of section 6.

On ``srp`` the drop over the limit is local: 7 nodes of the VSS rail at
y = 48.06 um, from the row end at x = 113.45 um to x = 116.15 um in the
channel between ``g_way[0]`` and ``g_way[1]``, where a first-level clock
buffer of the ``g_way[0]`` region clock sits; the next worst node reads
20.4 mV. The grid there is release 1.4's, which read 18.6 mV on VSS in S20
with another placement. It was not analysed further in this run.

With the pending rows that this record adds, ``signoff run --only
slack,ir`` on the same databases (and routing and record for
``srp_1120``) reads OPEN on slack and ir of both designs, and passes
routing and record.

Own checks: every check passed on ``srp_1120``. On ``srp``, ``round_trip``
failed (26 shapes differ between the routed and the final database: the
two stacks that the final stage took out), and its planted case failed
with it, since the databases already differ and the planted shape was
caught only in the GDS.

8 Grid at the row ends
======================

The drop of section 7 sat on a VSS rail that hung past its last stack. The
rows stop 2.0 um from a macro (the 2 um halo, rounded out to the site), and
a rail takes a stack only where an M7 strap lies wholly over it. The fine
M7 columns reached 4 um past each macro, so where the column's last slot
was a VDD strap, VSS was fed only from the next coarse strap. On S24's
``srp`` the VSS rail at y = 48.06 um ran from the row end at x = 113.4 um
to its first stack at x = 119.45 um, and the first-level clock buffer of
the ``g_way[0]`` region clock stood at its end. The speed grade's VDD
hotspot was the same fault at the east end of the rows west of ``g_way[3]``:
the last VDD strap overhung the row end by 0.04 um and took no stack, so
the rail reached back 7 um to its stack at x = 187.4 um. The core's west
edge had VSS 6.4 um from the row start, where the grade's VSS hotspot sat
among the input ports' hold buffers.

Since commit 5150cdf the fine columns reach 5 um past each macro and past
the core's west and east edges, which leaves room for two whole slots, one
of each rail, over the rows (2.054 + 2 x 1.152 + 0.544 = 4.902 um). The
grid stage then put VSS stacks at x = 114.85 um on that rail and VDD
stacks at 113.69 um; at the west edge VDD and VSS stand at 3.10 and
4.25 um. The three VDD and two VSS coarse straps that the wider columns
replace were supply pins, so the abstract lists five fewer M7 pin shapes;
every other line of it is unchanged.

9 ECO trials on S24's routed databases (T22, T23)
=================================================

Trial T22 kept the clock-tree stage's hold repair off the input ports'
nets, as the ECO's is. The repair then stopped after 163 buffers at
-26.6 ps by its own count (TNS -1,313.8 ps), and the stage read -20.6 ps
of hold at FF, where S24's tree stage had placed 1,654 buffers and reached
+10.0 ps. The tree and routing stages therefore keep their repair as it
was, and the ECO takes out what it must.

Trial T23 ran the ECO, final and GDS stages of the working tree on copies
of S24's routed databases, at eight and six threads as S24. Each variant
changed the ECO scripts after reading the last one's paths:

.. list-table::
   :header-rows: 1

   * - Variant
     - ``srp``
     - ``srp_1120``
   * - Port-net hold buffers with setup under 16 ps taken out by
       ``remove_buffers``; nets under 16 ps of setup closed to hold repair
     - ``remove_buffers`` kept all three (RSZ-0097, "functions as a
       feedthrough port buffer"); ECO routed -13.5 ps with ``hold904``
     - ``hold869`` again in front of ``_29903_/B``: the net was not under
       the guard when hold repair ran
   * - Buffers taken out by hand; the guard grows by 0.15 ps per ps of the
       net's worst load slew
     - not run to the end
     - ``hold869`` moved to the next stage (``_29903_/Y``), ECO routed
       -45.1 ps. A pin swap on ``_29903_`` had put ``in_valid`` on pin B,
       which the extraction did not hold, so the 54 ps wire to it was
       timed as zero
   * - No pin swaps in setup repair; a BUFx4 after
       ``u_context.u_gate_buffer``'s clock gate
     - ECO routed -0.7 ps, threshold pass and final +6.8 ps, hold +5.9 ps
     - ECO routed -12.2 ps at ``u_context.g_segment[0]``'s ``ce_in``,
       threshold pass -12.2 ps (every cell of the path SLVT)

The clock buffer rests on the branch's own figures on S24's routed
databases: the 126 registers behind ``u_context.u_gate_buffer`` launch
paths with at least 209 ps (``srp``) and 102 ps (``srp_1120``) of setup
slack, and their inputs keep 12.1 and 13.5 ps of hold at FF. Timed in a
session on the grade's routed database, the buffer took the worst
``pending_data`` endpoint from -12.8 to +4.8 ps and moved the branch's
launched slack from 102.7 to 84.1 ps.

10 Run S25
==========

Run S25 ran ``make layouts THREADS=8`` (``srp`` at eight threads,
``srp_1120`` at six) at commit 5150cdf in a copy of S24's build folder.
Synthesis and the floorplan did not run again, since their inputs were
unchanged; every stage from the grid on did. The placement, the clock tree
and their figures equal S24's, while routing differs, since the new
stacks close tracks at the row ends.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``srp`` (943 ps)
     - ``srp_1120`` (893 ps)
   * - Grid-stage drop estimate
     - VDD 20.6 mV at ``u_context.g_segment[3]``, VSS 19.0 mV
     - VDD 21.8 mV at ``u_context.g_segment[3]``, VSS 20.0 mV
   * - Placement, clock tree
     - as S24 (+2.0 ps; -11.1 ps, hold +7.2 ps)
     - as S24 (+23.5 ps; -15.0 ps, hold -2.9 ps)
   * - Global route, after repair
     - +6.7 ps, hold +1.7 ps, no overflow
     - +3.6 ps, hold +12.0 ps, no overflow
   * - Routed, extracted
     - -32.5 ps, hold 0.0 ps, no router violation
     - -26.3 ps, hold -7.6 ps, no router violation
   * - ECO
     - 1 port-net hold buffer taken out (``hold777``, ``in_data[511]``),
       1,525 nets closed to hold repair, 87 hold buffers
     - 1 taken out (``hold212``, ``in_data[387]``), 643 nets closed,
       83 hold buffers
   * - ECO routed, extracted
     - +2.3 ps, hold +7.5 ps, no restart, no router violation
     - -43.4 ps, hold +5.8 ps, 2 restarts for lost pin access, no router
       violation; the hold round found nothing under 4 ps
   * - Threshold pass, final
     - +5.8 ps (1 cell swapped), hold +7.5 ps
     - -26.8 ps (2 cells swapped), hold +5.8 ps

No hold buffer stood on ``in_valid``'s own net in either grade of S25.
The grade's worst path after the ECO runs from ``in_valid`` through two
hold buffers that its first round put in front of ``rebuffer16515``, at
the far end of the port buffer's 122 ps-slew wire, into ``ce_in`` of
``u_context.g_segment[0]``:

.. code-block:: text

   28.0   12.0   19.5  900.7 v input15932/Y (BUFx12f_ASAP7_75t_SL)
         122.2   39.7  940.4 v hold1038/A (BUFx2_ASAP7_75t_L)
    9.6   54.6   61.7 1002.1 v hold1038/Y (BUFx2_ASAP7_75t_L)
          60.1    9.6 1011.6 v hold1007/A (BUFx2_ASAP7_75t_L)
    0.6   11.6   33.9 1045.5 v hold1007/Y (BUFx2_ASAP7_75t_L)
   ...
                      -43.4   slack (VIOLATED)

The guard closes a net whose setup slack is short of 16 ps plus 0.15 ps
for each ps of its worst load slew, 34 ps here, and the repair saw more:
a buffer at a load of an extracted net is timed without the wire to it and
with its driver's slew, so the two buffers looked free. Routed they cost
95.6 ps, of which the threshold pass won back 16.6 ps by swapping them to
SLVT.

11 Sign-off of S25
==================

``make signoff RECORD=1 THREADS=8`` ran in the checkout of commit 5150cdf
in S25's build folder, with three changes not yet committed: the pending
rows of ``srp`` for setup, drop and the round trip taken out, the bump
sources that the run itself writes, and S25's views, which were copied into
``views/`` a minute after the run began. No stage ran again. ``srp``'s
``rebuilt`` check had already read the old views, the grade's read the new
ones:

.. code-block:: text

   SIGNOFF FAIL srp (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
       fail views/srp.lef: differs from build/srp/views/srp.lef
   SIGNOFF FAIL srp_1120 (not signed off): 26 passed; failed: ir, electrical; open: slack; not applicable: frozen, antenna, levels, faults, record
       fail slew/func/SS: 1 pins over; worst place15718/A 0.3761 ns (at most 0.32)
       fail setup/func/SS: -0.027332 ns (at least 0), in_valid to u_context.g_segment[0].u_ram.u_macro/ce_in; 3 of 15990 endpoints miss
       fail pending/drop/*: nothing fails under the pending row srp_1120:ir:drop/*: remove the row

Every own check passed on both designs, besides the rows that carry the
sign-off command and its verdict: among them ``round_trip`` and its
planted case on ``srp``, since the ECO's routing now takes out its supply
stacks ahead of the routed database (none in S25). The drop passed on both
designs (VDD 18.9 mV and VSS 16.4 mV on ``srp``, 19.3 and 17.4 mV on
``srp_1120``), and so did hold (+7.5 and +5.8 ps at FF), routing, DRC and
LVS.

With the views committed (commit bf679dd) and the speed grade's pending
rows brought up to date (its drop row removed, rows for setup and slew
with S25's figures), ``signoff run --record`` ran again on both
configurations with the same databases:

.. code-block:: text

   SIGNOFF PASS srp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN srp_1120 (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, levels, faults, record

12 What is open
===============

Sections 14 and 15 close the three items that stood here after S25: the
speed grade's setup and slew, and the release run from a clean checkout.
Section 15 gives what stays open.

13 Trial T24: a larger slew term in the guard
=============================================

Trial T24 ran the ECO, final and GDS stages of commit 6799fe9 with the
guard's slew term raised from 0.15 to 0.5 ps for each ps of a net's worst
load slew, on a copy of S25's routed database of ``srp_1120`` at six
threads. Sign-off's slack, electrical and ir checks then ran on its final
database (``signoff run --only slack,electrical,ir``).

.. list-table::
   :header-rows: 1

   * - Figure
     - S25 (0.15)
     - T24 (0.5)
   * - Nets closed to hold repair
     - 643
     - 1,571
   * - Single-load hold buffers of the first round, moved onto their load
     - 83
     - 80
   * - Setup at SS, sign-off
     - -27.3 ps
     - +1.5 ps
   * - Hold at FF, sign-off
     - +5.8 ps
     - +5.8 ps
   * - Slew at ``place15718/A``, SS
     - 376.1 ps
     - 373.6 ps

The larger term closed the grade's setup. The slew miss stands with
either term, so it does not come from the ECO's hold repair. T24 was not
run on ``srp``, whose ECO reads the same script.


14 Run S26: a repeater on the grade's long wire, the guard at 0.5
=================================================================

The slew miss of S25's speed grade came from the ECO's ``repair_design``.
On the routed database ``net8736`` ran about 220 um from ``wire8737``, a
BUFx12f at (2.5, 150.1) um, to ``hold168`` beside it,
``u_input.held_handle[13]`` at (18.3, 59.1) and ``place15718`` at
(113.5, 57.0), and ``place15718/A`` read 331.5 ps at SS against 320 ps,
with 15.8 ps at the driver. ``repair_design`` times a net that it splits
without wires, so it put ``wire963``, a BUFx2, at (13.8, 129.1), 21 um from
the driver, and moved the two far loads onto it; routed, the BUFx2 drove
about 170 um and the pin read 376.1 ps. The routed database of ``srp``
had no pin over the limit.

Commit 566aca9 gives the ECO a step ahead of ``repair_design``: a load
whose extracted slew breaks the limit and is at least twice its driver's
takes a BUFx6f half way between the driver's pin and its loads. A
threshold of 95% of the limit, tried on S25's routed database, also took
``net13289`` (309.6 ps, 17.3 ps of setup), and both nets of a split lose
their extraction, so the step takes only nets over the limit. The same
commit raises the guard's slew term to 0.5 ps per ps (section 13).

Run S26 ran ``make layouts THREADS=8`` at commit 566aca9 in a copy of
S25's build folder; only the ECO and the stages after it ran again.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``srp`` (943 ps)
     - ``srp_1120`` (893 ps)
   * - ECO
     - no repeater, 3,047 nets closed to hold repair (1,525 in S25), the
       same 83 hold buffers and 5 for shift mode: ``6_eco.odb`` is byte
       for byte S25's, so the final stage did not run again
     - ``eco_repeater_0961`` on ``net8736`` at (58.3, 103.7) um, ahead of
       ``place15718/A``; 1,571 nets closed, 77 hold buffers and 5 for
       shift mode, 80 of them moved onto their one load
   * - ECO routed, extracted
     - +2.3 ps, hold +7.5 ps
     - +1.5 ps, hold +5.8 ps, 2 restarts for lost pin access, no router
       violation; the hold round found nothing under 4 ps
   * - Threshold pass, final
     - +5.8 ps, hold +7.5 ps (S25's database)
     - +1.5 ps (no cell swapped), hold +5.8 ps

On the grade's final database ``place15718/A`` reads 95.7 ps at SS, the
repeater's input 99.9 ps and ``u_input.held_handle[13]`` 90.3 ps, and no
pin is over the limit; the slowest is ``place13143/A`` at 300.9 ps, on a net that the
ECO did not touch.

``signoff run signoff/srp_1120.toml -j 6`` (without ``--record``) then
ran on the grade's S26 databases, with S26's views in ``views/srp_1120/``
and the grade's setup and slew rows taken out of ``signoff/pending``:

.. code-block:: text

   SIGNOFF FAIL srp_1120 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
       fail setup_slack_ns: 0.001487, recorded as -0.027332 (within 0.0179)

Every check passed but ``record``, which compares the figures with those
recorded from S25. Sign-off read setup +1.5 ps and hold +5.8 ps.

15 Release run S27
==================

Run S27 ran ``make signoff RECORD=1 THREADS=8`` (``srp`` at eight threads,
``srp_1120`` at six, nice 10) on a clean clone of commit 566aca9 with an
empty build folder, from 16:49 to 20:13 beside other runs. The checkout
was brought to commit 7e41cb9 before its ECO stage started and before the
sign-off read ``views/`` and ``signoff/pending``; the commits between them
change the ECO's log line for its repeaters, documents, the grade's views
and its pending rows, and no input of synthesis, the floorplan, the grid,
placement, the clock tree or routing. Every stage of both designs ran from
synthesis.

The placed and routed databases of both designs equal S25's byte for byte,
the ECO and final databases S26's (``srp``'s also S25's), and the views
equal those committed at 7e41cb9. The sign-off command gave:

.. code-block:: text

   SIGNOFF PASS srp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS srp_1120: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every own check passed: 23 rows for ``srp`` (the bump sources, the
sign-off command, its verdict, scan and its planted case, four-state,
floorplan, GDS layers and its planted case, round trip and its planted
case, the set-up rebuild, SLVT share, gating, utilization and idle power
with their planted cases, clocks, and the views with their planted case)
and 13 for ``srp_1120``. The target ended with status 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``srp`` (943 ps)
     - ``srp_1120`` (893 ps)
   * - Setup at SS
     - +5.8 ps, ``u_scheduler.decide_tag[2]`` to ``u_rw_queue.g_head[1].held[28]``
     - +1.5 ps, ``u_context.g_segment[2]``'s ``rd_out[53]`` to ``addr_in[6]`` of ``g_way[3]``
   * - Hold at FF, at SS
     - +7.5 ps, +22.1 ps
     - +5.8 ps, +8.8 ps
   * - Slew at SS, capacitance
     - 301.1 ps, 13.8 fF
     - 300.9 ps, 14.1 fF
   * - Drop, VDD and VSS
     - 18.9 mV (2.71%), 16.4 mV (2.35%)
     - 19.3 mV (2.75%), 17.4 mV (2.49%)
   * - Port registers from the mean ``clk`` arrival at SS
     - 41.8 ps (limit 47.15 ps)
     - 37.5 ps (limit 44.65 ps)
   * - Clock-pin slew at TT
     - 45.8 ps
     - 49.3 ps
   * - SLVT share, gated flops, final utilization, idle power
     - 5.69%, 99.25%, 50.97%, 8.09%
     - 8.50%, 99.25%, 51.07%, 8.07%

``runs/signoff.csv`` holds the figures that the run recorded. The picture
of the grade's final GDS, ``runs/speed-grade.png``, is from S27; that of
``srp``, ``runs/routed.png``, is the same file as S25's.

.. image:: speed-grade.png
   :alt: Final layout of srp_1120, run S27

Nothing of the release stays open under a sign-off check. The pending
rows ``eco_repair`` and ``placed_overflow`` keep two weaknesses of the flow
that no check judges, and one mutant survives the bench (README, "Open
items").

16 A failing bump-source step fails make signoff
================================================

``make signoff`` writes each own check's row to ``own.txt`` or
``own_grade.txt`` and fails at its last line on any FAIL there; the
bump-source row of ``srp`` goes to ``own.txt``. To see it fail the target
once, ``make signoff -o layouts RECORD=1 THREADS=8`` ran in S26's checkout
and build folder (commit 7e41cb9 with this record's changes not yet
committed) with ``OPENROAD`` set to a wrapper whose call of
``flow/scripts/bump_sources.tcl`` for ``srp`` exits 1 and which runs
OpenROAD for every other call. ``tests/cases/sources_planted_openroad.sh``
holds its logic and message; the run used an uncommitted copy of it with
another comment. ``-o layouts`` kept the layout stages from running. The
target ran every step and ended:

.. code-block:: text

   planted: bump_sources.tcl of srp fails
   sources          FAIL
   ...
   make: *** [Makefile:420: signoff] Error 1

Every other row, 35 in all, passed, and both sign-off runs read SIGNOFF
PASS with 29 checks; make's exit status was 2. The figures that
``RECORD=1`` wrote to ``runs/signoff.csv`` in that checkout were not
committed from it.
