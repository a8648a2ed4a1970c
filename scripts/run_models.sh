#!/bin/bash
# Runs the Murphi models of model/murphi: every search must complete without error, and every
# fault switched into a model must be found with its own message. Arguments, if any, name the
# runs to do. Settings: MODEL_BUILD (work folder), MODEL_THREADS, MODEL_SECONDS (one search).

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_SECONDS:-300}
failures=0
summary=()
selected=("$@")

mkdir -p "$work" || exit 1

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (rumur comes with the Debian package rumur)"
    exit 1
  fi
done

# run NAME MODEL EXPECTED [CONSTANT=VALUE ...]
# EXPECTED is "pass", or the text that the search must report for a fault.
run() {
  local name=$1
  local model=$2
  local expected=$3
  shift 3

  if [ ${#selected[@]} != 0 ] && [[ " ${selected[*]} " != *" $name "* ]]; then
    return
  fi

  local source=$work/$name.m
  local log=$work/$name.log
  local verdict=""
  cp "$root/model/murphi/$model" "$source" || { failures=$((failures + 1)); return; }

  for setting in "$@"; do
    local constant=${setting%%=*}
    local value=${setting#*=}
    if [ "$(grep -c "^  $constant: " "$source")" != 1 ]; then
      verdict="FAIL (no constant $constant)"
    fi
    sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$source"
  done

  # A fault search runs on one thread, so that it stops at the same first error every time.
  local search_threads=$threads
  if [ "$expected" != pass ]; then
    search_threads=1
  fi

  if [ -z "$verdict" ] && ! rumur --threads "$search_threads" --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1; then
    verdict="FAIL (model does not translate, see $name.rumur.log)"
  fi
  if [ -z "$verdict" ] && ! cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
    verdict="FAIL (verifier does not compile, see $name.cc.log)"
  fi

  local start=$SECONDS
  local status=0
  if [ -z "$verdict" ]; then
    timeout "$limit" "$work/$name" > "$log" 2>&1 || status=$?
  fi
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -A2 "State Space Explored" "$log" 2> /dev/null | grep -o "[0-9]* states" | head -1)

  if [ -n "$verdict" ]; then
    :
  elif [ "$status" = 124 ]; then
    verdict="FAIL (search not completed in $limit s)"
  elif [ "$expected" = pass ]; then
    if [ "$status" = 0 ] && grep -q "No error found" "$log"; then
      verdict="pass"
    else
      verdict="FAIL (error found, see $name.log)"
    fi
  else
    if [ "$status" != 0 ] && grep -qF "$expected" "$log"; then
      verdict="pass (fault found: $expected)"
    else
      verdict="FAIL (fault not found, see $name.log)"
    fi
  fi

  case $verdict in
    FAIL*) failures=$((failures + 1)) ;;
  esac
  summary+=("$(printf '%-26s %6s s  %-16s %s' "$name" "$seconds" "${states:-}" "$verdict")")
  echo "${summary[-1]}"
}

# Parts of the message model
credit_reset=(RESETS=true ABORTS=true TWO_CHUNK_TLPS=false PORT_STALLS=false STALL_DELAY=false CLOSE_RECORDS=true)
credit_size=(RESETS=false ABORTS=true TWO_CHUNK_TLPS=true PORT_STALLS=false STALL_DELAY=false CLOSE_RECORDS=true)
order_delay=(RESETS=false ABORTS=false TWO_CHUNK_TLPS=false PORT_STALLS=true STALL_DELAY=true CLOSE_RECORDS=true)
order_aborts=(RESETS=false ABORTS=true TWO_CHUNK_TLPS=false PORT_STALLS=true STALL_DELAY=false CLOSE_RECORDS=true)
order_two=(RESETS=false ABORTS=false TWO_CHUNK_TLPS=false PORT_STALLS=true STALL_DELAY=false CLOSE_RECORDS=false
           NP_COMMIT=2 PORT_NP=3 PIPE=3 NP_ALLOTMENT=2 SLOTS=4 HEADER_SPACE=6 QUEUE=7)
# The faults of order deadlock only deep in the search, which on one thread ends in time only
# with the records taken at the close
order_faults=(RESETS=false ABORTS=false TWO_CHUNK_TLPS=false PORT_STALLS=true STALL_DELAY=true CLOSE_RECORDS=false)

# Searches that must complete without error
run credit-reset pbuf_credit.m pass "${credit_reset[@]}"
run credit-size pbuf_credit.m pass "${credit_size[@]}"
run order-delay pbuf_credit.m pass "${order_delay[@]}"
run order-aborts pbuf_credit.m pass "${order_aborts[@]}"
run order-two pbuf_credit.m pass "${order_two[@]}"
run reuse-two pbuf_chunk_reuse.m pass CHUNKS=2
run reuse-three pbuf_chunk_reuse.m pass CHUNKS=3 CHECK_LIVENESS=false

# Faults that each check must find
run fault-flush-overtakes pbuf_credit.m \
  'invariant "partner never holds more than its allotment" failed' \
  "${credit_reset[@]}" FLUSH_AFTER_RECORDS=false
run fault-short-reset pbuf_credit.m \
  'invariant "partner never holds more than its allotment" failed' \
  "${credit_reset[@]}" RESET_OUTLASTS_ENTRY=false
run fault-abort-returns pbuf_credit.m \
  'invariant "partner never holds more than its allotment" failed' \
  "${credit_reset[@]}" ABORT_RETURNS=true
run fault-abort-charged pbuf_credit.m \
  'invariant "the block holds charged exactly its stored TLPs" failed' \
  "${credit_reset[@]}" CHARGE_ABORTED=true
run fault-np-ignores-stall pbuf_credit.m deadlock "${order_faults[@]}" IGNORE_NP_STALL=true
run fault-np-ignores-limit pbuf_credit.m deadlock "${order_faults[@]}" IGNORE_NP_LIMIT=true
run fault-long-stall-delay pbuf_credit.m deadlock "${order_faults[@]}" SHORT_STALL_DELAY=false
run fault-np-passes-posted pbuf_credit.m \
  'posted TLP passed by a younger TLP of its pair' \
  "${order_faults[@]}" NP_IGNORES_AGE=true
run fault-port-keeps-stall pbuf_credit.m \
  'liveness property "every TLP leaves and every credit comes back" violated' \
  "${order_faults[@]}" PORT_KEEPS_STALL=true
run fault-free-at-drop pbuf_chunk_reuse.m \
  'chunk freed while an access to it waits in a bank slot' \
  CHUNKS=2 FREE_AT_DROP=true
run fault-free-at-drop-data pbuf_chunk_reuse.m \
  'read returns a beat written by another TLP' \
  CHUNKS=2 FREE_AT_DROP=true CHECK_FREE_RULE=false
run fault-free-on-last-beat pbuf_chunk_reuse.m \
  'read returns a beat written by another TLP' \
  CHUNKS=2 FREE_ON_LAST_BEAT=true CHECK_FREE_RULE=false
run fault-queue-on-own-writes pbuf_chunk_reuse.m \
  'TLP queued ahead of an older TLP of its channel' \
  CHUNKS=2 QUEUE_ON_OWN_WRITES=true

echo
printf '%s\n' "${summary[@]}"
if [ ${#summary[@]} = 0 ]; then
  echo "model: no run selected"
  exit 1
fi
if [ "$failures" != 0 ]; then
  echo "model: $failures of ${#summary[@]} runs failed"
  exit 1
fi
echo "model: all ${#summary[@]} runs passed"
