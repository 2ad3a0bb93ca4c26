=======
Routing
=======

1 Runs
======

All runs started from the database of clock tree run C2 (commit 6116f47)
with ``flow/scripts/route.tcl``, in folders of their own, at the settings
of commit 2480b6b: signals on M2 to M7, clocks on M4 to M7, a global-route
derating of 0.15 and 20 rounds of overflow repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Global-route overflow
     - Stage reached
   * - R1
     - 8
     - 54
     - repair on global-route parasitics, stopped after 25 minutes in its
       first iteration
   * - R2
     - 6
     - 54
     - detailed routing, without the repair step; stopped at its 13th
       iteration, with 487 violations, because of the time per iteration
   * - R3
     - 12
     - 54
     - 15 router iterations, ending with 330 violations; then stopped at
       filler placement, before the database was written

2 Findings
==========

Two trial routes of an earlier stand-in database, with the platform as
derived (Pad kept above M7), stopped in the detailed router's track
assignment:

.. code-block:: text

   Signal 11 received
   drt::FlexTAWorker::assignIroute_availTracks

With M8, M9 and their vias removed, Pad is the next layer above M7 and no
cut layer lies between them. The same trial without Pad in the technology
passed track assignment. The routing stage therefore writes its input as
DEF and reads it with a run-time copy of the technology without Pad
(``flow/scripts/route_input.tcl``). R2 passed track assignment this way.

Global routing left 54 tracks of overflow, at most 5 at one place, after 20
rounds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              775732        298379           38.46%             0 /  2 /  8
   M5              641363        158293           24.68%             0 /  2 / 25
   Total          4109232       1123381           27.34%             5 /  5 / 54

In R1, ``repair_design`` on global-route parasitics, with incremental
global routing, printed its first line and made no progress for 25 minutes,
so it was stopped and the step was taken out of the stage. Timing repair
ends with the clock tree stage, and the misses after routing are the work of
an ECO on the routed database.

The first iteration of the detailed router in R2 ended with 42,005
violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 42005.

Run R3 repeated R2 with the router stopped after 15 iterations. Its figures
were equal to R2's at every iteration they share (the router repeats
exactly at a fixed input), and the last two iterations took the violations
to 372 and 330. The antenna check found nothing, since the technology
states no antenna rules. The stage then stopped at filler placement:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for SLVTN.

The filler list named the LVT fillers only, and a gap beside an SLVT cell
needs a filler of its own implant. The list now holds both flavours, and
the stage writes the routed database (``6_route_unfilled.odb``) before fill,
so that a fault after the router costs no second detailed route. No routed
database exists yet, so the final, GDS and view stages and the full
sign-off run have not been run on the design.

3 Runs R4 and R5
================

Run R4 routed the database of clock tree run C2 for the first full pass
(``runs/first-full-pass.rst``) and ended as R3 did, with 330 violations
after 15 iterations. Run R5 routed the database of clock tree run C5
(commit 5dd8cf2) at eight threads and ended with 348 violations. Its timing
on the extracted wires, read at the start of the ECO stage, was far from the
clock tree's (setup +3.4 ps and hold +5.7 ps on placement parasitics):

.. code-block:: text

   Routed                 setup WNS  -325.5 ps  TNS -371527.2 ps  hold WNS  -362.0 ps

The worst hold path showed the cause. The root of the SRAM clock branch
drove its nine group buffers straight, over 128.9 fF of routed wire, and
the wire to one of them took 488 ps at FF:

.. code-block:: text

   128.9   16.6   20.0  147.1 ^ macro_clock_root/Y (BUFx12_ASAP7_75t_L)
     0.6   45.0  488.5  635.6 ^ macro_clock_group_2/Y (BUFx8_ASAP7_75t_L)

The SRAMs were then clocked about 390 ps after the registers at FF. The ECO
of R5 was stopped, and the branch now feeds each group buffer through
repeaters at most 25 um apart (commit 9861f3d).

4 Run R6 and the ECO stage
==========================

Run R6 routed the database of clock tree run C6 (commit 575000a, six
threads) and ended with 176 violations after 15 iterations. Its SRAM branch
still fed the group buffers straight from the root, so its extracted timing
was as far off as R5's (setup -414.4 ps, hold -373.4 ps).

Three attempts at repair on the routed database failed:

- Hold repair reached its limit of 20% more buffers (8,712 buffers) and
  stopped with RSZ-0060, because most of the misses came from the SRAM
  clock offset.
- With no repair at all, legalization after fill removal moved enough cells
  to change the pins of 22,411 nets, whose wires the stage then destroyed.
- With every unchanged cell locked around legalization, no net changed, but
  the detailed router still routed every net again over the existing
  wires and reported 2,569,650 violations during its first iteration.

The ECO stage therefore passes the routed database on with its extracted
timing (commit of this record), and timing repair after routing is open.

5 Run R8 and the ECO trial
==========================

Run R8 routed clock tree run C8 for run S4 at eight threads, with the repair
on global-route parasitics of the timing correlation record. Global route
ended with no overflow, and the repair took setup from -64.3 to +2.8 ps and
hold from -26.9 to +11.5 ps with 53 hold buffers. Detailed routing ended
with 109 violations after 15 iterations, in about 46 minutes (42,437 after the
first iteration in R7, 39,672 in R8). On the flow's extraction the routed
design read -55.8 ps of setup and -25.0 ps of hold.

The stage stopped after it had written the routed database and its
picture, with an error on a line past the end of the script:

.. code-block:: text

   Error: route.tcl, 171 invalid command name "cap"

The script had been edited and restored while the stage ran, and OpenROAD
reads a script as it runs it, so the last lines came from the edited file.
Make then deleted ``6_route.odb``. The stage's last steps (antenna check,
fill, supply connection, database) were run again on its saved
``6_route_unfilled.odb``, which placed the same 93,663 fillers. A flow
script is not to be edited while a stage uses it.

The ECO repair (``flow/scripts/eco_repair.tcl``) was tried on R8's routed
database with the parasitics of the ECO stage's extraction. Slew repair,
setup repair, hold repair and a last setup repair changed 407 nets, whose
wires were destroyed before the incremental global route. The detailed
router's first iteration had not ended after 31 minutes at four threads,
when the trial was stopped, with the machine shared by two other runs. On
the routed database of run S5 the same stage ended its first iteration in
about four minutes at six threads, with 3,584 violations, so the router
kept the existing wires there (closure pass record, section 5).
