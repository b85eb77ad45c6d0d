===========================
tenorite-gbdt specification
===========================

Design
======

tenorite-gbdt is the FPGA image of a tick-to-trade card. Ports A and B receive two
copies of the same multicast market feed over gigabit RGMII. The first copy of every
channel sequence number updates the book of one of 256 instruments and requests an
evaluation of that instrument. An evaluation computes 64 features from the book row,
bins them at the active model's split points, walks 512 trees of depth 5 and adds the
512 leaves to the model's base score. A score at or past one of the instrument's two
triggers sends an order on port C when the pre-trade limits allow it. Every evaluation
leaves a 32-byte record in the journal, which the host drains over a USB FIFO bridge.
The host also loads models, swaps model banks, sets limits, rebuilds instruments and
reads counters over the same bridge.

The device is an LFE5U-85F, speed grade 7, in the CABGA554 package (83,640 LUT4,
208 EBR, 156 MULT18X18D, 4 PLLs). The card scores 500,000 evaluations a second and
keeps the covered class of evaluations (see Latency and rate) within 3 us from the
last bit of the feed frame on the port A or B cable to the first bit of the order on
the port C cable.

Ports, registers and formats seen from outside are specified in the tenorite-gbdt
interface reference.

Units
=====

============================================  ===================  ======  ====  ======
unit                                          clocks               LUT4    EBR   MULT18
============================================  ===================  ======  ====  ======
RGMII MAC, UDP filter, counters (A, B, C)     rx_a/b/c, tx         6,000   12    0
feed decoders and A/B arbiter                 rx_a, rx_b, core     2,500   6     0
book and feature engine                       core                 7,000   20    88
binning                                       core                 3,000   32    0
node lanes, both model banks                  core                 25,600  64    0
leaf fetch and adder tree                     core                 4,000   32    0
scheduler, order builder, limits              core                 3,500   7     4
SDRAM controller and journal DMA              sdram, core          2,700   8     0
USB bridge, register bus, loader, timestamps  usb, core, tx        3,000   6     0
total                                                              57,300  187   92
share of the device                                                69 %    90 %  59 %
============================================  ===================  ======  ====  ======

The LUT figures are the requirements' estimates except for the node lanes, which are
derived under Resources. The multiplier figures are the requirements' estimates. No
feature needs a general multiply, so they serve as barrel shifters for the NORM
features if the feature engine uses them at all.

Clocks
======

=============  ==========  =========================  ================================
clock          frequency   source                     drives
=============  ==========  =========================  ================================
rx_a           125 MHz     RXC of PHY A on PCLKT6_0   MAC receive, filter, decoder A
rx_b           125 MHz     RXC of PHY B on PCLKT6_1   MAC receive, filter, decoder B
rx_c           125 MHz     RXC of PHY C on PCLKT7_0   MAC receive of port C
tx             125 MHz     PLL0 CLKOP                 MAC transmit, timestamp counter
tx_90          125 MHz     PLL0 CLKOS                 TXC of all three ports
core           93.75 MHz   PLL0 CLKOS2                arbiter to order builder, loader
sdram          100 MHz     PLL1 CLKOP                 SDRAM controller, journal DMA
sdram_rd       100 MHz     PLL1 CLKOS                 SDRAM read-data capture
usb            60 MHz      usb_clkout, bank 4 pin     USB FIFO bridge
=============  ==========  =========================  ================================

tx_90 has no logic of its own and shares the tx reset, so the design has seven clock
domains. All of them are treated as asynchronous to each other, including tx and core,
which share PLL0. The single exception is the sdram_rd to sdram transfer described
under Crossings.

Both PLLs take the 25 MHz oscillator on clk_25m. CABGA554 bonds no PCLK or PLL input in
the bottom banks, so the reference reaches the PLLs through fabric routing, and
usb_clkout reaches the global network the same way.

