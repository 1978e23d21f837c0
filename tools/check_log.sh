#!/bin/bash
# Fails on a layout log whose constraints named an object that does not exist
# or gave an exception that covers nothing.
log=$1
if [ ! -s "$log" ]; then
  echo "check_log: no log $log"
  exit 1
fi
found=$(grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing|no objects)' "$log" || true)
if [ -n "$found" ]; then
  echo "$found"
  echo "check_log: $log has constraints that match nothing"
  exit 1
fi
