#!/usr/bin/env bash
# The flat timing check fails when lane parasitics put 5 pF on each lane's sym_x[0] output, which the top
# registers in the next cycle.
# usage: checks/tests/flat_timing_fails.sh [WORK]   (BANK_NETLIST and LANE_NETLIST as for the check)
set -uo pipefail
work=${1:-build/checks/flat_timing_fails}
export BANK_NETLIST=${BANK_NETLIST:-build/checks/flat_timing/mimo_bank.v}
export LANE_NETLIST=${LANE_NETLIST:-build/checks/flat_timing/mimo_lane.v}
mkdir -p "$work"

# parasitics: one light net at the top, one heavy net in the lane
python3 - "$BANK_NETLIST" "$LANE_NETLIST" "$work" <<'PYTHON'
import re
import sys

bank_netlist, lane_netlist, work = sys.argv[1:4]


def driver_of(netlist, port):
    text = open(netlist).read()
    match = re.search(r"\n\s*(\S+)\s+(\S+)\s*\(\.A\([^)]*\),\s*\.Y\(" + re.escape(port) + r"\)\);", text)
    if not match:
        sys.exit(f"no buffer drives {port} in {netlist}")
    return match.group(2).lstrip("\\")


header = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "0"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""
port_net = """*D_NET {port} {cap}
*CONN
*P {port} O
*I {driver}:Y O
*CAP
1 {driver}:Y {half}
2 {port} {half}
*RES
1 {driver}:Y {port} 10
*END

"""
levels = {"mimo_bank": (bank_netlist, "cr_valid", 1), "mimo_lane": (lane_netlist, "sym_x[0]", 5000)}
for design, (netlist, port, cap) in levels.items():
    net = port_net.format(port=port, driver=driver_of(netlist, port), cap=cap, half=cap / 2)
    for corner in ("slow", "fast"):
        with open(f"{work}/{design}.{corner}.spef", "w") as handle:
            handle.write(header.format(design=design) + net)
print("5 pF on the lane's sym_x[0], 1 fF on the top's cr_valid")
PYTHON
[[ $? -eq 0 ]] || { echo "FAIL: no parasitics"; exit 1; }

if BANK_SPEF_SLOW=$work/mimo_bank.slow.spef BANK_SPEF_FAST=$work/mimo_bank.fast.spef \
    LANE_SPEF_SLOW=$work/mimo_lane.slow.spef LANE_SPEF_FAST=$work/mimo_lane.fast.spef REPORT_DIR=$work \
    sta -no_init -exit checks/flat_timing.tcl > "$work/check.log" 2>&1; then
  echo "FAIL: the check passes with a 5 pF lane output"
  exit 1
fi
if ! grep -q '^MISS setup slack .* in mode func at slow' "$work/check.log"; then
  grep -E '^MISS' "$work/check.log" | head -5
  echo "FAIL: the check failed for another reason"
  exit 1
fi
grep '^MISS setup' "$work/check.log"
echo "PASS: the check finds the slow lane output"
