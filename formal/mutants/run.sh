#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/formal/mutants
out=$root/build/formal/mutants
limit=300
mkdir -p "$out" || exit 1

# MUTANT SOURCES
# Each mutant is cut from the frozen RTL here, so the proofs follow any edit.
sed -e 's/^module rdv_part_ingress (/module rdv_part_ingress_mutant (/' \
    -e 's/if (!rst_n || push || pop)/if (1'"'"'b0 || push || pop)/' \
    "$root/rtl/part/rdv_part_ingress.sv" > "$out/rdv_part_ingress_mutant.sv"
sed -e 's/^module rdv_part_write_buffer (/module rdv_part_write_buffer_mutant (/' \
    -e 's/^  logic \[127:0\] word_1;/  logic [127:0] word_1;\n  logic         column;/' \
    -e 's/head_word <= word_1;/head_word <= {word_1[127:1], column};/' \
    "$root/rtl/part/rdv_part_write_buffer.sv" > "$out/rdv_part_write_buffer_mutant.sv"
sed -e 's/^module rdv_queue_bank (/module rdv_queue_bank_mutant (/' \
    -e 's/^  assign busy = read_valid || update_valid || |buffer_valid;/  assign busy = update_valid || |buffer_valid;/' \
    "$root/rtl/top/rdv_queue_bank.sv" > "$out/rdv_queue_bank_mutant.sv"

# The east strip is copied only to hold the mutant bank.
sed -e 's/^module rdv_east #(/module rdv_east_mutant #(/' \
    -e 's/^    rdv_queue_bank u_bank (/    rdv_queue_bank_mutant u_bank (/' \
    "$root/rtl/top/rdv_east.sv" > "$out/rdv_east_mutant.sv"

for pair in "part/rdv_part_ingress.sv:$out/rdv_part_ingress_mutant.sv" \
            "part/rdv_part_write_buffer.sv:$out/rdv_part_write_buffer_mutant.sv" \
            "top/rdv_queue_bank.sv:$out/rdv_queue_bank_mutant.sv" \
            "top/rdv_east.sv:$out/rdv_east_mutant.sv"; do
  changed=$(diff "$root/rtl/${pair%%:*}" "${pair#*:}" | grep -c '^>')
  if [ "$changed" -ne 2 ] && [ "$changed" -ne 3 ]; then
    echo "formal/mutants: the mutant of ${pair%%:*} no longer applies ($changed lines changed)" >&2
    exit 1
  fi
done

# PROOFS
# The direct task of count_reset drives the partition reset from a pin and
# must fail, which shows that the stretched reset is what hides the mutant.
# The stray task of busy_read lets hits carry any slot and must fail, with the
# gold and mutant strips apart at their handshakes.
status=0
cd "$here" || exit 1
for job in count_reset:top:PASS count_reset:direct:FAIL classify_column::PASS bitmap_lookup::PASS bitmap_buffer::PASS march_order::PASS \
           busy_read:east:PASS busy_read:stray:FAIL; do
  IFS=: read -r name task expected <<< "$job"
  label=$name${task:+ $task}
  start=$(date +%s)
  timeout $limit sby -f -d "$out/$name${task:+_$task}" $name.sby $task > "$out/$name${task:+_$task}.log" 2>&1
  seconds=$(( $(date +%s) - start ))
  result=$(grep -o 'DONE ([A-Z]*' "$out/$name${task:+_$task}.log" | tail -1 | cut -c7-)
  [ -n "$result" ] || result=TIMEOUT
  if [ "$result" = "$expected" ]; then
    echo "ok      $label: $result in $seconds s"
  else
    echo "FAILED  $label: $result in $seconds s, expected $expected"
    status=1
  fi
done
exit $status
