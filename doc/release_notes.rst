==============================
Simeulue-SRP release notes
==============================

Release 1.0
===========

Release 1.0 is the hand-off of the block to chip integration. These notes
are filled from sign-off run S3, the latest full run, and every entry below
will be replaced by the figures of the release run. Until then they describe
a block that is not signed off.

1 Release
---------

The following table identifies the release.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (run S3)
   * - Commit of the design
     - b4d4bc9 (flow), with the RTL of commit 34deb04
   * - Sign-off run
     - S3: ``make signoff`` on that commit, both modes, corners SS, TT and
       FF
   * - Verdict
     - SIGNOFF FAIL
   * - Hand-off set
     - ``make handoff`` on the routed database of run S3, with the views of
       ``views/`` rebuilt from it. The Simeulue-SRP integration notes give
       the files (section 7) and the rules for the timing models (section 8)

2 Verdict
---------

Run S3 ended with SIGNOFF FAIL. Thirteen checks failed only because the
pending list still held a row for each of them under which nothing failed
any more, and those rows were removed after the run (commit 61df0d5). Ten
checks stayed open on their pending rows. The release run will give the
verdict on the pending list as it now stands.

The following table gives the checks of run S3 by result.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - Passed
     - lock, design, bench, coverage, mutants, size, goals
   * - Failed on a pending row with nothing under it
     - gatesim, equiv, crossings, placement, macros, grid, antenna, power,
       corners, parasitics, sdc, constrained, exceptions
   * - Open on the pending list
     - rtl, structure, routing, ir, drc, lvs, slack, clocks, electrical,
       record
   * - Not applicable
     - frozen, rebuilt, levels, faults

The project's own checks of run S3 passed for the scan shift simulation,
the four-state run, the floorplan, the GDS layers, the set-up rebuild, the
SLVT share, the clock gating, the utilization and the idle power, and for
their planted cases. Two failed: the clock report (``axi_clk`` 40.9 ps ahead of
``clk`` at SS against 25 ps), and the supply-source step, which did not
start (``RESULTS_DIR=...: No such file or directory``), so the drop check
read the bump sources already in the configuration. The model check and its
planted case were added after run S3 and have been run on its database only.

3 Open items
------------

Every open item stands in ``signoff/pending`` with its figure, and the
Simeulue-SRP integration notes (section 11) list them with their figures
from run S3. The main misses are setup (-521.9 ps at SS) and hold (-98.4 ps at FF) after routing,
with no repair on the routed database yet, the static drop at the
context-state SRAM (25.3 mV on VDD and 31.7 mV on VSS against 21 mV), the
routing markers at the SRAM pin edges, and the difference of 13 outputs
between the netlist and the RTL.

4 Changes since the first full pass
-----------------------------------

The changes that the first full pass (run S1) called for went into run S3:
the registered ``rst_n``, alternating output heads, per-pair SRAM address
selects, an SRAM clock branch with repeaters and per-SRAM targets,
port-register trims and supply sources at the package bumps. After run S3
the hand-off set (``make handoff``), the committed views under ``views/``
and the model check were added.
