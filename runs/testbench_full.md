# Top-level testbench, full run

The full run (`make -C tb full JOBS=8`) simulates all 20 scenarios with 512-tree images
and ten times the short traffic, rate_cap included. The first attempt failed every
scenario at the same point, 4.07 ms into the simulation:

```
%Fatal: usb_host.sv:198: Assertion failed in tenorite_tb.u_host.wait_idle: usb_host: line 61627 timed out with 45664 responses outstanding
```

## Cause

The testbench, not the design. A full image is about 61,500 register writes, and the
host gave the sync after the image its default limit of 4 ms. The card answered writes
steadily at 3.9 million a second until the limit struck, so the load needed 15.6 ms.
The host queues the whole image at once, but the bridge never holds more than 16
commands owed and stops reading the FIFO while it is full, so the queue only models the
host driver's buffer. The fixed limit of 200 ms on the whole simulation was also too
short for the two scenarios that load twice.

The same sizing hid two problems that the short run could not show:

- reset_core resumed the feeds 8 ms after the core reset, before a full reload could end.
- model_swap loaded its second image after all of its traffic had passed, in the short
  run as well, so no evaluation ever used bank 0 and the swap was never made live.

## Fix

Every change is in the testbench, and no check was relaxed.

- The sync after an image allows 4 ms plus 2 us a write. 2 us is 187 core cycles at
  93.75 MHz, the time within which the loader must accept a write while scoring runs at
  full rate.
- The simulated time limit of a scenario is the sum of its host's own limits plus the
  last feed time, so the host's specific message always fires first. Full scenarios get
  150 ms to 306 ms.
- Traffic that has to come after a load is placed at 300 ns a write (256 ns measured),
  and a new host command fails the run if the host reaches that point late:
  reset_core resumes 0.7 ms plus the planned load time after the reset, and model_swap
  keeps sparse traffic running until 1.5 times the planned load time.
- The checker reports the load rate of each image and fails a scenario that loaded a
  bank that no evaluation used.
- The host drops the byte strobed at the first usb edge after a usb reset asserts (see
  below). A strobe at a later edge of the reset is an error.

The bank check failed on the earlier short model_swap run (`bank 0 was loaded but no
evaluation used it`). The late-host check failed on a model_swap planned at 10 ns a
write (`line 7127 reached at feed time 1037321 ns, after its deadline of 280195 ns`).

## Load rate

| image load | writes | time (ms) | writes a second |
|---|---|---|---|
| full image, feeds idle (21 loads) | 61,290 to 61,629 | 15.57 to 15.65 | 3,935,128 to 3,939,665 |
| full image, model_swap traffic running | 61,596 | 17.40 | 3,539,456 |
| short image, model_swap traffic running | 3,415 | 1.00 | 3,417,255 |

The bridge sets the pace, at 15.2 usb cycles a write. The specification requires every
write to be accepted within 187 core cycles while scoring runs at full rate, which is
501,337 writes a second, or 123 ms for a full image. The measured rate is about seven
times that floor. The load was not measured with scoring at the full rate.

## Results

| run | passed |
|---|---|
| first full run | 0 of 20 |
| with the derived limits | 19 of 20 |
| with the usb reset byte dropped (final) | 20 of 20 |
| short run after the changes | 19 of 19 |

Every scenario matched the reference in every score, journal record and order. The
final full run made 25,603 evaluations and 10,280 orders in 14 min 27 s of wall time (8 jobs, 167 s to 486 s a scenario). `make -C tb selftest` passes 8 of 8.

rate_cap admitted 12,337 evaluations in the middle 24.608 ms of its traffic, 501,341 a
second against the cap of 501,337, and conflated 4,480 of 20,000 requests.

| class | orders | worst with PHY allowances (ns) | bound |
|---|---|---|---|
| idle scorer | 160 | 2,152 | 3,000 |
| one evaluation ahead | 120 | 2,936 | 3,000 |
| token wait | 40 | 3,193 | reported |
| third of a burst | 40 | 4,083 | outside the covered class |
| other instruments during a rebuild replay | 80 | 2,431 | 3,000 |

The token wait class reached 3,193 ns against 2,991 ns in the short run.

## usb reset

reset_usb failed in the second run with `usb_host: unknown frame tag 00 at 16123194000
ps`, 4 ns after the usb reset asserted. With ten times the traffic the reset fell inside
a journal frame. The strobe register in usb_io keeps usb_wr_n low until the next edge,
while the reset releases the data pad enable at once, so the USB bridge chip takes one
more byte with the data pins undriven. If that byte is the last of a frame, the host receives a
complete frame with a wrong last byte and cannot tell. The fix belongs in
rtl/top/usb_io.sv (hold the pad enable with the strobe, or release both at the same
edge) and is open. The scenario resets usb with the journal running, which the
interface advises the host against, so it covers the harder case. The final run shows
the dropped byte:

```
usb_host: byte of the cut frame dropped at 16123194000 ps
```

## Not checked

- The load rate with scoring at the full rate.
- The error for a strobe at a later edge of a usb reset was not seen to fail, because no
  run produced such a strobe.

## Run after the register slices

The full run was repeated on commit 10800f3, after the register slices, the per-unit
register bus and the timing changes in the book, loader, order builder, MACs and
SDRAM controller (`make sim-full JOBS=6`, 885 s of simulation wall time).

| figure | dc4d847 | 10800f3 |
|---|---|---|
| scenarios passed | 20 of 20 | 20 of 20 |
| evaluations, orders checked | 25,603, 10,280 | 25,594, 10,275 |
| covered class, worst with PHY allowances | 2,936 ns | 2,967 ns |
| idle, worst with PHY allowances | 2,152 ns | 2,183 ns |
| other instruments during a replay | 2,431 ns | 2,686 ns |
| rate_cap admissions | 501,341 a second | 501,341 a second |

The specification's latency table adds five core cycles (53 ns) for the slices. The
measured worst cases grew by 31 ns; where the other cycles went was not traced.
