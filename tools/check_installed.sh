#!/usr/bin/env bash
set -u
status=0
for command in signoff gatesyn laypnr poppy eqcheck openroad verilator klayout; do
  if command -v "$command" >/dev/null; then
    echo "found $command"
  else
    echo "missing tool: $command"
    status=1
  fi
done
exit $status
