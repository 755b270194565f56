#!/usr/bin/env python3
import argparse
import re
import sys

import numpy as np
import odb

SITE_GAP = 2          # sites left between spare cells, for pin access
REACH_UM = 19.3       # island centre to a sample, so that a register centre off the samples stays within 20 um
SAMPLE_UM = 1.0
ANCHOR_SITES = 20     # 1.08 um
TIE_FANOUT = 30       # the flow's fanout limit
MARGIN_ROWS = 2       # between islands
MARGIN_SITES = 20

# ISLAND CONTENTS
# name, master, count; every master is LVT, as the synthesized logic and flops
BASE = [
    ("inv", "INVx2_ASAP7_75t_L", 2),
    ("buf", "BUFx2_ASAP7_75t_L", 1),
    ("nand2", "NAND2x1_ASAP7_75t_L", 1),
    ("nor2", "NOR2x1_ASAP7_75t_L", 1),
    ("aoi21", "AOI21x1_ASAP7_75t_L", 1),
    ("oai21", "OAI21x1_ASAP7_75t_L", 1),
    ("aoi22", "AOI22x1_ASAP7_75t_L", 1),
    ("oai22", "OAI22x1_ASAP7_75t_L", 1),
    ("xor2", "XOR2x2_ASAP7_75t_L", 1),
    ("ao22", "AO22x1_ASAP7_75t_L", 1),
]
FLOP = ("flop", "SDFHx1_ASAP7_75t_L", 1)
TIE = "TIELOx1_ASAP7_75t_L"
ROWS = {"standard": 2, "large": 3}
FOOTPRINT_SITES = {"standard": 76, "large": 102}
CLOCKS = {"flop": "clk", "axiflop": "axi_clk"}

# ROLES
# Cells added to an island that has such registers within reach. A status
# bit fix needs two axi_clk flops, each with a hold multiplexer (AO22 and
# inverters, since a spare flop has QN only), and a buffer for the AXI pin
# it starts to read. On the core side it needs two clk flops.
ROLE_REACH_UM = 20.5
ROLES = {
    "axi": (r"^u_axi_lite_regs\.", [("axiflop", "SDFHx1_ASAP7_75t_L", 2), ("ao22", "AO22x1_ASAP7_75t_L", 1),
                                     ("inv", "INVx2_ASAP7_75t_L", 2), ("buf", "BUFx2_ASAP7_75t_L", 1)]),
    "status": (r"^u_event_counters\.status\\?\[", [("flop", "SDFHx1_ASAP7_75t_L", 1)]),
}


