====
Runs
====

Every run that decided something has a record here, failed ones too. The
layout figures are at the slow corner, with ideal clocks and wires estimated
from placement until the clock tree and routing exist. Overflow and DRC
counts are empty until a level is routed.

Layout runs
===========

======  ===========  ========  =========  ========  =========  =========  ========  =====  ===========  =======
run     level        outline   stage      WNS (ps)  TNS (ps)   hold (ps)  overflow  DRC    area (um2)   cells
======  ===========  ========  =========  ========  =========  =========  ========  =====  ===========  =======
r01     obj_tile     -         synthesis  +1.0      -          -          -         -      3,331        26,250
r01     spectral     -         synthesis  +2        -          -          -         -      18,779       150,944
r01     epie_engine  -         synthesis  +4.6      -          -          -         -      6,403        43,313
r02     obj_tile     base      placement  0         0          0          -         -      4,241        34,577
r02     obj_tile     revision  placement  0         0          0          -         -      4,319        34,606
r02     spectral     base      placement  -61.3     -22,954    0          -         -      21,715       166,172
r02     spectral     revision  placement  -63.3     -15,222    0          -         -      -            167,156
r02     epie_engine  base      placement  0         0          0          -         -      8,154        53,653
r02     epie_engine  revision  placement  0         0          0          -         -      -            53,665
r09     obj_tile     -         synthesis  +0.8      -          -          -         -      3,324        26,155
r09     spectral     -         synthesis  -111.8    -          -          -         -      17,725       140,389
r09     epie_engine  -         synthesis  +1.4      -          -          -         -      6,357        43,033
r09     obj_tile     base      placement  0         0          0          -         -      4,233        34,345
r09     obj_tile     revision  placement  0         0          0          -         -      4,223        34,129
r09     spectral     base      placement  0         0          0          -         -      20,779       156,499
r09     spectral     revision  placement  -10.6     -54.8      0          -         -      21,371       161,541
r09     epie_engine  base      placement  0         0          0          -         -      8,243        54,355
r09     epie_engine  revision  placement  0         0          0          -         -      8,178        53,771
r10     obj_tile     base      groute     -40.6     -666       -36.8      43 edges  -      -            34,247
r11     spectral     -         synthesis  +0.1      -          -          -         -      12,634       97,763
r11     obj_tile     base      final      0         0          0          0         0      -            34,135
r11     spectral     base      final      -39.2     -397       0          0         2      -            114,065
r11     epie_engine  base      groute     -226.7    -          -7.1       3 edges   -      -            57,777
r12     obj_tile     base      final      0         0          0          0         0      4,364        34,367
r12     spectral     base      final      0         0          0          0         0      15,815       114,026
r12     obj_tile     revision  final      0         0          0          0         0      4,407        34,966
r12     spectral     revision  droute     -254.3    -10,076    0          0         3,645  15,941       116,630
r12     epie_engine  base      droute     -201.9    -40,683    0          0         5,160  7,637        51,604
r13     obj_tile     base      final      0         0          0          0         0      4,364        34,367
r13     obj_tile     revision  final      0         0          0          0         0      4,485        35,793
r13     spectral     base      final      -0.9      -0.9       0          0         0      15,581       114,997
r13     spectral     revision  final      -30.8     -689       0          0         2      16,314       118,258
r13     epie_engine  base      final      0         0          0          0         0      7,501        50,302
r15     spectral     revision  final      -1.0      -1.0       0          0         0      16,130       118,732
r15     epie_engine  base      final      -19.9     -303       0          0         0      7,715        50,649
r15     epie_engine  revision  final      0         0          0          0         0      7,811        52,836
r16     epie_engine  -         synthesis  -         -          -          -         -      -            38,132
r16     epie_engine  base      final      0         0          0          0         0      7,971        51,527
r16     epie_engine  revision  final      0         0          0          0         0      8,346        52,612
r16     spectral     revision  final      -2.6      -2.6       0          0         0      15,754       116,734
r17     epie_engine  revision  final      0         0          0          0         0      8,149        53,228
r18     epie_engine  -         synthesis  -         -          -          -         -      -            37,986
r18     obj_tile     base      final      0         0          0          0         0      4,478        36,287
r18     obj_tile     revision  final      0         0          0          0         0      4,570        35,030
r18     spectral     base      final      -1.8      -1.8       0          0         0      16,051       115,083
r18     spectral     revision  final      0         0          -1.6       0         0      16,202       116,989
r18     epie_engine  base      final      0         0          0          0         0      8,525        53,181
r18     epie_engine  revision  final      0         0          0          0         0      7,864        53,154
r19     obj_tile     revision  final      0         0          0          0         0      4,440        36,315
r19     spectral     revision  final      0         0          0          0         0      16,021       117,005
r19     epie_engine  base      final      0         0          0          0         0      8,367        53,138
r19     epie_engine  revision  final      0         0          0          0         0      8,407        52,005
r20     epie_engine  revision  final      0         0          0          0         0      8,408        52,010
======  ===========  ========  =========  ========  =========  =========  ========  =====  ===========  =======

