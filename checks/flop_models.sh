#!/usr/bin/env bash
# Behavioural models of the kit's flops and lockup latch for Verilator: usage checks/flop_models.sh FILE
# Verilator can't run the kit's primitive tables, so these plain models stand in for the kit's flops and
# its lockup latch. Given as sources, they take precedence over the kit's files read as libraries.
set -euo pipefail
file=${1:?file}
: > "$file"
for flavour in L R SL; do
  for drive in 1 2 3; do
    printf 'module DFFHQNx%s_ASAP7_75t_%s (output reg QN, input D, input CLK);\n' $drive $flavour
    printf '  always @(posedge CLK) QN <= ~D;\nendmodule\n'
  done >> "$file"
  for drive in 1 2 3 4; do
    printf 'module SDFHx%s_ASAP7_75t_%s (output reg QN, input D, input SE, input SI, input CLK);\n' $drive $flavour
    printf '  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n'
  done >> "$file"
  printf 'module DFFASRHQNx1_ASAP7_75t_%s (output reg QN, input D, input RESETN, input SETN, input CLK);\n' $flavour >> "$file"
  printf '  always @(posedge CLK or negedge RESETN or negedge SETN)\n' >> "$file"
  printf '    if (!RESETN) QN <= 1;\n    else if (!SETN) QN <= 0;\n    else QN <= ~D;\nendmodule\n' >> "$file"
  printf 'module DLLx1_ASAP7_75t_%s (output reg Q, input D, input CLK);\n' $flavour >> "$file"
  printf '  always @(D or CLK) if (!CLK) Q <= D;\nendmodule\n' >> "$file"
done
