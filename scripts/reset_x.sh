#!/usr/bin/env bash
set -euo pipefail

out=${1:?usage: scripts/reset_x.sh OUTPUT_FOLDER}
rm -rf "$out"
mkdir -p "$out"

# RTL TO VERILOG
# Icarus 13 cannot read the RTL itself (packed array parameters, lvalues with two variable
# indices), so read_slang elaborates it and writes it back as Verilog. --no-proc keeps every
# always block procedural, so an unknown condition takes the else branch as in the RTL. The
# tile is elaborated once and serves all eight copies.
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/rsd_top.json"))["files"]))')
top_files=$(echo "$files" | tr ' ' '\n' | grep -v '^rtl/rsd_tile\.sv$' | tr '\n' ' ')
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
cat > "$out/elaborate.ys" <<YOSYS
read_liberty -lib $libs/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
read_liberty -lib $libs/fakeram7_64x256.lib
read_slang --top rsd_tile --ignore-assertions --no-proc --keep-hierarchy $files
read_slang --top rsd_top --ignore-assertions --no-proc --keep-hierarchy $top_files
hierarchy -check -top rsd_top
setattr -unset init
bwmuxmap
write_verilog -noattr $out/rsd_top.v
YOSYS
yosys -q -l "$out/elaborate.log" "$out/elaborate.ys" > /dev/null 2>&1 \
  || { grep -i -m5 "error" "$out/elaborate.log"; exit 1; }

# BUILD
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb tb/reset_x_tb.sv "$out/rsd_top.v" \
  sim/fakeram7_64x256.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# RUNS
# Each scenario starts from an unknown state in a run of its own. A crash or a time-out
# fails like a failed check.
scenarios="power_up alone core axi"
for scenario in $scenarios; do
  ( result=0
    timeout 300 vvp -n "$out/reset_x.vvp" +scenario=$scenario > "$out/$scenario.log" 2>&1 || result=$?
    echo $result > "$out/$scenario.exit" ) &
done
wait

status=0
for scenario in $scenarios; do
  grep -E "^(PASS|FAIL) |^reset_x $scenario: [0-9]+ passed" "$out/$scenario.log" || true
  result=$(cat "$out/$scenario.exit")
  if [ "$result" -ne 0 ] || ! grep -q "^reset_x $scenario: [1-9][0-9]* passed, 0 failed" "$out/$scenario.log"; then
    grep -m3 -E "time-out|error|ERROR" "$out/$scenario.log" || true
    echo "reset_x $scenario: FAIL, exit $result"
    status=1
  fi
done

if [ $status -eq 0 ]; then echo "reset_x: PASS"; else echo "reset_x: FAIL"; fi
exit $status
