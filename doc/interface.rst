=================================
tenorite-gbdt interface reference
=================================

The card meets the outside world at three RGMII ports, a 16-bit SDR SDRAM, a USB FIFO
bridge and a few board pins. Ports A and B receive the feed, port C sends orders, and
the host reaches every register, the model image window and the journal through the
bridge. All multi-byte fields on the wire are big-endian unless stated otherwise.

Pins
====

The pin and bank plan is fixed. The PHYs sit on the left side (banks 6 and 7, 2.5 V),
the SDRAM on the right (banks 2 and 3, 3.3 V) and everything else on the bottom (banks
4 and 8, 3.3 V). The receive clocks enter on the PCLK pins PCLKT6_0 (A), PCLKT6_1 (B)
and PCLKT7_0 (C), with each port's receive data in the bank of its clock. The bank 8
pins avoid the quad-SPI configuration flash (CSN, D0 to D3, HOLDN and the dedicated
MCLK). They use the slave-parallel pins D4 to D7, CS1N, WRITEN and DOUT/CSON, which are
user I/O after a master SPI configuration, and the two inputs sit on pins that are
inputs during configuration.

The table below is generated from constraints/tenorite.lpf by
``tools/check_pins.py --table``, and the check fails when the two differ.

.. pin table begin

================  =========  ===============================================================  ====  ===========
port              direction  pins (bit 0 first)                                               bank  IO standard
================  =========  ===============================================================  ====  ===========
clk_25m           in         AC2                                                              8     LVCMOS33
rst_btn_n         in         AD3                                                              8     LVCMOS33
led[3:0]          out        AA1 AB1 AC1 AB3                                                  8     LVCMOS33
rgmii_a_rxc       in         H2                                                               6     LVCMOS25
rgmii_a_rx_ctl    in         H1                                                               6     LVCMOS25
rgmii_a_rxd[3:0]  in         K2 J1 K3 L3                                                      6     LVCMOS25
rgmii_b_rxc       in         H3                                                               6     LVCMOS25
rgmii_b_rx_ctl    in         J3                                                               6     LVCMOS25
rgmii_b_rxd[3:0]  in         L2 M1 K1 L1                                                      6     LVCMOS25
rgmii_a_txc       out        P4                                                               6     LVCMOS25
rgmii_a_tx_ctl    out        P5                                                               6     LVCMOS25
rgmii_a_txd[3:0]  out        P6 N4 R4 T5                                                      6     LVCMOS25
rgmii_b_txc       out        R6                                                               6     LVCMOS25
rgmii_b_tx_ctl    out        T4                                                               6     LVCMOS25
rgmii_b_txd[3:0]  out        V4 U5 U6 U4                                                      6     LVCMOS25
rgmii_c_rxc       in         N6                                                               7     LVCMOS25
rgmii_c_rx_ctl    in         N5                                                               7     LVCMOS25
rgmii_c_rxd[3:0]  in         K4 L4 M6 M4                                                      7     LVCMOS25
rgmii_c_txc       out        F5                                                               7     LVCMOS25
rgmii_c_tx_ctl    out        F4                                                               7     LVCMOS25
rgmii_c_txd[3:0]  out        H6 J6 K6 H4                                                      7     LVCMOS25
phy_mdc           out        F2                                                               7     LVCMOS25
phy_mdio          inout      F1                                                               7     LVCMOS25
phy_rst_n[2:0]    out        E4 F3 E3                                                         7     LVCMOS25
sdram_clk         out        M23                                                              2     LVCMOS33
sdram_cke         out        J23                                                              2     LVCMOS33
sdram_cs_n        out        J21                                                              2     LVCMOS33
sdram_ras_n       out        K21                                                              2     LVCMOS33
sdram_cas_n       out        H23                                                              2     LVCMOS33
sdram_we_n        out        L22                                                              2     LVCMOS33
sdram_ba[1:0]     out        F23 H21                                                          2     LVCMOS33
sdram_a[12:0]     out        D23 D24 B26 B24 D25 E26 E24 D26 F25 F26 E23 F24 F22              2     LVCMOS33
sdram_dq[15:0]    inout      P23 P22 P21 N23 R23 T22 R21 T23 T24 U24 R24 P24 P25 P26 T25 R26  3     LVCMOS33
sdram_dqm[1:0]    out        V23 V26                                                          3     LVCMOS33
usb_clkout        in         AA26                                                             4     LVCMOS33
usb_data[7:0]     inout      AA22 AA23 AB24 AA24 AB25 AA25 AE25 AD25                          4     LVCMOS33
usb_rxf_n         in         AF25                                                             4     LVCMOS33
usb_txe_n         in         AE26                                                             4     LVCMOS33
usb_rd_n          out        AD26                                                             4     LVCMOS33
usb_wr_n          out        AC26                                                             4     LVCMOS33
usb_oe_n          out        AB26                                                             4     LVCMOS33
usb_siwu_n        out        AD1                                                              8     LVCMOS33
================  =========  ===============================================================  ====  ===========

.. pin table end

======================  ===============================================
pin                     behaviour
======================  ===============================================
led[0], led[1], led[2]  high while feed A, feed B and port C are up
led[3]                  high while orders are enabled (CONTROL bit 0)
usb_siwu_n              held high, send-immediate is not used
phy_rst_n[2:0]          PHY A, B, C reset, driven from the PHY register
                        and held low by the global reset
phy_mdc, phy_mdio       management bus of all three PHYs, driven from
                        the PHY register
rst_btn_n               global reset while low
======================  ===============================================

USB framing
===========

The bridge is a synchronous 245-style FIFO, 8 bits at 60 MHz. The host sends commands
back to back, and the card answers each one in command order. Up to 16 commands may
wait for their answers.

