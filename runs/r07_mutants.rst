======================================
r07: first mutant run on the top level
======================================

``signoff run signoff/epie_engine.toml --only mutants`` at commit 7e2580e
with four cores, 882 s. Both bars passed (30 mutants over all modules, 20
more in control logic). Four mutants survived:

==  ==================================  ===========================================  ===================
#   place                               change                                       answer
==  ==================================  ===========================================  ===================
4   ``spectral_amp_store.sv`` line 34   one bit of the frame's shift ``t`` stuck     cases with a wide
                                        at 1 for one peak position                   spread of ``t``
6   ``tile_lane.sv`` line 76            the object update's saturation never fires   a case that
                                                                                     saturates
13  ``reg_file.sv`` line 109            bit 16 of ``AMP_ERRORS`` stuck at 0          long counter, kept
16  ``spectral_pass_seq.sv`` line 165   the FFT's ``in_valid`` held at 1             under study
==  ==================================  ===========================================  ===================

No test case had an amplitude frame with ``t`` outside 0 to 2, and no case
saturated anywhere, so the first two point at gaps in the cases rather than
at dead logic. The cases are being widened for both.
