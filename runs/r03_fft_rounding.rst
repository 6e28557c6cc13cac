======================================
r03: rounding bias in the FFT halvings
======================================

The first version of the specification rounded every FFT halving half up.
The reference model (commit d90d47c) showed what that does: with amplitudes
measured from the exit wave itself, a position should give a zero
difference, but each halving adds a quarter LSB on average, twelve halvings
of a position add up, and the inverse transforms collect the constant in
row 0 and column 0.

Measured on six random frames (``psi`` with 6,000 LSB rms per part), mean
difference in LSB of Q1.15:

==================  ===============  ================  =============
halving             column 0 (re)    sample (0, 0)     rms, all
==================  ===============  ================  =============
round half up       +112.9           +474              25.7
round half to even  +0.7             +2.2              18.1
==================  ===============  ================  =============

The probe update builds the bias up in column 0 of the probe over a sweep.
The halvings now round half to even. The result is also held to +-32767,
because with round half to even a difference of -32768 became possible and
the -j and +j turns would then need a saturating negation; the FFT swaps
parts instead.

The FFT RTL was changed to match and checked against the updated golden on
six seeds (27,648 samples, 0 mismatches); the golden and the model agree
on 600 transforms with extreme inputs. The test cases did not change,
because none of them reaches the limits.
