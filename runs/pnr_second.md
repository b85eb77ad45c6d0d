# Second place and route: resets on global networks

The netlist of commit cf39f17 (domain resets through DCCA cells) was placed with the
static placer on seeds 1 to 3 and routed with router2, and once with the heap placer
and router1 on seed 1, all with `--timing-allow-fail`. Synthesis gave 39,566 LUT4 with
carry cells, 1,731 LUT-RAM cells, 56,975 flip-flops and 166 EBR.

## Timing estimates after placement

| clock | target (MHz) | first run, seed 2 | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|
| core | 93.75 | 53.76 | 57.67 | 50.30 | 62.25 |
| tx | 125 | 71.74 | 75.61 | 71.37 | 93.11 |
| rx_a | 125 | 80.89 | 102.61 | 81.29 | 103.31 |
| rx_b | 125 | 71.42 | 114.19 | 87.88 | 108.12 |
| rx_c | 125 | 75.52 | 109.87 | 104.12 | 111.54 |
| sdram | 100 | 77.25 | 74.00 | 74.79 | 69.96 |
| usb | 60 | 85.46 | 76.62 | 95.28 | 94.64 |

The receive domains gained about 25 % with their resets on global networks. The core
did not move, so its limit lies elsewhere.

## Routing

router2 did not converge on any seed. On seed 3 the overused wires fell to 7,794 at
iteration 13 and then rose again, and the runs were stopped at iterations 14 to 25:

```
Info:     iter=13 wires=1185470 overused=7794 overuse=7859 archfail=NA
Info:     iter=25 wires=1232001 overused=14016 overuse=14214 archfail=NA
```

The heap placer gave a wire length of 952,336 against 506,987 to 563,417 for the static
placer, and router1 on that placement still had 237,147 arcs left after 289 s and was
stopped. router1 on the static placement of seed 2 does converge, slowly: the arcs
left fell steadily, and the run was still going when this record was written.

```
Info:       1000 |      183        816 |  183   816 |    268204|      10.19      10.19|
Info:     181000 |    43514     137357 |  465   535 |    179142|      11.86    1371.01|
Info:     361000 |    98651     258887 |  457   543 |    101131|      17.10    3288.25|
```

At that rate a full route takes about 90 minutes after placement, which fixes router1 as
the router for the next runs.

## What the netlist shows

The largest non-clock nets after synthesis are the core reset (4,125 loads, now on a
global network), the feature engine's load enable (1,231) and its state decodes (897
and 851), and the book's mid-price update enable (716). No single net explains the
congestion. The scorer alone (28,630 LUT4 sites, 39,021 flip-flops) routes out of
context at 130 MHz, so the extra demand comes from the die-wide buses between the
units: the 1,024-bit feature vector into the 32 split-table RAM pairs, the 72-bit
bin-code load bus to the 32 lanes, the model write bus to every RAM owner, and the
ready signals that run back across them. Their paths were never timed, because the
out-of-context runs do not time ports.

## Next steps, not yet tried

Register slices on the feature, score and model
write interfaces so that no ready signal crosses the die in one cycle, a floorplan
that keeps each lane group next to its RAMs, and a place-only run with the routed
delays of a finished route to rank the remaining paths. No bitstream has been made.

The placement of seed 3 (share of occupied sites per region, darker is fuller):

![placement](img/pnr_second_placed.png)
