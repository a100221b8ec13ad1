#!/usr/bin/env bash
# Icarus four-state reset simulation of the bank, run from the repository root: tests/reset4/run.sh [DESIGN_FILE ...]
set -uo pipefail

work=build/bench/reset4
kit=$FLOW_HOME/platforms/asap7
mkdir -p "$work"

# design
# Icarus cannot read all of the RTL's SystemVerilog, so yosys elaborates it into plain Verilog first. Its muxes
# spread unknowns wider than the RTL's if statements, so this is the stricter of the two. Design files given as
# arguments, such as a netlist, are simulated instead.
if [[ $# -gt 0 ]]; then
  design=("$@")
else
  rtl=(rtl/mimo_pkg.sv)
  for file in rtl/*.sv; do
    [[ $file == rtl/mimo_pkg.sv ]] || rtl+=("$file")
  done
  cat > "$work/elaborate.ys" <<SCRIPT
read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_verilog -lib sim/fakeregfile_64x64.v sim/fakeregfile_32x46.v
read_slang --ignore-assertions ${rtl[*]} --top mimo_bank
hierarchy -top mimo_bank
proc
bwmuxmap
opt_clean
write_verilog -noattr $work/mimo_bank.v
SCRIPT
  if ! yosys -q -l "$work/elaborate.log" "$work/elaborate.ys" > /dev/null 2>&1; then
    grep -m 10 -i 'error' "$work/elaborate.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  design=("$work/mimo_bank.v")
fi

# simulation
libraries=()
for cells in "$kit"/verilog/stdcell/asap7sc7p5t_*.v; do
  libraries+=(-l "$cells")
done
if ! iverilog -g2012 -gno-assertions -s reset4_test -o "$work/reset4.vvp" "${libraries[@]}" "${design[@]}" \
    sim/fakeregfile_64x64.v sim/fakeregfile_32x46.v tests/reset4/reset4_test.sv > "$work/build.log" 2>&1; then
  grep -v 'sorry:' "$work/build.log" | head -n 20
  echo "0 passed, 1 failed"
  exit 1
fi
vvp -n "$work/reset4.vvp" | tee "$work/reset4.log"

# a run that ends without its summary line counts as failed
grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$work/reset4.log"
