===========================
tenorite-gbdt specification
===========================

Design
======

tenorite-gbdt is the FPGA image of a tick-to-trade card. Ports A and B receive two
copies of the same multicast market feed over gigabit RGMII. The first copy of every
channel sequence number updates the book of one of 256 instruments and requests an
evaluation of that instrument. An evaluation computes 64 features from the book row,
bins them at the active model's split points, walks up to 560 trees of depth 5 and adds
their leaves to the model's base score. A score at or past one of the instrument's two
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

Clocks and resets
=================

=============  ==========  =========================  ================================  ===================
clock          frequency   source                     drives                            reset
=============  ==========  =========================  ================================  ===================
rx_a           125 MHz     RXC of PHY A on PCLKT6_0   MAC receive, filter, decoder A    rx_a, watchdog A
rx_b           125 MHz     RXC of PHY B on PCLKT6_1   MAC receive, filter, decoder B    rx_b, watchdog B
rx_c           125 MHz     RXC of PHY C on PCLKT7_0   MAC receive of port C             rx_c, watchdog C
tx             125 MHz     PLL0 CLKOP                 MAC transmit, timestamp counter   tx
tx_90          125 MHz     PLL0 CLKOS                 TXC of all three ports            tx
core           93.75 MHz   PLL0 CLKOS2                arbiter to order builder, loader  core
sdram          100 MHz     PLL1 CLKOP                 SDRAM controller, journal DMA     sdram
sdram_rd       100 MHz     PLL1 CLKOS                 SDRAM read-data capture           sdram
usb            60 MHz      PLL2 CLKOP                 USB FIFO bridge and its pins      usb
osc            25 MHz      clk_25m, bank 8 pin        PLL reference, reset control      none
=============  ==========  =========================  ================================  ===================

The reset column names the bit of the RESET register that resets the domain, and the
receive-clock watchdog that also holds a receive domain in reset. tx_90 has no logic of
its own and shares the tx reset, and osc runs only the reset control, which starts from
configuration and has no reset, so the design has eight clock domains. All of them are
treated as asynchronous to each other, including tx and core, which share PLL0. The
single exception is the sdram_rd to sdram transfer described under Crossings.

PLL0 and PLL1 take the 25 MHz oscillator on clk_25m, and PLL2 takes usb_clkout from the
USB bridge. CABGA554 bonds no PCLK or PLL input in the bottom banks, so both references
reach their PLLs through fabric routing. PLL2 is placed at the lower right corner
(EHXPLL_LR), three columns from the usb_clkout pad. nextpnr places PLL0 at the upper
left and PLL1 at the lower left corner, and the upper right PLL stays free.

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
PLL2  VCO     x12                                                       720 MHz
PLL2  CLKOP   12       usb       0 to usb_clkout at CLKI                60 MHz
====  ======  =======  ========  =====================================  =========

Every PLL uses CLKI_DIV 1 and feeds back from CLKOP (CLKFB_DIV 5 for PLL0, 4 for PLL1
and 1 for PLL2). With the zero phase of an output set at CPHASE = DIV - 1, tx_90 uses
CLKOS_CPHASE 6 and CLKOS_FPHASE 4, and sdram_rd uses CLKOS_CPHASE 10 and CLKOS_FPHASE 0.
The sdram_rd phase is derived under SDRAM. PLL2 takes its feedback from the usb global
network itself, through a DCCA in clock_gen, and the phase of the usb clock is derived
under USB FIFO bridge.

Every PLL stays within the limits of the device. The reference of 25 or 60 MHz lies
within the input range of 8 to 400 MHz, the phase detector runs at the reference
frequency (3.125 to 400 MHz), the VCO at 720 to 800 MHz (400 to 800 MHz) and every
output at 60 to 125 MHz (3.125 to 400 MHz). These ranges are those of the sysCLOCK PLL
Timing section of the ECP5 data sheet as quoted in "ECP5 FPGA Clock Generation"
(Project F, section ECP5 PLL Architecture), and the phase detector range is that of the
Project Trellis PLL calculator ecppll. nextpnr-ecp5 checks the VCO range of every PLL
when it derives the output clocks from the reference. A fine phase step is an eighth of
a VCO period and a coarse step a whole one, as ecppll counts them (CPHASE + FPHASE / 8
VCO periods from the primary output). The Lattice guide "ECP5 and ECP5-5G sysCLOCK
PLL/DLL Design and Usage Guide" was not available to check these figures against.

At 93.75 MHz one evaluation every 2 us leaves 187.5 core cycles. The gap window of
20 us is 1,875 core cycles.

Resets
------

Each domain has one active-high reset, asserted asynchronously and released through a
synchronizer on its own clock. The global reset comes from the power-on hold, rst_btn_n
and the locks of PLL0 and PLL1. The host can reset any single domain through the reset
register, and the receive-clock watchdog holds a receive domain in reset while its clock
is missing. The usb domain is also held in reset while PLL2 is not locked. usb_clkout
is missing while the bridge is not running, so PLL2's lock stays out of the global
reset, and the rest of the card runs without the bridge.

These rules hold for every domain.

* Every crossing resets both sides together. A reset of either domain clears both sides
  of the crossing, and both sides refuse transfers until both domains are released.
* No port accepts a transfer while the logic behind it is in reset.
* A request in flight across a crossing that resets completes with an error status
  (a register read or write, a counter snapshot) instead of hanging. A usb reset is
  the exception, because the bridge that would send the status is itself reset.
* A reset clears the counters kept in that domain.

The count of journal records offered to the core to sdram FIFO is the one exception to
the first rule. Neither reset clears it, because the sdram side needs its final value
after a core reset (see Journal).

==========  =========================================================================
domain      a reset of this domain alone
==========  =========================================================================
rx_a, rx_b  The frame in reception and every message in the feed FIFO are dropped,
            and a message the arbiter has partly read is discarded. The feed counts
            as down, so the arbiter does not wait for it and the other feed carries
            the session alone.
rx_c        The frame in reception is dropped and the port C counters are cleared.
tx          Orders in the order FIFO are discarded, never sent late. Their journal
            records still say the order was sent and their quantities are in the
            positions. A frame in transmission ends without its FCS. An order
            decided while the order FIFO is in reset is discarded and counted
            (ORDERS_DISCARDED), so scoring never stalls. Port C transmit stays in
            reset until the order template has arrived after the release. The
            timestamp counter restarts at 0.
core        Every evaluation in flight is discarded without a record or an order. The
            book rows are swept in 1,024 cycles (10.9 us) and the limit tables in 256.
            Every row becomes the clear row, gapped, with its sequence number unknown.
            The arbiter forgets E and the session. Control, configuration, limits and
            positions return to 0 (the PHY register to 0x70), the active bank becomes
            0 and the check state none, order ids restart at 1 and evaluation numbers
            at 0. Neither bank is valid until the host swaps in a whole checked
            image. Model RAM contents and the per-instrument conflation counts
            survive. Records in the core to sdram journal FIFO are lost and counted
            in JOURNAL_LOST. Feed messages wait in the feed FIFOs until the sweep
            ends, and register accesses are served during the sweep.
sdram       The ring becomes empty and the SDRAM is initialized again. Records in
            flight are lost, and records arriving meanwhile are dropped and counted
            at the core side. Only the first initialization after configuration
            waits 200 us. Later global or sdram resets initialize the SDRAM at once.
usb         The bridge forgets every command it has read, and a journal frame in
            transmission is cut. A command the core has already taken still runs
            to its end on the register bus and only its answer is dropped, so a
            write caught by the reset may have taken effect. The data pads stay
            driven until the edge that ends the last write strobe.
==========  =========================================================================

A RESET write holds each selected domain in reset for about 1 us. The request is held
for 32 core cycles, taken into the osc domain by two flip-flops, and the domain stays
in reset for 16 oscillator cycles (640 ns) after the request ends. The PHY reset pins
follow the global reset and the PHY register only, never a host reset of one domain.

A register write that resets core is answered with status 0x01 by the usb side, because
the crossing resets before the core can answer. Every command the bridge has passed to
the core when the reset starts is answered the same way, whether or not it took
effect, and later commands wait in the bridge until the reset ends.

An order whose record was made less than 2 us before a tx or core reset may be missing
on port C. No order frame appears twice.

The receive-clock watchdog runs in core. Each receive domain divides its clock by 16,
and core samples the top bit, because core cannot sample a bit that toggles on every
receive cycle. When no edge arrives for 64 core cycles (683 ns) the feed is down and
its receive domain, with both sides of its crossings, is held in reset. The domain is
released 1,024 core cycles (10.9 us) after edges return. A 2.5 MHz receive clock reads
as missing, and a 25 MHz one as present.

A domain reset is asserted from a register in the osc domain, and a receive reset also
from the watchdog in core, so its synchronizer is a crossing of its own beside those of
the Crossings table. The delay to the synchronizer's first register is bounded in the
same way. The synchronized resets of every domain but usb reach their registers
through global networks, because the core reset alone reaches about 45,000 flip-flops.

Scoring pipeline
================

An evaluation passes the feature engine and the scorer. Every hand-over is a valid and
ready handshake, and a stage accepts only when its input buffer is free, so a result is
never overwritten and a stall moves backwards to the scheduler.

