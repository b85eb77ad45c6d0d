# tenorite_model

The Python reference model of the card. It is bit-exact with the RTL for the book row,
the 64 features, binning and the score, and it models the A/B arbiter, the rebuild,
the evaluation scheduler, the order builder with its limits and the journal record at
the level of messages and core cycles. The top-level testbench uses it to compute the
expected row, features and score of every evaluation from the evaluation's instrument
and as-of channel sequence number.

| module | content |
|---|---|
| feed | message, packet and frame encoding, receive-side parsing, feed FIFO words |
| book | book row updates, sequencing, gap marks and rebuild replay |
| features | fixed-point and floating-point features |
| image | model image, binning, node lanes, score, register writes and image check |
| ensemble | floating-point ensembles, their generator and the floating-point scorer |
| compiler | floating-point ensemble to model image |
| market | random book activity used for thresholds and test vectors |
| arbiter, scheduler, orders | A/B arbiter, token bucket with conflation, limits, order frame, journal record |
| feedgen, system | A/B feed scenarios and the card model that runs them |

Install it with `pip install -e model` (numpy, and pytest for the tests) and run the
tests with `pytest tests`. The whole suite takes about 20 seconds.

## Fixed-point rules

Features are 16-bit signed with 0x8000 as missing, saturated to +-32767 and floored.
The shifts of the quantity, depth and flow features are chosen so that a
floating-point threshold taken from real feature values rarely falls inside one
fixed-point step (see runs/million_vectors.md). A floating-point threshold t (left
when x < t) becomes the split value ceil(t), clamped to +-32767, which is exact for
every feature whose floating-point value is an integer. Leaves, the base score and the
triggers are rounded to 2^-16 with halves away from zero.

The compiler refuses a model that the card cannot hold exactly: more than 255 distinct
split values on a numeric feature, more than 28 classes on a categorical feature, a
leaf outside 18 bits, a base or trigger outside 28 bits, a buy trigger at or below the
sell trigger, a tree deeper than five levels or more than 560 trees.

An image holds 560 trees in 35 lanes of 16. Its tree count is the number of trees the
compiler was given, and a tree at or above the count adds nothing to the score (the base
score is always added). register_writes writes every item of every tree below the count,
zero entries included, because a bank is never cleared. Only the first image into a
bank after configuration may leave out trees whose leaves are all zero
(fresh_bank=True). Trees at or above the count are never written.

## Million-vector check

`python3 tools/million_vectors.py --csv runs/million_vectors_560_misses.csv` scores one
million generated vectors with both scorers on a 560-tree model and fails below a
99.9 % decision match. `--trees 512` repeats the run of the first release.
