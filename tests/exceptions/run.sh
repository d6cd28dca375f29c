#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh  Proof of the shift mode's removal exception at the reset synchronizers
# ---------------------------------------------------------------------------

# constraints/pimc_top.shift.sdc sets no removal check from rst_n and
# reg_rst_n to the reset synchronizers' own flops. The exception holds if,
# with test_mode at 1 (its case analysis in shift mode), those flops drive
# nothing: the synchronizer then reduces to a wire from rst_n_async to
# rst_n_sync. Yosys ties test_mode to 1, removes what no output uses, and
# the proof asserts that no cell is left and that the output is the input.
# A trial then takes the bypass out of a copy of the RTL, and the same
# proof must fail on it.

set -u
cd "$(dirname "$0")/../.."

scratch=${EXCEPTIONS_WORK:-build/tests/exceptions}
rm -rf "${scratch:?}"
mkdir -p $scratch

command -v yosys > /dev/null || { echo "FAIL  yosys not found"; exit 1; }

cat > $scratch/test_mode_tie.sv <<'SV'
module test_mode_tie (
    input  logic clk,
    input  logic rst_n_async,
    output logic rst_n_sync
);
    pimc_reset_sync u_sync (
        .clk         (clk),
        .rst_n_async (rst_n_async),
        .test_mode   (1'b1),
        .rst_n_sync  (rst_n_sync)
    );
endmodule
SV

# Returns 0 when the proof holds for the given RTL file
prove() {
  local rtl=$1 log=$2
  timeout 300 yosys -q -l $log -p "
    read_slang $rtl $scratch/test_mode_tie.sv --top test_mode_tie
    proc; flatten; opt -full; opt_clean -purge
    stat
    select -assert-none t:*
    sat -verify -prove rst_n_sync rst_n_async
  " > /dev/null 2>&1
}

failures=0

if prove rtl/pimc_reset_sync.sv $scratch/proof.log; then
  echo "PASS  with test_mode at 1 the reset synchronizer is a wire: no flop of it is observable"
else
  echo "FAIL  the reset synchronizer keeps cells with test_mode at 1 ($scratch/proof.log)"
  failures=$((failures + 1))
fi

# Trial: the synchronizer's output no longer bypasses the flops
sed 's/assign rst_n_sync = test_mode ? rst_n_async : stage2;/assign rst_n_sync = stage2;/' \
  rtl/pimc_reset_sync.sv > $scratch/no_bypass.sv
if cmp -s rtl/pimc_reset_sync.sv $scratch/no_bypass.sv; then
  echo "FAIL  trial no_bypass: the bypass line was not found in the RTL"
  failures=$((failures + 1))
elif prove $scratch/no_bypass.sv $scratch/no_bypass.log; then
  echo "FAIL  trial no_bypass passed"
  failures=$((failures + 1))
else
  echo "PASS  trial no_bypass is caught"
fi

exit $((failures > 0))
