===================================
Dhanbad-PRE interface specification
===================================

This is what the engine shows at its ports and registers, written so that a
testbench can be built from it alone. Arithmetic, memory maps and ordering
rules are in the engine specification; they are referred to here and not
repeated.

Ports
=====

All ports but the register port are timed by ``clk``. The register port is
timed by ``reg_clk``, which is asynchronous to ``clk``.

=====================  =====  ===  ===========================================
port                   width  dir  use
=====================  =====  ===  ===========================================
``clk``                1      in   core clock, 1.35 GHz
``rst_n``              1      in   core reset, active low
``reg_clk``            1      in   register port clock, 200 MHz
``reg_rst_n``          1      in   register port reset, active low
``scan_en``            1      in   scan shift enable
``test_mode``          1      in   test mode: clock gates open, resets from pins
``scan_in``            33     in   scan chain inputs
``scan_out``           33     out  scan chain outputs
``amp_valid``          1      in   amplitude beat valid
``amp_ready``          1      out  amplitude beat accepted
``amp_last``           1      in   last beat of a frame
``amp_data``           64     in   four 16-bit amplitudes
``pos_valid``          1      in   position valid
``pos_ready``          1      out  position accepted
``pos_data``           32     in   position word
``objin_tvalid``       1      in   load beat valid
``objin_tready``       1      out  load beat accepted
``objin_tlast``        1      in   last load beat (not used by the engine)
``objin_tdata``        128    in   one object or probe word
``objout_tvalid``      1      out  unload beat valid
``objout_tready``      1      in   unload beat accepted
``objout_tlast``       1      out  last unload beat
``objout_tdata``       128    out  one object or probe word
``reg_req``            1      in   register request level
``reg_we``             1      in   write (1) or read (0)
``reg_addr``           12     in   byte address; bits 1:0 are ignored
``reg_wdata``          32     in   write data
``reg_ack``            1      out  request done, level
``reg_rdata``          32     out  read data, valid while ``reg_ack`` is high
=====================  =====  ===  ===========================================

A stream beat moves in a cycle in which valid and ready are both high.
The engine's ready does not wait for valid.

Scan chains 0 to 11 run through the tiles (three a tile, tile ``t`` taking
``3t`` to ``3t+2``), 12 to 24 through ``spectral``, 25 to 31 through the
hub on ``clk`` and 32 through the register port on ``reg_clk``. In
functional mode ``scan_en`` and ``test_mode`` are 0, and the chip must not
capture ``scan_out``, which then carries no defined value.

Streams
=======

Positions
---------

The position word and the rules for dropped and flagged positions are in
the engine specification. The engine accepts a position when ``CTRL.RUN``
is set, no load or unload is requested, and its position queue has room.
Positions accepted before ``CTRL.RUN`` is cleared are kept and written in
order, and one whose amplitude frame has not been taken waits for it until
``RUN`` is set again.

Amplitudes
----------

Frame format and misframing are in the engine specification. The engine
stores up to two complete frames ahead of their F2 pass. ``amp_ready`` is
low while both slots are full, and while an F2 pass reads the store (1,090
cycles of every 4,096 in a steady stream), because F2 reads the store in
every cycle.

The amplitude stream passes a one-beat register slice in the hub. Its
ready is high while the slice is empty or the amplitude store takes the
beat that the slice holds, so the stream keeps its full rate. When the store
stops, two beats more wait, one in the hub's slice and one at the spectral
partition's port.

Object and probe load and unload
--------------------------------

``CTRL.TARGET`` selects the object (0) or the probe (1). An object transfer
is 16,384 beats, beat ``b`` holding the object word of column
``x = b % 256`` and rows ``4g`` to ``4g+3`` with ``g = b / 256``, row
``4g+i`` in sample ``i``. A probe transfer is 1,024 beats, beat ``b``
holding row ``r = b / 16``, columns ``4s`` to ``4s+3`` with ``s = b % 16``.

A load starts when ``CTRL.LOAD`` is set, ``CTRL.RUN`` is set and no
position is in flight. It takes exactly the transfer's number of beats and
then sets ``STATUS.LOAD_DONE``; ``objin_tready`` stays low after that until
``CTRL.LOAD`` is cleared. Clearing ``CTRL.LOAD`` during a load stops it;
words already taken are written. With ``CTRL.RUN`` set, ``objin_tready`` is
high only while a load runs.

An unload starts in the same way from ``CTRL.UNLOAD`` and sends the
transfer's beats in order with ``objout_tlast`` on the last, then sets
``STATUS.UNLOAD_DONE``. If both are set, the unload runs first. While
either bit is set, no position is accepted. The target is read when a
transfer starts. A transfer runs once each time its ``CTRL`` bit is set.

Clearing ``CTRL.UNLOAD`` during an unload stops it. A beat on offer stays
valid, with its ``objout_tdata`` and ``objout_tlast``, until it is taken,
and the unload ends then. No later beat is sent and ``UNLOAD_DONE`` stays
clear. Positions and the next transfer wait until the unload has ended.

