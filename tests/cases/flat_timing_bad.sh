#!/bin/bash
# ------------------------------------------------------------------
# flat_timing_bad.sh                Flat timing must reject bad inputs
# ------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

out=${FLAT_BAD_OUT:-build/flat/bad}
part_netlist=${FLAT_PART_NETLIST:-build/signoff/trg_quadrant/layout/final.v}
part_spef=${FLAT_PART_SPEF_SLOW:-build/signoff/trg_quadrant/parasitics/ss_100C_1v60.spef}
mkdir -p $out
for input in "$part_netlist" "$part_spef"; do
  [ -s "$input" ] || { echo "missing input $input"; exit 1; }
done

# Damaged copies
sed -e 's/\bxh_in_pix\b/xh_in_pixel/g' "$part_netlist" > $out/renamed_port.v
head -c $(( $(stat -c %s "$part_spef") / 2 )) "$part_spef" > $out/truncated.spef

# Each run must stop with status 1 and name the fault
expect() {
  local name=$1 pattern=$2; shift 2
  python3 scripts/flat_timing.py --corners slow --modes func --out $out/$name "$@" > $out/$name.log 2>&1
  local status=$?
  if [ $status -ne 1 ] || ! grep -q -E "$pattern" $out/$name.log; then
    echo "FAIL $name: status $status"
    tail -5 $out/$name.log
    return 1
  fi
  echo "rejected $name: $(grep -m1 -E "$pattern" $out/$name.log | cut -c1-160)"
}

failed=0
expect renamed_port "xh_in_pix" --part-netlist $out/renamed_port.v "${@}" || failed=1
expect truncated_spef "FAIL .*(parasitics|truncated|Error|SPEF|spef)" --part-spef-slow $out/truncated.spef "${@}" || failed=1
expect missing_spef "missing input" --part-spef-slow $out/absent.spef "${@}" || failed=1
exit $failed