======  =====  =================================  ==================================
opcode  bytes  layout                             meaning
======  =====  =================================  ==================================
0x01    8      opcode, address[23:0], data[31:0]  register write
0x02    4      opcode, address[23:0]              register read
other   1      opcode                             answered A2 with status 0x02
======  =====  =================================  ==================================

The card sends three kinds of frame, and never interleaves the bytes of two frames. A
response that is ready goes out before the next journal frame. A journal frame starts
only when the whole record is held in the bridge.

====  =====  =================================  ==============
tag   bytes  layout                             meaning
====  =====  =================================  ==============
0xA1  6      tag, status, data[31:0]            read response
0xA2  2      tag, status                        write response
0xA3  33     tag, journal record bytes 0 to 31  journal record
====  =====  =================================  ==============

======  ============================================================
status  meaning
======  ============================================================
0x00    done
0x01    refused: unmapped address, write to a read-only register, a
        write refused by its owner, or a crossing or domain in reset
0x02    unknown opcode
======  ============================================================

A refused command has no effect, and a refused read returns data 0. A register write
is answered once it has taken effect, so a later read sees it. When the command
crossing resets, every answer still owed is sent with status 0x01 (an A1 frame with
data 0 for a read), and new commands wait until those have gone out.

The card writes a byte to the bridge at most every second usb cycle. A byte written
while TXE_N was high is refused by the bridge and written again before the next one,
so the byte stream is never reordered. A usb reset can cut a frame in transmission,
and the frames carry no marker to resynchronize on. The host should therefore clear
CONTROL bit 1 and wait for journal frames to stop before it resets usb, and discard
the partial frame it then holds.

Registers
=========

Addresses are word addresses of 24 bits, and every register is 32 bits wide. Reset
values are those after a core reset. Access is RO (read only), RW, or WO (write only).
WO registers read as 0, except those of the rebuild block, whose reads are refused.
The bus takes one request at a time and answers it before it takes the next. The
registers that the bus holds itself (ID, CONTROL, STATUS, TIMESTAMP, RESET, PHY,
JOURNAL_LEVEL, ARBITER, the network settings and the counters at 0x000120 to 0x000127
and 0x000134 to 0x00013F) are answered 5 core cycles after the bus takes the request,
and a write to one of them takes effect a cycle before its answer.

Every counter is 32 bits wide, free-running, and wraps at 2^32, except CONFLATED,
which is 16 bits wide. Counters are read only, and a write to one is refused. The host
never clears a counter and takes differences. A reset of the domain that keeps a
counter clears it, except CONFLATED, and reading a counter kept in another domain is
refused while that domain or its crossing to core is in reset.

Control and status
------------------

========  =============  ======  ==========  ========================================
address   name           access  reset       content
========  =============  ======  ==========  ========================================
0x000000  ID             RO      0x544E4744  "TNGD"
0x000001  CONTROL        RW      0           [0] order enable, [1] journal enable
0x000002  STATUS         RO      0           see below
0x000003  DATA_HI        RW      0           [3:0] bits 35:32 of the next node words
0x000004  IMAGE_CRC      RW      0           W: expected CRC, runs the check.
                                             R: CRC of the image writes so far
0x000005  SWAP           WO                  swaps the banks
0x000006  IMAGE_RESTART  WO                  restarts the CRC, check state none
0x000007  TREE_COUNT     RO                  [9:0] tree count of the active bank
0x000008  TIMESTAMP      RO                  ts, 8 ns per count, as seen in core
0x000009  RESET          RW      0           W: 1 resets that domain. R: 1 while
                                             that domain is in reset
0x00000A  IMAGE_WRITES   RO      0           image writes accepted since the last
                                             restart or swap
0x00000B  CHECK_RESULT   RO      0           causes of the last failed check, see
                                             Model image
0x00000C  PHY            RW      0x00000070  see below
0x00000D  JOURNAL_LEVEL  RO      0           records held in the journal ring
0x00000E  ARBITER        WO                  [0] 1 restarts the session
========  =============  ======  ==========  ========================================

A write of ARBITER with bit 0 set makes the arbiter forget its session and its expected
number. The next head then starts a session as after a core reset, except that its
restart reaches the book, which marks every instrument gapped, and is counted in
ARB_RESTARTS. The host uses it when the source's session number goes back, for example
from 100 to 0, which reads as an older session and is dropped as stale otherwise.

DATA_HI keeps its value until it is written again. IMAGE_CRC reads the CRC of the
image writes since the last restart, 0 before the first one. SWAP and IMAGE_RESTART
ignore their data. TREE_COUNT shows the tree count item of the image in the active
bank.

===  ================================================
bit  STATUS
===  ================================================
0    active bank
2:1  check state: 0 none, 1 passed, 2 failed
3    former bank draining, loader writes to it refused
4    feed A up
5    feed B up
6    port C up
10   feed A timed out
11   feed B timed out
12   journal path full, also while the sdram domain is
     in reset
13   model valid, the active bank took a checked image by a
     swap since the last core reset
===  ================================================

Other STATUS bits read 0.

===  =====  ==============================
bit  RESET  PHY
===  =====  ==============================
0    rx_a   phy_mdc level
1    rx_b   phy_mdio output value
2    rx_c   phy_mdio output enable
3    tx     phy_mdio pin value (read only)
4    core   phy_rst_n[0] level
5    sdram  phy_rst_n[1] level
6    usb    phy_rst_n[2] level
===  =====  ==============================

A RESET write holds each selected domain in reset for about 1 us and releases it
through that domain's own synchronizer. The write is answered with status 0x00, except
a write that resets core, which is answered 0x01, and a write that resets usb, which is
not answered. The tx bit also covers tx_90, and the sdram bit covers sdram_rd. The
host must send nothing behind a write that resets usb until the reset has ended,
because the reset clears a command the bridge has partly read, and the bytes after it
would be taken as a new frame.

