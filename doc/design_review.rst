============================
tenorite-gbdt design review
============================

The plan was reviewed before any design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases through it,
recomputed its budgets and reported only faults they could show with a failing case.
Rows R1 to R13 are their findings. Rows S1 to S4 were found afterwards by working
further cases through the fixed plan, and rows D1 to D11 during the design work that
followed. The plan was fixed as stated in each row, except where a row is still open,
and the specification holds the result.

Scenario names refer to the top-level testbench, murphi/ names to the Murphi models,
tests/ names to the Python tests of the reference model, and runs/ names to run
records.

.. list-table::
   :header-rows: 1
   :widths: 6 42 9 43 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R1
     - The host resets core alone while the core to tx order FIFO is empty with both
       pointers at 37. The core write pointer returns to 0 while tx still reads at 37,
       sees 91 entries and sends stale orders. Every other crossing fails the same way,
       and a counter snapshot whose acknowledge never comes hangs the register bus.
     - serious
     - Every crossing resets on both sides together, both sides refuse transfers until
       both domains are released, and a request in flight ends with an error status.
     - reset_rx_a, reset_rx_b, reset_core, reset_tx
   * - R2
     - Feed B is up but silent while A loses messages at 0 and 10 us. Every gap waits
       the whole 20 us window, so A's FIFO needs 39 + 78 entries, overflows, and each
       overflow makes a new gap.
     - serious
     - A feed that has timed out is not waited for again until it delivers a message
       that re-arms it (rule changed again by S2).
     - murphi/ab_messages.m, silent_feed
   * - R3
     - Instrument X is rebuilt from a snapshot at S while its messages S + 1 to S + k
       arrive during the host's write. Either the row overwrites them and X trades on a
       stale book, or the next message gaps X again and a busy instrument never
       recovers. An evaluation that read the gapped row can also order after the mark
       clears.
     - serious
     - A rebuild opens a 170-message replay buffer for the instrument, the row is
       written and the buffered messages after S are replayed before the mark may
       clear. The gapped mark travels with every evaluation.
     - murphi/book_pipeline.m, rebuild_busy
   * - R4
     - A frame carries three messages for three instruments. Two tokens admit two, a
       tick admits the third a cycle later, and with 80-cycle lanes it finishes near
       3.6 us, so a third of such evaluations miss 3 us without any conflation. A third
       evaluation could also overwrite a double buffer still in use.
     - serious
     - The lanes use both ports of the node and leaf RAMs (initiation interval 40),
       admission needs a token and a free feature engine, and every stage hands over
       with valid and ready. The bound covers an evaluation with a token and at most
       one ahead, and bursts of k add 40k cycles.
     - burst_frames
   * - R5
     - A categorical node sends category 40 left, but bits 27:0 of the node word hold
       categories 0 to 27 only, so the node always goes right.
     - serious
     - The categorical split table maps the 256 categories to at most 28 classes plus a
       class for categories in no set. Models that need more are refused.
     - tests/test_categorical.py, model_swap
   * - R6
     - A 512-tree model has 15,872 split nodes, about 248 per feature. With 63 split
       values per feature the compiler must merge thresholds, so the image is not the
       trained model.
     - serious
     - Bin codes are 8-bit ranks plus a missing bit, giving 255 split values per
       feature in 32 split-table EBR with one search per port.
     - tests/test_binning.py, runs/resources.md
   * - R7
     - usb_clkout reaches the I/O registers through fabric at least 2.4 ns late, so a
       rising-edge capture falls inside the bridge's data transition window.
     - serious
     - Data, RXF_N and TXE_N are captured on the falling edge, and the output delay is
       bounded from the routed design, with a phase-advanced PLL clock as fallback.
     - runs/interface_budget.md
   * - R8
     - The latency budget stopped at the FPGA pins and spent its only margin twice.
       No 1000BASE-T receive path fits in the 21 ns that remained.
     - serious
     - The budget carries assumed PHY allowances of 400 ns on receive and 200 ns on
       transmit, and keeps about 50 cycles for closure.
     - burst_frames, runs/timing.md
   * - R9
     - The normalizer starts a new session while B lags A by 5 us. B's FIFO still holds
       old-session numbers near 40,000,000, the one-feed wait moves E there, and every
       new-session message is then dropped as a duplicate.
     - serious
     - Every FIFO entry carries its session. Heads of an older session are dropped, and
       only a newer session restarts arbitration.
     - murphi/ab_messages.m, session_lag
   * - R10
     - A retrained model moves its triggers from 1.0 to 1.5. With the triggers in plain
       registers, evaluations during the rewrite pair one model's score with the other
       model's trigger.
     - serious
     - Triggers belong to the model image, are banked and are read with the
       evaluation's bank number.
     - model_swap
   * - R11
     - A token every 187 cycles admits 501,337 evaluations a second, 0.27 % above the
       500,000 cap.
     - minor
     - Tokens every 187 and 188 cycles alternately. This fix was later reversed by S3,
       because a slow oscillator then leaves the token rate below the request rate,
       and the token period is again 187 cycles.
     - rate_cap, runs/rate_cap.md
   * - R12
     - The feed FIFO depth left out the frame already queued when a gap wait starts, so
       the FIFO overflowed after about 8 us of a 20 us wait.
     - minor
     - At least 45 + 78 = 123 messages per feed FIFO. The depth is 170.
     - window_line_rate
   * - R13
     - A decoded message with its timestamp is at least 192 bits. Reading it in one
       cycle needs 8 EBR per feed against 6 budgeted for both feeds.
     - minor
     - Entries are three 72-bit words in two EBR per feed, and the three-cycle read is
       in the latency budget.
     - runs/resources.md
   * - S1
     - A rebuild with snapshot S = 100 buffers 101 and 103 (102 was lost on both feeds).
       The replay starts at S + 1, so the mark clears with 102 missing. A quiet
       instrument rebuilt at S = highest has an empty buffer, the replay never starts
       at S + 1, and the instrument stays gapped forever.
     - serious
     - The mark clears only if S, or an unbroken replay from S + 1, reaches the highest
       instrument sequence number passed so far.
     - murphi/book_pipeline.m, rebuild_busy
   * - S2
     - B times out once and recovers, trailing A by 5 us. Every message B then delivers
       is below E, so B is never waited for again, and A's next loss becomes an
       unrecovered gap although B carries the message 5 us later.
     - serious
     - A timed-out feed is waited for again once it delivers a message at or above the
       value E had one gap window earlier, even a duplicate.
     - murphi/ab_messages.m, trailing_feed
   * - S3
     - Tokens at exactly 500,000 a second with the oscillator 50 ppm slow give 499,975
       tokens a second. Evenly spaced requests at 500,000 a second then queue 25 more
       every second and latency grows without bound.
     - serious
     - One token every 187 cycles (501,337 a second), which stays above 500,000 down to
       2,670 ppm slow. The journal and USB budgets use that rate.
     - rate_cap, runs/rate_cap.md
   * - S4
     - A rebuild replays 170 buffered messages while book updates of all instruments
       stall. Every other instrument's messages wait up to 170 replay steps, which puts
       their evaluations past 3 us.
     - serious
     - Live messages of other instruments go first and the replay uses free book
       cycles. New messages of the rebuilt instrument are appended to its buffer until
       the replay catches up.
     - rebuild_priority
   * - D1
     - The feed filter and order template are written in core and used in the receive
       and transmit domains, but the plan's crossing list has no such crossing. A
       filter change could be seen torn, half old and half new.
     - minor
     - A configuration handshake delivers each setting whole, and the crossing list
       includes it.
     - skew_duplicates, runs/timing.md
   * - D2
     - The flow synthesizes with -nowidelut. Each 64-way select of one bit then takes
       63 LUT4 instead of 36, the lanes grow from about 25,600 to 41,000 LUT4 and the
       design passes 85 %.
     - serious
     - The lanes are synthesized with wide multiplexers, or keep the bin codes in
       per-lane distributed RAM. Open until the first full synthesis.
     - runs/resources.md
   * - D3
     - The receive-clock watchdog samples a bit that toggles on every receive cycle
       (62.5 MHz) at 93.75 MHz, which cannot show every edge.
     - minor
     - The receive domain divides its clock by 16 before the bit is sampled.
     - lost_rx_clock
   * - D4
     - The requirements ask for a test of each domain's reset alone, but the scenario
       list has none for rx_c, sdram and usb.
     - serious
     - Scenarios for these three resets are added with the same checks as the others.
       Open until the testbench has them.
     - reset_rx_a, reset_rx_b, reset_core, reset_tx (three domains open)
   * - D5
     - The SDRAM clock is forwarded in phase with sdram and the command outputs change
       on the same edge. Their hold at the SDRAM is then the difference of two output
       delays, negative in the worst case against a 0.8 ns requirement.
     - serious
     - Commands, address, mask and write data leave on the falling edge, giving 5 ns of
       setup and hold less skew. Read data are captured on sdram_rd at 135 degrees.
     - runs/interface_budget.md
   * - D6
     - RXC reaches the IDDRX1F through the global network later than the data, and
       RGMII-ID guarantees only 1.2 ns of hold at the pins. A large insertion
       difference captures the next nibble.
     - serious
     - The insertion difference is bounded from the routed report, and a fixed DELAYG
       on the data is the fallback.
     - runs/interface_budget.md
   * - D7
     - A register write that resets core cannot be acknowledged by the core, and the
       plan does not say what the host sees.
     - minor
     - The bridge answers every request owed across a crossing that resets with status
       0x01, so that write is answered 0x01.
     - reset_core
   * - D8
     - After two swaps the shadow bank holds the image from two swaps before. An image
       that skips its zero leaves leaves that old image's trees in place.
     - serious
     - An image writes every entry that the previous image may have set. Only the first
       image after configuration may skip zeros.
     - model_swap, tests/test_image.py
   * - D9
     - The PHY resets are driven from a core register. If that register reset to 0, a
       core reset would reset all three PHYs and drop both feeds.
     - minor
     - The PHY register resets with phy_rst_n high.
     - reset_core
   * - D10
     - Growth to 35 lanes does not fit the image window. The 5-bit lane field ends at
       lane 31, and lane 32 of the node window falls on the first leaf address.
     - minor
     - The growth release widens the lane field and moves the node and leaf windows.
       No change for 512 trees.
     - none until the growth release
   * - D11
     - The feature list's DIFF shifts floor away up to 8 fraction bits. A floating-point
       threshold drawn from real feature values (a quantity of 108 gives
       BQ / 16 = 6.75) then falls inside one fixed-point step, every vector in that
       step goes the other way, and the fixed-point trigger decisions match the
       floating-point ones on only 96.7 % of generated vectors.
     - serious
     - Smaller shifts for the quantity, depth and flow features (0 for 12 to 19, 29, 43
       to 47 and 50, 1 for 48, 49, 51 and 52, 4 for 31, 53 and 54) raise the match to
       about 99.95 %. Open until the feature list is changed. The feature table of the
       interface reference still shows the draft shifts.
     - tests/test_trigger_match.py, runs/million_vectors.md

Flip-flop counts and routing congestion were not reviewed and are left to the first
place-and-route (runs/timing.md).
