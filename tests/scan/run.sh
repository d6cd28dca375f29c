#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh  Scan shift simulation of a final netlist
# ---------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

usage="usage: tests/scan/run.sh pimc_branch BRANCH.odb|BRANCH.v
       tests/scan/run.sh pimc_top TOP.odb|TOP.v BRANCH.odb|BRANCH.v"
level=${1:-}
design=${2:-}
partition=${3:-}
work=${SCAN_WORK:-build/tests/scan}/$level
limit=${SCAN_TIMEOUT:-1800}
chains_given=${SCAN_CHAINS_FILE:-}

fail() {
  echo "FAIL  $*"
  echo "SCAN FAIL"
  exit 1
}

case $level in
  pimc_branch) [ -n "$design" ] || fail "$usage" ;;
  pimc_top)    [ -n "$design" ] && [ -n "$partition" ] || fail "$usage" ;;
  *)           fail "$usage" ;;
esac

simulator=${SCAN_SIM:-verilator}
case $simulator in
  icarus)    tools="iverilog vvp" ;;
  verilator) tools="verilator make c++" ;;
  *)         fail "SCAN_SIM is $simulator, not icarus or verilator" ;;
esac
for tool in python3 yosys timeout $tools; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

rm -rf "${work:?}"
mkdir -p $work

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

# An odb is written out as Verilog first
netlist() {
  local source=$1 target=$2
  [ -f "$source" ] || fail "no $source"
  case $source in
    *.odb)
      command -v openroad > /dev/null || fail "openroad not found"
      printf 'read_db %s\nwrite_verilog %s\n' "$source" "$target" > $work/write_$(basename $target .v).tcl
      timeout 600 openroad -no_init -exit -threads 1 $work/write_$(basename $target .v).tcl \
        > $work/write_$(basename $target .v).log 2>&1 || fail "write_verilog from $source"
      [ -s "$target" ] || fail "write_verilog wrote nothing from $source" ;;
    *.v)
      cp "$source" "$target" ;;
    *)
      fail "$source is neither an odb nor a Verilog netlist" ;;
  esac
}

netlists=$work/$level.v
netlist "$design" $work/$level.v
if [ "$level" = pimc_top ]; then
  netlist "$partition" $work/pimc_branch.v
  netlists="$netlists $work/pimc_branch.v"
fi

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# Combinational cells and flops come from the Liberty functions, which
# yosys turns into modules. It leaves out the ICG, whose statetable is
# modelled in cells_extra.v.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in LVT SLVT RVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    file=$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2> /dev/null | head -1)
    [ -n "$file" ] || fail "no $group $vt Liberty at SS in $lib_dir"
    libs="$libs $file"
  done
done
timeout 300 yosys -q -l $work/cells.log -p "read_liberty -ignore_miss_func $libs; write_verilog -noattr $work/cells_liberty.v" \
  > /dev/null 2>&1 || fail "yosys could not model the cells (see $work/cells.log)"
cells="$work/cells_liberty.v tests/scan/cells_extra.v $(ls macros/*.sv)"

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

timeout 600 python3 tests/scan/trace_chains.py --level $level --cells $cells --chains $work/chains.txt \
  --ports $work/scan_ports.svh --order $work/order.txt $netlists > $work/trace.log 2>&1
trace_status=$?
cat $work/trace.log
traced=1
grep -q "^TRACE PASS" $work/trace.log && [ $trace_status -eq 0 ] || traced=0
[ -s $work/scan_ports.svh ] || fail "chain trace"

# A given table replaces the traced one, so that a netlist can be shifted
# against another's plan; the trace's verdict still counts
if [ -n "$chains_given" ]; then
  [ -f "$chains_given" ] || fail "no chain table $chains_given"
  cp "$chains_given" $work/chains.txt
  echo "note: chain table from $chains_given"
elif [ $traced -eq 0 ]; then
  fail "chain trace"
fi

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

start=$(date +%s)
build() {
  local log=$1
  shift
  timeout $limit "$@" > $log 2>&1
  status=$?
  [ $status -eq 124 ] && fail "$1 timed out after $limit s"
  return 0
}

# Icarus
if [ $simulator = icarus ]; then
  build $work/iverilog.log iverilog -g2012 -o $work/sim.vvp -s scan_tb -I$work \
    $cells $netlists tests/scan/scan_tb.sv
  [ $status -eq 0 ] && [ -s $work/sim.vvp ] || { grep -m 10 -i "error" $work/iverilog.log; fail "iverilog build"; }
  simulation="vvp -n $work/sim.vvp"
fi

# Verilator
if [ $simulator = verilator ]; then
  jobs=${SCAN_JOBS:-$(nproc)}
  sources=""
  for file in $netlists; do
    python3 tests/scan/rename_instances.py $file ${file%.v}_verilator.v >> $work/rename.log 2>&1 \
      || fail "instance names of $file"
    sources="$sources ${file%.v}_verilator.v"
  done

  # At the top the partition is a hierarchical block, verilated and
  # compiled once for its eight instances
  hierarchy=""
  if [ "$level" = pimc_top ]; then
    printf '`verilator_config\nhier_block -module "pimc_branch"\n' > $work/hierarchy.vlt
    hierarchy="--hierarchical $work/hierarchy.vlt"
  fi

  # Verilator runs without --build and make runs after it, because --build
  # with more than one job verilates the hierarchical block twice at once
  # into the same files
  build $work/verilator.log verilator --cc --exe --main --timing $hierarchy --timescale 1ns/1ps \
    -Wno-lint -Wno-style -Wno-UNOPTFLAT --build-jobs $jobs --output-split 20000 --output-split-cfuncs 2000 \
    --top-module scan_tb -I$work --Mdir $work/verilator \
    $cells $sources tests/scan/scan_tb.sv
  [ $status -eq 0 ] || { grep -m 10 "%Error" $work/verilator.log; fail "verilator"; }
  makefile=Vscan_tb.mk
  [ -f $work/verilator/Vscan_tb_hier.mk ] && makefile=Vscan_tb_hier.mk

  # The simulation takes seconds even unoptimized, so -O0 keeps the C++
  # build short
  build $work/make.log make -j $jobs -C $work/verilator -f $makefile OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0
  [ $status -eq 0 ] && [ -x $work/verilator/Vscan_tb ] || { grep -m 10 -i "error" $work/make.log; fail "C++ build"; }
  simulation=$work/verilator/Vscan_tb
fi
built=$(date +%s)

timeout $limit $simulation +chains=$work/chains.txt +seed=${SCAN_SEED:-7} > $work/sim.log 2>&1
status=$?
done_at=$(date +%s)
grep -vE "\$finish|^- " $work/sim.log
[ $status -eq 124 ] && fail "simulation timed out after $limit s"
echo "$simulator build $((built - start)) s, simulation $((done_at - built)) s"
if [ $traced -eq 1 ] && [ $status -eq 0 ] && grep -q "^SCAN PASS" $work/sim.log && ! grep -q "^ERROR" $work/sim.log; then
  echo "SCAN PASS $level"
  exit 0
fi
echo "SCAN FAIL"
exit 1
