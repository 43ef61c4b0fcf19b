# Out-of-context floorplan: round EBRs and round LUTs of each engine, and the expansion EBRs, in their own stretch of the EBR row at y 22
spans = {"gen_engine[0].": (8, 30), "gen_engine[1].": (31, 52), "gen_engine[2].": (53, 75), "gen_expand_sbox": (2, 7)}
for prefix, (x0, x1) in spans.items():
    ctx.createRectangularRegion(prefix, x0, 12, x1, 32)

# A round LUT is never paired with a flip-flop of another region, unlike the
# LUTs named after its inputs, so only the instances themselves are matched.
for name, cell in ctx.cells:
    for prefix in spans:
        if not name.startswith(prefix):
            continue
        round_lut = name.endswith(".u_lut") and (".u_sum_" in name or ".u_next_state." in name)
        if cell.type == "DP16KD" or round_lut:
            ctx.constrainCellToRegion(name, prefix)
