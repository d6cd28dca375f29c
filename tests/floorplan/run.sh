#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh  check_floorplan must fail on deliberately wrong inputs
# ---------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

odb=${1:-build/flow/results/asap7/pimc_branch/base/3_place.odb}
placed=${2:-$odb}
config=flow/pimc_branch/config.mk
scratch=build/flow/tests/floorplan
mkdir -p $scratch

for file in "$odb" "$placed"; do
  if [ ! -f "$file" ]; then
    echo "FAIL  no partition database at $file (run make branch-place first)"
    exit 1
  fi
done

check() {
  CHECK_LEVEL=pimc_branch CHECK_ODB=$1 CHECK_CONFIG=$2 CHECK_STAGE=${4:-floorplan} \
    openroad -no_init -exit scripts/check_floorplan.tcl > $scratch/$3.log 2>&1
}

failures=0

# Partition routed to M6
sed 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER       = M6/' $config > $scratch/m6.mk
if check "$odb" $scratch/m6.mk routing_m6 || ! grep -q "^FAIL  MAX_ROUTING_LAYER is M6" $scratch/routing_m6.log; then
  echo "FAIL  a partition routed to M6 passed the check"
  failures=1
fi

# Delay SRAM lying R90
cat > $scratch/r90.tcl <<TCL
read_db $odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[\$inst getMaster] getName] eq "fakeram_256x128"} {
    \$inst setPlacementStatus PLACED
    \$inst setOrient R90
    \$inst setPlacementStatus FIRM
  }
}
write_db $scratch/r90.odb
TCL
openroad -no_init -exit $scratch/r90.tcl > $scratch/r90_write.log 2>&1
if check $scratch/r90.odb $config sram_r90 || ! grep -q "is R90, expected R0" $scratch/sram_r90.log; then
  echo "FAIL  a delay SRAM lying R90 passed the check"
  failures=1
fi

# Chains on the placed database: a broken chain, two flops moved from
# chain 0 to chain 1, a flop on another clock and a flop off every chain
cat > $scratch/chains.tcl <<'TCL'
proc first_flop {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[$inst findITerm Y] ne "NULL"} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      error "no flop behind scan_in\[$chain\]"
    }
    set net $next
  }
}

proc move_head {from to} {
  set head [first_flop $from]
  set head_in [[$head findITerm SI] getNet]
  set head_out [[$head findITerm QN] getNet]
  foreach iterm [$head_out getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $head_in
    }
  }
  set first [[first_flop $to] findITerm SI]
  set first_in [$first getNet]
  $first disconnect
  $first connect $head_out
  set si [$head findITerm SI]
  $si disconnect
  $si connect $first_in
}

read_db $::env(TRIAL_IN)
set block [ord::get_db_block]
switch $::env(TRIAL) {
  broken {
    [[first_flop 2] findITerm SI] disconnect
  }
  unbalanced {
    move_head 0 1
    move_head 0 1
  }
  domain {
    set net [odb::dbNet_create $block trial_clock]
    set port [odb::dbBTerm_create $net trial_clock]
    $port setIoType INPUT
    set clock [[first_flop 3] findITerm CLK]
    $clock disconnect
    $clock connect $net
  }
  offchain {
    set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
    if {$master eq "NULL"} {
      error "no SDFHx1_ASAP7_75t_L master"
    }
    odb::dbInst_create $block $master trial_flop
  }
}
write_db $::env(TRIAL_OUT)
TCL

chain_trial() {
  TRIAL=$1 TRIAL_IN=$placed TRIAL_OUT=$scratch/$1.odb \
    openroad -no_init -exit $scratch/chains.tcl > $scratch/$1_write.log 2>&1
  if [ ! -f $scratch/$1.odb ]; then
    echo "FAIL  chain trial $1 could not be written ($scratch/$1_write.log)"
    failures=1
  elif check $scratch/$1.odb $config chains_$1 global_place || ! grep -q "$2" $scratch/chains_$1.log; then
    echo "FAIL  chain trial $1 passed the check or missed '$2'"
    failures=1
  fi
}

rm -f $scratch/broken.odb $scratch/unbalanced.odb $scratch/domain.odb $scratch/offchain.odb
chain_trial broken "chain 2 from scan_in\[2\] does not end alone"
chain_trial unbalanced "clk chains .* differ by more than one flop"
chain_trial domain "clocked from trial_clock, not clk"
chain_trial offchain "flops on chains, .* scan flops in the design"

if [ $failures -eq 0 ]; then
  echo "check_floorplan rejected all six wrong inputs"
fi
exit $failures