Network settings
----------------

========  ================  ======  =====  ==============================================
address   name              access  reset  content
========  ================  ======  =====  ==============================================
0x000010  FEED_A_GROUP_IP   RW      0      IPv4 multicast group of feed A
0x000011  FEED_A_UDP_PORT   RW      0      [15:0] UDP destination port of feed A
0x000012  FEED_B_GROUP_IP   RW      0      IPv4 multicast group of feed B
0x000013  FEED_B_UDP_PORT   RW      0      [15:0] UDP destination port of feed B
0x000014  CARD_MAC_HI       RW      0      [15:0] card MAC bits 47:32, port C receive
0x000015  CARD_MAC_LO       RW      0      card MAC bits 31:0
0x000017  NETWORK_COMMIT    WO             commits the staged words: [0] feed A group
                                           and port, [1] feed B group and port,
                                           [2] card MAC, [3] order template
0x000018  ORDER_SRC_MAC_HI  RW      0      [15:0] source MAC of orders, bits 47:32
0x000019  ORDER_SRC_MAC_LO  RW      0      source MAC bits 31:0
0x00001A  ORDER_DST_MAC_HI  RW      0      [15:0] destination MAC bits 47:32
0x00001B  ORDER_DST_MAC_LO  RW      0      destination MAC bits 31:0
0x00001C  ORDER_SRC_IP      RW      0      IPv4 source address of orders
0x00001D  ORDER_DST_IP      RW      0      IPv4 destination address of orders
0x00001E  ORDER_SRC_PORT    RW      0      [15:0] UDP source port of orders
0x00001F  ORDER_DST_PORT    RW      0      [15:0] UDP destination port of orders
========  ================  ======  =====  ==============================================

MAC bits 47:40 are the first byte on the wire. A feed port accepts a frame whose
destination MAC is the multicast MAC of its group (01:00:5E followed by the group's low
23 bits), whose IPv4 destination is the group, with protocol 17 and no fragment, and
whose UDP destination port is its port. Port C counts the frames it receives and
discards them, and a good frame not addressed to the card MAC counts as filtered.

The network settings are staged. A write changes only the staged word, which a read
returns, and the port keeps using the value of the last commit. Four settings are made
of several words and are committed as a whole.

=======  =============================  ===========================
bit      setting                        words
=======  =============================  ===========================
0        feed A group and port          0x000010, 0x000011
1        feed B group and port          0x000012, 0x000013
2        card MAC                       0x000014, 0x000015
3        order template                 0x000018 to 0x00001F
=======  =============================  ===========================

The host changes a setting as follows.

1. Write the words of the setting that change.
2. Write NETWORK_COMMIT with the setting's bit set. Several settings can be committed
   in one write, and bits 31:4 are ignored.

The commit takes the staged words of each selected setting in one core cycle, two
cycles after the write takes effect, and carries them to the receive or transmit domain
together. A port therefore holds the old or the new value and never a mix of the two.
The committed value arrives within a few microseconds and is sent again after a reset
of either side. Each receiving port takes its filter setting with a frame's first
byte and judges the whole frame by it. A core reset clears the staged and the committed values, so the
host writes and commits every setting again.

Counters
--------

Port counters are kept in the receive domains and read through a snapshot, at
0x000100 + 8p + i for port p (0 A, 1 B, 2 C).

==  =================  ================================================================
i   name               counts
==  =================  ================================================================
0   FRAMES_GOOD        frames of 64 to 1,518 bytes with a good FCS and no RX_ER
1   FCS_ERRORS         frames of legal length with a bad FCS or RX_ER
2   RUNTS              frames shorter than 64 bytes
3   OVERSIZE           frames longer than 1,518 bytes
4   FILTERED           good frames that are not the feed (port C: not for the card MAC)
5   BAD_HEADER         feed frames dropped by the packet header check (port C: 0)
6   FIFO_OVERFLOW      good feed frames dropped whole because they did not fit (C: 0)
7   FRAMES_COMMITTED   frames committed to the feed FIFO (port C: 0)
==  =================  ================================================================

A frame is counted in exactly one of counters 0 to 3, and a frame in counter 0 of a
feed port also in exactly one of 4 to 7. Frames with a broken preamble are not counted.

========  ============  ==================================================================
address   name          counts
========  ============  ==================================================================
0x000118  JOURNAL_LOST  records lost in the core to sdram crossing at core resets, kept in
                        the sdram domain and read through a snapshot
========  ============  ==================================================================

JOURNAL_LOST survives a core reset and is cleared by an sdram reset. Addresses 0x000119
to 0x00011F are refused.

========  ==================  ==================================================
address   name                counts
========  ==================  ==================================================
0x000120  ARB_DUPLICATES_A    heads of A dropped as duplicates
0x000121  ARB_DUPLICATES_B    heads of B dropped as duplicates
0x000122  ARB_GAPS            unrecovered gaps, timeouts included
0x000123  ARB_GAP_WAITS       waits started for the other feed, also at the
                              start of a session
0x000124  ARB_TIMEOUTS        waits that expired
0x000125  ARB_RESTARTS        session restarts
0x000126  ARB_STALE           heads of an older session dropped
0x000128  SCHED_REQUESTS      evaluation requests
0x000129  SCHED_CONFLATED     requests conflated
0x00012A  SCHED_ADMITTED      evaluations admitted
0x00012C  ORDERS_SENT         orders sent
0x00012D  ORDERS_LIMITED      triggers blocked by the position limit
0x00012E  ORDERS_GAPPED       triggers blocked by the gapped mark
0x00012F  ORDERS_DISABLED     triggers blocked by a global or instrument disable
0x000130  ORDERS_EMPTY_LEVEL  triggers blocked by an empty opposite level
0x000131  DECISIONS           evaluations decided by the order builder
0x000132  LAST_ORDER_ID       id of the last order sent, 0 before the first
0x000133  NEXT_ORDER_ID       RW, id that the next order sent will carry
0x000134  JOURNAL_WRITTEN     records accepted into the journal path
0x000135  JOURNAL_DROPPED     records dropped because the path was full
0x000136  ORDERS_DISCARDED    orders dropped at the order crossing during a tx reset
0x000137  NO_MODEL            evaluations decided without a valid model
========  ==================  ==================================================

