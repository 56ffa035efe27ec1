#!/bin/bash
# Four-state reset and idle check of the RTL
set -u -o pipefail
cd "$(dirname "$0")/.."

XCHECK_WORK=${XCHECK_WORK:-build/vscripts/xcheck}
DESIGN_JSON=${DESIGN_JSON:-design.json}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM

fail() {
    echo "xcheck: FAIL, $1"
    exit 1
}

rm -rf "$XCHECK_WORK"
mkdir -p "$XCHECK_WORK"
start=$(date +%s)

# List the RTL, optionally from a copy in another folder
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN_JSON") \
    || fail "cannot read the file list of $DESIGN_JSON"
if [ -n "${XCHECK_RTL_DIR:-}" ]; then
    files=$(for file in $files; do echo "$XCHECK_RTL_DIR/$(basename "$file")"; done)
fi
for file in $files; do
    [ -f "$file" ] || fail "$file is missing"
done
echo "xcheck: elaborating $(echo $files | wc -w) RTL files from $(dirname $(echo $files | cut -d' ' -f1))"

# Elaborate with slang and write plain Verilog for Icarus
# Icarus cannot read the RTL's named struct patterns, streaming operators and packed parameter arrays. Only
# proc and opt_clean follow, because the opt passes may fold unknown values into constants. Purging
# the internal names cuts the Icarus compile from about 95 s to 3 s.
yosys -q -l "$XCHECK_WORK/yosys.log" -p "
    read_liberty -lib $LIB_DIR/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib;
    read_liberty -lib $LIB_DIR/fakeregfile_64x64.lib;
    read_slang $(echo $files) --top jelep_fpu;
    hierarchy -check -top jelep_fpu;
    proc;
    opt_clean -purge;
    write_verilog -noattr $XCHECK_WORK/jelep_fpu.v" >/dev/null \
    || fail "yosys stopped, see $XCHECK_WORK/yosys.log"

# Compile and run
echo "xcheck: compiling with Icarus"
iverilog -g2012 -o "$XCHECK_WORK/xcheck.vvp" -s xcheck_tb \
    scripts/xcheck_tb.v "$XCHECK_WORK/jelep_fpu.v" sim/fakeregfile_64x64.sv sim/asap7_seq_cells.v \
    >"$XCHECK_WORK/iverilog.log" 2>&1 \
    || { head -n 20 "$XCHECK_WORK/iverilog.log"; fail "iverilog stopped, see $XCHECK_WORK/iverilog.log"; }
vvp -n "$XCHECK_WORK/xcheck.vvp" 2>&1 | tee "$XCHECK_WORK/vvp.log"
status=$?

# Judge
echo "xcheck: $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ] || ! grep -q '^xcheck: PASS' "$XCHECK_WORK/vvp.log"; then
    grep -q '^xcheck: FAIL' "$XCHECK_WORK/vvp.log" || echo "xcheck: FAIL, simulation ended without a verdict"
    exit 1
fi
exit 0
