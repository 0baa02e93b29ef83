#!/bin/bash
# Poppy runs the RTL four-state from X, with no random start, through the reset bench
set -u
out=build/own/fourstate
bench=tb/manisa_vds_fourstate_tb.sv
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# The revision byte's tie cells
tie_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

fail() {
  echo "fourstate: $1"
  echo "CHECK FAIL"
  exit 1
}

# SOURCES
mkdir -p $out
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json unread"
for file in $rtl $bench $cells $tie_cells tb/models/fakeram_256x128.v tb/models/map_write_log.sv tb/models/fakeram7_2048x39.v; do
  [ -r "$file" ] || fail "missing input $file"
done
printf '%s\n' $rtl tb/models/fakeram_256x128.v tb/models/map_write_log.sv tb/models/fakeram7_2048x39.v "-v $cells" "-v $tie_cells" $bench > $out/files.f

# RUN
# The kit's flop and clock gate models run without their timing checks
${PIN:-} poppy sim -f $out/files.f --top manisa_vds_fourstate_tb -nospecify --threads 4 --seed 1 > $out/run.log 2>&1
status=$?
grep '^FIGURE' $out/run.log
grep -m 10 -i 'error' $out/run.log
if [ $status -ne 0 ] || ! grep -q '^CHECK PASS' $out/run.log; then
  fail "poppy exit $status, see $out/run.log"
fi
echo "CHECK PASS"