====  ======  =======  ========  =====================================  =========
PLL   output  divider  clock     phase                                  frequency
====  ======  =======  ========  =====================================  =========
PLL0  VCO     x30                                                       750 MHz
PLL0  CLKOP   6        tx        0                                      125 MHz
PLL0  CLKOS   6        tx_90     90 degrees (1.5 VCO periods, 2.0 ns)   125 MHz
PLL0  CLKOS2  8        core      0                                      93.75 MHz
PLL1  VCO     x32                                                       800 MHz
PLL1  CLKOP   8        sdram     0                                      100 MHz
PLL1  CLKOS   8        sdram_rd  135 degrees (3 VCO periods, 3.75 ns)   100 MHz
====  ======  =======  ========  =====================================  =========

Both PLLs use CLKI_DIV 1 and feed back from CLKOP (CLKFB_DIV 5 for PLL0, 4 for PLL1).
With the zero phase of an output set at CPHASE = DIV - 1, tx_90 uses CLKOS_CPHASE 6 and
CLKOS_FPHASE 4, and sdram_rd uses CLKOS_CPHASE 10 and CLKOS_FPHASE 0. The sdram_rd
phase is derived under SDRAM.

At 93.75 MHz one evaluation every 2 us leaves 187.5 core cycles. The gap window of
20 us is 1,875 core cycles.

Scoring pipeline
================

An evaluation passes through five stages. Each stage works on one evaluation at a time
and hands its result to the next through a double buffer, so consecutive evaluations
overlap. Every hand-over is a valid and ready handshake, and a stage accepts only when
its input buffer is free, so a buffer is never overwritten and a stall moves backwards
to the scheduler.

=========================================  ==================  ================
stage                                      occupancy (cycles)  latency (cycles)
=========================================  ==================  ================
feature engine (row read, 64 features)     8                   16
binning (64 searches of 8 steps)           24                  24
bin broadcast to the lanes                 1                   3
node lanes (16 trees x 5 levels per lane)  40                  48
leaf accumulation and adder tree           overlaps the lanes  8
total                                                          99
=========================================  ==================  ================

The initiation interval is 40 cycles, set by the lanes, well inside 187.

The feature engine reads the 32-word row in 8 beats of 4 words. The book guarantees
that the 8 beats are one consistent row that includes every update whose evaluation
request has been raised. The instrument's gapped mark, the as-of channel sequence
number and the arrival timestamp of the last applied message are read with the row and
travel with the evaluation, together with the evaluation number, the bank and the
level-0 prices used for the order.

Binning turns each 16-bit feature into a 9-bit code. A numeric feature is searched in
its 255-slot split table by an 8-step binary search on one EBR read port, so a model
may use up to 255 split values per numeric feature. A categorical feature indexes its
table directly and reads a class number (0 to 28). The split tables take 2 banks x
64 features x 256 slots x 16 bits, which is 32 EBR at 1024 x 16 with two features of
both banks in each.

Each of the 32 lanes owns 16 trees, one node RAM and one leaf bank. Trees are complete
binary trees in heap order, so a node's children are computed and never stored, and a
lane interleaves its 16 trees so that each tree's next node is needed 8 cycles after
the previous one. This is the processing element of "Lowering the Latency of Data
Processing Pipelines Through FPGA based Hardware Acceleration" (Section 4.3), which
interleaves 8 trees in a pipelined datapath that evaluates one level per iteration. A
lane reads two nodes a cycle, one per port of its node RAM (2 banks x 16 trees x 32
nodes x 36 bits, 2 EBR), which halves the paper's iteration count per tree. The feature
select of each port is a 64-way multiplexer of 9-bit codes indexed by the node word,
pipelined in two levels. It is the run-time cross-connect between comparisons and
trees. As in the paper's Section 4.4, a tree must fit in one lane's memory, which the
fixed depth of 5 guarantees.

The leaf bank of a lane (2 banks x 16 trees x 32 leaves x 18 bits, 1 EBR) is read on
both ports. Each lane adds its 16 leaves, and a pipelined adder tree over the 32 lanes
adds the base score, as the compute unit of the paper (Section 4.2) sums its processing
elements. The score is saturated to 28 bits signed with an LSB of 2^-16. The order
builder compares it with the instrument's buy and sell triggers, read from the banked
trigger table with the evaluation's bank number.

