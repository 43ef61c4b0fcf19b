Floorplan
=========

``make pnr`` places the full-size design with the static placer around EBR
sites that ``flow/ebr_plan.py`` fixes before placement (``--pre-place``),
and leaves every other cell free. The LFE5U-85F has its 208 EBRs in tile
rows 22, 46, 70 and 82, 52 a row in columns 4 to 120, and the design uses
189. Without the plan the placer spread each unit's EBRs over three or four
rows (the decryptors' from column 4 to 114, the table's over three rows)
and pulled the unit's logic after them. The plan gives every unit a run of
neighbouring sites:

.. list-table::
   :header-rows: 1

   * - Row
     - From the left
   * - 22
     - TX FIFOs of ports 0 and 1, route stage (9), record manager (39), TX
       FIFOs of ports 4 and 3
   * - 46
     - RX FIFOs of ports 0 to 2, 7 free, decryptors (engine 0, the two key
       expansion ROMs, engines 1 and 2), 7 free, RX FIFOs of ports 3 to 5
   * - 70
     - CID table (52)
   * - 82
     - TX FIFO of port 2, host (12), CID table (12), steering (21), 5 free,
       TX FIFO of port 5

The record manager and the route stage sit under the SRAM pins, each TX
FIFO at the row end nearest its port's pins and the RX FIFOs at the ends of
row 46, beside the RX clock pins (rows 44 to 47), and the host in the lower
left with the QSPI pins. On seed 3 the plan cut the wirelength from 803,765
to 680,969 and raised clk_125 and the RX clocks on every seed, but it does
not keep a unit without EBRs, such as a parser, next to its port (run record
"Full-size placements with EBR sites"). ``QLB_EBR_PLAN=steer_mid`` selects a
second plan with steering in the middle of row 46 and the decryptors split
between rows 46 and 82. It gave about 6 MHz more on clk_core and 18 to 26
MHz less on clk_125 on two seeds, so it is not the default.

The release is placed this way. On seed 3 of release 1.1 the placement
below, after routing, meets every clock. The CID table (red) fills the
lower middle around EBR rows 70 and 82, the decryptors (orange) lie in the
band above it, the record manager (blue) fills the upper right under the
SRAM pins, steering (green) the lower right, the route stage (dark green)
and the lookup (yellow) the upper left, and the host (purple) spreads over
the lower left and the right of the middle. The parsers (cyan) still
spread over most of the middle band, but since their take logic went back
to registers it is no longer among the worst clk_core paths (run record
"Twelfth full-size run, grade 8").

.. image:: ../runs/pnr_s8_twelfth_placement.png
   :alt: placement of seed 3 of release 1.1

Colours: table red, decryptors orange, record manager blue, steering green,
route stage dark green, host purple, lookup yellow, parsers cyan, ports
grey, other cells (links, reset copies, clocks) dark grey, tiles without
cells white.

Unit regions
------------

Every unit of the full-size design can also have a rectangular region of
the die, which nextpnr reads before placement from ``flow/floorplan.py``
(``make pnr PLAN=...``). The script holds one table of instance prefixes and
regions, and it constrains every fabric cell whose flattened name starts
with a prefix (``u_core.u_table.``, ``g_port[3].``) to that prefix's region.
Pins, I/O registers, the PLL and the clock buffers are left alone because
the pins already fix them. Only the unit instance names are used, so the
table keeps working while the hierarchy inside a unit changes. The script
stops nextpnr with an error when a prefix matches no cell, so a renamed unit
is noticed at once.

Coordinates are nextpnr tiles, with column 2 at the left edge, row 2 at the
top and both corners inside the region. The fabric of the LFE5U-85F covers
columns 2 to 124 and rows 2 to 93. The chip database puts the EBRs in rows
22, 46, 70 and 82 (52 each, in columns 4 to 120) and the DSPs in rows 10, 34
and 58, so a region gets EBRs only from the EBR rows that it spans.

Regions
-------

