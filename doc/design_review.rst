=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it
and who had only the requirements and the plan. A second set of cases came
later from another reading of the plan. Each finding below is a failing case
that could be shown on paper. The table keeps the fix that went into the
specification and the test or run that covers it. Status is as of the
commit that changes this file. A covered or fixed row names a run in which
the case itself passes now, such as the bench runs of r04, the Murphi
models in ``model/murphi`` and the synthesis of r01, even where that run
fails on other items.

First review
============

====  ========  ==============================================  ==============================================  ====================================================  ========
id    severity  failing case                                    fix                                             covered by                                            status
====  ========  ==============================================  ==============================================  ====================================================  ========
O1    serious   Forward and inverse column work in one buffer   Column work split into F2 (R to S) and I1       Frame-buffer assertion that no macro is read and      covered
                reads and writes one macro in one cycle, so     (S to R). The bank map puts a column pair in    written in one cycle, in every run; bench figure
                the pass overruns 1024 cycles.                  two macros chosen by its parity, and both       ``cycles_per_position`` in the ``workload`` run
                                                                passes take even pairs first, so F2's last
                                                                writes and I1's first reads never share a
                                                                macro.
O2    moderate  LANES of 5, 6 or 7 splits frame-buffer words.   LANES is 4 (8 is the only other legal value).   Package constant; synthesis at LANES 8 and 4, and     covered
                                                                                                                the bench at 4, in runs/
O3    moderate  At a sweep boundary the old sweep's last        Every position carries its own factor set and   Bench run ``batch_sweep`` against the model           covered
                update takes the new step factors.              the update path holds two sets.
L1    serious   m-2=(0,0), m-1=(0,128), m=(32,0): m waits for   Release when every overlapped scoreboard entry  Murphi models A and B; bench run ``overlap_chain``    covered
                m-2 and I2(m-1) waits for m, so nothing         has issued its last write.
                moves.
L2    serious   The probe can be neither loaded nor read.       A register selects object or probe as the       Bench run ``load_readback``                           covered
                                                                target of the load and unload streams.
L3    serious   A toggle handshake performs a phantom access    Four-phase level handshake. ``reg_rst_n``       Bench runs ``reset_reg_odd``, ``reset_reg_open``,     covered
                after ``reg_rst_n`` or loses a write after      clears the request level, ``rst_n`` does not    ``reset_core``
                ``rst_n``.                                      touch the handshake.
L4    serious   A core reset in mid-frame mispairs every later  Streams are drained after reset until the       Bench runs ``reset_core`` and ``misframed``           covered
                position with its amplitude frame.              host sets ``CTRL.RUN``; ``amp_last`` closes
                                                                every frame.
L5    serious   An out-of-range last position leaves its        A dropped position hands its last flag back     Murphi model A; bench runs ``out_of_range`` and       covered
                predecessor waiting forever, and a late first   and its sweep-start flag on; the first          ``batch_sweep``
                position of a new batch sees a timing-          position after a last flag is held.
                dependent probe.
B1    serious   Tile cells do not fit at 60% and 66%.           Tiles 240 um wide, base sized at 59.5%, SRAM    First synthesis's cell area per level (r01, r09);     covered
                                                                clocks ahead of their flops, cells counted at   the floorplan derived from it (``spectral`` 410.4 um
                                                                synthesis and as placed.                        wide at LANES = 4); the floorplan check in both
                                                                                                                outlines (r09, r11)
B2    serious   The top tree balanced at partition pins, not    Balance at the registers from the partitions'   Flat timing across the hierarchy (r16): setup         covered
                at their registers, costs 300 ps on the         timing views; 75% of the period outside         +9.3 ps slow, hold +9.7 ps fast; the mean arrival at
                corridor.                                       each partition port.                            every partition's registers and the top's within
                                                                                                                31 ps slow and 27 ps fast
B3    serious   A 100 um bump array gives about 7% drop.        Bumps 50 um apart, each feeding 16 um of its    Sign-off drop check at the top with those sources     covered
                                                                M9 strap.                                       and every partition's power: 1.74% on VDD, 1.45%
                                                                                                                on VSS (top-base5, SIGNOFF PASS); revised top
                                                                                                                1.67% on VDD, 1.51% on VSS (toprev-ir4); 2% allowed
B4    moderate  The synchronized reset crosses 1,180 um in one  Synchronizer in the hub, registered again, and  Reset port paths in sign-off timing at every level:   covered
                cycle.                                          a registered reset port in each partition.      tile-base9, spectral-base8, top-base5 (worst from
                                                                                                                ``rst_n`` +166.8 ps, from ``reg_rst_n`` +268.4 ps,
                                                                                                                slow corner)
B5    moderate  The probe write-back works at one delay only.   The write-back lags its read by exactly 16      Probe-store assertion that no macro is read and       covered
                                                                cycles and the hub-tile-hub loop is padded.     written in one cycle; ``workload`` throughput
====  ========  ==============================================  ==============================================  ====================================================  ========

Second review
=============

====  ========  ==============================================  ==============================================  ====================================================  =========
case  severity  failing case                                    fix                                             covered by                                            status
====  ========  ==============================================  ==============================================  ====================================================  =========
R1    serious   Realigning each stream at its next frame end    After ``rst_n`` all three input streams are     Bench run ``reset_core``                              fixed
                throws away a whole first load and pairs        drained until the host sets ``CTRL.RUN``; then
                position k with frame k+1.                      each is taken from its first beat.
R2    serious   Port delays counted from the ``clk`` pin leave  Port budgets count from the mean clock arrival  Sign-off timing of the top with the mean-arrival      fixed
                389 ps for an output whose flop is clocked      at the registers, and that latency is           reference (top-s4); the arrival per corner in the
                500 ps after the pin.                           published for both neighbours.                  integration notes (``make port-latency``, r13)
R3    serious   The sweep-start position can be taken between   ``FACTORS_VALID``: a sweep-start position       Bench run ``batch_sweep``                             fixed
                the host's two factor writes.                   waits for it and takes both factors at once.
R4    serious   A core reset clears the done level of a         The handshake state, done level and read data   Bench run ``reset_core``                              fixed
                finished access, so it is repeated or hangs.    are not reset by ``rst_n``.
R5    moderate  A misframed frame has no defined outcome, and   Every frame ends at ``amp_last``, beats past    Bench run ``misframed``                               fixed
                hub and spectral can disagree on the pairing.   1024 are dropped, and a misframed frame stays
                                                                paired with its position, whose difference is
                                                                forced to zero.
====  ========  ==============================================  ==============================================  ====================================================  =========
