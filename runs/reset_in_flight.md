# Resets in mid-traffic

The requirements ask for each reset alone in mid-traffic. The bench settled
before every `reset core` step, so `top_reset_core`, `top_reset_125` and
`top_reset_pin` reset a quiet card although their frames are labelled "in
flight at the reset". A trace of `top_reset_core` at ff512ef showed it:

```
trace 497.574 us: frame 6 starts on port 0
trace 508.490 us: rx_in_reset 111111
```

The last frame (346 bytes, 2.9 us on the wire) had ended 8 us before the
reset, and the settle had waited for every output to drain. `reset_mid_traffic` settled after
its held frame in the same way.

## Fix

A `reset core` step under `#tb burst` no longer settles first, and the
generator puts a `#tb run` in front of it, so the reset lands 4 to 5 us into
the burst. The bench takes stock of every frame in flight in the cycle that
the units see the reset, and bounds its outcome: whole with a good FCS, a
prefix padded to 60 bytes with the inverted FCS, or nothing. Before, any frame
with a bad FCS that started within 30 us of a core reset passed unchecked.
`#tb in_flight RX CARD TX` makes a case fail when its reset meets fewer
frames than it asks for. The rules are in `model/SCENARIO.md`.

Two things had to be handled before the cases passed. A frame linked to
port 2 had no expected output, because its link event waited behind a grant
of port 0 whose parse event the parser in reset would never send, so the
bench now feeds such events with the model's own parse. And a frame that the
TX MAC started just before the reset reached it came out at the pins 2 ns
after the bench saw the reset, so the bench counts any frame that starts up
to 100 ns after it as in flight.

## Results

Bench of 7e45a5a, each case alone with `build/tb/obj/Vtb_top +scn=...
+settle=20000`.

| Case | Reset lands | Frames met (RX wire, card, TX wire) | Outcome |
|---|---|---|---|
| `top_reset_core` at ff512ef | 508.49 us, 8 us after the last frame | none | |
| `top_reset_core`, `top_reset_125` | 496.292 us | 1, 3, 1 | `@t1` cut after 305 of 360 bytes, the others not seen |
| `top_reset_pin` | 495.230 us | 1, 3, 1 | `@t1` cut after 172 of 360 bytes, the others not seen |
| `reset_mid_traffic` | 493.732 us | 1, 0, 0 | `@f1` not seen |

The three top-level cases ask for at least 1, 2 and 1 frames, and
`reset_mid_traffic` for 1, 0 and 0. With the settle put back in front of the
reset, all three top-level cases fail:

```
tests/cases/top_reset_core.scn:22: the reset met 0 frames on the RX wires, 0 inside the card and 0 on the TX wires, not at least 1, 2 and 1
```

With `+plant_tx_fault`, which flips one byte of every frame on port 2,
`top_reset_125` fails on the frame that the reset cut:

```
port 2: frame of 309 bytes from 493.798 us matches no expected frame in flight at the reset (bad FCS)
```

We moved the `#tb run` in steps of 50 core cycles to see how far the landing
can drift before the check fails. `top_reset_core` passes from 100 to 350
cycles (200 committed, as in `top_reset_125`), and `top_reset_pin` from 200
to 450 (300 committed).
Outside these, the reset meets no frame on an RX wire or on a TX wire, or only
one inside the card. No run in the sweep showed a corrupted frame, a wrong
counter or a hang.

`python3 scripts/listed_misses.py tests/top/listed_misses.txt -- make -s -C
tests/top ci JOBS=6` gave 52 passed, 0 failed (52,008 checks, no listed miss)
at 7e45a5a, and `make -C model test` 1150 passed, 0 failed.

The four-state run (`bash tests/top/fourstate.sh` on the working tree of
6842a06, three at a time) replays the `#tb run` before each reset and gave
489,453,251 passed, 0 failed over its five cases. Its bench logs the three
reset cases' resets with a frame arriving on port 0 and port 2 sending:

```
core reset (RESET_CTRL bit 0) at 508.838 us: RX frames 000001, TX active 000100, SRAM active 0
```

## Not checked

- No case shows a frame leaving whole after a reset that met its padding or
  FCS. The sweep only ever cut the frame on the TX wire.
- An RX domain reset alone still meets no frame on its own port.
  `top_reset_rx` resets port 1 while only port 0 carries traffic, and the
  bench cannot yet give the model the drop (reason 17) of a frame cut by it.
- The netlist smoke test was not run on these commits.
- The settle does not wait for generated frames that the frame generator has
  not yet linked, so the acknowledgement of `@t0` can still be on its way when
  the burst starts. At the committed landing it has left before the reset,
  and at `#tb run 100` for the pin it was cut on the TX wire.
