#!/usr/bin/env bash
# Four-state reset simulation of a netlist in Icarus
set -euo pipefail
netlist=${1:?usage: reset_xcheck.sh NETLIST [OUT]}
out=${2:-build/xcheck}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# Make cell models for every threshold flavour from the regular ones
echo "xcheck: cell models"
cat "$cells"/asap7sc7p5t_*_RVT_TT_*.v > "$out/cells_R.v"
for flavour in L SL; do
  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$out/cells_R.v" > "$out/cells_$flavour.v"
done

# Build and run
echo "xcheck: building $netlist"
iverilog -g2012 -gno-assertions -o "$out/xcheck.vvp" -s reset_xcheck_tb \
  tb/reset_xcheck_tb.v "$netlist" rtl/sram/fakeram7_64x256.sv rtl/sram/fakeram_256x64.sv \
  "$out/cells_R.v" "$out/cells_L.v" "$out/cells_SL.v" 2> "$out/build.log" || { tail -20 "$out/build.log"; echo "xcheck: build failed"; exit 1; }
vvp -n "$out/xcheck.vvp" | tee "$out/run.log"
grep -qx "XCHECK PASS" "$out/run.log"