Other addresses from 0x000120 to 0x00013F read 0. The book counters are listed with
the rebuild registers.

Rebuild
-------

====================  =====================  ======  =====================================
address               name                   access  content
====================  =====================  ======  =====================================
0x000200 to 0x000218  REBUILD_ROW0 to 24     WO      staging words 0 to 24 of the row
0x000220              REBUILD_OPEN           RW      W: [7:0] instrument. R: [7:0]
                                                     instrument, [8] open
0x000221              REBUILD_COMMIT         WO      S, the row's instrument sequence
                                                     number
0x000222              REBUILD_ABORT          WO      closes the rebuild, instrument gapped
0x000223              REBUILD_STATUS         RO      see below
0x000224              REBUILD_FIRST          RO      first buffered instrument sequence
                                                     number
0x000225              REBUILD_LAST           RO      last buffered instrument sequence
                                                     number
0x000228              BOOK_OUT_OF_SEQUENCE   RO      messages below the expected number
0x000229              BOOK_GAP_MARKS         RO      messages that marked an instrument
                                                     gapped
0x00022A              BOOK_REBUILDS_CLEARED  RO      rebuilds that cleared the mark
0x00022B              BOOK_REBUILDS_FAILED   RO      rebuilds that left the mark
====================  =====================  ======  =====================================

The commit writes words 0 to 24 from staging, with bits 31 and 30 of word 24 set by
the book. The book sets word 25 to S + 1 and keeps words 26 to 29, except that it sets
word 26 to S while the sequence number is unknown (word 24 bit 30 clear), which a
commit ends. The staging words keep their values until they are written again, also
through a commit and a core reset. A staging write while a commit is pending is
refused. REBUILD_OPEN is refused while a rebuild is open, REBUILD_COMMIT unless a
rebuild is open and neither committed nor aborted, and REBUILD_ABORT unless a rebuild
is open.

=====  ===========================================================
bit    REBUILD_STATUS
=====  ===========================================================
0      open
1      committed
2      buffer overflowed
3      replay found a missing number
4      closed, bits 5 to 9 describe the result
5      mark cleared
6      final number fell short of the highest passed number, free
       after an abort before the commit
7      aborted
8      session restart during the rebuild
9      buffer used, REBUILD_FIRST and REBUILD_LAST valid
23:16  messages in the buffer
31:24  instrument
=====  ===========================================================

Bits 1 to 3 and 6 to 9 are cleared at every open.

Limits and instrument counters
------------------------------

For instrument i (0 to 255):

=================  ==============  ======  =====  ========================================
address            name            access  reset  content
=================  ==============  ======  =====  ========================================
0x001000 + 4i      LIMIT_ENABLE    RW      0      [0] orders enabled for i
0x001000 + 4i + 1  ORDER_QUANTITY  RW      0      [23:0] quantity of every order
0x001000 + 4i + 2  POSITION_LIMIT  RW      0      largest absolute position, unsigned
0x001000 + 4i + 3  POSITION        RW      0      R: signed position, saturated to 32
                                                  bits. W: sets the signed position
0x002000 + i       CONFLATED       RO             [15:0] requests of i conflated
=================  ==============  ======  =====  ========================================

The host restores POSITION and NEXT_ORDER_ID after a core reset, which clears both. A
limit access waits for any order decision in
progress, and a decision in the same cycle as a write uses the old value.

Model image window
------------------

The window is write-only, and reads of it are refused. Every write goes to the shadow
bank through the loader, which executes image writes, checks and swaps in bus order.
Writes are refused while the former bank drains and at unmapped addresses.

====================================  ================  ===========================
address                               item              data
====================================  ================  ===========================
0x100000 + 256 feature + slot         split table slot  [15:0] split value or class
0x104000 + feature                    feature kind      [0] categorical
0x110000 + 2 instrument + which       trigger           [27:0] signed, which 0 buy,
                                                        1 sell
0x110200                              base score        [27:0] signed, LSB 2^-16
0x110201                              tree count        [31:0] 1 to 560
0x120000 + 512 lane + 32 tree + node  node word         [31:0] bits 31:0, bits
                                                        35:32 from DATA_HI
0x130000 + 512 lane + 32 tree + leaf  leaf              [17:0] signed, LSB 2^-16
====================================  ================  ===========================

Lane l (0 to 34) holds trees 16l to 16l + 15 of the model. The lane field is address
bits 14:9, and lanes 35 to 63 are unmapped. Node addresses use nodes 1 to 31 (node 0
is unused) and leaf addresses leaves 0 to 31. A write to node 0 is accepted and counted
in IMAGE_WRITES and the CRC, and no tree reads it. The node and leaf windows of the
512-tree release (0x108000 and 0x10C000) are unmapped.

Tree t of the model counts only when t is below the tree count of the bank that the
evaluation uses. Trees at or above it add zero, whatever their bank entries hold. The
loader keeps bits 9:0 of the count, which TREE_COUNT shows for the active bank.

Model image
===========

The host loads an image into the shadow bank, checks it and swaps.

1. Write IMAGE_RESTART.
2. Write every item of the image, writing DATA_HI before node words whose bits 35:32
   differ from its current value.
3. Write the expected CRC to IMAGE_CRC. The write is answered when the check is done
   (about 270 cycles), whatever its result. STATUS bits 2:1 then show passed or
   failed, and CHECK_RESULT the causes.