The capacities are the sites of the region as the chip database lists them
(8 LUTs and 8 flip-flops a tile). The needs are the cells that the script
constrained on the ``make synth`` netlist of 64fbaa7, after packing (a carry
cell and each LUT of a LUT RAM count as LUTs).

.. list-table::
   :header-rows: 1

   * - Unit
     - Prefixes
     - Region (x0, y0, x1, y1)
     - LUTs, need of capacity
     - FFs, need of capacity
     - EBRs, need of capacity
   * - record manager, SRAM controller
     - ``u_core.u_record.``
     - 14, 2, 111, 22
     - 5,081 of 14,896
     - 3,356 of 14,896
     - 39 of 43
   * - RX and TX ports 0 to 2
     - ``g_port[0].`` to ``g_port[2].``
     - 2, 2, 13, 93
     - 2,576 of 8,160
     - 1,828 of 8,160
     - 6 of 20
   * - RX and TX ports 3 to 5
     - ``g_port[3].`` to ``g_port[5].``
     - 112, 2, 124, 93
     - 2,550 of 8,840
     - 1,824 of 8,840
     - 6 of 16
   * - parsers 0 to 2
     - ``u_core.g_parser[0].`` to ``[2].``
     - 14, 23, 51, 45
     - 5,084 of 6,688
     - 4,466 of 6,688
     - 0 of 0
   * - lookup arbiter
     - ``u_core.u_lookup.``
     - 52, 23, 73, 45
     - 2,292 of 3,872
     - 720 of 3,872
     - 0 of 0
   * - parsers 3 to 5
     - ``u_core.g_parser[3].`` to ``[5].``
     - 74, 23, 111, 45
     - 5,312 of 6,688
     - 4,473 of 6,688
     - 0 of 0
   * - decryptors
     - ``u_core.u_aes.``
     - 14, 46, 111, 57
     - 5,641 of 8,624
     - 1,261 of 8,624
     - 32 of 43
   * - CID table
     - ``u_core.u_table.``
     - 26, 59, 100, 82
     - 7,660 of 13,200
     - 4,750 of 13,200
     - 64 of 66
   * - host
     - ``u_core.u_host.``
     - 2, 46, 45, 93
     - 10,869 of 15,488
     - 8,916 of 15,488
     - 12 of 57
   * - steering, route stage, output queues
     - ``u_core.u_steer.``, ``u_core.u_route.``
     - 70, 46, 124, 93
     - 7,152 of 19,360
     - 4,911 of 19,360
     - 30 of 69

How the regions were chosen
---------------------------

The EBRs decide the shape. The design uses 189 of the 208 EBRs, so only 19
may lie in regions that do not need them, and a unit with many EBRs must
span a long stretch of an EBR row. The record manager's 39 EBRs take most of
row 22, which is why its region is a wide band along the top, under the SRAM
pins of banks 0 and 1 (they run from column 6 to column 121). The
decryptors' 32 EBRs take most of row 46 in a band under the parsers, and the
CID table takes rows 70 and 82 between columns 26 and 100.

The RGMII pins of each side run from die row 14 to row 89, so the two port
regions are tall strips along the left edge (banks 6 and 7) and the right
edge (banks 2 and 3). The parsers sit beside them in the band between EBR
rows 22 and 46, which contains no EBR row, and the lookup arbiter sits
between the two parser groups, above the decryptors and the table that it
feeds. The host has the QSPI pins, ``rst_n``, ``irq_n`` and the first MDIO
pair in the lower left corner (rows 83 to 92), so its region takes the lower
left of the die. Steering and the output queues take the lower right,
between the core and the TX ports.

The host needs 10,869 LUTs but only 12 EBRs, and no rectangle of that size
in the lower half avoids the EBR rows. The host and steering regions
therefore overlap the decryptors, the table and the port strips, and the
EBRs in the overlaps can go to either unit. Because of the overlaps, the
script checks every set of regions, not only each region. For each cell
type, the cells of the set must not outnumber the sites in the union of the
set's regions. This is Hall's condition, so a legal assignment of cells to
sites exists exactly when no set falls short, and the script stops nextpnr
when one does. The tightest set on 64fbaa7 is the EBRs of the right port
strip, the decryptors, the table and steering, 132 cells for 135 sites.

