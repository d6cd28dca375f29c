#!/bin/bash
# ---------------------------------------------------------------------------
# trials.sh  The scan shift check must fail on broken chains
# ---------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

level=${1:-pimc_branch}
base=${SCAN_WORK:-build/tests/scan}
good=$base/$level
trials=$base/trials_$level
[ "$level" = pimc_branch ] && trials=$base/trials
rm -rf "${trials:?}"
mkdir -p $trials

case $level in
  pimc_branch) needed="pimc_branch.v order.txt chains.txt" ;;
  pimc_top)    needed="pimc_top.v pimc_branch.v order.txt chains.txt" ;;
  *)           echo "FAIL  usage: tests/scan/trials.sh [pimc_branch|pimc_top]"; exit 1 ;;
esac
for file in $needed; do
  if [ ! -s $good/$file ]; then
    echo "FAIL  no $good/$file (run tests/scan/run.sh $level first)"
    exit 1
  fi
done

flop() {
  awk -v chain=$1 -v position=$2 '$1 == chain { if (count++ == position) { print $2; exit } }' $good/order.txt
}

failures=0

# Partition trials
if [ "$level" = pimc_branch ]; then
  # Two SI nets of chain 0 exchanged: the trace must reject the netlist, and
  # shifted against the good plan the simulation must miss on chain 0
  first=$(flop 0 100)
  second=$(flop 0 700)
  python3 tests/scan/break_chain.py $good/pimc_branch.v $trials/swap.v --swap-si "$first" "$second" || exit 1
  SCAN_WORK=$trials/swap SCAN_CHAINS_FILE=$good/chains.txt tests/scan/run.sh pimc_branch $trials/swap.v > $trials/swap.log 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    echo "FAIL  trial swap: chain 0 with SI of flops 100 and 700 exchanged passed"
    failures=1
  elif ! grep -q "^TRACE FAIL" $trials/swap.log || ! grep -q "^ERROR chain 0:" $trials/swap.log; then
    echo "FAIL  trial swap: failed, but not on the trace and on chain 0"
    grep -E "^FAIL|^ERROR" $trials/swap.log | head -5 | sed 's/^/  /'
    failures=1
  else
    echo "PASS  trial swap (SI of chain 0 flops 100 and 700 exchanged) is caught"
    grep -E "^FAIL|^ERROR" $trials/swap.log | head -4 | sed 's/^/  /'
  fi

  # SE of one flop tied low: the trace cannot see it, the simulation must
  first=$(flop 2 500)
  python3 tests/scan/break_chain.py $good/pimc_branch.v $trials/tie.v --tie-se "$first" || exit 1
  SCAN_WORK=$trials/tie tests/scan/run.sh pimc_branch $trials/tie.v > $trials/tie.log 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    echo "FAIL  trial tie: chain 2 with SE of flop 500 tied low passed"
    failures=1
  elif ! grep -q "^TRACE PASS" $trials/tie.log || ! grep -q "^ERROR chain 2:" $trials/tie.log \
       || grep -q "^ERROR chain [013]:" $trials/tie.log; then
    echo "FAIL  trial tie: did not fail on chain 2 alone in simulation"
    grep -E "^FAIL|^ERROR" $trials/tie.log | head -5 | sed 's/^/  /'
    failures=1
  else
    echo "PASS  trial tie (SE of chain 2 flop 500 tied low) is caught"
    grep -E "^FAIL|^ERROR" $trials/tie.log | head -4 | sed 's/^/  /'
  fi
fi

# Top trial
if [ "$level" = pimc_top ]; then
  # SE of one flop tied low in top chain 34 and in partition chain 2, which
  # all eight instances share, so the simulation must miss on chain 34 and
  # on chain 2 of every instance alone
  first=$(flop 34 700)
  second=$(flop 2 500)
  python3 tests/scan/break_chain.py $good/pimc_top.v $trials/top.v --tie-se "$first" || exit 1
  python3 tests/scan/break_chain.py $good/pimc_branch.v $trials/pimc_branch.v --tie-se "${second#u_branch0/}" || exit 1
  SCAN_WORK=$trials/tie tests/scan/run.sh pimc_top $trials/top.v $trials/pimc_branch.v > $trials/tie.log 2>&1
  status=$?
  expected="2 6 10 14 18 22 26 30 34"
  missed=$(grep -oE "^ERROR chain [0-9]+:" $trials/tie.log | grep -oE "[0-9]+" | tr '\n' ' ' | sed 's/ $//')
  if [ $status -eq 0 ]; then
    echo "FAIL  trial top tie: chain 34 flop 700 and partition chain 2 flop 500 with SE tied low passed"
    failures=1
  elif ! grep -q "^TRACE PASS" $trials/tie.log || [ "$missed" != "$expected" ]; then
    echo "FAIL  trial top tie: missed on chains ${missed:-none}, not on $expected alone"
    grep -E "^FAIL|^ERROR" $trials/tie.log | head -5 | sed 's/^/  /'
    failures=1
  else
    echo "PASS  trial top tie (SE of chain 34 flop 700 and partition chain 2 flop 500 tied low) is caught"
    grep -E "^FAIL|^ERROR" $trials/tie.log | head -4 | sed 's/^/  /'
  fi
fi

if [ $failures -eq 0 ]; then
  echo "SCAN TRIALS PASS"
else
  echo "SCAN TRIALS FAIL"
fi
exit $failures