The handshakes between core units pass through register slices, so that no valid or
ready crosses the die and feeds further logic in the same cycle. The admission, row
request, message, score and model write interfaces have a one-entry slice, which adds
a cycle and takes a transfer every second cycle at most, well above what each of them
carries. The feed words reach the arbiter through two-entry slices, which take a word
every cycle and add a cycle. A FIFO reset empties its slice and reaches the arbiter a
cycle later. A session restart reaches the book only once the message slice is empty,
so it still follows the last message of the old session.

=====================================================  =========  =======
stage                                                  occupancy  latency
=====================================================  =========  =======
feature engine, row read and 64 features               15         19
scorer, binning to score                               40         91
=====================================================  =========  =======

Cycles are core cycles. The feature engine latency runs from the admission handshake at
the scheduler to its first valid cycle and includes the admission and row request
slices and the book's 8-beat row read with the book free. The initiation interval
is 40 cycles, set by the node lanes, well inside 187. The feature engine holds two
evaluations. The scorer holds two past binning, and a third waits in binning with the
scorer's input not ready.

The feature engine reads the 32-word row in 8 beats of 4 words. The book guarantees
that the 8 beats are one consistent row that includes every update whose evaluation
request has been raised. The instrument's gapped mark, the as-of channel sequence
number and the arrival timestamp of the last applied message (row word 29) are read
with the row and travel with the evaluation, together with the evaluation number, the
bank and the level-0 prices used for the order. Feature 60 is the admitted instrument
number, because the row holds no instrument field.

The feature engine computes in 13 steps that start with the first beat of the row. A
step runs only when every beat before it is in the row register, so a late beat holds
the whole sequence. The result is valid one cycle after step 13 and occupies the output
until the scorer takes it, and the next evaluation starts its steps only then, which
sets the occupancy of 15 cycles. Its row may arrive meanwhile. The steps read beat b no
later than step b + 8, so the next row is admitted once the current one has reached step
6, which is when its beat 6 arrives if the book streams without a gap. The step and its
run enable are kept in one copy per group of registers (thirteen copies and the
control), and every copy follows the handshakes on its own from its own copy of the
admission valid and of the beat number, so that no enable has to reach across the
engine. Four of the copies write the output register, 16 features each, and each holds
its step 9 write enable in a register of its own. Each
copy of the admission valid is cleared by the ready of its own sequence copy, which
equals the engine's ready because every copy follows the same handshakes; the feature
engine testbench checks that equality in every cycle. The row
register and the beat sums are enabled straight from the book's one-hot beat strobes,
decoded a cycle ahead of the beat in three copies. They need no row count, because the
book sends a row only on the engine's request, which the feature engine testbench
checks at every beat. The evaluation's number, instrument and bank are taken from the
admission a cycle after the start, which is exact because no admission falls on a start
or the cycle after it, and nothing reads them before step 8.

Sums and differences are formed as soon as their operands are present. Those of the
level quantities, the trade quantity and the flow EMAs are registered as beats 1, 3, 4
and 5 arrive, and the cumulative depths and the mid price in steps 2 to 4. Every
subtraction is registered a step before the saturation or clamp18 test that follows it.
A DIFF feature has its difference in step 7, the tests of its high bits in step 8 and
its value in step 9.

The ratio features share five ratio units. Four take the eleven NORM features, one a
step, and the fifth takes the four level weights of one side in one step, because they
share the denominator CB3 or CA3. The total and the difference of every NORM feature are
in registers before its step, so a unit only selects among them. A unit forms flags of
the nine nibbles of the denominator, then selects the leading nibble and shifts both
operands by whole nibbles, and then shifts them by 0 to 3 bits while it addresses the
reciprocal table, one cycle each. The table of 1,024 stored entries in one EBR is read
at j and j + 1 on its two ports, and its output passes a register, because the EBR
output settles 5 ns after the clock. The products T[j] f and T[j + 1] f, the difference
that gives r and the product n' x r take a cycle each, so the product leaves 7 cycles
after the operands. T[1,024] = 65,536 is a constant that replaces the second port's
output for j = 1,023. The clamp of RATIO to -16,384 to 16,384 is not built, because no
operands with \|n\| <= d reach it (the feature unit test checks this for every m).

====  ================================================================
step  ratios started
====  ================================================================
2     bid_concentration
3     bid weights (CB3 is formed in step 2)
4     ask weights, level_imbalance_0 to 3
5     depth_imbalance_1 to 3, ask_concentration
6     flow_imbalance, trade_vs_top
====  ================================================================

MICRO multiplies the spread by the ratio of level_imbalance_0, which is the same ratio.
The microprice and VWAP products take 3 more cycles, for the product with the rounding
of the ratio as a separate term, the sum and the saturation, so the ask VWAP feature is
written in step 13. The VWAP sum is a carry-save sum whose carry chain stops at bit 21,
and its high part is added in the cycle of the saturation. The trade notional is formed
from four 16 x 16-bit products from step 5 on and written in step 13 with the trade
valid flag of beat 6. The engine uses 27 MULT18X18D (3 in each NORM unit, 10 in the VWAP
unit, 1 for MICRO, 4 for the notional) and 5 EBR. The exact arithmetic and its error are
given with the feature table in the interface reference.

Binning turns each 16-bit feature into a 9-bit code. A numeric feature is searched in
its 255-slot split table by an 8-step binary search (3 cycles a step) on one EBR read
port, so a model may use up to 255 split values per numeric feature. A categorical
feature indexes its table directly and reads a class number. The split tables take
2 banks x 64 features x 256 slots x 16 bits, which is 32 EBR at 1024 x 16 with two
features of both banks in each. The entry read for a comparison is registered in the
slices next to the compare logic.

Each of the 35 lanes owns 16 trees, one node RAM and one leaf bank. Trees are complete
binary trees in heap order, so a node's children are computed and never stored, and a
lane interleaves its 16 trees so that each tree's next node is needed 8 cycles after
the previous one. This is the processing element of "Lowering the Latency of Data
Processing Pipelines Through FPGA based Hardware Acceleration" (Section 4.3), which
interleaves 8 trees in a pipelined datapath that evaluates one level per iteration. A
lane reads two nodes a cycle, one per port of its node RAM (2 banks x 16 trees x 32
nodes x 36 bits, 2 EBR), which halves the paper's iteration count per tree. As in the
paper's Section 4.4, a tree must fit in one lane's memory, which the fixed depth of 5
guarantees. Node and leaf reads pass the EBR's output register, which keeps the
array's clock-to-out (4.8 ns against 0.8 ns from the register, speed grade 7) inside the
block and takes the place of a data register in the slices.

The run-time cross-connect between comparisons and trees is a copy of the 64 bin codes
in every lane port, held in eight 16 x 9 LUT RAMs (one per group of eight features, in
two halves so that the next evaluation loads while the current one walks). The codes
are loaded eight a cycle over a 72-bit bus that is registered once more in each group
of four lanes and written from there, and a walk starts 6 cycles after its load starts. A node's feature field reads
the group RAM and then selects one of the eight groups. This replaces a 64-way
multiplexer of 9-bit codes per port, which takes 486 LUT4 per port when synthesized
without wide multiplexers.

The leaf bank of a lane (2 banks x 16 trees x 32 leaves x 18 bits, 1 EBR) is read on
both ports. Each lane adds the leaves of its trees that lie below the tree count of the
walk's bank (see Model banks) and zero for the others, and a pipelined adder tree of six
levels over the 35 lanes adds the base score, as the compute unit of the paper (Section 4.2) sums its processing
elements. The score is saturated to 28 bits signed with an LSB of 2^-16. The order
builder compares it with the instrument's buy and sell triggers, read from the banked
trigger table with the evaluation's bank number.

Evaluation scheduler
====================

Every applied book update, live or replayed, requests an evaluation of its instrument.
A request raised by a replayed update sets the pending bit of its instrument but does
not enter the queue. The instrument joins the queue once when the rebuild closes, so a
replay takes no token while it runs and never delays other instruments' admissions.
A pending bit per instrument and a 256-entry queue of instrument numbers keep the
requests in arrival order. A request for an instrument that is already pending is
conflated and counted in total and per instrument. An admission clears the pending bit
before a request of the same cycle is looked up, so a request that meets the admission
of its own instrument is queued again and never lost.

Admission needs a token and a free feature engine. The bucket is full after a core
reset, gains one token every 187 core cycles and holds at most two, so two requests
can start together. An admitted evaluation takes the next evaluation number (0 after a
core reset) and the active bank of the admission cycle. A request is admitted 4 cycles
after it is raised when a token is free.

The token period is 187 cycles, which gives 93.75 MHz / 187 = 501,337 tokens a second.
A token rate of exactly 500,000 a second (187 and 188 cycles alternately) falls below
evenly spaced requests at 500,000 a second as soon as the oscillator runs slow. At
50 ppm slow it gives 499,975 tokens a second, so pending instruments accumulate by 25 a
second until all 256 are queued, and from then on every request waits about 256 token
periods (0.51 ms). One token every 187 cycles stays above 500,000 a second down to an
oscillator 2,670 ppm slow. Admissions may therefore exceed 500,000 a second by 0.27 %,
and conflation starts at 501,337 requests a second rather than at 500,000. The journal
and the USB link are sized for that rate.