Evaluation scheduler
====================

Every applied book update, live or replayed, requests an evaluation of its instrument.
A pending bit per instrument and a 256-entry queue of instrument numbers keep the
requests in arrival order. A request for an instrument that is already pending is
conflated and counted in total and per instrument. Once an evaluation is admitted its
instrument is no longer pending, so a later update requests a new evaluation.

Admission needs a token and a free feature engine. The bucket gains one token every
187 core cycles and holds at most two, so two requests can start together. An admitted
evaluation takes the next evaluation number (0 after a core reset) and the active bank.

The token period departs from the architecture, which alternated 187 and 188 cycles
to give exactly 500,000 tokens a second. That rate is too low when the oscillator runs
slow. At 50 ppm slow it gives 499,975 tokens a second against 500,000 evenly spaced
requests, so the queue grows by 25 requests a second and latency grows without bound.
One token every 187 cycles gives 93.75 MHz / 187 = 501,337 tokens a second, which stays
above 500,000 down to an oscillator 2,670 ppm slow. Admissions may therefore exceed
500,000 a second by 0.27 %. The journal and the USB link are sized for that rate.

Arbitration and sessions
========================

Every message carries a 64-bit channel sequence number and a 32-bit instrument
sequence number, and every packet carries a 16-bit session number. The arbiter keeps
the next expected channel sequence number E and the current session, and looks at the
head message of each feed FIFO.

* A head from an older session is dropped and counted.
* A head from a newer session restarts arbitration in that session. E becomes the
  head's number, every timed-out mark is cleared and every instrument is marked gapped.
* A head below E is a duplicate and is dropped.
* A head equal to E is passed and E advances by one.
* When both heads are above E, the numbers between were lost on both feeds. The gap is
  counted as unrecovered and E moves to the lower head.
* When one head is above E and the other feed has nothing, the arbiter waits for the
  other feed for at most the gap window (1,875 cycles). A feed that is down, or marked
  timed out, is not waited for. A wait that expires counts a timeout, marks that feed
  timed out and moves E as for an unrecovered gap.

A session is newer when (new - current) modulo 2^16 lies between 1 and 32,767. After a
core reset the first head sets E and the session without a restart.

A feed is up while its receive clock is present, its receive domain is out of reset
and the PHY's in-band status reports link. The PHYs must therefore send RGMII in-band
status between frames.

A timed-out feed is waited for again once it delivers a message at or above the value
that E had one gap window (1,875 cycles) earlier, even if that message is a duplicate.
A silent feed never meets this, so it costs one window in total rather than one per
gap. A healthy feed that trails the other by less than a window meets it within a
window and covers the next loss again.

Heartbeats, unknown message types and instruments above 255 are sequenced like any
other message and advance E, but they do not touch a book.

Feed FIFO depth
---------------

A feed frame is at most 1,514 bytes plus FCS. After 20 bytes of IPv4 and 8 of UDP
header, 1,472 payload bytes remain, and with the 8-byte packet header that fits
(1,472 - 8) / 32 = 45.75, so 45 messages. The architecture assumed 46, which would need
a 1,480-byte payload and a 1,508-byte IP packet, above the 1,500-byte MTU.

When a gap wait starts, the waiting feed's FIFO may already hold one whole frame
(45 messages). During a full window it receives at most 20 us x 10^9 / 256 = 78
messages, one per 32 bytes at line rate. The FIFO must therefore hold 45 + 78 = 123
messages. It holds 170 (512 words of 72 bits, three words per message, 2 EBR).

Book and rebuild
================

The book accepts a message of an instrument only at that instrument's expected
instrument sequence number (any number while the number is not yet known). A lower
number is ignored and counted. A higher number marks the instrument gapped. A gapped
instrument is still evaluated and journaled, but its messages are not applied and it
sends no orders until the host rebuilds it. Every passed message of the instrument,
applied or not, raises the highest instrument sequence number held in the row. After a
core reset or a session restart every instrument is gapped.

A rebuild handles one instrument at a time.

1. The host opens the rebuild. The instrument is marked gapped, and every later passed
   message of it is copied into the rebuild buffer (170 messages, 2 EBR) instead of
   being applied.