Clusters on unit boundaries
---------------------------

nextpnr packs a LUT with the flip-flop that it feeds, the cells of a carry
chain, and a LUT RAM with its write port into one cluster, and neither
placer can legalise a cluster whose cells are held to two regions. Heap
stops with "Unable to find legal placement" and static never finishes its
legalisation. The script rebuilds the clusters from these connections and
leaves a cluster free when its cells name two regions. On 64fbaa7 this frees
258 clusters (1,385 cells). They sit on unit boundaries: a LUT named after
the sender's net in front of the receiver's input register (134), and a LUT
RAM of the lookup arbiter read straight into steering's flip-flops (120).
Cells whose names carry no unit prefix (about 1,900 LUTs that yosys names
``$abc$...``) are constrained only when they share a cluster with a unit's
cells.

Checking a placement
--------------------

``scripts/check_floorplan.py`` reads the placed or routed JSON, rebuilds
the same clusters from the same table, and fails when a prefix matches no
cell or a constrained cell lies outside its region. It prints a line a
region with the constrained cells, how many lie outside, and the LUTs, FFs
and EBRs of every unit placed in the rectangle against its sites. It reads
the sites from the chip database through nextpnr in a process of its own.
``make pnr`` runs it after nextpnr and keeps its output in ``floorplan.txt``
beside the run. On the placement of 64fbaa7 without the floorplan it fails,
with 65,506 of 91,506 constrained cells outside their regions.

Placer support
--------------

None of the placers of nextpnr 0.11 placed the full design with the
per-unit regions above (plan ``units``) in our runs (run record "Placement with and without the floorplan").
A small test design of two units with one EBR each placed inside its
regions with both static and heap, once the clusters were kept whole. On the
full design the static placer did not converge. Its overlap stayed at 33%
of the LUTs after 1,431 iterations, where the same run without regions was
at 10% after 534 iterations and legalised. Heap never finished its first
strict legalisation, in over ten minutes, where each of its iterations
takes about 35 s without regions. Its legaliser samples around the cell's
spread position with a window of at most half the region and rejects
samples outside the region instead of moving them in, so a cell that the
spreader pushed out of a large region is seldom put back. The annealing
placer (``--placer sa``) stopped in its initial placement at 68,500 of
92,991 cells. On the boundary RTL, plan ``sides`` held only the parsers and
ports of each side to the left and right thirds of the die (columns 2 to 47
and 80 to 124, fabric cells only) together with the EBR sites, and the
static placer stayed in its strict legalisation for over 40 minutes on
seeds 3 and 1 (run record "Full-size placements with EBR sites").

Coarse regions
--------------

``make pnr PLAN=coarse`` uses this plan, which the script names as its
default. Plain ``make pnr`` places with the static placer and the EBR sites
above instead, because no placer kept the design inside these regions
(below), and the registered unit boundaries leave no path of one cycle
across two units. It has four regions, each filled to at most 59% of its
LUTs so that the placers can legalise it.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Region (x0, y0, x1, y1)
     - LUTs
     - FFs
     - EBRs
   * - top
     - record manager, SRAM controller
     - 14, 2, 111, 22
     - 5,081 of 14,896
     - 3,356 of 14,896
     - 39 of 43
   * - left
     - ports 0 to 2, parsers 0 to 2, host
     - 2, 2, 47, 93
     - 18,542 of 31,280
     - 15,223 of 31,280
     - 18 of 80
   * - right
     - ports 3 to 5, parsers 3 to 5
     - 104, 2, 124, 93
     - 7,862 of 14,280
     - 6,297 of 14,280
     - 6 of 32
   * - centre
     - lookup, table, decryptors, steering, route stage
     - 14, 23, 111, 93
     - 23,232 of 51,744
     - 12,120 of 51,744
     - 126 of 129