Arbitration and sessions
========================

Every message carries a 64-bit channel sequence number and a 32-bit instrument
sequence number, and every packet carries a 16-bit session number. The arbiter keeps
the next expected channel sequence number E, which may be unknown, and the current
session, and looks at the head message of each feed.

* A head equal to E is passed and E advances by one. When both heads equal E, the head
  of A is passed and the head of B is dropped as a duplicate in the same decision.
* A head below E is a duplicate and is dropped.
* When both heads are above E, the numbers between were lost on both feeds. E moves to
  the lower head, and the gap is counted as unrecovered if E was known.
* When one head is above E and the other feed has nothing, the arbiter waits for the
  other feed for at most the gap window (1,875 cycles). A feed has nothing when it has
  no head, no partly read message and no word at its FIFO read port. A feed that is
  down or timed out is not waited for. A wait that expires counts a timeout, marks the
  other feed timed out and moves E as for an unrecovered gap.
* A head of a newer session restarts arbitration in that session once the arbiter's
  output register is empty, so the restart follows the last message of the old
  session. E becomes unknown and every instrument is marked gapped with its sequence
  number unknown. Timed-out marks are kept.
* A head of an older session is dropped and counted, but only when no head is newer.

A host restart (the arbiter's forget input) makes the arbiter forget the session and
E, ends a wait and cancels a decision that was found before it. The next head then
starts a session as after a core reset, except that its restart reaches the book and is
counted, because the book still holds rows of the forgotten session. Timed-out marks are
kept. The core holds the input low, so no register reaches it yet.

While E is unknown every head of the session counts as above E, so the session starts
by the rules above. With heads on both feeds E becomes the lower one, and with a head
on one feed only the arbiter waits for the other. The start of a session is not
counted as an unrecovered gap. Setting E from the first head alone would skip a number
that the other feed still holds. After a core reset the first head starts the first
session in the same way, without a restart pulse or count.

A session number that goes back, for example from 100 to 0, reads as older, and both
feeds are dropped as stale. The host then writes ARBITER, and the arbiter forgets its
session and E. The next head starts a session as after a core reset, and its restart
reaches the book and is counted like the restart of a newer session.

A session is newer when (new - current) modulo 2^16 lies between 1 and 32,767.

A feed is up while its receive clock is present, its receive domain is out of reset
and the PHY's in-band status reports link. The PHYs must therefore send RGMII in-band
status between frames. A feed that loses link while its clock runs keeps its FIFO, and
messages already committed there are still read.

A timed-out feed is waited for again once it delivers a message of the current session
at or above the rejoin threshold, even if that message is a duplicate. The threshold is
E as it stood 1,407 to 1,875 cycles earlier. E is sampled every 469 cycles into a
four-deep history and the oldest entry is used, because an exact delay line of E would
take 1,875 x 64 bits. A sample taken while E was unknown rejoins no feed. A feed that
trails the other by less than 1,407 cycles rejoins on its next message and covers the
next loss again. A feed that trails by more than 1,875 cycles never rejoins, and a
silent feed costs one window in total, also across restarts.

Heartbeats, unknown message types and instruments above 255 are sequenced like any
other message and advance E, but they do not touch a book.

The arbiter reads one 72-bit word a cycle from each feed FIFO. A message that can touch
a book has three words and a sequence-only message one. Each feed has two slots, the
head and the entry behind it. A message takes a free slot with its first word and is
complete with its last.

Every compare is registered. In every cycle each slot is compared with E, with E + 1
and with the rejoin threshold, and the word at the read port is compared in the same
way, so the compares of a slot always belong to its content and to the E of that
cycle. The session of a slot is compared a cycle ahead, with the session that the next
cycle will hold. The order of the two heads is registered from the heads themselves.

Passes and duplicates are decided at once from the compares of the cycle before. After
a pass, which moves E by exactly one, the E + 1 compares stand for the compares with E.
No pass or duplicate is decided in the cycle after a skip, a restart or a host restart,
or while a head of another session is present. Restarts, drops of older heads, skips,
waits and timeouts are found one cycle after the last change of a head, E or a mark
and are taken in the next cycle only if nothing changed in between. A word that reached
the other feed's read port meanwhile still stops a skip. The outcome of every decision
is the one that the rules above give for the heads and E of that cycle. The registered
compares are kept in one copy for the slow decisions and one beside each copy of the
fast decision, so that each decision reads registers placed next to its own view. Each
feed's copy of E is written in two halves of 32 bits, each enabled by a fast decision
copy of its own, so that no decision drives more than 64 enables. The
message register holds both heads whenever it is free and the choice of feed beside
them, so a fast decision reaches a single flip-flop. A wait ends a cycle after the
decision that ends it. That decision changed a head, E or a mark, so no slow decision
is taken in that cycle and no reader of the wait flag sees the late clear; the arbiter
testbench checks in every cycle that a late clear never falls in a cycle that could
take one. The wait timer counts while the registered wait flag is set and is cleared in
every cycle without a wait, so no decision reaches its enables; the expiry is taken
only while waiting.

A run of sequence-only messages therefore passes at one a cycle. A sequence-only
message advances E and is not sent to the book. A message that can touch a book reaches
the book handshake 6 cycles after its first word appears at the FIFO read port,
including the feed and message slices.

Feed FIFO
---------

A feed frame is at most 1,490 bytes plus FCS: 14 bytes of Ethernet, 20 of IPv4, 8 of
UDP, the 8-byte packet header and 45 messages of 32 bytes. A 46th message would need a
1,480-byte UDP payload, above the 1,472 bytes that a 1,500-byte MTU leaves. On the wire
a largest frame takes 1,514 byte times with preamble, FCS and inter-frame gap, which is
12.1 us.

The decoder writes a message that can touch a book as three 72-bit words and a
sequence-only message as one word, each as it completes, and the frame is committed at
its end only when FCS, length and header are good and all its messages were seen.
Otherwise it is dropped whole and counted. Because the arrival timestamp is known only
at the end of the frame, every frame takes one header word ahead of its messages,
holding the timestamp, the session and the frame's word count and written at commit.
The read side consumes the header and passes its timestamp and session beside every
word of the frame. It never decodes a word, because the RAM output leaves no time for
it at the core clock.

A commit moves the write pointer by a whole frame, which a Gray code cannot carry. The
committed pointer is therefore held in a register and announced to core with a toggle,
and core acknowledges it before the next value is sent. The read pointer moves one word
at a time and returns to rx in Gray code for the space check. The FIFO is 1,024 x 72
in 4 EBR. The space check keeps five words of margin, so 1,019 words are usable.

The FIFO is sized for two gap waits that follow each other without a timeout. A wait
ends when the other feed delivers the missing number, which can be just inside the
window of 20 us (B trailing A by 19 us), and a second loss on the waiting feed can then
start a new wait at once. Each window runs from the start of its own wait, so the
reader can be held for 40 us. The waiting feed's FIFO may already hold one whole frame
when the first wait starts. Because frames are committed whole and a largest frame
takes 12.1 us on the wire, at most floor(40 / 12.1) + 1 = 4 more complete before the
second wait ends. The FIFO must therefore hold 5 x 45 = 225 messages in 5 x 136 = 680
words, which leaves 339 words to spare. Every message is counted at three words, the
most it takes. Frames of one message take 4 words and 106 byte times (0.85 us), so 254
of them fit against the 49 that two windows can leave.

Book and rebuild
================

The book handles one message at a time. A passed message of an instrument below 256
with type level, trade or clear is sequenced as follows.

* While the instrument is gapped the message is not applied, and neither book counter
  counts it.
* While the sequence number is unknown, or at the expected number, it is applied.
* Above the expected number (signed 32-bit difference) it marks the instrument gapped
  and is counted.
* Below the expected number it is ignored and counted.

Every such message sets the sequence number known and raises the highest instrument
sequence number of the row (word 26). While the sequence number is unknown it sets the
highest number instead, so the first message after a core reset or a session restart
defines it even when it is below the old value. A gapped instrument is still evaluated
and journaled, but it sends no orders until the host rebuilds it. After a core reset
or a session restart every instrument is gapped with its sequence number unknown. A
restart marks the instruments in a 16-cycle sweep of a 256-bit register, and the mark
reaches the row with the next write of that instrument.

An applied update raises its evaluation request 3 cycles after the message handshake.
A normal update occupies the book for 5 cycles, a clear for 7. A row read takes 8
cycles and has priority over a waiting message.

A rebuild handles one instrument at a time.

1. The host opens the rebuild. Every later passed message of the instrument is copied
   into the rebuild buffer (170 messages, 2 EBR) instead of being applied. The book
   marks the row gapped when it diverts the first one. The register port never writes
   a row.
2. The host writes the row taken from its recovery source at instrument sequence
   number S into the staging registers and commits with S.
3. The book writes words 0 to 24 from staging in one operation (10 cycles), sets the
   expected number to S + 1 and keeps the highest number, or sets it to S while the
   sequence number is unknown (word 24 bit 30 clear), which a commit ends. The as-of
   words and the arrival timestamp are kept, because they name the last message the
   book itself applied. The book then replays the buffered messages, dropping those at
   or below S and stopping at the first that does not follow on. A message of the
   instrument that passes during the replay is appended to the buffer. After a session
   restart nothing is replayed (see "session restart during a rebuild" in Requests that
   meet, in the interface reference).
4. When the buffer is empty the rebuild closes. The mark is cleared only if the buffer
   did not overflow, the replay ran without a break from S + 1, no session restart or
   abort came before the cycle in which the close decides, and the final number (S if
   nothing was replayed) is at or above the highest number passed so far (signed
   32-bit difference). Otherwise the instrument stays gapped, and the host reads the
   buffered range and tries again. An abort in the deciding cycle is refused. A
   session restart in that cycle is left out of the close's status, and its own
   restart mark leaves the instrument gapped.

With "equal to the highest" in step 4, a snapshot that is ahead of the feed would never
clear, and without the highest number at all a quiet buffer would clear a row that is
behind a passed message. Replayed messages are applied like live ones and raise
evaluation requests, which the scheduler holds until the close, while the row write
itself raises none. The rows they produce are
still gapped, and the gapped mark travels with every evaluation, so an evaluation that
read a gapped row never orders, even if the mark clears before it reaches the order
builder.

The replay runs only in book cycles that no row read, live message, commit or close
needs. A replay step, a commit or a close also starts only while no live message or row
read is due. A feed FIFO announces a frame 8 cycles before the frame's first message can
reach the book, and a message is due from the cycle after the announcement until 3
cycles after the arbiter has taken the last word waiting in either feed FIFO. A row read is due for 6 cycles
after an applied live update raises its request, and while an admission waits for the
feature engine. A commit that finds a message or row read due in its read or latch
cycle is withdrawn, before it writes anything, and started again.

A passed book message and its duplicate on the other feed keep the replay waiting for
at most 9 cycles (6 in the book, 3 words at the arbiter), plus 18 cycles for each frame,
and a frame of n messages takes at least 56 + 24n cycles to arrive. A row read with the
wait before it takes 11 cycles per evaluation. At least 1 - 9/24 - 11/187 = 56 % of book
cycles therefore stay free. Replay steps follow each other every 7 cycles (8 for a
clear) while the book is free, because the next head is fetched once a step has
started, so a full buffer replays in at most 170 x 8 / 0.56 = 2,429 cycles (25.9 us).

An instrument that receives r messages a second fills the buffer 170 / r seconds after
the open (1.7 ms at 100,000 a second). The host must commit within that time, or the
rebuild fails with the overflow bit set in REBUILD_STATUS.

Model banks
===========

Split tables, feature kinds, node RAMs, leaf banks, triggers and the base score exist
once per bank. Each evaluation takes the active bank at admission and carries it
through every stage, so stages working on different evaluations may read different
banks.

The loader writes only the shadow bank and executes image writes, checks and swaps one
at a time in bus order. A RAM owner accepts a write in a cycle in which its own read
ports do not need that RAM. The scorer takes a node or leaf write once its lanes have
had no code load for 53 cycles, which took at most 94 cycles at full rate, and every
write is accepted within 187 cycles.

A swap is accepted only when the shadow image has passed its check and no evaluation
of the shadow bank is still in the scorer. It takes effect between two admissions.
Every evaluation admitted before the swap is answered uses the old bank, and every one
after uses the new. The loader counts the evaluations of each bank from admission to
the scorer's output, and while the former active bank still has some it refuses writes
to it. The check state returns to none at every swap.

Each bank also holds the image's tree count, 1 to 560. Trees at or above the count of
an evaluation's own bank add zero to its score, whatever their node and leaf entries
hold. The count applied is never the active bank's, which changes at a swap while
evaluations of the former bank are still in the lanes. The loader forwards the count
item to the scorer as a model write, the scorer keeps one count per bank, and each
group of four lanes registers a copy from which every lane derives the number of its
own trees that count in each bank. A 512-tree image therefore needs no writes to
lanes 32 to 34. Neither count is cleared by a core reset, like the RAM contents.

EBR contents are zero after configuration, and the design never clears a bank, so a
bank can hold trees of any earlier image. An image must therefore write every node
word and leaf of every tree below its count, zeros included, with the split tables of
the features that those trees read, every kind, every trigger, the base score and the
count. Only the first image that a bank receives
after configuration may skip entries that are zero. Writing only what the bank's
previous image may have set is not enough (review G1): a tree that a 560-tree image
set, that a 512-tree image then left alone above its count, and that a later 560-tree
image holds as all zero would keep the first image's leaves. A core reset makes bank 0
active with the check state none and keeps the RAM contents.

A bank is valid once a checked image has been swapped into it. Configuration and every
core reset make both banks invalid, because a core reset can leave a partly written
image in bank 0 and make it active. The loader keeps one valid bit per bank. An
evaluation of an invalid bank still passes the scorer, but the order builder does not
use its score, and its journal record carries the no-model flag and a score of 0. The
builder reads the valid bit of the evaluation's bank when it takes the score. A swap
into a bank waits until the bank has drained, so that bit is the one that held at
admission. STATUS bit 13 shows the valid bit of the active bank.

Orders and limits
=================

The order builder decides once per evaluation, 5 cycles after it takes the score from
the score slice. A
buy is triggered when the score is at or above the buy trigger, a sell when it is at or
below the sell trigger. The image check refuses a buy trigger at or below the sell
trigger, so at most one side fires. An evaluation of an invalid bank (see Model banks)
triggers nothing, sends no order and is counted in NO_MODEL. A triggered order is
blocked, in this order of precedence, when:

1. the evaluation's gapped mark is set,
2. orders are disabled globally (CONTROL bit 0) or for the instrument,
3. the opposite level-0 quantity of the row read is zero (a buy pays ask0, a sell
   receives bid0),
4. the position after the order, with buys positive and sells negative, would exceed
   the position limit in absolute value.

The position is kept in 33 bits and the limit check is made in 34 bits, so any
unsigned 32-bit limit is exact. A sent order adds its signed quantity to the position
and takes the next order id (1 after a core reset). Each blocking cause has its own
counter, and every decision is journaled with its outcome.

The order builder hands the whole 256-bit order to the order FIFO in one cycle. The
order FIFO to tx holds 16 orders. The payload waits in a 32-entry store beside it, and
the FIFO itself carries no data, so its read decision loads only its own pointers. The
tx side reads the entry of the next order into a register on every edge, which needs
no enable, and the entry has settled long before the FIFO shows the order.

Journal
=======

Every decision makes a 32-byte record. While journaling is enabled (CONTROL bit 1) the
core offers it to the journal path, and a record that finds the path full is dropped
and counted at the core side, so scoring never waits for the journal. The USB bridge
sends a record in a 33-byte frame.

The records cross from core to sdram through an asynchronous FIFO of 512 records and
are kept in a ring of 2^20 records in the 32 MB SDRAM. The DMA writes them in order and
advances its write pointer only when a record is completely written, and the drain reads
them in order into an asynchronous FIFO of 4 records to usb. A record is never
overwritten before the drain has read it, and when the ring is full the DMA waits.
JOURNAL_LEVEL shows the ring's fill level through a configuration handshake.

Both journal FIFOs register their full and empty flags, so the flags free a slot or show
a record a cycle later than a compare of the pointers would. The DMA registers its write
and read requests, and its pointers and level follow an accepted access a cycle later.
This is safe because the SDRAM controller is busy for at least 20 cycles after it
accepts an access. A read is started only while the drain FIFO has room and no other
read is on its way, so a record read from the ring can be lost only to a reset.

A core reset loses the records held in the core to sdram FIFO. The core counts the
records it puts into the FIFO in a 10-bit register that its own reset does not clear,
and the count crosses to sdram as a Gray code. The sdram side counts the records that
leave the FIFO, and when the FIFO goes into reset it adds the difference to JOURNAL_LOST
four cycles later, once the final count has crossed. The two counts are aligned in the
first cycle after an sdram reset, because the FIFO takes no record during its hold of
eight cycles. JOURNAL_LOST is kept in the sdram domain and read through a snapshot.

At 501,337 evaluations a second the journal fills at 16.04 MB/s and the ring holds
2^20 / 501,337 = 2.09 s. On the USB side each record is a 33-byte frame, so the host
must drain at least 16.5 MB/s. The bridge writes at most one byte every second usb
cycle (30 MB/s), so the journal uses 55 % of it. The SDRAM carries the write and the
drain, 32.1 MB/s of its 200 MB/s.

Latency and rate
================

The table follows an order from the first message of a frame with the scorer idle,
when the next message of the same frame can touch a book. That message reaches the book
while the evaluation is admitted, and the row read waits until its update is done.

=============================================  ===================  ======
step                                           cycles               ns
=============================================  ===================  ======
receive PHY (allowance, assumed)                                    400
last FCS nibble at the pins to frame commit    4.5 rx               36
commit to the first word at the FIFO read      1 rx + 6 core        72
arbiter, three words to the book handshake     6 core               64
book update to evaluation request              3 core               32
scheduler, request to admission                4 core               43
feature engine with row read                   19 core              203
row read behind the frame's next book message  3 core               32
scorer                                         92 core              981
score slice, trigger, limits and decision      6 core               64
order FIFO to TXC at the pin                   7.25 tx              58
transmit PHY (allowance, assumed)                                   200
total with the scorer idle                     5.5 rx + 139 core    2,185
                                               + 7.25 tx
=============================================  ===================  ======

Each line ends at the clock edge that starts the next. The last FCS nibble is taken on
the falling edge of RXC, half a cycle ahead of the rising edges that follow it. The
commit line is a bound. The commit toggle leaves one rx cycle after the commit and is
sampled by the first core edge after it, up to one core cycle later, and the first
word is handed to the arbiter's feed slice five core cycles after that. The scorer
line runs from the feature handshake to the score handshake. The transmit line runs
from the write of the order FIFO to the rising edge of TXC, which tx_90 places 2 ns
after TX_CTL changes. It includes up to one tx cycle for the first edge that samples
the write pointer.

The row request reaches the book 9 cycles after the first message's handshake. The
next book message of the frame was accepted 6 cycles after it, and the book finishes
an update it has started before it reads a row, so the read starts 3 cycles late. A
clear occupies the book 2 cycles longer than an update, so a clear as either message
adds 2 more cycles, a figure derived from the book's occupancy and not measured. A
first message with no book message behind it in its frame takes 2,153 ns. The PHY
allowances stand until the PHYs' data sheet figures replace them.

The table gives the 560-tree design. With 32 lanes the scorer took 91 cycles and the
total was 2,174 ns, and the short testbench measured 2,130 to 2,170 ns for the 16
orders of this case in burst_frames on 594980f, and the full-length run 2,173 ns at
worst on 6d452a9. A trace of that short run confirmed every line (the run record
Latency of the idle case). With 35 lanes the short run measured 2,183 ns at worst on
ee6fa27 (runs/testbench_560.md).

The bound holds for every evaluation that finds a token and has at most one other
evaluation ahead of it in the scorer. Each evaluation ahead adds 40 cycles. An order
that finds port C busy with the previous order starts when that one ends, 784 ns after
it started (8 bytes of preamble, 78 bytes of frame and FCS and 12 bytes of gap).

A message waits for the messages ahead of it in its frame. A sequence-only message
ahead costs one cycle. A message ahead that can touch a book takes 3 FIFO words and
then occupies the book for 5 cycles (7 for a clear), whether or not it is applied, and
the arbiter reads on meanwhile. A message with s sequence-only and b book messages ahead
of it therefore reaches the book at most s + 7b cycles later than the first message of
its frame. A book message ahead that raises an evaluation also puts the message outside
the covered class once a second evaluation is ahead of it.

=====================================================  ==============  ======
case                                                   latency (ns)    margin
=====================================================  ==============  ======
scorer idle, first message of its frame                2,185           815
one evaluation ahead in the scorer                     2,612           388
second order from the first two messages of a frame    2,969           31
scorer idle, s sequence-only and b book messages       2,185 + 10.667  s + 7b <= 76
ahead                                                  (s + 7b)
=====================================================  ==============  ======

With the update last behind 44 sequence-only messages, and so with no book message
behind it, the order leaves at 2,153 + 44 x 10.667 = 2,622 ns with the scorer idle.
Every position of a largest frame stays within 3 us while at most 5 of the messages
ahead can touch a book. Book messages that raise no evaluation (a gapped or diverted
instrument, a number below the expected one, a conflated request) can stand ahead in
larger numbers, and a message behind more than 5 of them may miss the bound, which
stays open under W9 of the design review. A second order of one frame keeps the bound
only when the first order came from the frame's first message, which is recorded as V8.
Any later second order starts at least 784 ns after the first, because it waits for
port C.

An update that finds the book busy waits. A row read (8 cycles) belongs to the
evaluation ahead, so that wait falls inside its 40 cycles. A replay step or a close
never delays the covered class, because neither starts while a message or row read is
due (see Book and rebuild) and each ends within the 8 cycles of look-ahead. A commit
that started 2 cycles before a frame was announced is past its withdrawal point and
can delay the frame's first message by 1 cycle (11 ns), which the margin covers. With
a replay of 168 buffered messages, a third of them clears, the second order from the
first two messages of a frame left at 2,967 ns at worst and an order with nothing
ahead of it at 2,183 ns (replay_pair, full-length run of 7b10285).

A third evaluation in a burst finishes near 3,040 ns even with a token and is outside
the bound. A request that waits for a token adds up to 187 cycles (1,995 ns). The
testbench reports the worst latency of the covered class against 3 us and the other
classes separately.

Both feeds are decoded at line rate, one 32-byte message per 24 core cycles per feed.
The arbiter takes a sequence-only message every cycle and a book message every 3
cycles, so it keeps up with both.

Crossings
=========

================  ================  ===================================  ===============================
from              to                traffic                              structure
================  ================  ===================================  ===============================
rx_a, rx_b        core              decoded messages with arrival time   feed FIFO, commit toggle, Gray
                                                                         read pointer
rx_a, rx_b, rx_c  core              link status                          two-flop synchronizers
rx_a, rx_b, rx_c  core              receive clock divided by 16          clock watchdog
rx_a, rx_b, rx_c  core              counter snapshots                    request and acknowledge
core              rx_a, rx_b, rx_c  feed filters, card MAC               configuration handshake loaded
                                                                         at a commit, one per
                                                                         destination
core              tx                order template                       configuration handshake loaded
                                                                         at a commit
core              tx                orders                               asynchronous FIFO, 16 orders,
                                                                         payload in a 32-entry store
tx                rx_a, rx_b, core  timestamp (8 ns)                     Gray-coded counter, one per
                                                                         destination
core              sdram             journal records                      asynchronous FIFO, 512 records
core              sdram             journal records offered              Gray-coded counter, kept
                                                                         through core resets
sdram             usb               journal records                      asynchronous FIFO, 4 records
sdram             core              journal fill level                   configuration handshake
sdram             core              JOURNAL_LOST                         request and acknowledge
usb               core              commands                             asynchronous FIFO, 16 commands
core              usb               responses                            asynchronous FIFO, 16 responses
core              osc               reset requests                       held 32 core cycles, two-flop
                                                                         synchronizer
all domains       core              reset state                          two-flop synchronizers
sdram_rd          sdram             read data (SDRAM ring)               timed transfer, 6.25 ns
================  ================  ===================================  ===============================

A crossing connects one source to one destination. A reset of a destination clears
only its own crossings, and a common source (the timestamp counter, the core
registers) is reset only by its own domain. A configuration handshake sends its value
again after a reset of either side. PLL2 adds no crossing, because the whole usb
domain, its I/O registers included, runs on PLL2's CLKOP.

The feed filters, the card MAC and the order template are written as several register
words and cross whole. The register bus holds the staged words, and a write of
NETWORK_COMMIT sends a one-cycle strobe per selected setting. The handshake registers
the strobe beside its source register and then loads the whole value in one cycle, so
it only ever sends a committed value. The strobe and the source register are core
registers, so the commit adds no crossing register and each crossing keeps its names
(filter_a, filter_b, card_mac and order_template). The bus accepts its next request
only after the answer, so a staged word cannot change in the cycle after the strobe.
Every other host setting is used in core only or is a single word used whole, as the
reset requests are.

The IPv4 header checksum of the orders is formed in core from the staged addresses and
crosses with the template, so an order never pairs new addresses with an old checksum.
Its pipeline settles 4 cycles after an address write, and the commit strobe lands at
least 6 cycles after the last write, because the bus answers each write before it
takes the next. The settings unit test checks the checksum of every template that
arrives at tx.

Every asynchronous crossing is bounded in the routed design. The delay from the source
register to the first synchronizer register must stay below the period of the faster
of the two clocks (8 ns with rx or tx, 10 ns with sdram, 10.67 ns between core and
usb). For Gray pointers and counters this keeps the bits of one value within one
sampling period.

The sdram_rd to sdram transfer is not synchronized. The capture registers on sdram_rd
feed registers on the next sdram rising edge, 6.25 ns later. nextpnr does not relate
the two PLL outputs, so this path is checked from the routed delay report.

Hold
====

nextpnr gives the global clock networks zero delay, so the hold figures of a routed seed
leave out the skew between two sinks of one network. The Trellis interconnect data of
speed grade 7 hold 368 delay classes, all for general routing, slices and block RAM. None
covers a wire of the global networks and the cell data have no global buffer, so no
skew figure can be derived from them. The skew between two sinks of one network is
therefore bounded at 0.30 ns (assumed), and every register-to-register path of a domain
must arrive at least its hold time plus 0.30 ns after the clock edge.

A path from a flip-flop to a block RAM in the slice beside it has almost no route. A
flip-flop's clock to Q delay is at least 0.378 ns, and the block RAM's hold times differ
by input. An input whose hold time exceeds 0.078 ns meets the bound only through its
route, and a DIB input reached from the neighbouring slice at 0.456 ns missed it by
0.072 ns on earlier routes. After synthesis, flow/ram_hold.py therefore puts buffer
LUTs (LUT4, at least 0.176 ns each) between every flip-flop and the block RAM inputs it
drives straight, as many as that input needs to keep the bound with no route at all.
The LUTs of one flip-flop form a chain that its RAM inputs share, and the placer may put
them anywhere. The figures come from the Trellis cell data of speed grade 7.

=====  =========  =======================  ===========  ===================
input  hold (ns)  margin with no LUT (ns)  buffer LUTs  margin with them
                                                        (ns)
=====  =========  =======================  ===========  ===================
ADA    0.003      0.375                    0            0.375
DIA    0.028      0.350                    0            0.350
CEA    0.061      0.317                    0            0.317
CEB    0.065      0.313                    0            0.313
ADB    0.093      0.285                    1            0.461
WEA    0.095      0.283                    1            0.459
CSA    0.178      0.200                    1            0.376
DIB    0.228      0.150                    1            0.326
CSB    0.350      0.028                    2            0.380
WEB    0.357      0.021                    2            0.373
=====  =========  =======================  ===========  ===================

The margin is the earliest arrival with no route, less the hold time, and must reach
0.30 ns. OCE and RST have no hold time. The step works on the netlist, so new RAMs and
new registers beside them are covered without a change to the RTL, including the
35 lanes of Growth to 560 trees and the lane registers that the floorplan will place
beside their RAMs. The script stops when a netlist has no flip-flop or no block RAM, or
already holds its LUTs.

tools/check_hold.py checks every routed seed. It fails on any endpoint whose earliest
arrival, less its hold time and the skew bound, is below zero. It also lists the block
RAM inputs that a flip-flop still drives straight, counts those whose margin with no
route is below the bound (exposed), and fails when the route leaves one of them below
zero. On seeds 2 and 3 of 401453c no input is exposed, and every block RAM input keeps
at least 0.128 ns after the bound (run record Hold at the block RAM inputs). The skew
bound itself stays assumed, and register-to-register paths between slices (hold
0.268 ns) and the write inputs of LUT RAM (up to 0.320 ns) still rely on their routes
for part of it.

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
than the data by the insertion difference. Without an input delay the hold required at
the pins is 3.0 ns, more than the PHY gives, so RXD and RX_CTL pass a DELAYG in its
SCLK_CENTERED mode, which needs 0.52 ns of setup and 0.52 ns of hold at the pins. These
figures stand for the ECP5 and ECP5-5G Family Data Sheet, External Switching
Characteristics (general I/O pin parameters and generic DDRX1 inputs centred at the
pin, on a primary clock from a PCLK pin), and are marked assumed until they are
checked against that document. The routed report cannot replace them, because it
gives the global network no delay and so cannot show the insertion.

On transmit, data leave ODDRX1F registers on tx and TXC leaves an ODDRX1F on tx_90, so
the clock edge sits 2.0 ns after each data edge. With 0.5 ns of skew between outputs of
one bank (assumed) the PHY sees 1.5 ns of setup and of hold against its 1.0 ns
requirement (assumed). Port C's MAC keeps TX_EN and the falling-edge TX_CTL value (TX_EN
xor TX_ER) in registers of its own, which feed the output registers with no gate
between, because the MAC is placed by the order builder and its path to the pins can
cross the die (5.7 ns of route on seed 4 of 6d452a9).