4. Write SWAP.

The CRC is the CRC-32 of IEEE 802.3, as zlib's crc32 computes it, over 7 bytes per
write in write order: address bits 23:16, 15:8 and 7:0, then data bits 31:24, 23:16,
15:8 and 7:0. It covers every accepted write to the image window and every DATA_HI
write, and no refused write. It restarts at IMAGE_RESTART, at every swap and at a core
reset. An image write after a check sets the check state back to none.

The check fails for any of the causes below, which CHECK_RESULT shows until the next
check. SWAP is refused unless the check state is passed and the former bank has
drained (STATUS bit 3 clear). After a swap the check state is none.

===  ====================================================================
bit  CHECK_RESULT
===  ====================================================================
0    the CRC differs from the value written to IMAGE_CRC
1    an instrument's buy trigger in the shadow bank is at or below its
     sell trigger
2    a split slot written since the restart holds a value above 28 for a
     feature that the shadow bank marks categorical
3    no image write was accepted since the restart
4    the tree count was not written since the restart
5    the last tree count written since the restart is 0 or above 560,
     taken as the whole 32-bit value
===  ====================================================================

A restart here is a write of IMAGE_RESTART, a swap or a core reset.

EBR contents are zero after configuration, but a bank is never cleared afterwards, and
it can hold trees of any earlier image. Every image must therefore write every node
word and leaf of every tree below its tree count, zeros included, every split slot of
every feature that one of those trees reads, every feature kind, every trigger, the
base score and the tree count. Trees at or above the count and the split tables of
features that no tree below the count reads need no writes, because no score depends
on them. Only the first image that a bank receives after configuration may skip
entries that are zero.

The same procedure loads images of any size from 1 to 560 trees. A 512-tree image
writes lanes 0 to 31 and a tree count of 512, and loads into a bank that last held a
560-tree image without touching lanes 32 to 34. A 560-tree image writes lanes 0 to 34,
which is about 66,000 writes.

After configuration or a core reset bank 0 is active with the check state none, and
neither bank is valid (STATUS bit 13 clear), even if bank 0 holds a whole image. No
evaluation triggers or orders until the host has loaded, checked and swapped an image,
and the records made until then carry journal flag bit 7. The CRC restarts at the
reset, so an image that was partly written before it must be written again from the
start.

Feed packet
===========

Ports A and B take Ethernet II frames with IPv4 (version 4, header length 5, protocol
17, no fragments) and UDP. The IPv4 header checksum and the UDP checksum are not
checked. The UDP payload is a packet header followed by n messages of 32 bytes.

======  ====  ========================
offset  size  field
======  ====  ========================
0       2     magic 0x544E ("TN")
2       2     session number
4       1     message count n, 1 to 45
5       3     reserved
8+32k   32    message k
======  ====  ========================

A packet with a bad magic, a count of 0 or above 45, or a count larger than the UDP
length allows, or a frame that ends before all n messages, is dropped whole and
counted. A frame is at most 45 messages (1,448 payload bytes, 1,490 bytes plus FCS).

======  ====  ===============================================================
offset  size  message field
======  ====  ===============================================================
0       1     type: 0 heartbeat, 1 level, 2 trade, 3 clear, others unknown
1       1     flags: [0] side (0 bid or buy, 1 ask or sell), [2:1] level 0 to
              3, other bits ignored
2       2     instrument, 0 to 255 (higher numbers are sequenced only)
4       8     channel sequence number
12      4     instrument sequence number
16      4     price, signed ticks
20      4     quantity, unsigned
24      8     source timestamp, ignored
======  ====  ===============================================================

A heartbeat carries only its channel sequence number. Unknown types and instruments
above 255 advance the expected channel sequence number and touch no book.

The decoder passes a message that can touch a book (type 1 to 3 and instrument 0 to
255) to core as three 72-bit words. Every other message is sequence-only and is passed
as word 0 alone. The frame's session and arrival timestamp travel in its header word,
and the read side passes both beside every word of the frame, so the read port is 112
bits wide. Types above 15 become type 15, and the instrument is kept as its low 8 bits
and a flag for numbers above 255.

==========  ==================================================================
read port   bits
==========  ==================================================================
all words   [111:88] arrival timestamp, [87:72] session
word 0      [71:8] channel sequence number, [7:4] type, [3] side, [2:1] level,
            [0] instrument above 255
word 1      [71:40] instrument sequence number, [39:8] price, [7:0] instrument
word 2      [71:40] quantity, [39:0] zero
==========  ==================================================================

The arrival timestamp is the low 24 bits of ts when the frame's last FCS byte reaches
the decoder.

Book row
========

Each instrument's row has 32 words of 32 bits. Words 0 to 24 are written by the host
through the rebuild staging registers.

=====  ===================================================================
word   content
=====  ===================================================================
0-3    bid price, levels 0 to 3, signed
4-7    bid quantity, levels 0 to 3, saturated to 0xFFFFFF, 0 is empty
8-11   ask price, levels 0 to 3
12-15  ask quantity, levels 0 to 3
16     last trade price
17     last trade quantity, saturated to 0xFFFFFF
18     previous trade price
19     [15:0] update count, [31:16] trade count, both saturating at 0xFFFF
20     buy volume EMA, unsigned, LSB 2^-8 quantity units
21     sell volume EMA
22     fast mid EMA, in units of twice the mid
23     slow mid EMA
24     status (below)
25     expected instrument sequence number
26     highest instrument sequence number passed
27     as-of channel sequence number, low word
28     as-of channel sequence number, high word
29     [23:0] arrival timestamp of the last applied message
30-31  reserved, zero
=====  ===================================================================

