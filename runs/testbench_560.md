# Top-level testbench at 560 trees

The top-level testbench now loads images of 560 trees in all 35 lanes, and images of 512
and 547 trees, on the 35-lane scorer of 1576487 and ed19418 with the reference model as
merged at 1405a42. The short run passed on 2999931 and the full run on bee04f0, which
differs from 2999931 only in the wall-clock limit of a short scenario. late_pair is the
listed miss in both.

```
testbench: 28 scenarios passed, 1 failed, 1 of them known misses      (make sim, 2999931)
testbench: 29 scenarios passed, 1 failed, 1 of them known misses      (make sim-full, bee04f0)
```

## Images and reference

The builder writes every image by the rule of the interface reference (Model image).
It keeps, per bank, whether any image write has reached the bank since the start of the
simulation, and a core reset does not change that. An image into such a fresh bank
leaves out zero split slots and trees whose leaves are all zero. Every other image
writes all 16,384 split slots, all 64 kinds, every node word and leaf of every tree
below its count, zeros included, every trigger, the base score and the count. No tree at
or above the count is written, so a 512-tree image touches no entry of lanes 32 to 34.
The testbench's images set the split tables that no tree reads to zero, so that a fresh
load stays small: a short image of one tree a lane takes about 5,100 writes into a fresh
bank and 50,000 to 53,000 into any other, and a full image about 65,700 either way.

The checker scores every evaluation against the image that the host last swapped into
the evaluation's own bank, with that image's tree count, and never against the writes
that reached the bank. A bank that still holds trees of an earlier image therefore
shows as a score mismatch. The loader probe now also records every change of the active
bank, so the checker can count the evaluations of the former bank that leave the
scorer after a swap took effect.

## New scenarios

| scenario | loads | shows |
|---|---|---|
| count_swap | 560 trees into bank 1 and bank 0, then 512 trees into bank 1 over the first image, then 560 trees into bank 0 | live swaps from 560 to 512 trees and back, each with evaluations of the former bank in the lanes, and a 512-tree bank that still holds the first image's lanes 32 to 34 |
| stale_tree | 560 trees with tree 545 sending every evaluation to leaf 7 (+0.25, 16,384 LSB) into bank 1, a swap away, then 512 trees and a 560-tree image with tree 545 all zero into bank 1, and a swap back | review G1 |
| partial_lane | 560 trees with all of lane 34 set into bank 1, then 547 trees over it | trees 544 to 546 count and 547 to 559 add nothing, 547 being the odd tree of a counted pair |
| ignored_ahead_5, ignored_ahead_6 | one 560-tree image | an update last in a largest frame, behind 5 or 6 book messages that repeat their instrument's last number (review W9) |

The swaps of count_swap and partial_lane are written at a planned feed time, with a pair
of updates sent 1.3 us earlier so that their evaluations are in the lanes when the swap
takes effect.

| swap | short run | full run |
|---|---|---|
| count_swap, 560 to 512 trees | 786 ns after the host's mark, 2 evaluations of the former bank in the lanes | 809 ns, 2 |
| count_swap, 512 to 560 trees | 670 ns, 2 | 939 ns, 2 |
| partial_lane, 560 to 547 trees | 920 ns, 2 | 819 ns, 2 |

Every evaluation of these banks matched the reference. Had the scorer applied 560
trees to the 512-tree bank of count_swap, all 819 of its evaluations in the short run
would have differed, and had it counted tree 547 in partial_lane, all 18 of the
547-tree evaluations would have differed. Both were shown by rescoring the
short run's logs against the bank contents that such a scorer would have used.

## Review G1

stale_tree passes with the writer rule: all 28 evaluations of the last image in the
short run (186 in the full run) reach leaf 7 of tree 545 as the first image placed it,
and all match. With the writer of the 512-tree release, which left out zero trees in
every bank (`run.py --writer zero-trees`), the last image leaves tree 545 alone and the
first image's leaf comes back, on the code of 2999931:

```
  stale_tree: 26 of 26 evaluations of image 2 reach leaf 7 of tree 545 of image 0, which held 16384 there
  stale_tree: ERROR evaluation (0, 739): instrument 0 as of 4294967979 bank 1 image 2 (560 trees) scored 5060, reference -11324, difference 16384; ...
  stale_tree: ERROR 26 score mismatches in all
FAIL stale_tree
```