SDRAM
-----

sdram_clk leaves an ODDRX1F in phase with sdram. Command, address and mask leave
ODDRX1F cells that change on the falling edge of sdram, so they change 5 ns before the
SDRAM samples them and stay 5 ns after, which covers the SDRAM's 1.5 ns setup and
0.8 ns hold (assumed) with up to 3.5 ns of skew. The CAS latency is 3. Until the ring
is placed in the top level the SDRAM pins are held idle.

The data pins' IOLOGIC holds the read capture on sdram_rd, and an IOLOGIC takes one
clock, so write data and the output enable leave fabric registers. These registers
load on the falling edge of sdram from a rising-edge stage, which keeps the
controller's timing, and their route to the pads adds to the half cycle. Every pad
has its own enable register, so that each is placed next to its pad. The margins
at the SDRAM follow from the lag of the data behind the forwarded clock at the pins,
with 0.5 ns of skew between outputs (assumed).

* setup = 10 ns - latest lag - 0.5 ns - 1.5 ns
* hold = earliest lag - 0.5 ns - 0.8 ns

The routes of seed 2 of the fifth place and route gave these lags for the registers
on the rising edge, and the falling edge adds 5 ns to each.

=============  ============  ================  =========  ========
pins           launch        lag (ns)          setup      hold
=============  ============  ================  =========  ========
write data     rising edge   1.072 to 2.793    5.207      -0.228
output enable  rising edge   0.557 to 1.977    6.023      -0.743
write data     falling edge  6.072 to 7.793    0.207      4.772
output enable  falling edge  5.557 to 6.977    1.023      4.257
=============  ============  ================  =========  ========

