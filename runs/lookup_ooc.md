# Lookup arbiter and join, out of context on grade 8

`qlb_lookup` placed and routed alone at 104 MHz, a third above clk_core.

```
yosys -p "read_slang rtl/common/qlb_pkg.sv rtl/core/qlb_lookup.sv --top qlb_lookup; \
  synth_ecp5 -top qlb_lookup -nowidelut -json lookup.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json lookup.json --out-of-context \
  --freq 104 --placer static
```

| Step | Fmax (MHz) | Cause and fix |
|---|---|---|
| pick, grant mux and join FIFO write in one cycle | 101.7 | the round-robin carry chain fed a 9-way priority mux and then the LUT RAM write |
| grant registered after the pick | 105.8 | the grant register's clock enable fanned out from the pick to every bit |
| enable removed, one-hot AND-OR select, 16-deep join FIFO | 122.6 | now the join occupancy counter; 3,457 LUT4, 1,693 FF, 227 LUT RAM cells |

The registered grant means an engine that looks free to one pick must not be
offered to the next, so a decryption grant is never followed by another in
the next cycle. Three engines at 12 cycles a block need one every 4 cycles,
so this costs no rate.

## Counts in place of readies

The last full-size run failed clk_core on the decryptors' `req_ready`,
which went through the pick into the grant (17.1 ns, 14.5 ns of it
routing). The lookup now reads no ready from the table, the decryptors or
the record manager. It keeps four table credits, three engine reservations
and four follow-up places in registers of its own. Out of context, the old
readies were input ports and were not timed, so the before figure below
leaves out exactly the path that failed.

The first version updated each count from the pick in the same cycle, so
the pick fed back into its own flags (engine free to pick, `aes_take`, the
reservation and back, 10.1 ns). Each count now takes the pick a cycle late
from a register, and two registered flags (one left, two left) are chosen
by the registered pick. The round robin is written out per requester, a
follow-up masks the requests instead of the grant mux, and `after_last`
comes from a prefix OR of the pick rather than a subtraction, which had
put a carry chain on the path.

| Step (`-nowidelut`, `--placer static`) | Fmax (MHz) | LUT4 | FF | LUT RAM cells |
|---|---|---|---|---|
| before, readies untimed as inputs | 129.6 | 3,164 | 733 | 157 |
| counts updated from the pick | 101.9 | 3,039 | 758 | 157 |
| round robin written out | 99.4 | | | |
| counts a cycle late, two flags | 102.2 | | | |
| follow-up masks the requests, `after_last` without subtraction | 119.3 | 2,928 | 761 | 157 |
| same, seed 1 | 106.8 | | | |
| same, seed 2 | 103.9 | | | |

Each row is the recipe above with the committed RTL of that step, and a
seed where one is given. LUT4 is the TRELLIS_COMB count.

```
Info: Max frequency for clock 'clk': 119.27 MHz (PASS at 104.00 MHz)
Info: Max frequency for clock 'clk': 106.80 MHz (PASS at 104.00 MHz)
ERROR: Max frequency for clock 'clk': 103.94 MHz (FAIL at 104.00 MHz)
```

Seed 2 misses by 0.06 ns. Its path runs from `engine_one` through the
request of a port, the round robin and the pick, then fans out to the
grant mux across two 1.55 ns routes and three LUTs of AND-OR select
(9.62 ns, 7.43 ns of it routing). The pick drives about 280 grant bits, so
what remains is mostly that fan-out. The requesters' valids and descriptor
fields come from link buffers in the full design and are input ports here,
as before.

## At d56926e

The links in front of the lookup now read a one-credit buffer in place
(6f7abae). Those buffers sit in `qlb_core`, so the recipe above, which builds
`qlb_lookup` alone, does not contain them, and the requesters' valids and
fields stay input ports. Since b3ca839 the lookup itself changed only in a
comment and a translate_off around its simulation checks, and the netlist has
the same cell counts in Yosys `stat` as the one built from b3ca839. We ran the
recipe at d56926e with no seed, `--seed 1` and `--seed 2`.

| Run | Fmax, no seed | seed 1 | seed 2 | LUT4 | FF | LUT RAM cells |
|---|---|---|---|---|---|---|
| before (b3ca839) | 119.3 MHz | 106.8 MHz | 103.9 MHz, fail | 2,928 | 761 | 157 |
| after (d56926e) | 119.27 MHz | 106.80 MHz | 103.94 MHz, fail | 2,928 | 761 | 157 |

