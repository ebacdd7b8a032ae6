#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/model"
threads=4
limit=300

for tool in rumur cc timeout sed; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$out" || exit 1

# Run one verifier and keep its exit status, state count, time and error
verify() {
  name=$1
  source=$2
  workers=$3
  rm -f "$out/$name.c" "$out/$name" "$out/$name.log"
  if ! rumur --threads "$workers" --set-capacity 2147483648 --output "$out/$name.c" "$source" >"$out/$name.rumur.log" 2>&1; then
    cat "$out/$name.rumur.log" >&2
    echo "$name: FAIL (model does not translate)"
    return 1
  fi
  # The verifier spends most of its time in rumur's small state access
  # helpers, which gcc inlines only above its default limit.
  if ! cc -O2 -finline-limit=1000 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/$name.cc.log" 2>&1; then
    cat "$out/$name.cc.log" >&2
    echo "$name: FAIL (verifier does not compile)"
    return 1
  fi
  start=$(date +%s)
  timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
  reason=$(grep -A 2 "error trace for the error" "$out/$name.log" | sed -n '3s/^[[:space:]]*//p')
  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL (over $limit s, cut the model down)"
    return 1
  fi
  return 0
}

# Run one model, which must find no error
check() {
  verify "$1" "$2" "$threads" || return 1
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$name.log" || [ -z "$states" ]; then
    echo "$name: FAIL (${reason:-no verdict}, ${states:-?} states, $seconds s, trace in $out/$name.log)"
    return 1
  fi
  echo "$name: PASS ($states states, $seconds s)"
  return 0
}

# Run an altered copy, which must stop at the given error and no other.
# Copies run on one thread. With four, every thread that reaches an error
# before the run stops counts it, so a copy that fails within a few states
# reports up to four errors and prints only the first.
expect() {
  verify "$1" "$2" 1 || return 1
  expected=$3
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "$name: FAIL (expected \"$expected\", found no error in ${states:-?} states, $seconds s)"
    return 1
  fi
  if ! grep -q "1 error(s) found" "$out/$name.log" || [ -z "$states" ] || [ -z "$reason" ]; then
    echo "$name: FAIL (expected \"$expected\", no verdict, trace in $out/$name.log)"
    return 1
  fi
  if [ "$reason" != "$expected" ]; then
    echo "$name: FAIL (expected \"$expected\", got \"$reason\", trace in $out/$name.log)"
    return 1
  fi
  echo "$name: PASS (fails as expected, \"$reason\", $states states, $seconds s)"
  return 0
}

# Write an altered copy of a model. Each edit is a sed expression applied on
# its own, and one that changes nothing stops the run.
alter() {
  name=$1
  source=$2
  shift 2
  cp "$source" "$out/$name.m" || return 1
  for edit in "$@"; do
    sed -e "$edit" "$out/$name.m" >"$out/$name.edit" || return 1
    if cmp -s "$out/$name.m" "$out/$name.edit"; then
      echo "$name: FAIL (edit not applied: $edit)"
      return 1
    fi
    mv "$out/$name.edit" "$out/$name.m" || return 1
  done
  return 0
}

# The message model runs as written (two segments of two words) and on a
# ring of one segment of four words, where the claimed count decides.
sed -e 's/^  SEGMENTS: 2;/  SEGMENTS: 1;/' -e 's/^  LENGTH: 2;/  LENGTH: 4;/' \
  "$here/messages.m" >"$out/messages_one_segment.m" || exit 1
if ! grep -q '^  SEGMENTS: 1;' "$out/messages_one_segment.m" || ! grep -q '^  LENGTH: 4;' "$out/messages_one_segment.m"; then
  echo "messages_one_segment: FAIL (sizes not found in the message model)"
  exit 1
fi

failed=0
check messages "$here/messages.m" || failed=1
check messages_one_segment "$out/messages_one_segment.m" || failed=1

# PER-BANK PARK, ALTERED COPIES
# Park strobe names the bank after the new write's
alter messages_select_off "$here/messages.m" \
  's/^      writes\.park_bank := b;$/      writes.park_bank := (b + 1) % BANKS;/' &&
  expect messages_select_off "$out/messages_select_off.m" "bank writes a parked write it was not loaded with" || failed=1

# Strobe and park grant both name the bank after the parked write's
alter messages_park_bank_off "$here/messages.m" \
  's/^      writes\.park_bank := b;$/      writes.park_bank := (b + 1) % BANKS;/' \
  's/^    b := bank_of(park_address);$/    b := (bank_of(park_address) + 1) % BANKS;/' &&
  expect messages_park_bank_off "$out/messages_park_bank_off.m" "bank writes a parked write of another bank" || failed=1