Setup is now the narrow side. It holds while the route from a falling-edge register
to its pad is at most 0.2 ns longer than those routes, and the routed budget of every
seed (tools/interface_budget.py) shows whether it does. Left to the placer, the output
enable missed by 0.669 ns on seed 2 of ad92960, so the floorplan binds each of these
registers to the slices beside its pad. On the four seeds of 6d452a9 the write data
then keep 2.099 to 2.278 ns of setup and the output enable 1.838 to 2.009 ns, with at
least 3.730 ns of hold.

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

The usb domain runs on CLKOP of PLL2, which takes usb_clkout as its reference. The
bridge logic, the usb sides of the journal, command and response crossings and the I/O
registers of the bridge pins are all clocked by that one output, so nextpnr times the
whole domain as one clock and no crossing is added. Data, RXF_N and TXE_N are captured
in IDDRX1F cells on the falling edge. The data leave ODDRX1F cells on the rising edge,
and RD_N, WR_N and OE_N leave output flip-flops of the I/O logic (OFS1P3BX), which are
high from configuration and load on the rising edge.

The figures at the pins are listed below. Times run from the CLKOUT edge at the card's
pin, and the board delay is the same on the clock and on the data, so it cancels on
inputs and counts twice on outputs.

===============================================  ======================  ========
figure                                           value                   source
===============================================  ======================  ========
bridge output delay after CLKOUT                 1.0 to 7.15 ns          assumed
bridge input setup and hold at CLKOUT            8.0 ns and 0 ns         assumed
board delay, each way                            0.5 ns                  assumed
LVCMOS33 input buffer (b)                        0.956 to 1.055 ns       Trellis
LVCMOS33 output buffer                           1.903 to 2.433 ns       Trellis
ODDRX1F clock to output                          0.861 to 0.865 ns       Trellis
OFS1P3BX clock to output                         1.109 ns                Trellis
IDDRX1F setup and hold                           0.353 ns and 0.215 ns   Trellis
route between a pad and its I/O register (r)     about 0.05 ns           nextpnr
===============================================  ======================  ========

