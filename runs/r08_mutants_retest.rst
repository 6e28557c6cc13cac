==============================================
r08: mutant rerun with the widened test cases
==============================================

The same draw as r07 (``--only mutants``, four cores, 810 s), after the
cases gained dim and bright frames and a saturating sweep.

==============================  =========  =========
bar                             r07        r08
==============================  =========  =========
mutants over all modules        26 of 30   28 of 30
mutants in control logic        pass       20 of 20
==============================  =========  =========

Survivor 4 (the frame shift ``t``) is now caught by ``out_of_range`` and
survivor 6 (the object update's saturation) by ``batch_sweep``. Two remain,
each with its reason in the bench notes: bit 16 of the ``AMP_ERRORS``
counter, which only 65,536 misframed frames would show, and the FFT's
``in_valid`` held high, which no port can see. The sign-off command's own
proof of the second did not finish, and it has not been proved otherwise.

The ten bench runs took 17.6 s together in Verilator on the new cases.
