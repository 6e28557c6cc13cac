===========
Constraints
===========

Each level has one SDC (``constraints/LEVEL.sdc``) that serves both modes.
It reads the mode from the sign-off run (``func`` by default, or ``shift``),
and is arranged by clock and then by interface. Times are in ps and loads in
fF.

Clocks and margins
==================

===========  ========  =======  ==================  ===========================================
clock        func      shift    uncertainty         derate
===========  ========  =======  ==================  ===========================================
``clk``      740.7 ps  10 ns    22 ps setup, 8 ps   5% early and late on cells and nets, 10% on
                                hold                the SRAM, which has a typical view only
``reg_clk``  5 ns      10 ns    as ``clk``          as ``clk``
===========  ========  =======  ==================  ===========================================

In ``func`` the case analysis holds ``scan_en`` and ``test_mode`` at 0, in
``shift`` at 1. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every
output drives 10 fF.

Port budgets
============

Budgets count from the mean clock arrival at the port registers, as the
neighbours must clock theirs at that arrival.

=============================================  ==========================  ======================
ports                                          outside the port (func)     shift
=============================================  ==========================  ======================
``amp_*``, ``pos_*``                           300 ps                      30% of 10 ns
``objin_*``, ``objout_*``                      330 ps                      30% of 10 ns
register port                                  2.5 ns of ``reg_clk``       30% of 10 ns
scan ports, ``scan_en``, ``test_mode``,        30% of the period           30% of 10 ns
``rst_n``
partition ports (``dn_``, ``up_``, ``ew_``,    75% of the period           75% of 10 ns
``df_``, ``cfg_``, ``amp_``)                   (555.5 ps), inputs change
                                               no earlier than 5%
                                               (37.0 ps)
=============================================  ==========================  ======================

A partition's inputs go straight to port registers, so the inside of a
port budget only has to hold a pin buffer, some wire and the setup time,
and the outside gets the rest for the corridor. At 80% outside with a
minimum of 0, the first tile clock tree showed that this cannot be closed:
with about 300 ps of insertion delay and 5% derates, the register of an
input port may be clocked up to 50 ps after the mean arrival, so an input
path had to take at least 55 ps for hold and at most 62 ps for setup. We
give the inside 25% (185 ps) and let the outside promise 5% of the period
as its shortest delay, which the hub's launching flop and the corridor's
buffers exceed at the fast corner. The top's own timing, with the
partitions' timing views, checks that promise on every real path.

Exceptions
==========

Every exception stands in the SDC with its reason right above it. This table
gives the argument that makes each one true.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - exception
     - why it holds
   * - ``reg_clk`` to ``clk``: maximum delay of one ``clk`` period, clock
       latency ignored, no hold check
     - The only signal that is sampled on its own is the request level, and
       it passes a two-flop synchronizer. Address, data and write flag are
       held by the host from before the request rises until the acknowledge
       (interface specification, register port), so they are stable for at
       least two ``clk`` cycles before the core uses them. The bound keeps
       their skew under one cycle.
   * - ``clk`` to ``reg_clk``: maximum delay of one ``reg_clk`` period, no
       hold check
     - The done level passes a two-flop synchronizer, and the read data it
       guards stays put while done is high.
   * - ``rst_n`` and ``reg_rst_n``: maximum delay of the outside budget plus
       two periods, no hold check
     - Both are asserted at once and released through ``reset_sync``, whose
       output changes two edges after the pin. A path from the pin straight
       to a flop only has to settle before that release.
   * - scan ports in ``func``, at every level: no setup check (hold is
       kept)
     - With ``scan_en`` at 0 every scan flop takes its D input (the cell's
       function is ``SE ? SI : D``), so ``scan_in`` reaches no captured
       state, and ``scan_out`` is not captured by the chip in functional
       operation (interface specification, ports). The same paths are timed
       for setup in ``shift``.

       Both halves rest on a structural check of each gate-level netlist,
       which ``make scan-shift LEVEL=.. OUTLINE=..`` runs before it
       simulates the chains. The check fails unless every SE pin is driven
       from ``scan_en`` through buffers and an even number of inverters and
       ``scan_in`` reaches nothing but SI pins through buffers and
       inverters. At the top a partition's ``scan_en`` and ``scan_in`` pins
       count as such pins, and each partition's ``scan_out`` must reach
       nothing but SI pins, partition ``scan_in`` pins and the top's
       ``scan_out``, which is what makes a partition's own exception true.