2. The host writes the row taken from its recovery source at instrument sequence
   number S into the staging registers, and commits with S.
3. The book writes the row in one operation and sets the expected number to S + 1. It
   then replays the buffered messages, dropping those at or below S. A message of the
   instrument that passes during the replay is appended to the buffer.
4. When the buffer is empty the rebuild closes. The mark is cleared only if S, or an
   unbroken replay from S + 1, reaches the highest instrument sequence number passed
   so far (at or above it, compared modulo 2^32), the buffer did not overflow and no
   session restart came in between. Otherwise the instrument stays gapped, and the
   host reads the buffered range and tries again.

The rule in step 4 replaces the architecture's condition that the replay start at
S + 1. That condition cleared the mark when a buffered message was missing in the
middle, and it never cleared a quiet instrument whose buffer stayed empty.

Replayed messages are applied like live ones and raise evaluation requests, while the
row write itself raises none. The rows
they produce are still gapped, and the gapped mark travels with every evaluation, so
an evaluation that read a gapped row never orders, even if the mark clears before it
reaches the order builder.

The replay runs only in book cycles that no live message needs. Live messages of other
instruments go first and wait at most for the one replay step in progress (5 cycles).
The architecture stalled all book updates during the replay, which delayed every other
instrument by up to 170 replay steps. With a normal update taking 5 cycles, messages
passing at most once every 24 cycles and row reads taking 8 cycles per evaluation, at
least 1 - 5/24 - 8/187 = 75 % of book cycles stay free, so a full buffer replays in at
most 170 x 5 / 0.75 = 1,133 cycles (12.1 us).

Model banks
===========

Split tables, feature kinds, node RAMs, leaf banks, triggers and the base score exist
once per bank. Each evaluation takes the active bank at admission and carries it
through every stage, so stages working on different evaluations may read different
banks.

The loader writes only the shadow bank. Loader writes, the image check and the swap
reach the model RAMs through one ordered queue, so none of them overtakes another. A
RAM owner accepts a write in a cycle in which its own read ports do not need that RAM.
At full rate the lanes are busy 40 of every 187 cycles, or 80 cycles after a burst of
two, so every write is accepted within 187 cycles.

A swap is accepted only when the shadow image has passed its check and the former
bank has drained. It takes effect between two admissions. Every evaluation admitted
before the swap is acknowledged uses the old bank, and every one after uses the new.
The former active bank then stays read-only until every evaluation admitted before the
swap has left the order builder (at most about 190 cycles), and the loader refuses
writes to it until then. The check state returns to none at every swap.

EBR contents are zero after configuration, and the design never clears a bank, so an
image must write every entry that the bank's previous image may have set.

Orders and limits
=================

The order builder decides once per evaluation. A buy is triggered when the score is at
or above the buy trigger, a sell when it is at or below the sell trigger. The image
check refuses a buy trigger at or below the sell trigger, so at most one side fires. An
order is sent when all of the following hold:

* orders are enabled globally and for the instrument,
* the evaluation's gapped mark is clear,
* the opposite level-0 quantity of the row read was non-zero (a buy pays ask0, a sell
  receives bid0),
* the tx domain is out of reset,
* the position after the order, with buys positive and sells negative, stays within
  the position limit in absolute value.

A sent order adds its signed quantity to the instrument's position and takes the next
order id (1 after a core reset, never 0). Every decision is journaled with its outcome.

Journal
=======

The journal holds 32-byte records in the 32 MB SDRAM, organized as a ring of 2^20
records. The DMA writes records in order, and the drain reads them in order and passes
them to the USB bridge. A record is never overwritten before the drain has read it.
When the ring is full the DMA waits, and records that find the path into the SDRAM
domain full are dropped and counted at the core side, so scoring never waits for the
journal.

At 501,337 evaluations a second the journal fills at 16.04 MB/s and the ring holds
2^20 / 501,337 = 2.09 s. On the USB side each record is a 33-byte frame, so the host
must drain at least 16.5 MB/s. The SDRAM carries the write and the drain, 32.1 MB/s of
its 200 MB/s.