# Copy loaded before port 0 takes the write it holds
alter messages_load_first "$here/messages.m" \
  's/^    take_write(b, writes);$/    TAKE/' \
  's/^    load_copy(b, writes);$/    take_write(b, writes);/' \
  's/^    TAKE$/    load_copy(b, writes);/' &&
  expect messages_load_first "$out/messages_load_first.m" "park load to a bank whose parked write is still pending" || failed=1

# Scheduler clears its valid bit without the park grant
alter messages_grant_dropped "$here/messages.m" \
  's/^    writes\.park_grant\[b\] := true;$/    writes.park_grant[b] := false;/' &&
  expect messages_grant_dropped "$out/messages_grant_dropped.m" "parked write not written in the cycle after it was parked" || failed=1

# Port 0 takes its row from the new-write bus when the bus names its bank
alter messages_row_from_bus "$here/messages.m" \
  's/^    request\[b\]\[0\]\.address := park_copy\[b\]\.address;$/    if writes.new_write.valid \& bank_of(writes.new_write.address) = b then request[b][0].address := writes.new_write.address; else request[b][0].address := park_copy[b].address; end;/' &&
  expect messages_row_from_bus "$out/messages_row_from_bus.m" "write under a park grant is not the write that was parked" || failed=1

# Port 0 takes its word from the new-write bus whenever the bus carries one.
# Only the ring of one segment has a parked write beside a new write of
# another lap.
alter messages_one_segment_word_from_bus "$out/messages_one_segment.m" \
  's/^    request\[b\]\[0\]\.lap := park_copy\[b\]\.lap;$/    if writes.new_write.valid then request[b][0].lap := writes.new_write.lap; else request[b][0].lap := park_copy[b].lap; end;/' &&
  expect messages_one_segment_word_from_bus "$out/messages_one_segment_word_from_bus.m" "write under a park grant is not the write that was parked" || failed=1

# Every bank loads on the park strobe
alter messages_select_ignored "$here/messages.m" \
  's/^  if writes\.park_load & writes\.park_bank = b then$/  if writes.park_load then/' &&
  expect messages_select_ignored "$out/messages_select_ignored.m" "invariant \"at most one bank holds a parked write\" failed" || failed=1

# A bank loads its copy on every new write to it
alter messages_load_every_write "$here/messages.m" \
  's/^  if writes\.park_load & writes\.park_bank = b then$/  if writes.new_write.valid \& bank_of(writes.new_write.address) = b then/' &&
  expect messages_load_every_write "$out/messages_load_every_write.m" "invariant \"a bank holds a parked write exactly when the scheduler has one\" failed" || failed=1

check pipeline "$here/pipeline.m" || failed=1

# PIPELINE MODEL, ALTERED COPIES
# Bank select one bank off
alter pipeline_select_off "$here/pipeline.m" \
  's/^  if grants\.park_load & grants\.new_write\.bank = b then$/  if grants.park_load \& (grants.new_write.bank + 1) % BANKS = b then/' &&
  expect pipeline_select_off "$out/pipeline_select_off.m" "invariant \"park register loaded only at the parked write's bank\" failed" || failed=1
# Park register loaded a cycle late. The park grant follows the strobe by
# exactly one cycle, so its grant bit stands for the delayed strobe.
alter pipeline_load_late "$here/pipeline.m" \
  's/^  if grants\.park_load & grants\.new_write\.bank = b then$/  if grants.port0[b][PARK] then/' &&
  expect pipeline_load_late "$out/pipeline_load_late.m" "invariant \"parked write held at its bank\" failed" || failed=1
# Valid bit not cleared by the park grant. The parked bank is still cleared, and
# this invariant is the one that ties the valid bit to a bank.
alter pipeline_valid_kept "$here/pipeline.m" \
  '/^    park_valid := false;$/d' &&
  expect pipeline_valid_kept "$out/pipeline_valid_kept.m" "invariant \"at most one write parked\" failed" || failed=1
# Park register loaded on every write to its bank. This copy stops at the same
# invariant as the bank select copy. Both load the register of a bank with no
# parked write and rumur checks that invariant first, so no message of the
# model tells the two apart.
alter pipeline_load_every_write "$here/pipeline.m" \
  's/^  if grants\.park_load & grants\.new_write\.bank = b then$/  if grants.new_write.valid \& grants.new_write.bank = b then/' &&
  expect pipeline_load_every_write "$out/pipeline_load_every_write.m" "invariant \"park register loaded only at the parked write's bank\" failed" || failed=1
# Park grant takes the new-write bus. Only a bus that carries a write is
# taken, since the model leaves an idle bus undefined and would stop on the
# read of it.
alter pipeline_grant_from_bus "$here/pipeline.m" \
  's/^    request\[b\]\[0\]\.first := park_register\[b\]\.first;$/    if grants.new_write.valid then request[b][0].first := grants.new_write.first; else request[b][0].first := park_register[b].first; end;/' &&
  expect pipeline_grant_from_bus "$out/pipeline_grant_from_bus.m" "write under a park grant is not the write that was parked" || failed=1

exit $failed