Register port
=============

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds them until ``reg_ack`` rises. For a read, ``reg_rdata`` is valid
while ``reg_ack`` is high. The host then lowers ``reg_req``, and the engine
lowers ``reg_ack``. A new request may start once ``reg_ack`` is low. The
request level is synchronized into ``clk``; the core performs the access on
its rising edge, holds a done level until the request falls, and the done
level is synchronized back as ``reg_ack``.

Registers
=========

Addresses not listed read as 0 and ignore writes. Bits not listed read as 0
and ignore writes. Counters wrap at 2^32.
All registers are cleared by ``rst_n``.

=======  =====================  ====  =========================================================
address  name                   type  contents
=======  =====================  ====  =========================================================
0x000    ``ID``                 RO    0x45504945
0x004    ``LANES``              RO    datapath lanes, 4
0x008    ``CTRL``               RW    bit 0 ``RUN``, bit 1 ``TARGET``, bit 2 ``LOAD``, bit 3 ``UNLOAD``
0x00C    ``STATUS``             RO    bit 0 ``IDLE``, bit 1 ``LOAD_DONE``, bit 2 ``UNLOAD_DONE``
0x010    ``ALPHA_NEXT``         RW    bits 15:0, object step factor of the next sweep, Q4.12
0x014    ``BETA_NEXT``          RW    bits 15:0, probe step factor of the next sweep, Q4.12
0x018    ``FACTORS_VALID``      RW1S  bit 0; cleared when a sweep-start position takes the factors
0x01C    ``POSITIONS_DONE``     RO    positions whose updates are written
0x020    ``POSITIONS_DROPPED``  RO    positions dropped as out of range
0x024    ``AMP_ERRORS``         RO    misframed amplitude frames
0x028    ``RELEASE_LAST``       RO    cycles from the last I2 vector leaving the FFT to the last release
0x02C    ``RELEASE_MAX``        RO    largest ``RELEASE_LAST`` since reset
0x030    ``POSITION_PERIOD``    RO    cycles between the last two positions whose updates were written
=======  =====================  ====  =========================================================

``STATUS.IDLE`` is set when no accepted position is waiting or in flight.
``LOAD_DONE`` and ``UNLOAD_DONE`` clear when their ``CTRL`` bit is cleared.

Resets
======

``rst_n`` is asserted asynchronously and released through a synchronizer in
the hub. It clears the scheduler, every pipeline, every stream interface,
the amplitude store's frames and all registers. Every ready output is low
from the fifth ``clk`` edge after ``rst_n`` falls, while the core is in
reset and for at most 8 cycles of ``clk`` after ``rst_n`` rises.
``objout_tvalid`` is low from the fifth ``clk`` edge after ``rst_n`` falls,
and outside an unload. The partitions leave reset one cycle after the hub,
because their reset passes through their own pin register as well.
Positions in flight are dropped. The object and probe keep the contents of
their last completed writes.

After ``rst_n``, ``CTRL.RUN`` is 0, and the three input streams are drained:
``amp_ready``, ``pos_ready`` and ``objin_tready`` are high and every beat is
discarded. The host stops its sources at a frame boundary and then sets
``CTRL.RUN``. From the next cycle each stream is taken from its first beat:
the first position pairs with the first amplitude frame, and a load starts
at beat 0.

``reg_rst_n`` is asserted asynchronously, and ``reg_ack`` is low from the
first ``reg_clk`` edge after it falls. It clears only the register port: the
request level, its synchronizer, the done level and its synchronizer, and
the read data. A core register is never changed by it. ``rst_n`` does not touch the register port,
so an open request is performed once, before or after a core reset, and a
finished one is not repeated. An access performed before or during a core reset
finds its register cleared by that reset.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - host sets ``FACTORS_VALID`` while it is set
     - no effect
   * - host writes ``ALPHA_NEXT`` or ``BETA_NEXT`` in the cycle a sweep-start position takes the factors
     - the position takes the value before the write
   * - sweep-start position with ``FACTORS_VALID`` clear
     - the position waits, and later positions wait behind it
   * - counter read in the cycle it counts
     - the read returns the value before the count
   * - ``CTRL.LOAD`` or ``UNLOAD`` set with positions in flight
     - the transfer waits until every accepted position is written, and no new position is accepted meanwhile
   * - ``CTRL.RUN`` cleared with positions in flight
     - accepted positions finish in order, each with its own frame, and one whose frame has not been taken waits until ``CTRL.RUN`` is set again. The streams are drained. A part amplitude frame is discarded. Complete frames stay and pair with the next positions.
   * - ``CTRL.RUN`` cleared during a transfer
     - it stops as when its ``CTRL`` bit is cleared, and the load stream is drained
   * - ``rst_n`` during a load, unload or position
     - the transfer or position is abandoned. Beats taken in the last eight ``clk`` cycles before ``rst_n`` falls, or after it, may be lost, and every earlier beat is written.
   * - ``rst_n`` with a register request open
     - the request is performed once, before the reset (which then clears its register) or after it
   * - ``reg_rst_n`` with a request open
     - the request is abandoned. If the core had performed it, the write stays.

Port timing
===========

Input and output delays are referred to the mean clock arrival at the port
registers, as the constraints state: north streams 300 ps, south streams
330 ps and the register port 2.5 ns. The neighbours must clock their
interface registers at the same mean arrival; the insertion delay from the
``clk`` pin to the port registers is published with each release in the
integration notes.
