# ============================================================================
# floorplan.py
# Placement regions of the SDRAM, block path, MDIO and FIFO memories
# ============================================================================
# Run inside nextpnr-ecp5 with --pre-place. nextpnr passes no arguments, so
# the summary path comes from the environment. A rule that matches no cell
# stops the run, because a renamed unit would otherwise go unplaced silently.
import os
import re

# ----------------------------------------------------------------------------
# Regions, tile coordinates x0, y0, x1, y1 (y = 0 is the top edge)
# ----------------------------------------------------------------------------
REGIONS = {
    "sdram_a": (40, 2, 120, 24),
    "sdram_b": (100, 44, 124, 93),
    "block":   (80, 26, 116, 60),
    "mdio":    (78, 62, 108, 86),
    # block RAM rows at y = 46 and y = 70
    "link_fifo":   (60, 44, 116, 48),
    "record_fifo": (54, 68, 72, 72),
}

# ----------------------------------------------------------------------------
# Rules, first match wins: name pattern, region
# ----------------------------------------------------------------------------
# Relay registers go by stage: the launch stage at the sending end, the
# landing stage at the receiving end, and the middle stage free along the
# route. Relay-named LUTs belong to the logic next to them and stay free.
RULES = [
    (r"sdram\[0\]\.channel\.(command|data)_relay\.stage\[0\]\.", "block"),
    (r"sdram\[0\]\.channel\.(command|data)_relay\.stage\[2\]\.", "sdram_a"),
    (r"sdram\[0\]\.channel\.(command_credit|word_credit|read|status)_relay\.stage\[0\]\.", "sdram_a"),
    (r"sdram\[0\]\.channel\.(command_credit|word_credit|read|status)_relay\.stage\[2\]\.", "block"),
    (r"sdram\[1\]\.channel\.(command|data)_relay\.stage\[0\]\.", "block"),
    (r"sdram\[1\]\.channel\.(command|data)_relay\.stage\[2\]\.", "sdram_b"),
    (r"sdram\[1\]\.channel\.(command_credit|word_credit|read|status)_relay\.stage\[0\]\.", "sdram_b"),
    (r"sdram\[1\]\.channel\.(command_credit|word_credit|read|status)_relay\.stage\[2\]\.", "block"),
    (r"sdram\[0\]\.channel\.port\.", "sdram_a"),
    (r"sdram\[0\]\.controller\.", "sdram_a"),
    (r"phy_a\.", "sdram_a"),
    (r"sdram\[1\]\.channel\.port\.", "sdram_b"),
    (r"sdram\[1\]\.controller\.", "sdram_b"),
    (r"phy_b\.", "sdram_b"),
    (r"sdram\[[01]\]\.channel\.sender\.", "block"),
    (r"writer\.", "block"),
    (r"manager\.", "block"),
    (r"reader\.", "block"),
    (r"link_stage\.", "block"),
    # The MDIO master sits by the register bank. Left free, its registers
    # were pulled apart between the bank and the MDIO and PHY reset pins.
    (r"ethernet\.management\.", "mdio"),
    # The FIFO memories drive their read data straight from the block RAM,
    # 4.3 ns after the clock, so each is kept on the row next to its reader.
    (r"link\.fifo\.mem\.", "link_fifo"),
    (r"record_fifo\.mem\.", "record_fifo"),
]

# cells that sit in the I/O ring or are global
FIXED_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "DCSC", "EHXPLLL", "ECLKSYNCB", "TRELLIS_ECLKBUF",
               "CLKDIVF", "DELAYF", "DELAYG", "DQSBUFM", "ODDRX1F", "IDDRX1F", "IDDRX2F",
               "ODDRX2F", "OSHX2A", "USRMCLK", "GSR", "$PACKER_GND", "$PACKER_VCC"}

patterns = [(re.compile(pattern), region) for pattern, region in RULES]
counts = {pattern: 0 for pattern, _ in RULES}

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

for name, cell in ctx.cells:
    if cell.type in FIXED_TYPES:
        continue
    for (pattern, region), (text, _) in zip(patterns, RULES):
        if not pattern.match(name):
            continue
        if "_relay.stage[" in name and cell.type != "TRELLIS_FF":
            break
        ctx.constrainCellToRegion(name, region)
        counts[text] += 1
        break

missing = [text for text, count in counts.items() if count == 0]

path = os.environ.get("FLOORPLAN_OUT", "floorplan.txt")
with open(path, "w") as out:
    for name, box in REGIONS.items():
        out.write(f"region {name} {box[0]} {box[1]} {box[2]} {box[3]}\n")
    for text, count in counts.items():
        out.write(f"{count:6d}  {text}\n")

if missing:
    raise RuntimeError("floorplan: no cell matches " + ", ".join(missing))