====  ==============================================
bits  word 24
====  ==============================================
4:0   last update kind {type[1:0], side, level[1:0]}
5     trade valid
6     previous trade valid
7     trade side
8     mid EMA valid
17:9  instrument class, 256 when unset
30    sequence number known
31    gapped
====  ==============================================

The clear row is all zero with class 256. After a core reset every row is the clear
row with bit 31 set. While bit 30 is 0 the next message of the instrument is accepted
at any instrument sequence number and sets word 26.

Updates apply only at the expected number (or while it is unknown). Every applied
message increments the update count (saturating), sets the last update kind, sets the
expected number to its own number plus one, sets bit 30, raises the highest number and
sets the as-of words and word 29.

* Level: the price and quantity of the side and level are set. A quantity of 0 empties
  the level and keeps the price. When the update is at level 0 and both level-0
  quantities are then non-zero, with M2 = bid0 + ask0, the mid EMAs move by
  fast += (M2 - fast) >>> 2 and slow += (M2 - slow) >>> 5 while mid EMA valid is set.
  While it is clear, both EMAs take M2 and mid EMA valid is set. M2, the differences
  and the sums are 32-bit two's complement and wrap, so the mid EMAs are exact only
  while bid0 + ask0 lies within the signed 32-bit range.
* Trade: the previous trade price and valid bit take the last trade's, the last trade
  takes the message's price, saturated quantity and side, trade valid is set and the
  trade count increments (saturating). The buy EMA moves by
  b += ((side = 0 ? sat24(qty) << 8 : 0) - b) >>> 3, with the difference in 33 bits
  and the sum truncated to 32 bits, and the sell EMA likewise for side 1.
* Clear: words 0 to 23 and bits 8:5 of word 24 become zero, and the class, the gapped
  mark and bit 30 are kept. The update count then reads 1 and the trade count 0.

>>> is the arithmetic shift right.

Order frame
===========

An order is an Ethernet II frame of 74 bytes plus FCS, built from the order template
registers. It needs no padding.

======  ====  =========================================================
offset  size  field
======  ====  =========================================================
0       6     destination MAC (ORDER_DST_MAC)
6       6     source MAC (ORDER_SRC_MAC)
12      2     0x0800
14      20    IPv4: 0x45, 0x00, total length 60, identification 0,
              flags DF (0x4000), TTL 64, protocol 17, header checksum,
              ORDER_SRC_IP, ORDER_DST_IP
34      8     UDP: source port, destination port, length 40, checksum 0
42      4     order id
46      2     instrument
48      1     side, 0 buy, 1 sell
49      1     reserved, zero
50      4     quantity
54      4     price, ask0 for a buy, bid0 for a sell
58      8     as-of channel sequence number
66      4     score, sign-extended from 28 bits
70      4     reserved, zero
======  ====  =========================================================

The UDP payload (offsets 42 to 73) is one 256-bit order FIFO word, first byte in bits
255:248. Order ids count from 1 after a core reset, one per order sent. Frames leave
with 12 byte times of gap between them.

Journal record
==============

A record is 32 bytes with little-endian fields. It travels to the host in an A3 frame
in byte order.

=====  ===================================================================
bytes  field
=====  ===================================================================
0-7    as-of channel sequence number
8-11   evaluation number, 0 for the first admission after a core reset
12-15  score, sign-extended from 28 bits, 0 without a valid model
16-19  arrival timestamp (24 bits, zero-extended)
20-23  completion timestamp, ts at the order decision
24     instrument
25     flags: [0] bank, [1] gapped, [2] buy triggered, [3] sell triggered,
       [4] order sent, [5] blocked by the limit, [6] blocked by the gapped
       mark or a disable, [7] no valid model
26-27  reserved, zero
28-31  order id, 0 when no order was sent
=====  ===================================================================

A triggered record with none of bits 4 to 6 set was blocked by an empty opposite
level. Bit 7 marks an evaluation of a bank that has not taken a checked image by a swap
since the last core reset. Its score was not used, so bits 2 to 6, the score and the
order id are 0.

Features
========

The feature engine gives 64 signed 16-bit values. 0x8000 means missing, and every other
value is saturated to -32,767 to 32,767. The operands come from the row and are at least
34 bits wide.

==========  ==================================  ===========================
operand     value                               valid when
==========  ==================================  ===========================
BPi, APi    bid, ask price of level i (0 to 3)  that level's quantity > 0
2BPi, 2APi  twice the price                     as above
BQi, AQi    quantity of level i                 always
CBk, CAk    sum of quantities of levels 0 to k  always
M2          bid0 + ask0                         both level-0 quantities > 0
TOPQ        bq0 + aq0                           always
TP, TQ      last trade price, quantity          trade valid
2TP         twice the last trade price          trade valid
TPP         previous trade price                previous trade valid
BV, SV      buy, sell volume EMA                always
MEF, MES    fast, slow mid EMA                  mid EMA valid
NUPD, NTRD  update count, trade count           always
ZERO        0                                   always
==========  ==================================  ===========================

A feature is missing when any operand it uses is invalid. sat(v) clamps v to -32,767
to 32,767, and clamp18(v) clamps v to -131,071 to 131,071.

* DIFF(x, y, s) = sat((x - y) >>> s), where >>> is the arithmetic shift (floor
  division by 2^s).
* RATIO(n, d), for d > 0 and \|n\| <= d, is n / d in Q14 (16,384 is 1.0), found
  with a reciprocal table and a multiply as given below.
* NORM(x, y) with t = x + y is missing when t <= 0, and otherwise RATIO(x - y, t).
* MICRO = sat(floor((clamp18(AP0 - BP0) x RATIO(BQ0 - AQ0, TOPQ) + 2^3) / 2^4)).
* BVWAP = sat(floor((sum over i of clamp18(GBi) x RATIO(BQi, CB3) + 2^5) / 2^6)), with
  GBi = 2BPi - M2 for a level whose quantity is above 0 and GBi = 0 otherwise.
  AVWAP is the same on the ask side with 2APi - M2, AQi and CA3.