def contents(kind, db, roles=()):
    cells = []
    sets = 2 if kind == "large" else 1
    for name, master, count in BASE:
        cells += [(name, master)] * (count * sets)
    cells += [FLOP[:2]] * (FLOP[2] * sets)
    for role in roles:
        for name, master, count in ROLES[role][1]:
            cells += [(name, master)] * count
    tied = 0
    for name, master in cells:
        mterms = db.findMaster(master).getMTerms()
        tied += sum(1 for term in mterms if term.getIoType() == "INPUT" and term.getSigType() == "SIGNAL"
                    and (name not in CLOCKS or term.getName() == "D"))
    ties = -(-tied // TIE_FANOUT)
    return [("tie", TIE)] * ties + cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True, help="a placed database of the same floorplan, for cell density")
    parser.add_argument("--large-share", type=float, default=0.2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.floorplan)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    rows = block.getRows()
    site = rows[0].getSite().getWidth()
    height = rows[0].getSite().getHeight()
    columns = (core.xMax() - core.xMin()) // site
    row_count = (core.yMax() - core.yMin()) // height

    # FREE SITES
    free = np.zeros((row_count, columns), dtype=bool)
    orient = {}
    for row in rows:
        box = row.getBBox()
        index = (box.yMin() - core.yMin()) // height
        free[index, (box.xMin() - core.xMin()) // site:(box.xMax() - core.xMin()) // site] = True
        orient[index] = row.getOrient()

    def block_out(box):
        first_row = max(0, (box.yMin() - core.yMin()) // height)
        last_row = min(row_count, -(-(box.yMax() - core.yMin()) // height))
        first = max(0, (box.xMin() - core.xMin()) // site)
        last = min(columns, -(-(box.xMax() - core.xMin()) // site))
        free[first_row:last_row, first:last] = False

    for inst in block.getInsts():
        if inst.isFixed():
            block_out(inst.getBBox())
    for blockage in block.getBlockages():
        block_out(blockage.getBBox())

    # ISLAND FOOTPRINTS
    def pack(cells, row_span):
        widths = [db.findMaster(master).getWidth() // site + SITE_GAP for _, master in cells]
        limit = -(-sum(widths) // row_span)
        while True:
            lines, line = [[]], 0
            for width in widths:
                if sum(lines[-1]) + width > limit and lines[-1]:
                    lines.append([])
                lines[-1].append(width)
            if len(lines) <= row_span:
                return limit
            limit += 1

    def fits(row, column, row_span, width):
        if row + row_span > row_count or column + width > columns:
            return False
        return bool(free[row:row + row_span, column:column + width].all())

    # Release 1.2's footprints are kept, so that the islands stand where they
    # stood. The room that the XNOR gates left takes the role cells.
    width_standard, width_large = FOOTPRINT_SITES["standard"], FOOTPRINT_SITES["large"]
    for kind in ROWS:
        if pack(contents(kind, db), ROWS[kind]) > FOOTPRINT_SITES[kind]:
            sys.exit(f"spare_islands: a {kind} island's cells overflow its footprint")

    # Anchors take the large footprint where it fits, so that the island can
    # grow, and the standard one in the narrow west strip.
    anchors = []
    for row in range(0, row_count - ROWS["standard"] + 1, 2):
        for column in range(0, columns - width_standard + 1, 2):
            if column % ANCHOR_SITES == 0 and fits(row, column, ROWS["large"], width_large):
                anchors.append((row, column, "large"))
            elif fits(row, column, ROWS["standard"], width_standard) and \
                    not fits(row, column - 2, ROWS["standard"], width_standard):
                anchors.append((row, column, "standard"))
    anchor_xy = np.array([[core.xMin() / dbu + (column + (width_large if kind == "large" else width_standard) / 2)
                           * site / dbu, core.yMin() / dbu + (row + ROWS[kind] / 2) * height / dbu]
                          for row, column, kind in anchors])

    # SAMPLES
    step = max(1, round(SAMPLE_UM * dbu / site))
    row_step = max(1, round(SAMPLE_UM * dbu / height))
    sample_rows, sample_columns = np.nonzero(free[::row_step, ::step])
    sample_xy = np.stack([core.xMin() / dbu + (sample_columns * step + 0.5) * site / dbu,
                          core.yMin() / dbu + (sample_rows * row_step + 0.5) * height / dbu], axis=1)

    # GREEDY COVER
    cover = np.zeros((len(anchors), len(sample_xy)), dtype=bool)
    for start in range(0, len(anchors), 512):
        part = anchor_xy[start:start + 512]
        distance = np.abs(part[:, None, 0] - sample_xy[None, :, 0]) + np.abs(part[:, None, 1] - sample_xy[None, :, 1])
        cover[start:start + 512] = distance <= REACH_UM
    # An island's footprint and a margin around it are taken, and anchors
    # that would overlap it drop out.
    def footprint(index):
        row, column, kind = anchors[index]
        return row, ROWS[kind], column, width_large if kind == "large" else width_standard

    taken = np.zeros_like(free)
    usable = np.ones(len(anchors), dtype=bool)
    uncovered = np.ones(len(sample_xy), dtype=bool)
    chosen = []
    while uncovered.any():
        gain = np.where(usable, (cover & uncovered).sum(axis=1), 0)
        best = int(np.argmax(gain))
        if gain[best] == 0:
            sys.exit(f"spare_islands: {uncovered.sum()} free samples out of every anchor's reach")
        chosen.append(best)
        uncovered &= ~cover[best]
        row, span, column, width = footprint(best)
        taken[max(0, row - MARGIN_ROWS):row + span + MARGIN_ROWS,
              max(0, column - MARGIN_SITES):column + width + MARGIN_SITES] = True
        for index in np.nonzero(usable)[0]:
            row, span, column, width = footprint(index)
            if taken[row:row + span, column:column + width].any():
                usable[index] = False
    for index in list(chosen):
        others = [other for other in chosen if other != index]
        if cover[others].any(axis=0).all():
            chosen.remove(index)
    chosen.sort(key=lambda index: (round(anchor_xy[index, 0] / 20), anchor_xy[index, 1]))

    # DENSITY
    placed = odb.dbDatabase.create()
    odb.read_db(placed, args.placed)
    points = []
    for inst in placed.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        box = inst.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu,
                       master.getWidth() * master.getHeight() / dbu / dbu))
    points = np.array(points)
    density = []
    for index in chosen:
        x, y = anchor_xy[index]
        near = np.abs(points[:, 0] - x) + np.abs(points[:, 1] - y) <= REACH_UM + 1.0
        density.append(points[near, 2].sum())
    ranked = sorted(range(len(chosen)), key=lambda position: -density[position])
    roomy = [position for position in ranked if anchors[chosen[position]][2] == "large"]
    large = set(roomy[:round(args.large_share * len(chosen))])

    # ROLE REGISTERS
    role_points = {role: [] for role in ROLES}
    for inst in placed.getChip().getBlock().getInsts():
        if not inst.getMaster().getName().startswith("SDFH"):
            continue
        for role, (pattern, _) in ROLES.items():
            if re.match(pattern, inst.getName()):
                box = inst.getBBox()
                role_points[role].append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    for role, found in role_points.items():
        if not found:
            sys.exit(f"spare_islands: no register of role {role} in {args.placed}")

    def roles_of(index):
        x, y = anchor_xy[index]
        return [role for role, found in role_points.items()
                if any(abs(px - x) + abs(py - y) <= ROLE_REACH_UM for px, py in found)]

    # CELL PLACES
    # A role's cells follow the island's own, on further rows where needed.
    occupied = np.zeros_like(free)
    out = open(args.out, "w")
    out.write("# Generated by scripts/spare_islands.py (make spare-plan) from the floorplan and a placed database.\n")
    out.write("# island kind area_um2_in_reach instance master x_um y_um orient clock\n")
    role_count = {role: 0 for role in ROLES}
    for number, index in enumerate(chosen):
        row, column, room = anchors[index]
        kind = "large" if chosen.index(index) in large and room == "large" else "standard"
        roles = roles_of(index)
        for role in roles:
            role_count[role] += 1
        cells = contents(kind, db, roles)
        limit = width_large if kind == "large" else width_standard
        counts = {}
        line, x = 0, 0
        for name, master in cells:
            width = db.findMaster(master).getWidth() // site
            if x + width > limit and x:
                line, x = line + 1, 0
            if not fits(row + line, column + x, 1, width) or occupied[row + line, column + x:column + x + width].any():
                sys.exit(f"spare_islands: island {number} has no room for {name} on row {row + line}")
            occupied[row + line, column + x:column + x + width + SITE_GAP] = True
            instance = f"spare_i{number:02d}_{name}_{counts.get(name, 0)}"
            counts[name] = counts.get(name, 0) + 1
            out.write(f"i{number:02d} {kind} {density[chosen.index(index)]:.1f} {instance} {master} "
                      f"{(core.xMin() + (column + x) * site) / dbu:.3f} "
                      f"{(core.yMin() + (row + line) * height) / dbu:.3f} {orient[row + line]} "
                      f"{CLOCKS.get(name, '-')}\n")
            x += width + SITE_GAP
        if line >= ROWS[kind] and not roles:
            sys.exit(f"spare_islands: island {number} does not fit in {ROWS[kind]} rows")
    out.close()
    print(f"spare_islands: {len(chosen)} islands from {len(anchors)} anchors, {len(large)} large, {len(sample_xy)} samples covered "
          f"within {REACH_UM} um, footprints {width_standard} and {width_large} sites, "
          f"{role_count['axi']} with AXI spares, {role_count['status']} with status spares")


main()
