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
