# Interface timing budgets

## SDRAM

sdram_clk leaves an ODDRX1F in phase with sdram (D0 = 1, D1 = 0). Command, address and
DQM leave ODDRX1F cells that hold the previous value while sdram is high and the new
value while it is low, so they change on the falling edge. Write data and the data
output enable leave fabric registers on the rising edge, half a cycle before the command
pins change. Read data are captured by IDDRX1F cells on sdram_rd (135 degrees, 3.75 ns
after sdram) and taken into sdram registers on the next sdram rising edge.

The data pins cannot use ODDRX1F. Their IOLOGIC already carries the IDDRX1F on
sdram_rd, and an IOLOGIC has a single clock, which nextpnr enforces:

```
ERROR: IOLOGIC 'buffer$IOL' has conflicting clocks 'clk_a$TRELLIS_IO_IN' and 'clk_b$TRELLIS_IO_IN'
```

### Figures

| figure | value | source |
|---|---|---|
| clock to pin, ODDRX1F outputs | 2.5 to 4.5 ns | assumed |
| skew between ODDRX1F outputs | 0.5 ns | assumed |
| board delay, each way | 0.5 ns | assumed |
| SDRAM access time from clock, CL 3 (tAC) | 5.4 ns max | assumed |
| SDRAM output hold (tOH) | 2.7 ns min | assumed |
| SDRAM input setup | 1.5 ns | assumed |
| SDRAM input hold | 0.8 ns | assumed |
| data register to pad, clock to Q plus route | 2.43 to 4.24 ns | routed, seeds 1 to 3 |
| output enable register to pad | 2.74 to 4.34 ns | routed, seeds 1 to 3 |
| IDDRX1F to sdram register, route | 0.96 to 1.52 ns | routed, seeds 1 to 3 |

The routed figures come from `tb/unit/sdram/route_io.sh`, which places the journal
path with its io cells on the pins of constraints/tenorite.lpf and checks the routes
with tb/unit/sdram/io_timing.py:

```
report  capture route  data lag     tristate lag
build/sdram/route_io/report1.json  0.96-1.51     2.84-4.24    3.16-4.34
build/sdram/route_io/report2.json  0.96-1.35     2.79-4.08    2.74-3.79
build/sdram/route_io/report3.json  0.96-1.52     2.43-4.04    2.90-4.16
io timing: PASS
```

### Command, address and mask

These pins change 5 ns before the forwarded clock rises and 5 ns after it. Clock and
command travel through the same kind of cell and the same board delay, so only their
skew counts. With 0.5 ns of skew the SDRAM sees 4.5 ns of setup against 1.5 ns and
4.5 ns of hold against 0.8 ns. The pins tolerate up to 3.5 ns of skew.

### Write data

The data register loads on the rising edge that precedes the command pins' change by
half a cycle. The fabric route makes the data lag the ODDRX1F outputs by the register
to pad delay L, so the SDRAM sees a setup time of 10 ns less L and a hold time of L. The
check requires L between 1.3 ns (0.8 ns hold plus 0.5 ns skew) and 8.0 ns (10 ns less
1.5 ns setup and 0.5 ns skew). The output enable follows the same rule.

| launch edge | setup at the SDRAM | hold at the SDRAM |
|---|---|---|
| falling edge, as first planned | 5 - 4.24 = 0.76 ns, fails 1.5 ns | 5 + 2.43 = 7.43 ns |
| rising edge, as built | 10 - 4.24 = 5.76 ns | 2.43 ns |

### Read capture

Measured from the sdram edge that launched the clock, read data become valid at the
FPGA pins at 4.5 + 0.5 + 5.4 + 0.5 = 10.9 ns and stay valid until
10 + 2.5 + 0.5 + 2.7 + 0.5 = 16.2 ns, which is 0.9 ns to 6.2 ns into the next cycle.
The middle of that window is 3.55 ns, and the nearest phase that PLL1 gives in whole
VCO periods is 3.75 ns (CLKOS_CPHASE 10). It leaves 2.85 ns before and 2.45 ns after
the capture edge for the IDDRX1F setup and hold and for the difference between the
sdram_rd insertion delay and the pad to IDDRX1F delay.

The IDDRX1F outputs change on the sdram_rd edge and are taken on the sdram edge 6.25 ns
later. The route takes at most 1.52 ns. nextpnr does not relate the two PLL outputs, so
the check limits this route to 3.0 ns, which leaves 3.25 ns for the IOLOGIC clock to
output, the register setup and the skew between the two global clock nets.

A READ loaded into the controller's command register on sdram edge n reaches the SDRAM
at edge n + 2, its first word is valid at the pins in cycle n + 5, enters the IDDRX1F
on sdram_rd, leaves it one sdram_rd cycle later, and reaches the controller at edge
n + 8. The controller's READ_LATENCY is 8.

### Bus turnaround

The controller finishes one access before it starts the next. After a read, the FPGA
drives the bus at least 6 cycles after the SDRAM has released it. After a write, the
FPGA releases the bus at least 7 cycles before the SDRAM drives read data. The unit test
flags any cycle in which both drive.

### Simulation

The unit test (`tb/unit/sdram/run.sh 10 <delay>`) runs the controller against
tb/sdram_model.sv, whose T_BOARD_IN parameter sets the clock to pin plus board delay of
clock and commands. It passes at 3.0, 3.5 and 4.9 ns. At 0.0 ns it fails with corrupted
records, because the capture edge then falls outside the data window. Delays of 5.0 ns
and above cannot be simulated, because the model delays its clock by a continuous
assignment, which swallows pulses shorter than the delay.

### Not checked

nextpnr reports no pad timing, so the clock to pin figures, the output skew and the
IDDRX1F setup and hold remain assumed. The clock insertion difference between IOLOGIC
cells and fabric registers, and the skew between the sdram and sdram_rd global nets,
are not reported either. The figures must be replaced from the SDRAM part's data sheet
and the board layout before the margins above are relied on.