Synthesis slack is the synthesis tool's estimate of the layout. Area is the
standard cells' area, without macros and taps. From r13 on the final stage's
setup is timed with the slow corner alone and its hold with the fast corner
alone.

Records
=======

====  ===========================================  ============================================================
run   record                                       decided
====  ===========================================  ============================================================
r01   ``r01_first_synthesis.rst``                  LANES = 8; tile width macro-limited; spectral twice its plan
r02   ``r02_first_placement.rst``                  spectral does not fit 368 um; scan ports timed in shift only
r03   ``r03_fft_rounding.rst``                     FFT halvings round half to even, held to +-32767
r04   ``r04_bench_full_rtl.rst``                   all ten bench runs pass; steady-state throughput figure
r05   ``r05_fft_area.rst``                         constant L=16 twiddles; what did not pay
r06   ``r06_murphi.rst``                           scheduler rules hold; settle wait after a drop
r07   ``r07_mutants.rst``                          mutant bars pass; four survivors to answer
r08   ``r08_mutants_retest.rst``                   two survivors caught by widened cases; two listed
r09   ``r09_refloorplan.rst``                      spectral 462.864 um wide, die 1,558.848 um; every level placed
r10   ``r10_tile_clock_tree.rst``                  port hold window, SRAM clock lead and the north SRAM row's track grid
r11   ``r11_first_routed_pass.rst``                LANES = 4; both partitions routed to GDS; ECO on extracted parasitics
r12   ``r12_signoff_closing.rst``                  the tile's sign-off misses mended; spectral meets in the flow
r13   ``r13_repeatable_layouts.rst``               layouts rebuild exactly; ports after the ECO one corner at a time; the top routes clean
r14   ``r14_port_references_and_top_grid.rst``     port references after extraction; spectral base and the revised tile pass; the top's drop closes
r15   ``r15_amplitude_slice_and_port_clocks.rst``  amplitude slice in the hub; the top's stream pin registers ahead of the mean; spectral's revision buffers at its pins
r16   ``r16_unload_gate_and_rtl_freeze.rst``       unload clock gate; RTL freeze at e49a509; the revised top's clock buffers apart; spectral's revision under 66%
r17   ``r17_top_signoff_and_revised_ports.rst``    the base top signed off; the revised top's ports repaired one corner at a time
r18   ``r18_stop_requests_and_scan_inputs.rst``    stop requests mended at the ports; partitions' scan inputs held; every layout rebuilt
r19   ``r19_patch_stage_and_revised_outline.rst``  timing patch stage after the holds stage; the base top's timing and clocks closed; the revised tile's drop, spectral's hold and utilization closed
r20   ``r20_revised_top.rst``                      the revised top signed off: LVT port path cells and clock leaf drivers centred in the patch stage; model notes on host stops
====  ===========================================  ============================================================
