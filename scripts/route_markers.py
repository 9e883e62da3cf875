# ===========================================================================
# route_markers.py : where a detailed router's markers lie, and what is there
# ===========================================================================
# Usage: python3 scripts/route_markers.py DRC DEF LEF [LEF ...]
# Reads a router's violation report (-output_drc) and the DEF of the same
# database, and prints:
#   - markers by type and layer;
#   - the cells that markers name (srcs inst:), by kind, against each kind's
#     share of the placed cells (enrichment above 1: named more often than
#     the kind's share would give);
#   - markers per 10 um bin against the bin's cell utilization (fill, decap
#     and taps left out), in five utilization bands;
#   - the ten bins with most markers and what they hold.
# Stops on a report without a readable marker, or a marker outside the die.
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from layout_image import components, macro_sizes  # noqa: E402

BIN_UM = 10.0


def kind(master, name):
    """A kind for each cell, by master (and name for repair buffers)."""
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill, decap, tap"
    if master.startswith("fakeregfile"):
        return "macro"
    if master.startswith("HB"):
        return "hold cell (HB)"
    if master.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "flip-flop"
    if master.startswith("ICG"):
        return "clock gate"
    if name.startswith(("clkbuf", "clkload")):
        return "clock buffer"
    if master.startswith(("BUF", "INV")):
        return "buffer, inverter"
    return "logic"


def read_markers(report):
    markers = []
    current = None
    for line in open(report):
        line = line.strip()
        if line.startswith("violation type:"):
            current = {"type": line.split(":", 1)[1].strip(), "insts": [], "nets": []}
        elif line.startswith("srcs:") and current is not None:
            current["insts"] = [s[5:].replace("\\", "") for s in line.split()[1:] if s.startswith("inst:")]
            current["nets"] = [s[4:] for s in line.split()[1:] if s.startswith("net:")]
        elif line.startswith("bbox") and current is not None:
            match = re.search(r"\( *(-?[\d.]+), *(-?[\d.]+) *\) - \( *(-?[\d.]+), *(-?[\d.]+) *\) on Layer (\S+)", line)
            if not match:
                sys.exit(f"unreadable marker line: {line}")
            x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
            current.update(x=(x0 + x1) / 2, y=(y0 + y1) / 2, layer=match.group(5))
            markers.append(current)
            current = None
    if not markers:
        sys.exit(f"{report} holds no readable marker")
    return markers


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: route_markers.py DRC DEF LEF [LEF ...]")
    report, def_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]
    markers = read_markers(report)
    sizes = macro_sizes(lef_files)
    units, die, found = components(def_file)
    dx0, dy0, dx1, dy1 = (v / units for v in die)

    cells = {}
    for name, master, x, y, _orient in found:
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)

    print(f"{len(markers)} markers, {len(cells)} placed cells")
    print("\nMarkers by type and layer")
    by_type = collections.Counter((m["type"], m["layer"]) for m in markers)
    for (kind_name, layer), count in by_type.most_common(12):
        print(f"  {count:7d}  {kind_name:20s} {layer}")

    placed = collections.Counter(kind(m, n) for n, (m, _x, _y) in cells.items())
    named = collections.Counter()
    for marker in markers:
        for inst in marker["insts"]:
            if inst not in cells:
                sys.exit(f"marker names an unknown cell {inst}")
            named[kind(cells[inst][0], inst)] += 1
    total_named = sum(named.values())
    total_placed = sum(placed.values())
    print(f"\nCells named by markers ({total_named} names in {sum(1 for m in markers if m['insts'])} markers)")
    print(f"  {'kind':20s} {'named':>7s} {'share':>7s} {'placed':>7s} {'share':>7s} {'enrichment':>10s}")
    for kind_name, count in placed.most_common():
        share_named = named[kind_name] / total_named if total_named else 0.0
        share_placed = count / total_placed
        print(f"  {kind_name:20s} {named[kind_name]:7d} {100 * share_named:6.1f}% {count:7d} "
              f"{100 * share_placed:6.1f}% {share_named / share_placed:10.2f}")

    # utilization per bin: cell area (no fill, decap, tap, macro) over bin area
    columns = int((dx1 - dx0) / BIN_UM) + 1
    rows = int((dy1 - dy0) / BIN_UM) + 1
    area = collections.Counter()
    content = collections.defaultdict(collections.Counter)
    for name, (master, x, y) in cells.items():
        cell_kind = kind(master, name)
        if cell_kind in ("fill, decap, tap", "macro"):
            continue
        width, height = sizes[master]
        key = (int((x + width / 2 - dx0) / BIN_UM), int((y + height / 2 - dy0) / BIN_UM))
        area[key] += width * height
        content[key][cell_kind] += 1
    per_bin = collections.Counter()
    for marker in markers:
        if not (dx0 <= marker["x"] <= dx1 and dy0 <= marker["y"] <= dy1):
            sys.exit(f"marker outside the die at {marker['x']}, {marker['y']}")
        per_bin[(int((marker["x"] - dx0) / BIN_UM), int((marker["y"] - dy0) / BIN_UM))] += 1

    print(f"\nMarkers per {BIN_UM:.0f} um bin by the bin's cell utilization (fill, decap, taps, macros left out)")
    bands = [(0.0, 0.2), (0.2, 0.35), (0.35, 0.5), (0.5, 0.65), (0.65, 2.0)]
    for low, high in bands:
        keys = [(c, r) for c in range(columns) for r in range(rows)
                if low <= area[(c, r)] / (BIN_UM * BIN_UM) < high]
        if not keys:
            continue
        count = sum(per_bin[k] for k in keys)
        holds = sum(content[k]["hold cell (HB)"] for k in keys)
        flops = sum(content[k]["flip-flop"] for k in keys)
        print(f"  {100 * low:3.0f} to {min(100 * high, 100):3.0f}%: {len(keys):4d} bins, {count:7d} markers, "
              f"{count / len(keys):7.1f} a bin; {holds / len(keys):5.1f} hold cells, {flops / len(keys):5.1f} flip-flops a bin")

    print("\nThe ten bins with most markers")
    for (column, row), count in per_bin.most_common(10):
        key = (column, row)
        mix = ", ".join(f"{n} {k}" for k, n in content[key].most_common(4))
        print(f"  x {dx0 + column * BIN_UM:5.0f} y {dy0 + row * BIN_UM:5.0f}: {count:5d} markers, "
              f"utilization {100 * area[key] / (BIN_UM * BIN_UM):3.0f}%: {mix}")


if __name__ == "__main__":
    main()
