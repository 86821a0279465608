tile-stage-balance: stage 7's decisions moved into stage 6
==========================================================

Stage 7 missed the stage-balance target at placement: with ideal clocks at
SS its worst path was 170 to 180 ps slower than the best stage, against the
specification's 120 ps. It ran from the slot-number replica through the
slot's length lookup, the compare with the pass index, the word and base
choice and then column 0's mask select through a buffer tree of about 256
loads.

All of those inputs are known a cycle earlier, so stage 6 now works out the
entry decision for the slot whose turn is next: the final-pass, word-swap and
checkpoint checks, the slot's state bits, the word choice (two copies) and
the next 12 bases of both words. A word that arrives in that cycle is fed
straight into the fetched bases and state bits. Stage 7 chooses between
registered values, the pass still takes 8 cycles, and assertions compare
every new stage-6 register with what stage 7 would have read itself. A first
try that moved only the index checks and the base fetch left stage 7 at
+151.1 ps and pushed stage 6 to +187.7 ps.

The figures are from ``make edv_tile-synth edv_tile-floorplan edv_tile-place``
with 4 threads in a separate work folder, with ideal clocks (ps, SS):

=======  ===========  ===========  ===========
stage    before       first try    after
=======  ===========  ===========  ===========
0        274.3        323.5        294.9
1        307.3        325.3        319.3
2        245.8        316.7        318.9
3        292.9        332.2        310.4
4        300.1        312.2        307.3
5        306.0        321.9        302.3
6        283.9        187.7        274.7
7        127.3        151.1        295.0
spread   180.0        181.0        44.6
=======  ===========  ===========  ===========

The synthesis went from 29,780 to 29,186 cells and from 7,404 to 7,442
flops, and the die from 93.312 x 93.420 to 92.880 x 92.880 um. All bench
runs pass. A new mutant survivor, the header-complete bypass stuck at 0,
only delays a capture by one turn with the same results (``signoff/pending``).
The flow run that followed (``tile-cts-1`` settings, main build) placed the
stages between +270.7 and +320.8 ps, a spread of 50.1 ps. Not measured here:
clock tree, routing and extracted timing.