```
Info: Max frequency for clock 'clk': 119.27 MHz (PASS at 104.00 MHz)
Info: Max frequency for clock 'clk': 106.80 MHz (PASS at 104.00 MHz)
ERROR: Max frequency for clock 'clk': 103.94 MHz (FAIL at 104.00 MHz)
clk-to-q  0.40  0.40 Source engine_one_TRELLIS_FF_Q.Q
setup     0.00  9.62 Source grant_TRELLIS_FF_Q_102.DI
2.19 ns logic, 7.43 ns routing      (seed 2)
```

The figures repeat the runs at b3ca839 to the hundredth. Seed 2 still misses
by 0.06 ns on the path described above, from `engine_one` through the pick
into the grant mux, with its two 1.55 ns routes in the pick's fan-out. The
other two seeds end in the grant register as well, from `engine_two` (8.38 ns,
no seed) and from `aes_req_valid` (9.36 ns, seed 1). So this run says nothing
about the new links, which only a run of the core or of the full design
times.

## Requests from registers

On a full-size routed run of ac597d0 on seed 2 (below) the worst clk_core
path was the lookup's, 12.74 ns against 12.8 with 10.54 ns of routing and
10 LUTs: `engine_two`, the `engine_free` mux, a port's request, the round
robin and the pick, then four LUTs of the AND-OR grant select into a grant
bit. Out of context a path of the same kind failed seed 2. The descriptor links have
one credit, so the descriptor was already read in place from the sender's
data register. Its valid came from the compare of a two-bit count, though,
and the request decoded the class and DCID length on top of it.

We took every step in front of the pick back to a register, without moving
a grant by a cycle:

| Commit | Change |
|---|---|
| 3738c68 | a one-entry `qlb_link_in` with `REGISTERED_HEAD` keeps a held flag in place of its count |
| 6dd218c | the descriptor links carry `needs_decryption` and the report operation link `emits_followup` beside the word, all with held flags |
| a7ab39a | the round-robin order is 56 registers `ahead[i][j]`, so a pick is one AND-OR of the requests, and the table operation is selected from each source's own decode |
| d77c2e4 | `engine_free` and `place_free` are registered, chosen by the pick's own take |
| bcb245f | the follow-up and scanner links into the lookup get held flags too |

`tests/unit/lookup/ooc.sh` runs the recipe above, seeds 1 to 3, either on
`qlb_lookup` alone or on `qlb_lookup_links`, which puts the nine links of
the core in front of it, both halves each, so the link side is timed as
well. LUT4 is the TRELLIS_COMB count of nextpnr and the last column gives
the LUTs on the worst path of each seed.

| Run | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF | Worst path LUTs |
|---|---|---|---|---|---|---|
| alone, before (ac597d0) | 106.80 | 103.94, fail | 110.67 | 2,928 | 761 | 10, 10, 10 |
| alone, decodes (6dd218c) | 118.04 | 117.07 | 115.92 | 2,923 | 761 | 9, 9, 9 |
| alone, order (a7ab39a) | 132.57 | 118.51 | 120.85 | 3,977 | 810 | 8, 7, 7 |
| alone, after (bcb245f) | 138.91 | 144.26 | 135.74 | 3,005 | 808 | 7, 7, 7 |
| with links, before (b06aa6d) | 104.19 | 105.17 | 106.75 | 2,997 | 3,086 | 10, 10, 10 |
| with links, decodes (6dd218c) | 109.12 | 103.53, fail | 107.94 | 2,978 | 3,086 | 9, 9, 9 |
| with links, order (a7ab39a) | 135.15 | 132.29 | 131.41 | 3,652 | 3,139 | 7, 7, 6 |
| with links, after (bcb245f) | 137.74 | 148.26 | 145.54 | 3,148 | 3,135 | 6, 6, 7 |

Fmax in MHz against 104. The before runs with links use the wrapper as first
committed, with the links of the core at ac597d0.

```
ERROR: Max frequency for clock 'clk': 103.94 MHz (FAIL at 104.00 MHz)   alone, before, seed 2
from engine_one_TRELLIS_FF_Q.Q to grant_TRELLIS_FF_Q_102.DI, 10 LUTs, 2.19 ns logic, 7.43 ns routing
Info: Max frequency for clock 'clk': 148.26 MHz (PASS at 104.00 MHz)    with links, after, seed 2
from u_lookup.ahead_TRELLIS_FF_Q.Q to u_lookup.grant_TRELLIS_FF_Q_75.DI, 6 LUTs, 1.48 ns logic, 5.27 ns routing
```

