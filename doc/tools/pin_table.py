"""Pin tables of the integration notes, from the bank's LEF abstract."""
import re
import sys
from fractions import Fraction
from pathlib import Path

USAGE = "usage: python3 doc/tools/pin_table.py build/views/mimo_bank/mimo_bank.lef doc/integration_pins.inc"
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def read_macro(path):
    """Size and pins of the first macro: {name: {direction, use, rects: [(layer, x0, y0, x1, y1)]}}."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if size is not None:
                    break
                in_macro = True
            elif not in_macro:
                continue
            elif keyword == "SIZE":
                size = (Fraction(words[1]), Fraction(words[3]))
            elif keyword == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                pins[words[1]] = pin
            elif keyword == "OBS":
                pin = None
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("POLYGON", "PATH", "VIA") and pin is not None:
                sys.exit(f"{path}:{number}: pin geometry other than RECT")
            elif keyword == "RECT" and pin is not None:
                if len(words) != 6 or words[5] != ";":
                    sys.exit(f"{path}:{number}: unexpected RECT")
                pin["rects"].append((layer, *(Fraction(word) for word in words[1:5])))
            elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in pins:
                pin = None
    if size is None or not pins:
        sys.exit(f"{path}: no macro with a size and pins")
    return size, pins


def um(value):
    return f"{float(value):.3f}"


def edge_of(rect, size):
    layer, x0, y0, x1, y1 = rect
    width, height = size
    if x0 == 0:
        return "west", (y0 + y1) / 2
    if x1 == width:
        return "east", (y0 + y1) / 2
    if y0 == 0:
        return "south", (x0 + x1) / 2
    if y1 == height:
        return "north", (x0 + x1) / 2
    return None, None


def signal_rows(size, pins):
    """Runs of pins along each edge: one row per bus slice or single pin, in order of position."""
    placed = []
    for name, pin in pins.items():
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            continue
        if len(pin["rects"]) != 1:
            sys.exit(f"pin {name} has {len(pin['rects'])} shapes, not one")
        rect = pin["rects"][0]
        edge, position = edge_of(rect, size)
        if edge is None:
            sys.exit(f"pin {name} is not on an edge")
        placed.append((edge, position, name, rect[0], pin["direction"]))
    rows = []
    for edge in ("west", "north", "east", "south"):
        run = []
        for item in sorted(entry for entry in placed if entry[0] == edge):
            if run and continues(run, item):
                run.append(item)
            else:
                if run:
                    rows.append(run)
                run = [item]
        if run:
            rows.append(run)
    return rows


def continues(run, item):
    last = run[-1]
    bit, last_bit = BIT.match(item[2]), BIT.match(last[2])
    if not bit or not last_bit or bit.group(1) != last_bit.group(1) or item[3:] != last[3:]:
        return False
    step = int(bit.group(2)) - int(last_bit.group(2))
    if abs(step) != 1:
        return False
    if len(run) == 1:
        return True
    first_step = int(last_bit.group(2)) - int(BIT.match(run[-2][2]).group(2))
    return step == first_step and item[1] - last[1] == last[1] - run[-2][1]


def spread(values):
    """First centre and the pitch that every gap between centres is a multiple of."""
    values = sorted(set(values))
    if len(values) == 1:
        return f"at {um(values[0])}"
    gaps = [b - a for a, b in zip(values, values[1:])]
    pitch = min(gaps)
    if any(gap % pitch for gap in gaps):
        return f"from {um(values[0])}, irregular"
    return f"from {um(values[0])}, pitch {um(pitch)}"


def supply_rows(size, pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({rect[0] for rect in pin["rects"]}, key=lambda layer: -int(layer[1:]))
        for layer in layers:
            rects = [rect for rect in pin["rects"] if rect[0] == layer]
            sizes = sorted({(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in rects})
            shapes = ", ".join(f"{um(width)} x {um(height)}" for width, height in sizes)
            if all(x0 == 0 or x1 == size[0] for _, x0, _, x1, _ in rects):
                columns = "at the west and east edges"
            else:
                columns = spread((x0 + x1) / 2 for _, x0, _, x1, _ in rects)
            rows.append([f"``{name}``", layer, str(len(rects)), shapes, columns,
                         spread((y0 + y1) / 2 for _, _, y0, _, y1 in rects)])
    return rows


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    lef_path, output_path = sys.argv[1:]
    size, pins = read_macro(lef_path)

    signals = []
    for run in signal_rows(size, pins):
        names = f"``{run[0][2]}``" if len(run) == 1 else f"``{run[0][2]}`` to ``{run[-1][2]}``"
        pitch = um(abs(run[1][1] - run[0][1])) if len(run) > 1 else ""
        signals.append([names, run[0][4], run[0][0], run[0][3], um(run[0][1]), um(run[-1][1]), pitch])


    lines = [
        f".. Generated by doc/tools/pin_table.py from {Path(lef_path).name}, the LEF abstract that make views writes;",
        "   do not edit. " + USAGE.replace("usage: ", "Regenerate with: "),
        "",
        f"Outline {um(size[0])} x {um(size[1])} um. Signal pins, by edge from south to north (west and east edges) "
        "or west to east:",
        "",
    ]
    lines += table(["Pins", "Direction", "Edge", "Layer", "First at (um)", "Last at (um)", "Pitch (um)"], signals)
    lines += ["Supply pins by layer. Columns and rows give the first centre and the pitch that every gap is a "
              "multiple of, since a pad is left out where its net has no M6 strap below it:", ""]
    lines += table(["Net", "Layer", "Shapes", "Size (um)", "Columns, x (um)", "Rows, y (um)"], supply_rows(size, pins))
    with open(output_path, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