The centre needs 126 of the 156 EBRs in rows 46, 70 and 82, so it must
span nearly their whole width and overlaps both side regions. The design
fills 67% of the die, so regions at 60% cannot avoid overlapping anyway.

Two anchor plans were also tried. They hold only block RAMs to the
per-unit regions and leave every other cell free: ``anchors`` holds all
189, and ``anchors_fifo`` only the 115 of the ports, the table and the
record manager. For these plans the check covers only the EBRs.

On seed 3 the coarse plan placed with heap in 1,402 s and gave estimates of
43.10 MHz for clk_core and 58.72 MHz for clk_125, against 45.00 and 44.80
for the static placer without a floorplan. Static with the coarse plan gave
42.95 and 56.01, and ``anchors`` with static gave 38.61 and 55.79 and put
three RX clocks below 125 MHz. ``anchors_fifo`` stalled in its refinement.
So no plan beats the unconstrained placement on clk_core. We keep
``coarse`` with heap because it gains 11 to 14 MHz on clk_125 over the seed-3 baseline, meets every
RX clock, and keeps the units where the architecture puts them, while its
clk_core loss is within the 3.1 MHz that two seeds of the baseline differ
by. The figures are in the run record "Placement with and without the
floorplan".

The annealing refinement of both placers lets some constrained cells out
of their regions, because a swap checks the region of the moved cell but
not of the cell that it displaces. On seed 3 heap left 220 of 92,616 cells
outside, mostly one column past a region edge, so the check fails.
``make pnr PLAN=coarse`` runs the check last, after the bitstream and
placement picture, and fails on it.

Fabric anchors
--------------

``make pnr ANCHOR=packed`` places with the static placer as plain ``make
pnr`` does, but ``flow/anchor_plan.py`` runs before placement instead of
``flow/ebr_plan.py``. It places the EBRs by the same plan and then binds
8,386 flip-flops of the fabric to sites inside their units' areas, which
follow the architecture's floorplan around the EBR rows. A bound cell is
fixed for the placer but still pulls the cells of its nets, so each unit
is drawn towards its anchors without a region that the placer would have
to legalise against.

Two groups of flip-flops are anchored. Both halves of every unit link are
bound on the side of their own unit that faces the other unit, and each
reset copy at the middle of its unit. A unit's logic is then no longer
pulled across the die by the free link registers of its neighbours, and
the long hop falls between two fixed registers, where the architecture
allows it. Every second flip-flop of each port's RX and TX side is also
bound, four a tile, in a small block at the middle of the port's RGMII
pins, because the TX side has no link to hold it there. Only flip-flops
that no LUT or carry drives are anchored, which keeps every packed
cluster whole, and the script writes the anchors with their tiles to
``anchors.json`` in the run folder. ``QLB_ANCHOR_PLAN`` also selects
``links`` (links only), ``ports`` (ports on a grid over their pins),
``sample`` and ``centred``, which the run record "Full-size placements
with fabric anchors" compares.

On the ``make synth`` netlist of b9bad44 the plan gave these placer
estimates in MHz, against the EBR sites alone:

.. list-table::
   :header-rows: 1

   * - Seed
     - Flow
     - clk_core (78.125)
     - clk_125 (125)
     - RX clocks below 125
   * - 3
     - EBR sites
     - 48.03
     - 90.76
     - 1 (107.48)
   * - 3
     - ``ANCHOR=packed``
     - 57.04
     - 97.34
     - 4 (102.29)
   * - 1
     - EBR sites
     - 42.69
     - 92.32
     - 2 (98.91)
   * - 1
     - ``ANCHOR=packed``
     - 61.40
     - 92.50
     - 2 (123.33)

The worst clk_core paths are still inside units but shorter (19.06 ns on
seed 3 against 22.34), and the TX carry chains, which the free placement
left about 90 tiles from their ports, sit beside their pins. The figures
are estimates before routing, and no anchored placement has been routed.
The anchors make the wirelength 18 to 20% larger, because the fixed link
halves are far apart, so routing time may grow. The host, which has only
its link anchors, still spans most of the lower half of the die.