The decodes alone took one LUT off the path, and the links' seed 2 still
missed, on the follow-up link's count through every request. The order
registers took the pick to two levels, but synthesis spent 670 to 1,050
LUT4 more on the grant and key selects to meet the shallower depth, while
the `engine_free` and `place_free` muxes were still the deepest inputs. With
those two registered the lookup alone has 77 LUT4 and 47 flip-flops more
than before (151 and 49 with its links), and the worst paths end in the
grant, the order registers or the join's `out` register. As a trial, the
order registers with the old table operation decode gave 2,061 LUT4 in
Yosys against 1,959 at 6dd218c, with 8-LUT paths, and the new table
operation select without the order registers gave 2,556.

In the synthesis of the whole design (`make synth`, then
`scripts/lut_depth.py build/synth/qlb_top.json --match u_lookup`, which
gives the deepest LUT chain into each register of the flat netlist) the
lookup's registers end these chains:

| Register | Before (ac597d0) | After (bcb245f) |
|---|---|---|
| grant (`obs_grant`, `table_req`) | 11 | 7 |
| round-robin order (`after_last`, then `ahead`) | 11 | 9 |
| `aes_req_valid` | 9 | 7 |
| `engine_free`, `place_free` | | 8, 7 |
| whole design LUT4 | 45,047 | 44,863 |
| whole design FF | 44,661 | 44,710 |

The flat mapping lets a chain grow up to the deepest one in the design (12
levels in both netlists, in the host's report unit), which is why the order
registers reach 9 there against 7 out of context.

`bash tests/unit/lookup/run.sh` passes with 74,191 checks (73,334 before,
the count follows the random stream, which the added processes reorder).
A copy of the bench that runs the lookup of ac597d0 beside the new one on
the same inputs found every output equal in every cycle, over 49,104 cycles
and over five further random seeds. Each new simulation check fired on a
planted copy (the held flag dropped while the reader stalls, the bench's
decodes with a wrong DCID length or without RETIRE_FIND, the order updated
over one requester too many, the report's table operation fixed, each flag
registered without the pick's take). A sending half in the core that sent
the decryption flag as zero stopped `top_smoke` at the first 17-byte
descriptor. None of these plants is committed. `make -C tests/top ci`
passes its 45 cases with 47,042 checks, as before.

We placed and routed the whole design once on seed 2 (`make pnr-run
SEED=2`, static placer, router1) before (ac597d0) and after (bcb245f), from
the synthesis above. To see the lookup's own worst path where it is not the
worst of the clock, we loaded each routed netlist into nextpnr again with
`--no-place` and `flow/dump_placement.py` as the pre-route hook, which then
writes the routed arc delays, and listed paths with `scripts/place_paths.py`.
Its stand-in cell delays put about 2.4 ns more on a 10-LUT path than
nextpnr does, so only the differences count.

| Seed 2, full size | Before (ac597d0) | After (bcb245f) |
|---|---|---|
| clk_core (target 78.125) | 78.51 MHz, met | 75.23 MHz, missed |
| worst clk_core path | lookup, `engine_two` to a grant bit, 12.74 ns, 10 LUTs, 10.54 ns routing | parser 2's input handshake into its payload enable, 13.29 ns, 10 LUTs, 11.28 ns routing |
| lookup's worst path, `place_paths.py` figures | 15.16 ns, 10 LUTs, `engine_two` to a grant bit | 13.13 ns, 7 LUTs, `desc_needs_aes[4]` to a grant bit |
| clk_125 (target 125) | 117.32 MHz | 118.60 MHz |
| router1 time | 3,356 s | 3,709 s |

```
Info: Max frequency for clock                   '$glbnet$clk_core': 78.51 MHz (PASS at 78.12 MHz)   before
ERROR: Max frequency for clock                   '$glbnet$clk_core': 75.23 MHz (FAIL at 78.12 MHz)  after
```

On this seed the lookup no longer limits clk_core, and its worst path lost
about 2 ns and three LUTs. The clock itself missed, on a parser path that
this change does not touch and that was also the worst path of seeds 1 and
4 of 59c7fd4. On the lookup path, 4.13 ns of the 9.72 ns of routing is one
hop of the pick's fan-out to a grant bit placed 46 columns and 40 rows
away, so what remains there is placement rather than logic. One seed says nothing about the spread between seeds,
which was up to 13 MHz before.

Not checked: grade 7, the other full-size seeds, and the
directed decryption burst of the lookup bench under other random seeds. With
`+verilator+seed+1` the burst grants its decryptions at cycles 0, 1, 3, 10,
11 and 13, because the random phase before it leaves the round robin at
another requester. The check then fails, and the lookup of ac597d0, run
beside it in the copy above, gives the same grants.
`tests/mutants.tsv` has no row in the lookup or its links.