Let p be the time of the usb edge at the I/O registers, and p = b + q, where q is the
delay from the output of usb_clkout's input buffer to the I/O register clocks. The
data pins pass the same buffer, so b drops out of the input conditions.

* Input setup: p + 8.333 >= 7.15 + b + r + 0.353, so q >= -0.83 + r.
* Input hold: p + 8.333 <= 17.667 + b + r - 0.215, so q <= 9.12 + r.
* Output setup: 1.0 + p + 1.109 + r + 2.433 <= 16.667 - 8.0 on the strobes, so
  q <= 3.07 - r with b at 1.055 ns. The data keep 0.24 ns more.
* Output hold: 1.0 + p + 0.861 + 1.903 >= 0, which holds for any q above -4.7 ns.

q must therefore lie between -0.78 and 3.02 ns, a window of 3.80 ns centred on 1.12 ns.
A rising-edge capture would hold only for q up to 0.78 + r, which leaves no room for
the route to a clock network, and is not used.

Fed straight from the pad, usb_clkout reached the I/O registers through fabric and a
global network with q = 2.634 to 3.226 ns on the committed route of 6d452a9. q moved
with the route (1.266 to 3.655 ns over the routes recorded before) and reached past the
top of the window, and nextpnr gives the global network no delay at all, so its real
insertion came on top. PLL2 removes both terms. It feeds CLKOP back to CLKFB through
the usb global network itself and aligns CLKFB with CLKI, so

  q = r_ref - r_fb + r_io

where r_ref is the route from usb_clkout's buffer to CLKI, r_fb the route from CLKOP
through the usb network to CLKFB and r_io the route from CLKOP through the same network
to the I/O registers. The two last share the path from the PLL to the DCCA (0.15 ns in
nextpnr) and the network, and in the device they differ only by the network's skew
between the corner of PLL2 and the bridge pins beside it, so q = r_ref. With PLL2 at
the corner beside the pad, nextpnr routes usb_clkout to CLKI in 0.86 to 0.97 ns (a
design of the bridge pins and PLL2 alone), which leaves 1.6 ns of input setup and
2.0 ns of output setup. The whole design routed it in the same time on three seeds of
9b47119 and in 0.97 to 1.14 ns on a fourth (Interface timing budgets, section USB clock
from PLL2).

The centre of the window lies 0.21 ns later. An output of PLL2 with a phase setting
would reach it in one fine step of 0.174 ns (VCO 720 MHz), but the usb logic needs
that output on a global network, and a separate network for the feedback would be the
seventeenth. The design uses all 16 of the device, and nextpnr stops in its global
placement on a test design with 17. The feedback therefore runs on the usb network,
whose own phase the PLL cancels, and the phase setting stays at zero. Against the
committed route of 6d452a9 the outputs leave 1.8 to 2.3 ns earlier. That advance comes
from the PLL's compensation of the fabric route and of the global network.

