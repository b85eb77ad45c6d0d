# Eleventh place and route: the 560-tree design with the hold buffers and PLL2

`make pnr` was run on 1944398, which joins the floorplanned 560-tree netlist of the
tenth record (fb4b2c7) with the hold buffer LUTs before block RAM inputs (401453c,
runs/hold_ram_inputs.md), the usb domain on PLL2 (9b47119, runs/interface_budget.md) and
the staged network settings (6dd9e42, runs/network_settings.md). The four seeds ran
side by side with flow/pnr.sh, the floorplan of the specification and the routed checks
of every seed, in about 60 minutes of wall time beside other runs. The verdict:

```
timing: closed (committed seed met, 1 of 3 other seeds met)
```

Synthesis gave 42,887 LUT4 (1,284 of them hold buffers in front of 1,846 block RAM
inputs), 5,817 CCU2C, 1,909 DPR16X4, 62,222 FF, 185 EBR, 27 MULT18X18D and 3 PLL.

## Per seed

| clock | target (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core | 93.75 | 98.28 | 99.63 | 93.45, missed | 91.98, missed |
| tx | 125 | 141.54 | 146.33 | 144.30 | 145.24 |
| rx_a | 125 | 139.06 | 134.57 | 122.73, missed | 133.24 |
| rx_b | 125 | 138.48 | 138.08 | 159.21 | 152.09 |
| rx_c | 125 | 140.10 | 138.10 | 162.79 | 155.42 |
| sdram | 100 | 139.02 | 137.02 | 136.69 | 142.76 |
| usb | 60 | 129.75 | 116.06 | 129.38 | 129.23 |

Hold passes on every seed, and every domain tolerates 0.394 ns of clock skew that
nextpnr does not see. The hold check finds 4,323 block RAM inputs fed straight from a
flip-flop on every seed and none exposed, where the first release had 1,747 exposed
inputs. Every seed has 1,167 timed crossing paths and 735 distributed RAM reads within
their bounds, none unexplained. Every interface margin is positive on every seed, and a
negative one now fails the routed checks:

| interface | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| USB outputs, setup at the bridge (ns) | 2.248 | 2.077 | 2.248 | 2.248 |
| USB inputs, setup at the IDDRX1F (ns) | 1.638 | 1.752 | 1.638 | 1.638 |
| SDRAM write data, setup (ns) | 2.004 | 2.162 | 1.981 | 2.099 |
| SDRAM output enable, setup (ns) | 2.004 | 1.838 | 1.783 | 1.586 |

RGMII receive
keeps 1.047 ns of setup and 0.785 ns of hold, RGMII transmit 0.500 ns each, SDRAM
command and address 3.000 and 3.700 ns and the read capture 2.494 and 3.605 ns, on
every seed, all at the assumed figures of the budget.

## The misses

The committed seed's closest core path starts at feed A's copy of E and ends at the
arbiter's for_e register with 0.491 ns of slack. The two seeds that miss do so at three
paths, none of them in the lanes or the adder tree:

```
build/pnr/seed3: 1 core endpoints below 0.000 ns of slack, period 10.666 ns
 -0.035     1  core.u_scorer.u_binning.write_pair[1] -> core.u_scorer.u_binning
build/pnr/seed3: 1 rx_a endpoints below 0.000 ns of slack, period 8.000 ns
 -0.148     1  port_a.rx_path.decoder.message_count -> port_a.rx_path
build/pnr/seed4: 2 core endpoints below 0.000 ns of slack, period 10.666 ns
 -0.206     2  core.u_arbiter.landing_flags -> core.u_arbiter.empty[0]
```

fb4b2c7 met every clock on all four seeds (runs/pnr_tenth.md). The 1,284 hold LUTs and
the PLL2 networks changed the placement of every seed, and the three paths above are
the ones that lost. The binning write and the arbiter's landing flags were among the
closest paths of the tenth record too, so they are the first to take a register of
their own. Port A's decoder miss is new and lies on a 125 MHz path that no change of
this run touched.

## Placement

![placement of seed 1](img/pnr_eleventh_placed.png)

Placement of the committed seed, drawn by tools/placement_groups.py: lane groups in
alternating blues and greens in the lower half and the upper right, binning red, the
feature engine orange, the book and scheduler brown, the arbiter purple, the order
builder teal, port C magenta and the adder tree black.

## Not run

The bitstream of this netlist was not packed with ecppack, and `make release` was not
run on it, so none of the other release checks (full-length runs, coverage, the
netlist smoke test, the four-state run, the million-vector comparison and the Murphi
models) has a figure on 1944398.
