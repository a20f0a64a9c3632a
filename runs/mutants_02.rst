.. ============================================================================
.. mutants_02.rst : mutant runs after the better tests
.. ============================================================================

===================================================
Run mutants_02: mutant runs after the better tests
===================================================

1. Runs
=======

The survivors of run mutants_01 were given better tests in both benches,
and the design and the draw were left as they were. The runs used the RTL
of commit bf6785a. The results are given in the following table.

=======  ==================  ==============  ==============  =========
Level    Bench commit        General draw    Control draw    Bars met
=======  ==================  ==============  ==============  =========
lane     ddb9915             28 of 30 (93%)  15 of 20 (75%)  yes
top      7080020             24 of 30 (80%)  16 of 20 (80%)  no
=======  ==================  ==============  ==============  =========

A later top bench (commit 513239b) also catches one more mutant of the same
draw in single-mutant runs, which would give 25 of 30 (83%). No full run
was made on it. The bars are 85% of the general draw and 70% of the control
draw, so the top stays one to two mutants short.

2. Survivors that no short run reaches
======================================

The top's remaining survivors need a bin of one slot to pass 2^15 hits
(about 30 us of one lane's traffic, some 13 s of simulator time) or 2^22
hits, statistics past 2^28, or lie in reset terms that reset lengths within
the specification never expose. The lane's remaining survivors are of the
same kinds. The verification plan lists each survivor with its reason.