tools/interface_budget.py follows the usb clock of every I/O register back to PLL2 and
computes q from the routed r_ref, r_fb and r_io of each seed and from the phase
settings in the netlist, so a longer route to CLKI shows in the margins. The PLL's
static phase offset and output jitter are not modelled, because no data sheet figure
was at hand. PLL2 starts the usb clock some reference cycles after usb_clkout, and
until its first edge the I/O registers hold their configuration value, which is high
for the strobes.

The output enable of the data pads leaves a fabric register, which drives the pads' T
input with no gate in between. Its route cannot meet 8.67 ns, so the bridge enables
the pads one cycle before its first write strobe and the enable must reach the bridge
within 16.67 + 8.67 = 25.33 ns of the CLKOUT edge. On seed 2 of the fifth place and
route the enable, then still behind a gate, reached the bridge 10.49 ns after CLKOUT
at the latest, which leaves 14.84 ns. The bus is handed over as follows.

* Writes. The pads are enabled two cycles after OE_N rises at the earliest, which
  leaves the bridge a turn to let go of the bus. They stay enabled between strobes and
  are released on the edge that ends the last strobe or later.
* Reads. The pads are released at least a cycle before OE_N falls, so the card never
  drives while the bridge may.
* Reset. The enable register takes the usb reset as data, on the same edge that ends a
  write strobe in flight, so the data stay driven until the bridge has taken it.

Because TXE_N is seen only through the falling-edge capture, the card writes a byte at
most every second cycle. It then knows whether the bridge took the previous byte
before it commits the next, and a refused byte is written again in order. The cycle of
lead before a burst of writes leaves this rate unchanged within a journal frame.

Pins and banks
==============

Every port sits in a bank whose supply matches its I/O standard. The RGMII ports and
the PHY management pins run at 2.5 V in the two left banks, and the SDRAM, the USB
bridge and the board pins run at 3.3 V. Banks 0 and 1 carry no port and are planned at
3.3 V. The pin, bank and I/O standard of every port are listed under Pins in the
interface reference. Both that table and the bank table below are generated from
constraints/tenorite.lpf and the Trellis database by tools/check_pins.py
(``--table`` and ``--bank-table``), and ``make check-pins`` fails when either differs.

.. bank table begin

====  =====  ===========  ====  ================================================  ===============
bank  VCCIO  IO standard  pins  ports                                             side of the die
====  =====  ===========  ====  ================================================  ===============
0     3.3 V  LVCMOS33     0     none                                              top
1     3.3 V  LVCMOS33     0     none                                              top
2     3.3 V  LVCMOS33     21    sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n,    right, upper
                                sdram_cas_n, sdram_we_n, sdram_ba[1:0],
                                sdram_a[12:0]
3     3.3 V  LVCMOS33     18    sdram_dqm[1:0], sdram_dq[15:0]                    right, lower
4     3.3 V  LVCMOS33     14    usb_clkout, usb_data[7:0], usb_rxf_n, usb_txe_n,  bottom, right
                                usb_rd_n, usb_wr_n, usb_oe_n
6     2.5 V  LVCMOS25     24    rgmii_a_rxc, rgmii_a_rx_ctl, rgmii_a_rxd[3:0],    left, lower
                                rgmii_a_txc, rgmii_a_tx_ctl, rgmii_a_txd[3:0],
                                rgmii_b_rxc, rgmii_b_rx_ctl, rgmii_b_rxd[3:0],
                                rgmii_b_txc, rgmii_b_tx_ctl, rgmii_b_txd[3:0]
7     2.5 V  LVCMOS25     17    rgmii_c_rxc, rgmii_c_rx_ctl, rgmii_c_rxd[3:0],    left, upper
                                rgmii_c_txc, rgmii_c_tx_ctl, rgmii_c_txd[3:0],
                                phy_mdc, phy_mdio, phy_rst_n[2:0]
8     3.3 V  LVCMOS33     7     clk_25m, rst_btn_n, led[3:0], usb_siwu_n          bottom, left
====  =====  ===========  ====  ================================================  ===============

.. bank table end

Floorplan
=========

The bank table fixes where each interface meets the die. The block RAM sites lie in
four rows of 52 (Y22, Y46, Y70 and Y82) and the multipliers in three rows (Y10, Y34 and
Y58), at the columns listed in flow/floorplan.py. The script binds 204 block RAMs and
multipliers and the 32 SDRAM data registers to fixed sites before placement, and the
placer arranges every other cell around them. Left free, the static placer spread the
four EBRs of port A's feed FIFO over 67 columns, put those of port B more than 100
columns from its receive pins, and scattered the journal ring and the feature engine's
tables and multipliers across the die.

The first groups tie a unit to its pins or to each other.

=====================================  ======  ===============================================
group                                  cells   sites
=====================================  ======  ===============================================
feed FIFO, port A                      4 EBR   row 46, columns 4 to 10, beside the A and B
                                               receive pins on the left edge
feed FIFO, port B                      4 EBR   row 46, columns 13 to 19
book rows and rebuild buffer           18 EBR  row 46, columns 22 to 60, right of the feed
                                               FIFOs
scheduler queue and conflation counts  2 EBR   row 46, columns 62 and 64
journal ring                           7 EBR   row 70, columns 105 to 118, beside the SDRAM
                                               data pins on the right edge
reciprocal tables                      5 EBR   row 22, columns 51 to 75
NORM and MICRO multipliers             13      row 10, columns 49 to 78, each ratio unit's
                                               together
VWAP and notional multipliers          14      row 34, columns 49 to 82
SDRAM data and output enable           32 FF   the slices nearest each data pad, one register
registers                                      per slice, each tile holding registers of one
                                               clock and set or reset only
=====================================  ======  ===============================================

The scorer takes 137 of the 185 EBR and 33,000 of the 62,000 flip-flops. Its RAMs are
bound by unit, so that each lane's logic lies between its own RAMs and its neighbours
in the adder tree. Within a lane group each lane takes three neighbouring sites, its leaf
bank and then its two node EBRs, and the lanes follow in order.

=================================  ======  ===  ==================================
group                              EBR     row  columns
=================================  ======  ===  ==================================
split tables, pairs 0 to 31        32      22   every open site from 31 to 114
lane groups 0, 1, 2 and 3          4 x 12  82   4 to 28, 31 to 55, 58 to 84, 87 to 111
lane groups 4, 5 and 6             3 x 12  70   4 to 28, 31 to 55, 58 to 84
lane group 7                       12      46   69 to 93
lane group 8 (lanes 32 to 34)      9       46   96 to 114
=================================  ======  ===  ==================================

A lane synthesizes to about 730 flip-flops, 260 LUT4, 29 CCU2C and 48 DPR16X4, so a
group of four holds about 3,100 flip-flops with its group registers. At 8 flip-flops a
PFU tile that is 390 tiles when full, or 25 columns by 16 rows, which is about the space
that each group has beside its own row. The adder tree is left to the placer. Its first
two levels add the lanes of one group, the third adds groups 0 and 1, 2 and 3, 4 and 5,
and 6 and 7, which the plan places side by side or one above the other, and group 8
joins only at the sixth level. The split tables take the open sites of row 22 around
the reciprocal tables, so that the feature engine's output registers, the binning
compare logic and the tables share the upper middle of the die, and the 27 columns
left of them stay free for the arbiter and the receive paths. With the tables from column 15 on, the arbiter was squeezed into columns 3 to
11 over 35 rows, and its fast decision into feed A's copy of E missed by up to
0.947 ns on trial routes of the 560-tree scorer. With the book left free, the placer
split its RAMs between rows 22 and 46 and moved the arbiter to the top left corner, 40
rows from its feed FIFOs (tenth place and route record).

