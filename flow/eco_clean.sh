#!/bin/bash
# Run flow/eco_clean.tcl, and again for each pin that the router finds without access point (DRT-1231), whose
# net then loses its wiring before the router's passes; at most four pins. Usage: flow/eco_clean.sh OPENROAD...
set -o pipefail
: > build/eco/clean_free.txt
: > build/eco/eco_clean.log
rm -f build/eco/8_eco.odb
for attempt in 1 2 3 4 5; do
  "$@" -no_init -exit flow/eco_clean.tcl 2>&1 | tee build/eco/eco_clean_$attempt.log
  status=$?
  cat build/eco/eco_clean_$attempt.log >> build/eco/eco_clean.log
  pin=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' build/eco/eco_clean_$attempt.log | head -1 \
    | awk '{print $3}' | sed 's/\\//g')
  if [ -z "$pin" ]; then
    if [ "$status" -eq 0 ] && [ -f build/eco/8_eco.odb ]; then
      exit 0
    fi
    echo "eco_clean: failed (status $status) without a pin to free; see build/eco/eco_clean_$attempt.log"
    exit 1
  fi
  if [ "$attempt" -eq 5 ]; then
    break
  fi
  echo "eco_clean: pin $pin has no access point; its net is routed again"
  echo "$pin" >> build/eco/clean_free.txt
done
echo "eco_clean: a pin without access point is still left after four were freed"
exit 1