Latency and rate
================

The bound holds for every evaluation that finds a token and has at most one other
evaluation ahead of it in the scorer. This class covers evenly spaced requests at the
full rate and two messages in one frame.

=========================================  =========  =====
step                                       cycles     ns
=========================================  =========  =====
receive PHY (allowance, assumed)                      400
last bit to frame good (IDDR, CRC)         4 rx       32
feed FIFO crossing and three-word read     7 core     75
arbiter, book update, request, admission   13 core    139
scoring stages                             99 core    1,056
trigger, limits, order start               6 core     64
core to tx crossing, transmit start, ODDR  7 tx       56
transmit PHY (allowance, assumed)                     200
total with the scorer idle                            2,021
one evaluation ahead                       + 40 core  2,448
=========================================  =========  =====

The PHY allowances stand until the PHYs' data sheet figures replace them. The
remaining 552 ns (51 core cycles) are kept for timing closure and for the real PHY
figures. An update that finds the book reading a row waits up to 8 cycles. That read
belongs to the evaluation ahead, so the wait falls inside its 40 cycles. A replay step
in progress adds up to 5 cycles (53 ns), which is paid from the margin.

An evaluation with k evaluations ahead takes its idle latency plus 40k cycles, and a
request that waits for a token adds up to 187 cycles (1,995 ns). A third evaluation
in a burst therefore finishes near 2,875 ns even with a token, which leaves no margin,
and is outside the bound. The testbench reports the worst latency of the covered class
against 3 us and the other classes separately.

Both feeds are decoded at line rate. The arbiter reads a message in 3 cycles, so two
feeds at 3.9 million messages a second each use 25 % of its cycles.

Crossings
=========

================  ======================  ==================================  ========================
from              to                      traffic                             structure
================  ======================  ==================================  ========================
rx_a, rx_b        core                    decoded messages with arrival time  feed FIFO, Gray pointers
rx_c              core                    filtered port C frames              asynchronous FIFO
rx_a, rx_b, rx_c  core                    link status, receive-clock toggle   two-flop synchronizers
rx_a, rx_b, rx_c  core                    counter snapshots                   request and acknowledge
core              rx_a, rx_b, rx_c, tx    filter and order template settings  configuration handshake
core              tx                      order frames                        asynchronous FIFO
tx                rx_a, rx_b, rx_c, core  timestamp (8 ns)                    Gray-coded counter
core              sdram                   journal records                     asynchronous FIFO
sdram             usb                     journal stream                      asynchronous FIFO
sdram             core                    journal level                       request and acknowledge
usb               core                    commands                            asynchronous FIFO
core              usb                     responses                           asynchronous FIFO
sdram_rd          sdram                   read data                           timed transfer, 6.25 ns
================  ======================  ==================================  ========================

Every asynchronous crossing is bounded in the routed design. The delay from the source
register to the first synchronizer register must stay below the period of the faster
of the two clocks (8 ns with rx or tx, 10 ns with sdram, 10.67 ns between core and
usb). For Gray pointers and counters this keeps the bits of one value within one
sampling period.

The sdram_rd to sdram transfer is not synchronized. The capture registers on sdram_rd
feed registers on the next sdram rising edge, 6.25 ns later. nextpnr does not relate
the two PLL outputs, so this path is checked from the routed delay report.

Reset
=====

Each domain has one active-high reset, asserted asynchronously and released through a
synchronizer on its own clock. The global reset comes from rst_btn_n and both PLL
locks. The host can reset any single domain through the reset register, and the
receive-clock watchdog holds a receive domain in reset while its clock is missing.

These rules hold for every domain.

* Every crossing resets both sides together. A reset of either domain clears both sides
  of every crossing it takes part in, and both sides refuse transfers until both
  domains are released.
* No port accepts a transfer while the logic behind it is in reset.
* A request in flight across a crossing that resets completes with an error status
  (a register read or write, a counter snapshot) instead of hanging.
* A reset clears the counters kept in that domain.