The lanes' group registers, node and leaf address registers and set RAM write data are
left to the placer too, because they drive block RAM and LUT RAM inputs straight from
a flip-flop. Bound beside its RAM, such a register can reach the input within the hold
time plus less clock skew than the assumed bound. nextpnr's Python API offers region
constraints, but the static placer's solver does not see them and only its legaliser
keeps a cell inside its region, moving it to the region's edge after placement, so the
floorplan binds sites only. The remaining 8 EBR (the order builder's tables and the
loader's trigger mirrors) are placed freely on the 31 sites that stay open: columns 4
to 28 and 116 to 120 of row 22, 116 to 120 of row 46, 87 to 102 and 120 of row 70, and
114 to 120 of row 82.

The script stops the run when a group matches a different number of cells than it has
sites, so a renamed memory or a changed lane count cannot go unplaced, and when a data
pad is not driven straight from a register. Left free, the SDRAM output enables were
placed up to 8.7 ns of route from their pads.

.. figure:: ../runs/img/pnr_twelfth_placed.png

   Placement of the committed seed of the twelfth place and route (43fda8d), each tile in
   the colour of its largest group: lane groups in alternating blues and greens,
   binning red, feature engine orange, adder tree black, book and scheduler brown,
   arbiter purple, order builder teal, port C magenta, other cells grey.

Resources
=========

The figures below come from `make resources` on feb08fd, a Yosys synthesis with
-nowidelut that keeps the hierarchy, so that every unit is counted with what lies below
it. The flat synthesis of the same RTL (43fda8d), which the place and route uses, comes
to 42,950 LUT4, 5,815 CCU2C, 1,909 DPR16X4, 62,279 FF, 185 EBR and 27 MULT18X18D, which
is 54,580 LUT4 sites with the carry cells (65 % of the device's 83,640). That count
includes the 1,284 buffer LUTs that flow/ram_hold.py puts in front of block RAM inputs
after synthesis (see Hold), which are not in the unit rows. A CCU2C takes two LUT
sites, and a DPR16X4 takes a slice's two LUTs as RAM.

=====================================  ======  =====  =======  ======  ===  ======
unit                                   LUT4    CCU2C  DPR16X4  FF      EBR  MULT18
=====================================  ======  =====  =======  ======  ===  ======
port A or B receive path, each         932     207    0        1,123   4    0
feed filter A or B, card MAC, each     140     0      0        303     0    0
port C, receive and transmit           1,428   156    129      1,480   0    0
order template and checksum            523     45     0        1,167   0    0
arbiter                                1,997   931    0        2,564   0    0
book                                   3,093   345    36       2,840   18   0
scheduler                              1,129   73     0        577     2    0
feature engine                         8,486   1,122  0        10,028  5    27
scorer, binning                        7,997   512    0        3,780   32   0
scorer, 35 lanes                       10,500  1,085  1,680    25,690  105  0
scorer, adder tree                     27      433    0        943     0    0
scorer, code load and writes           1,070   133    0        3,504   0    0
order builder                          712     277    0        1,251   6    0
model loader                           876     64     3        687     2    0
register bus                           1,860   2      0        1,267   0    0
core slices                            263     0      0        1,013   0    0
journal and SDRAM controller           725     103    64       1,528   8    0
USB bridge and host crossings          658     65     28       808     0    0
timestamps, resets, watchdogs, glue    576     139    0        812     0    0
=====================================  ======  =====  =======  ======  ===  ======

A lane takes 300 LUT4, 31 CCU2C, 48 DPR16X4, 734 FF and 3 EBR, so the three lanes of
the growth added about 1,000 LUT4, 150 LUT RAM and 2,200 FF, and the tree count about
25 LUT4 a lane. The rows add up to within 8 LUT4 and 72 FF of the hierarchical
synthesis's total (44,212 LUT4, 63,166 FF), which keeps one more EBR in the journal
FIFO than the flat one (8 against 7), because the flat synthesis removes bits that are
never read. Flip-flops are the
scarcer resource, with 74 % of the device's 83,640 in use.

====================  =============================================  ===
memory                organization                                   EBR
====================  =============================================  ===
feed FIFOs A and B    2 x 1024 x 72                                  8
book rows             256 x 32 words x 32 bits, four 2048 x 32 RAMs  16
rebuild buffer        170 x 3 x 72 in 512 x 72                       2
split tables          2 x 64 x 256 x 16                              32
node RAMs             35 lanes x 1024 x 36                           70
leaf banks            35 lanes x 1024 x 18                           35
trigger table         2 x 256 x 2 x 28                               2
trigger check mirror  2 x 256 x 2 x 28                               2
limits and positions  256 x (25 + 32 + 33)                           3
scheduler             256 x 8 queue, 256 x 16 conflation counts      2
journal FIFO          512 x 256, core to sdram with the ring         8
reciprocal tables     5 ratio units x 1024 x 17, two read ports      5
====================  =============================================  ===

These come to 185 EBR (89 %). The feature engine uses 27 of the 156 MULT18X18D and no
other unit uses one.

Model checking
==============

The A/B arbitration and the book pipeline were model-checked in Murphi before their
RTL was written. murphi/ab_messages.m has two feeds carrying session 0 and then
session 1, with loss, duplication, a feed going down with or without its FIFO and
coming back, and a silent feed. It checks that the numbers of a session pass in order
and once, that a passed message is the source's message at E, that a number is
skipped only when neither feed holds it, and that a silent feed is not waited for
again. murphi/book_pipeline.m advances one rule per core cycle with the instrument
table, the row, the rebuild buffer and replay, the update engine with its priorities,
the pending bits and queue and the row read. It checks one writer per row and per
rebuild register in every cycle, that a clear mark means a row equal to the source at
a number at or above the highest, that every applied update is followed by an
evaluation that reads it, and deadlock, both as a stuck state and as the liveness
property that every state can drain.

murphi/arb_fast_path.m models the arbiter's decisions cycle by cycle, one rule firing
per core cycle. Each feed has the word at its FIFO read port, the word counter and the two slots with their
registered compares, and the model keeps the registered order of the heads, the slow
decision in flight and the settling state. The source sends numbers 0 to 2 of session 0
and number 3 of session 1, so the new session follows on in number, and number 1 takes
three words. Feeds lose messages, go down with or without their FIFO and come back, the
book stalls the output, a wait may expire in any cycle, and the rejoin threshold may
become valid at number 1 in any cycle once E has reached it. A host restart may come in
any cycle of session 1. The model checks that every pass is the expected number of the
current session, that every drop is a duplicate or a head of an older session, that a
number is skipped only when neither feed holds it, that no restart goes to an older
session, that a timed-out feed rejoins exactly when the message it delivers reaches
the threshold its compares were taken against, three invariants of the slots, and that
every state can drain. It explores 1,495,741 states in about 100 s on four threads.

The model fails when any of the rules below is put back. Each counterexample is a case
in tb/unit/arb, and each case fails with the same rule put back in the RTL.

=========================================================  ============================  ===============================
rule put back                                              first failure (states)        tb/unit/arb case
=========================================================  ============================  ===============================
numbers compared without the session, fast decisions       pass of a number that is not  session_follows_on
with a head of another session                             E (73,355)
after a pass, heads decided from their compares with E     pass of a number that is not  mixed_soak_1 to 8,
rather than E + 1                                          E (107,529)                   stale_equal_after_pass
no rejoin compare for the entry behind the head            rejoin from a compare that    rejoin_behind_timed_out_head
                                                           was not made (391,066)
slow decisions without the settling cycle                  restart to an older session   first_session_restarts_once,
                                                           (1,932)                       new_head_order_after_pass
compares left usable by a host restart                     pass of a number that is not  forget_after_skip
                                                           E (54,894)
a host restart that leaves a slow decision in flight       skip with the session         forget_as_wait_expires
                                                           forgotten (20,855)
=========================================================  ============================  ===============================

`make model` runs the three models outside CI, in 5 minutes 27 seconds on four threads
(RUMUR_FLAGS="--threads 4"), and the rules they forced are stated in the sections above.

The models are kept at the smallest size at which the cases collide: a FIFO of one
message behind a head register, two instruments with three numbers each and a buffer
of two messages. They leave out the exact window and snapshot period (the message model
uses a window of two ticks and a two-deep history of E, the fast-path model a fixed
threshold), session restarts in the book model, 8-beat row reads (2 beats), the real
operation lengths, the token bucket (a token may arrive in any cycle), FIFO overflow as
a separate event, 16-bit session wrap-around and 64-bit sequence numbers. The
fast-path model also leaves out duplicated messages, more than one number of the new
session, a host restart in the first session, the arbiter's copies of its decision and
of E (it has one of each), the counters and the output data.

Growth to 560 trees
===================

The first release (6d452a9) scored 512-tree models on 32 lanes. The second scores models
of 1 to 560 trees on 35 lanes at the same rate and wire-to-wire bound, on the same
device, pins and clocks, and its figures are measured against the first release's.

* Lanes. A lane is unchanged (node RAM 2 EBR, leaf bank 1 EBR, two nodes a cycle, 40
  cycles of occupancy), so the rate does not change. The three added lanes take 6 node
  EBR and 3 leaf EBR, 185 of 208 in all.
* Cross-connect. The code load reaches nine groups of lanes, the last of three, over
  the same 72-bit bus registered once per group.
* Adder tree. 35 lane sums need six adder levels where 32 needed five, which adds one
  cycle (92 cycles in the scorer, from the feature handshake to the score handshake). The score format is unchanged: 560 leaves of
  magnitude below 2 sum below 2^11, well inside the 28-bit saturating sum.
* Tree count. The scorer applies the tree count of the evaluation's bank (see Model
  banks), so images of 512 and 560 trees load and score alike.
* Image window. The lane field of node and leaf addresses is 6 bits wide. Node words
  are at 0x12_0000 and leaves at 0x13_0000, lanes 35 to 63 and the windows of the first
  release are unmapped, and the other items keep their addresses.
* Image check. A check also fails when no image write was accepted since the restart,
  when the tree count was not written since the restart, or when its whole 32-bit
  value is 0 or above 560 (review G6).
* Load. A whole 560-tree image is about 66,000 writes. At 0.75 us a write over the
  bridge that is about 50 ms at full scoring, and each write must still be accepted
  within 187 core cycles.
* Latency. The added cycle moves every line of the case table by 10.7 ns, to 2,185 ns
  idle and 31 ns of margin in the two-order case, and the bound per position becomes
  s + 7b <= 76, which still holds with five book messages ahead in a largest frame.
  The two orders from the end of a largest frame stay a listed miss (review G3).
