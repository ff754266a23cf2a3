#!/bin/sh
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/control
misses=0

try() {
  name=$1
  file=$2
  pattern=$3
  copy=$root/build/control/broken/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$root"/rtl/*.sv "$copy/"
  sed -i "$pattern" "$copy/$file"
  if cmp -s "$root/rtl/$file" "$copy/$file"; then
    echo "$name: the edit did not apply"
    misses=$((misses + 1))
  elif "$here/run.sh" "$copy" "broken_$name" > /dev/null 2>&1; then
    echo "$name: bench passed, expected a failure"
    misses=$((misses + 1))
  else
    echo "$name: bench failed as expected"
  fi
}

try response_hop axc_ring_slave.sv 's/in_hop + 2'"'"'d1/in_hop + 2'"'"'d2/'
try no_cut axc_ring_slave.sv 's/assign cut = held/assign cut = 1'"'"'b0 \&\& held/'
try ring_reset_kept axc_csr.sv 's/if (reset || ring_reset) begin/if (reset) begin/'
try load_not_held axc_update_ctrl.sv 's/ring_load_valid \&\& phase != PHASE_LOAD/ring_load_valid/'
try arm_after_override axc_update_ctrl.sv 's/(load_end \&\& !override_seen \&\& !override \&\& !override_write)/load_end/'
try arm_beside_override_write axc_update_ctrl.sv 's/ \&\& !override_write)/)/'
try second_request axc_ring_slave.sv 's/for_this_slave \&\& (held || core_reset)/for_this_slave \&\& core_reset/'
try shadow_without_override axc_csr.sv 's/ || (csr_write \&\& shadow_address \&\& !override)//'

echo "broken copies not caught: $misses"
test "$misses" -eq 0