==========  =========================================================================
domain      a reset of this domain alone
==========  =========================================================================
rx_a, rx_b  The frame in reception and every message in the feed FIFO are dropped.
            The feed counts as down, so the arbiter does not wait for it and the
            other feed carries the session alone.
rx_c        The frame in reception and the port C receive FIFO are dropped.
tx          Order frames waiting in the core to tx FIFO are discarded, never sent
            late. Their journal records still say the order was sent and their
            quantities are in the positions. While tx is in reset orders are blocked
            as disabled. The timestamp counter restarts at 0.
core        Every evaluation in flight is discarded without a record or an order. The
            book and limit tables are swept (2,048 cycles), every row becoming the
            clear row, gapped, with its sequence number unknown. The arbiter forgets
            E and the session. Control and configuration registers return to their
            reset values, the active bank becomes 0 and the check state none. Model
            RAM contents survive. Records in the core to sdram FIFO are lost, and the
            ring is kept. The core side of every crossing stays not ready until the
            sweep ends.
sdram       The ring becomes empty and the SDRAM is initialized again. Records in
            flight are lost, and records arriving meanwhile are dropped and counted
            at the core side.
usb         Commands and responses in flight are lost. A write that resets usb gets
            no answer.
==========  =========================================================================

A register write that resets core is answered with status 0x01, because the crossing
resets before the answer can cross. A command that reaches the core while it is in
reset or sweeping is answered with status 0x01 and has no effect.

An order whose record was made less than 2 us before a tx or core reset may be missing
on port C. No order frame appears without its record, and none appears twice.

The receive-clock watchdog runs in core. Each receive domain divides its clock by 16,
and core samples the top bit, because core cannot sample a bit that toggles on every
receive cycle. When no edge arrives for 64 core cycles (683 ns) the feed is down and
its receive domain, with both sides of its crossings, is held in reset. The domain is
released 1,024 core cycles (10.9 us) after edges return. A 2.5 MHz receive clock reads
as missing, and a 25 MHz one as present.

External interfaces
===================

Every transmit interface forwards its own clock (TXC from tx_90, sdram_clk from
sdram), so the receiving device gets the clock of the divided domain at the boundary.
Figures marked assumed stand until the part's data sheet or the routed report
replaces them.

RGMII
-----

The PHYs are strapped to delay their receive clock (RGMII-ID on receive only), which
centres RXC in the data eye with at least 1.2 ns of setup and 1.2 ns of hold at the
pins (assumed). RXC reaches the IDDRX1F through the global network and arrives later
than the data by the insertion difference. That difference must stay below 1.2 ns
less the IDDRX1F hold time, or the data must be delayed by a fixed DELAYG setting to
match. The figure is taken from the routed report.

On transmit, data leave ODDRX1F registers on tx and TXC leaves an ODDRX1F on tx_90, so
the clock edge sits 2.0 ns after each data edge. With 0.5 ns of skew between outputs of
one bank (assumed) the PHY sees 1.5 ns of setup and of hold against its 1.0 ns
requirement (assumed).

SDRAM
-----

sdram_clk leaves an ODDRX1F in phase with sdram. Command, address, mask and write data
leave output registers on the falling edge of sdram, so they change 5 ns before the
SDRAM samples them and stay 5 ns after, which covers the SDRAM's 1.5 ns setup and
0.8 ns hold (assumed) with up to 3.5 ns of skew. The CAS latency is 3.

Read data are captured in input registers on sdram_rd. The figures below are assumed.

======================================  =============
figure                                  value
======================================  =============
clock to pin, forwarded clock and data  2.5 to 4.5 ns
board delay, each way                   0.3 to 0.7 ns
SDRAM access time from clock (CL 3)     5.4 ns max
SDRAM output hold                       2.7 ns min
======================================  =============

Measured from the sdram edge that launched the clock, read data become valid at
4.5 + 2 x 0.7 + 5.4 = 11.3 ns and stay valid until 10 + 2.5 + 2 x 0.3 + 2.7 = 15.8 ns,
which is 1.3 ns to 5.8 ns into the next cycle. The middle of that window is 3.55 ns,
and the nearest phase that PLL1 gives in whole VCO periods is 3.75 ns (135 degrees).
It leaves 2.45 ns before and 2.05 ns after the capture edge for the input register's
setup and hold and for clock insertion.

