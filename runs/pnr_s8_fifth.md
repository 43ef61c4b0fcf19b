# Full-size runs with registered unit boundaries, grade 8

These runs place the design after the change to registered unit boundaries:
credit links between units, the configuration chain, per-unit reset copies,
the lookup's own table credits, decryptor reservations and follow-up places,
and the TX almost-full flags. Each is `make pnr SPEED=8 SEED=n` on the netlist
of 7436ad7 (`make synth`), the static placer, no floorplan, router1. The
commits after it up to the landing change no line that synthesis reads.

The four seeds were started side by side at 21:16 to 21:18. `make release`
ran its seeds one after another instead of four at a time, so it was stopped
after seed 3 had started and seeds 1, 2 and 4 were started with `make pnr`.
The cause was not found.

## Figures

Synthesis: 45,868 LUT4, 2,594 CCU2C, 1,055 DPR16X4, 53,076 flip-flops and
189 DP16KD (before the boundary change, 6e2906c: 43,741 LUT4 and 37,292
flip-flops). At packing the logic cells are 71% and the flip-flops 63%.

Placer estimates after annealing, MHz:

| Seed | clk_core (78.125) | clk_125 (125) | rgmii_rxc 0 to 5 (125) | clk_mgmt (25) |
|---|---|---|---|---|
| 3 | 43.03 | 78.45 | 140.98, 110.93, 120.00, 118.46, 140.17, 153.94 | 96.07 |
| 1 | 47.84 | 63.83 | 106.77, 118.25, 128.97, 146.09, 117.15, 166.83 | 144.65 |
| 2 | 48.19 | 67.60 | 94.10, 129.02, 78.91, 128.87, 132.14, 166.83 | 130.19 |
| 4 | 48.48 | 62.88 | 98.71, 100.55, 134.34, 89.90, 135.46, 154.49 | 119.82 |

For comparison, the placer estimates of seed 3 before the change were
45.00 MHz for clk_core and 44.80 MHz for clk_125 (`runs/floorplan_place.md`),
and that placement routed at 58.49 and 70.21 MHz (`runs/pnr_s8_fourth.md`).
A placement of the first step of this change alone (links, reset tree and
registered events, with the decryptors' free signal, the table's ready and
the follow-up space still read across units) estimated clk_core at 33.07 MHz
and clk_125 at 68.43 MHz on seed 3. It was stopped in routing.

## Routing

Every seed was still in router1 when this record was written (23:45), with
these arcs left of about 301,900, and the runs ended with the session:

| Seed | Router time | Arcs left |
|---|---|---|
| 3 | 6,755 s | 110,760 |
| 1 | 6,210 s | 85,746 |
| 2 | 5,720 s | 161,689 |
| 4 | 5,189 s | 139,661 |

Seed 1 was the fastest, at about 9,000 arcs every 1,000 s over its last
hour, which would have needed about 9,500 s more.

The run before the change needed 4,920 s for the whole route of seed 3. No
seed has a routed timing report yet, so there is no critical path, hold
figure, crossing check or I/O register check of this netlist.

## Reading

The boundary change moved the clk_125 estimate from 44.8 to 62.9-78.5 MHz
and left clk_core where it was (43.0-48.5 against 45.0). Without a routed
report we cannot say which paths hold clk_core down. The placer does not
print its critical path, and a `--no-route` run (seed 5, 46.57 and 52.27 MHz)
writes no path into its report either. Two to three RX clocks now miss
their estimate on every seed, where before they met it, although the RX
logic did not change; the cause was not examined. nextpnr writes the placed
design only at the end of the run, so there is no placement picture yet. The
next step is the routed report of whichever seed finishes first.