## Short run

| figure | 594980f, 512 trees | 2999931, 560 trees |
|---|---|---|
| scenarios passed | 23 of 24 | 28 of 29 |
| evaluations and orders checked | 3,669 and 941 | 8,981 and 2,760 |
| covered class worst (burst_frames) | 2,954 ns | 2,967 ns |
| first message, scorer idle (burst_frames) | 2,170 ns | 2,183 ns |
| update behind 44 sequence-only messages, idle and one ahead (long_frame) | 2,606 and 2,921 ns | 2,614 and 2,934 ns |
| update behind 5 and 6 ignored book messages (ignored_ahead_5, _6) | | 2,779 and 2,805 ns |
| two orders from the end of a largest frame (late_pair) | 3,405 ns | 3,421 ns |
| slowest model write | 41 core cycles | 41 core cycles |
| wall time, 6 jobs | 1 min 43 s | 13 min 28 s |

Both runs were made on this machine with 6 simulations at a time. The 512-tree figures
are a run of the previous testbench on 594980f for this comparison. The 560-tree run
shared the machine with other runs at a load of about 28 on 15 cores.

## Full run

The full run checked 70,448 evaluations and 20,543 orders in 35 min 16 s (6 jobs).

| figure | 6d452a9, 512 trees (release 1.3) | bee04f0, 560 trees |
|---|---|---|
| scenarios passed | 24 of 25 | 29 of 30 |
| evaluations and orders checked | 59,567 and 16,354 | 70,448 and 20,543 |
| covered class worst (burst_frames) | 2,957 ns | 2,968 ns |
| first message, scorer idle (burst_frames) | 2,173 ns | 2,184 ns |
| long_frame, idle and one ahead | 2,610 and 2,925 ns | 2,620 and 2,935 ns |
| late_pair | 3,415 ns | 3,425 ns |
| admission rate (rate_cap) | 501,341 a second, 4,480 of 20,000 conflated | 501,341 a second, 4,480 of 20,000 conflated |
| whole image under full scoring (live_swap) | 61,649 writes in 46.07 ms at 501,340 a second, at most 41 core cycles | 65,781 writes in 49.20 ms at 501,333 a second, at most 41 core cycles |

| class | orders | worst with PHY allowances | bound |
|---|---|---|---|
| idle | 300 | 2,811 ns (ignored_ahead_6) | 3,000 ns |
| one ahead | 170 | 3,425 ns (late_pair), 2,968 ns elsewhere | 3,000 ns |
| third of a burst | 40 | 4,127 ns | outside the covered class |
| token wait | 40 | 3,245 ns | reported |
| during replay | 80 | 2,797 ns | 3,000 ns |

The added scorer cycle moves every measured case by 8 to 16 ns. Every model write was
accepted within 41 core cycles against the 187 of the specification, in live_swap at
full scoring as in every other load. A whole 560-tree image loads at 3.90 million writes
a second with the feeds idle and at 3.65 million beside sparse traffic.

## Checks seen to fail

- The writer tests in tb/test_check.py rebuild a bank from the writes of the G1 sequence:
  the rule leaves it scoring as the last image, the 512-tree release's writer leaves every
  score 16,384 high, and a writer that treats every bank as fresh leaves stale split
  slots.
- The check of evaluations in the lanes failed when the recorded bank changes of the
  short count_swap were moved 5 us later (`no evaluation of bank 0 was in the lanes`).
- The G1 reach check failed when the plan named leaf 6 instead of 7.
- A swapped image that no evaluation used failed the check, and so did the evaluations
  that then fell to the previous image of the bank.

## Not checked

- The lanes were shown to hold 2 evaluations of the former bank at each timed swap, but
  no evaluation of the new bank entered the scorer beside them. The swap timing rests on
  the 0.67 to 0.94 us measured from the host's mark to the change of the active bank.
- The short run now takes about eight times as long as before, because count_swap and
  stale_tree each need two loads into banks that are no longer fresh. This will push
  continuous integration past its 20 minutes.
- ignored_ahead_5 and _6 place the ignored messages directly ahead of the update with
  the scorer idle. An update with an evaluation ahead and ignored messages in the same
  frame was not measured.
- The causes 3 to 5 of CHECK_RESULT are not driven by any top-level scenario.
- The netlist smoke test, coverage and the four-state run were not repeated.
