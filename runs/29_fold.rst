Run 29: fold of the write-back into the sources (run fold)
==========================================================

Release 3.2's patches of the RTL, reference model, bench, vectors and message
model were applied to the sources (commit a6c44d6), and the metal-only
change stage left main. ``make fold-equivalence`` then built release 3.2's
patched synthesis in a clean copy of commit 855665d (``make writeback-synth``
there) and the synthesis of the folded sources in a clean copy of a6c44d6
(``make synth`` there), and proved them equal register by register with the
paired job (mode strict, ``scan_en`` held at 0):

::

   proof: EQUIVALENT, register by register, scan_en held at 0, clocks and resets not checked for glitches
   31272 cells, 5586 of them registers, area 6525.6   (both syntheses)

The two netlists are also identical byte for byte (MD5 7f6c37a7...), since
the RTL files are the same. On the folded sources the bench passed (``make
bench``: lock, design and bench), the ten write-back fault copies failed as
expected (``make writeback-faults``, 10 of 10), the 75 model tests passed
and the 12 vector files equal the generator's (``make cases-check``).

Not run here: mutants and coverage (they ran on the same bench and RTL in
run release_3_2_1 as the patched copy), the gating runs and the message
model.
