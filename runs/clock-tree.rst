=====================
Clock tree run C2
=====================

1 Run
=====

``make cts`` at eight threads on the scan-stitched database of placement
run P5 (commit 6116f47). The SRAM clock pins hang on a branch of their own,
joined to ``clk`` after both trees are built and lengthened to 35 ps ahead
of the mean register arrival. The ``axi_clk`` tree is lengthened at its root
to the insertion delay of ``clk``. Setup and hold are repaired on placement
parasitics.

2 Results
=========

The following table compares the first complete clock tree run, C0 (before
the RTL changes of the clock-gate record and with chains ordered by place
only), with C2.

.. list-table::
   :header-rows: 1

   * - Figure
     - C0
     - C2
   * - Setup WNS at SS after repair (ps)
     - -202.5 (run stopped)
     - -53.4
   * - Setup TNS at SS after repair (ns)
     - -6.6
     - -11.5
   * - Hold endpoints before repair
     - 6,762
     - 1,777
   * - Hold buffers
     - 7,405, stopped at the limit
     - 2,099
   * - Hold WNS at FF after repair (ps)
     - -69.4
     - +7.7

The clock report (``flow/scripts/clock_report.tcl``) gives these arrivals:

.. code-block:: text

   clock    corner sinks                   count      min     mean      max   off mean
   clk      SS     register sinks           6789    434.7    499.5    560.9
   clk      SS     macro clock pins           12    437.4    471.0    497.4       62.0
   clk      SS     port registers           1276    450.1    507.8    560.9       61.4
   axi_clk  SS     register sinks            246    508.8    516.6    527.8

   corner     clk mean axi_clk mean   difference    limit
   SS            499.5        516.6         17.1     25.0  ok
   FF            301.2        309.6          8.4     25.0  ok

3 Open
======

Setup misses by 53 ps at SS. The worst paths run from the parser stream
into the context-segment SRAM address, from the table entry register
through the SEC-DED encoder into the way SRAM write data, from the parser
stream's accept into the free list, and from ``rw_ready`` and ``rc_ready``
into the output queues' head registers. The SRAM lead of 35 ps is part of
the first two. The port registers of ``clk`` spread up to 61 ps from the
mean arrival, against the sign-off limit for ASAP7 (5% of the period or
30 ps), because the tree was
balanced for all registers and not for those on port paths. These are the
items for the next clock tree run.

4 Runs C3 to C5
===============

Reading the paths of C2 on its database showed that the SRAM branch, not
the logic, set most of the setup misses. One root drove the twelve SRAM
leaves across the die, so the SRAM arrivals spread over 190 ps: the
context-segment SRAMs were clocked 190 ps after the way SRAMs, and the
descriptor path between them missed by 52 ps. ``rw_ready`` fanned out to
the load enables of all 256 result bits, and ``rst_n`` reached every core
register and the AXI4-Lite slave straight from its pin. The scan chains
left slews up to 724 ps, because placement had buffered the design before
they were stitched.

Run C3 built the SRAM branch by groups, with each SRAM lengthened to its own
target, on the database of C2's placement. Run C4 added the RTL changes of
commit c8a5e5c (``rst_n`` registered at the pin, two alternating output
heads, per-pair address selects of the context-segment SRAMs) and the
control-word pins next to the parser handshake. Run C5 added electrical
repair before the tree and lengthened the leaves whose port registers stood
more than 15 ps ahead of the mean (14 leaves, 7 buffers).

.. list-table::
   :header-rows: 1

   * - Figure
     - C2
     - C3
     - C4
     - C5
   * - Setup WNS at SS after repair (ps)
     - -53.4
     - -106.2
     - +3.4
     - +3.4
   * - Hold WNS at FF after repair (ps)
     - +7.7
     - +8.6
     - +5.9
     - +5.7
   * - SRAM arrivals at SS (ps)
     - 437.4 to 497.4
     - 459.9 to 479.7
     - 462.7 to 487.1
     - 462.7 to 487.1
   * - Port registers, most off the mean at SS (ps)
     - 61.4
     - -
     - 53.2
     - 33.2
   * - Slew and capacitance violations
     - 117
     - -
     - 94
     - 0

C3 was worse than C2 on one group of paths only: the parser stream into
the context-segment SRAM address, whose pins then stood at the north end of
the west edge, far from the southern pair. C4 moved them. All figures are
on placement parasitics; the first full pass showed how far the routed
clock wires can move them (``runs/first-full-pass.rst``).

5 Runs C8 and C9
================

Clock tree run C8 built the tree of run S4 with the script of run S3. On
placement parasitics its port registers spread from 550.0 to 638.2 ps at SS
around a register mean of 572.8 ps, so the latest sat 65.4 ps after the
mean against the sign-off limit of 47.15 ps. The late leaves were few, and
each lies below a chain of the tree builder's own delay buffers
(``delaybuf_*``) that balances a gated branch: the host counters, the
context list and the host register file. The following table gives them.

.. list-table::
   :header-rows: 1

   * - Leaf buffer
     - Port registers
     - Arrival at SS (ps)
   * - ``clkbuf_2_1__f_u_host.u_core_regs.g_counter[7].counter_clk``
     - 2
     - 638.2
   * - ``clkbuf_2_1__f_clk_regs``
     - 8
     - 611.3 to 620.5
   * - ``clkbuf_4_6_0_u_host.u_core_regs.entry_clk``
     - 2
     - 615.6
   * - ``clkbuf_3_0__f_u_context.list_clk`` and ``clkbuf_3_2__f_...``
     - 31
     - 612.2 to 613.4

Run C9 (commit of this section) takes delay buffers off the end of each
such chain while its latest register is more than 25 ps after the mean and
its earliest stays within 25 ps before it. It removed five buffers, and the
port registers then spread from 551.4 to 615.7 ps around 570.0 ps: 45.7 ps
at the latest. The two trees' means ended 3.9 ps apart at SS, 8.7 ps at TT
and 20.8 ps at FF, all within 25 ps. Setup read -14.1 ps and hold -6.0 ps
after the stage's own repair, which the routing stage's repair then takes
up. Run S5 routes C9.