* LOGN(v) for the 64-bit product v = TP x TQ is 0 for v = 0 and otherwise
  sign(v) x (512e + floor(512 (\|v\| - 2^e) / 2^e)) with e = floor(log2 \|v\|), which
  lies in -32,767 to 32,767 because \|v\| is below 2^63.
* CAT(x) = x when x lies in 0 to 255, otherwise missing.

RATIO takes e = floor(log2 d) and scales both operands by the same power of two,
m = floor(d x 2^(16 - e)) and n' = floor(n x 2^(16 - e)), so that m lies in 2^16 to
2^17 - 1 and n' fits 18 bits signed. With j = floor((m - 2^16) / 64) and
f = (m - 2^16) mod 64, the reciprocal r = T[j] - floor(((T[j] - T[j + 1]) x f + 32) / 64)
interpolates the table T[k] = min(131,071, round(2^33 / (2^16 + 64k))) for k = 0 to
1,024, so r is close to 2^33 / m. T[1,024] is 65,536 and is not stored, because it is
needed only for j = 1,023. The result is floor((n' x r + 2^18) / 2^19), clamped to
-16,384 to 16,384.

The truncation of n' moves the result by less than 0.25 LSB and the truncation of m by
at most 0.25 LSB. The rounding of the table, the rounded interpolation step and the
curvature of 1/m between table points together move r by less than one part in 2^16
(0.959 at most over every m), which is at most 0.25 LSB. With the final rounding of
half an LSB, RATIO(n, d) differs from 2^14 n / d by less than 1.25 LSB.

MICRO is 2^10 (2 x microprice - M2) with the microprice (BP0 x AQ0 + AP0 x BQ0) / (BQ0
+ AQ0), because that difference equals (AP0 - BP0)(BQ0 - AQ0) / (BQ0 + AQ0). BVWAP and
AVWAP are 2^8 (2 x VWAP - M2) for the quantity-weighted price of levels 0 to 3 of each
side. Their errors are at most \|AP0 - BP0\| x 1.25 / 2^4 and the sum of \|GBi\| x 1.25
/ 2^6, plus half an LSB, while the spread and the gaps fit clamp18. MICRO saturates
once \|2 x microprice - M2\| reaches 32 ticks, and the VWAP features once \|2 x VWAP -
M2\| reaches 128 ticks. These units were chosen on a study of 200,000 generated vectors
kept apart from the trigger comparison (runs/million_vectors.md).

The floating-point reference uses the same definitions in real arithmetic: DIFF =
(x - y) / 2^s, NORM = 2^14 (x - y) / (x + y), MICRO = 2^10 (2 x microprice - M2) and the
VWAP features from the true products and quotients, LOGN from the integer product with
512 (\|v\| - 2^e) / 2^e unfloored, and no saturation or clamping.

=====  ===========================================  =================
index  definition                                   name
=====  ===========================================  =================
0-3    DIFF(APi, BPi, 0)                            spread_i
4-7    DIFF(M2, 2BPi, 0)                            bid_gap_i
8-11   DIFF(2APi, M2, 0)                            ask_gap_i
12-15  DIFF(BQi, ZERO, 0)                           bid_qty_i
16-19  DIFF(AQi, ZERO, 0)                           ask_qty_i
20-23  NORM(BQi, AQi)                               level_imbalance_i
24-26  NORM(CBk, CAk), k = 1 to 3                   depth_imbalance_k
27     NORM(BV, SV)                                 flow_imbalance
28     DIFF(2TP, M2, 0)                             trade_gap
29     DIFF(TQ, ZERO, 0)                            trade_qty
30     DIFF(TP, TPP, 0)                             trade_move
31     DIFF(BV, SV, 4)                              net_flow
32     DIFF(M2, MEF, 0)                             mid_vs_fast
33     DIFF(M2, MES, 0)                             mid_vs_slow
34     MICRO, both level-0 quantities > 0           micro_gap
35     DIFF(NUPD, ZERO, 0)                          update_count
36     DIFF(NTRD, ZERO, 0)                          trade_count
37-39  DIFF(BPi, BP(i+1), 0), i = 0 to 2            bid_step_i
40-42  DIFF(AP(i+1), APi, 0), i = 0 to 2            ask_step_i
43-46  DIFF(BQi, AQi, 0)                            size_diff_i
47     BVWAP, both level-0 quantities > 0           bid_vwap_gap
48-49  DIFF(CBk, ZERO, 1), k = 2, 3                 bid_depth_k
50     AVWAP, both level-0 quantities > 0           ask_vwap_gap
51-52  DIFF(CAk, ZERO, 1), k = 2, 3                 ask_depth_k
53     DIFF(BV, ZERO, 4)                            buy_flow
54     DIFF(SV, ZERO, 4)                            sell_flow
55     NORM(BQ0, BQ1)                               bid_concentration
56     NORM(AQ0, AQ1)                               ask_concentration
57     NORM(TQ, TOPQ)                               trade_vs_top
58     CAT(last update kind)                        last_kind
59     CAT(5 nb + na), nb and na non-empty levels   level_pattern
60     CAT(instrument number)                       instrument
61     CAT(trade side), missing unless trade valid  trade_side
62     CAT(instrument class), 256 is missing        instrument_class
63     LOGN(TP x TQ), missing unless trade valid    trade_notional
=====  ===========================================  =================

Features 34, 47, 50 and 63 take the places of fast_vs_slow, bid_depth_1, ask_depth_1
and quote_count, which were differences or sums of other features. Features 58 to 62
are meant to be marked categorical in the model image. The engine
computes every feature the same way whatever its kind.

Bin code and node word
======================

A bin code has 9 bits. Bit 8 marks a missing feature. For a numeric feature, bits 7:0
count the slots s in 0 to 254 whose split value is at or below the feature (signed
16-bit compare), found by an 8-step binary search:
pos = 0, then for b = 7 down to 0, pos += 2^b when table[pos + 2^b - 1] <= value.
Split values are sorted ascending and distinct in slots 0 to n - 1, and slots n to 255
hold 0x7FFF. For a categorical feature a value of 0 to 255 reads its slot, and the code
is the class held there. Any other value, and 0x8000, gives code 0x100.

=====  ===================================================================
bits   node word
=====  ===================================================================
35     categorical
34     missing goes right
33:28  feature
27:0   numeric: split index in 7:0, bits 27:8 zero, left when code[7:0] is
       at or below it. Categorical: bit c set sends class c left
=====  ===================================================================

A numeric node with split index k goes left exactly when the feature is below split
value k. A categorical node can send classes 0 to 27 left, and class 28 and above
always go right, so class 28 is the class of categories that are in no set. A missing
code goes right when bit 34 is set and left otherwise. Trees are complete with depth 5
in heap order: node n has children 2n and 2n + 1, and n = 32 to 63 is leaf n - 32. A
shallower branch is padded with numeric nodes of index 255 and missing left, which
always go left, with the leaf repeated below them.

Leaves are signed 18-bit values with an LSB of 2^-16. A lane adds its 16 leaves in
22 bits, and the score is sat28(base + the sum of the 32 lane sums). A buy fires when
the score is at or above the buy trigger, a sell when it is at or below the sell
trigger.

Requests that meet
==================

Where two requests reach one address or resource, the outcome is fixed as below, or
the order is free and either outcome is correct.

=========================================  ======================================================
requests                                   outcome
=========================================  ======================================================
the same number at the head of both feeds  The head of A is passed and the head of B is dropped
                                           and counted as a B duplicate.
feed update and rebuild of one instrument  From the open on, every passed message of the
                                           instrument goes to the buffer and none is applied
                                           directly. A message handled before the open is
                                           applied or marks the gap as usual. Which side of the
                                           open a message falls on is free, but no message is
                                           both applied and buffered.
evaluation request and admission of one    The admission clears the pending bit first, so the
instrument in one cycle                    request is queued again and gets its own evaluation.
row read and book update or commit         The 8 beats show the row entirely before or entirely
                                           after any write, and include every update whose
                                           request was raised before the read started.
loader write and swap                      The bus order decides. A write before the swap lands
                                           in the bank that becomes active, and one after goes
                                           to the new shadow and is refused while that bank
                                           drains.
loader write and evaluation                A write reaches only the shadow bank, in a cycle in
                                           which the owner's read ports do not need the RAM. An
                                           evaluation never uses a partly written image.
core reset during an image load            Bank 0 becomes active and neither bank is valid,
                                           whichever bank held the partial image. Evaluations
                                           send no order and their records carry flag bit 7.
swap and evaluation                        Every evaluation admitted before the swap answer uses
                                           the old bank, every later one the new bank.
limit write and order decision             A decision in the same cycle uses the old value. The
                                           write lands after it.
position clear and order decision          The decision's position change lands first, then the
                                           clear, so the position reads 0.
journal record and full path               The record is dropped and counted at the core side.
domain reset and traffic                   Ports into the domain refuse transfers, data in
                                           its crossings is discarded, and requests in flight
                                           end with status 0x01 (a usb reset sends none).
register read and core reset               A read in flight is answered 0x01 with data 0. A
                                           read arriving during the reset waits in the bridge
                                           and is served after it.
counter read and counted event             Whether an event of the same cycle is in the value
                                           read is free.
setting write and frame in reception       The frame is judged by the old or the new value, free.
two rebuild opens                          The second is refused while the first is open.
session restart during a rebuild           The rebuild stays open until its commit or abort,
                                           and then closes with the instrument gapped and
                                           REBUILD_STATUS bit 8 set. The messages buffered
                                           before the restart and those diverted after it are
                                           dropped unreplayed as the book reaches them, so
                                           REBUILD_STATUS bits 23:16 fall to 0 and the commit
                                           replays nothing. REBUILD_FIRST and REBUILD_LAST
                                           still give the range that was diverted. A restart
                                           in the cycle in which the close decides the mark is
                                           left out of REBUILD_STATUS, and its own restart mark
                                           leaves the instrument gapped.
rebuild abort after the commit             The abort is taken while the rebuild is open and its
                                           close has not yet decided the mark, and is refused
                                           from that cycle on. The committed row stays written,
                                           no further message is replayed, and the close leaves
                                           the instrument gapped.
row read, live message and rebuild step    A row read goes first, then a live message, then the
in one book cycle                          commit, close or replay step, of which at most one
                                           waits at a time.
NEXT_ORDER_ID write and order sent in one  The order carries the old id, and the written id is
cycle                                      kept, so the next order carries it.
CONFLATED read and conflation of the same  The read waits for a cycle without a conflation and
instrument                                 includes every conflation counted before it.
several-word setting while it crosses      The setting crosses whole at its commit, so a port
(a MAC, a feed's group and port, the       holds the old or the new value. Words written but not
order template)                            committed are not used.
journal write and drain read at the SDRAM  A refresh that is due goes first. A write and a read
                                           that wait together alternate, starting with the
                                           write after an sdram reset.
command bytes and a frame to send on the   With the bus idle, waiting command bytes are read
USB bus                                    first while there is room for them. A frame being
                                           written is finished before the bus turns to read,
                                           and no journal frame starts while command bytes
                                           wait with room for them.
response and journal frame ready together  The response goes out first. A frame in transmission
                                           is never cut for either, except by a usb reset.
=========================================  ======================================================
