# Full-size placements with fabric anchors

Regions failed four times because the static placer spreads cells with a
density force that ignores them and its legaliser then stalls. A cell that
is bound before placement is different. The static placer treats it as
fixed, and it still pulls on the cells of its nets. `flow/anchor_plan.py`
places the EBRs as `flow/ebr_plan.py` does and then binds chosen flip-flops
of each unit inside that unit's area, so that we could see whether the rest
of each unit follows.

Every run is placement only, on the `make synth` netlist of b9bad44, grade
8, with the Makefile's `pnr-run` options (`--placer static`, router1 named
but not reached), `--pre-route flow/dump_placement.py` and
`QLB_PLACE_DUMP_EXIT=1`. The figures are nextpnr's estimates after
placement and the path lines come from `scripts/place_paths.py`, so
neither is a routed result.

## Plans

Only flip-flops that no LUT or carry drives are bound. The packer makes a
cluster of a flip-flop and the LUT or carry that feeds its DI, and the
Python API of nextpnr 0.11 does not expose the cluster, so this rule keeps
every cluster whole. Each bind is checked with `isBelLocationValid`, and
the cell moves on to the next site when the slice's clock, LSR or CE
conflict.

| Plan | What is bound | Anchors |
|---|---|---|
| `links` | both halves of every unit link on the side of its unit facing the other unit, and every reset copy at its unit's middle | 7,342 |
| `sample` | `links`, and every 8th free flip-flop of each unit on an even grid over its area | 9,736 |
| `ports` | `links`, and every 2nd free flip-flop of each port's RX and TX side on a grid over the rows of its RGMII pins | 8,386 |
| `packed` | as `ports`, with the port anchors four a tile around the middle of the port's pins | 8,386 |
| `centred` | as `packed`, with the receiving half of each link at the middle of the receiver | 8,386 |

The links carry most anchors. A descriptor link alone has 562 free
flip-flops, and the lookup receives 2,403. `links` and `sample` ran on the
first version of the script, which gave each port one area spanning all
of its pins. `ports`, `packed` and `centred` ran on the committed script.
In every run each anchor sat at its own site in the placement dump,
checked cell by cell against the list that the script writes (tile only
for `links` and `sample`, whose lists did not yet record the site within
the tile).

## Figures

MHz, nextpnr's estimate after placement. HPWL is the static placer's
figure after strict legalisation. It rises with every plan because the
fixed link halves make long hops between units.

| Plan | Seed | HPWL after legalise | clk_core (78.125) | clk_125 (125) | RX clocks below 125 |
|---|---|---|---|---|---|
| EBR sites only | 3 | 782,296 | 48.03 | 90.76 | 1 (107.48) |
| EBR sites only | 1 | 779,300 | 42.69 | 92.32 | 2 (98.91) |
| `links` | 3 | 919,671 | 60.03 | 57.87 | 4 (102.04) |
| `links` | 1 | 922,801 | 60.71 | 50.00 | 4 (92.66) |
| `sample` | 3 | 1,110,950 | 47.57 | 69.94 | 3 (91.29) |
| `ports` | 3 | 1,034,371 | 60.14 | 79.09 | 5 (86.87) |
| `ports` | 1 | 1,026,222 | 56.98 | 83.13 | 6 (86.06) |
| `packed` | 3 | 936,431 | 57.04 | 97.34 | 4 (102.29) |
| `packed` | 1 | 919,496 | 61.40 | 92.50 | 2 (123.33) |
| `centred` | 3 | 921,674 | 65.51 | 95.61 | 3 (107.69) |
| `centred` | 1 | 937,175 | 64.60 | 89.26 | 3 (111.41) |

## What the runs showed

Anchoring the links lifted clk_core by 12 and 18 MHz on the two seeds. In
the baseline the worst clk_core paths ran inside units spread over 40 to
100 tiles, because a unit's logic was pulled towards each neighbour
through the free link registers. With both link halves fixed, that pull
ends at the anchors. On `packed`, parsers 0 to 2 lie in the columns given
to them, with medians at x 17, 31 and 47 (areas 14-25, 26-37, 38-50),
where the baseline had them at x 56 to 76. The worst path of seed 3 dropped from
22.34 to 18.74 ns:

```
baseline  22.34 ns to u_core.u_record.u_core.q_head_TRELLIS_FF_Q_2.CE
links     18.74 ns to u_core.u_route.bucket_mem0.0.1_DOB1_TRELLIS_FF_Q.DI
centred   17.61 ns to u_core.g_parser[1].u_parser.rx_bytes_TRELLIS_FF_Q_14.LSR
```

`links` lost 33 to 42 MHz of clk_125. The parsers of each side moved out
to the edge strips, and the TX ports, which have no link of their own,
were pushed away from their pins (port 0's TX logic spread to x 59,
with words launched at X7Y91 for pins in rows 14 to 35). `sample` shows
that a grid over a whole unit is harmful. It makes each unit compact but
puts related registers at opposite ends of its area, and clk_core fell
back to the baseline. `ports` spread each port over the span of its pins
the same way and cost the RX clocks. `packed` keeps each port in a block
of a few tiles at its pins. The TX carry chains that the baseline put
about 90 tiles from their port are now beside it:

```
g_port[0].u_tx.cut... CCU2C   baseline seed 1  X99-100 Y44-47
                              packed seed 3    X8-15   Y26-30
```

clk_125's worst path on `packed` is then a port's own Gray-to-binary
chain of nine LUTs (`g_port[4].u_tx.ends_in_bin`, 11.76 ns), not wire.

Up to `packed`, steering's seven cell-link inputs were anchored along its
border, each facing its parser, and its arbitration logic stretched
between them (19.03 ns on `ports` seed 3, from `g_cell_link[1].u_in` at
X63Y84 through the end-valid chain at X104Y74). `centred` puts every
receiving half at the receiver's middle, which gave the best clk_core of both seeds (65.51 and
64.60 MHz) but 3.1 MHz less clk_125 than the baseline on seed 1.

## Outcome

`packed` raises clk_core on both seeds (57.04 and 61.40 against 48.03
and 42.69) and keeps clk_125 at or above the baseline (97.34 and 92.50
against 90.76 and 92.32). It is in the Makefile as `make pnr ANCHOR=packed`,
and the default flow is unchanged. `centred` gains 3 to 8 MHz more
clk_core but is not level on clk_125, so it stays a plan of the script
only. No plan meets clk_core, and every plan
leaves two to six RX clocks below 125 MHz. The host (20,087 cells) has
only its link anchors and still spreads from x 12 to x 95.

## Not run

No anchored placement was routed, so no figure here is a routed or
sign-off result. `sample` and `links` ran on a script version that
differs from the committed one in the port areas. `sample` was placed on
seed 3 only. No seed other than 3 and 1 was placed.
