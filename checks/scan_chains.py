"""Length and inversion of every scan chain, traced through the placed netlists of the lane and the top."""
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        items = [item.strip() for item in text[1:-1].split(",")]
    else:
        items = [text]
    names = []
    for item in items:
        if item.startswith("\\"):
            item = item[1:]
        names.append(item)
    return names


def read_module(path):
    """Loads of every net of the one module in a netlist written by write_verilog."""
    with open(path) as handle:
        text = handle.read()
    instances = []
    body = text.split(");", 1)[1]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("wire", "input", "output", "inout", "endmodule"):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            instances.append(("assign", "assign", {"A": [right.strip().lstrip("\\")], "Y": [left.strip().lstrip("\\")]}))
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in PIN.findall(pins):
            connections[pin] = net_names(net) if net else []
        instances.append((cell, name.lstrip("\\"), connections))
    loads = {}
    for cell, name, connections in instances:
        for pin, nets in connections.items():
            for bit, net in enumerate(reversed(nets)):
                pin_bit = pin if len(nets) == 1 else f"{pin}[{bit}]"
                loads.setdefault(net, []).append((cell, name, pin_bit, connections))
    return loads


def output_net(connections, pin):
    nets = connections.get(pin, [])
    return nets[0] if len(nets) == 1 else None


def lane_output(connections, bit):
    nets = connections.get("scan_out", [])
    return nets[len(nets) - 1 - bit] if bit < len(nets) else None


def endpoints(loads, net, end):
    """Chain endpoints that a net reaches through buffers, inverters and lockup latches, with their inversion."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == end:
            found.append(("end", None, end, inversions))
        for cell, name, pin, connections in loads.get(net, []):
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", output_net(connections, "QN"), name, inversions))
            elif cell == "mimo_lane" and pin.startswith("scan_in["):
                found.append(("lane", (connections, int(pin[8:-1])), name, inversions))
            elif (re.match(r"(BUF|HB)", cell) or cell == "assign") and pin == "A":
                pending.append((output_net(connections, "Y"), inversions))
            elif cell.startswith("INV") and pin == "A":
                pending.append((output_net(connections, "Y"), inversions + 1))
            elif re.match(r"(DLL|DHL)", cell) and pin == "D":
                pending.append((output_net(connections, "Q"), inversions))
    return found


def trace(loads, start, end, lane_chains=None):
    """Flops, inversions and lane chains from port START to port END, or an error text."""
    net = start
    flops = 0
    inversions = 0
    lanes = []
    for _ in range(1000000):
        found = endpoints(loads, net, end)
        if len(found) != 1:
            names = ", ".join(item[2] for item in found[:3])
            return None, None, None, f"net {net} reaches {len(found)} chain endpoints ({names}) after {flops} flops"
        kind, target, name, steps = found[0]
        inversions += steps
        if kind == "end":
            return flops, inversions % 2, lanes, None
        if kind == "lane":
            connections, bit = target
            lanes.append((name, bit))
            length, parity = lane_chains[bit]
            flops += length
            inversions += parity
            net = lane_output(connections, bit)
        else:
            flops += 1
            inversions += 1
            net = target
        if net is None:
            return None, None, None, f"{name} has no output net"
    return None, None, None, "no end"


def scan_flops(loads):
    names = set()
    for items in loads.values():
        for cell, name, pin, connections in items:
            if cell.startswith("SDF"):
                names.add(name)
    return len(names)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: scan_chains.py LANE_NETLIST OUTPUT [BANK_NETLIST]")
    lane_loads = read_module(sys.argv[1])
    chains = []
    errors = []
    lane_chains = {}
    for bit in range(4):
        length, parity, _, error = trace(lane_loads, f"scan_in[{bit}]", f"scan_out[{bit}]")
        lane_chains[bit] = (length, parity)
        if error:
            errors.append(f"lane chain {bit}: {error}")
    if len(sys.argv) > 3 and not errors:
        bank_loads = read_module(sys.argv[3])
        for bit in range(36):
            length, parity, lanes, error = trace(bank_loads, f"scan_in[{bit}]", f"scan_out[{bit}]", lane_chains)
            chains.append((length, parity))
            # Chain 4l + c runs through chain c of lane l, and chains 32 to 35 stay in the spine.
            expected = [(f"u_lane_{bit // 4}", bit % 4)] if bit < 32 else []
            if error:
                errors.append(f"chain {bit}: {error}")
            elif lanes != expected:
                errors.append(f"chain {bit} runs through lane chains {lanes}, not {expected}")
    else:
        chains = [lane_chains[bit] for bit in range(4)]
    if not errors:
        stitched = sum(length for length, _ in chains)
        if len(sys.argv) > 3:
            stitched -= sum(lane_chains[index % 4][0] for index in range(32))
            flops = scan_flops(bank_loads)
        else:
            flops = scan_flops(lane_loads)
        if stitched != flops:
            errors.append(f"{flops - stitched} of {flops} scan flops are on no chain")
    for error in errors:
        print(f"MISS {error}")
    if errors:
        sys.exit(1)
    with open(sys.argv[2], "w") as handle:
        for length, parity in chains:
            handle.write(f"{length} {parity}\n")
    for index, (length, parity) in enumerate(chains):
        print(f"chain {index}: {length} flops, {'inverting' if parity else 'not inverting'}")


if __name__ == "__main__":
    main()