USB FIFO bridge
---------------

The bridge drives data 1.0 to 7.15 ns after its CLKOUT edge (assumed), so a byte is
valid from 7.15 ns to 17.67 ns. usb_clkout reaches the I/O registers through fabric
after a delay d of at least 2.4 ns, at which a rising-edge capture (valid only for
d up to 1.0 ns) fails. Data, RXF_N and TXE_N are therefore captured on the falling edge
at d + 8.33 ns, which holds for d between -1.18 ns plus the register setup time and
9.34 ns less its hold time. This derivation replaces the architecture's range of 0.25
to 10.0 ns. Outputs leave I/O registers on the rising edge and must reach the bridge
8 ns before its next CLKOUT, so d plus the output delay must stay below 8.67 ns less
the board delay. If the routed design leaves less, the outputs move to a phase-advanced
clock from a spare PLL fed by usb_clkout.

Resources
=========

The node lanes dominate. Each lane has two 64-way selects of 9-bit codes. With the
ECP5 wide multiplexers (PFUMX and L6MUX21) an 8-way select of one bit takes 4 LUT4,
so a 64-way select takes 8 x 4 + 4 = 36 LUT4 per bit and the two selects take
2 x 9 x 36 = 648 LUT4 per lane. The numeric compare, the categorical set lookup, node
addressing and the leaf accumulator add about 150 LUT4, so a lane takes about 800 and
32 lanes about 25,600.

Synthesis without wide multiplexers (the -nowidelut option) builds every 64-way select
of one bit from 63 LUT4 as 2-to-1 multiplexers, which takes the lanes to about 41,000
LUT4 and the design past 85 %. The lanes must therefore be synthesized with wide
multiplexers, or hold the bin codes in per-lane distributed RAM.

====================  =============================================  ===
memory                organization                                   EBR
====================  =============================================  ===
feed FIFOs A and B    2 x 512 x 72                                   4
book rows             256 x 32 words x 32 bits, four 2048 x 32 RAMs  16
split tables          2 x 64 x 256 x 16                              32
node RAMs             32 lanes x 1024 x 36                           64
leaf banks            32 lanes x 1024 x 18                           32
trigger table         2 x 256 x 2 x 28                               2
limits and positions  256 x (1 + 24 + 32 + 32)                       3
scheduler queue       256 x 8                                        1
journal FIFO          512 x 256                                      8
rebuild buffer        170 x 3 x 72                                   2
====================  =============================================  ===

These 164 EBR and the MAC, arbiter, feature engine and bridge buffers make up the 187
of the units table.

Model checking
==============

Two Murphi models come before the arbiter and book RTL. murphi/ab_messages.m covers
the A/B messages with drops, duplicates, a dead feed, a silent feed and a new session
under skew. murphi/book_pipeline.m follows the arbiter and book update pipeline cycle
by cycle, with the instrument table, the rebuild replay and the scheduler's pending
bits. Both check ownership, data, order and deadlock, and make model runs them outside
CI. Every counterexample becomes a testbench scenario.

Growth to 560 trees
===================

The lane count is a parameter. 560 trees take 35 lanes of 16 trees. That adds 6 node
EBR and 3 leaf EBR (196 in total, 94 %), about 2,400 LUT4 for three lanes, and one
adder level, because 35 lanes need a sixth level where 32 need five. The extra level
adds one cycle of latency, which the 51-cycle margin absorbs. The occupancy per lane
stays 40 cycles, so the rate does not change. The bin broadcast then drives 35 lanes,
which spreads the cross-connect further across the die.

The model write bus and the image window hold 32 lanes only. The lane field of the
node and leaf addresses is 5 bits wide, and lane 32 of the node window would fall on
the first leaf address (0x10_8000 + 32 x 512 = 0x10_C000). The growth release widens
the lane field to 6 bits and moves the node and leaf windows to 0x12_0000 and 0x13_0000.
The design is closed again at that size before it is released.
