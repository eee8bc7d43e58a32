#!/usr/bin/env bash
# Netlist smoke test of the whole design
# usage: tb/top/netlist_smoke.sh OUT [RTL]
# RTL is the source folder, rtl/ unless given. NETLIST_CASE names the case, tests/cases/ci_short unless set.
set -uo pipefail

out=$1
rtl=${2:-rtl}
case_dir=${NETLIST_CASE:-tests/cases/ci_short}
cells=$(yosys-config --datdir)/ecp5
mkdir -p "$out"
start=$(date +%s)

step() { echo "netlist_smoke: $* ($(( $(date +%s) - start )) s)"; }
fail() { echo "netlist_smoke: FAIL $*"; exit 1; }

for file in "$cells/common_sim.vh" "$cells/ccu2c_sim.vh"; do
    [ -f "$file" ] || fail "Yosys cell model $file not found"
done

# synthesize as make synth does, with the testbench's PHY reset length
step "synthesizing $rtl"
TMPDIR=/tmp yosys -q -l "$out/synth.log" -p "read_verilog -DSYNTHESIS -I$rtl/include $(ls "$rtl"/*/*.v | sort | tr '\n' ' '); \
    chparam -set PHY_RESET_CYCLES 250 l1tf_top; synth_ecp5 -nowidelut -top l1tf_top -json $out/l1tf.json; \
    rename l1tf_top l1tf_netlist; write_verilog -noattr $out/netlist.v" > "$out/synth.out" 2>&1 \
    || { tail -20 "$out/synth.log"; fail "synthesis, see $out/synth.log"; }

# list the cells, every type needs a model
python3 tb/top/netlist_cells.py "$out/netlist.v" || fail "cell types without a model"

# Yosys' LUT4, flip-flop, carry and LUTRAM models are taken from the two files that its
# cells_sim.v includes, because cells_sim.v also declares DP16KD as an empty black box. Its
# TRELLIS_IO is left out of a build copy, because Verilator cannot build its test of T against z.
step "building the netlist testbench"
awk '/^module TRELLIS_IO\(/ {skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' "$cells/common_sim.vh" > "$out/common_sim.vh"
[ "$(grep -c '^module TRELLIS_IO' "$out/common_sim.vh")" = 0 ] && [ "$(grep -c '^module TRELLIS_FF' "$out/common_sim.vh")" = 1 ] \
    || fail "TRELLIS_IO could not be taken out of a copy of common_sim.vh"
models="$out/common_sim.vh $cells/ccu2c_sim.vh tb/top/netlist_trellis_io.v $(yosys-config --datdir)/simcells.v tb/top/netlist_dp16kd.v tb/fit/MULT18X18D.v
    tb/prims/CLKDIVF.v tb/prims/DCCA.v tb/prims/DELAYF.v tb/prims/ECLKSYNCB.v tb/prims/EHXPLLL.v tb/prims/IDDRX1F.v
    tb/prims/IDDRX2F.v tb/prims/ODDRX2F.v rtl/top/sim/ODDRX1F.v rtl/top/sim/USRMCLK.v"
# Compile the C++ without optimization to keep the build short. At -O0 it takes about 7 minutes,
# while an -Os build of the same code was stopped unfinished after 6.
verilator --binary --timing -j 1 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 -Wno-fatal -Wno-lint -Wno-style \
    -Itb/lib -I"$cells" --top-module top_tb -Mdir "$out/verilator" \
    -DTB_LINK_CLOCKS tb/top/top_tb.v tb/lib/tb_serial_tx.v tb/lib/tb_serial_rx.v tb/system/rgmii_phy.v \
    tb/system/host_link.v tb/top/netlist_top.v "$out/netlist.v" $models > "$out/verilator.log" 2>&1 \
    || { tail -30 "$out/verilator.log"; fail "Verilator build, see $out/verilator.log"; }

step "running $case_dir"
python3 tb/top/run_top.py "$out/verilator/Vtop_tb" +case="$case_dir" > "$out/run.log" 2>&1
code=$?
grep -E "^(  ok|  FAIL|[0-9]+ passed)|top_tb: [0-9]+ frames received|first frame starts" "$out/run.log"
if [ $code -ne 0 ] || ! grep -qE "^[0-9]+ passed, 0 failed$" "$out/run.log"; then
    fail "the netlist does not match the model on $case_dir, see $out/run.log"
fi
step "PASS, the netlist matches the model on $case_dir"
